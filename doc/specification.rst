Specification
=============

Ubrique-LLR is the soft demapper of a four-carrier HSDPA receiver. It takes
despread 64QAM symbols of up to 15 SF16 codes per carrier, estimates the
constellation amplitude and the noise of each window of 32 symbols per code
without pilots, and produces six max-log LLRs per symbol, clipped to 5 bits.
The LLRs of a window are combined with the stored soft bits of earlier
transmissions and leave on a 256-bit stream to the HARQ memory controller.

The design has two levels. ``llr_carrier`` is a hardened partition, placed
four times as ``u_carrier0`` to ``u_carrier3``. ``llr_top`` holds the four
parsers, the packer, the window buffer of two banks and the HARQ combiner.
Ports, beat formats and order rules are in :doc:`interface`, the floorplan is
in :doc:`floorplan` and the clock, reset and scan plan in :doc:`clocking`.

Data flow
---------

A carrier's stream enters its parser on the west edge. The parser registers
it, turns configuration beats into ``cfg_`` beats and passes both kinds to
the partition, which queues them in order. The partition writes symbol pairs
into one half of its window memory and accumulates the second and fourth
moments as it writes. When a window is complete, the partition solves for the
blind amplitude, reads the window once to refine the amplitude and the noise
from 64QAM decisions, solves again for one LLR scale, and then, on the top's
grant, reads the window a second time and sends the LLRs to the packer. The
packer collects eight symbols into one 240-bit word and writes it into the
write bank. When the banks swap, the combiner drains the full bank carrier by
carrier to the east edge, adding stored soft bits for retransmissions.

Windows
-------

A window holds 32 consecutive symbols of each of the K codes of a carrier,
n = 32K symbols. A TTI holds 15 windows. The partition's window memory is two
256 x 64 halves, ``u_half0`` and ``u_half1``. One word holds two consecutive
symbols of one code, the even one in bits 31:0 and the odd one in bits 63:32,
each as I in the low and Q in the high 16 bits. The word address is
16 x code + (symbol mod 32) / 2, so a linear read gives code order.

The write side keeps a count of symbols received in the TTI for each code.
A symbol of code c takes position s, the code's count, and the count then
advances. With w the open window:

* s in window w is written.
* s = 32(w + 1), the lead symbol of the next window, is written to the next
  window's half.
* any other s within the TTI is a contract breach: dropped, with its window
  marked in error.

The open window closes when every code's count has reached 32(w + 1). Its
half then belongs to the read side until the window's last LLR beat has been
sent, and the next window opens in the other half. The partition holds a
symbol in its queue while the half it needs is still being read, so
``sym_ready`` falls by the queue's threshold. Each window keeps the
configuration of its TTI, its window and TTI numbers and its error flag.

Moments
-------

Every symbol written to a window adds to two sums, with I and Q as signed
integers:

.. code-block:: text

   p  = I*I + Q*Q                  (unsigned, at most 2^31)
   r  = (p + 2^11) >> 12           (p rounded to 20 bits)
   S2 = sum of p                   (40 bits)
   S4 = sum of r*r                 (47 bits)

Means use the reciprocal table W[K] = floor((524288 + K) / (2K)), which is
262144 / K rounded:

==  ======  ==  ======  ==  ======  ==  ======  ==  ======
K   W[K]    K   W[K]    K   W[K]    K   W[K]    K   W[K]
==  ======  ==  ======  ==  ======  ==  ======  ==  ======
1   262144  4   65536   7   37449   10  26214   13  20165
2   131072  5   52429   8   32768   11  23831   14  18725
3   87381   6   43691   9   29127   12  21845   15  17476
==  ======  ==  ======  ==  ======  ==  ======  ==  ======

Blind solve
-----------

The fourth moment of 64QAM is 29/21 of the squared second moment, and for
circular Gaussian noise 2 M2^2 - M4 = (13/21) S^2, with S the signal power
(42 A^2, A half the level spacing). In integers, with >> a shift toward minus
infinity and isqrt the floor of the square root:

.. code-block:: text

   m2  = (S2 * W[K]) >> 23                 mean of p
   m4  = (S4 * W[K]) >> 23                 mean of r*r
   D   = ((m2 * m2) >> 23) - m4            2 M2^2 - M4, in units of 2^24
   D   = 0 where D < 0
   V   = (D * 105868) >> 16                about D * 21/13
   S   = isqrt(V << 8) << 8                signal power
   A16 = isqrt((S * 6242) >> 10)           16 * sqrt(S / 42)

A16 is the blind amplitude in units of 1/16 LSB. The blind noise is not
needed, because the LLR scale comes from the refined estimate.

Decision-directed pass
----------------------

The first read pass slices each component x (I or Q) of every symbol with
the blind amplitude and accumulates two sums:

.. code-block:: text

   u = |16 x|
   L = 1 if u < 2 A16, 3 if u < 4 A16, 5 if u < 6 A16, else 7
   C = sum over both components of |x| * L       (28 bits)
   E = sum over both components of L * L         (16 bits)

C is the sum of Re(y conj(d)) and E the sum of the squared magnitudes of the
decisions d.

Refine solve
------------

.. code-block:: text

   A'   = 0 where A16 = 0, else floor(16 C / E)   refined amplitude, 1/16 LSB
   R    = S2 - ((C * A') >> 4)                    residual energy, 0 if negative
   var  = max(1, (R * W[K]) >> 24)                noise per dimension, LSB^2
   Num  = scale * A'

The residual follows from S2, the sum of the squared magnitudes of y, because
the sum of the squared magnitudes of y - A'd equals S2 - C A' when A' = C / E. The floor of one LSB keeps a noiseless
window finite.

The LLR scale is a 12-bit mantissa G and an exponent e with
G / 2^e = Num / var, to 12 significant bits:

* Num = 0: G = 0, e = 0.
* Otherwise e = 11 - floor(log2(Num / var)) and G = floor(Num * 2^e / var),
  so that 2048 <= G < 4096 (for negative e, the floor of Num / (var * 2^-e)).
* e < -12: G = 4095, e = -12.
* e > 27: G = 0, e = 27.

The two limits change no LLR: below -12 every LLR with a nonzero term is at
the clip, and above 27 every LLR rounds to 0.

LLR pass
--------

The second read pass computes, for each component x with u = 16 abs(x) and the
refined amplitude A', three terms t in units of 1/16 LSB, taken from the exact
max-log distances of the Gray-labelled 8-level component:

================  ===============  ====================
Bit               Region of u      t
================  ===============  ====================
sign (i1, q1)     u < 2A'          4 u
                  u < 4A'          8 u - 8 A'
                  u < 6A'          12 u - 24 A'
                  otherwise        16 u - 48 A'
outer (i2, q2)    u < 2A'          24 A' - 8 u
                  u < 6A'          16 A' - 4 u
                  otherwise        40 A' - 8 u
inner (i3, q3)    u < 4A'          4 u - 8 A'
                  otherwise        24 A' - 4 u
================  ===============  ====================

The sign term takes the sign of x (negated for x < 0); the other two do not
depend on it. The terms are continuous at every region edge, so the result
does not depend on which side of an edge a tie falls. The component levels
are labelled by TS 25.213, the 64QAM mapping of HS-PDSCH: the sign bit is 0
for a positive level, the outer bit is 0 for levels 1 and 3, and the inner bit
is 0 for levels 3 and 5.

Each term gives one LLR:

.. code-block:: text

   P   = t * G                            signed, |P| < 2^38
   s   = e + 13                           1 to 40
   m   = (|P| + 2^(s-1)) >> s             rounded half away from zero
   LLR = sign(P) * min(m, clip)

clip is 0 for a window in error, so all its LLRs are 0. A window whose blind
amplitude is 0 has A' = 0 and so LLRs of 0, with no error flag. This happens
for all-zero input, for pure noise in a third to a half of windows, for a
negative radicand, or for a mean symbol power below about 11,000 LSB^2 (A
under 16 LSB). In real units each LLR is scale/16 x (d1 - d0) / (2 var) over
the squared distances d0 and d1 to the nearest levels with the bit at 0 and 1.

HARQ combining
--------------

For a retransmission window, each LLR is added to the stored soft bit at the
same place of the matching stored beat, and the sum is saturated to -15 to 15.
A stored beat with its error bit set counts as all zeros, and its combined
beat carries the error flag. A data beat that has no stored beat, because its
window's stored stream ended early or stopped, is combined with 0 and carries
the error flag too (see :doc:`interface`, "Stored streams that break the
rules"). New-data windows leave unchanged.

Throughput and latency
----------------------

Each demap lane takes one symbol per cycle, and the partition has L lanes
(the parameter ``LANES``). With L = 2 it reads one 64-bit word, two symbols,
per cycle, and with L = 1 one word every second cycle. A full 15-code window
takes 480 / L cycles per pass.

The window time is counted from the cycle in which the last symbol of a full
15-code window enters the partition at ``sym_valid`` to the cycle of its last
LLR beat. It is measured on a window whose read side is idle when it closes,
with the grant given as soon as it is asked for, so it includes both solves,
both passes and the pipelines but no wait behind an earlier window. Its bound
is 1,200 / L cycles. Under sustained input at one symbol per cycle a window
closes every 480 cycles, so at L = 1 the read side sets the rate and the
credit flow holds back the despreader.

Trial synthesis of the partition (run ``trial``) gave 32,473 cells at L = 1
and 43,583 at L = 2, against a plan of 26,000. The design uses L = 1, the
value nearest the plan, and the partition's planned size is corrected to
32,000 cells. The top's own logic synthesized to 16,042 cells in the same
run.

The combine latency is counted from the cycle in which a stored beat that
answers a header is taken on ``harq_in`` to the cycle in which its combined beat is offered on
``harq_out``, with ``harq_out_tready`` high. Its bound is 5 cycles.

Reference model
---------------

``model/llr_model_pkg.sv`` computes every figure above in the same integer
steps. The benches compare each LLR beat, each header and each combined beat
with it. The order of windows between carriers is free (see
:doc:`interface`), so the top bench compares each carrier's stream on its own.

RTL freeze
----------

The RTL is frozen. From the commit that adds this section, an RTL change needs
a reason from a report, a review or a failing test, and the commit message
gives it. The last change before the freeze made the ``harq_out`` outputs plain
register outputs (``llr_port_slice``), because the top placement of run
``trial`` left no margin on the 470 ps output budget.

The frozen partition netlist has 32,471 cells in sign-off's count of the
synthesized netlist (LANES = 1, both macros included, run ``eleventh_pass``).
Its outline follows from it at 54% starting utilization (53.95% by ``make
carrier-utilization`` in run ``eleventh_pass``) and stays at 123.12 x 84.78 um.
The top's die follows from the outline, as :doc:`floorplan` derives it.
