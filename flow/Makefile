BUILD ?= ../build/flow
ROOT := $(abspath ..)
# The committed seed. pnr-seeds runs the other seeds beside it.
SEED ?= 2
DATABASE ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json
DEVICE := --85k --package CABGA554 --speed 8

RTL := $(sort $(filter-out %_tb.v,$(wildcard $(ROOT)/rtl/*/*.v)))
MODELS := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
PINS := $(ROOT)/constraints/pins.csv $(ROOT)/constraints/banks.csv $(ROOT)/constraints/clocks.csv $(ROOT)/flow/pins.py \
	$(ROOT)/flow/clock_plan.py
LPF := $(BUILD)/board.lpf
KEY := $(ROOT)/flow/key.sh

.PHONY: all rebuild pins pins-doc lint synth synth-smoke crossings sizes pack pnr pnr-seeds floorplan-report ooc test

all: pins lint synth crossings pack

# PINS
pins:
	mkdir -p $(BUILD)
	python3 test_pins.py
	python3 pins.py --pins $(ROOT)/constraints/pins.csv --banks $(ROOT)/constraints/banks.csv --database $(DATABASE) \
		--top $(ROOT)/rtl/top/l1mu_top.v --lpf $(LPF) --rst $(BUILD)/pins.rst
	cmp $(BUILD)/pins.rst $(ROOT)/doc/pins.rst || { echo "doc/pins.rst is stale, run make -C flow pins-doc"; exit 1; }

pins-doc:
	python3 pins.py --pins $(ROOT)/constraints/pins.csv --banks $(ROOT)/constraints/banks.csv --database $(DATABASE) \
		--top $(ROOT)/rtl/top/l1mu_top.v --rst $(ROOT)/doc/pins.rst

# LINT
lint:
	verilator --lint-only -Wall --timing --top-module l1mu_top lint.vlt $(MODELS) $(RTL)

# SYNTHESIS
# Every stage keeps its results under <stage>-<key>, where the key covers the content of its
# inputs and options, so an unchanged stage is taken from the cache.
SYNTH_KEY := $(shell $(KEY) $(RTL) synth.ys "$$(yosys -V)")
SYNTH_DIR := $(BUILD)/synth-$(SYNTH_KEY)

synth:
	@if [ -f $(SYNTH_DIR)/done ] && [ -z "$(FORCE)" ]; then echo "synth: cached in $(SYNTH_DIR)"; else \
		rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
		printf 'read_verilog -sv %s\n' $(RTL) > $(SYNTH_DIR)/sources.ys && \
		cd $(SYNTH_DIR) && TMPDIR=/tmp yosys -q -l synth.log -p "script sources.ys; script $(ROOT)/flow/synth.ys" > /dev/null && \
		touch done; fi
	python3 utilization.py $(SYNTH_DIR)/synth.log | tee $(SYNTH_DIR)/utilization.txt
	ln -sfn synth-$(SYNTH_KEY) $(BUILD)/synth

# SMOKE NETLIST
# The netlist smoke test cannot wait out the PHY's 10 ms reset and 20 ms start-up, so it runs on a
# second synthesis with the top-level bench's waits. Only the two counts differ from the board's netlist.
BENCH_WAIT = $(shell sed -n 's/^$(1) ?= \([0-9][0-9]*\)$$/\1/p' $(ROOT)/tb/Makefile)
SMOKE_PARAMETERS := -set PHY_RESET_CYCLES $(call BENCH_WAIT,PHY_RESET) -set MDIO_STARTUP_CYCLES $(call BENCH_WAIT,MDIO_STARTUP)
SMOKE_KEY := $(shell $(KEY) $(RTL) synth.ys "$$(yosys -V) $(SMOKE_PARAMETERS)")
SMOKE_DIR := $(BUILD)/synth-smoke-$(SMOKE_KEY)

synth-smoke:
	@test $(words $(SMOKE_PARAMETERS)) = 6 || { echo "synth-smoke: no PHY_RESET or MDIO_STARTUP in tb/Makefile"; exit 1; }
	@if [ -f $(SMOKE_DIR)/done ] && [ -z "$(FORCE)" ]; then echo "synth-smoke: cached in $(SMOKE_DIR)"; else \
		rm -rf $(SMOKE_DIR) && mkdir -p $(SMOKE_DIR) && \
		printf 'read_verilog -sv %s\n' $(RTL) > $(SMOKE_DIR)/sources.ys && \
		cd $(SMOKE_DIR) && TMPDIR=/tmp yosys -q -l synth.log \
			-p "script sources.ys; chparam $(SMOKE_PARAMETERS) l1mu_top; script $(ROOT)/flow/synth.ys" > /dev/null && \
		touch done; fi
	ln -sfn synth-smoke-$(SMOKE_KEY) $(BUILD)/synth-smoke

# STRUCTURAL CROSSINGS
# Every path between clocks in the synthesized netlist must belong to a row of the crossing table
# and have the structure of its kind, before any routing.
crossings: synth
	python3 crossing_check.py --netlist $(SYNTH_DIR)/l1mu_top.json > $(SYNTH_DIR)/crossings.txt; \
		status=$$?; cat $(SYNTH_DIR)/crossings.txt; exit $$status

# UNIT SIZES
# LUTs and EBR of every unit of the customer's estimate, counted in the flattened netlist.
sizes: synth
	python3 unit_sizes.py $(SYNTH_DIR)/l1mu_top.json | tee $(SYNTH_DIR)/sizes.txt

# PACK
# The synthesis key stands for the netlist, and the pin sources stand for the LPF.
PACK_KEY := $(shell $(KEY) $(PINS) $(DATABASE) "$(SYNTH_KEY) $(DEVICE)" "$$(nextpnr-ecp5 --version 2>&1)")
PACK_DIR := $(BUILD)/pack-$(PACK_KEY)

pack: synth pins
	@if [ -f $(PACK_DIR)/done ] && [ -z "$(FORCE)" ]; then echo "pack: cached in $(PACK_DIR)"; else \
		rm -rf $(PACK_DIR) && mkdir -p $(PACK_DIR) && \
		nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(SYNTH_DIR)/l1mu_top.json --pack-only \
			-l $(PACK_DIR)/pack.log > /dev/null 2>&1 || { tail -20 $(PACK_DIR)/pack.log; exit 1; }; \
		! grep -q '^ERROR' $(PACK_DIR)/pack.log && touch $(PACK_DIR)/done; fi
	grep -A40 'Device utilisation' $(PACK_DIR)/pack.log | grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|DELAYF|IDDRX2F|ODDRX2F|ECLKSYNCB|CLKDIVF|ECLKBRIDGECS'
	ln -sfn pack-$(PACK_KEY) $(BUILD)/pack

# PLACE AND ROUTE
PNR_KEY := $(shell $(KEY) $(PINS) $(DATABASE) floorplan.py route_dump.py "$(SYNTH_KEY) $(DEVICE) static $(SEED)" "$$(nextpnr-ecp5 --version 2>&1)")
PNR_DIR := $(BUILD)/pnr-$(PNR_KEY)

# A seed that runs past the limit fails, as a stalled legalisation must. A time-out is no result, so the
# next call runs the seed again, also where an older flow marked the folder done.
# The release 1.2 run's four seeds shared the machine with the other parts and ran past 45 minutes in
# routing, where they took 36 to 40 minutes in run 14, so the limit that catches a stalled legaliser is 90 minutes.
PNR_TIMEOUT ?= 90m
TIMED_OUT := 124

pnr: synth pins
	@if [ -f $(PNR_DIR)/done ] && [ "$$(cat $(PNR_DIR)/status)" != $(TIMED_OUT) ] && [ -z "$(FORCE)" ]; then \
		echo "pnr: cached in $(PNR_DIR)"; else \
		rm -rf $(PNR_DIR) && mkdir -p $(PNR_DIR) && \
		start=$$(date +%s); ( ROUTE_DUMP=$(PNR_DIR)/route_dump.json timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --lpf $(LPF) \
			--json $(SYNTH_DIR)/l1mu_top.json --placer static --seed $(SEED) --pre-place floorplan.py --post-route route_dump.py \
			--threads 1 --report $(PNR_DIR)/report.json --write $(PNR_DIR)/routed.json \
			--textcfg $(PNR_DIR)/board.config -l $(PNR_DIR)/pnr.log > $(PNR_DIR)/stdout.txt 2>&1; echo $$? > $(PNR_DIR)/status ); \
		echo "$$(( $$(date +%s) - start )) s" > $(PNR_DIR)/time.txt; \
		if [ -f $(PNR_DIR)/routed.json ]; then python3 placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png; fi; \
		if [ "$$(cat $(PNR_DIR)/status)" = 0 ]; then ecppack $(PNR_DIR)/board.config $(PNR_DIR)/board.bit; fi; \
		if [ "$$(cat $(PNR_DIR)/status)" != $(TIMED_OUT) ]; then touch $(PNR_DIR)/done; fi; fi
	ln -sfn pnr-$(PNR_KEY) $(BUILD)/pnr-seed$(SEED)
	test "$$(cat $(PNR_DIR)/status)" != $(TIMED_OUT) || { echo "pnr: seed $(SEED) ran past $(PNR_TIMEOUT), not cached"; exit 1; }
	grep -E 'Max frequency for clock' $(PNR_DIR)/pnr.log | tail -3
	python3 signoff.py --dump $(PNR_DIR)/route_dump.json --log $(PNR_DIR)/pnr.log --summary $(PNR_DIR)/signoff.json \
		> $(PNR_DIR)/signoff.txt; status=$$?; cat $(PNR_DIR)/signoff.txt; exit $$status
	test "$$(cat $(PNR_DIR)/status)" = 0 || { echo "pnr: nextpnr failed, seed $(SEED)"; exit 1; }
	test -f $(PNR_DIR)/board.bit

# SEEDS SIDE BY SIDE
# Every seed runs to the end and is reported. The set passes only if the committed seed and at least
# one other meet every clock and crossing.
SEEDS ?= 1 2 3 4
pnr-seeds: synth pins
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))
	@passed=0; committed=fail; for seed in $(SEEDS); do \
		verdict=$$(cat $(BUILD)/pnr-seed$$seed.status); echo "seed $$seed: $$verdict"; \
		if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); [ "$$seed" = "$(SEED)" ] && committed=pass; fi; \
	done; \
	[ "$$committed" = pass ] && [ $$passed -ge 2 ] || { echo "pnr-seeds: committed seed $(SEED) $$committed, $$passed seeds pass"; exit 1; }

pnr-seed-%:
	@if $(MAKE) pnr SEED=$* > $(BUILD)/pnr-seed$*.out 2>&1; then echo pass; else echo fail; fi > $(BUILD)/pnr-seed$*.status
	tail -16 $(BUILD)/pnr-seed$*.out

# FLOORPLAN REPORT
# Units, regions and device totals of a routed design, the committed seed of the pnr stage unless ROUTED names
# another. The device's sites come from nextpnr itself on an empty netlist.
ROUTED ?= $(BUILD)/pnr-seed$(SEED)/routed.json
FLOORPLAN_DIR := $(BUILD)/floorplan
SITES := $(FLOORPLAN_DIR)/device_bels.json
IODB := $(dir $(DATABASE))iodb.json

$(SITES): device_bels.py
	mkdir -p $(FLOORPLAN_DIR)
	printf '{"modules": {"top": {"ports": {}, "cells": {}, "netnames": {}}}}\n' > $(FLOORPLAN_DIR)/empty.json
	DEVICE_BELS=$@.tmp nextpnr-ecp5 $(DEVICE) --json $(FLOORPLAN_DIR)/empty.json --pack-only --pre-pack device_bels.py \
		-l $(FLOORPLAN_DIR)/device_bels.log > /dev/null 2>&1 || { tail -5 $(FLOORPLAN_DIR)/device_bels.log; exit 1; }
	mv $@.tmp $@

floorplan-report: $(SITES)
	python3 floorplan_report.py --routed $(ROUTED) --sites $(SITES) --database $(IODB) --floorplan floorplan.py \
		$(if $(LABEL),--label "$(LABEL)") --output $(FLOORPLAN_DIR)/floorplan_figures.rst

# OUT OF CONTEXT
ooc:
	BUILD=$(BUILD)/ooc-slice $(ROOT)/rtl/trigger/tests/slice/ooc.sh
	BUILD=$(BUILD)/ooc-dup $(ROOT)/rtl/trigger/tests/dup/ooc.sh

# FROM COMMITTED FILES
rebuild:
	$(MAKE) FORCE=1 pins lint synth crossings pack pnr

# FLOW SELF-TEST
# The utilization parser must refuse a log with an error and a log without statistics.
CASES := $(ROOT)/tests/cases/flow
SMALL_DEVICE := $(DEVICE) --lpf $(CASES)/hold.lpf --placer static --seed 1 --threads 1
SMALL_SIGNOFF := python3 signoff.py --clocks $(CASES)/hold_clocks.csv
FLOORPLAN_CASE := --sites $(SITES) --database $(IODB) --floorplan floorplan.py --log $(CASES)/floorplan_small.log
CROSSING_CHECK := python3 crossing_check.py --clocks $(CASES)/crossing_clocks.csv
CROSSING_TABLE := --crossings $(CASES)/crossing_crossings.csv

# A planted netlist must fail the crossing check with the given message.
define planted_crossing
	cd $(BUILD)/test && yosys -q -p "read_verilog $(CASES)/crossing_top.v; chparam -set $(1) 1 crossing_top; \
		synth_ecp5 -top crossing_top -json $(1).json"
	! $(CROSSING_CHECK) $(CROSSING_TABLE) --netlist $(BUILD)/test/$(1).json > $(BUILD)/test/$(1).txt 2>&1
	grep -qF '$(2)' $(BUILD)/test/$(1).txt
endef

test:
	python3 test_pins.py
	mkdir -p $(BUILD)/test
	printf 'ERROR: planted\n' > $(BUILD)/test/error.log
	! python3 utilization.py $(BUILD)/test/error.log
	printf 'no statistics here\n' > $(BUILD)/test/empty.log
	! python3 utilization.py $(BUILD)/test/empty.log

	# CLOCK PLAN
	python3 signoff.py
	sed '/transmit groups/s/,4\.15,0\.5 \* core_clock,/,5.15,0.5 * core_clock,/' crossings.csv > $(BUILD)/test/raised_bound.csv
	! cmp -s crossings.csv $(BUILD)/test/raised_bound.csv
	! python3 signoff.py --crossings $(BUILD)/test/raised_bound.csv

	# HOLD
	# The same-clock check must fail on a capture clock 0.6 ns late, and nextpnr's own min-delay
	# analysis must fail a launch clock taken through a LUT while passing the same registers on one clock.
	! $(SMALL_SIGNOFF) --dump $(CASES)/hold_skew_dump.json --log $(CASES)/hold_skew.log --crossings $(CASES)/hold_skew_crossings.csv
	cd $(BUILD)/test && yosys -q -p "read_verilog $(CASES)/hold_top.v; synth_ecp5 -top hold_top -json one_clock.json"
	cd $(BUILD)/test && ROUTE_DUMP=one_clock.dump.json nextpnr-ecp5 $(SMALL_DEVICE) --json one_clock.json \
		--post-route $(ROOT)/flow/route_dump.py -l one_clock.log > /dev/null 2>&1
	$(SMALL_SIGNOFF) --dump $(BUILD)/test/one_clock.dump.json --log $(BUILD)/test/one_clock.log --crossings $(CASES)/hold_crossings.csv
	sed 's/^Info: \(Max frequency for clock .*\)(PASS at/ERROR: \1(FAIL at/' $(BUILD)/test/one_clock.log > $(BUILD)/test/clock_fail.log
	! cmp -s $(BUILD)/test/one_clock.log $(BUILD)/test/clock_fail.log
	! $(SMALL_SIGNOFF) --dump $(BUILD)/test/one_clock.dump.json --log $(BUILD)/test/clock_fail.log --crossings $(CASES)/hold_crossings.csv
	cd $(BUILD)/test && yosys -q -p "read_verilog $(CASES)/hold_top.v; chparam -set FABRIC_CLOCK 1 hold_top; \
		synth_ecp5 -top hold_top -json fabric_clock.json"
	cd $(BUILD)/test && ! ROUTE_DUMP=fabric_clock.dump.json nextpnr-ecp5 $(SMALL_DEVICE) --json fabric_clock.json \
		--post-route $(ROOT)/flow/route_dump.py -l fabric_clock.log > /dev/null 2>&1
	grep -q '^Info: 1 Hold/min time violations' $(BUILD)/test/fabric_clock.log
	! $(SMALL_SIGNOFF) --dump $(BUILD)/test/fabric_clock.dump.json --log $(BUILD)/test/fabric_clock.log \
		--crossings $(CASES)/hold_crossings_fabric.csv

	# FLOORPLAN REPORT
	# The small case must pass with the carry cell that nextpnr names at the end of a right-edge chain in
	# the region. A missing or cut design, a sample register or power-up stage off its pin, another
	# flip-flop in a reference tile, a design without one of the sample registers or without the power-up
	# hold, a renamed cell outside the right-edge rule, a chain cell outside the region or left out by the
	# floorplan, an output select off its pin, a design without an output gearbox, and a log
	# without its utilisation section must each fail.
	$(MAKE) $(SITES)
	python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(CASES)/floorplan_small.json --output $(BUILD)/test/floorplan.rst
	grep -Eq '^clocks\.right_grid\.reference_sample_TRELLIS_FF_Q +X2/Y7/SLICEA\.FF0 +X2/Y7/SLICEA\.FF0 +0 ' $(BUILD)/test/floorplan.rst
	grep -Eq '^resets\.power_up_hold_LUT4_Z +X71/Y5/SLICED\.K0 +X71/Y5/SLICED\.K0 +3 ' $(BUILD)/test/floorplan.rst
	grep -Eq '^right_edge +116-125 +0-95 +none +5 +3 +2 +0 ' $(BUILD)/test/floorplan.rst
	grep -Eq '^transmitters\.output_pads\[7\]\.bits_PFUMX_Z_BLUT_LUT4_Z +X124/Y71/SLICEA\.K0 +X124/Y71/SLICEA\.K0 ' \
		$(BUILD)/test/floorplan.rst
	sed 's|X124/Y71/SLICEA.K0|X121/Y42/SLICEA.K0|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_select_far.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_select_far.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_select_far.json --output $(BUILD)/test/floorplan.rst
	grep -qF 'bits_PFUMX_Z_BLUT_LUT4_Z: placed at X121/Y42/SLICEA.K0, pinned to X124/Y71/SLICEA.K0' $(BUILD)/test/floorplan.rst
	sed 's|"TXDATA0"|"PADDO"|g' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_no_gearbox.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_no_gearbox.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_no_gearbox.json --output $(BUILD)/test/floorplan.rst \
		2> $(BUILD)/test/floorplan_no_gearbox.txt
	grep -q 'no output gearbox fed by the transmitters' $(BUILD)/test/floorplan_no_gearbox.txt
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/no_such.json --output $(BUILD)/test/floorplan.rst
	head -c 600 $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_cut.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_cut.json --output $(BUILD)/test/floorplan.rst
	sed 's|X2/Y6/SLICEA.FF0|X2/Y8/SLICEA.FF0|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_off_pin.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_off_pin.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_off_pin.json --output $(BUILD)/test/floorplan.rst
	grep -q 'placed at X2/Y8/SLICEA.FF0, pinned to X2/Y6/SLICEA.FF0' $(BUILD)/test/floorplan.rst
	sed 's|X71/Y5/SLICEB.FF0|X72/Y5/SLICEB.FF0|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_stage_off_pin.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_stage_off_pin.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_stage_off_pin.json \
		--output $(BUILD)/test/floorplan.rst
	grep -q 'stages_TRELLIS_FF_Q_1: placed at X72/Y5/SLICEB.FF0, pinned to X71/Y5/SLICEB.FF0' $(BUILD)/test/floorplan.rst
	sed 's|X40/Y60/SLICEB.FF0|X2/Y6/SLICEB.FF0|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_shared.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_shared.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_shared.json --output $(BUILD)/test/floorplan.rst
	grep -q 'search.count_TRELLIS_FF_Q shares its tile X2/Y6' $(BUILD)/test/floorplan.rst
	sed 's|clocks.right_grid.reference_sample_TRELLIS_FF_Q|clocks.right_grid.sample_TRELLIS_FF_Q|' $(CASES)/floorplan_small.json \
		> $(BUILD)/test/floorplan_unpinned.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_unpinned.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_unpinned.json --output $(BUILD)/test/floorplan.rst \
		2> $(BUILD)/test/floorplan_unpinned.txt
	grep -q 'no reference_sample register of right_grid' $(BUILD)/test/floorplan_unpinned.txt
	sed 's|"D": \[14\]|"D": [15]|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_no_hold.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_no_hold.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_no_hold.json --output $(BUILD)/test/floorplan.rst \
		2> $(BUILD)/test/floorplan_no_hold.txt
	grep -q 'expected one power-up hold on the board_reset_n pad with 3 synchronizer stages, found none' \
		$(BUILD)/test/floorplan_no_hold.txt
	sed 's|"transmitters.select_LUT4_Z"|"$$nextpnr_CCU2C_9$$CCU2_COMB0"|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_renamed.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_renamed.json --output $(BUILD)/test/floorplan.rst
	grep -Eq '^right_edge +116-125 +0-95 +none +4 +2 +2 +1 ' $(BUILD)/test/floorplan.rst
	grep -qF '$$nextpnr_CCU2C_9$$CCU2_COMB0 drives transmitters.select but is not constrained' $(BUILD)/test/floorplan.rst
	sed 's|X120/Y23/SLICEB.K0|X60/Y23/SLICEB.K0|' $(CASES)/floorplan_small.json > $(BUILD)/test/floorplan_chain_out.json
	! cmp -s $(CASES)/floorplan_small.json $(BUILD)/test/floorplan_chain_out.json
	! python3 floorplan_report.py $(FLOORPLAN_CASE) --routed $(BUILD)/test/floorplan_chain_out.json --output $(BUILD)/test/floorplan.rst
	grep -qF '$$nextpnr_CCU2C_689$$CCU2_COMB0 placed at X60/Y23/SLICEB.K0, outside it' $(BUILD)/test/floorplan.rst
	sed 's|right_edge.update(carry_chain(cell))|right_edge[name] = cell|' floorplan.py > $(BUILD)/test/floorplan_by_name.py
	! cmp -s floorplan.py $(BUILD)/test/floorplan_by_name.py
	! python3 floorplan_report.py --sites $(SITES) --database $(IODB) --floorplan $(BUILD)/test/floorplan_by_name.py \
		--log $(CASES)/floorplan_small.log --routed $(CASES)/floorplan_small.json --output $(BUILD)/test/floorplan.rst
	grep -qF '$$nextpnr_CCU2C_689$$CCU2_COMB0 in the carry chain of receivers.lanes[24]' $(BUILD)/test/floorplan.rst
	sed '/Device utilisation/d' $(CASES)/floorplan_small.log > $(BUILD)/test/floorplan_no_section.log
	! python3 floorplan_report.py --sites $(SITES) --database $(IODB) --floorplan floorplan.py \
		--log $(BUILD)/test/floorplan_no_section.log --routed $(CASES)/floorplan_small.json --output $(BUILD)/test/floorplan.rst
	# STRUCTURAL CROSSINGS
	# The planted netlist passes with its table. Each planted fault must fail for its own reason.
	cd $(BUILD)/test && yosys -q -p "read_verilog $(CASES)/crossing_top.v; synth_ecp5 -top crossing_top -json crossing.json"
	$(CROSSING_CHECK) $(CROSSING_TABLE) --netlist $(BUILD)/test/crossing.json
	$(call planted_crossing,UNSYNCHRONIZED,unlisted crossing clock_a -> clock_b: other)
	$(call planted_crossing,STRAY_ENABLE,does not depend on a handshake of acknowledge)
	$(call planted_crossing,GATED_LEVEL,takes D through LUT4)
	$(call planted_crossing,SECOND_READER,the second stage must be the only one)
	$(call planted_crossing,FABRIC_CLOCK,not by a PLL)
	$(call planted_crossing,PLL_TRIM,unlisted crossing clock_b -> <async>: stray)
	sed '/held value/s/,acknowledge,/,stray,/' $(CASES)/crossing_crossings.csv > $(BUILD)/test/stray_handshake.csv
	! $(CROSSING_CHECK) --netlist $(BUILD)/test/STRAY_ENABLE.json --crossings $(BUILD)/test/stray_handshake.csv \
		> $(BUILD)/test/stray_handshake.txt 2>&1
	grep -q 'handshake stray_TRELLIS_FF_Q is not fed from a synchronizer stage' $(BUILD)/test/stray_handshake.txt
	sed '/^clock_a,clock_b,request,/s/,request_meta_sync,/,.*,/' $(CASES)/crossing_crossings.csv > $(BUILD)/test/widened.csv
	! $(CROSSING_CHECK) --netlist $(BUILD)/test/crossing.json --crossings $(BUILD)/test/widened.csv > $(BUILD)/test/widened.txt 2>&1
	grep -q "capture pattern '.\*' names no register group" $(BUILD)/test/widened.txt
	sed '/^clock_a,clock_b,request,/s/,request_meta_sync,/,request_first_stage,/' $(CASES)/crossing_crossings.csv \
		> $(BUILD)/test/renamed.csv
	! $(CROSSING_CHECK) --netlist $(BUILD)/test/crossing.json --crossings $(BUILD)/test/renamed.csv > $(BUILD)/test/renamed.txt 2>&1
	grep -q 'no capture of request_first_stage is reached from clock_a' $(BUILD)/test/renamed.txt
	sed 's/"type": "LUT4"/"type": "LUT5"/' $(BUILD)/test/crossing.json > $(BUILD)/test/unknown_cell.json
	! $(CROSSING_CHECK) $(CROSSING_TABLE) --netlist $(BUILD)/test/unknown_cell.json > $(BUILD)/test/unknown_cell.txt 2>&1
	grep -q 'has type LUT5, which the check does not know' $(BUILD)/test/unknown_cell.txt
