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
