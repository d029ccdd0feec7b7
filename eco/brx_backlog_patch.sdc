# ------------------------------------------------------------------
# brx_backlog_patch.sdc  Delay bound of the backlog patch logic
# ------------------------------------------------------------------

# The patch sits between flops of the release 1.0 layout, whose paths
# already use part of the 709 ps period. A third of it keeps the counter's
# carry chain from becoming the slowest path of the ECO.
set_max_delay 250 -from [all_inputs] -to [all_outputs]
