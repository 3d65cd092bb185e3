BUILD := $(abspath build)
JOBS ?= 8

.PHONY: ci test unit lint pins synth pack tb model ooc pnr full results clean

# CI ENTRY
ci: unit lint pins synth pack tb
	@echo "ci: all stages passed"

test: ci

# UNIT TESTS
unit:
	mkdir -p $(BUILD)/top $(BUILD)/timing
	$(MAKE) -C model test BUILD=$(BUILD)/model
	$(MAKE) -C rtl/bus lint test test-broken BUILD=$(BUILD)/bus
	$(MAKE) -C rtl/trigger/tests/slice test BUILD=$(BUILD)/slice
	$(MAKE) -C rtl/trigger/tests/dup test BUILD=$(BUILD)/dup
	$(MAKE) -C rtl/lanes/tests test plant BUILD=$(BUILD)/lanes
	$(MAKE) -C rtl/top/tests test BUILD=$(BUILD)/top
	$(MAKE) -C rtl/timing/tests test BUILD=$(BUILD)/timing
	$(MAKE) -C flow test BUILD=$(BUILD)/flow

# IMPLEMENTATION
lint pins synth pack ooc pnr:
	$(MAKE) -C flow $@ BUILD=$(BUILD)/flow

# TOP-LEVEL TESTBENCH
tb:
	$(MAKE) -C tb ci BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/model JOBS=$(JOBS)

# OUTSIDE CI
model:
	$(MAKE) -C murphi all BUILD=$(BUILD)/murphi

full: ooc pnr
	$(MAKE) -C tb full BUILD=$(BUILD)/tb MODEL_BUILD=$(BUILD)/model JOBS=$(JOBS)

results: ci model full

clean:
	rm -rf $(BUILD)/*
