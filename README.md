# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed base revision (the third pass, run
signoff-pass6, flow scripts of commit b36e737): the eight mask banks and the
tag SRAM in the north-west quarter, the four return-buffer SRAMs around the
crossbar channel in the south-east, and the notch for the texture L1's tag
array in the north-east. The ECO revision (doc/images/routed_eco.png, on
the base before this pass) has the same macros, pins and power grid.

**The base revision is signed off; the ECO revision is not yet.**

- Base revision: SIGNOFF PASS (run signoff-pass6, whole run with
  --record, 28 checks passed, flow scripts of b36e737). Setup +5.1 ps at
  SS and hold +8.3 ps at FF, the worst corners of both modes. Register skew
  46.3 ps and mean insertion 327.7 ps at SS, against the specification's
  50 ps and 350 ps (section Clock tree). The project's own checks pass on
  the same database (make own-checks): scan shift through the 16 chains,
  the four-state reset simulation, the SLVT share, and the floorplan check
  (outline, utilization, keep-outs, macros, pin edges and layers, bank
  density, chains, routing layers and every routed wire).
- ECO revision: SIGNOFF OPEN on the base before the third pass (run
  eco-signoff2, ECO scripts of ca9c10c). Setup +6.6 ps at SS and hold
  +8.9 ps at FF; 76 cells added, none moved, one removed; the frozen check
  passes on macros, clock tree, ports, pins, outline and V7 to M9;
  equivalence with the resynthesized patched RTL is proved for all 10,765
  registers and 777 outputs (the document Functional ECO, and the record
  Functional ECO on the signed-off base). Open are the two clock-tree goals,
  since its tree is frozen to that base's (94.2 ps, 437.8 ps). The ECO has
  not been run on the rebuilt base yet (about two hours and two detailed
  routes); its pending rows say so.
- Hand-off views: make views and make check-views pass on the rebuilt
  base (11 checks, all 5 planted faults caught). The ECO's views
  (views-eco, check-views-eco) passed on its run on the previous base.

The base is the second pass's placement (new power grid, record Second
routing pass) with the third pass's clock tree (record Third pass: gate
copies and an SLVT clock tree): a copy of the clock gate for each cluster
of registers placed over 40 um from their group, SLVT tree buffers and
clock gates. Then global route with two repair rounds, a clean detailed
route, and three stages on the routed database (record Repair on the routed
database): threshold-voltage swaps (flops too), which change no wire; a
repair with new cells (here 164 hold cells) with every net routed again on
its guides; and a second swap pass. The ECO runs the same stages after its
own route.

## RTL freeze

The RTL is frozen at commit addf4e4, with TRACKER_DEPTH at 24. The flow's
synthesis of it gives 60,559 cells, 10,763 flops, 107 clock gates and 13
SRAMs. The outline is an L in a 234.36 um square box with a 117.18 um
notch in the north-east corner, 40,186 um2 of core, 52.39% utilized at the
floorplan. Changes of function after the freeze go through the ECO: a
patch in eco/ applied to a copy, and a script on the routed database.

## Targets and results

Figures name the run that made them (the run table in runs/) and the commit of its
scripts. Base: run signoff-pass6 on the flow scripts of b36e737. ECO: run
eco-signoff2 on the ECO scripts of ca9c10c, from the base before the third
pass (flow scripts of 82698e4).

| Target | Specification | Base | ECO (previous base) | Runs |
|---|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup +5.1 ps at SS, met at every corner in both modes | +6.6 ps at SS, met everywhere | signoff-pass6, eco-signoff2 |
| Hold | 0 ps at every corner, both modes | +8.3 ps at FF, the worst corner | +8.9 ps at FF | signoff-pass6, eco-signoff2 |
| Clock tree | register skew at most 50 ps, insertion at most 350 ps, at SS | 46.3 ps, 327.7 ps | **missed**: 94.2 ps, 437.8 ps (the previous base's tree) | signoff-pass6, eco-signoff2 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; port registers within 19.9 ps of the mean arrival at SS (limit 47 ps) | within 32.2 ps | signoff-pass6, eco-signoff2 |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at TT | no pin over; clock pins at most 39.0 ps | no pin over; clock pins at most 41.7 ps | signoff-pass6, eco-signoff2 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation passes; shift timing met | chain 2 holds 675 flops with the two new ones; shift simulation passes | own checks, signoff-pass6, eco-signoff2 |
| Throughput | 8 samples a cycle on mask hits | 8.000 on RTL and both netlists | 8.000 | signoff-pass6, eco-signoff2 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks | 7 | signoff-pass6, eco-signoff2 |
| SLVT share | at most 32% of cells | 6.6% (4,826 of 73,280) | 3.0% (2,230 of 74,609) | own checks |
| Static IR drop | 3% per rail | 2.40% VDD, 0.96% VSS at 108.4 mW (TT) | 2.43%, 0.86% at 105.8 mW | signoff-pass6, eco-signoff2 |
| Routing and DRC | signals M1 to M7, no DRC | M2 to M7; routing, drc and lvs pass (SRAMs as black boxes); drc passes on the default draw and seeds 2 and 3, 209 of the L's 432 windows | drc passes on the default draw and seed 2, 174 of the L's 432 windows | signoff-pass6, drc-pass6-seed2 and 3, eco-signoff2, eco-drc-seed2 |
| Outline | L-shaped, 52% starting utilization; die at most 54,925 um2 | 234.36 um box, 117.18 um notch, 52.39% at the floorplan; die 54,925 um2 | the same, frozen | signoff-pass6, own checks |
| Pin edges and layers | request west, samples south, L1 traffic on the notch | floorplan check passes on the final database | the same, frozen | own checks |
| Cell count | about 50,000 (estimate) | 60,559 after synthesis at TRACKER_DEPTH 24, the nearest allowed depth; 73,280 routed | 74,609 | signoff-pass6, eco-signoff2 |
| ECO bounds | at most 150 cells added, 300 moved | | 76 added, 0 moved, 1 removed, 99 swapped to another threshold voltage | eco-signoff2 |

## Release 1.0

Not made. `signoff run --release` takes nothing open, and the ECO's
configuration still has the two clock-tree goals open until the ECO runs on
the rebuilt base. The base's whole run (signoff-pass6) was made on the
databases built stage by stage in this checkout's build folder, each stage
from the committed scripts and rebuilt when its inputs' content changed;
the rebuild of both revisions by one `make signoff` from a clean checkout
(build/ empty) was not run: the base's flow takes about four hours to GDS
on this machine and the ECO about two more.

## Open

- The ECO on the rebuilt base: make eco-flow, its whole sign-off, own
  checks, DRC draws and views have not been run on the third pass's base. The ECO's figures in this page are from the
  base before it (pending rows sealane_tmu_eco:goals:*).
- The worst setup paths at SS start at the crossbar's rotate select. On
  the third pass's routed database they read -71.3 ps before the
  threshold-voltage pass, which closed them with 197 cell swaps and 8 flop
  swaps (run pass3-vt2), so that pass is still the closure rather than a
  last touch. One copy of the select for each group of eight slices removed
  those paths from the worst 100 at global route (run select-copies-gr).
  That is an RTL change after freeze, not yet carried into a routed base,
  and it needs a rebuild from synthesis.
- Register skew is met with 3.7 ps to spare (46.3 ps against 50 ps). The
  earliest registers are 16 of mask_decode.skid_q on one gate copy, the
  latest are fetch_tracker's stage pointers (record Third pass).
- DRC coverage: the drc check reads 116 of the die's 576 windows a run, and
  its draw favours windows with more wires. On the base before the third
  pass, seven draws (the default and seeds 2 to 7, all pass) read 258 of
  the 432 windows of the L (scripts/drc_windows.py), adding 58, 36, 18, 12,
  12 and 6 new windows, so further seeds will not read them all; the 144
  windows of the notch hold no layout. The unread windows are mostly over
  the SRAMs and along the west edge of the mask cache. On the rebuilt base
  the default draw and seeds 2 and 3 passed and read 209 of the 432 (runs
  drc-pass6-seed2 and drc-pass6-seed3); on the ECO, on the previous base,
  the default draw and seed 2 passed and read 174.
- Routing only the changed nets on a routed database fails on this design
  (DRT-1231 on an untouched scan-enable pin), so each repair or ECO route
  takes up every wire and routes each net again on its guides (53 to 68
  minutes at 14 threads, 38 GB).
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (the specification's section Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.
- The hold of hits on pending lines changes nothing at the ports, so only
  the protocol models catch a fault in it, not the testbench.
- The congestion-report path of the placement stage is passed unexpanded,
  so that report is never written (its global route has no overflow); the
  fix would rebuild the base from placement. The global-route stage's was
  fixed for the third pass.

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
