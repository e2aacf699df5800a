Repeatability of the 1.0 flow
=============================

A whole ``make signoff`` of 7347867 on a second machine of the same kind gave
record 020's figures in every stage up to the global-route repair of the
route stage (``5_route_repair.rpt``), and departed from the route-repair
stage on:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 020, this machine
     - Second machine
   * - Cells after the route-repair stage
     - 53,566
     - 53,564
   * - Cell area after the route-repair stage (um2)
     - 890,339
     - 890,301
   * - Cells changed by the first ECO round
     - 2
     - 0
   * - Setup at sign-off (ns)
     - +0.272
     - +0.266
   * - Hold at sign-off (ns)
     - +0.0696
     - +0.0693
   * - Wire length at sign-off (um)
     - 2,967,590
     - 2,967,730

Between those two reports the route stage repairs antennas, routes in
detail and repairs antennas again, and the route-repair stage extracts the
wires and repairs timing on them. Neither stage writes a report after
detailed routing, so the figures cannot tell which of these steps departed
first. The second machine's files were not available here.

Runs on this machine
--------------------

Each run below started from a checkpoint of record 021's build folder (commit
6570152, whose 1.0 stages equal those of 7347867) and was compared byte for
byte with that folder's checkpoint of the same stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Stages
     - Result
   * - Clean clone of 7347867, load 15 to 25
     - synthesis to clock tree
     - ``synth.v`` and every ``.odb`` through ``4_cts.odb`` equal
   * - Route stage with address-space randomization off (``setarch -R``),
       load about 20
     - route
     - ``5_1_route.odb`` equal, every router iteration's violation count and
       wire length equal (50 min)
   * - Route stage on 8 of the 15 processors (``taskset -c 0-7``), so that
       OpenMP's default thread count changes
     - route
     - ``5_1_route.odb`` equal (31 min)
   * - Route-repair stage on 8 of the 15 processors
     - route repair
     - ``5_route.odb`` equal (12 min)

Records 020 and 021 had already given the same ``final.v`` in two whole runs.
So every stage repeats exactly on one machine, whatever the load, the memory
layout and the number of processors that a process sees, with the thread
count pinned in each script (four to eight).

Cause
-----

The departure lies outside the flow's inputs. What can differ between two
machines of the same kind is the processor (this one reports AMD EPYC with
AVX2 and FMA and without AVX-512) and the build of the tools. The detailed
router and the extraction depend on floating-point results, and library code
that selects its instructions by processor can round differently. This was
not shown, since it needs the second machine. It stays a weakness of the
flow, listed in the README: the 1.0 database, and with it the ECO's start,
is reproduced exactly only on the machine that built it.

Change
------

``make digests`` writes the SHA-256 of every checkpoint of 1.0 and of the ECO
into ``build/ihp/digests.txt`` and ``build/eco1/digests.txt``, and ``make
signoff`` runs it. The GDS is left out, since it holds its date. A run on
another machine can then be compared stage by stage, and the first stage
whose digest differs is the first that departs. The 1.0 stages themselves
are unchanged, so 1.0's database is unchanged.
