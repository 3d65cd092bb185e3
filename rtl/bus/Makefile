BUILD ?= ../../build/bus
SOURCES = register_bus.v core_bridge.v core_registers.v
TOPS = register_bus core_bridge core_registers
export TMPDIR ?= /tmp

.PHONY: all test test-broken test-broken-bridge test-broken-bus test-broken-core lint synth clean

all: lint test test-broken synth

# LINT
lint:
	for top in $(TOPS); do verilator --lint-only -Wall --top-module $$top $$top.v || exit 1; done

# UNIT TESTS
test: $(BUILD)/core_bridge_tb.result $(BUILD)/bus_registers_tb.result

$(BUILD)/core_bridge_tb.result: tests/core_bridge_tb.v core_bridge.v
	./tests/run_test.sh $(BUILD) tests/core_bridge_tb.v core_bridge.v

$(BUILD)/bus_registers_tb.result: tests/bus_registers_tb.v $(SOURCES)
	./tests/run_test.sh $(BUILD) tests/bus_registers_tb.v $(SOURCES)

test-broken: test-broken-bridge test-broken-bus test-broken-core

# Each mutant of the bridge must make the bridge test fail.
MUTANTS = request_sync_low no_drain ready_lost_at_once ready_unqualified

test-broken-bridge:
	mkdir -p $(BUILD)/mutants
	sed "s/request_sync_\([01]\) <= 1'b1;/request_sync_\1 <= 1'b0;/" core_bridge.v > $(BUILD)/mutants/request_sync_low.v
	sed "s/^      system_state <= SYSTEM_DRAIN;/      system_state <= SYSTEM_IDLE;/" core_bridge.v > $(BUILD)/mutants/no_drain.v
	sed "s/READY_LOST_CYCLES = 16/READY_LOST_CYCLES = 2/" core_bridge.v > $(BUILD)/mutants/ready_lost_at_once.v
	sed "s/wire ready = ready_sync_1 && core_clock_good;/wire ready = ready_sync_1;/" core_bridge.v > $(BUILD)/mutants/ready_unqualified.v
	for mutant in $(MUTANTS); do \
	  if cmp -s core_bridge.v $(BUILD)/mutants/$$mutant.v; then echo "$$mutant: not applied"; exit 1; fi; \
	  if ./tests/run_test.sh $(BUILD)/mutants/$$mutant tests/core_bridge_tb.v $(BUILD)/mutants/$$mutant.v > /dev/null 2>&1; then \
	    echo "$$mutant: not caught"; exit 1; \
	  fi; \
	  summary=$$(grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BUILD)/mutants/$$mutant/core_bridge_tb.log) || { echo "$$mutant: no failed check"; exit 1; }; \
	  echo "$$mutant: caught, $$summary"; \
	done

# Each mutant of the register bus must make the register test fail.
BUS_MUTANTS = grant_per_word soft_reset_at_once busy_third_stage

test-broken-bus:
	mkdir -p $(BUILD)/mutants
	sed "s/if (owner_valid \&\& !owner_claim) begin/if (owner_valid \&\& !owner_ready) begin/" register_bus.v > $(BUILD)/mutants/grant_per_word.v
	sed "s/soft_reset_pending <= soft_reset_pending | write_data\[3:0\];/soft_reset <= write_data[3:0];/" register_bus.v > $(BUILD)/mutants/soft_reset_at_once.v
	sed -e "s/^  reg phase_busy_near;/  reg phase_busy_near; reg mdio_busy_far;/" \
	    -e "s/mdio_busy_near\[0\] <= port_a_mdio_busy;/mdio_busy_far <= port_a_mdio_busy; mdio_busy_near[0] <= mdio_busy_far;/" \
	    register_bus.v > $(BUILD)/mutants/busy_third_stage.v
	for mutant in $(BUS_MUTANTS); do \
	  if cmp -s register_bus.v $(BUILD)/mutants/$$mutant.v; then echo "$$mutant: not applied"; exit 1; fi; \
	  if ./tests/run_test.sh $(BUILD)/mutants/$$mutant tests/bus_registers_tb.v $(BUILD)/mutants/$$mutant.v core_bridge.v core_registers.v > /dev/null 2>&1; then \
	    echo "$$mutant: not caught"; exit 1; \
	  fi; \
	  summary=$$(grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BUILD)/mutants/$$mutant/bus_registers_tb.log) || { echo "$$mutant: no failed check"; exit 1; }; \
	  echo "$$mutant: caught, $$summary"; \
	done

# Each mutant of the core registers must make the register test fail.
CORE_MUTANTS = search_control_while_running search_control_cleared_in_reset search_control_in_core_control

test-broken-core:
	mkdir -p $(BUILD)/mutants
	sed "s/^              else if (run)$$/              else if (1'b0)/" core_registers.v > $(BUILD)/mutants/search_control_while_running.v
	sed "s/^      lane_register <= 3'd0;$$/      lane_register <= 3'd0; charge_windows <= 1'b0;/" core_registers.v > $(BUILD)/mutants/search_control_cleared_in_reset.v
	sed "s/counter_clear <= core_write_data\[2\];/counter_clear <= core_write_data[2]; charge_windows <= core_write_data[3];/" core_registers.v > $(BUILD)/mutants/search_control_in_core_control.v
	for mutant in $(CORE_MUTANTS); do \
	  if cmp -s core_registers.v $(BUILD)/mutants/$$mutant.v; then echo "$$mutant: not applied"; exit 1; fi; \
	  if ./tests/run_test.sh $(BUILD)/mutants/$$mutant tests/bus_registers_tb.v register_bus.v core_bridge.v $(BUILD)/mutants/$$mutant.v > /dev/null 2>&1; then \
	    echo "$$mutant: not caught"; exit 1; \
	  fi; \
	  summary=$$(grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BUILD)/mutants/$$mutant/bus_registers_tb.log) || { echo "$$mutant: no failed check"; exit 1; }; \
	  echo "$$mutant: caught, $$summary"; \
	done

# SYNTHESIS
synth:
	mkdir -p $(BUILD)
	for top in $(TOPS); do \
	  yosys -q -l $(BUILD)/$$top.synth.log -p "read_verilog -sv $$top.v; synth_ecp5 -top $$top; stat" > /dev/null || exit 1; \
	  echo "$$top: $$(sed -n '/Printing statistics/,$$p' $(BUILD)/$$top.synth.log | awk '/LUT4$$/ {lut=$$1} /TRELLIS_FF$$/ {ff=$$1} /TRELLIS_DPR16X4$$/ {ram=$$1} END {print lut " LUT4, " ff " FF, " ram+0 " DPR16X4"}')"; \
	done

clean:
	rm -rf $(BUILD)
