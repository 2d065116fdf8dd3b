East-side protocol
==================

Windows leave ``llr_top`` through a chain of handshakes. A partition raises
``llr_request`` when a window waits for its LLR pass, the bank control answers
with ``cfg_grant`` when the carrier's words in the write bank are free, the
packer writes the pass into those words, the banks swap, and the combiner
drains the read bank carrier by carrier. The HARQ controller answers each
retransmission header with stored beats, which the combiner adds to the data
beats of that window. From release 1.1 ``harq_in_tlast`` ends a stored
stream, and a wait ends a stream that stops, so a stream that has lost or
gained beats no longer holds up the top. Three Murphi models check this chain
as :doc:`interface` describes it: a message model of the whole east side, a
message model of the stored streams, and a cycle model of the bank control
pipeline.

Running the models
------------------

You need the rumur package (``apt-get install rumur``) and a C compiler. From
the top of the checkout, run:

.. code-block:: sh

   make -f mk/model.mk model

Each model is translated by rumur, compiled with ``cc -O2 -mcx16`` and checked
on one thread, with its C code, binary and log in ``build/model/``. A run
fails when it finds an error, misses a cover point or runs for more than
5 minutes, and the target fails when rumur or the compiler is missing. The
target then runs every seeded fault (see `Results`_) and fails unless the
fault raises its own error, so you can see that each check is able to fail.
The one exception is fault 4 of the cycle model, which no port can show, and
which must pass like the model itself.

Message model
-------------

``model/protocol/llr_east.m`` has four kinds of agent. Each acts whenever its
guard allows, so the model covers every order of the messages between them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Agent
     - State
     - Messages sent
   * - Partition, one per carrier
     - up to two closed windows (the two halves), the pass under way
     - ``llr_request`` edges and ``llr_`` words, in order on one link
   * - Bank control and packer
     - write bank, one slot per bank and carrier (empty, granted, complete), ``llr_request`` as seen
     - ``cfg_grant``
   * - Read side and combiner
     - drain position, read queue
     - header and data beats on ``harq_out``
   * - HARQ controller
     - next window expected per carrier, stored beats owed
     - stored beats on ``harq_in``, only for headers seen, in header order

The controller takes ``harq_out`` beats and sends stored beats at any pace. A
message that its receiver does not expect in its present state is an error:
a grant during a pass or with no window waiting, a word for a slot that holds
no grant or lies in the other bank, a stored beat for another window, a data
beat without its header, and so on.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Model
     - Design
   * - Carriers
     - 2
     - 4
   * - Banks
     - 2, one slot per carrier
     - 2, 60 words per carrier
   * - Windows held in a partition
     - 2
     - 2
   * - Window length
     - 1 or 2 words
     - 4K words
   * - Window kind
     - new data or retransmission
     - the same
   * - Window tag
     - sequence number modulo 2
     - window and TTI numbers
   * - Link, grant path, read queue, ``harq_out``, ``harq_in``
     - 1 entry each
     - a few registers each

Two carriers stand for four because carriers meet only in the swap
condition, which treats every carrier alike, in the drain order and in the
packer. Two carriers already give every pairing of one carrier's state
(waiting, granted, passing, complete) with another's, in both drain orders.
The packer's round robin is the exception, and the cycle model covers it.

The code count of a window is chosen when its pass starts and its
retransmission flag when its header is formed, because nothing earlier
depends on either. Windows arrive without end, so the checked states include
the steady state.

Stored-stream model
-------------------

``model/protocol/llr_harq.m`` checks the combiner of release 1.1 against a
HARQ controller whose streams can break. The partitions and banks are left to
the message model. Instead, the read side starts windows of either carrier
and kind, one to three words long, in order per carrier, and reads them into
the read queue.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Agent
     - State
     - Actions
   * - Read side
     - the window being read, next sequence number per carrier
     - header and data words into the read queue
   * - Combiner
     - ``missing``, read queue, ``harq_out``, stored-beat buffer
     - passes, combines or discards; ends a stream at an early ``tlast`` or
       when the wait runs out
   * - HARQ controller
     - stored beats owed, in order; the window on ``harq_out``
     - stored beats on ``harq_in``; loses or repeats up to two of them per
       window

The combiner follows ``llr_combiner`` of release 1.1. A stored beat with
``tlast`` that is combined with any data word but the window's last sets
``missing``. While ``missing`` is set, a retransmission word leaves without a
stored beat, and every stored beat that is held or arrives reads as in error
(the ``mark`` input of the buffer). ``missing`` clears as the window's last
data word leaves. A matching stored beat that is taken while ``missing`` is
set is combined as in error, so its data beat keeps its own LLRs and carries
the error flag. At the ports that is the beat "taken and discarded" of
:doc:`interface`.

The 4,096-cycle wait is a rule with no count in it. It can fire while the
head word is a retransmission word that waits for its stored beat,
``missing`` is clear, ``harq_out`` is empty, no stored beat of the window is
held and the controller owes no stored beat. The last condition stands for
the controller's limit of 4,000 cycles in :doc:`interface`, which ends before
the wait can, because every stored beat taken restarts the wait. While
``harq_out`` is full the controller may hold its beats back, and the wait does
not count.

The controller loses or repeats the next beat that it owes, at most twice per
window. A stream that stops is a stream that has lost its last beats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Model
     - Design
   * - Carriers
     - 2
     - 4
   * - Window length
     - 1 to 3 words
     - 4K words
   * - Window tag
     - sequence number modulo 2
     - carrier, window and TTI numbers
   * - Read queue, ``harq_out``
     - 2 entries each
     - prefetch FIFO; sum register and port slice
   * - Stored-beat buffer
     - 2 entries
     - 2 entries (``llr_skid``)
   * - Faults of a stream
     - up to 2 lost or repeated beats per window
     - any

Each stored beat also carries two reference fields that the design never
reads: its place in the stream as sent, and a flag that is set when its
window's last data word leaves, after which the beat is left over. The model's
tags repeat every other window of a carrier, where the design's repeat only
after 16 TTIs. A retransmission window is therefore never started with the
tags of a stored beat that is still held or owed. Run 7 of the seeded faults
drops this rule (see `Findings`_).

Cycle model
-----------

``model/protocol/llr_bank_pipe.m`` updates every register of the bank control
path once per clock edge.

============================================  ==========  ==========
Path                                          Carrier 0   Carrier 1
============================================  ==========  ==========
``llr_request``, partition to bank control    2 stages    3 stages
``cfg_grant``, bank control to partition      2 stages    3 stages
``llr_`` beats, partition to packer           2 stages    3 stages
Staging words                                 2           2
============================================  ==========  ==========

The stage counts are those of the interface (partition register, top
register, and a spine register in the worst position). The bank control
decides grants and the swap in one cycle from registered state. A partition
drops ``llr_request`` in the cycle after it sees a grant, and raises it again
in the next cycle if its other half holds a closed window. Its first beat
follows the grant after any number of cycles, and the pass then runs at one
beat per cycle without back-pressure. A window is one word of four beats,
which is eight symbols at two lanes. The packer writes one staged word per
cycle, round robin. In any cycle it may instead give the write to one of the
two carriers outside the model, for at most three cycles in a row, so a staged
word waits as long as a round robin over four carriers allows. The read side
takes one word of the read bank in any cycle it chooses.

Properties
----------

The checks compare the design's state with reference records kept apart from
it. For example, the swap is checked against a record of every grant and its
bank, not against the swap condition itself.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Property
     - Model
     - Check
   * - Every stored beat is consumed exactly once, with the data of the window it is tagged for
     - message
     - the controller compares the stored tag of each combined beat with its word and its own order; a discarded stored beat is an error; at quiescence none is left
   * - Each carrier's windows leave ``harq_out`` in order, whole, with ``tlast`` on the last beat
     - message
     - the controller checks the sequence number, every word's tag, the beat count and ``tlast``
   * - No deadlock
     - message
     - liveness: from every state, a state with no window anywhere can be reached once partitions close no more windows; rumur's deadlock detection
   * - No swap while a granted pass is incomplete
     - both
     - at every swap, no grant into the write bank may lack its last word in the bank
   * - A granted carrier's words are never overwritten before they are drained
     - both
     - the packer writes only into a granted slot of that grant's bank, in word order; the read side reads only complete slots
   * - At most one grant per carrier and bank
     - cycle
     - count of grants per bank, cleared at a swap; a grant that reaches a partition during a pass or with no window waiting is an error
   * - No staging word lost
     - cycle
     - error when a word arrives with staging full
   * - Progress
     - cycle
     - liveness: from every state the empty state can be reached
   * - Every window leaves ``harq_out`` whole and in order, with ``tlast`` on
       its last data beat, whatever its stored stream did
     - stored
     - the controller checks the header order per carrier, every word's tags,
       the beat count and ``tlast``
   * - No deadlock
     - stored
     - rumur's deadlock detection; liveness: from every state, a state with
       no window, no stored beat and nothing owed can be reached
   * - A data beat with no stored beat carries the error flag
     - stored
     - checked on every retransmission data beat
   * - Once a stream has ended, every later data beat of its window carries
       the error flag
     - stored
     - the controller notes an early ``tlast`` and each flagged beat
   * - No stored beat is combined with a window whose tags it does not
       carry, nor with a later window that has its tags
     - stored
     - the stored beat's tags and its left-over flag, on every combined beat
   * - The stored beats that come ahead of a stream's first fault are
       combined with their own data beats, without the error flag
     - stored
     - the controller keeps the number of beats sent before the first fault
       of the window
   * - The next retransmission window after a broken stream is combined from
       its own first stored beat
     - stored
     - the same check on data beat 0, with its own error
   * - A new-data beat is never combined or flagged
     - stored
     - checked on every new-data beat

Each model also has cover points that must be hit, such as a grant in flight
while a swap is otherwise due, a stale ``llr_request`` seen after a grant, a
stored beat that waits for its word, and a swap due while a last word waits
in staging. The stored-stream model must see an early ``tlast``, a wait that
runs out, a left-over stored beat held through a new-data window and
discarded by a later retransmission window, a stored beat held when its
stream ends, and a retransmission window combined after a broken stream. A
model with a cover point that is never hit fails.

Results
-------

The figures come from ``make model`` for release 1.1, with each model on one
thread. The whole target, with every seeded fault and the compiles, takes
about 6 minutes. Run ``ninth_pass`` (``runs/ninth_pass.rst``) gave the same
state and rule counts for ``llr_east`` and ``llr_bank_pipe`` in 126 s and
48 s, beside a detailed route on 12 threads.

=========================  ==========  ============  ========  =================================
Run                        States      Rules fired   Time (s)  Result
=========================  ==========  ============  ========  =================================
``llr_east``               3,897,816   14,497,088    98        no error, every cover point hit
``llr_bank_pipe``          86,616      585,262       35        no error, every cover point hit
``llr_bank_pipe`` fault 4  87,544      590,320       37        no error, every cover point hit
``llr_harq``               659,256     1,698,832     11        no error, every cover point hit
=========================  ==========  ============  ========  =================================

Each seeded fault is a value of the ``VARIANT`` constant, which the make file
sets in a copy of the model.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Run
     - Fault
     - Error raised
   * - ``llr_east`` fault 1
     - swap condition ignores a grant whose first word has not arrived
     - bank swapped while a granted pass is incomplete
   * - ``llr_east`` fault 2
     - controller sends one stored beat that no header asked for
     - stored beat discarded as another window's
   * - ``llr_east`` fault 3
     - controller holds ``harq_out`` until the stored beats of the window have been taken
     - deadlock
   * - ``llr_bank_pipe`` fault 1
     - slot taken only when the first beat arrives
     - second grant to one carrier in one bank
   * - ``llr_bank_pipe`` fault 2
     - pass ends when ``llr_last`` reaches the top
     - bank swapped while a granted pass is incomplete
   * - ``llr_bank_pipe`` fault 3
     - grant and swap allowed in one cycle, with the grant's slot reserved in
       the old write bank
     - bank swapped in the cycle of a grant
   * - ``llr_bank_pipe`` fault 4
     - grant and swap allowed in one cycle, as ``llr_bank_ctrl.sv`` does
       without the swap term of its grant
     - none; the run must pass (see `Grant in the cycle of a swap`_)

   * - ``llr_harq`` fault 1
     - ``harq_in_tlast`` ignored and no wait, as in release 1.0
     - deadlock
   * - ``llr_harq`` fault 2
     - the wait also counts while ``harq_out`` is full
     - intact stored beat not combined with its own data beat
   * - ``llr_harq`` fault 3
     - ``missing`` not cleared at the window's last data beat
     - retransmission window after a broken stream not combined from its own
       first stored beat
   * - ``llr_harq`` fault 4
     - the mark sets only held entries, so an empty buffer reads as a good beat
     - data beat without a stored beat lacks the error flag
   * - ``llr_harq`` fault 5
     - stored beats matched on the carrier number alone
     - data combined with another window's stored beat
   * - ``llr_harq`` fault 6
     - the rest of a window dropped once its stream has ended
     - window not whole and in order on ``harq_out``
   * - ``llr_harq`` run 7
     - no fault: a retransmission window may reuse the tags of a held stored
       beat
     - left-over stored beat combined with a later window
   * - ``llr_harq`` fault 8
     - the wait counts only while a stored beat of another window is held
     - liveness "quiescence reachable" violated, checked without the deadlock
       search
   * - ``llr_harq`` fault 9
     - a new-data word takes a stored beat whose tags match
     - new-data beat combined or flagged
   * - ``llr_harq`` fault 10
     - the mark sets only free entries
     - error flag cleared within an ended stream


Each fault of ``llr_east`` and faults 1 to 3 of ``llr_bank_pipe`` read a
sentence of the interface in a way that its text allows, and `Decisions`_
gives the rule that excludes each of them. Fault 4 of ``llr_bank_pipe`` is the
grant that the top's RTL would allow in the cycle of a swap, and the model
must pass with it (see `Grant in the cycle of a swap`_). Fault 1 of
``llr_harq`` is the top of release 1.0, and its other faults are slips
against the 1.1 text of :doc:`interface`. Fault 8 is checked with
``--deadlock-detection off``, because its stuck states would otherwise end
the run as a deadlock before the liveness check. Every counterexample is
written out, step by step and with its expected outcome, in
``tests/cases/protocol_*.txt``. The top bench carries out the bench case at
the end of each file of the first two models, and every window is checked
against the model.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Run
     - What the run does
   * - ``protocol_swap_grant_in_flight.txt``, ``protocol_swap_grant_same_cycle.txt``
     - ``test=protocol``
     - carriers 0 and 1 at K = 1 after a reset, carrier 1's window 0 to 80
       cycles behind carrier 0's (every value), carrier 0's window first on
       ``harq_out``
   * - ``protocol_swap_last_word_staged.txt``
     - ``test=protocol``
     - four carriers at K = 1, carriers 1 to 3 released 0 to 8 cycles after
       carrier 0, in the 81 offset sets in which every pair of carriers meets
       at every pair of offsets; windows leave in carrier order
   * - ``protocol_harq_backpressure.txt``
     - ``test=protocol``
     - ``harq_out_tready`` low for 1,000 cycles after a K = 4 retransmission
       header while ``harq_in_tvalid`` stays high; ``harq_in_tready`` must fall
       within 5 stored beats
   * - ``protocol_unrequested_stored_beat.txt``
     - ``test=protocol``, ``test=tags``
     - one stored beat tagged for window 1 ahead of window 0's beats, which
       must be the only beat discarded; ``test=tags`` sends such beats at random
   * - ``protocol_stale_request.txt``
     - ``test=protocol``
     - five windows back to back at K = 1 on every carrier, so that a
       partition always has a closed window waiting when a stale grant could
       reach it; every window must leave ``harq_out`` once

The cases of the stored-stream model are not in the top bench yet. Each
needs a HARQ controller in the bench that can hold back, repeat and delay
stored beats, and a reference model that gives the combined beats of a broken
stream.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Case
     - Found by
     - What the run must do
   * - ``protocol_stored_tlast_lost.txt``
     - faults 1, 4, 8
     - stop a K = 1 stream before its ``tlast`` beat; the last data beat
       leaves flagged with its own LLRs, 4,096 cycles after
       ``harq_out_tvalid`` falls and not before
   * - ``protocol_stored_beat_lost.txt``
     - fault 6
     - lose stored beat 1 of 4; beats 2 and 3 are combined one data beat
       early, and data beat 3 leaves flagged at once, with ``tlast``
   * - ``protocol_wait_harq_out_full.txt``
     - fault 2
     - hold ``harq_out_tready`` low 5,000 cycles from the header; no data
       beat flagged
   * - ``protocol_next_window_after_break.txt``
     - fault 3
     - a whole stream right after a broken one, with and without a new-data
       window between; no flag in the second window
   * - ``protocol_stored_beat_repeated.txt``
     - fault 5
     - send stored beat 1 twice; the ``tlast`` beat is left over and is the
       only beat discarded, at the next retransmission window
   * - ``protocol_stored_beat_after_end.txt``
     - fault 10
     - lose beat 1 and send beat 3 twice back to back; the second copy is
       taken as in error and data beat 3 is flagged
   * - ``protocol_stored_tags_reused.txt``
     - run 7, fault 9
     - a left-over beat held through 15 short TTIs until its window and TTI
       numbers come round again (see `Findings`_)

The bench's watchdog must allow for the 4,096-cycle wait, and its end-of-run
check must count lost, repeated and left-over stored beats apart from the
beats that are combined exactly once.

The sweep of carrier 1 runs to 80 cycles rather than 40, because a pass at
K = 1 takes about 66 cycles from its grant to ``llr_last``. Only the longer
delays move carrier 1's grant past carrier 0's last word and the swap. The
bound of 5 stored beats is the combine latency bound of
:doc:`specification`, with each stored beat that the top holds taking one
stage of that path.

``cfg_grant`` lies inside ``llr_top``, and sign-off does not let a bench reach
inside the design, so the bench counts no grants. A second grant is seen
through its effect at the top ports: a pass written over another window's
words, or a window that leaves ``harq_out`` twice or not at all.

Decisions
---------

These rules were not stated, or could be read another way, before the models
ran. The models check the design with them, and the RTL must follow them.

* A grant holds back the swap from the cycle in which it is given until its
  last word has been written into the bank. With the pass counted from
  ``llr_first`` to ``llr_last``, the banks swap while a grant is on its way
  (``protocol_swap_grant_in_flight.txt``), or while the last word of a pass
  waits in staging behind other carriers
  (``protocol_swap_last_word_staged.txt``). :doc:`interface` now states this
  rule under "Order and arbitration".
* The bank control marks a carrier's slot as taken in the cycle of the grant.
  The top still sees ``llr_request`` high for three cycles after a grant with
  two stages each way, and for five with three. A slot that is taken only when
  the first beat brings its flag and word count gives a second grant in that
  time (``protocol_stale_request.txt``).
* A swap takes priority over a grant. When both are due in one cycle, the
  swap goes ahead and the grant follows in the next cycle into the new write
  bank, whose words are free (``protocol_swap_grant_same_cycle.txt``). The
  RTL keeps this rule, but breaking it there changes nothing at the ports
  (see `Grant in the cycle of a swap`_).
* The HARQ controller must accept every ``harq_out`` beat, header or data,
  without waiting for ``harq_in``. A controller that first sends all stored
  beats of a window deadlocks, because the top takes only a few stored beats
  ahead of their combined beats (``protocol_harq_backpressure.txt``).
  :doc:`interface` now states this under "Stored beats".
* A stored beat that no header asked for is discarded, as the interface
  states, and is lost to the controller. The model counts it as an error to
  show that the check works, and the top bench's runs ``test=protocol`` and
  ``test=tags`` test the discard.
* The drain of a bank ends when its last word has been read from the SRAM. The
  slot is free from then on, while that word may still wait in the read queue.
* The packer writes each word into the bank that is the write bank in the
  cycle of the write. A word written in the cycle in which a swap is decided
  goes to the old write bank.
* ``llr_request`` may rise again one cycle after its drop when the other half
  holds a closed window. The bank control needs no gap to tell the two
  windows apart, because it grants a carrier once per bank.
* The wait runs out only when the controller owes no stored beat and
  ``harq_out`` is empty. The stored-stream model reads the controller's limit
  of 4,000 cycles against the wait of 4,096 as this order of events, which is
  the only time it uses. A wait that also counts while ``harq_out`` is full
  flags a whole stream whose controller holds its beats back until it takes
  the header (``protocol_wait_harq_out_full.txt``).
* A matching stored beat that arrives after its window's stream has ended is
  combined as in error, one per data word, rather than discarded at once.
  Both give the same beats at the ports, and the model follows the RTL. The
  mark must reach held and free entries of the buffer alike
  (``protocol_stored_tlast_lost.txt``, ``protocol_stored_beat_after_end.txt``).
* A stored beat carries no word number, so after a lost beat the later beats
  are combined one data beat early, and nothing at the ports shows it until
  the early ``tlast``. The model checks the beats ahead of a stream's first
  fault against their own stored beats, and every beat after an early end or
  a wait for the error flag.
* The left-over beats of a window are discarded only by a later
  retransmission window. A new-data window leaves them in the buffer, as
  :doc:`interface` states. `Findings`_ gives the case that this rule leaves
  open.

Findings
--------

A left-over stored beat can meet a window with its own tags
(``protocol_stored_tags_reused.txt``). :doc:`interface` states that the next
retransmission window after a broken stream is combined from its own first
stored beat in every case. A stream with a repeated beat leaves its ``tlast``
beat over, and only a retransmission window discards it. If every window of
every carrier is new data for 16 TTIs, the beat is still held when its
carrier, window and TTI numbers come round again. When that window is a
retransmission, the top combines the old beat with its first data beat,
ends its stream early at the old ``tlast``, flags its other data beats and
leaves its own ``tlast`` beat over with the same tags. Run 7 shows the trace.
This stays open. The top could discard every stored beat that it holds while
a new-data data word passes, since the controller sends none before the
header of its window, or the interface could state the 16-TTI limit.

Grant in the cycle of a swap
----------------------------

Fault 4 of the cycle model is the fault that you get when you remove the
``~swap`` term from ``offer`` in ``llr_bank_ctrl.sv``. The swap clears
``used`` in the cycle of the grant, so the grant reserves no slot, and the
carrier's ``llr_request`` is still high at the top in the next cycle. The bank
control therefore grants the carrier again, into the new write bank, and
reserves its slot there. ``cfg_grant`` is high for two cycles instead of one.
The partition takes a grant only while its own ``llr_request`` is high, and it
drops ``llr_request`` when it takes the first cycle, so it ignores the second.
Exactly one pass runs, and its words are written into the new write bank,
under the slot reserved in the second cycle.

The fault can act only on a request that the top sees for the first time in
the cycle of a swap. A request seen in any earlier cycle has been granted
already, or waits because the carrier's slot is taken, and a taken slot masks
the grant in the cycle of the swap as well. A partition raises
``llr_request`` as its refine solve starts, and the refine solve takes 29
cycles. With the fault, the grant reaches the read sequencer 5 cycles after
the solve starts for carriers 0 and 1 (3 for carriers 2 and 3), one cycle
earlier than without it, and pass 2 starts when the solve ends in both
cases. From then on the partition and the bank control hold the same state
as in the correct design, so every port behaves the same in every cycle.

The model checks the part of this that does not depend on the solve time.
In variant 4 the partition ignores a grant that meets a low ``llr_request``,
as ``llr_read_seq.sv`` does, and every error check and the liveness check
pass, with the cover point "grant meets a low llr_request" hit. Three
changes to the variant show what holds the result:

* With a partition that takes every grant, the model reports "cfg_grant
  during an LLR pass", which is the second cycle of the grant.
* Without the second grant (a carrier with an open grant into the write bank
  is not granted again), the model reports "bank swapped while a granted pass
  is incomplete", because nothing then holds the swap for the first grant's
  pass.
* With the swap term kept, the cover point is never hit and the run fails,
  so the run does exercise the fault.

A simulation of the RTL with the fault planted and without it, over the 12
bench runs and 72 more runs with other seeds (``random``, ``protocol``,
``stall`` and ``workload``), gave the same values on every output port in
every cycle. The fault acted 28 times in those runs. These simulations and
the three changed models were run on copies outside the repository's
targets. The bench therefore
cannot catch it, and :doc:`verification` lists it as a miss.

What the models leave out
-------------------------

* The west side: symbols, configuration beats, the ``sym_`` queue and its
  credit flow, and window closing, which is a free event.
* Error handling: windows in error, windows dropped at a TTI start, K = 0,
  and stored beats with the error bit. In the message model a stored beat
  for another window is modelled only as the seeded fault, and the
  stored-stream model has only left-over beats of earlier windows.
* Data values and the LLR arithmetic. Words carry tags, and the checks compare
  tags.
* Reset.
* Window tags modulo 2 in the message model. A swap of two neighbouring
  windows or a single lost window is seen in the tag, and the word and count
  checks cover the rest.
* Deeper queues. Every channel of the message model holds one entry, which
  keeps order but not throughput.
* In the cycle model, windows of two words, the combiner and the HARQ
  controller. The read side is a free per-cycle enable. With windows of one or
  two words the cycle model's liveness check did not end within the 300 s
  limit in a trial of which no record is kept, so windows were cut to one
  word. A longer
  pass only holds a grant longer.
* In the stored-stream model, the partitions, the banks and the drain order,
  which the message model covers. The read side starts windows freely.
* The cycles of the combiner: the wait count, the registered ready of the
  stored-beat buffer, the cycle in which the mark reaches a free entry, and
  the margin of 96 cycles between the controller's limit and the wait. The
  bench cases check these at the ports.
* The restart of the wait by a stored beat of another window. The model may
  let the wait run out before such a beat is discarded.
* Streams that break more than twice in one window, windows of more than
  three words, stored beats with the error bit, stored beats that no header
  asked for, and long runs of left-over beats.
* Reuse of a held stored beat's tags, which the model forbids outside run 7
  (see `Findings`_).
* Fairness and latency. Liveness shows that quiescence can be reached from
  every state, not that every schedule reaches it or how soon.
