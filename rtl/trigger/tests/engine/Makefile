BUILD ?= ../../../../build/engine
ROOT := $(abspath ../../../..)
VERILATOR ?= verilator
SOURCE ?= ../..
RTL_FILES := search_slice.v search_engine.v window_mask.v nearest_hit.v momentum_table.v
MODEL := $(addprefix $(ROOT)/model/src/,trigger.cpp tables.cpp geometry.cpp)
HEADER := $(ROOT)/model/include/l1mu/model.hpp
BENCH := taps.vlt ../slice/slice_bench.v charge_tb.cpp
CASES := $(ROOT)/tests/cases/engine/directed.txt
SEED ?= 1
ROUNDS ?= 4
CROSSINGS ?= 3000

# The bench runs the model for every seed, so its own C++ takes -O2. The 15 MB of generated C++
# builds in half the time at -O1, and its run-once code at -O0, which keeps the unit near a minute.
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Werror-USERFATAL --x-assign unique --x-initial unique \
  --top-module slice_bench -o charge_bench \
  -CFLAGS "-std=c++17 -ffp-contract=off -I$(ROOT)/model/include" \
  -MAKEFLAGS "OPT_GLOBAL=-O2 OPT_FAST=-O1 OPT_SLOW=-O0"

.PHONY: test test-bench test-planted

test: test-bench test-planted

$(BUILD)/bench/charge_bench: $(addprefix $(SOURCE)/,$(RTL_FILES)) $(BENCH) $(MODEL) $(HEADER)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D) $(addprefix $(SOURCE)/,$(RTL_FILES)) $(BENCH) $(MODEL) \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

test-bench: $(BUILD)/bench/charge_bench
	$< $(SEED) $(ROUNDS) $(CROSSINGS) $(CASES) +verilator+seed+$(SEED) +verilator+rand+reset+2 > $(BUILD)/bench.log; \
	  status=$$?; grep -v '^directed .* pass$$' $(BUILD)/bench.log; \
	  test $$status = 0 || { echo "bench exited with status $$status"; exit 1; }
	grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/bench.log

# PLANTED FAULT
# A copy of the engine whose set choice ignores equal M1 distances between the hit below and the
# hit above, the compare the review's tie case needs. The bench must fail on it.
$(BUILD)/planted/search_engine.v: $(SOURCE)/search_engine.v
	@mkdir -p $(@D)
	sed 's/(m1\[2\] == m1\[3\] || \&m1\[7:5\]) \&\& m2_set_1_nearer/m1[2] == m1[3] \&\& m2_set_1_nearer/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "the planted fault no longer matches the engine"; rm -f $@; exit 1; }

$(BUILD)/planted/%.v: $(SOURCE)/%.v
	@mkdir -p $(@D)
	@cp $< $@

$(BUILD)/planted/bench/charge_bench: $(addprefix $(BUILD)/planted/,$(RTL_FILES)) $(BENCH) $(MODEL) $(HEADER)
	$(MAKE) $@ SOURCE=$(BUILD)/planted BUILD=$(BUILD)/planted

test-planted: $(BUILD)/planted/bench/charge_bench
	@if $< $(SEED) 1 1000 $(CASES) directed,random > $(BUILD)/planted/result.txt; then \
	  echo "planted set choice fault passed, so the bench is blind to equal M1 distances"; exit 1; \
	fi
	@grep '^directed review_tie ' $(BUILD)/planted/result.txt
	@grep -q '^directed review_tie  *FAIL$$' $(BUILD)/planted/result.txt
	@grep -q '^failed momentum address, charge windows on  *[1-9]' $(BUILD)/planted/result.txt
	@tail -1 $(BUILD)/planted/result.txt
	@echo "planted set choice fault fails as intended"
