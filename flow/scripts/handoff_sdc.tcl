# Constraints of one mode on the final block, written out as plain SDC
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(FCA_HANDOFF_MODE)
set out $::env(FCA_HANDOFF_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FCA_SPEF)
}

# The source SDC measures each clock's mean arrival at the registers through
# /opt/signoff/sdc.tcl and picks a reference register from it. The written SDC
# keeps only the result, as -reference_pin on each port delay, so that a top
# reads it without that script.
set ::clock_tree_built 1
set sdc_mode $mode
source [file join [file dirname $::env(FCA_SDC_FILE)] $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/sabie_fca_$mode.sdc
puts "handoff: $out/sabie_fca_$mode.sdc"
