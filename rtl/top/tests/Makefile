BUILD ?= ../../../build/top
ROOT := ../../..
SOURCES := clocking_tb.sv $(addprefix $(ROOT)/rtl/top/,board_clocking.v crossing_grid.v divider_restart.v reference_phase.v reset_synchronizer.v level_synchronizer.v) \
	$(addprefix $(ROOT)/sim/ecp5/,ehxplll.v clkdivf.v eclksyncb.v eclkbridgecs.v)
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module clocking_tb

.PHONY: test
test: $(BUILD)/clocking/Vclocking_tb $(BUILD)/clocking_bad/Vclocking_tb
	$(BUILD)/clocking/Vclocking_tb
	@echo "reference phase moved by two VCO periods, the position check must fail"
	! $(BUILD)/clocking_bad/Vclocking_tb

$(BUILD)/clocking/Vclocking_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/clocking $(SOURCES)

$(BUILD)/clocking_bad/Vclocking_tb: $(SOURCES)
	verilator $(VERILATOR_FLAGS) -GREFERENCE_CPHASE=14 -Mdir $(BUILD)/clocking_bad $(SOURCES)
