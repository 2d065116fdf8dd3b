Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. Each finding below came with a
failing case. A second set of cases came from a later reading of the plan and
the requirements. The table gives each fault, its severity, the fix that the
specification carries, and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - Noiseless window at A = 1000: the plan's amplitude formula gives a
       negative noise and slices every symbol to the inner points.
     - high
     - S = sqrt((21/13)(2 M2^2 - M4)), A = sqrt(S / 42); radicand and noise
       clamped, noise floored at one LSB, A = 0 gives LLRs of 0.
     - partition bench, solver cases (noiseless, 20 dB, pure noise, all zero,
       full scale)
   * - DR-02
     - Retransmission flag taken from the parser drains window 14 of TTI k
       with TTI k+1's flag.
     - high
     - flag and K travel in the queue with the symbols, are held per window
       and return on the first ``llr_`` beat; the banks keep them per carrier.
     - top bench, flag toggling every TTI with codes 15, 0, 15
   * - DR-03
     - K = 1 at one symbol a cycle: four beats in flight when both halves are
       busy, two of them lost.
     - high
     - 16-entry queue, ``sym_ready`` high only with 8 entries free.
     - partition bench, credit run with 0 and 3 stages each way
   * - DR-04
     - Strips of 35 x 56 um beside the keep-out are plain channels.
     - high
     - the spine is a fenced top region with named logic.
     - channel check on the placed top
   * - DR-05
     - ``harq_out_tready`` low for 400 cycles: a carrier starts its LLR pass
       into a bank that is not free, and beat 9 is lost.
     - medium
     - the LLR pass starts only on a grant for the carrier's words.
     - top bench stall run, partition bench delayed grants
   * - DR-06
     - K = 2 with code 0 forty symbols ahead; K = 0 closing windows; a lost
       symbol shifting every window.
     - medium
     - order contract, lead-symbol rule, drops with error flags, TTI start
       drops a short window.
     - partition bench contract run, top bench error run
   * - DR-07
     - Codes numbered 11 to 15 overflow the holding register and the buffer.
     - medium
     - the code index is the position 0 to K - 1.
     - partition bench, K = 15 every index, K = 5 with index 11
   * - DR-08
     - A closed clock gate misses the synchronous reset, so a stale beat
       leaves after reset.
     - medium
     - the gate wrapper opens during reset; valid and flag registers are
       never gated.
     - top bench reset runs, four-state run
   * - DR-09
     - Two utilization definitions put the outline 12% apart.
     - medium
     - one definition, measured by the project's own script.
     - utilization check on the placed partition
   * - DR-10
     - A partition at x = 2 puts every M5 pin 0.032 um off the top's tracks.
     - medium
     - origins on multiples of 0.432 um in x and 0.27 um in y.
     - pin track check on the placed top
   * - DR-11
     - Gated port registers fall outside the 30 ps port-register window.
     - medium
     - port registers use load enables.
     - ``signoff run --only timing`` after the clock tree

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The HARQ controller cannot know which carrier's stored beats come
       next, so ``harq_in`` deadlocks.
     - high
     - a header beat leaves before every window; stored beats answer headers
       only, in header order.
     - protocol model; top bench run with K = 15 and K = 1 retransmissions
   * - 2
     - A late symbol 479 after the next TTI start shifts a code for a whole
       TTI.
     - medium
     - the contract forbids a TTI start before every code's symbol 479; one
       tagged symbol per TTI.
     - specification rule; the partition bench keeps to it
   * - 3
     - Extra spine stages on carriers 2 and 3 let six symbols land on four
       free entries.
     - high
     - threshold of 8 free entries for up to three stages each way, queue of
       16.
     - partition bench credit run with three stages each way
   * - 4
     - A dropped breach symbol shifts the code, and a dropped window
       misaligns stored beats.
     - medium
     - the count advances for a dropped symbol; TTI and window numbers in
       both ``tuser`` fields; stored beats of another window discarded.
     - partition bench contract run; top bench wrong-tag run
   * - 5
     - The swap waits for an undefined pending window and hangs.
     - medium
     - the swap waits only for granted passes and needs one complete window.
     - protocol model; top bench stall runs

Review of release 1.1
---------------------

The change of release 1.1, which recovers stored streams at
``harq_in_tlast`` (see :doc:`interface`, "Stored streams that break the
rules"), was reviewed by a reviewer who got only the interface chapter, the
specification and the RTL change. The reviewer ran the combiner before and
after the change side by side in a scratch simulation, so each finding came
with a failing case. The last row came from the stored-stream protocol model
(``model/protocol/llr_harq.m``). None of them needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 8 28 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - RV-01
     - A stored beat taken in the 4,096th cycle of the wait is discarded,
       while the text counted only cycles in which no beat had arrived.
     - medium
     - the text ends the stream in the 4,096th cycle and calls a beat taken
       in it too late; a controller that keeps its 4,000-cycle limit
       (:doc:`interface`, "Stored beats") offers each owed beat before the
       wait runs out.
     - ``test=tags`` (case silent ends 4,096 to 4,101 cycles after
       ``harq_out_tvalid`` falls and stray as many after its stray beat is
       taken, case pause keeps a beat at 3,990, and the slow cases keep every
       beat at 3,900 after a broken stream); the boundary cycle itself only
       in the review's simulation
   * - RV-02
     - A beat tagged for the next window, sent while that window's header
       still waits in the top, is combined with the window if it is still
       held when the window's first data beat arrives, and discarded
       otherwise.
     - medium
     - the text calls a beat sent ahead of its header one that breaks the
       rules, and gives both outcomes.
     - none: the bench's controller sends no beat ahead of its header
   * - RV-03
     - Stored beats still owed at a reset: after reset the TTI numbers start
       again, and a stale beat carries the tags of the first retransmission
       window and ends its stream.
     - medium
     - the HARQ controller is reset with the top, or drops every stored
       beat that it owes when ``rst_n`` falls.
     - specification rule; the bench's controller drops its owed beats at
       every reset of the reset, race and ``test_mode`` runs
   * - RV-04
     - With no retransmission window being combined, stray beats are not
       all taken: the top holds two and ``harq_in_tready`` stays low.
     - low
     - the text gives the hold of two beats.
     - ``test=tags`` checks that a spare beat is never combined, not when it
       is taken
   * - RV-05
     - "Output beats" and "HARQ combining" named only the stored error bit
       as a reason for the error flag on a data beat.
     - low
     - both sections name a data beat whose stream has ended.
     - ``test=tags`` and the random runs check ``tuser`` of every beat
   * - RV-06
     - A repeated beat leaves the ``tlast`` beat over, and only a
       retransmission window discards it. After 16 TTIs with no
       retransmission window its tags come round again, and it ends the
       stream of the window that reuses them.
     - medium
     - stated as a limit in the interface chapter; discarding held beats at
       new-data words would change the RTL again and was not taken.
     - protocol model, case ``protocol_stored_tags_reused.txt``
