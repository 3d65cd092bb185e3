BUILD ?= ../../../build/lanes
ROOT := ../../..
JOBS ?= 2
SEEDS ?= 1 2 3
CASES := $(ROOT)/tests/cases/lanes
SHELL := /bin/bash

RTL := $(ROOT)/rtl/lanes/side_buffer.v $(ROOT)/rtl/lanes/local_copy.v $(ROOT)/rtl/lanes/lane_receiver.v $(ROOT)/rtl/lanes/lane_counters.v \
       $(ROOT)/rtl/lanes/sweep_tracker.v \
       $(ROOT)/rtl/lanes/lane_receivers.v $(ROOT)/rtl/lanes/lane_transmitters.v
MODELS := $(ROOT)/sim/ecp5/delayf.v $(ROOT)/sim/ecp5/iddrx2f.v $(ROOT)/sim/ecp5/oddrx2f.v
BORDER := $(ROOT)/rtl/trigger/border_select.v
BENCH := tb_lanes.sv
BINARY := $(BUILD)/tb/Vtb_lanes
CHECKS_BINARY := $(BUILD)/word_checks/Vtb_word_checks

.PHONY: test lint plant word-checks word-check-faults tap-faults synth breakdown four-state ooc ooc-all ooc-check-test clean

# The second run moves lane 29 so that its last bit falls in grid unit interval 1, where alignment 0 is its
# late twin, and ends after lock and a short data check. It runs beside the whole bench.
test: lint $(BINARY) $(CHECKS_BINARY)
	@$(BINARY) +fast_twin +timing=$(CASES)/lane_timing_fast_twin.txt > $(BUILD)/fast_twin.log 2>&1 & twin=$$!; \
	set -o pipefail; $(BINARY) +timing=$(CASES)/lane_timing.txt | tee $(BUILD)/test.log; status=$$?; \
	wait $$twin || status=1; \
	grep -E "^(PASS|FAIL) " $(BUILD)/fast_twin.log | sed "s/^/fast twin: /"; \
	grep -q "^PASS fast-command lane at grid unit interval 1" $(BUILD)/fast_twin.log || status=1; \
	exit $$status
	$(MAKE) word-checks
	$(MAKE) plant
	$(MAKE) four-state

$(BINARY): $(RTL) $(MODELS) $(BORDER) $(BENCH) lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/tb
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lanes -Mdir $(BUILD)/tb lint.vlt $(MODELS) $(RTL) $(BORDER) $(BENCH)

$(CHECKS_BINARY): $(filter-out %/lane_transmitters.v,$(RTL)) $(MODELS) tb_word_checks.sv lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/word_checks
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_word_checks -Mdir $(BUILD)/word_checks lint.vlt $(MODELS) \
	    $(filter-out %/lane_transmitters.v,$(RTL)) tb_word_checks.sv

# The word checks run once as they are and once planted, side by side. The planted run expects every
# flipped word as it was sent and every count, tap, offset and delay one off, so each of its checks must fail.
word-checks: $(CHECKS_BINARY)
	@$(CHECKS_BINARY) +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks.log 2>&1 & plain=$$!; \
	$(CHECKS_BINARY) +plant +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks_plant.log 2>&1 & planted=$$!; \
	wait $$plain; status=$$?; wait $$planted; \
	grep -E "^(PASS|FAIL) |passed" $(BUILD)/word_checks.log; \
	sed -n "s/^\(PASS\|FAIL\) //p" $(BUILD)/word_checks.log > $(BUILD)/word_checks.names; \
	test -s $(BUILD)/word_checks.names || { echo "word checks gave no result"; exit 1; }; \
	while read -r name; do \
	    grep -qxF "FAIL $$name" $(BUILD)/word_checks_plant.log || { echo "planted run passed: $$name"; status=1; }; \
	done < $(BUILD)/word_checks.names; \
	[ $$status -eq 0 ] && echo "every word check failed in the planted run"; \
	exit $$status

# Three RTL faults, each planted alone in a copy of lane_receiver.v, which the word checks must catch.
# The limit compare trips one word early, the newer stored word is captured without zeroing, and the
# failing-word count never starts again at the lane's BC0.
FAULTS := limit-compare zeroing orbit-count
FAULT_limit-compare := s/wire over_limit = failures > limit;/wire over_limit = failures >= limit;/
FAULT_zeroing := s/: check_failed ? 10'd0 : last_word\[9:0\];/: last_word[9:0];/
FAULT_orbit-count := s/if (!locked || (word_checked \&\& expected_marker))/if (!locked)/

word-check-faults: $(addprefix $(BUILD)/faults/,$(addsuffix .log,$(FAULTS)))

$(BUILD)/faults/%.log: $(filter-out %/lane_transmitters.v,$(RTL)) $(MODELS) tb_word_checks.sv lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/faults/$*
	sed "$(FAULT_$*)" $(ROOT)/rtl/lanes/lane_receiver.v > $(BUILD)/faults/$*/lane_receiver.v
	! cmp -s $(ROOT)/rtl/lanes/lane_receiver.v $(BUILD)/faults/$*/lane_receiver.v
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_word_checks -Mdir $(BUILD)/faults/$* lint.vlt $(MODELS) \
	    $(filter-out %/lane_receiver.v %/lane_transmitters.v,$(RTL)) $(BUILD)/faults/$*/lane_receiver.v \
	    tb_word_checks.sv > $(BUILD)/faults/$*/build.log
	@if $(BUILD)/faults/$*/Vtb_word_checks +timing=$(CASES)/lane_timing.txt > $(BUILD)/faults/$*/run.log 2>&1; then \
	    echo "fault $* not caught"; exit 1; \
	fi
	@grep "^FAIL" $(BUILD)/faults/$*/run.log | sed "s/^/$*: /" | tee $@

# Two delay-line faults, each planted alone in a copy of lane_receiver.v, which the tap check of the lane bench
# must catch. The direction reaches the delay line one cycle after its move, and the right lanes' delay lines
# never move. Both show in the first sweep, so these runs and the plain one end after the lock (+lock_only).
TAP_FAULTS := direction-late move-right
FAULT_direction-late := s/delay_direction <= !reset \&\& tap_direction;/delay_direction <= !reset \&\& (delay_move ? tap_direction : delay_direction);/
FAULT_move-right := s/delay_move <= !reset \&\& tap_move;/delay_move <= !reset \&\& tap_move \&\& RIGHT_SIDE == 0;/
TAP_CHECK := delay line holds the lane's tap whenever the lane is settled

tap-faults: $(BUILD)/tap-faults/plain.log $(addprefix $(BUILD)/tap-faults/,$(addsuffix .log,$(TAP_FAULTS)))

$(BUILD)/tap-faults/plain.log: $(BINARY)
	mkdir -p $(BUILD)/tap-faults
	@$(BINARY) +lock_only +timing=$(CASES)/lane_timing.txt > $(BUILD)/tap-faults/plain_run.log 2>&1 || \
	    { grep "^FAIL" $(BUILD)/tap-faults/plain_run.log; echo "plain run failed"; exit 1; }
	@grep -qxF "PASS $(TAP_CHECK)" $(BUILD)/tap-faults/plain_run.log || { echo "plain run without the tap check"; exit 1; }
	@grep -E "^(PASS|FAIL) |settled lane cycles" $(BUILD)/tap-faults/plain_run.log | sed "s/^/plain: /" | tee $@

$(BUILD)/tap-faults/%.log: $(RTL) $(MODELS) $(BORDER) $(BENCH) lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/tap-faults/$*
	sed "$(FAULT_$*)" $(ROOT)/rtl/lanes/lane_receiver.v > $(BUILD)/tap-faults/$*/lane_receiver.v
	! cmp -s $(ROOT)/rtl/lanes/lane_receiver.v $(BUILD)/tap-faults/$*/lane_receiver.v
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lanes -Mdir $(BUILD)/tap-faults/$* lint.vlt $(MODELS) \
	    $(filter-out %/lane_receiver.v,$(RTL)) $(BUILD)/tap-faults/$*/lane_receiver.v $(BORDER) $(BENCH) > $(BUILD)/tap-faults/$*/build.log
	@if $(BUILD)/tap-faults/$*/Vtb_lanes +lock_only +timing=$(CASES)/lane_timing.txt > $(BUILD)/tap-faults/$*/run.log 2>&1; then \
	    echo "fault $* not caught"; exit 1; \
	fi
	@grep -qxF "FAIL $(TAP_CHECK)" $(BUILD)/tap-faults/$*/run.log || { echo "fault $* not caught by the tap check"; exit 1; }
	@grep -E "^FAIL |delay line off its tap|settled lane cycles" $(BUILD)/tap-faults/$*/run.log | sed "s/^/$*: /" | tee $@

lint:
	verilator --lint-only -Wall --timing lint.vlt $(MODELS) $(ROOT)/rtl/lanes/side_buffer.v $(ROOT)/rtl/lanes/local_copy.v \
	    $(ROOT)/rtl/lanes/lane_receiver.v $(ROOT)/rtl/lanes/lane_counters.v $(ROOT)/rtl/lanes/sweep_tracker.v \
	    $(ROOT)/rtl/lanes/lane_receivers.v --top-module lane_receivers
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
	TMPDIR=/tmp yosys -q -l $(BUILD)/synth_lane.log -p "read_verilog -sv $(ROOT)/rtl/lanes/local_copy.v $(ROOT)/rtl/lanes/lane_receiver.v; \
	    synth_ecp5 -top lane_receiver; stat" > /dev/null
	sed -n "/=== lane_receivers ===/,\$$p" $(BUILD)/synth.log | grep -E "LUT4|CCU2C|TRELLIS_FF|DPR|MUX" | sort -u
	sed -n "/=== lane_transmitters ===/,\$$p" $(BUILD)/synth_transmitters.log | grep -E "LUT4|CCU2C|TRELLIS_FF|DPR|MUX" | sort -u
	sed -n "/=== lane_receiver ===/,\$$p" $(BUILD)/synth_lane.log | grep -E "LUT4|CCU2C|TRELLIS_FF|DPR|MUX" | sort -u

# Cells of one lane by function, charged to the registers they feed, from a synthesis of the unit alone.
breakdown:
	mkdir -p $(BUILD)
	TMPDIR=/tmp yosys -q -l $(BUILD)/breakdown.log -p "read_verilog -sv $(filter-out %/lane_transmitters.v,$(RTL)); \
	    hierarchy -top lane_receivers; synth_ecp5 -top lane_receivers -json $(BUILD)/lane_receivers.json" > /dev/null
	python3 lane_breakdown.py $(BUILD)/lane_receivers.json | tee $(BUILD)/breakdown.txt

clean:
	rm -rf $(BUILD)/tb

four-state:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/four_state.vvp $(MODELS) $(RTL) tb_four_state.v
	vvp -n $(BUILD)/four_state.vvp | tee $(BUILD)/four_state.log
	grep -q "^1 passed, 0 failed" $(BUILD)/four_state.log
	sed "s/lag <= 5'sd0;//" $(ROOT)/rtl/lanes/lane_receiver.v > $(BUILD)/lane_receiver_unreset.v
	iverilog -g2012 -o $(BUILD)/four_state_plant.vvp $(MODELS) $(filter-out %/lane_receiver.v,$(RTL)) \
	    $(BUILD)/lane_receiver_unreset.v tb_four_state.v
	@if vvp -n $(BUILD)/four_state_plant.vvp > $(BUILD)/four_state_plant.log 2>&1; then \
	    echo "unreset lag not caught"; exit 1; \
	else \
	    echo "unreset lag caught by the four-state check"; \
	fi

# One lane receiver placed and routed alone at 160 MHz. The harness pins are left unconstrained on purpose.
ooc:
	mkdir -p $(BUILD)/ooc
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog -sv $(ROOT)/rtl/lanes/local_copy.v $(ROOT)/rtl/lanes/lane_receiver.v \
	    lane_receiver_harness.v; synth_ecp5 -top lane_receiver_harness -json $(BUILD)/ooc/harness.json" > /dev/null
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 160 --lpf-allow-unconstrained --threads 1 --placer static \
	    --seed 1 --json $(BUILD)/ooc/harness.json > $(BUILD)/ooc/nextpnr.log 2>&1
	grep "Max frequency for clock" $(BUILD)/ooc/nextpnr.log | tail -1

# All thirty receivers placed and routed alone at 160 MHz. The delay lines and input gearboxes become fabric
# stand-ins, because the real cells need the board's pins and edge clocks.
ooc-all:
	mkdir -p $(BUILD)/ooc-all
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc-all/yosys.log -p "read_verilog -sv fabric_primitives.v \
	    $(filter-out %/lane_transmitters.v,$(RTL)) lane_receivers_harness.v; \
	    chtype -map DELAYF fabric_delay -map IDDRX2F fabric_gearbox; hierarchy -top lane_receivers_harness; \
	    synth_ecp5 -top lane_receivers_harness -json $(BUILD)/ooc-all/harness.json; stat" > /dev/null
	rm -f $(BUILD)/ooc-all/seed-*.json $(BUILD)/ooc-all/seed-*.status
	for seed in $(SEEDS); do \
	    ( status=0; \
	      nextpnr-ecp5 --85k --package CABGA554 --speed 8 --freq 160 --lpf-allow-unconstrained --threads 1 --placer static \
	          --seed $$seed --json $(BUILD)/ooc-all/harness.json --report $(BUILD)/ooc-all/seed-$$seed.json \
	          > $(BUILD)/ooc-all/seed-$$seed.log 2>&1 || status=$$?; \
	      echo $$status > $(BUILD)/ooc-all/seed-$$seed.status ) & \
	done; wait
	python3 ooc_check.py 160 $(BUILD)/ooc-all $(SEEDS)

# The seed check passes on three met seeds and fails on a seed below the target, a failed nextpnr run
# and a missing report.
ooc-check-test:
	mkdir -p $(BUILD)/ooc-check
	rm -f $(BUILD)/ooc-check/*
	python3 ooc_check.py 160 $(CASES)/ooc_met 1 2 3
	! python3 ooc_check.py 160 $(CASES)/ooc_missed 1 2 3
	cp $(CASES)/ooc_met/seed-* $(BUILD)/ooc-check/
	echo 1 > $(BUILD)/ooc-check/seed-2.status
	! python3 ooc_check.py 160 $(BUILD)/ooc-check 1 2 3
	rm $(BUILD)/ooc-check/seed-3.json
	echo 0 > $(BUILD)/ooc-check/seed-2.status
	! python3 ooc_check.py 160 $(BUILD)/ooc-check 1 2 3
	@echo "ooc check: passes on met seeds, fails on a missed seed, a failed run and a missing report"
