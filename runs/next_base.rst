Experiments for the next base
=============================

Two changes were tried on copies of the base, each up to global route, and
neither has been carried into the base yet: a detailed route of either would
take about 90 minutes at 10 threads and 35 GB, and neither had one. Their
figures are the flow's own log lines at each stage; the base's are those of
the second pass (commit 78dfe27).

Copies of the crossbar's select registers (run select-copies-gr)
----------------------------------------------------------------

After routing, the worst setup paths at SS all started at
``sample_crossbar.beat_rotate``. Each of its four bits steers all 64
crossbar slices, 512 loads, through 11 to 21 buffers in four or five
levels. The change registers the select once for each group of eight
slices (``slice_groups[g].beat_rotate``, 64 loads each), and the keep select
once for each group of eight halves. A keep attribute on the always_ff
block keeps synthesis from merging the equal copies: on the declaration
alone it reaches only the wire, and opt_merge merged them. 31 flops are
added (10,763 to 10,794); the die stays at 234.36 um.

Function: the design and bench checks pass on the changed RTL (14 of 14
each, 8 samples a cycle). Yosys's equiv_make, equiv_simple -seq 2 and
equiv_induct -seq 2 proved the old and new crossbar equal (12,419 of
12,419 points), with both clock gates modelled as enable flops in the same
way; a copy given a different input left 4 points unproven. The proof
starts from equal registers, which both designs reach at the first select
load. The ECO patch applies to the changed RTL.

.. list-table::
   :header-rows: 1

   * - Stage (SS)
     - Base
     - Select copies
   * - after synthesis: cells, flops
     - 60,559, 10,763
     - 60,214, 10,794
   * - global route, before repair: WNS, TNS
     - -91.4 ps, -18,060.7 ps
     - -47.4 ps, -5,315.6 ps
   * - same: setup endpoints failing
     - 1,000 (the report's cap)
     - 345
   * - worst slack from beat_rotate there
     - -57.1 ps
     - +81.5 ps
   * - global route, after repair: WNS, hold SS, hold FF
     - 0.0, +10.1, +6.4 ps
     - 0.0, +16.8, +10.0 ps
   * - cells, area after global route
     - 74,355, 10,235 um2
     - 74,241, 10,220 um2

None of the 100 worst paths at global route starts at a copy, where 7
started at beat_rotate in the base. The worst now start at
``intake.lookup_accepted`` (about 400 loads) and ``mask_cache.l_set_q``
(about 600), the same pattern. Part of the gain in TNS comes from a
different placement. The keep-select copies were not needed (+281 ps in
the base). The outline leaves about 23 um2 of synthesized cell area before
the floorplan rounds the box up past the die-area goal, which limits how
many more copies fit.

Clock tree balanced by its structure (run tree-structure-gr)
-------------------------------------------------------------

Read with the pad buffers taken out, the base's tree is balanced at the
top: the 813 ungated registers arrive at 221 to 250 ps and the 107 gate
pins at 223 to 246 ps. Each gated group is late by its own subtree, which
the tree builder does not see with -no_insertion_delay: 75 ps for 38 flops
up to 226 ps below the crossbar's read gate. 60 of that gate's 1,024
registers were placed up to 180 um from the rest, along their scan
neighbours, and the subtree built over that span is five to eight levels
deep (438 to 566 ps). That one group made the 128 ps of skew. The
registers on trunk nets, read_register[709] among them, come from it.
With insertion delay on, the builder put the gates on a tree of their own
with delay chains, and 18 to 22 gates sat on nets that also drive its
buffers.

The change builds the gated subtrees without their far registers, hangs
those on leaf buffers of their own, gives each gate a tap on the ungated
tree at the node whose arrival brings its registers to the target, moves
leaves that are off their group, and gives any register left on a trunk
net its own leaf buffer. The 444 pad buffers are gone.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree stage unless noted)
     - Base
     - Structure
   * - pad buffers, clock buffers
     - 444, 1,820
     - 0, 1,489
   * - nets with both clock buffers and sinks
     - 10
     - 0
   * - register skew, mean insertion at SS
     - 127.9, 466.0 ps
     - 96.9, 330.5 ps
   * - register skew, mean insertion at FF
     - 91.6, 273.9 ps
     - 68.2, 200.4 ps
   * - SRAM offset at SS, FF
     - 104.6, 53.1 ps
     - 106.0, 57.4 ps
   * - hold buffers of the tree stage's repair
     - 1,659
     - 6,513
   * - global route: register skew at SS
     - not logged
     - 103.1 ps (295.5 to 398.6)
   * - global route, before repair: WNS, TNS
     - -91.4 ps, -18,060.7 ps
     - -154.9 ps, -40,058.8 ps
   * - global route, after repair: WNS, hold SS, hold FF
     - 0.0, +10.1, +6.4 ps
     - 0.0, +10.2, +10.0 ps

The port registers lie up to 49.2 ps from the mean arrival at SS by the
global route's estimate, against sign-off's 47 ps, so the change misses
the port budget as it stands. Skew stays near 100 ps because the taps are
chosen among tree nodes 35 to 45 ps apart, and the repeaters on long tap
wires add 20 to 40 ps that the choice leaves out; the ungated registers
alone now spread 39 ps. The next steps are to set each tap by its buffer's
size rather than its node, and to keep the read gate's far registers near
the rest in placement or give them a copy of the gate. The final tree of
this run was built by the stage scripts outside make and copied in before
global route.

Where the routed base's register skew comes from
------------------------------------------------

Read on the routed base (build/flow/6_final.odb with its extracted SPEF, SS
alone loaded, the arrivals of sign-off's clock_arrival procedures), with
each register grouped under the clock gate above it:

- 105 of the 107 gated groups and the 813 ungated registers arrive between
  420.3 and 452.1 ps, a spread of 32 ps.
- ``sample_crossbar.read_gate`` (1,024 registers) spreads from 394.8 to
  488.3 ps, and ``return_buffer.even_gate`` (263) from 418.6 to 485.5 ps.
  These two groups make the 93.5 ps.
- Inside them, 68 registers lie outside 405 to 452 ps, nearly all placed
  away from the rest of their group: read_register bits at x = 2 to 5 um
  (four, 457 ps), at x = 67 to 104 um (seven, 452 to 488 ps), at y = 3 to
  6 um under the return SRAMs (six, 453 ps), and a leaf of 35 at x = 175 to
  184 um, y = 66 to 75 um (456 ps); even_slot[1:7] at x = 132 um, y = 19 to
  33 um (485 ps) and eight even_data bits at x = 123 to 135 um (469 to
  472 ps); and read_register[610] on a trunk net (394.8 ps).

So the tree itself is within about 45 ps for 99% of the registers; the miss
comes from registers that placement pulled far from their gate's other
registers, whose leaves hang at the end of long branches. Without those 68
the skew would be 42.7 ps (409.4 to 452.1 ps). The fix for the next base is in placement
and the tree together: keep each gated group's registers together (or give
a far cluster a copy of its gate on a tap of the ungated tree near it), and
give no register a trunk net. That needs a rebuild from placement.

Copies of the clock gate for far registers (run tree-copies-gr)
---------------------------------------------------------------

From that reading, the tree stage was given one step ahead of the tree
builder (flow/cts.tcl, FLOW_GATE_CLONE_UM = 40; the option is 0 in the
base): each register farther than 40 um from the median of its clock gate's
registers joins a cluster on a 40 um grid, and each cluster gets a copy of
the gate with the same clock, enable and test enable, which the flow then
places at the cluster's middle and balances like any gate. Run on a copy of
the base's placed database (4_place.odb of commit 82698e4, same placement)
through the tree, its repair and global route, with the flow's settings
otherwise unchanged::

    [cts] 117 clock gate copies for 1940 registers placed over 40 um from their group's median
    [cts] after balance: 595 pad buffers, registers 398 to 432 ps at SS

The copies are many, 117 over 50 of the 107 gates: the crossbar's output
and skid gates (512 registers each, spread along the south edge by design)
took 13 of them for 620 registers, and the read gate 15. Arrivals are the flow's own report on each stage's database,
with the global route's parasitics at the last row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Gate copies
   * - clock gates, pad buffers
     - 107, 444
     - 224, 595
   * - after the tree and repair: register skew, mean at SS
     - 127.9, 466.0 ps
     - 38.2, 412.5 ps
   * - same at FF
     - 91.6, 273.9 ps
     - 22.3, 247.9 ps
   * - SRAMs ahead of the register mean at SS, FF
     - 104.6, 53.1 ps
     - 84.6, 40.6 ps
   * - global route, before repair: WNS, TNS at SS
     - -91.4, -18,060.7 ps
     - -102.0, -30,668.0 ps
   * - global route, after repair: WNS, hold SS, hold FF
     - 0.0, +10.1, +6.4 ps
     - 0.0, +23.1, +10.0 ps
   * - global route: register skew, mean at SS
     - 119.0, 483.8 ps
     - 38.2, 431.1 ps
   * - cells, area after global route
     - 74,355, 10,235 um2
     - 74,136, 10,260 um2

The skew target of 50 ps is met at global route with 12 ps to spare, where
the base had 119 ps; the base's routing lowered its skew by 25 ps and its
mean by 46 ps, so the change should keep its margin after routing. The mean
insertion stays over 350 ps: the pads still bring every group up to the
slowest. The SRAM offset falls by about 13 ps at FF, which the hold repair
at the SRAM inputs has to absorb. The port registers' skew was not measured
at this stage, but no register lies further than 19.4 ps from the mean
(412.3 and 450.5 ps about 431.1 ps), against the 47 ps that sign-off allows
a port register from the mean arrival. Not routed in detail: the detailed route, the repair stages
after it and a sign-off run of this tree are the next base's.
