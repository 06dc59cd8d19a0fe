# Routability probe: detailed routing on a window of a database that has its
# clock tree. Instances whose centre lies outside the window are removed (the
# macros stay), nets left with fewer than two instance pins go too, and global
# and detailed routing then run on what is left, so that one window's first
# router iteration takes minutes instead of hours.
#
# Environment:
#   FCA_PROBE_DB        input database (a clock-tree or global-route .odb)
#   FCA_PROBE_WINDOW    "x0 y0 x1 y1" in um
#   FCA_PROBE_DIR       output folder: drc.rpt (the router's violations)
#   FCA_PROBE_NO_NDR    if set: take the tree's non-default rules off first
#   FCA_PROBE_END_ITER  last router iteration (default 0, the first)
# Run from the project's root with MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and
# MAX_ROUTING_LAYER set as in flow/config.mk (flow/scripts/route_probe.sh).
# Results are a probe, not a flow result: nets that leave the window are cut.

foreach name {FCA_PROBE_DB FCA_PROBE_WINDOW FCA_PROBE_DIR} {
  if {![info exists ::env($name)]} {
    error "route_probe.tcl: $name is not set"
  }
}
read_db $::env(FCA_PROBE_DB)
if {[llength $::env(FCA_PROBE_WINDOW)] != 4} {
  error "route_probe.tcl: FCA_PROBE_WINDOW needs four numbers"
}
lassign $::env(FCA_PROBE_WINDOW) wx0 wy0 wx1 wy1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr kept
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$cx < $wx0 || $cx > $wx1 || $cy < $wy0 || $cy > $wy1} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr kept
  }
}
set nets_removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] < 2} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
if {$kept <= 10} {
  error "route_probe.tcl: no cell lies in the window $::env(FCA_PROBE_WINDOW)"
}
set ndr 0
if {[info exists ::env(FCA_PROBE_NO_NDR)]} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr
    }
  }
}
puts "route_probe: kept $kept instances, removed $removed instances and $nets_removed nets,\
  non-default rules taken off $ndr nets"
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_iterations 30
set end_iter [expr {[info exists ::env(FCA_PROBE_END_ITER)] ? $::env(FCA_PROBE_END_ITER) : 0}]
set start [clock seconds]
detailed_route -output_drc $::env(FCA_PROBE_DIR)/drc.rpt -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
puts "route_probe: detailed routing took [expr {[clock seconds] - $start}] s"
