date,run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-20,placement-early-rtl,2026-12-20-first-placement.rst,3_4_place_resized,-61.5,-33126,-1.2,,,,"RTL before design.json was complete; timing-driven placement; area not recorded"
2026-12-20,placement-plain,2026-12-20-first-placement.rst,3_4_place_resized,-251.7,-609479,-1.4,,,,"same floorplan as the line above; plain global placement"
2026-12-20,first-placement,2026-12-20-first-placement.rst,3_4_place_resized,-15.5,-405,-0.4,2,,29803,"CI flow from an empty build folder; overflow from one global route outside CI (2 on M4, cells still overlapping a macro); cells 15455 um2 with taps and repair buffers, macros 14348 um2; ideal clocks"
2026-12-20,tlb8-placement,2026-12-20-tlb8-placement.rst,3_4_place_resized,-5.7,-32.5,-0.5,,,29145,"TLB_ENTRIES 8; 90,337 cells at synthesis; cells 14797 um2 placed, macros 14348 um2; ideal clocks"
2026-12-20,ci-7813797,2026-12-20-tlb8-placement.rst,3_4_place_resized,-5.7,-32.5,-0.5,,,29145,"clean .ci/run at commit 7813797: same figures as tlb8-placement; CI took 25 min"
2026-12-21,first-route-cts,2026-12-21-first-route.rst,4_1_cts,-2.8,-2.8,-121.8,,,,"clock tree with branches aligned and SRAMs on their branch; setup repair only; hold not repaired; placement parasitics"
2026-12-21,first-route-grt,2026-12-21-first-route.rst,5_1_grt,-18.3,-214.8,-140.7,0,,30294,"global route with setup repair; hold not repaired; detailed route then stopped at 20% of its first iteration (DRT-0255 on port 1 data macro pins)"
2026-12-21,route-fix-grt,2026-12-21-first-route.rst,5_1_grt,-10.5,-41.3,-140.0,0,,30291,"macros snapped to the M4 tracks (no DRT-0418 at pin access); hold not repaired; not detail-routed in this session; RTL of 1807e81"
2026-12-21,hold-repair-cts,2026-12-21-hold-repair.rst,4_1_cts,-14.5,-44.8,-36.9,,,,"RTL b58cca4, flow d455192; SRAM clocks ahead of branch means, setup then bounded hold repair (2,897 cells, RSZ-0064 on SRAM write data); placement parasitics"
2026-12-21,hold-repair-grt,2026-12-21-hold-repair.rst,5_1_grt,-0.7,-0.7,5.0,0,,,"setup repair then hold repair (189 cells) on global-route parasitics; 23.41% of routing resources; area not recorded"
2026-12-21,hold-repair-route,2026-12-21-hold-repair.rst,5_2_route,,,,,39636,,"detailed routing stopped early in its second iteration; the first ended with 39,636 violations, nearly all on M2 and M3, after 1 h 48 min and 38 GB"
2026-12-21,layer-adjust-cts,2026-12-21-hold-repair.rst,4_1_cts,-67.4,,,,,,"commit 112826c; stopped during setup repair after the tree (stalled between -69.3 and -67.4 ps); SRAM clocks 35 to 120 ps ahead of their branch means; hold not reached"
2026-12-21,sram-measured-cts,2026-12-21-sram-measured.rst,4_1_cts,-70.4,,,,,,"commit d952f18; SRAM clock pins by measured arrival (nine of ten within 16 ps of target); stopped during setup repair after the tree, stalled at -70.4 ps on u_port0.u_tlb.s1_allowed from the request FIFO's read pointer"
2026-12-21,layer-reroute-grt,2026-12-21-layer-reroute.rst,5_1_grt,-9.1,,-11.9,0,,,"run hold-repair's global-route database routed again with 0.50/0.40/0.20 layer adjustments, no repair; M2 demand 244,685 (was 312,124), M3 448,481 (was 529,766)"
2026-12-21,layer-reroute-route,2026-12-21-layer-reroute.rst,5_2_route,,,,,33711,,"first iteration 1 h 54 min, 37.6 GB, 33,711 violations (39,636 before); stopped at 20% of the second iteration after 33 min"
2026-12-21,fifo-head-cts,2026-12-21-fifo-head.rst,4_1_cts,-39.3,,-83.9,,,,"RTL 6d613d1 (registered request FIFO head), flow 83a288d, 4 threads; stopped in setup repair after the tree at -39.3 ps on port 0's tag write row; hold is the figure before repair"
2026-12-21,gate-split-cts,2026-12-21-fifo-head.rst,4_1_cts,-46.2,,-88.0,,,,"flow 7901101: 161 wide clock gates split into 801 more; setup before repair -461.3 ps; stopped at -46.2 ps on the same register; hold is the figure before repair"
2026-12-21,density-045-cts,2026-12-21-density.rst,4_1_cts,-49.6,-5129.5,1.9,,,,"placement density 0.45 on the command line, flow 7901101, RTL 6d613d1, 4 threads; setup then bounded hold repair (4,373 cells); placement parasitics"
2026-12-21,density-045-probe,2026-12-21-density.rst,5_2_route,,,,0,33386,,"tree without repair, global route with the flow's layer adjustments, 8 threads; first iteration 2 h 44 min, 39.5 GB; stopped as the second began"
2026-12-21,route-probe,2026-12-21-route-probe.rst,5_2_route,,,,0,2202,,"windows of the density-045 probe database, 4 threads; logic window 100-160 x 0-45 um: first iteration 745 s and 2,202 violations without the tree's non-default rules against 1,692 s and 2,544 with them; 0 violations after the fourth iteration"
2026-12-21,cts-leaf,2026-12-21-cts-leaf.rst,4_1_cts,-10.7,,3.5,,,,"BUFx4 leaf buffers, no dummy loads, no non-default rules (CTS_ARGS on the command line), 4 threads, build/cts2; idle 23.7% and partial 63.4% of full load with placement parasitics, against 23.4% and 62.8% for the flow's tree; not taken"
2026-12-21,first-gds,2026-12-21-first-gds.rst,6_final,-76.9,-25380,-4.9,0,30427,,"RTL 6d613d1, flow b9855c8; CTS 4 threads, routing 8 threads, router stopped after its first iteration (42 min); signoff timing on the extracted layout, no ECO; 1,503 LVS shorts"
2026-12-22,clean-route,2026-12-22-clean-route.rst,6_final,-87.2,-26050,-21.9,0,0,16441,"RTL 6d613d1, flow 726ffe5, from an empty build folder, 8 threads throughout (1 h 40 min to GDS); detailed routing 0 violations after 6 iterations; signoff on the base variant, recorded; the ECO stage failed three times (DRT-1231, a script error, DRT-0206)"
2026-12-22,full-signoff,2026-12-22-full-signoff.rst,eco/6_final,-89.5,-15350,2.0,0,0,16249.8,"RTL e45f6de, flow 2a504ff, ECO 00e4f70; one make signoff from an empty build folder to GDS, hand-off views and every check (3 h 01 min, 8 threads); the ECO left its 160 new nets unrouted and timed changed nets by wire load models; power targets met"
2026-12-22,full-signoff-eco2,2026-12-22-full-signoff.rst,eco/6_final,-35.4,-2895,4.6,0,0,16259.7,"second ECO (commit 70b3e3d) on the routed database of run full-signoff, changed nets estimated from global routes; no open net; sign-off from commit 6322464, recorded"
2026-12-23,cts-pad,2026-12-23-clock-budget.rst,4_cts,-2.2,-29,-4.7,,,,"trial of the padded clock tree on run full-signoff's placement, 4 threads, in a scratch folder; SRAM hookup on the first level below port 0's root gate (fixed in 6a5b25f); 2,494 hold cells"
2026-12-23,clock-budget-route,2026-12-23-clock-budget.rst,6_final,-11.4,-180,-12.1,0,0,,"flow of commit 6a5b25f from an empty build folder, 8 threads; tree stage setup -5.2 ps after repair, 1,895 hold cells; global route +16.7 ps setup after repair, 194 hold cells, no overflow; detailed route 0 violations (49 min); figures from the final report's extraction before the ECO"
2026-12-23,clock-budget-eco,2026-12-23-clock-budget.rst,eco/6_final,2.2,0,0.8,0,1584,,"ECO of commit 5d505b6 on run clock-budget-route: setup +10.1 ps on its own estimate, 122 hold buffers; its routing retry after DRT-1231 ended with 1,584 router markers; second pass crashed (fixed in e1da02b); figures from signoff --only slack,clocks,electrical (no sign-off): setup +2.2 ps SS, hold +0.8 ps SS and +1.3 ps FF, slew 295.9 ps; port skew 31.1 ps SS, clock slew 53.6 ps TT"
2026-12-23,eco-reroute-route,2026-12-23-eco-reroute.rst,6_final,-17.8,-669,-9.2,0,0,,"flow of commit 51a4e02 (stages to the final report from commit da34bfc, identical inputs) from an empty build folder, 8 threads; global route +19.0 ps after repair to a 40 ps margin (stalled at +20.1 ps), 190 hold cells, no overflow; detailed route 0 violations (50 min); figures from the final report's extraction before the ECO"
2026-12-23,eco-reroute-eco,2026-12-23-eco-reroute.rst,eco/6_final,-6.5,-50,0.5,0,0,16130,"first ECO pass of commit 51a4e02: setup margin 40 ps, +27.8 ps on its own estimate, 100 hold buffers, every net routed again from its guides (49.5 min, 0 markers); second pass stopped with RSZ-0074; signoff of commit 6c98e7a: OPEN, setup -6.5 ps SS (17 endpoints), hold +0.5 ps FF and +3.8 ps SS, port skew 28.6 ps, clock slew 53.6 ps, slew 289.6 ps, IR 1.33% VDD and 1.26% VSS, 26 checks pass"
2026-12-23,eco-guides-stops,2026-12-23-eco-guides.rst,eco/edits,,,,,,,"two starts of make signoff at commits 653bf23 and 59fd40d on run eco-reroute's build folder; the ECO's first pass stopped at its own guide check before routing, 10 nets with a pin one gcell off their guides (cells resized or cloned by repair, stale access points); fixed in d139404"
2026-12-23,eco-guides,2026-12-23-eco-guides.rst,eco/6_final,6.1,0,2.0,0,0,16131,"make signoff of commit d139404 with the stages before the ECO kept from run eco-reroute (same inputs); first ECO pass +33.4 ps on its own estimate, 100 hold buffers, every net routed again (43.2 min, 0 markers); second pass found nothing to repair; signoff PASS, 27 checks: setup +6.1 ps SS, hold +2.0 ps FF and +5.1 ps SS, port skew 27.9 ps, clock slew 53.7 ps, slew 286.4 ps, IR 1.33% VDD and 1.25% VSS; own checks 49 items pass; hand-off 50 items pass"
2026-12-23,clean-rebuild,2026-12-23-clean-rebuild.rst,eco/6_final,6.1,0,2.0,0,0,16131,"one make signoff of commit 6f38c04 from a fresh clone and an empty build folder (17:59 to 22:55); every database from floorplan to the ECO's final one byte for byte run eco-guides', GDS and SPEF apart from their dates; signoff PASS, 27 checks, every item as in run eco-guides; own checks 49 items pass; hand-off 50 items pass; signoff --release PASS (29 checks, lock and record among them); release 1.0"
2026-12-24,swfence-1,2026-12-24-swfence.rst,swfence/6_final,,,,0,0,,"functional ECO swfence on release 1.0's rebuilt database (eco/6_final.odb byte for byte release 1.0's); patch 460 cells added, 102 removed, proved by yosys-abc; repair ended at -32.2 ps setup on its estimate (u_port1.u_pipe.fq_issued[1]); routing of 1,192 nets clean on the third start after two DRT-1231 stops; frozen PASS (cells_moved 0, cells_added 496, cells_removed 102, nets_rerouted 1,490); timing and the rest of sign-off not run"
2026-12-24,swfence-2,2026-12-24-swfence-2.rst,swfence/6_final,5.1,0,2.0,0,0,16168,"make swfence-timing at commit 2cf5902 on run swfence-1's build folder: the patch and routed database byte for byte swfence-1's (eco_patch.py with a fixed hash seed); 12 SLVT swaps on the routed database took setup from -22.7 ps (signoff on swfence-1's layout) to +5.1 ps with no cell moved and no wire changed; signoff OPEN, 28 checks passed, equiv open as a tool: row (16 request-FIFO parity bits undecided), scripts/equiv_points.py proves them; own checks 50 items pass; hand-off 50 items pass; --release and the clean rebuild not run"
2026-12-25,swfence-3,2026-12-25-swfence-3.rst,swfence/eco_edits,-9.9,,-21.4,,,,"six more corrections of revision 2 in the ECO patch, on release 1.0's database rebuilt from an empty folder byte for byte; patch 144 changed roots, 113 registers and 3 clock gates added, 2,982 cells added, 825 removed, all 260 patched roots proved; setup and hold are repair's estimates (placement parasitics, hold on an untouched path); routing stopped three times on DRT-1231 and was on its fourth start when recorded; timing stage, signoff, own checks and hand-off not run"
2026-12-25,swfence-4,2026-12-25-swfence-4.rst,swfence/6_final,6.0,0,1.9,0,0,,"seventh correction (CTRL TLB enables written a cycle after the port enables) and four bench sequences from an independent review; patch 146 changed roots, 116 registers and 4 clock gates added, 2,592 cells added, 811 removed, all 266 patched roots proved; a first layout read -333.5 ps setup and -54.4 ps hold once extracted (repair blind to the patch wires) and was redone; this one routed clean on the second start, -36.8 ps setup after extraction, +6.0 ps after 32 SLVT swaps; signoff subset at commit 919e213: frozen, slack, corners, parasitics, crossings, placement, structure pass, electrical fails on 2 slew pins (320.2 ps), clocks fails on one clock pin (84.2 ps at TT, s1_error), equiv open (tool: row); drc, lvs, power, ir, gatesim, hand-off and a whole signoff run not run"
2026-12-25,swfence-5,2026-12-25-swfence-5.rst,swfence/6_final,6.1,0,1.6,0,0,16343,"the six corrections, the seventh, and reset synchronizers set by their pins, as one ECO on release 1.0's database; patch 150 changed roots, 12 synchronizer flops swapped to DFFASRHQNx1 and out of the scan chains, 2,712 cells added, 797 removed, 294 roots proved; a first layout showed five ECO-script faults (scan chain broken behind buffers, unbuffered reset port, frozen list, reset crossings and SDC, hold -1.37 ps) and was redone; this one routed clean on the first start, 5 RVT swaps for hold and 19 SLVT swaps for setup; whole signoff at commit d4be8c5 OPEN, 27 passed, mutants and equiv open on tool: rows; own checks 50 items pass; hand-off 52 items pass; clean rebuild and --release not run"
2026-12-26,swfence-6,2026-12-26-swfence-6.rst,swfence/6_final,4.6,0,1.6,0,0,16343,"run swfence-5's RTL patch with the request FIFOs' 16 parity-bit cones copied whole from the patched synthesis (eco_patch.py --rebuild) and the bench's reset pins driven by edge-triggered processes; patch 166 changed roots, 3,052 cells added, 1,137 removed, 310 roots proved; a first layout met DRT-1231 twice and routed clean on its third start, then its timing stage stopped at +4.58 ps against a 5 ps target; with both pins listed and a 4 ps target the layout routed clean on the first start; a first whole signoff failed electrical (328.3 ps slew on net16199 at SS), mended by an SLVT driver in the timing stage's new slew step; whole signoff at commit 85bae55 PASS, 29 passed, equiv and mutants pass, signoff/pending empty; own checks 49 items pass; hand-off 52 items pass; clean rebuild and --release not run"
