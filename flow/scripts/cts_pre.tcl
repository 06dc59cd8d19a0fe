# Before the clock tree: root gates at the trunk's branch point, macro clock
# pins set aside

# Clock wires are estimated on M5, the lowest layer that the router gives
# them above the M4 pin layer
set_wire_rc -clock -layer M5

# Root gates of the two ports and the register block sit together at the
# centre of the core, where the clk_sys trunk from the west pins branches
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set offsets {u_port0.u_clock_gate.u_icg -4.32 u_regs.u_clock_gate.u_icg 0 u_port1.u_clock_gate.u_icg 4.32}
foreach {name offset} $offsets {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts_pre.tcl: no root gate $name"
  }
  $gate setLocation [expr {$centre_x + round($offset * $dbu)}] $centre_y
  $gate setPlacementStatus PLACED
}

# Wide leaf clock gates are split by location. The tree below a gate with
# 140 to 185 registers put its clock pin about 260 ps ahead of its registers,
# and its enable paths failed by up to 313 ps before repair (run fifo-head).
# Each copy keeps the gate's clock, enable and test enable and takes a
# cluster of at most FCA_CLOCK_GATE_SINKS registers, found by halving the
# group along its longer side.
proc fca_halve {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fca_halve [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fca_halve [lrange $sorted $half end] $limit]]
}

set gate_limit $::env(FCA_CLOCK_GATE_SINKS)
set root_gates [dict keys $offsets]
set split_gates 0
set added_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [$inst getName] in $root_gates} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach term [$net getITerms] {
    if {$term eq $output} {
      continue
    }
    set sink_master [[$term getInst] getMaster]
    if {[$sink_master isBlock] || [string match ICG* [$sink_master getName]]} {
      set leaf 0
      break
    }
    lassign [$term getAvgXY] ok x y
    lappend sinks [list $term $x $y]
  }
  if {!$leaf || [llength $sinks] <= $gate_limit} {
    continue
  }
  set groups [fca_halve $sinks $gate_limit]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$inst getName]_split$copy"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set input [[$inst findITerm $pin] getNet]
      if {$input eq "NULL"} {
        error "cts_pre.tcl: pin $pin of clock gate [$inst getName] is not connected"
      }
      [$clone findITerm $pin] connect $input
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_split$copy"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink term x y
      $term disconnect
      $term connect $clone_net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    $clone setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $clone setPlacementStatus PLACED
    incr added_gates
  }
  incr split_gates
}
puts "cts_pre: $split_gates clock gates over $gate_limit registers split, $added_gates copies added"

# The tree builder would put the SRAMs on a tree of their own and clock them
# well before the registers. Their clock pins are disconnected here and
# joined to the register tree by cts_post.tcl.
set ::fca_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_pre.tcl: macro [$inst getName] has no connected clk pin"
  }
  lappend ::fca_macro_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_pre: root gates placed, [llength $::fca_macro_clocks] macro clock pins set aside"
