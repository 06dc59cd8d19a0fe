# Abstract and netlists of the final block
source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(FCA_HANDOFF_DIR)
set work $::env(FCA_HANDOFF_WORK)
file mkdir $out $work

read_db $::env(RESULTS_DIR)/6_final.odb

# handoff_lef.py finishes the abstract
write_abstract_lef -bloat_occupied_layers $work/sabie_fca_abstract.lef

# Kit LEFs for the manifest, the technology first
set lefs [open $work/lef.txt w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs

# Netlists, the second with fillers, taps and supplies for LVS at the top
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/sabie_fca.v
write_verilog -include_pwr_gnd $out/sabie_fca_lvs.v

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [expr {[[$inst getMaster] getName] in $physical ? "physical" : "logical"}]
}
puts "handoff: [dict get $counts logical] cells in sabie_fca.v,\
  [dict get $counts physical] more in sabie_fca_lvs.v"
