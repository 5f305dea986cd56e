Placement with scan flops
=========================

This run repeats the trial placement at TRACKER_DEPTH 24 with every flop
swapped for an SDFH scan flop at the floorplan stage, input buffers at the
ports, and the 16 scan chains stitched by location after placement. It is
the run that measures the placed-timing bar of the trial netlist: WNS at SS
no worse than 5% of the period (-47 ps) with scan flops, clock gates, OCV
and uncertainty in. Clocks are still ideal.

Scan
----

::

    [floorplan] 920 input and 0 output buffers added at the ports
    [floorplan] 10763 flops swapped for scan flops; scan_en drives 10871 pins, 107 of them clock gates
    [place] 10763 scan flops stitched into 16 chains of 672 to 673, 25864 um flop to flop; order in build/flow/scan_chains.txt

The scan shift simulation passed through all 16 chains on the netlist
written from this database, and failed on the planted cut chain and
swapped flops.

Timing
------

::

    [place] SS setup before timing repair: WNS -83.9 ps, TNS -10098.1 ps
    [place] SS setup: WNS -9.9 ps, TNS -284.4 ps, 30 failing endpoints
    [place] 63453 cells, 27 SLVT (0.0%)

The bar is met. Every data pin meets setup (the worst, ``color_req_addr[188]``,
has 0.1 ps left). The 30 failing endpoints are all scan enable pins of the
mask cache's wait queue::

    scan_en (in)                          378.84
    input_buffer_scan_en/Y (BUFx8)        414.42
    place10793/Y (BUFx5)                  563.40
    place10731/Y (BUFx5)                  666.90
    place10728/Y (BUFx10)                 750.31
    place10727/Y (BUFx3)                  856.92
    ...stored_q[50]/SE (SDFHx1)           858.83   required 848.96   slack -9.87

The flow times scan_en at the func mode's 40% input budget so that the
tree that drives 10,871 pins is built for it. Sign-off's func mode holds
scan_en at 0 by case analysis, so these paths are timed there only in
shift mode, at 10 ns. The tree is still to be rebuilt for the budget
after the clock tree, where its fanout stages can be placed against the
propagated clock.

Congestion
----------

::

    [place] global route estimate: 12.62% of the tracks used, overflow 0
    [place] global route estimate: 604876 um of wire

Not checked
-----------

Hold, propagated clocks, routing and IR drop.
