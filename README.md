# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed database of the base (run vt-pass2, flow scripts
of commit 78dfe27): the eight mask banks and the tag SRAM in the north-west
quarter, the four return-buffer SRAMs around the crossbar channel in the
south-east, and the notch for the texture L1's tag array in the north-east.

**The design is not signed off.** The whole sign-off run on the base (run
signoff-pass2, commit 78dfe27, with --record; log in runs/signoff-pass2.log)
gave SIGNOFF FAIL with 24 checks passed. What fails is in signoff/pending
with its figure and cause: hold at FF, -2.4 ps on 2 endpoints; slew at FF,
3 pins up to 0.5 ps over 320 ps; clock-pin slew at TT, 72.5 ps on one pin
against 60 ps. Setup is met at every corner in both modes (+4.0 ps at SS),
and lvs, routing, drc (in the 116 windows the deck ran on), parasitics,
IR, power, port skew and the function checks pass. That run also failed
on two drc rows and one slack row of signoff/pending that no longer fail;
those rows have been taken out since, and a run of the slack and electrical
checks alone with the new rows (run signoff-pending-pass2, no sign-off)
reads OPEN for both.

The base is the second pass (new power grid, two-round repair at global
route, clean detailed route; record Second routing pass) with a stage that
swaps threshold voltages on the routed database and changes no wire: it
took setup at SS from -62.1 ps to 0.0 ps by the flow's extracted timing.
The remaining misses each need a new cell and so new wires, and the flow
has no working way yet to route a few nets on this database: routing them
among the standing wires broke the router, and a fresh route of every net
moved the clock wires and cost 32 ps of hold (record Repair on the routed
database). The functional ECO has no routed database yet.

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
| Main clock | 943 ps at SS, 0.63 V, 100 C | setup WNS +4.0 ps at SS, met at every corner in both modes | signoff-pass2, 78dfe27 |
| Hold | 0 ps at every corner, both modes | -2.4 ps at FF on 2 endpoints (a register output straight to a scan input, and one D pin at -0.7 ps); met at SS (+4.8 ps) and TT (+4.4 ps) | signoff-pass2, 78dfe27 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation through every chain passes on the final netlist; shift setup met | signoff-pass2, own checks, 78dfe27 |
| Slew and capacitance | Liberty's limits | 3 pins at FF up to 320.5 ps against 320 ps, behind one BUFx10; one clock pin at 72.5 ps against 60 ps at TT | signoff-pass2, 78dfe27 |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; sdc and constrained checks pass; port registers within 39 ps of the mean clock arrival (limit 47 ps) | signoff-pass2, 78dfe27 |
| Throughput | 8 samples a cycle on mask hits | 8.000 (workload run, L1 latency 24), on RTL and both netlists | signoff-pass2, 78dfe27 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks, on RTL and both netlists | signoff-pass2, 78dfe27 |
| SLVT share | at most 32% of cells | 2.8% (2,098 of 74,355) | own checks, 78dfe27 |
| Static IR drop | 3% per rail | 2.42% on the worse rail at 105.8 mW (TT, workload activity) | signoff-pass2, 78dfe27 |
| Routing | signals M1 to M7, no DRC | M2 to M7; router clean; the sign-off's routing check and the kit's deck pass (the deck on 116 of 576 windows); lvs passes with the SRAMs as black boxes | signoff-pass2, 78dfe27 |
| Outline | L-shaped, 52% starting utilization | 234.36 um box, 117.18 um notch, 52.39% | place-24, fd835a2 |
| Pin edges and layers | request west, samples south, L1 traffic on the notch; signals M1 to M7 | floorplan check passes | place-24, fd835a2 |
| Cell count | about 50,000 (estimate) | 60,559 at TRACKER_DEPTH 24, the nearest allowed depth; 74,355 after routing | signoff-pass2, 78dfe27 |
| Functional ECO | at most 150 cells added, 300 moved | 30 cells added and none moved on an unrouted copy of the base; its routed run on the base was killed by the out-of-memory killer (run eco-pass2) | eco-dev, 193dc99; eco-pass2, c79e1b9 |

## Open

- Hold at FF: -2.4 ps on 2 endpoints (run signoff-pass2). Needs a hold
  buffer, and so new wires.
- Slew at FF: 3 pins up to 0.5 ps over 320 ps behind one SLVT BUFx10
  (run signoff-pass2). Needs a larger buffer.
- Clock-pin slew at TT: 72.5 ps on ``sample_crossbar.read_register[709]``,
  which hangs on a trunk net of the crossbar's read clock; moving it to the
  nearest leaf buffer of the same branch needs two nets routed again.
- Routing a few changed nets on the routed database: on this database the
  router, with every other net's guides cleared, reached a million
  violations on standing wires (runs route-repair-pass2 and
  route-clock-test; the cause inside the router was not found). A fresh
  route of every net is clean but moves the clock wires (run
  route-repair-pass2b: hold -21.9 ps at FF). Untried: every wire taken up
  with the base's guides kept, as the ECO stage now does.
- The clock tree is wide (97 ps of register skew at SS after routing);
  a tree with 40 um sink clusters gave 112 ps before routing against
  128 ps for the default and was not kept.
- The functional ECO has no routed database and no sign-off run (run
  eco-pass2 killed by the out-of-memory killer beside the base's sign-off
  run).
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
