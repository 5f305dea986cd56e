Functional ECO
==============

The ECO revision changes when a staged fill takes the mask banks (the
specification's section Functional ECO). It is made by a script on the
routed base database, so that the base's macros, clock tree, pins, outline
and power grid stay as they are, and the base revision still rebuilds from
its own scripts. ``make eco-flow`` runs it, and ``make eco-signoff`` signs it
off with signoff/sealane_tmu_eco.toml.

The change
----------

=========================  =================================  ==================================================
Item                       Base revision                      ECO revision
=========================  =================================  ==================================================
Fill write grant           in the cycle after the line is     when staging is full, when the oldest fill has
                           registered, ahead of any read      waited four cycles, or when registered state shows
                                                              that no read needs the banks in that cycle
Wait counter               none                               ``mask_cache.fill_wait_q``, two flops
``fill_rsp_ready``         low only in reset                  also low while staging is full and no write is
                                                              granted
=========================  =================================  ==================================================

The RTL change is eco/tmu_mask_cache.patch and the bench's is eco/tb.patch,
which adds the run ``fill_burst`` (fill returns back to back under read
traffic, with ``fill_rsp_ready`` checked against the staging count). make
applies both to copies in build/eco and leaves rtl/ and tb/ as frozen.

The script's steps
------------------

Each step is a make target with a content stamp, so a step runs again only
when its inputs change.

1. **Synthesis** of the patched RTL with the flow's own script and settings
   (build/eco/1_synth.v, 52,853 cells). The ECO does not use this netlist's
   structure; it is the reference for the cone search and for sign-off's
   equivalence check.
2. **Cone** (eco/eco_cone.py). Every register, SRAM, clock gate and port
   endpoint of the base database is matched by name with the patched
   netlist and compared by random simulation. The clock-tree stage's copies
   of a clock gate (``NAME_copyK``, 117 on the rebuilt base) are not in the
   netlist; each reads as its original where its clock, enable and
   scan-enable inputs have the original's patterns, and the stage stops on
   any that does not. Two registers changed
   (``fill_rsp_ready`` and ``mask_cache.bank[0].memory.write``, which drives
   the grant) and two are new (``fill_wait_q[1:0]``). Each changed and new
   register's cone in the patched netlist is walked back to base nets that
   carry the same logic out of reset; the gates in between are the patch,
   mapped to the base's cells. Every reused base net is proved equal to its
   patched counterpart by Yosys's SAT solver, and each changed or new
   register's next state in the patched base is proved equal to the patched
   netlist's. A gate of the base that loses all its loads is removed. The
   two new flops are scan flops on the clock leaf of their neighbours, and
   join scan chain 2.
3. **Placement** (eco/eco_route.tcl). The patch is placed beside the mask
   banks with every base cell locked, and repaired at SS and FF with every
   base cell and every untouched net held. The base flop that the new scan
   hop ends on is freed for the hold repair alone, since the resizer puts a
   hold cell only before loads that it may touch, and it must keep its
   master and place. The wires of the nets that the patch and its repair
   change are taken up, and an incremental global route gives them new
   guides.
4. **Route among the standing wires** (eco/eco_neighbours.py, then
   eco/eco_detail.tcl). Each standing net whose M1 or M2 wire meets a new
   cell's pin or obstruction shapes, grown by the layer's spacing, is
   listed with that cell, and its wires are taken up too. The router
   routes every net that has guides, so the guides of every net that keeps
   its wires are cleared. The clock tree's non-default rules are taken off
   those nets for the route, since the router judges their standing wires
   at each pin against the double spacing, and are put back after it. The
   router then routes the changed nets and the listed neighbours, and may
   move a standing net that a marker names. It writes the clock nets whose
   rules were taken off back with the same segments in another order, so
   eco/eco_clock_wires.py checks that their segments and vias are the
   base's and puts the base's wires back on them, pin for pin.
5. **Threshold-voltage pass** (flow/route_vt.tcl, whose flop swaps were
   written for the ECO and kept in the base's pass). Swaps keep each cell's
   outline and pins, so no wire changes.
6. **Repair with new cells** (flow/route_fix.tcl through eco/eco_fix.tcl,
   then flow/route_fix_apply.tcl): the base's stage, with the names of its
   new cells and nets prefixed ``eco_``. With hold met and nothing else to
   change, it leaves the wires as they are, as it did on this ECO.
7. **Second threshold-voltage pass** on those wires, then the base's final
   stage (fill, netlist, extracted parasitics, reports) and the GDS.

Figures
-------

From the ECO's sign-off run eco-signoff9 (ECO scripts of fbc5064, on the
base rebuilt at 0a24547, byte-equal to release 1.0's) and, where marked
(flow), the final stage's report on the extracted database (record
Functional ECO among the standing wires). Release 1.1's run release-1.1
(commit d2847ea) rebuilt the same 6_final.v and 6_final.def from a clean
clone, and its sign-off gave the same figures (record Release 1.1):

=====================================  ======================================  ==================
Figure                                 Result                                  Bound
=====================================  ======================================  ==================
Cells added                            32: 2 flops, 27 patch gates, 3 hold     at most 150
                                       cells of the patch's repair
Cells moved                            0                                       at most 300
Cells removed                          1, the dead gate ``_105396_``           named under
                                                                               [frozen] except
Cells resized                          5, threshold-voltage swaps              none bound
Nets with new wires                    56: 32 new, 17 changed, 5 neighbours    none bound
                                       taken up under the new flops, 2 moved
                                       by the router
Nets rerouted (sign-off's count)       57                                      at most 500
Frozen (placement, clock tree, ports,  0 changes beyond the three objects of   0
pins, pin order, outline, V7 to M9)    the except list
Setup at SS; hold at FF                +5.7 ps; +3.2 ps (the base's)           0
Tag SRAM to bank, setup at SS (flow)   215.6 ps in the base and the ECO        0
Same path, hold at FF (flow)           253.2 ps in the base, 253.1 ps          0
Register skew, insertion at SS         47.4 ps, 326.9 ps (the base's)          50 ps, 350 ps
Port register skew at SS               19.9 ps                                 47.15 ps
Static IR drop, power at TT            2.40% VDD, 108.25 mW                    3%
=====================================  ======================================  ==================

The two changed registers' setup (-19.6 and -11.7 ps after the route,
through the patch from ``intake.lookup_accepted``) was closed by 7
threshold-voltage swaps, and the repair stage then listed no change.

Timing that stands
------------------

``make -f eco/eco_slack.mk eco-slack`` compares both final databases endpoint by endpoint
(run eco-slack, record Functional ECO among the standing wires):

1. eco/eco_spef_diff.py reads both final SPEF files and classes each net
   whose parasitics differ: *new* (only in the ECO), *rewired* (its
   resistance differs, so its wires are new) and *coupled* (same
   resistance, other capacitance: its wires stand, and new wires beside
   them changed the coupling that the extraction folds into the capacitance
   to ground).
2. eco/eco_slack.tcl writes every endpoint's setup slack at SS and hold
   slack at FF of each database, one corner a session, with the SPEF read
   before the SDC, and walks the fan-out of the classed nets forward
   through combinational cells to registers, SRAMs and outputs; through a
   clock net it takes the registers' data pins and their outputs' fan-out.
3. eco/eco_slack_compare.py fails if an endpoint moved by more than 1 ps
   outside that fan-out.

=========================================  ================  ================
Figure                                     Setup at SS       Hold at FF
=========================================  ================  ================
Worst, base and ECO                        +5.7, +5.7 ps     +3.2, +3.2 ps
Endpoints moved by more than 1 ps          379 of 24,240     139 of 24,240
In the fan-out of the 1,770 classed nets   379               139
In the fan-out of the 56 nets with new     232               89
wires alone
=========================================  ================  ================

The 1,770 nets are 32 new, 24 rewired and 1,714 coupled. The coupled nets'
capacitance moved by 0.002 fF at the median and 3.29 fF at most
(``net16003``, beside ``net10543``, which the patch changes); 111 moved by more than 0.1 fF
and 101 are clock nets, so a few registers' clock arrivals move too. With
the 56 nets with new wires alone, 147 and 50 endpoints lie outside and the
comparison fails, as it should.

The order of reading matters: the SDC's port budgets take as reference the
register nearest the mean clock arrival, chosen as the SDC is read. With
the SDC read before the SPEF, that choice is made on arrivals without wire
delays and differed between the two databases, and 2,921 and 2,663
endpoints, nearly all port paths, moved (the record's first reading).

Hold of the ECO's own endpoints: the placement step's repair takes the
base's 10 ps margin (FLOW_HOLD_MARGIN) on the patch's nets, with 3 hold
cells. After the route, of the 983 endpoints in the fan-out of the nets
with new wires, one is under 10 ps at FF: ``mask_cache.fill_wait_q[1]``'s
D pin at +9.46 ps, an input-port path from ``fill_rsp_valid``; its twin
``fill_wait_q[0]`` is at +10.04 ps. The repair stage after the route adds
hold cells only where hold is under 0 or another change needs a route
(flow/route_fix.tcl), so it left them as they are. The base has 145
endpoints under 10 ps at FF and the ECO 142.

Equivalence
-----------

Sign-off's equiv check compares the ECO's final netlist with the netlist
synthesized from the patched RTL, register by register, from matching start
states, with ``scan_en`` at 0 (run eco-signoff7):

==========  ==================================================================
Item        Result
==========  ==================================================================
ports       the same port bits as the synthesized netlist
outputs     777 of 777 outputs proved equal
registers   10,765 of 10,765 registers' next states proved equal
clocks      10,765 of 10,765 registers' clocks and edges proved equal
resets      10,765 of 10,765 registers' resets and sets proved equal
macros      1,734 of 1,734 macro inputs proved equal
==========  ==================================================================

The scan outputs are not compared, since scan is inserted after synthesis.
The rtl check compared the same netlist with the patched RTL: 11,038 of
11,110 register points proved and 72 resting on 64 random runs of 20,000
cycles with no difference (the same 72 points as in the base). The
patched bench (15 runs, ``fill_burst`` among them) passed on the RTL and on
both netlists in gatesim (run eco-signoff7).

The mutants check passed its bars with 27 of 30 and 17 of 20 control
mutants caught (run eco-signoff7). Five survivors are the base's (the
specification's section Verification). The sixth holds the term
``l_valid_q & ~l_advance`` of ``l_valid_next`` at 0. Worked out from the
RTL, not proved by a tool, it changes no output:

* ``l_valid_next`` is read only in the grant's no-read test, as "L holds a
  lookup and the queue is empty in the next cycle", and that test decides
  the grant only when a line stays in staging after this cycle's write.
* Such a line came back for a miss whose group entered the wait queue in
  the cycle its tracker was allocated, before the request went out. The
  entry becomes ready only when its own line is written, and only a ready
  head pops, so the entry is still queued in the next cycle.
* The queue is therefore never empty when the test decides, and the term
  changes no grant, no ``fill_rsp_ready`` and no read.

The pipeline model checks the same fact as its invariant "a staged fill has
a lookup waiting for it", which holds in its ECO runs; the model leaves out
decode back-pressure (document Mask cache protocol models, section What the
models leave out). No bench run can tell the mutant from the design.

The reference netlist
~~~~~~~~~~~~~~~~~~~~~

The patched RTL synthesizes to 52,853 cells, where the same script gives
60,559 on the frozen RTL (run synth-diff). Both syntheses read the same
settings (``FLOW_SYNTH_VT``, ``FLOW_DONT_USE``, ``FLOW_PERIOD_PS`` and the
same Liberty files, by the hashes in their stage stamps), and only
tmu_mask_cache.sv differs in their inputs. The logic that Yosys hands to
ABC differs by 28 AND nodes out of about 69,400, and by the two new
registers. The difference appears in ABC's ``map`` step, which maps the
whole flattened design as one network against one delay target:

==========================================  ============  ============
ABC figure                                  Frozen RTL    Patched RTL
==========================================  ============  ============
AND nodes before mapping                    69,398        69,426
Logic levels                                35            40
Gates after ``map``                         46,725        38,968
Delay after ``map``, before buffering       16,137.6 ps   12,893.2 ps
Gates after buffering and sizing            49,652        41,944
Critical path end                           intake        intake
==========================================  ============  ============

The patch moves the mapper's slowest path, and with it the delay target
under which area is recovered everywhere, so cells change across the whole
design and not only in the mask cache. The largest shifts are in adders and
comparators: the patched netlist has 863 more XOR2x2 and 644 more MAJx2,
and 1,669 fewer INVx1, 1,018 fewer NOR2x1 and 580 fewer NAND3x1. The ECO
uses this netlist only as the reference of the cone search and of the
equivalence check, so its different mapping is not carried into the
layout.

The ECO stage's own proof is narrower and comes first. It covers the 13
base nets at which the walk back through each changed register's cone
stopped, each proved by SAT equal to its counterpart in the patched netlist
out of reset (the patch's fourteenth input is the unit's reset, taken
inverted), and the next state of the four changed or new registers, proved
equal to the patched netlist's with the patch in the base. It does not cover the rest of the design, which the
patch leaves alone; sign-off's equiv check covers all of it.
