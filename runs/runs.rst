Runs
====

Every run that decided something, with its record. Timing is at the slow
corner, mode ``func``. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001-cell-count
     - 8a0a203
     - synthesis, 5 to 11 taps
     -
     -
     -
     -
     -
     - 637,676 (5 taps)
   * - 002-bench-coverage-mutants
     - 79d6ed6
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 003-placement
     - 1fa6b86
     - detailed placement with repair
     - -0.130
     - -2.31
     - -0.52 (before tree)
     - not routed
     - not routed
     - 779,958
   * - 004-model-convergence
     - model
     - reference model from reset
     -
     -
     -
     -
     -
     -
   * - 005-own-checks
     - ecf1043
     - reset, scan and kit checks on RTL and netlists
     -
     -
     -
     -
     -
     -
   * - 006-mutant-survivors
     - b1251a7
     - mutants, two draws
     -
     -
     -
     -
     -
     -
   * - 007-first-signoff
     - 6904426 (RTL), c83d487 (flow)
     - routed, GDS, whole sign-off run
     - -0.347
     - -2.03
     - -0.038 (fast)
     - 0
     - 3,322 (TV1.b)
     - 840,664
   * - 007, after the extracted repair
     - 1702bec
     - routed, timing and layout checks
     - -0.155
     - -0.3 (4 endpoints)
     - +0.069 (fast)
     - 0
     - not run
     - 842,852
   * - 008-clean-checkout-route
     - baaf35a, then development runs to f7799fb
     - route stage (signal 11 in the second detailed route)
     - -0.049 (before the crash)
     - -0.55
     - +0.030 (fast)
     - 0
     - not run
     - 840,528
   * - 009-clean-signoff
     - f7799fb (RTL b8975b1), route repair and checks at dda3324
     - routed, GDS, whole sign-off run, own checks
     - -0.184
     - -0.19 (2 endpoints)
     - +0.069 (fast)
     - 0
     - 0
     - 862,203
   * - 010-staged-mux-signoff
     - 1b60476 (RTL 78d8f92)
     - routed, GDS, whole sign-off run, own checks (8,257 s)
     - +0.280
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 872,177
   * - 011-parasitics
     - 1bcfd1a (flow), from the clock-tree database of the whole run of 1b60476
     - route stage and extracted repair, development run
     - +0.063
     - 0
     - +0.050 (fast)
     - 0
     - not run (router: 0)
     - 870,221
   * - 012-placement-guidance
     - 1b60476, development runs to f258054
     - clock tree, and global routing with its repair
     - +0.020 (tree), -0.085 (global route)
     - 0, -0.28
     - +0.060 (fast)
     - 0 (global route)
     - not routed
     - 872,853
   * - 013-eco-stage
     - cb1fd0b on the routed database of 1b60476
     - ECO on the routed database, finish, sign-off timing, routing and antennas
     - +0.033 (flow), +0.280 (sign-off)
     - 0
     - +0.042 (fast, flow), +0.061 (sign-off)
     - 0
     - 0
     - 872,046
   * - 014-ci-time
     - cbff315
     - CI on a clean clone, function checks beside the flow through global placement (1,626 to 898 s)
     -
     -
     -
     -
     -
     -
   * - 015-views-trial
     - 137710e and 19dc6d5, on the finished database of 1b60476
     - hand-off views and their trial, models within 0.9 ps of the block's port timing
     -
     -
     -
     -
     -
     -
   * - 016-rtl-check
     - 1b60476, on record 010's netlists
     - sign-off's RTL comparison alone and beside other checks (pass in 195 s alone)
     -
     -
     -
     -
     -
     -
   * - 017-mutant-survivors
     - e29d52b (RTL of 1b60476)
     - RTL bench, coverage, mutants, two draws
     -
     -
     -
     -
     -
     -
   * - 018-closure-run
     - 5826eac, ECO output copied by hand after its crash
     - routed, GDS, sign-off run; netlist readers stopped on a name
     - +0.025 (sign-off), -0.165 (flow)
     - 0 (sign-off)
     - +0.061 (fast)
     - 0
     - 0
     - 887,372
   * - 019-lef-antenna
     - 1f5af16, 515d77e and b8f8e28, on the finished database of 5826eac
     - antenna values on the abstract's 460 signal pins, views trial pass, plain abstract fails
     -
     -
     -
     -
     -
     -
   * - 020-closure-pass
     - 65623a4
     - whole make signoff from a clean clone: SIGNOFF PASS, every own check passed
     - +0.272 (sign-off), +0.024 (flow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 890,529
   * - 021-release
     - 6570152, release sign-off at 661c9e3 on its build
     - whole make signoff from a clean clone and signoff --release: SIGNOFF PASS, every own check passed
     - +0.272 (sign-off), +0.024 (flow)
     - 0
     - +0.070 (fast)
     - 0
     - 0
     - 890,529
   * - 022-repeatability
     - 6570152 and 7347867 (1.0 stages), on record 021's checkpoints
     - route and route repair again, with address-space randomization off and on 8 processors: every checkpoint equal byte for byte
     - -0.011 (flow, after route repair)
     - -0.022
     - +0.035 (fast, flow)
     - 0
     - 0
     - 890,339
   * - 023-eco1-development
     - ECO scripts of 5780dff on record 021's 1.0 database
     - ECO 1 stage by stage to GDS and sign-off of sqa_eco1: SIGNOFF FAIL, 28 passed (slack, electrical)
     - -0.809 (sign-off)
     - -14.26
     - +0.039 (fast)
     - 0
     - 0
     - 947,676
   * - 024-eco1-trials
     - b0b17d6 (1.0 and the ECO to GDS), views and sign-off at 3851d88
     - whole make signoff from a clean clone: SIGNOFF FAIL at sqa_eco1 and at sqa, 29 passed each, the RTL comparison out of its fixed time (passes alone); own checks pass but the ECO's clk skew (0.318 ns)
     - +0.028 (sign-off)
     - 0
     - +0.024 (fast)
     - 0
     - 0
     - 953,326
   * - 025-eco1-repairs
     - 1.0 from a clean clone of 9ca0cd2, the ECO stages and sign-off of f05f3c7 in the same build
     - ECO 1 with the DR-27 to DR-29 repairs to GDS, timed on both Liberty revisions: SIGNOFF PASS at sqa (1.0 rebuilt); sqa_eco1 sign-off running at the record's first writing; own checks pass but the ECO's clk skew (0.325 ns)
     - +0.059 (kit's Liberty)
     - 0
     - +0.040 (fast, kit's Liberty)
     - 0
     - 0
     -
   * - 026-whole-signoff
     - ad16ad3, whole make signoff from a clean clone
     - SIGNOFF PASS at sqa; SIGNOFF OPEN at sqa_eco1, 29 passed, only the RTL comparison open under its tool row (passes alone, 7 of 7); own checks pass but the ECO's clk skew (0.325 ns)
     - +0.326 (sign-off), +0.059 (kit's Liberty)
     - 0
     - +0.070 (sign-off), +0.040 (fast, kit's Liberty)
     - 0
     - 0
     - 955,561
   * - 027-eco1-clock-tree
     - the ECO's clock stage with a tree of its own for new flops, 1.0 and the ECO of ad16ad3
     - ECO 1 to GDS: clk skew 0.247 ns at slow (pass); kit's Liberty setup -0.078 ns at slow (a hold cell of the repair stage)
     - -0.078 (kit's Liberty)
     - -0.152
     - +0.035 (fast)
     - 0
     - 0
     -
   * - 028-whole-signoff
     - 2f4be24, whole make signoff from a clean clone
     - SIGNOFF PASS at sqa_eco1 (30 passed, RTL comparison 7 of 7); SIGNOFF FAIL at sqa, only the RTL comparison beside the ECO stages (passes alone, 7 of 7); every own check passes, the ECO's clk skew 0.263 ns
     - +0.299 (sign-off), +0.025 (kit's Liberty)
     - 0
     - +0.067 (sign-off), +0.029 (fast, kit's Liberty)
     - 0
     - 0
     - 963,067
   * - 029-whole-signoff
     - 2b3336c, whole make signoff from a clean clone
     - SIGNOFF PASS at sqa and sqa_eco1 (30 passed each, each level's sign-off alone), every own check passes; every checkpoint equal to record 028's
     - +0.299 (sign-off), +0.025 (kit's Liberty)
     - 0
     - +0.067 (sign-off), +0.029 (fast, kit's Liberty)
     - 0
     - 0
     - 963,067
   * - 030-eco1-dr30
     - 1f7b0cb, development build of the ECO with DR-30's mend
     - ECO 1 through the repair stage: setup misses at ecc_ready on sign-off's parasitics, sizing in the repair stage reaches no further; bench 12 of 12 in local builds
     - -0.02 (platform's Liberty), -0.09 (kit's Liberty)
     -
     - +0.032 (fast)
     - 0
     - 0
     -
   * - 030-eco1-dr30 (last RTL)
     - 8862364, development build of the ECO with the first word's flags gathered the cycle before
     - ECO 1 to GDS: setup and hold met on both Liberty revisions on sign-off's parasitics, 0 antenna violations; no sign-off run
     - +0.056
     - 0
     - +0.031 (fast)
     - 0
     - 0
     -
   * - 031-eco1-port-buffer
     - 8862364, whole make signoff from a clean clone, stopped
     - SIGNOFF PASS at sqa; eco1-equiv stopped on the layout netlist's assign (mended in 8291262); signoff run of sqa_eco1 beside other work failed electrical (no buffer at ecc_ready) and rtl
     - +0.326 (sign-off, sqa_eco1)
     - 0
     - +0.067 (sign-off, sqa_eco1)
     - 0
     - 0
     -
   * - 031-eco1-port-buffer (port buffer kept)
     - e086324, development build of the ECO on the same 1.0 database
     - ECO 1 to GDS, 1.0 database of the whole run; signoff run of sqa_eco1 alone: SIGNOFF PASS, 31 passed; every own check of the ECO's layout passes; no whole make signoff
     - +0.301 (sign-off), +0.059 (kit's Liberty)
     - 0
     - +0.070 (sign-off), +0.024 (fast, kit's Liberty)
     - 0
     - 0
     - 964,448
