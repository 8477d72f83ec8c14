include = "signoff/scp_lane_sky130.limits.toml"
design = "designs/scp_lane_sky130.json"

# The sky130 reference is synthesized only
[files]
synth = "build/scp_lane_sky130/synth.v"

# Kit memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Coefficient table memory, which the bench reaches through the top's RTL
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
