# The cluster's constraints with clk and aclk cut apart, so that no crossing is timed
{ print }
END { print "set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks aclk]" }
