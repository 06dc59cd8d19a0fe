# Sabie-FCA tile, flat block: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size. The first estimate was about 50,000 cells; the first synthesis
# of the complete RTL, with TLB_ENTRIES at 8, the smallest accepted depth,
# counted about 91,000, because the FIFOs and mesh buffers hold about 24,500
# flops. The plan is corrected to that count, and function is not cut.
cells = 91000

[limits]
# 3% per rail at 1.25 times full-load power. Static drop is linear in the
# current, so the bar at the workload's own power is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
# M1 to M7 carry signals; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Each enabled SRAM counts at a fixed estimate. Under full load every macro
# can be enabled, so all ten are counted.
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram7_64x256 = 5.0

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["clk_sys"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.008, 0.0857]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.000
uncertainty_ns = [0.008, 0.150]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.000
uncertainty_ns = [0.008, 0.300]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["fab*"]
modes = ["func"]
input_ns = [0.0, 1.400]
output_ns = [0.0, 1.400]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]

# Every other port in functional mode (scan pins) and every port in shift
# mode get 30% of their clock's period on each side. Drivers and loads are
# the same for every port and mode.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one 128-bit hit beat per fabric cycle on each port.
[[goal]]
figure = "bench_hit_beats_per_kcycle"
min = 1000

# A snoop invalidation's first response flit leaves within 8 system cycles,
# in every run that measures it.
[[goal]]
figure = "bench_max_snoop_cycles"
max = 8

# Ten SRAM macros at full size: eight 256x128 and two 64x256.
[[goal]]
figure = "macro_area_um2"
min = 14348.0

# Outline, fixed at RTL freeze: a 1.3:1 rectangle at 54% starting
# utilization of the frozen RTL's synthesized netlist, die 258.660 x 199.530 um.
[[goal]]
figure = "die_area_um2"
min = 51610.0
max = 51611.0
