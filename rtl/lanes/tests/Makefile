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
ODD_BINARY := $(BUILD)/word_checks_odd/Vtb_word_checks

.PHONY: test lint plant word-checks word-check-faults tap-faults twin-faults lock-time synth breakdown four-state ooc ooc-all ooc-check-test clean

# The second run moves lane 29 so that its last bit falls in grid unit interval 1, where alignment 0 is its
# late twin, and ends after lock and a short data check. Three more runs of that table put frame and
# payload bit 9 errors on lane 29 and lane 4 around their late attempts. They run two after two beside the
# whole bench, and each must pass every check and show its late-twin checks.
TWIN_TIMING := $(CASES)/lane_timing_fast_twin.txt
TWIN_RUNS := twin-attempt twin-dwell twin-steady
TWIN_twin-attempt := +fast_error=attempt +marked_error=dwell
TWIN_twin-dwell := +fast_error=dwell +marked_error=attempt
TWIN_twin-steady := +fast_error=steady +marked_error=three

# Two runs of the word-check bench with payload bit 9 toggling on every crossing. The first toggles it on
# lanes 16 and 26 from reset and on lanes 10 and 25 once they are locked, which are then relocked, the second
# on lanes 12 to 28 with 0 to 8 hits an orbit in payload bits 0 to 8. Each must pass all its checks.
TOGGLE_RUNS := bit9-toggle bit9-sparse
TOGGLE_bit9-toggle := +bit9_toggle
TOGGLE_bit9-sparse := +sparse=0
PASSES_bit9-toggle := 6
PASSES_bit9-sparse := 4

test: lint $(BINARY) $(CHECKS_BINARY) $(ODD_BINARY)
	@rm -f $(BUILD)/fast_twin.status $(addprefix $(BUILD)/,$(addsuffix .status,$(TWIN_RUNS) $(TOGGLE_RUNS)))
	@( $(BINARY) +fast_twin +timing=$(TWIN_TIMING) > $(BUILD)/fast_twin.log 2>&1; echo $$? > $(BUILD)/fast_twin.status; \
	   $(BINARY) +fast_twin $(TWIN_twin-attempt) +timing=$(TWIN_TIMING) > $(BUILD)/twin-attempt.log 2>&1; \
	   echo $$? > $(BUILD)/twin-attempt.status ) & first=$$!; \
	( $(BINARY) +fast_twin $(TWIN_twin-dwell) +timing=$(TWIN_TIMING) > $(BUILD)/twin-dwell.log 2>&1; \
	  echo $$? > $(BUILD)/twin-dwell.status; \
	  $(BINARY) +fast_twin $(TWIN_twin-steady) +timing=$(TWIN_TIMING) > $(BUILD)/twin-steady.log 2>&1; \
	  echo $$? > $(BUILD)/twin-steady.status ) & second=$$!; \
	( $(foreach run,$(TOGGLE_RUNS),$(CHECKS_BINARY) $(TOGGLE_$(run)) +timing=$(CASES)/lane_timing.txt \
	      > $(BUILD)/$(run).log 2>&1; echo $$? > $(BUILD)/$(run).status;) ) & third=$$!; \
	set -o pipefail; $(BINARY) +timing=$(CASES)/lane_timing.txt | tee $(BUILD)/test.log; status=$$?; \
	wait $$first; wait $$second; wait $$third; \
	for run in fast_twin $(TWIN_RUNS) $(TOGGLE_RUNS); do \
	    grep -E "^(PASS|FAIL) " $(BUILD)/$$run.log | sed "s/^/$$run: /"; \
	    [ "$$(cat $(BUILD)/$$run.status 2>/dev/null)" = 0 ] || { echo "$$run failed"; status=1; }; \
	done; \
	grep -q "^PASS fast-command lane at grid unit interval 1" $(BUILD)/fast_twin.log || status=1; \
	[ $$(grep -c "^PASS late twin with .*: lane 29 " $(BUILD)/twin-attempt.log $(BUILD)/twin-dwell.log \
	     $(BUILD)/twin-steady.log | awk -F: '{ n += $$2 } END { print n }') -eq 3 ] || status=1; \
	[ $$(grep -c "^PASS late twin with .*: quiet lane 4 " $(BUILD)/twin-attempt.log $(BUILD)/twin-dwell.log \
	     $(BUILD)/twin-steady.log | awk -F: '{ n += $$2 } END { print n }') -eq 3 ] || status=1; \
	$(foreach run,$(TOGGLE_RUNS),grep -q "^$(PASSES_$(run)) passed, 0 failed" $(BUILD)/$(run).log || status=1;) \
	exit $$status
	$(MAKE) word-checks
	$(MAKE) plant
	$(MAKE) four-state

# Lane 29 in its late-twin phase with EYE_DWELL 64 must lock within 1 ms of the core leaving reset. The run at
# orbit phase 0 shows how long the first attempt waited for its marker, which gives the phase that waits
# a whole orbit. That phase, the next one and seven phases spread over the orbit run four at a time.
LOCK_PHASES := 446 891 1337 1782 2228 2673 3119
LOCK_RUN = $(BINARY) +fast_twin +lock_time +eye_dwell=64 +timing=$(TWIN_TIMING)

lock-time: $(BINARY)
	mkdir -p $(BUILD)/lock-time
	rm -f $(BUILD)/lock-time/*.log
	@$(LOCK_RUN) +orbit_phase=0 > $(BUILD)/lock-time/phase-0.log 2>&1; \
	wait=$$(sed -n "s/^ *first attempt waited \([0-9]*\) crossings.*/\1/p" $(BUILD)/lock-time/phase-0.log); \
	[ -n "$$wait" ] || { cat $(BUILD)/lock-time/phase-0.log; echo "lock time: no marker wait at phase 0"; exit 1; }; \
	longest=$$(( (3563 - wait) % 3564 )); \
	printf "%s\n" $(LOCK_PHASES) $$longest $$(( (longest + 1) % 3564 )) \
	    | xargs -P 4 -I{} sh -c '$(LOCK_RUN) +orbit_phase={} > $(BUILD)/lock-time/phase-{}.log 2>&1'; \
	status=0; \
	rm -f $(BUILD)/lock-time/summary.txt; \
	for phase in 0 $(LOCK_PHASES) $$longest $$(( (longest + 1) % 3564 )); do \
	    log=$(BUILD)/lock-time/phase-$$phase.log; \
	    grep -q "^PASS lane 29 in its late-twin phase locks at alignment 11 within 1 ms" $$log || status=1; \
	    grep -q "^[0-9]* passed, 0 failed" $$log || status=1; \
	    sed -n "s/^ *lane 29 locked [01], \([0-9.]*\) us after reset at orbit phase \([0-9]*\).*/phase \2: \1 us/p" $$log \
	        >> $(BUILD)/lock-time/summary.txt; \
	done; \
	cat $(BUILD)/lock-time/summary.txt; \
	[ $$(wc -l < $(BUILD)/lock-time/summary.txt) -eq 10 ] || { echo "lock time: runs missing"; status=1; }; \
	sort -t: -k2 -g $(BUILD)/lock-time/summary.txt | sed -n "1s/^/shortest /p;\$$s/^/longest /p"; \
	exit $$status

$(BINARY): $(RTL) $(MODELS) $(BORDER) $(BENCH) lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/tb
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lanes -Mdir $(BUILD)/tb lint.vlt $(MODELS) $(RTL) $(BORDER) $(BENCH)

$(CHECKS_BINARY): $(filter-out %/lane_transmitters.v,$(RTL)) $(MODELS) tb_word_checks.sv lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/word_checks
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_word_checks -Mdir $(BUILD)/word_checks lint.vlt $(MODELS) \
	    $(filter-out %/lane_transmitters.v,$(RTL)) tb_word_checks.sv

# The same bench with an odd orbit of 999 crossings, which runs the stuck inputs alone.
$(ODD_BINARY): $(filter-out %/lane_transmitters.v,$(RTL)) $(MODELS) tb_word_checks.sv lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/word_checks_odd
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -GORBIT=999 \
	    --top-module tb_word_checks -Mdir $(BUILD)/word_checks_odd lint.vlt $(MODELS) \
	    $(filter-out %/lane_transmitters.v,$(RTL)) tb_word_checks.sv

# The word checks run once as they are and once planted, side by side, and so does the odd orbit. The
# planted run expects every flipped word as it was sent and every count, tap, offset and delay one off,
# so each of its checks must fail.
word-checks: $(CHECKS_BINARY) $(ODD_BINARY)
	@$(CHECKS_BINARY) +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks.log 2>&1 & plain=$$!; \
	$(CHECKS_BINARY) +plant +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks_plant.log 2>&1 & planted=$$!; \
	$(ODD_BINARY) +stuck_only +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks_odd.log 2>&1 & odd=$$!; \
	$(ODD_BINARY) +stuck_only +plant +timing=$(CASES)/lane_timing.txt > $(BUILD)/word_checks_odd_plant.log 2>&1 & odd_planted=$$!; \
	status=0; wait $$plain || status=1; wait $$odd || status=1; wait $$planted; wait $$odd_planted; \
	for run in word_checks word_checks_odd; do \
	    grep -E "^(PASS|FAIL) |passed" $(BUILD)/$$run.log; \
	    sed -n "s/^\(PASS\|FAIL\) //p" $(BUILD)/$$run.log > $(BUILD)/$$run.names; \
	    test -s $(BUILD)/$$run.names || { echo "$$run gave no result"; exit 1; }; \
	    while read -r name; do \
	        grep -qxF "FAIL $$name" $(BUILD)/$${run}_plant.log || { echo "planted run passed: $$name"; status=1; }; \
	    done < $(BUILD)/$$run.names; \
	done; \
	[ $$status -eq 0 ] && echo "every word check failed in the planted runs"; \
	exit $$status

# Five RTL faults, each planted alone in a copy of lane_receiver.v, which the word checks must catch.
# The limit compare trips one word early, the newer stored word is captured without zeroing, the
# failing-word count never starts again at the lane's BC0, a word no longer fails after two failing
# words, and a word fails after a single failing word.
FAULTS := limit-compare zeroing orbit-count chain chain-single
FAULT_limit-compare := s/wire over_limit = failures > limit;/wire over_limit = failures >= limit;/
FAULT_zeroing := s/: check_failed ? 10'd0 : last_word\[9:0\];/: last_word[9:0];/
FAULT_orbit-count := s/if (!locked || (word_checked \&\& expected_marker))/if (!locked)/
FAULT_chain := s/wire word_failed = locked \&\& (word_wrong || \&wrong_before);/wire word_failed = locked \&\& word_wrong;/
FAULT_chain-single := s/(word_wrong || \&wrong_before)/(word_wrong || |wrong_before)/

word-check-faults: $(addprefix $(BUILD)/faults/,$(addsuffix .log,$(FAULTS)))

# A copy of the word-check bench with one fault planted in lane_receiver.v
.PRECIOUS: $(BUILD)/planted-checks/%/Vtb_word_checks

$(BUILD)/planted-checks/%/Vtb_word_checks: $(filter-out %/lane_transmitters.v,$(RTL)) $(MODELS) tb_word_checks.sv lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/planted-checks/$*
	sed "$(FAULT_$*)" $(ROOT)/rtl/lanes/lane_receiver.v > $(BUILD)/planted-checks/$*/lane_receiver.v
	! cmp -s $(ROOT)/rtl/lanes/lane_receiver.v $(BUILD)/planted-checks/$*/lane_receiver.v
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_word_checks -Mdir $(BUILD)/planted-checks/$* lint.vlt $(MODELS) \
	    $(filter-out %/lane_receiver.v %/lane_transmitters.v,$(RTL)) $(BUILD)/planted-checks/$*/lane_receiver.v \
	    tb_word_checks.sv > $(BUILD)/planted-checks/$*/build.log

$(BUILD)/faults/%.log: $(BUILD)/planted-checks/%/Vtb_word_checks
	mkdir -p $(BUILD)/faults/$*
	@if $< +timing=$(CASES)/lane_timing.txt > $(BUILD)/faults/$*/run.log 2>&1; then \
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

# A copy of the lane bench with one fault planted in lane_receiver.v
.PRECIOUS: $(BUILD)/planted/%/Vtb_lanes

$(BUILD)/planted/%/Vtb_lanes: $(RTL) $(MODELS) $(BORDER) $(BENCH) lane_bench.svh lint.vlt
	mkdir -p $(BUILD)/planted/$*
	sed "$(FAULT_$*)" $(ROOT)/rtl/lanes/lane_receiver.v > $(BUILD)/planted/$*/lane_receiver.v
	! cmp -s $(ROOT)/rtl/lanes/lane_receiver.v $(BUILD)/planted/$*/lane_receiver.v
	verilator --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_lanes -Mdir $(BUILD)/planted/$* lint.vlt $(MODELS) \
	    $(filter-out %/lane_receiver.v,$(RTL)) $(BUILD)/planted/$*/lane_receiver.v $(BORDER) $(BENCH) > $(BUILD)/planted/$*/build.log

$(BUILD)/tap-faults/%.log: $(BUILD)/planted/%/Vtb_lanes
	mkdir -p $(BUILD)/tap-faults/$*
	@if $(BUILD)/planted/$*/Vtb_lanes +lock_only +timing=$(CASES)/lane_timing.txt > $(BUILD)/tap-faults/$*/run.log 2>&1; then \
	    echo "fault $* not caught"; exit 1; \
	fi
	@grep -qxF "FAIL $(TAP_CHECK)" $(BUILD)/tap-faults/$*/run.log || { echo "fault $* not caught by the tap check"; exit 1; }
	@grep -E "^FAIL |delay line off its tap|settled lane cycles" $(BUILD)/tap-faults/$*/run.log | sed "s/^/$*: /" | tee $@

# Three lock faults, each planted alone in a copy of lane_receiver.v, which a late-twin run must catch with
# its own check. The fast-command lane no longer needs the BC0 command in its closing marker, and one or
# seven failing words of the alignment one bit earlier let a lock through instead of eight.
TWIN_FAULTS := bc0-command steady-threshold threshold-seven
FAULT_bc0-command := s/ || (FAST_COMMAND != 0 \&\& !check_command)//
FAULT_steady-threshold := s/late_twin = !earlier_failures\[3\]/late_twin = earlier_failures == 4'd0/
FAULT_threshold-seven := s/late_twin = !earlier_failures\[3\]/late_twin = earlier_failures < 4'd7/
CATCH_bc0-command := twin-steady
CATCH_steady-threshold := twin-dwell
CATCH_threshold-seven := twin-steady
CHECK_bc0-command := late twin with eight frame and bit-9 errors in its attempt: lane 29 refuses it, locks at alignment 11 and decodes its commands
CHECK_steady-threshold := late twin with one frame and bit-9 error in its attempt: quiet lane 4 with payload bit 0 on BC0 locks at alignment 11 and delivers its words
CHECK_threshold-seven := late twin with three frame and bit-9 errors in its attempt: quiet lane 4 with payload bit 0 on BC0 locks at alignment 11 and delivers its words

# One lock fault which a run with payload bit 9 toggling must catch with its own check. The alignment one bit
# earlier fails only on its frame bit, as in release 1.2.4, so a toggling payload bit 9 is refused.
TOGGLE_FAULTS := parity-term
FAULT_parity-term := s/(earlier_frame_error || earlier_marker)/earlier_frame_error/
CATCH_parity-term := bit9-toggle
CHECK_parity-term := payload bit 9 toggling from reset: lanes 16 and 26 lock at the driven arrival within the sweep and two orbits

twin-faults: $(addprefix $(BUILD)/twin-faults/,$(addsuffix .log,$(TWIN_FAULTS))) \
             $(addprefix $(BUILD)/toggle-faults/,$(addsuffix .log,$(TOGGLE_FAULTS)))

$(BUILD)/twin-faults/%.log: $(BUILD)/planted/%/Vtb_lanes
	mkdir -p $(BUILD)/twin-faults/$*
	@if $(BUILD)/planted/$*/Vtb_lanes +fast_twin $(TWIN_$(CATCH_$*)) +timing=$(TWIN_TIMING) > $(BUILD)/twin-faults/$*/run.log 2>&1; then \
	    echo "fault $* not caught"; exit 1; \
	fi
	@grep -qxF "FAIL $(CHECK_$*)" $(BUILD)/twin-faults/$*/run.log || { echo "fault $* not caught by its late-twin check"; exit 1; }
	@grep -E "^FAIL |late orbits" $(BUILD)/twin-faults/$*/run.log | sed "s/^/$*: /" | tee $@

$(BUILD)/toggle-faults/%.log: $(BUILD)/planted-checks/%/Vtb_word_checks
	mkdir -p $(BUILD)/toggle-faults/$*
	@if $< $(TOGGLE_$(CATCH_$*)) +timing=$(CASES)/lane_timing.txt > $(BUILD)/toggle-faults/$*/run.log 2>&1; then \
	    echo "fault $* not caught"; exit 1; \
	fi
	@grep -qxF "FAIL $(CHECK_$*)" $(BUILD)/toggle-faults/$*/run.log || { echo "fault $* not caught by its toggle check"; exit 1; }
	@grep -E "^FAIL " $(BUILD)/toggle-faults/$*/run.log | sed "s/^/$*: /" | tee $@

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
