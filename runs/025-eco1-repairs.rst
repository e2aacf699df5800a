ECO 1 with the APB and lock repairs, on both Liberty revisions
==============================================================

The ECO 1 patch now also mends DR-27 (an APB transfer answered across a core
reset), DR-28 (the lock window closing during the second word's comparison)
and DR-29 (a compared passer dropped when a newer sync replaces it). The ECO
stages time each corner on both revisions of the standard-cell Liberty, the
flow platform's 0.1.3 that sign-off reads and the kit's 0.1.4 that the hand-off
views read, and repair works on the worse. Figures are sign-off's parasitics
unless "estimate" is said.

How the run was made
--------------------

This is not a whole ``make signoff`` from a clean clone of one commit. 1.0 was
built from a clean clone of 9ca0cd2 (``make build/ihp/final.gds
build/ihp/final.png build/sky130/synth.v``, 112 min) into a build folder
under ``/var/cache``. Its ``final.v`` is the released netlist again
(sha256 41faa7d0...). The clone was then moved to f05f3c7, whose 1.0 inputs
are the same, so that every 1.0 stamp held, and ``make eco1`` ran the ECO
stages (104 min). Beside it, ``signoff run signoff/sqa.toml -j 6`` judged the
rebuilt 1.0 at 9ca0cd2's configuration (108 min). ``signoff run
signoff/sqa_eco1.toml -j 8 --record`` and the own checks then ran by hand
with the commands and variables of ``make signoff`` (script outside the
repository), the checks after sign-off once both levels had ended.

Repairs and their tests
-----------------------

``make eco1-bench`` on the combined patch passed lock, design and bench (16
of 16, 12 runs, 230.02 Mbit/s). The tests run inside existing runs because
sign-off allows at most 12 bench runs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Unmended RTL
     - Patched RTL
   * - DR-27
     - ``rst_n`` over a read of ``ID`` (``pclk`` 20 ns) and a write of
       ``CTRL`` (``pclk`` 22.6 ns), 220 points at 0.5 ns from 20 ns before
       the setup edge and 120 at 2 ns after them, in ``reset_core``
     - 53 of 220 reads and 44 of 220 writes of the fine points fail
     - 0 of 340 and 0 of 340
   * - DR-28
     - case ``ecc_window`` in ``ecc_late``
     - second word in s1 + 2,045 to 2,048: ``STATUS`` 0x121
     - pass
   * - DR-29
     - case ``ecc_replaced`` in ``ecc_early``
     - second word 1 and 2 steps before the replacing sync: ``STATUS``
       0x121, ``ERR_LOCK`` 0x3F00 and 0
     - pass

The APB bridge now raises ``pready`` three ``pclk`` cycles after it takes the
answer, so every transfer takes three cycles more. The sync search holds a
sync found while a lock word is counted or its result selected (16 registers
more).

ECO stages
----------

::

   eco1 cones: changed endpoints 682, new registers 311, cells added 10023, cells removed 5947
   eco1 clock: new flops on leaves 311, leaf buffers added 60, branch buffers added 11
   setup slow, placement estimates    -4.407 -> -0.203 ns
   route:  setup wns slow 0.062, hold wns slow -0.145, fast -0.062 (8 endpoints)
   repair: setup wns slow 0.062, hold wns slow 0.084, fast 0.041, 33 cells added
   antenna: setup wns slow 0.059, hold wns fast 0.040, 36 diodes, 0 violations
   cells without fill 58299, fill cells 87625

Each slack is the worse of the two Liberty revisions at its corner. The
estimates' worst path at the timing stage was a recovery check through 1.0's
reset tree (``sg13g2_buf_1`` stages) on 0.1.4, which routing read better. The
timing stage's repair also reported ``u_apb.settle_count[1]_reg/SCE``, since
it sees ``scan_en`` free as 1.0's placement did; shift mode times that pin and
passes at sign-off.

Timing on the kit's Liberty
---------------------------

``make kit-timing`` and ``make eco1-kit-timing`` with sign-off's parasitics,
one session for each corner and mode::

   1.0  slow func   setup wns 0.024 ns  from u_traceback.decode_level0[2]_reg/Q to u_levels.g_level[13].level[1]_reg/D
   1.0  fast func   hold  wns 0.035 ns  from u_capture.cap_out[101]_reg/Q to u_errors.u_reversal.store[255]_reg/SCD
   1.1  slow func   setup wns 0.059 ns  from u_errors.u_sync_search.slot_chosen[3]_reg/Q to u_errors.u_sync_search.lock_best[3]_reg/D
   1.1  fast func   hold  wns 0.040 ns  from u_acs.decisions[6]_reg/Q to u_traceback.g_bank[3].u_bank.u_macro/A_DIN[6]

Shift mode passes at both corners on both databases. 1.0's figure is the
+0.024 ns that the release flow closed on. The check's bad inputs (a setup
uncertainty 1 ns higher, a missing SPEF) failed as they must.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``signoff run signoff/sqa.toml`` (1.0 rebuilt)
     - SIGNOFF PASS, 30 passed, record 16 of 16, RTL comparison 7 of 7 with
       the ECO stages beside it, which ended the ``sqa:rtl`` row
   * - ``signoff run signoff/sqa_eco1.toml``
     - running when this record was written: 21 checks passed (lock, design, size, placement, structure, grid, antenna, crossings, equivalence, parasitics, electrical, slack 36 of 36, corners, routing, frozen, LVS, exceptions, clocks, constrained, SDC, power). Its gate-level build took 74 min, and the gate-level runs of reset_core, which now carries the reset sweep, had just started
   * - beside sign-off: ``ci-floorplan``, ``check-reset``, ``check-scan``,
       ``check-kits``, ``check-histogram``, ``eco1-floorplan``,
       ``eco1-check-reset``, ``eco1-check-scan``, ``eco1-check-kits``,
       ``eco1-equiv`` (15,219 endpoints, 0 not proved), ``eco1-lock-figures``
     - pass
   * - after sign-off: ``clock-tree``, ``current-density``, ``kit-timing``,
       ``rtl-alone``
     - pass
   * - ``eco1-kit-timing``
     - pass (above)
   * - ``eco1-clock-tree``
     - fail, listed: ``clk`` register skew 0.325 ns at slow (latest
       ``u_errors.u_sync_search.slot_bits[227]_reg`` 2.744 ns, earliest
       ``u_tentative.x_history[29]_reg`` 2.419 ns), 0.207 typ, 0.151 fast
   * - ``eco1-current-density``, ``eco1-views-trial``, ``eco1-rtl-alone``
     - not yet run when this record was written

CI (``bash .ci/run`` on a clean clone of fca701a with an empty ``HOME``)
passed in 35 min: the function checks 1,148 s, ECO 1's bench 2,113 s.

Unchecked
---------

* No whole ``make signoff`` of one commit from a clean clone, and no
  ``signoff --release`` for ``sqa_eco1``.
* The write sweep's rule for a reset in the last two ``pclk`` cycles before
  ``pready`` was not run against a bridge that waits two cycles in place of
  three.
* A chosen candidate replaced while the first word's comparison waits for
  its buffer reads has no test.
