ECO 1 with the mend of DR-30, development build
================================================

DR-30 (*Design review*) is mended in the ECO 1 patch: for a first corrected
word, ``ecc_ready`` follows the candidate store of its own cycle, where it
followed the store of the cycle before. The mend passes the bench, and its
layout, built to GDS in a development build of the last RTL below, meets
setup and hold on both Liberty revisions as the ECO's stages read them on
sign-off's parasitics. No ``signoff run`` and no whole ``make signoff`` ran
on it, so release 1.1 stays as record 029 signed it off, without this mend.
The picture is ``runs/030-eco1.png``.

Tests
-----

Case ``ecc_complete`` (run ``ecc_early``) has three runs on 609-bit frames
whose data start with runs of 2, 9, 9, 9, 9, 9, 9 and 3 bits, on the frame
alignments that case ``ecc_reads`` leaves out: the last complete candidate
replaced in step s - 2 with the first word offered from s - 2, and the only
complete candidate replaced in step s + 1 with the first word offered from
s and from s - 2. The bench's check of the step in which a corrected word is
taken counted a word taken in a step one step ahead and allowed one more; it
is now exact for a word taken in a step, and allows one step for a word
taken in a cycle that is not a step.

Local Verilator builds of the bench (``--timing``, ``-O1``), both with the
patched bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run ``ecc_early``
     - Other runs
   * - ECO 1 before the mend (the patch of f56f67b)
     - BENCH FAIL, 7 errors, all in ``ecc_complete``: run 1 "corrected word
       0 taken in step 5073, before step 5075 in which the model takes it";
       runs 2 and 3 "corrected word 3 (offer step 9380) not accepted by the
       step 9440 boundary", ``ERR_LOCK`` 0x3F08 and 0x3F05 where 0x3F00 is
       due
     - not run
   * - ECO 1 with the mend (1f7b0cb, and again on the last RTL below)
     - BENCH PASS
     - BENCH PASS in all eleven: ``ecc_late``, ``workload``, ``reset_core``,
       ``reset_apb``, ``gaps``, ``registers``, ``edges``, ``dump``,
       ``hist_repeat``, ``converge``, ``test_mode``

``make eco1-cases`` rebuilt every case from the patched model without a
difference. ``bash .ci/run`` on a clean clone of 1f7b0cb with an empty
``HOME`` passed, ECO 1's bench included (1,188 s).

RTL and layout trials
---------------------

Each trial ran ``make eco1`` on 1.0's routed database of this machine.
Figures are the worse of the two Liberty revisions at the slow corner, on
placement estimates at the timing stage and on sign-off's parasitics after
routing.

.. list-table::
   :header-rows: 1

   * - RTL (commit)
     - Timing stage
     - Route and repair
   * - ``ecc_ready`` = register or ``eligible`` of its cycle (33df7a5)
     - -3.084 ns at ``ecc_ready``: from ``step`` through each candidate's
       10-bit word distance and range compare; -0.941 ns at the first
       word's registers through ``lock_snapshot``
     - stopped
   * - each candidate's distance registered from the next cycle's count,
       the store's entry as the last term (db3fb23)
     - +0.077 ns at ``ecc_ready``; -0.083 ns worst (recovery)
     - route -1.253 ns at ``selected_late`` (new nets detoured among 1.0's
       wires: 0.05 to 0.12 pF where placement read 0.02 to 0.05 pF, on a
       path of +1.331 ns before routing); repair with setup sizing, 0.02 ns
       margin: -0.501, -0.151 and -0.010 ns in its three rounds (+0.111 ns
       on the platform's Liberty); 0.05 ns margin: -0.506, -0.151, -0.051
       and -0.051 ns, at ``slot_chosen``'s D inputs
   * - every use of eligibility reads the registered counts (1f7b0cb)
     - -0.049 ns at ``ecc_ready``; 10,533 cells added (10,851 before)
     - route -0.077 ns; repair -0.092 ns at ``ecc_ready`` and -0.01 to
       -0.03 ns at ``lock_best`` on the kit's Liberty, -0.02 ns at
       ``ecc_ready`` on the platform's
   * - the first word's flags gathered in registers the cycle before, apart
       for the slot that the next sync takes (this record's commit)
     - -0.372 ns worst (recovery of new flops, as before); ``ecc_ready``
       no longer among the worst paths; 10,575 cells added, 384 new
       registers
     - route +0.053 ns, hold -0.081 ns (5 endpoints); repair +0.053 ns,
       hold +0.103 ns slow and +0.031 ns fast, 25 cells added; antenna
       stage +0.056 ns, 0 antenna violations; 58,752 cells without fill

The repair stage did not repair setup before. It now sizes up new cells on
the failing paths, with ``scan_en`` at 0 and a 0.05 ns margin, in up to five
rounds (5eb5e3f to 1f7b0cb). Its first version, with ``scan_en`` free, sized
58 cells, 29 of them 1.0's, and stopped on their legalization (DPL-0033).

The path left at ``ecc_ready`` on the last build, kit's Liberty::

   u_equalizer.step_reg/Q      3.111   five fanout buffers of step to 3.776
   _45183_/Y (buffer_write)    3.893   its net buffered to 4.382
   eco1_5126/Y (nand4_1)       5.923   candidate flags and the store's entry
   wire28957, wire28956        6.368
   eco1_5127/X (a21o_2)        6.810   0.109 pF
   ecc_ready                   6.835   required 6.742, slack -0.093

About 1.1 ns of it is the fanout trees of ``step`` and ``buffer_write``,
and 0.9 ns the wire to the north edge and the port's load.

What is open
------------

* No ``signoff run`` of ``sqa_eco1`` on this layout and no whole ``make
  signoff`` of the mend; the figures above are the ECO stages' own timing
  on sign-off's parasitics, not sign-off's checks. The own checks
  (``eco1-kit-timing``, ``eco1-clock-tree`` and the rest) were not run.
* The repair stage's rounds go on when sizing changes nothing, since the
  worst endpoint's wire is removed each round; on 1f7b0cb the last rounds
  repeated -0.092 ns.
* Run ``ecc_early`` on the unmended RTL was run with the bench of 1f7b0cb;
  the bench has not changed since.
