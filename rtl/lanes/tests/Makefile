BUILD ?= ../../../build/lanes
ROOT := ../../..
JOBS ?= 2
CASES := $(ROOT)/tests/cases/lanes
SHELL := /bin/bash

RTL := $(ROOT)/rtl/lanes/side_buffer.v $(ROOT)/rtl/lanes/lane_receiver.v $(ROOT)/rtl/lanes/lane_counters.v \
       $(ROOT)/rtl/lanes/lane_receivers.v $(ROOT)/rtl/lanes/lane_transmitters.v
MODELS := $(ROOT)/sim/ecp5/delayf.v $(ROOT)/sim/ecp5/iddrx2f.v $(ROOT)/sim/ecp5/oddrx2f.v
BENCH := tb_lanes.sv
BINARY := $(BUILD)/tb/Vtb_lanes

.PHONY: test lint plant synth clean

test: lint $(BINARY)
	set -o pipefail; $(BINARY) +timing=$(CASES)/lane_timing.txt | tee $(BUILD)/test.log
	$(MAKE) plant

$(BINARY): $(RTL) $(MODELS) $(BENCH) lint.vlt
	mkdir -p $(BUILD)/tb
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lanes -Mdir $(BUILD)/tb lint.vlt $(MODELS) $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --timing lint.vlt $(MODELS) $(ROOT)/rtl/lanes/side_buffer.v \
	    $(ROOT)/rtl/lanes/lane_receiver.v $(ROOT)/rtl/lanes/lane_counters.v $(ROOT)/rtl/lanes/lane_receivers.v --top-module lane_receivers
	verilator --lint-only -Wall --timing lint.vlt $(MODELS) $(ROOT)/rtl/lanes/side_buffer.v \
	    $(ROOT)/rtl/lanes/lane_transmitters.v --top-module lane_transmitters

# The planted run expects the early tap one crossing too late, so the data check must fail.
plant: $(BINARY)
	@if $(BINARY) +plant +timing=$(CASES)/lane_timing.txt > $(BUILD)/plant.log 2>&1; then \
	    echo "planted fault not caught"; exit 1; \
	elif grep -q "^FAIL lanes of different skews" $(BUILD)/plant.log; then \
	    echo "planted fault caught by the data check"; \
	else \
	    echo "planted run failed without the data check"; cat $(BUILD)/plant.log; exit 1; \
	fi

synth:
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth.log -p "read_verilog -sv $(RTL); \
	    hierarchy -top lane_receivers; synth_ecp5 -top lane_receivers; stat" > /dev/null
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth_transmitters.log -p "read_verilog -sv $(RTL); \
	    synth_ecp5 -top lane_transmitters; stat" > /dev/null
	grep -A14 "=== lane_receivers ===" $(BUILD)/synth.log | grep -E "LUT4|CCU2C|FF|DPR|MUX"
	grep -A14 "=== lane_transmitters ===" $(BUILD)/synth_transmitters.log | grep -E "LUT4|CCU2C|FF|DPR|MUX"

clean:
	rm -rf $(BUILD)/tb
