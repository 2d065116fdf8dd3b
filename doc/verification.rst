Verification
============

Two self-checking benches, one for each level, compare every beat at the
ports with the reference model ``model/llr_model_pkg.sv``. The model computes
each step of :doc:`specification` in the same integers and applies the
write-side rules of :doc:`interface` to the stimulus, so a bench predicts every
LLR bit, every header and ``tuser`` field and every beat count. A run fails on
a missing or extra beat, checks at its end that every expected window and
every stored beat has been used exactly once, and stops on a watchdog.

You run both benches with ``make bench``, which builds them with Verilator and
the simulation models in ``tb/models/`` and runs every entry of the
``bench`` lists in ``designs/llr_carrier.json`` and ``designs/llr_top.json``.
Sign-off runs the same lists with its own macro models (``signoff run
signoff/NAME.toml --only design,bench``).

Partition bench
---------------

``tb/llr_carrier_tb.sv`` drives ``sym_`` and ``cfg_`` beats through 0 to 3
register stages each way and sends only while its own delayed copy of
``sym_ready`` is high, as the top does. It answers ``llr_request`` with a
grant, at once or after a delay.

=========================  ================================================  ==============
Run                        What it checks                                    Findings
=========================  ================================================  ==============
workload                   K = 15 at 20 dB at full rate, then full windows   figures
                           closing into an idle partition
dr01                       noiseless A = 1000, 20 dB, pure noise, all-zero   DR-01
                           window, full scale at the clip
credit, 0 and 3 stages     K = 1, 2 and 3 back to back and with gaps         DR-03, case 3
grant_delay                grants held 200 to 700 cycles                     DR-05
errors                     early data, K = 0, leads, breaches, a lost        DR-06, case 4
                           symbol, codes at and above K, short TTIs
codes                      K = 15 with every index, K = 5 with index 11      DR-07
reset, 0 and 3 stages      16-cycle resets from a random start, mid-pass     reset rules
                           and while waiting for a grant, a send in the
                           first cycle after reset
random, three seeds        all of the above mixed                            all
=========================  ================================================  ==============

The workload run prints ``FIGURE window_cycles`` (the largest of six full
15-code windows that close into an idle read side) and ``FIGURE lanes`` (from
the number of beats per window).

Top bench
---------

``tb/llr_top_tb.sv`` drives four carriers and a HARQ controller model that
answers each retransmission header with its stored beats at a random pace,
and sends no stored beat that no header asked for. Since the order between
carriers is free, it checks each carrier's stream on its own.

=========================  ================================================  ==============
Run                        What it checks                                    Findings
=========================  ================================================  ==============
workload                   four carriers with retransmissions, sustained     figures, power
dr02                       retransmission flag toggling every TTI, codes     DR-02
                           15, 0, 15, packet and first symbol back to back,
                           1,000-cycle stalls of ``harq_out_tready``
stall                      600-cycle stalls with gaps per carrier            DR-05, case 5
reset, two seeds           resets with ``harq_out`` stalled and a carrier    DR-08
                           stalled, random start, a beat offered in the
                           first cycle, readies within 8 cycles
race                       carriers 0 and 1 retransmit with K = 15 and 1     case 1
tags                       stored beats with wrong tags and with the error   case 4,
                           bit, then the broken stored streams below         release 1.1
errors                     the write-side error set on every carrier         DR-06, DR-07
test_mode                  one-cycle resets in mid-traffic with              reset bypass
                           ``test_mode`` high
random, two seeds          all of the above mixed, with one retransmission   all
                           window in ten given a broken stored stream
protocol                   the cases in ``tests/cases/protocol_*.txt``       model cases
                           (see :doc:`protocol`)
=========================  ================================================  ==============

The workload run prints ``FIGURE combine_latency``, the largest latency from
a stored beat taken on ``harq_in`` to its combined beat on ``harq_out``.
``test=protocol`` takes about 2.1 s of CPU time.

Planted faults
--------------

The checks of the top bench are tried on planted faults. Each fault is a
patch to ``rtl/`` or ``tb/`` in ``tests/cases/faults/`` with an entry in
``signoff/llr_top.toml``, and sign-off plants it in a copy of the project and
its build folder and requires the named run to fail (``signoff run
signoff/llr_top.toml --only faults``).

========================  ==============================================  ========  ==========================================
Patch                     Fault                                           Run       First error of the run
========================  ==============================================  ========  ==========================================
grant_without_request     a free slot is granted whether or not           protocol  watchdog, because the slots are taken at
                          ``llr_request`` is high                                   reset by grants that no partition takes
harq_in_ready_stuck       ``harq_in_tready`` held high outside reset      protocol  ``harq_in_tready`` still high after 6
                                                                                    stored beats, bound 5
stored_bound_four         the bench's bound of 5 stored beats set to 4    protocol  ``harq_in_tready`` still high after 5
                                                                                    stored beats, bound 4
drain_descending          a bank drained in decreasing carrier order      protocol  carrier 1 leaves ``harq_out`` in place 0
stored_match_carrier      stored beats matched on the carrier number      protocol  window 0 combined with the beat tagged
                          alone                                                     for window 1
swap_ignores_grant        a grant holds back the swap only from its       stall     carrier 0 window 11 differs from the model
                          first beat
slot_at_first_beat        the slot taken at the first beat, not at the    stall     carrier 0 window 11 differs from the model
                          grant, so stale requests are granted again
========================  ==============================================  ========  ==========================================

``test=protocol`` passes on the last two, because the bench cannot see
``cfg_grant`` and these faults do damage only while a grant waits for the
bank. The ``stall``, ``dr02`` and ``workload`` runs and ``random`` with seed 1
fail on both.

A grant allowed in the cycle of a swap (``offer`` in ``llr_bank_ctrl.sv``
without its ``~swap`` term) is missed by every run and has no entry. It
changes no output port in any cycle, so no bench can catch it. The reason is
given in :doc:`protocol` under "Grant in the cycle of a swap", and fault 4 of
the cycle model checks the protocol with it.

Stored streams that break the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The HARQ controller model can break the stored stream of a chosen
retransmission window. The bench takes the stream as it is sent and pairs its
beats with the window's data beats by the rules in :doc:`interface` (section
"Stored streams that break the rules"). It predicts the data, ``tuser`` and
``tlast`` of every combined beat from that pairing. A data beat left without a
stored beat must carry its LLRs unchanged and the error flag. Stored beats
after an early ``tlast`` or past the window's 4K are spare, and the top must
take and discard them. The next retransmission window must be combined from
its own first stored beat.

A stream that stops without ``tlast`` is also timed. The bench counts the
wait as the top does, over cycles with ``harq_out_tvalid`` low, and restarts
it at every stored beat taken, whatever its tags. The data beat that ends a
stream must be offered after a wait of 4,096 to 4,101 cycles, which is the
wait plus the combine latency bound of 5 cycles. No other data beat may follow
a wait of 4,096 cycles or more. A window whose wait reaches 4,102 cycles fails
the run. ``test=tags`` then resets the top and goes on with its next case, and
every other run stops on a watchdog after 16,384 idle cycles on
``harq_out``.

``test=tags`` runs these cases after its wrong-tag traffic. Each broken window
is followed by a retransmission window of the same carrier whose stream keeps
the rules. Beats are counted from 0.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Case
     - Stored stream
     - Outcome checked on ``harq_out``
   * - lost
     - carrier 0, K = 2, beat 3 of 8 lost
     - beats 3 to 6 combined with the stored beat after their own, beat 7
       unchanged with the error flag
   * - lost_last
     - carrier 1, K = 1, the beat with ``tlast`` lost
     - beat 3 offered after the wait, unchanged with the error flag
   * - long
     - carrier 2, K = 3, a 13th beat carries ``tlast``, then a new-data
       window
     - all 12 beats combined, the spare beat discarded when the next
       retransmission window is combined
   * - repeat
     - carrier 3, K = 2, beat 4 sent twice
     - beats 5 to 7 combined with the stored beat before their own, the
       ``tlast`` beat discarded
   * - back_to_back
     - carrier 0, K = 1, two windows, ``tlast`` on beat 1 of the first while
       beats 2 and 3 are still sent
     - beats 2 and 3 unchanged with the error flag, stored beats 2 and 3
       discarded, the second window combined in full
   * - short
     - all four carriers at once, K = 1 to 4, ``tlast`` on beat 0, 2, 10
       and 7, nothing after it
     - every later beat unchanged with the error flag
   * - silent
     - carrier 2, K = 1, no stored beat
     - beat 0 offered after the wait, all four beats unchanged with the error
       flag
   * - stray
     - carrier 3, K = 2, the stream stops after 5 beats, and a beat for
       another TTI comes after 2,000 idle cycles
     - beat 5 offered after the wait counted from the stray beat, which
       restarts it
   * - pause
     - carrier 1, K = 1, beat 2 held until ``harq_out`` has been idle for
       3,990 cycles, which keeps the 4,000-cycle rule
     - every beat combined, with no error flag

``test=tags`` then repeats the faults that leave stored beats over, with a
slow controller. It offers each stored beat 3,900 cycles after
``harq_out_tvalid`` falls or after its previous stored beat is taken,
whichever is later, which keeps the 4,000-cycle rule, and ``harq_out_tready``
stays high. Each case is one retransmission TTI of carrier 0. The left-over
beats of window 0 are taken after the header of window 1 and ahead of its own
stored beats, so the wait of window 1 must restart at each of them. Every
window after the broken one must be combined from its own stored beats, and
only the data beats whose own stream has ended may carry the error flag. A
case whose stored beats are not all taken in time fails and resets the top.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Case
     - Stored stream
     - Outcome checked on ``harq_out``
   * - slow_repeat
     - K = 2, beat 1 of window 0 sent twice, 9 beats with ``tlast`` on the
       last, window 1 clean
     - window 0 combined as in repeat, its ``tlast`` beat discarded, window 1
       combined in full
   * - slow_long
     - K = 1, window 0 one beat long
     - both windows combined in full
   * - slow_early
     - K = 1, ``tlast`` on beat 0 of window 0 with beats 1 to 3 still sent
     - beats 1 to 3 of window 0 unchanged with the error flag, window 1
       combined in full
   * - slow_late
     - K = 1, beats 2 and 3 of window 0 held until 4,296 cycles after beat 1
       is taken
     - beat 2 of window 0 offered after the wait, beats 2 and 3 unchanged
       with the error flag, the late beats discarded, window 1 combined in
       full
   * - slow_chain
     - K = 1, beat 1 of window 0 sent twice, then five clean windows
     - all six windows combined in full

The random runs draw the fault of one retransmission window in ten from a
generator of their own: a lost beat, a stop without ``tlast``, an early
``tlast`` with nothing after it or with the rest still sent, one beat more,
or a repeated beat, at a random position.

Release 1.0 ignores ``harq_in_tlast``. On its RTL, ``test=tags`` fails in
lost, lost_last, short, silent and stray, where ``harq_out`` stays idle for
4,102 cycles, and in back_to_back, where beats 2 and 3 carry no error flag
and are combined with the trailing stored beats. Both random runs stop on the
watchdog. The long, repeat and pause cases pass on release 1.0 as well, since
release 1.0 already gives the outcome that the rules state for them. The
other nine runs, and ``test=tags`` up to its first broken stream, print the
same lines on both releases, cycle numbers included.

A combiner whose wait keeps counting while a stored beat of another window is
held fails stray, where beat 5 ends its stream after a wait of 2,097 cycles,
and every slow case, where the window after the broken one leaves in one
burst with the error flag before its own stored beats are taken. The other
eleven runs print the same lines with either wait. All twelve runs take about
18 s of CPU time together, ``test=tags`` 6 to 7 s of it, most of that in the
slow cases.

The checks were also tried on planted faults in copies of the release 1.1
combiner and stored-beat skid buffer, built and run outside the repository's
targets. Every one ended in
``BENCH FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Planted fault
     - First failing check
   * - wait of 4,000 cycles
     - beat ends a stream after 4,002 idle cycles (lost_last, silent, stray)
   * - wait of 3,900 cycles
     - the same, and beats 2 and 3 of pause carry the error flag
   * - wait of 4,100 cycles
     - ``harq_out`` idle for 4,102 cycles, then the beat after 4,102 (random
       run, seed 1)
   * - the end of a stream held for one data beat only
     - beat 3 of back_to_back combined with a trailing stored beat, and each
       later beat of short, silent and stray offered after 4,098 idle cycles
   * - stored beats matched on the carrier number alone
     - the spare beat of long combined with the next window's beat 0, and
       the same in repeat when long keeps the rules
   * - no error flag on a beat without a stored beat
     - ``tuser`` of beat 7 in lost
   * - at the end of a stream, only skid entry 0 marked in error
     - beat 3 of back_to_back combined with a trailing stored beat
   * - at the end of a stream, only skid entry 1 marked in error
     - beat 3 of lost_last without the error flag

For the carrier-number fault the bench copy left out the wrong-tag traffic
ahead of the cases, which would have stopped the run first, and a second copy
also left the long stream out.

Mutants
-------

Sign-off draws mutants of the RTL and runs both benches against each of them
(``signoff run signoff/llr_carrier.toml --only mutants``, and the same for
``signoff/llr_top.toml``). Every mutant that survives gets a better test, and
the design is never changed to remove one. A survivor stays listed below only
when no input sequence makes it visible at the ports.

These runs catch the survivors of the first mutant runs:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Run and check
   * - top
     - ``llr_write_side.sv:99``, code 14 of carrier 1 taken as in the next
       window only when ``ahead`` is 0
     - ``test=errors``. A lead TTI at K = 15 ends the error traffic of every
       carrier, with the codes leading from the last one down, so code 14
       sends its next symbol in the cycle in which a window closes. The mutant
       drops it, and the header of the next window carries an error flag that
       the model does not expect. ``test=test_mode`` also catches it, through
       a lead TTI at K = 15 among its random orders.
   * - top
     - ``llr_reset_pipe.sv:24``, a reset stage of carrier 3 not bypassed in
       test mode
     - ``test=test_mode``. One-cycle resets in mid-traffic with
       ``test_mode`` high. The late partition passes one more request or LLR
       beat to a top that has already left reset, so the banks stop swapping
       (watchdog) or a window comes out misaligned.
   * - carrier
     - ``llr_write_side.sv:102``, code 9 not held at the end of its TTI
     - ``test=errors``. The last TTI at K = 15 is followed by one large
       symbol on every code. The mutant writes it into the moment sums of the
       next window's half, so window 0 of the next TTI differs from the model.

With ``test_mode`` high the bench drives ``rst_n`` in step with ``clk``. It
expects every ready and valid output low from the first rising edge of reset,
and a reset that spans one rising edge to clear the top and every partition.

These survivors change nothing at the ports:

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Level
     - Mutant
     - Why no port shows it
   * - carrier
     - ``llr_write_side.sv:99``, code 1 also taken as in the next window when
       ``ahead`` is 0
     - ``in_window_next`` is read only in the closing cycle, and a window
       closes only when every active code has ``ahead`` of 1 or more. A code
       with ``ahead`` of 0 is then inactive, and its symbol is dropped either
       way.
   * - carrier
     - ``llr_read_seq.sv:304``, refined amplitude and scale loaded in every
       cycle without a refine start
     - The solver writes ``a_ref``, ``gain`` and ``shift`` only in steps 11
       and 28 of the refine solve (and during reset), before ``refine_done``,
       and only the LLRs of pass 2 depend on the loaded copies. Both copies
       agree from ``refine_done`` until the next refine solve, which starts
       after pass 2 has ended.
   * - carrier
     - ``llr_clk_gate.sv:13``, decision stage 3 of lane 0 not opened during
       reset
     - The registers behind this gate have no reset. They are loaded in every
       cycle in which stage 2 holds a valid decision, before stage 4 reads
       them.
   * - top
     - ``llr_write_side.sv:240``, count of code 10 in carrier 1 without reset
     - A code's count is read only for a symbol whose code is below K. K is 0
       from reset until the first TTI start, which clears the count in the
       same cycle.
   * - top
     - ``llr_read_seq.sv:354``, read address of carrier 0 loaded only between
       reads
     - With one lane a read is issued every second cycle and ``word`` moves
       only on an issue, so the address loaded between two reads is the one
       that the design loads. The addresses differ only while the half is idle
       or written.

The read address mutant would show with two lanes, where a pass issues a read
in every cycle. Only a partition bench at ``LANES = 2`` could catch it, and
the benches may not override parameters.

In the sign-off of run ``eleventh_pass`` the top's draw had 29 of 30 mutants
caught (96.7%; control 19 of 20), with ``llr_write_side.sv:240`` and
``llr_read_seq.sv:354`` as its survivors, and the partition's draw 29 of 30
caught and one proved equivalent (96.7%; control 18 of 20).

On release 1.1 (``signoff run signoff/llr_top.toml --only
lock,design,bench,coverage,mutants``), the top's draw has 29 of 30 caught
(96.7%; control 19 of 20, 95%), with the same two survivors. Four mutants
fall in ``llr_combiner.sv`` and ``llr_skid.sv``, and all are caught. The stop
of the wait counter (``timed_out`` stuck at 0) is caught by ``test=tags``. Coverage is 98.4% of lines and 98.2% of branches,
and no line or branch of ``llr_combiner.sv`` or ``llr_skid.sv`` is left
uncovered. A second draw (``--seed 2``) had 26 of 30 caught (control 18 of
20). Its two top-level mutants in the combiner and the skid buffers were
caught, and its six survivors lie in the partition's RTL (``llr_adder.sv``,
``llr_root_divider.sv``, ``llr_leading_zeros.sv``, ``llr_correlator.sv`` and
twice ``llr_write_side.sv``). They have not been analysed yet.

Survivor proofs
---------------

``make survivor-proofs`` proves each survivor of the top's draw equal to the
design at the ports of its module. It builds the mutated module from a patch
in ``tests/cases/survivors/``, puts it beside the unchanged module in a miter
and runs SymbiYosys. Both copies start from zeros, as in sign-off's own
mutant proofs, and every input is free in every cycle, ``rst_n`` included, so
a reset can arrive in any reachable state. A port is compared in every cycle,
except the memory address, which is compared only in the cycles in which it
reaches a macro (a write for ``write_address``, a read for ``read_address``).

=========================  =========================  ===============================
Mutant                     Proof                      Control, which must fail
=========================  =========================  ===============================
``llr_write_side.sv:240``  ``smtbmc`` with z3,        K keeps its value through reset
                           k-induction, lemmas        (``write_side_control.patch``)
``llr_read_seq.sv:354``    ``abc pdr``, witnesses by  both copies built with
                           ``aigsmt`` with z3         ``LANES = 2``, which read in
                                                      every cycle
=========================  =========================  ===============================

The write side keeps its clock gates and the kit cell's latch model
(``tb/models/ICGx1_ASAP7_75t_R.sv``), so each step of its proof is half a
clock cycle. Its lemmas state that every other register and every gate's
latch is equal in both copies, and that the count of code 10 differs only
while K is 0 and no window is open. Each control must end in a
counterexample. A proof that is undecided or cut off by its 900 s limit, a
control that passes, and a missing tool all fail the target.

The target writes one result file for each run in ``build/survivor_proofs/``
and the kept output in ``runs/survivor_proofs.txt``: the verdict, the engine
with its depth or induction length, and the seconds of every run. It takes
about three minutes, so CI does not run it. You run it by hand on the build
machine after a change to ``llr_write_side.sv``, ``llr_read_seq.sv``,
``llr_clk_gate.sv`` or the files in ``tests/cases/survivors/``, and before a
release, and commit the record that it writes.
``make survivor-proofs-selftest`` shows that a missing tool and a proof cut
off by its limit fail.

These proofs replace the earlier ones of the same two mutants, which were
made outside the repository's targets and left no record. A side-by-side
simulation of the partition and each mutant, also made outside the targets,
found no difference at any port over the 12 bench runs, 20 reset runs and
1,200,000 random cycles (3,479 resets of 1 to 24 cycles, traffic with and
without the protocol, stray grants, and ``test_mode`` and ``scan_en``
toggling), while the mutated registers differed in up to 1,099,081 cycles.
It is not repeated by any target.

Other checks
------------

============================  =================================================
Target                        What it does
============================  =================================================
``make model``                the Murphi models of :doc:`protocol`
``make check-fourstate``      Icarus runs of both levels from an unknown start;
                              no control output is unknown after reset (DR-08)
``make check-scan``           a pattern through every chain of the stitched
                              netlist, and every clock gate open in shift
``make check-targets-*``      the placed database and the flow settings against
                              the floorplan and scan targets
``make check-vt``             the SLVT share of each level
``make carrier-utilization``  starting utilization by the one definition (DR-09)
``make check-channels``       plain channels of the top at most 12 um (DR-04)
``make check-pin-tracks``     partition pins on the top's tracks (DR-10)
``make survivor-proofs``      the top's two mutant survivors proved equal to
                              the design at their module's ports, each beside
                              a control that must fail (replaces the earlier
                              proofs, of which no record was kept)
``make checks-selftest``      each own check on its seeded bad input, which it
                              must fail
============================  =================================================
