Whole make signoff from a clean clone
=====================================

``make signoff`` ran in a clean clone of f7799fb (RTL of b8975b1) with an
empty build folder. Synthesis, floorplan, power grid, placement, the clock
tree and the route stage ended 59 minutes after the start. The route-repair stage stopped
twice with GRT-0703 (record 008). After each fix the same build folder went on
with ``make signoff`` at the fixed commit (2891d8d, then 3e24610, then dda3324
for the own checks beside sign-off), and make rebuilt only the stages whose
inputs had changed by content: route repair, finish, GDS and the picture. The
RTL and every stage input up to routing are those of f7799fb.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, slow and fast (ns)
     - Cells
     - Cell area (um2)
   * - placement
     - -0.589 (``u_errors.u_sync_search.lock_best``)
     -
     -
     - 789,003
   * - clock tree
     - -0.161
     - +0.082, +0.060
     - 52,094
     - 854,165
   * - global route, after two rounds of repair
     - -0.028
     -
     -
     -
   * - route, extracted, before repair
     - -1.252 (``u_regs.response_data``)
     -
     -
     -
   * - route, extracted, after repair
     - -0.270 (``u_regs.response_data[6]``)
     - +0.189, +0.044
     - 52,592
     - 861,958

Sign-off
--------

.. image:: 009-final.png

``signoff run signoff/sqa.toml -j 8 --record`` took about 84 minutes beside the
own checks::

   SIGNOFF FAIL sqa (not signed off): 24 passed; failed: gatesim, drc, clocks, electrical, record;
   open: slack; not applicable: frozen, rebuilt, levels, faults

The failures of drc, clocks and record are pending rows that nothing fails
under any more: no TV1.b marker is left, no clock pin is over its slew limit
(57 ps worst) and ``runs/signoff.csv`` is written. Those rows are gone from
``signoff/pending``. The misses that remain::

   open setup/func/slow_1p08V_125C: -0.18355 ns, u_regs.read_select[65]_reg/Q to
        u_regs.response_data[6]_reg/D; 2 of 12844 endpoints
   fail slew/func/slow_1p08V_125C: u_traceback.g_bank[0].u_bank.u_macro/A_ADDR[5] 0.7169 ns,
        A_ADDR[4] 0.6956 ns (at most 0.5952), and the same in mode shift
   fail synth/test=reset_core and final/test=reset_core: fails from seed2: results:
        res_valid fell while res_ready was low

Passed: lock, design, size, placement, structure, antenna, crossings, equiv,
parasitics, corners, grid, constrained, exceptions, sdc, power (83.2 mW),
routing (no router violation), macros, bench (12 runs, 230.017 Mbit/s),
coverage (99.5% lines, 99.0% branches), lvs, ir (0.10%, 1.17 mV), rtl,
mutants (30 of 30, 20 of 20), goals. Hold is met at every corner, +0.069 ns
worst at fast. The ``clk`` tree's latency is 2.20 ns at slow, with a port
skew of 0.10 ns.

Own checks
----------

They ran beside sign-off on the routed database and netlist
(``build/ihp/final.odb``, ``final.v``):

* floorplan and scan targets: every check passes (52.36% utilization on the
  globally placed database), and all seven fail on the bad input;
* scan shift: ``SCAN SHIFT PASS 8 chains, 6243 flops, every flop in its
  listed position``, and both bad chain files fail;
* four-state reset: ``RESET SIM PASS`` on the RTL and on ``final.v`` (4,000
  steps after six ``rst_n`` events swept over the ``clk`` period and one
  ``presetn``), and every bad patch fails;
* histogram saturation: ``BENCH PASS``, and ``BENCH FAIL 2 errors`` without
  the saturating increment;
* sky130 against IHP: the check stopped with ``no module sqa`` on
  ``final.v``, whose module header OpenROAD writes with a space before the
  port list. With the script of cfe136c it ran again on the same netlists:
  ``KIT COMPARE PASS 1106 results bit for bit equal``, and the altered
  results fail;
* clock trees with sign-off's parasitics: ``clk`` register skew 0.256 ns at
  slow, 0.159 ns at typ and 0.118 ns at fast, ``pclk`` 0.021 to 0.027 ns,
  all under the project's 0.300 ns, and the bad tree fails;
* current density: ``CURRENT DENSITY PASS: worst 16.6% of its limit, on
  Metal1``, and the bad grid fails.

Because of the kit check, ``make signoff`` itself ended with an error.

Causes and what follows
-----------------------

Setup. Both failing endpoints are in the register file's read mux. Its OR
tree of small gates drives 80 to 100 fF of wire across the die, for example
``_59134_`` (sg13g2_a221oi_1) at 1.51 ns into 81 fF. The staged read mux of
78d8f92 gathers each unit's sources into a register of its own first. On a
development run of that RTL the read mux left the worst paths after placement
(worst -0.249 ns, the alignment buffer's address) and the worst path after
the tree was in the edge analyzer's shift sums (-0.579 ns), which read
-0.135 ns here after routing.

SRAM pin slew. Two address pins of the first traceback bank see 0.717 and
0.696 ns against the macro's 0.595 ns at the slow corner. The flow's own
report showed them before and after the extracted repair, whose
``repair_design`` left them. Their drivers call for an ECO that sizes them
up.

Gate-level run. With the second seed, ``test=reset_core`` failed on both
netlists because the bench's results checker still judged a stalled stream
across the core reset that withdraws it. The checker now stops before the
reset (47c98f5, again in 78d8f92); the RTL runs of this record passed.
