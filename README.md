# Sealane-TMU

Sealane-TMU is the multisample compressed-color sampler of a GPU texture
unit. It takes sample-group requests from the texture address unit, reads
each pixel's fragment mask through a 16 KB two-way mask cache, fetches the
unique fragment colors from the texture L1 and hands eight 64-bit samples a
cycle to the filter. It is one flat ASAP7 block with 13 SRAM macros, clocked
at 1.06 GHz at SS, 0.63 V, 100 C, and it is placed 96 times on the chip.

![Placed layout](doc/images/placed.png)

The picture shows the placed trial database of run trial-place-24: the
eight mask banks and the tag SRAM in the north-west quarter, the four
return-buffer SRAMs around the crossbar channel in the south-east, and the
notch for the texture L1's tag array in the north-east.

**The design is not signed off.** It has been placed at full size with
scan flops and stitched chains, and its clock tree is built and repaired
at SS and FF; routing, GDS and the whole sign-off run are still open.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Main clock | 943 ps at SS, 0.63 V, 100 C | after the clock tree and repair, flow's estimate: WNS 0.0 ps at SS and FF, worst hold +3.3 ps at FF; not routed | cts-24-hold-cells, 82b13b1 |
| Placed timing bar | WNS no worse than -47 ps with scan flops, ideal clocks | WNS -9.9 ps, TNS -284 ps, all on scan enable pins timed at the func budget | scan-place-24, 1740ea5 |
| Scan shift | 10 ns, 16 chains | 16 chains of 672 to 673 flops; shift simulation through every chain passes on the placed netlist | scan-place-24, 1740ea5 |
| Uncertainty | setup 28 ps, hold 8 ps | in the SDC of both modes; early sign-off sdc check passes | ci-early, 205043e |
| Port budgets | request 380 ps, fill and color 425 ps, sample 470 ps | in the SDC; early sign-off sdc check passes | ci-early, 205043e |
| Throughput | 8 samples a cycle on mask hits | 8.000 (workload run, L1 latency 24) | bench, addf4e4 |
| Hit to color fetch | at most 7 cycles | 7 on every uncontended hit the bench checks | bench, addf4e4 |
| SLVT share | at most 32% of cells | 1.1% (801 of 70,271) after clock tree repair | cts-24-hold-cells, 82b13b1 |
| Outline | L-shaped, 52% starting utilization | 234.36 um box, 117.18 um notch, 52.19% | trial-place-24, 26c07bb |
| Pin edges and layers | request west, samples south, L1 traffic on the notch; signals M1 to M7 | floorplan check passes | trial-place-24, 26c07bb |
| Cell count | about 50,000 (estimate) | 60,559 at TRACKER_DEPTH 24, the nearest allowed depth | trial-place-24, 26c07bb |
| Static IR drop | 3% per rail | not run | |
| Functional ECO | at most 150 cells added, 300 moved | RTL patch passes the bench with the ECO's fill_burst run; about 26 cells in its grant logic (trial synthesis); database ECO not started | eco-bench, 3acb2a7 |

## Open

- Routing, GDS and the whole sign-off run, so no figure here is signed
  off.
- The functional ECO on the routed database; its RTL patch and bench are
  done.
- The planned size is corrected to about 60,000 cells: every allowed
  TRACKER_DEPTH gives more than 50,000 (see the specification, section
  Units).
- Five mutants survive the sign-off mutant run (27 of 30 and 18 of 20
  caught); none changes an output, and the specification's section
  Verification gives the reason for each.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutants on the RTL; the flow through placement with the floorplan checks; early sign-off on the placed database. |
| `make model` | The protocol models of the mask cache (rumur), both revisions and their broken variants; about 17 minutes. |
| `make own-checks` | Scan shift simulation, four-state reset simulation and SLVT share on the final netlist and database. |
| `make eco-bench` | The testbench on the ECO revision's patched RTL. |
| `make flow-place` | The flow through placement. |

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
