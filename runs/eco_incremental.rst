Functional ECO among the standing wires
=======================================

The ECO stage now routes only the nets that the patch changes, among the
base's standing wires, where release 1.0 took up every signal wire twice.
All runs are on a base rebuilt from a clean build folder at 0a24547, whose
6_final.v and 6_final.def have the sha256 of release 1.0 (a1de58f0... and
b6cd687c...). The routes ran alone on the machine at 14 threads.

Router runs
-----------

==================  =====================================================  ==============================================
Run                 Setting                                                Result
==================  =====================================================  ==============================================
eco-inc-stored      the base route's stored pin access                      not routed: 446 access classes, and 320 cells
                    (``detailed_route -no_pin_access``)                     disagree with the class of their master,
                                                                            orientation and track offset. Every one is
                                                                            SLVT: the threshold-voltage passes swap
                                                                            masters after the route, and a swapped cell
                                                                            keeps the access index of its old master.
eco-inc-guides      the router's own pin access, 49 changed nets           stopped at 30% of the first iteration: track
                    without wires, every other net's guides kept            assignment took 554,399 wires, so every guided
                                                                            net was being routed again (29.6 GB)
eco-inc-diag        the same with the guides of every standing net         1,596 markers after the first iteration,
                    cleared, two iterations                                 1,443 after the second; 1,416 of them on M1
                                                                            and M2 between standing clock nets and the
                                                                            rails or their own cells (419 of the 427 nets
                                                                            with a non-default rule), and 12 M2 shorts at
                                                                            the two new flops
eco-inc3            the same, the non-default rules taken off the          0 markers after 18 iterations, 16 min;
                    standing nets for the route, and the 5 standing nets    0 antenna nets
                    that meet a new cell's shapes taken up
==================  =====================================================  ==============================================

The router's stop on a standing pin (DRT-1231 in runs route-fix-test1 and
route-fix-test2) did not come back. With its own pin-access analysis on
this database, which comes straight from the detailed-route session, the
router found access for every pin::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 241634

The stored access could not be used as it stands, and no route was run
with it (run eco-inc-stored).

The router routes each net that has guides, whether or not it has wires
(run eco-inc-guides), so the route session clears the guides of every net
that keeps its wires. Its check then judged standing clock wires against
the clock tree's double-spacing rule at every pin (run eco-inc-diag)::

    violation type: Metal Spacing
        srcs: net:clknet_0_intake.entry\[0\].gate.gated_clk net:VSS
        bbox = (9.9720, 64.2690) - (9.9900, 64.2940) on Layer M1

The rules are taken off the 427 standing nets for the route and put back
after it. The 12 shorts lay under the new flops, whose M2 shapes covered
standing M2 wires. eco/eco_neighbours.py lists each standing net whose
M1 or M2 wire meets a new cell's pin or obstruction shapes, grown by the
layer's spacing, and the route session takes up their wires and routes
them again on the base's guides::

    [eco] wires of mask_cache.tracker\[0\].gate.enable taken up: its M2 wire meets new cell mask_cache.fill_wait_q\[1\]$_SDFF_PP0_
    [eco] wires of mask_cache.tracker\[1\].gate.enable taken up: its M2 wire meets new cell mask_cache.fill_wait_q\[1\]$_SDFF_PP0_
    [eco] wires of net10287 taken up: its M2 wire meets new cell mask_cache.fill_wait_q\[1\]$_SDFF_PP0_
    [eco] wires of net13734 taken up: its M2 wire meets new cell mask_cache.fill_wait_q\[1\]$_SDFF_PP0_
    [eco] wires of net14805 taken up: its M2 wire meets new cell mask_cache.fill_wait_q\[0\]$_SDFF_PP0_

No cell padding or gap was needed: no marker remained beside a new cell.

Nets routed again
-----------------

eco/eco_nets.py compares the NETS sections of the two final DEFs (run
eco-inc3, DEF of its final stage):

==============================================  =====
Class                                           Nets
==============================================  =====
New (patch, repair and hold cells)              32
Changed pins                                    17
Neighbours taken up (meet a new cell)           5
Neighbours the router moved                     2
Clock nets re-encoded, same geometry            427
Removed                                         1
==============================================  =====

The two that the router moved are ``net9332`` and
``mask_cache.bank[1].memory.write_data[56]``, beside the patch gates at
(59, 155) um, where the first iteration left shorts between them and the
changed nets ``_055811_`` and ``_055813_``. The 427 clock nets are those
whose non-default rule was taken off: the router wrote their wires back
with the same segments in another order, and with the rule back on, the
DEF marks the segments that no longer carry it as TAPER. So 56 nets have
new wires, and 483 differ in their DEF text (run eco-inc3).

eco/eco_clock_wires.py, a stage after the route, checks that each such
net's segment ends, vias and patch count are the base's and puts the base's
wires back on it; the copies keep every pin reference (run eco-inc4)::

    [eco] base wires put back on 427 standing clock nets with a non-default rule

With it, the final DEFs differ in 56 nets: 32 new, 17 changed and 7
rerouted with the same pins. The later stages made the same 7 swaps and
listed no repair.

Repair stages after the route
-----------------------------

The threshold-voltage pass made 7 swaps, which closed the two changed
registers' setup (-19.6 and -11.7 ps after the route). The repair stage
then found setup at +5.7 ps and hold at +3.2 ps and listed no change, so
no wire was routed again::

    [fix] hold met (worst 3.2 ps) and no other change: no hold cells, and the routed wires stand

The second threshold-voltage pass made no swap.

Endpoint slack against the base
-------------------------------

First reading (on the databases of runs eco-inc3 and eco-inc4).
eco/eco_slack.tcl wrote every endpoint's setup slack at SS and hold slack
at FF on each final database with its own extraction, one corner a
session, reading the SDC before the SPEF, and eco/eco_slack_compare.py
compared them, taking as the ECO's fan-out the endpoints reached forward
from the 56 nets with new wires (1,267 endpoints):

=========================  ===========  ===========  =================  ==========
Check                      Base worst   ECO worst    Moved over 1 ps    Outside
=========================  ===========  ===========  =================  ==========
Setup at SS                +5.7 ps      +5.7 ps      2,921              2,669
Hold at FF                 +3.2 ps      +0.3 ps      2,663              2,557
=========================  ===========  ===========  =================  ==========

Nearly all of them were port paths. The port budgets count from the
register nearest the mean clock arrival (``at_mean_arrival clk`` in the
SDC), and that register is chosen as the SDC is read. Read before the SPEF,
it is chosen on arrivals without wire delays, and the choice differed: for
``mask_cache.staging[0].line_q[506]`` (fed from ``fill_rsp_data[506]``) the
reference was ``fetch_tracker.entries[20].stored[18]`` at 197.46 ps in the
base and ``mask_cache.line_pending_q[130]`` at 190.26 ps in the ECO, at FF,
and its hold read 7.55 and 0.35 ps. Counting every port's fan-out as well
left 99 and 10 endpoints outside, whose cause was then not found.

Run eco-slack (``make eco-slack`` at the commit that adds it, on the
databases of run eco-inc4 and the rebuilt base). The session now reads the SPEF before the SDC, and
eco/eco_spef_diff.py classes every net whose extracted parasitics differ:

.. code-block:: text

    [spef] 74690 nets in the base, 74721 in the ECO, 1 only in the base
    [spef] 32 new, 24 rewired, 1714 coupled nets written to build/eco/slack/nets.txt
    [spef] coupled nets' capacitance change: median 0.0021 fF, largest 3.2883 fF, 111 over 0.1 fF, 4 over 1 fF, 101 clock nets
    [slack] 1770 listed nets, 32493 nets in their fan-out, 11583 endpoints
    [slack] setup at SS: worst 5.7 ps in the base, 5.7 ps in the ECO
    [slack] setup at SS: 379 endpoints moved by more than 1.0 ps, 379 in the ECO's fan-out, 0 outside it
    [slack] hold at FF: worst 3.2 ps in the base, 3.2 ps in the ECO
    [slack] hold at FF: 139 endpoints moved by more than 1.0 ps, 139 in the ECO's fan-out, 0 outside it

A coupled net keeps its wires (same resistance, to 0.01%), and new wires
beside them changed its coupling capacitance, which the flow's extraction
folds into the capacitance to ground; the largest is ``net16003``, 9.35 to
6.06 fF, beside ``net10543``, a net that the patch changes. The 101 coupled clock
nets move a few registers' clock arrivals, which is why the walk takes,
through a clock net, the registers' data pins and their outputs' fan-out.
The 99 endpoints left by the first reading (42 ``fill_req_data``
registers, 21 ``mask_cache.output_entry`` and 18 ``grp_mask`` registers
among them) lie in the fan-out of coupled nets.

The same comparison seen to fail: with the 56 nets with new wires alone in
the walk (1,267 endpoints), 147 endpoints at SS and 50 at FF lie outside,
and eco_slack_compare.py exits with 1. With the SPEF read first, the port
budgets need no class of their own: the 1,770 classed nets cover every
moved endpoint.

Hold of the ECO's own endpoints. The placement step's repair took the
base's 10 ps margin (FLOW_HOLD_MARGIN) on the patch's nets and added 3
hold cells (``RSZ-0064``: it could not reach the margin on every endpoint
while the base cells were held). After the route, in the fan-out of the 56
nets with new wires (983 endpoints with a hold check), the worst hold at
FF is ``mask_cache.fill_wait_q[1]``'s D pin at +9.46 ps, an input path from
``fill_rsp_valid``, and ``fill_wait_q[0]``'s at +10.04 ps; no other is
under 14.7 ps. The repair stage after the route adds hold cells only where
hold is under 0 or another change needs a route (flow/route_fix.tcl), so
it added none. The base has 145 endpoints under 10 ps at FF, the ECO 142.

Noticed: the flow's stages on the routed database (flow/route_repair.tcl,
flow/route_vt.tcl, flow/route_fix.tcl, flow/final.tcl) read the SDC before
the SPEF too, so their port budgets count from a reference chosen without
wire delays. Sign-off reads its own way, and its hold at FF (+3.2 ps)
agrees with this run's. Those scripts are shared with the base, whose
files stay release 1.0's, so they are left as they are in this release.

Sign-off (runs eco-signoff8 and eco-signoff9)
---------------------------------------------

``make eco-signoff SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS
sealane_tmu_eco: 29 passed`` on both databases, with lock passing and
frozen 11 of 11 (the except list now names the two new flops and the
removed gate only):

=======================  ==========================  ==========================
Figure                   eco-signoff8 (eco-inc3)     eco-signoff9 (eco-inc4)
=======================  ==========================  ==========================
Setup at SS              +5.685 ps                   +5.674 ps
Hold at FF               +3.214 ps                   +3.182 ps
Register skew            47.42 ps                    47.43 ps
Mean insertion           326.87 ps                   326.88 ps
Cells added, moved       32, 0                       32, 0
Cells removed, resized   1, 5                        1, 5
nets_rerouted            484                         57
IR drop, power at TT     2.40%, 108.25 mW            2.40%, 108.25 mW
=======================  ==========================  ==========================

Sign-off's hold at FF is the base's, where the project's one-corner
session above reads +0.35 ps on ``mask_cache.staging[0].line_q[506]``,
because it took another reference register for the port budgets. make
eco-own-checks (4 of 4), make views-eco and make check-views-eco (11
checks, each of the five planted faults caught) passed on the databases
of both runs.

Synthesis of the patched RTL (run synth-diff)
---------------------------------------------

The patched RTL gives 52,853 cells where the frozen RTL gives 60,559, with
the same script, settings and Liberty files (their stage stamps differ
only in tmu_mask_cache.sv). A copy of the synthesis script with ABC's
script printing its figures after each step showed where::

    frozen:  netlist : i/o =11416/ 6410  lat =    0  and =  69398  lev = 35
    frozen:  Gates =  46725  Area = 4475.43  Delay = 16137.60 ps   (after map)
    patched: netlist : i/o =11418/ 6412  lat =    0  and =  69426  lev = 40
    patched: Gates =  38968  Area = 3810.66  Delay = 12893.20 ps   (after map)

The document Functional ECO, section The reference netlist, gives the
cell classes that differ.

DRC draws on both revisions (runs drc-seeds-1.1)
-------------------------------------------------

The drc check alone, one draw a run, each with its own output folder::

    signoff run CONFIG --only drc --seed N -j 4 --out build/signoff/drc-NAME-seedN

on the base's final database (release 1.0's files) and on run eco-inc4's
ECO database (the files that run release-1.1 rebuilt). Most draws took 16
to 24 minutes on 4 cores; seeds 5 and 6 of the base ran on 1 core beside
the release run's detailed routes (71 and 60 minutes). Each draw reads 116
windows; scripts/drc_windows.py places each on a 24 by 24 grid of the die
and counts those not read by an earlier draw. The default draw is the one
that every whole sign-off run reads, release-1.1's included.

=========  ===================  ===================
Draw       Base: new (total)    ECO: new (total)
=========  ===================  ===================
default    116 (116)            116 (116)
seed 2     58 (174)             58 (174)
seed 3     35 (209)             36 (210)
seed 4     20 (229)             20 (230)
seed 5     12 (241)             12 (242)
seed 6     13 (254)             13 (255)
seed 7     6 (260)              6 (261)
seed 8     7 (267)              7 (268)
seed 9     5 (272)              not run
=========  ===================  ===================

Every draw passed: 0 markers in the judged rules (each draw also counts
about 161,000 to 171,000 markers of the 14 rules that stock blocks break,
which sign-off does not judge). A seed reads nearly the same windows on
both revisions. No draw added no window, so the stopping rule (draw until
a draw adds no window) was not reached; at 5 to 7 new windows a draw it
would take many more draws, which did not fit beside the release run.

Unread windows of the L's 432, from the DEF's SRAM placements and the
SRAM LEFs' sizes (a one-off calculation, not a committed script): on the
base 160 after 9 draws, of which 111 lie half or more over an SRAM (only 30
of the L's 141 such windows were read: the SRAMs are black boxes whose GDS
holds no shapes inside, so those windows hold few wires and the draw,
which favours windows with more wires, seldom takes them), 10 partly over
an SRAM, and 39 with no SRAM, 30 of them within two windows of the die's
edge or the notch's edge and the other 9 in the third row and column from
the south-west corner. On the ECO, 164 after 8 draws: 111, 10 and 43 in
the same classes. The 144 windows of the notch hold no layout.
