# After global routing: electrical repair, setup repair and hold repair on
# the global-route parasitics, then the new cells routed incrementally.
#
# Setup is repaired here to FCA_GRT_SETUP_MARGIN ps above zero, over every
# failing endpoint, with at most FCA_GRT_SETUP_PASSES passes: in run
# full-signoff this stage left -85.1 ps to the ECO, whose repair on the routed
# database then stalled 35 ps short of sign-off. The margin comes from run
# clock-budget, whose extraction read the 100 worst endpoints up to 39.8 ps
# worse than global routing did (backend.mk). The stock repair at this stage ran
# 75 minutes over 1,250 passes without converging in run first-gds, on a
# tree with 130 ps of skew inside a port. The pass bound was meant to keep a
# stall short, but in run clock-budget the repair's iteration count passed
# 1,260 with the bound at 300, so it bounds less than its name says; that
# repair ended at +20.1 ps after 19 minutes.
# Detailed routing starts only with setup within FCA_GRT_SETUP_LIMIT ps.

log_cmd global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
repair_design_helper
repair_timing -setup -setup_margin $::env(FCA_GRT_SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(FCA_GRT_SETUP_PASSES) -verbose
report_worst_slack -max
report_tns
report_worst_slack -min
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) -setup_margin $::env(FCA_GRT_SETUP_MARGIN) \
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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
write_guides $::env(RESULTS_DIR)/route.guide

set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "grt_post: setup worst slack %.1f ps at global route, limit %.1f ps" $worst $::env(FCA_GRT_SETUP_LIMIT)]
if {$worst < $::env(FCA_GRT_SETUP_LIMIT)} {
  error "grt_post.tcl: setup at global route ([format %.1f $worst] ps) is outside FCA_GRT_SETUP_LIMIT; detailed routing does not start"
}
