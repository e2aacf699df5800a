ECO 1 development run
=====================

ECO 1 ran stage by stage on 1.0's routed database of this machine, the
checkpoints of record 021's build folder copied into ``build/ihp`` (their
1.0 stages equal those of 7347867, record 022). The patched RTL was
synthesized by ``make eco1-synth``, the cones, scan and clock stages by
``make eco1-place``, and the timing, route, repair, antenna and finish
stages by hand in a folder of their own with the scripts of 5780dff. The
finished layout was then signed off at level ``sqa_eco1`` with
``signoff run signoff/sqa_eco1.toml -j 10 --record -D odb=... -D gds=...
-D frozen=...`` and the own checks ran on it. This is not a whole ``make
signoff`` from a clean clone, and release 1.1 is not cut from it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
     - Figures
   * - cones
     - 1.0's ``final.odb`` without its 91,356 fill cells; the fan-in cones of
       558 changed endpoints (548 register inputs, ``A_ADDR[8:0]`` and
       ``A_MEN`` of the alignment buffer) replaced by the patched netlist's
     - 9,280 cells added (713 of them buffers of electrical repair on new
       nets), 5,252 removed, 292 new registers, 16 registers renamed by
       synthesis kept under 1.0's names, 117 s
   * - scan
     - the 292 new flops in the chains' serpentine order, cut points moved
     - ``clk`` chains 958 x 6 and 959 (1.0: 916 and 917), ``pclk`` 65, 474
       scan connections changed, 8 hold buffers of old scan connections
       removed
   * - clock
     - new flops on leaves with fewer than 8 sinks
     - 39 on 1.0's leaves, 253 on 56 new leaf buffers under 9 new branch
       buffers
   * - timing
     - reset buffers for the new flops, repair of the new cones on placement
       estimates, 1.0's cells sized up only in place
     - setup -2.924 to -0.229 ns (placement estimates), 95 reset buffers,
       33 cells of 1.0 sized up in place, 30 given size and place back
   * - route
     - changed nets routed after a full global route, 19 min
     - 10,908 nets, 0 router violations, 504 other nets rewired, setup
       -0.824 ns, hold -0.051 ns (sign-off's parasitics)
   * - repair
     - setup, hold and electrical repair on sign-off's parasitics, 8 min
     - setup -0.824 to -0.793 ns (62 endpoints), hold to +0.040 ns, 76
       cells added, 25 cells of 1.0 given size and place back
   * - antenna
     - one round of diodes, 9 min
     - 27 nets to 0, setup -0.809 ns
   * - finish
     - fill, views, GDS, picture
     - 57,880 cells without fill (1.0: 53,566), 88,195 fill cells

Each new check of the placed netlist ran before routing:
``flow/eco1_cones.py --layout`` proved the placed netlist equal to the
patched one at every one of 15,181 endpoints (8,385 by structure and 6,796
by SAT, 1,142 of them changed), and fails on 1.0's own netlist.

Timing
------

After the first route, two kinds of path missed. The recovery checks of the
error counter read -0.505 ns, because the cones stage had put the new flops'
reset pins on leaf nets of 1.0's reset tree, whose ``sg13g2_buf_1`` stages
then drove up to 0.22 pF. The timing stage now gives the new flops a reset
buffer of their own on each such net, and those checks read +0.70 ns at
sign-off. The alignment buffer's address and the candidate fetch miss
setup. The cone from ``u_equalizer.step_reg`` through the fetch logic to
``A_ADDR`` is 44 to 45 gates deep in the patched netlist (1.0: 41 to 42),
and it starts in 1.0's logic, where ``_45220_`` (``sg13g2_inv_1``) now
drives 112 fF into the new cones at 0.51 ns. Repair may not move a cell of
1.0, so it could size that gate up only where it fitted in place.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup after routing and repair (ns)
   * - cones at synthesis sizes, placement estimates
     - -2.924 (before routing)
   * - repair of the new cells on placement estimates, every resize of 1.0
       undone
     - -0.528 (first chain), recovery -0.479
   * - the same with reset buffers
     - -0.920 after routing (repair stopped for the third chain)
   * - resizes of 1.0 kept in place, reset buffers
     - -0.793 after repair, -0.809 after the antenna round
   * - the same, and a buffer of their own for the new cells on each net of
       1.0 that drives two or more of them (871 buffers)
     - -1.119 after routing (-0.824 without them), not kept

Sign-off
--------

``signoff run`` on the finished layout ended::

   SIGNOFF FAIL sqa_eco1 (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record
   figures: ... cell_area_um2=9.4768e+05 wire_length_um=3.2599e+06 power_mw=88.8 ... setup_slack_ns=-0.80948 hold_slack_ns=0.039394

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -0.809 ns at slow, 69 of 13,903 endpoints, 14.26 ns in all,
       from ``u_equalizer.step_reg`` to the candidate fetch and the
       alignment buffer's address; hold +0.039 ns
   * - ``electrical``
     - ``port_buffers``: ``ecc_valid`` meets its new cone without a buffer.
       The cones stage had taken the port's own net as the cone's leaf, and
       the old cone's port buffer was swept with the dead gates. Fixed in
       eaeb555, where the cone takes the buffer's output, checked on a rerun
       of the cones stage only
   * - ``frozen``
     - pass: ports, pins, pin order, outline, placement and clock tree kept;
       5,260 removed cells and 357 clock-tree changes (292 new sinks, 65 new
       buffers) were the listed exceptions. Sign-off counted 9,573 cells
       added, 5,260 removed, 32 resized, 0 moved and 16,813 nets rerouted
   * - ``equiv``, ``rtl``
     - pass: the final netlist equals the patched synthesized netlist and
       the patched RTL (16 of 22,079 points of ``rtl`` rest on random runs,
       as in 1.0)
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass: 12 runs, 24 of 24 gate-level runs, 99.5% of lines and 99.1% of
       branches, 30 of 30 and 19 of 20 (the survivor holds ``lock_count`` at 1 as the condition
       of the first-word counts, which are used only in the cycle after it)
   * - ``drc``, ``lvs``, ``routing``, ``antenna``
     - pass (the memories are black boxes to the deck, density not checked)
   * - ``power``, ``ir``
     - 88.8 mW at the workload (1.0: 86.2 mW), static drop 0.10% (1.217 mV)
   * - every other check
     - pass

The run wrote ``runs/signoff.csv``'s rows for ``sqa_eco1`` (``--record``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass: 8 chains, 6,772 flops, ``clk`` chains 958 x 6 and 959
   * - Floorplan and scan targets, utilization on 1.0's placed database
     - pass
   * - Four-state reset, patched RTL and the ECO's final netlist
     - pass
   * - sky130 against IHP on the workload, patched RTL on both kits
     - pass: 1,106 results bit for bit equal
   * - Placed netlist against the patched netlist, cone by cone
     - pass: 15,181 endpoints
   * - Lock figures
     - pass: as in the specification, section Lock limits
   * - Clock trees
     - fail at slow: ``clk`` register skew 0.314 ns against the 0.300 ns
       target; fast 0.149 ns and typical 0.195 ns pass. The latest register,
       ``u_errors.u_sync_search.slot_bits[62]_reg`` of 1.0, sits on a leaf
       that new flops filled to 8 sinks
   * - Current density
     - pass: worst 19.1% of the kit's limit, on Metal1 (1.0: 19.0%)

After the run
-------------

``make eco1-place`` then ran the cones, scan, clock and timing stages of
e480f5d in an empty ECO folder on the same 1.0 database. Every input port
met a lone buffer or delay cell in its result, ``ecc_valid`` too. With the
port buffer kept the stages placed differently: 476 scan connections
changed, 54 leaf buffers and 9 branch buffers were added, and the timing
stage read -3.933 to -0.426 ns on placement estimates (the run above:
-2.924 to -0.229 ns). Routing, repair and sign-off were not run on it.

What was not checked
--------------------

The chain was driven by hand, so ``make eco1`` has not run it end to end,
and the cones stage's fix for the port buffers (eaeb555) has run only as
far as the timing stage. The hand-off views of the ECO's layout, the views
trial and ``signoff --release`` were not run.

.. image:: 023-eco1.png
