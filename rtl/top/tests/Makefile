BUILD ?= ../../../build/top
ROOT := ../../..
RTL := $(addprefix $(ROOT)/rtl/top/,board_clocking.v divider_restart.v reference_phase.v reset_synchronizer.v level_synchronizer.v)
MODELS := $(addprefix $(ROOT)/sim/ecp5/,ehxplll.v clkdivf.v eclksyncb.v eclkbridgecs.v)
BENCH := clocking_tb.sv delayed_grid.sv
SOURCES := $(BENCH) $(RTL) $(MODELS)
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module clocking_tb
STRETCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module stretch_tb -y $(ROOT)/rtl/top -y $(ROOT)/rtl/ethernet \
	+incdir+$(ROOT)/sim/checks
STRETCH := $(BUILD)/stretch
LATE_RIGHT := +clkdivf_late=clocking_tb.dut.right_divider

# A planted copy whose sed did not apply must not survive the failed rule.
.DELETE_ON_ERROR:

.PHONY: test
test: $(BUILD)/clocking/Vclocking_tb $(BUILD)/clocking_bad/Vclocking_tb $(BUILD)/clocking_unpaired/Vclocking_tb \
		$(BUILD)/clocking_short/Vclocking_tb $(BUILD)/clocking_scanless/Vclocking_tb \
		$(STRETCH)/Vstretch_tb $(BUILD)/stretch_short/Vstretch_tb
	$(BUILD)/clocking/Vclocking_tb
	@echo "settle time of 16 system cycles, SETTLE ends on the time-out"
	$(BUILD)/clocking_short/Vclocking_tb +timeout
	@echo "reference phase moved by two VCO periods, the position check must fail"
	! $(BUILD)/clocking_bad/Vclocking_tb
	@echo "right divider one edge-clock period late, the pairing check must keep both grids from good"
	$(BUILD)/clocking/Vclocking_tb +pairing $(LATE_RIGHT)
	@echo "grids without the pairing check, both grids must come good with the right divider late"
	if $(BUILD)/clocking_unpaired/Vclocking_tb +pairing $(LATE_RIGHT) > $(BUILD)/clocking_unpaired/run.log; then \
		cat $(BUILD)/clocking_unpaired/run.log; echo "planted grid passed"; exit 1; fi
	cat $(BUILD)/clocking_unpaired/run.log
	grep -q "^FAIL  grids paired wrongly never both good" $(BUILD)/clocking_unpaired/run.log
	@echo "restart controller that leaves RUN on a lost verdict while scanning, the scan check must fail"
	if $(BUILD)/clocking_scanless/Vclocking_tb > $(BUILD)/clocking_scanless/run.log; then \
		cat $(BUILD)/clocking_scanless/run.log; echo "planted controller passed"; exit 1; fi
	grep "^FAIL" $(BUILD)/clocking_scanless/run.log
	grep -q "^FAIL  scan: right verdict lost, no divider restart" $(BUILD)/clocking_scanless/run.log
	$(STRETCH)/Vstretch_tb > $(STRETCH)/run.log || { cat $(STRETCH)/run.log; exit 1; }
	cat $(STRETCH)/run.log
	@echo "every stretch check expects a wrong value, each one must fail"
	if $(STRETCH)/Vstretch_tb +plant > $(STRETCH)/plant.log; then cat $(STRETCH)/plant.log; echo "planted run passed"; exit 1; fi
	sed -n 's/^PASS //p' $(STRETCH)/run.log > $(STRETCH)/passed.txt
	sed -n 's/^FAIL //p' $(STRETCH)/plant.log > $(STRETCH)/planted.txt
	diff $(STRETCH)/passed.txt $(STRETCH)/planted.txt
	@echo "stretch one cycle short, the stretch checks must fail"
	if $(BUILD)/stretch_short/Vstretch_tb > $(BUILD)/stretch_short/run.log; then \
		cat $(BUILD)/stretch_short/run.log; echo "planted stretch passed"; exit 1; fi
	grep "^FAIL" $(BUILD)/stretch_short/run.log
	grep -q "^FAIL stretch of PHY_RESET_CYCLES after the power-up release" $(BUILD)/stretch_short/run.log
	grep -q "^FAIL one-cycle board_reset_n pulse gives the whole stretch" $(BUILD)/stretch_short/run.log

# GRID UNDER TEST
# The bench's crossing_grid delays the reference and instantiates the RTL under a new name.
$(BUILD)/grid/crossing_grid.v: $(ROOT)/rtl/top/crossing_grid.v
	mkdir -p $(@D)
	sed 's/^module crossing_grid #/module crossing_grid_rtl #/' $< > $@
	grep -q '^module crossing_grid_rtl #' $@

$(BUILD)/grid_unpaired/crossing_grid.v: $(BUILD)/grid/crossing_grid.v
	mkdir -p $(@D)
	sed "s/history != 3'b010 || partner_history != 3'b010/history != 3'b010/" $< > $@
	! cmp -s $< $@

$(BUILD)/restart_scanless/divider_restart.v: $(ROOT)/rtl/top/divider_restart.v
	mkdir -p $(@D)
	sed 's/if (!enabled || restart || (!both_good \&\& !scan)) begin/if (!enabled || restart || !both_good) begin/' $< > $@
	! cmp -s $< $@

# BENCHES
$(BUILD)/clocking/Vclocking_tb: $(SOURCES) $(BUILD)/grid/crossing_grid.v
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(SOURCES) $(BUILD)/grid/crossing_grid.v

$(BUILD)/clocking_bad/Vclocking_tb: $(SOURCES) $(BUILD)/grid/crossing_grid.v
	verilator $(VERILATOR_FLAGS) -GREFERENCE_CPHASE=14 -Mdir $(@D) $(SOURCES) $(BUILD)/grid/crossing_grid.v

$(BUILD)/clocking_short/Vclocking_tb: $(SOURCES) $(BUILD)/grid/crossing_grid.v
	verilator $(VERILATOR_FLAGS) -GSETTLE_CYCLES=16 -Mdir $(@D) $(SOURCES) $(BUILD)/grid/crossing_grid.v

$(BUILD)/clocking_unpaired/Vclocking_tb: $(SOURCES) $(BUILD)/grid_unpaired/crossing_grid.v
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(SOURCES) $(BUILD)/grid_unpaired/crossing_grid.v

$(BUILD)/clocking_scanless/Vclocking_tb: $(SOURCES) $(BUILD)/grid/crossing_grid.v $(BUILD)/restart_scanless/divider_restart.v
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(filter-out %/divider_restart.v,$(SOURCES)) $(BUILD)/grid/crossing_grid.v \
		$(BUILD)/restart_scanless/divider_restart.v

$(STRETCH)/Vstretch_tb: stretch_tb.sv $(ROOT)/sim/checks/planted_checks.svh $(ROOT)/rtl/top/board_resets.v \
		$(ROOT)/rtl/ethernet/mdio_master.v
	mkdir -p $(@D)
	verilator $(STRETCH_FLAGS) -Mdir $(@D) stretch_tb.sv

$(BUILD)/stretch_short/Vstretch_tb: stretch_tb.sv $(ROOT)/sim/checks/planted_checks.svh $(ROOT)/rtl/top/board_resets.v \
		$(ROOT)/rtl/ethernet/mdio_master.v
	mkdir -p $(@D)
	verilator $(STRETCH_FLAGS) -GDEVICE_STRETCH=199 -Mdir $(@D) stretch_tb.sv
