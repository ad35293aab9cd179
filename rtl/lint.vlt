`verilator_config
// Whole-design lint waivers

// Only core_pll carries a time unit, for its behavioural clocks
lint_off -rule TIMESCALEMOD

// Packages and several small modules share files by unit, not by name
lint_off -rule DECLFILENAME

// Packed structs cross unit boundaries whole; each unit uses its own fields
lint_off -rule UNUSEDSIGNAL
lint_off -rule UNUSEDPARAM

// Outputs kept for status reading but not used at this level
lint_off -rule PINCONNECTEMPTY

// The power-on reset clears synchronizers asynchronously and logic synchronously
lint_off -rule SYNCASYNCNET
