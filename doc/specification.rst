Sealane-TMU specification
=========================

Sealane-TMU is the multisample compressed-color sampler of one texture unit.
It takes sample-group requests from the texture address unit, reads each
pixel's 32-bit fragment mask through a 16 KB mask cache, fetches the unique
fragment colors from the texture L1 and hands eight 64-bit samples a cycle to
the filter. It is one flat ASAP7 block of about 50,000 standard cells and 13
SRAM macros, clocked at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C. The GPU
places 96 copies, and the figures on this page are for one copy.

The interface specification defines the ports, the request and descriptor
formats, the addresses, the ordering rules and the reset behaviour at the
pins. This page describes how the block meets them, and gives the sizes,
floorplan, power grid and timing budgets that you need to build and check it.
Figures that rest on estimates are marked as such.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Storage
     - Function
   * - Request intake
     - ``tmu_intake``
     - 8 descriptors in registers
     - accepts requests, loads descriptors, forms set, tag, fill line address and color base
   * - Fragment-mask cache
     - ``tmu_mask_cache``
     - 1 tag SRAM, 8 bank SRAMs, 2-line fill staging, 8-entry wait queue, 4 fill trackers
     - lookup, misses, fills, bank arbitration
   * - Mask decode
     - ``tmu_mask_decode``
     - pipeline registers
     - fragment of each sample, unique pairs, sample map
   * - Color-fetch tracker
     - ``tmu_fetch_tracker``
     - TRACKER_DEPTH + 6 entries
     - color addresses, color requests, return tracking, group order
   * - Return buffer
     - ``tmu_return_buffer``
     - 4 return SRAMs, return staging
     - stores returned colors
   * - Sample crossbar
     - ``tmu_sample_crossbar``
     - 1,024-bit read register, output register, skid
     - sixteen 64-bit sources to eight lanes

The SRAMs sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Contents of a row
     - Area (um2)
   * - ``tmu_sram_tag``
     - ``fakeram7_128x64``
     - 1
     - both ways' tags of one set
     - 361
   * - ``tmu_sram_bank``
     - ``fakeram_256x64``
     - 8
     - one bank word (two pixel masks)
     - 702 each
   * - ``tmu_sram_return``
     - ``fakeram7_64x256``
     - 4
     - four 64-bit colors, bit-interleaved
     - 1,556 each

Clock gates sit behind ``tmu_clock_gate`` and the reset pipeline behind
``tmu_reset_stage``. The top module ``sealane_tmu`` has one parameter,
TRACKER_DEPTH (32 by default, 24 to 40). It moves the size more than anything
else, and it is set at trial synthesis to bring the cell count nearest 50,000.

Hit pipeline
------------

A group that hits moves through eight register stages, one a cycle. Edge 0 is
the rising edge at which the request transfers.

====  =====  ===============================================================
Edge  Stage  Registered at the edge
====  =====  ===============================================================
0     I0     the request, at the handshake
1     I1     descriptor fields, set and tag (the tag SRAM takes its address)
2     L      tag compare and way select, bank address and enable (the banks
             take them, which is the fixed one-cycle path)
3     B      the group's mask words
4     D1     the fragment index of each sample and the unique pairs
5     D2     pairs compacted into color slots, sample map
6     A      up to four color addresses
7     F      tracker entry and color request (``color_req_valid`` rises)
====  =====  ===============================================================

The color-base multiply starts in I1 and has I1, L and B to finish, because
the cache hands ``grp_color_base`` to decode at the end of B.

The interface specification requires ``color_req_valid`` at the seventh edge
after the request's transfer on an uncontended hit, so that the first fetch
can transfer at the eighth. The pipeline needs exactly those seven edges, and
there is no spare stage. You cannot add a register anywhere from I0 to F.
Logic that does not fit a stage has to move off this path. The testbench
checks the bound on each uncontended hit.

Groups with at most four unique pairs send one color fetch and move one a
cycle, which is eight samples a cycle. A group with five to eight pairs sends
two fetches. The tracker then takes two cycles for it in A and lowers
``dec_ready`` for one cycle, so a stream of such groups runs at half rate.

The throughput figure ``samples_per_cycle`` is printed by the workload run of
the testbench. It is the number of samples handed over at the sample port in
a window of at least 4,000 consecutive cycles, divided by the window's length.
In that window all groups hit and have at most four unique pairs, a group is
offered in each cycle, the L1 returns each beat TRACKER_DEPTH edges after its
fetch transfers, and ``sample_ready`` stays high. The target is 8.0.

Mask cache
----------

Organization
~~~~~~~~~~~~

The cache holds 256 lines of 64 bytes in two ways of 128 sets. A line holds
the masks of one 4x4 pixel tile. With the tile position ``tx`` = x / 4 and
``ty`` = y / 4 the lookup uses these fields.

=========  ====  ================================================================
Field      Bits  Formed from
=========  ====  ================================================================
Set        7     ``{ty[2:0], tx[3:0]}``
Tag        31    ``tx[11:4]``, ``ty[11:3]``, slice (11 bits), descriptor (3 bits)
Bank row   8     ``{set, way}``
=========  ====  ================================================================

The set index spans 16 tiles across and 8 down, so neighboring tiles in that
window never conflict. Tags name the tile within its surface, and the
physical line address is needed only to send a fill. A tag SRAM row holds
both ways' tags (62 of its 64 bits). The valid and pending bits of each line
(512 bits) and the LRU bit of each set (128 bits) are registers, so reset can
clear them.

Data bank ``b`` holds the masks of pixels ``2b`` and ``2b+1`` of each line, the
even pixel in bits 31:0 and the odd one in bits 63:32. A group reads one bank
(8x and 4x) or two banks for its two pixel rows (2x), and the other banks stay
disabled. A fill writes all eight banks in one cycle, and bank ``b`` takes
``fill_rsp_data[64b+63:64b]``.

Lookup and hits
~~~~~~~~~~~~~~~

In L both ways' tags are compared with the request. A hit is a tag match on a
line that is valid or pending. A match on a line that is neither is a miss.
This covers a tile whose line was invalidated by a configuration packet, and
the unknown tag rows after reset.

A hit on a valid line goes straight to the banks when the wait queue is empty
and no fill write is granted in that cycle. A hit that arrives while the
queue's head is ready to read is held in L until the queue has drained. The
queue then empties after a long miss, and later hits take the direct path
again. Any other hit, and any miss, enters the wait queue.

The select of the bank address multiplexer comes from registers only (fill
write granted, queue empty, queue head ready). The tag compare reaches only
the multiplexer's data inputs and the bank enables. This keeps the fixed path
short, and it lets the functional ECO change the select without adding logic
to that path.

Misses and the victim rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes the set's LRU way unless that line is pending, or is named by a
wait queue entry or by the group in B. It then takes the other way. When both
ways are blocked the lookup stalls in L until one is free.

The miss writes the new tag into its row, together with the other way's tag
that it has just read. It marks the line pending, takes one of four fill
trackers and sends a fill request for the line address

    mask_base + slice x mask_slice_stride + ty x mask_tile_pitch x 64 + tx x 64

A miss stalls in L while all four fill trackers are busy.

Replay
~~~~~~

The tag write takes the tag SRAM for one cycle. The lookup behind the miss
has already read its row in I1, before the write, so its copy may be stale.
That lookup is replayed from I1 and reads the row again. A miss therefore
costs two lookup cycles. Two misses to one set back to back give a hit on
the pending line (same tile) or a miss on the other way (two tiles).

Wait queue
~~~~~~~~~~

The queue has eight entries and keeps request order. Each entry holds what
decode needs from the group and the line's set and way. The queue reads the
banks for its head once the head's line is valid, one entry a cycle. Lookups
go on while fills are outstanding, until the queue is full, and then stall in
L. Groups leave the cache in request order because the direct path is used
only with the queue empty.

Fills
~~~~~

The L1 returns fills in request order, so the four fill trackers form a FIFO
of set and way. A returned line enters the two-line fill staging. In the base
revision it is written into the banks in the next cycle, ahead of any bank
read, and a read that wanted the banks in that cycle waits in the queue in
its order. The write clears pending and sets valid. ``fill_rsp_ready`` is low
only in reset. The functional ECO below changes this arbitration.

Invalidation
~~~~~~~~~~~~

A configuration packet waits at intake until every earlier group has left
stage A (intake counts groups in and ``group_addressed`` pulses out) and
``fills_idle`` shows no fill outstanding or staged. It then writes its word,
and intake pulses ``invalidate_all`` for one cycle, which clears all lines'
valid and pending bits. The tag rows are left as they are, so the next group
to any tile misses.

Protocol checks
~~~~~~~~~~~~~~~

The fill and replay rules are model-checked before the cache's RTL is written
(``make model``). One model covers the messages (fill request, fill return,
staging, fill trackers), and the other covers the lookup pipeline cycle by
cycle with its tables. Both cover the base revision and the ECO. The protocol
models document gives their sizes and what they leave out.

Color fetch
-----------

Decode hands each group to the tracker with its unique (pixel, fragment)
pairs in lane order of first use. In A the tracker forms each pair's address

    dec_color_base + dx x size + dy x dec_row_pitch + f x dec_plane_stride

where ``size`` is 4 or 8 bytes and (dx, dy) is the pixel's offset from the
group's aligned pixel. Up to four addresses go into one fetch, lanes filled
from 0. In F the tracker allocates the group's entry, gives out one return
slot for each fetch, and registers the request.

Tracker entries
~~~~~~~~~~~~~~~

The tracker holds each group in order from F until the output stage takes
it. Groups that fetch nothing (no sample with a fragment, or a descriptor
never written) take an entry with no beats, so they keep their place.

==============  =====  ================================================================
Field           Bits   Meaning
==============  =====  ================================================================
lane valid      8      lane ``k``'s sample has a fragment
lane source     8 x 3  pair index of lane ``k`` (beat = pair / 4, color = pair mod 4)
lane high       8      address bit 2 of lane ``k``'s pair
color size      1      1 for 64-bit colors
first slot      8      return slot of the group's first beat
beats           2      0, 1 or 2
==============  =====  ================================================================

The lane high bit and the color size are needed because the L1 returns the
aligned 64-bit word that holds each address. A 32-bit color at an odd pixel
of a surface whose plane base is 64-byte aligned lies in bits 63:32 of that
word, and the crossbar cannot move it, so the half is picked after the
crossbar (see Crossbar). Entries are freed in order when the output stage
takes the group, and a freed entry can be allocated at the same edge.

Outstanding fetches and the latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker counts a fetch from the edge at which it is loaded into the F
register until the edge at which its beat arrives. F loads a fetch only while
that count, less any beat arriving at the same edge, is at most
TRACKER_DEPTH. ``color_rsp_valid`` reaches the load enable through two gates,
so a beat frees its count at the edge at which it arrives.

A fetch loaded at edge ``m`` transfers at ``m+1`` at the earliest, and at an
L1 latency of L edges its beat arrives at ``m+1+L``. At one fetch a cycle the
count holds L + 1 fetches, the one in F and L at the L1. The limit of
TRACKER_DEPTH + 1 is met at L = TRACKER_DEPTH, so the full rate holds up to
exactly TRACKER_DEPTH edges of latency. A slower L1 lowers the rate to
(TRACKER_DEPTH + 1) / (L + 1) of full. At the default depth and a latency of
33 that is 7.76 samples a cycle.

While the L1 keeps its latency within TRACKER_DEPTH edges, at most
TRACKER_DEPTH fetches are outstanding at the port, as the interface
specification states. A slower L1 can see TRACKER_DEPTH + 1, because a fetch
that F has raised cannot be withdrawn.

Tracker size
~~~~~~~~~~~~

After its last beat arrives a group needs at most five more edges to reach
the output register (see Return buffer). At one group a cycle and latency
TRACKER_DEPTH, a group therefore holds its entry for TRACKER_DEPTH + 6 edges,
from its load into F to its take by the output stage. The tracker is built
with TRACKER_DEPTH + 6 entries (38 at the default depth, 30 to 46 over the
allowed range). When ``sample_ready`` stays low, the entries fill and F stops
loading.

Return buffer
-------------

The L1 returns one 256-bit beat for each fetch, in fetch order, at most one a
cycle and with no back-pressure. The buffer has 256 beat slots. Slot ``s``
lives in return SRAM ``s mod 4`` at row ``(s / 4) mod 64``. Slots are given out
in issue order, so consecutive beats always fall in different SRAMs.

The block keeps a free-running phase bit that reset clears, and it alternates
writes and reads.

- A beat is registered at the edge at which it arrives. A beat that arrives
  before an even cycle waits in the return staging for the odd cycle that
  follows.
- In odd cycles up to two beats are written, each into its own SRAM.
- In even cycles all four SRAMs are read, each at its own row. This brings up
  to four consecutive slots, enough for the next two groups.
- The 1,024 bits read are registered in the next cycle. Any access, and
  any idle cycle, changes an SRAM's ``rd_out``, so the crossbar never works
  from the SRAM outputs directly.

A beat arriving at edge ``a`` is written by edge ``a+2``, read by ``a+3`` and
in the read register by ``a+4``. The crossbar takes the first group of the
register in the cycle after it loads and the second group in the cycle after
that, so the output register takes the group by edge ``a+5``.

Slots are freed when the output stage takes the group. The tracker's
TRACKER_DEPTH + 6 entries hold at most two beats each, which bounds the slots
in use at 92 at the largest depth. They form one window in issue order, well
inside the 256 slots, so no unread slot can be overwritten even when
``sample_ready`` is low for a long time. The depth costs nothing, since 64
rows is the macro's size.

Crossbar
--------

The crossbar works from the read register, which holds sixteen 64-bit colors
(four SRAMs, four colors each). It gives each of the eight lanes any of the
sixteen, one group in each cycle, and it holds the register while the output
stage is full. The source of lane ``k`` is SRAM ``(first slot + pair / 4) mod 4``,
color ``pair mod 4``. A lane whose sample has no fragment gives zero.

Each SRAM word stores its four colors bit-interleaved, with bit ``b`` of color
``c`` at ``4b+c``. The color return pins use the same order, and the sample
output pins are ordered bit-major (bit ``b`` of lane ``k`` at ``8b+k``). The
crossbar is then 64 identical 16-to-8 bit slices, stacked in the order of the
SRAM pins. Its 1,024 read wires and 512 output wires run without crossing.
This follows the finding of the reference paper on hypercrossing and routed
wire length in linear placement, that pin orders with fewer crossings give
shorter routed wires (Sections II and VII).

After the crossbar, a lane with a 32-bit color and its lane high bit set
takes bits 63:32 into bits 31:0, and a 32-bit lane has its bits 63:32 zeroed.
The half select is the one place where wires run across the stack. For each
of the 8 lanes, bit ``b+32`` reaches bit ``b`` for ``b`` < 32, which is 256
wires across half of the stack's 94 um, about 47 um long (estimate).

The output stage is a register with a one-group skid, because
``sample_ready`` is registered at the pin and the crossbar learns of a stall
one cycle late.

Clocking
--------

There is one clock, ``clk``, rising edge only, and two modes.

=======  ======  ==========================================================
Mode     Period  Use
=======  ======  ==========================================================
func     943 ps  normal operation, ``scan_en`` low
shift    10 ns   scan shift at 100 MHz, ``scan_en`` held at 1
=======  ======  ==========================================================

Uncertainty is 28 ps for setup and 8 ps for hold in both modes. Timing uses
5% OCV on cells and nets and 10% on the SRAMs, whose views are typical only.

The SRAMs need 50 ps of hold on their inputs at every corner (55 ps with the
derate), on 1,721 pins (73 on the tag SRAM, 74 on each bank, 264 on each
return SRAM). Their clock pins are set to arrive about 50 ps ahead of the
registers' at FF. Clock buffers are about twice as slow at SS, so the offset
is about 100 ps there. A fill-staging flop reaches a bank's ``wd_in`` about
33 ps after its clock at FF (estimate). With no offset it would need 63 ps
(55 ps of hold and 8 ps of uncertainty). The 50 ps offset brings it to about
83 ps, which leaves about 20 ps of hold margin with no buffers at the crowded
SRAM pins. The register-to-SRAM paths pay for the offset at SS out of their
slack of about 760 ps (estimate). SRAM-to-register
paths gain it. The tag-to-bank path runs from SRAM to SRAM, so the nine cache
SRAMs are balanced against each other and that path sees no offset.

The project writes its own simulation models of the three SRAMs. The kit's
``fakeram_256x64`` model ORs write data into the row, and the other two ship
no model. A write stores its data, a read shows the row's old word, and
``rd_out`` is unknown while the SRAM is idle, as in the kit's model.

Reset
-----

``rst_n`` is synchronous and active low. There are no asynchronous resets,
since ASAP7's scan flops have none. The top registers ``rst_n`` at the pin in
one ``tmu_reset_stage``, and each unit has its own further stage, so a unit
sees reset two edges after the pin. Only control state is reset, including
the record of which descriptors have been written. Data registers, descriptor
words and SRAM contents are not.

==========================  ===============================================
Edge at which ``rst_n``     What changes
==========================  ===============================================
first sampled low           the pin stage goes low
second sampled low          the unit stages go low
third sampled low           control state is cleared, all ready and valid
                            outputs are low, color beats are dropped
first sampled high          the pin stage goes high
second sampled high         the unit stages go high
third sampled high          the units leave reset and ``req_ready`` rises
==========================  ===============================================

The minimum length is 4 rising edges (the interface specification's). A unit
sees the pulse for as many edges as the pin, and one edge at the units clears
the control state, so the minimum has three edges of margin. Control
registers are never behind a clock gate whose enable can be low in reset, so
all of them see those edges. The testbench applies reset at exactly 4 edges,
from a random state, in mid-traffic, and checks a request in the first cycle
at which ``req_ready`` is high.

Scan and clock gating
---------------------

All flops are scan flops. ASAP7's ``SDFH`` has no asynchronous reset and
only a ``QN`` output, so the chains invert from stage to stage. There are 16
chains of about 700 flops (about 11,000 flops, an estimate until trial
synthesis), stitched by placement. A load takes about 7 us at 100 MHz.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``tmu_clock_gate``, one for
each register group with an enable: descriptors, fill staging, wait queue,
tracker entries, return staging, output skid, and other wide enabled
registers. ``scan_en`` is also the gates' test enable, so all gated clocks
run during shift.

Floorplan
---------

Outline
~~~~~~~

The outline is an L. Its bounding box is near square, and its north-east
quarter is notched out for the texture L1's tag array. Utilization is the
area of cells, taps and macros over the L-shaped core, measured at the
floorplan with scan flops in, and it starts at 52%.

=========================  ====================================================  ======================
Item                       Planned                                               Measured
=========================  ====================================================  ======================
Macros (LEF)               361 + 8 x 702 + 4 x 1,556 = 12,204 um2                12,204 um2
Standard cells and taps    11,000 x 0.36 + 39,000 x 0.075 = 6,885 um2,           set at trial synthesis
                           taken as 7,000 um2 (estimate)
Core at 52%                (12,204 + 7,000) / 0.52 = 36,900 um2                  set at trial synthesis
Bounding box               side = sqrt(36,900 / 0.75) = 222 um,                  set at trial synthesis
                           notch 111 x 111 um
=========================  ====================================================  ======================

A scan flop (``SDFHx1``) is 0.36 um2 and the average other cell is taken as
0.075 um2. With a 222 um box the L has 36,963 um2, which gives 52.0%.
Trial synthesis replaces the cell estimate, and the outline is fixed at RTL
freeze. The measured cell count, area and outline are recorded in the run
records of trial synthesis and of the first floorplan. The die and core are
L-shaped polygons.

Regions
~~~~~~~

======================  ===================================================================
Region                  Contents
======================  ===================================================================
North-west quarter      mask cache: 8 banks in mirrored pairs, tag SRAM at their center,
                        fill staging toward the notch
South-west quarter      intake near the request pins, decode, color address, tracker
Inner corner            color request registers
South-east quarter      return buffer SRAMs in a 2x2 block, crossbar in its channel,
                        output register at the channel's south end
======================  ===================================================================

The cache macros take 5,979 um2 of the north-west quarter's 12,321 um2
(49%), and the return SRAMs take 6,224 um2 of the south-east quarter (51%).

Macros
~~~~~~

Each fakeram has all its pins on its left edge on M4. Macros are therefore
placed in mirrored pairs whose pin edges face a shared channel. The tag SRAM
sits at the center of the bank pairs, so that each bank's address pins lie
within about 60 um of the tag outputs. The four return SRAMs form a 2x2 block
around a vertical channel, with the left column mirrored. The channel runs
from the color return pins on the notch edge down to the sample pins on the
south edge, and the crossbar lies in it. The read register (1,024 scan flops,
373 um2) sits in the channel too. Gaps under 14 um between a macro and the
core edge get no tap rows and are blocked.

The placement density near the bank control logic stays below 60%, so that
the functional ECO's cells have room there.

Pin edges
~~~~~~~~~

The pin counts below are recomputed from the port widths of the interface
specification. They add up to 1,714 signal pins, 1,035 of them on the
notch. The pitch is the edge length over the pin count, and the last
column splits it over the edge's two layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
     - Layers
     - Pitch
     - Pitch on each layer
   * - West
     - clk, rst_n, scan (33), request (130)
     - 165
     - 222 um
     - M4, M6
     - 1.35 um
     - 2.7 um
   * - South
     - sample (514), bit-major
     - 514
     - 222 um
     - M5, M7
     - 0.43 um
     - 0.86 um
   * - Notch, vertical
     - fill request (66) near the inner corner, then fill return (514) in bank order
     - 580
     - 111 um
     - M4, M6
     - 0.19 um
     - 0.38 um (8 M4 or 6 M6 tracks)
   * - Notch, horizontal
     - color request (198) near the inner corner, then color return (257) bit-major above the crossbar channel
     - 455
     - 111 um
     - M5, M7
     - 0.24 um
     - 0.49 um (10 M5 or 7.6 M7 tracks)

The vertical notch edge is the tightest. An even split fills its 111 um
exactly, so pins go down to 7 M4 tracks (0.336 um) and 5 M6 tracks (0.32 um)
where needed. That gives room for 678 pins, 17% more than the 580 needed.
On the horizontal notch edge, 10 M5 tracks and 7 M7 tracks give room for 480
pins against 455. ``fill_req_data[63:48]`` is always zero but keeps its pins,
since the interface specification defines them.

Signals route on M1 to M7. M8 and M9 carry only the power grid.

Power grid and IR drop
----------------------

VDD and VSS run as M1 and M2 rails, joined by M5 straps to an M8 and M9 mesh
that carries the grid. No signal or clock net is routed above M7. The SRAMs'
M4 supply pins are reached by M5 straps over each macro.

The package bumps above the block are 16 um pads on a 40 um square array for
each rail, the two arrays offset by half a pitch. Each pad feeds the block at
points on its rail's M9 straps beneath it, so the M9 pitch of each rail must
put at least two of its straps under every pad (a pitch of 8 um or less).

Static IR drop is judged at TT on the workload's activity, at most 3% on each
rail. The figures below are estimates that the sign-off IR check replaces.

====================================  ==========  ==========================================================
Quantity                              Value       Derivation
====================================  ==========  ==========================================================
Limit                                 21 mV       3% of 0.7 V
Block power                           115 mW      estimate, at the workload's activity
SRAM share                            56 mW       8 x 2.5 + 4 x 4 + 1.5 = 37.5 mW of estimates, plus about
                                                  1.4 mW for each of 13 SRAMs from their Liberty
Power density                         3.1 W/mm2   115 mW / 36,963 um2
Current for each rail                 164 mA      115 mW / 0.7 V
Pads for each rail                    23          36,963 um2 / (40 um x 40 um)
Current for each pad                  7.1 mA      3.1 W/mm2 x 1,600 um2 / 0.7 V
Scale from the reference case         1.25        7.1 mA against 5.7 mA (1.6 W/mm2 x 2,500 um2 / 0.7 V)
One feed point a pad                  3.4%        2.7% in the reference case x 1.25
Feed points on the straps under pads  1.6%        1.3% in the reference case x 1.25
====================================  ==========  ==========================================================

The reference case is the ASAP7 grid case of the sign-off tool's notes
(``signoff help closing``), at 1.6 W/mm2 with each rail's bumps 50 um apart.
The estimate assumes that drop scales with the current that each pad feeds,
for the same strap sizing. One feed point a pad would break the limit, so the
grid feeds each pad at several points and sizes the M8 and M9 straps for
3 W/mm2. That leaves about 1.4% (10 mV) for the hot spots. These are the
cache SRAMs. With their estimates and Liberty power, a bank runs at about
5.6 W/mm2 and the tag SRAM at about 8 W/mm2 over its own area.

The chip's own drop above the pads adds to this one, so the chip team shares
its limit out between the levels.

Timing budgets
--------------

The fixed path
~~~~~~~~~~~~~~

The tag read, compare and way select into the bank address complete in one
cycle.

.. list-table::
   :header-rows: 1

   * - Fixed path at SS
     - ps
   * - Period
     - 943
   * - Setup uncertainty
     - 28
   * - Tag SRAM clock to output (218 + 10%)
     - 240
   * - Bank address setup (50 + 10%)
     - 55
   * - Left for compare, select and wires to 8 banks
     - 620
   * - Planned use, about 12 gates and 70 um of wire with 5% OCV (estimate)
     - 350
   * - Margin
     - 270

Port paths
~~~~~~~~~~

Each port is registered inside the block. Budgets count from the mean clock
arrival at the registers, so clock insertion delay does not come out of them.
An interface's budget holds for each of its signals in both directions, so a
ready is held to its interface's figure. Ports are driven by
``BUFx4f_ASAP7_75t_L`` and load 4 fF.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside the block
     - Inside the block (func)
   * - Request input to register
     - 380 ps
     - 943 - 380 - 28 = 535 ps
   * - Register to fill or color request
     - 425 ps
     - 943 - 425 - 28 = 490 ps
   * - Fill or color return to register
     - 425 ps
     - 943 - 425 - 28 = 490 ps
   * - Register to sample output
     - 470 ps
     - 943 - 470 - 28 = 445 ps
   * - Reset and test ports
     - 40% of the period
     - 943 x 0.6 - 28 = 538 ps
   * - All ports in shift                        4
     - 0% of the period       1
     - 0,000 x 0.6 - 28 = 5,972 ps

The minimum input and output delays are zero, so port hold is checked with
no help from outside.

Other paths
~~~~~~~~~~~

The return buffer's read path (240 ps and about 20 um of wire) ends in the
read register. The crossbar (four mux levels and about 40 um of wire) and the
half select run from that register to the output register. Both are well
inside the period (estimates). SLVT cells may make up at most 32% of the
cells, and LVT is not restricted.

Functional ECO
--------------

The ECO is delivered beside the base revision, because it needs the L1's
approval of back-pressure on fill returns. It changes how a staged fill gets
the banks.

=========================  =================================  ==================================================
Item                       Base revision                      ECO revision
=========================  =================================  ==================================================
Fill write grant           in the cycle after the fill        when staging is full, when the oldest fill has
                           arrives, ahead of any bank read    waited four cycles, or when registered state shows
                                                              that no read needs the banks in that cycle
Bank enable and select     fill write first                   reads keep the banks until the grant
Wait counter               none                               counts the oldest staged fill's cycles, 0 to 4
``fill_rsp_ready``         low only in reset                  also low while staging is full and no write is
                                                              granted
=========================  =================================  ==================================================

The grant is registered, and the select of the bank address multiplexer
already comes from registers only. The ECO therefore changes the select's
source and the bank enables without adding logic to the fixed path. The
L1 must hold ``fill_rsp_valid`` and its data while ``fill_rsp_ready`` is low,
as the valid/ready rule already requires.

The ECO may add at most 150 cells and move at most 300. The change is a few
tens of cells (estimate). Macros, the clock tree and the power grid stay
frozen. The new flops join existing clock leaves and scan chains. The ECO is
a script on the frozen base database, with its RTL change as a patch that
the build applies to a copy, so that the base revision still rebuilds as it
was. It has its own sign-off configuration with the same limits and a frozen
table, and its equivalence result is delivered with it.
