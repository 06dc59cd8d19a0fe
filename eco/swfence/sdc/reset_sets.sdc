# Reset set pins, each group with the clock that it resets
# A pin sets its synchronizer, and rst_sys_n also the bridges' target copies,
# the moment it falls, and through the set arc every register of the group's
# clock takes the reset. The pin is asynchronous and held for two cycles, so
# a register that misses the first edge is reset on the next one, and release
# comes from the synchronizer's clock edge. Recovery and the set arc are
# bounded one capture period after the pin's arrival, and removal and hold
# on these paths are false. The bench's short-reset sequences assert each pin
# at several phases against its clock.
foreach {port clock group capture} {
  rst_sys_n clk_sys u_resets.u_sys.* clk_sys
  rst_sys_n clk_sys u_resets.u_sys_fab.u_target_sync.* clk_fab
  rst_sys_n clk_sys u_resets.u_sys_reg.u_target_sync.* clk_reg
  rst_fab_n clk_fab u_resets.u_fab.* clk_fab
  rst_reg_n clk_reg u_resets.u_reg.* clk_reg
  rst_reg_n clk_reg u_resets.u_reg_sys.* clk_sys
} {
  set sets [crossing_objects "set pins of $group" [get_pins -quiet $group/SETN]]
  set pin_arrival [expr {[dict get $latest_mean $clock] + [dict get $side $clock]}]
  set bound [expr {[dict get $period $capture] + $pin_arrival}]
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port] -to $sets
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port] -through $sets
  set_false_path -hold -from [get_ports $port] -through $sets
}
