rtl/pkg/cgnat_pkg.sv
rtl/pkg/h3_tables_pkg.sv
rtl/table/engine_pkg.sv
rtl/table/secded.sv
rtl/table/table_memories.sv
rtl/table/lookup_pipeline.sv
rtl/table/lookup_pool_share.sv
tests/lookup/lookup_units.sv
