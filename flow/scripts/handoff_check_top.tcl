# Readback of the abstract LEF and the Liberty models in a top with two blocks
read_lef $::env(FCA_CHECK_TECH_LEF)
read_lef $::env(FCA_CHECK_LEF)
set corners {}
foreach {corner model} $::env(FCA_CHECK_MODELS) {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner model} $::env(FCA_CHECK_MODELS) {
  read_liberty -corner $corner $model
}
read_verilog $::env(FCA_CHECK_TOP)
link_design handoff_top
set out [open $::env(FCA_CHECK_OUT) w]

# Pins and obstructions of the abstract as the top sees them
set master [[ord::get_db] findMaster sabie_fca]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts $out [format "MASTER %s %s %.3f %.3f" [$master getName] [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
foreach mterm [$master getMTerms] {
  set layers {}
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        lappend sides west
      } elseif {[$box xMax] == $width} {
        lappend sides east
      } elseif {[$box yMin] == 0} {
        lappend sides south
      } elseif {[$box yMax] == $height} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  puts $out [format "PIN %s %s %s %s %s %d" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
    [join [lsort -unique $layers] ,] [join [lsort -unique $sides] ,] [llength $layers]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out [format "PAD %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
foreach box [$master getObstructions] {
  puts $out [format "OBS %s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Pins of a linked instance as its Liberty cell gives them
foreach pin [get_pins u_west/*] {
  puts $out "LIBPIN [get_full_name $pin] [get_property $pin direction]"
}

# The SDC's clocks on the top's clock ports. They are propagated: with ideal
# clocks the top takes each block's clock tree latency, from its
# clock_tree_path arcs, off its clock-to-output and setup arcs.
set sdc [open $::env(FCA_CHECK_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]

# Paths from one block to the other, through a clock-to-output arc of the
# west block and a setup arc of the east block
foreach pin $::env(FCA_CHECK_LINKS) {
  foreach corner $corners {
    set paths [find_timing_paths -through [get_pins u_east/$pin] -path_delay max -scenes $corner]
    if {![llength $paths]} {
      puts $out "CHAIN $corner $pin none"
      continue
    }
    set path [lindex $paths 0]
    puts $out [format "CHAIN %s %s %s %s %.3f" $corner $pin [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    report_checks -through [get_pins u_east/$pin] -path_delay max -scenes $corner
  }
}

# Named ports of the west block, as in the netlist's readback
foreach {clock port direction load} $::env(FCA_CHECK_PORTS) {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports west_$port]
  } else {
    set_output_delay 0 -clock $clock [get_ports west_$port]
    set_load -pin_load $load [get_ports west_$port]
  }
}
foreach {clock port direction load} $::env(FCA_CHECK_PORTS) {
  set period [get_property [get_clocks $clock] period]
  foreach corner $corners {
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {$direction eq "input"} {
          set paths [find_timing_paths -${edge}_from [get_ports west_$port] -rise_to [get_clocks $clock] \
            -path_delay $delay -scenes $corner]
          set kind [expr {$delay eq "max" ? "setup" : "hold"}]
          set end endpoint
        } else {
          set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports west_$port] \
            -path_delay $delay -scenes $corner]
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
}
close $out
