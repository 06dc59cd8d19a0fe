# Pins of untouched nets that stopped the ECO's detailed routing with DRT-1231
# (no access point) in runs swfence-1, swfence-3, swfence-4 (two), swfence-5 and swfence-6 (two). Their
# nets are routed again with the touched ones from the first start.
u_port1.u_fifos.u_rsp_fifo.entry\[8\]\[1\]$_DFF_P_/SE
u_port1.u_pipe.t_id\[3\]$_DFF_P_/SE
u_port0.u_tlb.fault_id\[0\]$_SDFFE_PP0P_/SE
u_port1.u_pipe.w_row\[25\]$_DFF_P_/D
u_port1.u_pipe.twb_row\[82\]$_DFF_P_/SE
u_port1.u_fifos.hold_addr\[38\]$_DFF_P_/SE
u_port1.u_fifos.u_req_fifo.entry\[2\]\[31\]$_DFF_P_/SE
u_port0.u_fifos.pin_data\[25\]$_DFF_P_/SE
