#!/usr/bin/env bash
# Out-of-context synthesis, placement and timing of one unit on LFE5U-85F CABGA554
set -euo pipefail

usage() {
  cat >&2 <<'EOF'
usage: flow/ooc/run.sh -u UNIT -t TOP -f MHZ [-c CLOCK] [-g "7 8"] [-s "1"]
                       [-y SYNTH_OPTIONS (default -nowidelut)] SOURCE...
Writes $BUILD/ooc/UNIT/ (BUILD defaults to build). Every port of TOP but CLOCK
(default clk) gets a register so that its paths are timed. Every grade and seed is
placed and routed as its own nextpnr process, all side by side. Fails if any run
fails, a missed target frequency included.
EOF
  exit 2
}

unit= top= mhz= clock=clk grades="7 8" seeds="1" synth_options=-nowidelut
while getopts "u:t:f:c:g:s:y:" option; do
  case $option in
    u) unit=$OPTARG ;;
    t) top=$OPTARG ;;
    f) mhz=$OPTARG ;;
    c) clock=$OPTARG ;;
    g) grades=$OPTARG ;;
    s) seeds=$OPTARG ;;
    y) synth_options=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[[ -n $unit && -n $top && -n $mhz && $# -gt 0 ]] || usage

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" >/dev/null || { echo "run.sh: $tool not found" >&2; exit 1; }
done
for source in "$@"; do
  [[ -f $source ]] || { echo "run.sh: no source $source" >&2; exit 1; }
done

out=${BUILD:-build}/ooc/$unit
rm -rf "$out"
mkdir -p "$out"

# Port registers

yosys -q -l "$out/ports.log" -p "
  read_slang $* --top $top
  write_json $out/ports.json
"
python3 "$(dirname "$0")/wrap.py" "$out/ports.json" "$top" "$clock" "$out/${top}_ooc.sv"

# Synthesis

synthesize() {
  yosys -q -l "$out/synth.log" -p "
    read_slang $* $out/${top}_ooc.sv --top ${top}_ooc
    synth_ecp5 -top ${top}_ooc $synth_options -run :map_luts
    chtype -set \$__mux_kept t:\$_MUX_ a:src=*rtl/reduce/* %i
    muxcover -mux4
    techmap -map $(dirname "$0")/../full/mux4_map.v
    chtype -set \$_MUX_ t:\$__mux_kept
    $extra
    synth_ecp5 -top ${top}_ooc $synth_options -run map_luts:
    tee -q -o $out/stat.txt stat
    write_json $out/synth.json
  "
}

# As in the whole-design flow, a run in which ABC's &mfs aborts is made again
# without it
extra=""
synthesize "$@"
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  mv "$out/synth.log" "$out/synth_aborted.log"
  extra="scratchpad -set abc9.nomfs 1"
  synthesize "$@"
  echo "ABC aborted in &mfs, netlist mapped without it" >> "$out/synth.log"
fi
if grep -q "^ABC: Aborted" "$out/synth.log"; then
  echo "run.sh: ABC aborted again without &mfs" >&2
  exit 1
fi

# Placement and routing

pids=()
for grade in $grades; do
  for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --out-of-context \
      --freq "$mhz" --seed "$seed" --json "$out/synth.json" \
      --report "$out/pnr_g${grade}_s${seed}.json" \
      -l "$out/pnr_g${grade}_s${seed}.log" -q &
    pids+=($!)
  done
done

failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done

# Summary

{
  echo "unit $unit, top $top, target $mhz MHz, synth_ecp5 $synth_options"
  if [ -f "$out/synth_aborted.log" ]; then echo "ABC aborted in &mfs, netlist mapped without it"; fi
  grep -E "^ +[0-9]+ +(LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF)$" "$out/stat.txt" || true
  for grade in $grades; do
    for seed in $seeds; do
      log=$out/pnr_g${grade}_s${seed}.log
      echo "grade $grade seed $seed"
      grep -E "TRELLIS_COMB:|TRELLIS_FF:" "$log" | tail -n 2 || true
      grep -E "Max frequency for clock" "$log" | tail -n 1 || echo "  no timing result"
      awk '/Critical path report for clock/ { path = 1; from = "" }
           path && /Source/ && from == "" { from = $NF }
           path && /Sink/ { to = $NF }
           path && /ns logic, / { print "  critical path " from " -> " to ","; print " " $0; path = 0 }' \
        "$log" | tail -n 2
    done
  done
} | tee "$out/summary.txt"

exit $failed
