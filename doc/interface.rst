Interface
=========

This chapter gives everything that is seen at the ports of ``llr_top`` and
``llr_carrier``: the signals, the beat formats, the order rules and the outcome
of every error case. The arithmetic behind the LLR values is in
:doc:`specification`. All signals are sampled on the rising edge of ``clk``.
A transfer on a valid/ready pair takes place in a cycle in which both are high.

Top-level ports
---------------

West edge, one stream for each carrier c = 0 to 3:

=================  =====  ======  ==============================================
Port               Width  Dir     Meaning
=================  =====  ======  ==============================================
``sym<c>_valid``   1      in      beat offered
``sym<c>_ready``   1      out     beat taken; a register output
``sym<c>_i``       16     in      in-phase sample, two's complement
``sym<c>_q``       16     in      quadrature sample, two's complement
``sym<c>_code``    4      in      code position in the carrier's allocation
``sym<c>_tag``     2      in      beat kind, see `Symbol tags`_
=================  =====  ======  ==============================================

East edge, both AXI4-Stream interfaces to the HARQ memory controller:

=====================  =====  ====  ============================================
Port                   Width  Dir   Meaning
=====================  =====  ====  ============================================
``harq_in_tvalid``     1      in    stored soft-bit beat offered
``harq_in_tready``     1      out   beat taken; a register output
``harq_in_tdata``      256    in    48 stored soft bits in bits 239:0; bits
                                    255:240 are ignored
``harq_in_tlast``      1      in    last stored beat of a window
``harq_in_tuser``      11     in    see `Stored beats`_
``harq_out_tvalid``    1      out   beat offered; a register output
``harq_out_tready``    1      in    beat taken
``harq_out_tdata``     256    out   header or 48 combined LLRs in bits 239:0
``harq_out_tlast``     1      out   last data beat of a window
``harq_out_tuser``     13     out   see `Output beats`_
=====================  =====  ====  ============================================

``harq_out_tdata``, ``harq_out_tlast`` and ``harq_out_tuser`` are register
outputs too, with no logic between the register and the pin. Bits 255:240 of
``harq_out_tdata`` are tied to 0 and have no register.

South edge:

================  =====  ===  ===================================================
Port              Width  Dir  Meaning
================  =====  ===  ===================================================
``clk``           1      in   the only clock, 1.125 GHz in function
``rst_n``         1      in   reset, active low, asynchronous to ``clk``
``scan_en``       1      in   scan shift enable
``test_mode``     1      in   1 in every scan mode; bypasses the reset synchronizer
``scan_in``       20     in   chains 0 to 3 of the top, then 4 for each carrier
``scan_out``      20     out  chain outputs, in the same order
================  =====  ===  ===================================================

Chains 4c + 4 to 4c + 7 are the chains of ``u_carrier<c>``.

Symbol tags
-----------

=====  ===================================================================
Tag    Beat
=====  ===================================================================
0      data symbol
1      data symbol that is the first symbol of a TTI
2      configuration beat, see `Configuration beat`_
3      reserved; the beat is taken and discarded
=====  ===================================================================

Exactly one beat per carrier and TTI carries tag 1. It is the first data
symbol of the TTI on its code, in practice symbol 0 of code 0.

Configuration beat
------------------

One configuration beat arrives before the TTI-start symbol of each TTI whose
settings change. Its fields lie in the I and Q words. Reserved bits are
ignored.

===========  =========  ==========================================================
Field        Bits       Meaning
===========  =========  ==========================================================
codes        I[3:0]     code count K, 0 to 15
retx         I[4]       1 for a retransmission, 0 for new data
scale        Q[7:0]     LLR scale, unsigned with four fractional bits (16 is 1.0)
clip         Q[11:8]    largest LLR magnitude, 0 to 15
===========  =========  ==========================================================

A configuration beat sets the pending configuration of its carrier. The
pending configuration is taken over at the next TTI-start symbol and holds for
every window of that TTI. A TTI without a configuration beat keeps the
previous TTI's settings. After reset the pending configuration is K = 0,
retx = 0, scale = 0 and clip = 0, so data sent before the first configuration
beat is dropped.

Symbol order contract
---------------------

Symbols of one code arrive in time order. Codes may interleave, within these
rules, where w counts the 32-symbol windows of the TTI:

* No code's symbol 32w + 1 arrives before every active code has delivered
  symbol 32w - 1. A code can therefore lead the others by one symbol at a
  window boundary and by no more.
* No configuration beat and no TTI-start symbol arrives before every active
  code has delivered its last symbol (symbol 479) of the previous TTI.
* A TTI has 480 symbols per code, which is 15 windows.

The despreader numbers its outputs by position in the allocation, so
``sym<c>_code`` runs from 0 to K - 1, whatever the channelization codes are.

Error cases
-----------

The outcome of each case is fixed. The error flag of a window travels to
``harq_out_tuser`` and every LLR of a window in error is 0.

==================================  ================================================
Case                                Outcome
==================================  ================================================
code position at or above K         symbol dropped; the open window, if any, is
                                    in error
K = 0                               every data symbol dropped; no window is formed
data before the first TTI start     dropped
symbol 32w + 1 or later of a code   symbol dropped, the code's count still
while window w - 1 is open          advances; the symbol's own window is in error
more than 480 symbols of a code     dropped
TTI start with a window open        the open window is dropped, with all its
                                    symbols; no LLRs and no header leave for it
reserved tag                        beat discarded
stored beat for another window      beat taken and discarded, see `Stored beats`_
stored beat with its error bit      stored bits taken as 0; its combined beat
                                    carries the error flag
stored stream ends early, with      the window's later data beats are combined
``tlast`` before the window's last  with 0 and carry the error flag, see
data beat                           `Stored streams that break the rules`_
stored stream stops without         the same, after the wait given in
``tlast``                           `Stored streams that break the rules`_
stored stream longer than 4K        the first 4K beats are combined in order; the
beats, or a beat repeated           rest are taken and discarded
==================================  ================================================

A lost symbol cannot be seen at the input, since the interface carries no
symbol number. The code then runs one symbol late until the next TTI start,
and each window in which another code then leads it by more than the contract
allows is in error. The last window of that TTI is dropped as a short window.
Window and TTI numbers in ``harq_out_tuser`` let the HARQ controller see which
window is missing.

Output beats
------------

Every window leaves ``harq_out`` as one header beat followed by 4K data beats.
The last data beat has ``harq_out_tlast`` set; the header has it clear. Each
data beat of a new-data window, and each data beat after its window's stored
stream has ended, is offered in the cycle after the previous beat of its
window is taken.

============  =======  ===========================================================
Field         Bits     Meaning
============  =======  ===========================================================
header        [0]      1 for the header beat
carrier       [2:1]    carrier number
retx          [3]      retransmission, so the data beats are combined
error         [4]      window in error
window        [8:5]    window number within its TTI, 0 to 14
tti           [12:9]   TTI number of the carrier, modulo 16
============  =======  ===========================================================

These are the bits of ``harq_out_tuser``, the same on the header and on every
data beat of the window except the header bit, and except the error bit of a
combined beat whose stored beat has its error bit set or that has no stored
beat because its window's stored stream has ended (see `Stored streams that
break the rules`_).
The header beat's ``tdata[3:0]`` holds K and the rest of its ``tdata`` is 0.
The TTI number counts TTI-start symbols of the carrier since reset, starting
from 0.

A data beat holds eight symbols, 48 LLRs of 5 bits each, two's complement.
Symbol j (0 to 7) occupies ``tdata[30j+29:30j]``, and within a symbol LLR k
occupies bits 5k+4 to 5k, in the order i1, q1, i2, q2, i3, q3. Bits 255:240
are 0. Data beat m of a window holds symbols 8m to 8m + 7 of the window in code
order: the 32 symbols of code 0, then those of code 1, and so on.

A positive LLR means that the bit is more likely 0.

Stored beats
------------

For a retransmission window, the HARQ controller answers the window's header
beat with exactly 4K stored beats, in the order of the data beats, each tagged
with the window's carrier, window and TTI numbers. The last of them has
``harq_in_tlast`` set and the others have it clear. The controller may send
them at any pace, except that the next stored beat that it owes must be
offered within 4,000 cycles of the later of ``harq_out_tvalid`` falling and
its previous stored beat being taken. It must accept every beat on
``harq_out``, header or data, without waiting for anything on ``harq_in``,
because the top takes only a few stored beats ahead of their combined beats.
It sends no stored beat that no header asked for, and it needs no knowledge of
which windows share a buffer bank.

===========  =======  ==========================================================
Field        Bits     Meaning
===========  =======  ==========================================================
carrier      [1:0]    carrier number
window       [5:2]    window number
tti          [9:6]    TTI number
error        [10]     the stored bits are unusable
===========  =======  ==========================================================

These are the bits of ``harq_in_tuser``. Stored soft bit k of a beat sits in
``tdata[5k+4:5k]`` in the same layout as the LLRs. The combined LLR is the
sum of the LLR and the stored soft bit, saturated to -15 to 15.

Stored beats are matched in order against the data beats of the
retransmission window being combined, by order alone, since a stored beat
carries no word number. A stored beat whose carrier, window or TTI number
differs from that window is taken and discarded, and it does not count toward
the window's 4K stored beats. A stored beat that arrives while no
retransmission window is combined (the top is idle, or a new-data window
drains; a retransmission window is combined once its header is offered on
``harq_out``) waits until the next retransmission window, where it is
compared in the same way. The top holds at most two such beats, and
``harq_in_tready`` stays low after that.

Stored streams that break the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stored beats that match a window form its stored stream, and
``harq_in_tlast`` ends it. A stream that has lost or gained beats on the way
is handled as follows, so that the top never waits for a beat that will not
come:

* A stored beat with ``tlast`` that is combined with any data beat but the
  window's last ends the stream early. Each later data beat of the window is
  combined with 0 and carries the error flag, as if its stored beat had its
  error bit set. A matching stored beat that arrives during those data beats
  is taken and discarded.
* A stream that stops without ``tlast`` is ended in the same way. A data beat
  that waits for its stored beat ends the stream in the 4,096th consecutive
  cycle in which ``harq_out_tvalid`` is low and the top holds no stored beat.
  A stored beat taken on ``harq_in`` in that cycle is too late and is
  discarded. That data beat and each later one of the window are combined
  with 0 and carry the error flag.
* In a stream longer than 4K beats, the first 4K beats are combined in order
  with the window's data beats. The rest carry the window's tags but are
  left over once the window has left, so they are taken and discarded as
  stored beats for another window, at the latest while the next
  retransmission window is combined.
* A stored beat carries no word number, so a beat lost in mid-stream or a
  beat sent twice cannot be told from its neighbours. After a lost beat, the
  later beats are combined one data beat early and the stream ends early at
  its ``tlast`` beat. After a repeated beat, the later beats are combined one
  data beat late and the ``tlast`` beat is left over.

A stored beat is compared with a window when it reaches the front of the
top's two stored-beat entries while a data beat of a retransmission window
waits at the head of the read queue. A beat tagged for a window whose header
has not yet been taken on ``harq_out`` was not asked for, so it breaks the
rules above: it is discarded, or it is combined with its window if it is
still held when that window's first data beat arrives.

The next retransmission window is combined from its own first stored beat in
every case where the controller sends no beat ahead of its header, with one
limit. A left-over beat is discarded only by a retransmission window. If its
carrier's TTI numbers, which count modulo 16, come round to its own again
before any retransmission window is combined, the beat matches the window
that reuses its tags: it is combined with that window's first data beat and
ends its stream early. This takes 16 TTIs in which no retransmission window
is combined on any carrier after the fault. Streams that keep the rules above give the same ``harq_out``
beats, in the same cycles, as release 1.0, which ignored ``tlast``.

Order and arbitration
---------------------

The design makes these choices where requests meet:

* Windows of one carrier leave ``harq_out`` in the order of their TTI and
  window numbers, with dropped windows left out.
* The order between carriers is free. It depends on when each carrier's LLR
  pass ends, and the HARQ controller must read it from the header beats.
* The packer takes staging words from the four carriers round robin. Its order
  decides only which cycle a word is written, never its address.
* A buffer bank holds at most one window per carrier. The banks swap when the
  drain of the other bank has ended, every grant into the write bank has had
  its last word written into the bank, and at least one window in the write
  bank is complete. A grant counts from the cycle in which it is given, before
  its first beat arrives. A carrier with no such grant holds back no swap.
* Within a drained bank, carriers leave in increasing carrier number.
* A stored beat is combined only with the data word at the head of the read
  queue, so a prefetched word never meets a stored beat of another window.

Reset
-----

``rst_n`` must be low for at least 16 cycles of ``clk``. That covers the
two-flop synchronizer, the reset pipeline to each partition and inside it,
and one cycle of reset in every register, so every pipeline, queue and
handshake is empty afterwards.

From the second rising edge after ``rst_n`` falls until reset ends, every
ready and valid output (``sym<c>_ready``, ``harq_in_tready``,
``harq_out_tvalid``) is low, so no port accepts or offers a transfer while the
logic behind it is in reset. The first beats after reset can be offered in the
first cycle after ``rst_n`` rises; ``sym<c>_ready`` and ``harq_in_tready``
rise within 8 cycles after that. A beat taken at either of the first two
rising edges after ``rst_n`` falls is lost. Reset clears every window, the pending configuration, the TTI
numbers and the banks. The HARQ controller must be reset with the top, or
drop every stored beat that it owes when ``rst_n`` falls, because the TTI
numbers start again from 0 and a stale beat can carry the tags of a new
window. It offers no stored beat before the first retransmission header after
reset.

With ``test_mode`` = 1 the reset bypasses the synchronizer and every reset
pipeline register, so every register is reset at each rising edge at which
``rst_n`` is low, and a reset that spans one rising edge is enough.

Partition ports
---------------

``llr_carrier`` has these ports. Every one is registered inside the
partition, and the top registers them on its side too.

==================  ======  ====  ================================================
Port                Width   Dir   Meaning
==================  ======  ====  ================================================
``clk``             1       in    clock
``rst_n``           1       in    synchronous reset from the top, active low
``scan_en``         1       in    scan shift enable
``test_mode``       1       in    bypasses the reset pipeline
``scan_in``         4       in    chain inputs
``scan_out``        4       out   chain outputs
``sym_valid``       1       in    data symbol
``sym_first``       1       in    first symbol of a TTI
``sym_code``        4       in    code position
``sym_i``           16      in    in-phase sample
``sym_q``           16      in    quadrature sample
``cfg_valid``       1       in    configuration beat; never with ``sym_valid``
``cfg_codes``       4       in    code count K
``cfg_retx``        1       in    retransmission
``cfg_scale``       8       in    LLR scale
``cfg_clip``        4       in    LLR clip
``sym_ready``       1       out   at least 8 of the 16 queue entries are free
``cfg_grant``       1       in    one-cycle grant for one LLR pass
``llr_request``     1       out   a window waits for its grant
``llr_valid``       1       out   LLR beat
``llr_first``       1       out   first beat of a window
``llr_last``        1       out   last beat of a window
``llr_data``        30L     out   L symbols of 30 bits, symbol 0 in the low bits
``llr_codes``       4       out   K of the window, valid on the first beat
``llr_retx``        1       out   retransmission flag, valid on the first beat
``llr_error``       1       out   window in error, valid on the first beat
``llr_window``      4       out   window number, valid on the first beat
``llr_tti``         4       out   TTI number, valid on the first beat
==================  ======  ====  ================================================

L is the number of demap lanes, the parameter ``LANES`` (1 or 2).

Symbols and configuration beats share one queue of 16 entries, so a
configuration beat takes effect in order with the symbols around it. The top
may send a beat in any cycle in which its registered copy of ``sym_ready`` is
high. The threshold of 8 free entries covers a round trip of up to three
register stages each way on the top's side of the partition's ports plus the
queue's own register, which is the worst of the four partition positions.

The partition raises ``llr_request`` when a window has closed and waits for
its second read pass. The top answers with a one-cycle ``cfg_grant`` when the
carrier's words in the write bank are free, and it grants a carrier at most
once per bank. Once granted, the partition sends its 32K / L beats at one
beat per cycle with no back-pressure, and drops ``llr_request`` by the second cycle after the grant until its
next window waits. ``llr_first`` and ``llr_last`` fall on the first and last beat
of the pass.
