Repair on the routed database
=============================

This record follows the second routing pass (record Second routing pass):
its routed database met setup by the global-route estimate, and missed it
by 62.1 ps at SS once extracted, with 2 hold endpoints at FF. It covers
three runs on that database, with the flow's scripts of this commit's
parent and the changes below, at 10 threads.

Routing the changed nets over the standing wires (run route-repair-pass2)
------------------------------------------------------------------------

The repair stage as it stood (commit 5e45241) extracted the routed wires,
repaired slew, setup and hold on them, legalized the new and resized cells
with the others locked, took up the wires of the nets whose pins had
changed or moved, routed them by an incremental global route, cleared the
guides of every standing net, and routed in detail::

    [repair] slow, routed, before repair: WNS -62.1 ps, TNS -1742.9 ps, worst hold 5.1 ps
    [repair] fast, routed, before repair: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.4 ps
    [INFO RSZ-0038] Inserted 33 buffers in 26 nets.
    [INFO RSZ-0051] Resized 162 instances: 20 up, 0 up match, 0 down, 142 VT
    [INFO RSZ-0032] Inserted 180 hold buffers.
    [repair] 360 cells new or resized
    [repair] 812 nets to route again
    [repair] guides cleared on 75279 routed nets that stand

Track assignment laid only the changed nets (7,197 vertical wires), as in
the test on the first pass's database, but the router's first iteration
ended with 2,555,806 violations, 9,680 "pin not visited" errors and 2,359
"checkConnectivity break" errors, and the router stopped::

        Completing 100% with 2555806 violations.
        elapsed time = 00:24:42, memory = 35298.34 (MB).
    Error: checkConnectivity break, net sample_data[36]

The test on the first pass's database had destroyed wires without moving
or adding a cell and without an incremental global route, and routed with
about 1,100 markers. The first pass's repair run, with every guide kept,
had shown the same 2.2 million violations at 80% of the first iteration.
What the two failing runs share is an incremental global route over a
detailed-routed database after placement changes; the cause inside the
router was not found.

Fix tried: the repair stage takes up every signal net's wires after the
repair and legalization, routes globally from scratch with the routing
stage's settings, and routes in detail without an iteration limit, as the
routing stages do.

A fresh route of every net (run route-repair-pass2b)
----------------------------------------------------

The same repair, then a fresh global route and a whole detailed route::

    [repair] wires taken up on 75881 nets
    [repair] global route: 22.59% of the tracks used, overflow 0
    [repair] slow, repaired, global route: WNS -40.5 ps, TNS -188.6 ps, worst hold -1.3 ps
    [repair] fast, repaired, global route: WNS 0.0 ps, TNS 0.0 ps, worst hold -21.3 ps
    [repair] 0 nets break antenna rules
    [repair] 0 DRC markers, 0 of them on clock nets
    [repair] 74568 cells, 10259 um2, 2068 SLVT (2.8%)
    [flow] 6_3_repair done in 5100 s

The route is clean, but extracted (threshold-voltage stage, below) it
reads::

    [vt] slow, routed, before swaps: WNS -31.7 ps, TNS -182.7 ps, worst hold -1.9 ps
    [vt] fast, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold -21.9 ps
    [vt] 15 cells swapped to another threshold voltage, no other change
    [vt] slow, routed, after swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold -1.9 ps

and 3 pins over the slew limit, the worst at 414 ps. The hold repair had
met its 10 ps margin on the old wires; the new route moved the clock wires
too. The worst endpoint, ``sample_crossbar.read_register[100]`` (scan-in
from ``read_register[246]``), is now clocked 78 ps after its launch
register within the crossbar's gated read clock: its branch buffer
``clkbuf_4_0__f_sample_crossbar.read_clk`` drives 36.4 fF (42.9 ps) and
its leaf buffer takes 46.0 ps at FF. A fresh route therefore does not
preserve what a repair on extracted wires assumed, and the stage is not
in the chain. Routing every net again on the database's own guides
(destroy the wires, keep the guides, globally route only the changed nets)
would keep the routes closer; the ECO stage now does that, and the repair
stage has not been tried so.

Moving one register's clock pin (run route-clock-test)
------------------------------------------------------

The one clock pin over the sign-off's 60 ps at TT (below) sits on a net
that feeds mainly other clock buffers: ``sample_crossbar.read_register[709]``
hangs on ``net10844``, which a BUFx16f (``max_length10844``) about 100 um
away drives along 16.4 fF of wire to two leaf buffers of the read clock
and another buffer.
A stage moved the pin to the output of the nearest of those leaf buffers,
``clkbuf_leaf_114_sample_crossbar.read_clk`` (19.0 um away, the same gated
clock), with both nets routed on their own guides (the source net's copied
to the target) and every other net's guides cleared, and no cell moved
and no incremental global route. The router's first iteration again reached
1,047,410 violations at 30%, on standing signal nets (boxes of 18 by 36 nm
on M2 and M3), and the run was stopped. On this database, any route of a
few nets among standing wires fails this way; the test on the first
pass's database had not. The cause inside the router was not found, and
the stage was taken out.

Threshold-voltage swaps on the routed database (run vt-swap-test)
-----------------------------------------------------------------

The kit's LVT and SLVT cells of one function and drive have the same
outline and the same pin shapes; their abstracts differ only in the
implant layers of the obstructions (all 212 pairs compared). A swap
therefore leaves every wire standing. A new stage (flow/route_vt.tcl)
extracts the routed wires, runs the resizer's setup repair with the
threshold-voltage swap as its only move, and stops if any instance
changed beyond a swap. On the second pass's routed database (no other
repair)::

    [vt] slow, routed, before swaps: WNS -62.1 ps, TNS -1742.9 ps, worst hold 5.1 ps
    [INFO RSZ-0051] Resized 176 instances: 0 up, 0 up match, 0 down, 176 VT
    [vt] 176 cells swapped to another threshold voltage, no other change
    [vt] slow, routed, after swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 5.1 ps
    [vt] fast, routed, after swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.4 ps

The resizer crashed on the first swap (segmentation fault in
GlobalRouter::addDirtyNet, called by dbInst::swapMaster) until the stage
loaded the global router incrementally first; it never ends that
incremental route, so no net is routed again.

Fill, extraction and GDS followed in a scratch folder (SLVT 2,098 of
74,355 cells, 2.8%), and a sign-off run of its timing checks alone
(run signoff-vt-test, ``--only slack,electrical,clocks``; no sign-off)
read::

    FAIL  slack        34 of 37 items passed, 325 s
            fail hold/func/FF: -0.002885 ns (at least 0), sample_crossbar.read_register[53]$_DFF_P_/QN to return_buffer.even_slot[1]$_DFF_P_/SI; 2 of 23352 endpoints miss, by 0.003553 ns in all
    OPEN  electrical   11 of 13 items passed, 324 s
            fail slew/func/FF: 3 pins over; worst _101232_/A2 0.3205 ns (at most 0.32), _101228_/A2 0.3204 ns (at most 0.32)

Setup met at every corner in both modes, and the clock checks passed. The
hold and slew misses need new cells, and so new wires: the repair stage.

The base (run vt-pass2)
-----------------------

The base is therefore the second pass's own detailed route with the
threshold-voltage stage on it. The stage also searches the failing hold
paths for SLVT cells to put back to LVT, and the drivers of pins within
95% of the slew limit for LVT cells to put to SLVT; on this database it
found none (the two hold paths run from a register's output straight to a
scan input, and the slow-slew nets' driver, a BUFx10, is SLVT already).

Its first version wrote the database of the session that had extracted
the wires. Extraction drops the router's patches, so that database and its
GDS lost them, and a whole sign-off run on it (run signoff-pass2-nopatch,
commit c79e1b9) failed lvs (516 open nets, 7 database wires missing from
the GDS), parasitics (516 nets with no or partial parasitics), routing
(Corner_Spacing and end-of-line markers) and drc (31,512 V1.M2.EN.2,
1,881 M3.S.6, 239 M2.S.6 and others), with the note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage now lists its swaps, and flow/route_vt_apply.py makes them on a
fresh copy of the routed database (commit 78dfe27)::

    [vt] 176 swaps listed in build/flow/6_4_vt_swaps.txt
    [vt] 176 swaps made on a fresh copy of build/flow/6_2_detail_route.odb
    [final] slow clock: 10763 register pins, mean 437.4 ps, 396.7 to 493.7 ps (skew 97.0 ps); 13 SRAMs 314.3 to 355.8 ps, mean 108.2 ps ahead
    [final] 74355 cells, 10235 um2, 2098 SLVT (2.8%)
    [final] slow, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 5.1 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.4 ps
    [final] routed, extracted: 0 setup and 2 hold endpoints fail

What stays open on it needs new cells and so new wires: the two hold
endpoints at FF, three pins up to 0.5 ps over the slew limit at FF behind
one BUFx10, and the one register clock pin on the trunk net.

The ECO on this base (run eco-pass2)
------------------------------------

The ECO stage ran on the first version of this base (commit c79e1b9), with
every wire taken up and the base's guides kept::

    [eco] patch applied: 29 nets added, 46 nets change pins
    [eco] slow, patch repaired: WNS -17.5 ps, TNS -32.5 ps, worst hold 14.7 ps
    [eco] fast, patch repaired: WNS 0.0 ps, TNS 0.0 ps, worst hold -25.9 ps
    [eco] wires taken up on 75364 nets, 47 of them change pins
    [eco] global route: overflow 0
    [eco] 0 nets with two or more pins have no guides

Its detailed route was killed by the kernel's out-of-memory killer 12
minutes into the first iteration (60%, 7,845 violations, 27.2 GB resident),
while the whole sign-off run of the base ran beside it; the ECO had been
given the higher out-of-memory score so that the sign-off run would be
kept. It was not run again in this session. The patch's own repair left -17.5 ps of setup at SS and
-25.9 ps of hold at FF by the placement estimate, on 2 and 659 endpoints:
the repair held every base cell and net, so the hold misses on base paths
were not its to mend.

Sign-off of the base (run signoff-pass2)
----------------------------------------

A whole run with --record on the base of commit 78dfe27, both modes, every
corner (log in runs/signoff-pass2.log)::

    SIGNOFF FAIL sealane_tmu (not signed off): 24 passed; failed: drc, slack; open: clocks, electrical
    fail hold/func/FF: -0.002443 ns (at least 0), sample_crossbar.read_register[53]$_DFF_P_/QN to return_buffer.even_slot[1]$_DFF_P_/SI; 2 of 23352 endpoints miss
    fail slew/func/FF: 3 pins over; worst _101232_/A2 0.3205 ns (at most 0.32)
    fail slew/func/TT: 72.464 ps (at most 60), sample_crossbar.read_register[709]$_DFF_P_/CLK; 1 of 10763 pins over
    figures: ... power_mw=105.82 period_ns=0.943 setup_slack_ns=0.003998 hold_slack_ns=-0.002443

The drc and slack failures beyond these were pending rows that no longer
fail (the grid's M6.W.2 and V7.M7.EN.1, and setup at SS); they were taken
out, and the slack and electrical checks run alone with the new rows
(run signoff-pending-pass2) read OPEN. lvs, routing, parasitics, drc in
the 116 windows, IR (2.42% on the worse rail), power, port skew (38.6 ps
of 47), gatesim, equiv, rtl, coverage and mutants pass. The project's own
checks on the final netlist and database pass: scan shift through all 16
chains, the four-state reset simulation and the SLVT share (2.8%).

Repair with new cells in two sessions (runs route-fix-test1, route-fix-test2)
-------------------------------------------------------------------------------

The three misses of signoff-pass2 each need a new cell or a new connection.
The repair stage now runs in two sessions, as the threshold-voltage stage
does. flow/route_fix.tcl reads the routed base, extracts, makes the fixes
and writes them as a change list. flow/route_fix_apply.tcl makes the listed
changes on a fresh copy of the database, with no extraction in its session,
inside an incremental global route, and then routes in detail.

The first session found the three misses as sign-off had::

    [fix] sample_crossbar.read_register[709]$_DFF_P_: clock slew 74.6 ps on net10844; moved to clknet_leaf_114_sample_crossbar.read_clk, the output of clkbuf_leaf_114_sample_crossbar.read_clk (BUFx12_ASAP7_75t_L) 19.0 um away
    [fix] sample_crossbar.read_register[709]$_DFF_P_/SI before the move: setup slack 598.7 ps, hold slack 56.2 ps
    [fix] fast: _101232_/A2 at 320.47 ps, over 310.4 ps
    [fix] net9082: 36 of 72 loads of place9082 (BUFx10_ASAP7_75t_SL) moved behind slew_split_0 at 68.643 35.28

repair_design made no change on the slew net: it reads the extracted
wires as wire loads. A larger driver did not help either, since at BUFx24
the pins still read over 310 ps, so the wire's resistance sets the slew.
The net is a decoded select of an intake entry field (a NAND2 of two
register bits through two buffers) that feeds 72 AND-OR gates over 16 by
12 um. The stage now splits such a net: the farther half of the loads goes
behind a copy of the driver placed at their centre.

Routing only the changed nets among the standing wires failed twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Cells added
     - Nets routed again
     - Result
   * - route-fix-test1
     - 10 ps
     - 179
     - 360
     - DRT-1231 on the scan-enable pin of mask_cache.queue_entry[1].stored_q[37], whose net no change touched; with that net's wires taken up too, 2,173 markers after the first iteration (905 M1 spacing), 2,097 halfway through the second; stopped
   * - route-fix-test2
     - 5 ps
     - 15
     - 32
     - the same DRT-1231 on the same pin, 515 markers at 30% of the first iteration; stopped

The scan-enable pin of SDFHx1 has an M2 shape, and the router finds no
access point for it once the other nets' wires stand; the pin had one when
every net was routed together. The error does not depend on the change,
since it came with 15 cells as with 179, far from any of them. So the
stage takes up every wire (FLOW_FIX_TAKE_UP = all) and routes each net again
on its guides: the base's for the nets that no change touched, new ones from
the incremental global route for the others.

With every wire taken up (run route-fix-all1), the same 179 hold cells,
the slew split and the clock-pin move routed clean::

    [fix] 1291 changes made; 360 nets change; wires taken up on 75881 nets
    [fix] every signal net with two or more pins has global route guides
    [INFO DRT-0199]   Number of violations = 17769.
    [INFO DRT-0199]   Number of violations = 2381.
    [INFO DRT-0199]   Number of violations = 1468.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.

That took 76 minutes at 10 threads, with a peak of 33.8 GB. The database
was lost: the router's call was passed to tee inside braces, so the path of
its marker report was never expanded, and the router stopped on writing it
after the last iteration (ODB-0269). The call is now built as a list. The
same fault stands in the congestion-report paths of the placement and
global-route stages, whose global routes have no overflow and so never
write the file; those stages are not changed, since that would rebuild the
base.

The repair stage in the chain (runs fix-pass2, vt2-pass2)
---------------------------------------------------------

The same stage ran again with the call fixed, at 14 threads (59 minutes of
detailed route, 0 markers, 0 antenna violations). Routing every net again
moved the wires enough to cost setup at SS, so a second threshold-voltage
pass (the stage of commit 78dfe27 on the repair stage's database) follows
it::

    [vt] slow, routed, before swaps: WNS -5.2 ps, TNS -20.6 ps, worst hold 9.5 ps
    [vt] 7 cells swapped to another threshold voltage, no other change
    [vt] 3 drivers swapped to SLVT for slew
    [final] slow clock: 10763 register pins, mean 437.3 ps, 394.8 to 488.3 ps (skew 93.5 ps); 13 SRAMs 314.2 to 355.9 ps, mean 108.2 ps ahead
    [final] 74534 cells, 10253 um2, 2109 SLVT (2.8%)
    [final] slow, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 9.5 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 7.7 ps
    [final] tag SRAM to bank, setup at slow: slack 219.9 ps, to mask_cache.bank[7].memory.memory/ce_in
    [final] tag SRAM to bank, hold at fast: slack 253.0 ps, to mask_cache.bank[1].memory.memory/ce_in

.. list-table::
   :header-rows: 1

   * - Figure (flow's extracted timing)
     - Base, vt-pass2
     - After repair, fix-pass2 and vt2-pass2
   * - setup WNS at SS
     - 0.0 ps (+4.0 by sign-off)
     - 0.0 ps (+3.5 worst path)
   * - hold at FF, SS
     - -2.4 ps (2 endpoints), +5.1 ps
     - +7.7 ps, +9.5 ps
   * - register clock arrivals at SS
     - 396.7 to 493.7 ps, mean 437.4 ps (skew 97.0 ps)
     - 394.8 to 488.3 ps, mean 437.3 ps (skew 93.5 ps)
   * - SRAM clocks at SS
     - 314.3 to 355.8 ps, 108.2 ps ahead
     - 314.2 to 355.9 ps, 108.2 ps ahead
   * - cells, SLVT
     - 74,355, 2,098
     - 74,534, 2,109

With the base's guides kept, the clock arrivals moved by under 6 ps, where
the fresh global route of run route-repair-pass2b had cost 21.9 ps of hold.

Worst setup paths at SS after the repair (6_final_setup_paths.txt):

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - sample_crossbar.beat_rotate[3]
     - sample_data[102]
     - +3.5
   * - sample_crossbar.beat_rotate[3]
     - sample_data[95]
     - +5.5
   * - arrived_slot[1]
     - fetch_tracker.issue_slot[3]
     - +5.7
   * - sample_crossbar.beat_rotate[3]
     - sample_data[70]
     - +5.9
   * - fetch_tracker.a_second
     - color_req_addr[117]
     - +7.2

The one-cycle path from the tag SRAM to the banks' address and enable has
219.9 ps of setup slack at SS and 253.0 ps of hold slack at FF; this is the
room that the functional ECO has on it.

Sign-off of the repaired base (run signoff-pass3)
-------------------------------------------------

A whole run with --record, both modes, every corner (log in
runs/signoff-pass3.log), after the three pending rows of the base were
taken out: a first start with them in place reported each as a row under
which nothing fails::

    PASS  slack        36 of 36 items passed, 405 s
    PASS  electrical   13 of 13 items passed, 402 s
    PASS  clocks       10 of 10 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1109 s
    figures: ... power_mw=105.85 period_ns=0.943 setup_slack_ns=0.003542 hold_slack_ns=0.007607
    SIGNOFF PASS sealane_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock pins reach at most 41.9 ps of slew at TT, the port registers lie
within 34.9 ps of the mean arrival at SS, and IR drop is 2.42% on VDD.
make own-checks passes on the same netlist and database: all 16 chains
shift, the four-state reset simulation passes, and SLVT is 2.8%.

The drc check reads 116 of the die's 576 windows. A run of the drc check
alone with seed 2 passed and read 58 windows that the first had not, so 174
of 576 have been read (scripts/drc_windows.py over both folders). The rest
were not read in this session.
