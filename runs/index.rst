Run table
=========

Each row is one run of the flow that decided something. Its record, where
there is one, gives the tool's own lines, the diagnosis and the fix.
Slack is at the SS corner in func mode, in ps. Cell area excludes macros,
taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-place-32
     - a283ce9
     - placed, ideal clocks
     - +0.7
     - 0
     - not timed
     - 0
     - not run
     - not recorded
   * - trial-place-24
     - 26c07bb
     - placed, ideal clocks
     - +6.3
     - 0
     - not timed
     - 0
     - not run
     - 8,648 (flops as scan twins)
   * - scan-place-24
     - 1740ea5
     - placed with scan flops and chains, ideal clocks
     - -9.9 (scan enable pins)
     - -284.4
     - not timed
     - 0
     - not run
     - not recorded
   * - cts-24
     - 1740ea5
     - clock tree and repair at SS and FF
     - 0.0
     - 0
     - +8.0 (FF)
     - not routed
     - not run
     - 10,146 (all cells)
   * - cts-24-hold-cells
     - 82b13b1
     - clock tree and repair at SS and FF, HB hold cells
     - 0.0
     - 0
     - +3.3 (FF)
     - not routed
     - not run
     - 9,802 (all cells)
   * - place-24
     - fd835a2
     - placed with scan flops and chains, scan enable free in the flow
     - +2.4
     - 0
     - not timed
     - 0
     - not run
     - not recorded
   * - cts-24-scan-en-free
     - fd835a2
     - clock tree and repair at SS and FF
     - 0.0
     - 0
     - +4.3 (FF)
     - not routed
     - not run
     - 9,832 (all cells)
   * - route-24
     - b49ff7e
     - global route and repair
     - -26.5
     - -1,179.3
     - +2.0 (FF)
     - 0
     - not run
     - 9,935 (all cells)
   * - route-24
     - f5515d8
     - detailed route, fill, extraction (flow's timing)
     - -27.0
     - -586.9
     - -16.3 (SS, scan-in pins)
     - 0
     - 0 router markers
     - 9,935 (all cells)
   * - signoff-route-24
     - f5515d8
     - whole sign-off run on the routed database
     - -27.0
     - -586.9
     - -4.4 (FF, scan-in pins)
     - 0
     - see record
     - 9,935 (all cells)
   * - signoff-route-24-record
     - c4f802a
     - whole sign-off run with --record on the same database
     - -27.0
     - -586.9
     - -4.4 (FF, scan-in pins)
     - 0
     - see record
     - 9,935 (all cells)
   * - eco-dev
     - 193dc99
     - ECO on unrouted copies of the base, through global route
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 30 cells added
   * - pdn-probe
     - 49d9197
     - power grid; the kit's deck on M4 to M9 only, as a probe
     - not timed
     - not timed
     - not timed
     - not routed
     - M6.W.2 0 (2,575 in the first pass's GDS)
     - not recorded
   * - cts-24-d40
     - 49d9197
     - clock tree and repair, sink clusters of 40 um
     - 0.0
     - 0
     - +2.6 (FF)
     - not routed
     - not run
     - 10,047 (all cells)
   * - cts-24-pass2
     - 5e45241
     - clock tree and repair, default clusters, new grid's placement
     - 0.0
     - 0
     - -0.2 (FF)
     - not routed
     - not run
     - 10,149 (all cells)
   * - route-24-pass2
     - 5e45241
     - global route, two repair rounds
     - 0.0
     - 0
     - +6.4 (FF)
     - 0
     - not run
     - 10,235 (all cells)
   * - route-24-pass2
     - 5e45241
     - detailed route, fill, extraction (flow's timing)
     - -62.1
     - -1,742.9
     - -2.4 (FF)
     - 0
     - 0 router markers
     - 10,235 (all cells)
   * - route-repair-test-2
     - 5e45241
     - first pass's routed database, 47 nets rerouted with other guides cleared
     - not timed
     - not timed
     - not timed
     - not run
     - 1,092 router markers, 1 by the sign-off's routing check
     - not recorded
   * - route-repair-pass2
     - 5e45241
     - repair on the routed database, changed nets routed among standing wires
     - +6.6 (repair's estimate)
     - not timed
     - +10.0 (FF, repair's estimate)
     - not run
     - 2,555,806 router violations after the first iteration; the router stopped
     - not recorded
   * - route-repair-pass2b
     - 645dce4
     - the same repair, then a fresh global and detailed route of every net
     - -31.7
     - -182.7
     - -21.9 (FF, 13 endpoints)
     - 0
     - 0 router markers
     - 10,259 (all cells)
   * - vt-swap-test
     - 645dce4
     - threshold-voltage swaps on the second pass's routed database, fill, GDS (scratch folder)
     - 0.0
     - 0
     - -2.9 (FF, 2 endpoints)
     - 0
     - not run
     - 10,235 (all cells)
   * - signoff-vt-test
     - 645dce4
     - sign-off's slack, electrical and clocks checks alone on vt-swap-test
     - +14.4
     - 0
     - -2.9 (FF, 2 endpoints)
     - 0
     - not run
     - 10,235 (all cells)
   * - route-clock-test
     - 645dce4
     - one register's clock pin moved, two nets routed among standing wires
     - not timed
     - not timed
     - not timed
     - not run
     - 1,047,410 router violations at 30% of the first iteration; stopped
     - not recorded
   * - signoff-pass2-nopatch
     - c79e1b9
     - whole sign-off run on the swaps written from the extracting session (patches lost)
     - +14.4
     - 0
     - -2.9 (FF, 2 endpoints)
     - 0
     - lvs 516 open nets; drc 31,512 V1.M2.EN.2 and others
     - 10,235 (all cells)
   * - eco-pass2
     - c79e1b9
     - ECO on that base, every net routed again on the base's guides
     - -17.5 (placement estimate)
     - -32.5
     - -25.9 (FF, placement estimate)
     - 0
     - killed by the out-of-memory killer in the first detailed-route iteration
     - not recorded
   * - vt-pass2
     - 78dfe27
     - the base: second pass's detailed route, threshold-voltage swaps on a fresh copy, fill, GDS (flow's timing)
     - 0.0
     - 0
     - -2.4 (FF, 2 endpoints)
     - 0
     - 0 router markers (second pass)
     - 10,235 (all cells)
   * - signoff-pass2
     - 78dfe27
     - whole sign-off run with --record on the base (log in signoff-pass2.log)
     - +4.0
     - 0
     - -2.4 (FF, 2 endpoints)
     - 0
     - 0 (drc, 116 of 576 windows; routing check clean)
     - 10,235 (all cells)
   * - signoff-pending-pass2
     - 78dfe27
     - sign-off's slack and electrical checks alone, with the pending rows of the next commit
     - +4.0
     - 0
     - -2.4 (FF, 2 endpoints)
     - 0
     - not run
     - 10,235 (all cells)
   * - route-fix-test1
     - uncommitted
     - repair with new cells on the base (179 hold cells, 1 slew split, 1 clock pin moved), only the 360 changed nets routed again among the standing wires; stopped
     - 0.0 (estimate)
     - 0
     - +10.0 (FF, estimate)
     - 0
     - DRT-1231 on an untouched scan-enable pin; 2,173 markers after the first iteration
     - 10,252 (all cells)
   * - route-fix-test2
     - uncommitted
     - the same with a 5 ps hold margin (15 cells, 32 nets); stopped
     - 0.0 (estimate)
     - 0
     - +5.2 (FF, estimate)
     - 0
     - the same DRT-1231, 515 markers at 30% of the first iteration
     - 10,236 (all cells)
   * - route-fix-all1
     - uncommitted
     - the same fixes at a 10 ps margin, every wire taken up and each net routed again on its guides
     - 0.0 (estimate)
     - 0
     - +10.0 (FF, estimate)
     - 0
     - 0 markers after 7 iterations in 76 min; the database was lost to a report path that the script did not expand
     - 10,252 (all cells)
   * - select-copies-gr
     - uncommitted RTL change (record Experiments for the next base)
     - copies of the crossbar's rotate and keep selects, to global route
     - 0.0 (-47.4 before repair)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 10,220 (all cells)
   * - tree-structure-gr
     - uncommitted tree scripts (record Experiments for the next base)
     - clock tree balanced by its structure, no pad buffers, to global route
     - 0.0 (-154.9 before repair)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 10,199 (all cells)
   * - fix-pass2
     - 82698e4
     - repair on the routed base with new cells (179 hold cells, 1 slew split, 1 clock pin moved), every net routed again on its guides at 14 threads
     - -5.2 (9 endpoints)
     - -20.6
     - +7.7 (FF)
     - 0
     - 0 router markers, 0 antenna violations
     - 10,253 (all cells)
   * - vt2-pass2
     - 82698e4
     - second threshold-voltage pass on the repair's wires (10 swaps), fill, GDS (flow's timing)
     - 0.0 (+3.5 worst path)
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers
     - 10,253 (all cells)
   * - signoff-pass3
     - 82698e4
     - whole sign-off run with --record on the repaired base (log in signoff-pass3.log)
     - +3.5
     - 0
     - +7.6 (FF)
     - 0
     - 0 (drc, 116 of 576 windows; 58 more with seed 2; routing check clean)
     - 10,253 (all cells)
   * - eco-route1
     - ca9c10c (route stage)
     - functional ECO on the signed-off base: patch placed, every net routed again on its guides at 14 threads, then the base's threshold-voltage pass (96 swaps)
     - -0.8 (-57.1 before the swaps)
     - -0.8
     - +8.2 (FF)
     - 0
     - 0 router markers, 0 antenna violations
     - 10,256 (all cells)
   * - eco-route2
     - ca9c10c
     - the same with the flop swaps of eco/eco_vt.tcl (2 flops to SLVT)
     - 0.0 (+12.9 on that path)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers
     - 10,256 (all cells)
   * - eco-signoff1
     - ca9c10c
     - whole ECO sign-off on eco-route2: SIGNOFF FAIL on electrical (30 pins over the slew limit on net10043), 28 checks passed
     - +5.0
     - 0
     - +8.1 (FF)
     - 0
     - 0 (drc default draw, routing check clean)
     - 10,256 (all cells)
   * - eco-fix
     - ca9c10c
     - the base's repair with new cells on the ECO (1 slew split, 45 hold cells), every net routed again, second threshold-voltage pass (0 swaps), final stage
     - 0.0
     - 0
     - +8.9 (FF)
     - 0
     - 0 router markers, 0 antenna violations
     - 10,261 (all cells)
   * - eco-signoff2
     - ca9c10c
     - whole ECO sign-off with --record (log in eco-signoff2.log): SIGNOFF OPEN, 28 checks passed, open only the clock-tree goals
     - +6.6
     - 0
     - +8.9 (FF)
     - 0
     - 0 (drc default draw; seed 2 in eco-drc-seed2)
     - 10,261 (all cells)
   * - drc-seed3 to drc-seed7
     - 82698e4
     - the drc check alone on the base with seeds 3 to 7 (116 windows each; 36, 18, 12, 12 and 6 not read before)
     - not timed
     - not timed
     - not timed
     - not run
     - 0 each; 258 of the L's 432 windows read over seven draws
     - not recorded
   * - signoff-pass4
     - ca9c10c
     - the base's whole sign-off in one make signoff with --record, with the clock-tree goals in (log in signoff-pass4.log): SIGNOFF OPEN, 27 checks passed, goals open (93.5 ps, 437.3 ps)
     - +3.5
     - 0
     - +7.6 (FF)
     - 0
     - 0 (drc default draw, routing check clean)
     - 10,253 (all cells)
   * - eco-drc-seed2
     - ca9c10c
     - the drc check alone on the ECO's database with seed 2 (116 windows, 58 not read by the default draw)
     - not timed
     - not timed
     - not timed
     - not run
     - 0; 174 of the L's 432 windows read over two draws
     - not recorded
   * - tree-copies-gr
     - 4db57c2 with FLOW_GATE_CLONE_UM = 40 (record Experiments for the next base)
     - a copy of the clock gate for each cluster of far registers (117 copies), tree, repair and global route on the base's placement
     - 0.0 (-102.0 before repair)
     - 0
     - +10.0 (FF)
     - 0
     - not run
     - 10,260 (all cells)
   * - tree-lvt-cts
     - 90c1ccf with FLOW_GATE_CLONE_UM = 40 (record Third pass)
     - gate copies at 40 um with the LVT tree, tree and its repair on the base's placement
     - 0.0 (-128.3 before repair)
     - 0
     - -1.0 (FF)
     - not run
     - not run
     - 10,175 (all cells)
   * - tree-slvt-cts
     - the tree settings of the commit that records it (record Third pass)
     - gate copies at 40 um with SLVT tree buffers and clock gates, tree and its repair on the base's placement; register insertion 355.4 ps, skew 31.3 ps at SS
     - 0.0 (-110.2 before repair)
     - 0
     - +5.3 (FF)
     - not run
     - not run
     - 10,066 (all cells)
   * - vt-flops-test
     - the route_vt.tcl of the commit that records it (record Third pass)
     - the threshold-voltage pass with flop swaps on a copy of signoff-pass4's detailed-route database: 176 swaps as before and 2 flops, 178 in all
     - 0.0 (-62.1 before swaps)
     - 0
     - -2.4 (FF, as before)
     - not run
     - not run
     - 10,235 (all cells)
   * - pass3-gr
     - the flow of the commit that records it (record Third pass)
     - global route and its two repair rounds on the SLVT tree with gate copies; register skew 40.0 ps, mean insertion 372.3 ps at SS by global-route parasitics
     - 0.0 (-156.1 before repair)
     - 0
     - +10.0 (FF)
     - 0 (22.54% of tracks)
     - not run
     - 10,161 (all cells)
   * - pass3-dr
     - the flow of the commit that records it (record Third pass)
     - detailed route on pass3-gr's database, 88 min at 10 threads
     - -71.3 (extracted, before swaps)
     - -1,066.5
     - +3.2 (FF)
     - 0
     - 0 router markers, 0 antenna violations
     - 10,161 (all cells)
   * - pass3-vt1
     - the flow of the commit that records it, before the path fix (record Third pass)
     - threshold-voltage pass with flop swaps: crashed in OpenSTA after the first path's flop swaps
     - -11.1 (after 192 swaps)
     - -26.3
     - +3.2 (FF)
     - not run
     - not run
     - 10,161 (all cells)
   * - pass3-vt2
     - the flow of the commit that records it (record Third pass)
     - the same pass with each path's pins read before any swap: 197 swaps and 8 flops
     - 0.0
     - 0
     - +3.2 (FF)
     - not run
     - not run
     - 10,161 (all cells)
   * - pass3-fix
     - the flow of the commit that records it (record Third pass)
     - repair with new cells on pass3-vt2's database: 164 hold cells, every net routed again (68 min at 14 threads, 0 markers), then the second threshold-voltage pass (8 swaps)
     - 0.0 (-2.5 before the second pass)
     - 0
     - +8.3 (FF)
     - not run
     - 0 router markers, 0 antenna violations
     - 10,178 (all cells)
   * - signoff-pass5
     - b36e737 with the base's clock-tree rows still pending (record Third pass)
     - the base's whole sign-off with --record on the third pass's final database: SIGNOFF FAIL on goals only, since the two pending rows had nothing left to excuse (46.3 ps, 327.7 ps)
     - +5.1
     - 0
     - +8.3 (FF)
     - 0
     - 0 (drc default draw, routing check clean)
     - 10,178 (all cells)
   * - signoff-pass6
     - the commit that records it, flow scripts of b36e737 (record Third pass; log in signoff-pass6.log)
     - the same whole run with --record after the base's pending rows were removed: SIGNOFF PASS, 28 checks passed; register skew 46.3 ps, mean insertion 327.7 ps at SS
     - +5.1
     - 0
     - +8.3 (FF)
     - 0
     - 0 (drc default draw, 116 of the L's 432 windows)
     - 10,178 (all cells)
   * - drc-pass6-seed2
     - the commit that records it, on signoff-pass6's database
     - the drc check alone with seed 2 on the third pass's base (116 windows, 58 not read by the default draw)
     - not timed
     - not timed
     - not timed
     - not run
     - 0; 174 of the L's 432 windows read over two draws
     - not recorded
   * - drc-pass6-seed3
     - the commit that records it, on signoff-pass6's database
     - the drc check alone with seed 3 on the third pass's base (116 windows, 35 not read before)
     - not timed
     - not timed
     - not timed
     - not run
     - 0; 209 of the L's 432 windows read over three draws
     - not recorded
   * - pass7-fix
     - 689b006 (record Third pass)
     - the repair stage that adds hold cells only with a route, on pass3-vt2's database: hold met (+3.2 ps at FF), nothing listed, no wire taken up; second threshold-voltage pass: 0 swaps
     - 0.0
     - 0
     - +3.2 (FF)
     - not run
     - the detailed route's (0 markers)
     - 10,161 (all cells)
   * - signoff-pass7
     - 689b006 (record Third pass; log in signoff-pass7.log)
     - whole sign-off with --record on that database: SIGNOFF PASS, 28 checks passed; register skew 47.4 ps, mean insertion 326.9 ps at SS
     - +5.7
     - 0
     - +3.2 (FF)
     - 0
     - 0 (drc default draw)
     - 10,161 (all cells)
   * - eco7-cone1
     - 61fda5e (record Functional ECO on the rebuilt base)
     - ECO cone on signoff-pass7's base: stopped, 351 endpoints only in the base (the tree stage's 117 clock-gate copies)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - eco7-route1
     - 689b006 (same record)
     - cone passes (copies read as their originals); stopped in the patch's hold repair, RSZ-3009 on the new scan hop into a held base flop
     - -24.9 (placed)
     - -46.5
     - -14.8 (FF, placed)
     - not run
     - not run
     - not recorded
   * - eco7-route2
     - 909eab0 (same record)
     - base flop freed for the hold repair; every wire taken up, route of every net (about 58 min at 14 threads)
     - -26.2
     - -56.6
     - +2.8 (FF)
     - 0
     - 0 router markers
     - 10,164 (all cells)
   * - eco7-vt1
     - c225cd2 (same record)
     - threshold-voltage pass: OpenSTA stopped twice reading the hold paths after a setup-slack lookup (also before the full timing update of c225cd2)
     - -2.8 (after setup swaps)
     - -4.5
     - +2.8 (FF)
     - not run
     - not run
     - not recorded
   * - eco7-vt2
     - 537ce10 (same record)
     - the pass with every path's pins read first: 12 swaps; two rotate-select paths left at -2.8 ps with every cell SLVT
     - -2.8
     - -4.5
     - +2.8 (FF)
     - not run
     - not run
     - 10,164 (all cells)
   * - eco7-fix
     - efeec1f (same record)
     - repair: 115 cells sized up (18 to a larger drive), 2 hold cells, every net routed again (55 min, 0 markers); second pass 3 swaps
     - 0.0
     - 0
     - +6.4 (FF)
     - not run
     - 0 router markers, 0 antenna violations
     - 10,165 (all cells)
   * - eco-signoff7
     - 155958f (same record; log in eco-signoff7.log)
     - whole sign-off of the ECO with --record: SIGNOFF PASS, 29 checks; 34 cells added, 2 moved, 1 removed, 128 resized; skew 45.2 ps, insertion 326.9 ps
     - +7.2
     - 0
     - +5.2 (TT)
     - 0
     - 0 (drc default draw)
     - 10,165 (all cells)
   * - drc-pass7-seed2
     - the commit that records it, on signoff-pass7's database
     - the drc check alone with seed 2 (116 windows, 58 not read by the default draw)
     - not timed
     - not timed
     - not timed
     - not run
     - 0; 174 of the L's 432 windows read over two draws
     - not recorded
   * - drc-eco7-seed2
     - the commit that records it, on eco-signoff7's database
     - the drc check alone with seed 2 on the ECO (116 windows, 59 not read by the default draw)
     - not timed
     - not timed
     - not timed
     - not run
     - 0; 175 of the L's 432 windows read over two draws
     - not recorded
   * - release-1
     - 3cb6424
     - clean clone, make signoff: base from synthesis to GDS in 2 h 3 min; sign-off refused --record with --release
     - met (flow's final report, 0 failing endpoints)
     - 0
     - +3.2 (FF, flow's final report)
     - 0
     - 0 router markers
     - 10,161 (all cells)
   * - release-2
     - 3cb6424
     - same clone: base sign-off with --release SIGNOFF PASS (28 checks); ECO to GDS in 1 h 52 min; ECO sign-off failed with no patched bench built
     - +5.7 (base)
     - 0
     - +3.2 (FF, base)
     - 0
     - 0 (drc default draw, base)
     - 10,161 (base, all cells)
   * - release-3
     - 961be7e (record Release 1.0; logs release-base.log, release-eco.log)
     - same clone, make signoff with --release: SIGNOFF PASS for both (28 and 29 checks), own checks pass; every stage up to date
     - +5.7 / +7.2
     - 0
     - +3.2 (FF) / +5.2 (TT)
     - 0
     - 0 (drc default draw)
     - 10,161 / 10,165 (all cells)
   * - eco-inc-stored
     - db87924 (record Functional ECO among the standing wires)
     - ECO route with the base route's stored pin access: not routed, 320 swapped cells hold their old master's access index
     - not timed
     - not timed
     - not timed
     - 0 (patch's incremental global route)
     - not run
     - not recorded
   * - eco-inc-guides
     - db87924
     - ECO route with every standing net's guides kept; stopped at 30% of the first iteration, every guided net being routed again
     - not timed
     - not timed
     - not timed
     - 0
     - 603 at 30% of the first iteration
     - not recorded
   * - eco-inc-diag
     - db87924
     - ECO route with standing nets' guides cleared, two iterations
     - not timed
     - not timed
     - not timed
     - 0
     - 1,443 (1,416 at standing clock pins against the non-default rule)
     - not recorded
   * - eco-inc3
     - db87924
     - ECO route of 49 changed nets and 5 neighbours among the standing wires, non-default rules off for the route; then the ECO's later stages to GDS
     - +5.7
     - 0
     - +3.2 (FF)
     - 0
     - 0 router markers
     - 10,164 (all cells)
   * - eco-signoff8
     - db87924 (log in eco-signoff8.log)
     - ECO sign-off with --record: SIGNOFF PASS, 29 checks; nets_rerouted 484, cells added 32, moved 0
     - +5.7
     - 0
     - +3.2 (FF)
     - 0
     - 0 (drc default draw)
     - 10,164 (all cells)
   * - eco-inc4
     - this commit (record Functional ECO among the standing wires)
     - eco-inc3's route with the base's wires put back on the 427 standing clock nets; the later stages to GDS
     - +5.7
     - 0
     - +3.2 (FF)
     - 0
     - 0 router markers
     - 10,164 (all cells)
   * - eco-signoff9
     - this commit (log in eco-signoff9.log)
     - ECO sign-off with --record: SIGNOFF PASS, 29 checks; nets_rerouted 57, cells added 32, moved 0
     - +5.7
     - 0
     - +3.2 (FF)
     - 0
     - 0 (drc default draw; seed 2 on eco-inc3's GDS)
     - 10,164 (all cells)
   * - drc-base-seeds-1.1
     - db87924, on the rebuilt base
     - the drc check alone with the default draw and seeds 2 and 3 (116 windows each; 116, 58 and 35 not read before)
     - not timed
     - not timed
     - not timed
     - not run
     - 0 each; 209 of the L's 432 windows read
     - not recorded
   * - eco-slack
     - this commit, on the databases of eco-inc4 and the rebuilt base
     - make eco-slack: endpoint slack ECO against base with the SPEF read before the SDC; 379 (SS) and 139 (FF) moved by over 1 ps, all in the fan-out of the 1,770 nets whose extraction differs
     - +5.7
     - 0
     - +3.2 (FF)
     - not run
     - not run
     - not recorded
   * - release-1.1
     - d2847ea (record Release 1.1; logs release-1.1-base.log, release-1.1-eco.log)
     - clean clone beside the locked limits, one make signoff with --release in 4 h 7 min 51 s: SIGNOFF PASS for both (29 and 30 checks, lock passing), own checks pass; base files release 1.0's, ECO files eco-inc4's
     - +5.7 / +5.7
     - 0
     - +3.2 (FF) / +3.2 (FF)
     - 0
     - 0 / 0 (drc default draw)
     - 10,161 / 10,164 (all cells)
   * - drc-seeds-1.1
     - the final databases of release-1.1 (base files of release 1.0, ECO files of eco-inc4; record Functional ECO among the standing wires)
     - the drc check alone: base default and seeds 2 to 9, ECO default and seeds 2 to 8; the last draws added 5 and 7 windows
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in every draw; 272 (base) and 268 (ECO) of the L's 432 windows read
     - not recorded
   * - synth-diff
     - db87924
     - synthesis of the frozen and the patched RTL with ABC's figures after each step
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 60,559 and 52,853 cells
   * - fast-correlation
     - f0ad7b3 (record 1.12 GHz speed grade)
     - every register data pin of the base's global-routed and detailed-routed databases, estimate against extraction: outside the crossbar 99.9% lose at most 20 ps, the crossbar's select paths up to 96 ps; sets the grade's 20 ps margin
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - fast-trial
     - d5739a1 (record 1.12 GHz speed grade)
     - frozen RTL with the grade's constraints at 892 ps, to global route (5 threads, 10 ps margin)
     - +6.3 (-124.4 before repair)
     - 0 (-14,790.8 before repair)
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 10,375 (all cells)
   * - fast-rtl-steps
     - d5739a1 (record 1.12 GHz speed grade)
     - the grade's RTL changes one at a time, each synthesized and placed (2 threads): rotate-select copies, then L-set copies; the full patch is run fast-gr's
     - -173.6 and -37.4 before repair
     - -5,965.5 and -3,058.2 before repair
     - not timed
     - 0
     - not run
     - not recorded
   * - fast-gr
     - f0ad7b3 (record 1.12 GHz speed grade)
     - the grade's patched RTL at 892 ps with a 20 ps margin, to global route (10 threads)
     - +20.1 (-48.5 before repair)
     - 0 (-5,035.9 before repair)
     - +10.0 (FF, estimate)
     - 0
     - not run
     - 9,858 (all cells)
   * - fast-route1
     - 2aab085 (record 1.12 GHz speed grade; sign-off figures committed in 6c4c793)
     - the grade from run fast-gr's global route: detailed route, the stages on the routed database with the patched copies (7 slew swaps, 171 cells with a port repeater and 169 hold cells, every net routed again), final; make signoff-fast with --record: SIGNOFF PASS, 28 checks; outline 233.28 um, not the base's
     - +15.0
     - 0
     - +8.6 (FF)
     - 0
     - 0 (drc default draw)
     - 9,875 (all cells)
   * - fast-power
     - 93b3e70 (record 1.12 GHz speed grade)
     - sign-off's power check of release 1.1's base and of run fast-route1 side by side, TT with the workload's activity: 108.35 and 113.88 mW
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - release-1.2
     - 6c4c793 (record 1.12 GHz speed grade)
     - clean clone beside the locked limits, one make signoff-fast with --release: the base's outline, detailed route clean, then the repair stage stopped on a tie cell's slew split (RSZ-0211), exit 2 after 1 h 48 min
     - 0 (+17.3 at global route)
     - 0
     - +1.3 (FF, before the stages)
     - 0
     - 0 router markers
     - 9,899 (all cells, global route)

   * - fast-route2
     - ea3b7a5 (record 1.12 GHz speed grade; sign-off figures committed in e51879c)
     - run release-1.2's folder from its detailed route at the base's outline: the repair stage (port repeater, tie net split, 239 hold cells, every net routed again in 47 min), final; make signoff-fast with --record: SIGNOFF PASS, 28 checks; own checks pass
     - +31.5 (+30.4 before the stages)
     - 0
     - +8.8 (FF; +1.3 before the stages)
     - 0
     - 0 (drc default draw)
     - 9,924 (all cells)
   * - fast-power2
     - e51879c (record 1.12 GHz speed grade)
     - sign-off's power check of release 1.1's base and of run fast-route2 side by side, TT with the workload's activity: 108.35 and 114.14 mW
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - release-1.2b
     - e51879c (record 1.12 GHz speed grade, section Release 1.2; log excerpt release-1.2-fast.log)
     - clean clone beside the locked limits, one make -f fast/fast.mk signoff-fast with --release in 3 h 2 min 12 s: SIGNOFF PASS, 29 checks, lock and record passing, own checks and views pass; 6_final.v and 6_final.def are run fast-route2's files
     - +31.5
     - 0
     - +8.8 (FF)
     - 0
     - 0 (drc default draw)
     - 9,924 (all cells)
   * - fast-drc-seeds
     - the grade's final database (run fast-route2's files, rebuilt by release-1.2b; record 1.12 GHz speed grade)
     - the drc check alone with seeds 2 to 13 beside the default draw, then fast/drc_classes.py; the last draws added 3 to 6 windows each, so a draw that adds none was not reached
     - not timed
     - not timed
     - not timed
     - not run
     - 0 in every draw; 280 of the L's 432 windows read
     - not recorded
   * - signoff-shift
     - 6e14488 (record Scan enable timed in shift mode)
     - the base rebuilt from an empty build folder (4 h 45 min of stages; 6_final.v and 6_final.def are release 1.0's files), then signoff with --record and scan_en timed in shift mode: SIGNOFF PASS, 28 checks; scan_en setup +2,081.6 ps at SS, hold +29.4 ps at FF; own checks pass
     - +5.7 (+2,081.8 in shift, from scan_en)
     - 0
     - +3.2 (FF)
     - 0
     - 0 (drc default draw)
     - 10,161 (all cells)
   * - eco-shift
     - 6e14488 (record Scan enable timed in shift mode)
     - the ECO's stages on the rebuilt base: its route among the standing wires was stopped by the out-of-memory killer (30.4 GB beside the base's sign-off), started again, and was stopped before sign-off
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - fast-shift
     - 6e14488 (record Scan enable timed in shift mode)
     - the grade's stages to global route beside the base's, then its detailed route, stopped by hand at 18:40 to free memory for the ECO; scripts/scan_en_paths.tcl on the global-routed database with placement estimates: scan_en setup +2,339.3 ps at SS, hold +11.6 ps at FF
     - 0.0 (global route, after repair)
     - 0
     - +10.0 (FF, global route)
     - 0
     - not run
     - 9,899 (all cells, global route)
   * - eco-shift2
     - d44e4f1 (record Scan enable timed in shift mode)
     - the ECO's stages from its first threshold-voltage pass on the rebuilt base (7 swaps, no repair change, no second-pass swap; 6_final.v and 6_final.def are run eco-inc4's files), then signoff with --record and scan_en timed in shift mode: SIGNOFF PASS, 29 checks; scan_en setup +2,082.0 ps at SS, hold +29.4 ps at FF; own checks and views pass
     - +5.7 (+2,082.0 in shift, from scan_en)
     - 0
     - +3.2 (FF)
     - 0
     - 0 (drc default draw)
     - 10,164 (all cells)
   * - fast-shift2
     - d44e4f1 (record Scan enable timed in shift mode)
     - the grade's stages from its detailed route (6_final.v and 6_final.def are run fast-route2's files), then signoff with --record and scan_en timed in shift mode: SIGNOFF PASS, 28 checks; scan_en setup +2,099.3 ps at SS, hold +21.5 ps at FF; own checks and views pass
     - +31.5 (+2,099.3 in shift, from scan_en)
     - 0
     - +8.8 (FF)
     - 0
     - 0 (drc default draw)
     - 9,924 (all cells)

Records: `Trial placement <trial_placement.rst>`_, `Placement with scan flops <scan_placement.rst>`_, `Clock tree and repair <clock_tree.rst>`_, `First routing pass <routing.rst>`_, `Functional ECO on unrouted copies <eco_dev.rst>`_, `Second routing pass <second_pass.rst>`_, `Repair on the routed database <route_repair.rst>`_, `Experiments for the next base <next_base.rst>`_, `Functional ECO on the signed-off base <eco_route.rst>`_, `Third pass: gate copies and an SLVT clock tree <third_pass.rst>`_, `Functional ECO on the rebuilt base <eco_rebuilt.rst>`_, `Release 1.0 <release.rst>`_, `Functional ECO among the standing wires <eco_incremental.rst>`_, `Release 1.1 <release_1_1.rst>`_, `1.12 GHz speed grade <speed_grade.rst>`_, `Scan enable timed in shift mode <scan_en_shift.rst>`_.
