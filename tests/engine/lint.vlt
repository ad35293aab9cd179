`verilator_config

// The pipelines only decode, the engine only encodes
lint_off -rule PINCONNECTEMPTY -file "*rtl/table/lookup_pipeline.sv" -match "*encode_word*"
