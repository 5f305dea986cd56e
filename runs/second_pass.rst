Second routing pass
===================

This pass reran the flow from the power grid on (commit 49d9197 and the
clock-tree setting of the commit after it, 10 threads), to take out the
grid's DRC markers, the setup and hold misses and the slew misses of the
first pass (run signoff-route-24), and tested a way to route a repaired
database again without routing every net.

Power grid
----------

The first pass's grid joined the 0.12 um M5 straps straight to the 1.6 um
M8 straps, so each stack left an M6 pad as tall as the M8 strap, over the
deck's 640 nm limit (M6.W.2: "Max. vertical width of M6"). The new grid
adds M6 straps (0.288 um, 5.4 um pitch) and M7 straps (0.544 um, 4.0 um
pitch), and joins each pair of neighbouring layers by its own vias (M6 to
M7 at a 0.078 um cut pitch for V6's 45 nm spacing, M8 to M9 at 0.114 um).
The SRAM grid's M5 straps now join the core's M6 straps.

The kit's deck was run as a probe (not the sign-off) on the layers M4 to M9
alone, cut out of two layouts: the first pass's final GDS and a GDS of the
new grid after the pdn stage (run pdn-probe). Removing the lower layers
makes the deck report spacing rules that depend on them (M4.S.5, M5.S.5),
so only the grid's own rules are compared:

======================  ==============  ========
Rule                    first pass      new grid
======================  ==============  ========
M6.W.2                  2,575           0
V5.M6.AUX.2             107             2
V6.M7.AUX.2             0               28
V7.M8.AUX.2             118             147
======================  ==============  ========

The AUX.2 rules ("Vx must exactly be the same width as Mx+1") stood in the
first pass too, where the sign-off's drc check did not report them; the
sign-off run of this pass decides.

Clock tree
----------

The new grid changed the placement (global placement reads the routing
resources that the M6 and M7 straps take). The tree built on it is slower
and wider than the first pass's, before and after the balance::

    [cts] before balance: 204 groups, means 221 to 462 ps, registers 221 to 566 ps at SS
    [cts] after balance: 444 pad buffers, registers 431 to 559 ps at SS
    [cts] slow clock: 10763 register pins, mean 466.0 ps, 430.7 to 558.6 ps (skew 127.9 ps); 13 SRAMs 351.7 to 372.0 ps, mean 104.6 ps ahead
    [cts] fast clock: 10763 register pins, mean 273.9 ps, 259.0 to 350.7 ps (skew 91.6 ps); 13 SRAMs 212.2 to 228.4 ps, mean 53.1 ps ahead

The latest registers are ``sample_crossbar.read_register`` flops beside the
return-buffer SRAMs (519 to 559 ps at SS), the same leaves that held the
first pass's clock-pin slew miss. A tree with sink clusters of at most
40 um (run cts-24-d40, on the same placement) gave 201 to 487 ps before
the balance and a skew of 111.9 ps after it; it was stopped in the belief
that the smaller clusters had caused the wider spread, and the default
tree above, rebuilt to compare, came out worse. The pass kept the default
tree for lack of time. The repair after the tree met setup and hold at
both corners by the flow's estimate with 73,550 cells (2,400 more hold
buffers than the first pass at this stage).

Global route
------------

Global route now repairs in two rounds, the second on the legalized and
rerouted design, and repairs slew with the 15% margin that the first pass
had used only after detailed routing; the hold margin is 10 ps::

    [route] slow, global route, before repair: WNS -91.4 ps, TNS -18060.7 ps, worst hold -9.4 ps
    [route] slow, global route, after the first repair round: WNS -1.1 ps, TNS -4.3 ps, worst hold 10.1 ps
    [route] global route: 22.60% of the tracks used, overflow 0
    [route] 74355 cells, 10235 um2, 1922 SLVT (2.6%)
    [route] slow, global route, after repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 10.1 ps
    [route] fast, global route, after repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 6.4 ps

In the first pass the same repair left -3.0 ps against a 10 ps margin, and
legalization and the new routes then cost 23 ps (run route-24, -26.5 ps).

Routing a repaired database again
---------------------------------

The first pass's repair stage and ECO stage both routed every net a second
time. The routed database keeps every net's global route guides, and the
detailed router routes each net that has guides. Two tests on the first
pass's routed database destroyed the wires of 47 signal nets (every
1,500th) and cleared the guides of the others:

* route-repair-test-1, clock nets kept their guides: track assignment laid
  27,131 vertical wires (317,840 with every guide), and the first pass
  ended with 1,155 markers in 22 minutes at 8 threads, the second with
  1,091 in 25 minutes (peak 29.6 GB). Stopped there.
* route-repair-test-2, every standing net's guides cleared, two passes
  (``-droute_end_iter 1``): 1,133 and 1,092 markers; 1,091 of them name a
  clock net; the three clock nets looked up carry the tree's non-default
  rule.

The sign-off's routing check on the database of test 2 (run
signoff-routing-test-2, ``--only routing``) found one marker and noted
that it holds nets with a non-default rule to the LEF's spacing::

    FAIL  routing      5 of 6 items passed, 625 s
            fail rules/Lef58CutSpacingTable/V5: 1 in .../routing/violations.txt: net15973 at 148.908 84.016 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

So the router's 1,091 clock-net markers are its own rule's double spacing
on standing wires, which it cannot move without guides, and one real
marker was left after two passes. The repair and ECO stages now clear the
guides of standing nets, route with three passes (``-droute_end_iter 2``),
and count the markers on clock nets apart.

Detailed route and extracted timing
-----------------------------------

The detailed router converged from 17,931 violations after its first pass
to none after the seventh, with no antenna violation, in 84 minutes
(``[flow] 6_2_detail_route done in 5044 s``; run route-24-pass2). Fill,
extraction and the final views followed (flow's own timing, not the
sign-off)::

    [final] slow clock: 10763 register pins, mean 437.4 ps, 396.7 to 493.7 ps (skew 97.0 ps); 13 SRAMs 314.3 to 355.8 ps, mean 108.2 ps ahead
    [final] 74355 cells, 10235 um2, 1922 SLVT (2.6%)
    [final] slow, routed, extracted: WNS -62.1 ps, TNS -1742.9 ps, worst hold 5.1 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold -2.4 ps
    [final] routed, extracted: 100 setup and 2 hold endpoints fail

Setup is worse than in the first pass (-27.0 ps). The worst paths now end
in the crossbar's output registers (``sample_data``,
``sample_crossbar.skid_data``) and start at ``sample_crossbar.beat_rotate``:
the select net fans out through a BUFx10 (145 ps) and a BUFx24 to 70
loads, and the routed wires behind an AOI221x1 and an AO21x1 reach 195 and
244 ps of slew, which the global-route estimate read short. The two-round
repair at global route met its own estimate (WNS 0.0 ps) and did not hold
after detailed routing on this placement.

What followed
-------------

The repair on this routed database, the threshold-voltage stage that took
setup to 0.0 ps without new wires, the base chosen from them, its sign-off
runs and the ECO attempt on it are in the record Repair on the routed
database.
