# Molehill-SQA signal quality analyzer

`sqa` is the BD-ROM signal quality analyzer of the disc replication quality
tester chip. It equalizes two timing-recovered samples per cycle with an
adaptive 5-tap FIR filter toward the PR(1,2,2,2,1) target, detects two
channel bits per cycle with a radix-4 Viterbi detector on the 10-state 17PP
trellis with 16 adaptive reference levels and traceback in SRAM, and gathers
edge shift, asymmetry, amplitude and bit-error statistics. Results are read
over APB or dumped on a 32-bit results stream. A 136-bit raw-capture bus
passes through with two pipeline registers. The block is built flat on IHP
SG13G2 at 115 MHz with seven SRAM macros, and the same RTL is synthesized on
sky130 as a reference.

![routed layout of release 1.1](runs/028-eco1.png)

## Releases

Release 1.1 is release 1.0 with ECO 1, made on 1.0's routed database. ECO 1
confirms the frame-sync lock on the second corrected word, and mends three
faults of the released RTL: an APB transfer answered across a core reset
(DR-27), the lock window closing during the second word's comparison (DR-28)
and a lock candidate dropped when a newer sync takes its place before its
comparison is decided (DR-29). The patch now also mends DR-30, a first
corrected word taken on the candidate store of the cycle before, which is
not signed off yet (below). Its RTL, model, case and bench changes are
the patches in `eco/eco1/`, which make applies to a copy in
`build/eco1/src/`, since `rtl/` and `constraints/` stay as released. Its
level in sign-off is `sqa_eco1` (`signoff/sqa_eco1.toml`), which includes
the same locked limits. What 1.1 changes is stated in the specification, the
interface and the integration notes. The picture above is release 1.1's
layout of record 028, which record 029 repeats byte for byte.

Release 1.1 is signed off. The whole `make signoff` of 2b3336c from a clean
clone (record 029, 200 min) ended in SIGNOFF PASS at both levels, `sqa` and
`sqa_eco1`, with every own check of both layouts passing, and every
checkpoint of both layouts has the digest of record 028's. `signoff run
signoff/sqa_eco1.toml --release` on the run's build at f7e58ca, with the
ECO's sources applied again from that commit's patches, ended in SIGNOFF
PASS, 31 passed; 1.0's level passed its release run in record 021, on the
same netlist. No tag of release 1.1 is part of this repository.

Later commits change the ECO 1 patch, its cone stage, its cone
equivalence check and the specification's rule for held syncs. The mend of
DR-30, with case `ecc_complete` and an exact check of the step in which a
corrected word is taken, passes the bench (record 030). The whole
`make signoff` of 8862364 (record 031) passed 1.0's level again, but the
ECO's cone equivalence check stopped on the layout netlist's
`assign ecc_ready`, and a `signoff run` of `sqa_eco1` on that layout
failed its electrical check: the mend's new cone drove the `ecc_ready`
port with no buffer. The cone stage now keeps 1.0's port buffer
(e086324). On its development build `signoff run signoff/sqa_eco1.toml`
alone ended in SIGNOFF PASS, 31 passed, and every own check of the ECO's
layout passed (record 031). No whole `make signoff` has run on the mended
commit, so DR-30's mend is not signed off. The figures of release 1.1
below are those of 2b3336c.

Release 1.0 is signed off. The whole `make signoff` of commit 6570152 from a
clean clone ended in SIGNOFF PASS at level `sqa`, with every check of the
project's own passing, and `signoff run signoff/sqa.toml --release` passed on
that build at 661c9e3, which adds only a record and the empty pending list
(record 021). The release was tagged `v1.0` at commit 0492aaa; the tag is not
part of this repository. The rebuild of record 025 gave the same netlist and
SIGNOFF PASS at `sqa` again, with every figure equal to record 021. Its
picture is `runs/021-final.png`.

## Release 1.1 targets and results

Figures come from record 029 (the whole `make signoff` of 2b3336c), whose
layouts equal record 028's checkpoint by checkpoint, against release 1.0's
of record 021. Slack on the kit's Liberty is from
`make eco1-kit-timing` with sign-off's parasitics.

| Item | Target | 1.0 (record 021) | 1.1 (record 029) |
|---|---|---|---|
| Setup at the slow corner with OCV, sign-off | no negative slack at 8.695 ns | +0.272 ns | +0.299 ns |
| Setup at slow on the kit's Liberty (0.1.4), sign-off's parasitics | no negative slack | +0.024 ns | +0.025 ns |
| Hold, all corners, sign-off | no violation | +0.070 ns | +0.067 ns |
| Hold at fast on the kit's Liberty | no violation | +0.035 ns | +0.029 ns |
| Wrong lock, right candidate missing (model, bit error rate 1.1e-3) | at most 0.1% | 1,389 of 22,680 starts (6.1%) | 2 of 22,680 (0.009%, 95% bound 0.028%) |
| Right lock lost against 1.0's rule (model) | at most 0.05% | | 1 of 22,232 (0.004%, 95% bound 0.021%) |
| APB transfer across `rst_n` (DR-27) | `pslverr` or the register's value | 53 of 220 reads, 44 of 220 writes wrong | 0 of 340 and 0 of 340 (record 025) |
| Synthesized cells | | 44,231 | 47,874 |
| Cells without fill | | 53,566 | 58,653 |
| Cells added, removed by the ECO | unchanged cells not moved | | 10,353 by the cone stage, 5,947 removed |
| Frozen ports, pins, outline, placement and clock tree | kept, except the listed changes | | pass (5,955 placement and 438 clock-tree changes listed) |
| `clk` register skew (project target) | 0.300 ns | 0.209 ns slow | 0.263 ns slow, 0.166 typ, 0.129 fast |
| Power at the workload | | 86.2 mW | 88.4 mW |
| Equivalence, crossings, LVS, routing, antennas, DRC | pass | pass | pass |
| RTL against the final netlist | equal | equal | equal, 7 of 7 in sign-off and alone |
| Bench, gate-level runs, mutants | pass | pass | 16 of 16, 24 of 24, 2 of 2 |
| Own checks | pass | pass | pass: floorplan and scan targets, scan shift, four-state reset, sky130 against IHP, cone equivalence (15,335 endpoints), lock figures, clock trees, current density, kit timing, views trial, RTL comparison alone |

## Release 1.0 targets and results

Figures come from record 021 (commit 6570152) unless another record is
named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner with OCV | 8.695 ns (115 MHz) | met, +0.272 ns worst | 021 |
| Hold, slow, typical and fast corners | no violation | met, +0.070 ns worst (fast); +0.124 typ, +0.193 slow | 021 |
| Slew at the SRAM pins | the macro's limit (0.595 ns at slow) | met, 0.469 ns worst | 021 |
| Fanout, clocks included | 8 | met | 021 |
| Clock-pin slew | 150 ps | 54 ps | 021 |
| `clk` register skew (project target) | 0.300 ns | 0.209 ns slow, 0.139 typ, 0.117 fast | 021 |
| APB clock | 20 ns | met | 021 |
| Modes | func and shift | both timed at three corners | 021 |
| Throughput, sustained workload | at least 230.0 Mbit/s | 230.017 Mbit/s | 021 |
| Static IR drop | 2% per rail | 0.10% (1.216 mV) | 021 |
| Current density | kit's DC limits | worst 19.0% of the limit (Metal1) | 021 |
| DRC | no marker | no marker (the memories are black boxes to the deck, and density was not checked) | 021 |
| LVS, antennas, routing | clean | clean | 021 |
| Size | about 33,000 placed cells | 44,231 synthesized, 53,600 placed and routed | 021 |
| Equalizer taps | 5 to 11, nearest the size | 5 | 001 |
| Outline | 2:1, 52% starting utilization; die area goal 2,520,000 to 2,521,500 um2 in the locked limits | 2,245.32 x 1,122.66 um die (2,520,731 um2), 52.00% | 003, 021 |
| SRAM macros | seven | seven, in the planned rows and orientations | 021 |
| Power at the workload | | 86.2 mW | 021 |
| Bench, coverage, mutants | all runs, 90%, 26 of 30 | 12 of 12; 99.5% lines, 99.0% branches; 30 of 30 and 20 of 20 | 021 |
| Gate-level runs | every run on both netlists | 24 of 24 | 021 |
| RTL against the final netlist | equal | equal | 021 |
| sky130 and IHP netlists | equal on the workload | bit for bit equal (routed IHP netlist) | 021 |
| Scan shift, four-state reset | pass | pass on the routed netlist | 021 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC | built by `make views`; models within 0.9 ps of the block's port timing | 015, 021 |

## Status

The RTL was frozen at commit 6904426, with a die of 2,245.32 x 1,122.66 um
(2.521 mm2) derived in the specification. Changes before release 1.0 each
give their reason from a report or a failing test: the register file's
staged read mux (setup in records 007 and 009), the error counter's lock
limit and wait (DR-15), and the edge analyzer's operand registers (setup
after the tree in record 010, 1acd8ba). Since 1.0, the RTL changes only
through the ECO's patches.

Closed: the specification, interface, design review and integration
documents, the reference model and its test cases, the whole RTL at full
size, the testbench with twelve runs, coverage and mutants in CI, the
constraints of both modes, the flow from synthesis to GDS with its scripted
ECO stage and the hand-off views driven by `make`, sign-off of release 1.0
(records 020 and 021), and the project's own checks. For ECO 1: the RTL,
model, case and bench patches with the repairs of DR-27 to DR-29 and their
tests, the lock figures, the documents, the design review rows DR-21 to
DR-29, the ECO's stages from the cone replacement to GDS driven by
`make eco1`, ECO 1's setup and hold on sign-off's parasitics and on both
Liberty revisions, its `clk` register skew, and SIGNOFF PASS at both levels
with every own check passing in the whole run of 2b3336c (record 029). The
repair of DR-30 in the RTL patch and its tests, which the bench passes
(record 030), and its layout with 1.0's port buffer kept, which passed
`signoff run` of `sqa_eco1` and every own check of the ECO's layout in a
development build (record 031).

Open:

* ECO 1's setup margin on the kit's Liberty (revision 0.1.4) is small:
  +0.025 ns at slow (records 028 and 029). On record 027's layout a hold cell of the
  repair stage on a traceback net cost 0.078 ns there; a setup margin on the
  hold repair moved it, and gave the same netlist on record 028's layout, so
  it was not adopted.
* An `rst_n` that falls in the last two `pclk` cycles before `pready` can
  still end a write without `pslverr` and undo it afterwards; no
  synchronized design can see that reset in time (specification, section
  Clock-domain crossings). The bench's sweep checks that rule at its points.
* DR-30's mend has had no whole `make signoff` with the cone stage's
  port buffer (record 031).
* Sign-off's mutant check leaves `others_due_next || due_next[s]` stuck
  at 0 in the sync search alive (record 031): no case completes a first
  word's candidate in a slot other than the one that the next sync takes.
* The ECO's repair stage goes on with its rounds when sizing changes
  nothing (record 030).
* With DR-30's mend, `ecc_ready`'s shortest clock-to-output is up to
  2.72 ns below its longest at slow, which alone the Liberty model gives
  (record 031); the integration notes state it for the chip's hold check.
* The model decides each comparison within its step and has no queue of
  held syncs. Where two or more syncs are found while a first word waits for
  its candidates' reads and the second word is taken in the step after the
  decision, the RTL still holds the later syncs and keeps a passer that the
  model drops. This was found by reading the two; no case covers it.
* Release 1.0, the one signed off, locks a wrong sync in the starts whose
  right candidate is missing: about 4% in its specification, 6.1% of
  22,680 starts in the lock-figure run of the patched model, which applies
  1.0's rule too. ECO 1 answers it.
* The lock-figure targets are judged by the 95% bound of the counted events
  over 22,680 model starts, where the plan stated none in 3,000 and none in
  6,000: with the detector's own bursts, about 0.3 wrong locks are expected
  in 3,000 starts at K = 5, so a run of exactly that size would pass or fail
  with its seed (specification, section Lock limits).
* The block is about 62% over the 33,000-cell estimate when placed in 1.0
  (53,600 cells); the error counter alone is about 11,000 cells, and ECO 1
  adds about 3,000.
* Three mutants of 1.0's second draw survive (record 017). Two of the
  patched RTL's survive sign-off's mutant check in the release run of
  record 029, which caught `step && !wait_over` inverted in the sync
  search's `window_closing` with case `ecc_window`'s idle cycles (40e872e).
  `u_regs.answering` never reset survives: the register then loads the
  cleared `responding` at the first `clk` edge of any reset, and only a
  pulse between two edges in `test_mode`, below the specification's 40 ns,
  could show it (reasoning, not proved). The bench's new `presetn` sweep in
  run `reset_apb` kills the RTL change that keeps `answering` through a
  reset, in a local build. `lock_count` stuck at 1 of the control draw was
  proved equivalent at the outputs of `sqa_errors` by k-induction with
  strengthening invariants; that proof's scripts are not in the
  repository.
* A flush of the detector after `fe_valid` stops is not built; a measurement
  ends with `COMMAND.err_stop` and the last steps' bits are not compared
  (DR-16).
* Resets shorter than 40 ns are outside the specification; two of the four
  single-domain pulses repeat the last APB access (DR-18).
* Sign-off times the cells on the flow platform's Liberty (revision 0.1.3),
  while 1.0's flow and the hand-off views use the kit's (revision 0.1.4),
  which gives many input pins a capacitance range and reads the released
  database 0.248 ns slower on the same parasitics (+0.024 against
  +0.272 ns). The ECO 1 stages time each corner on both revisions and
  repair the worse, and `make kit-timing` and `make eco1-kit-timing` time
  the finished databases on the kit's revision: release 1.0
  reads +0.024 ns setup and +0.035 ns hold there, release 1.1 +0.025 and
  +0.029 ns (records 028 and 029).
* The 1.0 flow repeats byte for byte on one machine, but a run on a second
  machine of the same kind departed after the route stage's global-route
  repair (record 022). The first departing step and its cause were not
  found without that machine's files; `make digests` now records every
  checkpoint's digest so that the next comparison finds the stage.
* The abstract's antenna values have not been read by a chip's router or
  antenna check (record 019). The Liberty models give each output only its
  longest clock-to-output (integration notes, section Timing the block in
  the chip).
* Metal fill and the density check are left to the chip, and sign-off's DRC
  sees the memories as black boxes.
* The clock-tree stage removes idle buffers in the order of their nets'
  object handles, so the names of the trunk leaf buffers depend on memory
  addresses. The ECO's stages find every object by query and register name,
  never by those names.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, kit remap table, model, integration notes |
| rtl/ | RTL, one module per file; rtl/ihp/ and rtl/sky130/ hold the kit wrappers |
| tb/ | self-checking top-level testbench |
| model/ | bit-accurate reference model and test case generator |
| tests/cases/ | generated test cases and checker inputs |
| constraints/ | SDC of modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and the views' trial |
| signoff/ | sign-off configuration and the specification's limits |
| runs/ | run table and records |
| eco/eco1/ | ECO 1's patches of the RTL, model, cases and bench |
| designs/ | the ECO level's design description |

## Tools

The project needs the tools installed on its build machine: Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make and patch, the IHP SG13G2 and sky130 kits
under `$PDK_ROOT`, OpenROAD-flow-scripts' IHP SG13G2 platform under
`$FLOW_HOME` (the standard-cell Liberty that sign-off reads, which the ECO 1
stages read too), and the `signoff` command, which is the project's
sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.
Its RTL comparison searches for registers that synthesis merged within a
fixed time, and each of its solver runs waits for one of the run's job
slots, which sign-off's own bench, coverage, mutant and gate-level builds
fill, so beside other work it can drop pairings that it finds alone
(records 026 and 028). `make signoff` therefore runs each level's sign-off
alone with 20 slots, and the comparison once more alone at both levels
(`make rtl-alone`, `make eco1-rtl-alone`); each target fails unless the
check's own status in its report is pass.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command that CI runs |
| `make bench` | lock, design and bench checks of `signoff` |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make route` | clock tree, routing and the repair on extracted parasitics |
| `make eco` | the ECO stage on the routed database |
| `make finish` | fill, GDS and the layout picture |
| `make views` | hand-off views: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC |
| `make views-trial` | reads the views as a chip would and compares them with the block's own timing |
| `make signoff` | 1.0 and ECO 1 from their sources to GDS, the sky130 references, the ECO's views, `signoff run` at both levels, each alone, the own checks of both layouts, and the RTL comparison alone at both levels, with a table of outcomes |
| `make checks` | the project's own checks |
| `make kit-timing`, `make eco1-kit-timing` | setup and hold of the finished databases of 1.0 and ECO 1 on the kit's standard-cell Liberty (revision 0.1.4) with sign-off's parasitics, slow and fast corners, both modes, and at 1.0 the bad-input runs |
| `make rtl-alone`, `make eco1-rtl-alone` | sign-off's RTL comparison alone at `sqa` and `sqa_eco1` |
| `make check-histogram` | the histogram's unit bench for bin saturation, and its bad-input build |
| `make cases` | regenerates tests/cases/ from the model |
| `make sky130` | sky130 reference synthesis |
| `make eco1-src` | applies the patches of `eco/eco1/` to a copy of the sources in `build/eco1/src/` |
| `make eco1-bench` | lock, design and bench checks of `signoff` at level `sqa_eco1` |
| `make eco1-cases` | regenerates the ECO's cases from the patched model and fails on any difference |
| `make eco1-lock-figures` | the lock figures of the specification's section Lock limits, and their bad-input run |
| `make eco1` | ECO 1 on 1.0's routed database: cones, scan, clock leaves, timing, route, repair, antennas, fill, GDS, picture and the frozen table |
| `make eco1-views` | hand-off views of the ECO's layout into `build/eco1/views/` |
