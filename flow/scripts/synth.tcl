# Flat synthesis with leaf clock gates and named flops
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :coarse {*}$synth_args
yosys proc
flatten
# Register arrays become one register a word, as the RTL declares them. The
# stock memory pass merges words into wide ones first (opt_mem_widen), which
# renamed the TLB's entry_vpn[8][27] as entry_vpn[2][108] and left the rtl
# check pairing registers with the wrong RTL bits.
memory -nowiden
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args

chformal -remove
delete t:\$print

# One ICG per enable, ahead of flop mapping. The test enable is tied low
# here and joined to scan_en by the scan script after floorplan.
clockgate -pos ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) ENA:CLK:GCLK -tie_lo SE

# Registers keep the names of the signals they hold
splitnets
renames -wire t:\$_*DFF*
opt -purge

if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# The back end frees the hold buffers (flow.mk); mapping keeps them out, since
# ABC otherwise takes HB1xp67 as its buffer (6,891 of them in run hold-repair)
lappend abc_args -dont_use HB*_ASAP7*
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
