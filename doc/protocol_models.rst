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
past five minutes fails. The whole set of 35 runs takes about 17 minutes and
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
staging      Every pending line is awaited by a wait-queue entry, a staged fill
             always has a lookup waiting, and in the base revision
             ``fill_rsp_ready`` never falls.
bound        ECO: a staged line is passed by at most four reads (message
             model) or waits at most four cycles (pipeline model).
drain        Pipeline model: while only hits on valid lines arrive, the queue
             keeps a ready head for at most QUEUE_DEPTH + TRACKERS cycles. A
             miss or a hit on a pending line starts the count again. This is
             the rule of DR5 in the design review.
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
smallest size at which a fill return meets full staging in the ECO. To stay
within five minutes, that size starts from one fixed set of tag rows, does
not prove the liveness property, and leaves out the B term of the victim
rule (``VICTIM_NAMES_B``), which the collide size shows is not needed.

Results
-------

These are the figures of one ``make model`` run on four threads.

================================  ========  ===========  ==========
Run                               Revision  States       Time
================================  ========  ===========  ==========
Messages, collide                 base      195,288      5 s
Messages, collide                 ECO       279,024      7 s
Messages, deep                    base      1,946,672    62 s
Messages, deep                    ECO       3,892,400    130 s
Pipeline, collide                 base      1,156,968    75 s
Pipeline, collide                 ECO       1,092,336    74 s
Pipeline, collide, no B term      base      1,028,316    68 s
Pipeline, staging                 base      11,160,736   156 s
Pipeline, staging                 ECO       10,740,064   169 s
================================  ========  ===========  ==========

No property fails on the models as written. At the pipeline's collide size
the exploration takes about 13 s, and the rest is Rumur's liveness proof.
The staging size would need about 20 minutes with the proof.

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
ECO_WRITES_ONLY_WHEN_FULL       both, ECO      deadlock, bound    a staged fill is written only when staging is
                                                                  full
ECO_NO_WAIT_BOUND               messages       bound              the ECO without the four-cycle bound (deep
                                deep, ECO                         size only)
ECO_READY_IGNORES_ARRIVAL       pipeline       message            ``fill_rsp_ready`` leaves out the return
                                staging, ECO                      transferring at the same edge
VICTIM_NAMES_B=false            pipeline       none (passes)      the victim may be the line read in B
==============================  =============  =================  ============================================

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
   Send D, A, B and C, with A, B and C in one set and D in another. Return
   D's fill, then A's, and hold B's. C reaches L in the cycle after A's
   line has been written but before A has read it. A's way is then valid
   and LRU, but still awaited. Expected: C stalls until A has read its
   masks, and A returns A's masks, not C's. The message model finds the
   same fault with A, B and C alone. A's and B's fills return together,
   and in the base revision A's read waits while B's line is staged, so C
   can reach A's way first.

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

Base revision: two staged lines
   Return two fills on consecutive cycles while queue reads are ready.
   Expected: ``fill_rsp_ready`` stays high, each line is written in the
   cycle after it is registered, and the reads wait and keep their order.

Decisions that the plan leaves open
-----------------------------------

Writing the models needed these choices. The specification should state
them as its rules, and the RTL should follow them.

#. A fill tracker is held from the miss until its line is written into the
   banks, not only until its return. A tracker therefore owns exactly one
   pending line, staging holds the oldest trackers' lines, and
   ``fills_idle`` means that no tracker is busy. At most four fills are
   outstanding at the port, as the interface specification states.
#. The fill write grant is a register, set from state that does not include
   the return transferring at the same edge. A line registered into staging
   at edge *e* is written in the next cycle, at edge *e* + 2. In the base
   revision, back-to-back returns therefore fill both staging lines, and
   ``fill_rsp_ready`` never needs to fall (checked).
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
#. The hold rule of DR5 is judged each cycle. A hit on a valid line is held
   only while the queue head is ready. Otherwise it enters the queue.
   Misses and hits on pending lines enter the queue even while the head is
   ready. A hit on a valid line that finds the queue empty but a fill write
   granted enters the queue.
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
* While only hits on valid lines arrive, the queue keeps a ready head for at
  most its depth in cycles in the ECO (3 and 4 cycles at the two pipeline
  sizes). In the base revision it is the depth plus trackers less one (5
  and 7 cycles), because the base revision puts each fill write first.
  Without the hold in L it never drains. At full size these figures suggest
  8 cycles for the ECO and 11 for the base revision.

What the models leave out
-------------------------

* Decode back-pressure: ``grp_ready`` is always high, so B never holds.
* ``fill_req_ready`` in the pipeline model: a tracker's request reaches the
  L1 in the cycle after the miss. The message model has the request
  register and its handshake.
* At the staging size, the liveness proof, tag rows other than one fixed
  start, and the B term of the victim rule. The collide size covers all
  three.
* In the message model, time. The base revision's next-cycle write is
  modelled as "no read while a fill is staged". The ECO's wait counts reads,
  and ``fill_rsp_ready`` is "staging has room" in both revisions. The
  pipeline model checks these rules by cycle.
* Full sizes: 128 sets, eight queue entries in the pipeline model, four
  trackers, and widths. Tiles are symbols, and stage I0, intake, descriptors,
  sample counts, two-bank reads and groups with no lookup are not modelled. A
  configuration packet is only the invalidation pulse under intake's
  condition.
* Reset in mid-traffic. Both models start from reset with unknown tag rows.
