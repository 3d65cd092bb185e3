BUILD ?= ../../../build/top
SOURCES := timing_unit_tb.sv ../timing_unit.v
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module timing_unit_tb
GUARD_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module guard_tb -y .. -y ../../top \
	+incdir+../../../sim/checks
GUARD := $(BUILD)/guard

.PHONY: test
test: $(BUILD)/timing/Vtiming_unit_tb $(GUARD)/Vguard_tb $(BUILD)/guard_wide/Vguard_tb
	$(BUILD)/timing/Vtiming_unit_tb
	@echo "orbit length off by one, the counter checks must fail"
	! $(BUILD)/timing/Vtiming_unit_tb +wrong_orbit
	$(GUARD)/Vguard_tb > $(GUARD)/run.log || { cat $(GUARD)/run.log; exit 1; }
	cat $(GUARD)/run.log
	@echo "every guard check expects a wrong value, each one must fail"
	if $(GUARD)/Vguard_tb +plant > $(GUARD)/plant.log; then cat $(GUARD)/plant.log; echo "planted run passed"; exit 1; fi
	sed -n 's/^PASS //p' $(GUARD)/run.log > $(GUARD)/passed.txt
	sed -n 's/^FAIL //p' $(GUARD)/plant.log > $(GUARD)/planted.txt
	diff $(GUARD)/passed.txt $(GUARD)/planted.txt
	@echo "band widened by one count at both edges, both outside edge checks must fail"
	if $(BUILD)/guard_wide/Vguard_tb +edges > $(BUILD)/guard_wide/run.log; then \
		cat $(BUILD)/guard_wide/run.log; echo "planted band passed"; exit 1; fi
	grep "^FAIL" $(BUILD)/guard_wide/run.log
	grep -q "^FAIL band low edge 38999 counts outside" $(BUILD)/guard_wide/run.log
	grep -q "^FAIL band high edge 41001 counts outside" $(BUILD)/guard_wide/run.log

$(BUILD)/timing/Vtiming_unit_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/timing $(SOURCES)

$(GUARD)/Vguard_tb: guard_tb.sv ../../../sim/checks/planted_checks.svh ../clock_monitor.v ../../top/board_resets.v
	mkdir -p $(@D)
	verilator $(GUARD_FLAGS) -Mdir $(@D) guard_tb.sv

$(BUILD)/guard_wide/Vguard_tb: guard_tb.sv ../../../sim/checks/planted_checks.svh ../clock_monitor.v ../../top/board_resets.v
	mkdir -p $(@D)
	verilator $(GUARD_FLAGS) -GMONITOR_BAND_LOW=38999 -GMONITOR_BAND_HIGH=41001 -Mdir $(@D) guard_tb.sv
