1.12 GHz speed grade
====================

The grade (level ``sealane_tmu_fast``) runs the flow's stages on
``build/fast`` with its own constraints (892 ps, generated from the base's)
and the RTL timing patch. Every figure below is the flow's own log line at
the stage named, at SS unless marked, from runs of commits d5739a1 to
2aab085. The RTL patch and the settings did not change between them; the
patched stage scripts came in where the section on the routed grade says.

Routed against estimated slack on the base (run fast-correlation)
------------------------------------------------------------------

The base closed at global route with 10 ps of setup margin and then read
-71.3 ps on its first extracted timing. ``make fast-correlation`` times
every register data pin of the base's global-routed database on the global
route's estimate, and of its detailed-routed database on the extracted
wires::

    pins                       count   loss <= 10, 20, 30, 40 ps    worst  median
    all                        23245   94.5%  96.4%  97.5%  98.5%   -96.4     4.2
    crossbar registers          4226   73.3%  80.6%  86.2%  91.8%   -96.4    -4.1
    other                      19019   99.2%  99.9% 100.0% 100.0%   -31.3     5.6

Outside the crossbar, routing and extraction cost at most 20 ps on 99.9% of
the pins. The crossbar's select paths lose up to 96 ps. On the worst path
(``beat_rotate[0]`` to ``sample_data[141]``) the clock paths agree within
5 ps, and the data path reads 89 ps slower, 10 to 22 ps on each of the long
buffered nets that carry the select to its 512 loads. The grade therefore
repairs setup with a 20 ps margin at the tree and at global route
(``FLOW_SETUP_MARGIN``), and splits the select register, which is the first
of the RTL changes below.

Trial at 892 ps (run fast-trial)
--------------------------------

The frozen RTL with the grade's constraints alone, on ``build/fast-trial``
(``make fast-trial``, 5 threads, the base's 10 ps margin). The starts of
the 100 worst setup paths come from ``make fast-starts-trial_place`` and
``fast-starts-trial_global_route`` (one path an endpoint, bit indices
merged).

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Base at 943 ps
     - Trial at 892 ps
   * - synthesis: cells, flops
     - 60,559, 10,763
     - 60,559, 10,763
   * - placement, before repair: WNS, TNS
     - -172.0, -4,691.7 ps
     - -198.6, -9,326.8 ps
   * - placement, after repair: WNS; cells, SLVT
     - -0.9 ps; 63,243, 148
     - +0.6 ps; 65,743, 326
   * - tree, before repair: WNS, TNS, failing endpoints
     - -110.2, -20,463.9 ps, not logged
     - -139.5, -25,606.6 ps, 1,051
   * - tree, after repair: cells, area, SLVT
     - 72,271, 10,066 um2, 2,543 (3.5%)
     - 74,960, 10,309 um2, 3,197 (4.3%)
   * - global route, before repair: WNS, TNS, failing endpoints
     - -156.1, -40,386.9 ps, not logged
     - -124.4, -14,790.8 ps, 892
   * - global route, after the first repair round: WNS, TNS
     - -0.1, -0.1 ps
     - -22.2, -1,126.4 ps

Starts of the 100 worst setup paths on the trial's placed database (after
its repair, so the slacks lie within 8 ps of zero)::

    [starts] 100 paths, worst -7.7 ps, 100-th 7.7 ps
    [starts]   62  worst    -5.2 ps  intake.lookup_accepted
    [starts]   24  worst    -7.7 ps  fetch_tracker.a_second
    [starts]   10  worst    -4.9 ps  mask_cache.l_set_q[*]
    [starts]    4  worst     2.9 ps  sample_crossbar.beat_rotate[*]

and on its global-routed database (after repair, within 20 ps of zero)::

    [starts] 100 paths, worst 6.3 ps, 100-th 19.1 ps
    [starts]   66  worst     7.5 ps  intake.lookup_accepted
    [starts]   23  worst     6.3 ps  fetch_tracker.a_second
    [starts]    4  worst    15.8 ps  sample_crossbar.beat_rotate[*]
    [starts]    3  worst    12.2 ps  mask_cache.queue_head_q[*]
    [starts]    1  worst     9.7 ps  fetch_tracker.a_plane_stride[*]
    [starts]    1  worst    14.5 ps  mask_cache.l_set_q[*]
    [starts]    1  worst    14.7 ps  sample_crossbar.read_register[*]
    [starts]    1  worst    16.9 ps  color_req_ready

RTL changes, each judged at placement (run fast-rtl-steps)
----------------------------------------------------------

Each change splits one register into copies loaded from the same input on
the same clock (specification, section Speed grades). The three were taken
in the order that the reports give: the rotate select from the base's
routed paths (record Experiments for the next base), and the acceptance and
the L set from the global-route reports of run select-copies-gr and from
the trial's placement above. Each step was synthesized and placed on a
folder of its own at 2 threads (``build/fast-varA``, ``build/fast-varB``)
with the RTL of the step: A is the patch's crossbar file alone, B adds the
set copies in the mask cache, and the grade's full patch adds the
acceptance copies. The figures are the placement stage's log lines before
and after its repair.

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis: cells, flops
     - Placement, before repair: WNS, TNS
     - After repair: WNS; cells, SLVT; wire
   * - frozen (trial)
     - 60,559, 10,763
     - -198.6, -9,326.8 ps
     - +0.6 ps; 65,743, 326; 627,060 um
   * - A: rotate select copies
     - 60,366, 10,791
     - -173.6, -5,965.5 ps
     - -7.4 ps; 65,395, 661; 618,624 um
   * - B: A and the L-set copies
     - 58,690, 10,812
     - -37.4, -3,058.2 ps
     - +1.3 ps; 63,341, 70; 590,699 um
   * - grade: B and the acceptance copies
     - 57,890, 10,815
     - -40.3, -1,991.5 ps
     - +2.6 ps; 60,336, 16; 581,393 um

The set copies give the largest step: the worst path before repair moves
by 136 ps. The acceptance copies leave the worst path where it was (within
3 ps, a different placement) and take a third off the TNS. The crossbar
copies gain 25 ps at placement, where the estimate does not see the
select's routed wires, which cost up to 96 ps once routed (run
fast-correlation). Synthesis maps each step into fewer cells, since each
copy drives fewer loads.

Starts of the 100 worst setup paths on the grade's placed database (after
repair)::

    [starts] 100 paths, worst -10.7 ps, 100-th 10.2 ps
    [starts]   65  worst   -10.7 ps  intake.lookup_accepted[*]
    [starts]   22  worst     5.0 ps  mask_cache.tag_memory.memory/rd_out[*]
    [starts]   13  worst    -8.2 ps  fetch_tracker.a_second

The grade through global route (run fast-gr)
--------------------------------------------

``make fast-global-route`` at 10 threads, with the 20 ps setup margin. One
cell that drives nothing (``place10255``, a BUFx2 that served the flops'
SI pins before scan stitching, as ``place10225`` does in the base) is
removed from the placed database before the tree (``fast/unloaded.py``).

.. list-table::
   :header-rows: 1

   * - Stage (SS unless marked)
     - Trial (frozen RTL, 10 ps margin)
     - Grade (patched RTL, 20 ps margin)
   * - tree: register skew, mean insertion
     - 37.5, 368.3 ps
     - 32.3, 368.9 ps
   * - tree, before repair: WNS, TNS, failing endpoints
     - -139.5, -25,606.6 ps, 1,051
     - -163.6, -8,926.9 ps, 366
   * - tree, after repair: cells, area, SLVT
     - 74,960, 10,309 um2, 3,197 (4.3%)
     - 69,510, 9,778 um2, 2,777 (4.0%)
   * - global route, before repair: WNS, TNS, failing endpoints
     - -124.4, -14,790.8 ps, 892
     - -48.5, -5,035.9 ps, 278
   * - global route, after repair: worst setup slack, hold at FF
     - +6.3 ps, +10.0 ps
     - +20.1 ps, +10.0 ps
   * - global route, after repair: cells, area, SLVT
     - 75,527, 10,375 um2, 10,362 (13.7%)
     - 70,342, 9,858 um2, 4,288 (6.1%)
   * - global route: tracks used, overflow, wire
     - 22.25%, 0, 717,986 um
     - 20.85%, 0, 666,897 um

The grade's worst path before the tree's repair is a clock-gate enable
(``mask_cache.tracker[1].gate``), which the repair closed. At global route
the grade needs a third of the trial's SLVT cells and 5% less cell area,
and meets setup with its full margin where the trial's repair stopped 4 ps
short of its smaller one. Starts of the 100 worst setup paths on the
grade's global-routed database::

    [starts] 100 paths, worst 18.0 ps, 100-th 27.2 ps
    [starts]   33  worst    20.1 ps  fetch_tracker.a_second
    [starts]   32  worst    22.4 ps  intake.lookup_accepted[*]
    [starts]   26  worst    21.3 ps  mask_cache.l_set_read_q[*]
    [starts]    3  worst    21.6 ps  mask_cache.l_first_q
    [starts]    3  worst    23.9 ps  fetch_tracker.issue_pointer[*]
    [starts]    1  worst    18.0 ps  color_rsp_valid
    [starts]    1  worst    21.4 ps  color_req_ready
    [starts]    1  worst    26.0 ps  mask_cache.queue_head_q[*]

No path of the 100 starts at a rotate-select copy.

The routed grade, before the stages on it (run fast-route)
-----------------------------------------------------------

The detailed route of the grade's global route (10 threads, 3 iterations
to 0 violations, 0 antenna violations) timed at once by the
threshold-voltage stage, with the constraints read again on the wired
arrivals::

    [vt] slow, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.9 ps
    [vt] fast, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold -1.9 ps
    [fix] worst setup 22.9 ps at SS: 0 cells sized up

Setup at SS is met with 22.9 ps to spare before any stage on the routed
database, where the base read -71.3 ps there and needed the
threshold-voltage pass to close. ``make fast-correlation`` on the grade::

    pins                       count   loss <= 10, 20, 30, 40 ps    worst  median
    all                        23349   98.2%  99.3%  99.7%  99.9%   -62.7     4.5
    crossbar registers          4282   92.5%  96.5%  98.5%  99.4%   -62.7     0.4
    other                      19067   99.5%  99.9% 100.0% 100.0%   -32.9     5.9

With the rotate select split, 96.5% of the crossbar's pins lose at most
20 ps to routing (80.6% in the base), and the worst loss falls from 96 to
63 ps, on pins whose estimate had room for it.

The first stage on the routed database stopped on the base's script: its
slew search names the output port ``sample_data[10]`` (340 ps at SS, over
95% of the 320 ps limit), and the script expects only pins. The port's
driver, the BUFx2 ``place5305``, stands at x = 123 um, 116 um from the pin
at x = 6.6 um on the south edge, since the crossbar's output registers lie
in the south-east channel and the sample pins span the whole south edge.
The grade runs patched copies of the two stages' scripts
(``fast/flow.patch``): a port's slew belongs to the driver of its net, the
threshold-voltage stage swaps that driver to SLVT (7 drivers in all), and
the repair stage puts a BUFx4 repeater halfway to the pin::

    [fix] sample_data[10]: port sample_data[10] of place5305 (BUFx2_ASAP7_75t_SL) behind repeater slew_split_0 at 64.905 0.86
    [fix] net9846: 32 of 64 loads of place9846 (BUFx10_ASAP7_75t_SL) moved behind slew_split_1 at 182.199 87.674
    [fix] worst hold -1.9 ps, 0 clock pins moved, 2 nets split, 0 cells sized: hold cells at a 10 ps margin
    [fix] changes listed in build/fast/6_5_fix_changes.txt: 171 cells added, 0 removed, 0 resized or swapped, 0 moved, 171 nets added, 0 removed, 544 pin connections; 342 nets to route again

The base's own runs never named a port there, so its released scripts
stand as they are.

The stages on the routed database and sign-off (run fast-route1)
----------------------------------------------------------------

After the repair stage's route (every net routed again on its guides at 14
threads, 41 minutes, 0 markers, 0 antenna violations) the second
threshold-voltage pass found nothing to change, and the final stage read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route, before the stages
     - Final database
   * - WNS, TNS at SS (flow, both corners loaded)
     - 0, 0 (worst slack +22.9 ps)
     - 0, 0
   * - worst hold at FF
     - -1.9 ps (1 endpoint)
     - +8.6 ps
   * - cells, area, SLVT
     - 70,342, 9,858 um2, 4,295 (6.1%)
     - 70,513, 9,875 um2, 4,296 (6.1%)
   * - register skew, mean insertion at SS
     - not logged
     - 44.1 ps, 342.5 ps

``make signoff-fast SIGNOFF_ARGS=--record`` on that database::

    SIGNOFF PASS sealane_tmu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=54420 ... power_mw=113.88 period_ns=0.892 setup_slack_ns=0.014999 hold_slack_ns=0.00857 ...

The five worst setup paths at SS in sign-off's report all start at the
acceptance copy for the offered value's high half:

=================================================  ===================================  ========
Start                                              End                                  Slack
=================================================  ===================================  ========
``intake.lookup_accepted[2]``                      ``intake.line_partial_q[88]``        +15.0 ps
``intake.lookup_accepted[2]``                      ``intake.line_partial_q[18]``        +21.5 ps
``intake.lookup_accepted[2]``                      ``intake.line_partial_q[87]``        +21.9 ps
``intake.lookup_accepted[2]``                      ``intake.color_partial_q[105]``      +22.8 ps
``intake.lookup_accepted[2]``                      ``intake.color_partial_q[206]``      +23.5 ps
=================================================  ===================================  ========

On the worst, the copy selects the offered descriptor index, whose three
buffer levels (60, 53 and 61 loads) drive the descriptor read and take
246 ps before the partial-product logic.

The grade's own checks pass on that database (``make fast-own-checks``:
scan shift through the 16 chains, the four-state reset simulation, SLVT
6.1%, the floorplan check, and no cell that drives nothing), and so do its
views (``make views-fast``, ``make check-views-fast``: 11 checks, 5 of 5
planted faults caught).

The final layout's picture (written by flow/layout_image.py in this run)
is doc/images/routed_fast_route1.png.

The layout is not the grade that the specification asks for: the flow's
outline step sizes the box from the synthesized cell area at 52%
utilization, and the grade's 8,405 um2 (against the base's 8,648 um2) gave
a 233.28 um box with a 116.64 um notch, one step of 0.54 um in the half
width below the base's 234.36 um. Pins and macros moved with it, and the
floorplan check, which holds the utilization to 52% within a point,
passed. The grade now runs a patched copy of the outline step that keeps
the base's box (``FAST_DIE_WIDTH``), which gives the base's floorplan lines
for outline, macros and pins with 51.58% utilization, and its own checks
hold the final database to the base's outline (``fast/outline.py``, which
fails on this run's database). The power-source list that this run
regenerated from its own straps has 12 fewer VSS feed points (181) than the
base's, since its M9 strap at x = 115.08 um stops at the notch; the
committed list is the base's.

Power at TT with the workload's activity (run fast-power)
---------------------------------------------------------

``make fast-power`` on sign-off's power check of release 1.1's base and of
this run (the SRAMs are the specification's estimates, scaled with the
clock for the grade)::

    figure (mW unless noted)                 base        grade    ratio
    total                                 108.350      113.882    1.051
    clock tree                             10.401       10.645    1.024
    registers                               9.139        9.672    1.058
    logic                                  11.827       12.390    1.048
    SRAMs (estimates)                      76.983       81.174    1.054
    leakage                                 1.883        1.871    0.994
    workload energy (nJ)                  524.918      521.879    0.994
    workload time (ns)                   4844.662     4582.650    0.946
    leakage LVT (mW)                        0.082        0.079    0.963
    cells LVT                              68,298       66,217    0.970
    leakage SLVT (mW)                       0.125        0.117    0.934
    cells SLVT                              4,818        4,296    0.892
    leakage SRAM (mW)                       1.676        1.676    1.000

Power rises with the clock (5.7% faster) by 5.1%, and the workload's energy
falls by 0.6%: the grade has 2,603 fewer standard cells, 522 of them SLVT,
than the base, and the clock tree grows by 2.4%. These figures are of
run fast-route1's 233.28 um layout.

Rebuild at the base's outline for release 1.2 (run release-1.2)
---------------------------------------------------------------

A fresh clone of commit 6c4c793 beside the locked limits, with an empty
build folder of its own, runs one ``make signoff-fast SIGNOFF_ARGS=--release``
from 22:50 UTC on 2026-12-26 (log in that build folder). Its floorplan
gives the base's lines::

    [floorplan] box 234.36 x 234.36 um, notch 117.18 x 117.18 um, L core 40186 um2, utilization 51.58%

Its placement reads far worse before repair than run fast-gr's on the
233.28 um box, with the same RTL and settings, and ends as well after it:

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Run fast-gr (233.28 um)
     - Run release-1.2 (234.36 um)
   * - placement, before repair: WNS, TNS
     - -40.3, -1,991.5 ps
     - -144.5, -49,337.3 ps (719 endpoints)
   * - placement, after repair: WNS; cells, SLVT; wire
     - +2.6 ps; 60,336, 16; 581,393 um
     - +2.7 ps; 60,706, 331; 597,384 um
   * - tree, before repair: WNS, TNS
     - -163.6, -8,926.9 ps
     - -156.9, -24,152.5 ps
   * - tree, after repair: register skew, mean insertion
     - 32.3, 368.9 ps
     - 35.9, 371.9 ps
   * - global route, before repair: WNS, TNS, failing endpoints
     - -48.5, -5,035.9 ps, 278
     - -44.7, -1,596.1 ps, 146
   * - global route, after repair: worst setup slack, hold at FF
     - +20.1, +10.0 ps
     - +17.3, +10.0 ps
   * - global route, after repair: cells, area, SLVT
     - 70,342, 9,858 um2, 4,288 (6.1%)
     - 70,495, 9,899 um2, 7,442 (10.6%)
   * - global route: tracks used, overflow, wire
     - 20.85%, 0, 666,897 um
     - 21.10%, 0, 681,917 um

After the detailed route (0 markers, 0 antenna violations), before any
stage on it, setup was met at SS and hold read +1.3 ps at FF::

    [vt] slow, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 14.9 ps
    [vt] fast, routed, before swaps: WNS 0.0 ps, TNS 0.0 ps, worst hold 1.3 ps
    [vt] 4 drivers swapped to SLVT for slew

The repair stage then stopped, and the invocation exited 2 at 00:38:46 UTC
(1 h 48 min), so release 1.2 is not made::

    [fix] sample_data[5]: port sample_data[5] of _058156_ (INVx2_ASAP7_75t_SL) behind repeater slew_split_0 at 64.068 0.725
    [ERROR RSZ-0211] TIELOx1_ASAP7_75t_SL is not a buffer.

The slew split puts a net's far loads behind a new cell of the driver's own
kind, and here the driver was a tie cell whose net reaches 22 loads at up
to 321.5 ps at FF. The grade's copy now uses its repeater (BUFx4) behind a
driver that is no buffer (commit ea3b7a5). The same build folder was then
taken on from its detailed route with that commit, as
``make signoff-fast SIGNOFF_ARGS=--record`` (run fast-route2, from 00:41
UTC), which is not a release run. Its repair stage read the routed setup
at +30.4 ps at SS and listed the port repeater, the tie net's split and
hold cells at the 10 ps margin, so every net is routed again::

    [fix] _053441_: 12 of 24 loads of _100371_ (TIELOx1_ASAP7_75t_SL) moved behind slew_split_1 at 117.216 115.627
    [fix] worst setup 30.4 ps at SS: 0 cells sized up
    [fix] changes listed in build/fast/6_5_fix_changes.txt: 241 cells added, 0 removed, 0 resized or swapped, 0 moved, 241 nets added, 0 removed, 734 pin connections; 481 nets to route again

So the placement figures before repair differ by more between two
placements of one netlist than between the RTL steps above, and those
steps, one placement each, show the direction of each change rather than
its size. On the rebuild's placed database (after repair) the starts of
the 100 worst paths are::

    [starts] 100 paths, worst -10.4 ps, 100-th 2.0 ps
    [starts]   85  worst   -10.4 ps  mask_cache.l_set_read_q[*]
    [starts]   12  worst    -4.9 ps  intake.lookup_accepted[*]
    [starts]    3  worst     0.6 ps  fetch_tracker.a_second

The stages and sign-off at the base's outline (run fast-route2)
----------------------------------------------------------------

Run fast-route2 takes run release-1.2's build folder on from its detailed
route with commit ea3b7a5 (above). The session that ran it ended during
the repair stage's route. The same folder was taken on again with the same
command at 01:07 UTC on 2026-12-27; the repair stage listed the same
changes and routed every net again::

    [fix] 1697 changes made; 481 nets change; wires taken up on 72012 nets
    [fix] detailed route took 47 min
    [fix] 0 nets break antenna rules
    [fix] 0 DRC markers

The second threshold-voltage pass then changed nothing, and the final
stage read::

    [final] slow clock: 10815 register pins, mean 347.4 ps, 327.1 to 366.4 ps (skew 39.3 ps); 13 SRAMs 228.8 to 266.7 ps, mean 105.0 ps ahead
    [final] fast clock: 10815 register pins, mean 224.7 ps, 211.2 to 238.4 ps (skew 27.2 ps); 13 SRAMs 142.9 to 177.0 ps, mean 69.1 ps ahead
    [final] 70736 cells, 9924 um2, 7446 SLVT (10.5%)
    [final] slow, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 17.2 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold 8.4 ps

The power-source list that this run wrote from its own straps equals the
base's (the committed list). Sign-off with ``--record`` (its last check
ended 1,121 s after its start)::

    SIGNOFF PASS sealane_tmu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=57890 die_area_um2=54925 core_area_um2=53917 cell_area_um2=9923.7 wire_length_um=5.5309e+05 power_mw=114.14 period_ns=0.892 setup_slack_ns=0.031462 hold_slack_ns=0.008765 timed_endpoints=48624 ...

Its figures replace run fast-route1's rows for the grade in
runs/signoff.csv (commit e51879c); the wire length is 2.4% over run
fast-route1's, outside the record check's 2%. The grade's own checks pass
on this database (scan shift through the 16 chains, the four-state reset
simulation, SLVT 10.5%, the floorplan check, the base's outline, and no
cell that drives nothing).

Findings 3 at the base's outline, run fast-route2:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Before the stages on the routed database
     - After them (final, sign-off)
   * - setup WNS, TNS
     - met (0.0 ps, 0.0 ps); +30.4 ps in the repair stage's report
     - +31.5 ps, 0 (sign-off)
   * - hold at FF
     - +1.3 ps
     - +8.4 ps (final), +8.8 ps (sign-off)
   * - SLVT cells
     - 7,442 of 70,495 (10.6%) at global route; 4 slew swaps
     - 7,446 of 70,736 (10.5%)
   * - register skew, mean insertion
     - not read
     - 39.3 ps, 347.4 ps (flow/reports.tcl in the final stage)

The five worst setup paths at SS in sign-off's report:

================================================== ======================================== ========
Start                                              End                                      Slack
================================================== ======================================== ========
``fetch_tracker.a_second``                         ``color_req_addr[124]``                  +31.5 ps
``fetch_tracker.a_second``                         ``color_req_addr[139]``                  +32.4 ps
``mask_cache.l_set_read_q[0]``                     ``mask_cache.bank[4].memory.memory``     +34.3 ps
``intake.lookup_accepted[2]``                      ``intake.color_partial_q[16]``           +34.7 ps
``mask_cache.l_set_read_q[0]``                     ``mask_cache.bank[7].memory.memory``     +34.9 ps
================================================== ======================================== ========

The worst runs from the second-beat flag of the fetch tracker through the
color address adder (about 23 gate levels, 744 ps of data path) to the
address register, whose last AOI21 drives 17 fF at 190 ps of slew. The
acceptance copy that bound run fast-route1 now reads +34.7 ps.

The final layout's picture (written by flow/layout_image.py in this run)
is doc/images/routed_fast_route2.png.

Power of this layout at TT with the workload's activity (run fast-power2),
``make fast-power`` with the base's release 1.1 sign-off folder as
``FAST_POWER_BASE``::

    figure (mW unless noted)                 base        grade    ratio
    total                                 108.350      114.138    1.053
    clock tree                             10.401       10.743    1.033
    registers                               9.139        9.687    1.060
    logic                                  11.827       12.510    1.058
    SRAMs (estimates)                      76.983       81.198    1.055
    leakage                                 1.883        1.904    1.011
    workload energy (nJ)                  524.918      523.055    0.996
    workload time (ns)                   4844.662     4582.650    0.946
    leakage LVT (mW)                        0.082        0.077    0.938
    cells LVT                           68298.000    63290.000    0.927
    leakage SLVT (mW)                       0.125        0.152    1.210
    cells SLVT                           4818.000     7446.000    1.545
    leakage SRAM (mW)                       1.676        1.676    1.000

Power rises by 5.3% at 5.7% more clock, and the workload's energy falls by
0.4%. At the base's outline the grade's repair used 2,628 more SLVT cells
than the base (7,446 against 4,818, where run fast-route1 used 522 fewer),
so SLVT leakage rises by 21% and all leakage by 1.1%; the clock tree grows
by 3.3%. These are the grade's power figures; run fast-route1's above are
of a layout that is not the grade's outline.

Own checks on planted faults
----------------------------

``make -f fast/fast.mk fast-own-checks-faults`` ran the base's planted
faults on the grade's netlist, chains and database (scan cut, scan swap,
lost reset, SLVT share) and the unloaded-cell check on the base's
place10225. The lost-reset fault ran on the base's RTL only; it now also
runs on a copy of the grade's RTL (1 min 38 s for the whole target, on
run fast-route1's build folder; the RTL copy is the same in every build)::

    [faults] four_state_lost_reset: failed as expected
    [faults] vt_slvt: failed as expected
    [faults] unloaded: failed on the base's place10225 as expected
    [faults] four_state_lost_reset on the grade's RTL: failed as expected

Release 1.2 (run release-1.2b)
------------------------------

A fresh clone of commit e51879c in a folder beside the locked limits, with
a build folder of its own that was empty, ran one invocation::

    make -f fast/fast.mk signoff-fast SIGNOFF_ARGS=--release

from 02:26:08 to 05:28:20 UTC on 2026-12-27 (3 h 2 min 12 s; a drc draw,
views, local CI and a check's fault run shared the machine at times). Its
grade inputs (RTL patch, constraints, patched stage scripts, runner and
settings) are those of commit ea3b7a5, on which run fast-route2 was built;
the commits between change makefiles, documents and records. The stage
times were 53 s for synthesis, 8 min 10 s for global placement, 10 min 54 s
for the tree's repair, 18 min 26 s for global route, 65 min 13 s for the
detailed route, and 39 min 36 s for the repair stage, which routed every
net again. The log excerpt is runs/release-1.2-fast.log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sealane_tmu_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 checks failed
    fast-own-checks: 0 of 3 check groups failed
    [signoff] 0 of the grade's 2 sign-off steps failed
    exit 0 2026-12-27T05:28:20Z

The rebuild repeats run fast-route2 file by file: 1_synth.v, the repair
stage's list of changes and the first threshold-voltage pass's swaps are
the same files, and so are the final netlist and DEF::

    7ecb632329cf7713c9d8440b0df527d4ad85ba4e4471d9106260542976740d5e  build/fast/6_final.v
    3fcb7cefc290e57c98e7abc43d9de1b6ecf88a4ae79171b8fa39fd4f9cf9c49f  build/fast/6_final.def

KLayout's layout comparison (``LayoutDiff.compare``, 146 cells each) finds
the two GDS files equal; as files they differ in 864 bytes, the first in
the library header's dates. The layout picture is the same file. Every figure of sign-off's record equals run fast-route2's. So run
fast-route2's views, power, paths and drc draws are those of the released
files.

The base and the ECO were not rebuilt: the Makefile, every makefile it
includes, and every source, script and setting that their stages read are
as at commit d2847ea, so release 1.1's run stands for them
(``make -f fast/fast.mk fast-base-unchanged``, above).

DRC draws on the grade's final database (run fast-drc-seeds)
------------------------------------------------------------

The drc check alone, one draw a run, on the final database that run
fast-route2 built and release 1.2 rebuilt as the same files: seeds 2 to 9
with ``make fast-drc-seeds FAST_DRC_SEEDS="2 3 4 5 6 7 8 9"
FAST_DRC_JOBS=4`` in run fast-route2's folder (commit ea3b7a5; 17 to 20
minutes a draw, seed 8 41 minutes beside the release run's detailed route,
all at low priority), then seeds 10 to 13, four runs of ``make -f
fast/fast.mk fast-drc-seeds FAST_DRC_SEEDS=N FAST_DRC_JOBS=3`` side by side
in the release clone (commit e51879c; 26 to 27 minutes). The default draw is
the one that every whole sign-off run reads, the release's included.
``fast/drc_classes.py`` (target ``fast-drc-classes``) ran
scripts/drc_windows.py over all thirteen and classed the windows of the L
that none read:

=========  ================
Draw       New (total)
=========  ================
default    116 (116)
seed 2     55 (171)
seed 3     39 (210)
seed 4     16 (226)
seed 5     8 (234)
seed 6     10 (244)
seed 7     8 (252)
seed 8     6 (258)
seed 9     6 (264)
seed 10    5 (269)
seed 11    3 (272)
seed 12    3 (275)
seed 13    5 (280)
=========  ================

Every draw passed: 0 markers in the judged rules (each also counts about
161,000 to 172,000 markers of the rules that stock blocks break, which
sign-off does not judge). No draw added no window, so the stopping rule
(draw until a draw adds no window) was not reached in thirteen draws; the
last five added 3 to 6 windows each. Of the L's 432 windows, 280 were read
and 152 not::

    [classes] 152 windows of the L's 432 not read; 37 of the L's 141 windows half or more over an SRAM were read
    [classes]  104  half or more over an SRAM
    [classes]    8  partly over an SRAM
    [classes]   28  no SRAM, within two windows of the die's or the notch's edge
    [classes]   12  no SRAM, elsewhere: [(2, 2), (2, 16), (2, 17), (2, 18), (2, 19), (2, 20), (2, 21), (3, 2), (6, 2), (7, 2), (9, 3), (10, 3)]

These are the classes of run drc-seeds-1.1, whose one-off calculation the
script repeats on the base's nine draws (160 unread: 111, 10, 30 and 9; 30
of the 141 windows over an SRAM read). As there, the SRAMs are black boxes
whose GDS holds no shapes inside, so windows over them hold few wires and
the draw, which favours windows with more wires, seldom takes them. Of the
12 windows over no SRAM and away from the edges, six lie in column 2, rows
16 to 21, in the channel between the westmost banks and the next (x 17.8
to 36.6 um), and six in rows 2 and 3 of the south-west quarter. The 144 windows of the notch hold no layout.

Makefiles as released (commit 741b373)
--------------------------------------

Until commit 741b373 the Makefile included fast/fast.mk and eco/eco.mk held
the eco-slack rules added after release 1.1, so both differed from commit
d2847ea. The grade's rules now read the Makefile from fast/fast.mk, and the
eco-slack rules from eco/eco_slack.mk, so the commands above named ``make
TARGET`` are now ``make -f fast/fast.mk TARGET`` (and ``make -f
eco/eco_slack.mk eco-slack``). The Makefile, eco/eco.mk and every other
makefile that make reads for the base and the ECO are byte-equal to
d2847ea's. ``make -f fast/fast.mk fast-base-unchanged`` (fast/base_unchanged.sh)
checks it::

    [unchanged] make signoff runs the same 443 command lines as at d2847ea
    [unchanged] make reads the same makefiles as at d2847ea: Makefile flow/flow.mk flow/views.mk murphi/model.mk scripts/checks.mk eco/eco.mk
    [unchanged] the base's and the ECO's 32 rows of the sign-off record are as released
    [unchanged] eco/eco_slack.mk differs; make reads it not and make signoff names it in no command
    [unchanged] eco/eco_slack.tcl differs; make reads it not and make signoff names it in no command
    [unchanged] eco/eco_spef_diff.py differs; make reads it not and make signoff names it in no command
    PASS unchanged: the base's and the ECO's makefiles, commands, the files they name and their record rows are those of d2847ea

The same script fails on commit dcf40f1 (``FAIL unchanged: Makefile
differs, and make reads it for the base and the ECO``) and on a copy with
one base record row changed (``FAIL unchanged: the base's or the ECO's
rows of the sign-off record differ``). A dry run of the grade's flow from
an empty build folder lists the same commands at ea3b7a5 (the Makefile
including fast/fast.mk) and at 741b373, but for the generator line of the
grade's SDC, which the inner make no longer knows; the committed SDC is
the generator's (``check-fast-sdc``).

CI
--

``.ci/run`` on a clean clone of commit 51a1ae1 with ``env -i`` and an empty
HOME passed 5 of 5 steps in 1,130 s while the rebuild shared the machine.
The grade's step (``check-fast-sdc``, ``fast-bench``, ``fast-equiv``,
``fast-equiv-bad``) took about 4 minutes of it. At commit 786e081 (the
grade's targets through fast/fast.mk) the same run passed 5 of 5 in
1,081 s, beside the release 1.2 run's placement and global route and a drc
draw.
At commit da30650 (after the release, with the drc classes and the
grade's lost-reset fault) it passed 5 of 5 in 951 s with the machine
otherwise idle.
