# Release 1.1: the functional ECO swfence on release 1.0's final database
include = "signoff/sabie_fca.limits.toml"
design = "eco/swfence/design.json"

# A flat 90,000-cell block: every tool gets four times its usual time-out
patience = 4

# The layout after the functional ECO, and the patched RTL's synthesis
[vars]
variant = "swfence"

[files]
synth = "build/flow/results/asap7/sabie_fca/swfence/1_2_yosys.v"
odb = "build/flow/results/asap7/sabie_fca/$variant/6_final.odb"
gds = "build/flow/results/asap7/sabie_fca/$variant/6_final.gds"

# The ECO: release 1.0's final database is the start. The patch removes the
# gates listed first (eco_patch.py's listing of cells removed), adds the two
# s1_error flops to the tree, and moves the two xreq_error flops to the
# port's ungated clock, the last four names below.
[frozen]
start = "build/flow/results/asap7/sabie_fca/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_115785_", "_115809_", "_115816_", "_115817_", "_115819_", "_115896_", "_115898_", "_115904_", "_115905_",
  "_115907_", "_115910_", "_115912_", "_115913_", "_115915_", "_115917_", "_115920_", "_115921_", "_115923_",
  "_115924_", "_115927_", "_115931_", "_115935_", "_115936_", "_115965_", "_115966_", "_115967_", "_116024_",
  "_116025_", "_116026_", "_116028_", "_116029_", "_116030_", "_116031_", "_116032_", "_116033_", "_116035_",
  "_116036_", "_116037_", "_116038_", "_116039_", "_116040_", "_116041_", "_116042_", "_116043_", "_116045_",
  "_116049_", "_116050_", "_116051_", "_116080_", "_116081_", "_116082_", "_116083_", "_120783_", "_120784_",
  "_120785_", "_130415_", "_130416_", "_130417_", "_130418_", "_130419_", "_130420_", "_130421_", "_140012_",
  "_140020_", "_140022_", "_140023_", "_140024_", "_140025_", "_140026_", "_140029_", "_140031_", "_140033_",
  "_140034_", "_140035_", "_140036_", "_140037_", "_140039_", "_140040_", "_140041_", "_140042_", "_140043_",
  "_145258_", "_146525_", "_146535_", "_146536_", "_146537_", "_146538_", "_146992_", "_146993_", "_146994_",
  "_146995_", "_147743_", "_148946_", "_148955_", "_148956_", "_148957_", "_148958_", "_148959_", "_149239_",
  "_149240_", "hold17893", "place15750", "u_port0.u_tlb.s1_error$_SDFF_PN1_", "u_port1.u_tlb.s1_error$_SDFF_PN1_",
  "u_port0.u_tlb.xreq_error$_SDFF_PN1_", "u_port1.u_tlb.xreq_error$_SDFF_PN1_"
]
reason = "gates of the old cones that drive nothing after the patch are removed; each s1_error flop is new, and each xreq_error flop now holds the refusal bit, which is clocked every cycle of the port clock"

# The ECO's own targets, derived in the run record from the patch's listing
# before placement: 460 cells added, 102 removed and 1,248 nets touched
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 575

[[goal]]
figure = "cells_removed"
max = 102

[[goal]]
figure = "nets_rerouted"
max = 2496

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Structure
[[allow]]
what = "constant_output"
names = ["mesh0_rx_credit[0]", "mesh1_rx_credit[0]"]
reason = "the tile receives nothing on VC 0, so it never returns a VC 0 credit"

[[allow]]
what = "constant_output"
names = ["mesh0_tx_vc[0]", "mesh1_tx_vc[0]"]
reason = "the tile sends on VC 0 and VC 2 only"

[[allow]]
what = "unread_input"
names = ["mesh0_rx_head[11]", "mesh0_rx_head[10]", "mesh0_rx_head[9]", "mesh0_rx_head[8]", "mesh0_rx_head[7]", "mesh0_rx_head[6]",
         "mesh1_rx_head[11]", "mesh1_rx_head[10]", "mesh1_rx_head[9]", "mesh1_rx_head[8]", "mesh1_rx_head[7]", "mesh1_rx_head[6]"]
reason = "the sender's node in a received head is ignored, since every message comes from the port's home"

[[allow]]
what = "unread_input"
names = ["reg_addr[1]", "reg_addr[0]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
to = ["u_resets.u_sys.stage1"]
reason = "asynchronous reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_resets.u_fab.stage1"]
reason = "asynchronous reset pin into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_resets.u_reg.stage1", "u_resets.u_reg_sys.stage1"]
reason = "asynchronous reset pin into the clk_reg synchronizer and the clk_sys copy for the register block"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_port0.u_fifos.u_req_fifo.read_bin[3]",
  "u_port0.u_fifos.u_req_fifo.read_gray",
  "u_port0.u_fifos.u_req_fifo.read_echo",
  "u_port0.u_fifos.u_req_fifo.read_request",
  "u_port0.u_fifos.u_req_fifo.write_bin[3]",
  "u_port0.u_fifos.u_req_fifo.write_gray",
  "u_port0.u_fifos.u_req_fifo.write_echo",
  "u_port0.u_fifos.u_req_fifo.write_request",
  "u_port0.u_fifos.u_rsp_fifo.read_bin[4]",
  "u_port0.u_fifos.u_rsp_fifo.read_gray",
  "u_port0.u_fifos.u_rsp_fifo.read_echo",
  "u_port0.u_fifos.u_rsp_fifo.read_request",
  "u_port0.u_fifos.u_rsp_fifo.write_bin[4]",
  "u_port0.u_fifos.u_rsp_fifo.write_gray",
  "u_port0.u_fifos.u_rsp_fifo.write_echo",
  "u_port0.u_fifos.u_rsp_fifo.write_request",
  "u_port1.u_fifos.u_req_fifo.read_bin[3]",
  "u_port1.u_fifos.u_req_fifo.read_gray",
  "u_port1.u_fifos.u_req_fifo.read_echo",
  "u_port1.u_fifos.u_req_fifo.read_request",
  "u_port1.u_fifos.u_req_fifo.write_bin[3]",
  "u_port1.u_fifos.u_req_fifo.write_gray",
  "u_port1.u_fifos.u_req_fifo.write_echo",
  "u_port1.u_fifos.u_req_fifo.write_request",
  "u_port1.u_fifos.u_rsp_fifo.read_bin[4]",
  "u_port1.u_fifos.u_rsp_fifo.read_gray",
  "u_port1.u_fifos.u_rsp_fifo.read_echo",
  "u_port1.u_fifos.u_rsp_fifo.read_request",
  "u_port1.u_fifos.u_rsp_fifo.write_bin[4]",
  "u_port1.u_fifos.u_rsp_fifo.write_gray",
  "u_port1.u_fifos.u_rsp_fifo.write_echo",
  "u_port1.u_fifos.u_rsp_fifo.write_request",
  "u_regs.u_channels.u_down_fifo.read_bin[1]",
  "u_regs.u_channels.u_down_fifo.read_gray[0]",
  "u_regs.u_channels.u_down_fifo.read_echo",
  "u_regs.u_channels.u_down_fifo.read_request",
  "u_regs.u_channels.u_down_fifo.write_bin[1]",
  "u_regs.u_channels.u_down_fifo.write_gray[0]",
  "u_regs.u_channels.u_down_fifo.write_echo",
  "u_regs.u_channels.u_down_fifo.write_request",
  "u_regs.u_channels.u_reply_fifo.read_bin[2]",
  "u_regs.u_channels.u_reply_fifo.read_gray",
  "u_regs.u_channels.u_reply_fifo.read_echo",
  "u_regs.u_channels.u_reply_fifo.read_request",
  "u_regs.u_channels.u_reply_fifo.write_bin[2]",
  "u_regs.u_channels.u_reply_fifo.write_gray",
  "u_regs.u_channels.u_reply_fifo.write_echo",
  "u_regs.u_channels.u_reply_fifo.write_request",
  "u_regs.u_channels.u_up_fifo.read_bin[3]",
  "u_regs.u_channels.u_up_fifo.read_gray",
  "u_regs.u_channels.u_up_fifo.read_echo",
  "u_regs.u_channels.u_up_fifo.read_request",
  "u_regs.u_channels.u_up_fifo.write_bin[3]",
  "u_regs.u_channels.u_up_fifo.write_gray",
  "u_regs.u_channels.u_up_fifo.write_echo",
  "u_regs.u_channels.u_up_fifo.write_request",
  "u_regs.u_control.access_ack",
  "u_regs.u_fence.irq",
  "u_regs.u_front.request",
  "u_resets.u_sys_fab.hold",
  "u_resets.u_sys_fab.u_target_sync.q",
  "u_resets.u_sys_reg.hold",
  "u_resets.u_sys_reg.u_target_sync.q",
]
reason = "Gray pointers, reset-handshake request levels and their acknowledge echoes of the dual-clock FIFOs, the register port's request and acknowledge levels, the interrupt level and the reset bridges' levels, each into a two-flop synchronizer. A pointer's top Gray bit equals its top binary bit, and synthesis keeps one register for both under either name (read_bin and write_bin above)"

[[crossing]]
scheme = "qualified"
from = [
  "u_port0.u_fifos.u_req_fifo.entry",
  "u_port1.u_fifos.u_req_fifo.entry",
  "u_port0.u_fifos.u_rsp_fifo.entry",
  "u_port1.u_fifos.u_rsp_fifo.entry",
  "u_regs.u_channels.u_down_fifo.entry",
  "u_regs.u_channels.u_up_fifo.entry",
  "u_regs.u_channels.u_reply_fifo.entry",
]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.access_we", "u_regs.u_front.access_wdata", "u_regs.u_front.access_addr"]
reason = "register access fields are held in clk_reg while the request level is high, and clk_sys takes them only behind its synchronized copy of that level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_control.access_rdata", "u_regs.u_control.access_err"]
reason = "the answer is held in clk_sys until the request falls, and clk_reg takes it only behind its synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[retimed]]
registers = ["u_port*.u_pipe.w_ack_op*", "u_port*.u_mesh.tx2_head_entry*", "u_port*.u_mesh.tx_head*"]
reason = "every VC 2 opcode (13 to 15) has its top two bits set, so synthesis ties bits 3 and 2 of the answer opcode and bits 15 and 14 of the queued VC 2 heads to 1 and merges bits 15 and 14 of the outgoing head register"

[power]
workload = "test=workload"
