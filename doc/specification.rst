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
the interface document. This document defines the clocks, resets and
crossings and the contracts between units.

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

Both PLLs feed back from CLKOP. PLL A is the upper right PLL because the
right side edge clocks are reached only from the right corner PLLs, and it
takes the oscillator on its dedicated input pin.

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

3.2 Commanded resets
--------------------

A reset that clears logic next to kept state is preceded by a stop, so that
no kept register is written while the reset is asserted. A kept register
whose inputs are cleared asynchronously in its setup window could load a mix
of old and new bits.

For a commanded core reset, crg raises ``core_stop_request``. The packer
finishes the record it is writing to the transmit FIFO or drops the
uncommitted part, stops, and the resolver holds its kept state. When both
have stopped, ``core_stopped`` rises and crg asserts the core reset. The stop
waits at most 1024 core cycles.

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
   ``ABORT``.
#. Present E, the open file and the slot enables to the receiver, which loads
   them while in reset.
#. Release ``rx_reset`` once the receive clock has been present for 10 us.
   The receiver then trains again.

3.3 Link loss
-------------

The receive PHY toggles ``clk_seen`` in ``rx_clk``. crg watches the toggle
in ``core_clk``. A link loss is a toggle missing for 2 us, or a framing loss
reported by the receiver. The heartbeat and the 10 us presence timer are
outside the rx reset. Training takes about 150 us, well inside the 1 ms
allowed after relock.

4. Crossings
============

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
   R, locked, resend                     rx to tx       ``cdc_value``
   aligned, peer aligned                 rx to tx       ``cdc_sync``
   E, L, core ready                      core to tx     ``cdc_value``
   return stream                         core to tx     transmit FIFO, gray pointers, whole records
   registers and schemas                 ctrl to core   request held until acknowledged
   counters                              all to ctrl    snapshot handshake
   events and status                     all to ctrl    ``cdc_pulse`` and ``cdc_sync``
   heartbeat                             rx to core     toggle, ``cdc_sync``
   QSPI pins                             pads to ctrl   ``cdc_sync``
   soft resets                           ctrl to all    ``cdc_pulse``, then asynchronous assert and synchronous release
   PLL lock                              PLL to all     asynchronous assert, ``cdc_reset`` release
   gearing restart                       rx and tx      ECLKSYNCB stopped, CLKDIVF reset and released, ECLKSYNCB started
   ====================================  =============  ================================================================

5. Link receiver
================

5.1 Alignment and framing
-------------------------

The receiver follows the interface document for training, alignment and
framing. After alignment it sends no training itself: it reports
``aligned`` and ``peer_aligned`` to the transmitter. Outside a frame, four
consecutive words that are neither training, idle nor a frame header raise
``framing_lost`` and restart alignment. The receiver takes R, locked and
resend from every idle word and from the trailer of every frame whose CRC
is good.

5.2 Acceptance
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

A new value of the slot enables is applied between chunks and answered with
``DESC_MARK`` carrying the mask now in force. A new value of L is applied at
once, because L never decreases.

5.3 Chunk scanner
-----------------

The scanner sees each payload word of an accepted chunk with the number of
valid bytes. For each 64-bit word it computes, without feedback, the quote
parity of the word and, for both entry quote states, whether a structural
line feed occurs, the structural commas after the last one, and the offset
of the last structural delimiter. Words are combined in a pipeline, so the
only loops are the one-bit parity and saturating counters. ``commas``
saturates at 511. The summary is ready a fixed number of cycles after the
last word, before the receiver writes ``DESC_COMMIT``.

6. Resolver
===========

6.1 Windows and tail entries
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

6.2 File state and dispatch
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

6.3 Files in flight
-------------------

The resolver keeps a list of files in flight, kept through a core reset:
a file enters it when its first chunk is dispatched and leaves it when the
packer writes its ``FILE_END`` or ``FILE_LOST``. After a core reset the
packer writes ``FILE_LOST`` with reason ``CORE`` for every file in the list,
oldest first, before any other record.

7. Parse lanes
==============

7.1 Parsing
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

7.2 Casting and the result queue
--------------------------------

A projected decimal field goes to the lane's decimal casters in turn, a
date field to its date casters in turn, and every other field (text and
nulls found by the lane) through a delay of ``CAST_LATENCY`` cycles, so
results leave in field order. A field the lane already knows to be null
(``LONG``, ``QUOTE``, ``EMPTY``) is not cast. Each field becomes
``QW_SCALAR`` (value, or any null with its reason in data bits 71:64), or
``QW_TEXT`` with its length and first 16 bytes followed by ``QW_TEXT_2``
when it has more than 16 bytes. The result queue holds 1024 words of 144
bits. A full queue stalls the lane.

8. Packer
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

The packer writes a record only when the transmit FIFO has room for all of
it, two words a cycle, and commits at its end, so the transmitter never sees
part of a record.

9. Transmitter
==============

9.1 Transmit FIFO
-----------------

The transmit FIFO holds 2048 words of the return stream. Its write pointer,
commit pointer and acknowledged pointer R live in ``core_clk`` and are kept
through a core reset and a tx reset. Words below R are free. The read side
in ``tx_clk`` sends from its read pointer up to the committed pointer. On
``rd_rewind``, and when the tx reset ends, the read pointer returns to R. A
new R from the bridge is taken only if it lies between the old R and the
committed pointer, otherwise it is ignored and counted as a bad ack.

9.2 Framing
-----------

The transmitter sends training while the receiver is not aligned or the
far side has not reported itself locked, then idle words and frames. A frame
carries up to 48 committed words. A resend toggle ends the current frame,
rewinds the FIFO and resends from R. Every header and idle word carries
ready, trained, the stream offset, E and L.

10. Control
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

11. Protocol models
===================

11.1 Models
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

11.2 Findings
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

11.3 Limits of the models
-------------------------

A chunk is one message in both models, so frames, CRC words and the word
count check are not modelled. Sequence numbers do not wrap. The slot enables
and ``DESC_MARK``, the transmit FIFO with R and resends, and the lane's
head modes are not modelled. The packer is always at a record boundary when
a core reset arrives. Each model explores every interleaving of its rules,
which covers every relative timing of the crossings but no absolute delay.
