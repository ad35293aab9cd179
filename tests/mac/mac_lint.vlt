`verilator_config

// The shared packages hold constants for every unit, and each unit uses a few of them.
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// Domain resets are asserted asynchronously and released through reset_sync, so a flop
// may take the same reset either way. The DDR wrappers take it asynchronously.
lint_off -rule SYNCASYNCNET
