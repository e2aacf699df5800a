Clean checkout to routing, and the flow fixes that followed
===========================================================

``make signoff`` ran from a clean clone of baaf35a (RTL 6904426) into an
empty build folder. Synthesis, floorplan, power grid, placement and the clock
tree repeated the figures of record 007 exactly: -0.130 ns after placement,
+0.017 ns after the tree and -0.049 ns after the repair on global-route
parasitics. The route stage then stopped in its second ``detailed_route`` of
the session, which routes the nets that the repair on extracted parasitics
changed (1,067 nets)::

   route: 1067 nets routed again after repair
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
   make: *** [Makefile:71: build/ihp/5_route.odb] Error 1

No sign-off run followed. The fixes below were each tried on a development
run of the new RTL (a clean clone of 53d90d3 and later, ``build/ihp`` under
/var/cache) before the next whole run.

Route stage in two sessions
---------------------------

Global and detailed routing with antenna repair now write
``5_1_route.odb``, and the repair on extracted parasitics with its
incremental routing runs in a session of its own (``flow/route_repair.tcl``,
53d90d3). The development run passed through it. On the next clean run
(record 009) the new session's repair stopped on its first move::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -1.252 | -228.3 | -38.7 | 192 | u_regs.response_data\[8\]_reg/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A global route at the start of the session (2891d8d) stopped the same way.
The repair now runs without incremental global routing, and every net is
routed globally after it, while the detailed wires of unchanged nets stay
(3e24610). Detailed routing then took the 604 changed nets from 154
violations to none in four iterations.

Via resistance
--------------

The flow's extraction read Via1 to Via4 at 2 ohms a cut, Cont at 2.2 and
TopVia1 at 0.4. The kit's flow settings write these values into the
database, while the technology LEF and sign-off's extraction use 20, 22 and
4 ohms. The project now keeps the LEF's values (f6c08ec). At the start of
setup repair on global-route parasitics, the worst slack read -0.473 ns with
88 endpoints below zero on the clean run, and -1.153 ns with 731 on the
development run with the LEF's values.

Chains of rebuffer cells
------------------------

With the heavier vias, one round of repair on global-route parasitics reached
+0.020 ns, but legalizing its buffers and routing their nets again left
-0.757 ns on a path through 40 single-fanout ``rebuffer`` cells that earlier
setup repairs had strung (179 such cells after the tree). Removing every
rebuffer cell and repairing without buffering moves (e8180bd) made it worse,
-2.39 ns at global route and -1.147 ns after repair on long wires such as the
alignment buffer's address, and was reverted (ab2ecf7). A second round of
setup and hold repair after the first round's legalization (f7799fb) reached
+0.007 ns and let detailed routing start.

Register file read mux
----------------------

Record 007's last setup misses were all from ``u_regs.access_address`` to
``u_regs.response_data``. The register file now registers a one-hot read
select in the cycle after the request and answers one cycle later
(e2cc939). Written as a loop, the OR over the 86 sources became a chain of 15
gates and read -1.59 ns at placement. As a reduction OR per bit (caf2757) it
is a tree of six gates, and the worst read path read -0.33 ns at placement,
before any repair.

Power grid and clock tree
-------------------------

The TopVia1 markers came from the Metal5 straps, which pdngen centred 0.8 um
below the rail they were meant to cover, so their TopVia1 arrays met the
rails' via stacks 0.38 um apart. The straps now lie halfway between two rails
(d1a07ee). On the power grid alone, streamed with the memories, the kit's
Metal2 to TopMetal1 rules gave 3,322 TV1.b markers before and none after,
with every memory supply pin still reached.

The clock-pin slew of 152 ps came from last-level tree nets of the reversal
store's gated branch, which ran 1,100 to 1,600 um between register groups in
the east and the west of the die. The tree stage now uses sg13g2_buf_16 on
the trunk, puts a repeater halfway to any load over 400 um from its driver,
and gives lone registers a leaf buffer (2b635cb). On the tree's database with
placement parasitics, the worst clock-pin slew went from 171 to 47 ps at typ
and the ``clk`` register skew from 0.449 to 0.157 ns.
