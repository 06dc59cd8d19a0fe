# After global routing: electrical repair and hold repair on the global-route
# parasitics, the latter bounded like the one after the clock tree, then the
# new cells routed incrementally. The stock setup repair at this stage is
# skipped (flow.mk): in run first-gds it oscillated between -29 and -47 ps for
# 75 minutes over 1,250 passes without converging. Setup is repaired by the
# ECO stage on the routed database with extracted parasitics.

log_cmd global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
repair_design_helper
report_worst_slack -min
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) \
  -max_buffer_percent $::env(FCA_HOLD_BUFFER_PERCENT) -verbose
puts "grt_post: hold repair added [expr {[llength [get_cells *]] - $before}] cells"
log_cmd detailed_placement
log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
write_guides $::env(RESULTS_DIR)/route.guide
