`verilator_config

// Package constants serve other units
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"

// The pipelines only decode, the engine only encodes
lint_off -rule PINCONNECTEMPTY -file "*rtl/table/lookup_pipeline.sv" -match "*encode_word*"

// The spare bit of an external slot is ignored when read
lint_off -rule UNUSEDSIGNAL -file "*rtl/table/lookup_pipeline.sv" -match "*ext_entry*"

// The pool address is passed on whether or not a read is wanted
lint_off -rule UNUSEDSIGNAL -file "*rtl/table/lookup_pool_share.sv" -match "*'pool_read'*"
