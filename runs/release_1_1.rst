Release 1.1
===========

Release 1.1 keeps the base of release 1.0 and brings the ECO revision that
the new ECO stage builds: only the changed nets and the named neighbours
are routed, among the base's standing wires (record Functional ECO among
the standing wires).

The run (release-1.1)
---------------------

A fresh clone of commit d2847ea, placed beside the locked limits as CI's
checkout is, so that sign-off's lock check compares them, with an empty
build folder of its own. One invocation::

    make signoff SIGNOFF_ARGS=--release

from 13:21:23 to 17:29:15 UTC on 2026-12-26, **4 h 7 min 51 s**, exit 0,
ending with ``[signoff] 0 of the sign-off steps failed``. Threads were the
pinned counts (flow 10, routes 14, ECO 14). The machine was not otherwise
idle: drc draws of the drc check (4 cores, and later 1 core during both
detailed routes) and the endpoint comparison of run eco-slack ran beside
the base's stages: global placement, clock-tree repair, global route and
detailed route took 9.5, 16.5, 56 and 81 minutes, against 8, 10, 35 and 74
when the base was last built alone. Logs: runs/release-1.1-base.log and runs/release-1.1-eco.log
(sign-off's own lines).

======================================  ======================
Step                                    Time
======================================  ======================
Base, synthesis to GDS (sum of stages)  2 h 58 min (detailed
                                        route 81 min)
Base sign-off, then its own checks      about 20 min
ECO, synthesis to GDS (sum of stages)   31 min (its route
                                        among the standing
                                        wires 18 min)
ECO sign-off, then its own checks       about 17 min
======================================  ======================

Results
-------

=====================================  ==========================  ==========================
Figure                                 Base (sealane_tmu)          ECO (sealane_tmu_eco)
=====================================  ==========================  ==========================
Verdict, with --release                SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks
lock                                   pass (2 of 2)               pass (1 of 1)
Not applicable                         frozen, antenna, rebuilt,   antenna, rebuilt, levels,
                                       levels, faults              faults
record                                 18 of 18 (signoff-pass7)    18 of 18 (eco-signoff9)
goals                                  4 of 4                      7 of 7
Setup at SS                            +5.674 ps                   +5.674 ps
Hold, worst corner                     +3.182 ps (FF)              +3.182 ps (FF)
Register skew, mean insertion at SS    47.43 ps, 326.87 ps         47.43 ps, 326.88 ps
Port register skew at SS               19.97 ps                    19.96 ps
Static IR drop, power at TT            2.39%, 108.35 mW            2.40%, 108.25 mW
Cells placed                           73,116                      73,147
Cells added, moved, removed, resized   --                          32, 0, 1, 5
nets_rerouted                          --                          57 (goal: at most 500)
frozen                                 not applicable              11 of 11 (except list: the
                                                                   two new flops, the removed
                                                                   gate)
drc (default draw)                     0 markers                   0 markers
Own checks                             4 of 4 pass                 4 of 4 pass
=====================================  ==========================  ==========================

Repeats
-------

* The base's 6_final.v and 6_final.def have release 1.0's sha256
  (a1de58f0... and b6cd687c...). Its 1_synth.v and 4_place.odb are those
  of the working checkout's build. The repair stage listed no change and
  the threshold-voltage passes the same 205 swaps and none, as in the
  working build. The ECO's threshold-voltage pass made 7 swaps, its
  repair stage listed no change and its second pass none.
* The ECO's 6_final.v and 6_final.def have the sha256 of run eco-inc4's
  (1fb2d5a7... and 4dee5ee6...), so run eco-slack's comparison, the
  sign-off run eco-signoff9 and the views of make views-eco stand for this
  layout too. Its route among the standing wires named the same five
  neighbours under the two new flops.

Set against release 1.0: the base verdict now counts lock, which passes,
where the clone of release 1.0 had no locked limits beside it. The ECO's
figures are the new stage's: hold at FF +3.182 ps (the base's) in place of
+5.2 ps at TT, 32 cells added and 0 moved in place of 34 and 2, 5 cells
resized in place of 128, and 57 nets routed again in place of about 74,700.
