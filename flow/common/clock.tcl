# Clock tree and timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_9_scan.odb 3_9_scan.sdc

set block [ord::get_db_block]

# Route the stores' far inputs around them
source $::env(FLOW_COMMON)/detour.tcl

# Build the tree
# Clusters of 8 keep every leaf within the kit's fanout limit, and the buffer
# distance does the same for the trunk.
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)

# Legalize the tree's buffers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Read the constraints again with the tree built, which moves the port
# budgets to the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs early
# The tree builder delays the SRAMs' clock to the registers' latency. Take
# their clock pins from an earlier point of the same branch instead, about
# 0.5 ns ahead, for address hold and a wider read window.
set advance 0.5
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if { $arrival < -1e6 } {
      continue
    }
    set target [expr { $arrival - $advance }]

    # Walk up the branch through buffers until the arrival is early enough
    set net [$iterm getNet]
    while { 1 } {
      set driver NULL
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] } {
          set driver $other
        }
      }
      if { $driver == "NULL" || [[$driver getInst] findITerm A] == "NULL" } {
        break
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
      if { [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise] <= $target } {
        break
      }
    }

    # Move the pin, and remove the buffers left without a load
    if { $net == [$iterm getNet] } {
      continue
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while { [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      set buffer [[lindex [$old getITerms] 0] getInst]
      if { [$buffer findITerm A] == "NULL" } {
        break
      }
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $upstream
    }
    puts [format "Clock of %s moved to %s, %.3f ns" $pin_name [$net getName] \
      [get_property [get_pins $pin_name] arrival_max_rise]]
  }
}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
check_placement -verbose

# Report the stage
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
