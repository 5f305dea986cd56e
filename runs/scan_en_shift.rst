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

The worst setup path in sign-off's report passes 43 buffers after the
port: the flow's design repair built the fan-out to the 10,871 pins as a
chain, each buffer driving about 50 pins and the next buffer. The
farthest SE pin therefore sees ``scan_en`` 3.8 ns after the pin at SS
(4.350 to 8.145 ns in the report). That is well inside the shift budget
and far outside the func budget of 538 ps, which func mode does not apply
because it holds ``scan_en`` at 0. A test that switches ``scan_en`` within
one func-mode cycle is therefore not supported by this layout.

The grade's database was not rebuilt in this round (section Not
checked). On its global-routed database, with placement estimates and not
by sign-off, the same session read setup +2,339.3 ps at SS and hold
+11.6 ps at FF from ``scan_en`` (scripts/scan_en_paths.tcl), and no path under the old constraints.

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
Port register skew         19.97 ps             24.55 ps
Static IR drop, power      2.39%, 108.35 mW     2.39%, 108.35 mW
exceptions                 2                    1
timed_endpoints            48,480               59,467
=========================  ===================  ===================

The port register skew now takes in the registers that ``scan_en``
reaches in shift mode, and stays within the 47.15 ps limit. The record's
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

Not checked
-----------

- The ECO revision is not signed off again in this round. Its stages ran
  on the rebuilt base from 18:34 beside the base's sign-off; the kernel's
  out-of-memory killer stopped its route among the standing wires at 40%
  of the first iteration (``Killed process ... openroad.bin ...
  anon-rss:30397648kB``). The route started again at 19:05 and had not
  reached the ECO's sign-off when it was stopped, so run eco-signoff9
  stands for its layout figures and ``scan_en`` is untimed on it at
  sign-off. Its early sign-off on the synthesized netlist passes with the
  new constraints.
- The 1.12 GHz grade was not rebuilt to its routed database in this
  round, so it is not signed off again with ``scan_en`` timed. Its
  detailed route was started after the base's and stopped at 18:40, when
  the ECO revision's route needed the memory (one detailed route at a time
  fits in 47 GB). Its figures above come from its global-routed database
  with placement estimates, not from sign-off.
- eco/eco.mk applies the ECO's patches with patch's default fuzz: a
  changed context line in tb/tmu_tb_bench.svh applied at fuzz 1 and the
  step passed. A deeper change fails it, as above. The makefile was left
  as released.
- make -f fast/fast.mk fast-base-unchanged passes at commit 4b0ea23 and
  fails from 523594c on, since constraints/shift.sdc and the base's
  record rows changed.
