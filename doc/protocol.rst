East-side protocol
==================

Windows leave ``llr_top`` through a chain of handshakes. A partition raises
``llr_request`` when a window waits for its LLR pass, the bank control answers
with ``cfg_grant`` when the carrier's words in the write bank are free, the
packer writes the pass into those words, the banks swap, and the combiner
drains the read bank carrier by carrier. The HARQ controller answers each
retransmission header with stored beats, which the combiner adds to the data
beats of that window. Two Murphi models check this chain as
:doc:`interface` describes it: a message model of the whole east side and a
cycle model of the bank control pipeline.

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

Each model also has cover points that must be hit, such as a grant in flight
while a swap is otherwise due, a stale ``llr_request`` seen after a grant, a
stored beat that waits for its word, and a swap due while a last word waits
in staging. A model with a cover point that is never hit fails.

Results
-------

The figures come from ``make -f mk/model.mk -j3 model`` for release 1.1,
which added fault 4 of the cycle model, with each model on one thread. The
two models give the same state and rule counts as in run ``ninth_pass``
(``runs/ninth_pass.rst``), where they ran beside a detailed route in 126 s
and 48 s.

=========================  ==========  ============  ========  =================================
Run                        States      Rules fired   Time (s)  Result
=========================  ==========  ============  ========  =================================
``llr_east``               3,897,816   14,497,088    113       no error, every cover point hit
``llr_bank_pipe``          86,616      585,262       35        no error, every cover point hit
``llr_bank_pipe`` fault 4  87,544      590,320       37        no error, every cover point hit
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

Faults 1 to 3 each read a sentence of the interface in a way that its text
allows. The next section gives the rule that excludes each of them. Every
counterexample is written out, step by step and with its expected outcome, in
``tests/cases/protocol_*.txt``. The top bench carries out the bench case at
the end of each file, and every window is checked against the model.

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
  and stored beats with the error bit. A stored beat for another window is
  modelled only as the seeded fault.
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
* Fairness and latency. Liveness shows that quiescence can be reached from
  every state, not that every schedule reaches it or how soon.
