# Detailed routing of the ECO's edits, in a session of its own, from the
# database that eco.tcl writes (FCA_ECO_EDITS): placement final, the touched
# nets without wires and with their global routes as guides. The nets listed
# in FCA_ECO_EDITS.nets, which earlier failed attempts named, lose their
# wires too. On success the filled database is written to FCA_ECO_OUTPUT.
# When the router stops with DRT-1231 (a pin without an access point) or
# DRT-0206 (a broken net), the named nets and the other nets of the named
# pin's cell are added to the list, FCA_ECO_RETRY is written, and the
# session fails, so that the flow starts a new session from the same
# database. Any other failure, or a failure that names no net, writes no
# retry mark.
read_db $::env(FCA_ECO_EDITS)
set block [ord::get_db_block]
set list_file $::env(FCA_ECO_EDITS).nets
set retry_mark $::env(FCA_ECO_RETRY)
file delete $retry_mark

set list [open $list_file]
set extra [split [string trim [read $list]] "\n"]
close $list
set destroyed 0
foreach name $extra {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route.tcl: $list_file names $name, which is not a net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# Every signal net with two or more pins and no wire must have guides, or
# the router leaves it open
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco_route: [llength $extra] listed nets, $destroyed wires destroyed, $unrouted nets to route"
if {[llength $unguided]} {
  error "eco_route.tcl: [llength $unguided] nets to route have no guides, first [lindex $unguided 0]"
}
if {$unrouted == 0} {
  error "eco_route.tcl: no net to route in $::env(FCA_ECO_EDITS)"
}

set route_log $::env(REPORTS_DIR)/eco_route.log
# tee takes the command as a list and substitutes nothing in it
set route_command [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[catch {tee -file $route_log $route_command} message]} {
  set log_file [open $route_log]
  set text [read $log_file]
  close $log_file
  set nets {}
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route.tcl: DRT-1231 names $pin_name, which is not a connected pin"
    }
    foreach term [[$iterm getInst] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  foreach {line net_name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    if {[$block findNet $net_name] eq "NULL"} {
      error "eco_route.tcl: DRT-0206 names $net_name, which is not a net"
    }
    lappend nets $net_name
  }
  if {![llength $nets]} {
    error "eco_route.tcl: detailed routing failed and names no net: $message"
  }
  set list [open $list_file a]
  foreach name [lsort -unique $nets] {
    if {[lsearch -exact $extra $name] < 0} {
      puts $list $name
    }
  }
  close $list
  close [open $retry_mark w]
  error "eco_route.tcl: detailed routing stopped ($message); [llength [lsort -unique $nets]] nets listed for the next attempt"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(FCA_ECO_OUTPUT)
