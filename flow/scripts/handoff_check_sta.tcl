# Readback of the hand-off netlist with its SPEF and SDC at one corner, in OpenSTA
foreach library [split [string trim $::env(FCA_CHECK_LIBERTY)]] {
  read_liberty $library
}
read_verilog $::env(FCA_CHECK_NETLIST)
link_design sabie_fca
read_spef $::env(FCA_CHECK_SPEF)
set corner $::env(FCA_CHECK_CORNER)
set out [open $::env(FCA_CHECK_OUT) w]

# Worst setup and hold of the mode's constraints
if {$::env(FCA_CHECK_TASK) eq "timing"} {
  set mode $::env(FCA_CHECK_MODE)
  read_sdc $::env(FCA_CHECK_SDC)
  report_checks -path_delay max -group_path_count 3
  report_checks -path_delay min -group_path_count 3
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  puts $out [format "WORST %s %s setup %.2f hold %.2f setup_tns %.2f hold_tns %.2f" \
    $corner $mode $setup $hold $setup_tns $hold_tns]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]

  # A driver without parasitics counts only when its net has a load. Unused
  # input ports and unused macro outputs have no wire in the extraction.
  set section ""
  set counts [dict create unannotated 0 loaded 0 partial 0]
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      dict set expected $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict incr counts $section
      if {$section eq "partial"} {
        continue
      }
      if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets $name]
      } else {
        error "handoff_check_sta.tcl: no driver $name"
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        dict incr counts loaded
      }
    } elseif {[string trim $line] ne ""} {
      error "handoff_check_sta.tcl: unread annotation line: $line"
    }
  }
  if {![info exists expected] || [dict get $expected unannotated] != [dict get $counts unannotated]
      || [dict get $expected partial] != [dict get $counts partial]} {
    error "handoff_check_sta.tcl: annotation report does not add up: $annotation"
  }
  set unannotated [dict get $counts unannotated]
  set loaded [dict get $counts loaded]
  set partial [dict get $counts partial]
  puts $out "ANNOTATION $corner $mode unannotated $unannotated loaded $loaded partial $partial"
  close $out
  exit
}

# Named ports, timed as write_timing_model times them: the SDC's clocks,
# case analysis and exceptions, no driving cell, derate or clock uncertainty,
# a port delay of zero on each port and the SDC's own load on outputs, which
# handoff_check.py passes with the ports. Uncertainty is left out so that a
# value below is the period less the slack.
set skipped {set_input_delay set_output_delay set_driving_cell set_timing_derate set_clock_uncertainty set_load}
set kept {current_design create_clock set_propagated_clock set_case_analysis set_false_path set_max_delay
  set_max_transition set_multicycle_path}
set sdc [open $::env(FCA_CHECK_SDC)]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
foreach line [split $text "\n"] {
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command eq "" || [string match "#*" $command] || $command in $skipped} {
    continue
  }
  if {$command ni $kept} {
    error "handoff_check_sta.tcl: unexpected command $command in $::env(FCA_CHECK_SDC)"
  }
  eval $line
}

foreach {clock port direction load} $::env(FCA_CHECK_PORTS) {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set_load -pin_load $load [get_ports $port]
  }
}

# Figures of the named ports as the model holds them
foreach {clock port direction load} $::env(FCA_CHECK_PORTS) {
  set period [get_property [get_clocks $clock] period]
  foreach delay {max min} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] -path_delay $delay]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set end endpoint
      } else {
        set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
        set kind [expr {$delay eq "max" ? "clock_to_output" : "clock_to_output_min"}]
        set end startpoint
      }
      if {![llength $paths]} {
        puts $out "PROBE $corner $port $kind $edge none"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set value [expr {$delay eq "max" ? $period - $slack : ($direction eq "input" ? -$slack : $slack)}]
      puts $out [format "PROBE %s %s %s %s %.3f %s" $corner $port $kind $edge $value \
        [get_full_name [get_property $path $end]]]
    }
  }
}
close $out
