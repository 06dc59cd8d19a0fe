# Timing ECO on the routed swfence database (FCA_ECO_INPUT): the launching
# flop of a path under the hold floor takes its slower twin, then cells on the
# worst setup paths take their SLVT twin, one at a time (data-path cells
# first, then the path's launching and capturing scan flops), until the worst setup
# slack reaches FCA_VT_SETUP_TARGET (ps). A twin has the same footprint and
# pins as the cell (only the threshold-voltage layers differ in the kit's
# LEF), so no cell moves and no wire changes. A swap stays only if it gains
# slack on its path, leaves the worst hold slack at every loaded corner at
# FCA_VT_HOLD_FLOOR (ps) or more, and leaves at least FCA_VT_HOLD_GUARD (ps)
# of hold on the cell's own pins, a margin for the corner that is not loaded. The listing of swaps goes
# to FCA_VT_LISTING; the stage fails if the target is not reached. Last, the
# driver of a net with a pin over FCA_VT_SLEW_LIMIT takes its SLVT twin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FCA_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FCA_SDC_FILE)
set_propagated_clock [all_clocks]

# The routed wires' extraction (FCA_VT_SPEF), made by eco_extract.tcl in a
# session of its own, since a database written after extract_parasitics
# loses wire shapes in its GDS
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FCA_VT_SPEF)
}

proc setup_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_worst {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
# Worst setup path to one endpoint pin, or the worst of all with no pin
proc worst_path {{endpoint ""}} {
  if {$endpoint eq ""} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $endpoint]
  }
  if {[llength $ends] == 0} {
    error "eco_swfence_vt.tcl: no setup path found [expr {$endpoint eq "" ? "" : "to [get_full_name $endpoint]"}]"
  }
  return [lindex $ends 0]
}
proc end_slack {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}
# Smallest hold slack on a cell's pins (ps), over the loaded corners
proc cell_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# A cell of the data path that has an SLVT twin: combinational, not in a
# clock network, LVT or RVT today
proc twin_of {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|SDFH|DFFH|TIE|HB)} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [list $twin $vt]
}

# A scan flop that launches or captures the path: its SLVT twin has the same
# pins, and its clock pin stays on its clock net
proc register_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx[1-4])_ASAP7_75t_(L|R)$} $master -> base vt]} {
    return ""
  }
  return [list ${base}_ASAP7_75t_SL $vt]
}

set block [ord::get_db_block]
set target $::env(FCA_VT_SETUP_TARGET)
set floor $::env(FCA_VT_HOLD_FLOOR)
set guard $::env(FCA_VT_HOLD_GUARD)
set start_setup [setup_worst]
set start_hold [hold_worst]
puts [format "eco_swfence_vt: start, setup %.2f ps, hold %.2f ps, target setup %.2f ps, hold floor %.2f ps" \
  $start_setup $start_hold $target $floor]

set listing [open $::env(FCA_VT_LISTING) w]
puts $listing "# eco_swfence_vt.tcl: threshold-voltage swaps on the routed swfence database, in order"
puts $listing "# cell\told master\tnew master\tendpoint (for slew: the worst pin)\tpath slack before (ps) (for slew: the pin's slew)\tafter (ps)\tworst hold after (ps)"

# Hold under the floor: the path's launching flop takes its slower twin
# (SLVT to LVT, LVT to RVT), which keeps its footprint and pins, as long as
# setup on its own pins stays at the target
proc slower_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFHx[1-4]|DFFHQNx[1-3])_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return ""
  }
  return ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]
}
proc cell_setup {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set hold_swaps 0
while {[hold_worst] < $floor} {
  set path_end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set slack [end_slack $path_end]
  set endpoint [$path_end pin]
  set endpoint_name [get_full_name $endpoint]
  set launch ""
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [is_register $inst]} {
      set launch $cell
      break
    }
  }
  if {$launch eq "" || [slower_twin $inst] eq "" || $hold_swaps >= 20} {
    error [format "eco_swfence_vt.tcl: hold %.2f ps to %s, and no launching flop can take a slower twin" \
      $slack $endpoint_name]
  }
  set old [[$inst getMaster] getName]
  set twin [slower_twin $inst]
  replace_cell $launch [lindex [get_lib_cells */$twin] 0]
  set after [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]]
  set own_setup [cell_setup $launch]
  if {$after <= $slack || $own_setup < $target} {
    error [format "eco_swfence_vt.tcl: %s as %s takes hold to %s from %.2f to %.2f ps, setup on its pins %.2f ps" \
      [$inst getName] $twin $endpoint_name $slack $after $own_setup]
  }
  incr hold_swaps
  puts $listing [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" [$inst getName] $old $twin $endpoint_name $slack $after \
    [hold_worst]]
  puts [format "eco_swfence_vt: %s %s to %s for hold, path to %s %.2f to %.2f ps, setup on its pins %.2f ps" \
    [$inst getName] $old $twin $endpoint_name $slack $after $own_setup]
}
# A refusal holds for one endpoint: the same cell may gain on another path
set refused [dict create]
set ::min_gain 0.2
set swaps 0
set max_swaps $::env(FCA_VT_MAX_SWAPS)
while {1} {
  set path_end [worst_path]
  set slack [end_slack $path_end]
  if {$slack >= $target} {
    break
  }
  if {$swaps >= $max_swaps} {
    break
  }
  set endpoint [$path_end pin]
  set endpoint_name [get_full_name $endpoint]
  # The path's cells, in order, that may take a twin: RVT ones first, since
  # they gain the most
  # The path's pins run from the endpoint back to the clock source: the data
  # path's cells lie between the endpoint and the launching register. The
  # launching and capturing registers come after every data-path cell.
  set candidates {}
  set registers {}
  set seen [dict create]
  set pins [[$path_end path] pins]
  # STA's names escape brackets, so cells are matched to the database by
  # object, not by name
  set end_cell [get_cells -quiet -of_objects [lindex $pins 0]]
  set end_inst [expr {$end_cell eq "" ? "NULL" : [sta::sta_to_db_inst $end_cell]}]
  foreach pin [lrange $pins 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    set inst_name [expr {$inst eq "NULL" ? "" : [$inst getName]}]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      break
    }
    if {[is_register $inst]} {
      set twin [register_twin $inst]
      if {$twin ne "" && ![dict exists $refused $inst_name,$endpoint_name]} {
        lappend registers [list $cell $inst_name {*}$twin]
      }
      break
    }
    if {[dict exists $seen $inst_name] || [dict exists $refused $inst_name,$endpoint_name]} {
      continue
    }
    dict set seen $inst_name 1
    set twin [twin_of $inst]
    if {$twin ne ""} {
      lappend candidates [list $cell $inst_name {*}$twin]
    }
  }
  if {$end_inst ne "NULL" && [register_twin $end_inst] ne "" && ![dict exists $refused [$end_inst getName],$endpoint_name]} {
    lappend registers [list $end_cell [$end_inst getName] {*}[register_twin $end_inst]]
  }
  set candidates [concat [lsearch -all -inline -index 3 $candidates R] [lsearch -all -inline -index 3 $candidates L] \
    $registers]
  set accepted 0
  foreach candidate $candidates {
    lassign $candidate cell inst_name twin vt
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    set after [end_slack [worst_path $endpoint]]
    set hold [hold_worst]
    set own_hold [cell_hold $cell]
    if {$after > $slack + $::min_gain && $hold >= $floor && $own_hold >= $guard} {
      incr swaps
      puts $listing [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $inst_name $old $twin $endpoint_name $slack $after $hold]
      puts [format "eco_swfence_vt: %s %s to %s, path to %s %.2f to %.2f ps, hold %.2f ps" \
        $inst_name $old $twin $endpoint_name $slack $after $hold]
      set accepted 1
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    dict set refused $inst_name,$endpoint_name 1
    puts [format "eco_swfence_vt: %s stays %s for %s: path %.2f to %.2f ps, hold %.2f ps, own hold %.2f ps" \
      $inst_name $old $endpoint_name $slack $after $hold $own_hold]
  }
  if {!$accepted} {
    puts [format "eco_swfence_vt: no swap gains on the path to %s (%.2f ps)" $endpoint_name $slack]
    break
  }
}
# Slew: the driver of a net with a pin over FCA_VT_SLEW_LIMIT (ps) at a
# loaded corner takes its SLVT twin, under the same hold floor and guard. The
# pins come from report_check_types, whose count must equal the count of
# pins over the SDC's limit; the stage fails if a pin stays over the bar.
proc slew_over {limit} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin bar slew slack]} {
      incr count
      if {$slew > $limit} {
        lappend pins [list $pin $slew]
      }
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco_swfence_vt.tcl: unparsed slew line: $line"
    }
  }
  set expected [sta::max_slew_violation_count]
  if {$count != $expected} {
    error "eco_swfence_vt.tcl: $count slew violators read, $expected counted"
  }
  return $pins
}
set slew_limit $::env(FCA_VT_SLEW_LIMIT)
set slew_done [dict create]
foreach entry [slew_over $slew_limit] {
  lassign $entry pin_name slew
  regsub -all {([][])} $pin_name {\\\1} db_name
  set iterm [$block findITerm $db_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_swfence_vt.tcl: no net found for slew pin $pin_name"
  }
  set driver ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [dict exists $slew_done [$driver getName]]} {
    continue
  }
  dict set slew_done [$driver getName] 1
  set twin [twin_of $driver]
  if {$twin eq ""} {
    puts [format "eco_swfence_vt: %s (%.2f ps) has a driver %s with no SLVT twin" $pin_name $slew [$driver getName]]
    continue
  }
  set cell [get_cells -quiet [$driver getName]]
  if {$cell eq ""} {
    error "eco_swfence_vt.tcl: no timing cell for [$driver getName]"
  }
  set old [[$driver getMaster] getName]
  replace_cell $cell [lindex [get_lib_cells */[lindex $twin 0]] 0]
  set hold [hold_worst]
  set own_hold [cell_hold $cell]
  if {$hold >= $floor && $own_hold >= $guard} {
    incr swaps
    puts $listing [format "%s\t%s\t%s\t%s\t%.2f\t\t%.2f" [$driver getName] $old [lindex $twin 0] $pin_name $slew $hold]
    puts [format "eco_swfence_vt: %s %s to %s for slew, %s at %.2f ps, hold %.2f ps" \
      [$driver getName] $old [lindex $twin 0] $pin_name $slew $hold]
  } else {
    replace_cell $cell [lindex [get_lib_cells */$old] 0]
    puts [format "eco_swfence_vt: %s stays %s for slew: hold %.2f ps, own hold %.2f ps" [$driver getName] $old \
      $hold $own_hold]
  }
}
set slew_left [slew_over $slew_limit]
foreach entry $slew_left {
  puts [format "eco_swfence_vt: %s slew %.2f ps over %.2f ps" {*}$entry $slew_limit]
}
close $listing

set end_setup [setup_worst]
set end_hold [hold_worst]
puts [format "eco_swfence_vt: %d cells swapped, setup %.2f ps, hold %.2f ps" $swaps $end_setup $end_hold]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[llength $slew_left] > 0} {
  error "eco_swfence_vt.tcl: [llength $slew_left] pins over the slew bar of $slew_limit ps"
}
if {$end_setup < $target || $end_hold < $floor} {
  error [format "eco_swfence_vt.tcl: setup %.2f ps or hold %.2f ps misses its bar after %d swaps" $end_setup $end_hold $swaps]
}
write_db $::env(FCA_ECO_OUTPUT)
