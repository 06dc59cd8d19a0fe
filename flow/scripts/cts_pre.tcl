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
