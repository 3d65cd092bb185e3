BUILD := $(abspath build)
JOBS ?= 8
UNITS := model bus protocol mac mac-plant packet slice engine dup lanes top timing readout flow memory fourstate

RESULT_TARGETS := $(addprefix result-,ci model ooc seeds sizes tb-full rate coverage netlist)

.PHONY: $(RESULT_TARGETS) ci implementation test unit $(addprefix unit-,$(UNITS)) lint pins synth crossings pack tb mutation model ooc seeds sizes tb-full rate coverage netlist pnr full results clean

# CI ENTRY
# The unit tests, the implementation and the top-level testbench share no build folder, so they run
# side by side. The planted faults come last, because they rebuild copies of the design.
ci:
	$(MAKE) -j3 --output-sync=target unit implementation tb
	$(MAKE) mutation
	@echo "ci: all stages passed"

# One flow stage at a time, because synthesis and pack share their build folder. The crossing
# check reads the synthesized netlist.
implementation:
	$(MAKE) -j1 lint pins synth crossings pack

test: ci

# UNIT TESTS
# The unit testbenches are independent, so they run side by side with their output kept per target.

unit:
	$(MAKE) -j$(JOBS) --output-sync=target $(addprefix unit-,$(UNITS))

unit-model:
	$(MAKE) -C model test BUILD=$(BUILD)/model

unit-bus:
	$(MAKE) -C rtl/bus lint test test-broken BUILD=$(BUILD)/bus

unit-protocol:
	$(MAKE) -C rtl/ethernet/tests/protocol lint test test-broken BUILD=$(BUILD)/protocol

unit-mac:
	$(MAKE) -C rtl/ethernet/tests/mac test BUILD=$(BUILD)/mac

unit-mac-plant:
	$(MAKE) -C rtl/ethernet/tests/mac -j3 plant BUILD=$(BUILD)/mac-plant

unit-packet:
	$(MAKE) -C rtl/ethernet/tests/packet test BUILD=$(BUILD)/ethernet-packet

unit-slice:
	$(MAKE) -C rtl/trigger/tests/slice test BUILD=$(BUILD)/slice

unit-engine:
	$(MAKE) -C rtl/trigger/tests/engine test BUILD=$(BUILD)/engine

unit-dup:
	$(MAKE) -C rtl/trigger/tests/dup test BUILD=$(BUILD)/dup

unit-lanes:
	$(MAKE) -C rtl/lanes/tests test tap-faults lock-time ooc-check-test BUILD=$(BUILD)/lanes

unit-top:
	mkdir -p $(BUILD)/top
	$(MAKE) -C rtl/top/tests test BUILD=$(BUILD)/top

unit-timing:
	mkdir -p $(BUILD)/timing
	$(MAKE) -C rtl/timing/tests test BUILD=$(BUILD)/timing

unit-readout:
	$(MAKE) -C rtl/readout/tests test plant BUILD=$(BUILD)/readout

unit-flow:
	$(MAKE) -C flow test BUILD=$(BUILD)/flow

unit-memory:
	$(MAKE) -C signoff/netlist test BUILD=$(BUILD)/memory-check

unit-fourstate:
	$(MAKE) -C signoff/fourstate test BUILD=$(BUILD)/fourstate

# IMPLEMENTATION
lint pins synth crossings pack pnr:
	$(MAKE) -C flow $@ BUILD=$(BUILD)/flow

# TOP-LEVEL TESTBENCH
tb:
	$(MAKE) -C tb ci BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/tb-model JOBS=$(JOBS)

# PLANTED FAULTS
# Eight checks at a time, because each lane bench row builds and runs for three to four minutes.
mutation:
	python3 flow/mutation.py --table tests/cases/mutation/faults.csv --selftest tests/cases/mutation/selftest.csv \
		--build $(BUILD)/mutation --jobs 8

# OUTSIDE CI
model:
	$(MAKE) -C murphi all BUILD=$(BUILD)/murphi

# Every unit out of context at a third above its clock, three seeds side by side.
# Each unit runs even when an earlier one misses, and the target fails at the end.
ooc:
	status=0; \
	$(MAKE) -C flow ooc BUILD=$(BUILD)/flow || status=1; \
	$(MAKE) -C rtl/lanes/tests ooc-all SEEDS="1 2 3" BUILD=$(BUILD)/lanes-ooc || status=1; \
	$(MAKE) -C rtl/trigger/tests/dup trigger-ooc TRIGGER_SEEDS="1 2 3" BUILD=$(BUILD)/trigger-ooc || status=1; \
	$(MAKE) -C rtl/ethernet/tests/packet ooc OOC_BUILD=$(BUILD)/ethernet-ooc || status=1; \
	BUILD=$(BUILD)/readout-ooc rtl/readout/tests/ooc.sh 1 2 3 || status=1; \
	exit $$status

seeds:
	$(MAKE) -C flow pnr-seeds SEEDS="1 2 3 4" BUILD=$(BUILD)/flow

sizes:
	$(MAKE) -C flow sizes BUILD=$(BUILD)/flow

tb-full:
	$(MAKE) -C tb full BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/tb-model JOBS=$(JOBS)

rate:
	$(MAKE) -C tb rate BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/tb-model

coverage:
	$(MAKE) -C tb coverage BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/tb-model JOBS=$(JOBS)

# The smoke netlist is synthesized with the bench's short PHY waits (flow/Makefile, SMOKE NETLIST).
netlist:
	$(MAKE) -C flow synth-smoke BUILD=$(BUILD)/flow
	$(MAKE) -C signoff/netlist netlist NETLIST_JSON=$(BUILD)/flow/synth-smoke/l1mu_top.json BUILD=$(BUILD)/netlist

# Each part runs to its end and is reported, and make -k full runs the others after a failure.
full: ooc seeds sizes tb-full rate coverage netlist

# RELEASE RESULTS
# CI runs first, because it builds the synthesis and the testbench that the other parts reuse. The
# other parts then run side by side, each to its end, with its log and wall time in build/results.
RESULT_PARTS := model ooc seeds sizes tb-full rate coverage netlist

results:
	rm -rf $(BUILD)/results && mkdir -p $(BUILD)/results
	$(MAKE) result-ci
	-$(MAKE) -k -j4 $(addprefix result-,$(RESULT_PARTS))
	@cat $(BUILD)/results/*.verdict
	@! grep -q ' fail ' $(BUILD)/results/*.verdict
	@test $$(cat $(BUILD)/results/*.verdict | wc -l) -eq 9

$(RESULT_TARGETS): result-%:
	@start=$$(date +%s); \
	if $(MAKE) $* > $(BUILD)/results/$*.log 2>&1; then verdict=pass; else verdict=fail; fi; \
	echo "$* $$verdict $$(( $$(date +%s) - start )) s" > $(BUILD)/results/$*.verdict; \
	cat $(BUILD)/results/$*.verdict; test $$verdict = pass

clean:
	rm -rf $(BUILD)/*
