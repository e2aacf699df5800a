Signal quality analyzer interface
=================================

Level ``sqa`` is reached through two clocks and their resets, a 32-bit APB
register port, the front end's sample input, the raw-capture bus, the
corrected-bit stream from the chip's ECC decoder, the results stream and the
scan ports. The build parameter ``EQ_TAPS`` is 5. The behaviour behind the
ports and registers is specified in the *Signal quality analyzer
specification*.

This document describes release 1.1. Its ports and register addresses are
those of release 1.0. The frame-sync lock of the error counter is confirmed on
the second corrected word, which adds the second-word field of ``ERR_LOCK``
and changes when ``STATUS.err_locked`` rises and what ``COMMAND.err_stop`` and
a late second word leave counted (specification, section Frame sync and lock).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - north
     - APB clock
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - north
     - APB reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - bypasses the reset synchronizers and opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - shift clock of the chain
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clock of the chain
     - north
     - scan chain outputs
   * - ``fe_sample``
     - in
     - 16
     - ``clk``
     - west
     - two signed 8-bit samples, [7:0] first in time
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - west
     - the sample pair is valid
   * - ``cap_in``
     - in
     - 136
     - ``clk``
     - west
     - raw-capture bus from the front end
   * - ``cap_out``
     - out
     - 136
     - ``clk``
     - east
     - ``cap_in`` two cycles later
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - east
     - results stream data
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - results stream valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - results stream ready
   * - ``ecc_data``
     - in
     - 32
     - ``clk``
     - north
     - corrected channel bits, bit 0 first in time
   * - ``ecc_valid``
     - in
     - 1
     - ``clk``
     - north
     - corrected word valid
   * - ``ecc_ready``
     - out
     - 1
     - ``clk``
     - north
     - corrected word accepted
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - APB control
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - north
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - transfer error

The clock periods are given in the specification, section Clocks, resets and
modes. The port budgets, driving cells and loads are given in the *Signal
quality analyzer integration*, section Port budgets.

Streams
-------

Both streams transfer a word in a cycle in which valid and ready are both
high. Data is held while valid is high and ready is low.

The corrected-bit stream carries the channel bits that the ECC decoder
re-encodes, as NRZ levels, 32 per word, bit 0 first in time. After
``COMMAND.err_start`` its first word must start at a frame sync. How late or
early the stream may run, when ``ecc_ready`` is held low and when it is 1 are
given in the specification, section Lateness and flow control.

The results stream carries histogram dumps. Each dump is a header word
followed by 512 bins in address order.

.. list-table::
   :header-rows: 1

   * - Header
     - Dump
   * - 0x5D000200
     - edge histogram
   * - 0x5D010200
     - amplitude histogram

APB transfers
-------------

The bridge follows the APB protocol with wait states. A transfer is captured
in its setup phase and crosses to the ``clk`` domain. The bridge takes the
answer when it has crossed back and completes the transfer with ``pready``
three ``pclk`` cycles later, typically 9 to 13 ``pclk`` cycles after the
setup phase. ``prdata`` is 0 on writes and on every transfer that ends with
``pslverr``. In the last wait states ``prdata`` can already show the read
data.

``pslverr`` is 1, and a write has no effect, when:

* the ``clk`` domain is in reset or the clear pass that follows a reset is
  running (the core-ready flag is 0),
* the transfer was waiting when either reset arrived, as the specification,
  section Clock-domain crossings, defines it for ``rst_n``,
* the address is not in the register map.

A write to a read-only register is ignored without an error.

Registers
---------

Addresses are byte addresses. Every register is 32 bits wide. Signed fields
are sign-extended on read. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x53510100
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000005
     - bits 3:0 ``EQ_TAPS``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - see below
   * - 0x00C
     - ``CTRL``
     - RW
     - 0x000001C9
     - see below
   * - 0x010
     - ``COMMAND``
     - WO
     -
     - see below, reads 0
   * - 0x014
     - ``SNAP_BITS``
     - RO
     - 0
     - detected bits at the last snapshot
   * - 0x018
     - ``SNAP_CYCLES``
     - RO
     - 0
     - ``clk`` cycles before the snapshot's cycle, counted from the first
       cycle after the ``clk`` domain leaves reset
   * - 0x01C
     - ``SNAP_STEPS``
     - RO
     - 0
     - steps since reset at the last snapshot
   * - 0x020
     - ``HIST_DROPPED_EDGE``
     - RO
     - 0
     - updates dropped by the edge histogram
   * - 0x024
     - ``HIST_DROPPED_AMP``
     - RO
     - 0
     - updates dropped by the amplitude histogram
   * - 0x100 + 4i
     - ``EQ_TAP[i]``
     - RW
     - 1024 for i = (EQ_TAPS - 1)/2, else 0
     - tap i (i < ``EQ_TAPS``), 12-bit signed, 10 fractional bits
   * - 0x140 + 4i
     - ``LEVEL[i]``
     - RW
     - nominal
     - level i (i < 16), 12-bit signed, 4 fractional bits
   * - 0x200 + 4c
     - ``EDGE_COUNT[c]``
     - RO
     - 0
     - edges of class c (c < 14)
   * - 0x240 + 4c
     - ``EDGE_SUM[c]``
     - RO
     - 0
     - shift sum of class c, signed, in T/32
   * - 0x280
     - ``MARK8_SUM``
     - RO
     - 0
     - sum of centre samples of 8T marks, signed
   * - 0x284
     - ``MARK8_COUNT``
     - RO
     - 0
     - 8T marks
   * - 0x288
     - ``SPACE8_SUM``
     - RO
     - 0
     - sum of centre samples of 8T spaces, signed
   * - 0x28C
     - ``SPACE8_COUNT``
     - RO
     - 0
     - 8T spaces
   * - 0x290
     - ``EDGE_MISSED``
     - RO
     - 0
     - edges with no crossing found
   * - 0x294
     - ``EDGE_LONG``
     - RO
     - 0
     - edges that end a run of 9T or longer
   * - 0x300 + 4r
     - ``ERR_CLASS[r]``
     - RO
     - 0
     - bit errors in corrected runs of (r + 2)T, r = 7 for 9T and longer
   * - 0x320
     - ``ERR_BITS``
     - RO
     - 0
     - bits compared
   * - 0x324
     - ``ERR_TOTAL``
     - RO
     - 0
     - bits that differ
   * - 0x328
     - ``ERR_LOCK``
     - RO
     - 0
     - disagreeing bits of the lock words, see below

Edge class c is 7 * polarity + (run length - 2), with polarity 0 for rising
(a space ends) and 1 for falling (a mark ends). The nominal value of
``LEVEL[i]`` is defined in the specification, section Reference levels.

``STATUS``
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``decode_valid``
     - three segments have been written since reset
   * - 1
     - ``edge_clearing``
     - the edge histogram clear pass is running
   * - 2
     - ``amp_clearing``
     - the amplitude histogram clear pass is running
   * - 3
     - ``edge_dumping``
     - an edge histogram dump is pending or running, until the dump ends
   * - 4
     - ``amp_dumping``
     - an amplitude histogram dump is pending or running, until the dump ends
   * - 5
     - ``err_armed``
     - the error counter is armed. Set by ``err_start``, cleared by
       ``err_stop`` and a ``clk`` reset, and stays 1 when an overflow or a
       failed lock stops the count
   * - 6
     - ``err_locked``
     - the error counter's lock on a frame sync stands, confirmed on the
       second corrected word. Cleared only by ``err_start`` and a ``clk``
       reset, so it stays 1 after ``err_stop``
   * - 7
     - ``err_overflow``
     - sticky, a corrected word came too late
   * - 8
     - ``err_lock_failed``
     - sticky, no candidate passed both lock words, so the count stopped

``ERR_LOCK``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 5:0
     - ``first_word``
     - disagreeing bits of the locked candidate in the first corrected word,
       or after a failed lock the fewest of any candidate compared with it,
       63 if none was
   * - 13:8
     - ``second_word``
     - disagreeing bits of the locked candidate in the second corrected word,
       or after a failed lock the fewest of any candidate compared with it,
       63 if none was. New in release 1.1

The fields are written when the lock stands or fails and read 0 before that.
A candidate is compared with the second word only after it has passed the
first, as the specification defines in section Frame sync and lock.

``CTRL``
~~~~~~~~

A write takes effect in the cycle in which it reaches the ``clk`` domain, as a
``COMMAND`` action does.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Reset
     - Meaning
   * - 0
     - ``eq_adapt``
     - 1
     - equalizer LMS adaptation on
   * - 2:1
     - ``eq_mu``
     - 0
     - LMS step, as a left shift
   * - 3
     - ``level_adapt``
     - 1
     - level adaptation on
   * - 5:4
     - ``level_mu``
     - 0
     - level step, as a left shift
   * - 6
     - ``edge_enable``
     - 1
     - edge counters on
   * - 7
     - ``edge_hist_enable``
     - 1
     - edge histogram updates on
   * - 8
     - ``amp_hist_enable``
     - 1
     - amplitude histogram updates on

``COMMAND``
~~~~~~~~~~~

Writing 1 to a bit starts the action in the cycle in which the write reaches
the ``clk`` domain. Writing 0 does nothing.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Action
   * - 0
     - ``stats_clear``
     - clears the edge counters and sums, the 8T sums and counts, and the
       missed and long-run counts
   * - 1
     - ``edge_hist_clear``
     - clear pass over the edge histogram, and its dropped count
   * - 2
     - ``amp_hist_clear``
     - clear pass over the amplitude histogram, and its dropped count
   * - 3
     - ``edge_hist_dump``
     - dump of the edge histogram
   * - 4
     - ``amp_hist_dump``
     - dump of the amplitude histogram
   * - 5
     - ``err_start``
     - clears the error counts, lock, ``ERR_LOCK``, overflow and lock
       failure, drops kept lock words, and arms the counter
   * - 6
     - ``err_stop``
     - disarms the error counter, keeping its counts, drops kept lock words,
       and releases the corrected-bit port
   * - 7
     - ``snapshot``
     - captures the detected bit, cycle and step counters into
       ``SNAP_BITS``, ``SNAP_CYCLES`` and ``SNAP_STEPS`` in one cycle

When one write sets several bits, the actions are taken in bit order.
``SNAP_STEPS`` is the number of steps before the snapshot's cycle. Tap and
level writes take ``pwdata[11:0]`` and ``CTRL`` takes ``pwdata[8:0]``.
Counters are 32 bits and wrap. Histogram bins saturate, as the specification
states in section Histograms.

Requests that meet
------------------

The table assumes resets of at least the minimum width that the
specification gives in section Clock-domain crossings, together with the
outcome of shorter pulses. A dump's header word is sent once its first bin has
been read.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``stats_clear`` in a step in which an edge updates a counter
     - the clear wins, the counter reads 0 and that edge is lost
   * - ``err_start`` in a cycle in which a word is compared
     - the start wins, the counts read 0 and the comparison is discarded
   * - a write to ``EQ_TAP[i]`` in a step in which LMS updates tap i
     - the write wins
   * - a write to ``LEVEL[i]`` in a step in which level i adapts
     - the write wins
   * - a read of a counter in the cycle in which it counts
     - returns the value before the count
   * - ``snapshot`` in a cycle in which the bit counter counts
     - captures the value before the count, and the cycle count of the same
       cycle
   * - an update of a bin while an earlier update of it is in flight
     - both count
   * - ``*_hist_dump`` while the unit is clearing
     - the dump starts after the clear pass
   * - ``*_hist_clear`` while the unit is dumping
     - the clear starts when the dump has ended
   * - ``*_hist_clear`` and ``*_hist_dump`` of one unit in the same write
     - the dump goes first and the clear follows when the dump has ended
   * - ``*_hist_clear`` while that unit's clear pass runs
     - the pass restarts from bin 0 and the dropped count is cleared again,
       also when a dump of the unit waits for the pass, which then follows
       the restarted pass
   * - an update offered in the cycle in which a clear takes effect
     - counted neither in a bin nor as dropped
   * - both dumps pending
     - the edge histogram dumps first if both are pending when the stream is
       free. Otherwise the dump that took the stream first goes first, also
       while it waits for its unit's clear pass
   * - ``*_hist_dump`` while a dump of that unit is pending or running
     - ignored
   * - an update offered while its unit is frozen, dumping or clearing
     - counted in ``HIST_DROPPED_*``, not in a bin
   * - an update in the first 511 cycles after ``rst_n`` is released and
       synchronized
     - counted in ``HIST_DROPPED_*``, because the unit is in its clear pass
   * - an update of a bin that reads 0xFFFFFFFF
     - the bin keeps 0xFFFFFFFF and the update is counted nowhere
   * - a corrected word against an alignment buffer write
     - the write takes the port, the read waits and ``ecc_ready`` may drop
   * - ``err_stop`` during a provisional lock or while lock words are kept
     - the words are dropped and nothing is counted, ``err_locked`` stays 0,
       and ``ecc_ready`` is 1 from the next cycle on. Release 1.0 counted a
       first word that had locked
   * - ``err_start`` during a provisional lock or while lock words are kept
     - the words are dropped, the counter is armed again with its candidates
       kept, and the next word is a new first word
   * - ``rst_n`` alone during a provisional lock
     - the whole error counter is reset, candidates included
   * - ``presetn`` alone during a provisional lock
     - no effect, the lock goes on and counts as without the reset
   * - corrected words offered after ``fe_valid`` has stopped, whose detected
       bits are still in the pipeline
     - held with ``ecc_ready`` low while the counter is armed. ``err_stop``
       releases the port, and they are accepted and dropped
   * - an APB access while ``rst_n`` is asserted or the reset clear pass runs
     - ends with ``pslverr``, no effect
   * - an APB access in the first cycle after the core-ready flag rises in
       ``pclk``
     - carried out normally
   * - an APB access during or in the first cycle after ``presetn``
     - the bridge is in reset and ``pready`` stays low until ``presetn`` has
       been released and synchronized. An access whose setup phase ends at
       the third ``pclk`` edge after ``presetn`` falls or later is then
       carried out. A transfer that was waiting when ``presetn`` arrived ends
       with ``pslverr`` if its master still waits after the release, and so
       does an access whose setup phase ended at the first or second edge,
       which the bridge takes before it enters reset. The first access after
       that is carried out normally
   * - ``ecc_valid`` or ``res_ready`` while ``rst_n`` is asserted
     - ``ecc_ready`` and ``res_valid`` are 0, nothing is transferred
   * - a corrected word in the first cycle after ``rst_n`` is released
     - ``ecc_ready`` is 0 in that cycle and rises at the next ``clk`` edge.
       The counter is not armed, so the word is then accepted and dropped
