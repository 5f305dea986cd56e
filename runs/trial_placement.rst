Trial placement
===============

The first full-size runs of the flow took the real RTL through synthesis,
the L-shaped floorplan, the power grid and placement, at TRACKER_DEPTH 32
and then at 24. Clocks are ideal, and flops are still DFFHQN (scan flops
are swapped in by a later stage), so the slack below carries no scan-flop
setup penalty yet.

Size and outline
----------------

Synthesis at TRACKER_DEPTH 32 gave 60,807 cells. All allowed depths lie
above the 50,000-cell estimate, so the depth was set to 24, the nearest.
At 24 the flow's synthesis gives::

    cells 60559
    flops 10763
    clock_gates 107
    macros 13

The floorplan step sizes the outline from that netlist::

    [floorplan] cells 8648 um2 (10763 flops as scan flops), macros 12203 um2, taps about 119 um2
    [floorplan] box 234.36 x 234.36 um, notch 117.18 x 117.18 um, L core 40186 um2, utilization 52.19%

The bounding box is 12 um wider than the plan's 222 um because the cells
take 8,648 um2 against the plan's estimate of 7,000.

Timing
------

Before repair the placed design missed setup at SS::

    [place] SS setup before timing repair: WNS -75.4 ps, TNS -720.4 ps

The worst paths ran from the tracker's stage A registers through the
address carry-save tree into ``color_req_addr``. ``repair_timing -setup``
after legalization closed them with 56 SLVT cells::

    [place] SS setup: WNS 6.3 ps, TNS 0.0 ps, 0 failing endpoints
    [place] 61538 cells, 56 SLVT (0.1%)

The fixed path from the tag SRAM to the bank enables has 155 ps of slack
(it arrives at 704 ps against 860 ps).

Congestion
----------

A global route made only for the estimate found no overflow::

    [place] global route estimate: 11.70% of the tracks used, overflow 0
    [place] global route estimate: 557023 um of wire

Not checked
-----------

Scan flops, scan chains, clock tree, hold, routing and the power grid's
IR drop were not part of this run.
