BUILD ?= ../../build/signoff
ROOT := ../..
TB := $(ROOT)/tb
# The smoke netlist has the bench's short PHY reset and start-up waits, which the board's netlist
# would keep for 30 ms of simulated time.
NETLIST_JSON ?= $(ROOT)/build/flow/synth-smoke/l1mu_top.json
# The second case runs the search with CHARGE_WINDOWS set, so the netlist's charge-dependent
# windows are seen too.
CASE ?= smoke charge_window_random
CASE_SETTINGS ?=
JOBS ?= 2
COMPILE_OPT ?= -O0
YOSYS_ECP5 ?= $(shell yosys-config --datdir)/ecp5

BUILD_DIRECTORY := $(abspath $(BUILD))/netlist
MODEL_DIRECTORY := $(abspath $(BUILD))/model
MODEL_LIBRARY := $(MODEL_DIRECTORY)/libl1mu_model.a

# The netlist folder is named by the content of the JSON, so a new synthesis gets its own
# conversion and simulation and an unchanged one is taken from the folder.
KEY := $(shell sha256sum $(NETLIST_JSON) 2>/dev/null | cut -c1-16)
NETLIST_DIRECTORY := $(BUILD_DIRECTORY)/$(KEY)
NETLIST := $(NETLIST_DIRECTORY)/netlist.v
SIMULATION := $(NETLIST_DIRECTORY)/obj/Vtb_top

PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
BENCH_SOURCES := $(abspath $(filter-out %/ethernet_test.cpp,$(wildcard $(TB)/*.cpp)))
BENCH_HEADERS := $(wildcard $(TB)/*.hpp)

# The netlist gives some hundred megabytes of C++, which takes the optimizing compiler about an hour.
# Unoptimized code builds in a few minutes and runs about three times slower.
VERILATOR_FLAGS := --binary --timing --top-module tb_top -O2 --x-assign fast --x-initial fast \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -j $(JOBS) \
	+define+SYSTEM_CLOCK=dut.system_clock +define+NETLIST -I$(YOSYS_ECP5) \
	-CFLAGS "-std=c++17 -I$(abspath $(ROOT)/model/include)" -LDFLAGS "$(MODEL_LIBRARY)" \
	-MAKEFLAGS "OPT_FAST=$(COMPILE_OPT) OPT_SLOW=$(COMPILE_OPT) OPT_GLOBAL=$(COMPILE_OPT)"

.PHONY: netlist simulation model key test clean

# BLOCK RAM MODEL CHECK
# The design's block RAM users are synthesized alone and run against their RTL on random accesses.
# With Yosys's empty DP16KD box in place of our model the comparison must fail.
CHECK_DIRECTORY := $(abspath $(BUILD))/memory_check
CHECK_RTL := $(ROOT)/rtl/trigger/momentum_table.v $(ROOT)/rtl/readout/row_memory.v memory_check.v
ICARUS := iverilog -g2012 -s tb_memory_check -I$(YOSYS_ECP5)

test:
	mkdir -p $(CHECK_DIRECTORY)
	TMPDIR=/tmp yosys -q -l $(CHECK_DIRECTORY)/synth.log -p "read_verilog -sv $(CHECK_RTL); \
		synth_ecp5 -top memory_check; rename memory_check memory_check_netlist; \
		write_verilog -noattr $(CHECK_DIRECTORY)/netlist.v" > /dev/null
	grep -q "DP16KD" $(CHECK_DIRECTORY)/netlist.v
	$(ICARUS) -o $(CHECK_DIRECTORY)/check.vvp $(CHECK_RTL) $(CHECK_DIRECTORY)/netlist.v cells.v \
		$(ROOT)/sim/ecp5/dp16kd.v tb_memory_check.v
	vvp -n $(CHECK_DIRECTORY)/check.vvp > $(CHECK_DIRECTORY)/check.log 2>&1; cat $(CHECK_DIRECTORY)/check.log
	grep -q "^1 passed, 0 failed" $(CHECK_DIRECTORY)/check.log
	$(ICARUS) -DNO_INCLUDES -o $(CHECK_DIRECTORY)/empty.vvp $(CHECK_RTL) $(CHECK_DIRECTORY)/netlist.v $(YOSYS_ECP5)/cells_sim.v \
		tb_memory_check.v
	vvp -n $(CHECK_DIRECTORY)/empty.vvp > $(CHECK_DIRECTORY)/empty.log 2>&1 || true
	grep -q "^0 passed, 1 failed" $(CHECK_DIRECTORY)/empty.log
	@echo "empty DP16KD box caught by the comparison"

# SMOKE CASE ON THE NETLIST
netlist: $(SIMULATION)
	python3 $(TB)/run_cases.py --simulation $(SIMULATION) --mode ci --jobs $(words $(CASE)) $(CASE_SETTINGS) \
		--output $(NETLIST_DIRECTORY)/cases --timeout 7200 $(addprefix $(ROOT)/tests/cases/tb/,$(addsuffix .case,$(CASE)))

simulation: $(SIMULATION)

key:
	@test -n "$(KEY)" || { echo "no netlist at $(NETLIST_JSON)"; exit 1; }
	@echo $(NETLIST_DIRECTORY)

$(NETLIST): $(NETLIST_JSON)
	@test -n "$(KEY)" || { echo "no netlist at $(NETLIST_JSON)"; exit 1; }
	mkdir -p $(NETLIST_DIRECTORY)
	TMPDIR=/tmp yosys -q -p "read_json $(abspath $(NETLIST_JSON)); write_verilog -noattr $@"
	sha256sum $(NETLIST_JSON) > $(NETLIST_DIRECTORY)/source.txt

model:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_DIRECTORY) $(MODEL_LIBRARY)

# The model library is brought up to date first but does not force the long Verilator build.
$(SIMULATION): $(NETLIST) cells.v $(PRIMITIVES) $(TB)/tb_top.sv $(BENCH_SOURCES) $(BENCH_HEADERS) | model
	verilator $(VERILATOR_FLAGS) --Mdir $(NETLIST_DIRECTORY)/obj \
		$(TB)/tb_top.sv $(NETLIST) cells.v $(PRIMITIVES) $(BENCH_SOURCES) > $(NETLIST_DIRECTORY)/build.log 2>&1 \
		|| { tail -30 $(NETLIST_DIRECTORY)/build.log; exit 1; }

clean:
	rm -rf $(BUILD_DIRECTORY)
