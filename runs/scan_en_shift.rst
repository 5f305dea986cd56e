Scan enable timed in shift mode
===============================

Until commit 523594c the shift-mode constraints held ``scan_en`` at 1 by
case analysis, and the func-mode constraints hold it at 0. OpenSTA starts
no path at a port that case analysis holds constant, so the paths from
``scan_en`` to the 10,871 SE pins of the scan flops and to the test enables
of the clock gates were timed in neither mode, at no corner, on any level.
The flow left ``scan_en`` free and cut only its setup, so its hold was
repaired, but no sign-off run measured either side.

Change
------

constraints/shift.sdc no longer sets the case analysis, so ``scan_en`` is
timed in shift mode at SS and FF against the shift budget (4,000 ps outside
the block, 5,972 ps inside). Func mode keeps it at 0. The flow's exception
(``set_false_path -setup -from [get_ports scan_en]``, hold timed) is
unchanged in effect, and its comment now gives the true reason: the flow
has the func clock alone, hold is the same check in both modes, and
sign-off checks setup in shift mode. The comment changes no stage's result.

Before and after
----------------

On the base's final database, scripts/scan_en_paths.tcl (the kit's SS
and FF Liberty, sign-off's extracted SPEF of run signoff-shift, propagated
clocks) reports for paths from ``scan_en``::

    shift constraints of 4b0ea23 (case analysis 1), SS and FF, setup and hold
    No paths found.

With the new constraints, sign-off's shift-mode setup report at SS
(``timing/shift/SS/setup.rpt`` of run signoff-shift) starts its five worst
paths at ``scan_en``::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: sample_crossbar.skid_data[475]$_DFF_P_
                                            2.0818   slack (MET)

Its hold reports' five worst paths are scan hops, so the worst hold from
``scan_en`` comes from scripts/scan_en_paths.tcl, run on the final
database with sign-off's extracted SPEF of the same run. It reads the same
+2,081.6 ps as sign-off's setup report:

=================================  ===============================  ==============================
Worst path from ``scan_en``        SS                               FF
=================================  ===============================  ==============================
Setup, to a scan flop's SE         +2,081.6 ps                      +3,545.5 ps
                                   (``skid_data[475]``)             (``sample_data[473]``)
Setup, to a clock gate's enable    +3,403.2 ps (``skid_gate``)      +4,322.8 ps
Hold, to a scan flop's SE          +59.9 ps                         +29.4 ps
                                   (``cache_reset.rst_n_in``)       (``cache_reset.rst_n_in``)
Hold, to a clock gate's enable     +303.8 ps (``intake.entry[2]``)  +198.0 ps
=================================  ===============================  ==============================

The worst setup path in sign-off's report passes 33 cells after the port:
a hold buffer, the input buffer and 31 buffers that the flow's design
repair built into a chain to the 10,871 pins, most of them driving 30 to
64 loads, the next buffer among them. (An earlier count of 43 took in the
clock path's buffers of the same report.) The farthest SE pin therefore sees ``scan_en`` 3.8 ns after the pin at SS
(4.350 to 8.145 ns in the report). That is well inside the shift budget
and far outside the func budget of 538 ps, which func mode does not apply
because it holds ``scan_en`` at 0. A test that switches ``scan_en`` within
one func-mode cycle is therefore not supported by this layout.

Rebuild and sign-off
--------------------

The machine's build folder was empty at the start, so the base was built
again from synthesis at commit 6e14488 (10 threads, routes 14, as
pinned). The grade's stages ran beside it up to global route. The stages
took 4 h 45 min in all on this machine, the detailed route 2 h 49 min
(10,151 s) against 74 minutes alone in the base's last record, in seven
iterations (18,002, 2,283, 1,554, 42, 4, 4 and 0 violations). The final
netlist and DEF are release 1.0's files (sha256 a1de58f0... and
b6cd687c...), so every figure of run signoff-pass7 that depends only on
the layout stands.

``signoff run signoff/sealane_tmu.toml -j 5 --record`` (run
signoff-shift)::

    PASS  slack        36 of 36 items passed, 701 s
    PASS  exceptions   3 of 3 items passed, 2616 s
    PASS  clocks       10 of 10 items passed, 2617 s
    PASS  constrained  19 of 19 items passed, 2617 s
    PASS  sdc          20 of 20 items passed, 2620 s
    SIGNOFF PASS sealane_tmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===================  ===================
Figure                     signoff-pass7        signoff-shift
=========================  ===================  ===================
Setup at SS (func)         +5.674 ps            +5.674 ps
Hold at FF (both modes)    +3.182 ps            +3.182 ps
Setup at SS (shift)        scan_en not timed    +2,081.8 ps, from
                                                ``scan_en``
Register skew, insertion   47.43, 326.87 ps     47.43, 326.87 ps
Port register skew, func   19.97 ps             19.97 ps
Port register skew, shift  at most 19.97 ps     24.55 ps
Static IR drop, power      2.39%, 108.35 mW     2.39%, 108.35 mW
exceptions                 2                    1
timed_endpoints            48,480               59,467
=========================  ===================  ===================

The shift-mode port register skew now takes in the registers that
``scan_en`` reaches, 24.55 ps at SS against that mode's limit of 500 ps.
Func mode, which holds ``scan_en`` at 0, keeps 19.97 ps against its limit
of 47.15 ps. The record's
rows for the base changed only in ``exceptions`` and ``timed_endpoints``,
written by this run. make own-checks passes (4 of 4) on the same
database, and make views and check-views pass on it (11 checks, 5 of 5
planted faults caught), so the base's hand-off views carry the new
shift-mode SDC.

CI
--

scripts/ci.sh adds four steps, each of which fails CI when it fails:

- ``patch``: the ECO revision's RTL and testbench patches and the grade's
  RTL patch, applied to copies before the jobs that read them;
- ``eco-function``: ``signoff run signoff/sealane_tmu_eco.toml --only
  lock,design,bench,coverage,mutants`` on the patched RTL and testbench,
  beside the grade's checks;
- ``eco-early`` and ``fast-early``: the ECO revision's and the grade's
  synthesis, then ``signoff run ... --early`` on each synthesized netlist,
  beside the base's flow.

Measured beside the base's flow: the ECO's lock, design and bench 45 s
and its coverage and mutants 4 min 28 s at ``-j 4``; its synthesis 119 s
and early run 2 min 24 s; the grade's early run 2 min 45 s. Both early
runs pass with ``exceptions=1``, the case analysis of func mode.

A clean clone of commit 6e14488, run as CI runs it (``env -i``, an empty
HOME, ``bash .ci/run``) at nice 19 beside the base's detailed route,
passed 9 of 9 steps in 1,691 s.

Faults, each in a scratch clone:

- Five lines deleted from tb/tmu_tb_bench.svh, where eco/tb.patch applies:
  ``1 out of 8 hunks FAILED``, the patch step exits 2.
- A ``set_load`` on a port that does not exist added to
  constraints/shift.sdc: the ECO revision's early run gives ``FAIL sdc 19
  of 20 items passed`` and ``SIGNOFF FAIL``, exit 1.

ECO revision and grade
----------------------

Both were rebuilt in the next session at commit d44e4f1 from the build
folder that the machine gave back: the base's final database and the
ECO's stages up to its route among the standing wires (done before the
stop), and the grade's stages up to global route. The make rules' content
stamps found those stages up to date, so each level ran only its
remaining stages: the ECO from its first threshold-voltage pass, the grade
from its detailed route. One detailed route at a time fits in the
machine's 47 GB, so the two sign-off runs waited for the grade's routes
(its detailed route, 7,194 s in seven iterations from 17,097 violations
to 0, and its repair stage's route of every net, 92 minutes, from 16,915
to 0) and then ran side by side.

- ECO revision: the first threshold-voltage pass made the same 7 swaps
  as in release 1.1, the repair stage listed no change (so no wire was
  routed again), and the second pass made no swap. Its 6_final.v and
  6_final.def are run eco-inc4's files (sha256 1fb2d5a7... and
  4dee5ee6...).
- Grade: the threshold-voltage pass swapped 4 drivers for slew, the
  repair stage added 241 cells (2 nets split for slew, hold cells at the
  10 ps margin) and routed every net again, as in release 1.2. Its
  6_final.v and 6_final.def are run fast-route2's files (sha256
  7ecb6323... and 3fcb7cef...).

Two sign-off runs at the same time, at ``-j 4`` and ``-j 5``: ``make
eco-signoff ECO_CORES=4 SIGNOFF_ARGS=--record`` (run eco-shift2) and
``make -f fast/fast.mk signoff-fast SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record``
(run fast-shift2, logs in runs/eco-shift2.log and runs/fast-shift2.log)::

    PASS  slack        36 of 36 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 2424 s
    PASS  constrained  19 of 19 items passed, 2426 s
    PASS  clocks       10 of 10 items passed, 2426 s
    PASS  sdc          20 of 20 items passed, 2434 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sealane_tmu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 583 s
    PASS  exceptions   3 of 3 items passed, 2584 s
    PASS  constrained  19 of 19 items passed, 2585 s
    PASS  clocks       10 of 10 items passed, 2585 s
    PASS  sdc          20 of 20 items passed, 2588 s
    SIGNOFF PASS sealane_tmu_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two earlier starts of the ECO's sign-off beside the grade's detailed
route were stopped by a watchdog that ends the sign-off when the
machine's free memory falls under 1.5 GB (the route held 29 to 31 GB, the
sign-off over 15 GB at ``-j 3``); neither reached a verdict.

=================================  ==============================  ==============================
From ``scan_en``, shift mode       ECO revision (eco-shift2)       Grade (fast-shift2)
=================================  ==============================  ==============================
Setup at SS, sign-off's report     +2,082.0 ps                     +2,099.3 ps
                                   (``skid_data[475]``)            (``sample_data[503]``)
Setup to a scan flop's SE, SS      +2,081.6 ps                     +2,096.9 ps
Setup to a scan flop's SE, FF      +3,545.5 ps                     +3,536.0 ps
Setup to a clock gate's enable     +3,403.2 ps SS, +4,322.8 ps FF  +3,212.4 ps SS, +4,243.5 ps FF
Hold to a scan flop's SE, SS       +59.9 ps                        +39.4 ps
Hold to a scan flop's SE, FF       +29.4 ps                        +21.5 ps
                                   (``cache_reset.rst_n_in``)      (``queue_entry[0].stored_q[41]``)
Hold to a clock gate's enable      +303.8 ps SS, +198.0 ps FF      +358.0 ps SS, +219.0 ps FF
Clock-gate test enables            224                             192
Cells on the worst setup path      33                              32
=================================  ==============================  ==============================

All rows but the first come from scripts/scan_en_paths.tcl on each
level's final database with the run's extracted SPEF. On the grade it
reads the worst setup 2.4 ps below sign-off's report (8,154.9 ps of
arrival against 8,152.4 ps); the cause of the difference was not looked
for. The ECO's
figures equal the base's, since the ECO keeps the base's ``scan_en``
tree.

=========================  ========================  ========================
Figure                     eco-signoff9 (ECO)        eco-shift2 (ECO)
=========================  ========================  ========================
Setup at SS (func)         +5.674 ps                 +5.674 ps
Hold at FF (both modes)    +3.182 ps                 +3.182 ps
Setup at SS (shift)        scan_en not timed         +2,082.0 ps, from
                                                     ``scan_en``
Register skew, insertion   47.4, 326.9 ps            47.43, 326.88 ps
Port register skew, func   19.9 ps                   19.96 ps (limit 47.15)
Port register skew, shift  at most 19.9 ps           24.54 ps (limit 500)
Static IR drop, power      2.40% VDD, 108.25 mW      2.40% VDD, 0.96% VSS,
                                                     108.25 mW
Cells added, moved, nets   32, 0, 57                 32, 0, 57
exceptions                 2                         1
timed_endpoints            48,488                    59,477
=========================  ========================  ========================

=========================  ========================  ========================
Figure                     fast-route2 (grade)       fast-shift2 (grade)
=========================  ========================  ========================
Setup at SS (func)         +31.462 ps                +31.462 ps
Hold at FF (both modes)    +8.765 ps                 +8.765 ps
Setup at SS (shift)        scan_en not timed         +2,099.3 ps, from
                                                     ``scan_en``
Register skew, insertion   39.3, 347.4 ps            39.27, 347.40 ps
Port register skew, func   20.3 ps                   20.28 ps (limit 44.6)
Static IR drop, power      1.58%, 114.14 mW          1.58%, 114.14 mW
exceptions                 2                         1
timed_endpoints            48,624                    59,631
=========================  ========================  ========================

The record's rows changed only in ``exceptions`` and ``timed_endpoints``
for both levels. make eco-own-checks passes (4 of 4), and the grade's own
checks pass (3 of 3 groups) in its sign-off target. make views-eco and
check-views-eco, and make -f fast/fast.mk views-fast and
check-views-fast, pass (11 checks and 5 of 5 planted faults caught each),
so both levels' hand-off views carry the new shift-mode SDC.

Not checked
-----------

- The drc check read only its default draw in runs eco-shift2 and
  fast-shift2; the seed draws of runs drc-seeds-1.1 and fast-drc-seeds
  were not run again, since both layouts are the same files as there.
  make -f eco/eco_slack.mk eco-slack was not run again either.
- The 2.4 ps by which scripts/scan_en_paths.tcl reads the grade's worst
  setup from ``scan_en`` below sign-off's report has no found cause.
- eco/eco.mk applies the ECO's patches with patch's default fuzz: a
  changed context line in tb/tmu_tb_bench.svh applied at fuzz 1 and the
  step passed. A deeper change fails it, as above. The makefile was left
  as released.
- make -f fast/fast.mk fast-base-unchanged passes at commit 4b0ea23 and
  fails from 523594c on, since constraints/shift.sdc and the base's
  record rows changed.
