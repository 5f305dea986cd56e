# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip. A
second speed grade at 1.12 GHz (892 ps), level `sealane_tmu_fast`, has the
same function, ports, outline and SRAMs, with its own constraints, RTL
timing changes and layout, released in 1.2 (section 1.12 GHz speed
grade).

![Routed layout](doc/images/routed.png)

The picture shows the routed base revision (run signoff-pass7, flow
scripts of commit 689b006): the eight mask banks and the tag SRAM in the
north-west quarter, the four return-buffer SRAMs around the crossbar
channel in the south-east, and the notch for the texture L1's tag array in
the north-east. The ECO revision (doc/images/routed_eco.png, written by
flow/layout_image.py in run release-1.1) has the same macros, pins, clock
tree, power grid and, but for 56 nets, the same wires.

**Release 1.1 is made: one `make signoff SIGNOFF_ARGS=--release` in a
clean clone of commit d2847ea with an empty build folder rebuilt both
revisions and gave SIGNOFF PASS for both, lock included, with the
project's own checks passing on both (run release-1.1, record Release 1.1,
4 h 7 min 51 s).**

**Scan enable in shift mode: the shift-mode constraints now time
`scan_en`, and all three levels are signed off again with them, each
with SIGNOFF PASS: the base (run signoff-shift), the ECO revision (run
eco-shift2) and the 1.12 GHz grade (run fast-shift2), each on the same
final netlist and DEF as its release (section Scan enable in shift
mode).**

**Release 1.2 is made: one `make -f fast/fast.mk signoff-fast
SIGNOFF_ARGS=--release` in a clean clone of commit e51879c with an empty
build folder built the 1.12 GHz grade and gave SIGNOFF PASS, lock and
record included, with its own checks passing (run release-1.2b, 3 h 2 min
12 s; section Release 1.2). The base and the ECO stand as released in
1.1.**

- Base revision, as released in 1.0 (its 6_final.v and 6_final.def are
  the same files): SIGNOFF PASS, 29 checks (run release-1.1; recorded run
  signoff-pass7, flow scripts of 689b006). Setup +5.7 ps at SS and hold
  +3.2 ps at FF, the worst corners of both modes. Register skew 47.4 ps
  and mean insertion 326.9 ps at SS, against the specification's 50 ps
  and 350 ps (section Clock tree). The project's own checks pass on the
  same database (make own-checks): scan shift through the 16 chains, the
  four-state reset simulation, the SLVT share, and the floorplan check
  (outline, utilization, keep-outs, macros, pin edges and layers, bank
  density, chains, routing layers and every routed wire). Signed off
  again with `scan_en` timed in shift mode in run signoff-shift.
- ECO revision, built by the ECO stage of release 1.1: only the 49 nets
  that the patch changes, 5 standing neighbours under the new flops and 2
  that the router moved get new wires, among the base's standing wires.
  SIGNOFF PASS, 30 checks (run release-1.1; recorded run eco-signoff9, ECO
  scripts of fbc5064): setup +5.7 ps at SS, hold +3.2 ps at FF, register
  skew 47.4 ps, insertion 326.9 ps; 32 cells added, 0 moved, 1 removed, 5
  resized; nets_rerouted 57 against the goal of 500; the frozen check
  passes 11 of 11 with the two new flops and the removed gate as its only
  exceptions; equivalence with the resynthesized patched RTL is proved
  (document Functional ECO). Every endpoint whose slack moved by over
  1 ps against the base (379 at SS, 139 at FF) lies in the fan-out of a
  net whose extraction differs (run eco-slack). make eco-own-checks passes
  on the same database. Signed off again with `scan_en` timed in shift
  mode in run eco-shift2.
- Hand-off views: make views and make check-views pass on the base, and
  make views-eco and make check-views-eco on the ECO revision (11 checks
  each, all 5 planted faults caught each time; the ECO's on run eco-inc4's
  database, whose 6_final.v and 6_final.def release 1.1 rebuilt as the
  same files). All three levels' views were written again with the new
  shift-mode SDC and pass their checks (section Scan enable in shift
  mode).

The base is the second pass's placement (new power grid, record Second
routing pass) with the third pass's clock tree (record Third pass: gate
copies and an SLVT clock tree): a copy of the clock gate for each cluster
of registers placed over 40 um from their group, SLVT tree buffers and
clock gates. Then global route with two repair rounds, a clean detailed
route, and three stages on the routed database (record Repair on the routed
database): threshold-voltage swaps (flops too), which change no wire; a
repair with new cells, which on this base found hold met and nothing to
change, so the routed wires stand (record Third pass, section Repair stage
without a route); and a second swap pass. The ECO runs the same stages
after its route among the base's standing wires; there the first swap pass
made 7 swaps, and the repair and the second pass changed nothing (run
release-1.1).

## RTL freeze

The RTL is frozen at commit addf4e4, with TRACKER_DEPTH at 24. The flow's
synthesis of it gives 60,559 cells, 10,763 flops, 107 clock gates and 13
SRAMs. The outline is an L in a 234.36 um square box with a 117.18 um
notch in the north-east corner, 40,186 um2 of core, 52.39% utilized at the
floorplan. Changes of function after the freeze go through the ECO: a
patch in eco/ applied to a copy, and a script on the routed database.

## Targets and results

Figures name the run that made them (the run table in runs/) and the commit of its
scripts. Base: run signoff-shift (commit 6e14488), which rebuilt the
layout of run signoff-pass7 as the same files and signed it off with
`scan_en` timed in shift mode. That layout comes from the flow scripts of
689b006; their later commits change the repair and threshold-voltage
stages in ways that list the same changes on this base, checked by
rerunning them. ECO: run eco-shift2 (commit d44e4f1), which rebuilt the
layout of run eco-inc4 (ECO scripts of fbc5064, signed off in run
eco-signoff9) as the same files and signed it off with `scan_en` timed in
shift mode. The release run release-1.1 (commit d2847ea) rebuilt both
from a clean clone and measured the same func-mode figures: setup, hold,
skew, insertion, func port skew, IR, power and cell counts below are equal
in its reports.

| Target | Specification | Base | ECO | Runs |
|---|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup +5.7 ps at SS, met at every corner in both modes | +5.7 ps at SS, met everywhere | signoff-shift, eco-shift2, release-1.1 |
| Hold | 0 ps at every corner, both modes | +3.2 ps at FF, the worst corner | +3.2 ps at FF, the worst corner (the base's) | signoff-shift, eco-shift2, release-1.1 |
| Clock tree | register skew at most 50 ps, insertion at most 350 ps, at SS | 47.4 ps, 326.9 ps | 47.4 ps, 326.9 ps | signoff-shift, eco-shift2, release-1.1 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps; reset and test ports 40% of the period; every port 40% in shift | in the SDC; port registers within 20.0 ps of the mean arrival in func mode (limit 47 ps) and 24.6 ps in shift mode, `scan_en` and its 10,871 scan flops included (limit 500 ps) | 20.0 ps and 24.5 ps, `scan_en` included | signoff-shift, eco-shift2, release-1.1 |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at TT | no pin over (worst 306.7 ps against 320 at SS); clock pins at most 38.9 ps | no pin over (worst 306.7 ps at SS); clock pins at most 38.9 ps | signoff-shift, eco-shift2, release-1.1 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation passes; shift timing met, `scan_en` included: setup +2,081.8 ps at SS, hold +29.4 ps at FF | chain 2 holds 675 flops with the two new ones; shift simulation passes; shift timing met, `scan_en` included: setup +2,082.0 ps at SS, hold +29.4 ps at FF | own checks, signoff-shift, eco-shift2 |
| Throughput | 8 samples a cycle on mask hits | 8.000 on RTL and both netlists | 8.000 | signoff-pass7, eco-signoff9 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks | 7 | signoff-pass7, eco-signoff9 |
| SLVT share | at most 32% of cells | 6.6% (4,818 of 73,116) | 6.6% (4,842 of 73,147) | own checks (release-1.1) |
| Static IR drop | 3% per rail | 2.39% VDD, 0.96% VSS at 108.35 mW (TT) | 2.40%, 0.96% at 108.25 mW | signoff-shift, eco-shift2, release-1.1 |
| Routing and DRC | signals M1 to M7, no DRC | M2 to M7; routing, drc and lvs pass (SRAMs as black boxes); drc passes on the default draw and seeds 2 to 9, 272 of the L's 432 windows | the same; drc passes on the default draw and seeds 2 to 8, 268 windows | release-1.1, drc-seeds-1.1 |
| Outline | L-shaped, 52% starting utilization; die at most 54,925 um2 | 234.36 um box, 117.18 um notch, 52.39% at the floorplan; die 54,925 um2 | the same, frozen | signoff-pass7, own checks |
| Pin edges and layers | request west, samples south, L1 traffic on the notch | floorplan check passes on the final database | the same, frozen | own checks |
| Cell count | about 50,000 (estimate) | 60,559 after synthesis at TRACKER_DEPTH 24, the nearest allowed depth; 73,116 routed | 73,147 | signoff-shift, eco-shift2, release-1.1 |
| ECO bounds | at most 150 cells added, 300 moved; goal of at most 500 nets routed again | | 32 added, 0 moved, 1 removed, 5 resized; 57 nets routed again | eco-shift2, release-1.1 |

## Scan enable in shift mode

The shift-mode constraints no longer hold `scan_en` at 1 by case
analysis (commit 523594c), so sign-off times it in shift mode, at SS and
FF, from the pin to the SE pins of the 10,871 scan flops and to the test
enables of the clock gates, against the shift budget of 5,972 ps inside
the block. Func mode holds it at 0. Before the change no mode timed these
paths. The flow's exception (setup cut, hold repaired) is unchanged in
effect, and its comment gives the reason. The record is runs/scan_en_shift.rst
(Scan enable timed in shift mode).

- Base: rebuilt from an empty build folder at commit 6e14488 (4 h 45 min
  of stages on this machine; its 6_final.v and 6_final.def are release
  1.0's files) and signed off again with `--record`: SIGNOFF PASS, 28
  checks (run signoff-shift). From `scan_en` in shift mode: setup
  +2,081.8 ps at SS (sign-off's shift-mode setup report, whose five worst
  paths all start at `scan_en`; scripts/scan_en_paths.tcl reads
  +2,081.6 ps on the run's extracted SPEF) and hold +29.4 ps at FF
  (scripts/scan_en_paths.tcl). Port register skew 19.97 ps in func mode
  (limit 47.15 ps) and 24.55 ps in shift mode (limit 500 ps). make
  own-checks passes, and make views and check-views on the rebuilt base
  pass (11 checks, 5 of 5 planted faults caught).
- ECO revision: its remaining stages on the rebuilt base (make eco-flow,
  commit d44e4f1, from its first threshold-voltage pass) gave run
  eco-inc4's 6_final.v and 6_final.def again (sha256 1fb2d5a7... and
  4dee5ee6...), with the same 7 threshold-voltage swaps, no repair change
  and no second-pass swap as in release 1.1. Signed off again with
  `--record` (run eco-shift2): SIGNOFF PASS, 29 checks (the record check
  compares only in a release run), frozen 11 of 11, goals 7 of 7. From
  `scan_en` in shift mode: setup +2,082.0 ps at SS (sign-off's report)
  and hold +29.4 ps at FF (scripts/scan_en_paths.tcl), since the ECO
  keeps the base's `scan_en` tree. Port register skew 19.96 ps in func
  mode and 24.54 ps in shift mode. make eco-own-checks, make views-eco and
  check-views-eco pass on the same database (11 checks, 5 of 5 planted
  faults caught).
- 1.12 GHz grade: its remaining stages from its global-routed database
  (make -f fast/fast.mk fast-flow, commit d44e4f1) gave run fast-route2's
  6_final.v and 6_final.def again (sha256 7ecb6323... and 3fcb7cef...).
  Signed off again with `--record` (run fast-shift2): SIGNOFF PASS, 28
  checks, its own checks passing. From `scan_en` in shift mode: setup
  +2,099.3 ps at SS (sign-off's report; scripts/scan_en_paths.tcl reads
  +2,096.9 ps, a difference whose cause was not found) and hold +21.5 ps
  at FF (scripts/scan_en_paths.tcl). Port register skew 20.28 ps in both
  modes (limits 44.6 ps and 500 ps). make -f fast/fast.mk views-fast and
  check-views-fast pass (11 checks, 5 of 5 planted faults caught).

CI now also runs the ECO revision's lock, design, bench, coverage and
mutant checks on its patched RTL and testbench, and early sign-off on the
ECO revision's and the grade's synthesized netlists. A clean clone at
commit 6e14488, run as CI runs it (env -i, empty HOME), passed 9 of 9
steps in 1,691 s beside the base's detailed route at nice 19.

## 1.12 GHz speed grade

The grade runs the flow's own stages on build/fast with constraints
generated from the base's at 892 ps (fast/grade_sdc.py), the frozen RTL
with a timing patch applied to a copy (fast/timing.patch: copies of the
crossbar's rotate select, the mask cache's stage-L set and its acceptance,
each loaded as its original), and patched copies of three stage scripts
(fast/flow.patch). Its rules are in fast/fast.mk, which reads the base's
Makefile: `make -f fast/fast.mk TARGET`. The Makefile and every makefile it
includes are byte-equal to release 1.1's (commit d2847ea). Up to release
1.2 no source, script or setting that the base or the ECO builds from was
changed (make -f fast/fast.mk fast-base-unchanged, which passes at commit
4b0ea23). The shift-mode constraints and a comment in flow/setup.tcl
changed after that (section Scan enable in shift mode), so the check now
fails, as it must. Its record is runs/speed_grade.rst (1.12 GHz speed
grade).

![Routed 1.12 GHz grade](doc/images/routed_fast_route2.png)

The grade's routed layout (run fast-route2, flow/layout_image.py): the
base's outline, pins, macros and power grid.

Closed, each by its run:

- Signed off again with `scan_en` timed in shift mode (run fast-shift2,
  commit d44e4f1; section Scan enable in shift mode): SIGNOFF PASS, 28
  checks, on run fast-route2's final netlist and DEF rebuilt as the same
  files; setup +2,099.3 ps at SS and hold +21.5 ps at FF from `scan_en`.
  Every other figure below is unchanged.
- Released (section Release 1.2): one clean-clone `make -f fast/fast.mk
  signoff-fast SIGNOFF_ARGS=--release` at commit e51879c gave SIGNOFF PASS
  with lock and record passing, and rebuilt run fast-route2's final
  netlist and DEF as the same files (run release-1.2b).
- Signed off at the base's outline: run fast-route2 (flow scripts of
  commit ea3b7a5, record rows in e51879c), `signoff run
  signoff/sealane_tmu_fast.toml --record`: SIGNOFF PASS, 28 checks. Setup
  +31.5 ps at SS, hold +8.8 ps at FF; register skew 39.3 ps and mean
  insertion 347.4 ps at SS (limits 50 and 350 ps); 70,736 cells, 7,446 of
  them SLVT (10.5%); static drop 1.58% on VDD and 1.09% on VSS at
  114.14 mW. Its own checks pass (scan shift through the 16 chains, the
  four-state reset simulation, the SLVT share, the floorplan check, the
  base's 234.36 um outline, no cell that drives nothing), and so do its
  views (make -f fast/fast.mk views-fast and check-views-fast: 11 checks,
  5 of 5 planted faults caught). fast-own-checks-faults sees each own check
  fail on its planted fault, the four-state reset simulation on both the
  base's and the grade's RTL with a lost reset.
- Before the stages on the routed database, setup was met at SS (+30.4 ps
  in the repair stage's report, where the base read -71.3 ps) and hold
  read +1.3 ps at FF; the threshold-voltage pass swapped 4 drivers for
  slew and none for setup. The five worst paths at SS run from +31.5 to
  +34.9 ps, from the fetch tracker's second-beat flag to the color address
  register, the stage-L set to the banks, and an acceptance copy.
- Power at TT with the workload's activity (run fast-power2): 114.14 mW
  against the base's 108.35 mW (+5.3% at 5.7% more clock); clock tree
  +3.3%, registers +6.0%, logic +5.8%, SRAM estimates +5.5%, leakage
  +1.1% (SLVT leakage +21%, with 7,446 SLVT cells against 4,818).
- Function: the locked bench passes on the grade's RTL with the base's
  eleven runs (14 of 14, 8 samples a cycle, 7 cycles from hit to color
  fetch; fast-bench, also in CI), and fast-equiv proves the grade's RTL
  equal to the frozen RTL (15,153 of 15,153 points, from every state in
  which each copy equals its original; fast-equiv-bad fails as it must on
  a planted fault).
- Trial and RTL changes at placement and global route (runs fast-trial,
  fast-rtl-steps, fast-gr): the frozen RTL at 892 ps reads -198.6 ps and
  -9,326.8 ps of TNS at placement before repair; the grade's RTL reads
  -40.3 ps and -1,991.5 ps, and -48.5 ps against the trial's -124.4 ps at
  global route before repair, where the grade meets its 20 ps margin. The
  same netlist placed on the base's outline (run release-1.2) read
  -144.5 ps before repair, so these single placements give each change's
  direction, not its size.

Open:

- DRC coverage of the grade (run fast-drc-seeds): the default draw and
  seeds 2 to 13 all pass and read 280 of the L's 432 windows; the last
  five draws still added 3 to 6 windows each, so a draw that adds none was
  not reached. Of the 152 unread windows, 104 lie half or more over an
  SRAM (black boxes whose GDS holds no shapes inside), 8 partly over one,
  28 within two windows of the die's or the notch's edge, and 12
  elsewhere (fast/drc_classes.py, target fast-drc-classes).
- Run fast-route1 (a first layout whose outline was 233.28 um, since the
  flow sized the box from the grade's smaller cell area) is superseded;
  its figures stay in the record.
- The base's flow scripts (flow/route_vt.tcl, flow/route_fix.tcl) stop when
  a slew report names a port, and the repair stage stops when a net to
  split is driven by a cell that is no buffer; the grade's copies handle
  both. The base's own runs met neither.
- The set and rotate copies have no reset, as their originals have none;
  the equivalence proof covers the states in which every copy equals its
  original, reached at the copies' first load.
- fast/openroad.sh runs the base's script for a stage that has no patched
  copy in the build folder; the grade's flow makes its copies first, but
  the trial (fast-trial) uses the base's scripts throughout.

## Release 1.2

Made at commit **e51879c** (run release-1.2b, record 1.12 GHz speed grade
in runs/, section Release 1.2; log excerpt runs/release-1.2-fast.log). A
fresh clone beside the locked limits, with an empty build folder, ran one
`make -f fast/fast.mk signoff-fast SIGNOFF_ARGS=--release` in 3 h 2 min
12 s (other runs shared the machine at times):

- 1.12 GHz grade, signoff/sealane_tmu_fast.toml: SIGNOFF PASS, 29 checks,
  lock passing, goals 4 of 4 (skew 39.3 ps, insertion 347.4 ps, die area,
  throughput), record 18 of 18 equal to run fast-route2's figures; setup
  +31.5 ps at SS, hold +8.8 ps at FF, 114.14 mW at TT;
- the grade's own checks: pass (scan shift through the 16 chains, the
  four-state reset simulation, SLVT 10.5%, the floorplan check, the base's
  outline, no cell that drives nothing);
- make -f fast/fast.mk views-fast and check-views-fast in the same clone:
  pass, 11 checks and 5 of 5 planted faults; the views equal run
  fast-route2's but for dates.

The rebuild's 6_final.v and 6_final.def are run fast-route2's files (sha256
7ecb6323…740d5e and 3fcb7cef…f9c49f); KLayout's layout comparison finds
its GDS equal to run fast-route2's (the files differ in 864 bytes, from
the first structure's header on). The base and the ECO were not rebuilt: the Makefile and every
makefile it includes, and every source, script and setting their stages
read, are release 1.1's (commit d2847ea), so release 1.1's run stands for
both (make -f fast/fast.mk fast-base-unchanged). The one file they read
that differs is the sign-off record runs/signoff.csv, whose base and ECO
rows, the only ones their record checks read, are byte-equal to release
1.1's; the grade's rows were added. Their hand-off views are release
1.1's.

Closed in 1.2: the 1.12 GHz grade at the base's outline, signed off with
its own checks and views; the makefiles back to release 1.1's. Open: the
items of the grade's section and of the section Open below.

## Release 1.1

Made at commit **d2847ea** (run release-1.1, record Release 1.1 in runs/,
logs runs/release-1.1-base.log and runs/release-1.1-eco.log). A fresh
clone beside the locked limits, as CI's checkout is, with an empty build
folder, ran one `make signoff SIGNOFF_ARGS=--release` in 4 h 7 min 51 s
(other runs shared the machine during the base's routing):

- base, signoff/sealane_tmu.toml: SIGNOFF PASS, 29 checks, lock passing,
  record 18 of 18 within 2% of signoff-pass7; its 6_final.v and
  6_final.def are release 1.0's files;
- ECO, signoff/sealane_tmu_eco.toml: SIGNOFF PASS, 30 checks, lock
  passing, frozen 11 of 11, goals 7 of 7 (nets_rerouted 57 against 500),
  record 18 of 18 within 2% of eco-signoff9; its 6_final.v and 6_final.def
  are those of run eco-inc4, on which make views-eco, check-views-eco and
  eco-slack were run;
- make own-checks and make eco-own-checks: pass.

Closed in 1.1: the ECO routes only the changed nets and the neighbours it
names among the base's standing wires, with the nets_rerouted goal; the
router's stop on a standing pin and the markers of a changed-nets route
(record Functional ECO among the standing wires); the endpoint comparison
against the base (run eco-slack); the cause of the reference netlist's
smaller cell count (run synth-diff). Open: the items below.

## Release 1.0

Made at commit **961be7e** (run release-3, record Release 1.0 in runs/,
logs runs/release-base.log and runs/release-eco.log). A fresh clone with
an empty build folder rebuilt the base from synthesis to GDS (2 h 3 min,
run release-1) and the ECO from its synthesis to GDS (1 h 52 min, run
release-2), each stage once. Then `make signoff SIGNOFF_ARGS=--release`
found every stage up to date and gave:

- base, signoff/sealane_tmu.toml: SIGNOFF PASS, 28 checks, record 18 of 18
  within 2% of signoff-pass7;
- ECO, signoff/sealane_tmu_eco.toml: SIGNOFF PASS, 29 checks, frozen 11 of
  11, record 18 of 18 within 2% of eco-signoff7;
- make own-checks and make eco-own-checks: pass;
- make views, views-eco, check-views and check-views-eco in the same clone:
  pass.

It took three invocations of `make signoff` in the one clone, and each is in
the run table. The first, at 3cb6424 with `--record --release`, built the
base and was refused by sign-off, which records only in a run of its own.
The second, with `--release`, signed off the base and built the ECO, whose
sign-off then had no patched bench: its target did not build it, which a
build folder that already held the bench had hidden. Commit 961be7e makes
the target build it, and changes no stage's inputs, so no stage ran again.
By the stage times, one clean `make signoff SIGNOFF_ARGS=--release` at
961be7e takes about 4.6 hours.

The rebuild repeats the working checkout's build: both revisions'
6_final.v and 6_final.def are the same files, the GDS files the same but
for their header dates, the ECO's repair listed the same 195 changes (so
the [frozen] except list holds), and the hand-off views are the same but
for dates. The global-route and detailed-route databases differ as files
only in pin-access bookkeeping (13 instances point to another pin-access
slot), with the same guides, wires and access points on every net. The
lock check is not applicable in the clone, which has no locked limits
beside it; `signoff lock` in the working checkout passes on the same locked
files.

Closed: both revisions signed off at the specification's targets, with
nothing pending. Open: the items below.

## Open

- The fan-out of `scan_en` is a chain: the worst path passes a hold
  buffer, the input buffer and 31 buffers on the base and the ECO (30 on
  the grade), so the farthest scan flop sees it 3.8 ns after the pin at SS
  (runs signoff-shift, eco-shift2, fast-shift2). Shift mode's budget
  holds it; a test that switches `scan_en` within one func cycle is not
  supported by this layout.
- eco/eco.mk applies the ECO's patches with patch's default fuzz, so a
  changed context line of a patched file can pass its patch step
  (record Scan enable timed in shift mode).
- The ECO stage routes only the changed nets among the standing wires
  (record Functional ECO among the standing wires). Against the base, 379
  endpoints moved by over 1 ps at SS and 139 at FF, all in the fan-out of
  the 1,770 nets whose extraction differs: 32 new, 24 rewired and 1,714
  standing nets whose coupling to new wires changed (run eco-slack). The
  ECO's own endpoints keep the 10 ps hold margin but one,
  ``mask_cache.fill_wait_q[1]`` at +9.46 ps at FF, since the placement
  step repairs on estimated wires and the stage after the route adds hold
  cells only where hold is under 0. The repair stage's route of changed
  nets (flow/route_fix_apply.tcl with FLOW_FIX_TAKE_UP other than all)
  keeps every net's guides and the clock tree's rules, so it would route
  every guided net again; it listed no change on this ECO and did not run.
- The flow's stages on the routed database (flow/route_repair.tcl,
  route_vt.tcl, route_fix.tcl and final.tcl) read the SDC before the SPEF,
  so the port budgets' reference register is chosen on arrivals without
  wire delays (run eco-slack), and their repairs judge port paths against
  another reference than sign-off's sessions, which time the layout
  themselves and pass. Those scripts are the base's and stay as released
  until the next rebuild.
- The worst setup paths at SS start at the crossbar's rotate select. On
  the routed base they read -71.3 ps before the threshold-voltage pass,
  which closed them with 197 cell swaps and 8 flop swaps (run pass3-vt2),
  so that pass is still the closure rather than a last touch, and the base
  keeps +5.7 ps. One copy of the select for each group of eight slices
  removed those paths from the worst 100 at global route (run
  select-copies-gr). That is an RTL change after freeze, not yet carried
  into a routed base, and it needs a rebuild from synthesis.
- Margins: hold at FF is +3.2 ps on the base, on scan hops (a QN straight
  into the next SI), since the repair stage no longer adds hold cells where
  hold is met (record Third pass); register skew is met with 2.6 ps to
  spare (47.4 ps against 50 ps).
- DRC coverage: the drc check reads 116 of the die's 576 windows a run,
  and its draw favours windows with more wires. On the final databases of
  release 1.1, nine draws on the base (the default and seeds 2 to 9) and
  eight on the ECO (the default and seeds 2 to 8) all pass and read 272 and
  268 of the 432 windows of the L; the last draws still added 5 and 7, so
  a draw that adds none was not reached (runs drc-seeds-1.1, record
  Functional ECO among the standing wires). Of the base's 160 unread
  windows, 111 lie half or more over an SRAM, whose GDS holds no shapes
  inside, 10 partly over one, and 39 elsewhere, 30 of them within two
  windows of the die's or the notch's edge. The 144 windows of the notch
  hold no layout.
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (the specification's section Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.
- On the ECO revision a sixth mutant survives (runs eco-signoff7 and
  release-1.1, 27 of 30 and 17 of 20 caught, above the check's bars): in
  the patched mask cache,
  ``l_valid_q & ~l_advance`` held at 0 in ``l_valid_next``. Worked out from
  the RTL, not by a tool, it changes no output: the term counts only when a
  line stays in staging, and that line's own lookup is then still in the
  wait queue, so the queue is not empty and the term decides nothing
  (document Functional ECO, section Equivalence; the pipeline model's
  invariant "a staged fill has a lookup waiting for it" is the same fact).
- The hold of hits on pending lines changes nothing at the ports, so only
  the protocol models catch a fault in it, not the testbench.
- The views' Liberty sessions report 947 drivers without parasitics in the
  SPEF. Listed on the base (report_parasitic_annotation): 889 are the
  clock-tree builder's dummy loads (clkload*, output unconnected), 57 are
  the reserved request inputs that nothing reads, and one is
  ``place10225``, a BUFx2 of placement whose net has no load left. That
  buffer serves nothing; removing it changes the base's layout, so it
  stays until the next rebuild.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutants on the RTL and on the ECO revision's patched RTL and testbench; the flow through placement with the floorplan checks; early sign-off on the base's placed database and on the ECO revision's and the grade's synthesized netlists; the grade's constraint check, bench and equivalence proof. |
| `make model` | The protocol models of the mask cache (rumur), both revisions and their broken variants; about 17 minutes. |
| `make own-checks` | Scan shift simulation, four-state reset simulation, SLVT share and the floorplan check on the base's final netlist and database. |
| `make eco-own-checks` | The same on the ECO revision, with its patched RTL and new chain order. |
| `make eco-bench` | The testbench on the ECO revision's patched RTL. |
| `make eco-flow` | The functional ECO on the routed base database, to its GDS. |
| `make eco-signoff` | The whole sign-off run of the ECO revision. |
| `make -f eco/eco_slack.mk eco-slack` | Every endpoint's setup slack at SS and hold slack at FF, ECO against base, and the check that each endpoint that moved by more than 1 ps lies in the fan-out of a net whose extraction differs (about 2 minutes with `-j3`). |
| `make flow-place` | The flow through placement. |
| `make flow-final` | The flow to the final database, netlist and GDS, through the repair stages on the routed database. |
| `make views`, `make views-eco` | The hand-off views of each revision: GDS, LEF, SS and FF Liberty (each from a session of its own), netlist, SPEF and SDC. |
| `make check-views`, `make check-views-eco` | The views against each other and the database, then five planted faults. |
| `make -f fast/fast.mk fast-bench`, `fast-equiv` | The grade's bench on its patched RTL, and its sequential equivalence with the frozen RTL. |
| `make -f fast/fast.mk fast-flow`, `signoff-fast` | The grade's flow to GDS in build/fast, and with its whole sign-off run and its own checks (target `fast-own-checks`). fast/fast.mk reads the base's Makefile and adds the grade's rules; `fast-help` lists them. |
| `make -f fast/fast.mk views-fast`, `check-views-fast` | The grade's hand-off views and their check. |
| `make signoff` | The flow to GDS, the base's whole sign-off run, its own checks, the ECO to GDS, its sign-off run and its own checks; `SIGNOFF_ARGS=--release` makes both sign-off runs release runs (4 h 8 min from an empty build folder in run release-1.1, with other runs sharing the machine). |

The project needs the `signoff` command (the sign-off), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` installs rumur.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | behavioural models of the three SRAMs |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model |
| murphi/ | the protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/ | OpenROAD and Yosys stages, Python on OpenDB |
| signoff/ | sign-off configuration and locked limits |
| scripts/ | the project's own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| fast/ | the 1.12 GHz grade: its makefile, RTL and stage patches, constraint generator and checks |
| tests/cases/ | test inputs the project writes |
