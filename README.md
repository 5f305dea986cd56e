# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed base revision (runs fix-pass2 and vt2-pass2,
flow scripts of commit 82698e4): the eight mask banks and the tag SRAM in
the north-west quarter, the four return-buffer SRAMs around the crossbar
channel in the south-east, and the notch for the texture L1's tag array in
the north-east. The ECO revision (doc/images/routed_eco.png) has the same
macros, clock tree, pins and power grid.

**Neither revision is signed off.** Both whole sign-off runs end in SIGNOFF
OPEN with every other check passed (27 for the base in run signoff-pass4,
28 for the ECO with its frozen check in run eco-signoff2): what is open
are the clock tree's two targets, register skew at most 50 ps and mean
insertion at most 350 ps at SS (the specification's section Clock tree),
which the configurations hold as goals on sign-off's own figures. The base has 93.5 ps and 437.3 ps,
and the ECO, whose tree is frozen to the base's, 94.2 ps and 437.8 ps. Both
rows stand in signoff/pending with their cause. Before those goals were
added, the base's run gave SIGNOFF PASS (run signoff-pass3).

- Base revision: setup +3.5 ps at SS and hold +7.6 ps at FF, the worst
  corners of both modes (run signoff-pass3, flow scripts of 82698e4; run
  signoff-pass4, the base's part of one `make signoff` with the goals in,
  read the same database and gave the same figures).
- ECO revision: setup +6.6 ps at SS and hold +8.9 ps at FF; 76 cells
  added, none moved, one removed; the frozen check passes on macros, clock
  tree, ports, pins, outline and V7 to M9; equivalence with the resynthesized
  patched RTL is proved for all 10,765 registers and 777 outputs (run
  eco-signoff2, ECO scripts of ca9c10c; the document Functional ECO, and
  the record Functional ECO on the signed-off base).
- The project's own checks pass on both final databases (make own-checks,
  make eco-own-checks): scan shift through the 16 chains, the four-state
  reset simulation, the SLVT share, and the floorplan check (outline,
  utilization, keep-outs, macros, pin edges and layers, bank density,
  chains, routing layers and every routed wire).
- Hand-off views build and check for both revisions (make views,
  views-eco, check-views, check-views-eco).

The base is the second pass (new power grid, two-round repair at global
route, clean detailed route; record Second routing pass), then three stages
on the routed database (record Repair on the routed database):
threshold-voltage swaps, which change no wire; a repair with new cells (a
register moved to a leaf buffer, a slow net split, hold cells) with every
net routed again on its guides; and a second swap pass. The ECO runs the
same stages after its own route.

## RTL freeze

The RTL is frozen at commit addf4e4, with TRACKER_DEPTH at 24. The flow's
synthesis of it gives 60,559 cells, 10,763 flops, 107 clock gates and 13
SRAMs. The outline is an L in a 234.36 um square box with a 117.18 um
notch in the north-east corner, 40,186 um2 of core, 52.39% utilized at the
floorplan. Changes of function after the freeze go through the ECO: a
patch in eco/ applied to a copy, and a script on the routed database.

## Targets and results

Figures name the run that made them (the run table in runs/) and the commit of its
scripts. Base: run signoff-pass3 on the flow scripts of 82698e4. ECO: run
eco-signoff2 on the ECO scripts of ca9c10c, from that base.

| Target | Specification | Base | ECO | Runs |
|---|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup +3.5 ps at SS, met at every corner in both modes | +6.6 ps at SS, met everywhere | signoff-pass3, eco-signoff2 |
| Hold | 0 ps at every corner, both modes | +7.6 ps at FF, the worst corner | +8.9 ps at FF | signoff-pass3, eco-signoff2 |
| Clock tree | register skew at most 50 ps, insertion at most 350 ps, at SS | **missed**: 93.5 ps, 437.3 ps | **missed**: 94.2 ps, 437.8 ps | signoff-pass3, eco-signoff2 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; port registers within 34.9 ps of the mean arrival at SS (limit 47 ps) | within 32.2 ps | signoff-pass3, eco-signoff2 |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at TT | no pin over; clock pins at most 41.9 ps | no pin over; clock pins at most 41.7 ps | signoff-pass3, eco-signoff2 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation passes; shift timing met | chain 2 holds 675 flops with the two new ones; shift simulation passes | own checks, signoff-pass3, eco-signoff2 |
| Throughput | 8 samples a cycle on mask hits | 8.000 on RTL and both netlists | 8.000 | signoff-pass3, eco-signoff2 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks | 7 | signoff-pass3, eco-signoff2 |
| SLVT share | at most 32% of cells | 2.8% (2,109 of 74,534) | 3.0% (2,230 of 74,609) | own checks |
| Static IR drop | 3% per rail | 2.42% VDD, 0.87% VSS at 105.9 mW (TT) | 2.43%, 0.86% at 105.8 mW | signoff-pass3, eco-signoff2 |
| Routing and DRC | signals M1 to M7, no DRC | M2 to M7; routing, drc and lvs pass (SRAMs as black boxes); drc read 258 of the L's 432 windows over seven draws | same; drc passes on the default draw and seed 2, 174 of the L's 432 windows | signoff-pass3, drc-seed2 to 7, eco-signoff2, eco-drc-seed2 |
| Outline | L-shaped, 52% starting utilization; die at most 54,925 um2 | 234.36 um box, 117.18 um notch, 52.39% at the floorplan, 56.2% routed; die 54,925 um2 | the same, frozen | signoff-pass3, own checks |
| Pin edges and layers | request west, samples south, L1 traffic on the notch | floorplan check passes on the final database | the same, frozen | own checks |
| Cell count | about 50,000 (estimate) | 60,559 after synthesis at TRACKER_DEPTH 24, the nearest allowed depth; 74,534 routed | 74,609 | signoff-pass3, eco-signoff2 |
| ECO bounds | at most 150 cells added, 300 moved | | 76 added, 0 moved, 1 removed, 99 swapped to another threshold voltage | eco-signoff2 |

## Release 1.0

Not made. `signoff run --release` takes nothing open, and both
configurations have the clock-tree goals open. One `make signoff` was run
on the databases as built (48 minutes, commit ca9c10c with the goals in):
it found every stage up to date by its content stamps, ran the base's
whole sign-off (SIGNOFF OPEN, run signoff-pass4), the base's own checks
(pass), the ECO's whole sign-off (SIGNOFF OPEN, the same figures as run
eco-signoff2) and the ECO's own checks (pass). The rebuild of both
revisions from a clean checkout (build/ empty) was not run: the base's flow
takes about four hours to GDS on this machine and the ECO about two more.
The release waits for a clock tree that meets its targets, which needs a
rebuild of the base from the tree stage (with the gate copies of run
tree-copies-gr, or better) and a new ECO run on it.

## Open

- Clock tree (both revisions): register skew 93.5 ps and insertion 437.3 ps
  at SS against 50 ps and 350 ps (pending rows). Read by gate on the routed
  base, 105 of the 107 gated groups and the ungated registers arrive within
  32 ps of each other; 68 registers of the crossbar's read gate and the
  return buffer's even gate, most of them placed far from the rest of their
  group, make the miss (record Experiments for the next base). Three trees
  have been tried: the base's, padded after the tree (119.0 ps at global
  route, 93.5 ps routed); one balanced by its own structure (103 ps at
  global route, run tree-structure-gr, which also missed the port budget by
  its estimate and took four times the hold cells); and a copy of the clock
  gate for each cluster of far registers (flow/cts.tcl, FLOW_GATE_CLONE_UM),
  which gave 38.2 ps at global route with a 431.1 ps mean (run
  tree-copies-gr). The last meets the skew target at global route but is
  not routed yet: it is off (0) in the flow, and carrying it in means a
  rebuild of the base from the tree stage and a new ECO run. The insertion
  target is missed by all three.
- The worst setup paths at SS start at the crossbar's rotate select
  (+3.5 ps after routing in the base). In the ECO the re-route took one such
  path to -0.8 ps, which two flop swaps closed, and pushed one of the
  select's nets to 367 ps of slew, which a split closed. One copy of the
  select for each group of eight slices removed those paths from the worst
  100 at global route (run select-copies-gr). That is an RTL change after
  freeze, not yet carried into a routed base.
- DRC coverage: the drc check reads 116 of the die's 576 windows a run, and
  its draw favours windows with more wires. Seven draws on the base (the
  default and seeds 2 to 7, all pass) read 258 of the 432 windows of the L
  (scripts/drc_windows.py), adding 58, 36, 18, 12, 12 and 6 new windows, so
  further seeds will not read them all; the 144
  windows of the notch hold no layout. The unread windows are mostly over
  the SRAMs and along the west edge of the mask cache. On the ECO the
  default draw and seed 2 passed and read 174 of the 432.
- Routing only the changed nets on a routed database fails on this design
  (DRT-1231 on an untouched scan-enable pin), so each repair or ECO route
  takes up every wire and routes each net again on its guides (53 to 59
  minutes at 14 threads, 38 GB).
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (the specification's section Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.
- The hold of hits on pending lines changes nothing at the ports, so only
  the protocol models catch a fault in it, not the testbench.
- The congestion-report paths of the placement and global-route stages are
  passed unexpanded, so those reports are never written. Their global
  routes have no overflow, and a fix would rebuild the base.
- The hold search of the threshold-voltage pass (flow/route_vt.tcl) looks
  its endpoint up again by name; it has not met a failing hold path on this
  design, so that lookup has not been exercised on a name with brackets.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutants on the RTL; the flow through placement with the floorplan checks; early sign-off on the placed database. |
| `make model` | The protocol models of the mask cache (rumur), both revisions and their broken variants; about 17 minutes. |
| `make own-checks` | Scan shift simulation, four-state reset simulation, SLVT share and the floorplan check on the base's final netlist and database. |
| `make eco-own-checks` | The same on the ECO revision, with its patched RTL and new chain order. |
| `make eco-bench` | The testbench on the ECO revision's patched RTL. |
| `make eco-flow` | The functional ECO on the routed base database, to its GDS. |
| `make eco-signoff` | The whole sign-off run of the ECO revision. |
| `make flow-place` | The flow through placement. |
| `make flow-final` | The flow to the final database, netlist and GDS, through the repair stages on the routed database. |
| `make views`, `make views-eco` | The hand-off views of each revision: GDS, LEF, SS and FF Liberty (each from a session of its own), netlist, SPEF and SDC. |
| `make check-views`, `make check-views-eco` | The views against each other and the database, then five planted faults. |
| `make signoff` | The flow to GDS, the base's whole sign-off run, its own checks, the ECO to GDS, its sign-off run and its own checks. |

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
| tests/cases/ | test inputs the project writes |
