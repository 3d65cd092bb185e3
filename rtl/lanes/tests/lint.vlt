`verilator_config

// The primitive models are behavioural code with delays and blocking updates.
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// The delay lines' end-of-range flags are not used, the tap is counted in the fabric.
lint_off -rule PINCONNECTEMPTY -file "*rtl/lanes/lane_receivers.v" -match "*CFLAG*"

// Lanes without an early or search tap drive zeros that no output takes.
lint_off -rule UNUSEDSIGNAL -file "*rtl/lanes/lane_receivers.v" -match "*early_word*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lanes/lane_receivers.v" -match "*search_word*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lanes/lane_receivers.v" -match "*captured_payload*"
