# Scan replacement

# Swap flops for scan flops here, before the power grid, because scan_replace
# crashes on IHP once the grid exists. Chains are stitched after placement.
scan_replace

# Count the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"
