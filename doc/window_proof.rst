Window protocol proof
=====================

Two Murphi models check the fill and release protocol of the history window
before its RTL exists. The first model holds the messages between the fill
engine, the AXI memory, the input stage and the issue stage. The second model
runs the tap unit's pipeline cycle by cycle with the slot table and the
pending-write queue. Both run in the rumur model checker.

Running the models
------------------

You need the Debian package ``rumur`` and a C compiler. From the repository
root you run:

.. code-block:: sh

   make model          # both models, each limited to 300 s
   make model-faults   # every deliberate fault, each must fail

``make model`` generates each verifier into ``build/murphi/``, compiles it
with ``cc -O2 -mcx16`` and runs it with four threads, stuttering deadlock
detection and its liveness property. It fails when a tool is missing, a model
does not compile, a check fails, a cover is never reached or a model runs over
300 s. The verifier's full output stays in ``build/murphi/NAME.log``.

``make model-faults`` copies each model once for every ``BUG_`` constant,
sets that constant to true, and runs the copy with one thread so that the
counterexample is a shortest one. It fails if a fault goes unnoticed. You
find each trace in ``build/murphi/MODEL_bug_NAME.log``.

Scaling
-------

The models keep the relations of the real window at the smallest size at
which requests collide. Quad row q may read window rows q-R to q+R of its
stripe, window row k sits in slot k mod N, and N is larger than 2R+1.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - messages model
     - pipeline model
   * - slots N
     - 32
     - 4
     - 4
   * - reach R
     - 10
     - 1
     - 1
   * - spare slots N-(2R+1)
     - 11
     - 1
     - 1
   * - window rows a stripe (H/2)
     - 1 to 2016
     - 1 to 6, chosen at frame start
     - 1 to 6, chosen at frame start
   * - stripes a frame
     - W/64
     - 3
     - 3
   * - beats a quad row
     - 32
     - 2
     - 2
   * - beats accepted and not yet issued
     - 4 (stages 0 to 3)
     - 4
     - 4 (one a stage)
   * - read bursts a window row
     - 12
     - 2
     - not modelled
   * - R beats a window row
     - 48
     - not modelled
     - 2
   * - banks
     - 10
     - not modelled
     - 2
   * - pending words a bank
     - owner's choice
     - not modelled
     - 2
   * - wait before a forced fill write
     - 16 cycles
     - not modelled
     - 2 cycles

Heights from 1 to 6 rows cover every residue of H/2 modulo 4, a stripe no
longer than the reach, a stripe of exactly 2R+1 rows, and rows that wrap the
ring inside one stripe. Three stripes make the slot tag's stripe parity repeat.

The messages model
------------------

Each agent is a set of rules that fire in any order, so every delay between
two messages is explored.

.. list-table::
   :header-rows: 1

   * - agent
     - behaviour
   * - fill engine
     - requests bursts in frame order. The first burst of a row takes the
       row's slot only when the slot is free and sets it to loading with the
       row's tag. It clears the row's invalid mark.
   * - AXI memory
     - returns the oldest outstanding burst after any delay, with OKAY or an
       error. The fill engine takes it as the burst it expects next. After the
       last burst of a row the slot is ready.
   * - input stage
     - accepts the next beat when every usable row of its quad row is ready
       with a matching tag and fewer than four beats wait for issue.
   * - issue stage
     - issues the oldest accepted beat. After the last beat of quad row q it
       frees row q-R, or at the stripe's last quad row every row the stripe
       still holds.
   * - frame control
     - starts a frame of 1 to 6 rows a stripe with an empty window and ends it
       when every beat has passed issue and no burst is outstanding.

Stripe changes need no rule of their own. The fill engine moves on to the next
stripe's rows in frame order, and they land in slots as the current stripe
frees them.

.. list-table::
   :header-rows: 1

   * - property
     - how the model checks it
   * - data
     - when a beat issues, every usable row of its quad row is ready in its
       slot and is the row the beat expects
   * - ownership
     - an invariant holds that every row which has been loaded, and whose
       last quad row has not passed issue, still owns its slot and is ready
   * - order
     - every response is the burst the fill engine expects next, and every
       loading slot holds a row between the oldest outstanding one and the
       newest requested one
   * - errors
     - when a beat issues, each usable row's invalid mark equals whether any
       burst of that row returned an error
   * - unexpected messages
     - a response for a slot that is not loading, a release of a row its slot
       does not hold, a slot held at frame start or at frame end, each stops
       the check
   * - deadlock
     - rumur reports any state with no transition that changes it
   * - completion
     - a liveness property holds that a frame end is reachable from every
       reachable state

Covers show that the fill waits for a held slot, that a tap reads a row
marked invalid, and that the next stripe's rows are loaded before the current
stripe ends.

The pipeline model
------------------

One rule is one clock cycle. Its inputs are whether a beat and a result slot
are offered, whether the memory returns an R beat, and which banks the beat
that enters stage 3 reads: none, bank 0, bank 1, both, or both with a
conflict that reads one bank again in the next cycle. Every decision in a
cycle uses the registered state, and every update takes effect at the end of
the cycle.

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - stage 0
     - takes the offered beat when the pipeline moves and every usable row is
       ready with a matching tag
   * - stages 1 and 2
     - delay the beat
   * - stage 3
     - issues the beat's reads. A conflict holds the beat for a second cycle
       and stalls stages 0 to 2 and the input. A forced fill write stalls the
       whole issue stage for one cycle. When the last part of a quad row's
       last beat issues, the row release takes effect from the next cycle.
   * - slot table
     - free, loading or ready, a tag, and the words written to each bank
   * - fill engine
     - requests one row a cycle in frame order into its free slot
   * - memory
     - returns the R beats of outstanding rows in order, one a cycle at most,
       while every bank queue has room
   * - pending-write queue
     - one queue of two words for each bank. The oldest word writes when no
       tap reads its bank. Its wait count restarts when it becomes the oldest,
       and at the limit it takes its bank.
   * - ready marking
     - a row turns ready when its last word has been written

.. list-table::
   :header-rows: 1

   * - property
     - how the model checks it
   * - data
     - in a cycle in which stage 3 reads, every usable row of the beat is
       ready in its slot with the expected row, and every word the beat reads
       has been written
   * - ownership
     - a fill write goes to a slot that holds its row, and to no slot that a
       beat in stages 0 to 3 may read. The ownership invariant of the
       messages model also holds.
   * - single port
     - no bank is read and written in one cycle
   * - issue progress
     - an invariant holds that stage 3 keeps a beat for at most three cycles
   * - fill progress
     - an invariant holds that the oldest word of a bank waits at most the
       limit
   * - deadlock and completion
     - as in the messages model

Covers show a forced write stalling a beat, a conflict holding a beat, and a
full bank queue.

Results
-------

Measured on a 15-core build machine with four threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - check time
     - result
   * - window_messages
     - 22,985
     - 60,980
     - 0.8 to 1.2 s
     - no error, all covers reached
   * - window_pipeline
     - 64,261
     - 445,596
     - 12 to 14 s
     - no error, all covers reached

``make model`` takes about 26 s in all, mostly for compiling the verifiers,
and ``make model-faults`` about 52 s. Both models also pass with 6 slots, a
reach of 2 and up to 8 rows a stripe. There the messages model explores
167,415 states in 9 s and the pipeline model 211,567 states in 58 s. You
reach that size by changing ``SLOTS``, ``REACH`` and ``MAX_ROWS``.

What the models leave out
-------------------------

- Pixel values, coordinates, bank addresses and the burst addresses. A tap may
  read any usable row, so the checks cover every row of the reach.
- CTRL.HIST_EN = 0, in which rows count as ready at once and no read is made.
- Bursts skipped at the frame's left and right edges. Every row has the same
  number of bursts.
- The three invalid marks of a window row (two luma rows and a chroma row).
  Each model row has one mark, which follows the same rule as each of the
  three.
- Error responses in the pipeline model. The messages model covers them.
- The chroma word cache and its invalidation on refill. The bench's
  ``window_cache_refill`` case tests the invalidation at the ports.
- The result slots and the pixel-out port. The offer input stands for a beat
  with a free result slot.
- The AR handshake. A request reaches the memory at once, and its delay is
  folded into the delay of the response.
- Bank mapping by row. Every row writes both model banks, which gives more
  contention than the design's mapping by luma row and word column.
- Conflicts that need more than two issue cycles, and the pixel queue for
  LANES other than 4.
- Reset, and START during a frame.

Decisions for the specification
-------------------------------

The models pass with the rules below. Each one settles a point that the
window rules, read plainly, leave open, so the specification must state it.

1. **Release point.** Window row k is freed when the last beat of quad row
   min(k+10, H/2-1) has issued its last part in stage 3, after any conflict
   hold or forced-write stall. The slot shows free from the next cycle.
2. **Stripe end.** The last beat of a stripe's last quad row frees every row
   the stripe still holds, rows max(0, H/2-11) to H/2-1, in the same cycle.
   In a stripe of 11 rows or fewer that is every row.
3. **Slot tag.** Each slot keeps the stripe parity of its row and the bits
   of its row number above the slot index. The input accepts a beat only
   when every usable row's slot is ready and its tag matches. A ready state
   alone is not enough (counterexample 3).
   Stripe parity is enough because ready slots hold rows of at most two
   consecutive stripes. A ready cursor does the same job without tags. The
   fill side counts ready rows in frame order, and the input accepts a beat
   when that count has passed the quad row's last usable row. The messages
   model passes with that check in place of the tag check, over the same
   22,985 states. The cursor must then advance at the ready point of
   decision 5.
4. **Fill order.** The fill engine requests rows strictly in frame order and
   waits for the slot of the next row. It never skips to a later row whose
   slot is free. The next stripe's prefetch needs no other condition: its row
   j is requested as soon as every row before it has been requested and slot
   j mod 32 is free.
5. **Ready point.** A row turns ready in the cycle after its last word has
   been written into its bank, not when its last R beat arrives. The input
   reads the registered slot table, with no bypass.
6. **Error row.** An error response marks its luma or chroma row invalid. The
   mark stays through the row's remaining bursts, whatever they return. The
   burst still counts as returned, so the row turns ready. The fill engine
   does not retry. The mark clears when the slot is given to a new row, at
   the request of that row's first burst, and a new error marks the new row
   again.
7. **Forced write.** The wait count belongs to the oldest pending word of
   each bank and restarts at 0 when the next word becomes the oldest. A word
   that has waited 16 cycles takes its bank, and the whole issue stage stalls
   for that cycle. In that cycle no tap reads, so every bank with a pending
   word writes, and every bank's next word starts its count at 0. A beat
   therefore stays in stage 3 at most one cycle longer than its conflict
   parts need (three cycles in the model), and a word waits at most 16 cycles
   once it is the oldest.
8. **R channel.** The fill engine takes an R beat only when every bank queue
   it writes has room for its words, so the queue never overflows.
9. **Frame end.** The fill engine requests nothing past the last row of the
   frame's last stripe. When the last quad row has passed issue every slot is
   free, and the next frame starts with an empty window.

The mapping of row k to slot k mod 32 restarts at slot 0 with each stripe.
The next stripe's first rows can therefore load before the current stripe
ends only when their slots are free of the 11 rows the stripe holds until its
end. How many of the 11 top rows load early depends on (H/2) mod 32. A
shorter prefetch costs throughput, never correctness. The specification's
throughput budget should state it.

.. list-table::
   :header-rows: 1

   * - (H/2) mod 32
     - rows of the next stripe loaded before the stripe ends
     - examples
   * - 0, or 22 to 31
     - 11
     - H = 2560, 2160, 1080
   * - 12 to 21
     - (H/2) mod 32 - 11
     - H = 1440 gives 5
   * - 1 to 11
     - 0
     - H = 720 and every H up to 22

Counterexamples and directed tests
----------------------------------

Each counterexample below comes from a rule that looks plausible. The
decision in brackets is the rule that prevents it, and the directed test is
the case the testbench adds for the real design. Where the bench cannot see
the failure, an assertion in the RTL is named as well.

1. **Row freed one quad row early** (``BUG_EARLY_RELEASE``, 13 steps,
   decision 1). In a stripe of 2 rows, both beats of quad row 0 issue and the
   last one frees row 0, though quad row 1 still reads rows 0 and 1. The
   ownership invariant fails, and the fill engine may load the next stripe's
   row 0 into that slot.
   Test ``window_reach_top``: W = 64, H = 128, HIST_EN = 1, READ_LATENCY 4,
   beats offered at a quarter of the rate so that the fill runs its full 11
   rows ahead. Every pixel's source is 20 luma rows above it with zero
   fractions, so each quad row q reads only window row q-10. History values
   differ from row to row. An early release lets row q+22 overwrite row q-10
   while the last beats of quad row q read it, and pix.hex mismatches.

2. **No release at the stripe's end** (``BUG_NO_END_RELEASE``, 9 steps,
   decision 2). In stripes of 1 row, quad row 0 issues and frees nothing. The
   fill engine waits for slot 0 for the next stripe's row 0 and the input
   waits for that row. The model reports a deadlock.
   Test ``window_short_stripes``: W = 128, H = 2, HIST_EN = 1. The frame must
   reach DONE within a watchdog. W = 128 and H = 64 exercise the same rule
   with 11 rows held.

3. **Stale row of the previous stripe** (``BUG_NO_TAG``, 11 steps,
   decision 3). In stripes of 1 row, slot 0 is ready with stripe 0's row 0.
   The input accepts both beats of stripe 0 and then the first beat of stripe
   1, because slot 0 is ready. The last beat of stripe 0 then frees slot 0,
   and the beat of stripe 1 reads a slot that does not hold its row.
   Test ``window_stale_stripe``: W = 128, H = 2, HIST_EN = 1, camera and
   coordinates always valid, sources equal to the pixel positions, history
   values that depend on x. Stripe 1's first beat must wait until stripe 0's
   last beat has issued and stripe 1's row has loaded. A beat accepted on
   stripe 0's row reads window data 64 pixels to the left and mismatches. Run
   it again with W = 256 and H = 74, where at each stripe change slots 0 to 4
   still hold the previous stripe's rows 32 to 36.

4. **Error mark cleared by a later burst** (``BUG_ERROR_CLEARED``, 7 steps,
   decision 6). The first burst of a row returns an error and the second
   returns OKAY, which clears the mark. A tap then reads the error row as
   valid.
   Test ``window_error_sticky``: W = 64, H = 64, HIST_EN = 1, ERR_COUNT = 1
   with the error on the burst at x = 0 of luma row 10, and every pixel of
   quad rows 0 to 15 taking its source in luma row 10 at x = 40, inside the
   row's other burst, with zero fractions. Those pixels must come out
   rejected (output equal to the camera value, stored count 0), and
   STATUS.RD_ERR must be set. Run it again with the error on the burst at
   x = 32 and the sources at x = 8, so that the error comes first in either
   burst order.

5. **Error row never ready** (``BUG_ERROR_NOT_READY``, 5 steps, decision 6).
   The last burst of row 0 returns an error and the slot stays loading. The
   invariant that loaded rows are ready fails. Without it the input would
   wait for the row forever.
   Test: the ``window_error_sticky`` case also checks that the frame reaches
   DONE. Add one case with the error on the last burst of a chroma row.

6. **Row ready before its words are written** (``BUG_READY_ON_ARRIVAL``,
   12 steps, decision 5). In a stripe of 3 rows, row 2's last R beat arrives
   while beat 0 reads bank 0 in stage 3, so its bank 0 word waits. The slot
   is marked ready at the arrival, the input accepts the first beat of quad
   row 1, which may read row 2, and the waiting word lands while that beat is
   in stage 1. Had the beat read bank 0 first, it would have read the old
   row.
   Test ``window_newest_row``: W = 64, H = 256, HIST_EN = 1, READ_LATENCY 20,
   camera and coordinates always valid and pix_ready high, so the input waits
   a few cycles for each new row. Every pixel's source is 20 luma rows below it
   with nonzero fractions, so each quad row's first beat reads the newest
   row on several banks. A stale word mismatches in pix.hex, but only when
   the timing lines up, so add an assertion in ``tnr_window``: a tap read
   never addresses a slot that still has pending words.

7. **Release when the beat enters stage 3** (``BUG_RELEASE_AT_ENTRY``,
   10 steps, decision 1). The last beat of a 1-row stripe enters stage 3 and
   frees its row in that cycle, before it has issued. The ownership invariant
   fails. In the model the refill's first word lands no earlier than the
   third cycle after the release, when taps still have priority on their own
   banks, so the data the beat reads stays intact. In the design the AXI round
   trip is longer still, so no bench case can show it.
   Assertion in ``tnr_window``: a slot is freed only in the cycle after the
   last beat that may read it has left stage 3. The ``window_fill_pressure``
   case below gives the assertion conflicts and forced writes to watch.

8. **No forced write** (``BUG_NO_FORCE``, 14 steps, decision 7). Beat 0
   reads bank 0 and beat 1 conflicts on bank 0, so the bank's oldest word
   waits three cycles, over the limit of two.
   Test ``window_fill_pressure``: W = 64, H = 256, HIST_EN = 1, READ_LATENCY
   4, camera and coordinates always valid, pix_ready high, and every pixel's
   source with nonzero x and y fractions, so that each quad reads most luma
   banks while the fill streams. The frame must finish with correct pixels.
   Without forced writes the fill falls behind and FIGURE pixels_per_cycle
   drops, but only the assertion catches the wait itself. Assertion in
   ``tnr_banks``: no pending word waits more than 16 cycles as the oldest of
   its bank.

9. **Wait count kept for the next word** (``BUG_AGE_KEPT``, 15 steps,
   decision 7). Bank 0's oldest word reaches the limit during beat 1's
   conflict and stalls issue. The next word inherits the count and stalls
   issue again in the following cycle, so beat 1 stays four cycles in stage 3.
   With eight banks and a steady fill, issue would stall almost every cycle.
   Test: ``window_fill_pressure`` shows it as a rise in STALL_CYCLES and a
   fall in FIGURE pixels_per_cycle against a correct design. Assertion in
   ``tnr_tap_unit``: no beat stays in stage 3 longer than its conflict parts
   plus one cycle.

10. **Forced write without an issue stall** (``BUG_FORCE_NO_STALL``, 14
    steps, decision 7). A forced write to bank 0 lands in the same cycle in
    which beat 1's second part reads bank 0.
    Test: ``window_fill_pressure`` shows the lost read as a pixel mismatch.
    Assertion in ``tnr_banks``: no bank is read and written in one cycle.
