# Core and ring crossings

# Bound ring-to-core paths
# core_clk and ring_clk are asynchronous, so these paths are bounded rather than
# timed. They are the ring node's request into its scp_sync and the held address,
# write data and write flag. The core samples held data no sooner than two
# core_clk edges after the request reaches the synchronizer, so one core_clk
# period keeps the data settled first. Hold means nothing between the clocks.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bound core-to-ring paths
# These are the acknowledge and the core-ready flag into their scp_sync and the
# held read data. The ring side captures read data two or more ring_clk edges
# after the acknowledge arrives. One core_clk period keeps every such path
# inside the ring node, far within that window. Hold is dropped as above.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
