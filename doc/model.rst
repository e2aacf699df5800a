Reference model
===============

The reference model in model/ is a bit-accurate Python model of level ``sqa``
that keeps the step table of the *Signal quality analyzer specification*. It
writes the test cases of the testbench in tests/cases/, prints the port values
of each RTL unit step by step, and shows the adaptive loops converging from
reset. It needs Python 3 and NumPy.

Release 1.1 confirms the frame-sync lock of the error counter on the second
corrected word. Its model is the released model/ with the patch of ECO 1
applied (model/sqa_model.py changed, model/lock_figures.py added), which
``make eco1-src`` places in build/eco1/src/model/. This document describes
release 1.1's model, and every command below runs from that copy as well.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - model/sqa_model.py
     - the block: pipeline registers, traceback, statistics, registers and
       commands
   * - model/detector.py
     - trellis, level patterns, branch order and decision-word layout
   * - model/channel.py
     - channel bits, read channel and ECC model
   * - model/case.py
     - test case programs, their execution on the model, and their files
   * - model/generate.py
     - the cases of the bench runs
   * - model/trace.py
     - port values of one unit for each step of a case
   * - model/converge.py
     - taps and levels from reset
   * - model/lock_figures.py
     - frame-sync lock figures of both lock rules

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/generate.py --out tests/cases``
     - every run's case (about 25 s), ``--run NAME`` for one run
   * - ``python3 model/trace.py --case workload --steps 0:3000 --unit bmu``
     - one line per step for the unit (``--radix dec``, ``--packed`` as
       options)
   * - ``python3 model/converge.py``
     - taps, equalizer error and levels every 2,000 steps from reset
   * - ``python3 build/eco1/src/model/lock_figures.py``
     - the lock figures on four processes (8 to 9 minutes), ``--limit K``
       for another second-word limit

Step model
----------

The model advances one step for each valid sample pair. Register writes,
reads and commands are applied between two steps, which is how the testbench
applies them, with ``fe_valid`` held low during the access. Since the
specification makes every result independent of gaps in ``fe_valid``, the
model has no cycles.

Each register of the step table is an attribute that holds the value that the
RTL register holds during the current step. A step computes every next value
from the current ones and then loads them all, so a stage reads what the other
registers held before the step. Every pipeline register starts at 0, and the
pairs ahead of pair 0 come out of these values as the specification says.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds during step s
   * - input register
     - pair s
   * - equalizer products
     - y of pair s-1, computed with the taps of step s-1
   * - equalizer output
     - y of pair s-2
   * - branch metrics
     - bm(s-3), computed with the levels of step s-1
   * - path metrics and decisions
     - PM(s-4) and dec(s-4)
   * - survivors and best state
     - RE(s-5) and best(s-5)
   * - tentative bits
     - pair s-17
   * - LMS error signs
     - pair s-18
   * - decode output
     - address a of segment t-3, where s = 256t + 258 - a
   * - edge counters
     - every edge of pairs up to s-21
   * - forward detected stream
     - pairs up to s-1033
   * - alignment buffer
     - words n with 8n + 1035 < s

The traceback banks start empty, and a state derived from an unwritten word is
undefined. The model stops with an error if a valid decode output depends on
one. The model also records the largest spread of the path metrics, which is
269 over all cases, well under the specification's bound.

The model takes each corrected word in the step in which it is offered.
Acceptance a few cycles later changes nothing, unless it moves the word past
the lateness limit.

Channel model
-------------

Channel bits are NRZ levels in runs of 2T to 8T that alternate between the two
levels. After a preamble of data runs (100 bits unless a run says otherwise)
come frames of 1,932 bits. A frame starts with a frame sync of two 9T runs
followed by 1,914 bits of data runs. Because levels alternate from run to run,
the bit before a sync differs from its first run and the data after it starts
with the opposite level.

.. list-table::
   :header-rows: 1

   * - Run length
     - 2T
     - 3T
     - 4T
     - 5T
     - 6T
     - 7T
     - 8T
   * - Weight in workload data
     - 0.33
     - 0.24
     - 0.17
     - 0.11
     - 0.07
     - 0.05
     - 0.03
   * - Weight in edges data
     - 1/7
     - 1/7
     - 1/7
     - 1/7
     - 1/7
     - 1/7
     - 1/7

The read channel is linear in the transitions. Bit k occupies the time kT to
(k+1)T, and the transition into bit k lies at time kT, delayed by an optional
shift. Each transition adds a step of height 2A, shaped by the channel's step
response, whose 50% point lies at the transition. Sample x[m] is the signal at
the centre of bit m + C - 2, plus an offset and noise, rounded and limited to
-128..127. An unshifted transition between two long runs therefore crosses
zero midway between x[k-C+1] and x[k-C+2], where the edge analyzer expects it.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Workload channel
     - Ramp channel
   * - impulse response
     - Gaussian, width sigma (1 + alpha) before its peak and sigma (1 - alpha)
       after it
     - rectangular, 2T wide
   * - sigma, alpha
     - 0.5T, 0.15
     -
   * - aperture
     - 3.5T
     -
   * - amplitude A
     - 64
     - 64
   * - offset
     - +3
     - 0
   * - noise
     - white Gaussian, 8 rms, seeded for each run
     - none
   * - sampled bit response, offsets -3 to +3 from the bit
     - 0.3, 6.0, 16.5, 18.2, 16.4, 6.3, 0.2
     - 0, 0, 16, 32, 16, 0, 0

The workload channel uses the asymmetric impulse response of *Improved PRML
detector with branch value compensation for an asymmetric high-density optical
channel*, section 3.1, with the same asymmetry of 0.15. A Gaussian response
alone is much narrower than the PR(1,2,2,2,1) target (8, 16, 16, 16, 8), and
sign-error LMS at ``eq_mu`` = 0 would take far longer than a bench run to move
the taps that far from the centre-tap preset. The response is therefore spread
over a 3.5T aperture, which brings it close to the target while leaving real
inter-symbol interference. The offset makes marks read larger than spaces, an
asymmetry of about +0.05, so falling edges read about 0.18T late. Rising
edges after a 2T space read about 0.37T early from inter-symbol interference.

The ramp channel has linear transitions from T before to T after each edge.
Its samples near an edge depend on that edge alone, so every edge of every run
length crosses zero at its own position. The ramp channel is PR(1,2,1) shaped,
and taps of 0.5 at C-1 and C+1 with a centre tap of 0 make it exactly
PR(1,2,2,2,1). Runs that use it write these taps before step 0.

ECC model
---------

The corrected stream is the channel bits from a frame sync on, 32 to a word,
bit 0 first. The last bit k of a word is forward bit k + 8, which the
alignment buffer holds in word (k + 8) div 16, written in step
8 ((k + 8) div 16) + 1035. The word is offered in that step plus its lateness.
Injected errors move an edge of the corrected stream by one bit and keep every
run at 2T to 8T, so each differing bit falls in a run of a defined class. No
error is injected into the first word or within 40 bits of a sync. Bits 40 to
63 of a start lie in its second word, and in ecc_early two and one injected
differences fall there in runs 11 and 13, within the second-word limit.

Test case files
---------------

Each run has a directory in tests/cases with five files that ``$readmemh``
reads and a summary in case.txt. Every file starts with a comment line naming
its generator. Values are hexadecimal, one record per line, and ``//`` starts
a comment.

.. list-table::
   :header-rows: 1

   * - File
     - Record
     - Records
     - Content
   * - samples.hex
     - 16 bits
     - one for each step n
     - ``fe_sample`` of pair n, x[2n] in bits 7:0 and x[2n+1] in bits 15:8
   * - gaps.hex
     - 8 bits
     - one for each step n
     - idle cycles with ``fe_valid`` = 0 before pair n is driven
   * - ecc.hex
     - 64 bits
     - one for each corrected word, then FFFFFFFF00000000
     - offer step in bits 47:32, ``ecc_data`` in bits 31:0, and in bits
       63:48 the steps from the offer to the step in which the model takes
       the word (to the last step for a word that it never takes)
   * - commands.hex
     - 96 bits
     - in order of execution, the last is END
     - op in bits 95:88, step n in bits 87:64, a in bits 63:32, b in bits 31:0
   * - dumps.hex
     - 32 bits
     - 513 for each expected dump
     - header and bins 0 to 511, dump k at records 513k to 513k + 512
   * - offers.hex
     - 64 bits
     - one for each step n and one for N, in reset_traffic only
     - updates offered to the edge histogram before step n in bits 63:32, to
       the amplitude histogram in bits 31:0

N, the number of steps, is the step field of the END record. The largest run
has 30,000 steps, 1,497 corrected words, 620 records and 6 dumps.

The testbench waits after reset until a read of ``ID`` ends without
``pslverr``, so the clear passes have ended before pair 0. The one exception is
reset_traffic, whose pair 0 is sampled in the first cycle after a core reset,
and whose model drops the histogram updates of steps 0 to 510. A pair is driven
for one cycle with ``fe_valid`` = 1, so the cycle after it is the step. At the
boundary of step n, pairs 0 to n-1 have been driven and pair n has not.
Corrected word i may be presented from step o_i on, its offer step, and only
after word i-1 has been taken. Each word should be presented as early as that
allows, because at a lateness of 4,096 the block must take it in that step.

Records are carried out in file order. A paused record at step n stops the
samples at the boundary of step n, waits until every word with an offer step
below n has been taken, waits 100 more cycles, and then acts. The samples go
on when no other record has step n. An asynchronous record starts once pair n
has been driven, the samples go on, and the next record waits for it to end.
After the last pair, records with step N check the final state. ``res_ready``
is 1 unless a RES_READY record says otherwise. The testbench keeps every dump
that it receives and hands them to the dump records in order of arrival.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Paused
     - a
     - b
     - Action
   * - 01
     - WRITE
     - yes
     - address
     - data
     - APB write without ``pslverr``
   * - 02
     - READ
     - yes
     - address
     - expected value
     - APB read without ``pslverr``, ``prdata`` equal to b
   * - 03
     - WRITE_ERROR
     - yes
     - address
     - data
     - APB write that ends with ``pslverr``
   * - 04
     - READ_ERROR
     - yes
     - address
     - 0
     - APB read that ends with ``pslverr`` and ``prdata`` = 0
   * - 05
     - WAIT_IDLE
     - yes
     - 0
     - 0
     - reads ``STATUS`` until bits 4:1 are 0
   * - 06
     - EXPECT_DUMP
     - yes
     - unit, 0 edge or 1 amplitude
     - dump k, or FFFFFFFF
     - the unit's next dump has its header and equals dump k of dumps.hex
       (FFFFFFFF: contents not compared)
   * - 07
     - WRITE_ASYNC
     - no
     - address
     - data
     - APB write while samples go on
   * - 08
     - RES_READY
     - no
     - 0 held high, 1 random
     - L
     - ``res_ready`` low for L cycles, then as a says
   * - 09
     - DUMP_TOTAL
     - yes
     - unit
     - offered updates
     - the sum of the unit's next dump plus its ``HIST_DROPPED`` register
       equals b
   * - 0A
     - READ_ANY
     - yes
     - address
     - 0
     - APB read without ``pslverr``, value not compared
   * - 0B
     - SNAPSHOT
     - no
     - 0
     - 0
     - writes ``COMMAND.snapshot`` and reads the three snapshot registers,
       and ``SNAP_BITS`` must equal 2 max(0, ``SNAP_STEPS`` - 771)
   * - 0C
     - CLEAR_TOTAL
     - yes
     - unit
     - 0
     - after a WRITE_ASYNC of the unit's clear and ``COMMAND.snapshot``, whose
       ``SNAP_STEPS`` gives the clear's step S: the unit's next dump sums to
       the updates of steps S + 513 to N - 1 and its ``HIST_DROPPED`` register
       to those of steps S + 1 to S + 512, from offers.hex
   * - FF
     - END
     -
     - 0
     - 0
     - step field N

``SNAP_CYCLES`` depends on cycles, so it is never compared with the model.
After a reset the detected bit counter counts 2 in every step from step 771
on, which gives the ``SNAP_BITS`` relation. Every run ends with a read of every
register and an exact dump of both histograms.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps
     - Channel
     - Content
   * - workload
     - 30,000
     - workload
     - ``fe_valid`` held high, words 1,000 steps late, snapshots at steps
       10,000 and 28,000
   * - reset_core
     - 6,000
     - workload
     - words 200 steps late, and a pass may be cut by ``rst_n`` and
       restarted from step 0
   * - reset_apb
     - 6,000
     - workload
     - as reset_core with CTRL and tap 0 written at step 0, and ``presetn``
       may be pulsed in traffic
   * - ecc_early
     - 16,515
     - workload
     - bursty gaps, sixteen ``err_start`` runs of 30 words at lateness 0 on all
       sixteen bit offsets, injected errors, ``err_stop``
   * - ecc_late
     - 11,272
     - workload
     - runs at lateness 3,592 and 4,096, then 4,096 for 20 words and 4,097
       after that
   * - edges
     - 8,000
     - ramp
     - every edge 0.1T late, run lengths equally likely
   * - dump
     - 20,000
     - workload
     - dumps in traffic with ``res_ready`` random and then low for 10,000
       cycles, totals checked, clear, exact checks
   * - hist_repeat
     - 7,347
     - ramp, then samples written directly
     - a long mark, 2T, 3T, 2T3T, 4T and 2T2T3T3T trains, a long space,
       random runs, then dumps inside a long mark followed by an update of
       bin 511, doubled taps and levels with level 15 written to 2047 and
       level 0 saturating, path-metric ties that one LSB of a distance
       decides, edge counting off over a train and a ``stats_clear`` in
       traffic
   * - gaps
     - 30,000
     - workload
     - the workload with a gap of 1 to 5 cycles before a quarter of the pairs
   * - registers
     - 1,500
     - workload
     - reset values, unmapped addresses, read-only writes, fields and sign
       extension, commands, writes in traffic
   * - converge
     - 24,000
     - workload
     - taps and levels read every 2,000 steps from reset
   * - reset_traffic
     - 9,000
     - workload
     - in the reset_core run, ``fe_valid`` held high through a core reset,
       exact checks at step 4,000, both histograms cleared in traffic and
       totals at the end
   * - edge_noise
     - 9,000
     - workload, noise 60 rms from step 2,500
     - in the edges run, tentative decisions with runs of one bit, some with
       both edges in one step
   * - ecc_lag
     - 9,000
     - workload
     - in the ecc_late run, words 500 steps behind the samples, so the first
       word waits for its sync, a start stopped while its first word is kept,
       and samples that end with words still offered
   * - ecc_sync
     - 12,000
     - workload
     - in the ecc_late run, words 1,000 steps late, a clean lock, then a sync
       whose detected copy is damaged, so the lock fails after its wait
   * - ecc_retry
     - 10,400
     - workload
     - in the ecc_late run, words 500 steps behind the samples, five starts on
       consecutive frames, each holding its first word until its sync is
       written, then a start whose lock fails and a start after that failure

The twelfth bench run, ``test_mode``, has no case files. With ``test_mode`` at
1 the clock gates are open, so the step-enabled registers load in every cycle
and the results are not the model's. That run checks the resets with stopped
clocks, the bridge, the registers and the capture path against the
specification's rules.

A paused ``rst_n`` or ``presetn`` is not part of the files. A pass that a core
reset cuts short restarts from step 0 with all files from their first record,
and only the final complete pass is checked. Writes that the testbench issues
itself around a ``presetn`` pulse must leave the state as it was, because the
specification leaves their outcome open.

Results
-------

Each case.txt lists what the model found on its run. On the noiseless runs
(edges and the ramp part of hist_repeat) the detected bits equal the channel
bits from pair 0 on. On every run the decoded bits equal the tentative
decisions of the same pairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Detected bits in error
     - Error counter at the end
   * - workload, gaps
     - 15 of 58,452
     - 47,904 bits compared, 7 differ
   * - ecc_early
     - 2 of 31,482
     - 3 differ in run 0, injected counts 4, 7, 1 and 12 in runs 3, 6, 9 and 13
   * - ecc_late
     - 3 of 20,996
     - 640 bits compared in the last run, then overflow
   * - ecc_lag
     - 3 of 16,452
     - 6,144 bits compared, none differ
   * - ecc_sync
     - 4 of 22,452
     - 1,920 bits compared in the first run, none differ. The second start
       fails its lock with 4 disagreeing bits at the fewest in the first word
       and none passing it (``ERR_LOCK`` 0x3F04)
   * - ecc_retry
     - 1 of 19,252
     - 512 bits compared in each of the six locked starts, none differ. The
       sixth start fails its lock with 3 disagreeing bits at the fewest in the
       first word and none passing it (``ERR_LOCK`` 0x3F03)
   * - edges
     - 0
     -
   * - hist_repeat
     - 0 in the ramp part. The later sections write samples directly and are
       not a channel
     -

The frame-sync lock takes the intended sync in each of the 23 ``err_start``
runs that carry corrected words, and in the ecc_lag, ecc_sync and ecc_retry
cases. A candidate is compared once its 64 bits are written, so in ecc_early
the first word of run 0 waits 16 steps with ``ecc_ready`` low for the first
sync, and the first word of every later run is kept 16 steps until its own
sync is complete, while the older candidates fail it. In ecc_lag no candidate
is within one bit when the first word is taken, and the word is kept for 552
steps until the detected copy of its sync is complete. In ecc_sync the second
start compares the five candidates in the buffer when its first word is taken
(four older syncs and the one after the damaged sync) and two later ones, none
within one bit, and its lock fails 2,048 steps after the first word. In ecc_retry each of the six locked starts
keeps its first word for 548 to 554 steps. They lock on syncs 1 to 5 and 8,
counted from 0 after reset, so the sync numbers take every remainder modulo
five, the number of candidates kept. The failed lock ends 2,048 steps after
its first word, and the start after it locks and counts.
At lateness 4,096 the intended sync is the oldest of the five candidates. In
the last ecc_late run the first word at lateness 4,097 sets the overflow flag
and the count stops at 20 words. The second words of run 11 and run 13 of
ecc_early carry two and one injected differences, so ``ERR_LOCK`` reads 0x200
and 0x100 there. Apart from these reads, the ``ERR_LOCK`` reads after the
failed locks of ecc_sync and ecc_retry, the 16-step wait of the first word of
ecc_early and the summaries in case.txt, the case files are those of release
1.0. The histograms, counts and dumps of the workload and of every other run
are the same bit for bit.

On the edges run the mean shift of every class, rising and falling, 2T to 8T,
is exactly 3 T/32 (0.094T) for a shift of 0.1T (3.2 T/32). Every edge of the
ramp channel gives f = floor(32 x 0.6) = 19, and the floor costs the
remaining 0.2 T/32.

``python3 model/converge.py`` shows the levels settling within about 4,000
steps and the equalizer error falling from 8.6 to 6.7 rms by about 18,000
steps at the reset CTRL. The taps keep creeping after that at about 10 LSB per
1,000 steps without a change in the error, because 17PP data leaves the high
frequencies nearly without energy and the sign-error LMS drifts along that
direction.

Lock figures
------------

``python3 build/eco1/src/model/lock_figures.py`` applies both frame-sync lock
rules, release 1.0's on the first word alone and release 1.1's with the
second word, to the same starts, and prints the figures from which the
specification derives the second-word limit K (section Lock limits). It runs
60 channels of 400,000 steps through the model's detector on four processes
in 8 to 9 minutes. It exits with an error when a target is missed, when fewer
than 6,000 starts lock right by release 1.0's rule or fewer than 3,000 starts
lack the right candidate, or when the bit error rate lies outside 0.9e-3 to
1.2e-3. ``--limit K`` gives the figures of another limit, and ``--runs`` and
``--jobs`` set the number of channels and processes. A short run
(``--runs 4 --limit 1``) misses every target and count and fails.

Each channel is the workload channel with 9.6 rms of noise, whose detected
bits after the first 20,000 steps, dropped while levels and taps settle, are
in error at a rate of 1.1e-3. Every frame sync of the channel is a start. Its
corrected words are the channel bits from the sync, offered at a lateness
drawn evenly from -1,000 to 4,096 steps. Each start is run twice, once with
the syncs that the detector found and once with the right sync taken out of
the store, as a sync that the detector damaged would be. Release 1.1's rule is
the model's own error counter, stepped through the steps in which the lock
can change. Release 1.0's rule is a short function of the script. A target is
met when the 95% upper bound (Poisson) of the rate, from the number of events
counted, lies within it, which is 3/N when no event occurs in N starts. The
script also prints the statistics behind K. These are the share of 32-bit
windows of the detected stream with k errors, and the share of same-polarity
pairs of a frame's corrected words and another sync's detected copy that come
within one bit on the first word and K bits on the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - K = 5
   * - detected bits in error
     - 50,343 of 45,476,640 (1.11e-3)
   * - starts, right sync detected
     - 22,680, 22,532
   * - release 1.0's rule on every start
     - 22,232 right, 254 wrong, 194 failed
   * - release 1.1's rule on the 22,232 starts that 1.0 locks right
     - 22,231 right, 1 failed (0.004%, bound 0.021%, target 0.05%)
   * - release 1.1's rule on the other 448 starts
     - 241 right
   * - starts without the right candidate, wrong locks
     - 1,389 by release 1.0's rule (6.1%), 2 by release 1.1's (0.009%, bound
       0.028%, target 0.1%)
   * - right candidate's second word, disagreeing bits 0 to 6, in the starts
       that 1.0 locks right
     - 21,752, 282, 129, 49, 16, 3, 1
   * - second words of wrong candidates that pass the first word, in the
       starts without the right candidate, disagreeing bits 4, 6, 7, 8 and
       more
     - 2, 8, 3, 16, 1,405

The lost right lock is in the channel of seed 5017, at the sync at channel bit
255,124 and a lateness of 197 steps, where the right candidate's second word
holds a six-bit error event. The two wrong locks are one pair of frames in the
channel of seed 5052 (syncs at channel bits 392,296 and 400,024), each within
one bit on the first word and four on the second of the other's detected
copy. With ``--limit 4`` the same starts lose 4 right
locks (0.018%, bound 0.041%) and lock the same 2 wrong syncs, and that run
passes too.

Decisions
---------

The specification and the interface state the model's choices, apart from
one that the RTL also follows. A histogram takes the edge event of step
q+20 and the amplitude update of the decode output held in step s in that step
or the cycle after it, never in a later step.

The ecc_early channel lengthens every fourth frame by one data bit. Frames of
exactly 1,932 bits put syncs on only four of the sixteen bit offsets of a
buffer word, because 1,932 mod 16 is 12. No case sets several ``COMMAND`` bits
whose order matters.
