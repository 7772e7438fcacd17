# Options that only the layout program's timing repair takes
#
# Its hold repair pads ends that already meet the hold margin as well, to keep
# slack in hand; on the cluster that added thousands of buffers at the global
# routes after the worst end had met its margin. Both levels' hooks pass these
# options to every repair.
export PRS_REPAIR_TIMING_ARGS = -hold_missed_only
