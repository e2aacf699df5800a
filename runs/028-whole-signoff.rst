Whole make signoff of 2f4be24 from a clean clone
================================================

The whole ``make signoff`` of one commit from a clean clone, with the ECO 1
patch that holds every sync found while a lock candidate's comparison is
undecided (the rest of DR-29, cases ``ecc_entry`` and ``ecc_reads``) and the
ECO's clock stage that gives new flops a tree of their own (record 027).
Figures are sign-off's parasitics unless said.

How the run was made
--------------------

A clean clone of 2f4be24 with ``build`` a link to an empty folder under
``/var/cache``, then ``time make signoff``, started at 19:06 on a 15-core
machine of the project's kind: 196 min 25 s, to 22:22. A second build of the ECO stages
from the same commit, with one more option on the repair stage's hold repair
(below), ran beside it on four cores until 20:50.

Tests of the patch
------------------

``make eco1-bench`` on the patch passed lock, design and bench, 16 of 16
(1,470 s, 230.02 Mbit/s), and ``make eco1-cases`` rebuilt every case from
the patched model without a difference. Run ``ecc_early`` of a local
Verilator build of the bench, on the patched RTL and on the patch before
this mend (the sync held only while a word is counted or its result
selected):

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - Patched RTL
   * - ``ecc_entry``: second word taken 1 to 6 steps before the sync that
       replaces the retry's candidate R
     - runs 1 to 4: no lock, ``STATUS`` 0x21 where 0x61 is due and no word
       counted; runs 5 and 6 pass
     - pass
   * - ``ecc_reads``: first word offered from 6 steps before its sync is
       complete to the step after, the sync replaced while its reads are
       outstanding
     - all seven runs: ``ERR_LOCK`` 0x3F03 to 0x3F07 where 0x3F00 is due
     - pass

Two offers of ``ecc_reads`` were moved while the case was built, since the
RTL's ``ecc_ready`` for the first word and the model's differed there by one
or two steps on either RTL: offered 3 steps before the candidate was
complete and after the fourth newer sync, the RTL took the word 2 steps
before the model; offered in the step in which the candidate was complete
and one step before its replacement, the RTL did not take it. The case keeps
two steps from both; the cause was not traced.

ECO stages
----------

::

   eco1 cones: changed endpoints 682, new registers 369, cells added 10353, cells removed 5947
   eco1 clock: new flops on leaves 53, leaf buffers 49, branch buffers 15, parent buffers 5
   setup slow, placement estimates    -5.337 -> -0.285 ns
   route:   setup wns slow 0.025, hold wns slow 0.010, fast -0.050 (5 endpoints)
   repair:  setup wns slow 0.025, hold wns slow 0.110, fast 0.032, 25 cells added
   antenna: setup wns slow 0.025, hold wns fast 0.032, 55 cells added, 0 violations
   cells without fill 58653, fill cells 87311

Each slack is the worse of the two Liberty revisions at its corner. 1.0's
``final.v`` is the released netlist (sha256 41faa7d0719f...), the ECO's is
473f195792b5....

The second build ran the repair stage's hold repair with ``-setup_margin
0.14``, which on record 027's route database had moved the hold cell that
cost that layout 0.078 ns of setup on the kit's Liberty onto the memory-only
branch. On this layout it gave the same netlist (473f195792b5...) and the
same slacks, so it was not adopted.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Outcome
   * - ``signoff run signoff/sqa.toml -j 6`` (1.0, beside the ECO stages)
     - SIGNOFF FAIL, 29 passed, failed only the RTL comparison (4 of 6
       items, 3,052 s): 1,024 of 6,566 registers and ``A_DIN[14]``,
       ``A_DIN[15]`` of ``u_errors.u_buffer.u_macro`` read as differing, 54
       RTL registers without a partner. ``signoff/pending`` had no row for
       it, since record 026's whole run had passed it 7 of 7 on the same
       netlist. Setup +0.272 ns, hold +0.070 ns, 86.2 mW, as record 021
   * - ``signoff run signoff/sqa_eco1.toml -j 20 --record`` (alone, from
       21:15)
     - SIGNOFF PASS, 30 passed: RTL comparison 7 of 7 (1,885 s, with the
       note that nothing fails under the pending row), bench 16 of 16,
       gate-level runs 24 of 24, coverage, mutants (2 of 2), DRC, LVS,
       frozen 7 of 7 (5,955 placement and 438 clock-tree changes allowed),
       slack 36 of 36, IR drop, power. Setup +0.299 ns, hold +0.067 ns,
       88.4 mW, 47,874 synthesized cells, cell area 963,067 um2, wire
       3.302 m, 35,110 timed endpoints

The mutant check passed with four survivors named in its notes, three of
them in the patched RTL: ``u_regs.answering`` never reset (``sqa_regs.sv``
line 130), ``step && !wait_over`` inverted in ``window_closing``, and
``held_count != 3'd0`` stuck at 0 in the choice of ``store_position``; the
fourth is ``lock_count`` stuck at 1 of the control draw, listed since record
025. The third is new with this mend. Case ``ecc_held`` (commit 0c8d0b7,
after this run) kills it in a local build of the bench: with a held sync
entering at the position of the step it enters in, none of its three runs
locks. The other two have no better test yet.

While the ECO's sign-off ran, its RTL comparison waited from 21:21 to 21:43
with no solver run started, while five four-core builds of its own held all
20 slots, and still ended within its time.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``ci-floorplan``, ``check-reset``, ``check-scan``, ``check-kits``,
       ``check-histogram``, ``clock-tree``, ``current-density``,
       ``kit-timing`` (1.0: setup +0.024 ns slow, hold +0.035 ns fast)
     - pass
   * - ``eco1-floorplan``, ``eco1-check-reset`` (netlist run 441 s),
       ``eco1-check-scan`` (8 chains, 6,849 flops), ``eco1-check-kits``
       (1,106 results equal), ``eco1-equiv`` (15,335 endpoints, 0 not
       proved), ``eco1-lock-figures`` (wrong lock without the right candidate
       2 of 22,680, right lock lost 1 of 22,232)
     - pass
   * - ``eco1-clock-tree``
     - pass: ``clk`` register skew 0.263 ns slow, 0.166 ns typ, 0.129 ns
       fast (0.325, 0.207 and 0.151 ns in record 026)
   * - ``eco1-kit-timing``
     - pass: setup +0.025 ns at slow (``u_errors.u_sync_search.slot_chosen[3]``
       to ``lock_best[3]``), hold +0.029 ns at fast and +0.110 ns at slow,
       both modes
   * - ``eco1-current-density``, ``eco1-views-trial``
     - pass (worst 19.2% of the limit, on Metal1)
   * - ``rtl-alone``, ``eco1-rtl-alone``
     - pass, 7 of 7 each (156 s and 181 s)

``make signoff`` ended with ``make signoff: FAIL`` for the level ``sqa``
alone, every other row pass.

CI
--

``bash .ci/run`` on a clean clone of 2c5f246 (this record's commit, with
case ``ecc_held``) with an empty ``HOME`` passed in 23 min 29 s: the flow
checks, the function checks (562 s) and ECO 1's bench, 16 of 16 with
``ecc_held`` in run ``ecc_early`` (1,408 s).

Unchecked
---------

* No ``signoff --release`` for either level.
* 1.0's sign-off with 20 job slots beside the ECO stages (the present
  ``make signoff``) has not run.
* Case ``ecc_held`` ran in sign-off's bench (CI above), not in a whole
  ``make signoff``.
