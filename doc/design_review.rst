Design review
=============

The plan was reviewed before design work, apart from its writing and from the
specification and the plan alone. Each finding below
comes with a case that fails under the plan as it stood. The plan was fixed as
the table states, and the last column names the test or run that covers the
case. Bench runs are named by their ``+test`` plusarg. "Passes" means that the
run has ended in its pass line on the integrated RTL. The run records keep the
latest result of each run.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Load A of a warp gathers over nine uncached map words and takes all
       eight miss table entries. Load B of the same warp waits on those
       entries, which are freed only when B has replayed once, but B cannot
       replay while A is parked, and A needs an entry for its ninth word. The
       miss table deadlocks.
     - serious
     - A lookup pass is ready as soon as what it waits for has arrived,
       whatever the warp's order. The order rule gates only the issue to the
       L1.
     - Bench run ``test=review`` (gather pair), which must complete. The
       pipeline model with the miss table smaller than a warp's words. Both
       pass.
   * - 2
     - A load is held in C0 while its first pass covers only some of its
       words, and the next load of the same warp, already in C1, reaches C6
       first. The hold decision also crossed the block three times in one
       cycle (about 990 to 1,060 ps against 937.5 ps), and a two-pass hit
       took 10 cycles.
     - serious
     - No recirculation in C1 and C2. Uncovered lanes stay unresolved and
       replay through the queue. The hit path is a single-pass load, and
       ``hit_latency_cycles`` is measured on those.
     - Bench run ``test=review`` (two loads of one warp, the first touching
       two words in one bank), which passes. Timing of C1 and C2, met in
       repairs-4's sign-off (slack, 36 of 36).
   * - 3
     - A fill into way 1 overwrites way 0, because the bank macros have no
       write mask. Reusing the row read at lookup would undo a later
       invalidate.
     - serious
     - A fill reads the set and writes it back with one way replaced, in two
       adjacent cycles with no lookup in that bank. A single-word invalidate
       does the same on the tags.
     - Bench run ``test=review`` (way fill beside a hot word), which
       passes.
   * - 4
     - Four back-to-back warps that miss on one word all pass C3 before the
       first allocation at C6 is visible, and four L2 fetches go out for one
       word.
     - serious
     - The miss table is compared again at C6 for allocation, against the
       entries allocated in the cycles before as well.
     - Bench run ``test=review`` (back-to-back misses to one word), and the
       bench's check of one fetch per word in flight in every run. Both
       pass.
   * - 5
     - If a picked load stops counting as parked, a younger load of its warp
       issues first. If it counts until C6, the warp drains one load every
       8 cycles.
     - serious
     - A picked entry stays in the queue until its load leaves C6 for the L1.
       New loads of a warp park while any of its loads is in the queue. An
       issue pass is ready once every older entry of its warp has been picked,
       and at C6 a load issues only as its warp's oldest entry.
     - The bench's per-warp order check on every L1 request and writeback, in
       every run. The pipeline model. Both pass.
   * - 6
     - Lane 0 hits on the first pass and lane 1 resolves on the replay, but
       only lane 1 goes to the L1. The return merge then writes lane 0 back as
       resident with data that was never fetched.
     - serious
     - Each replay queue entry keeps a 32-bit resident mask, which is joined
       with the pass's resident lanes in the L1 request.
     - Bench run ``test=review`` (one lane hitting and one missing in one
       load), with the L1 mask and the written-back data checked, which
       passes.
   * - 7
     - An invalidate misses a word that a filled miss table entry still holds.
       The held copy keeps matching lookups and sends an unmapped tile to the
       L1 as resident.
     - serious
     - An invalidate that matches an outstanding or filled entry turns it back
       into a fetch that keeps its waiters. A fill for an entry invalidated
       meanwhile is not installed. Finding 15 refines this.
     - Bench run ``test=invalidates`` (before the fill, between fill and
       replay, ``INVAL_ALL``, a hot word and an entry waiting on the MMU). The
       message model. Both pass.
   * - 8
     - A reset of the MMU side of the inbound FIFO at pointer 5 lets the core
       see eleven entries in an eight-entry FIFO, and the mirror case sends
       stale fault records. ``mmu_rx`` could also accept packets while the
       core was in reset.
     - serious
     - Each reset also reaches the other domain, either reset empties both
       sides of both queues, and nothing is read or accepted until both sides
       leave reset. An MMU reset alone resolves the lanes that wait on the MMU
       as fault. Findings 16 and 17 add to this.
     - Bench runs ``test=core_reset`` and ``test=mmu_reset``, each with a
       transfer waiting on every port as the reset ends, which pass. The
       sign-off crossings check, which passed 5 of 5 in repairs-4.
   * - 9
     - After a core reset alone, a ticket and a miss table entry are reused,
       and the L1 return, fill or MMU reply to a request made before the reset
       is taken for the new one.
     - serious
     - A generation bit toggles at every core reset alone and travels in
       ``l1req_tag`` (now 29 bits), ``l2req_id`` bit 3 and each fault record.
       Responses of the old generation are dropped. Findings 17 and 18
       replace the bit in the fault records and add held tickets and
       entries.
     - Bench run ``test=core_reset``, which resets the core while the L1, the
       L2 and the MMU all owe a response and delivers them after the reset.
       The message model. Both pass.
   * - 10
     - A ticket is held for 12 cycles plus the L1's latency, so 64 tickets
       give full return bandwidth only while the L1 answers within 52 cycles.
     - minor
     - The interface specification states the bound as a condition on the L1,
       and the bench's L1 model keeps to it.
     - ``return_gbps`` in bench run ``test=workload``, which prints the L1
       model's latency. It passes.
   * - 11
     - The inner address SRAMs cannot sit under their lanes, and the status
       table does not fit a 25 um band unrotated.
     - minor
     - The tags of two banks stack in one 84 um column to shorten the bank
       span. The floorplan states the order, offsets and orientations, and the
       status table sits unrotated in the macro band.
     - The floorplan picture and the floorplan check in CI, which passes on
       the placed design.
   * - 12
     - The plan's reason for registered ready and valid was wrong, because the
       request-to-writeback pair leaves 159.5 ps.
     - minor
     - The rule stands, because the L1 return to L1 request pair leaves
       19.5 ps and the L1 return to writeback pair 64.5 ps. The figures were
       corrected.
     - Port timing at the slow corner, met in repairs-4's sign-off (slack,
       36 of 36, with every port against its budget).

Recomputed without a fault
--------------------------

The review also recomputed the pin counts, the macro area, the outline, the
return bandwidth, the 3-cycle return path and the port budgets, and found no
fault. It reached no conclusion on the IR drop or the grid track use, for want
of a power figure.

Since then the plan has derived the grid's track share (at most 21.1% on M6
and 26.7% on M7), and the south edge's pin count was corrected from 2,684 to
2,686, because finding 9 widened the L1 tag by one bit on each of
``l1req_tag`` and ``l1ret_tag``. The IR drop and the measured track share
stay open until the first routed run.

The first synthesis found 124,837 instances and about 19,000 um² of cells,
against the 52,000 instances and 11,000 um² that the plan had estimated. The
review had no way to check those estimates. The outline was recomputed from the
synthesized cells. The plan has since set ``LOOKUP_SLOTS`` to 2, the value
nearest the planned size, and corrected the planned size to about 134,000
instances at synthesis (Synthesis and size).

Found after the review
----------------------

The first bench runs on the integrated RTL found a fault in a rule that the
plan had left to the implementation. It changes the replay rules, so it is
kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - All eight miss table entries are filled and 64 loads are parked. Loads
       whose lanes found the table full are ready for replay at once, so the
       oldest of them return from C6 about 8 cycles after each pick, still
       the oldest, and take every pick. The loads that wait on the filled
       entries are never picked, no entry is released, and no load completes.
     - serious
     - A load whose lanes found the table full, and that waits on no entry,
       is ready for its next lookup pass only once an entry is free. A load
       that waits on entries is ready once they have all been filled or have
       failed.
     - Bench runs ``test=misses`` and ``test=random``, which stopped on their
       watchdog under the old rule and pass with the fix, and bench run
       ``test=protocol`` (table full with waiters and faults). The pipeline
       model holds the new rule, but at a size that runs within five minutes
       it cannot show the livelock under the old rule.

The second review below worked a case through this rule (finding 14).

Second review
-------------

The plan, with the interface specification and finding 13, was reviewed a
second time in the same way. The review gave five cases, and each held
against the text as it stood. The first had already been fixed by finding 13
in the RTL and the interface specification, although the plan's own text still
allowed it. The other four changed the invalidate,
reset and link rules of the interface specification. Those rules were decided
after the protocol models were first checked. The message model now checks all
of them but the tickets held across a core reset, which neither model holds.
Under each earlier rule it prints a counterexample of the hazard that the
finding describes. In sign-off the five runs below are made as one,
``test=second_review``. They are listed without a result until sign-off has
run them on the committed RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Twelve loads of different warps each touch words a, c and d of bank 0,
       in lane order, and only a is resident. Their first passes cover only
       a, since the three words share a bank. Eight younger loads each miss
       one other word and take all eight miss table entries while their fills
       are held back. The twelve then replay for c and find the table full.
       Under the plan's rule they are ready again at once, and as the oldest
       they take every pick, so the waiters that would free the entries are
       never replayed.
     - serious
     - None needed. This is the livelock of finding 13, whose rule already
       stands in the interface specification and the RTL. A load that found
       the table full and waits on no entry is ready only once an entry is
       free.
     - Bench run ``test=full_table``, which is this case, and the runs of
       finding 13.
   * - 15
     - An ``INVAL_WORD`` reaches an entry whose fetch is outstanding. Under
       the plan the entry fetches the word again at once with the same
       ``l2req_id``, so two fetches with one ID are in flight. The L2 returns
       the new fill first and the old one after it, and the old map word is
       installed after the invalidate. An entry that waits for the MMU's reply
       to a fault record has the same hazard with the reply.
     - serious
     - An entry never has more than one L2 fetch in flight. An invalidate of an
       entry whose fetch is outstanding, or whose fault record has been handed
       to the link, marks it stale. The fill or reply is accepted and dropped
       when it arrives, and only then is the word fetched again. A record not
       yet handed to the link is cancelled. Entries not yet fetching, and
       entries in error, are not changed. The rule for fills was already in the
       interface specification and the RTL, and the rule for entries that wait
       on the MMU is new.
     - Bench run ``test=refetch`` (two invalidates in a row, an invalidate
       while a reply is owed, fills out of order), and the bench's check in
       every run that no ``l2req_id`` is sent while a fetch with that ID is
       outstanding, across core resets.
   * - 16
     - The MMU sends ``INVAL_WORD`` for a word and the unit accepts it on
       ``mmu_rx``. Before the core has taken it from the inbound queue, an
       MMU reset alone empties the queue. The cached copy of the word
       survives, and later loads resolve from the old map word.
     - serious
     - Each MMU reset alone makes the core perform an invalidate-all, as for
       ``INVAL_ALL``, because the unit cannot tell which invalidates were
       lost. ``SET_BASE`` and ``SET_ENABLE`` lost in the same way are sent
       again by the MMU, which is now a condition on the MMU. The cache's
       valid bits are flip-flops cleared at power-on, so no lookup can hit on
       the SRAMs' contents from before.
     - Bench run ``test=stale_cache`` (an ``INVAL_WORD`` accepted but still
       queued at an MMU reset, and a power cycle over cached words whose map
       words were all ones).
   * - 17
     - A fault record for word A is sent, and an MMU reset alone follows. The
       entry goes to error, is released and is taken by word B, whose page is
       also absent. The MMU then answers A's record with error. The generation
       bit did not change at the MMU reset, so the reply is taken for B's
       record and B's lanes resolve as fault.
     - serious
     - An 8-bit link generation, cleared at power-on and advanced at each
       reset of either domain alone, replaces the generation bit in bits 55
       to 48 of ``FAULT_RECORD`` and ``FAULT_REPLY``. A reply of another link
       generation is dropped. The condition that the MMU sends no reply after
       its reset is replaced by one that it answers a record before 255
       further resets.
     - Bench run ``test=link_generation`` (a late error reply to a record
       sent before an MMU reset, with the entry reused).
   * - 18
     - A load holding ticket 0 goes to the L1, which answers late. Two core
       resets alone come 20 cycles apart, so the generation bit has its old
       value again, and a new load takes ticket 0. The old L1 return then
       matches both ticket and generation and is written back as the new
       load's data. A fill owed from before both resets is taken by a new
       entry in the same way.
     - serious
     - A ticket whose L1 request is out stays busy across a core reset
       alone and is freed only when its return has arrived and been
       dropped. A miss table entry whose fetch is outstanding is not reused
       until its fill has arrived and been dropped. The generation bit stays
       as a second check. The condition that every response arrives before a
       second core reset is removed.
     - Bench run ``test=double_reset`` (L1 return, fill and MMU reply owed
       across two core resets), and the bench's check in every run that no
       ticket goes to the L1 while an earlier request with that ticket has
       not returned.

Entry hold and replay priority
------------------------------

Bench cases on the RTL found two faults in the plan's rules: a miss table
entry was freed once each waiting load had replayed, also after a pass that
had not taken the entry's word or error, and a one-pass load could wait behind
replays at C1 for longer than the hit limit allows. The new rules (Function,
and the replay pick under Pipeline) were reviewed in the same way as the plan,
from the requirements and the plan alone. The review gave the findings below.
It also worked through these cases without a fault: an entry filled between a
load's C3 and C6, a held word's bank under maintenance, loads over three and
four words at two slots, the bank skip at two to four slots, an error or retry
reply, a core reset alone, the replay share of C1 under a request every cycle,
the ticket budget, and the fanout limit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - All lanes of loads 1 to 5 wait on absent word W. The error reply
       arrives while loads 3 to 5 are between C3, where the entry was FAULT,
       and C6, where it is ERROR. Their pass resolves nothing and gives them
       no wait, the entry is freed when loads 1 and 2 leave, and the replays
       of loads 3 to 5 fetch W again. Their lanes come back 00 or 01, or a
       second fault record goes out. A replay that meets a bank under
       maintenance does the same.
     - serious
     - A load holds each entry that it waits on until one of its passes has
       taken the entry's word or error at C3. A slot that waited or missed at
       C3 waits on its entry whatever its state at C6, and a replay keeps
       its earlier waits on entries whose words got no slot.
     - Bench run ``test=second_review`` (entry hold: error reply among
       streaming loads, fills and invalidates in the bank, a filled entry
       and a second fill in its set). The pipeline and message models, whose
       switch ``HOLD_UNTIL_TAKEN`` gives the second fetch.
   * - 20
     - A one-pass load waits in the request register while replays of other
       warps take C1 in consecutive cycles, and reaches the L1 9 to 15 cycles
       after its request handshake. With 37 loads released by one fill it
       takes 44.
     - serious
     - The P1 read waits a cycle while a replay in P2 holds C0's request in
       the same cycle or while the skid holds a request, so a request waits
       one cycle at most. ``req_ready`` is low in the cycle after a load is
       taken into the skid.
     - Bench run ``test=workload`` (mixed phase and loads released by one
       fill), which also gives ``hit_latency_cycles``.
   * - 21
     - Under the rule of finding 19, with two slots, load L has words in
       banks 0, 1 and 2 in lane order. Bank 1 is under maintenance, so w0
       finds the table full and w2 takes an entry. Once it is filled, every
       pass of L gives the slots to w0 and w1, which find the table full,
       and w2 is never looked up. Eight such loads hold all eight entries and
       none is ever freed.
     - moderate
     - A load that waits on entries skips, in its next pass, the banks whose
       words found the table full in its last pass.
     - Bench run ``test=second_review`` (table full with held words).
   * - 22
     - The replay rule as first written tested whether a request had waited
       in an earlier cycle. Two replays back to back then hold one request
       for two cycles, and once the skid holds a request every cycle no
       replay is read again.
     - serious
     - The condition is taken in the cycle in which the replay in P2 holds
       the request, as the fix of finding 20 states, and the plan says so.
     - Bench run ``test=workload`` (mixed phase, which ends only when every
       replay has completed).
   * - 23
     - The plan said that no new pick is made only while a park writes the
       address SRAMs. A read held in P1 for C0 with a new pick behind it
       would lose one of the two.
     - minor
     - No new pick is made while a read waits in P1 for either reason.
     - Every bench run's check that each load is written back.
   * - 24
     - The plan said that the stage table uses all 8 cycles, which leaves
       none for a request that waits behind a replay.
     - minor
     - The stages take 7 cycles from handshake to handshake, and the eighth
       is left for that wait.
     - Bench run ``test=workload``.
   * - 25
     - A load whose lanes are all resolved, parked behind an older load of
       its warp, keeps waits on filled entries that it has taken, while the
       older loads wait for a free entry.
     - moderate
     - None needed. A slot that took a word or an error at C3 gives no wait,
       and a pass that resolves every lane has looked up every word that the
       load waited on, so it keeps no earlier wait.
     - Bench runs ``test=review`` (gather pair) and ``test=second_review``
       (full table).
   * - 26
     - A load whose waits have arrived is picked, and is ready again in the
       next cycle while the entry is still held, so that two of its passes
       are in flight.
     - moderate
     - None needed. A picked entry is not ready again until its pass has
       parked, which the plan now states.
     - Every bench run's check that no ticket goes to the L1 twice.
   * - 27
     - A filled entry that a load still holds ignores an invalidate of its
       word, so later lookups take the old word from the entry. An entry
       waiting on the MMU when the MMU domain resets waits for ever.
     - serious
     - None needed. The interface specification's Invalidates table sends a
       filled entry back to fetching, and an MMU reset turns an entry that
       waits on the MMU to error. The plan now names the filled case too.
     - Bench runs ``test=invalidates`` and ``test=mmu_reset``.
