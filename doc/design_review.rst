Sealane-TMU design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and each is fixed in the specification.
No requirement was eased. A second review of the plan added R2.1. The last
column names the testbench run (``+test=...``), the protocol models
(``make model``) or the sign-off check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - All four return SRAMs are read in an even cycle and the first group is
       crossed in the next. At the edge that ends it, two SRAMs are written and
       two are idle, so their outputs change. The second group takes wrong
       colors, which is half of all groups at full rate.
     - serious
     - The 1,024 bits read are registered in the cycle after the read. Both
       crossbar cycles and any output stall work from that register.
     - ``+test=workload``, ``+test=backpressure``, ``+test=stall``,
       ``+test=random``
   * - DR2
     - A miss in L writes a new tag into set S while the lookup behind it has
       already read the old row in I1. That lookup then hits a pending line
       under the old tag, or writes a tag over the new line's data.
     - serious
     - The lookup behind a tag write is replayed from I1 and reads the row
       again. A miss costs two lookup cycles.
     - ``+test=misses`` (two misses to one set back to back, same tile and
       two tiles), ``+test=random``, model: ``make model``
   * - DR3
     - Tracker entries were freed at the return write, before the crossbar had
       read them. With ``sample_ready`` low for 300 cycles F kept issuing, and
       slot ``s+256`` overwrote an unread slot. Groups with no fetch had no
       entry and lost their place in order.
     - serious
     - The tracker holds each group, fetchless ones included, from F until
       the output stage takes it. Slots are freed only then, and F stops when
       the tracker is full.
     - ``+test=stall`` (``sample_ready`` low for 400 and 700 cycles at full
       return traffic, with groups that fetch nothing and null groups),
       ``+test=config`` (a descriptor never written), ``+test=case`` (the
       reference model's vectors)
   * - DR4
     - An entry lived L + 3 to L + 5 cycles, so at depth 32 and latency 32
       the rate was 7.1 samples a cycle instead of 8.
     - serious
     - Fetches count from F until their beat arrives, a beat frees its count
       at the edge it arrives, and the fixed stages' entries are built in
       addition. Full rate holds up to exactly TRACKER_DEPTH edges.
     - ``+test=workload`` (``samples_per_cycle`` of 8 at latency
       TRACKER_DEPTH), ``+test=longlat`` (the rate falling at latency
       TRACKER_DEPTH + 16)
   * - DR5
     - After a 100-cycle miss fills the wait queue, the head drains one a
       cycle while L adds one a cycle. Every later hit waits 8 to 9 cycles.
     - serious
     - A hit that arrives while the queue's head is ready is held in L until
       the queue has drained.
     - ``+test=misses`` (a 200-cycle miss, then hits held to the bound once
       the queue drains), ``+test=latency``
   * - DR6
     - After a configuration packet, or after reset, a tag still matches a
       line that is neither valid nor pending. The group waits in the queue
       for a fill that is never sent, and after reset the queue control goes
       unknown.
     - serious
     - A hit is a tag match on a valid or pending line. Any other match is a
       miss.
     - ``+test=config``, ``+test=reset``, model: ``make model``
   * - DR7
     - At 3.1 W/mm2 each 40 um bump site feeds 7.1 mA. Fed at one point a
       bump, the grid drops about 3.4%, over the 3% limit.
     - serious (estimate)
     - Each bump is a 16 um pad that feeds the M9 straps under it at several
       points, and the M8 and M9 straps are sized for 3 W/mm2.
     - signoff: ir
   * - DR8
     - A 50 ps SRAM clock offset set at SS is about 26 ps at FF. A
       fill-staging flop then misses a bank's hold, and about 1,600 SRAM data
       inputs need hold buffers at crowded pins.
     - minor
     - The offset is set for FF (about 50 ps there, about 100 ps at SS) and
       paid for by the register-to-SRAM paths' slack.
     - signoff: slack hold at FF
   * - DR9
     - Counted from the request's transfer, I0 to F already takes all seven
       edges of the hit-to-fetch bound, so the plan's two spare stages did not
       exist.
     - minor
     - The bound is stated at the ports (seven edges to ``color_req_valid``)
       and no register may be added from I0 to F.
     - ``+test=latency``
   * - DR10
     - The kit's ``fakeram_256x64`` model ORs write data into the row, so a
       refill corrupts the evicted line. The other two macros ship no model.
     - minor
     - The project writes its own models of all three, with ``rd_out``
       unknown while idle.
     - ``+test=misses`` (refill with new data), signoff: macros
   * - R2.1
     - A 32-bit surface with its plane base on a 64-byte boundary needs pixel
       x = 1, at base + 4. The L1 returns the aligned 64-bit word, so the color
       is in bits 63:32. The tracker kept neither size nor half and the
       bit-sliced crossbar cannot move bit 32 to bit 0, so the filter got
       pixel 0's color.
     - serious
     - A return lane is the aligned 64-bit word that holds the address. The
       tracker keeps the color size and address bit 2 for each lane, and the
       half is selected and the upper 32 bits zeroed after the crossbar.
     - ``+test=modes`` (fragments, sample counts and 32-bit colors at odd
       pixels, with an L1 model that returns the whole aligned word),
       ``+test=case`` (the reference model's vectors)
