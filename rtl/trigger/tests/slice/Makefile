BUILD ?= ../../../../build/slice
VERILATOR ?= verilator
RTL := $(addprefix ../../,search_slice.v search_engine.v window_mask.v nearest_hit.v momentum_table.v)
BENCH := slice_bench.v tb_slice.cpp
SEED ?= 1
ROUNDS ?= 3
CROSSINGS ?= 2000

VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -Wno-fatal -Werror-USERFATAL --x-assign unique --x-initial unique \
  --top-module slice_bench -o Vslice_bench

.PHONY: test test-bench test-tie-flip test-ooc-summary lint ooc

test: lint test-bench test-tie-flip test-ooc-summary

lint:
	$(VERILATOR) --lint-only -Wall --top-module search_slice $(RTL)

$(BUILD)/bench/Vslice_bench: $(RTL) $(BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/bench -CFLAGS "-std=c++17 -O1" $(RTL) $(BENCH)

$(BUILD)/tie-flip/Vslice_bench: $(RTL) $(BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(BUILD)/tie-flip -CFLAGS "-std=c++17 -O1 -DREFERENCE_TIE_UPPER" $(RTL) $(BENCH)

test-bench: $(BUILD)/bench/Vslice_bench
	$(BUILD)/bench/Vslice_bench $(SEED) $(ROUNDS) $(CROSSINGS) +verilator+seed+$(SEED) +verilator+rand+reset+2

# The reference with the tie rule flipped must fail, which shows that the comparison can fail.
test-tie-flip: $(BUILD)/tie-flip/Vslice_bench
	@if $(BUILD)/tie-flip/Vslice_bench $(SEED) 1 500 > $(BUILD)/tie-flip/result.txt; then \
	  echo "tie-flip reference passed, so the check is blind to the tie rule"; exit 1; \
	fi
	@tail -1 $(BUILD)/tie-flip/result.txt
	@grep -q '^[1-9][0-9]* passed, [1-9][0-9]* failed$$' $(BUILD)/tie-flip/result.txt
	@echo "tie-flip reference fails as intended"

ooc:
	BUILD=$(BUILD)/ooc ./ooc.sh

CASES := ../../../../tests/cases/slice

# The summary must pass a good run and refuse a slow one with extra block RAMs and a multiplier.
test-ooc-summary:
	python3 ooc_summary.py --frequency 160 --utilization $(CASES)/utilization_good.txt $(CASES)/report_fast.json
	@if python3 ooc_summary.py --frequency 160 --utilization $(CASES)/utilization_bad.txt \
	  $(CASES)/report_slow.json $(CASES)/missing.json; then \
	  echo "summary passed a bad run"; exit 1; \
	fi
	@echo "summary refuses the bad run as intended"
