# Sabie-FCA constraints (ps, fF) for every mode. shift.sdc sets sdc_mode to
# shift; otherwise the mode comes from SIGNOFF_MODE at sign-off and from
# FCA_SDC_MODE in the flow, where "flow" means functional periods with scan_en
# left free, so that shift paths get hold repair.
if {![info exists sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  } elseif {[info exists ::env(FCA_SDC_MODE)]} {
    set sdc_mode $::env(FCA_SDC_MODE)
  } else {
    set sdc_mode func
  }
}
if {$sdc_mode ni {func shift flow}} {
  error "func.sdc: unknown mode $sdc_mode"
}

# Clocks
if {$sdc_mode eq "shift"} {
  set period [dict create clk_sys 10000 clk_fab 10000 clk_reg 10000]
} else {
  set period [dict create clk_sys 1000 clk_fab 2857 clk_reg 5000]
}
foreach clock {clk_sys clk_fab clk_reg} {
  create_clock -name $clock -period [dict get $period $clock] [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * [dict get $period $clock]}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% on delay and on
# setup time
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Drivers and loads, clock pins included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew: the Liberty limit of 320 ps holds at sign-off. The flow alone repairs
# to 300 ps, so that extraction's longer wires still meet 320 (run first-gds
# read up to 354 ps at the slow corner on pins that the flow had passed).
if {$sdc_mode eq "flow"} {
  set_max_transition 300 [current_design]
}

# scan_en is held low in functional mode. The shift mode and the flow time it
# as an input instead.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers. Each
# clock's reference is measured once, because every measurement after a new
# input delay updates the whole design's timing.
source /opt/signoff/sdc.tcl
set outside [dict create]
set latest_mean [dict create]
foreach clock {clk_sys clk_fab clk_reg} {
  dict set outside $clock [at_mean_arrival $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean 0.0
  foreach seconds [dict values $means] {
    set mean [expr {max($mean, [sta::time_sta_ui $seconds])}]
  }
  dict set latest_mean $clock $mean
}

proc port_budget {outside clock inputs outputs delay} {
  set reference [dict get $outside $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# 30% of a clock's period
set side [dict map {clock length} $period {expr {0.3 * $length}}]

if {$sdc_mode eq "shift"} {
  set mesh_delay [dict get $side clk_sys]
  set fabric_delay [dict get $side clk_fab]
  set register_delay [dict get $side clk_reg]
} else {
  set mesh_delay 400
  set fabric_delay 1400
  set register_delay 2000
}

# Mesh ports, clk_sys
port_budget $outside clk_sys \
  [get_ports -filter "direction == input" mesh*] \
  [get_ports -filter "direction == output" mesh*] $mesh_delay

# Fabric ports and register channels, clk_fab
port_budget $outside clk_fab \
  [get_ports -filter "direction == input" fab*] \
  [get_ports -filter "direction == output" fab*] $fabric_delay

# Register port, clk_reg
port_budget $outside clk_reg \
  [get_ports -filter "direction == input" reg_*] \
  [get_ports -filter "direction == output" reg_*] $register_delay

# Resets, each in its own domain
port_budget $outside clk_sys [get_ports rst_sys_n] {} [dict get $side clk_sys]
port_budget $outside clk_fab [get_ports rst_fab_n] {} [dict get $side clk_fab]
port_budget $outside clk_reg [get_ports rst_reg_n] {} [dict get $side clk_reg]

# Scan enable, timed in clk_sys, the fastest domain it reaches
port_budget $outside clk_sys [get_ports scan_en] {} [dict get $side clk_sys]

# The flow leaves scan_en free only so that shift paths get their hold
# repair. The pin changes only in shift mode, which shift.sdc times at
# 100 MHz, so its setup at the functional period binds nothing.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Scan chains, each in one domain. The stitching script reads this list.
set scan_chain_clocks {clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_sys clk_fab clk_fab clk_fab clk_reg}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  port_budget $outside $clock [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"] [dict get $side $clock]
}

# Clock-domain crossings
# Every crossing is bounded by one period of the fastest clock and has no
# hold check, since the receiving side samples it asynchronously. A query
# that finds nothing stops here, so that no bound silently covers all paths.
set crossing_bound [dict get $period clk_sys]

proc crossing_objects {kind objects} {
  if {![llength $objects]} {
    error "func.sdc: no $kind in the netlist"
  }
  return $objects
}

# Two-flop synchronizers (fca_sync): the first stage samples a foreign signal
set sync_first [crossing_objects "synchronizer first stages" [get_pins -quiet {*.stage1*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound -to $sync_first
set_false_path -hold -to $sync_first

# Resets are asserted asynchronously and reach only reset synchronizers
# (fca_reset_sync). Their pins keep the input delay of their own domain,
# which counts from the clock's mean arrival, so each is bounded one period
# after its arrival at the pin. This takes precedence over the bound above.
foreach {port clock} {rst_sys_n clk_sys rst_fab_n clk_fab rst_reg_n clk_reg} {
  set pin_arrival [expr {[dict get $latest_mean $clock] + [dict get $side $clock]}]
  set_max_delay -ignore_clock_latency [expr {[dict get $period $clock] + $pin_arrival}] \
    -from [get_ports $port] -to $sync_first
}

# Dual-clock FIFO words (fca_dc_fifo): the read side takes an entry only after
# the Gray write pointer has passed its synchronizer, so the word is stable.
# Only paths into the other clocks are bound, so that scan shift paths between
# entries keep their hold checks.
set fifo_entries [crossing_objects "FIFO entries" [get_cells -quiet {*_fifo.entry*}]]
foreach clock {clk_sys clk_fab clk_reg} {
  set written [dict create]
  foreach cell [all_registers -clock $clock -cells] {
    dict set written [get_full_name $cell] 1
  }
  set launched {}
  foreach cell $fifo_entries {
    if {[dict exists $written [get_full_name $cell]]} {
      lappend launched $cell
    }
  }
  if {[llength $launched]} {
    set readers [get_clocks -filter "name != $clock" {clk_sys clk_fab clk_reg}]
    set_max_delay -ignore_clock_latency $crossing_bound -from $launched -to $readers
    set_false_path -hold -from $launched -to $readers
  }
}

# Register-port handshake (fca_reg_front): the access fields are held in
# clk_reg from before the request level rises until the acknowledge returns,
# and the clk_sys answer is held until the request falls. Each side takes the
# other's fields only behind its synchronized level.
set access_fields [crossing_objects "register access fields" [get_cells -quiet {*u_front.access_*}]]
set_max_delay -ignore_clock_latency $crossing_bound -from $access_fields -to [get_clocks clk_sys]
set_false_path -hold -from $access_fields -to [get_clocks clk_sys]
set access_answer [crossing_objects "register answer registers" \
  [get_pins -quiet {*u_front.reg_rdata*/D *u_front.reg_err*/D}]]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_sys] -to $access_answer
set_false_path -hold -from [get_clocks clk_sys] -to $access_answer
