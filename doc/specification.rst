Sealane-TMU specification
=========================

Sealane-TMU is the multisample compressed-color sampler of one texture unit.
It takes sample-group requests from the texture address unit, reads each
pixel's 32-bit fragment mask through a 16 KB mask cache, fetches the unique
fragment colors from the texture L1 and hands eight 64-bit samples a cycle to
the filter. It is one flat ASAP7 block of about 60,000 standard cells and 13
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
     - 8 descriptors in registers, 3-request buffer
     - accepts requests, loads descriptors, forms set, tag, fill line address and color base
   * - Fragment-mask cache
     - ``tmu_mask_cache``
     - 1 tag SRAM, 8 bank SRAMs, 2-line fill staging, 8-entry wait queue, 4 fill trackers,
       output register and skid
     - lookup, misses, fills, bank arbitration
   * - Mask decode
     - ``tmu_mask_decode``
     - D1 and D2 registers, one-group skid
     - fragment of each sample, unique pairs, sample map
   * - Color-fetch tracker
     - ``tmu_fetch_tracker``
     - TRACKER_DEPTH + 6 entries, fetch output register and skid
     - color addresses, color requests, return tracking, group order
   * - Return buffer
     - ``tmu_return_buffer``
     - 4 return SRAMs, even-slot and odd-slot beat registers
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
``tmu_reset_stage``.

Size
----

The top module ``sealane_tmu`` has one parameter, TRACKER_DEPTH, which you may
set from 24 to 40. It moves the size more than anything else, and it was to
be chosen at trial synthesis to bring the cell count nearest the first
estimate of 50,000 cells. Trial synthesis came out well above that estimate,
and every allowed depth gives more than 50,000 cells. TRACKER_DEPTH is
therefore 24 by default, the allowed depth nearest the estimate, and the
planned size is corrected to about 60,000 cells.

=========================================  ===============  =========================
Item                                       Cells            Source
=========================================  ===============  =========================
Whole block at TRACKER_DEPTH 32            60,807           trial synthesis, before
                                                            the depth was set to 24
Intake, carry-save address arithmetic      about 14,000     trial synthesis
Crossbar                                   about 8,000 to   trial synthesis
                                           14,000
Planned size at TRACKER_DEPTH 24           about 60,000     corrected estimate
=========================================  ===============  =========================

The two parts in the middle rows are larger than the first estimate allowed
for, and they cause most of the difference. Neither depends on the depth.

The tracker is built with TRACKER_DEPTH + 6 physical entries, 30 at the
default depth. One entry covers the group in F, and up to five cover the
edges from a beat's arrival to the output register (see Tracker size).

Hit pipeline
------------

A group that hits moves through eight register stages, one a cycle. Edge 0 is
the rising edge at which the request transfers.

====  =====  ===============================================================
Edge  Stage  Registered at the edge
====  =====  ===============================================================
0     I0     the request, in intake's request buffer
1     I1     the group in the cache's stage L, its set in the tag SRAM, and
             its color base and fill line address as six carry-save rows
2     L      bank address and enable in the banks (the fixed one-cycle
             path), and the group in the bank read stage
3     B      the group's mask words, in the cache's output register
4     D1     the fragment index of each lane and the lanes of first use
5     D2     the unique pairs, compacted, and the lane map
6     A      the decoded group, in the tracker's stage A
7     F      up to four color addresses in the fetch output register
             (``color_req_valid`` rises), and the group's tracker entry
====  =====  ===============================================================

Intake offers the group at the head of its buffer to the cache in I1. In that
cycle it reads the group's descriptor, forms the set and the tag, and
addresses the tag SRAM. The cache answers in the next cycle with
``lookup_accepted``, which is registered. A group that is not taken is
offered again in the next cycle and reads the tag SRAM again, which is how
the lookup behind a miss is replayed (see Replay).

Intake holds up to three requests. Its ``req_ready`` is registered, and it is
high only while the buffer would still have a free entry if nothing left it.
An accepted group leaves the buffer one edge after it is taken, so three
entries are needed to take one group a cycle.

The fill line address and the color base are computed in two cycles. In I1
intake reduces the partial products (slice times stride, row times pitch,
the base and the column offset) to six rows in carry-save form and
registers them. In L it finishes them with three more carry-save layers and
one add, and the cache takes the results at the end of L. The color
addresses are summed in the cycle after edge 6, from stage A's register.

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

A lookup that stays in L keeps the tag row that it read on entry in a
register and compares against that row in each later cycle, while the valid
and pending bits are read afresh. The group behind it reads its own row again
in I1 in every cycle that it waits. The kept row cannot go stale, because only
L writes tags.

A hit on a valid line goes straight to the banks when the wait queue is empty
and no fill write is granted in that cycle. With the queue empty and a write
granted, it enters the queue. A hit that finds the queue's head ready to
read is held in L (DR5), whether its line is valid or pending. The hold is
judged again in every cycle, so the hit moves on as soon as the head is not
ready. The queue then empties after a long miss, and later hits take the
direct path again. Misses enter the queue even while the head is ready. The
protocol models follow this rule of the RTL. The hold of hits on pending
lines is needed in the base revision, because with a hold on valid hits
alone the models' pipeline at its staging size keeps a ready queue head for
longer than its bound of QUEUE_DEPTH + TRACKERS cycles.

The LRU bit of a set is updated when L settles a lookup to that set, by a
direct read, an entry into the queue or a miss, and it then points at the
other way. A lookup held in L and a read from the queue leave it unchanged.

A bank read, direct or from the queue, starts only when the output register,
its skid and the read in flight leave room for the group (see Hand-over to
decode). A hit that could go straight to the banks but finds no room is held
in L.

The select of the bank address multiplexer comes from registers only (fill
write granted, queue empty, queue head ready). The tag compare reaches only
the multiplexer's data inputs and the bank enables. This keeps the fixed path
short, and it lets the functional ECO change the select without adding logic
to that path.

Misses and the victim rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss takes the set's LRU way unless that line is pending, or is named by a
wait queue entry or by the bank read in flight (stage B). It then takes the
other way. Groups that have reached the cache's output register already hold
their mask words and block nothing. A null group names no line. When both
ways are blocked the lookup stalls in L until one is free.

The protocol models found that every pending line is awaited by its own miss
in the wait queue until the line has been read, so the pending term adds
nothing to the queue term. The stage B term adds nothing either, because a new
fill cannot reach the line read in B for several cycles. The RTL keeps both
terms.

The miss writes the new tag into its row, together with the other way's tag
that it has just read. It marks the line pending, takes one of four fill
trackers and sends a fill request for the line address

    mask_base + slice x mask_slice_stride + ty x mask_tile_pitch x 64 + tx x 64

A miss stalls in L while all four fill trackers are busy.

Replay
~~~~~~

A miss in L in cycle *c* writes its tag row in cycle *c* + 1. The group
behind it has already read its row in I1 during *c*, before the write, so that
copy may be stale. The cache does not take the group in *c*, and in *c* + 1
the tag port is busy with the write. Intake offers the group again, and it
reads its row once more in *c* + 2 and enters L in *c* + 3. L is therefore
empty for two cycles, which is what a miss costs. The replay is
unconditional, whatever the set of the next group. Two misses to one set
back to back give a hit on the pending line (same tile) or a miss on the
other way (two tiles).

Wait queue
~~~~~~~~~~

The queue has eight entries and keeps request order. Each entry holds the
group's fields, its color base and the line's set and way. The queue reads
the banks for its head once the head's line is valid, one entry a cycle.
Lookups go on while fills are outstanding, until the queue is full, and then
stall in L. L sees the queue as full from its count at the start of the
cycle, so it does not push into a full queue even when the head leaves in
that cycle. Groups leave the cache in request order because the direct path
is used only with the queue empty.

Null groups
~~~~~~~~~~~

A group whose descriptor has not been written since reset is a null group.
Intake passes it as 8x with 32-bit colors. It goes through L and the queue in
order like a hit on a valid line, but its tag compare is ignored, it sends no
fill, reads no bank and leaves the LRU bit as it is. It leaves the cache with
a zero mask.

Fills
~~~~~

The L1 returns fills in request order, so the four fill trackers form a FIFO
of set and way. A tracker is busy from the miss until its line is written
into the banks, not only until the return. Each busy tracker therefore owns
exactly one pending line, staging holds the lines of the oldest trackers, and
``fills_idle`` is high when no tracker is busy. Fill requests leave one a
cycle, oldest tracker first, through a request register that holds one, and
later trackers wait for it.

A returned line enters the two-line fill staging. The fill write grant is a
register. In the base revision it is set whenever staging will hold a line
after this edge, counting a return that transfers at the same edge. A line
registered at edge *e* is then written in the next cycle, at edge *e* + 1,
ahead of any bank read, and a read that wanted the banks in that cycle waits
in the queue in its order. The write clears pending and sets valid. A return
that transfers in the cycle of a write is counted after that write, so
staging never holds more than one line, a return never finds it full, and
``fill_rsp_ready`` never falls. It is low only in reset. The protocol models
follow this rule of the RTL and check that staging never holds two lines in
the base revision.

In the functional ECO, reads keep the banks while a line waits in staging.
Its grant leaves out a return that transfers at the same edge, so a line is
written at edge *e* + 2 at the earliest. The grant for the next cycle is set
when a line stays in staging after this cycle's write and one of these
holds:

* both staging lines are full
* the oldest line has waited four cycles
* the next cycle's registered state shows no read, which means that the queue
  head is not ready and, if the queue is empty, L holds no lookup

A line is therefore written in its fifth cycle in staging at the latest.
``fill_rsp_ready`` is a register too. It is low in the next cycle when
staging will then hold two lines and no write is granted for that cycle. The
count includes the return transferring at this edge, so ``fill_rsp_valid``
reaches this flop through a few gates. The models found that the four-cycle
bound acts only when five or more ready lookups are queued ahead of the
staged line's own lookup. It never changes when a group reads, and at the
ports it shows only as fewer cycles with ``fill_rsp_ready`` low. The grant on
no read is what keeps the ECO free of deadlock, since without it the last
fill before a pause would stay in staging.

Hand-over to decode
~~~~~~~~~~~~~~~~~~~

The cache hands groups to decode from an output register backed by a
one-group skid. The mask words come from the banks, and a null group carries
a zero mask. The row pitch and the plane stride are not stored in the cache.
It reads them combinationally from intake's descriptors, selected by the
descriptor index of the group in its output register. They stay stable while
the group waits, because a configuration packet waits until every earlier
group has passed stage A.

Invalidation
~~~~~~~~~~~~

A configuration packet waits at intake until every earlier group has left
stage A and ``fills_idle`` shows that no fill tracker is busy. Intake counts
the groups that the cache accepts, less the ``group_addressed`` pulses from
the tracker. The tracker registers that pulse, so it comes one cycle after
the group leaves stage A. The packet then writes its word, and intake pulses
``invalidate_all`` for one cycle, which clears every line's valid bit and
nothing else. Pending bits, LRU bits and tag rows are left as they are. No
line is pending at that point, because no tracker is busy, and the next group
to any tile misses.

Protocol checks
~~~~~~~~~~~~~~~

The fill and replay rules are model-checked before the cache's RTL is written
(``make model``). One model covers the messages (fill request, fill return,
staging, fill trackers), and the other covers the lookup pipeline cycle by
cycle with its tables. Both cover the base revision and the ECO. The document
Mask cache protocol models gives their sizes and what they leave out.

Where the plan was silent, the models settled the rules above on tracker
lifetime, the write grant and ``fill_rsp_ready``, the row kept in L, replay
timing, the LRU update, the DR5 hold, the full queue, fill request order and
invalidation. For the base revision's write timing (see Fills) and the hold
of hits on pending lines (see Lookup and hits) the models follow the RTL's
rules. Under them every one of the 37 runs of ``make model`` gives its
expected result. The nine runs that must pass, eight without a fault and one
without the B term of the victim rule, find no error.

============================  ========  =========  ===========  ========
Run that must pass            Revision  States     Rules fired  Time (s)
============================  ========  =========  ===========  ========
Messages, collide             base        185,136      456,432         4
Messages, collide             ECO         277,872      706,896         6
Messages, deep                base      1,735,888    3,942,664        49
Messages, deep                ECO       3,539,024    8,864,920       104
Pipeline, collide             base        780,912    2,399,376        47
Pipeline, collide             ECO       1,024,800    3,273,552        67
Pipeline, collide, no B term  base        676,812    2,120,508        45
Pipeline, staging             base      6,840,736   22,735,184        86
Pipeline, staging             ECO       9,706,304   34,130,384       139
============================  ========  =========  ===========  ========

In each of the 28 runs with a seeded fault, the fault is caught by the
property class expected for it. The document Mask cache protocol models
lists every run with its figures.

Mask decode
-----------

Decode works in two stages. In D1 it takes each lane's 4-bit fragment index
from the group's mask, with the lane order of the interface specification
for the group's sample count. A lane has a fragment when its index is below
the sample count and the group is not null. Each lane is compared with the
earlier lanes of the same pixel, and a lane whose (pixel, fragment) pair no
earlier lane has is a first use. In D2 the first uses are numbered in lane
order as pairs 0 to 7, and each lane gets the number of its pair.

======================  ================================================================
Field to the tracker    Value
======================  ================================================================
``dec_pair_count``      number of first uses, 0 to 8
``dec_pair_pixel``      pixel of pair ``j``, zero for ``j`` at and above the pair count
``dec_pair_fragment``   fragment of pair ``j``, zero for ``j`` at and above the pair count
``dec_lane_valid``      lane ``k``'s sample has a fragment
``dec_lane_pair``       pair of lane ``k``, not used when the lane has no fragment
======================  ================================================================

``grp_ready`` comes from decode's registers, so it cannot see ``dec_ready``
fall in the same cycle. Decode therefore holds a one-group skid behind D1. A
group taken while D1 cannot move waits in the skid, and ``grp_ready`` stays
low until the skid has drained into D1.

Color fetch
-----------

Stage A
~~~~~~~

Decode hands each group to the tracker with its unique (pixel, fragment)
pairs in lane order of first use. From stage A's register the tracker forms
each pair's address

    dec_color_base + dx x size + dy x dec_row_pitch + f x dec_plane_stride

where ``size`` is 4 or 8 bytes and (dx, dy) is the pixel's offset from the
group's aligned pixel. The six terms are reduced in a carry-save tree before
one add. Up to four addresses go into one fetch, lanes filled from 0. A group
with five to eight pairs stays in A for two cycles, one for each fetch.

The fetch output register has a one-fetch skid. Stage A moves on according to
the skid's full flag, so ``color_req_ready`` does not reach ``dec_ready``.

``dec_ready`` depends on registers only. Besides the tracker's own (stage A,
the fetch skid and the entry count) it uses the crossbar's output skid flag,
which decides whether the output stage takes a group at the next edge. An
entry freed at an edge can then be allocated at that same edge. This is a
register path, and ``sample_ready`` has no path to ``dec_ready``.

When a group leaves stage A, the tracker writes its entry and pulses
``group_addressed`` from a register in the next cycle, null groups included.

Tracker entries
~~~~~~~~~~~~~~~

The tracker holds each group in order from F until the output stage takes
it. Groups that fetch nothing (no sample with a fragment, or a null group)
take an entry with no beats, so they keep their place.

==============  =====  ================================================================
Field           Bits   Meaning
==============  =====  ================================================================
lane valid      8      lane ``k``'s sample has a fragment
lane source     8 x 3  pair index of lane ``k`` (beat = pair / 4, color = pair mod 4)
lane high       8      address bit 2 of lane ``k``'s pair
color size      1      1 for 64-bit colors
beats           2      0, 1 or 2
==============  =====  ================================================================

An entry stores no return slot. Slots are given out and freed in group order,
so running counters give them. One counter holds the next slot to read and
moves on by each group's beats as the group is read. Another holds the SRAM
of the first beat of the group being crossed and moves on by each group's
beats as the group is crossed.

The lane high bit and the color size are needed because the L1 returns the
aligned 64-bit word that holds each address. A 32-bit color at an odd pixel
of a surface whose plane base is 64-byte aligned lies in bits 63:32 of that
word, and the crossbar cannot move it, so the half is picked after the
crossbar (see Crossbar). Entries are freed in order when the output stage
takes the group, and a freed entry can be allocated at the same edge.

Outstanding fetches and the latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker counts each fetch from its transfer until its beat arrives. It
raises ``color_req_valid`` for a new fetch only while that count, after the
edge, is at most TRACKER_DEPTH. ``color_rsp_valid`` reaches the valid's input
through a few gates, so a beat frees its count at the edge at which it
arrives.

At an L1 latency of L edges from transfer to beat, one fetch a cycle keeps L
fetches counted. The full rate therefore holds up to exactly L =
TRACKER_DEPTH, and at most TRACKER_DEPTH fetches are outstanding at the
port, as the interface specification states.

A slower L1 sees TRACKER_DEPTH + 1 fetches outstanding, because a fetch
whose valid is raised cannot be withdrawn. A beat arriving at edge ``a`` lets
the tracker raise a fetch at ``a``, which transfers at ``a+1``. Each of the
TRACKER_DEPTH + 1 counts then carries one fetch every L + 1 edges.

==============================  =========================================  ======================
Rate at L > TRACKER_DEPTH       Samples a cycle                            Default depth, L = 40
==============================  =========================================  ======================
Planned                         8 (TRACKER_DEPTH + 1) / (L + 1)            4.88
Limit at the port               8 (TRACKER_DEPTH + 1) / L                  5.00
==============================  =========================================  ======================

Tracker size
~~~~~~~~~~~~

A group holds its entry from the edge at which F loads its first fetch, one
edge before the transfer, until the output stage takes it. After the last
beat arrives the group needs at most five more edges to reach the output
register (see Return buffer). At one group a cycle and latency TRACKER_DEPTH,
a group therefore holds its entry for TRACKER_DEPTH + 6 edges. One of them is
spent in F, TRACKER_DEPTH at the L1, and five between the beat's arrival and
the output register. The tracker is built with TRACKER_DEPTH + 6 entries (30
at the default depth, 30 to 46 over the allowed range). When
``sample_ready`` stays low, the entries fill and stage A stops.

Return buffer
-------------

The L1 returns one 256-bit beat for each fetch, in fetch order, at most one a
cycle and with no back-pressure. The buffer has 256 beat slots. Slot ``s``
lives in return SRAM ``s mod 4`` at row ``(s / 4) mod 64``. Slots are given out
in issue order, so consecutive beats always fall in different SRAMs.

The block keeps a free-running phase bit that reset clears, and it alternates
write cycles and read cycles.

- A beat is registered at the edge at which it arrives, in the even-slot or
  the odd-slot beat register by the parity of its slot. Consecutive beats
  never share a register, and a beat stays in its register until the next
  write cycle, so these registers double as the return staging.
- In write cycles up to two beats are written, each into its own SRAM
  straight from its register.
- In read cycles all four SRAMs are read, each at its own row. This brings
  four consecutive slots, enough for the next two groups.
- The 1,024 bits read are registered in the next cycle. Any access, and
  any idle cycle, changes an SRAM's ``rd_out``, so the crossbar never works
  from the SRAM outputs directly.

A beat arriving at edge ``a`` is written by edge ``a+2``, read by ``a+3`` and
in the read register by ``a+4``. The crossbar takes the first group of the
register in the cycle after it loads and the second group in the cycle after
that, so the output register takes the group by edge ``a+5``.

Read batches
~~~~~~~~~~~~

In each write cycle the tracker chooses the next read batch. A batch is the
next group whose beats have all arrived, together with the group after it
when that group's beats have also arrived. The batch is read in the next
read cycle, and its data reach the read register one cycle later. A batch
whose groups have no beats reads no SRAM and leaves the read register as it
is.

A batch is issued before the read register is known to be free, because a
``sample_ready`` stall can still arrive in the meantime. If the register is
still busy when the data come back, the batch is dropped, and the tracker
goes back to it and reads it again. Reads are held off while the output
stage is full, which is while the crossbar holds a group and the output skid
is taken.

Slots are freed when the output stage takes the group. The tracker's
TRACKER_DEPTH + 6 entries hold at most two beats each, which bounds the slots
in use at 60 at the default depth and 92 at the largest. They form one window
in issue order, well inside the 256 slots, so no unread slot can be
overwritten even when ``sample_ready`` is low for a long time. The depth
costs nothing, since 64 rows is the macro's size.

Crossbar
--------

The crossbar works from the read register, which holds sixteen 64-bit colors
(four SRAMs, four colors each). It gives each of the eight lanes any of the
sixteen, one group in each cycle, and it holds the register while the output
stage is full. The source of lane ``k`` is SRAM ``(first slot + pair / 4) mod 4``,
color ``pair mod 4``, with the first slot taken from the tracker's running
counter. A lane whose sample has no fragment gives zero.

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

The output stage is a register with a one-group skid. The crossbar decides
from registers only (the skid's flag) whether to send a group, so it cannot
see ``sample_ready`` fall in the same cycle, and the skid takes the group
that is already on its way. ``sample_ready`` reaches only the output
register's clock gate and valid bits, through a few gates.

Clocking
--------

There is one clock, ``clk``, rising edge only, and two modes.

=======  ======  ==========================================================
Mode     Period  Use
=======  ======  ==========================================================
func     943 ps  normal operation, ``scan_en`` low
shift    10 ns   scan shift at 100 MHz, and ``scan_en`` to every scan flop
                 and clock gate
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

Clock tree
~~~~~~~~~~

The tree's targets are measured on the routed, extracted database at SS, over
every register clock pin, with the SRAMs' offset apart:

==================================  =========  ================================================
Figure                              Target     Reason
==================================  =========  ================================================
Register skew (latest minus         50 ps      Skew is paid out of setup on one side of every
earliest arrival)                              path and out of hold on the other; at 943 ps,
                                               50 ps is about 5% of the period, and it keeps
                                               scan hops (no logic between flops) clear of
                                               hold without a buffer on each
Insertion (mean register arrival)   350 ps     The 5% OCV applies to the clock paths too, so
                                               each 100 ps of insertion costs about 10 ps of
                                               launch and capture margin; a tree of BUFx12
                                               with its wires on M5 reaches about 300 ps at
                                               this size
==================================  =========  ================================================

Sign-off's clocks check measures both on the final database (its figures
clock_skew_ns and clock_latency_ns), and both sign-off configurations hold
them to these targets as goals. A register or clock gate on
a net that also drives clock buffers, and gated branches padded after the tree
rather than balanced by it, are the causes of skew that the run records name.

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

The minimum length is 4 rising edges, and between two pulses ``rst_n`` stays
high for at least 3 (the interface specification's). A unit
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
chains of about 700 flops, stitched by placement. Trial synthesis at
TRACKER_DEPTH 32 gave 10,763 flops, and depth 24 has a few hundred fewer. A
load takes about 7 us at 100 MHz.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``tmu_clock_gate``, one for
each register group with an enable: descriptors, fill staging, wait queue,
tracker entries, return beat registers, output skids, and other wide enabled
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

=========================  ====================================================  ==============================
Item                       Planned                                               Trial at TRACKER_DEPTH 32
=========================  ====================================================  ==============================
Macros (LEF)               361 + 8 x 702 + 4 x 1,556 = 12,204 um2                12,203 um2
Standard cells and taps    11,000 x 0.36 + 39,000 x 0.075 = 6,885 um2,           8,648 um2 of cells with flops
                           taken as 7,000 um2 (estimate)                         as scan flops, about 119 um2
                                                                                 of taps
Core at 52%                (12,204 + 7,000) / 0.52 = 36,900 um2                  40,186 um2 (52.2%)
Bounding box               side = sqrt(36,900 / 0.75) = 222 um,                  234.4 um, notch 117.2 um
                           notch 111 x 111 um
=========================  ====================================================  ==============================

A scan flop (``SDFHx1``) is 0.36 um2 and the average other cell is taken as
0.075 um2. With a 222 um box the L has 36,963 um2, which gives 52.0%.
The flow sizes the L from the synthesized netlist, with every flop counted
as its scan twin, so that utilization is 52%. The last column is the trial
floorplan at a depth of 32, before the depth was set to 24. The larger cell
count (see Size) grows the box from the planned 222 um to about 234 um. The
outline is fixed at RTL freeze from the flow's result at the default depth.
The pin pitches and the power figures below are derived for the planned
222 um box, and they are a little looser at the trial size. The die and core
are L-shaped polygons.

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
   * - All ports in shift
     - 40% of the period
     - 10,000 x 0.6 - 28 = 5,972 ps

Func mode holds ``scan_en`` at 0, so its paths to the scan flops' SE pins and
the clock gates' test enables are timed in shift mode alone. The minimum input
and output delays are zero, so port hold is checked with no help from outside.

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
Fill write grant           in the cycle after the line is     when staging is full, when the oldest fill has
                           registered, ahead of any read      waited four cycles, or when registered state shows
                                                              that no read needs the banks in that cycle
Bank enable and select     fill write first                   reads keep the banks until the grant
Wait counter               none                               counts the cycles since the newest line entered
                                                              staging, 0 to 3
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

Speed grades
------------

The block is built in two speed grades. The 1.06 GHz grade (943 ps) is the
base revision that the rest of this page describes. The 1.12 GHz grade
(892 ps, level ``sealane_tmu_fast``) is for the GPU's faster bin, at the same
SS corner (0.63 V, 100 C). Both grades have the same function, ports, cycle
timing at every port, outline, pins, SRAMs and power grid. The faster grade
has its own constraints, RTL timing changes, layout and sign-off, and
neither grade is changed to help the other.

Targets
~~~~~~~

Uncertainty, corners, the shift clock, the cell ceiling, the IR drop limit,
the routing layers, the throughput target and the die-area target are the
same in both grades. So are the clock tree's targets (50 ps of register skew
and 350 ps of mean insertion at SS).

The port budgets keep their share of the cycle. Each outside budget is the
1.06 GHz figure scaled by 892/943 and rounded up to the next picosecond. The
SRAM power estimates scale with the clock by 943/892 and are rounded up to
the next 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz grade
     - 1.12 GHz grade
   * - Clock period at SS
     - 943 ps
     - 892 ps
   * - Request, outside the block
     - 380 ps
     - 360 ps
   * - Fill and color requests out, fill and color returns in
     - 425 ps
     - 403 ps
   * - Sample output
     - 470 ps
     - 445 ps
   * - Reset and test ports in func
     - 40% of the period (377.2 ps)
     - 40% of the period (356.8 ps)
   * - Register to sample output, inside the block
     - 943 - 470 - 28 = 445 ps
     - 892 - 445 - 28 = 419 ps
   * - ``fakeram_256x64`` power estimate
     - 2.5 mW
     - 2.65 mW
   * - ``fakeram7_64x256`` power estimate
     - 4.0 mW
     - 4.23 mW
   * - ``fakeram7_128x64`` power estimate
     - 1.5 mW
     - 1.59 mW

The grade's functional constraints are generated from the 1.06 GHz grade's
by ``fast/grade_sdc.py``, which takes the period and each port's budget from
the grade's sign-off limits and leaves every other line as it is. The shift
mode's constraints are shared.

RTL timing changes
~~~~~~~~~~~~~~~~~~

The faster grade's RTL is the frozen RTL with a patch that the build applies
to a copy, as for the functional ECO. The patch only splits registers that
drive hundreds of loads into copies that are loaded from the same input on
the same clock, so that each copy drives a part of the loads:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads in the 1.06 GHz grade
     - Copies in the 1.12 GHz grade
   * - Crossbar rotate select ``beat_rotate`` (4 bits)
     - all 64 crossbar slices, about 512 loads a bit
     - one for each group of eight slices
   * - Stage-L set ``l_set_q`` (7 bits)
     - line state reads and writes, queue and in-flight compares, bank
       address, about 600 loads
     - four: line state read, line state write, compares, bank address;
       ``l_set_q`` keeps the tag-write set and the wait-queue and tracker
       lines, and synthesis merges it with one of the copies
   * - Acceptance ``lookup_accepted`` (1 bit)
     - intake's entry shift, offer select and count, about 400 loads
     - four: entry shift, low and high halves of the offered value, offer
       presence

The copies carry a keep attribute so that synthesis does not merge them
back. No register stage is added, so the hit pipeline keeps its seven edges
from request to ``color_req_valid``.

``make -f fast/fast.mk fast-equiv`` proves the grade's RTL equal to the frozen RTL. Both
are cut at every register, each copy is compared with its original, and
the SRAMs and the clock gate are black boxes with their inputs compared.
The proof holds from every state in which each copy equals its original.
The acceptance copies are reset with it. The set and rotate copies have no
reset, as their originals have none, so they match from their first load,
before which no output reads them. ``make -f fast/fast.mk fast-equiv-bad`` runs the same
proof on a copy with one acceptance copy reset high, and passes only when
the proof fails there.

Verification
------------

Testbench
~~~~~~~~~

The self-checking top-level testbench drives the request port and models the
mask memory behind the fill port, the texture L1's color return and the
filter. It predicts every fill request, color fetch and sample beat from the
interface specification and checks them in order. It also checks the
seven-edge bound on each uncontended hit, the limits on outstanding fills and
fetches, that no output is dropped or changed before its transfer, and the
outputs during and after reset. You choose a run with ``+test=NAME``.
Sign-off runs all eleven, the random run with ``+seed=7`` and the case run
with ``+case=tests/cases/basic``.

================  ==========================================================================
Run               What it adds
================  ==========================================================================
workload          sustained hits at latency TRACKER_DEPTH, printing ``samples_per_cycle``
                  over 4,000 cycles and failing below 8
misses            misses back to back in one set (DR2), more than four misses outstanding,
                  a full wait queue, a 200-cycle miss followed by hits that must meet the
                  bound once the queue drains (DR5), victim choices with both lines named
                  by waiting groups, refills with new data after invalidation and eviction
                  (DR10), and the protocol models' cases of a victim awaited by the queue,
                  back-to-back returns (fetch edges after each return, base revision) and
                  the queue drain with hits on lines being filled (seven-edge bound from
                  twelve cycles after the last write)
modes             every pair count from 0 to 8 on every sample count and color size, streams
                  of two-fetch groups, coordinate and address extremes, and 32-bit colors at
                  odd pixels (R2.1)
backpressure      random readiness on the fill request, color fetch and sample ports at short
                  and long latencies, then sets with more tiles than ways
stall             ``sample_ready`` low for 400 and 700 cycles at full return traffic, with
                  groups that fetch nothing and null groups (DR3)
config            configuration packets in traffic (words 0 to 7, surfaces moved while their
                  fills are outstanding), a descriptor never written and then written (DR6)
reset             resets of exactly 4 edges in mid-traffic, with ``sample_ready`` low and
                  returns in flight, at random moments and inside another reset's release,
                  and a request in the first cycle after each reset
latency           the seven-edge bound on isolated hits, pairs and bursts of hits, hits after
                  two-fetch groups and after misses (DR9)
longlat           color latency TRACKER_DEPTH + 16, where the rate must stay within the
                  port limit and reach 90% of the planned rate (DR4)
random            twelve phases of random latencies, readiness, configuration packets and
                  null groups
case              the reference model's case files, checked fill by fill, fetch by fetch and
                  beat by beat
================  ==========================================================================

At the default depth the workload run gives 8.000 samples a cycle. The
longlat run, at a latency of 40, gives 4.875 against a planned 4.88 and a
port limit of 5.00, with 25 fetches outstanding at most.

Reference model
~~~~~~~~~~~~~~~

The reference model is an order-level Python model of the interface
specification. It takes the requests in order and gives the fill requests,
color fetches and sample beats, with a two-way LRU model of the mask cache
that takes its victims in request order, as the block does (section Misses
and the victim rule). ``python3 -m model.sealane_tmu --self-test`` checks it
against hand-worked cases.

``python3 -m model.sealane_tmu --case basic --seed 1`` writes the case files
in ``tests/cases``, which the case run replays. The basic case has 401
requests (360 groups) over every sample count and color size, with null
groups, groups without fragments and configuration packets in mid-stream.

=============  ===============================================================
Case file      Contents
=============  ===============================================================
``_param``     the salt of the testbench's color memory
``_req``       the requests, in order
``_mask``      the mask lines, each with its address
``_fill``      the expected fill line addresses, in order
``_fetch``     the expected color fetches (lanes and four addresses), in order
``_sample``    the expected sample beats, in pin order
=============  ===============================================================

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs the two Murphi models of the mask cache, the fill messages
and the lookup pipeline, in both revisions and with their seeded faults. It
runs outside CI. The document Mask cache protocol models describes what they
check and what they leave out.

Mutants
~~~~~~~

The sign-off mutant run changes the RTL one place at a time and runs the
testbench on each change. With the misses run's victim rounds, which put a
waiting way 1 group in every wait queue entry at the moment of a victim
choice, 27 of 30 and 18 of 20 control mutants are caught. Five survive, and
none of them changes an output.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why the testbench does not see it
   * - Victim rule, the null test of the way 1 naming held at "not null"
     - A null group is queued under way 0, so it never matches a way 1 line,
       and no input can show this change.
   * - Return SRAM 3, chip enable held at 1
     - It adds reads in idle read cycles. In write cycles it rewrites the
       row of the odd-slot register's beat, where SRAM 3 holds either that
       same beat or a slot that has not yet arrived and is written when it
       does. No read sees the change.
   * - Decode's skid, the null bit held at 0
     - Decode clears a null group's lane valid bits in D1, before the skid,
       so the group has no pairs and fetches nothing with or without the
       bit.
   * - Decode, the null gate on the 2x lane valid removed
     - A null group is always passed as 8x, so the 2x selection never sees
       one.
   * - Tracker, the null gate on the fetch removed
     - A null group reaches stage A with no pairs, so it fetches nothing
       either way.

In the last three, a null group already reaches the gate as 8x with no
valid lanes, or with no pairs, so the gate changes no output.
