BUILD ?= ../../../build/top
SOURCES := timing_unit_tb.sv ../timing_unit.v
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module timing_unit_tb

.PHONY: test
test: $(BUILD)/timing/Vtiming_unit_tb
	$(BUILD)/timing/Vtiming_unit_tb
	@echo "orbit length off by one, the counter checks must fail"
	! $(BUILD)/timing/Vtiming_unit_tb +wrong_orbit

$(BUILD)/timing/Vtiming_unit_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/timing $(SOURCES)
