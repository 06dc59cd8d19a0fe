# Liberty model of the final block at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# read_liberty.tcl unsets a variable named corner, so this one is set after it
set corner $::env(FCA_HANDOFF_CORNER)
set out $::env(FCA_HANDOFF_DIR)
file mkdir $out

# One corner a session: with several loaded, the fast model took the slow
# corner's clock-to-output
if {[llength $::env(CORNERS)] != 1 || $::env(CORNERS) ne $corner} {
  error "handoff.tcl: CORNERS must be $corner alone, not $::env(CORNERS)"
}

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The model's arcs start at the pins, so the SDC's driving cells, which
# write_timing_model would count into every arc, are left out
set ::clock_tree_built 1
rename set_driving_cell fca_set_driving_cell
proc set_driving_cell {args} {}
source $::env(FCA_SDC_FILE)
rename set_driving_cell ""
rename fca_set_driving_cell set_driving_cell

read_spef -corner $corner $::env(FCA_SPEF)
set_propagated_clock [all_clocks]
set model $out/sabie_fca_$corner.lib
write_timing_model -library_name sabie_fca_$corner $model

# The writer leaves the cell's area without its semicolon, which stricter
# readers refuse, and writes the supplies as signal inputs. They become
# pg_pins on a voltage map of the corner.
set stream [open $model]
set text [read $stream]
close $stream
set fixes [regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text]
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff.tcl: no nominal voltage in $model"
}
incr fixes [regsub -line {^(\s*nom_voltage\s*:.*)$} $text \
  "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin [string map [list NAME $name] {pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  incr fixes [regsub $pin $text "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}" text]
}
if {$fixes != 4} {
  error "handoff.tcl: $model does not have the expected area, voltage and supply lines"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream

# Cell libraries of the corner, for the manifest and the readback
set libraries [open $::env(FCA_HANDOFF_WORK)/liberty_$corner.txt w]
puts $libraries [join $::env([string toupper $corner]_LIB_FILES) "\n"]
close $libraries
puts "handoff: $model"
