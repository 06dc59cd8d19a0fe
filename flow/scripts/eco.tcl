# Timing ECO on the routed block: repair against extracted parasitics at both
# corners, then legalize and route only what changed. The result is written
# as the eco variant's 6_1_fill.odb, from which the flow's final report and
# GDS steps run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FCA_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FCA_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires from the final report's extraction. The
# database is not extracted here, because extraction drops the router's
# patches from the database that is written at the end.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FCA_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair, remembering each instance's place and master
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) \
  -max_buffer_percent $::env(FCA_HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose

# Nets on a new, moved or resized instance lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

if {[dict size $touched]} {
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FCA_ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(FCA_ECO_OUTPUT)].sdc
