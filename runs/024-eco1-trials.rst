ECO 1 timing trials and the whole run of 1.0 and ECO 1
======================================================

This record has two parts: the trials of the ECO stages that followed record
023, each on record 021's 1.0 database of this machine (``build/ihp``, equal
to a clean build of 1.0, record 022), and the whole ``make signoff`` of 1.0
and ECO 1 from a clean clone. Figures are sign-off's parasitics at the slow
corner unless "estimate" is said. Estimates are the ECO stages' placement
estimates, which from 31ad551 take 1.3 times the wire RC of
``flow/wire_rc.tcl`` (below).

Trials
------

Record 023's layout, read again
   The path at -0.809 ns held 13 ``rebuffer`` cells of ``sg13g2_buf_1`` in
   series (1.5 ns) between two new cells 10 um apart, added by the repair
   stage's setup repair. Removed, with estimates on the nets they had split,
   the worst slack read -0.593 ns, at the alignment buffer's ``A_ADDR``.

Repair in rounds at the timing stage (uncommitted script, estimates of ``flow/wire_rc.tcl``)
   Repair alone had reached +0.105 ns at the timing stage of record 023, but
   legalization then gave 30 sized-up cells of 1.0 their size and place back
   and the stage ended at -0.426 ns. Repairing, legalizing and holding the
   cells of 1.0 that did not fit, in four rounds, gave -0.175, +0.374,
   +0.392 and +0.373 ns on estimates; routed, the same database read
   -0.760 ns (89 endpoints), and one round of repair on sign-off's
   parasitics took it to -0.272 ns (29 endpoints).

Estimates against routed wires
   On that route stage's database, the wire capacitance that sign-off
   extracted for the 1,856 new nets over 2 fF was 1.27 times the estimate at
   the median and 1.40 at the upper quartile (1.27 over their sum). A path
   that the estimates put at +0.453 ns read -0.760 ns: a chain of
   ``sg13g2_buf_1`` and ``sg13g2_buf_2`` buffers that the cones stage's
   electrical repair had put on new nets of up to 8 loads, each 20 to 40%
   slower once routed. 1.0's own database reads +0.706 ns on the estimates
   of ``flow/wire_rc.tcl``, -0.309 ns on 1.3 times them, and +0.272 ns at
   sign-off: the factor fits the ECO's new nets, not 1.0's.

Timing stage of 31ad551 (estimates at 1.3 times the wire RC, a sized-up cell of 1.0 kept only where it fits)
   Rounds -0.855, -0.077, -0.077 and -0.105 ns on estimates. The round's
   repair reached +0.07 to +0.10 ns each time, and legalization of its new
   and resized cells took 0.15 ns back. The -0.077 ns of the later rounds is
   the recovery check of ``u_errors.second_detected[8]_reg``, which repair
   does not mend and which sign-off reads at +0.560 ns; the alignment
   buffer's ``A_ADDR[5]`` stood at +0.019 ns. A setup margin of 0.3 ns in
   place of 0.1 ns gave the same rounds (-0.653, -0.077, -0.077, -0.077).

Route stage of 31ad551
   Setup -0.099 ns on 4 endpoints (``A_ADDR``, TNS -0.225 ns), hold
   -0.019 ns on 1 endpoint at slow, 9,746 cells added, 5,228 removed, 114
   of 1.0 resized in place.

Repair of the routed database
   Every setup repair made sign-off's slack worse once the changed nets had
   been routed again among the routed ones:

   .. list-table::
      :header-rows: 1

      * - Repair on the route stage's database
        - Estimate after repair
        - Sign-off after routing
      * - setup, hold, electrical, round 1 (31ad551)
        - +0.053 ns
        - -0.323 ns
      * - the same, round 2
        - -0.002 ns
        - -0.490 ns
      * - setup by sizing alone, hold
        - -0.044 ns
        - -0.212 ns
      * - hold and electrical only (7b21f6e)
        - -0.099 ns
        - -0.100 ns (5 endpoints), hold +0.084 ns slow, +0.055 ns fast,
          12 cells added, 25 nets routed again

   So from 7b21f6e the repair stage mends hold and electrical rules only,
   and setup stays as the timing stage leaves it.

The ``clk`` tree
   The register spread at the slow corner on placement estimates (1.0's
   database 0.087 ns) was 0.165 ns with record 023's clock stage, whose new
   branch buffers are copies of 1.0's ``sg13g2_buf_16`` branch buffers: four
   of them on one parent net of 1.0 put its 380 registers 0.09 ns late. With
   ``sg13g2_buf_8`` it was 0.141 ns, with ``sg13g2_buf_4`` 0.255 ns, with
   six leaf groups a branch changed to four or eight 0.146 and 0.148 ns, with
   each branch on a parent net of its own 0.158 ns, and with the new
   branches under new parent buffers on the level above 0.213 ns. The
   committed stage uses ``sg13g2_buf_8``. On the route stage's database,
   ``scripts/clock_tree.tcl`` read 0.311 ns at slow (record 023: 0.314 ns):
   the latest registers are new flops under a new branch buffer
   (``u_errors.u_sync_search.slot_bits[204]_reg``, 2.722 ns), where record
   023's were 1.0's flops on leaves that new flops had filled.

The fetch count (RTL, b0b17d6)
   The alignment buffer's address paths start at ``u_equalizer.step_reg``:
   the buffer write of a step adds one to the count of written words, and
   the candidate fetch compares every candidate's word against that count,
   45 gates deep. A candidate is fetched only in a cycle that writes no
   buffer word, in which the count equals ``pair_count[12:3]``, so the
   fetch age now takes that register count directly (``eco/eco1/rtl.patch``,
   the sync search's slot status). In a write cycle the fetch request and
   tag differ from before but are unused: the read is not granted, and the
   tag registered from it is never returned. On a development copy of the
   ECO stages, the cones stage added 9,621 cells and the timing stage's
   rounds read -0.356, -0.071, -0.071 and -0.071 ns on estimates, where
   -0.071 ns is only the recovery check above; every data path met, and the
   worst path of the ``clk`` group read +0.105 ns. That copy's route and
   repair stages and its bench were cut off by a restart of the machine.
   ``make eco1-bench`` then passed on b0b17d6 (16 of 16 items, 12 runs,
   throughput 230.02 Mbit/s), and the whole run below is the first to route
   the change.

Whole run
---------

``make signoff`` ran in a clean clone of b0b17d6 with an empty build folder
(a link to a folder under ``/var/cache``), from 08:35 to 11:35. It built 1.0
and the ECO to GDS and the patched sky130 netlist, and then stopped before
the ECO's views: ``make: *** No rule to make target '/final.gds', needed by
'eco1-views'``. The ``eco1-views`` rule stood above the line that sets the
ECO's build folder, and make expands a rule's prerequisites as it reads
them. 3851d88 moves that line to the top of the Makefile and changes nothing
else. The clone was moved to 3851d88 and ``make signoff`` ran again in the
same build folder from 11:45; every stage's stamp compares the content of
its inputs, none had changed, and it went on from the views. So the layout
comes from one commit and one clean build, but the run is not one
uninterrupted ``make signoff`` of one commit: it is two runs, of b0b17d6 and
3851d88, which differ only in that line. The first took 179 min
(``real 179m24s``).

1.0's stages gave record 021's routed netlist again (``final.v``, SHA-256
``41faa7d0719f4d69...``, equal to record 021's), route repair 890,339 um2 and
its ECO rounds the figures of record 020.

ECO stages
~~~~~~~~~~

Figures are sign-off's parasitics at the slow corner where the stage reports
them, placement estimates where said.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - cones
     - 558 changed endpoints, 292 new registers, 16 registers renamed by
       synthesis; 9,621 cells added (777 of them buffers of electrical
       repair), 5,219 removed; 578 new cells outside the error counter's
       region; largest legalization move 152.6 um; 219 s
   * - scan
     - 292 new flops in the chains, 471 scan connections changed, 6 cells
       removed
   * - clock
     - 292 new flops on leaves, 57 leaf buffers and 10 branch buffers added
   * - timing
     - setup -3.578 to -0.071 ns on estimates (the -0.071 ns is the recovery
       check that sign-off reads at about +0.5 ns, record above); 95 reset
       buffers, 218 cells added by repair, 71 series rebuffer cells removed,
       106 cells of 1.0 resized in place
   * - route
     - 10,001 cells added, 5,225 removed, 106 resized and 0 moved against
       1.0; 11,635 nets changed, 650 other nets rewired, 0 router
       violations; setup +0.016 ns (0 endpoints under 0), hold +0.094 ns
       slow and +0.024 ns fast; 24 antenna violations
   * - repair
     - nothing to repair: 0 cells, 0 nets; setup +0.016 ns, hold +0.024 ns
   * - antenna
     - 48 diodes in 2 rounds, 24 nets to 0; setup +0.028 ns, hold +0.024 ns
       fast; 30 min
   * - finish
     - 58,343 cells without fill (1.0: 53,566), 87,703 fill cells
   * - frozen table
     - 5,225 removed cells, 292 new registers, 67 clock buffers

Sign-off
~~~~~~~~

The sign-off runs at ``sqa`` and ``sqa_eco1`` began at about 11:51 beside
the own checks. Every own check that runs beside sign-off passed:
floorplan and scan targets of 1.0 and of the ECO, scan shift, four-state
reset and sky130 against IHP (1,106 results bit for bit equal) on both
layouts, the histogram's unit bench, the ECO's cone equivalence (15,181
endpoints: 8,381 equal by structure, 6,800 proved by SAT, 0 not proved) and
the lock figures (2 wrong locks of 22,680 starts, 1 right lock lost of
22,232).

``sqa`` (1.0's database of this run) ended, after 8,997 s::

   SIGNOFF FAIL sqa (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=8.9053e+05 wire_length_um=2.9676e+06 power_mw=86.217 ... setup_slack_ns=0.27236 hold_slack_ns=0.069635

Its ``record`` check found all 16 figures of ``runs/signoff.csv`` equal
(record 021). The RTL comparison failed as in record 010: 1,024 of 6,566
registers and the alignment buffer's ``A_DIN[14]`` and ``A_DIN[15]`` read as
differing, with 54 merged RTL registers and the reversal store's
``forward_bits[0:1]`` without partners. Its three readings of the RTL were
written at 11:55, 12:05 and 14:00, and the check ended at 14:11, where the
whole check alone takes 434 s: its fixed-time search for merged registers
ran out under the load of two sign-off runs and the own checks side by side. The same check, run alone on the same build
folder from 14:19 (``signoff run signoff/sqa.toml --only rtl -j 4 --out
build/signoff/rtl``, as ``make rtl-alone`` now runs it), passed::

   PASS  rtl          7 of 7 items passed, 434 s
           note: not a full proof: 16 of 21209 compare points rest on 20000 random cycles

98ad66d lists the check again as a fault of the command in
``signoff/pending`` and adds that stand-in to ``make signoff``.

``sqa_eco1`` (the ECO's layout, with ``--record``) ended after 11,064 s::

   SIGNOFF FAIL sqa_eco1 (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record
   figures: bench_throughput_mbps=230.02 synth_cells=47543 ... cell_area_um2=9.5333e+05 wire_length_um=3.2734e+06 power_mw=88.75 period_ns=8.695 setup_slack_ns=0.028275 hold_slack_ns=0.024399 timed_endpoints=34725

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome at ``sqa_eco1``
   * - ``slack``, ``corners``, ``electrical``, ``parasitics``
     - pass: 36 of 36, setup +0.028 ns at slow, hold +0.024 ns
   * - ``frozen``
     - pass, 7 of 7; the table's ``except`` lists 5,225 placement and 359
       clock-tree changes
   * - ``equiv``
     - pass: the final netlist equals the patched RTL's synthesized netlist
   * - ``bench``, ``gatesim``, ``coverage``, ``mutants``
     - pass: 16 of 16, 24 of 24, 3 of 3, 2 of 2; one control mutant survives
       (``lock_count`` stuck at 1 as the condition of the first-word counts
       in ``sqa_sync_search.sv``, as in record 023)
   * - ``drc``, ``lvs``, ``antenna``, ``routing``
     - pass (the memories are black boxes to the deck, density not checked)
   * - ``power``, ``ir``
     - pass, 88.75 mW at the workload (1.0: 86.22 mW)
   * - ``rtl``
     - fail: 1,194 of 6,852 registers and ``A_DIN[14]``, ``A_DIN[15]``, with
       54 merged RTL registers without partners; the readings of the RTL
       were written at 11:56, 11:57 and 14:48 and the check ended at 14:57,
       the same fault as at ``sqa``. Alone on the same build from 14:59
       (``make eco1-rtl-alone`` as 9e4ce15 defines it), it passed, 7 of 7 in
       365 s, 15 of 22,079 points on 20,000 random cycles.
   * - every other check
     - pass

``runs/signoff.csv`` takes this run's figures of ``sqa_eco1`` (9e4ce15).

Own checks after sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` then stopped on ``tail -3`` over two files ("option used in
invalid context"), before the own checks after sign-off and the table of
outcomes; 9e4ce15 writes ``tail -n 3``. Those checks were run by hand in the
clone, from 14:59, with the variables that ``make signoff`` gives them:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - ``clock-tree`` (1.0)
     - pass: ``clk`` register skew 0.209 ns slow, 0.117 ns fast
   * - ``current-density``, ``eco1-current-density``
     - pass: worst 19.0% of the limit, Metal1, on both layouts
   * - ``eco1-views-trial``
     - pass: the ECO's views against its own port timing; the slow model at
       the fast corner fails as it should
   * - ``eco1-clock-tree``
     - fail, listed: ``clk`` register skew 0.318 ns at slow (0.188 typ,
       0.131 fast) against 0.300 ns; earliest
       ``u_tentative.survivor[233]_reg`` 2.455 ns, latest
       ``u_errors.second_word[10]_reg`` 2.773 ns, a new flop under a new
       branch buffer

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (this run, level ``sqa``)
     - ECO 1 (this run, level ``sqa_eco1``)
   * - Setup at slow, sign-off
     - +0.272 ns
     - +0.028 ns
   * - Hold, sign-off
     - +0.070 ns
     - +0.024 ns
   * - Synthesized cells
     - 44,231
     - 47,543
   * - Cells without fill
     - 53,566
     - 58,343
   * - Cell area
     - 890,529 um2
     - 953,326 um2
   * - Wire length
     - 2,967,590 um
     - 3,273,420 um
   * - Power at the workload
     - 86.22 mW
     - 88.75 mW
   * - ``clk`` register skew at slow (own check)
     - 0.209 ns
     - 0.318 ns
   * - Timed endpoints
     - 33,265
     - 34,725

The ECO added 10,049 cells (10,001 up to the route stage, 48 antenna
diodes), removed 5,225, resized 106 of 1.0's in place and moved none; it
changed 11,635 nets, and the router rewired 650 other nets and 24 more for
antennas.

Unchecked
~~~~~~~~~

* ``signoff run signoff/sqa_eco1.toml --release`` did not run: sign-off of
  both levels ended after 14:57, too late in this session for another run of
  over an hour.
* The RTL comparison is not passed inside the whole run at either level;
  its stand-in passed alone on the same build.
* This run is two runs of ``make signoff`` in one build folder (b0b17d6,
  then 3851d88), and its own checks after sign-off ran by hand.
* The ECO's hand-off views were built (``make eco1-views``) and passed their
  trial; no chip has read them.
* The survivor mutant is reasoned to be unobservable (the first-word counts
  are read only in the cycle after ``lock_count``) but not proved.
* The ``clk`` skew target is missed at slow (above).
