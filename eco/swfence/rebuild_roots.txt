# Registers whose next-state cones the ECO swfence copies whole from the patched RTL's synthesis, although their
# function is unchanged (flow/scripts/eco_patch.py --rebuild). One name a line; * is the only wildcard.
#
# The request FIFOs' parity bit takes pin_parity_ok, the parity of the whole request. The patched RTL's synthesis
# builds that tree in another order than release 1.0's, and signoff's equiv check, which compares the final netlist
# with the patched RTL's synthesis, leaves the two orders undecided. With the new tree in the layout, both sides
# have the same structure.
u_port0.u_fifos.u_req_fifo.entry[*][0]
u_port1.u_fifos.u_req_fifo.entry[*][0]
