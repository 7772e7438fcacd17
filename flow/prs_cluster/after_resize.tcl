# Setup repair on the placement, before legalization
#
# Global placement leaves the netlist to this step, so repair buffers only
# the paths that miss and not every long wire.
estimate_parasitics -placement
repair_timing_helper -setup
