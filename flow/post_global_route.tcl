# Copy cells after the global route's repair

# The repair adds buffers on the copies' nets, and the legalizer keeps them out of the copy
# regions. The nets of the cells that move are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] copy_buffers.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_copy_cells.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
