#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../.." && pwd)
build=${BUILD:-$here/../../../../build/dup}
top=${TOP:-removal_bench}
seeds=${SEEDS:-"1 2 3"}
frequency=${FREQUENCY:-160}
export TMPDIR=/tmp

# SYNTHESIS
sources="$rtl/duplicate_removal.v"
if [ "$top" = removal_bench ]; then
    sources="$sources $here/removal_bench.v"
fi
if [ "$top" = trigger_path ]; then
    sources="$sources $rtl/border_select.v $rtl/output_delay.v $rtl/trigger_path.v"
    sources="$sources $(ls $rtl/search_*.v $rtl/window_*.v $rtl/nearest_*.v $rtl/momentum_*.v | tr '\n' ' ')"
fi
mkdir -p "$build/ooc"
cd "$build/ooc"
start=$(date +%s)
yosys -q -l "$top-synth.log" -p "read_verilog -sv $sources; synth_ecp5 -nowidelut -top $top -json $top.json; tee -o $top-stat.txt stat"
echo "synthesis of $top took $(( $(date +%s) - start )) s"

# PLACE AND ROUTE
# Seeds run side by side on one thread each.
for seed in $seeds; do
    ( status=0
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$top.json" --out-of-context \
          --freq "$frequency" --placer static --seed "$seed" --threads 1 \
          --report "$top-seed$seed.json" --log "$top-seed$seed.log" >/dev/null 2>&1 || status=$?
      echo "$status" > "$top-seed$seed.status" ) &
done
wait
echo "place and route of $top took $(( $(date +%s) - start )) s in all"

# SUMMARY
python3 "$here/ooc_summary.py" "$top" "$frequency" $seeds
