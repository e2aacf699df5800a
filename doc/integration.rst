Signal quality analyzer integration
===================================

Level ``sqa`` is the BD-ROM signal quality analyzer of the disc replication
quality tester chip, which holds one instance of it. It is built flat on IHP
SG13G2 with seven SRAM macros and runs its core clock at 115 MHz. The chip
receives it as a hard block. The front end drives it from the west, the
raw-capture bus and the results stream leave it on the east, and the APB,
the chip's ECC decoder, clocks, resets and test reach it from the north. Its
function is specified in the *Signal quality analyzer specification*, and its
ports and registers in the *Signal quality analyzer interface*.

The figures below come from record 021, the whole ``make signoff`` of commit
6570152 from a clean clone, unless another record is named. That run ended in
SIGNOFF PASS, and release 1.0 is cut from it.

Hand-off views
--------------

``make views`` writes the views from the finished database into
``build/ihp/views/``. Those handed over with release 1.0 were written by the
whole run of record 021 and read back by ``make views-trial`` in the same
record. Records 015 and 019 give the first trials of the views and of the
abstract's antenna values.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - GDS
     - ``sqa.gds``
     - layout of level ``sqa`` with the standard cells' and memories' own
       layout and filler cells
   * - LEF abstract
     - ``sqa.lef``
     - outline, 460 signal pins with their antenna values, ``VDD`` and
       ``VSS`` on their TopMetal1 straps, and routing obstructions on Metal1
       to TopMetal1
   * - Verilog netlist
     - ``sqa.v``
     - routed netlist without supply connections or filler cells
   * - Verilog netlist with supplies
     - ``sqa_supplies.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell and memory
   * - SPEF
     - ``sqa_slow.spef``, ``sqa_typ.spef``, ``sqa_fast.spef``
     - extracted parasitics, at the rules' nominal capacitance for the
       typical corner and 12% above and below it for slow and fast
   * - Liberty
     - ``sqa_slow.lib``, ``sqa_typ.lib``, ``sqa_fast.lib``
     - timing model of mode ``func``, written from the routed netlist and
       that corner's SPEF
   * - SDC
     - ``sqa_func_slow.sdc`` to ``sqa_shift_fast.sdc``
     - stand-alone constraints of each mode and corner
   * - Latency
     - ``latency.rpt``
     - mean clock arrival at the registers for each mode and corner

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, as the
*Signal quality analyzer specification* defines them in section Clocks,
resets and modes. The *Kit remap table* is handed over with the views.

Each Liberty model holds the setup and hold of every input against its
clock, a clock-to-output table over load for every output, and the shortest
and longest path from each clock pin to the registers. The model is written
with the constraints' driving cells and loads held back. A driving cell on a
clock port would be counted into every arc, and loads set before the model
is written made every clock-to-output at the slow corner 41 to 55 ps late
(record 015). On the trial's test top with 10 fF on each output, the models'
setup, hold and clock-to-output lie within 0.9 ps of the routed block's own
at every corner, and a slow model read at the fast corner fails the trial.

The SDC is written for each mode and for each corner, because every port delay
is a plain number against the block's clock port that carries that corner's
clock latency (see Clocks). The data inputs keep the constraints' driving cell
and the outputs their loads (see Port budgets). The clock ports have no driving
cell, since the chip's clock tree drives them. The SDC sources no other file.

Each signal pin of the abstract carries antenna values, which ``make views``
adds to OpenROAD's abstract from the routed nets. ``ANTENNAGATEAREA``, under
``ANTENNAMODEL OXIDE1``, is the sum of the kit's gate areas of the cell
inputs on the pin's net, and ``ANTENNADIFFAREA`` is the diffusion area of the
cell output that drives the net or of an antenna diode on it. Both are given
on the highest layer of the block's wire on that net, because the gates join
the pin only once that layer is made. ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA`` give the block's own metal (pin included) and via
cuts of the net on each layer. Outputs and the inputs that are never read
have a gate area of 0, and no input net has a diode.

The block buffers its ports. Each data input drives one buffer
or delay cell of 0.1092 um2 (``sg13g2_dlygate4sd3_1``) to 0.3146 um2
(``sg13g2_buf_4``) gate area, ``clk`` and ``pclk`` each drive two
``sg13g2_buf_16`` (2.9016 um2 together), and each output is driven by an
``sg13g2_buf_1`` with 0.7086 um2 of diffusion. The chip's metal that joins an
input pin before it joins the chip's own driver counts against that small gate
area, together with the block's partial areas. With the kit's cumulative ratio
of 200 and no diode, the delay cell on ``ecc_data[2]`` allows 200 x 0.1092 =
21.8 um2 of metal, of which the block's wire takes 6.8 um2, so about 75 um of
0.2 um wide wire is left to the chip. The chip must therefore run its antenna
check with the abstract's values on every net that reaches the block, and
place its driver, or a diode (``sg13g2_antennanp``), next to each input pin.

The GDS has no metal fill and no decap cells. Sign-off's DRC sees the memories
as black boxes and does not check density (record 021), so metal fill and the
density check are left to the chip.

Outline and pins
----------------

The outline is a 2:1 rectangle, long side west to east, derived in the
*Signal quality analyzer specification*, section Floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,245.32 x 1,122.66 um (2,520,731 um2)
   * - Core
     - 10.08 um inside the west edge, 10.44 um inside the east edge (whole
       sites), 11.34 um inside the south and north edges
   * - Layers used by the block
     - Metal1 to TopMetal1, for signals and supply
   * - Layer left to the chip
     - TopMetal2, over the whole block

The block has no wire on TopMetal2, so the chip can route signals and its
supply grid across the block on that layer. The chip must not route on any
lower layer over the block.

Signal pins stand on the die boundary. They are 0.8 x 0.2 um on Metal3 on the
west and east edges, 3.78 um apart, and 0.2 x 0.8 um on Metal4 on the north
edge, 2.88 um apart. The south edge has no pin. Positions below are pin
centres from the die's lower left corner. Bus bits run in ascending order,
from the south up on the west and east edges and from the west on the north
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position (um)
   * - west
     - Metal3
     - ``cap_in[135:0]``
     - y = 172.20 to 682.50
   * - west
     - Metal3
     - ``fe_sample[15:0]``
     - y = 686.28 to 742.98
   * - west
     - Metal3
     - ``fe_valid``
     - y = 746.76
   * - east
     - Metal3
     - ``cap_out[135:0]``
     - y = 172.20 to 682.50
   * - east
     - Metal3
     - ``res_ready``, ``res_valid``
     - y = 686.28, 690.06
   * - east
     - Metal3
     - ``res_data[31:0]``
     - y = 693.84 to 811.02
   * - north
     - Metal4
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``
     - x = 11.52 to 25.92, in this order
   * - north
     - Metal4
     - ``scan_in[7:0]``
     - x = 28.80 to 48.96
   * - north
     - Metal4
     - ``scan_out[7:0]``
     - x = 51.84 to 72.00
   * - north
     - Metal4
     - ``psel``, ``penable``, ``pwrite``
     - x = 74.88 to 80.64, in this order
   * - north
     - Metal4
     - ``paddr[11:0]``
     - x = 83.52 to 115.20
   * - north
     - Metal4
     - ``pwdata[31:0]``
     - x = 118.08 to 207.36
   * - north
     - Metal4
     - ``prdata[31:0]``
     - x = 210.24 to 299.52
   * - north
     - Metal4
     - ``pready``, ``pslverr``, ``ecc_valid``, ``ecc_ready``
     - x = 302.40 to 311.04, in this order
   * - north
     - Metal4
     - ``ecc_data[31:0]``
     - x = 313.92 to 403.20

``cap_in[i]`` and ``cap_out[i]`` stand at the same height, so the chip's
raw-capture bus passes straight across the block. The north pins lie west of
the north row of memories.

Power
-----

The block has one supply net of each kind, ``VDD`` and ``VSS``, and no ring.
Its supply pins are the vertical TopMetal1 straps of its grid, which run over
the height of the core.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - West edge of the first strap (um)
   * - ``VDD``
     - TopMetal1
     - 30
     - 2.20
     - 75.60
     - x = 27.88
   * - ``VSS``
     - TopMetal1
     - 29
     - 2.20
     - 75.60
     - x = 65.68

``VDD`` and ``VSS`` straps alternate, 37.80 um apart. Inside the block,
Metal5 straps 1.60 um wide, one of each net every 30.24 um, join the
TopMetal1 straps to the memories' Metal4 supply pins (``VDD!`` and
``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``), and every Metal1 rail rises
to TopMetal1 where a strap of its net crosses it.

The chip's grid meets the block from TopMetal2. Its TopMetal2 straps cross the
block's TopMetal1 straps at right angles, and each must connect through
TopVia2 to every TopMetal1 strap of its net that it crosses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Record
   * - Power at the sustained workload, typical corner
     -
     - 86.2 mW
     - 021
   * - Static IR drop inside the block, typical corner
     - 2% of the supply on each net
     - 0.10% (1.216 mV)
     - 021
   * - Current density, worst segment
     - the kit's DC limit
     - 19.0% of the limit, on Metal1
     - 021

At 1.20 V the block draws 86.2 mW / 1.20 V = 71.8 mA on each net, which the
chip's grid must deliver.

The IR drop above runs from the block's pins, each held at the supply over its
whole length, to the cells. The specification's limit of 2% per rail holds
for the whole path from the chip's supply to the cells, because the drops of
the two levels add. Of its 24 mV at 1.20 V the block takes 1.216 mV, which is
5.1% of the budget. The chip's grid up to the block's pins therefore has
22.78 mV (1.90%), and that share includes the drop along each TopMetal1 strap
between the chip's TopMetal2 crossings.

Clocks
------

Periods, uncertainty and on-chip variation are those of the *Signal quality
analyzer specification*, section Clocks, resets and modes. ``clk`` and
``pclk`` need no phase relation, so the chip can drive them from unrelated
sources. Every path between them lies inside the APB bridge and is bounded as
section Clock-domain crossings of the specification states. A chip that times
the block flat from its netlist and parasitics must keep these bounds.

Port budgets count from the mean clock arrival at the block's registers, not
from the clock port. The chip's registers that exchange data with the block
must therefore be clocked at that mean arrival, so the chip's clock reaches
the block's clock port earlier than those registers by the block's latency L.
Against the clock port, an input budget B becomes an input delay of B + L and
an output budget O an output delay of O - L, with the L of each corner. The
views' SDC carries these delays.

.. list-table:: Clock latency and register skew
   :header-rows: 1

   * - Corner
     - ``clk`` latency (ns)
     - ``clk`` register skew (ns)
     - ``pclk`` latency (ns)
     - ``pclk`` register skew (ns)
   * - slow_1p08V_125C
     - 1.919
     - 0.209
     - 0.288
     - 0.037
   * - typ_1p20V_25C
     - 1.265
     - 0.139
     - 0.196
     - 0.034
   * - fast_1p32V_m40C
     - 0.895
     - 0.117
     - 0.143
     - 0.032

Latency is the mean arrival at the registers' clock pins from an ideal edge
at the clock port, as ``latency.rpt`` of the views gives it. The mode makes
no difference to it. Sign-off's ``clock_arrival`` of the same database is
larger, 2.326, 1.474 and 1.000 ns for ``clk`` and 0.505, 0.319 and 0.211 ns
for ``pclk`` at slow, typical and fast, because the block's own
constraints drive the clock ports with ``sg13g2_buf_4``. The views' SDC has no
driving cell on the clock ports and carries the latency of the table.

Register skew is the spread of the registers' clock arrivals in the project's
clock-tree check with sign-off's parasitics of each corner, against the
project's target of 0.300 ns. The clock-tree stage balances the tree's gated
branches on the slow corner (record 020). Sign-off's skew at the port
registers is 0.093 ns at the slow corner, against its limit of 0.5 ns.

Port budgets
------------

Each budget is the largest delay outside the block at the slow corner, against
the mean clock arrival at the block's registers. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - samples
     - ``fe_sample``, ``fe_valid``
     - ``clk``
     - 3.5 ns
     -
   * - capture in
     - ``cap_in``
     - ``clk``
     - 3.5 ns
     -
   * - capture out
     - ``cap_out``
     - ``clk``
     -
     - 4.3 ns
   * - results
     - ``res_data``, ``res_valid`` out, ``res_ready`` in
     - ``clk``
     - 3.9 ns
     - 3.9 ns
   * - corrected bits
     - ``ecc_data``, ``ecc_valid`` in, ``ecc_ready`` out
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` in,
       ``prdata``, ``pready``, ``pslverr`` out
     - ``pclk``
     - 9 ns
     - 9 ns
   * - test and scan, mode ``func``
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` for chains 0 to 6, ``pclk`` for chain 7
     - 50% of the period
     - 50% of the period
   * - resets, mode ``func``
     - ``rst_n``, ``presetn``
     - ``clk``
     - 50% of the period
     -
   * - every port, mode ``shift``
     - as in mode ``func``, resets held inactive
     - shift clock of the port's domain
     - 40% of the period (16 ns)
     - 40% of the period (16 ns)

The block's part of a path is the rest of the period less the setup
uncertainty, for example 8.695 - 3.5 - 0.26 = 4.935 ns for the samples. The
chip's part must fit its budget at the slow corner with the same 5% derate.
The setup uncertainty is counted once, on the block's side. With minimum
delays of 0 ns, an input must hold until the clock edge at the registers' mean
arrival, and an output can change from that edge on. Any skew of the chip's
registers against that mean is the chip's to cover.

Every input is timed as driven by ``sg13g2_buf_4`` and every output as driving
10 fF. The chip must drive each input at least as strongly and load each
output with no more than 10 fF, which in practice places a register or buffer
next to each pin.

A register slice that the chip puts on a stream must keep the handshake of
the *Signal quality analyzer interface*, section Streams. The chip's APB
interconnect must accept wait states, as section APB transfers of the
interface gives them.

Timing the block in the chip
----------------------------

The chip is timed with propagated clocks. With ideal clocks OpenSTA takes the
model's internal clock latency off the clock pin's arrival, so the pin is
timed as if it led the block's registers by that latency. With propagated
clocks the model's arcs count from the pin.

The model gives each output its longest clock-to-output only. In release
1.0 the block's shortest is less by up to 82.7 ps at the slow corner, 62.2 ps
at the typical corner and 49.0 ps at the fast corner, on ``scan_out[3]``.
With ECO 1's mend of DR-30, ``ecc_ready`` is decided in its own cycle for a
first corrected word, through logic after the registers, and its shortest
clock-to-output is less than its longest by up to 2,720.9 ps at the slow
corner, 1,657.7 ps at the typical corner and 1,096.0 ps at the fast corner;
every other output's is less by up to 71.0, 55.7 and 48.5 ps (views trial
of record 031, development build of e086324). A hold check at a chip
register that an output of ``sqa`` feeds must allow for that difference,
because the output can change that much earlier than the model says.

The Liberty models declare ``VDD`` and ``VSS`` as plain input pins, not as
supply pins. ``scan_en`` and ``test_mode`` have no arcs, since mode ``func``
holds them at 0, and mode ``shift`` has its SDC but no model. The inputs that
are never read (``paddr[1:0]`` and ``pwdata[31:12]``) have no arcs, and
``rst_n`` and ``presetn`` have no hold check, which the constraints cut.

The trial did not compare the LEF's obstructions with the routed shapes or
the LEF with the GDS, did not run an LVS on the netlist with supplies, and
checked the shift SDC as text only.

Corrected-bit stream
--------------------

After ``COMMAND.err_start`` the chip's ECC decoder must start at a frame
sync, so that bit 0 of its first word is the first bit of the sync. The
stream may run 0 to 4,096 steps late, as the *Signal quality analyzer
specification* defines lateness in section Lateness and flow control. With
``fe_valid`` held high a step is one ``clk`` cycle, so the window is
4,096 x 8.695 ns = 35.6 us. The stream may also run ahead of the detected
bits, and its words then wait.

The ECC decoder must wait on ``ecc_ready`` for any number of cycles.
``ecc_ready`` is low while the detected words that the next corrected word
needs are not yet written and read, while the lock compares candidates and
while the previous word is compared. It can also drop in a cycle in which a
buffer write takes the single port. With words waiting and their detected
words written, the port takes one word in ten cycles, 1.6 times the rate at
which the detector delivers bits with ``fe_valid`` held high.

A word accepted later than the window sets ``STATUS.err_overflow`` and stops
the count. Software then writes ``COMMAND.err_start`` again and the ECC
decoder starts again at a frame sync.

Release 1.1 (ECO 1) decides the lock on the first two corrected words, so the
ECC decoder sees these differences from 1.0. The first word can wait up to 16
steps longer with ``ecc_ready`` low, since a candidate is compared only once
its 64 bits are written. Between the first and the second word the lock is
provisional, ``STATUS.err_locked`` reads 0 and the counts read 0. Both words
are counted when the lock stands. ``ERR_LOCK`` bits 13:8 give the second
word's disagreeing bits. ``COMMAND.err_stop`` during a provisional lock, or a
second word more than 4,096 steps late, leaves both words uncounted.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB bridge. Both are
active low and asynchronous, and the chip can assert and release them at any
time, each for at least the minimum width. Their synchronizers, the outcome
of each reset alone and the minimum width are given in the *Signal quality
analyzer specification*, sections Clocks, resets and modes and Clock-domain
crossings. The *Signal quality analyzer interface*, section Requests that
meet, gives the outcome of an access at each point of a reset. After
``rst_n`` software retries an access that ends with ``pslverr`` until it goes
through.

In ``test_mode`` the reset synchronizers are bypassed and every clock gate is
open, so ``test_mode`` and ``scan_en`` must be 0 in functional use.

Scan test
---------

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``. Every flop
is scanned except the first stages of the seven synchronizers. Each chain
stays in one clock domain, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain
   * - 0, 1, 3 and 5
     - ``clk``
     - 916
   * - 2, 4 and 6
     - ``clk``
     - 917
   * - 7
     - ``pclk``
     - 65

Mode ``shift`` sets ``test_mode`` and ``scan_en`` to 1, and the tester holds
``rst_n`` and ``presetn`` at 1 while the chains shift, because in
``test_mode`` they reach every register directly. The shift clocks are those
of the *Signal quality analyzer specification*, section Clocks, resets and
modes.

The project's scan-shift check shifts a maximum-length sequence through all
eight chains of the routed netlist and checks every flop in its listed
position. It passed on the routed netlist, 6,480 flops in all.

Reference netlist and kit remap table
-------------------------------------

The same RTL is synthesized on sky130 by ``make sky130`` as the reference
netlist. It is not a hand-off view. The *Kit remap table* pairs each IHP
memory, clock gate and synchronizer cell with its sky130 counterpart, and
instance names inside the wrappers are the same on both kits. On the
sustained workload the sky130 netlist and the routed IHP netlist gave 1,106
results that were equal bit for bit.

Known limits
------------

The function has three limits that the chip's software must handle. The
*Signal quality analyzer specification* states their outcomes in sections
Frame sync and lock, Lateness and flow control, and Clock-domain crossings,
and each is a row of the *Design review*.

.. list-table::
   :header-rows: 1

   * - Limit
     - What software must do
   * - A wrong lock when the right sync is missing from the alignment buffer
       at the first comparison (DR-15). It shows as an error rate near one
       half. Release 1.0 locked wrong in about 6% of such starts in the
       reference model, release 1.1 in 0.009% (section Lock limits of the
       specification).
     - Read ``ERR_TOTAL`` and ``ERR_BITS`` early in each measurement. When
       about half of the bits differ, or ``STATUS.err_lock_failed`` is set,
       write ``COMMAND.err_start`` again and have the ECC decoder start again
       at a frame sync.
   * - No flush after ``fe_valid`` stops (DR-16). A corrected word that
       needs the last steps' bits waits with ``ecc_ready`` low for as long as
       the counter is armed.
     - End every measurement with ``COMMAND.err_stop``, which releases the
       port and drops the waiting words. Take ``ERR_BITS`` as the number of
       bits compared, which leaves out the last steps.
   * - Resets shorter than the minimum width (DR-18). The ``clk`` side can
       carry out the last APB access again.
     - Hold every reset that software controls asserted for the minimum
       width. Where that cannot be assured, make the last APB access before a
       reset a read, which changes nothing when it is repeated.
