Signal quality analyzer specification
=====================================

The signal quality analyzer (level ``sqa``) measures the read signal of pressed
BD-ROM discs. It takes two timing-recovered samples per cycle from the front
end, equalizes them with an adaptive FIR filter toward the PR(1,2,2,2,1)
target, and detects two channel bits per cycle with a radix-4 Viterbi detector
on the 10-state trellis that remains after the 17PP minimum run length. Around
this detector it accumulates edge shift, asymmetry, amplitude and bit-error
statistics. Results are read over a 32-bit APB port or dumped on a 32-bit
valid/ready results stream. A 136-bit raw-capture bus passes through the block
with a fixed latency of two cycles.

The block is implemented flat on IHP SG13G2 with seven SRAM macros and closes
at 115 MHz. The same RTL is synthesized on sky130 as a reference netlist. Ports
and registers are specified in the *Signal quality analyzer interface*, and the
pairing of memories and cells between the two kits in the *Kit remap table*.

This specification describes release 1.1, which differs from release 1.0 only
in the frame-sync lock of the error counter. Release 1.0 locked on the first
corrected word alone, and release 1.1 confirms that lock on the second word
(section Frame sync and lock). The differences seen at the ports and registers
are:

* A candidate is compared once its 64 bits are written, 16 steps later than
  the 32 bits of release 1.0, so a first word can wait up to 16 steps longer
  with ``ecc_ready`` low.
* A match of the first word is provisional. ``STATUS.err_locked`` rises and
  both words are counted only when the second word agrees within five bits,
  so the counts read 0 between the two words.
* When the second word fails, the other candidates that passed the first word
  are tried, and after them each later candidate on both words.
* ``ERR_LOCK`` bits 13:8 give the disagreeing bits of the second word.
* ``COMMAND.err_stop`` during a provisional lock counts nothing, where release
  1.0 counted the first word. A second word more than 4,096 steps late leaves
  both words uncounted, where release 1.0 counted the first.
* In the reference model a start whose right candidate is missing locks a
  wrong sync in 0.009% of cases, where the first word alone did in 6.1%, and
  0.004% of the starts that the first word alone locks right lose their lock
  (section Lock limits).

Register addresses and every other function are as in release 1.0.

The detection method follows two published papers. The pruned trellis, in
which the branches that the minimum run length forbids are deleted, and the
17PP channel with an asymmetric impulse response follow *Improved PRML
detector with branch value compensation for an asymmetric high-density
optical channel*, sections 2.2 (modified PRML detection scheme) and 3.1
(channel model). Branch reference levels that are set from outside the
Viterbi detector and track the average practical waveform, which cancels the
equalization error, follow Sugawara et al., *Viterbi detector including PRML
and EPRML*, section on the Integrated-Viterbi-Detection.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 8.695 ns (115.01 MHz)
     - everything except the APB bridge
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - APB bridge
   * - ``clk`` and ``pclk`` in mode ``shift``
     - 40 ns each, two clocks on their own trees
     - scan chains of each domain

The period is 8.695 ns because 1/115 MHz is 8.6957 ns and the period is
rounded down. Uncertainty is 0.26 ns for setup and 0.05 ns for hold in every
mode. On-chip variation is a 5% early and late derate on cells and nets.
Setup is timed at slow_1p08V_125C, hold at slow_1p08V_125C and
fast_1p32V_m40C, and typ_1p20V_25C is reported. The kit's fast SRAM view is
characterized at -55 C and stands in for the fast corner.

In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are 0. In mode
``shift`` both are 1 by case analysis and each clock port carries its own
40 ns shift clock. The two shift clocks stay separate clocks with the
crossings bounded as in ``func``, so that each chain's port registers are
judged against their own tree.

``rst_n`` resets the ``clk`` domain. It is synchronized on assertion and on
release by two flops, so the domain enters and leaves reset at a ``clk`` edge,
two edges after the input changes. ``ecc_ready`` and ``res_valid`` therefore
change only after a clock edge, and a word accepted before that edge is lost
with the rest of the pipeline. ``presetn`` resets the APB bridge in the same
way in the ``pclk`` domain. In ``test_mode`` both synchronizers are bypassed
and every clock gate is open.

A reset of the ``clk`` domain alone:

* clears every counter, status flag and pipeline register,
* sets the equalizer taps to their preset (the centre tap at 1.0, all others
  at 0) and the 16 branch reference levels to their nominal values,
* keeps the control register at its reset value,
* starts a clear pass over both histogram banks (512 cycles),
* holds ``ecc_ready`` and ``res_valid`` low,
* makes the APB bridge answer every access with ``pslverr`` until the core is
  out of reset and both clear passes have ended.

A reset of the ``pclk`` domain alone resets the APB bridge and the handshake
flops of both sides. Every setting and every count in the ``clk`` domain is
kept, and the measurement goes on. The capture pipeline has no reset and keeps
passing data through either reset.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The only crossings are in the APB bridge. A request toggle goes from ``pclk``
to ``clk`` through a two-flop synchronizer. Address, write data and direction
are held stable from the toggle until the acknowledge toggle returns through a
second synchronizer, together with the read data and the error flag, which are
held by the ``clk`` side. A core-ready flag crosses from ``clk`` to ``pclk``
through a third synchronizer. It is 1 when the ``clk`` domain is out of reset
and no histogram clear pass that follows a reset is running.

Both resets reach the handshake flops on both sides, each through a reset
synchronizer of the local domain, so a reset of either domain alone returns
both toggles to 0. A transfer that is waiting when either reset arrives ends
with ``pslverr`` and is not carried out later. It may or may not have taken
effect in the ``clk`` domain, depending on whether the request crossed before
the reset. Each crossing path is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with its hold check cut.

The ``pclk`` side takes the answer into ``prdata`` and an error flag of its
own, and raises ``pready`` three ``pclk`` cycles later. A core reset that
reached the ``clk`` domain by the time the answer was taken can have cleared
the response or undone a write. It has cleared the synchronized core-ready
flag within those three cycles, a metastable first stage included, and the
transfer then ends with ``pslverr`` and ``prdata`` 0. Because ``rst_n``
also reaches the bridge through its own reset synchronizer, a transfer counts
as waiting for ``rst_n`` until the ``pclk`` edge two cycles ahead of the one
that raises ``pready``. An ``rst_n`` that falls after that edge can let the
transfer end without ``pslverr``, with the read data as it was before the
reset and a write that the reset then undoes.

``rst_n`` and ``presetn`` must each stay low for at least 40 ns, two ``pclk``
periods, so that the synchronizers of both domains see every reset. The
``pclk`` side then holds its toggle at 0 at most about 40 ns after
``presetn`` falls, a metastable first stage included, and the ``clk`` side
samples the toggle again no earlier than two ``clk`` periods (17.4 ns) after
``presetn`` rises, so the two sides always leave a reset with matched
toggles. A shorter pulse can be seen by one domain alone and is outside this
specification. A ``presetn`` pulse that only the ``clk`` side sees, or an
``rst_n`` pulse that only the ``pclk`` side sees, returns one toggle alone to
0, and the ``clk`` side then carries out the last access again with the held
address and data. The other two cases have no effect, because the bridge's own
reset also clears the held request (the ``clk`` side then reads ``ID``), and a
``clk`` reset holds the core-ready flag at 0 until its clear pass has ended.

Steps and pipeline timing
-------------------------

The input register samples ``fe_sample`` and ``fe_valid`` in every cycle. A
cycle in which the input register holds ``fe_valid`` = 1 is a *step*. Steps
are numbered from 0, the first step after reset. The detector pipeline and
every statistic that follows it advance only on steps, so every result is a
function of the sequence of valid sample pairs and does not depend on gaps in
``fe_valid``. The step-enabled registers are clocked through clock gates
(``sqa_clock_gate``) enabled by the step signal.

The input pair of step *n* is pair *n*. Its samples are
x[2n] = ``fe_sample[7:0]`` and x[2n+1] = ``fe_sample[15:8]``, signed 8-bit
values, x[2n] first in time. Samples with a negative index are 0. Every
pipeline register resets to 0, so the stages that run ahead of the first pair
process zeros in a defined way.

The following table gives the step in which each stage loads its register for
pair *p*. A register loaded in step *s* is read by the logic of the next step.
The RTL must keep these offsets exactly, because the adaptive loops close
through them and the reference model uses them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loads in step
     - Content
   * - input register
     - p (as it is sampled)
     - x[2p], x[2p+1]
   * - equalizer products
     - p
     - products of the window ending at x[2p+1], with the taps as they are
       in step p
   * - equalizer output
     - p+1
     - y[2p], y[2p+1]
   * - branch metrics
     - p+2
     - 26 branch metrics of pair p, with the levels as they are in step p+2
   * - path metrics, decisions
     - p+3
     - PM(p), the 16 decision bits of pair p
   * - survivor registers
     - p+4
     - RE(p)
   * - best state
     - p+4
     - best(p)
   * - traceback write
     - p+4 (the SRAM write)
     - decisions of pair p and y[2p], y[2p+1]
   * - tentative decision
     - p+16
     - tentative bits of pair p
   * - LMS error signs
     - p+17
     - sgn(e[2p]), sgn(e[2p+1])
   * - tap accumulators
     - p+18
     - update from pair p
   * - edge analyzer counters and edge event
     - p+20
     - edges whose later bit lies in pair p
   * - forward detected pair
     - p+1032
     - the bits of pair p in time order

Ahead of pair 0 the detector processes three pairs from reset values, pair -3
with every branch metric 0 and pairs -2 and -1 with y = 0. The traceback
memory receives the decisions of pairs -4 to -1 in steps 0 to 3, where pair
-4 is the reset value 0 of the decision register and its samples are 0.

Equalizer
---------

The equalizer is a two-parallel FIR filter with ``EQ_TAPS`` = T taps, an odd
number from 5 to 11. The build's value is given in the *Signal quality
analyzer interface*. Tap *i*
(*i* = 0 to T-1) is held in a 20-bit signed accumulator a[i]. The tap value
c[i] is a[i] >> 8, a 12-bit signed number with 10 fractional bits (range -2.0
to +2.0). The centre index is C = (T-1)/2.

Each output sample is

  y[k] = sat8((sum over i of c[i] * x[k-i] + 512) >>> 10)

where sat8 limits to -128..127 and >>> is an arithmetic shift. An ideal
equalizer output takes the values 16 * L - 64 for the PR levels L = 0 to 8,
that is -64 to +64 in steps of 16.

After reset a[C] = 1024 << 8 (c[C] = 1.0) and every other a[i] = 0. A write
to a tap register loads a[i] = value << 8 and takes effect in the next cycle.
A write and an adaptation update in the same cycle leave the written value.

Sign-error LMS
~~~~~~~~~~~~~~

The error of output sample k is e[k] = y[k] - d[k], where d[k] = 16 * PR(k) -
64 and PR(k) = b[k] + 2 b[k-1] + 2 b[k-2] + 2 b[k-3] + b[k-4] is formed from
the tentative decisions b. sgn(e) is +1, 0 or -1.

When ``CTRL.eq_adapt`` is 1, every step n updates every tap from pair
q = n - 18:

  a[i] = sat20(a[i] - ((sgn(e[2q]) * x[2q-i]
  + sgn(e[2q+1]) * x[2q+1-i]) << mu))

where mu is ``CTRL.eq_mu`` (0 to 3) and sat20 limits to the 20-bit signed
range. The products of step n use the taps before the update of step n. For
the first steps the sample window holds zeros, so the update is 0.

Tentative decisions
~~~~~~~~~~~~~~~~~~~

Every state keeps a survivor register of 24 bits (12 pairs), updated with the
path metrics (register exchange): RE(p)[s] = {RE(p-1)[pred][21:0], a1, a0},
where pred is the selected predecessor of state s and a1 a0 are the two newest
bits of s. The tentative bits of pair q are bits [23:22] of RE(q+11) at the
state best(q+11): bit 23 is b[2q+1] and bit 22 is b[2q]. The tentative
decisions feed the LMS update and the edge analyzer. A copy of the front-end
samples and of the equalizer output is delayed in flops to meet them.

Detector
--------

Trellis
~~~~~~~

Channel bits a[k] are NRZ levels (1 is a mark, 0 is a space). The 17PP code
limits runs to 2T..8T, so no three consecutive bits read 010 or 101. A state
after pair j is the four newest bits, valued
a[2j+1] * 8 + a[2j] * 4 + a[2j-1] * 2 + a[2j-2]. The ten valid states are
numbered in ascending value:

.. list-table::
   :header-rows: 1

   * - State
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Bits
     - 0000
     - 0001
     - 0011
     - 0110
     - 0111
     - 1000
     - 1001
     - 1100
     - 1110
     - 1111
   * - Predecessors
     - 0, 1, 2
     - 3, 4
     - 7, 8, 9
     - 5, 6
     - 7, 8, 9
     - 0, 1, 2
     - 3, 4
     - 0, 1, 2
     - 5, 6
     - 7, 8, 9

A predecessor of state s is a valid state whose two newest bits are the two
oldest bits of s, such that the six bits together contain no 010 or 101. The
predecessors are listed in ascending order, and the selection index of a
predecessor is its position in that list (0, 1 or 2). Six states have three
predecessors and four have two, which gives 26 radix-4 branches.

Reference levels
~~~~~~~~~~~~~~~~

A five-bit pattern (a[k], a[k-1], a[k-2], a[k-3], a[k-4]) valued with a[k]
as bit 4 has 16 valid values. They are numbered 0 to 15 in ascending order
(00000, 00001, 00011, 00110, 00111, 01100, 01110, 01111, 10000, 10001, 10011,
11000, 11001, 11100, 11110, 11111). Level *i* is held as a 12-bit signed
number with 4 fractional bits, L[i]. Its nominal value, loaded at reset, is
(16 * PR - 64) * 16, where PR is the weighted sum 1, 2, 2, 2, 1 of the
pattern's bits. The branch metric unit uses the integer level
Lint[i] = sat8((L[i] + 8) >>> 4).

Branch metrics
~~~~~~~~~~~~~~

The branch from state s (after pair j-1) with new bits a[2j] and a[2j+1]
has the metric

  BM = abs(y[2j] - Lint[P0]) + abs(y[2j+1] - Lint[P1])

where P0 is the level number of the pattern (a[2j], a[2j-1], a[2j-2],
a[2j-3], a[2j-4]) and P1 of (a[2j+1], a[2j], a[2j-1], a[2j-2], a[2j-3]).
Each metric is at most 510 and is held in 9 bits.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 12-bit numbers modulo 4096, all 0 after reset. For each
state s the candidates are PM[pred] + BM(pred to s) modulo 4096. Candidate A
is smaller than B when bit 11 of (A - B) modulo 4096 is 1. The new metric is
the smallest candidate, and among equal candidates the lowest selection index
wins. No normalization is needed, because the spread of the path metrics
stays below 1,100. The best state best(p) is the state with the smallest
PM(p) by the same comparison, the lowest state number among equals.

The decision word of a pair has 16 bits. It holds the selection index of each
state in ascending order, in two bits for a state with three predecessors and
in one bit for a state with two, packed from bit 0. State 0 takes bits 1:0,
state 1 bit 2, state 2 bits 4:3, state 3 bit 5, state 4 bits 7:6, state 5 bits
9:8, state 6 bit 10, state 7 bits 12:11, state 8 bit 13 and state 9 bits 15:14.

The loop through the path-metric register holds one add, the compares and the
select. Branch metrics are computed and registered in the step before, so
they do not lengthen the loop.

Traceback and decode
~~~~~~~~~~~~~~~~~~~~

The traceback memory is four banks of 256 words of 32 bits. A word holds the
decision word in bits 15:0, y[2j] in bits 23:16 and y[2j+1] in bits 31:24.
Step s writes bank (s div 256) mod 4 at address s mod 256 with the decisions
of pair s-4. Segment t is the content written in steps 256t to 256t+255,
that is pairs 256t-4 to 256t+251, pair 256t-4+a at address a.

In step s, with period t = s div 256 and position w = s mod 256, three
accesses run, one to each of three banks:

* the write of segment t to bank t mod 4,
* the traceback read of bank (t-1) mod 4 at address 255-w,
* the decode read of bank (t-3) mod 4 at address 255-w.

Bank (t-2) mod 4 waits. Read data is registered at the macro in the next
step and used in the step after that, so the word read in step s is used in
step s+2. Read addresses do not depend on read data.

The traceback of segment t-1 starts at the best state of its last pair,
best(256t-5), which the traceback start register loads in the step with
w = 0. In each step from w = 2 of period t to w = 1 of period t+1 the
traceback state moves to the predecessor that the used word selects. The state
reached with the word of address 0, the state after the last pair of segment
t-2, is loaded into the traceback result register in step w = 1 of period
t+1.

Decoding of segment t-3 starts in step w = 2 of period t from the traceback
result. With the state s after pair j and the word of pair j, the decoder
outputs the two newest bits of s as a[2j+1] and a[2j], the samples of the
word, and the level numbers P0 and P1 of the two samples, which it forms from
s and the predecessor state. It then moves to the predecessor. The decode
output register holds the pair of address a of segment t-3 in step
256t + 258 - a. Decode output is valid only for t >= 3, so no unwritten bank
content reaches any unit after a reset. ``STATUS.decode_valid`` is 1 from
step 768 on, and the first valid decode output is held in step 771. Decoded
pairs leave in reverse time order within a segment, 512 to 1024 steps after
their samples entered.

Level adaptation
~~~~~~~~~~~~~~~~

When ``CTRL.level_adapt`` is 1, each valid decode output updates the levels
of its two samples in the step in which the decode output register holds it:

  L[Pi] = sat12(L[Pi] + (sgn(16 * y[2j+i] - L[Pi]) << level_mu))

for i = 0 and 1, where level_mu is ``CTRL.level_mu`` (0 to 3) and both
errors use the levels from before the step. When P0 = P1 both increments
apply, and their sum is saturated once. The branch metrics of a step use the
levels with every update of the earlier steps. A write to a level register
loads it and wins over an update in the same cycle.

Detected bit count
~~~~~~~~~~~~~~~~~~

Every valid decode output adds 2 to the detected bit counter. With
``fe_valid`` held high the detector delivers two bits per cycle, 230.017
Mbit/s at 8.695 ns, once three segments have been written.

Edge analyzer
-------------

The edge analyzer works in forward time order on the tentative decisions b
and on the front-end samples x, delayed in flops to meet them. The signal of a
2T run on the PR(1,2,2,2,1) target never crosses zero, so the crossings are
measured on the front-end samples, which are not equalized.

An edge lies at bit k when b[k] differs from b[k-1]. It is rising when b[k] is
1 and falling when b[k] is 0. Its run length r is the number of bits since the
previous edge (the length of the run that the edge ends). Its class is r - 2
for r = 2 to 8, and 7 for longer runs.

A front-end sample x[m] relates to the bits around m + C - 2, so the crossing
of an unshifted edge at bit k lies midway between x[m0] and x[m0+1] with
m0 = k - C + 1. The analyzer looks for a sign change in the interval
(x[m], x[m+1]) for m = m0, then m0 - 1, then m0 + 1, and takes the first
that has one. A rising change has x[m] < 0 and x[m+1] >= 0, a falling
change x[m] >= 0 and x[m+1] < 0. In that interval

  f = min(31, floor(32 * abs(x[m]) / (abs(x[m]) + abs(x[m+1]))))

and the edge shift in units of T/32 is

  shift = 32 * (m - m0) + f - 16

which lies between -48 and +47. An edge whose three intervals have no sign
change of its polarity is counted as missed and goes no further.

When ``CTRL.edge_enable`` is 1, for each edge of class 0 to 6 the analyzer
adds 1 to the count and the shift to the shift sum of its polarity and class
(14 pairs of 32-bit counters). Edges of class 7 add 1 to the long-run count.
Every edge that is not missed, class 7 too, is offered to the edge histogram
at address {polarity, class[2:0], bin[4:0]}, where polarity is 0 for rising
and 1 for falling and bin = clamp((shift >>> 1) + 16, 0, 31).

For asymmetry, when an edge ends a run of exactly 8 bits, the analyzer adds
x[k-C-3] + x[k-C-2], the two samples at the centre of the run, to the 8T mark
sum (falling edge, the run was a mark) or the 8T space sum (rising edge), and
1 to the matching count. Asymmetry is then computed by software as
(mark mean + space mean) / (mark mean - space mean).

The edges whose bit k lies in pair q update the counters and reach the
histogram in step q+20. The first run counts from bit 0, and an edge is
recognized at bit k >= 1, so the first edge has run length k.

Tentative decisions come from the best state of each step, which can change
between steps, so they can show a run of one bit that 17PP data never has. An
edge that ends a run of one bit is not measured and counts nowhere, but it
still ends the run for the next edge. A step therefore offers at most one edge
to the histogram. A missed edge adds only to ``EDGE_MISSED``.
``CTRL.edge_enable`` gates every counter of the analyzer, the missed and
long-run counts included. ``CTRL.edge_hist_enable`` alone gates the histogram
events. Run tracking goes on in every case, and ``COMMAND.stats_clear`` does
not reset it.

Error counter
-------------

The error counter compares the detected bits with the corrected channel bits
that the chip's ECC decoder re-encodes and returns on the ``ecc_`` stream. Both
use NRZ levels, bit 0 of a word first in time.

Reversal store
~~~~~~~~~~~~~~

A 512-bit register store undoes the reversal of each decoded segment. While
one segment is decoded into it, the previous one is drained in forward order
from the same slots, so segments fill and drain in alternate directions. The
forward detected stream carries pair p in step p+1032, for every p >= -4,
at a constant latency. Its bit index is j = 2 (p + 4) + i for bit a[2p+i].

Alignment buffer
~~~~~~~~~~~~~~~~

The forward bits are packed 16 to a word, bit j at bit j mod 16 of word
j div 16. Word n (bits 16n to 16n+15) is written in step 8n + 1035 at
address n mod 512 of the 512x16 single-port buffer. Each word lives 4,096
steps in the buffer before it is overwritten, which is 4,096 cycles with
``fe_valid`` held high. Writes take priority over reads on the single port.

Frame sync and lock
~~~~~~~~~~~~~~~~~~~

A frame sync is a run of exactly 9 equal bits followed by a run of exactly 9
opposite bits, two 9T runs that 17PP data never contains. Its position P is
the index of its first bit. Bit P-1 and bit P+18 must differ from their
neighbours in the sync, so P >= 1, and the sync becomes a candidate in the step
that forwards bit P+18. From reset on, whether or not the counter is armed,
the counter keeps the five most recent syncs of the forward detected stream as
candidates, each with the 64 bits P to P+63 that start at it, read from the
buffer as soon as they are written. A candidate is complete in the step in
which the buffer word holding bit P+63 is written, and only complete
candidates are compared. ``COMMAND.err_start`` keeps the candidates.

A write of ``COMMAND.err_start`` clears the error counts, the lock,
``ERR_LOCK``, the overflow flag and the lock-failure flag and arms the
counter. The corrected stream that follows must start at a frame sync, with
bit 0 of its first word the first bit of a sync. The lock is decided on the
first two corrected words.

``ecc_ready`` is 1 for the first word when at least one candidate is
complete. The first word is compared with the first 32 bits (P to P+31) of
every complete candidate, and a candidate that disagrees in at most one bit
passes the first word. A candidate that a newer sync replaces in the step in
which the first word is taken is not compared with it, and ``ERR_LOCK`` leaves
it out. The passers are ranked by their disagreeing bits,
fewest first and the newest first among equals. The first of them is the
provisional lock. During a provisional lock ``STATUS.err_locked`` stays 0 and
nothing is counted.

Once the comparison of the first word has ended, ``ecc_ready`` rises for the
second word. The second word is compared with bits P+32 to P+63 of each
passer in the order of their rank. The lock stands on the first passer whose
second word disagrees in at most K = 5 bits. ``STATUS.err_locked`` then
rises, ``ERR_LOCK`` is written, and both words are counted against that
candidate as two consecutive words (64 bits, with their classes and totals).
Counting goes on with the third word against bits P+64 to P+95, and each
later word is compared with the next 32 detected bits. The passers that rank
below the provisional lock are tried because the right sync can be an older
candidate that a newer wrong one outranks on the first word. A passer whose
place in the store is taken by a newer sync in or before the ``clk`` cycle in
which the second word is taken is no longer tried. A passer replaced later is still
compared.

A newer sync found while the lock is being decided enters the store after the
decision, so that every candidate chosen for a comparison keeps its place,
bits and position until the comparison is decided. The lock is being decided
from the step after a lock word is taken, through the wait for the buffer
reads of the candidates chosen for it, until its outcome is known, and while
kept words (below) wait for candidates, once one was complete and not yet
compared with them in the step before. Syncs found meanwhile wait in the order
found and enter one a ``clk`` cycle after the decision, whether or not the
cycle is a step; of more than five, the five newest enter, the same five that
the store would hold.

When no candidate passes the first word, the counter keeps the word and holds
``ecc_ready`` low. Each candidate that is completed later is compared with
the kept word, and the first that passes becomes the provisional lock.
``ecc_ready`` then rises, and the second word is taken and compared with that
candidate.

When the second word passes on no passer, the counter keeps both words and
holds ``ecc_ready`` low. Each candidate that is completed later, including one
completed while the counter waited for the second word, is compared with both
words, and the first one that passes both (at most one disagreeing bit in the
first word and at most five in the second) is locked. The candidates complete
by the fourth ``clk`` cycle after the second word was taken and not yet
compared are compared together, and each later comparison takes those
completed since the one before it. Candidates compared together, with the kept
first word alone as with both words, are taken in the first word's rank order:
fewest disagreeing bits first, the newest first among equals. Both words are
then counted as above.

Later candidates are taken in for the 2,048 steps s1 + 1 to s1 + 2,048, where
s1 is the step in which the first word was taken. The window is the detector
latency (1,032 steps, and up to 12 more until the buffer word is written and
read) plus a frame (966 steps), rounded up, so the right candidate arrives
within it even when the corrected stream runs ahead of the detected one. If
the window ends with the first word or both words kept, the lock fails. The
sticky flag ``STATUS.err_lock_failed`` is set, the count stops, and
``ecc_ready`` is 1 and every corrected word is accepted and dropped until
software writes ``COMMAND.err_start`` again at a frame sync of the corrected
stream. A provisional lock is not ended by the window. It waits for the second
word for as long as the counter is armed, and if that word then passes on no
passer, the lock fails at once.

``ERR_LOCK`` bits 5:0 hold the disagreeing bits of the locked candidate in the
first word and bits 13:8 those in the second word. After a failed lock, bits
5:0 hold the fewest disagreeing bits in the first word over every candidate
compared with it, and bits 13:8 the fewest in the second word over every
passer compared with it, 63 if none was.

Commands and resets during a provisional lock or while lock words are kept
have the outcomes that the *Signal quality analyzer interface* gives in
section Requests that meet. The lock's own events have these outcomes.

.. list-table::
   :header-rows: 1

   * - Event during a provisional lock or while lock words are kept
     - Outcome
   * - a lock word exactly 4,096 steps late
     - In time. The lock stands and both words are counted.
   * - a lock word more than 4,096 steps late
     - The lock still stands, ``err_locked`` rises and ``ERR_LOCK`` is
       written. The overflow flag is set, neither word is counted and the
       count stops.
   * - the end of the 2,048-step window
     - A provisional lock goes on waiting for its second word. Kept words
       without a provisional lock end in a failed lock.

Lock limits
~~~~~~~~~~~

The first-word limit follows from the content of the first word. Its first 18
bits are the sync, and the next two repeat the level of the first 9T run
because every run is at least 2T long. A wrong candidate of the same polarity
therefore agrees in 20 bits and can differ only in the 12 data bits that
follow, while one of opposite polarity differs in at least 18 bits. On the
17PP channel of the reference model, a wrong candidate of the same polarity
disagrees in at most one bit in 1.9% of cases (in no bit in 0.3%). When the
right candidate is missing, a start compares about 3.4 wrong candidates of the
same polarity with the first word, in the store and in the window, so the
first word alone locks a wrong sync in about 6% of such starts. A wrong lock
shows as an error rate near one half, and software then starts again.

The second word of a wrong candidate is data from another frame and disagrees
in about half its bits. The second word of the right candidate disagrees only
where the detector has erred. K is taken from the reference model with its
own detector at a bit error rate of 1e-3, where the detection errors come in
events of one bit (59%), two (27%), three (9%) and four or more (4%). Both
lock rules are applied to the same model starts, one at each frame sync. The
targets are a wrong lock in at most 0.1% of the starts whose right candidate
is missing, and a right lock lost by the second word in at most 0.05% of the
starts that the first word alone locks right. A target is met when the 95%
upper bound of the rate, from the number of events counted, lies within it.
With no event in N starts that bound is 3/N.

.. list-table::
   :header-rows: 1

   * - K
     - 3
     - 4
     - 5
     - 6
     - 7
   * - right candidate's second word more than K bits off, in the 22,232
       starts that the first word alone locks right
     - 20
     - 4
     - 1
     - 0
     - 0
   * - 32-bit windows of the detected stream with more than K errors
     - 8.4e-4
     - 2.5e-4
     - 7.9e-5
     - 2.9e-5
     - 8.3e-6
   * - same-polarity pairs within one bit on the first word and K bits on the
       second
     - 1.1e-6
     - 8.1e-6
     - 2.7e-5
     - 8.2e-5
     - 1.9e-4
   * - wrong locks expected in a start whose right candidate is missing
       (3.4 such pairs a start)
     - 3.8e-6
     - 2.8e-5
     - 9.2e-5
     - 2.8e-4
     - 6.4e-4

The loss of right locks falls about threefold with each bit of K. K = 4 loses
about half the target (0.018% of the starts, 0.025% of the windows), and its
bound of 0.041% on these starts leaves little room for a higher error rate or
longer error events. K = 5 loses about a sixth of the target and is the
smallest limit with margin. It locks a wrong sync in about 0.009% of the
starts whose right candidate is missing, a tenth of that target.
The model's lock figures (*Reference model*, section Lock figures) show both
targets for K = 5 on 22,680 starts at a bit error rate of 1.1e-3. The right
lock is lost in 1 of the 22,232 starts that the first word alone locks right
(0.004%, bound 0.021%), where the right candidate's second word holds a
six-bit error event. A wrong sync is locked in 2 of 22,680 starts without the
right candidate (0.009%, bound 0.028%), against 1,389 (6.1%) by the first word
alone. Both are one pair of frames, each within one bit on the first word and
four bits on the second of the other frame's detected copy. The second word
also locks right in 241 starts that the first word alone locks to a wrong sync
or fails.

Lateness and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

The lateness of a corrected word is the number of steps from the write of the
buffer word that holds its last bit to the step in which the word is accepted.
The corrected stream may run 0 to 4,096 steps late. It may also run ahead of
the detected stream. A word offered before its detected words are written
waits, and a lock word kept for a later candidate has a negative lateness
against that candidate, which counts as in time. ``ecc_ready`` is held low
until the detected words that the next corrected word needs have been written
and read, while the lock compares or keeps words, and while the comparison of
the previous word is still in progress. The counter reads ahead, so a word
accepted up to 4,096 steps late is compared correctly. When the detected words
of the next word are ready, the counter takes that word in the cycle in which
it is offered, so a word offered 4,096 steps late is also taken 4,096 steps
late. A word taken in a cycle that is not a step counts as taken in the most
recent step. A corrected word accepted more than 4,096 steps late, or one
whose detected words were overwritten before they could be read, sets the
sticky overflow flag and stops the count. That word is not compared. The
lateness of the two lock words is measured against the candidate that locks,
that of the first word against the write of the buffer word holding bit P+31
and that of the second against the one holding bit P+63. When either is more
than 4,096 steps late, the lock still stands, the flag is set and neither word
is counted. Whenever no count is active, that is before the first
``COMMAND.err_start``, after ``COMMAND.err_stop``, after an overflow and after
a failed lock, ``ecc_ready`` is 1 from the next cycle on and every corrected
word is accepted and dropped.

A measurement ends with ``COMMAND.err_stop``. When ``fe_valid`` stops, the
detected bits of about the last 1,040 steps stay in the detector pipeline and
the reversal store until more steps come, so they never reach the buffer. A
corrected word that needs them waits with ``ecc_ready`` low for as long as
the counter is armed. ``COMMAND.err_stop`` releases the port, the waiting
words are accepted and dropped, and the counts keep the words compared before
it. The counter has no flush that steps the detector without samples, because
flush samples would enter every statistic.

Counts
~~~~~~

Every bit of an accepted word is compared. ``ERR_BITS`` counts the bits
compared and ``ERR_TOTAL`` the bits that differ. Each differing bit is also
counted in ``ERR_CLASS`` of the run of the corrected bits that contains it:
class r - 2 for runs of 2 to 8 bits and class 7 for longer runs. Runs count
from the first compared bit, and a run of one bit counts in class 0. A run's
errors are added when the run ends, that is when the corrected stream shows
the next edge. The errors of the run in progress when the count stops are not
classed. The comparison processes four bits per cycle.

Histograms
----------

Two histogram units (``u_hist_edge`` and ``u_hist_amp``) each hold 512
32-bit bins in a two-port 512x32 macro and take one update per cycle. The edge
histogram takes the edge events of the edge analyzer. The amplitude histogram
takes, for each valid decode output, the even sample y[2j] at address
{P0[3:0], (y[2j] + 128) >> 3}, where P0 is its level number, when
``CTRL.amp_hist_enable`` is 1. ``CTRL.edge_hist_enable`` gates the edge
events in the same way. A bin saturates at 0xFFFFFFFF and keeps that value
until the next clear, so a bin that reads 0xFFFFFFFF has lost updates.

An update is a four-stage pipeline that reads the bin, registers the read data
at the macro, increments it and writes it back. The 2P macro's clock-to-output
(section Memories) leaves no room for logic behind it. A bin that is updated
again while an earlier update is in flight takes the newest in-flight value, so
updates to one bin in consecutive cycles all count. The macro's read of an
address that is being written in the same cycle is never used.

A clear pass writes 0 to all 512 bins, one bin per cycle. It runs after every
``clk`` reset and after ``COMMAND.hist_clear``. A reset empties the update
pipeline and a clear command cancels every update in flight, so no count from
before a clear reaches a bin after it. The pass that follows a reset drops the
updates offered in the first 511 cycles after the domain leaves reset, which
are steps 0 to 510 when ``fe_valid`` is high from the release on. The pass
that follows a clear command drops the updates of the 512 cycles after the
cycle in which the clear takes effect, and the update of that cycle counts
nowhere. A dump freezes the unit's updates from the cycle after the one in
which its command takes effect, lets the pipeline drain, and reads every bin
in address order onto the results stream. An update offered in the cycle in
which the command takes effect is still counted in its bin. A dump ends when
its last bin has passed to the results stream, up to two bins before that bin
is sent. Updates that arrive while the unit is frozen, dumping or clearing are
counted as dropped (``HIST_DROPPED``), so the bin totals plus the dropped
updates equal the updates offered since the last clear, as long as no bin has
saturated. A dump that is requested during a clear pass starts after it. A
clear that is requested during a dump starts when the dump has ended.

Results stream
~~~~~~~~~~~~~~

A dump sends one header word and then the 512 bins in address order on
``res_data``. The headers and the handshake are given in the *Signal quality
analyzer interface*, section Streams. The stream serves one dump at a time. A
pending dump takes it as soon as it is free, the edge histogram's when both
are pending at that moment, and keeps it while its unit finishes a clear pass
that the dump waits for. A skid buffer at the bank keeps the reads going
under backpressure.

Capture pass-through
--------------------

``cap_out`` is ``cap_in`` delayed by exactly two ``clk`` cycles through two
136-bit registers. The registers have no reset and are scanned with the block.
Register 1 sits near the west edge and register 2 near the east edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Wrapper
     - IHP macro
   * - four traceback banks
     - ``sqa_sram_sp_256x32``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
   * - alignment buffer
     - ``sqa_sram_sp_512x16``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
   * - two histogram banks
     - ``sqa_sram_tp_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist

The macros' sizes and the wrappers' contract are given in the *Kit remap
table*, section Memories. Read latency is one cycle on both kits. Every SRAM
output is registered at the macro before any logic. Clock-to-output at the slow
corner is 5.13 ns (256x32), 6.25 ns (512x16) and 6.56 ns (2P 512x32). With 5%
derate, the uncertainty and the capture flop's setup, the 2P output leaves
about 1.0 ns for the wire to its capture flop, so the floorplan places those
flops at the pins. SRAM input hold is worst at the slow corner (about 1.0 ns on
the 2P data inputs), so delay cells are expected on about 330 SRAM input pins
and the rows at the macro pin edges keep room for them.

Floorplan
---------

The outline is a 2:1 rectangle, long side west to east, sized for 52%
starting utilization. Utilization here is standard-cell area plus macro area
over core area, measured after global placement with scan flops in and
before timing repair. The outline is derived from the measured area at RTL
freeze and then fixed.

With 5 equalizer taps the standard cells measure 725,328 um2 after global
placement with scan flops in, and the seven macros 544,564 um2. At 52% the
core is (725,328 + 544,564) / 0.52 = 2,442,100 um2, which the floorplan
rounds to whole rows and sites, a core of 2,224.80 x 1,099.98 um (2,447,236
um2) inside a die of 2,245.32 x 1,122.66 um. At RTL freeze the same
measurement gave 728,099 um2, which is 52.00% of that core, so the outline
stands. Timing repair, the clock tree and hold cells then raise the
utilization to about 57%.

::

   north | pins | ALIGN (R0) | HIST_AMP (R0)       | HIST_EDGE (R0)       |
         | regs, APB, errors | amplitude histogram | edge histogram, results
   west  samples -> equalizer -> BMU -> ACS -> traceback control -> edge  east
         cap_in -> capture 1 ====== (middle band) ====== capture 2 -> cap_out
   south | TB0 (MX) | TB1 (MX) | TB2 (MX) | TB3 (MX) | free corner

The four traceback banks form the south row, flipped so that their pins face
north. The alignment buffer and the two histogram banks form the north row,
pins facing south, flush with the east edge. Macros keep a 40 um halo, and the
channels between them carry soft blockages. The middle band holds all
standard cells and no macro, so the capture bus crosses it straight. The ACS
group sits above the middle of the traceback row.

Pins follow the data flow. West: ``fe_sample``, ``fe_valid``, ``cap_in``.
East: ``cap_out`` and the results stream. North, in the stretch west of the
north macro row: APB, the corrected-bit stream, clocks, resets, test and scan.
``cap_in[i]`` and ``cap_out[i]`` lie at the same height.

Power
-----

Metal1 follow-pin rails feed the cells. TopMetal1 vertical straps are the
block's supply pins, since the chip connects from TopMetal2. Each rail rises to
TopMetal1 through a via stack where a TopMetal1 strap of its net crosses it.
Metal5 horizontal straps over the whole core, each halfway between two rails,
connect TopMetal1 to the SRAMs' Metal4 supply pins (``VDD!`` and ``VDDARRAY!``
to VDD, ``VSS!`` to VSS). Lying between the rails, their TopVia1 arrays keep
clear of the rails' stacks. Strap widths are sized for the kit's DC
current-density limits at the workload's power. Static IR drop is at most 2%
per rail. Signals route on Metal1 to TopMetal1.

Scan and test
-------------

Every flop except the synchronizers' first stages is scanned. Eight chains,
``scan_in[i]`` to ``scan_out[i]``, each stay in one clock domain, so no lockup
latch is needed. The ``pclk`` domain has one chain and the ``clk`` domain
seven. Flops are swapped for scan flops after the floorplan and the chains are
stitched by location after global placement. Clock gates take their test
enable from ``test_mode``.

Verification
------------

A bit-accurate Python model implements this specification step by step and
generates the test inputs and expected results, from 17PP channel bits
through a read channel with noise, inter-symbol interference and asymmetry to
the ECC decoder's returned words. It is described in the *Reference model*.
The self-checking testbench is written from this specification and the
model's cases, apart from the RTL.
