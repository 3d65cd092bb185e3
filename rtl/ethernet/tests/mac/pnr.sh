#!/bin/sh
# Usage: pnr.sh [seed ...]   Environment: BUILD.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
build=${BUILD:-$root/build/mac/pnr}
seeds=${*:-1 2}

mkdir -p "$build"
build=$(cd "$build" && pwd)

# SYNTHESIS
TMPDIR=/tmp yosys -q -l "$build/synth_mac.log" -p "
  read_verilog -sv $(ls $root/rtl/ethernet/ethernet_mac.v $root/rtl/ethernet/rgmii_*.v $root/rtl/ethernet/mac_*.v \
    $root/rtl/ethernet/frame_fifo*.v $root/rtl/ethernet/mdio_master.v $root/rtl/ethernet/receive_delay.v | tr '\n' ' ') $root/rtl/top/reset_synchronizer.v;
  synth_ecp5 -top ethernet_mac;
  tee -o $build/utilization_mac.txt stat"

TMPDIR=/tmp yosys -q -l "$build/synth.log" -p "
  read_verilog -sv $(ls $root/rtl/ethernet/ethernet_mac.v $root/rtl/ethernet/rgmii_*.v $root/rtl/ethernet/mac_*.v \
    $root/rtl/ethernet/frame_fifo*.v $root/rtl/ethernet/mdio_master.v $root/rtl/ethernet/receive_delay.v $root/rtl/top/*.v | grep -v l1mu_top | tr '\n' ' ') \
    $here/mac_pins_top.v;
  synth_ecp5 -top mac_pins_top -json $build/mac_pins_top.json;
  tee -o $build/utilization.txt stat"

# PINS OF PORT A, THE CLOCK INPUTS AND THE SLOW PINS
python3 "$root/flow/pins.py" --pins "$root/constraints/pins.csv" --banks "$root/constraints/banks.csv" \
  --database /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json --top "$root/rtl/top/l1mu_top.v" \
  --lpf "$build/board.lpf" --rst "$build/pins.rst"
grep -E '"(crossing_clock|oscillator|board_reset_n|geographic_address\[[0-4]\]|led\[[0-3]\]|phy_a_[a-z_]*(\[[0-3]\])?)"' \
  "$build/board.lpf" > "$build/mac.lpf"

# PLACE AND ROUTE, ONE CORE PER SEED
# The static placer keeps the two DP16KD of the frame FIFO on one site unless they have fixed sites.
# Every seed still has a time limit.
for seed in $seeds; do
  timeout 600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/mac_pins_top.json" --lpf "$build/mac.lpf" \
    --placer static --pre-place "$here/../packet/port_sites.py" --seed "$seed" --threads 1 --report "$build/report-$seed.json" \
    --textcfg "$build/mac-$seed.config" --log "$build/pnr-$seed.log" --quiet &
  pids="${pids:-} $!"
done
status=0
for pid in $pids; do
  wait "$pid" || status=1
done

grep -h "Max frequency for clock" $(for seed in $seeds; do echo "$build/pnr-$seed.log"; done)
exit $status
