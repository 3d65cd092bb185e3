#!/bin/sh
# Usage: ooc.sh [seed ...]   Environment: BUILD, SYNTH_FLAGS, FREQUENCY.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../.." && pwd)
build=${BUILD:-$here/../../../../build/slice}
synth_flags=${SYNTH_FLAGS--nowidelut}
frequency=${FREQUENCY:-160}
seeds=${*:-1 2 3}

mkdir -p "$build"
build=$(cd "$build" && pwd)

# SYNTHESIS
TMPDIR=/tmp yosys -q -l "$build/synth.log" -p "
  read_verilog -sv $rtl/search_slice.v $rtl/search_engine.v $rtl/window_mask.v $rtl/nearest_hit.v $rtl/momentum_table.v;
  synth_ecp5 $synth_flags -top search_slice -json $build/slice.json;
  tee -o $build/utilization.txt stat"

# PLACE AND ROUTE, ONE CORE PER SEED
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/slice.json" \
    --out-of-context --freq "$frequency" --placer static --seed "$seed" --threads 1 \
    --report "$build/report-$seed.json" --log "$build/pnr-$seed.log" --quiet &
done
wait

python3 "$here/ooc_summary.py" --frequency "$frequency" --utilization "$build/utilization.txt" \
  $(for seed in $seeds; do echo "$build/report-$seed.json"; done)
