# Functional ECO swfence on release 1.0's final database: the patch from
# eco_patch.py, placement of its cells in free sites with every other cell
# held, repair of the touched nets alone, and their global routes as guides
# for eco_swfence_route.tcl. Every other net keeps its wire.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FCA_ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
# Release 1.0's constraints, and those of the patch's reset set pins once it is in
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# A trial on a database before extraction has no SPEF (FCA_ECO_SPEF empty)
proc read_extraction {} {
  if {$::env(FCA_ECO_SPEF) eq ""} {
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(FCA_ECO_SPEF)
  }
}
read_extraction
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release 1.0's cells and nets, fillers aside: they are placed again at the end
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# Patch
global_route -start_incremental
source $::env(FCA_ECO_PATCH)

# Added registers become scan flops, as scan_replace.tcl makes them
set db [ord::get_db]
foreach entry $::eco_new_registers {
  lassign $entry name siblings
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    error "eco_swfence.tcl: added register $name is a $master, which has no scan twin here"
  }
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

# Swapped registers take a cell without scan, so each leaves its scan chain:
# the next flop's scan input, the buffers in front of it, or the chain's
# output port take the swapped register's own scan input. An added pin on a
# reset port's net takes the port's input buffer instead. The new cell is a
# little wider, so it is placed again from its old place.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc scan_only {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
      continue
    }
    if {![is_buffer $inst] || ![scan_only [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}
proc input_buffer {net} {
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  set block [ord::get_db_block]
  set buffers {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [is_buffer [$term getInst]]} {
      lappend buffers [[$term getInst] getName]
    }
  }
  if {[llength $buffers]} {
    return [[[$block findInst [lindex [lsort $buffers] 0]] findITerm Y] getNet]
  }
  # The patch removed the port's only load, so the set pins get a buffer of
  # their own beside the pin
  set name eco_swfence_input_[$net getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  dict set ::eco_input_places $name [list $x $y 1]
  lappend ::eco_patch_nets [$net getName] [$buffered getName]
  return $buffered
}
set ::eco_input_places [dict create]
set swapped_places [dict create]
foreach entry $::eco_swapped_registers {
  lassign $entry name master pins
  set inst [$block findInst $name]
  set chain_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set moved_loads {}
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set load [$term getInst]
    if {[[$term getMTerm] getName] eq "SI" || ([is_buffer $load] && [scan_only [[$load findITerm Y] getNet]])} {
      $term disconnect
      $term connect $chain_in
      lappend moved_loads [$load getName]
    }
  }
  foreach port [$output getBTerms] {
    $port disconnect
    $port connect $chain_in
    lappend moved_loads [$port getName]
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  foreach {pin net} $pins {
    lappend connections $pin [input_buffer [$block findNet $net]]
  }
  dict set swapped_places $name [$inst getLocation]
  lappend ::eco_patch_nets [$chain_in getName] [$output getName] [[[$inst findITerm SE] getNet] getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::eco_patch_nets [$net getName]
  }
  dict unset base_cells $name
  if {![llength $moved_loads]} {
    error "eco_swfence.tcl: no scan load follows $name"
  }
  puts "eco_swfence: register $name swapped for $master, its scan loads [join $moved_loads {, }] moved to [$chain_in getName]"
}
set ::eco_patch_nets [lsort -unique $::eco_patch_nets]
source [file join [file dirname $::env(FCA_SDC_FILE)] reset_sets.sdc]

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed 0
dict for {name state} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco_swfence: [llength $new_cells] cells added, $removed removed"

# Nets that the patch left without a pin or without a load
foreach net [$block getNets] {
  if {[$net isSpecial] || ![dict exists $base_nets [$net getName]]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    puts "eco_swfence: net [$net getName] has no pin left and is removed"
    odb::dbNet_destroy $net
  }
}

# Seed places: each new cell at the mean of the cells that it connects to,
# new ones included, over a few rounds. Clock and high-fanout nets are left
# out, since they say nothing about where a gate belongs.
proc neighbours {inst} {
  set result {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 16} {
      continue
    }
    foreach other $terms {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
set core [$block getCoreArea]
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [list [expr {([$core xMin] + [$core xMax]) / 2}] \
    [expr {([$core yMin] + [$core yMax]) / 2}] 0]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] x y known
        if {!$known && $round == 0} {
          continue
        }
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] 1]
    }
  }
}
dict for {name place} $swapped_places {
  dict set places $name [concat $place 1]
}
dict for {name place} $::eco_input_places {
  dict set places $name $place
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y known
  if {!$known} {
    error "eco_swfence.tcl: [$inst getName] connects to no placed cell"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The register of a list nearest to a cell, and its distance; scan=1 takes
# scan flops only
proc nearest_register {block inst names scan} {
  lassign [$inst getLocation] x y
  set nearest ""
  set best 0
  foreach name $names {
    set other [$block findInst $name]
    if {$other eq "NULL" || ($scan && [$other findITerm SI] eq "NULL")} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  return [list $nearest $best]
}

# The clock gates between a clock net and its root, nearest first, and the
# root net's name last
proc clock_gates {net} {
  set gates {}
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [concat $gates [list [$net getName]]]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [concat $gates [list [$net getName]]]
    }
  }
}

# Registers that a register drives through logic, scan chains aside
proc capture_registers {block name} {
  set inst [$block findInst $name]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set seen [dict create]
  set registers {}
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set sink [$term getInst]
        if {[$term isOutputSignal] || [[$term getMTerm] getName] eq "SI" || [dict exists $seen [$sink getName]]} {
          continue
        }
        dict set seen [$sink getName] 1
        set master [$sink getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {[$sink findITerm CLK] ne "NULL"} {
            lappend registers $sink
          }
          continue
        }
        foreach out [$sink getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Slow-corner arrival in ps of a clock at a pin, "" if untimed
proc clock_pin_arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Clock nets by the gates above them, with the arrival at one of their clock
# pins
sta::worst_slack_cmd max
set domain_nets [dict create]
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || ![[$inst getMaster] isSequential] ||
      [dict exists $clock_nets [[$term getNet] getName]]} {
    continue
  }
  set net [$term getNet]
  dict set clock_nets [$net getName] 1
  set domain [clock_gates $net]
  set arrival [clock_pin_arrival "[$inst getName]/CLK" [lindex $domain end]]
  if {$arrival ne ""} {
    dict set domain_nets $domain [$net getName] $arrival
  }
}

# Each added clock gate takes the test enable net of the nearest gate that
# shares its clock. Its clock net is chosen for hold: the release's register
# block clocks many clk_sys registers 100 to 300 ps late, behind one or two
# gates and delay cells, and the reply FIFO's head register, on a gate at the
# nearest leaf, missed hold into them by up to 170 ps before repair. The gate
# hangs on a clock net behind the same gates as the nearest gate's, the one
# whose arrival, plus 50 ps for the gate and its buffer, comes nearest the
# latest clock of the registers that its own registers drive, so that hold
# into each of them is met by the clock and setup keeps the rest of the
# period. A gate whose registers drive none in its clock takes the nearest
# gate's clock net. Each gate drives its registers through one buffer of the
# tree's kind, placed among them.
set gate_delay 50
set gate_clocks [dict create]
foreach entry $::eco_new_gates {
  lassign $entry name siblings
  set inst [$block findInst $name]
  lassign [nearest_register $block $inst $siblings 0] nearest best
  if {$nearest eq ""} {
    error "eco_swfence.tcl: no clock gate shares the clock of $name"
  }
  set clock [[$nearest findITerm CLK] getNet]
  set domain [clock_gates $clock]
  set root [lindex $domain end]
  set target ""
  foreach register $::eco_new_registers {
    if {[lindex $register 2] ne $name} {
      continue
    }
    foreach capture [capture_registers $block [lindex $register 0]] {
      set arrival [clock_pin_arrival "[$capture getName]/CLK" $root]
      if {$arrival ne "" && ($target eq "" || $arrival > $target)} {
        set target $arrival
      }
    }
  }
  if {$target ne "" && [dict exists $domain_nets $domain]} {
    set best_gap ""
    dict for {net_name arrival} [dict get $domain_nets $domain] {
      set gap [expr {abs($arrival + $gate_delay - $target)}]
      if {$best_gap eq "" || $gap < $best_gap} {
        set clock [$block findNet $net_name]
        set best_gap $gap
      }
    }
    puts [format "eco_swfence: clock gate %s: latest capture clock %.1f ps, clock net %s at %.1f ps" $name $target \
      [$clock getName] [dict get $domain_nets $domain [$clock getName]]]
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set gated [odb::dbNet_create $block ${name}_gclk]
  $gated setSigType CLOCK
  [$inst findITerm GCLK] connect $gated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_buffer]
  set leaves [odb::dbNet_create $block ${name}_leaves]
  $leaves setSigType CLOCK
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaves
  set sum_x 0
  set sum_y 0
  set count 0
  foreach register $::eco_new_registers {
    if {[lindex $register 2] eq $name} {
      lassign [[$block findInst [lindex $register 0]] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "eco_swfence.tcl: the added clock gate $name clocks no added register"
  }
  $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set gate_clocks $name $leaves
  lappend ::eco_patch_nets [$clock getName] [$gated getName] [$leaves getName]
  puts [format "eco_swfence: clock gate %s on clock net %s, test enable of %s %.1f um away, drives %d registers\
 through %s" $name [$clock getName] [$nearest getName] [expr {double($best) / $dbu}] $count [$buffer getName]]
}

# Each added register takes the clock and scan enable nets of the nearest
# register that shares its clock in the synthesized netlist, and goes into
# that register's scan chain just ahead of it, so the chain stays in one
# clock domain and gets one flop longer. A register under an added clock
# gate takes that gate's clock instead. A register whose neighbours all move
# to another clock would be left alone on their net, so it is clocked through
# a buffer of its own placed beside it.
foreach entry $::eco_new_registers {
  lassign $entry name siblings gate clock_buffer
  set inst [$block findInst $name]
  lassign [nearest_register $block $inst $siblings 1] nearest best
  if {$nearest eq ""} {
    error "eco_swfence.tcl: no scan flop shares the clock of $name"
  }
  if {$gate ne ""} {
    set clock [dict get $gate_clocks $gate]
  } else {
    set clock [[$nearest findITerm CLK] getNet]
  }
  if {$clock_buffer ne ""} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_L] $clock_buffer]
    set buffered [odb::dbNet_create $block ${clock_buffer}_clock]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend ::eco_patch_nets [$buffered getName]
    set clock $buffered
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  set chain_in [$nearest findITerm SI]
  set previous [$chain_in getNet]
  $chain_in disconnect
  [$inst findITerm SI] connect $previous
  $chain_in connect [[$inst findITerm QN] getNet]
  lappend ::eco_patch_nets [$clock getName] [$previous getName]
  puts [format "eco_swfence: register %s on clock net %s, in the scan chain ahead of %s, %.1f um from it" \
    $name [$clock getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# Registers whose clock the patch changes take the clock net of the nearest
# register that has their new clock
foreach entry $::eco_clock_moves {
  lassign $entry name siblings
  set inst [$block findInst $name]
  lassign [nearest_register $block $inst $siblings 0] nearest best
  if {$nearest eq ""} {
    error "eco_swfence.tcl: no register has the new clock of $name"
  }
  set term [$inst findITerm CLK]
  set previous [$term getNet]
  set clock [[$nearest findITerm CLK] getNet]
  $term disconnect
  $term connect $clock
  lappend ::eco_patch_nets [$previous getName] [$clock getName]
  puts [format "eco_swfence: register %s moves from clock net %s to %s of %s, %.1f um away" $name \
    [$previous getName] [$clock getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# Legalize the new cells alone
proc hold_base {block base_cells} {
  foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_base {block base_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $base_cells $name] 2]
    }
  }
}
hold_base $block $base_cells
detailed_placement
release_base $block $base_cells

# Repair may change only new cells and the nets that the patch touched
proc touched_nets {block base_nets new_cells} {
  set result [dict create]
  foreach inst $new_cells {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set result [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $base_nets [$net getName]]} {
      dict set result [$net getName] $net
    }
  }
  return $result
}
set touched [touched_nets $block $base_nets $new_cells]
foreach name $::eco_patch_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
# Release 1.0's cells are held, except the loads of touched nets: repair
# refuses to buffer in front of a held load (RSZ-3006). Any of those that
# repair makes wider takes its old master back afterwards, since it could
# only be legalized by moving it; a swap of threshold voltage keeps its
# footprint and stays.
set free_loads [dict create]
dict for {name net} $touched {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      dict set free_loads [[$term getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![dict exists $free_loads [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set base_masters [dict create]
foreach name [dict keys $free_loads] {
  set inst [$block findInst $name]
  if {[dict exists $base_cells $name]} {
    dict set base_masters $name [$inst getMaster]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# The constraints find their crossings by cell name when they are read, so
# they are read again to cover the added FIFO entries and synchronizer bits
source $::env(FCA_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_extraction
puts "eco_swfence: [dict size $touched] nets touched by the patch"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Slew and capacitance, then setup and hold, with the timing ECO's margins.
# Pin swaps, clones and buffer removal would rewire held nets (ODB-0373), so
# setup repair only sizes and buffers. Repair estimates wires from placement:
# from global routes it stopped on a touched net whose incremental route
# reached 1 of its 3 pins (RSZ-0074). That estimate covers every net, so the
# extraction is read again after the first slew repair, and untouched nets are
# timed on release 1.0's extraction. Reading it drops the estimates of every
# net that it does not hold, which left the patch's nets with their pin loads
# alone (a 95 um net read 0.5 fF, and setup came out 330 ps worse once
# routed), so the new and touched nets are estimated again one by one.
proc estimate_changed_nets {block base_nets touched} {
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $base_nets $name] && ![dict exists $touched $name])} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms]} {
      set term [lindex $terms 0]
      set pin [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    } elseif {[llength [$net getBTerms]]} {
      set pin [sta::find_pin [[lindex [$net getBTerms] 0] getName]]
    } else {
      continue
    }
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco_swfence.tcl: no timing pin found on net $name"
    }
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr count
  }
  puts "eco_swfence: $count new and touched nets estimated from placement"
}
# Slew is repaired to 10% under the limit, because routed wires came out
# longer than their placement estimates and left two pins 0.2 ps over it
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 0 -verbose
read_extraction
estimate_changed_nets $block $base_nets $touched
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -verbose
repair_design -slew_margin 10 -cap_margin 0 -verbose
repair_timing -hold -hold_margin $::env(FCA_HOLD_MARGIN) -max_buffer_percent $::env(FCA_HOLD_BUFFER_PERCENT) -verbose

# Base cells that repair made wider take their old master back
set reverted 0
dict for {name master} $base_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getWidth] != [$master getWidth]} {
    puts "eco_swfence: [$inst getName] back from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr reverted
  }
}
puts "eco_swfence: $reverted base cells made wider by repair and restored"

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
hold_base $block $base_cells
detailed_placement
release_base $block $base_cells
check_placement -verbose
set repaired [touched_nets $block $base_nets $new_cells]
dict for {name net} $repaired {
  if {![dict exists $touched $name]} {
    dict set touched $name $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

# No base cell may have moved
set moved 0
dict for {name state} $base_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lrange $state 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco_swfence: base cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco_swfence.tcl: $moved base cells moved"
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Touched nets must reach every pin from their guides
source [file join [file dirname [file normalize [info script]]] eco_guides.tcl]
set stale {}
foreach pair [eco_guides::stale $block] {
  if {[dict exists $touched [[lindex $pair 0] getName]]} {
    lappend stale $pair
  }
}
if {[llength $stale]} {
  eco_guides::describe $stale
  error "eco_swfence.tcl: [llength $stale] touched nets have a pin outside their guides"
}

set list [open $::env(FCA_ECO_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list
puts "eco_swfence: [llength $new_cells] cells added, [dict size $touched] nets to route"
write_db $::env(FCA_ECO_EDITS)
write_sdc -no_timestamp [file rootname $::env(FCA_ECO_OUTPUT)].sdc
