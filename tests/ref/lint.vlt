// Lint waivers for the reference model

`verilator_config

// files of other units, linted by their own targets
lint_off -file "*/rtl/pkg/cgnat_pkg.sv"
lint_off -file "*/rtl/pkg/h3_tables_pkg.sv"
lint_off -file "*/ref/table_model_pkg.sv"

// the output record class shares the model package file
lint_off -rule DECLFILENAME -file "*/ref/nat_ref_pkg.sv" -match "*CLASS name: 'nat_out'*"

// Record and response structs are read in part, and int-sized setter and parser
// arguments are narrowed on purpose
lint_off -rule UNUSEDSIGNAL -file "*/ref/nat_ref_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/tests/ref/ref_driver.sv"
lint_off -rule WIDTHEXPAND -file "*/ref/nat_ref_pkg.sv"
lint_off -rule WIDTHEXPAND -file "*/tests/ref/ref_driver.sv"
