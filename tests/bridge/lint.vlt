`verilator_config

// The usb-side drop of a cut exception frame has no counter in the register map
lint_off -rule PINCONNECTEMPTY -file "*rtl/bridge/bridge.sv" -match "*frame_dropped*"

// Word counts of frames up to 1,518 bytes never reach the top bits of the rounding sum
lint_off -rule UNUSEDSIGNAL -file "*rtl/bridge/inject_source.sv" -match "*rounded*"

// Queue readers clear their state machine asynchronously and let the power-on logic see the
// same domain reset as a synchronous input, so the frame position survives the reset
lint_off -rule SYNCASYNCNET -file "*rtl/bridge/bridge.sv"

// Package constants serve other units
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "*rtl/lane/lane_pkg.sv"
