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
