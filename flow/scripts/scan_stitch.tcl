# Scan stitching after global placement. The SDC's scan_chain_clocks gives
# each chain its clock domain. A domain's scan flops are ordered along a
# serpentine of horizontal bands and cut into that many chains of even length.
# A synchronizer's first stage is always followed by its own second stage, so
# no chain ends on a first stage and a first stage feeds nothing else.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set sdc_text [read [set sdc_file [open $::env(FCA_SDC_FILE)]]]
close $sdc_file
if {![regexp {set scan_chain_clocks \{([^\}]*)\}} $sdc_text -> chain_clocks]} {
  error "scan_stitch.tcl: no scan_chain_clocks list in $::env(FCA_SDC_FILE)"
}
set chain_count [llength $chain_clocks]

# Scan flops by clock domain
set domain_of [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach reg [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $reg] getName]
    if {[dict exists $domain_of $name]} {
      error "scan_stitch.tcl: $name is clocked by [dict get $domain_of $name] and $clock"
    }
    dict set domain_of $name $clock
  }
}
set flops [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    incr unclocked
    continue
  }
  dict lappend flops [dict get $domain_of $name] $inst
}
if {$unclocked} {
  error "scan_stitch.tcl: $unclocked scan flops have no clock of the chain list"
}

# Synchronizer pairs: the second stage travels with its first. It is the scan
# flop that the first stage's output reaches through at most three gates.
proc second_stage {inst} {
  set frontier [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDF* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D" && $load ni $found} {
            lappend found $load
          }
        } elseif {![$master isSequential] && ![$master isBlock]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "scan_stitch.tcl: [$inst getName] feeds [llength $found] scan flops, expected its second stage"
  }
  return [lindex $found 0]
}

# The root clock gate above a flop, through leaf gates and buffers, or "free"
# for the free-running clock. The tree is balanced within each root gate's
# branch far better than across branches.
proc root_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match *u_clock_gate* [$driver getName]]} {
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

# Order of units (a flop, or a synchronizer pair): by root gate, so that a
# chain crosses between branches of the clock tree as seldom as possible, then
# by leaf clock net (the clock gate or clock net at the flop's own clock pin),
# then along a serpentine of horizontal bands. The tree builder balances leaf
# gates against each other only coarsely: in the first pass registers behind
# different leaf gates of one root arrived up to 175 ps apart, and a chain
# that stepped between them at every flop failed hold by that much. Leaf
# groups follow each other in the serpentine order of their centres.
proc serpentine {units band} {
  set centres [dict create]
  foreach unit $units {
    set inst [lindex $unit 0]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend centres $leaf [list $x $y]
  }
  set group_key [dict create]
  dict for {leaf points} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    set row [expr {int($sum_y / $count / $band)}]
    set x [expr {int($sum_x / $count)}]
    dict set group_key $leaf [list $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed {}
  foreach unit $units {
    set inst [lindex $unit 0]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    lassign [dict get $group_key $leaf] group_row group_x
    lappend keyed [list [root_gate $inst] $group_row $group_x $leaf $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  # lsort is stable, so the last sort is the first key
  set keyed [lsort -integer -index 5 $keyed]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -index 0 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 6]
  }
  return $ordered
}

# The net that a port reaches through the buffers placed on it
proc port_inner_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] != 1} {
      return $net
    }
    set net $next
  }
}

# A point inside the core beside a port, for a buffer that the detailed
# placer then legalizes
proc beside_port {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# A BUFx4 placed beside a port, connected by the caller
proc port_buffer {block master name port} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [beside_port $block $port] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set band [expr {10 * $dbu}]
# Buffers at the scan ports. The port buffering ahead of placement skips the
# scan inputs, which have no load until now. A BUFx2 at the last flop drove
# the whole wire to scan_out and reached 0.354 ns of slew at the slow corner
# (run first-gds); a BUFx4 at the port leaves that wire to the repair after
# placement.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set report {}
foreach clock [lsort -unique $chain_clocks] {
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $chain_clocks $chain] eq $clock} {
      lappend chains $chain
    }
  }
  if {![dict exists $flops $clock]} {
    error "scan_stitch.tcl: no scan flops in $clock for chains $chains"
  }

  set seconds {}
  foreach inst [dict get $flops $clock] {
    if {[string match *stage1* [$inst getName]]} {
      lappend seconds [[second_stage $inst] getName]
    }
  }
  set units {}
  foreach inst [dict get $flops $clock] {
    set name [$inst getName]
    if {$name in $seconds} {
      continue
    }
    if {[string match *stage1* $name]} {
      lappend units [list $inst [second_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set order [serpentine $units $band]

  # Cut at unit boundaries into chains of even length. Each chain ends at
  # whichever of its two ends lies nearer the scan pins on the west edge.
  set total [llength $order]
  set per_chain [expr {double($total) / [llength $chains]}]
  set index 0
  foreach chain $chains {
    set limit [expr {round(($index + 1) * $per_chain)}]
    set chain_units [lrange $order [expr {round($index * $per_chain)}] [expr {$limit - 1}]]
    incr index
    set head [lindex [[lindex $chain_units 0 0] getLocation] 0]
    set tail [lindex [[lindex $chain_units end 0] getLocation] 0]
    if {$tail > $head} {
      set chain_units [lreverse $chain_units]
    }
    set members [concat {*}$chain_units]
    if {[string match *stage1* [[lindex $members end] getName]]} {
      error "scan_stitch.tcl: chain $chain would end on [[lindex $members end] getName]"
    }

    # scan_in to the first flop, then QN to SI down the chain
    set previous [port_inner_net $block "scan_in\[$chain\]"]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq $port_net} {
      set previous [odb::dbNet_create $block "scan_in_net_$chain"]
      set buffer [port_buffer $block $buffer_master "scan_in_buffer_$chain" "scan_in\[$chain\]"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $previous
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Last QN to scan_out through a buffer, in place of the RTL's tie-off
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set out_net [[$driver findITerm A] getNet]
      set driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne ""} {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$driver getName], not a tie-off"
      }
      odb::dbInst_destroy $driver
    }
    set buffer [port_buffer $block $buffer_master "scan_out_buffer_$chain" "scan_out\[$chain\]"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lappend report [format "chain %2d  %-8s %5d flops  %s ... %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

puts "scan_stitch: [llength $report] chains"
foreach line $report {
  puts "  $line"
}
set scan_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $scan_report [join $report "\n"]
close $scan_report
