include = "signoff/scp_top_sky130.limits.toml"
design = "designs/scp_top_sky130.json"

# The sky130 reference is synthesized only
[files]
synth = "build/scp_top_sky130/synth.v"

# Kit memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Lane, kept as its own netlist and simulated from its RTL
[[macro]]
name = "scp_lane"

