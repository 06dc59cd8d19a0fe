# Before global routing: the clock tree's non-default rules (double spacing)
# are taken off its nets. In a routability probe on a 60 x 45 um window of the
# placed design (8,000 cells, 232 clock nets with the rule), the first
# detailed-route iteration took 745 s without the rules against 1,692 s with
# them, and left 2,202 violations against 2,544.
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt_pre: non-default rules taken off $count nets"
if {$count == 0} {
  error "grt_pre.tcl: no net had a non-default rule; the clock tree's rules were expected"
}
