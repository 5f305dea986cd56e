Sealane-TMU interface
=====================

Sealane-TMU takes sample-group requests from the texture address unit,
reads each pixel's fragment mask through its mask cache, fetches the unique
fragment colors from the texture L1 and hands eight 64-bit samples a cycle
to the filter. This page gives everything that you can see at its ports and
in its configuration registers. It is written so that you can build a
checking model from it alone.

Conventions
-----------

There is one clock, ``clk``. Every interface is valid/ready. A transfer
happens at a rising edge of ``clk`` at which valid and ready are both high.
A sender never waits for ready before raising valid, and once valid is high
it keeps valid and its data unchanged until the transfer. The color return
has no ready: the block takes every beat that arrives outside reset.

Every port is registered inside the block. Each output comes straight from
a flip-flop, and each input goes to flip-flops, or to a clock gate's
enable, through a few gates.

All addresses are 48-bit byte addresses, and address arithmetic is modulo
2\ :sup:`48`.

Ports
-----

===================  =====  =========  ==============================================
Port                 Width  Direction  Function
===================  =====  =========  ==============================================
clk                  1      in         clock, 1.06 GHz in func mode, 100 MHz in shift
rst_n                1      in         synchronous reset, active low
scan_en              1      in         scan shift enable, also the clock gates' test enable
scan_in              16     in         scan chain inputs
scan_out             16     out        scan chain outputs
req_valid            1      in         request valid
req_ready            1      out        request ready
req_data             128    in         request beat
fill_req_valid       1      out        mask fill request valid
fill_req_ready       1      in         mask fill request ready
fill_req_data        64     out        mask fill request
fill_rsp_valid       1      in         mask fill return valid
fill_rsp_ready       1      out        mask fill return ready
fill_rsp_data        512    in         mask fill return, one 64-byte line
color_req_valid      1      out        color fetch valid
color_req_ready      1      in         color fetch ready
color_req_addr       192    out        four color addresses
color_req_lanes      4      out        which address lanes hold a fetch
color_rsp_valid      1      in         color return valid
color_rsp_data       256    in         color return beat, four 64-bit colors
sample_valid         1      out        sample beat valid
sample_ready         1      in         sample beat ready
sample_data          512    out        eight 64-bit samples
===================  =====  =========  ==============================================

Requests
--------

A request is one 128-bit beat. Bit 127 selects its kind.

Sample group (``req_data[127]`` = 0)

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
13:0       x           pixel column
29:16      y           pixel row
42:32      slice       array slice
50:48      desc        surface descriptor, 0 to 7
others     reserved    ignored
=========  ==========  ===================================================

A group is eight samples of one 4x4 tile, chosen by the surface's sample
count. The block clears the low coordinate bits that the sample count does
not use, so that the group always lies in one tile:

=======  ==========================  ==========================================
Count    Pixels (after alignment)    Output lane ``k`` carries
=======  ==========================  ==========================================
8x       (x, y)                      sample ``k`` of (x, y)
4x       x even: (x, y), (x+1, y)    lanes 0 to 3: samples 0 to 3 of (x, y);
                                     lanes 4 to 7: samples 0 to 3 of (x+1, y)
2x       x and y even: the 2x2 quad  lane ``2p+s``: sample ``s`` of pixel ``p``,
                                     with ``p`` = 0 (x, y), 1 (x+1, y),
                                     2 (x, y+1), 3 (x+1, y+1)
=======  ==========================  ==========================================

Configuration packet (``req_data[127]`` = 1)

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
63:0       value       the 64-bit word to write
66:64      word        word index, 0 to 4 (5 to 7 write nothing)
70:68      desc        descriptor index, 0 to 7
others     reserved    ignored
=========  ==========  ===================================================

A configuration packet waits in intake until every earlier group has
passed color address generation and no mask fill is outstanding. It then
writes its word and invalidates every line of the mask cache, whether or
not the word index is in range. Groups behind it wait for it, so a group
always sees every configuration packet that came before it and none that
came after.

Surface descriptors
-------------------

There are eight descriptors of five 64-bit words. Bits that the table does
not name are ignored.

======  =======  ===================  ===============================================
Word    Bits     Field                Meaning
======  =======  ===================  ===============================================
0       47:6     mask_base            mask surface base, 64-byte aligned
0       63:48    mask_tile_pitch      mask lines from one tile row to the next
1       39:6     mask_slice_stride    bytes from one array slice to the next, 64-byte units
1       41:40    samples              0: 2x, 1: 4x, 2 and 3: 8x
1       42       color_64             0: 32-bit colors, 1: 64-bit colors
2       47:0     color_base           color plane 0 base
3       39:0     plane_stride         bytes from one color plane to the next
3       63:40    color_row_pitch      bytes from one pixel row to the next
4       39:0     color_slice_stride   bytes from one array slice to the next
======  =======  ===================  ===============================================

Reset clears only the record of which descriptors have been written. A
descriptor counts as written once any of its words 0 to 4 has been written
since reset. A group that names a descriptor not written since reset is
returned as eight zero samples, with no mask lookup and no color fetch.

The descriptor words themselves are kept through reset. A descriptor that
you write again after reset therefore needs only the words that change.
Words never written since power-up are unknown. Write all five words of a
descriptor once after power-up, before you send it a group, or the group's
results are undefined.

Masks
-----

Each pixel has a 32-bit fragment mask. Bits ``4s+3:4s`` hold the fragment
index of sample ``s``. An index at or above the surface's sample count
(2, 4 or 8) means the sample has no fragment: it returns zero and fetches
nothing. Masks are stored in 64-byte lines, one line per 4x4 tile. Pixel
(``px``, ``py``) of a tile, with ``px`` = x mod 4 and ``py`` = y mod 4, has
its mask in bytes ``4(4py+px)`` to ``4(4py+px)+3`` of the line, least
significant byte first.

The line of a tile (``tx`` = x / 4, ``ty`` = y / 4) is at

    mask_base + slice x mask_slice_stride + ty x mask_tile_pitch x 64 + tx x 64

Mask fill request and return
----------------------------

A lookup that misses sends one fill request. ``fill_req_data[47:0]`` is the
line address (bits 5:0 zero), and ``fill_req_data[63:48]`` is zero. At most
four fills are outstanding.

Which lookups miss, and so which fills are sent, follows from the cache's
geometry and victim rule. The specification gives both (Sealane-TMU
specification, section Mask cache). The fills follow from the request order
alone: a miss whose LRU way is still in use stalls until that way is free,
and then takes it.

The L1 returns fills in the order of their requests, one 512-bit beat each,
laid out as the line in memory (``fill_rsp_data[8i+7:8i]`` is byte ``i``).
In the base revision ``fill_rsp_ready`` is low only while the block is
in reset. In the ECO revision it also falls while the two-line fill staging
is full and no fill write is granted (section Revisions). A fill return
that comes without an outstanding request is an error of the sender, and
the block's behaviour after it is undefined.

Colors
------

Fragment ``f`` of pixel (``x``, ``y``) of a slice has its color at

    color_base + f x plane_stride + slice x color_slice_stride + y x color_row_pitch + x x size

where ``size`` is 4 for 32-bit and 8 for 64-bit colors, and (x, y) is the
pixel itself, not the group's aligned corner.

For each group the block finds the unique (pixel, fragment) pairs among
its samples that have a fragment, in lane order of their first sample, and
fetches each pair's color once. A group with ``n`` unique pairs sends
``ceil(n/4)`` color fetches: pairs 0 to 3 in the first, 4 to 7 in the
second. A group with no pair sends none.

A color fetch carries up to four addresses, ``color_req_addr[48j+47:48j]``
for lane ``j``, and ``color_req_lanes[j]`` is high for each lane in use.
Lanes are filled from 0 upward. Unused lanes carry undefined addresses.

The L1 returns one 256-bit beat for each fetch, in the order of the
fetches, at most one beat a cycle, with no back-pressure. A beat's lane
``j`` is the aligned 64-bit word that holds the address of lane ``j``, and
its bit ``b`` is ``color_rsp_data[4b+j]``. The data of unused lanes is
ignored. The beat for a fetch that transfers at edge ``t`` may arrive at
edge ``t+1`` at the earliest.

A 64-bit color is the whole word. A 32-bit color is the half of the word
that address bit 2 selects (bits 63:32 when it is 1), and the sample
carries it in bits 31:0 with bits 63:32 zero.

Sample output
-------------

Each group gives exactly one 512-bit sample beat, and groups leave in
request order. Bit ``b`` of lane ``k`` is ``sample_data[8b+k]``. A lane
whose sample has no fragment, and every lane of a group whose descriptor
was never written, is zero.

Throughput and latency
----------------------

A group hits when its mask line is in the cache. For hits at up to four
unique pairs a group, with ``sample_ready`` high and the L1 returning each
beat ``TRACKER_DEPTH`` edges after its fetch transfer or sooner, the block
accepts one group and hands over eight samples every cycle. A group with
five to eight unique pairs holds mask decode for one more cycle, so a
stream of them runs at half rate.

A hit that meets no contention raises ``color_req_valid`` at the seventh
rising edge after the request's transfer edge, so that its first color
fetch can transfer at the eighth. Contention here means an earlier group
still waiting for its fill or its color fetch, an earlier group of more
than four pairs in mask decode, an earlier request still waiting in
intake, a full color-fetch tracker, a wait queue that has not yet drained
after a miss, or ``color_req_ready`` low.

A fetch is outstanding from its transfer until its beat arrives. The
block raises ``color_req_valid`` for a new fetch only while no more than
``TRACKER_DEPTH`` fetches will be outstanding after that edge, and it cannot
withdraw a raised valid. So while the L1 returns every beat within
``TRACKER_DEPTH`` edges at most ``TRACKER_DEPTH`` fetches are outstanding,
and with a slower L1 at most ``TRACKER_DEPTH`` + 1. ``TRACKER_DEPTH`` is a
parameter of the top module, 24 by default and allowed from 24 to 40.

With an L1 slower than ``TRACKER_DEPTH`` edges the rate falls. At a latency
of L edges (L > ``TRACKER_DEPTH``) from fetch transfer to beat, the block
hands over at most 8 (``TRACKER_DEPTH`` + 1) / L samples a cycle. The
testbench's longlat run checks this bound.

Reset
-----

``rst_n`` is synchronous and active low. It is shared with the texture L1,
the texture address unit and the filter, so no transfer is in flight across
a reset. Hold it low for at least 4 rising edges of ``clk``. Between two
pulses, hold it high for at least 3 rising edges.

From the third rising edge at which ``rst_n`` is sampled low until the
third rising edge at which it is sampled high, every ready and valid output
(``req_ready``, ``fill_req_valid``, ``fill_rsp_ready``,
``color_req_valid``, ``sample_valid``) is low, and color return beats are
dropped. Reset empties every queue, pipeline and buffer, clears every
cache line's valid and pending state, and forgets which descriptors have
been written. It does not clear SRAM contents or descriptor words.

After reset, ``req_ready`` rises at the third rising edge at which
``rst_n`` is sampled high, so a request can transfer at the fourth.

Requests that meet
------------------

============================================  ===========================================
Case                                          Outcome
============================================  ===========================================
Two groups to one tile                        Both are served in request order; a miss
                                              sends one fill, and the second group waits
                                              for it as a hit on a pending line.
Two misses to one set, back to back           The second lookup is replayed after the
                                              first one's tag write, and is then a hit
                                              (same tile) or a miss on the other way.
A miss while both ways of its set are         Lookup stalls until one way is neither
pending or awaited                            pending nor awaited.
A group behind a configuration packet         Sees the packet's word, and misses.
A configuration packet during fills           Waits until every fill has returned.
A fill write and a lookup in one cycle        In the base revision the fill write takes
                                              the banks; the lookup's read waits in the
                                              queue and keeps its order.
Fill return while ``sample_ready`` is low     Taken; fills never wait for the output.
A color beat during reset                     Dropped.
============================================  ===========================================

Revisions
---------

The block is delivered in two revisions that differ only in how the mask
cache shares its data banks between fill writes and lookups.

=========  ====================================================================
Revision   Fill write
=========  ====================================================================
base       A returned line is written in the cycle after it arrives, ahead of
           any bank read. Lookups that meet a fill write wait in the queue.
ECO        Bank reads keep the banks while a fill waits in the two-line
           staging, until the staging is full or the oldest staged fill has
           waited four cycles. A fill is also written in any cycle in which
           no read needs the banks. ``fill_rsp_ready`` is low while the
           staging is full and no write is granted.
=========  ====================================================================

Both revisions give the same sample stream, fill requests and color
fetches for the same inputs. Only their timing differs.
