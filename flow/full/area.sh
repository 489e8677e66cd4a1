#!/usr/bin/env bash
# Per-unit area of the whole engine: units kept as their own modules, everything below flattened,
# mapped as flow/full/synth.sh maps them
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/area
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

synthesize() {
  yosys -q -l "$out/synth.log" -p "
    read_slang --keep-hierarchy --empty-blackboxes $cells -f rtl/files.f --top euporie_ar_top
    hierarchy -check -top euporie_ar_top
    setattr -mod -set keep_hierarchy 1 link_phy\$* link_mac\$* ring_slice\$* lane_share\$* rd_engine\$* host_port\$* control_unit\$*
    synth_ecp5 -top euporie_ar_top -nowidelut -run :map_luts
    chtype -set \$__mux_kept t:\$_MUX_ a:src=*rtl/reduce/* %i
    muxcover -mux4
    techmap -map flow/full/mux4_map.v
    chtype -set \$_MUX_ t:\$__mux_kept
    $1
    synth_ecp5 -top euporie_ar_top -nowidelut -run map_luts:
    tee -q -o $out/stat.json stat -json"
}

# a run in which ABC's &mfs aborts is made again without it, as in synth.sh
synthesize ""
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  mv "$out/synth.log" "$out/synth_aborted.log"
  synthesize "scratchpad -set abc9.nomfs 1"
  echo "ABC aborted in &mfs, netlist mapped without it" | tee -a "$out/synth.log"
fi
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  echo "area.sh: ABC aborted again without &mfs" >&2
  exit 1
fi
python3 scripts/area_report.py "$out/stat.json" > "$out/area.txt"
cat "$out/area.txt"
