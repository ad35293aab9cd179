# Synthesis

yosys -import

set top   $::env(FLOW_TOP)
set files $::env(FLOW_FILES)
set out   $::env(FLOW_OUT)

# Elaborate, with the ECP5 primitives as a library and the grade only for
# the whole design
set primitives [exec yosys-config --datdir]/ecp5/cells_bb.v
if {$::env(FLOW_GRADE) ne ""} {
  read_slang -D SYNTHESIS -v $primitives -f $files --top $top -G GRADE=$::env(FLOW_GRADE)
} else {
  read_slang -D SYNTHESIS -v $primitives -f $files --top $top
}
hierarchy -check -top $top

# Map to the LUT4 fabric without wide-function muxes
synth_ecp5 -nowidelut -top $top -json $out/$top.json

tee -q -o $out/utilisation.txt stat
