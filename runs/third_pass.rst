Third pass: gate copies and an SLVT clock tree
==============================================

The base of run signoff-pass4 misses both clock-tree goals of the
specification's section Clock tree: register skew 93.5 ps against 50 ps and
mean register insertion 437.3 ps against 350 ps at SS. The record
Experiments for the next base traced the skew to registers placed far from
their clock gate's group, and showed that a copy of the gate for each far
cluster (FLOW_GATE_CLONE_UM = 40) brings the skew to 38.2 ps at global
route. This pass rebuilds the base from the tree stage with the gate copies
on the same placement (4_place.odb of commit 82698e4; the stages up to
placement were not rerun).

Tree buffers: LVT against SLVT (runs tree-lvt-cts and tree-slvt-cts)
--------------------------------------------------------------------

The insertion is the tree's own delay down to the slowest gated group, to
which every other group is padded. Two trees were built side by side on the
same placed database, both with the gate copies at 40 um: one with the
base's LVT tree buffers (BUFx12) and clock gates (ICGx4), one with their
SLVT twins. Pad buffers stay LVT BUFx2 in both. Figures are the tree
stage's own log lines (flow/cts.tcl and flow/cts_repair.tcl) on each
database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (after the tree and its repair)
     - LVT tree
     - SLVT tree
   * - clock gates (with copies), pad buffers
     - 224, 595
     - 224, 530
   * - register insertion at SS: mean, range, skew
     - 412.5 ps, 395.8 to 434.0, 38.2
     - 355.4 ps, 343.3 to 374.6, 31.3
   * - same at FF
     - 247.9 ps, 237.9 to 260.2, 22.3
     - 227.8 ps, 216.0 to 237.1, 21.1
   * - SRAMs ahead of the register mean at SS, FF
     - 84.6, 40.6 ps
     - 107.3, 68.6 ps
   * - before repair: WNS, failing setup and hold endpoints
     - -128.3 ps, 1,031, 3,443
     - -110.2 ps, 926, 2,414
   * - after repair: WNS, worst hold at SS and FF
     - 0.0, +12.3, -1.0 ps
     - 0.0, +15.1, +5.3 ps
   * - cells, cell area, SLVT share
     - 73,393, 10,175 um2, 1.4%
     - 72,271, 10,066 um2, 3.5%
   * - repair time
     - 945 s
     - 611 s

The SLVT tree is better on every line: 57 ps less insertion, less skew,
the SRAM offset back at the 100 ps that the SRAM tap aims for, 1,122 fewer
cells, and no hold miss left by the tree stage's repair. Its 1,800 or so
SLVT clock cells raise the SLVT share from 1.4% to 3.5%, against the
specification's limit of 32%. The base now builds the SLVT tree
(FLOW_CTS_ROOT_BUFFER, FLOW_CTS_BUFFERS, FLOW_CLOCK_GATE), and the rest of
this pass continues from the SLVT tree's database.

Flop swaps in the base's threshold-voltage pass (run vt-flops-test)
-------------------------------------------------------------------

The ECO's flop swaps (each flop at either end of a path under the setup
margin goes to SLVT when that raises the endpoint's slack and keeps hold)
moved from the ECO's own script into flow/route_vt.tcl, so that the base
and the ECO run one pass; the hold search now keeps its endpoint as a pin
rather than looking it up by name. Run on a copy of the signoff-pass4
base's detailed-route database (6_2_detail_route.odb of commit 82698e4) at
4 threads, the pass made the same 176 swaps as that base's own pass and
then 2 flop swaps on its worst path, beat_rotate[3] to sample_data[102]
(setup 4.0 to 26.6 ps, worst hold unchanged at -2.4 ps at FF)::

    [vt] sample_crossbar.beat_rotate\[3\]$_SDFF_PN0_ to SLVT: sample_data[102]$_DFF_P_/D setup 4.0 to 23.2 ps, worst hold -2.4 to -2.4 ps
    [vt] sample_data\[102\]$_DFF_P_ to SLVT: sample_data[102]$_DFF_P_/D setup 23.2 to 26.6 ps, worst hold -2.4 to -2.4 ps
    [vt] 178 swaps listed in build/flow/6_4_vt_swaps.txt

The repair stage's second session now writes the routed database as read
when its change list is empty, where it took up and routed every wire
again (55 minutes) for no change.

Global route (run pass3-gr)
---------------------------

The global-route stage on the SLVT tree's database, from the stage's own
log; the clock line is flow_report_clocks on the stage's database with the
global route run again in a session of its own (global-route parasitics;
that session's route differs a little from the stage's incremental one,
and read the setup at -11.4 ps on 11 endpoints)::

    [route] slow, global route, before repair: WNS -156.1 ps, TNS -40386.9 ps, worst hold 6.0 ps
    [route] slow, global route, after the first repair round: WNS -0.1 ps, TNS -0.1 ps, worst hold 13.3 ps
    [route] global route: 22.54% of the tracks used, overflow 0
    [route] 73116 cells, 10161 um2, 4613 SLVT (6.3%)
    [route] slow, global route, after repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 13.3 ps
    [route] fast, global route, after repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 10.0 ps
    [route] slow clock: 10763 register pins, mean 372.3 ps, 355.2 to 395.1 ps (skew 40.0 ps); 13 SRAMs 246.0 to 266.1 ps, mean 117.8 ps ahead

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - Base (signoff-pass4's)
     - Gate copies, LVT tree (tree-copies-gr)
     - Gate copies, SLVT tree (this pass)
   * - register skew, mean insertion
     - 119.0, 483.8 ps
     - 38.2, 431.1 ps
     - 40.0, 372.3 ps
   * - WNS before repair, after repair
     - -91.4, 0.0 ps
     - -102.0, 0.0 ps
     - -156.1, 0.0 ps
   * - worst hold after repair at SS, FF
     - +10.1, +6.4 ps
     - +23.1, +10.0 ps
     - +13.3, +10.0 ps
   * - cells, cell area
     - 74,355, 10,235 um2
     - 74,136, 10,260 um2
     - 73,116, 10,161 um2

Setup before repair reads worse than either LVT tree, and the first repair
round closed it to -0.1 ps. The base's own routing lowered its skew by
25 ps and its mean by 46 ps from these estimates to sign-off's figures.
The detailed route started on this database with no overflow and setup met.

Detailed route and the threshold-voltage pass (runs pass3-dr, pass3-vt1, pass3-vt2)
-----------------------------------------------------------------------------------

The detailed route took 88 minutes at 10 threads and ended with 0 markers
and 0 antenna violations (markers by iteration: 18,002, 2,283, 1,554, 42,
4, 0). Extracted, the routed database read -71.3 ps at SS on 64 endpoints,
the crossbar's output paths from sample_crossbar.beat_rotate again, and
hold +3.2 ps at FF.

The first threshold-voltage pass (pass3-vt1) made 192 swaps (-11.1 ps
left on 5 endpoints) and 2 flop swaps, then crashed with a segmentation
fault in OpenSTA's PathExpanded::expand: the flop search read the second of
its paths after the first path's swaps had changed the timing graph under
it. The hold search had the same pattern, never met because it had made no
swap on this design. Both searches now read every path's pins before the
first swap; pin and cell objects stay valid across a swap. The pass again
(pass3-vt2)::

    [vt] 192 cells swapped to another threshold voltage, no other change
    [vt] slow, routed, after setup swaps: WNS -11.1 ps, TNS -26.3 ps, worst hold 4.4 ps
    [vt] 8 flops swapped to SLVT on setup paths
    [vt] slow, routed, after swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 4.4 ps
    [vt] fast, routed, after swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 3.2 ps
    [vt] 73116 cells, 10161 um2, 4818 SLVT (6.6%)
    [vt] 205 swaps listed in build/flow/6_4_vt_swaps.txt

The flop swaps took the worst endpoint, sample_data[55], from -11.1 to
+5.7 ps (beat_rotate[0] and the capturing flop to SLVT).

Repair with new cells, second pass and final stage (runs pass3-fix, pass3-final)
--------------------------------------------------------------------------------

The repair stage found setup met and hold at FF under its 10 ps margin,
and listed 164 hold cells (no clock pin moved, no net split). Every wire
was taken up and each net routed again on its guides: 68 minutes at 14
threads, 0 markers, 0 antenna violations. The new wires moved setup at SS
to -2.5 ps on 5 endpoints, which the second threshold-voltage pass closed
with 8 swaps. The final stage's figures on the extracted database::

    [final] slow clock: 10763 register pins, mean 327.7 ps, 305.9 to 352.2 ps (skew 46.3 ps); 13 SRAMs 212.3 to 230.3 ps, mean 108.3 ps ahead
    [final] fast clock: 10763 register pins, mean 213.7 ps, 199.1 to 230.6 ps (skew 31.5 ps); 13 SRAMs 136.3 to 154.0 ps, mean 70.2 ps ahead
    [final] 73280 cells, 10178 um2, 4826 SLVT (6.6%)
    [final] slow, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 14.9 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.3 ps
    [final] tag SRAM to bank, setup at slow: slack 215.0 ps, to mask_cache.bank[4].memory.memory/addr_in[0]
    [final] tag SRAM to bank, hold at fast: slack 254.1 ps, to mask_cache.bank[1].memory.memory/ce_in

Read on the database before the repair's route (6_4_vt.odb, extracted, the
same report), the registers spread from 304.0 to 351.4 ps at SS (skew
47.4 ps, mean 326.9 ps). The earliest are 16 registers of
mask_decode.skid_q on one gate copy (304.0 to 304.8 ps), and the latest
are fetch_tracker's stage pointers (350.4 to 351.4 ps); 10,736 of the
10,763 lie between 305 and 350 ps.

.. list-table::
   :header-rows: 1

   * - Final stage, flow's report
     - Base of signoff-pass4
     - Third pass
   * - register skew, mean insertion at SS
     - 93.5, 437.3 ps (sign-off's figures)
     - 46.3, 327.7 ps
   * - same at FF
     - not recorded
     - 31.5, 213.7 ps
   * - SRAMs ahead of the register mean at SS, FF
     - about 100, 50 ps
     - 108.3, 70.2 ps
   * - setup at SS, hold at FF
     - +3.5, +7.6 ps (sign-off's)
     - 0 failing, +8.3 ps
   * - cells, cell area, SLVT share
     - 74,534, 10,253 um2, 2.8%
     - 73,280, 10,178 um2, 6.6%
   * - tag SRAM to bank: setup at SS, hold at FF
     - 219.9, 253.0 ps
     - 215.0, 254.1 ps

Sign-off (runs signoff-pass5 and signoff-pass6)
-----------------------------------------------

The first whole run on the final database (signoff-pass5, with --record)
passed every check but goals, which failed only because the two pending
rows of the clock-tree goals had nothing left to excuse: sign-off measured
46.3 ps of register skew and 327.7 ps of mean insertion at SS, both within
the specification's bounds. Its log line::

    fail pending/clock_skew_ns: nothing fails under the pending row sealane_tmu:goals:clock_skew_ns: remove the row

With the base's two rows removed from signoff/pending, the same run again
(signoff-pass6, whole, --record; log in signoff-pass6.log) gave SIGNOFF
PASS:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-pass4 (previous base)
     - signoff-pass6 (third pass)
   * - verdict
     - SIGNOFF OPEN, goals open
     - SIGNOFF PASS
   * - setup at SS, hold at FF (worst of both modes)
     - +3.5, +7.6 ps
     - +5.1, +8.3 ps
   * - register skew, mean insertion at SS
     - 93.5, 437.3 ps
     - 46.3, 327.7 ps
   * - port registers' largest distance from the mean arrival at SS
     - 34.9 ps
     - 19.9 ps
   * - worst clock-pin slew at TT
     - 41.9 ps
     - 39.0 ps
   * - static IR drop VDD, VSS; power at TT
     - 2.42%, 0.87%; 105.9 mW
     - 2.40%, 0.96%; 108.4 mW
   * - clock power at TT
     - not recorded
     - 10.4 mW
   * - cells, cell area
     - 74,534, 10,253 um2
     - 73,280, 10,178 um2

The project's own checks passed on the same database (make own-checks):
scan shift through 16 chains of 672 to 673 flops, the four-state reset
simulation, SLVT 6.6% of 73,280 cells, and the floorplan check's 10 items.

The five worst setup paths at SS in sign-off's own report (func mode,
timing/func/SS/setup.rpt of run signoff-pass6) all start at the crossbar's
rotate select:

=============================================  ========================  ========
Startpoint                                     Endpoint                  Slack
=============================================  ========================  ========
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[86]``       +5.1 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[83]``       +6.8 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[74]``       +7.1 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[75]``       +8.2 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[84]``       +8.4 ps
=============================================  ========================  ========

The one-cycle path from the tag SRAM to the banks' address, which the
functional ECO changes, has 215.0 ps of setup slack at SS and 254.1 ps of
hold slack at FF by the flow's final report (flow/tag_path.tcl), against
219.9 ps and 253.0 ps on the previous base.

DRC draws (runs drc-pass6-seed2, drc-pass6-seed3)
-------------------------------------------------

The drc check alone with seeds 2 and 3 on the same database passed, with
no marker outside the stock rules. With the whole run's default draw, the
three draws have read 209 of the L's 432 windows; seed 2 added 58 and seed
3 added 35 (scripts/drc_windows.py on the three runs' drc folders).

Repair stage without a route (runs pass7-fix, signoff-pass7, commit 689b006)
-----------------------------------------------------------------------------

On pass3-vt2's database hold was met at both corners (+4.4 ps at SS,
+3.2 ps at FF), setup was met, no clock pin was over 58 ps and no net
needed a split. The repair stage still added 164 hold cells, since its
margin is 10 ps, and every cell it adds makes its second session take up
every wire and route each net again: 68 minutes of the flow's four hours
to GDS, and a detailed route that cannot run beside anything large. Its
route then moved setup at SS to -2.5 ps, which the second
threshold-voltage pass had to close.

The stage now adds hold cells only when a route comes anyway: when hold
misses, or a clock pin moves or a net is split. With hold met and nothing
else to change, its list is empty and the routed wires stand (the second
session writes the database as it read it). On the same database the
stage gave::

    [fix] routed, before the fixes: 0 setup and 0 hold endpoints fail
    [fix] 0 register clock pins moved
    [fix] 0 nets split for slew
    [fix] hold met (worst 3.2 ps) and no other change: no hold cells, and the routed wires stand
    [fix] no changes listed; every wire stands and nothing is routed again

and the second threshold-voltage pass found nothing to swap. The stages
from the repair to GDS took about 6 minutes, where they had taken about
76.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (whole run with --record)
     - signoff-pass6 (repair route)
     - signoff-pass7 (no repair route)
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, hold at FF (worst of both modes)
     - +5.1, +8.3 ps
     - +5.7, +3.2 ps
   * - register skew, mean insertion at SS
     - 46.3, 327.7 ps
     - 47.4, 326.9 ps
   * - port registers' largest distance from the mean arrival at SS
     - 19.9 ps
     - 20.0 ps
   * - worst clock-pin slew at TT; worst pin slew at SS
     - 39.0 ps; not recorded
     - 38.9 ps; 306.7 ps (limit 320)
   * - static IR drop VDD, VSS; power at TT
     - 2.40%, 0.96%; 108.4 mW
     - 2.39%, 0.96%; 108.35 mW
   * - cells, cell area
     - 73,280, 10,178 um2
     - 73,116, 10,161 um2

The cost is hold margin: +3.2 ps at FF beyond the specification's 8 ps
hold uncertainty and 5% derate, where the repair route gave +8.3 ps. The
worst hold paths at FF in sign-off's report are scan hops, a register's QN
straight into the next SI, timed in func mode:
``sample_crossbar.read_register[11]`` to ``read_register[148]`` at
+3.2 ps, ``mask_cache.staging[1].line_q[101]`` to
``mask_cache.tracker[2].line_q[6]`` at +6.6 ps. Register skew has 2.6 ps
to spare, 1.1 ps less than with the repair route.

The five worst setup paths at SS in sign-off's report
(timing/func/SS/setup.rpt of run signoff-pass7) start at the crossbar's
rotate select, as before:

=============================================  ========================  ========
Startpoint                                     Endpoint                  Slack
=============================================  ========================  ========
``sample_crossbar.beat_rotate[0]$_SDFF_PP0_``  ``sample_data[55]``       +5.7 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[86]``       +5.8 ps
``sample_crossbar.beat_rotate[3]$_SDFF_PN0_``  ``sample_data[58]``       +6.3 ps
``sample_crossbar.beat_rotate[1]$_SDFF_PP0_``  ``sample_data[163]``      +8.2 ps
``sample_crossbar.beat_rotate[0]$_SDFF_PP0_``  ``sample_data[54]``       +8.8 ps
=============================================  ========================  ========

The tag-to-bank path: 215.6 ps of setup slack at SS and 253.2 ps of hold
slack at FF (flow/tag_path.tcl in the final stage).

make own-checks passed on this database (scan shift through 16 chains,
four-state reset, SLVT 6.6% of 73,116 cells, floorplan check 10 items), and
make views and make check-views passed (11 checks, 5 planted faults
caught). The previous base's build folder is kept outside the checkout.
