Release 1.0
===========

The rebuild of both revisions from a clean checkout, and the release runs
of sign-off on them. The checkout is a fresh clone of the repository with
an empty build folder of its own, on this machine, at the pinned thread
counts (flow 10, routes 14, ECO 14). Figures are the tools' own log lines.

Invocations
-----------

The release took three invocations of ``make signoff`` in the one clone.
Each stage of the flow and of the ECO ran once, in the first two; the third
found every stage up to date by its content stamps and ran only the
sign-off runs and the own checks.

==================  ========  ===============================  =============================================
Invocation          Commit    Arguments                        What it did
==================  ========  ===============================  =============================================
release-1           3cb6424   ``SIGNOFF_ARGS="--record          Built the base from synthesis to GDS
                              --release"``                     (19:34 to 21:37 UTC, 2 h 3 min; detailed
                                                               route 68 min). Sign-off refused the
                                                               arguments: ``SIGNOFF ERROR: CI and releases
                                                               compare figures with the record; write it in
                                                               a run of your own``. Stopped during the own
                                                               checks.
release-2           3cb6424   ``SIGNOFF_ARGS=--release``       Base sign-off: SIGNOFF PASS, 28 checks, record
                                                               18 of 18 (980 s). Own checks pass. Built the
                                                               ECO from its synthesis to GDS (1 h 52 min;
                                                               its two routes of every net 54 and 48 min).
                                                               ECO sign-off: SIGNOFF FAIL, since the target
                                                               did not build the patched bench, so design,
                                                               bench, coverage, gatesim, mutants, power, ir,
                                                               goals and record had no bench to run. ECO own
                                                               checks pass.
release-3           961be7e   ``SIGNOFF_ARGS=--release``       The ECO's sign-off target now builds the
                                                               patched bench first. Base and ECO sign-off
                                                               and both own checks; see below.
==================  ========  ===============================  =============================================

Commit 961be7e changes, against 3cb6424, the ECO's sign-off target (it now
depends on the patched bench) and the records of 05c07eb. No stage stamp
reads eco/eco.mk, and none of the flow's or the ECO's inputs changed, so
the databases that release-1 and release-2 built are those that 961be7e
builds.

Repeats
-------

The clone's build repeats the stage-by-stage build of the working checkout
(runs signoff-pass7 and eco-signoff7):

* 1_synth.v, 3_pdn.odb, 4_place.odb and 5_cts.odb: the same sha256.
* 6_1_global_route.odb and 6_2_detail_route.odb differ as files. Read
  with OpenDB, they have the same instances (masters, places, orientations,
  status), the same nets in the same order, the same routing guides on
  every net and the same wire length on every net, and every pin's
  preferred access point is the same. What differs is pin-access
  bookkeeping: 13 instances point to another of the four pin-access index
  slots (20 in the clone of d5276ab, built through global route earlier).
* The base's 6_final.spef is the same but for its date line, the repair
  stage made no change, and the threshold-voltage passes listed no swap.
* The base's 6_final.v and 6_final.def are the same files.
* The ECO's patch script, scan chains and 1_synth.v are the same; its
  repair stage listed the same 195 changes (6_5_fix_changes.txt), and its
  6_final.v and 6_final.def are the same files. So the [frozen] except
  list, which names the cells that the ECO's sizing moved, holds.
* The hand-off views of both revisions (make views, views-eco, check-views,
  check-views-eco, all passing): LEF, netlist, SS and FF Liberty and SDC
  are the same files; the SPEF differs only in its date line and the GDS in
  its time stamps.

The lock check is not applicable in the clone, which has no locked limits
beside it to compare with; ``signoff lock`` in the working checkout, whose
locked files are the same, gives LOCK PASS.

Results (release-3)
-------------------

``make signoff SIGNOFF_ARGS=--release`` at commit 961be7e, 00:09 to 00:45
UTC, exit 0, ``[signoff] 0 of the sign-off steps failed``. Logs:
runs/release-base.log and runs/release-eco.log (sign-off's own lines).

=====================================  ==========================  ==========================
Figure                                 Base (sealane_tmu)          ECO (sealane_tmu_eco)
=====================================  ==========================  ==========================
Verdict, with --release                SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
Not applicable                         lock, frozen, antenna,      lock, antenna, rebuilt,
                                       rebuilt, levels, faults     levels, faults
record (figures within 2% of the       18 of 18                    18 of 18
recorded runs signoff-pass7 and
eco-signoff7)
Setup at SS                            +5.7 ps                     +7.2 ps
Hold, worst corner                     +3.2 ps (FF)                +5.2 ps (TT)
Register skew, mean insertion at SS    47.4 ps, 326.9 ps           45.2 ps, 326.9 ps
Port register skew at SS               20.0 ps                     18.9 ps
Static IR drop, VDD                    2.39% at 108.35 mW          2.40% at 108.26 mW
Cells placed                           73,116                      73,149
frozen                                 not applicable              11 of 11 (except list:
                                                                   3 placement, 2 clock tree)
Own checks                             pass                        pass
=====================================  ==========================  ==========================

The own checks are the scan shift simulation through the 16 chains (10,763
and 10,765 flops), the four-state reset simulation of RTL and netlist, the
SLVT share (6.6% and 6.8%) and the floorplan check (outline, utilization,
keep-outs, macros, pins, bank density, chains, routing layers, routed
wires). The drc check read its default draw of 116 windows. Both
revisions' 6_final.def and 6_final.v are the same files as those of runs
signoff-pass7 and eco-signoff7, and their GDS files have the same records
apart from the dates of the library and structure headers (read record by
record), so the seed-2 draws of runs drc-pass7-seed2 and drc-eco7-seed2
stand for these layouts too.

Length: the base to GDS took 2 h 3 min and the ECO to GDS 1 h 52 min; each
release sign-off run took about 16 minutes, the own checks about 3. A
single clean ``make signoff SIGNOFF_ARGS=--release`` at 961be7e would so
take about 4.6 hours on this machine.
