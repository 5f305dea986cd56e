# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of the first pass (run route-24): the eight mask
banks and the tag SRAM in the north-west quarter, the four return-buffer
SRAMs around the crossbar channel in the south-east, and the notch for the
texture L1's tag array in the north-east.

**The design is not signed off.** The full-size design has been taken
through scan, clock tree, routing, fill and GDS twice. The whole sign-off
run on the first pass (run signoff-route-24, flow scripts of commit
f5515d8) gave SIGNOFF FAIL: 24 checks passed, and slack, electrical,
clocks, drc and record failed; signoff/pending lists each miss with its
figure and cause. A second whole run with --record (run
signoff-route-24-record) wrote runs/signoff.csv.

The second pass (flow scripts of commit 5e45241; record Second routing pass in runs/)
changed the power grid to take out the via-stack DRC markers, repairs in
two rounds at global route, and routed clean (0 router markers), but its
extracted timing by the flow is worse: setup -62.1 ps at SS on 100
endpoints in the crossbar's output paths, hold -2.4 ps at FF on 2
endpoints. No sign-off run has read the second pass's database yet, so
the table below still gives the first pass's sign-off figures.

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
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup WNS -27.0 ps at SS, TNS -587 ps on 78 endpoints in the intake's address arithmetic; met at TT and FF | signoff-route-24, f5515d8 |
| Hold | 0 ps at every corner, both modes | -4.4 ps at FF, -4.0 ps at SS, -0.3 ps at TT, on 7 scan-in pins | signoff-route-24, f5515d8 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation through every chain passes on the final netlist; shift setup met | signoff-route-24, own checks, f5515d8 |
| Slew and capacitance | Liberty's limits | 68 pins over the 320 ps slew limit at SS (worst 367 ps); one clock pin at 61.7 ps against 60 ps at TT | signoff-route-24, f5515d8 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; sdc and constrained checks pass; port registers within 26 ps of the mean clock arrival at SS (limit 47 ps) | signoff-route-24, f5515d8 |
| Throughput | 8 samples a cycle on mask hits | 8.000 (workload run, L1 latency 24), on RTL and both netlists | signoff-route-24, f5515d8 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks, on RTL and both netlists | signoff-route-24, f5515d8 |
| SLVT share | at most 32% of cells | 3.0% (2,151 of 71,662) | own checks, f5515d8 |
| Static IR drop | 3% per rail | 1.96% on VDD, 1.20% on VSS at 105.4 mW (TT, workload activity) | signoff-route-24, f5515d8 |
| Routing | signals M1 to M7, no DRC | M2 to M7, router clean; the kit's deck finds 546 M6.W.2 and 68 V7.M7.EN.1 markers in the grid's via stacks, in the 116 of 576 windows that the deck ran on | signoff-route-24, f5515d8 |
| Outline | L-shaped, 52% starting utilization | 234.36 um box, 117.18 um notch, 52.39% | place-24, fd835a2 |
| Pin edges and layers | request west, samples south, L1 traffic on the notch; signals M1 to M7 | floorplan check passes | place-24, fd835a2 |
| Cell count | about 50,000 (estimate) | 60,559 at TRACKER_DEPTH 24, the nearest allowed depth; 71,662 after routing | route-24, f5515d8 |
| Functional ECO | at most 150 cells added, 300 moved | 30 cells added and none moved on an unrouted copy of the base; not yet run on the routed base | eco-dev, 193dc99 |

## Open

- Setup at SS. First pass, signed off: -27 ps in the intake's address
  arithmetic (a launch leaf padded 51 ps behind its gated capture leaf).
  Second pass, flow's extracted timing only: -62.1 ps in the crossbar's
  output paths from ``sample_crossbar.beat_rotate``, whose routed wires
  reach 195 to 244 ps of slew that the global-route estimate read short.
  The repair stage on the routed database (flow/route_repair.tcl) now
  keeps the router on the changed nets (guides of standing nets cleared;
  a test on the first pass's database left one real marker after two
  passes), but it has not run on the second pass's database.
- Hold: -4.4 ps on scan-in pins (first pass, signed off); -2.4 ps at FF on
  2 endpoints (second pass, flow's estimate).
- Slew over the limit on 68 pins and on one clock pin (first pass); the
  second pass repairs slew with a 15% margin at global route but has not
  been signed off.
- The clock tree of the second pass is wider than the first's (97 ps of
  register skew at SS after routing, against 73 ps): the latest leaves are
  the crossbar's read registers beside the return-buffer SRAMs. A tree
  with 40 um sink clusters gave 112 ps before routing against 128 ps for
  the default, and was not kept.
- The grid's via-stack markers (M6.W.2, V7.M7.EN.1) of the first pass: the
  second pass's grid has M6 and M7 straps, and a probe of the kit's deck
  on its upper layers finds no M6.W.2; the sign-off's drc has not run on it.
- The functional ECO's database script has run only on unrouted copies of
  the base; its routed run and its sign-off are open.
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (see the specification, section
  Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.
- The hold of hits on pending lines changes nothing at the ports, so only
  the protocol models catch a fault in it, not the testbench.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutants on the RTL; the flow through placement with the floorplan checks; early sign-off on the placed database. |
| `make model` | The protocol models of the mask cache (rumur), both revisions and their broken variants; about 17 minutes. |
| `make own-checks` | Scan shift simulation, four-state reset simulation and SLVT share on the final netlist and database. |
| `make eco-bench` | The testbench on the ECO revision's patched RTL. |
| `make eco-flow` | The functional ECO on the routed base database. |
| `make flow-place` | The flow through placement. |
| `make flow-final` | The flow to the final database, netlist and GDS. |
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
