#!/usr/bin/env bash
# Place and route of the whole engine on LFE5U-85F CABGA554: pnr.sh GRADE SEED [nextpnr options]
set -euo pipefail
cd "$(dirname "$0")/../.."
grade=${1:?speed grade}
seed=${2:?seed}
shift 2
out=${BUILD:-build}/full/g${grade}_s${seed}
mkdir -p "$out"

# A failed run must not leave the last run's results beside its own log
rm -f "$out"/report.json "$out"/euporie_ar.config "$out"/routed.json "$out"/euporie_ar.bit \
  "$out"/summary.txt "$out"/placement.png

nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" --seed "$seed" \
  --json "${BUILD:-build}/full/euporie_ar.json" --lpf constraints/euporie_ar.lpf \
  --placer static --report "$out/report.json" --textcfg "$out/euporie_ar.config" \
  --write "$out/routed.json" --log "$out/nextpnr.log" "$@"
