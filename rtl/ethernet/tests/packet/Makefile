BUILD ?= ../../../../build/ethernet-packet
RTL_DIR := ../..
RTL := $(addprefix $(RTL_DIR)/,packet_layer.v packet_receiver.v packet_transmitter.v packet_slice.v readout_packer.v)
BENCH := packet_bench.v packet_tb.cpp
JOBS ?= 2
SHELL := /bin/bash
export TMPDIR ?= /tmp

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) -Wall -Wno-fatal --x-assign unique --x-initial unique \
  --top-module packet_bench -o Vpacket_bench

.PHONY: test lint bench plant

test: lint bench plant

# The port is linted with the MAC and the register protocol, and only warnings in this layer's files fail.
PORT_RTL := $(addprefix $(RTL_DIR)/,ethernet_port.v ethernet_mac.v rgmii_receiver.v rgmii_transmitter.v mac_receiver.v \
  mac_transmitter.v mac_crc_step.v mac_count_sync.v frame_fifo.v frame_fifo_handshake.v mdio_master.v receive_delay.v \
  packet_layer.v packet_receiver.v packet_transmitter.v packet_slice.v register_protocol.v) ../../../top/reset_synchronizer.v

lint:
	for top in packet_layer readout_packer; do \
	  verilator --lint-only -Wall --top-module $$top $(RTL) || exit 1; done
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --timing --top-module ethernet_port ../../../../flow/lint.vlt lint.vlt \
	  $(wildcard ../../../../sim/ecp5/*.v) $(PORT_RTL) > $(BUILD)/port_lint.log 2>&1 || { cat $(BUILD)/port_lint.log; exit 1; }
	@if grep -E '^%(Warning|Error)[^:]*: [^ ]*(ethernet_port|packet_[a-z]+|readout_packer)\.v' $(BUILD)/port_lint.log; then exit 1; fi

$(BUILD)/bench/Vpacket_bench: $(RTL) $(BENCH)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) -CFLAGS "-std=c++17 -O1" $(RTL) $(BENCH) > $(@D)/build.log

bench: $(BUILD)/bench/Vpacket_bench
	set -o pipefail; $< +verilator+seed+1 +verilator+rand+reset+2 | tee $(BUILD)/bench.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/bench.log

# PLANTED FAULTS
# Each fault goes into a copy of one RTL file, and the testbench built on that copy must report a failed check.
FAULTS := ip_checksum_uncomplemented header_checksum_unchecked nine_records_per_datagram

$(BUILD)/plant/ip_checksum_uncomplemented/packet_transmitter.v: $(RTL_DIR)/packet_transmitter.v Makefile
	mkdir -p $(@D)
	sed 's/ip_checksum <= ~(sum_folded/ip_checksum <= (sum_folded/' $< > $@

$(BUILD)/plant/header_checksum_unchecked/packet_receiver.v: $(RTL_DIR)/packet_receiver.v Makefile
	mkdir -p $(@D)
	sed 's/&& ip_checksum_good && ip_local;/\&\& ip_local;/' $< > $@

$(BUILD)/plant/nine_records_per_datagram/readout_packer.v: $(RTL_DIR)/readout_packer.v Makefile
	mkdir -p $(@D)
	sed 's/MAXIMUM_RECORDS = 8/MAXIMUM_RECORDS = 9/' $< > $@

plant: $(BUILD)/plant/ip_checksum_uncomplemented/packet_transmitter.v \
       $(BUILD)/plant/header_checksum_unchecked/packet_receiver.v \
       $(BUILD)/plant/nine_records_per_datagram/readout_packer.v
	@for fault in $(FAULTS); do \
	  directory=$(BUILD)/plant/$$fault; copy=$$(ls $$directory/*.v); original=$(RTL_DIR)/$$(basename $$copy); \
	  if cmp -s $$original $$copy; then echo "$$fault: not applied"; exit 1; fi; \
	  sources=$$(for file in $(RTL); do [ "$$(basename $$file)" = "$$(basename $$copy)" ] && echo $$copy || echo $$file; done); \
	  verilator $(VERILATOR_FLAGS) -Mdir $$directory/obj -CFLAGS "-std=c++17 -O1" $$sources $(BENCH) > $$directory/build.log 2>&1 \
	    || { echo "$$fault: does not build"; exit 1; }; \
	  if $$directory/obj/Vpacket_bench +verilator+seed+1 > $$directory/bench.log 2>&1; then \
	    echo "$$fault: not caught"; exit 1; fi; \
	  summary=$$(grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $$directory/bench.log) || { echo "$$fault: no failed check"; exit 1; }; \
	  echo "$$fault: caught, $$summary, first $$(grep -m1 '^FAIL' $$directory/bench.log)"; \
	done

# OUT OF CONTEXT
# The packet layer alone out of context, then one ethernet_port on the PHY A pins, three seeds each.
OOC_BUILD ?= ../../../../build/ethernet-ooc

ooc:
	BUILD=$(OOC_BUILD) ./ooc.sh
