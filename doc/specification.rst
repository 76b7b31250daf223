.. ============================================================================
.. specification.rst : design specification of the CSV accelerator
.. ============================================================================

==========================================
Silverside CSV accelerator: specification
==========================================

1. Design
=========

The accelerator takes CSV files in 16 KiB chunks over a 16-pair LVDS link,
parses them in four lanes and returns typed rows in file order over a second
LVDS link. It is built for the LFE5U-85F in the CABGA554 package, first on
speed grade 8 with a 90 MHz core clock and then on speed grade 7 with a
75 MHz core clock, with the same pins, link clocks and control clock.

The data path is a chain of units. The link receiver aligns the 16 pairs,
checks frames and writes each accepted chunk into a free chunk window and
into a tail entry. While it writes, the chunk scanner summarizes the chunk's
quote parity and structural delimiters for both possible entry quote
states. The resolver chains the summaries in chunk order, so every chunk
starts with a known quote state and column, and hands the chunk to the lane
that owns its window. Each of the four parse lanes tokenizes four bytes a
cycle, strips quotes into 32-byte field slots, casts decimals and dates and
writes results to its queue. The packer drains the lane queues in chunk
order, builds row records and writes them to the transmit FIFO, from which
the link transmitter frames the return stream.

Formats seen at the ports (link words, records, registers) are defined in
the interface document. This document defines the clocks, resets,
crossings and pins, the contracts between units and the budgets that size
them. The timing of the external interfaces is budgeted in the external
timing budget document.

2. Clocks
=========

2.1 Clock plan
--------------

The design has six clocks, listed below.

.. table:: Clocks

   ============  ==============  ============================================  =========================================
   Clock         Frequency       Source                                        Logic
   ============  ==============  ============================================  =========================================
   ``rx_eclk``   250 MHz         forwarded clock on a PCLK pin, ECLKSYNCB      IDDRX2F gearing
   ``rx_clk``    125 MHz         CLKDIVF of ``rx_eclk``, divide by 2           alignment, framing, scanner, window writes
   ``tx_eclk``   250 MHz         PLL A CLKOP                                   ODDRX2F gearing
   ``tx_clk``    125 MHz         CLKDIVF of ``tx_eclk``, divide by 2           transmit framing, FIFO read side
   ``core_clk``  90 or 75 MHz    PLL B CLKOP                                   resolver, lanes, packer, FIFO write side
   ``ctrl_clk``  50 MHz          PLL A CLKOS                                   QSPI and registers
   ============  ==============  ============================================  =========================================

The PLL settings follow from the 25 MHz oscillator.

.. table:: PLL settings

   =====  ==========  ==========  ==========  ==========  =========  ========  ========
   PLL    CLKI_DIV    CLKFB_DIV   CLKOP_DIV   CLKOS_DIV   PFD        VCO       Outputs
   =====  ==========  ==========  ==========  ==========  =========  ========  ========
   A      1           10          3           15          25 MHz     750 MHz   250, 50
   B 90   5           18          8           \-          5 MHz      720 MHz   90
   B 75   1           3           8           \-          25 MHz     600 MHz   75
   =====  ==========  ==========  ==========  ==========  =========  ========  ========

2.2 PLL placement
-----------------

All clocks and resets come from ``crg``. PLL A is placed at the upper right
site (``EHXPLL_UR``), because the right side edge clocks are reached only
from the right corner PLLs, and it takes the oscillator on that site's
dedicated input ball. PLL B is placed at the lower right site
(``EHXPLL_LR``), which the oscillator reaches through the clock network.

Both PLLs feed back from CLKOP and every output has zero phase, so each
``CPHASE`` is its divider minus one. Both carry the loop filter attributes
``ICP_CURRENT=12``, ``LPF_RESISTOR=8``, ``MFG_ENABLE_FILTEROPAMP=1`` and
``MFG_GMCREF_SEL=2``. Without them the bitstream leaves the charge pump
current at zero.

2.3 Gearing start-up
--------------------

Each PHY starts its gearing in this order, 8 cycles apart: ECLKSYNCB
stopped, CLKDIVF and the DDR cells reset, reset released, ECLKSYNCB
started. The tx sequence runs in ctrl_clk whenever ctrl_clk leaves its
power-up reset, and the tx reset is held until it has finished. The rx
sequence runs in core_clk at power-up, and again at the first heartbeat
toggle after power-up and after every link loss, so that it always runs on
a live receive clock.

The rx gearing is left running during a loss, because rx_clk itself
carries the heartbeat. A restart stops rx_clk for about 24 core cycles,
far below the 2 us loss threshold.

3. Resets
=========

3.1 Domains
-----------

Every reset is asserted asynchronously and released synchronously in its
own clock. No port accepts a transfer while the logic behind it is in reset.
The table states what each reset does alone.

.. table:: Resets

   ======  ==========================================  ===================================================================
   Reset   Causes                                      Effect
   ======  ==========================================  ===================================================================
   rx      link loss, framing loss, command, core      aborts the chunk being received (``ABORT`` with ``LINK``,
           reset                                       ``RX_RESET`` or ``CORE``), returns granted windows, keeps every
                                                       committed chunk, reloads E, L, the open file and the slot enables
   tx      PLL A unlock, command                       stops sending, restarts training and resends from R, loses no output
   core    command, PLL B unlock, power-up             forces an rx reset, discards every chunk in a window and every
                                                       open row, reports each file in flight as lost after the reset,
                                                       keeps E, the transmit FIFO with its whole records, the schemas and
                                                       the slot enables
   ctrl    command, PLL A unlock, power-up             resets QSPI, registers and both halves of every ctrl crossing,
                                                       keeps the schemas and slot enables held in the core domain
   ======  ==========================================  ===================================================================

State kept through a core reset (E, the transmit FIFO write pointer and R,
the list of files in flight, schemas and slot enables) is cleared only by
``core_por_n``: power-up and PLL B unlock. PLL B unlock therefore restarts
the return stream and is a power-up of the core.

3.2 Reset generation
--------------------

Every domain reset is released through ``cdc_reset`` in its own clock. The
table gives the sources that assert each one.

.. table:: Domain resets

   ===================  ===========  ================================================================
   Reset                Clock        Asserted by
   ===================  ===========  ================================================================
   ``ctrl_rst_n``       ctrl_clk     ``reset_n``, PLL A unlock, ctrl command (held 16 ctrl cycles)
   ``tx_rst_n``         tx_clk       ``reset_n``, PLL A unlock, tx gearing not started, tx command
                                     (held 16 tx cycles)
   ``core_por_n``       core_clk     ``reset_n``, PLL B unlock
   ``core_rst_n``       core_clk     ``core_por_n``, core command after the stop (held 16 core cycles)
   ``rx_rst_n``         rx_clk       ``rx_reset`` from the resolver, ``core_rst_n``
   ``rx_reset_core_n``  core_clk     same as ``rx_rst_n``, released in core_clk
   ===================  ===========  ================================================================

Commands arrive from the register bank as ctrl_clk pulses. The tx and core
commands cross with ``cdc_pulse``. The ctrl command is stretched by a
counter that only the ctrl power-up reset clears, because the register bank
that sends the command is cleared by it. A flop, never a counter compare,
drives each reset tree, to keep the tree free of glitches.

3.3 Commanded resets
--------------------

A reset that clears logic next to kept state is preceded by a stop, so that
no kept register is written while the reset is asserted. A kept register
whose inputs are cleared asynchronously in its setup window could load a mix
of old and new bits.

For a commanded core reset, crg raises ``core_stop_request``. The packer
finishes the record it is writing to the transmit FIFO or drops the
uncommitted part, stops, and the resolver holds its kept state. When both
have stopped, ``core_stopped`` rises and crg asserts the core reset. The stop
waits at most 1024 core cycles. ``core_stop_request`` falls as the reset is
asserted.

For an rx reset, the resolver runs the sequence below. It is the same for a
command, a link loss, a framing loss and a core reset, except that a lost
clock cannot acknowledge the stop.

#. Raise ``rx_stop_request``. The receiver aborts the chunk it is receiving
   at the next word, writes its ``DESC_ABORT``, stops accepting and raises
   ``stopped``. Without a receive clock the stop times out after 1 us.
#. Drain the descriptor FIFO until it is empty after ``stopped``.
#. Assert ``rx_reset``, which resets the receiver and both halves of the
   descriptor and grant FIFOs. Windows granted and not committed stay
   granted and are written into the emptied grant FIFO again before the
   reset ends, because L already counts them. A chunk that was started but
   neither committed nor aborted is reported by the resolver with
   ``ABORT``. crg registers ``rx_reset`` in core_clk before it drives the
   reset tree, and a core reset forces it.
#. Present E, the open file and the slot enables to the receiver, which loads
   them while in reset. The top holds ``rx_reset`` until the core to rx
   value crossing has been idle for two core cycles, so that these values
   are in place in rx_clk before the receiver leaves reset.
#. Release ``rx_reset`` once the receive clock has been present for 10 us.
   The receiver then trains again.

3.4 Link loss
-------------

The receive PHY toggles ``clk_seen`` every rx_clk cycle, outside every
reset. Because core_clk cannot sample a change every 8 ns, crg divides the
toggle in rx_clk into a square wave of rx_clk/8, which changes every 32 ns,
and watches it through ``cdc_sync`` in core_clk. The divider is cleared only
by ``reset_n``, because it must run while rx is in reset. A link loss is a
toggle missing for 2 us, or a framing loss reported by the receiver. The
heartbeat and the 10 us presence timer are outside the rx reset. The
thresholds are counted in core cycles.

.. table:: Link watch thresholds

   ====================  ===============  ===============  ================================
   Event                 90 MHz           75 MHz           Condition
   ====================  ===============  ===============  ================================
   ``link_lost`` pulse   180 cycles       150 cycles       no toggle for 2 us, once per loss
   ``rx_clock_present``  900 cycles       750 cycles       10 us without a 2 us gap
   ====================  ===============  ===============  ================================

``link_lost`` pulses only after a toggle has been seen since the last loss,
so a link that never came up reports no loss. ``rx_clock_present`` falls in
the cycle of the loss and counts only after the rx gearing start-up has
finished. The time from relock to the first accepted chunk is derived in
section 13.4 as about 0.22 ms of the 1 ms allowed.

4. Crossings
============

4.1 Methods
-----------

Every crossing is listed once, with its method.

.. table:: Crossings

   ====================================  =============  ================================================================
   Crossing                              Direction      Method
   ====================================  =============  ================================================================
   window and tail data                  rx to core     dual-clock block RAM, read only after the commit descriptor
   descriptors                           rx to core     ``cdc_fifo``, 32 entries, both halves reset by the rx reset
   window grants                         core to rx     ``cdc_fifo``, 8 entries, both halves reset by the rx reset
   E, open file, L, slot enables         core to rx     ``cdc_value``
   slot enable in force                  rx to core     ``DESC_MARK`` in the descriptor FIFO
   R, locked, resend                     rx to core     ``cdc_value``
   CRC error count                       rx to core     ``cdc_value``
   framing loss                          rx to core     ``cdc_pulse``
   rx stop request, stopped              core to rx     ``cdc_sync`` each way, each level held until answered
   R, locked, resend                     rx to tx       ``cdc_value``
   aligned, peer aligned                 rx to tx       ``cdc_sync``
   E, L, core ready                      core to tx     ``cdc_value``
   return stream                         core to tx     transmit FIFO, gray pointers, whole records
   registers and schemas                 ctrl to core   request held until acknowledged
   schema write answers                  core to ctrl   ``cdc_value``
   counters                              all to ctrl    snapshot handshake
   events and status                     all to ctrl    ``cdc_pulse`` and ``cdc_sync``
   LAST_ABORT, LAST_LOST, LINK_STATE     core to ctrl   ``cdc_value``
   heartbeat                             rx to core     toggle, ``cdc_sync``
   QSPI pins                             pads to ctrl   ``cdc_sync``
   soft resets                           ctrl to all    ``cdc_pulse``, then asynchronous assert and synchronous release
   PLL lock                              PLL to all     asynchronous assert, ``cdc_reset`` release
   board reset                           pads to all    asynchronous assert, ``cdc_reset`` release
   transmit gearing ready                ctrl to tx     asynchronous assert, ``cdc_reset`` release
   gearing restart                       rx and tx      ECLKSYNCB stopped, CLKDIVF reset and released, ECLKSYNCB started
   ====================================  =============  ================================================================

The schema store holds a request in ctrl registers instead of a
``cdc_value``, because the kept schema memory is written from them and must
not see them change during a ctrl reset. They change only together with a
new request toggle, and the toggle changes only after the answer to the
previous request has returned. The core reads them only while the
synchronized toggle has not yet been recorded, or while a flag raised by
that edge is high, and it returns the recorded toggle with the result
through ``cdc_value``. The crossing report proves each of these rules on the
netlist.

4.2 Crossing resets
-------------------

Both halves of every crossing are reset together. The top derives one
asynchronous reset source per pair of domains, asserted by either domain's
reset, and releases it with ``cdc_reset`` in each of the two clocks. The
table lists the sources.

.. table:: Crossing resets

   ====================  ===================================  ==========================================
   Crossing              Reset source                         Used by
   ====================  ===================================  ==========================================
   descriptors, grants   ``rx_rst_n``, ``rx_reset_core_n``    ``cdc_fifo`` halves
   core to rx values     ``core_por_n``                       E, open file, L, slot enables, core ready
   rx to core values     ``core_por_n``                       R, locked, resend, CRC error count,
                                                              framing loss
   core to tx values     ``core_por_n`` and ``tx_rst_n``      E, L, core ready
   rx to tx values       ``core_por_n`` and ``tx_rst_n``      R, locked, resend
   core to ctrl          ``core_por_n`` and ``ctrl_rst_n``    events, LAST_ABORT, LAST_LOST, LINK_STATE,
                                                              counter snapshot, rx reset command
   tx to ctrl            ``tx_rst_n`` and ``ctrl_rst_n``      counter snapshot
   ====================  ===================================  ==========================================

R, locked and resend are sampled into a holding register only while
``rx_rst_n`` is high, so the receiver's reset values never cross. The CRC
error count crosses to core_clk and is snapshot there with the core
counters, so a counter snapshot completes without a receive clock.
``snapshot_done`` is high while both snapshot answers equal
``snapshot_request``. Counter addresses 0x001B to 0x001F read zero.

5. Pins and banks
=================

5.1 Banks
---------

The pin plan follows the board. The receive link sits on the left side and
the transmit link on the right side, both at 2.5 V, and QSPI, the
oscillator, reset and status sit on the top side at 3.3 V. The table gives
each bank's use. Its pair counts are taken from the Trellis database: true
pad pairs for the receive bank, A/B pairs with a true LVDS output for the
transmit banks.

.. table:: Banks

   ======  ======  =====  ==========  ==========================================================
   Bank    Side    VCCIO  Pairs used  Contents
   ======  ======  =====  ==========  ==========================================================
   6       left    2.5 V  17 of 24    receive clock and 16 data pairs, LVDS in, 100 ohm on chip
   3       right   2.5 V  12 of 12    transmit clock and data pairs 0 to 10, LVDS out
   2       right   2.5 V  5 of 8      transmit data pairs 11 to 15, LVDS out
   1       top     3.3 V  \-          oscillator, reset, QSPI
   0       top     3.3 V  \-          status outputs and interrupt
   ======  ======  =====  ==========  ==========================================================

Bank 3 cannot hold the 17 transmit pairs alone, so the transmitter spans
banks 3 and 2, and its edge clock reaches both through ECLKBRIDGECS.

5.2 Balls
---------

The table gives every ball. A differential port is placed on the true ball
of its pair and also takes the complement ball, which nothing else may use.
The Function column is the ball's clock function in the Trellis database.
Only those of ``rx_clk_pad`` and ``osc_25m`` are used.

.. table:: Balls

   ===================  =======  ====  ===  =============  =============================
   Port                 Balls    Bank  PIO  Function       I/O standard
   ===================  =======  ====  ===  =============  =============================
   ``rx_clk_pad``       H3/J3    6     A    PCLKT6_1       LVDS, DIFFRESISTOR=100
   ``rx_data_pad[0]``   K2/J1    6     A    GR_PCLK6_0     LVDS, DIFFRESISTOR=100
   ``rx_data_pad[1]``   K3/L3    6     C    GR_PCLK6_1     LVDS, DIFFRESISTOR=100
   ``rx_data_pad[2]``   L2/M1    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[3]``   K1/L1    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[4]``   N1/N2    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[5]``   N3/M3    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[6]``   P4/P5    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[7]``   P6/N4    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[8]``   R4/T5    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[9]``   R6/T4    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[10]``  V4/U5    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[11]``  U6/U4    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[12]``  W4/V6    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[13]``  W5/W6    6     C    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[14]``  T3/U3    6     A    \-             LVDS, DIFFRESISTOR=100
   ``rx_data_pad[15]``  R3/P3    6     C    \-             LVDS, DIFFRESISTOR=100
   ``tx_clk_pad``       H24/J24  3     A    PCLKT3_1       LVDS
   ``tx_data_pad[0]``   K25/J26  3     A    GR_PCLK3_0     LVDS
   ``tx_data_pad[1]``   L25/M26  3     A    \-             LVDS
   ``tx_data_pad[2]``   N26/N25  3     A    \-             LVDS
   ``tx_data_pad[3]``   P23/P22  3     A    \-             LVDS
   ``tx_data_pad[4]``   R23/T22  3     A    \-             LVDS
   ``tx_data_pad[5]``   V23/U22  3     A    \-             LVDS
   ``tx_data_pad[6]``   W23/V21  3     A    \-             LVDS
   ``tx_data_pad[7]``   T24/U24  3     A    \-             LVDS
   ``tx_data_pad[8]``   P25/P26  3     A    \-             LVDS
   ``tx_data_pad[9]``   V26/U25  3     A    \-             LVDS
   ``tx_data_pad[10]``  V24/W26  3     A    \-             LVDS
   ``tx_data_pad[11]``  K23/L23  2     A    PCLKT2_1       LVDS
   ``tx_data_pad[12]``  K22/J23  2     A    GR_PCLK2_1     LVDS
   ``tx_data_pad[13]``  J21/K21  2     A    \-             LVDS
   ``tx_data_pad[14]``  F22/F23  2     A    \-             LVDS
   ``tx_data_pad[15]``  F25/F26  2     A    \-             LVDS
   ``osc_25m``          A24      1     A    URC_GPLL1T_IN  LVCMOS33
   ``reset_n``          B16      1     A    \-             LVCMOS33, pull-up
   ``qspi_sck``         B13      1     A    \-             LVCMOS33
   ``qspi_cs_n``        B14      1     B    \-             LVCMOS33, pull-up
   ``qspi_io[0]``       A14      1     A    \-             LVCMOS33, pull-up
   ``qspi_io[1]``       A15      1     B    \-             LVCMOS33, pull-up
   ``qspi_io[2]``       D16      1     A    \-             LVCMOS33, pull-up
   ``qspi_io[3]``       E16      1     B    \-             LVCMOS33, pull-up
   ``status_led[0]``    A5       0     A    \-             LVCMOS33, 8 mA
   ``status_led[1]``    A6       0     B    \-             LVCMOS33, 8 mA
   ``status_led[2]``    A8       0     A    \-             LVCMOS33, 8 mA
   ``status_led[3]``    A9       0     B    \-             LVCMOS33, 8 mA
   ``irq_n``            B8       0     A    \-             LVCMOS33, open drain, pull-up
   ===================  =======  ====  ===  =============  =============================

The status outputs are, from bit 0: receive clock present, receiver
aligned, bridge receiver locked (``locked`` of the last inbound idle word or
trailer), and interrupt.

5.3 Checks
----------

The rules below are checked by ``flow/pinplan.py`` against the Trellis
database for every constraint file, and the check fails on any breach.

* Every top-level port has exactly one ball and one I/O standard.
* Receive pairs are in bank 6 on the true pad (A or C) of a pair, and the
  receive clock is on a PCLKT pin of bank 6.
* Transmit pairs are in banks 3 and 2 on the A pad of an A/B pair, the only
  pads with a true LVDS output. nextpnr does not check this.
* The oscillator is on URC_GPLL1T_IN.
* No ball is used twice, complement balls included, and each bank holds
  only standards of its VCCIO.

6. Link receiver
================

6.1 Alignment and framing
-------------------------

The receiver follows the interface document for training, alignment and
framing. After alignment it sends no training itself: it reports
``aligned`` and ``peer_aligned`` to the transmitter. Outside a frame, four
consecutive words that are neither training, idle nor a frame header raise
``framing_lost`` and restart alignment. The receiver takes R, locked and
resend from every idle word and from the trailer of every frame whose CRC
is good.

6.2 Acceptance
--------------

The receiver owns E while it runs. It checks the first frame header of a
chunk against E, L, the slot enables and its copy of the open file, in the
order of the interface document's acceptance table. On acceptance it takes
a window from the grant FIFO (or the window of the last aborted chunk, which
it keeps) and writes ``DESC_START``. If no grant is available although the
sequence is below L, the chunk is discarded with ``LIMIT``. Every payload
word is written to the window and to tail entry ``seq mod 16`` at word
``word mod 32``. When the trailer of the chunk's last frame passes its CRC
and the word count matches the length, the receiver writes ``DESC_COMMIT``
with the scanner summary, advances E and updates its open file: a first
chunk opens its file and a last chunk closes it. Every discarded or aborted
chunk gives one ``DESC_ABORT`` with its header fields and reason.

A frame counts as cut when the word in its trailer position lacks the
end-of-frame marker, or when a header with exactly the fields of the frame
in progress arrives before its trailer. A cut aborts the chunk with
``FRAME``, and the next header starts the chunk again. Only a real CRC error
makes the receiver skip the chunk's later frames. Payload can look like a
header, so no other header-like word inside a frame ends it.

A new value of the slot enables is applied between chunks and answered with
``DESC_MARK`` carrying the mask now in force. A new value of L is applied at
once, because L never decreases.

6.3 Chunk scanner
-----------------

The scanner sees each payload word of an accepted chunk with the number of
valid bytes. For each 64-bit word it computes, without feedback, the quote
parity of the word and, for both entry quote states, whether a structural
line feed occurs, the structural commas after the last one, and the offset
of the last structural delimiter. Words are combined in a pipeline, so the
only loops are the one-bit parity and saturating counters. ``commas``
saturates at 511. The summary is ready a fixed number of cycles after the
last word, before the receiver writes ``DESC_COMMIT``.

7. Resolver
===========

7.1 Windows and tail entries
----------------------------

Window ``w`` belongs to lane ``w / 2``. A window is free, granted, filled or
parsing. The resolver keeps the free list and pushes free windows into the
grant FIFO, lanes in turn, while the FIFO has room. A ``DESC_COMMIT`` makes
the window filled. A lane's ``window_done`` frees it.

A tail entry is busy from the commit of its chunk until the lane of the
next chunk reports ``tail_done``, or until the next chunk is dispatched with
a head mode other than ``HEAD_TAIL``. The entry of a file's last chunk is
free at its commit.

The send limit is ``L = E + min(W, T)``, where E counts committed chunks,
``W`` is the number of windows granted and not yet committed, and ``T`` is
the number of consecutive free tail entries from entry ``E mod 16``. The
resolver grants every free window at once, so a chunk below L always finds
a grant. L is registered and never decreases.

7.2 File state and dispatch
---------------------------

For each committed chunk, in sequence order, the resolver keeps the
committed file state: open flag, file, slot, quote state at the chunk end,
column at the chunk end, and the start of the open field as a chunk and
byte offset. From a chunk's summary and this state it builds the lane
command as follows.

.. table:: Lane command fields

   ==================  =========================================================================
   Field               Value
   ==================  =========================================================================
   ``q_start``         0 for a first chunk, else the quote state at the previous chunk's end
   ``column``          0 for a first chunk, else the column of the open field
   ``head``            ``HEAD_NONE`` for a first chunk or when the open field starts at byte 0;
                       ``HEAD_TAIL`` when it starts in the previous chunk at or after its
                       length minus 128; ``HEAD_SKIP`` otherwise
   ``head_offset``     byte offset of the open field in the previous chunk
   ``end_offset``      the chunk length for a last chunk, else the last structural delimiter
                       of the chunk plus one, or 0 when it has none
   ==================  =========================================================================

The summary for entry state ``q_start`` gives the state after the chunk:
quote state ``q_start`` XOR parity; column ``commas`` if a structural line
feed occurred, else the previous column plus ``commas`` (saturating at
511); open field start at ``last_delim + 1`` of this chunk if it has a
delimiter, else unchanged. An open field that starts at a chunk's length is
recorded as byte 0 of the next chunk.

A first chunk while a file is open writes ``ORD_FILE_LOST`` with
``NEW_FILE`` for the open file before its own ``ORD_CHUNK``. Every
``DESC_ABORT`` gives ``ORD_ABORT``. Commands go to the lane of the chunk's
window in sequence order. A lane takes a command while it has fewer than
two.

7.3 Files in flight
-------------------

The resolver keeps a list of files in flight, kept through a core reset:
a file enters it when its first chunk is dispatched and leaves it when the
packer writes its ``FILE_END`` or ``FILE_LOST``. After a core reset the
packer writes ``FILE_LOST`` with reason ``CORE`` for every file in the list,
oldest first, before any other record.

8. Parse lanes
==============

8.1 Parsing
-----------

A lane owns windows ``2 * LANE`` and ``2 * LANE + 1`` and a copy of every
tail entry, all written on ``rx_clk`` and read on ``core_clk``. It executes
its commands in order. With ``HEAD_TAIL`` it first parses the previous
chunk's bytes from ``head_offset`` to its end out of tail entry
``(seq - 1) mod 16``, starting at a field start with quote state 0, then
reports ``tail_done``. With ``HEAD_SKIP`` it starts at window byte 0 with
quote state ``q_start``, skips to the first structural delimiter and emits
the skipped field as ``LONG``. With ``HEAD_NONE`` it starts at window byte 0
at a field start. It then parses window bytes up to ``end_offset``, reports
``window_done`` and writes ``QW_CHUNK_END``.

Parsing follows the interface document's CSV dialect. A lane reads four
bytes a cycle and emits at most one projected field a cycle, stalling its
input otherwise. Fields at or above the slot's input column count are
dropped and set ``extra`` on the row's ``QW_ROW_END``. A lane writes
``QW_ROW_END`` at every structural line feed it parses and, for a last
chunk, at the end when the open row holds a byte after the final carriage
return is dropped.

8.2 Casting and the result queue
--------------------------------

A projected decimal field goes to the lane's decimal casters in turn, a
date field to its date casters in turn, and every other field (text and
nulls found by the lane) through a delay of ``CAST_LATENCY`` cycles, so
results leave in field order. A field the lane already knows to be null
(``LONG``, ``QUOTE``, ``EMPTY``) is not cast. A text field becomes
``QW_TEXT`` with its length and first 16 bytes, followed by ``QW_TEXT_2``
when it has more than 16 bytes. A decimal, date or null field becomes a
scalar result: the 64-bit word that the row record carries for the column
(the value, or the null reason in bits 7:0 with the other bits zero) and a
null flag.

Scalar results are packed two to a ``QW_SCALAR`` word. A scalar result is
held until the lane's next result arrives. If that is a scalar result of the
next column, both leave as one word of count 2, otherwise the held result
leaves alone as a word of count 1. Read in order, the lane's results
therefore pair greedily. A scalar result that does not close a pair opens one
with the result directly after it whenever that is a scalar result of the
next column. ``QW_ROW_END``, ``QW_CHUNK_END`` and text words come between
the results they separate, so a pair never spans a row or a chunk, and no
result is held past the end of its row or chunk. Pairing depends only on the
order of results, not on their timing. At most one word is written to the
queue a cycle. The ``QW_SCALAR`` word is laid out as follows.

.. table:: QW_SCALAR word

   ================  ============================================================
   Field             Content
   ================  ============================================================
   ``kind``          ``QW_SCALAR`` (1)
   ``column``        projected column of the first result (the second is the
                     next column)
   ``length[1:0]``   count of results, 1 or 2
   ``length[2]``     the first result is null
   ``length[3]``     the second result is null, 0 for a count of 1
   ``length[5:4]``   zero
   ``extra``         zero
   ``data[63:0]``    word of the first result
   ``data[127:64]``  word of the second result, zero for a count of 1
   ================  ============================================================

The result queue holds 1024 words of 144 bits. A word is reserved for every
result when it is issued to the casters, and a pair returns the reservation
of its second result when it forms, so the queue cannot overflow. A full
queue stalls the lane.

9. Packer
=========

The packer takes order entries in sequence. For ``ORD_CHUNK`` it reads the
lane's queue up to ``QW_CHUNK_END``. It builds each row in a row buffer:
header, then one group per projected column in column order. At
``QW_ROW_END`` it fills the columns not seen with ``MISSING``, sets the null
bitmap, the extra flag and the length, and writes the row, unless it is the
first row of a file whose slot has the header flag. After ``QW_CHUNK_END`` it
writes ``CHUNK_DONE``, and for a last chunk ``FILE_END``. A row open at a
chunk end stays in the row buffer for the next chunk of its file.
``ORD_FILE_LOST`` drops the open row and writes ``FILE_LOST``.
``ORD_ABORT`` writes ``ABORT`` between records.

The packer takes one queue word a cycle. A ``QW_SCALAR`` word of count 2
gives two columns and both of its words are written to the row in that
cycle, so a row of ``n`` scalar columns takes ``ceil(n/2) + 1`` cycles with
its header. A word whose first column is not the row's next column is
dropped whole, and the second result of a pair is dropped when the row has
no column left for it. The row end then fills what is missing, so a faulty
queue cannot misframe the stream.

The packer writes a record only when the transmit FIFO has room for all of
it, two words a cycle, and commits at its end, so the transmitter never sees
part of a record.

10. Transmitter
===============

10.1 Transmit FIFO
------------------

The transmit FIFO holds 2048 words of the return stream. Its write pointer,
commit pointer and acknowledged pointer R live in ``core_clk`` and are kept
through a core reset and a tx reset. Words below R are free. The read side
in ``tx_clk`` sends from its read pointer up to the committed pointer. On
``rd_rewind``, and when the tx reset ends, the read pointer returns to R. A
new R from the bridge is taken only if it lies between the old R and the
committed pointer, otherwise it is ignored and counted as a bad ack.

10.2 Framing
------------

The transmitter sends training while the receiver is not aligned or the
far side has not reported itself locked, then idle words and frames. A frame
carries up to 48 committed words. A resend toggle ends the current frame,
rewinds the FIFO and resends from R. Every header and idle word carries
ready, trained, the stream offset, E and L.

11. Control
===========

QSPI is sampled by ``ctrl_clk`` through two-flop synchronizers, so SCK is
limited to 6.25 MHz, eight samples a bit. The register bank decodes the
interface document's register map. Schema writes cross to the core by a
request held until acknowledged. The schema store keeps the four slots in
the core domain. A write is refused while its slot is enabled or busy. An
enable first walks the slot's columns, numbers the projected columns in
input order, refuses more than 32, and writes each lane's copy. A disable
takes effect at the receiver's next ``DESC_MARK``. A slot is busy while the
mask of the last ``DESC_MARK`` still enables it, while a file on it is open
or in flight, or while a chunk of it has started and not been committed or
aborted. The resolver computes ``slot_busy``.

12. Protocol models
===================

12.1 Models
-----------

The chunk protocol and the reset sequences are model-checked in Murphi
before their RTL. ``make model`` runs both models with rumur and then checks
that each planted fault in ``formal/murphi/mutants.tsv`` is caught.

.. table:: Protocol models

   ====================  ==============================================================  ==================================================
   Model                 Scope                                                           Sizes
   ====================  ==============================================================  ==================================================
   ``chunk_protocol``    bridge with stale E and L and its resend timer, inbound link    5 chunks in 3 files, 2 windows, 3 tail entries,
                         with one corrupted chunk, receiver acceptance, descriptor       one CRC error, one link loss
                         FIFO, grants, send limit, tail entries, lanes with result
                         queues, ordered release, one link loss with the rx reset
                         sequence
   ``reset_protocol``    files A (two chunks) and B (one chunk), receiver open-file      one link loss, one core reset
                         check, resolver file state, files in flight, packer rows,
                         core reset with kept E, bridge restart of lost files
   ====================  ==============================================================  ==================================================

Both models check that chunks are released in order and exactly once, that
every chunk or file is eventually released from every reachable state
(rumur liveness), and that no state is stuck. ``chunk_protocol`` also checks
that L and E never fall, that a chunk below L always finds a window, that no
tail entry or window is overwritten before its reader has used it, and that
the receiver's E equals the core's after the drain. ``reset_protocol`` checks
that no chunk joins a row it does not continue and that a file ends only
with its whole row.

12.2 Findings
-------------

The models decided three rules that the architecture left open.

#. Windows granted before an rx reset must be granted again before the reset
   ends. Otherwise L counts a window the receiver no longer holds and a chunk
   sent below L is discarded (the second planted fault).
#. L must also count free tail entries. With windows alone, chunk ``s + 3``
   is accepted while tail entry ``s mod 3`` still waits for the lane of chunk
   ``s + 1`` (the first planted fault, the same case at full size as in the
   design review table).
#. The bridge restarts a lost file from its first chunk only when no chunk it
   sent is still in flight, and places it behind the remaining chunks of a
   file already in progress. A non-first chunk of a file that is not open is
   refused with ``NOT_OPEN`` (the third planted fault shows the wrong row
   otherwise).

12.3 Limits of the models
-------------------------

A chunk is one message in both models, so frames, CRC words and the word
count check are not modelled. Sequence numbers do not wrap. The slot enables
and ``DESC_MARK``, the transmit FIFO with R and resends, and the lane's
head modes are not modelled. The packer is always at a record boundary when
a core reset arrives. Each model explores every interleaving of its rules,
which covers every relative timing of the crossings but no absolute delay.

13. Budgets
===========

13.1 Link and lanes
-------------------

Each link carries one 64-bit word every 8 ns, 1,000 MB/s raw. A 16 KiB
chunk is 2,048 payload words in 43 frames, 42 full ones and one of 32 words.
The table derives the rates that the design rests on.

.. table:: Link and lane rates

   ==========================  ======================================  ============  ============
   Figure                      Derivation                              90 MHz        75 MHz
   ==========================  ======================================  ============  ============
   link payload rate           48 of the 50 words of a full frame      960 MB/s      960 MB/s
   chunk time on the link      (2,048 + 43 × 2) words × 8 ns           17.07 us      17.07 us
   chunk interval at target    16,384 B / 900 MB/s                     18.2 us       18.2 us
   lane time per chunk         16,384 B / 4 B = 4,096 cycles           45.5 us       54.6 us
   lanes busy at 900 MB/s      lane time / chunk interval              2.5 of 4      3.0 of 4
   lanes busy at 960 MB/s      lane time / chunk time on the link      2.7 of 4      3.2 of 4
   lane capacity               4 lanes × 4 B a cycle                   1.44 GB/s     1.20 GB/s
   packer output               16 B a cycle                            1.44 GB/s     1.20 GB/s
   ==========================  ======================================  ============  ============

The lanes and the packer keep half (90 MHz) and a quarter (75 MHz) of the
link rate in hand. A lane emits one projected field a cycle, so it reads
fewer than four bytes a cycle only when its projected fields average less
than four bytes with their delimiters. Each such field returns at least one
8-byte word, so the output is then at least twice the input and the return
link limits the input first.

13.2 Result queues
------------------

A lane's result queue holds the output of chunk n+1 while the packer is
still draining chunk n from another lane. At the target rate chunk n+1
starts 18.2 us after chunk n. When chunk n finishes, its successor has run
for 27.3 us of 45.5 us at 90 MHz (60% of its output) and 36.4 us of 54.6 us
at 75 MHz (67%). A queue smaller than that stalls the lane on every chunk,
so that each chunk finishes no earlier than the rest of its output after its
predecessor, and the rate falls.

The queue holds 1024 words. A decimal, date or null field takes one word
for its 8 output bytes, a row end takes one word for the 8-byte row header,
and a text field takes one word per 16 bytes, so a word holds between 8 and
24 output bytes. The table gives the words that chunk n+1 needs when the
output equals the input.

.. table:: Result queue words needed

   ==========================  ===============  =============  =============
   Output of a 16 KiB chunk    Words per chunk  90 MHz (60%)   75 MHz (67%)
   ==========================  ===============  =============  =============
   text fields of 16 bytes     683              410            455
   decimals, dates and nulls   2,048            1,229          1,366
   ==========================  ===============  =============  =============

Text output fits. Output made only of decimals, dates and nulls fits while
it is at most 13,653 bytes per chunk at 90 MHz (83% of the input) and
12,288 bytes at 75 MHz (75%). When such output equals the input, the queue
holds half a chunk. A chunk then finishes only every 22.8 us at 90 MHz and
27.3 us at 75 MHz, which limits the input to 720 MB/s and 600 MB/s, short
of the 900 MB/s target. Meeting the rate in that case takes 1,366 words,
that is 2,048 words of 144 bits (16 block RAMs a lane) or two scalar results
packed into one word.

13.3 Transmit FIFO
------------------

The transmit FIFO frees a word only when the bridge's R has passed it, so it
must hold every word sent in one acknowledgement round trip as well as the
largest record, which the packer writes only whole. The round trip is
counted for the first payload word of a frame and assumes a bridge
turnaround of 1 us from the end of a frame to R in its next outbound word.

.. table:: Acknowledgement round trip

   ==============================================  ========  ========
   Step                                            Time      Source
   ==============================================  ========  ========
   rest of the frame up to its trailer, 49 words   392 ns    derived
   transmit pipeline, gearing and pads             50 ns     assumed
   cable and board, both directions                10 ns     assumed
   bridge turnaround                               1,000 ns  assumed
   wait for the next inbound trailer or idle word  400 ns    derived
   receive pipeline and trailer CRC                80 ns     assumed
   rx to core crossing of R                        50 ns     assumed
   total                                           1,982 ns
   ==============================================  ========  ========

At 125 M words a second, 248 words are unacknowledged at any time. A row of
32 text columns of 32 bytes is 161 words (header, then a length word and
four data words per column). The FIFO needs 409 of its 2,048 words, so the
rate holds for any bridge turnaround up to 14.1 us.

13.4 Relock
-----------

The requirement is to accept chunks again within 1 ms of relock. The loss
itself is detected 2 us after the last heartbeat, before relock. Training
takes 13,261 rx_clk cycles per pass, from the receiver's constants: 96 to
load the taps, 128 taps of 96 cycles for the eye scan, at most 532 to pick
and reach the eye centres, 68 for bit slip, at most 21 to find word 0, and
256 verified words. The table counts from the first heartbeat toggle after
relock.

.. table:: Relock time

   =============================================  ==========  ==========  ========
   Step                                           90 MHz      75 MHz      Source
   =============================================  ==========  ==========  ========
   rx gearing restart, 32 core cycles             0.36 us     0.43 us     derived
   receive clock present                          10.0 us     10.0 us     derived
   reload and rx reset release                    0.1 us      0.1 us      derived
   receiver training, one pass                    106.1 us    106.1 us    derived
   bridge receiver training, one pass             106.1 us    106.1 us    assumed
   bridge reads E and starts the chunk            1 us        1 us        assumed
   total                                          223.7 us    223.8 us
   =============================================  ==========  ==========  ========

The 776 us left over cover seven further training passes, on either side,
before the 1 ms is reached.

13.5 Resources
--------------

The estimate below is the one the design started from. The measured columns
are filled from the named synthesis run of the full design. The design has
one decimal and one date caster a lane, where the estimate counts twelve and
eight.

.. table:: Resources

   ==============================================  =====  ======  ====  ===========  ========  ========  ===========
   Unit                                            Count  LUTs    RAMs  Multipliers  Measured  Measured  Measured
                                                                                     LUTs      RAMs      multipliers
   ==============================================  =====  ======  ====  ===========  ========  ========  ===========
   link receiver, deskew, framing, chunk dispatch  1      2,500   8     0
   parse lane with double-buffered chunk window    4      12,800  64    0
   quote-carry resolver and ordered release        1      1,800   4     0
   field compaction and projection                 4      14,000  32    0
   decimal caster                                  12     10,800  0     72
   date caster                                     8      4,000   0     16
   result packer, null bitmaps, reorder            1      2,600   16    0
   link transmitter                                1      1,500   4     0
   register bank, schemas, counters                1      1,800   2     0
   total                                                  51,800  130   88
   ==============================================  =====  ======  ====  ===========  ========  ========  ===========

The LFE5U-85F has 83,640 LUTs, 208 block RAMs and 156 multipliers, so the
estimate uses 62% of the LUTs, and 68% with a tenth of growth on grade 7.
The block RAMs expected for the design number about 170 of the 208, more
than the estimate because each lane's result queue takes eight, and 187
with the growth.
