Whole make signoff of ad16ad3 from a clean clone
================================================

The first whole ``make signoff`` of one commit from a clean clone since the
ECO 1 repairs of DR-27 to DR-29, with ``make signoff`` as a pipeline: 1.0's
sign-off beside the ECO stages, the ECO's sign-off after 1.0's, and the RTL
comparisons alone last. Figures are sign-off's parasitics unless said. The
build's logs were read while the run's machine was up and are not kept; the
figures below were copied from them then.

How the run was made
--------------------

A clean clone of ad16ad3 with ``build`` a link to an empty folder under
``/var/cache``, then ``time make signoff``: 153 min 52 s on a 15-core machine
of the project's kind. Release 1.0's layout took about 44 min of it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Outcome
   * - 1.0's ``final.v``
     - sha256 41faa7d0719f..., the released netlist
   * - ``signoff run signoff/sqa.toml -j 6`` (1.0)
     - SIGNOFF PASS, 30 passed, record 16 of 16, RTL comparison 7 of 7
       (2,374 s); setup +0.272 ns, hold +0.070 ns, 86.2 mW, 44,231
       synthesized cells, wire 2.968 m
   * - ECO's ``final.v``
     - sha256 3688c2dc138d..., the netlist of record 025 again
   * - ``signoff run signoff/sqa_eco1.toml -j 8 --record``
     - SIGNOFF OPEN, 29 passed, open only the RTL comparison under the
       pending row ``sqa_eco1:rtl``: 4 of 6 items, 1,208 of 6,871 registers
       and ``A_DIN[14]``, ``A_DIN[15]`` of ``u_errors.u_buffer.u_macro``
       read as differing, 54 RTL registers without a partner (3,144 s); the
       check's reading written by read_slang was at 08:26 and its optimised
       reading at 09:14, with nothing between. Gate-level runs 24 of 24,
       bench 16 of 16, mutants, coverage, DRC, LVS, slack 36 of 36, frozen 7
       of 7, IR drop and power pass. Setup +0.326 ns, hold +0.070 ns,
       87.9 mW, 47,624 synthesized cells, cell area 955,561 um2, wire
       3.274 m, 34,820 timed endpoints
   * - ``rtl-alone`` (1.0)
     - pass, 7 of 7 (142 s)
   * - ``eco1-rtl-alone``
     - pass, 7 of 7 (154 s), with the note that nothing fails under the
       pending row ``sqa_eco1:rtl``
   * - ``kit-timing`` (1.0)
     - setup +0.024 ns at slow, hold +0.035 ns at fast
   * - ``eco1-kit-timing``
     - setup +0.059 ns at slow, hold +0.040 ns at fast (+0.085 ns at slow)
   * - ``eco1-equiv``
     - 15,219 endpoints, 0 not proved
   * - ``check-kits``, ``eco1-check-kits``
     - 1,106 of 1,106 results equal on each
   * - ``check-scan``, ``eco1-check-scan``
     - 8 chains, 6,791 flops in the ECO's
   * - ``check-reset``, ``eco1-check-reset`` (netlist run 346 s),
       ``views-trial``, ``eco1-lock-figures``, ``current-density``,
       ``eco1-current-density``, ``ci-floorplan``, ``eco1-floorplan``,
       ``clock-tree``, ``check-histogram``
     - pass
   * - ``eco1-clock-tree``
     - fail, listed: ``clk`` register skew 0.325 ns at slow (latest
       ``u_errors.u_sync_search.slot_bits[227]_reg`` 2.744 ns, earliest
       ``u_tentative.x_history[29]_reg`` 2.419 ns), 0.207 ns typ,
       0.151 ns fast

The ECO's checks beside sign-off had ended when ``sqa_eco1``'s sign-off began
(08:25 to 09:22), so the RTL comparison ran with the gate-level and mutant
checks of its own sign-off beside it.

The clk skew of the ECO
-----------------------

Clock arrivals at slow on sign-off's parasitics, read with ``openroad`` on
both final databases (scratch scripts, outside the repository):

* The whole ECO tree arrives about 0.06 ns later from its first buffer on,
  which is common to every register.
* The register trunk arrives 0.09 ns later. Level-4 branch nets that were
  given the ECO's new branch buffers arrive 0.124 to 0.143 ns later (one went
  from 4 to 8 loads).
* Level-6 branch nets that were given one new leaf buffer each (8 to 9 pins)
  arrive 0.15 to 0.23 ns later, so release 1.0's registers under them
  (``u_errors.u_sync_search.slot_bits``, ``u_reset_core``) became the
  latest.
* The earliest registers are in the gated tree under ``u_tentative``'s step
  clock, only 0.06 ns later than in 1.0.

The cause is the load and wire that the ECO's clock stage hangs on 1.0's
branch nets.

The RTL comparison
------------------

Alone, ``eco1-rtl-alone`` passes on the same netlist in 154 s. In sign-off
it took 3,144 s with the run's other checks beside it, and paired 1,208 fewer
registers. A run of ``signoff run signoff/sqa_eco1.toml -j 12`` on this
build with nothing beside it was started to see whether the comparison passes
within a whole sign-off when it has cores to itself. The machine was replaced
before it ended, and its outcome was not read.

CI
--

``bash .ci/run`` on ad16ad3 passed in CI (833 s).

Unchecked
---------

* No ``signoff --release`` for ``sqa_eco1``.
* Whether the RTL comparison passes within a whole sign-off of
  ``sqa_eco1`` with nothing beside it (above).
