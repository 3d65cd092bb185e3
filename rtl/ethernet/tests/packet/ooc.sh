#!/bin/sh
# Usage: ooc.sh [seed ...]   Environment: BUILD, FREQUENCY.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
build=${BUILD:-$root/build/ethernet-ooc}
frequency=${FREQUENCY:-167}
seeds=${*:-1 2 3}

mkdir -p "$build"
build=$(cd "$build" && pwd)

ethernet=$root/rtl/ethernet
sources="$ethernet/ethernet_port.v $ethernet/ethernet_mac.v $ethernet/rgmii_receiver.v $ethernet/rgmii_transmitter.v
  $ethernet/mac_receiver.v $ethernet/mac_transmitter.v $ethernet/mac_crc_step.v $ethernet/mac_count_sync.v
  $ethernet/frame_fifo.v $ethernet/frame_fifo_handshake.v $ethernet/mdio_master.v $ethernet/receive_delay.v $ethernet/packet_layer.v $ethernet/packet_receiver.v
  $ethernet/packet_transmitter.v $ethernet/packet_slice.v $ethernet/register_protocol.v $root/rtl/top/reset_synchronizer.v"
sources=$(echo $sources)

# PACKET LAYER ALONE
mkdir -p "$build/packet"
TMPDIR=/tmp yosys -q -l "$build/packet/synth.log" -p "
  read_verilog -sv $ethernet/packet_layer.v $ethernet/packet_receiver.v $ethernet/packet_transmitter.v $ethernet/packet_slice.v $ethernet/readout_packer.v $here/packet_bench.v;
  synth_ecp5 -nowidelut -top packet_bench -json $build/packet/packet.json;
  tee -o $build/packet/utilization.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/packet/packet.json" \
    --out-of-context --freq "$frequency" --placer static --seed "$seed" --threads 1 \
    --report "$build/packet/report-$seed.json" --log "$build/packet/pnr-$seed.log" --quiet &
done
wait

# SYNTHESIS OF THE PORT ALONE
TMPDIR=/tmp yosys -q -l "$build/synth-port.log" -p "
  read_verilog -sv $sources;
  synth_ecp5 -nowidelut -top ethernet_port;
  tee -o $build/utilization.txt stat"

# SYNTHESIS OF THE PIN HARNESS
TMPDIR=/tmp yosys -q -l "$build/synth-harness.log" -p "
  read_verilog -sv $sources $here/port_harness.v;
  synth_ecp5 -nowidelut -top port_harness -json $build/harness.json"

# PHY A PINS
# The balls and standards come from the pin table. The scan pins take three balls of bank 1 that the
# board leaves free between the PHY A pins, so the chains do not stretch the port along the top edge.
{
  awk -F, '$1 ~ /^(oscillator|phy_a_(rx|tx)_|phy_a_md)/ {
    printf "LOCATE COMP \"%s\" SITE \"%s\";\nIOBUF PORT \"%s\" IO_TYPE=%s;\n", $1, $2, $1, $6 }' "$root/constraints/pins.csv"
  printf 'LOCATE COMP "scan_in" SITE "C13";\nIOBUF PORT "scan_in" IO_TYPE=LVCMOS25;\n'
  printf 'LOCATE COMP "scan_load" SITE "C14";\nIOBUF PORT "scan_load" IO_TYPE=LVCMOS25;\n'
  printf 'LOCATE COMP "scan_out" SITE "E17";\nIOBUF PORT "scan_out" IO_TYPE=LVCMOS25;\n'
  printf 'FREQUENCY PORT "oscillator" %s MHZ;\nFREQUENCY PORT "phy_a_rx_clock" %s MHZ;\n' "$frequency" "$frequency"
} > "$build/harness.lpf"

# PLACE AND ROUTE, ONE CORE PER SEED
# The block RAMs take fixed sites, because the static placer otherwise never separates two of them.
for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/harness.json" --lpf "$build/harness.lpf" \
    --placer static --pre-place "$here/port_sites.py" --seed "$seed" --threads 1 \
    --report "$build/report-$seed.json" --log "$build/pnr-$seed.log" --quiet &
done
wait

status=0
python3 "$here/ooc_summary.py" --frequency "$frequency" --utilization "$build/packet/utilization.txt" \
  --module packet_bench --clocks 1 $(for seed in $seeds; do echo "$build/packet/report-$seed.json"; done) || status=1
python3 "$here/ooc_summary.py" --frequency "$frequency" --utilization "$build/utilization.txt" \
  $(for seed in $seeds; do echo "$build/report-$seed.json"; done) || status=1
exit $status
