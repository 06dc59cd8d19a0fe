# Detailed routing of the ECO's database (FCA_ECO_EDITS), in a session of its own
#
# Every signal net is routed again from its guides, as in the routing stage.
# In run clock-budget, routing only the touched nets stopped with DRT-1231 on
# an untouched flop, and in a second session from the same database iteration
# 0 already met 1,584 shorts and spacing violations between the new routes and
# the wires of untouched nets, which the later iterations, working on the
# touched nets only, never cleared.
read_db $::env(FCA_ECO_EDITS)
set block [ord::get_db_block]

# Wires off, guides kept
set nets 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco_route: $nets nets to route"
if {[llength $unguided]} {
  error "eco_route.tcl: [llength $unguided] nets have no guides, first [lindex $unguided 0]"
}
source [file join [file dirname [file normalize [info script]]] eco_guides.tcl]
set stale [eco_guides::stale $block]
if {[llength $stale]} {
  error "eco_route.tcl: [llength $stale] nets have a pin outside their guides, first [[lindex $stale 0 0] getName]"
}

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Markers left by the router
if {![file exists $drc_report]} {
  error "eco_route.tcl: the router wrote no $drc_report"
}
set report [open $drc_report]
set markers [regexp -all {violation type:} [read $report]]
close $report
puts "eco_route: $markers router markers"
if {$markers > 0} {
  error "eco_route.tcl: $markers router markers remain, listed in $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FCA_ECO_OUTPUT)
