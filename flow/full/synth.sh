#!/usr/bin/env bash
# Synthesis of the whole engine for LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/full
mkdir -p "$out"
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Four-input multiplexers go to two LUT4 and a PFUMX, which Yosys's own LUT
# mapping does not find. The reduce lanes are left out because their shifters
# map smaller through ABC alone.
synthesize() {
  yosys -q -l "$out/synth.log" -p "
    read_slang --empty-blackboxes $cells -f rtl/files.f --top euporie_ar_top
    hierarchy -check -top euporie_ar_top
    synth_ecp5 -top euporie_ar_top -nowidelut -run :map_luts
    chtype -set \$__mux_kept t:\$_MUX_ a:src=*rtl/reduce/* %i
    muxcover -mux4
    techmap -map flow/full/mux4_map.v
    chtype -set \$_MUX_ t:\$__mux_kept
    $1
    synth_ecp5 -top euporie_ar_top -nowidelut -run map_luts: -json $out/euporie_ar.json
    tee -o $out/synth_stat.txt stat"
}

synthesize ""

# ABC's &mfs can abort on an assertion, after which Yosys quietly keeps the
# mapping written before it. Such a run is made again without &mfs, so the
# netlist comes from a run that ended cleanly and the log says so.
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  mv "$out/synth.log" "$out/synth_aborted.log"
  synthesize "scratchpad -set abc9.nomfs 1"
  echo "ABC aborted in &mfs, netlist mapped without it (see synth_aborted.log)" >> "$out/synth.log"
fi
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  echo "synth.sh: ABC aborted again without &mfs" >&2
  exit 1
fi
