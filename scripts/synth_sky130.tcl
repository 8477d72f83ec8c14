# sky130 reference synthesis

yosys -import

set level $::env(SKY130_LEVEL)
set out_dir $::env(SKY130_OUT)
set root [file normalize [file join [file dirname [info script]] ..]]

# Slow corner cells, typical-only memories
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The platform's power-domain and probe cells stay out of the netlist
set dont_use {}
foreach pattern {*probe* *lpflow*} {
    lappend dont_use -dont_use $pattern
}

# Read cells and memories as black boxes
puts "== $level: reading the sky130hd cells and the SRAM views"
read_liberty -lib -overwrite $cell_lib
foreach sram $srams {
    read_liberty -lib -overwrite $sram_lib_dir/${sram}_TT_1p8V_25C.lib
}

# Read the RTL with the sky130 kit wrappers
puts "== $level: reading the RTL"
set kit_files [lsort [glob $root/rtl/kit/sky130/*.v]]
if {$level eq "scp_lane"} {
    set rtl_files [lsort [glob $root/rtl/lane/*.v]]
} else {
    set rtl_files [lsort [glob $root/rtl/top/*.v]]

    # The lane stays a separate module, synthesized at its own level
    read_verilog -lib $root/rtl/lane/scp_lane.v
}
read_verilog -defer {*}$kit_files {*}$rtl_files

# Elaborate and optimize, keeping the hierarchy
puts "== $level: generic synthesis"
hierarchy -check -top $level
synth -top $level -noabc

# Map flops, then logic
puts "== $level: mapping to sky130_fd_sc_hd"
dfflibmap -liberty $cell_lib {*}$dont_use
opt -purge
abc -liberty $cell_lib {*}$dont_use
opt_clean -purge

# Tie constants and isolate ports
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

# Check and write the netlist
check -assert -mapped
file mkdir $out_dir
tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
puts "== $level: wrote $out_dir/synth.v"

# Report the cell count
set channel [open $out_dir/synth_stat.txt]
set stat_text [read $channel]
close $channel
if {![regexp -lineanchor "design hierarchy ===.*?^\\s+(\\d+)\\s+\\S+\\s+$level\$" $stat_text -> cells]} {
    error "no cell count for $level in $out_dir/synth_stat.txt"
}
puts "== $level: $cells cells, macros and lane instances counted as one each"
