ECO 1 with the mend of DR-30: whole run, sign-off probe and the port buffer
===========================================================================

The whole ``make signoff`` of 8862364, the commit of record 030, was run
from a clean clone. 1.0's level passed sign-off again, but the ECO's own
cone equivalence check stopped on the layout netlist, and a ``signoff run``
of ``sqa_eco1`` on the run's layout failed its electrical check, since the
mend's new cone drove the ``ecc_ready`` port with no buffer between. Both
are mended (8291262, e086324), and the ECO was built again on the same 1.0
database and given a ``signoff run`` of its own. No whole ``make signoff``
of the mended commit has run. The picture is ``runs/031-eco1.png``, of the
development build of e086324.

Whole make signoff of 8862364
-----------------------------

A clean clone of 8862364 with ``build`` a link to an empty folder under
``/var/cache``, then ``time make signoff``, started at 12:42 on the 15-core
machine of records 028 to 030. ``bash .ci/run`` on another clean clone of
8862364, with an empty ``HOME``, ran beside the layout stages and passed in
22 min 40 s.

The ECO's layout stages reached GDS at 14:29. Its checkpoints from
``synth.v`` to ``eco1_route.odb`` have the digests of record 030's
development build, and so do ``final.v`` and the picture; the repair,
antenna and final databases differ in digest while their stage reports
differ only in run times. The cause was not looked into.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``ci-floorplan``, ``check-reset``, ``check-scan``, ``check-kits``,
       ``check-histogram``, ``eco1-floorplan``, ``eco1-check-reset``,
       ``eco1-check-scan``, ``eco1-check-kits``, ``eco1-lock-figures``
     - pass
   * - ``eco1-equiv``
     - FAIL: stopped on a Python ``KeyError`` at ``ecc_ready``. The ECO's
       layout netlist ends the port with ``assign ecc_ready =
       eco1_net_9344;``, which the check's netlist reader skipped, so the
       port's net had no driver and no structural id
   * - ``signoff run signoff/sqa.toml -j 20`` (1.0, alone)
     - SIGNOFF PASS, 30 passed; setup +0.272 ns, hold +0.070 ns, 86.2 mW,
       44,231 synthesized cells, as records 021 and 029
   * - ``clock-tree``
     - pass

The run was stopped at 14:47, in ``current-density``, once ``eco1-equiv``
had failed. The check now reads a continuous assignment as a pass-through
cell and gives every output port's net an id, so that a port with no
driver differs (8291262). On this run's build it passes: 15,365 endpoints
(``scan_out`` aside), 8,472 equal by structure, 6,893 proved by SAT, none
open. With the assignment taken out of the netlist it fails ("endpoint
port ecc_ready differs or is undecided"), and on 1.0's netlist it fails as
before; the target's bad-input step now requires that FAIL line, where any
non-zero exit passed. The cone stage's plan and endpoint list are byte for
byte those of the run.

A second whole run, of 8291262, started at 15:01 and was stopped at 15:28
in 1.0's route stage, once the probe below had found the port buffer
missing.

Sign-off probe on the layout of 8862364
---------------------------------------

``signoff run signoff/sqa_eco1.toml -j 8`` on the first run's build, with
the second whole run beside it, was not alone as ``make signoff`` runs it.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``electrical``
     - FAIL, 18 of 19: "1 ports meet logic with no buffer or pad between:
       ecc_ready"
   * - ``rtl``
     - FAIL, 3 of 6: output ``ecc_ready``, 1,370 registers and two
       macro inputs unmatched, most of them in the equalizer's
       accumulators, which the patch does not touch; beside other work
       this check has dropped pairings before (records 026 and 028)
   * - the other 27 with a verdict
     - pass: bench 16 of 16, gate-level runs 24 of 24, coverage, mutants
       (2 of 2), DRC, LVS, routing, antenna, frozen, slack 36 of 36, IR
       drop, power; setup +0.326 ns, hold +0.067 ns, 88.6 mW, 48,165
       synthesized cells

The mutant check named three survivors: ``u_regs.answering`` never reset
and ``lock_count`` stuck at 1, both known (record 029), and a new one,
``others_due_next || due_next[s]`` stuck at 0 in ``sqa_sync_search.sv``,
which drops the term of ``eligible`` for a candidate other than the slot
that the next sync takes that is completed by the cycle's buffer write.
Case ``ecc_complete`` completes its first word's candidate in the slot
that the next sync takes, so the mutant does not show; no case yet covers
the other slots.

The port buffer
---------------

The cone stage put the root of each changed endpoint's new cone on the
endpoint. For ``ecc_ready``, now combinational after the mend, that put the
new cone straight on the port and swept 1.0's output buffer. An output port
that 1.0's port buffer drives now keeps the buffer, and its cone ends at the
buffer's input (e086324).

``make eco1`` of e086324 on the first run's 1.0 database (53 min). Figures
are the worse of both Liberty revisions at slow, on sign-off's parasitics
after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - 8862364 (first whole run)
     - e086324
   * - Cones
     - 10,575 cells added, 6,090 removed
     - 10,581 added, 6,099 removed; the port buffer kept
   * - Timing (placement estimates, recovery of new flops)
     - -0.372 ns
     - -0.265 ns
   * - Route
     - setup +0.053 ns; hold -0.081 ns at fast, 5 endpoints
     - setup +0.059 ns; hold -0.109 ns at fast, 9 endpoints
   * - Repair
     - 25 hold cells; hold +0.103 ns slow, +0.031 fast
     - 43 hold cells; hold +0.079 ns slow, +0.031 fast
   * - Antennas
     - setup +0.056 ns, 0 antenna violations
     - setup +0.059 ns, 0 antenna violations
   * - Cells without fill
     - 58,752
     - 58,762

Sign-off of the development build
---------------------------------

``signoff run signoff/sqa_eco1.toml -j 20`` on the development build of
e086324, alone, 16:27 to 17:23 (without ``--record``, so
``runs/signoff.csv`` stays as record 028 wrote it):

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - verdict
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
   * - ``electrical``
     - pass, 19 of 19
   * - ``rtl``
     - pass, 7 of 7 (2,011 s); 16 of 22,355 compare points rest on
       20,000 random cycles, as the check notes
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass: 16 of 16, 24 of 24, 99.6% lines and 99.1% branches, 2 of 2
       (96.7% of all mutants, 90.0% of the control draw); the three
       survivors of the probe above
   * - ``slack``
     - pass, 36 of 36: setup +0.301 ns at slow (func), hold +0.070 ns at
       fast
   * - ``frozen``
     - pass, 7 of 7: 6,099 placement and 454 clock-tree changes listed
   * - ``drc``, ``lvs``, ``routing``, ``antenna``, ``ir``, ``power``
     - pass: 0 DRC markers, IR drop 0.10%, 88.6 mW
   * - figures
     - 48,165 synthesized cells, 58,823 placed cells, cell area
       964,448 um2, wire 3.327 m, 35,185 timed endpoints, ``clk`` skew
       as sign-off reads it 0.273 ns

The project's own checks on this build, each run with its ``make`` target
in the build's tree after the sign-off run's ``rtl`` check had ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``eco1-equiv``
     - pass: 15,365 endpoints, 8,472 equal by structure, 6,893 proved by
       SAT, none open; 1,454 of them changed by the patch
   * - ``eco1-floorplan``, ``eco1-check-reset``, ``eco1-check-scan``,
       ``eco1-check-kits``, ``eco1-lock-figures``
     - pass
   * - ``eco1-clock-tree``
     - pass: ``clk`` register skew 0.282 ns slow, 0.178 ns typ, 0.135 ns
       fast (limit 0.300 ns)
   * - ``eco1-kit-timing`` (kit's Liberty 0.1.4, sign-off's parasitics)
     - pass: setup +0.059 ns at slow (``slot_chosen[4]`` to
       ``lock_best[4]``), hold +0.024 ns at fast (``ecc_data[29]`` to
       ``second_word[29]``) and +0.080 ns at slow, both modes
   * - ``eco1-current-density``
     - pass: worst 19.2% of the limit, on Metal1
   * - ``eco1-views-trial``
     - pass; the models match the block's own timing within 1.0 ps
   * - ``eco1-rtl-alone``
     - pass, 7 of 7 (176 s)

Against release 1.1 (record 029), setup on the kit's Liberty is +0.059 ns
where it was +0.025, hold at fast on it +0.024 ns where it was +0.029, and
the ``clk`` register skew at slow 0.282 ns where it was 0.263.

The views trial shows ``ecc_ready``'s clock-to-output spread at 2.72 ns at
slow (1.66 typ, 1.10 fast): the output is now combinational from the
candidate store's flags and from ``err_start``'s register, whose path is
short. The Liberty models give each output only its longest
clock-to-output, so a chip that times hold at ``ecc_ready``'s receiver from
the model reads up to that much more hold margin than the block has.

``bash .ci/run`` on a clean clone of 2b0053c, the commit that adds this
record, with an empty ``HOME`` and nothing beside it, passed in 27 min 39 s.

What is open
------------

* No whole ``make signoff`` of the commit with both mends, so DR-30's mend
  is not signed off.
* The surviving mutant of ``others_due_next`` needs a case whose first
  word's candidate completes in a slot other than the one that the next
  sync takes.
* The repair stage's rounds go on when sizing changes nothing (record 030).
* ``ecc_ready``'s shortest clock-to-output is 2.72 ns below the one that
  the Liberty model gives at slow; the integration notes do not state it.
