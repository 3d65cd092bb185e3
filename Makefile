BUILD := $(abspath build)
JOBS ?= 8

.PHONY: ci test unit lint pins synth pack tb model ooc pnr full results clean

# CI ENTRY
ci: unit lint pins synth pack tb
	@echo "ci: all stages passed"

test: ci

# UNIT TESTS
unit:
	$(MAKE) -C model test BUILD=$(BUILD)/model
	$(MAKE) -C rtl/bus test BUILD=$(BUILD)/bus
	$(MAKE) -C rtl/trigger/tests/slice test BUILD=$(BUILD)/slice
	$(MAKE) -C rtl/trigger/tests/dup test BUILD=$(BUILD)/dup
	$(MAKE) -C rtl/lanes/tests test BUILD=$(BUILD)/lanes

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
