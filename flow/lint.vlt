`verilator_config
// Unused primitive outputs are left open by name.
lint_off -rule PINCONNECTEMPTY
// The primitive models carry every parameter and port of the real cells.
lint_off -rule UNUSEDPARAM -file "*/sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*/sim/ecp5/*"
lint_off -rule DECLFILENAME -file "*/sim/ecp5/*"
lint_off -rule UNDRIVEN -file "*/sim/ecp5/*"
lint_off -rule BLKSEQ -file "*/sim/ecp5/*"
lint_off -rule REALCVT -file "*/sim/ecp5/*"
lint_off -rule WIDTHTRUNC -file "*/sim/ecp5/*"
lint_off -rule WIDTHEXPAND -file "*/sim/ecp5/*"
lint_off -rule ZERODLY -file "*/sim/ecp5/*"
