# Timing ECO on the routed block: repair against extracted parasitics at both
# corners, then legalize, and write the edited database with every net's
# global route as its guides (FCA_ECO_EDITS), which eco_route.tcl routes
# into the eco variant's 6_1_fill.odb. The flow's final report and GDS steps
# then run on it as usual.
set ::eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FCA_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FCA_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A second pass reads the first pass's database with its new extraction and
# repairs only if setup, hold, slew, capacitance or fanout still fail;
# otherwise it leaves a mark for the flow and writes nothing.
set ::eco_pass [expr {[info exists ::env(FCA_ECO_PASS)] ? $::env(FCA_ECO_PASS) : 1}]
file delete $::env(FCA_ECO_CLEAN_MARK)
if {$::eco_pass > 1} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FCA_ECO_SPEF)
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # The violators come from the report: sta::max_fanout_violation_count
  # crashed here (signal 11 in sta::CheckFanouts::check) in run
  # clock-budget. A line of the report that is neither a header nor a
  # violator stops the pass.
  set report_file $::env(REPORTS_DIR)/eco_pass${::eco_pass}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
  set electrical 0
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr electrical
    } elseif {[string trim $line] ne "" && ![regexp {^(max |Pin |Net |-+$|\s+Limit|\s+Required)} [string trim $line]]} {
      close $report
      error "eco.tcl: unparsed line in $report_file: $line"
    }
  }
  close $report
  puts [format "eco: pass %d reads setup %.1f ps, hold %.1f ps, %d slew, capacitance and fanout violations" \
    $::eco_pass $setup $hold $electrical]
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    set mark [open $::env(FCA_ECO_CLEAN_MARK) w]
    puts $mark [format "setup %.1f ps, hold %.1f ps, 0 electrical violations" $setup $hold]
    close $mark
    puts "eco: pass $::eco_pass finds nothing to repair"
    exit 0
  }
}

# Global routing first, so that repair estimates the nets that it adds or
# changes from their global routes. Without an estimate, repair timed those
# nets by wire load models (EST-0027): the ECO stage of this flow's first
# complete run reported +10.0 ps of setup, and sign-off then read -89.5 ps.
# The parasitics of the routed wires then come from the final report's
# extraction, and replace the estimates of every net that the SPEF holds.
# The database is not extracted here, because extraction drops the router's
# patches from the database that is written at the end.
# With the global routes as the estimate, every edit below updates them for
# the nets that it adds or changes. Without, the nets of new buffers and
# clones had no guides, and the router no work on them: sign-off found those
# 160 nets open. Fillers go first, since any edit after the estimate and
# outside repair stops repair with EST-0104.
remove_fillers
# The detailed placer's grid is built here, on the legal routed placement,
# which moves no cell: with global routes as the estimate, insert_buffer
# legalizes each new buffer at once and crashed (signal 8 in
# dpl::Opendp::pointOffMacro) without that grid.
detailed_placement
# Every signal net loses its wire before global routing. On a database with
# wires, global_route loads the saved guides and routes no net ("Routed nets:
# 0"), and the incremental router leaves such nets alone. The first ECO pass
# of run eco-reroute saved no new guides for the cells that the detailed
# placer moved after repair; its second pass loaded those guides and stopped
# in repair_design with RSZ-0074 ("found route to 7 pins, expected 8"), after
# EST-0026 on 211 nets. Without wires every net is routed again here, in 27 s
# on that database with no overflow, and the ECO's routing (eco_route.tcl)
# routes every signal net anew in any case. The layer adjustments are the
# flow's (fastroute.tcl).
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
source $::eco_dir/eco_guides.tcl
set stale [eco_guides::stale $block]
if {[llength $stale]} {
  error "eco.tcl: [llength $stale] nets have a pin outside their global route, first [[lindex $stale 0 0] getName]"
}
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FCA_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

report_check_types -max_slew -violators

# Remember each instance's place, orientation, master and nets. Pin swaps
# and cloning rewire cells that neither move nor change master.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc cell_state {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Input ports that meet logic directly
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_nets [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts "eco: buffer on input [$bterm getName] ([llength $loads] loads)"
  set suffix [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list $x $y] -buffer_name eco_port_buffer_$suffix -net_name eco_port_net_$suffix
}

# Clock slew at the typical corner, where sign-off allows 60 ps on the clock
# pins of flops and latches. A session of its own loads that corner alone
# and lists the pins over 55 ps. Each group of such pins on one net within
# 15 um of its first pin gets a BUFx4 at its centre, so that the long wire
# ends at one buffer input and the flops see a short one. In the placed
# database of this RTL the worst were free-running and clk_fab registers
# far from their leaf buffers (up to 128 ps, estimated from placement).
set slew_list $::env(REPORTS_DIR)/eco_clock_slew.txt
set ::env(FCA_CLOCK_SLEW_TARGET) 55
set ::env(FCA_CLOCK_SLEW_OUT) $slew_list
file delete $slew_list
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::eco_dir/eco_clock_slew.tcl \
  >@ stdout 2>@ stderr
set slew_file [open $slew_list]
set slew_lines [split [string trim [read $slew_file]] "\n"]
close $slew_file
set slew_pins [dict create]
foreach line $slew_lines {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "eco.tcl: unparsed line in $slew_list: $line"
  }
  lassign $line pin_name slew net_name
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  dict lappend slew_pins $net_name [list $pin_name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set slew_buffers 0
dict for {net_name entries} $slew_pins {
  while {[llength $entries]} {
    lassign [lindex $entries 0] seed_name seed_x seed_y
    set group {}
    set rest {}
    foreach entry $entries {
      lassign $entry pin_name x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 15.0} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach entry $group {
      lassign $entry pin_name x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [get_pins $pin_name]
    }
    incr slew_buffers
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    puts [format "eco: clock slew buffer %d on %s for %d pins at (%.1f, %.1f)" $slew_buffers $net_name \
      [llength $group] $x $y]
    insert_buffer -net [get_nets $net_name] -load_pins $load_pins -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list $x $y] -buffer_name eco_slew_buffer_$slew_buffers -net_name eco_slew_net_$slew_buffers
  }
}
puts "eco: [llength $slew_lines] clock pins over 55 ps at the typical corner, $slew_buffers clock slew buffers"

# Registers on port paths must lie within 5% of the period (50 ps at 1 GHz)
# of their clock's mean arrival at every corner. At the slow corner, give
# each one that is more than 40 ps early a clock buffer of its own, which
# delays it by 15 to 25 ps, and move each one that is more than 40 ps late
# up its tree by one buffer. The scan inputs count in shift mode only, where
# the window is 500 ps, and the resets have no port budget. With scan_en free
# here, the set is wider than sign-off's, which holds it at 0 in func mode.
set function_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && ![string match rst_* $name] && [lsearch -exact $clock_nets $name] < 0} {
    lappend function_inputs $port
  }
}
set port_registers [concat \
  [get_fanout -from $function_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
set port_clock_pins [dict create]
foreach register $port_registers {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $pin]} {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
puts "eco: [dict size $port_clock_pins] port registers"
set skew_buffers 0
set ::eco_left_nets {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} {
    continue
  }
  set mean [dict get $means slow]
  set period [expr {[sta::time_ui_sta [get_property $clock period]]}]
  dict for {pin corners} $pins {
    set pin_name [get_full_name $pin]
    if {![dict exists $port_clock_pins $pin_name] || ![dict exists $corners slow]} {
      continue
    }
    set offset [expr {[dict get $corners slow] - $mean}]
    if {abs($offset) < 0.04 * $period} {
      continue
    }
    puts [format "eco: port register %s at %+.1f ps from the mean of %s" $pin_name [expr {$offset * 1e12}] $name]
    set clock_pin [get_pins $pin_name]
    if {$offset < 0} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
      lassign [$inst getLocation] x y
      incr skew_buffers
      insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_skew_buffer_$skew_buffers -net_name eco_skew_net_$skew_buffers
      continue
    }
    # A late register moves up one level of its tree, onto the input net of
    # the buffer that drives it, when that net's arrival at the buffer lies
    # no further than 3% of the period before the mean
    set term [sta::sta_to_db_pin $clock_pin]
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      puts "eco: port register $pin_name is late and has no buffer above it to move past"
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$driver getName]/A"] vertices] 0] rise]
    if {![dict exists $times $name slow]} {
      puts "eco: port register $pin_name is late and the buffer above it is untimed"
      continue
    }
    set upper [dict get $times $name slow]
    if {$upper < $mean - 0.03 * $period} {
      puts [format "eco: port register %s stays: the net above its buffer arrives %.1f ps before the mean" \
        $pin_name [expr {($mean - $upper) * 1e12}]]
      continue
    }
    incr skew_buffers
    # the net that it leaves is routed again too, or its old wire would
    # still reach the pin
    lappend ::eco_left_nets [[$term getNet] getName]
    $term disconnect
    $term connect [$input getNet]
    puts [format "eco: port register %s moved onto %s, %.1f ps from the mean" $pin_name [[$input getNet] getName] \
      [expr {($upper - $mean) * 1e12}]]
  }
}

# A clock slew buffer whose every register moved up past it drives nothing
# and goes: in a trial on run full-signoff's database, two such buffers
# stopped the router with DRT-0222 (an output pin without a guide)
foreach inst [$block getInsts] {
  if {![string match eco_slew_buffer_* [$inst getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out ne "NULL" && [llength [$out getITerms]] > 1} {
    continue
  }
  puts "eco: [$inst getName] drives nothing after the skew step and is removed"
  set in [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  if {$in ne "NULL"} {
    lappend ::eco_left_nets [$in getName]
  }
}

# Slew and capacitance, then setup and hold
repair_design -slew_margin 0 -cap_margin 0 -verbose
report_check_types -max_slew -violators
# Setup is repaired to 40 ps above zero. A net that repair edits loses its
# extracted parasitics and is timed from its global route, and global routes
# read the 100 worst endpoints of run clock-budget up to 39.8 ps better than
# extraction. With 10 ps, the first ECO of run eco-reroute took the tag write
# row from -17.8 to +21.1 ps by one pin swap on those figures.
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
# Setup repair clones and resizes gates without holding their loads' slew:
# in run full-signoff an OR3 that it cloned drove 29 pins at 333 ps of slew
# at the slow corner, over the limit of 320. Electrical repair runs again.
repair_design -slew_margin 0 -cap_margin 0 -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) \
  -max_buffer_percent $::env(FCA_HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose

# The changed cells: new, moved, flipped, resized or rewired. No net has a
# wire any more (see the global routing above), so the list is for the log
# and the trial below; the routing session routes every signal net.
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach name $::eco_left_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
puts "eco: [llength $changed] changed cells on [dict size $touched] nets"

# A trial of the edits alone (FCA_ECO_EDITS_ONLY=1) stops here, after
# listing any changed net that has a driver and no load, which the router
# refuses (DRT-0222)
if {[info exists ::env(FCA_ECO_EDITS_ONLY)] && $::env(FCA_ECO_EDITS_ONLY)} {
  set dangling 0
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "eco: changed net $name has [llength [$net getITerms]] pins"
      incr dangling
    }
  }
  puts "eco: edits only, $dangling changed nets without a load"
  exit 0
}

# Every net is routed globally once more on the final placement, and the
# routes are saved as the guides that the routing session (eco_route.tcl)
# routes from. No net has a wire, so global_route routes them all (27 s on
# run eco-reroute's database). An incremental global route opened before the
# last detailed_placement and closed here left 10 nets with a pin outside
# their guides in this stage's first run at commit e2500a0, and a full route
# in its place left the same 10 at commit 59fd40d: each had a pin of a cell
# that repair had resized or cloned, about 0.1 um inside the next gcell from
# its guides. The global router places a pin by its access points, which
# repair does not renew, so pin access runs again first, as in the flow's
# global routing stage (about 4.5 minutes on 8 threads).
pin_access
global_route -congestion_iterations 30
set stale [eco_guides::stale $block]
if {[llength $stale]} {
  eco_guides::describe $stale
  error "eco.tcl: [llength $stale] nets have a pin outside their guides, first [[lindex $stale 0 0] getName]"
}
write_db $::env(FCA_ECO_EDITS)
write_sdc -no_timestamp [file rootname $::env(FCA_ECO_OUTPUT)].sdc
