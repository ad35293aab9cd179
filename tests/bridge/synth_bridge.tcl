# Bridge synthesis out of context

yosys -import

set out $::env(BRIDGE_BUILD)

read_slang -D SYNTHESIS -f tests/bridge/files.f --top bridge
hierarchy -check -top bridge
synth_ecp5 -nowidelut -top bridge
tee -q -o $out/utilisation.txt stat

# Pad registers and tristates cannot reach the pads without IO buffers, so the pad
# registers stay in the fabric and the tristates become buffers here
setattr -unset syn_useioff t:TRELLIS_FF
techmap -map tests/bridge/ooc_tbuf_map.v t:\$_TBUF_
opt_clean
write_json $out/bridge.json
