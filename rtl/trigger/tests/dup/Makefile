BUILD ?= ../../../../build/dup
RTL := ../..
CASES := ../../../../tests/cases/dup
VERILATOR ?= verilator
VERILATOR_FLAGS := --cc --exe --build -j 2 -Wall -O2 -CFLAGS "-std=c++17 -O2"

.PHONY: test trigger lint latency-check ooc trigger-ooc

SLICE_SOURCES := $(wildcard $(RTL)/search_*.v $(RTL)/window_*.v $(RTL)/nearest_*.v $(RTL)/momentum_*.v)
TRIGGER_SOURCES := $(RTL)/trigger_path.v $(RTL)/duplicate_removal.v $(RTL)/border_select.v $(RTL)/output_delay.v $(SLICE_SOURCES)

# UNIT TESTS
# The tie-rule run flips the reference to prefer the higher seed and must fail.
test: lint latency-check $(BUILD)/dup/Vduplicate_removal $(BUILD)/dup-tie/Vduplicate_removal $(BUILD)/border/Vborder_select $(BUILD)/trigger/Vtrigger_path
	$(BUILD)/dup/Vduplicate_removal $(CASES)/directed.txt 20000
	$(BUILD)/border/Vborder_select
	$(BUILD)/trigger/Vtrigger_path
	@if $(BUILD)/dup-tie/Vduplicate_removal $(CASES)/directed.txt 2000 > $(BUILD)/dup-tie.log; then \
	    echo "tie-rule run passed, the check is blind"; exit 1; fi
	@grep -E "^[0-9]+ passed, [1-9][0-9]* failed" $(BUILD)/dup-tie.log | sed 's/^/tie-rule run, expected to fail: /'

$(BUILD)/dup/Vduplicate_removal: $(RTL)/duplicate_removal.v duplicate_removal_tb.cpp
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/dup --top-module duplicate_removal $^

$(BUILD)/dup-tie/Vduplicate_removal: $(RTL)/duplicate_removal.v duplicate_removal_tb.cpp
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS -DBREAK_TIE_RULE --Mdir $(BUILD)/dup-tie --top-module duplicate_removal $^

$(BUILD)/border/Vborder_select: $(RTL)/border_select.v border_select_tb.cpp
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BUILD)/border --top-module border_select $^

# TRIGGER PATH WITH THE REAL SLICES
trigger: $(BUILD)/trigger/Vtrigger_path
	$(BUILD)/trigger/Vtrigger_path

$(BUILD)/trigger/Vtrigger_path: $(TRIGGER_SOURCES) trigger_path_tb.cpp
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -O1 --Mdir $(BUILD)/trigger --top-module trigger_path $^

# LATENCY CHECK
# Both tools must refuse a trigger path whose latencies differ from the units' pipelines, and Yosys must take the right ones.
latency-check:
	TMPDIR=/tmp yosys -q -p "read_verilog -sv $(TRIGGER_SOURCES); hierarchy -top trigger_path" > /dev/null
	@for wrong in "SEARCH_LATENCY 10" "DUPLICATE_LATENCY 8"; do \
	  TMPDIR=/tmp yosys -q -p "read_verilog -sv $(TRIGGER_SOURCES); hierarchy -top trigger_path -chparam $$wrong" 2>&1 \
	    | grep -q "ERROR: FATAL" || { echo "yosys took $$wrong"; exit 1; }; \
	  $(VERILATOR) --lint-only -Wall --top-module trigger_path -G$${wrong% *}=$${wrong#* } $(TRIGGER_SOURCES) 2>&1 \
	    | grep -q "LATENCY differs from the pipeline" || { echo "verilator took $$wrong"; exit 1; }; \
	  echo "$$wrong refused by yosys and verilator as intended"; \
	done

# LINT
lint:
	$(VERILATOR) --lint-only -Wall $(RTL)/duplicate_removal.v
	$(VERILATOR) --lint-only -Wall $(RTL)/border_select.v
	$(VERILATOR) --lint-only -Wall $(RTL)/output_delay.v
	$(VERILATOR) --lint-only -Wall --top-module trigger_path $(TRIGGER_SOURCES)

# OUT OF CONTEXT
ooc:
	BUILD=$(abspath $(BUILD)) ./ooc.sh

TRIGGER_SEEDS ?= 1

trigger-ooc:
	BUILD=$(abspath $(BUILD)) TOP=trigger_path SEEDS="$(TRIGGER_SEEDS)" ./ooc.sh
