BUILD ?= ../build/tb
MODEL_BUILD ?= ../build/model
JOBS ?= 8
CASES ?= $(sort $(wildcard ../tests/cases/tb/*.case))
SYSTEM_CLOCK ?= dut.system_clock

BUILD_DIRECTORY := $(abspath $(BUILD))
MODEL_DIRECTORY := $(abspath $(MODEL_BUILD))
MODEL_LIBRARY := $(MODEL_DIRECTORY)/libl1mu_model.a
SIMULATION := $(BUILD_DIRECTORY)/obj/Vtb_top
COVERAGE_SIMULATION := $(BUILD_DIRECTORY)/coverage/obj/Vtb_top
NETLIST_JSON ?= ../build/flow/synth-smoke/l1mu_top.json

RTL ?= $(shell find ../rtl -name '*.v' -not -path '*/tests/*' | sort)
PRIMITIVES ?= $(sort $(wildcard ../sim/ecp5/*.v))
ETHERNET_SOURCES := $(abspath packets.cpp phy.cpp host.cpp scenario.cpp readout.cpp)
BENCH_SOURCES := $(abspath bench.cpp bench_ethernet.cpp case.cpp stimulus.cpp receiver.cpp lanes.cpp dpi.cpp trim.cpp procedures.cpp) $(ETHERNET_SOURCES)
BENCH_HEADERS := bench.hpp ethernet.hpp trim.hpp
ETHERNET_TEST := $(BUILD_DIRECTORY)/ethernet_test
KNOWN_MISSES ?= ../tests/cases/tb/known_misses.txt
MISSES_CASES := ../tests/cases/tb/misses
UNREACHABLE ?= ../tests/cases/tb/coverage_unreachable.txt
COVERAGE_CASES := ../tests/cases/tb/coverage

# The RTL is linted by its own flow, so its warnings are shown here but do not stop the build.
# The PHY configuration waits 20 ms after the PHY reset on the board, so the bench shortens it
# through the top's parameter once the top has one.
MDIO_STARTUP ?= 2000
MDIO_DEFINE := $(shell grep -q MDIO_STARTUP_CYCLES ../rtl/top/l1mu_top.v && echo +define+MDIO_STARTUP=$(MDIO_STARTUP))

# The PHY reset lasts 10 ms on the board. The bench's PHYs drop frames while in reset, so the
# stretch must end before the host opens its session 2,000 system cycles after the board reset.
PHY_RESET ?= 1000
PHY_RESET_DEFINE := $(shell grep -q PHY_RESET_CYCLES ../rtl/top/l1mu_top.v && echo +define+PHY_RESET=$(PHY_RESET))

VERILATOR_FLAGS := --binary --timing --top-module tb_top -O2 --x-assign fast --x-initial fast \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(JOBS) \
	+define+SYSTEM_CLOCK=$(SYSTEM_CLOCK) $(MDIO_DEFINE) $(PHY_RESET_DEFINE) \
	-CFLAGS "-std=c++17 -O2 -I$(abspath ../model/include)" \
	-LDFLAGS "$(MODEL_LIBRARY)"

.PHONY: all model test misses-test coverage-test ci full case rate coverage netlist clean

all: $(SIMULATION)

# MODEL LIBRARY
model:
	$(MAKE) -C ../model BUILD=$(MODEL_DIRECTORY) $(MODEL_LIBRARY)

$(MODEL_LIBRARY): model

# SIMULATION
$(SIMULATION): tb_top.sv $(BENCH_SOURCES) $(BENCH_HEADERS) $(RTL) $(PRIMITIVES) $(MODEL_LIBRARY)
	@mkdir -p $(BUILD_DIRECTORY)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD_DIRECTORY)/obj \
		tb_top.sv $(RTL) $(PRIMITIVES) $(BENCH_SOURCES)

$(COVERAGE_SIMULATION): tb_top.sv $(BENCH_SOURCES) $(BENCH_HEADERS) $(RTL) $(PRIMITIVES) $(MODEL_LIBRARY)
	@mkdir -p $(BUILD_DIRECTORY)/coverage
	verilator $(VERILATOR_FLAGS) --coverage-line --Mdir $(BUILD_DIRECTORY)/coverage/obj \
		tb_top.sv $(RTL) $(PRIMITIVES) $(BENCH_SOURCES)

# ETHERNET SELF-TEST
$(ETHERNET_TEST): ethernet_test.cpp $(ETHERNET_SOURCES) ethernet.hpp
	@mkdir -p $(BUILD_DIRECTORY)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ ethernet_test.cpp $(ETHERNET_SOURCES)

test: $(ETHERNET_TEST)
	$(ETHERNET_TEST)

# LISTED MISSES
# The runner is played against a stand-in simulation: a listed failing case must not fail the
# run, and a listed passing case, a list line without a reason or an unknown name must.
misses-test:
	@mkdir -p $(BUILD_DIRECTORY)/misses
	python3 run_cases.py --simulation stand_in_simulation.py --jobs 2 --output $(BUILD_DIRECTORY)/misses \
		--known-misses $(MISSES_CASES)/listed_failing.txt $(MISSES_CASES)/passing.case $(MISSES_CASES)/failing.case \
		> $(BUILD_DIRECTORY)/misses/listed_failing.txt
	grep -q "^FAIL (listed miss)  failing" $(BUILD_DIRECTORY)/misses/listed_failing.txt
	for list in listed_passing listed_without_reason listed_unknown; do \
		if python3 run_cases.py --simulation stand_in_simulation.py --jobs 2 --output $(BUILD_DIRECTORY)/misses \
			--known-misses $(MISSES_CASES)/$$list.txt $(MISSES_CASES)/passing.case \
			> $(BUILD_DIRECTORY)/misses/$$list.txt; then \
			echo "misses-test: $$list.txt did not fail the run"; exit 1; fi; \
	done
	@echo "misses-test: 4 of 4 list checks pass"

# COVERAGE CHECK
# The per-file check is played against a small counter with its own coverage data: the good list
# passes, and a file below 90 %, a listed line that is hit, gone, ambiguous or no coverage point,
# an unparsed list line, an unreadable coverage line and a file with procedural code but no data
# each fail it. A file of wiring alone has no data and passes.
COVERAGE_FIXED := --under $(COVERAGE_CASES)/rtl --sources $(COVERAGE_CASES)/rtl/counter.v $(COVERAGE_CASES)/rtl/wiring.v

coverage-test:
	@mkdir -p $(BUILD_DIRECTORY)/coverage-test
	python3 coverage_summary.py $(COVERAGE_CASES)/counter.info --unreachable $(COVERAGE_CASES)/unreachable.txt \
		$(COVERAGE_FIXED) > $(BUILD_DIRECTORY)/coverage-test/good.txt
	@check() { \
		name=$$1; pattern=$$2; shift 2; \
		if python3 coverage_summary.py "$$@" > $(BUILD_DIRECTORY)/coverage-test/$$name.txt; then \
			echo "coverage-test: $$name did not fail the check"; exit 1; fi; \
		grep -q "$$pattern" $(BUILD_DIRECTORY)/coverage-test/$$name.txt || { \
			echo "coverage-test: $$name failed without \"$$pattern\""; exit 1; }; \
	}; \
	check low "counter.v at 71.4 %" $(COVERAGE_CASES)/counter_low.info --unreachable $(COVERAGE_CASES)/unreachable.txt \
		$(COVERAGE_FIXED) && \
	check unlisted "counter.v at 70.0 %" $(COVERAGE_CASES)/counter.info $(COVERAGE_FIXED) && \
	for list in covered:"was hit" gone:"has 0 lines" ambiguous:"has 2 lines" no_point:"no coverage point" \
		unparsed:"needs a file"; do \
		check $${list%%:*} "$${list#*:}" $(COVERAGE_CASES)/counter.info \
			--unreachable $(COVERAGE_CASES)/unreachable_$${list%%:*}.txt $(COVERAGE_FIXED) || exit 1; \
	done && \
	check unreadable "unreadable line" $(COVERAGE_CASES)/counter_unreadable.info \
		--unreachable $(COVERAGE_CASES)/unreachable.txt $(COVERAGE_FIXED) && \
	check absent "absent.v has no coverage data" $(COVERAGE_CASES)/counter.info \
		--unreachable $(COVERAGE_CASES)/unreachable.txt $(COVERAGE_FIXED) $(COVERAGE_CASES)/rtl/absent.v && \
	check missing "coverage data" $(COVERAGE_CASES)/missing.info $(COVERAGE_FIXED) && \
	echo "coverage-test: the good list passes and 10 of 10 bad inputs fail the check"

# CASES
ci: $(SIMULATION) misses-test coverage-test
	python3 run_cases.py --simulation $(SIMULATION) --mode ci --jobs $(JOBS) --known-misses $(KNOWN_MISSES) \
		--output $(BUILD_DIRECTORY)/ci --timeout 900 $(CASES)

full: $(SIMULATION)
	python3 run_cases.py --simulation $(SIMULATION) --mode full --jobs $(JOBS) --known-misses $(KNOWN_MISSES) \
		--output $(BUILD_DIRECTORY)/full --timeout 7200 $(CASES)

case: $(SIMULATION)
	python3 run_cases.py --simulation $(SIMULATION) --mode $(or $(MODE),ci) --jobs 1 \
		--output $(BUILD_DIRECTORY)/single --timeout 7200 ../tests/cases/tb/$(CASE).case

# Readout at 100 kHz with register traffic on both ports, outside CI.
rate: $(SIMULATION)
	python3 run_cases.py --simulation $(SIMULATION) --mode full --jobs 1 \
		--output $(BUILD_DIRECTORY)/rate --timeout 14400 ../tests/cases/tb/rate/readout_rate.case

# Line coverage of the RTL over every case at CI length, outside CI.
coverage: $(COVERAGE_SIMULATION)
	rm -f $(BUILD_DIRECTORY)/coverage/*/coverage.dat
	python3 run_cases.py --simulation $(COVERAGE_SIMULATION) --mode ci --jobs $(JOBS) --known-misses $(KNOWN_MISSES) \
		--output $(BUILD_DIRECTORY)/coverage --timeout 1800 $(CASES); echo $$? > $(BUILD_DIRECTORY)/coverage/cases.status
	verilator_coverage --write-info $(BUILD_DIRECTORY)/coverage/merged.info $(BUILD_DIRECTORY)/coverage/*/coverage.dat
	python3 coverage_summary.py $(BUILD_DIRECTORY)/coverage/merged.info --under ../rtl \
		--unreachable $(UNREACHABLE) --sources $(RTL)
	@test "$$(cat $(BUILD_DIRECTORY)/coverage/cases.status)" = 0 || { echo "coverage: a case failed, and its lines count in the figures above"; exit 1; }

# Smoke case on the synthesized netlist, outside CI. The netlist needs the block RAM model of
# sim/ecp5, which the sign-off flow supplies.
netlist:
	$(MAKE) -C ../signoff/netlist netlist NETLIST_JSON=$(abspath $(NETLIST_JSON)) BUILD=$(BUILD_DIRECTORY)/netlist

clean:
	rm -rf $(BUILD_DIRECTORY)/obj $(BUILD_DIRECTORY)/ci $(BUILD_DIRECTORY)/full $(BUILD_DIRECTORY)/single \
		$(BUILD_DIRECTORY)/coverage $(BUILD_DIRECTORY)/netlist
