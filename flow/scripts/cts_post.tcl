# After the clock tree: subtrees padded to a common latency, macros onto the
# register tree, then timing repair against the measured tree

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

# Each subtree of one gate's registers is padded to its clock's latest
# mean (cts_balance.tcl), in place of the tree builder's own padding
# Long clock wires get their buffers before the padding measures the tree
repair_clock_nets
source [file join [file dirname [info script]] cts_balance.tcl]
fca_balance_tree
estimate_parasitics -placement
set means [fca_branch_means]

# Clock nets below a net, through the tree builder's buffers and inverters
# only, so that no other clock gate's output is taken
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
      # not through a pad of cts_balance.tcl, too weak to drive a macro's
      # clock wire (a BUFx2 pad so chosen clocked an SRAM 270 ps late in a
      # trial), nor through another macro's own clock buffer
      if {[string match fca_* [[$term getInst] getName]]} {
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

# Each SRAM is clocked from the nearest leaf-level net of its own root
# gate's tree (a net of the tree builder's that drives gates, registers or
# pads), through a BUFx8 beside that net's driver, so that the wire to the
# macro loads the tree with one buffer input only. Its pin is then padded
# with BUFx4 buffers up to FCA_SRAM_CLOCK_LEAD ps ahead of its branch's mean.
# The SRAMs need 50 ps of hold on every input, and a clock that came over
# 40 to 156 um of wire at the branch mean once left their write data 99 ps
# short at the fast corner; an earlier SRAM clock costs the write paths,
# which start at a register next to the macro: SRAM clocks 35 to 120 ps
# ahead of the mean left those paths 67 ps short after repair (run
# layer-adjust). Choosing among nets of every level by their arrival, as
# before the padding, hung two macros on the first level below a root gate
# in a trial, and that wire's load moved the whole branch.
set sram_lead $::env(FCA_SRAM_CLOCK_LEAD)

# Slow-corner clock arrival in ps at a macro's clock pin, "" if untimed
proc fca_pin_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/clk"] vertices] 0] rise]
  if {![dict exists $times clk_sys slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times clk_sys slow]]
}

# A net drives the leaf level when none of its loads is a tree builder's
# buffer. Counting any pad as a leaf took the first level below a root gate,
# which a split head's pad loads, and two macros' wires of 78 and 114 um
# there moved port 0's branch 34 ps in a trial.
proc fca_leaf_level {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match fca_* [$inst getName]] && ([string match BUF* $master] || [string match INV* $master])} {
      return 0
    }
  }
  return 1
}

set sram_index 0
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
  set best ""
  foreach net [fca_tree_nets $root] {
    if {![fca_leaf_level $net]} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      lassign [$term getAvgXY] ok x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "cts_post.tcl: no leaf-level net below $net_name for $name"
  }
  lassign $best net distance x y
  incr sram_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] fca_sram_clock_$sram_index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set wire [odb::dbNet_create $block fca_sram_clock_net_$sram_index]
  $wire setSigType CLOCK
  [$buffer findITerm Y] connect $wire
  $pin connect $wire
  puts [format "cts_post: %s clk from %s, %.1f um away, target %.1f ps" $name [$net getName] $distance $target($name)]
}

# Long wires to the SRAM clock pins get buffers, before the padding below
# measures them: done after it, this moved five SRAM clocks by 30 to 45 ps
# in a trial
estimate_parasitics -placement
repair_clock_nets

# What the chosen net leaves short of the target is padded at the pin with
# BUFx4 buffers, since a delay cell is too weak for the macro's clock pin.
# Each round takes each pin's delay per buffer from its own last round, held
# between 15 and 40 ps (first guess 25 ps), and only the first round rounds
# down.
set sram_buffer BUFx4_ASAP7_75t_L
foreach entry $::fca_macro_clocks {
  set sram_step([lindex $entry 0]) 25.0
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set padded 0
  foreach entry $::fca_macro_clocks {
    set name [lindex $entry 0]
    set measured [fca_pin_arrival $name]
    if {$measured eq ""} {
      error "cts_post.tcl: clock pin of $name is untimed after its connection"
    }
    if {[info exists sram_last($name)] && $sram_added($name) > 0} {
      set sram_step($name) [expr {min(40.0, max(15.0, ($measured - $sram_last($name)) / $sram_added($name)))}]
    }
    set short [expr {$target($name) - $measured}]
    set count [expr {$round == 1 ? int(floor($short / $sram_step($name))) : int(round($short / $sram_step($name)))}]
    set count [expr {max(0, $count)}]
    set sram_last($name) $measured
    set sram_added($name) $count
    if {$count} {
      fca_pad [[$block findInst $name] findITerm clk] [lrepeat $count $sram_buffer]
      incr padded $count
    }
    puts [format "cts_post: pad round %d %s clk %.1f ps, target %.1f ps, %.1f ps a buffer, %d buffers" $round $name \
      $measured $target($name) $sram_step($name) $count]
  }
  if {!$padded} {
    break
  }
}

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
