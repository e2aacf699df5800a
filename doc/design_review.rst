Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. DR-12 was found during the RTL work, DR-13
at the first synthesis, DR-14 by the ``test_mode`` run and DR-15 to DR-20 in a
second review of the plan. DR-21 to DR-26 come from the review of ECO 1, the
lock confirmed on the second corrected word, which read the requirements and
the plan with its ECO 1 section. DR-27 to DR-29 were found in release 1.1's
RTL before it was cut, and DR-30 in the patched RTL after the sign-off run of
record 029. All four are mended in the ECO 1 patch. Every
fix is part of the *Signal quality analyzer specification*. ``test=NAME`` is a run of the top-level testbench, and the
status gives the last result of the test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - With the corrected stream 1,000 cycles late, pairing bits by count from
       the start compares words about 2,000 bits apart, so about half of all
       bits mismatch on a clean channel.
     - serious
     - The counter aligns the streams on the frame sync, choosing among the
       candidate syncs in the buffer the one whose bits disagree least, and
       holds ``ecc_ready`` low until the detected words are written.
     - ``test=workload`` (1,000 late), ``test=ecc_early`` (0 late, bursty
       valid, injected errors), ``test=ecc_late``
     - passes (runs 002, 006)
   * - DR-2
     - Undoing the segment reversal by addressing shrinks the lateness window
       to about 3,590 cycles, and a word that spans two segments fails at
       3,592.
     - serious
     - A 512-bit register store undoes the reversal, so every word lives
       4,096 steps in the buffer in forward order.
     - ``test=ecc_late`` (3,592, 4,096, then 4,097 with overflow),
       ``test=ecc_early`` (all 16 bit offsets, words across segments)
     - passes (runs 002, 006)
   * - DR-3
     - An isolated 2T mark on the PR(1,2,2,2,1) target never changes sign,
       so every edge next to a 2T run is lost or biased.
     - serious
     - Edges are measured on the front-end samples, delayed to meet the
       tentative decisions, in forward time order.
     - ``test=edges`` (every edge shifted by 0.1T)
     - passes, mean 3.0 T/32 in every class (the floor of the
       interpolation costs 0.2 T/32)
   * - DR-4
     - Unwritten traceback banks are decoded after reset, and with taps and
       levels cleared to zero every branch metric is equal.
     - serious
     - Decode output is invalid until three segments are written. Taps reset
       to a centre tap and levels to their nominal values.
     - ``test=converge``, model convergence run, four-state reset
       simulation
     - passes (runs 004, 005)
   * - DR-5
     - A reset of one domain alone breaks the parity of the APB toggle
       handshake, which repeats or invents an access.
     - serious
     - Both resets reach both sides' handshake flops through local
       synchronizers. Core-ready is a listed crossing. A waiting transfer ends
       with ``pslverr``.
     - ``test=reset_core``, ``test=reset_apb``
     - passes (runs 002, 006)
   * - DR-6
     - The amplitude histogram reads a bin in every step, so a dump has no
       read slot and its first read can hit a bin being written.
     - serious
     - A dump freezes updates, drains the pipeline, then reads. Updates during
       the dump are counted as dropped.
     - ``test=dump``
     - passes (run 006)
   * - DR-7
     - With asynchronous reset assertion, ``ecc_ready`` falls inside the
       sender's budget after the edge at which the input flops were already in
       reset, so a counted word is dropped.
     - serious
     - ``rst_n`` is synchronized on assertion as well as release.
     - ``test=reset_core`` (assertion swept across the period), four-state
       reset simulation
     - passes (runs 005, 006)
   * - DR-8
     - One shift clock on two trees of very different insertion delay fails
       the port skew of the ``pclk`` chain in mode ``shift``.
     - serious
     - In mode ``shift`` each clock port has its own 40 ns clock.
     - sign-off timing in mode ``shift`` at both corners
     - passes (runs 007, 010)
   * - DR-9
     - 2 bits per 8.695 ns is 230.017 Mbit/s, within the rounding of a bench
       clock written as 4.3475 ns or of a window read through the APB
       handshake.
     - serious
     - The bench clock is exactly 8.695 ns (4.347 and 4.348 ns halves) and one
       snapshot register captures the bit and cycle counts in the same cycle.
     - ``test=workload`` prints the window, the period and
       ``FIGURE throughput_mbps``
     - passes, 230.017 Mbit/s (run 002)
   * - DR-10
     - SRAM input hold is worst at the slow corner (about 1.0 ns), not the fast
       one, and about 330 pins need delay cells.
     - minor
     - Room for delay cells at the macro pin edges. The fast corner uses the
       kit's -55 C SRAM view.
     - hold at both corners after the clock tree, with the delay-cell count on
       SRAM nets
     - passes (runs 007, 010)
   * - DR-11
     - The 2P clock-to-output with real slew and load, derated, leaves about
       1.0 ns to the capture flop, not 1.5 ns.
     - minor
     - The 2P read data is registered at the macro, and the floorplan places
       those flops at the pins.
     - the ``A_DOUT`` paths after placement and after extraction
     - passes (runs 007, 010)
   * - DR-12
     - A corrected word offered exactly 4,096 steps late overflows if the
       counter holds ``ecc_ready`` low for even one cycle, because lateness
       is measured at acceptance.
     - serious
     - The counter reads ahead and takes a word in its offer step whenever
       the detected words are ready.
     - ``test=ecc_late`` (4,096 then 4,097)
     - passes (run 002)
   * - DR-13
     - The block is 43,228 cells at the smallest tap count, about 30% over the
       33,000-cell estimate (49,529 placed), mostly in the error counter (about
       11,000 cells) and the equalizer.
     - minor
     - Taps set to 5, the count nearest the estimate. No function is cut. A
       leaner error counter is not attempted yet.
     - synthesis and placement records 001 and 003
     - open
   * - DR-14
     - With ``test_mode`` at 1 every clock gate is open, so the step-enabled
       registers load in every cycle and the results differ from those of mode
       ``func``.
     - minor
     - None. ``test_mode`` serves scan and reset bypass only, and the
       specification defines results in mode ``func`` alone.
     - ``test=test_mode`` checks resets, the bridge and the capture path
     - accepted
   * - DR-15
     - Detected bits reach the alignment buffer about 1,040 steps after their
       samples. With the corrected stream 500 steps behind the samples, its
       first sync arrives before the detected copy of that sync is buffered, so
       every candidate is an older sync, and the one that disagreed least was
       locked with no limit. About half of all bits then counted as errors. The
       same happens at any lateness when noise has damaged the detected copy of
       the sync.
     - serious
     - A candidate is locked only when at most one bit disagrees. Otherwise
       the counter keeps the first word with ``ecc_ready`` low and compares
       each later candidate for 2,048 steps, then sets the sticky
       ``err_lock_failed`` flag and drops words until the next start. The
       specification states the chance of a wrong lock.
     - ``test=ecc_late``, with the ``ecc_lag`` case (500 steps behind the
       samples, and a start stopped while its first word is kept) and the
       ``ecc_sync`` case (damaged sync, lock failure after the wait)
     - passes. Before the fix the design locked 6 bits off and counted 3,611
       of 7,200 bits as errors in ``ecc_lag``, and locked a wrong sync and
       overflowed in ``ecc_sync``
   * - DR-16
     - When ``fe_valid`` stops, the detected bits of the last steps never reach
       the alignment buffer, so a corrected word that needs them waits with
       ``ecc_ready`` low and the ECC decoder stalls. The level of ``ecc_ready``
       before a start and after an overflow was not stated.
     - minor
     - ``ecc_ready`` is 1 whenever no count is active. A measurement ends with
       ``COMMAND.err_stop``, which releases the port and drops the waiting
       words, and the last steps' bits are not compared. A flush that steps
       the detector without samples is not built, because its samples would
       enter every statistic.
     - ``test=ecc_late``: ``ecc_ready`` after an overflow, before a start,
       after a failed lock, and held low for 3,000 cycles at the end of
       ``ecc_lag`` until ``err_stop``, and ``test=registers``
     - passes. The flush is not built
   * - DR-17
     - A core reset alone in mid-traffic with ``fe_valid`` held high, or a
       clear command in traffic, could let an update read a bin before the
       clear pass writes 0 and write the old count plus one after it.
     - serious
     - None needed. A reset empties the update pipeline and a clear command
       cancels the updates in flight, and updates during a clear pass are
       dropped. The specification gives the dropped cycles after a reset
       and after a clear command.
     - ``test=reset_core``: ``rst_n`` in traffic with ``fe_valid`` high
       throughout, exact dumps against the model (257 edge updates dropped
       after the reset), then both units cleared in traffic, with dropped
       updates and bin totals against the model's offered updates
     - passes
   * - DR-18
     - No minimum reset width was specified. A ``presetn`` pulse that only the
       ``clk`` side's synchronizer sees, or an ``rst_n`` pulse that only the
       ``pclk`` side's sees, returns one toggle alone to 0 after an odd number
       of transfers, and the ``clk`` side carries out the last access again.
     - serious
     - Each reset must stay low for at least 40 ns, two ``pclk`` periods,
       which both synchronizers see. The ``pclk`` side's toggle is then at 0
       before the ``clk`` side samples it again. Shorter pulses are outside
       the specification, which states their outcome.
     - ``test=reset_apb`` (``presetn`` of 40 ns swept over two ``pclk``
       periods, idle and with a write waiting), ``test=reset_core`` (``rst_n``
       of 40 ns swept over the ``clk`` period), each after three transfers
       that end with a snapshot write
     - passes at 40 ns. ``test=reset_apb`` also applies the four pulses that
       one domain alone sees, and the two named above repeat the write, as
       stated
   * - DR-19
     - Tentative decisions can show runs of one bit when the best state changes
       between steps, with two edges in one step, while the histogram takes one
       update per step and has no class for them.
     - minor
     - None needed. The specification already drops the edge that ends a run
       of one bit while it still ends the run, so a step offers at most one
       edge, and runs of 9T and longer go to class 7 and the long-run count.
     - ``test=edges``, second case with noise of 60 LSB rms: 23 runs of one
       bit, 13 of them with both edges in one step, and six 9T sync runs,
       with the counters and the edge histogram against the model
     - passes
   * - DR-20
     - A bin updated in every cycle passes 2^32 after 37 s, and the result was
       not defined.
     - minor
     - A bin saturates at 0xFFFFFFFF, under consecutive updates through the
       in-flight values too. The sum of bins and dropped updates holds only
       while no bin reads 0xFFFFFFFF, so a saturated bin is its own flag.
     - histogram unit testbench: bins loaded to 0xFFFFFFFC to 0xFFFFFFFF in
       the SRAM model, consecutive and alternating updates, a dump and a
       clear
     - passes (``make check-histogram``, in CI and ``make checks``), and a
       build without the saturating increment fails it
   * - DR-21
     - Corrected stream 2,000 steps late at a bit error rate of 1e-3, with the
       right sync R and a newer wrong sync W of the same polarity that matches
       the first word. W wins as the newest and fails the second word. If R,
       already compared, were never tried again, every later candidate would
       be newer and wrong, and about 0.4% of starts would fail, eight times
       the target.
     - serious
     - Every candidate that passed the first word is tried on the second
       word, fewest disagreeing bits first and then newest, before later
       candidates are awaited.
     - ``test=ecc_late``, case ``ecc_second`` (a newer candidate equal to the
       right one on the first word, and the order of the second-word search
       in two more runs), and the lock figures of the reference model
     - passes on the patched RTL (record 023) and in sign-off's bench of
       ``sqa_eco1`` in the whole run of record 024 (b0b17d6)
   * - DR-22
     - The 0.05% bound on the right lock lost assumes independent errors. With
       one detector error event in ten flipping two adjacent bits, the first
       word alone loses about 0.3% of right locks, so no limit K meets an
       absolute 0.05%.
     - serious
     - Both rules are applied to the same model starts with the detector's
       own bursts. ECO 1 may lose the right lock in at most 0.05% of the
       starts that 1.0's rule locks right, and may lock wrong in at most 0.1%
       of the starts whose right candidate is missing, each judged by the 95%
       bound of its count of events.
     - ``make eco1-lock-figures`` (the specification, section Lock limits)
     - passes (2 wrong of 22,680 and 1 lost of 22,232, records 023 and 024)
   * - DR-23
     - The new flops of the kept words, about 32 or more, go into one chain
       and break the balance of the ``clk`` chains (949 against 917 flops),
       and the floorplan check reads 1.0's placed database, so it would not
       see the ECO.
     - serious
     - New flops go into the chains' serpentine order at their places and the
       six ``clk`` cut points move to keep the chains within one flop. The
       scan, pin, macro and layer checks run on the ECO's database and chain
       list, and utilization stays on 1.0's placed database.
     - ``make eco1-check-scan`` and the floorplan check on the ECO's database
     - passes on the development layout (958 x 6 and 959, record 023) and
       on the whole run's layout (record 024)
   * - DR-24
     - Leaves are clustered at 8 sinks, the kit's fanout limit, so a ninth
       sink fails the electrical check, and a new leaf buffer fails the
       frozen clock tree unless it is listed.
     - serious
     - A new flop joins a nearby leaf with room. Where none has room, a leaf
       buffer is added on the nearest branch with room, listed in the frozen
       table with its reason and held to the skew target.
     - sign-off's ``electrical`` and ``frozen`` checks of ``sqa_eco1``, and
       ``make eco1-clock-tree``
     - ``frozen`` and the fanout limit pass; the ``clk`` register skew
       reads 0.318 ns at slow against 0.300 ns (record 024; 0.314 ns in
       record 023), open
   * - DR-25
     - A right provisional lock, then ``fe_valid`` stops and software writes
       ``COMMAND.err_stop``: 1.0 reports 32 compared bits and ECO 1 none. A
       second word 4,097 steps late: 1.0 counts the first word and sets the
       overflow flag, ECO 1 counts nothing.
     - minor
     - Equal counts are claimed only for starts whose second word was
       compared, and the interface gives both outcomes.
     - ``test=ecc_early``, case ``ecc_provisional`` (``COMMAND.err_stop`` and
       a late second word during a provisional lock, with the other events)
     - passes on the patched RTL (records 023 and 024)
   * - DR-26
     - Two kept words need 64 bits a candidate, so the fetch count widens and
       the alignment buffer's address, which is combinational from it,
       changes. A macro pin is not a register, so a patch that replaced only
       cones ending at registers would keep 1.0's gates there and equivalence
       would fail on the macro inputs.
     - minor
     - Changed endpoints are found by name among registers, macro input pins
       and output ports.
     - sign-off's ``equiv`` check of ``sqa_eco1``
     - passes on the development layout (record 023) and on the whole run's
       layout (record 024)
   * - DR-27
     - An APB transfer waits when ``rst_n`` alone arrives. The ``clk``
       domain clears the response register two ``clk`` edges after the fall,
       while the bridge sees the core reset two ``pclk`` edges after it, so an
       acknowledge already crossing ends the transfer with the cleared
       register: read data 0 without ``pslverr``, or a write that the reset
       has undone.
     - serious
     - The bridge takes the answer and raises ``pready`` three ``pclk``
       cycles later, after the synchronized core-ready flag has shown any
       core reset that reached the ``clk`` domain by then.
     - ``test=reset_core`` (``rst_n`` swept over a read of ``ID`` at
       ``pclk`` 20 ns and a write of ``CTRL`` at 22.6 ns, 340 points each)
     - fails on the unmended RTL (53 and 44 points), passes on the patched
       RTL
   * - DR-28
     - The second word's comparison ends three cycles after it is taken. When
       it fails in the window's last steps, the window has closed, so a
       candidate completed in those steps is never compared and the lock
       fails.
     - minor
     - The window closes on the candidates completed in it. The retry needs
       no open window, and the lock fails only when no fresh candidate is
       left.
     - ``test=ecc_late``, case ``ecc_window`` (second word and candidate in
       steps s1 + 2,044 to s1 + 2,048)
     - fails on the unmended RTL (``STATUS`` 0x121), passes on the patched
       RTL
   * - DR-29
     - A sync that enters the store while a candidate is chosen for a
       comparison that has not been decided clears the choice and overwrites
       the candidate's bits and position. A passer that agreed in all 32 bits
       of the second word is dropped when the sync comes one or two steps
       after that word; a candidate completed before a second word that
       passes on no passer is left out of the retry when the sync comes as
       the retry starts; and a candidate compared with a first word, kept or
       just taken, is dropped while the comparison waits for its buffer
       reads.
     - minor
     - A sync found from the step after a lock word is taken until its
       comparison is decided, the wait for buffer reads included, and while
       a retry chooses candidates that were complete in the cycle before,
       waits and enters the store after the decision, one a cycle, oldest
       first; the five newest are kept.
     - ``test=ecc_early``, cases ``ecc_replaced`` (second word one to four
       steps and first word zero to three steps before the replacing sync),
       ``ecc_entry`` (second word one to six steps before the sync that
       replaces the retry's candidate), ``ecc_held`` (the right sync found
       one to three steps after the first word, held, and locked) and
       ``ecc_reads`` (first word from six steps before its sync is complete
       to the step after, the sync replaced while its reads are outstanding)
     - ``ecc_replaced`` fails on the RTL without a held sync (``STATUS``
       0x121, ``ERR_LOCK`` 0x3F00 and 0); ``ecc_entry`` and ``ecc_reads``
       fail on the RTL that holds a sync only while a word is counted or its
       result selected (``STATUS`` 0x21 where 0x61 is due in runs 1 to 4;
       ``ERR_LOCK`` 0x3F03 to 0x3F07 where 0x3F00 is due in all seven runs);
       all four pass on the patched RTL; ``ecc_held`` fails when a held sync
       enters with the position of the step it enters in (no lock)
   * - DR-30
     - The first word's ``ecc_ready`` is a register loaded from the store of
       its cycle, so in step s it tells whether a candidate was complete in
       step s - 1. When the only complete candidate completes in step s and
       the fifth newer sync replaces it in step s + 1, a first word offered
       by step s is taken in step s + 1 with no candidate chosen and kept as
       one that passed on none: the second word is not taken, and the lock
       fails with the fewest disagreeing bits of another candidate in
       ``ERR_LOCK`` where 0x3F00 is due. When a sync entering in step s
       replaces the last complete candidate, a first word offered in step s
       is taken with no candidate compared, while the specification holds
       ``ecc_ready`` low until the next candidate is complete; that lock ends
       the same, but its window starts two steps earlier.
     - minor
     - For a first word, also in the cycle after ``err_start``,
       ``ecc_ready`` is the store's state of its own cycle: a candidate
       complete with that cycle's buffer write and not replaced by that
       cycle's entry. Each candidate's word count against its last word is
       registered the cycle before, so only the buffer write and the entry
       are decided in the cycle, and the result is combined after the
       register that gives ``ecc_ready`` in every other case. The bench's
       check of the step in which a word is taken is exact for a word taken
       in a step.
     - ``test=ecc_early``, case ``ecc_complete`` (the last complete
       candidate replaced in step s - 2 with the first word offered from
       s - 2, and the only complete candidate replaced in step s + 1 with
       the word offered from s and from s - 2)
     - fails on the ECO 1 RTL before the mend (run 1: word taken in step
       5073, two steps before the model takes it; runs 2 and 3: second word
       not taken, ``ERR_LOCK`` 0x3F08 and 0x3F05 where 0x3F00 is due),
       passes on the patched RTL (record 030); the patched layout of
       e086324 passed ``signoff run`` of ``sqa_eco1`` in a development
       build (record 031), with no whole ``make signoff`` yet
