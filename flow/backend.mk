# Clock tree, routing and finishing settings of sabie_fca

# Clock tree. The tree is built without timing repair, and cts_post.tcl
# repairs once the SDC has measured the tree's mean arrivals.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER  = M4
# Leaf clusters at most 30 um across. With the builder's own choice of 50 um,
# one BUFx12f leaf drove 8 flops spread over 18 x 46 um from 7 um outside
# them, and 18 clock pins reached 68.5 ps of slew at the typical corner
# against sign-off's 60 ps (run clean-route).
# -no_insertion_delay: the builder pads no branch to the delay of the gates
# below it. Its padding put 339 delay buffers in chains of up to 23 and left
# registers of one port 70 ps apart by their gates alone (run full-signoff);
# cts_balance.tcl pads each gate's subtrees to a measured target instead.
# -dont_use_dummy_load: the builder's 1,289 dummy loads balanced each tree
# within itself; without them the registers below one gate spread no more
# (in a trial on run full-signoff's placement, 329 of 357 such groups within
# 10 ps against 333 with them), and the padding handles what a measurement
# shows. CTS_ARGS replaces the flow's own arguments, so all are given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 30 \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -no_insertion_delay -dont_use_dummy_load
# Subtree padding of cts_balance.tcl: a head whose registers spread more than
# FCA_PAD_SPREAD ps is split; the target is the latest mean of any head of
# FCA_PAD_MIN_REGISTERS or more registers; FCA_PAD_ROUNDS rounds of padding.
export FCA_PAD_SPREAD        = 20
export FCA_PAD_MIN_REGISTERS = 8
export FCA_PAD_ROUNDS        = 2

# Repair margins in ps
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0
# Hold repair of cts_post.tcl and grt_post.tcl: margin in ps above the SDC's
# hold uncertainty, and the most buffers that each may add, in percent of the
# instances
export FCA_HOLD_MARGIN         = 5
export FCA_HOLD_BUFFER_PERCENT = 10
# Setup slack in ps that hold repair after the tree must leave. Hold buffers
# put on the SRAM write-data paths there cost up to 37 ps of setup once global
# routing had its parasitics (run hold-repair).
export FCA_HOLD_SETUP_MARGIN   = 20
# SRAM clock pins: how far ahead of their branch's mean arrival (ps)
# cts_post.tcl pads them. A lead of 50 ps, reached, left the write paths
# 67 ps short (run layer-adjust); the SRAMs' hold is repaired by buffers
# instead.
export FCA_SRAM_CLOCK_LEAD  = 20
# The repair after the tree works on the worst tenth of the failing
# endpoints, which keeps it under an hour at this size; the repairs at
# global route and in the ECO take every failing endpoint.
export TNS_END_PERCENT    = 10

# Global routing: electrical, setup and hold repair in grt_post.tcl. Setup
# margin and pass bound of that repair, and the worst setup slack in ps with
# which detailed routing may start (grt_post.tcl gives the reasons).
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_post.tcl
# A margin of 20 ps left -11.4 ps after extraction in run clock-budget, whose
# extraction read its 100 worst endpoints 21.8 ps worse on average and up to
# 39.8 ps worse than global routing did; 40 ps covers them all.
export FCA_GRT_SETUP_MARGIN  = 40
export FCA_GRT_SETUP_PASSES  = 300
export FCA_GRT_SETUP_LIMIT  ?= -25

# Routing
export DETAILED_ROUTE_END_ITERATION = 40

# Finishing. M8 and M9 need a resistance for the final report's grid
# analysis.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_pre.tcl
