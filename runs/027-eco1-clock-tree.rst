ECO 1 clock stage: a tree of its own for the new flops
======================================================

Record 026 traced the ECO's ``clk`` register skew (0.325 ns at slow) to the
load that the clock stage hung on 1.0's tree: leaf buffers on branch nets
that drive 1.0's leaf buffers, and up to four new branch buffers on one
parent net. The clock stage now gives every new flop without room on a
nearby leaf a leaf, branch and parent buffer of its own, and hangs each new
parent buffer beside the nearest pin of a net of 1.0 that drives parent
buffers (``clknet_3_0_0_clk_regs`` and ``clknet_3_2_0_clk_regs``, two each).
No branch or parent net of 1.0 takes a new load.

The run used 1.0 rebuilt from ad16ad3 in its own build folder (its
``clk`` skew at slow 0.209 ns on sign-off's parasitics, as record 021), the
ECO patch of ad16ad3 (311 new registers), and ``make eco1`` to GDS.
Sign-off's parasitics of the finished database came from ``signoff run
signoff/sqa_eco1.toml --only parasitics``. The arrivals below were read with
``openroad`` outside the repository.

Trials on placement estimates
-----------------------------

Slow corner, ``estimate_parasitics -placement`` after the clock stage. 1.0's
own database reads 0.162 ns there (2.472 to 2.634 ns).

.. list-table::
   :header-rows: 1

   * - Clock stage
     - ``clk`` skew
     - New flops (ns)
     - 1.0's registers, largest delay added
   * - committed stage of ad16ad3
     - 0.199 ns
     - 2.523 to 2.671
     - 0.093 ns
   * - own tree, branches 8 within 200 um, one parent per net
     - 0.171 ns
     - 2.537 to 2.643
     - 0.037 ns
   * - the same, branches 7 within 130 um
     - 0.185 ns
     - 2.541 to 2.657
     - 0.037 ns
   * - the same, two parents on a near net
     - 0.181 ns
     - 2.519 to 2.653
     - 0.047 ns
   * - new branches on 1.0's parent nets
     - 0.175 ns
     - 2.539 to 2.647
     - 0.069 ns (three new loads on one net)
   * - parents of 8 branches
     - 0.273 ns
     - 2.499 to 2.745
     - 0.037 ns
   * - no new flop on 1.0's leaves
     - 0.182 ns
     - 2.470 to 2.652
     - 0.038 ns, with legalization moves up to 186 um
   * - committed: leaves within 70 um, two parents on a near net
     - 0.176 ns
     - 2.509 to 2.648
     - 0.047 ns

Routed
------

``make eco1-clock-tree`` on the finished database::

   clk        6726      9    1989    48  2.455/2.581/2.702       2.549/2.599/2.736        0.247   0.088
         earliest register u_tentative.x_history[29]_reg/CLK 2.455 ns, latest u_errors.u_sync_search.slot_bits[170]_reg/CLK 2.702 ns
   clk register skew                              0.247 ns, limit 0.300 ns  pass

.. list-table::
   :header-rows: 1

   * - ``clk`` register skew
     - Slow
     - Typical
     - Fast
   * - 1.0 (this build)
     - 0.209 ns
     - 0.139 ns
     - 0.117 ns
   * - ECO, record 026
     - 0.325 ns
     - 0.207 ns
     - 0.151 ns
   * - ECO, this run
     - 0.247 ns
     - 0.149 ns
     - 0.127 ns

The whole ECO tree arrives about 0.09 ns later than 1.0's from the clock
port's first buffers on, and the register trunk about 0.02 ns more. The two
level-3 nets that took the new parent buffers arrive 0.005 ns later than the
others. The latest registers are new flops under the parent buffer whose
branches lie 300 um west of its net (2.70 ns), and 1.0's
``u_errors.u_sync_search.slot_word`` flops on a leaf that took three new
flops (2.69 ns).

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage, sign-off's parasitics
     - Setup slow
     - Hold slow
     - Hold fast
   * - route
     - +0.019 ns
     - -0.171 ns
     - -0.069 ns
   * - repair (22 cells)
     - -0.062 ns
     - +0.103 ns
     - +0.035 ns
   * - antenna
     - -0.078 ns
     - +0.100 ns
     - +0.035 ns

Each figure is the worse of the two Liberty revisions. On the flow
platform's revision, which sign-off reads, the finished database has setup
+0.160 ns at slow and hold +0.161 ns slow and +0.069 ns fast.
``make eco1-kit-timing`` fails at slow func::

   setup wns  -0.078 ns  tns    -0.152 ns  from u_traceback.position[1]_reg/Q to u_traceback.decode_level1[0]_reg/D

The path holds ``hold29900`` (``sg13g2_dlygate4sd3_1``, 0.663 ns), which
the repair stage put after ``u_traceback.position[1]_reg``'s buffer for hold
at a traceback bank's inputs. Neither that register's clock nor the bank's
passes through a net that the clock stage changed. Record 025's repair
closed at +0.059 ns on the same Liberty.

Unchecked
---------

* ``make eco1-kit-timing`` fails (above), not mended in this run.
* The ECO patch of 61e9c54 (more flops in the sync search) was not run.
* Sign-off of ``sqa_eco1`` did not run on this layout beyond its
  parasitics, and ``make eco1-equiv`` did not run.
