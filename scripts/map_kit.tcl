#!/usr/bin/env tclsh
# Kit wrapper and remapping table generator

proc say {message} {
    puts "map_kit: $message"
    flush stdout
}

proc fail {message} {
    puts stderr "map_kit: error: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "kit file $path is missing or unreadable"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Locate the kits
foreach variable {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set pdk_root $::env(PDK_ROOT)
set flow_home $::env(FLOW_HOME)
set root [file normalize [file join [file dirname [info script]] ..]]
set generator scripts/map_kit.tcl

set ihp_ref $pdk_root/ihp-sg13g2/libs.ref
set sky_ref $pdk_root/sky130A/libs.ref

dict set kits ihp title "IHP SG13G2"
dict set kits ihp platform ihp-sg13g2
dict set kits ihp cell_liberty $ihp_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
dict set kits ihp cell_verilog [list $ihp_ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $ihp_ref/sg13g2_stdcell/verilog/sg13g2_udp.v]
dict set kits ihp macro_folder $ihp_ref/sg13g2_sram
dict set kits ihp macro_liberty {lib/%s_slow_1p08V_125C.lib}
dict set kits ihp memory_defines {FUNCTIONAL}
dict set kits ihp cell_defines {}

dict set kits sky130 title "sky130"
dict set kits sky130 platform sky130hd
dict set kits sky130 cell_liberty $sky_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
dict set kits sky130 cell_verilog [list $sky_ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $sky_ref/sky130_fd_sc_hd/verilog/primitives.v]
dict set kits sky130 macro_folder $sky_ref/sky130_sram_macros
dict set kits sky130 macro_liberty {lib/%s_TT_1p8V_25C.lib}
dict set kits sky130 memory_defines {}
dict set kits sky130 cell_defines {FUNCTIONAL UNIT_DELAY=}

# Split a library into cells
proc liberty_cells {text} {
    set cells [dict create]
    set starts [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set header [lindex $starts [expr {2 * $index}]]
        set name_range [lindex $starts [expr {2 * $index + 1}]]
        set name [string range $text {*}$name_range]
        if {$index + 1 < $count} {
            set end [expr {[lindex $starts [expr {2 * $index + 2}] 0] - 1}]
        } else {
            set end [string length $text]
        }
        set cell_text [string range $text [lindex $header 0] $end]

        # Drop the scan view, whose pins repeat the cell's own
        set scan [string first test_cell $cell_text]
        if {$scan >= 0} {
            set cell_text [string range $cell_text 0 [expr {$scan - 1}]]
        }
        dict set cells $name $cell_text
    }
    return $cells
}

# Collect bus widths by type
proc liberty_bus_widths {text} {
    set widths [dict create]
    foreach {match name body} [regexp -all -inline {\mtype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {bit_width\s*:\s*(\d+)} $body -> width]} {
            dict set widths $name $width
        }
    }
    return $widths
}

# Collect signal pins as direction, width and function
proc liberty_pins {cell_text bus_widths} {
    set pins [dict create]
    set headers [regexp -all -inline -indices {\m(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)} $cell_text]
    set count [expr {[llength $headers] / 3}]
    for {set index 0} {$index < $count} {incr index} {
        set whole [lindex $headers [expr {3 * $index}]]
        set kind [string range $cell_text {*}[lindex $headers [expr {3 * $index + 1}]]]
        set name [string range $cell_text {*}[lindex $headers [expr {3 * $index + 2}]]]
        if {[string match {*\[*} $name]} {
            continue
        }
        if {$index + 1 < $count} {
            set end [lindex $headers [expr {3 * $index + 3}] 0]
        } else {
            set end [string length $cell_text]
        }
        set body [string range $cell_text [lindex $whole 1] $end]
        set direction ""
        regexp {direction\s*:\s*"?(\w+)"?} $body -> direction
        set function ""
        regexp {\mfunction\s*:\s*"([^"]*)"} $body -> function
        set width 1
        if {$kind eq "bus"} {
            if {![regexp {bus_type\s*:\s*"?(\w+)"?} $body -> type] || ![dict exists $bus_widths $type]} {
                fail "bus $name has no known bus_type"
            }
            set width [dict get $bus_widths $type]
        }
        dict set pins $name [list $direction $width $function]
    }
    return $pins
}

# Collect port widths of the first definition of a module
proc verilog_ports {text module path} {
    set start [regexp -inline -indices "\\mmodule\\s+$module\\M" $text]
    if {$start eq ""} {
        fail "$path defines no module $module"
    }
    set from [lindex $start 0 0]
    set to [string first endmodule $text $from]
    set body [string range $text $from $to]
    regsub -all {//[^\n]*} $body {} body
    regsub -all {/\*.*?\*/} $body {} body
    set parameters [dict create]
    foreach {match name value} [regexp -all -inline {\mparameter\s+(\w+)\s*=\s*([^;,]+)} $body] {
        dict set parameters $name [string trim $value]
    }
    set ports [dict create]
    foreach {match range names} [regexp -all -inline {\m(?:input|output|inout)\M\s*(?:wire|reg)?\s*(\[[^\]]+\])?\s*([^;]+);} $body] {
        set width 1
        if {$range ne ""} {
            set bounds [string map [list \[ "" \] ""] $range]
            foreach {name value} $parameters {
                regsub -all "\\m$name\\M" $bounds $value bounds
            }
            lassign [split $bounds :] left right
            set width [expr "abs(($left) - ($right)) + 1"]
        }
        foreach name [split $names ,] {
            dict set ports [string trim $name] $width
        }
    }
    return $ports
}

# Read size and pins of a LEF macro
proc lef_macro {text macro path} {
    if {![regexp -indices "\\mMACRO\\s+$macro\\s*\n" $text start]} {
        fail "$path has no MACRO $macro"
    }
    if {![regexp -indices -start [lindex $start 1] "\\mEND\\s+$macro\\M" $text end]} {
        fail "$path does not close MACRO $macro"
    }
    set body [string range $text [lindex $start 0] [lindex $end 0]]
    if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $body -> width height]} {
        fail "$path gives no SIZE for $macro"
    }
    set pins [dict create]
    foreach {match name bit} [regexp -all -inline -line {^\s*PIN\s+(\w+)(?:\[(\d+)\])?\s*$} $body] {
        if {$bit eq ""} {
            set bit 0
        }
        if {![dict exists $pins $name] || [dict get $pins $name] < $bit + 1} {
            dict set pins $name [expr {$bit + 1}]
        }
    }
    return [list $width $height $pins]
}

# Describe the wrappers
# A connection is {pin width expression}, and an empty expression leaves an output open.
# A connection whose pin is # becomes a label comment.

set wrappers [dict create]

dict set wrappers scp_sram_2p512x16 title "Two-port 512x16 store"
dict set wrappers scp_sram_2p512x16 ports {
    {input 1 clk}
    {input 1 write_enable}
    {input 9 write_address}
    {input 16 write_data}
    {input 1 read_enable}
    {input 9 read_address}
    {output 16 read_data}
}
dict set wrappers scp_sram_1p256x64 title "Single-port 256x64 table"
dict set wrappers scp_sram_1p256x64 ports {
    {input 1 clk}
    {input 1 enable}
    {input 1 write_enable}
    {input 8 address}
    {input 64 write_data}
    {output 64 read_data}
}
dict set wrappers scp_clock_gate title "Integrated clock gate"
dict set wrappers scp_clock_gate ports {
    {input 1 clk}
    {input 1 enable}
    {input 1 test_enable}
    {output 1 gated_clk}
}
dict set wrappers scp_sync title "Two-flop synchronizer"
dict set wrappers scp_sync ports {
    {input 1 clk}
    {input 1 rst_n}
    {input 1 d}
    {output 1 q}
}
dict set wrappers scp_reset_sync title "Reset synchronizer"
dict set wrappers scp_reset_sync ports {
    {input 1 clk}
    {input 1 rst_in_n}
    {input 1 test_mode}
    {output 1 rst_out_n}
}

# Map to IHP SG13G2
set ihp_2p RM_IHPSG13_2P_512x16_c2_bm_bist
set ihp_1p RM_IHPSG13_1P_256x64_c2_bm_bist

dict set wrappers scp_sram_2p512x16 ihp wires {}
dict set wrappers scp_sram_2p512x16 ihp instances [list [list $ihp_2p u_macro {
    {# 0 "Port A writes"}
    {A_CLK 1 clk}
    {A_MEN 1 write_enable}
    {A_WEN 1 write_enable}
    {A_REN 1 1'b0}
    {A_ADDR 9 write_address}
    {A_DIN 16 write_data}
    {A_BM 16 {{16{1'b1}}}}
    {A_DLY 1 1'b1}
    {A_DOUT 16 {}}
    {# 0 "Port B reads"}
    {B_CLK 1 clk}
    {B_MEN 1 read_enable}
    {B_WEN 1 1'b0}
    {B_REN 1 read_enable}
    {B_ADDR 9 read_address}
    {B_DIN 16 16'd0}
    {B_BM 16 {{16{1'b1}}}}
    {B_DLY 1 1'b1}
    {B_DOUT 16 read_data}
    {# 0 "BIST held off"}
    {A_BIST_EN 1 1'b0}
    {A_BIST_CLK 1 1'b0}
    {A_BIST_MEN 1 1'b0}
    {A_BIST_WEN 1 1'b0}
    {A_BIST_REN 1 1'b0}
    {A_BIST_ADDR 9 9'd0}
    {A_BIST_DIN 16 16'd0}
    {A_BIST_BM 16 16'd0}
    {B_BIST_EN 1 1'b0}
    {B_BIST_CLK 1 1'b0}
    {B_BIST_MEN 1 1'b0}
    {B_BIST_WEN 1 1'b0}
    {B_BIST_REN 1 1'b0}
    {B_BIST_ADDR 9 9'd0}
    {B_BIST_DIN 16 16'd0}
    {B_BIST_BM 16 16'd0}
}]]

dict set wrappers scp_sram_1p256x64 ihp wires {}
dict set wrappers scp_sram_1p256x64 ihp instances [list [list $ihp_1p u_macro {
    {A_CLK 1 clk}
    {A_MEN 1 enable}
    {A_WEN 1 write_enable}
    {A_REN 1 enable}
    {A_ADDR 8 address}
    {A_DIN 64 write_data}
    {A_BM 64 {{64{1'b1}}}}
    {A_DLY 1 1'b1}
    {A_DOUT 64 read_data}
    {# 0 "BIST held off"}
    {A_BIST_EN 1 1'b0}
    {A_BIST_CLK 1 1'b0}
    {A_BIST_MEN 1 1'b0}
    {A_BIST_WEN 1 1'b0}
    {A_BIST_REN 1 1'b0}
    {A_BIST_ADDR 8 8'd0}
    {A_BIST_DIN 64 64'd0}
    {A_BIST_BM 64 64'd0}
}]]

dict set wrappers scp_clock_gate ihp wires {}
dict set wrappers scp_clock_gate ihp instances {{sg13g2_slgcp_1 clock_gate {
    {CLK 1 clk}
    {GATE 1 enable}
    {SCE 1 test_enable}
    {GCLK 1 gated_clk}
}}}

dict set wrappers scp_sync ihp wires {{1 stage1_q}}
dict set wrappers scp_sync ihp instances {
    {sg13g2_dfrbpq_1 stage1 {
        {CLK 1 clk}
        {RESET_B 1 rst_n}
        {D 1 d}
        {Q 1 stage1_q}
    }}
    {sg13g2_dfrbpq_1 stage2 {
        {CLK 1 clk}
        {RESET_B 1 rst_n}
        {D 1 stage1_q}
        {Q 1 q}
    }}
}

dict set wrappers scp_reset_sync ihp wires {{1 stage1_q} {1 stage2_q}}
dict set wrappers scp_reset_sync ihp instances {
    {sg13g2_dfrbpq_1 stage1 {
        {CLK 1 clk}
        {RESET_B 1 rst_in_n}
        {D 1 1'b1}
        {Q 1 stage1_q}
    }}
    {sg13g2_dfrbpq_1 stage2 {
        {CLK 1 clk}
        {RESET_B 1 rst_in_n}
        {D 1 stage1_q}
        {Q 1 stage2_q}
    }}
    {sg13g2_mux2_1 bypass {
        {A0 1 stage2_q}
        {A1 1 rst_in_n}
        {S 1 test_mode}
        {X 1 rst_out_n}
    }}
}

# Map to sky130
set sky_2p sky130_sram_2kbyte_1rw1r_32x512_8
set sky_1p sky130_sram_1kbyte_1rw1r_32x256_8

dict set wrappers scp_sram_2p512x16 sky130 wires {{32 read_word}}
dict set wrappers scp_sram_2p512x16 sky130 assigns {{read_data read_word[15:0]}}
dict set wrappers scp_sram_2p512x16 sky130 instances [list [list $sky_2p u_macro {
    {# 0 "Port 0 writes the low 16 bits"}
    {clk0 1 clk}
    {csb0 1 ~write_enable}
    {web0 1 1'b0}
    {wmask0 4 4'b0011}
    {addr0 9 write_address}
    {din0 32 {{16'd0, write_data}}}
    {dout0 32 {}}
    {# 0 "Port 1 reads"}
    {clk1 1 clk}
    {csb1 1 ~read_enable}
    {addr1 9 read_address}
    {dout1 32 read_word}
}]]

set sky_1p_half {
    {clk0 1 clk}
    {csb0 1 ~enable}
    {web0 1 ~write_enable}
    {wmask0 4 4'b1111}
    {addr0 8 address}
    {din0 32 write_data[@]}
    {dout0 32 read_data[@]}
    {# 0 "Port 1 unused"}
    {clk1 1 1'b0}
    {csb1 1 1'b1}
    {addr1 8 8'd0}
    {dout1 32 {}}
}
dict set wrappers scp_sram_1p256x64 sky130 wires {}
dict set wrappers scp_sram_1p256x64 sky130 instances [list \
    [list $sky_1p u_macro_low [string map {@ 31:0} $sky_1p_half]] \
    [list $sky_1p u_macro_high [string map {@ 63:32} $sky_1p_half]]]

dict set wrappers scp_clock_gate sky130 wires {}
dict set wrappers scp_clock_gate sky130 instances {{sky130_fd_sc_hd__sdlclkp_1 clock_gate {
    {CLK 1 clk}
    {GATE 1 enable}
    {SCE 1 test_enable}
    {GCLK 1 gated_clk}
}}}

dict set wrappers scp_sync sky130 wires {{1 stage1_q}}
dict set wrappers scp_sync sky130 instances {
    {sky130_fd_sc_hd__dfrtp_1 stage1 {
        {CLK 1 clk}
        {RESET_B 1 rst_n}
        {D 1 d}
        {Q 1 stage1_q}
    }}
    {sky130_fd_sc_hd__dfrtp_1 stage2 {
        {CLK 1 clk}
        {RESET_B 1 rst_n}
        {D 1 stage1_q}
        {Q 1 q}
    }}
}

dict set wrappers scp_reset_sync sky130 wires {{1 stage1_q} {1 stage2_q}}
dict set wrappers scp_reset_sync sky130 instances {
    {sky130_fd_sc_hd__dfrtp_1 stage1 {
        {CLK 1 clk}
        {RESET_B 1 rst_in_n}
        {D 1 1'b1}
        {Q 1 stage1_q}
    }}
    {sky130_fd_sc_hd__dfrtp_1 stage2 {
        {CLK 1 clk}
        {RESET_B 1 rst_in_n}
        {D 1 stage1_q}
        {Q 1 stage2_q}
    }}
    {sky130_fd_sc_hd__mux2_1 bypass {
        {A0 1 stage2_q}
        {A1 1 rst_in_n}
        {S 1 test_mode}
        {X 1 rst_out_n}
    }}
}

# Read the platform settings
foreach kit {ihp sky130} {
    set platform [dict get $kits $kit platform]
    set config $flow_home/platforms/$platform/config.mk
    say "reading $config"
    set text [read_text $config]
    regsub -all {\\\n} $text { } text
    set dont_use {}
    set cts_buffers {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(?:export\s+)?DONT_USE_CELLS\s*[+?:]?=\s*(.*)$} $line -> cells]} {
            lappend dont_use {*}$cells
        }
        if {[regexp {^\s*(?:export\s+)?CTS_BUF_LIST\s*[+?:]?=\s*(.*)$} $line -> cells]} {
            set cts_buffers $cells
        }
    }
    dict set kits $kit dont_use $dont_use
    dict set kits $kit platform_cts_buffers $cts_buffers
}

# Read the cell libraries
foreach kit {ihp sky130} {
    set liberty_path [dict get $kits $kit cell_liberty]
    say "reading $liberty_path"
    set text [read_text $liberty_path]
    set cells [liberty_cells $text]
    if {[dict size $cells] == 0} {
        fail "$liberty_path holds no cells"
    }
    set bus_widths [liberty_bus_widths $text]
    set library [dict create]
    dict for {name cell_text} $cells {
        set pins [liberty_pins $cell_text $bus_widths]
        dict set library $name pins $pins
        dict set library $name dont_use [regexp {\mdont_use\s*:\s*"?true"?} $cell_text]
        dict set library $name clock_cell [regexp {\mis_clock_cell\s*:\s*"?true"?} $cell_text]
        set inputs {}
        set outputs {}
        dict for {pin fields} $pins {
            lassign $fields direction width function
            if {$direction eq "input"} {
                lappend inputs $pin
            } elseif {$direction eq "output"} {
                lappend outputs [list $pin $function]
            }
        }
        set role ""
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![regexp {three_state} $cell_text]} {
            set function [string map {( "" ) "" " " ""} [lindex $outputs 0 1]]
            set input [lindex $inputs 0]
            if {$function eq $input} {
                set role buffer
            } elseif {$function eq "!$input" || $function eq "$input'"} {
                set role inverter
            }
        }
        dict set library $name role $role
    }
    dict set kits $kit library $library
    set verilog_text ""
    foreach path [dict get $kits $kit cell_verilog] {
        say "reading $path"
        append verilog_text [read_text $path]
    }
    dict set kits $kit verilog_text $verilog_text
}

# Check each kit item against its views
set macro_sizes [dict create]
foreach kit {ihp sky130} {
    set library [dict get $kits $kit library]
    set checked [dict create]
    dict for {wrapper fields} $wrappers {
        foreach instance [dict get $fields $kit instances] {
            lassign $instance master name connections
            set used [dict create]
            foreach connection $connections {
                lassign $connection pin width expression
                if {$pin ne "#"} {
                    dict set used $pin [list $width $expression]
                }
            }
            if {[dict exists $checked $master]} {
                continue
            }
            dict set checked $master 1
            if {[string match RM_* $master] || [string match sky130_sram_* $master]} {
                set folder [dict get $kits $kit macro_folder]
                set verilog_path $folder/verilog/$master.v
                set liberty_path $folder/[format [dict get $kits $kit macro_liberty] $master]
                set lef_path $folder/lef/$master.lef
                say "checking macro $master"
                set model_text [read_text $verilog_path]
                set model_ports [verilog_ports $model_text $master $verilog_path]
                set liberty_text [read_text $liberty_path]
                set liberty_cell [liberty_cells $liberty_text]
                if {![dict exists $liberty_cell $master]} {
                    fail "$liberty_path has no cell $master"
                }
                set liberty_ports [liberty_pins [dict get $liberty_cell $master] [liberty_bus_widths $liberty_text]]
                lassign [lef_macro [read_text $lef_path] $master $lef_path] width height lef_ports
                dict set macro_sizes $master [list $width $height]
                set models [list $verilog_path]
                foreach {match core} [regexp -all -inline {\m(SRAM_\w+)\s*#} $model_text] {
                    set found ""
                    foreach candidate [lsort [glob -nocomplain $folder/verilog/*core*.v]] {
                        if {[regexp "\\mmodule\\s+$core\\M" [read_text $candidate]]} {
                            set found $candidate
                            break
                        }
                    }
                    if {$found eq ""} {
                        fail "no file in $folder/verilog defines $core, which $master instantiates"
                    }
                    if {$found ni $models} {
                        lappend models $found
                    }
                }
                dict set kits $kit models $master $models
                set views [list Verilog $verilog_path $model_ports Liberty $liberty_path $liberty_ports LEF $lef_path $lef_ports]
            } else {
                say "checking cell $master"
                if {![dict exists $library $master]} {
                    fail "[dict get $kits $kit cell_liberty] has no cell $master"
                }
                set liberty_ports [dict get $library $master pins]
                set model_ports [verilog_ports [dict get $kits $kit verilog_text] $master "the $kit cell models"]
                set views [list Verilog "the $kit cell models" $model_ports Liberty [dict get $kits $kit cell_liberty] $liberty_ports]
            }
            foreach {view path ports} $views {
                dict for {pin fields} $used {
                    set width [lindex $fields 0]
                    if {![dict exists $ports $pin]} {
                        fail "$master has no pin $pin in $view view $path"
                    }
                    set found [dict get $ports $pin]
                    if {$view eq "Liberty"} {
                        set found [lindex $found 1]
                    }
                    if {$found != $width} {
                        fail "$master pin $pin is $found bits wide in $view view $path, the wrapper expects $width"
                    }
                }
            }
            dict for {pin fields} $liberty_ports {
                if {[lindex $fields 0] ne "internal" && ![dict exists $used $pin]} {
                    fail "$wrapper leaves pin $pin of $master unconnected"
                }
            }
        }
    }
}

# Write the wrappers
proc declaration {kind width name} {
    if {$width == 1} {
        return "$kind $name"
    }
    return "$kind \[[expr {$width - 1}]:0\] $name"
}

foreach kit {ihp sky130} {
    dict for {wrapper fields} $wrappers {
        set lines {}
        lappend lines "// [dict get $fields title], [dict get $kits $kit title]"
        lappend lines "// Generated by $generator. Do not edit by hand."
        lappend lines ""
        lappend lines "module $wrapper ("
        set ports [dict get $fields ports]
        set last [expr {[llength $ports] - 1}]
        set index 0
        foreach port $ports {
            lassign $port direction width name
            set separator [expr {$index < $last ? "," : ""}]
            lappend lines "    [declaration "$direction wire" $width $name]$separator"
            incr index
        }
        lappend lines ");"
        set wires [dict get $fields $kit wires]
        if {[llength $wires] > 0} {
            lappend lines ""
            foreach wire $wires {
                lassign $wire width name
                lappend lines "    [declaration wire $width $name];"
            }
        }
        foreach instance [dict get $fields $kit instances] {
            lassign $instance master name connections
            lappend lines ""
            lappend lines "    $master $name ("
            set pad 0
            set pins {}
            foreach connection $connections {
                lassign $connection pin width expression
                if {$pin ne "#"} {
                    set pad [expr {max($pad, [string length $pin])}]
                    lappend pins $pin
                }
            }
            set final [lindex $pins end]
            foreach connection $connections {
                lassign $connection pin width expression
                if {$pin eq "#"} {
                    lappend lines "        // $expression"
                    continue
                }
                set separator [expr {$pin eq $final ? "" : ","}]
                lappend lines "        .[format %-*s $pad $pin] ($expression)$separator"
            }
            lappend lines "    );"
        }
        if {[dict exists $fields $kit assigns]} {
            lappend lines ""
            foreach assign [dict get $fields $kit assigns] {
                lassign $assign target source
                lappend lines "    assign $target = $source;"
            }
        }
        lappend lines ""
        lappend lines "endmodule"
        set path rtl/kit/$kit/$wrapper.v
        write_text $root/$path "[join $lines \n]\n"
        say "wrote $path"
    }
}

# Find the clock tree cells
proc drive {name} {
    if {[regexp {_(\d+)$} $name -> strength]} {
        return $strength
    }
    return 0
}

proc by_drive {first second} {
    set order [expr {[drive $first] - [drive $second]}]
    if {$order != 0} {
        return $order
    }
    return [string compare $first $second]
}

foreach kit {ihp sky130} {
    set library [dict get $kits $kit library]
    set dont_use [dict get $kits $kit dont_use]
    set usable [dict create]
    dict for {name fields} $library {
        if {![dict get $fields dont_use] && $name ni $dont_use} {
            dict set usable $name [dict get $fields role]
        }
    }
    set buffers [dict get $kits $kit platform_cts_buffers]
    set rule "CTS_BUF_LIST of the platform"
    if {[llength $buffers] == 0} {
        foreach {rule pattern} {
            "buffers marked is_clock_cell" {}
            "buffers named *clkbuf*" *clkbuf*
            "buffers named *buf*" *buf*
            "every buffer" *
        } {
            set buffers {}
            dict for {name role} $usable {
                if {$role ne "buffer"} {
                    continue
                }
                if {$pattern eq ""} {
                    if {[dict get $library $name clock_cell]} {
                        lappend buffers $name
                    }
                } elseif {[string match -nocase $pattern $name]} {
                    lappend buffers $name
                }
            }
            if {[llength $buffers] > 0} {
                break
            }
        }
    }
    foreach buffer $buffers {
        if {![dict exists $library $buffer]} {
            fail "clock buffer $buffer is not in [dict get $kits $kit cell_liberty]"
        }
    }
    if {[llength $buffers] == 0} {
        fail "no clock buffer found for [dict get $kits $kit platform]"
    }
    set inverters {}
    dict for {name role} $usable {
        if {$role eq "inverter" && [string match -nocase *clkinv* $name]} {
            lappend inverters $name
        }
    }
    dict set kits $kit clock_inverter_cells [expr {[llength $inverters] > 0}]
    if {[llength $inverters] == 0} {
        dict for {name role} $usable {
            if {$role eq "inverter"} {
                lappend inverters $name
            }
        }
    }
    dict set kits $kit clock_buffers [lsort -command by_drive $buffers]
    dict set kits $kit clock_inverters [lsort -command by_drive $inverters]
    dict set kits $kit clock_rule $rule
    say "[dict get $kits $kit platform] clock buffers ($rule): [dict get $kits $kit clock_buffers]"
    say "[dict get $kits $kit platform] clock inverters: [dict get $kits $kit clock_inverters]"
}

# Write the remapping table
proc size_text {master count} {
    lassign [dict get $::macro_sizes $master] width height
    set text [format "%.2f x %.2f" $width $height]
    if {$count > 1} {
        set text "$count x ($text)"
    }
    return $text
}

proc master {wrapper kit instance} {
    foreach entry [dict get $::wrappers $wrapper $kit instances] {
        if {[lindex $entry 1] eq $instance} {
            return [lindex $entry 0]
        }
    }
    fail "$wrapper has no instance $instance for $kit"
}

set rows {}
lappend rows [list "Two-port store (``scp_sram_2p512x16``)" $sky_2p $ihp_2p \
    [size_text $sky_2p 1] [size_text $ihp_2p 1] \
    "16 of the 32 bits of the sky130 word are unused. Port 0 writes with wmask0 at 4'b0011 and din0\[31:16\] at 0, and port 1 reads with dout1\[31:16\] left open. On IHP, port A writes and port B reads, A_DLY and B_DLY are tied to 1, the bit masks are all ones, A_REN and B_WEN are tied to 0, and every BIST input is tied to 0. A_MEN and A_WEN follow write_enable, B_MEN and B_REN follow read_enable."]
lappend rows [list "Single-port table (``scp_sram_1p256x64``)" "2 x $sky_1p" $ihp_1p \
    [size_text $sky_1p 2] [size_text $ihp_1p 1] \
    "The sky130 pair stands side by side, with u_macro_low holding bits 31:0 and u_macro_high bits 63:32. Only port 0 is used, and port 1 is held off with clk1 at 0. On IHP, A_DLY is tied to 1, the bit masks are all ones and every BIST input is tied to 0. A_MEN and A_REN follow enable, A_WEN follows write_enable."]

set ihp_gate [master scp_clock_gate ihp clock_gate]
set gate_note "Latch-based gate with a scan enable (SCE from test_enable)."
set markers {}
if {[dict get $kits ihp library $ihp_gate dont_use]} {
    lappend markers "the IHP Liberty"
}
if {$ihp_gate in [dict get $kits ihp dont_use]} {
    lappend markers "the ihp-sg13g2 platform"
}
if {[llength $markers] > 0} {
    set verb [expr {[llength $markers] > 1 ? "mark" : "marks"}]
    append gate_note " [string totitle [join $markers " and "] 0 0] $verb $ihp_gate dont_use, so the tools never insert or resize it, and the wrapper instantiates it by name."
}
lappend rows [list "Clock gate (``scp_clock_gate``)" [master scp_clock_gate sky130 clock_gate] $ihp_gate "" "" $gate_note]
lappend rows [list "Synchronizer flops (``scp_sync`` stage1, stage2)" [master scp_sync sky130 stage1] [master scp_sync ihp stage1] "" "" \
    "Asynchronous reset to 0 from rst_n."]
lappend rows [list "Reset synchronizer flops (``scp_reset_sync`` stage1, stage2)" [master scp_reset_sync sky130 stage1] [master scp_reset_sync ihp stage1] "" "" \
    "D of stage1 tied to 1, both reset by rst_in_n."]
lappend rows [list "Reset bypass mux (``scp_reset_sync`` bypass)" [master scp_reset_sync sky130 bypass] [master scp_reset_sync ihp bypass] "" "" \
    "A0 is stage2, A1 is rst_in_n, S is test_mode."]

set sky_buffers [dict get $kits sky130 clock_buffers]
set ihp_buffers [dict get $kits ihp clock_buffers]
set sky_inverters [dict get $kits sky130 clock_inverters]
set ihp_inverters [dict get $kits ihp clock_inverters]
set inverter_note "Matched by drive strength."
foreach kit {sky130 ihp} {
    if {![dict get $kits $kit clock_inverter_cells]} {
        append inverter_note " [dict get $kits $kit title] has no separate clock inverter."
    }
}
foreach {kind sky_cells ihp_cells note} [list \
    "Clock tree buffer" $sky_buffers $ihp_buffers "Matched by drive strength." \
    "Clock inverter" $sky_inverters $ihp_inverters $inverter_note] {
    set strengths [lsort -integer -unique [lmap cell [concat $sky_cells $ihp_cells] {drive $cell}]]
    foreach strength $strengths {
        set sky_match [lsearch -all -inline -regexp $sky_cells "_${strength}\$"]
        set ihp_match [lsearch -all -inline -regexp $ihp_cells "_${strength}\$"]
        if {[llength $sky_match] == 0} {
            set sky_match none
        }
        if {[llength $ihp_match] == 0} {
            set ihp_match none
        }
        lappend rows [list "$kind, drive $strength" [join $sky_match ", "] [join $ihp_match ", "] "" "" $note]
    }
}

proc literal {text} {
    if {$text eq "" || $text eq "none" || [string match "*``*" $text]} {
        return $text
    }
    return "``$text``"
}

set lines {}
lappend lines "Kit remapping"
lappend lines "============="
lappend lines ""
lappend lines ".. Generated by $generator. Do not edit by hand."
lappend lines ""
lappend lines "The RTL reaches every SRAM, clock gate and synchronizer through a wrapper whose module name and ports are the same in both kits."
lappend lines "You select the kit by the folder that you compile, ``rtl/kit/ihp`` or ``rtl/kit/sky130``, and the rest of the RTL is the same for both."
lappend lines "Every row below is one kit item that a wrapper or the clock tree uses, with the macro sizes from the kits' LEF."
lappend lines ""
lappend lines "Read data of both memory wrappers is valid in the cycle after a read and must be registered then."
lappend lines "The sky130 models, which take the bench's 1 ns time unit, drive it 3 ns after the falling edge and return X shortly after the next rising edge, so the one-cycle read holds for periods above 6 ns."
lappend lines "The IHP models hold it until the next read, and the 256x64 table returns the written word after a write."
lappend lines ""
lappend lines "The clock tree rows follow the tree builder's own choice, since neither platform sets CTS_BUF_LIST."
set sky_rule [regsub -all {\*(\w+)\*} [dict get $kits sky130 clock_rule] {``*\1*``}]
set ihp_rule [regsub -all {\*(\w+)\*} [dict get $kits ihp clock_rule] {``*\1*``}]
lappend lines "On sky130hd it takes the $sky_rule, on ihp-sg13g2 the $ihp_rule, and on both it leaves out the platform's DONT_USE_CELLS."
lappend lines "Of these candidates it keeps the sizes whose load limits suit each tree."
lappend lines "The builder inserts no inverters, and the inverter rows are the cells to use where a clock must be inverted."
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines "   :widths: 20 18 18 12 12 20"
lappend lines ""
lappend lines "   * - Item"
lappend lines "     - sky130"
lappend lines "     - IHP SG13G2"
lappend lines "     - sky130 size (um)"
lappend lines "     - IHP size (um)"
lappend lines "     - Notes"
foreach row $rows {
    lassign $row item sky ihp sky_size ihp_size note
    if {[string match "2 x *" $sky]} {
        set sky "2 x [literal [string range $sky 4 end]]"
    } elseif {$sky ne "none"} {
        set sky [join [lmap cell [split $sky ,] {literal [string trim $cell]}] ", "]
    }
    if {$ihp ne "none"} {
        set ihp [join [lmap cell [split $ihp ,] {literal [string trim $cell]}] ", "]
    }
    lappend lines "   * - $item"
    foreach cell [list $sky $ihp $sky_size $ihp_size $note] {
        if {$cell eq ""} {
            lappend lines "     -"
        } else {
            lappend lines "     - $cell"
        }
    }
}
lappend lines ""
lappend lines "Simulation"
lappend lines "----------"
lappend lines ""
lappend lines "A bench compiles the memory models below with their defines."
lappend lines "The IHP models then take their zero-delay branch, and the sky130 models print a line for every access, which slows long runs."
lappend lines "In Verilator, take the standard cells from their Liberty functions."
lappend lines "The kits' own cell models are right in Icarus, but in Verilator 5.046 two sky130 flops in a row pass data through on one edge and IHP flops never load."
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines "   :widths: 20 60 20"
lappend lines ""
lappend lines "   * - Models"
lappend lines "     - Files"
lappend lines "     - Defines"
proc shown_files {paths} {
    set files {}
    foreach path $paths {
        set shown "``[string map [list $::pdk_root {$PDK_ROOT}] $path]``"
        if {$shown ni $files} {
            lappend files $shown
        }
    }
    return [join $files ", "]
}
proc shown_defines {defines} {
    if {[llength $defines] == 0} {
        return none
    }
    return [join [lmap define $defines {literal $define}] ", "]
}
foreach kit {ihp sky130} {
    lappend lines "   * - [dict get $kits $kit title] memories"
    lappend lines "     - [shown_files [concat {*}[dict values [dict get $kits $kit models]]]]"
    lappend lines "     - [shown_defines [dict get $kits $kit memory_defines]]"
}
foreach kit {ihp sky130} {
    lappend lines "   * - [dict get $kits $kit title] cells, Icarus only"
    lappend lines "     - [shown_files [dict get $kits $kit cell_verilog]]"
    lappend lines "     - [shown_defines [dict get $kits $kit cell_defines]]"
}
write_text $root/doc/remap.rst "[join $lines \n]\n"
say "wrote doc/remap.rst"
say "done"
