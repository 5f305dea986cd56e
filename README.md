# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of the base (runs fix-pass2 and
vt2-pass2, flow scripts of commit 82698e4): the eight mask banks and the tag
SRAM in the north-west quarter, the four return-buffer SRAMs around the
crossbar channel in the south-east, and the notch for the texture L1's tag
array in the north-east.

**The base is signed off.** The whole sign-off run on it (run signoff-pass3,
flow scripts of commit 82698e4, with --record; log in runs/signoff-pass3.log)
gave SIGNOFF PASS with 28 checks passed. Setup is met with +3.5 ps at SS and
hold with +7.6 ps at FF, the worst corners of both modes. The clock pins reach at most
41.9 ps of slew at TT, against 60 ps. No pin is over the slew limit. The
project's own checks pass on the same database: scan shift through all 16
chains, the four-state reset simulation, and the SLVT share (2.8%). The
functional ECO is not signed off (see Open).

The base is the second pass (new power grid, two-round repair at global
route, clean detailed route; record Second routing pass), then three stages
on the routed database (record Repair on the routed database):

1. Threshold-voltage swaps, which change no wire. They took setup at SS
   from -62.1 ps to 0.0 ps by the flow's extracted timing.
2. A repair with new cells. It moves a register with a slow clock edge to
   the nearest leaf buffer, splits a slow net, and adds hold cells. Then it
   routes every net again on its guides.
3. A second swap pass for the setup that the new wires took (5.2 ps at SS
   on 9 endpoints).

Routing only the changed nets among the standing wires failed on this
database. The router found no access point on a scan-enable pin that no
change touched (runs route-fix-test1 and route-fix-test2). The functional
ECO has no routed database on this base yet.

## RTL freeze

The RTL is frozen at commit addf4e4, with TRACKER_DEPTH at 24. The flow's
synthesis of it gives 60,559 cells, 10,763 flops, 107 clock gates and 13
SRAMs. The outline is an L in a 234.36 um square box with a 117.18 um
notch in the north-east corner, 40,186 um2 of core, 52.39% utilized at the
floorplan. Changes of function after the freeze go through the ECO: a
patch in eco/ applied to a copy, and a script on the routed database.

## Targets and results

Figures name the run that made them (runs/index.rst) and the commit of its
scripts.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup WNS +3.5 ps at SS, met at every corner in both modes | signoff-pass3, 82698e4 |
| Hold | 0 ps at every corner, both modes | met: +7.6 ps at FF, the worst corner | signoff-pass3, 82698e4 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation through every chain passes on the final netlist; shift setup met | signoff-pass3, own checks, 82698e4 |
| Slew and capacitance | Liberty's limits; clock pins 60 ps at TT | no pin over at any corner; clock pins at most 41.9 ps at TT | signoff-pass3, 82698e4 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; sdc and constrained checks pass; port registers within 34.9 ps of the mean clock arrival at SS (limit 47 ps) | signoff-pass3, 82698e4 |
| Throughput | 8 samples a cycle on mask hits | 8.000 (workload run, L1 latency 24), on RTL and both netlists | signoff-pass3, 82698e4 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks, on RTL and both netlists | signoff-pass3, 82698e4 |
| SLVT share | at most 32% of cells | 2.8% (2,109 of 74,534) | own checks, 82698e4 |
| Static IR drop | 3% per rail | 2.42% on VDD, 0.87% on VSS, at 105.9 mW (TT, workload activity) | signoff-pass3, 82698e4 |
| Routing | signals M1 to M7, no DRC | M2 to M7; router clean; the sign-off's routing check and the kit's deck pass (the deck on 116 of 576 windows, and 58 more with seed 2); lvs passes with the SRAMs as black boxes | signoff-pass3, 82698e4 |
| Outline | L-shaped, 52% starting utilization; die at most 54,925 um2 | 234.36 um box, 117.18 um notch, 52.39%; die 54,925 um2 by the goal's rounding | place-24, fd835a2; signoff-pass3, 82698e4 |
| Pin edges and layers | request west, samples south, L1 traffic on the notch; signals M1 to M7 | floorplan check passes | place-24, fd835a2 |
| Cell count | about 50,000 (estimate) | 60,559 at TRACKER_DEPTH 24, the nearest allowed depth; 74,534 after routing | signoff-pass3, 82698e4 |
| Functional ECO | at most 150 cells added, 300 moved | 30 cells added and none moved on an unrouted copy of the base; no routed run on the closed base | eco-dev, 193dc99 |

## Open

- The functional ECO has no routed database on the closed base and no
  sign-off run (row eco_routed in signoff/pending). Its stage now routes
  every net again on the base's guides, as the base's repair does. The ECO
  patch still applies to the frozen RTL, and the patched bench passes
  (make eco-bench).
- The clock tree is wide: 93.5 ps of register skew at SS after routing,
  with a mean insertion of 437 ps (run fix-pass2). A tree balanced by its
  own structure, without the 444 pad buffers, gave 96.9 ps with a 330 ps
  insertion after the tree stage and 103 ps at global route. That tree
  missed the port budget by about 2 ps by its estimate, and it took four
  times the hold cells (run tree-structure-gr, record Experiments for the
  next base). No register skew target is met or checked yet.
- The worst setup paths at SS still start at the crossbar's rotate select
  (+3.5 ps after routing). One copy of the select for each group of eight
  slices removed them from the worst 100 paths at global route, where the
  worst path went from -91.4 ps to -47.4 ps before repair (run
  select-copies-gr). That is an RTL change after freeze, not yet carried
  into a routed base.
- DRC coverage: the sign-off's drc check reads 116 of the 576 windows of
  the die. A second draw (seed 2, pass) read 58 more, so 174 of 576 have
  been read (scripts/drc_windows.py).
- Routing only the changed nets on the routed database fails on this
  database (DRT-1231 on an untouched scan-enable pin), so each repair or ECO
  routes every net again (about 60 minutes at 14 threads).
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (see the specification, section
  Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.
- The hold of hits on pending lines changes nothing at the ports, so only
  the protocol models catch a fault in it, not the testbench.
- The congestion-report paths of the placement and global-route stages are
  passed unexpanded, so those reports are never written. Their global
  routes have no overflow, and a fix would rebuild the base.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutants on the RTL; the flow through placement with the floorplan checks; early sign-off on the placed database. |
| `make model` | The protocol models of the mask cache (rumur), both revisions and their broken variants; about 17 minutes. |
| `make own-checks` | Scan shift simulation, four-state reset simulation and SLVT share on the final netlist and database. |
| `make eco-bench` | The testbench on the ECO revision's patched RTL. |
| `make eco-flow` | The functional ECO on the routed base database. |
| `make flow-place` | The flow through placement. |
| `make flow-final` | The flow to the final database, netlist and GDS, through the repair stages on the routed database. |
| `make views` | The hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC. |
| `make signoff` | The flow to GDS, the whole sign-off run, the project's own checks and the ECO's sign-off. |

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
