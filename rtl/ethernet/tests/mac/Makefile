BUILD ?= ../../../../build/mac
ROOT := ../../../..
SHELL := /bin/bash

RTL := $(addprefix $(ROOT)/rtl/ethernet/,ethernet_mac.v rgmii_receiver.v rgmii_transmitter.v mac_receiver.v mac_transmitter.v \
	mac_crc_step.v mac_count_sync.v frame_fifo.v frame_fifo_handshake.v mdio_master.v receive_delay.v)
CLOCKING := $(addprefix $(ROOT)/rtl/top/,board_clocking.v crossing_grid.v divider_restart.v reference_phase.v reset_synchronizer.v level_synchronizer.v)
MODELS := $(addprefix $(ROOT)/sim/ecp5/,ehxplll.v clkdivf.v eclksyncb.v eclkbridgecs.v iddrx1f.v oddrx1f.v delayf.v delayg.v)
VERILATOR_FLAGS := --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module mac_tb

.PHONY: test lint plant plant-fcs plant-flush plant-phase plant-duty plant-gap plant-unframed

test: lint $(BUILD)/tb/Vmac_tb
	set -o pipefail; $(BUILD)/tb/Vmac_tb +ppm=100 | tee $(BUILD)/test_fast.log
	set -o pipefail; $(BUILD)/tb/Vmac_tb +ppm=-100 | tee $(BUILD)/test_slow.log

$(BUILD)/tb/Vmac_tb: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/tb
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb $(MODELS) $(CLOCKING) $(RTL) mac_tb.sv > $(BUILD)/tb/build.log

lint:
	verilator --lint-only -Wall --timing $(ROOT)/flow/lint.vlt $(abspath $(MODELS) $(ROOT)/rtl/top/reset_synchronizer.v $(RTL)) \
		--top-module ethernet_mac

# PLANTED FAULTS
# Each planted build must fail, and fail on the check named after it. Run them with make -j3 plant.
plant: plant-fcs plant-flush plant-phase plant-duty plant-gap plant-unframed

define planted
	@if $(BUILD)/$(1)/Vmac_tb > $(BUILD)/$(1).log 2>&1; then echo "$(1): planted fault not caught"; exit 1; \
	elif grep -q "^FAIL  $(2)" $(BUILD)/$(1).log; then echo "$(1): caught by \"$(2)\""; \
	else echo "$(1): failed without the expected check"; cat $(BUILD)/$(1).log; exit 1; fi
endef

# A frame is committed whatever its FCS.
plant-fcs: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/fcs/rtl
	sed 's/crc == RESIDUE \&\& //' $(ROOT)/rtl/ethernet/mac_receiver.v > $(BUILD)/fcs/rtl/mac_receiver.v
	! cmp -s $(ROOT)/rtl/ethernet/mac_receiver.v $(BUILD)/fcs/rtl/mac_receiver.v
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/fcs $(MODELS) $(CLOCKING) $(filter-out %/mac_receiver.v,$(RTL)) \
		$(BUILD)/fcs/rtl/mac_receiver.v mac_tb.sv > $(BUILD)/fcs/build.log
	$(call planted,fcs,good frames delivered whole)

# A burst that leaves the preamble on a byte other than the delimiter is skipped without a count.
plant-unframed: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/unframed/rtl
	sed "s/burst_unframed <= 1'b1;/burst_unframed <= 1'b0;/" $(ROOT)/rtl/ethernet/mac_receiver.v > $(BUILD)/unframed/rtl/mac_receiver.v
	! cmp -s $(ROOT)/rtl/ethernet/mac_receiver.v $(BUILD)/unframed/rtl/mac_receiver.v
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/unframed $(MODELS) $(CLOCKING) $(filter-out %/mac_receiver.v,$(RTL)) \
		$(BUILD)/unframed/rtl/mac_receiver.v mac_tb.sv > $(BUILD)/unframed/build.log
	$(call planted,unframed,burst with its start delimiter a nibble late)

# A read-side reset keeps the read pointer instead of loading the commit pointer.
plant-flush: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/flush/rtl
	sed 's/read_pointer <= commit_pointer_sync;/read_pointer <= read_pointer;/' $(ROOT)/rtl/ethernet/frame_fifo.v > $(BUILD)/flush/rtl/frame_fifo.v
	! cmp -s $(ROOT)/rtl/ethernet/frame_fifo.v $(BUILD)/flush/rtl/frame_fifo.v
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/flush $(MODELS) $(CLOCKING) $(filter-out %/frame_fifo.v,$(RTL)) \
		$(BUILD)/flush/rtl/frame_fifo.v mac_tb.sv > $(BUILD)/flush/build.log
	$(call planted,flush,read-side reset flushes)

# The read side keeps only two words in its output queue and in flight, which leaves a gap every third byte.
plant-gap: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/gap/rtl
	sed "s/settled <= 3'd2;/settled <= 3'd1;/" $(ROOT)/rtl/ethernet/frame_fifo.v > $(BUILD)/gap/rtl/frame_fifo.v
	! cmp -s $(ROOT)/rtl/ethernet/frame_fifo.v $(BUILD)/gap/rtl/frame_fifo.v
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/gap $(MODELS) $(CLOCKING) $(filter-out %/frame_fifo.v,$(RTL)) \
		$(BUILD)/gap/rtl/frame_fifo.v mac_tb.sv > $(BUILD)/gap/build.log
	$(call planted,gap,committed frames stream without a gap)

# The transmit clock leaves with the data edges, without the PLL phase shift.
plant-phase: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/phase
	verilator $(VERILATOR_FLAGS) -GTRANSMIT_CPHASE=3 -GTRANSMIT_FPHASE=0 -Mdir $(BUILD)/phase $(MODELS) $(CLOCKING) $(RTL) mac_tb.sv > $(BUILD)/phase/build.log
	$(call planted,phase,transmit data stable)

# The system PLL divides a 625 MHz VCO by five, an odd divider, with CLKOS 1.6 ns after CLKOP.
plant-duty: $(RTL) $(CLOCKING) $(MODELS) mac_tb.sv
	mkdir -p $(BUILD)/duty/rtl
	sed -e 's/CLKOP_DIV        (4)/CLKOP_DIV        (5)/' -e 's/CLKOS_DIV        (4)/CLKOS_DIV        (5)/' \
		-e 's/CLKOP_CPHASE     (3)/CLKOP_CPHASE     (4)/' $(ROOT)/rtl/top/board_clocking.v > $(BUILD)/duty/rtl/board_clocking.v
	test $$(diff $(ROOT)/rtl/top/board_clocking.v $(BUILD)/duty/rtl/board_clocking.v | grep -c '^>') -eq 3
	verilator $(VERILATOR_FLAGS) -GTRANSMIT_CPHASE=5 -GTRANSMIT_FPHASE=0 -Mdir $(BUILD)/duty $(MODELS) \
		$(BUILD)/duty/rtl/board_clocking.v $(filter-out %/board_clocking.v,$(CLOCKING)) $(RTL) mac_tb.sv > $(BUILD)/duty/build.log
	$(call planted,duty,transmit clock high and low)
