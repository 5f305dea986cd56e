First routing pass
==================

This pass took the full-size design from synthesis to GDS in one flow run
(commits fd835a2 to f5515d8, 10 threads), with scan_en left free in the
flow so that the shift paths get hold repair. It is the first run whose
database went through the whole sign-off run.

Placement and clock tree
------------------------

With the scan enable's setup taken out of the flow's func timing, placement
met setup and the tree stage met setup and hold at both corners by the
flow's estimate::

    [place] SS setup: WNS 2.4 ps, TNS 0.0 ps, 0 failing endpoints
    [place] 63380 cells, 290 SLVT (0.5%)
    [cts] slow clock: 10763 register pins, mean 417.4 ps, 386.2 to 458.8 ps (skew 72.6 ps); 13 SRAMs 300.5 to 312.0 ps, mean 111.0 ps ahead
    [cts] fast clock: 10763 register pins, mean 246.8 ps, 232.5 to 286.4 ps (skew 53.9 ps); 13 SRAMs 180.2 to 188.8 ps, mean 61.0 ps ahead
    [cts] slow, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 6.0 ps
    [cts] fast, after the tree and repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 4.3 ps

The register skew grew from 41 ps (run cts-24-hold-cells) to 73 ps at SS,
because the new placement puts the ungated leaves of the intake farther
from the gated arithmetic branch, and the balance pads the ungated leaves
with up to eight BUFx2.

Global and detailed route
-------------------------

Global routing used 20.7% of the tracks on M2 to M7 with no overflow, and
its repair left 133 endpoints short at SS::

    [route] global route: 20.70% of the tracks used, overflow 0
    [route] slow, global route, after repair: WNS -26.5 ps, TNS -1179.3 ps, worst hold 8.0 ps
    [route] fast, global route, after repair: WNS 0.0 ps, TNS 0.0 ps, worst hold 2.0 ps

The detailed router converged from 18,755 violations after its first
iteration to none, with no antenna violation, in 86 minutes (peak 31 GB).
The first attempt routed clean too, but the stage script stopped on a wire
length sum (``getLength`` returns no number in Tcl) before it wrote the
database. Commit b49ff7e writes the database straight after routing and
drops the sum.

Extracted timing
----------------

After fill and extraction, the routed database missed setup at SS on 78
endpoints and hold on 7 scan-in pins::

    [final] slow, routed, extracted: WNS -27.0 ps, TNS -586.9 ps, worst hold -16.3 ps
    [final] fast, routed, extracted: WNS 0.0 ps, TNS 0.0 ps, worst hold -7.3 ps

Every setup miss ends in the intake's address arithmetic
(``intake.color_partial_q`` and ``intake.line_partial_q``), behind the
gated clock ``intake.arithmetic_clock``, and 74 of them start at
``intake.lookup_accepted``. That register's leaf carries eight pad buffers
(457 ps at SS) while the gated capture leaf arrives at 406 ps, so the path
loses 51 ps to skew, and its select net fans out through a BUFx24 to 31
loads over a long wire (129 ps in the next BUFx3). The sign-off run on this
database gave the same setup figure.

The fill stage first stopped with ``DPL-0050 No fillers found for SLVTN``,
because repair had placed 2,151 SLVT cells and only LVT fillers were
listed. Commit f5515d8 lists the SLVT fillers too.

Sign-off on the routed database
-------------------------------

The whole sign-off run on this database (run signoff-route-24, 31 minutes
at 8 jobs; its log without the mutant survivors is in
signoff-route-24.log) gave SIGNOFF FAIL with 24 checks passed and five
failed:

=============  ==================================================================
Check          Result
=============  ==================================================================
slack          setup func SS -27.0 ps on 78 endpoints; hold -4.4 ps at FF, -4.0
               ps at SS and -0.3 ps at TT on scan-in pins, in both modes
electrical     68 pins over the 320 ps slew limit at SS (worst 367 ps at the input
               buffer of ``fill_rsp_data[67]``, then HB hold cells and gates
               behind them)
clocks         one register clock pin at 61.7 ps of slew at TT, against 60 ps
               (``sample_crossbar.read_register[193]``)
drc            546 markers of M6.W.2 (M6 wider than 640 nm) and 68 of V7.M7.EN.1,
               all in the power grid's via stacks from the M5 straps to M8; 58,144
               markers in 14 rules that stock blocks also break are not judged;
               116 of 576 windows checked
record         no row in runs/signoff.csv yet
=============  ==================================================================

A second whole run with ``--record`` on the same database (run
signoff-route-24-record) wrote runs/signoff.csv and gave the same figures
and the same four other misses.

Among the checks that passed: equivalence of the final netlist with the
synthesized one, the final netlist against the RTL (72 of 35,167 compare
points on random cycles), the bench on both netlists from four starts,
structure, crossings, routing, LVS by tracing metal to pins (the SRAMs as
black boxes), port registers within 26 ps of the mean clock arrival at SS
(limit 47 ps), and static IR drop of 1.96% on VDD and 1.20% on VSS at
105.4 mW.

Repair on the routed database
-----------------------------

The repair stage (flow/route_repair.tcl) starts from the routed database
with extracted SS and FF parasitics, repairs slew with a 15% margin, then
setup to a 5 ps margin and hold to 5 ps, legalizes the new and resized
cells with every other cell locked, and routes again only the nets whose
pins changed or moved::

    [INFO RSZ-0034] Found 43 slew violations.
    [INFO RSZ-0038] Inserted 39 buffers in 29 nets.
    [INFO RSZ-0051] Resized 19 instances: 10 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0049] Cloned 4 instances.
    [INFO RSZ-0032] Inserted 273 hold buffers.
    [repair] 347 cells new or resized
    [repair] 684 nets to route again

A first attempt of this stage, run beside the sign-off run and the ECO,
was stopped by the kernel's out-of-memory killer during its detailed
route.

The second attempt repaired as planned, but its detailed route did not
stay on the changed nets. The incremental global route wrote guides for
every net (186,235 guide regions on M1), track assignment laid 317,840
vertical wires, and the router then worked on every net over the wires
that stood::

    Completing 80% with 2208057 violations.
    elapsed time = 00:19:04, memory = 36310.72 (MB).

The run was stopped there. The cause was not found. This stage, unlike
the ECO stage, extracted parasitics in the same session before routing, and
extraction rewrites the database's wires (the final stage writes its views
before extraction for that reason), so the next attempt should read the
SPEF of a separate extraction. The ECO stage, which extracts nothing
before routing, then showed the same track assignment over every net
(317,096 vertical wires), so the guides of unchanged nets are the likelier
cause, and clearing them before the router runs is the next step. The final views stay on the database of the
detailed route (``FLOW_ROUTED`` = 6_2_detail_route). The next attempt must
hand the router guides of the changed nets only, or move the repair ahead
of detailed routing with a margin that covers the 27 ps.

Not checked
-----------

The repair stage's result was not routed, so no figure of it comes from
extracted timing or from sign-off.
