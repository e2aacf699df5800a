Whole make signoff of 2b3336c from a clean clone
================================================

The whole ``make signoff`` of one commit from a clean clone, with each
level's sign-off run alone: 1.0's once the layout stages of both levels and
the checks beside them had ended, and the ECO's after it. Record 028 had run
1.0's sign-off beside the ECO stages, where its RTL comparison ran out of
its fixed time. The sources are those of record 028 (2f4be24) with case
``ecc_held``, which changes the bench only. Figures are sign-off's
parasitics unless said.

How the run was made
--------------------

A clean clone of 2b3336c with ``build`` a link to an empty folder under
``/var/cache``, then ``time make signoff``, started at 23:21 on the 15-core
machine of record 028: 199 min 48 s, to 02:41. Nothing else of the
project's ran beside the two sign-off runs; beside the layout stages, local
Verilator builds of the bench (four threads each) and single-threaded
formal runs were made for the tests below.

Every checkpoint of both layouts has the digest of record 028's, from
``synth.v`` to ``final.v`` of 1.0 (the released netlist, sha256
41faa7d0719f...) and of the ECO (473f195792b5...), so the layout figures of
record 028 stand unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
   * - ``signoff run signoff/sqa.toml -j 20`` (1.0, alone, 01:18 to 01:47)
     - SIGNOFF PASS, 30 passed: RTL comparison 7 of 7 (684 s, with the note
       that nothing fails under the pending row ``sqa:rtl``), bench 16 of
       16, gate-level runs 24 of 24, coverage, mutants (2 of 2), DRC
       (1,693 s), LVS, slack 36 of 36, IR drop, power, record 16 of 16.
       Setup +0.272 ns, hold +0.070 ns, 86.2 mW, 44,231 synthesized cells,
       as records 021 and 028
   * - ``signoff run signoff/sqa_eco1.toml -j 20 --record`` (alone, from
       01:51)
     - SIGNOFF PASS, 30 passed: RTL comparison 7 of 7 (1,351 s), bench 16
       of 16, gate-level runs 24 of 24 (2,204 s), coverage, mutants (2 of 2),
       DRC (2,407 s), LVS, frozen, slack 36 of 36, IR drop, power. Setup
       +0.299 ns, hold +0.067 ns, 88.4 mW, 47,874 synthesized cells, cell
       area 963,067 um2, wire 3.302 m, 35,110 timed endpoints; the figures
       that ``--record`` wrote equal ``runs/signoff.csv`` of record 028. It
       ended at 02:31 (40 min)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``ci-floorplan``, ``check-reset``, ``check-scan``, ``check-kits``,
       ``check-histogram``, ``clock-tree`` (``clk`` register skew 0.209 ns
       slow, 0.139 typ, 0.117 fast), ``current-density`` (worst 19.0% of
       the limit, Metal1), ``kit-timing``
     - pass
   * - ``eco1-floorplan``, ``eco1-check-reset``, ``eco1-check-scan``,
       ``eco1-check-kits``, ``eco1-equiv``, ``eco1-lock-figures``
     - pass
   * - ``eco1-clock-tree``
     - pass: ``clk`` register skew 0.263 ns slow, 0.166 ns typ, 0.129 ns
       fast
   * - ``eco1-kit-timing``
     - pass: setup +0.025 ns at slow (``u_errors.u_sync_search.slot_chosen[3]``
       to ``lock_best[3]``), hold +0.029 ns at fast and +0.110 ns at slow,
       both modes
   * - ``eco1-current-density``, ``eco1-views-trial``
     - pass (worst 19.2% of the limit, on Metal1)
   * - ``rtl-alone``, ``eco1-rtl-alone``
     - pass, 7 of 7 each (147 s and 172 s)

``make signoff`` ended with ``make signoff: every check passed or is
listed``, every row pass. Both levels' sign-off noted that nothing fails
under the pending rows ``sqa:rtl`` and ``sqa_eco1:rtl``, so the rows were
removed and signoff/pending is empty (f7e58ca).

The mutant check of the ECO's sign-off named three survivors:
``u_regs.answering`` never reset, ``step && !wait_over`` inverted in
``window_closing`` and ``lock_count`` stuck at 1 of the control draw.
Record 028's fourth, the held position in ``store_position``, is killed by
case ``ecc_held``.

The layout picture is that of record 028 (``runs/028-eco1.png``), to which
this run's is equal byte for byte.

Tests added after the run
-------------------------

Two tests went into the bench patch after the run (40e872e). Each was run
on local Verilator builds of the bench (``--timing``, ``-O1``) of the
patched RTL and of the patched RTL with one change, and then inside
sign-off's mutant check of the release run below:

.. list-table::
   :header-rows: 1

   * - Test
     - Patched RTL
     - Local build with the change
     - Sign-off's mutant
   * - run ``reset_apb``: ``presetn`` of 100 ns over a snapshot write that
       the master abandons, falling 20.25 to 79.75 ns after the write's
       setup edge in 0.5 ns steps, with a read of ``CONFIG`` begun in the
       reset
     - pass (3,767 checks)
     - ``answering`` left out of the reset branch, so that it keeps its
       value through a reset: 11 errors, the read of ``CONFIG`` ends with
       ``ID``'s value 0x53510100, the answer of an access repeated after
       the reset
     - ``u_regs.answering`` never reset: survives
   * - run ``ecc_late``, case ``ecc_window`` with one to three idle cycles
       ahead of each of the lock window's last eight steps
     - pass (3,852 checks)
     - ``step && !wait_over`` inverted in ``window_closing``: 14 errors in
       the run whose candidate completes in the window's last step, no lock
       (``STATUS`` 0x121 where 0x061 is due); it passes the case without
       the idle cycles
     - the same mutant: caught by ``test=ecc_late``

Sign-off's mutant of ``answering`` is not the change of the local build: it
takes the register's reset pin away, so the register goes on loading
``responding``, which the reset clears, and is 0 after the first ``clk``
edge inside a reset. Both resets reach this register through two-stage
synchronizers, so every reset of the specification's width covers a
``clk`` edge and the mutant shows nothing at the ports; only a reset pulse
between two ``clk`` edges in ``test_mode``, where the synchronizers are
bypassed and which is below the specification's 40 ns, could show it. This
is reasoning only; sign-off's prover did not clear it, since it allows any
order of reset and clock edges.

The control mutant ``lock_count`` stuck at 1 (loading the candidates' error
counts in every cycle, ``sqa_sync_search.sv``) cannot be told apart at the
outputs of ``sqa_errors``: a k-induction proof (SymbiYosys, smtbmc with
yices, depth 8) of a two-copy model of ``sqa_errors``, with free inputs,
the buffer SRAM and the error count cut to free inputs shared by both
copies and their inputs compared, passed together with the strengthening
invariants that it needs. Attempts with abc pdr ran out of 30 minutes and
decided nothing, and the positive control (counts loaded one cycle late)
was stopped before its trace was found. The scripts are not in the
repository.

Found after the run
-------------------

DR-30 (*Design review*): the first word's ``ecc_ready`` is loaded from the
store of its own cycle, so it follows the store of the step before. A case
of ``ecc_reads``' shape (seed 251), run on a local build of the bench with
waveforms, fails on the patched RTL: with the only complete candidate
replaced in the step after it completes and the first word offered in the
step of completion, the word is taken a step late with no candidate chosen,
the second word is never taken, and ``ERR_LOCK`` reads 0x3F03 where 0x3F00
is due; with a first word offered as the last complete candidate is
replaced, the word is taken three steps before the model takes it. The same
trace showed that the bench's step count for a word taken in a step cycle
is one ahead, so its check lets the RTL take a word up to two steps early.
Neither is mended, and the case is not part of the bench.

Release run
-----------

The clone was then brought to f7e58ca, which adds the two tests, DR-30 and
an empty signoff/pending, and ``make eco1-src`` applied its patches to a
new copy of the sources: the RTL equals the run's file for file, and only
the bench changed. ``signoff run signoff/sqa_eco1.toml --release -j 20`` on
that build, alone, from 02:41, took 41 min and ended in SIGNOFF PASS,
31 passed: bench 16 of 16 with the new tests, gate-level runs 24 of 24,
mutants 29 of 30 (96.7%) and 19 of 20 (one proved equivalent), RTL
comparison 7 of 7 (1,405 s), DRC, LVS, record 16 of 16. 1.0's level had
passed its own release run in record 021, on the same netlist.

CI
--

``bash .ci/run`` on a clean clone of 245e3f1 (this record's commit) with an
empty ``HOME`` passed in 22 min 11 s: the flow checks, the function checks
(478 s, bench 16 of 16) and ECO 1's bench, 16 of 16 with the new tests
(1,330 s).

Unchecked
---------

* The two new tests ran on local builds and in the release run's sign-off,
  not in a whole ``make signoff``.
* Sign-off's mutant of ``answering`` was judged equivalent within the
  specification by reasoning alone.
* The case of DR-30 is not part of the bench, and DR-30 is not mended.
