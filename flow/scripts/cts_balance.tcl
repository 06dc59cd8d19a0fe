# Clock tree balance after the tree builder, sourced by cts_post.tcl
#
# The tree builder runs with -no_insertion_delay: it builds a tree below each
# clock source and each clock gate and pads none of them. Its own padding had
# put 339 delay buffers in chains up to 23 long, and had left the launch
# register of the tag write row path 130 ps after its capture register (run
# full-signoff, slow corner, placement parasitics).
#
# Here each register's latency is measured, and each head is padded in front
# to its clock's target. A head is a maximal subtree of buffers and clock
# gates that holds only registers; a head whose registers spread more than
# FCA_PAD_SPREAD ps is split into the subtrees one level below it. Heads thus
# mostly begin at a leaf gate's clock pin, so that the gate is clocked ahead
# of its registers as before: a trial with the pads after the gates clocked
# the leaf gates some 160 ps before the registers that drive their enables,
# and the gating checks missed by up to 454 ps. The target is the latest
# mean of any head of FCA_PAD_MIN_REGISTERS or more registers. Pads are delay
# cells and buffers, chosen by their delays as measured on this layout, in
# FCA_PAD_ROUNDS rounds; the first round fills from below so that no head
# overshoots.

set ::fca_pad_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# First estimates in ps at the slow corner, replaced by measurements: the
# means over 5,230 pads on placement parasitics in a trial of this stage
set ::fca_pad_delay [dict create HB4xp67_ASAP7_75t_L 61.0 HB3xp67_ASAP7_75t_L 46.0 \
  HB2xp67_ASAP7_75t_L 35.0 BUFx2_ASAP7_75t_L 21.0]
set ::fca_pad_count 0

proc fca_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc fca_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# The database's name of a pin, brackets escaped as the timer's queries take them
proc fca_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc fca_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The subtree below a load pin: {pure registers}. A register clock pin is
# pure, and so is a cell that drives nothing (a dummy load); a repeater or a
# clock gate is pure when all below it is. A macro and any other cell are
# not. The pure loads of an impure repeater's or gate's net become heads.
proc fca_visit {iterm registers} {
  set name [fca_pin_name $iterm]
  if {[dict exists $registers $name]} {
    return [list 1 [list $name]]
  }
  set inst [$iterm getInst]
  set out [fca_output_net $inst]
  if {$out eq "NULL" || [llength [$out getITerms]] <= 1} {
    return [list 1 {}]
  }
  if {![fca_is_gate $inst] && ![fca_is_repeater $inst]} {
    return [list 0 {}]
  }
  set results {}
  set pure 1
  foreach load [$out getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set result [fca_visit $load $registers]
    lappend results $load $result
    if {![lindex $result 0]} {
      set pure 0
    }
  }
  if {$pure} {
    set regs {}
    foreach {load result} $results {
      lappend regs {*}[lindex $result 1]
    }
    return [list 1 $regs]
  }
  foreach {load result} $results {
    if {[lindex $result 0] && [llength [lindex $result 1]]} {
      lappend ::fca_heads [list $load [lindex $result 1]]
    }
  }
  return [list 0 {}]
}

# Heads below every clock source net: a list of
# {iterm {register clock pin names}}
proc fca_find_heads {registers} {
  set ::fca_heads {}
  set block [ord::get_db_block]
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [$block findNet [get_full_name $source]]
      if {$net ne "NULL"} {
        lappend roots $net
      }
    }
  }
  foreach net $roots {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set result [fca_visit $load $registers]
      if {[lindex $result 0] && [llength [lindex $result 1]]} {
        lappend ::fca_heads [list $load [lindex $result 1]]
      }
    }
  }
  return $::fca_heads
}

# Slow-corner latency in ps of each register clock pin: {name {clock ps}}
proc fca_register_latencies {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set found [fca_pin_name [sta::sta_to_db_pin $pin]] \
          [list $clock [sta::time_sta_ui [dict get $corners slow]]]
      }
    }
  }
  return $found
}

# {clock mean min max count} of a head's registers
proc fca_head_figures {regs latencies} {
  set values {}
  set clock ""
  foreach name $regs {
    if {![dict exists $latencies $name]} {
      continue
    }
    lassign [dict get $latencies $name] clock value
    lappend values $value
  }
  if {![llength $values]} {
    return {}
  }
  return [list $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# A head split while its registers spread too far: the final heads below
# it. Each head that is split is recorded in ::fca_parents, after those split
# below it, with the pin names of its final heads.
proc fca_split_head {head latencies spread} {
  lassign $head iterm regs
  set figures [fca_head_figures $regs $latencies]
  if {![llength $figures]} {
    return {}
  }
  lassign $figures clock mean low high count
  set inst [$iterm getInst]
  set name [fca_pin_name $iterm]
  if {$high - $low <= $spread || [dict exists $latencies $name]} {
    return [list $head]
  }
  set registers [dict create]
  foreach reg $regs {
    dict set registers $reg 1
  }
  set finals {}
  foreach load [[fca_output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      set sub [fca_visit $load $registers]
      if {[lindex $sub 1] ne ""} {
        lappend finals {*}[fca_split_head [list $load [lindex $sub 1]] $latencies $spread]
      }
    }
  }
  set names {}
  foreach final $finals {
    lappend names [fca_pin_name [lindex $final 0]]
  }
  lappend ::fca_parents [list $iterm $names]
  return $finals
}

proc fca_split_heads {heads latencies spread} {
  set ::fca_parents {}
  set result {}
  foreach head $heads {
    lappend result {*}[fca_split_head $head $latencies $spread]
  }
  return $result
}

# Cells for a delay of about ps, largest first; with fill, the last cell may
# pass the delay by up to half a buffer
proc fca_pad_choice {ps fill} {
  set cells {}
  set slack [expr {$fill ? [dict get $::fca_pad_delay BUFx2_ASAP7_75t_L] / 2.0 : 0.0}]
  foreach cell $::fca_pad_cells {
    set delay [dict get $::fca_pad_delay $cell]
    while {$ps + $slack >= $delay} {
      lappend cells $cell
      set ps [expr {$ps - $delay}]
    }
  }
  return $cells
}

# A chain of cells in front of a load pin, made in the database: with
# insert_buffer one a call, a first round of 2,637 pads took over five
# minutes. Each new net is a clock net, and power pins are joined later by
# the flow's global connection.
proc fca_pad {iterm cells} {
  set block [ord::get_db_block]
  # at the pin, which on a macro lies far from the instance's origin
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set net [$iterm getNet]
  $iterm disconnect
  foreach cell $cells {
    incr ::fca_pad_count
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "cts_balance.tcl: no cell $cell"
    }
    set inst [odb::dbInst_create $block $master fca_pad_$::fca_pad_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block fca_pad_net_$::fca_pad_count]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
}

# Measured delay of each pad cell type, slow corner
proc fca_measure_pads {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fca_pad_* [$inst getName]]} {
      continue
    }
    set cell [[$inst getMaster] getName]
    set times {}
    foreach port {A Y} {
      set at [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/$port"] vertices] 0] rise]
      set value ""
      dict for {clock corners} $at {
        if {[dict exists $corners slow]} {
          set value [sta::time_sta_ui [dict get $corners slow]]
        }
      }
      lappend times $value
    }
    if {[lindex $times 0] eq "" || [lindex $times 1] eq ""} {
      continue
    }
    dict lappend sums $cell [expr {[lindex $times 1] - [lindex $times 0]}]
  }
  dict for {cell values} $sums {
    dict set ::fca_pad_delay $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# Report of the heads per clock and their spread
proc fca_head_report {heads latencies label} {
  set per [dict create]
  foreach head $heads {
    set figures [fca_head_figures [lindex $head 1] $latencies]
    if {![llength $figures]} {
      continue
    }
    lassign $figures clock mean low high count
    dict lappend per $clock [list $mean $low $high $count]
  }
  dict for {clock rows} $per {
    set means {}
    set all_low ""
    set all_high ""
    set total 0
    set weighted 0.0
    foreach row $rows {
      lassign $row mean low high count
      lappend means $mean
      set all_low [expr {$all_low eq "" ? $low : min($all_low, $low)}]
      set all_high [expr {$all_high eq "" ? $high : max($all_high, $high)}]
      incr total $count
      set weighted [expr {$weighted + $mean * $count}]
    }
    puts [format "cts_balance: %s %s: %d heads, %d registers, mean %.1f ps, register latency %.1f to %.1f ps" \
      $label $clock [llength $rows] $total [expr {$weighted / $total}] $all_low $all_high]
  }
}

proc fca_balance_tree {} {
  set spread $::env(FCA_PAD_SPREAD)
  set minimum $::env(FCA_PAD_MIN_REGISTERS)
  set rounds $::env(FCA_PAD_ROUNDS)
  estimate_parasitics -placement
  set latencies [fca_register_latencies]
  set heads [fca_split_heads [fca_find_heads $latencies] $latencies $spread]
  fca_head_report $heads $latencies before
  # The targets are set once, before any pad: a later round's overshoot
  # would raise them again
  set targets [dict create]
  foreach head $heads {
    set figures [fca_head_figures [lindex $head 1] $latencies]
    lassign $figures clock mean low high count
    if {$count >= $minimum && (![dict exists $targets $clock] || $mean > [dict get $targets $clock])} {
      dict set targets $clock $mean
    }
  }
  # What each final head lacks; a split head first takes, in front of it,
  # what all its final heads lack, top down, so that a clock gate whose
  # registers spread is still clocked ahead of them
  set short [dict create]
  foreach head $heads {
    set figures [fca_head_figures [lindex $head 1] $latencies]
    lassign $figures clock mean low high count
    if {[dict exists $targets $clock]} {
      dict set short [fca_pin_name [lindex $head 0]] [expr {[dict get $targets $clock] - $mean}]
    }
  }
  set shared 0
  foreach parent [lreverse $::fca_parents] {
    lassign $parent iterm names
    set common ""
    foreach name $names {
      if {[dict exists $short $name]} {
        set value [dict get $short $name]
        set common [expr {$common eq "" ? $value : min($common, $value)}]
      }
    }
    if {$common eq ""} {
      continue
    }
    set cells [fca_pad_choice $common 0]
    if {![llength $cells]} {
      continue
    }
    fca_pad $iterm $cells
    incr shared [llength $cells]
    set delay 0.0
    foreach cell $cells {
      set delay [expr {$delay + [dict get $::fca_pad_delay $cell]}]
    }
    foreach name $names {
      if {[dict exists $short $name]} {
        dict set short $name [expr {[dict get $short $name] - $delay}]
      }
    }
  }
  puts "cts_balance: [llength $::fca_parents] split heads, $shared pad cells in front of them"
  for {set round 1} {$round <= $rounds} {incr round} {
    set added 0
    foreach head $heads {
      set figures [fca_head_figures [lindex $head 1] $latencies]
      lassign $figures clock mean low high count
      if {![dict exists $targets $clock]} {
        continue
      }
      if {$round == 1} {
        set lack [dict get $short [fca_pin_name [lindex $head 0]]]
      } else {
        set lack [expr {[dict get $targets $clock] - $mean}]
      }
      set cells [fca_pad_choice $lack [expr {$round > 1}]]
      if {[llength $cells]} {
        fca_pad [lindex $head 0] $cells
        incr added [llength $cells]
      }
    }
    dict for {clock target} $targets {
      puts [format "cts_balance: round %d target %s %.1f ps" $round $clock $target]
    }
    puts "cts_balance: round $round added $added pad cells"
    estimate_parasitics -placement
    set latencies [fca_register_latencies]
    fca_measure_pads
    dict for {cell delay} $::fca_pad_delay {
      puts [format "cts_balance: round %d %s %.1f ps" $round $cell $delay]
    }
    fca_head_report $heads $latencies "round $round"
    if {!$added} {
      break
    }
  }
}
