Mask cache protocol models
==========================

The fragment-mask cache holds lines that are pending for a fill while later
lookups hit them, chooses victims around those lines, and replays the lookup
behind every tag write. Two Murphi models check these rules at the smallest
size at which requests collide. They are checked with Rumur, in both the
base revision and the functional ECO:

``murphi/fill_messages.m``
   The fill messages: fill request register, the L1's in-order queue, fill
   return, two-line staging, fill trackers, wait queue, and lookups taken
   as single steps. Events interleave freely. A message that arrives in a
   state that does not expect it is an error.

``murphi/lookup_pipeline.m``
   The lookup pipeline, cycle by cycle. It has stages I1, L and B, the tag
   SRAM with its read port, the registered tag write, valid, pending and
   LRU bits, the wait queue, bank arbitration between fill writes and
   reads, the replay from I1, the victim rule and invalidation. Each rule
   firing is one clock edge with its inputs, which are a request, a fill
   return and the invalidation pulse.

Running the models
------------------

Run ``make model`` from the repository root. It installs Rumur if it is
missing and writes everything under ``build/murphi/``. For each run it
rewrites the constants ``ECO`` and ``FAULT`` in a copy of the model, and the
size constants for the deep and staging sizes. A fault column of the form
``CONSTANT=VALUE`` rewrites that constant instead, for a rule that the plan
leaves open. It then generates the verifier, compiles it with
``cc -O2 -mcx16`` and runs it on four threads. Each run prints one line,
``PASS`` or ``FAIL``. A run that should find an error passes only when the
property that you expect to catch the fault does catch it. A run that goes
past five minutes fails. The whole set of 37 runs takes about 14 minutes and
is not part of CI. To read a counterexample, open the run's log in
``build/murphi/``.

Properties
----------

The models check these properties, and each error message begins with its
class.

===========  ===============================================================
Class        Check
===========  ===============================================================
ownership    A pending line belongs to exactly one busy fill tracker, and each
             tracker names a pending line whose tag is its tile. No line is both
             valid and pending. No two live lines of a set hold one tile. A miss
             never marks a line that is already pending. A fill write finds its
             line still pending for it.
data         A valid line's banks hold its tile's masks. Every bank read names a
             valid line with the tile that it asked for and returns that tile's
             masks, not masks left from another tile or never written.
order        Lookups read the banks in request order, and a fill return answers
             the oldest outstanding request.
message      A fill return never arrives with no fill outstanding, or to full
             staging with no write granted.
deadlock     From every reachable state, the cache can reach a state with no
             lookup in flight and no fill outstanding (Rumur ``liveness``).
             Rumur's built-in deadlock detection is off, so this property
             catches stuck states too.
staging      Every pending line is awaited by a wait-queue entry, and a staged
             fill always has a lookup waiting. In the base revision staging
             never holds more than one line (pipeline model).
bound        ECO: a staged line is passed by at most four reads (message
             model) or waits at most four cycles (pipeline model).
drain        Pipeline model: while only hits arrive, on valid or pending lines,
             the queue keeps a ready head for at most QUEUE_DEPTH + TRACKERS
             cycles. A miss starts the count again. This is the rule of DR5 in
             the design review.
===========  ===============================================================

Sizes
-----

Tiles are symbols, and a line's masks are its tile's name. At the collide
sizes tiles A, B and C share set 0, and D (and E in the message model) lie
in set 1. At the deep size A and B share set 0 and C is in set 1. At the
staging size A and B share set 0 and C and D share set 1. After reset every
tag row holds any tile of its set, including the same tile in both ways,
and every line is invalid with its banks unwritten. LRU resets to way 0.

=========================  ==========  ==========  ==========  ==========
Item                       Messages,   Messages,   Pipeline,   Pipeline,
                           collide     deep        collide     staging
=========================  ==========  ==========  ==========  ==========
Sets x ways                2 x 2       2 x 2       2 x 2       2 x 2
Tiles (set 0 + set 1)      3 + 2       2 + 1       3 + 1       2 + 2
Fill trackers              3           2           3           4
Wait queue entries         3           8           3           4
Fill staging lines         2           2           2           2
State vector (bits)        129         142         174         190
=========================  ==========  ==========  ==========  ==========

The collide size is the smallest at which every conflict in the plan
happens. Three tiles in one set force a victim choice and a stall with both
ways blocked. Three trackers give two staged lines with a third fill behind
them (message model) and a miss that waits for a tracker. Three queue
entries are needed because with two the LRU bit alone already keeps the
victim off every awaited line, so the victim rule would never be tested.
The deep size runs the message model at the plan's eight queue entries, the
only size at which the ECO's four-cycle bound ever acts. The staging size
gives the pipeline model four fills and four queue entries. That is the
smallest size at which a fill return meets full staging in the ECO, and the
size at which a hold on valid hits alone breaks the drain bound in the base
revision (the collide sizes pass with it). To stay
within five minutes, that size starts from one fixed set of tag rows, does
not prove the liveness property, and leaves out the B term of the victim
rule (``VICTIM_NAMES_B``), which the collide size shows is not needed.

Results
-------

For the base revision's write timing and for the hold of DR5, the models
follow the RTL's own rules in both revisions. The base revision writes a
returned line in the cycle after the return, because its grant counts the
return transferring at the same edge. The hold of DR5 applies to every hit,
on a valid or a pending line, while the queue head is ready. No property
fails under these rules, so neither rule hides a fault in the RTL.

These are the figures of one ``make model`` run on four threads, in which
every run gave its expected result. "Found" is the property class of the
first error, and "none" means that no error was found. The runner reports
whole seconds. A run that stops at an error reports the states explored
until then, and that figure changes from run to run with the order in which
the four threads work.

=================  ========  ==========================  =========  =========  =========  ===========  ========
Run                Revision  Fault                       Expected   Found      States     Rules fired  Time (s)
=================  ========  ==========================  =========  =========  =========  ===========  ========
Messages, collide  base      none                        none       none         185,136      456,432         4
Messages, collide  ECO       none                        none       none         277,872      706,896         6
Messages, deep     base      none                        none       none       1,735,888    3,942,664        49
Messages, deep     ECO       none                        none       none       3,539,024    8,864,920       104
Messages, collide  base      INVALID_MATCH_HITS          deadlock   deadlock      78,090      151,596         3
Messages, collide  ECO       INVALID_MATCH_HITS          deadlock   deadlock     100,218      204,876         4
Messages, collide  base      VICTIM_ALWAYS_LRU           ownership  ownership        233          317        < 1
Messages, collide  ECO       VICTIM_ALWAYS_LRU           ownership  ownership        200          230        < 1
Messages, collide  base      VICTIM_IGNORES_QUEUE        data       data          61,206      144,736        < 1
Messages, collide  ECO       VICTIM_IGNORES_QUEUE        data       data          74,866      176,687         1
Messages, collide  base      HIT_PASSES_QUEUE            order      order          2,670        5,432        < 1
Messages, collide  ECO       HIT_PASSES_QUEUE            order      order          2,696        5,475        < 1
Messages, collide  base      RETURN_TO_NEWEST            order      order          3,774        8,102        < 1
Messages, collide  ECO       RETURN_TO_NEWEST            order      order          3,833        8,253        < 1
Messages, collide  ECO       ECO_WRITES_ONLY_WHEN_FULL   deadlock   deadlock      52,554       97,008         1
Messages, deep     ECO       ECO_NO_WAIT_BOUND           bound      bound        230,739      467,730         1
Pipeline, collide  base      none                        none       none         780,912    2,399,376        47
Pipeline, collide  ECO       none                        none       none       1,024,800    3,273,552        67
Pipeline, collide  base      NO_REPLAY                   ownership  ownership        844          866        < 1
Pipeline, collide  ECO       NO_REPLAY                   ownership  ownership        840          874        < 1
Pipeline, collide  base      INVALID_MATCH_HITS          deadlock   deadlock     168,531      492,930        25
Pipeline, collide  ECO       INVALID_MATCH_HITS          deadlock   deadlock     210,843      609,258        36
Pipeline, collide  base      VICTIM_ALWAYS_LRU           ownership  ownership     23,025       36,433        < 1
Pipeline, collide  ECO       VICTIM_ALWAYS_LRU           ownership  ownership     30,148       43,271        < 1
Pipeline, collide  base      VICTIM_IGNORES_QUEUE        data       data         210,705      523,104         2
Pipeline, collide  ECO       VICTIM_IGNORES_QUEUE        data       data         326,684      806,321         3
Pipeline, collide  base      HIT_PASSES_QUEUE            order      order         15,287       22,559        < 1
Pipeline, collide  ECO       HIT_PASSES_QUEUE            order      order         15,235       21,691        < 1
Pipeline, collide  base      NO_HOLD_IN_L                drain      drain        115,832      263,824         1
Pipeline, collide  ECO       NO_HOLD_IN_L                drain      drain        159,573      394,161         1
Pipeline, staging  base      HOLD_VALID_HITS_ONLY        drain      drain        457,361    1,184,352         5
Pipeline, collide  base      BASE_GRANT_IGNORES_ARRIVAL  staging    staging        7,765       10,362        < 1
Pipeline, collide  ECO       ECO_WRITES_ONLY_WHEN_FULL   bound      bound         28,424       40,337        < 1
Pipeline, collide  base      VICTIM_NAMES_B=false        none       none         676,812    2,120,508        45
Pipeline, staging  base      none                        none       none       6,840,736   22,735,184        86
Pipeline, staging  ECO       none                        none       none       9,706,304   34,130,384       139
Pipeline, staging  ECO       ECO_READY_IGNORES_ARRIVAL   message    message      144,624      289,236         1
=================  ========  ==========================  =========  =========  =========  ===========  ========

At the pipeline's collide size the exploration alone takes about 10 s, and
the rest is Rumur's liveness proof. With the proof, the staging size in the
ECO took 802 s on four threads and found no error, which is why ``make
model`` runs that size without it.

Broken variants
---------------

Each property was seen to fail on a broken variant. ``make model`` runs
every variant below and expects the class shown. Where both revisions fail
the same way, both are run.

==============================  =============  =================  ============================================
Fault (``FAULT``)               Model          Caught by          What it breaks
==============================  =============  =================  ============================================
NO_REPLAY                       pipeline       ownership          the lookup behind a tag write uses its stale
                                                                  row (DR2)
INVALID_MATCH_HITS              both           deadlock           a tag match on a line neither valid nor
                                                                  pending is a hit (DR6)
VICTIM_ALWAYS_LRU               both           ownership          the victim is always the LRU way
VICTIM_IGNORES_QUEUE            both           data               the victim may be a line awaited by the queue
HIT_PASSES_QUEUE                both           order              a hit on a valid line reads at once while
                                                                  older lookups wait
RETURN_TO_NEWEST                messages       order              a fill return is matched to the newest
                                                                  outstanding request
NO_HOLD_IN_L                    pipeline       drain              a hit that meets a ready queue head enters
                                                                  the queue (DR5)
HOLD_VALID_HITS_ONLY            pipeline       drain              a hit on a pending line enters the queue
                                staging, base                     while the head is ready
BASE_GRANT_IGNORES_ARRIVAL      pipeline       staging            the base grant leaves out the return at the
                                base                              same edge, so a line is written a cycle later
ECO_WRITES_ONLY_WHEN_FULL       both, ECO      deadlock, bound    a staged fill is written only when staging is
                                                                  full
ECO_NO_WAIT_BOUND               messages       bound              the ECO without the four-cycle bound (deep
                                deep, ECO                         size only)
ECO_READY_IGNORES_ARRIVAL       pipeline       message            ``fill_rsp_ready`` leaves out the return
                                staging, ECO                      transferring at the same edge
VICTIM_NAMES_B=false            pipeline       none (passes)      the victim may be the line read in B
==============================  =============  =================  ============================================

HOLD_VALID_HITS_ONLY and BASE_GRANT_IGNORES_ARRIVAL are the two rules in
which the models once differed from the RTL. Neither breaks ownership, data
or order. The first lets the queue keep a ready head for longer than its
bound of eight cycles at the staging size in the base revision, because hits
on lines being filled join the queue behind ready entries and are ready
themselves by the time they reach its head. The second lets back-to-back
returns fill both staging lines.

In the pipeline model ECO_WRITES_ONLY_WHEN_FULL breaks the bound after five
cycles, before the deadlock can show. The message model counts reads and
not cycles, and there it is a deadlock. Every deadlock in the table is
reported by the liveness property itself (``liveness property "deadlock:
the cache can always drain" violated``), because Rumur's own deadlock
detection is off.

Testbench cases
---------------

Each counterexample below is written as a request sequence for the
testbench. "Miss" and "hit" name what the correct cache does. The expected
result is what the testbench must see at the ports.

No replay (DR2)
   Send two groups to tile A in consecutive cycles, with A's set cold. In
   the counterexample its tag row holds B in way 0 and A in way 1, both
   invalid. The first group misses and takes way 0. Without replay, the
   second compares the row it read before the tag write, misses again,
   takes way 1, and sends a second fill for A. Its read-modify-write also
   puts B back over way 0, so A's fill lands on a line tagged B. Expected:
   one fill request, and both groups return A's masks in order. Repeat with
   A then C (two tiles): one fill each, on different ways.

Stale match after reset or invalidation (DR6)
   The counterexample is the reset case. Set 1's tag row holds D but no
   line is valid, and the first group to D matches it and waits for
   a fill that is never requested. To run it deterministically, send a
   group to A (miss, fill, read), then a configuration packet, then a group
   to A again. Expected: the second group misses and sends a new fill
   request for A.

Victim with both ways pending
   Send A, B and C to one set back to back and hold back the fill returns.
   C finds A's and B's ways pending and must stall in L. Without the victim
   rule it takes the LRU way, which is pending for A. Expected: three fill
   requests. C's is sent only after A's line has been written and A has
   read it. All three groups return their own masks in order.

Victim awaited by the queue
   Send A, B and C to one set back to back, and return A's and B's fills
   on consecutive cycles. In the base revision A's line is written at the
   edge after its return, and B's write takes the banks in the next cycle,
   so A's read waits for one cycle. C reaches L in that cycle and finds
   A's way valid and LRU, but still awaited. Expected: C stalls until A
   has read its masks, and A returns A's masks, not C's. The message model
   finds the same fault with the same three tiles. In the ECO the pipeline
   model's counterexample also sends D to the other set first and a second
   group to A. At the ports a wrong victim shows only when C's fill is
   written before A reads, so the misses run sends a miss to another set,
   with four hits on its line, ahead of A and returns that fill just
   before A's. A's group then waits behind five queued reads, and a fill of
   C into A's way would land first and change A's color fetches. The run
   sends the sequence twice and checks every fetch and sample.

Hit passes waiting lookups
   Send D (miss), A (miss, other set), then D again. Return D's fill first
   and hold A's. Expected output order D, A, D. The second D is a hit on a
   valid line, but it must wait in the queue behind A.

Fill return order
   Send A and B (misses), and return both fills with distinct data.
   Expected: each group returns its own tile's masks. A cache that gives a
   return to the newest request swaps them.

Queue drain after a long miss (DR5)
   Send D (miss), then a group to D every cycle. Return D's fill after a
   delay. Expected: once D's line is written, the queue empties within
   twelve cycles (eight entries and four fill writes). After that, every
   group to D meets the seven-cycle bound from request transfer to
   ``color_req_valid``. Without the hold in L it never empties.

Queue drain with hits on lines being filled
   Send misses to B and A in one set and to C and D in the other, then
   more groups to C, D and A while their fills are outstanding. Return the
   four fills one after another, so that each line is written while the
   queue head is ready. Expected: a group that hits a line still being
   filled waits in L while the queue head is ready, and joins the queue
   only behind a head that is not ready. Once the last line is written the
   queue empties within twelve cycles, and every later group meets the
   seven-cycle bound. A cache that lets such hits into the queue behind
   ready entries keeps its head ready for longer, because those entries
   are ready by the time they reach the head. The misses run sends the
   sequence twice, with the four fills back to back and a hit in every
   cycle after them. Each group that transfers in the 20 cycles from
   twelve cycles after D's write must raise ``color_req_valid`` exactly
   seven edges after its transfer. In the ECO the window starts four
   cycles later, because D's line may wait that long in staging. A cache
   without the hold in L fails this check. The hold of hits on pending
   lines does not show at the fetch or sample ports at full size. With a
   hold on valid hits alone, every fetch edge and every sample stay the
   same, and only the edges at which requests transfer change. The
   testbench does not predict those edges, so only the pipeline model
   catches that fault.

ECO: the last fill before a pause
   Send D (miss), then nothing more, and return D's fill. Expected: D's
   group comes out. A cache that writes a staged fill only when staging is
   full keeps D's line in staging for ever.

ECO: four-cycle bound
   Send C (miss), four more groups to C, then A (miss, another set). Return
   C's fill, then A's. C's line is written and the five groups to C read
   while A's line waits in staging. A's line must be written in its fifth
   cycle in staging at the latest. No group's output time depends on this,
   because A's own group reads after those five anyway. It shows at the
   ports only when a third fill (B, with a miss sent after A) transfers in
   A's fourth cycle in staging or later. With the bound, ``fill_rsp_ready``
   stays high. Without it, it falls for one cycle after B's line enters.
   This port behaviour follows from decisions 2 to 4 below. The models do
   not check it, since the message model has no clock.

ECO: staging full with a return waiting
   Send C, A, B and D as misses to four lines, with A and B in one set and
   C and D in another. Hold the fills back until all four are outstanding,
   then offer the four returns on consecutive cycles. C's line is written,
   and while C's lookup reads it, A and B fill the staging with no write
   granted. Expected: ``fill_rsp_ready`` is low in the cycle in which D's
   return is offered. The L1 holds D's return until it is taken, and the
   four groups return their own masks in order. A ``fill_rsp_ready`` that
   leaves out the return transferring at the same edge stays high here,
   and D's line is lost. In the base revision the same sequence keeps
   ``fill_rsp_ready`` high and takes the four returns on consecutive
   cycles.

Base revision: back-to-back returns
   Return two fills on consecutive cycles while queue reads are ready.
   Expected: ``fill_rsp_ready`` stays high, each line is written at the
   edge after the one that registers it, so staging never holds two lines,
   and the reads wait and keep their order. A grant that leaves out the
   return at the same edge writes each line a cycle later, and then the
   second return fills both staging lines. At the ports the write edge
   shows in the fetch timing. A line that returns alone at edge *e* is
   written at *e* + 1 and read in the next cycle, so its group raises
   ``color_req_valid`` at *e* + 7. With a second return at *e* + 1, each of
   the two groups raises it eight edges after its own return, and nine
   with the late grant. In the base revision the misses run checks these
   edges exactly, for a lone return and a pair, on the 8x, 4x and 2x
   surfaces.

Decisions that the plan leaves open
-----------------------------------

Writing the models needed these choices, and the specification states them
as its rules. Decisions 2 and 8 are the RTL's own rules, which the models
follow.

#. A fill tracker is held from the miss until its line is written into the
   banks, not only until its return. A tracker therefore owns exactly one
   pending line, staging holds the oldest trackers' lines, and
   ``fills_idle`` means that no tracker is busy. At most four fills are
   outstanding at the port, as the interface specification states.
#. The fill write grant is a register. In the base revision it counts the
   return transferring at the same edge, so a line registered into staging
   at edge *e* is written in the next cycle, at edge *e* + 1, ahead of any
   read. Staging then never holds more than one line (checked), and
   ``fill_rsp_ready`` stays high. In the ECO the grant leaves out
   that return, so a line is written at edge *e* + 2 at the earliest.
#. In the ECO, the grant for the next cycle is set when a line stays in
   staging after this cycle's write and one of these holds: both lines are
   staged, the oldest line's wait reaches four, or the next cycle's
   registered state shows no read. Here "no read" means the queue head is
   not ready and, if the queue is empty, L holds no lookup. The wait
   counts the cycles that a line has spent in staging without being
   written, so a line is written in its fifth cycle at the latest.
#. In the ECO, ``fill_rsp_ready`` is a register. It is low in the next cycle
   when staging will hold two lines and no write is granted for that cycle.
   The count includes the return transferring at this edge, so
   ``fill_rsp_valid`` reaches this flop through a few gates.
#. A lookup held in L keeps the tag row that it read in a register and
   compares against that row while held. It reads valid and pending live.
   The lookup in I1 re-reads its row in every cycle it waits. The held row
   cannot go stale, because only L writes tags.
#. A miss in L in cycle *c* writes its tag row in cycle *c* + 1. The lookup in
   I1 stays there and throws away its read. It reads again in *c* + 2 and
   enters L in *c* + 3, so L is empty for the two cycles that a miss costs.
   Every lookup behind a miss is replayed, whatever its set.
#. The LRU bit of a set is updated when L settles a lookup to that set (a
   direct read, an entry into the queue, or a miss) and then points at the
   other way. It is not updated while a lookup is held, or when the queue
   reads.
#. The hold rule of DR5 is judged each cycle. A hit, on a valid or a
   pending line, is held only while the queue head is ready. Otherwise it
   enters the queue, and misses enter it even while the head is ready. A
   hit on a valid line that finds the queue empty but a fill write granted
   enters the queue.
#. L sees the queue as full from its count at the start of the cycle, and
   does not push into a full queue that pops in the same cycle.
#. Fill requests leave one a cycle, oldest tracker first. The request
   register holds one, and later trackers wait for it.
#. Invalidation clears valid bits only. Intake's condition for a
   configuration packet already guarantees that no line is pending.

What the models found
---------------------

* Every pending line is awaited by its own miss in the wait queue until the
  line has been read. The "pending" term of the victim rule is therefore
  implied by the "named by the queue" term. The queue is also never empty
  while a fill is staged, so in the ECO only queue-head reads ever hold off
  a staged fill. The direct read from L never does.
* The "named by B" term of the victim rule is not needed. The line in B was
  read at the edge before B, and a new fill cannot reach that line for
  several cycles. The models pass with or without the term, so the RTL may
  keep it.
* The four-cycle bound acts only when more than four ready lookups are queued
  ahead of the staged line's own lookup. It never changes when a group
  reads, and it shows at the ports only as fewer cycles with
  ``fill_rsp_ready`` low. The cycle in which registered state shows no read
  is the rule that keeps the ECO free of deadlock. Without it, the last fill
  before a pause is never written.
* With the ECO, a fill return meets full staging when a staged line's own
  lookup, ready right after its write, holds the banks while two more lines
  arrive and a fourth fill follows. That needs four fills and four queue
  entries (the staging size). Three fills never fill the staging with a
  return waiting.
* While only hits arrive, the queue keeps a ready head for at most its
  depth in cycles in the ECO (3 and 4 cycles at the two pipeline sizes). In
  the base revision it is the depth plus trackers less one (5 and 7
  cycles), because the base revision puts each fill write first. Without
  the hold in L it never drains. With the hold on hits to valid lines
  alone, the base revision at the staging size exceeds its bound of 8
  cycles while hits to lines being filled arrive, so the hold of hits on
  pending lines is needed there. At full size these figures suggest 8
  cycles for the ECO and 11 for the base revision.
* The base revision never holds two lines in staging at once. A return
  that transfers in the cycle of a write is counted after that write, and
  ``fill_rsp_ready`` never has to fall.

What the models leave out
-------------------------

* Decode back-pressure: ``grp_ready`` is always high, so B never holds.
* ``fill_req_ready`` in the pipeline model: a tracker's request reaches the
  L1 in the cycle after the miss. The message model has the request
  register and its handshake.
* At the staging size, the liveness proof, tag rows other than one fixed
  start, and the B term of the victim rule. The collide size covers all
  three.
* In the message model, time. The base revision's write in the cycle after
  the return is modelled as "no read while a fill is staged, and a return
  only into empty staging". A write and the next return on one edge become
  the write followed by the return. The ECO's wait counts reads, and
  ``fill_rsp_ready`` is "staging has room" in the ECO. The pipeline model
  checks these rules by cycle.
* Full sizes: 128 sets, eight queue entries in the pipeline model, four
  trackers, and widths. Tiles are symbols, and stage I0, intake, descriptors,
  sample counts, two-bank reads and groups with no lookup are not modelled. A
  configuration packet is only the invalidation pulse under intake's
  condition.
* Reset in mid-traffic. Both models start from reset with unknown tag rows.
