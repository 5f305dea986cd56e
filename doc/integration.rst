Sealane-TMU integration
=======================

Sealane-TMU is one hardened, flat block that you place once in each of the
GPU's 96 texture units. It sits between the texture address unit (west), the
filter (south) and the texture L1, whose tag array fills the notch in the
block's north-east corner. This page gives what the chip team needs to place,
clock, power, time and test it. The specification gives the derivations, and
the interface specification gives the behaviour at the ports.

Outline and pins
----------------

The outline is an L, fixed at RTL freeze: a 234.36 x 234.36 um bounding box
with a 117.18 x 117.18 um notch in the north-east quarter. The L covers
41,193.5 um2, and its core 40,186 um2. It was planned at about 222 um at 52%
utilization for 50,000 cells; the block has about 60,000 cells after
synthesis (73,116 after routing, run signoff-pass7), which grew the box. The 96 copies take
about 3.95 mm2, the notches included 5.27 mm2. Both revisions have the same
outline and pins, and the LEF view carries the outline with the place of
each pin.

=================  ============================================  ====  =======
Edge               Ports                                         Pins  Layers
=================  ============================================  ====  =======
West               ``clk``, ``rst_n``, ``scan_*``, ``req_*``     165   M4, M6
South              ``sample_*``                                  514   M5, M7
Notch, vertical    ``fill_req_*``, ``fill_rsp_*``                580   M4, M6
Notch, horizontal  ``color_req_*``, ``color_rsp_*``              455   M5, M7
=================  ============================================  ====  =======

The north edge and the east edge carry no pins. The notch edges are the tight
ones, at about 0.19 um and 0.24 um a pin at the planned size. Their pins run
in data-flow order. On the vertical edge the fill request is near the inner
corner and the fill return follows in bank order. On the horizontal edge the
color request is near the inner corner and the color return follows bit-major
(``color_rsp_data`` in index order). Route the L1's side in the same order to
avoid crossings in the notch. The sample pins are bit-major, which is the
order of ``sample_data``.

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so no
chip signal can be routed over it.

Clocking
--------

The block has one clock, ``clk``, entering on the west edge. It runs at
943 ps in func mode and at 10 ns in shift mode. The block's own clock tree
starts at the pin. Timing assumes 28 ps of setup and 8 ps of hold
uncertainty, with 5% OCV on cells and nets and 10% on the SRAMs.

From the ``clk`` pin, the registers' mean clock arrival is 326.9 ps at SS
and 213.1 ps at FF, with 47.4 ps of register skew at SS (run
signoff-shift); the ECO revision's is 326.9 ps at SS, with 47.4 ps (run
eco-shift2). Balance the chip's tree to the block's pin with that
insertion in mind; the timing views that make views writes from the final
database carry it.

The SRAM clock pins are driven about 70 ps ahead of the registers at FF,
which is about 109 ps at SS (the final stage's report on run signoff-pass7's
database: 70.7 ps at FF, 108.9 ps at SS). This pays for the SRAMs' 50 ps hold (55 ps with
derate) without hold buffers at their pins. The offset is inside the block
and needs nothing from you. It does not change the port timing, because the
port registers are ordinary flops on the main tree.

Reset
-----

``rst_n`` is synchronous and active low. It is shared with the texture L1,
the texture address unit and the filter, and you must reset them together,
so that no transfer is in flight across a reset. Hold ``rst_n`` low for at
least 4 rising edges of ``clk``, and between two pulses hold it high for at
least 3. The block registers it at the pin and again
in each unit. Its ready and valid outputs are low from the third edge at
which ``rst_n`` is sampled low, and ``req_ready`` rises at the third edge at
which it is sampled high. Color beats that arrive in that time are dropped.
Reset does not clear the SRAMs or the descriptor words. After reset, software
needs to write again only the words of a descriptor that change, and any one
word marks the descriptor as written. Words never written since power-up are
unknown, so write all five words of each descriptor once after power-up.

Port timing
-----------

The budgets are the specification's. Each port is registered inside the
block, and the figures below are the delays that the chip's side may take,
counted from the mean clock arrival at the block's port registers.

=======================================  ================  ==================
Interface                                Outside, func     Inside the block
=======================================  ================  ==================
Request (``req_*``)                      380 ps            535 ps
Fill and color requests                  425 ps            490 ps
Fill and color returns                   425 ps            490 ps
Sample output (``sample_*``)             470 ps            445 ps
Reset and test ports                     40% of 943 ps     538 ps
All ports in shift mode                  40% of 10 ns      5,972 ps
=======================================  ================  ==================

A budget holds for each signal of an interface in both directions, so a
ready input or output is held to its interface's figure. ``scan_en`` is held
at 0 in func mode, so its paths to every scan flop and clock gate are timed
against the shift mode's budget alone. The block's ports
were timed with ``BUFx4f_ASAP7_75t_L`` as driver and a 4 fF load. The
minimum input and output delays are zero. Skew of the port registers against
the mean arrival is checked at sign-off.

L1 interface rules
------------------

The interface specification defines the formats. These are the rules that
the L1 must keep.

- Fill requests carry a 64-byte line address in ``fill_req_data[47:0]``, and
  bits 63:48 are zero. At most four fills are outstanding.
- Fills return in request order, one 512-bit beat each, with byte ``i`` of
  the line at ``fill_rsp_data[8i+7:8i]``.
- Color returns come in fetch order, one 256-bit beat for each fetch, at
  most one a cycle, and at the earliest at the edge after the fetch's
  transfer. The color return has no ready, so the L1 must never hold a beat
  back for the block.
- A return lane is the aligned 64-bit word that holds the lane's address,
  also for 32-bit colors. Do not shift a 32-bit color down to bits 31:0. The
  block picks the half by address bit 2.
- The full rate of eight samples a cycle needs each color beat within
  TRACKER_DEPTH edges of its fetch transfer (24 at the default). While the
  L1 meets that, at most TRACKER_DEPTH fetches are outstanding. An L1 that
  is slower must accept TRACKER_DEPTH + 1, because a raised
  ``color_req_valid`` is never withdrawn. At a latency of L edges, with L
  above TRACKER_DEPTH, the rate is at most 8 (TRACKER_DEPTH + 1) / L
  samples a cycle.
- In the base revision ``fill_rsp_ready`` is low only in reset. In the ECO
  revision it is also low while both fill staging lines are full and no
  write is granted, so the L1 must keep ``fill_rsp_valid`` and its data
  until the transfer.

Scan
----

All flops are scan flops, in 16 chains of about 700 flops that run from
``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz with ``scan_en`` held
at 1. ``scan_en`` is also the test enable of the block's clock gates, so all
gated clocks run during shift. Hold ``scan_en`` low in func mode.
``scan_en`` reaches its farthest scan flop about 3.8 ns after the pin at SS
in both revisions and both grades (runs signoff-shift, eco-shift2 and fast-shift2), so
change it only within the shift mode's budget. The chains
are built from ``SDFH`` cells, which have only a ``QN`` output, so each chain
inverts from stage to stage. The hand-off netlist contains the stitched chains
for pattern generation.

Power grid and bumps
--------------------

VDD and VSS run as M1 and M2 rails, joined by M5 straps to an M8 and M9 mesh.
The block assumes package bumps above it as 16 um pads on a 40 um square
array for each rail, the VSS array offset from the VDD array by half a pitch
(20 um in both directions). Each pad feeds its rail's M9 straps beneath it
at several points. If your bump plan differs, the block's IR result does not
hold.

The block's static drop limit is 3% (21 mV at 0.7 V) on each rail, from the
pads to the cells, at TT on the workload's activity. The base revision's
sign-off (run signoff-shift) measured 2.39% on VDD and 0.96% on VSS at
108.35 mW a copy (about 10.4 W for all 96 copies; the ECO revision 2.40%
on VDD and 0.96% on VSS at 108.25 mW, run eco-shift2), with each SRAM taken at the
specification's estimate (1.5 mW for the tag SRAM, 2.5 mW for a bank,
4.0 mW for a return SRAM), since their views carry no power. The drop
above the pads, in the package and the chip's own grid, adds to the
block's: the block uses 2.4 of its 3 points, so plan the package and chip
grid's share of the chip's limit on top of that.

Hand-off views
--------------

Both revisions are delivered with the same set of views. The Makefile builds
them from a clean checkout.

=========  =============================================================
View       Use
=========  =============================================================
GDS        the block's layout, merged into the chip for DRC, LVS and tape-out
LEF        outline, pins and blockages, for chip floorplan and routing
Liberty    timing model of the ports, one file for each corner, for chip STA
Netlist    the routed Verilog netlist, for chip simulation, LVS and
           equivalence, with the scan chains
SPEF       the block's parasitics, for flat timing of the chip with the
           netlist
SDC        the block's constraints in each mode, with the port budgets
=========  =============================================================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without a driving cell on the clock port, so that its hold
arcs are not made better than the layout. For the final hold check at the
chip, time the block flat from its netlist and SPEF. Hold inside a block is
usually a few picoseconds worse in flat timing than alone.

``make views`` writes the base revision's views to build/views/sealane_tmu,
and ``make views-eco`` the ECO revision's to build/views/sealane_tmu_eco:

=============================  ==============================================
File                           Contents
=============================  ==============================================
sealane_tmu.gds                the final layout; the SRAMs are references to
                               the kit's macros, which have no layout
sealane_tmu.lef                the 234.36 um box with M1 to M9 blocked over
                               the L alone, so the notch stays free, and
                               every pin
sealane_tmu_ss.lib, _ff.lib    the func-mode timing model at SS and at FF
sealane_tmu.v                  the final netlist without fill and taps
sealane_tmu.spef               parasitics extracted from the final layout
sealane_tmu_func.sdc,          the block's constraints in each mode
sealane_tmu_shift.sdc
=============================  ==============================================

The LEF's SIZE is the bounding box, because the kit's technology LEF has no
overlap layer to state the L. Place other blocks in the notch by the
blockages. The Liberty views hold func mode alone, so ``scan_en`` has no
arcs; time shift mode flat from the netlist and SPEF. The SDC files source
the sign-off tool's ``at_mean_arrival`` procedure to count the port budgets
from the mean clock arrival, so read them where that tool is installed, or
replace that line with the arrival that the Liberty view's clock-tree arc
gives. ``make check-views`` holds the views to each other and to the
database. No chip has been routed to the LEF yet.

Revisions
---------

=========  =========================================================================
Revision   What differs
=========  =========================================================================
Base       a staged fill takes the banks in the next cycle, ahead of reads, and
           ``fill_rsp_ready`` is low only in reset
ECO        reads keep the banks until fill staging is full, a fill has waited four
           cycles, or no read needs them, and ``fill_rsp_ready`` can fall
=========  =========================================================================

The ECO revision is built from the frozen base database by a script (see
Functional ECO). Its macros, clock tree, pins, outline and M8 and M9 power
mesh are those of the base revision, as sign-off's frozen check holds them.
It adds 32 cells and moves none (the bounds are 150 and 300): the patch's 2
flops and 27 gates near the bank control logic, and 3 hold cells of its
repair. It removes one dead gate and swaps the threshold voltage of 5 cells.
It routes 57 nets again among the base's standing wires (runs eco-signoff9
and release-1.1). Its SPEF and timing views still differ from the base's,
so chip timing must read the ECO revision's own views.
The outline, the pins and the port budgets are the same, so you can swap one
revision for the other without changing the chip's floorplan. The ECO
revision comes with its script and its equivalence result. Use it only once
the L1 supports back-pressure on fill returns.

Speed grades
------------

The 1.12 GHz grade (892 ps at SS, level ``sealane_tmu_fast``) has the same
ports, pins, outline, notch, SRAM placement and power grid as the 1.06 GHz
grade, so either grade fits the same chip floorplan. Its port budgets keep
their share of the shorter cycle (specification, section Speed grades), so
the chip must meet these figures outside the block:

========================================  =========  =========
Interface                                 943 ps     892 ps
========================================  =========  =========
Request                                   380 ps     360 ps
Fill and color requests, their returns    425 ps     403 ps
Sample output                             470 ps     445 ps
Reset and test ports                      377.2 ps   356.8 ps
========================================  =========  =========

Its layout, netlist and parasitics are its own, so chip timing must read
the grade's own views.

The grade's figures differ from the 1.06 GHz grade's where a chip plan
reads them (run fast-route2, flow scripts of commit ea3b7a5, sign-off with
SIGNOFF PASS):

========================================  ===================  ===================
Figure                                    1.06 GHz (943 ps)    1.12 GHz (892 ps)
========================================  ===================  ===================
Mean register clock arrival, SS and FF    326.9 ps, 213.1 ps   347.4 ps, 224.7 ps
Register skew at SS                       47.4 ps              39.3 ps
SRAM clock pins ahead of the registers    about 109 ps at SS   105.0 ps at SS, 69.1 ps at FF
Port registers from the mean arrival      within 20.0 ps       within 20.3 ps
Setup at SS, hold at FF (worst)           +5.7 ps, +3.2 ps     +31.5 ps, +8.8 ps
Power a copy at TT, workload activity     108.35 mW            114.14 mW (about 11.0 W for 96)
Static drop, VDD and VSS                  2.39%, 0.96%         1.58%, 1.09%
Cells, of them SLVT                       73,116; 4,818        70,736; 7,446
========================================  ===================  ===================

The grade's SRAM power is the specification's estimate scaled with the
clock (2.65 mW a bank, 4.23 mW a return SRAM, 1.59 mW for the tag SRAM).
Its drop was read with the same bump plan and feed points as the 1.06 GHz
grade's. Balance the chip's tree to the grade's insertion, which is
20.5 ps longer at SS; its views carry it (``max_clock_tree_path`` 351.2 ps
rising at SS).

``make -f fast/fast.mk views-fast`` writes the grade's views to build/views/sealane_tmu_fast,
with the same file names as the 1.06 GHz grade's. Its
``sealane_tmu_func.sdc`` is the grade's functional constraints, and its
``sealane_tmu_shift.sdc`` is the shared shift mode. ``make -f fast/fast.mk check-views-fast``
holds them to each other and to the grade's database.

