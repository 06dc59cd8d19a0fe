# After the clock tree: branches aligned, macros onto the register tree, then
# timing repair against the measured tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The root clock gate above a register's clock pin, or "free"
proc fca_root_gate {pin} {
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]] && [string match *u_clock_gate.u_icg [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return free
    }
    set net [$input getNet]
  }
  return free
}

# Mean slow-corner clk_sys arrival in ps of each branch's registers
proc fca_branch_means {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_sys]
  set sums [dict create]
  dict for {pin corners} $latencies {
    set branch [fca_root_gate $pin]
    dict lappend sums $branch [sta::time_sta_ui [dict get $corners slow]]
  }
  set means [dict create]
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "cts_post: %-28s %6d registers, mean clock arrival %.1f ps" $branch [llength $values] \
      [dict get $means $branch]]
  }
  return $means
}

# The tree builder balances each root gate's branch well within itself but
# coarsely against the free-running clock. An early branch gets a chain of
# buffers behind its gate, about 21 ps each at the slow corner.
set means [fca_branch_means]
set buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
dict for {branch mean} $means {
  if {$branch eq "free"} {
    continue
  }
  set count [expr {int(round(([dict get $means free] - $mean) / 21.0))}]
  if {$count < 1} {
    continue
  }
  set gate [$block findInst $branch]
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -net [sta::find_net [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "${branch}_align_$index"
  }
  puts "cts_post: $count buffers behind $branch"
}
estimate_parasitics -placement
set means [fca_branch_means]

# Clock nets below a net, through buffers and inverters only, so that no
# other clock gate's output is taken
proc fca_tree_nets {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[$term getInst] getMaster]
      if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
        continue
      }
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
        }
      }
    }
  }
  return $found
}

# Clock arrival in ps at a driver pin, at the slow corner
proc fca_arrival {term} {
  set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_sys slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_sys slow]]
}

# Each SRAM goes on a net of its own root gate's tree within
# FCA_SRAM_CLOCK_REACH um of its clock pin, the one whose arrival at the pin
# comes nearest FCA_SRAM_CLOCK_LEAD ps ahead of its branch's mean. The SRAMs
# need 50 ps of hold on every input, and in the first pass a clock that came
# over 40 to 156 um of wire at the branch mean left their write data 99 ps
# short at the fast corner. An earlier SRAM clock costs the write paths, which
# start at a register next to the macro, and gives the read paths the same
# time: SRAM clocks 35 to 120 ps ahead of the mean left those write paths
# 67 ps short after repair (run layer-adjust).
#
# The first choice takes FCA_SRAM_CLOCK_WIRE ps per um from the driver to the
# pin. A wire model alone missed by 40 to 90 ps in both directions (runs
# hold-repair and layer-adjust), so each choice is then measured on placement
# parasitics, the macro's own delay per um is taken from the measurement,
# and the choice is made again, for FCA_SRAM_CLOCK_ROUNDS rounds or until no
# macro moves.
set sram_lead $::env(FCA_SRAM_CLOCK_LEAD)
set sram_reach $::env(FCA_SRAM_CLOCK_REACH)
set sram_wire $::env(FCA_SRAM_CLOCK_WIRE)
set sram_rounds $::env(FCA_SRAM_CLOCK_ROUNDS)

# Slow-corner clock arrival in ps at a macro's clock pin, "" if untimed
proc fca_pin_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/clk"] vertices] 0] rise]
  if {![dict exists $times clk_sys slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_sys slow]]
}

# The candidate within reach whose arrival plus wire * distance comes nearest
# the target; the reach grows by half until one lies within it, as beside the
# far end of a tall macro
proc fca_sram_choice {candidates reach wire target} {
  set best ""
  while {$best eq ""} {
    foreach candidate $candidates {
      lassign $candidate net arrival distance
      if {$distance > $reach} {
        continue
      }
      set cost [expr {abs($arrival + $wire * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    set reach [expr {$reach * 1.5}]
  }
  return $best
}

foreach entry $::fca_macro_clocks {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts_post.tcl: clock net $net_name of $name is gone"
  }
  set gate "[lindex [split $name .] 0].u_clock_gate.u_icg"
  if {![dict exists $means $gate]} {
    error "cts_post.tcl: no registers measured behind $gate, the root gate of $name"
  }
  set target($name) [expr {[dict get $means $gate] - $sram_lead}]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set candidates {}
  foreach net [fca_tree_nets $root] {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set arrival [fca_arrival $term]
      if {$arrival eq ""} {
        continue
      }
      lassign [$term getAvgXY] ok x y
      lappend candidates [list $net $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
    }
  }
  if {![llength $candidates]} {
    error "cts_post.tcl: no timed net below $net_name for $name"
  }
  set sram_candidates($name) $candidates
  set sram_wire_of($name) $sram_wire
  set chosen($name) [fca_sram_choice $candidates $sram_reach $sram_wire $target($name)]
  $pin connect [lindex $chosen($name) 0]
}

for {set round 1} {$round <= $sram_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  foreach entry $::fca_macro_clocks {
    set name [lindex $entry 0]
    lassign $chosen($name) net arrival distance
    set measured [fca_pin_arrival $name]
    if {$measured eq ""} {
      error "cts_post.tcl: clock pin of $name is untimed after its connection"
    }
    puts [format "cts_post: round %d %s clk on %s, %.1f ps at the driver, %.1f um, %.1f ps at the pin, target %.1f ps" \
      $round $name [$net getName] $arrival $distance $measured $target($name)]
    if {$distance > 1.0} {
      set sram_wire_of($name) [expr {max(0.0, ($measured - $arrival) / $distance)}]
    }
    set next [fca_sram_choice $sram_candidates($name) $sram_reach $sram_wire_of($name) $target($name)]
    if {[lindex $next 0] ne $net} {
      set pin [[$block findInst $name] findITerm clk]
      $pin disconnect
      $pin connect [lindex $next 0]
      set chosen($name) $next
      incr moved
    }
  }
  puts "cts_post: round $round moved $moved SRAM clock pins"
  if {!$moved} {
    break
  }
}

# Long wires to the SRAM clock pins get buffers
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::fca_macro_clocks {
  set name [lindex $entry 0]
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/clk"] vertices] 0] rise]
  foreach corner {slow fast} {
    if {[dict exists $times clk_sys $corner]} {
      set value($corner) [format %.1f [sta::time_sta_ui [dict get $times clk_sys $corner]]]
    } else {
      set value($corner) untimed
    }
  }
  puts "cts_post: $name clock pin arrival $value(slow) ps slow, $value(fast) ps fast"
}

# Port budgets are measured from the finished tree, so the SDC is read again
# (the flow's SDC_FILE is unset by this stage)
set ::clock_tree_built 1
source $::env(FCA_SDC_FILE)
estimate_parasitics -placement
fca_branch_means
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb

# Setup first, then hold with a bound on the buffers it may add
# (FCA_HOLD_BUFFER_PERCENT of the instances), so that a repair that cannot
# converge stops instead of filling the core. Global routing repairs hold
# again on its own parasitics.
repair_timing_helper -setup
report_worst_slack -max
report_worst_slack -min
set before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) -setup_margin $::env(FCA_HOLD_SETUP_MARGIN) \
  -max_buffer_percent $::env(FCA_HOLD_BUFFER_PERCENT) -verbose
puts "cts_post: hold repair added [expr {[llength [get_cells *]] - $before}] cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
