.. ============================================================================
.. interface.rst : ports, link and row formats, registers
.. ============================================================================

=========================================
Silverside CSV accelerator: interface
=========================================

1. Device ports
===============

The device is an LFE5U-85F in the CABGA554 package. Balls, banks and I/O
standards are given in the specification (section Pins and banks). The
table below lists the ports of the top level ``csv_top``.

.. table:: Top-level ports

   ====================  =====  =====  ==================================================
   Port                  Dir    Width  Function
   ====================  =====  =====  ==================================================
   ``osc_25m``           in     1      25 MHz oscillator, reference of PLL A and PLL B
   ``reset_n``           in     1      board reset, active low, asynchronous
   ``rx_clk_pad``        in     1      forwarded receive clock, 250 MHz, LVDS
   ``rx_data_pad``       in     16     receive data pairs, 500 Mb/s DDR, LVDS
   ``tx_clk_pad``        out    1      forwarded transmit clock, 250 MHz, LVDS
   ``tx_data_pad``       out    16     transmit data pairs, 500 Mb/s DDR, LVDS
   ``qspi_sck``          in     1      QSPI clock, 6.25 MHz at most
   ``qspi_cs_n``         in     1      QSPI chip select, active low
   ``qspi_io``           inout  4      QSPI data
   ``irq_n``             out    1      interrupt, active low, open drain
   ``status_led``        out    4      receive clock present, receiver aligned,
                                       bridge locked, interrupt (bits 0 to 3)
   ====================  =====  =====  ==================================================

Each LVDS pair is one port on the true ball of its pair, and the complement
ball is taken with it.

2. Link physical layer
======================

2.1 Bit order
-------------

Each link has 16 data pairs and a forwarded clock at 250 MHz. Data is
double data rate, so every pair carries 500 Mb/s. The device sends clock
and data edge-aligned from identical output cells, and the bridge centres its
sampling. Inbound data may arrive in any phase to the forwarded clock,
because the receiver sets a delay for each pair during training. A link word is 64 bits
and spans four bit times. Pair ``p`` carries bits ``4p`` to ``4p+3`` of
every word, and bit ``4p`` is sent first. The link carries one word every
8 ns, 125 M words a second.

In all word formats below, byte ``i`` of a word is bits ``8i+7:8i``, so the
byte stream of a chunk is little endian in its words.

The bridge stops its forwarded clock only to take the link down, and then
for at least 2.1 us, which the device always takes as a link loss
(design specification, section 3.4). A shorter break may go undetected, and
the words sent around it can be corrupted.

2.2 Training
------------

Each side sends training words while its own receiver is not aligned, and
after that until it sees that the far side is aligned. On every pair a
training word sequence carries the 16-bit pattern ``0x0F35``, sent least
significant bit first and repeated. The sequence of four words is:

.. table:: Training words

   =====  ==========================  ==========================
   Word   TRAIN (receiver not ready)   TRAIN_LOCKED (receiver ready)
   =====  ==========================  ==========================
   0      ``0x5555_5555_5555_5555``    ``0xAAAA_AAAA_AAAA_AAAA``
   1      ``0x3333_3333_3333_3333``    ``0xCCCC_CCCC_CCCC_CCCC``
   2      ``0xFFFF_FFFF_FFFF_FFFF``    ``0x0000_0000_0000_0000``
   3      ``0x0000_0000_0000_0000``    ``0xFFFF_FFFF_FFFF_FFFF``
   =====  ==========================  ==========================

The bit pattern of every pair, ``1010110011110000``, differs from each of
its 15 rotations and from every rotation of its complement. A receiver
therefore finds the bit alignment of each pair within a 16-bit window and
tells TRAIN from TRAIN_LOCKED. Skew between pairs must stay below six bit
times after the DELAYF taps are set.

A side sends TRAIN while its receiver is not aligned, TRAIN_LOCKED while it
is aligned but has not yet seen TRAIN_LOCKED, an idle word or a frame from
the far side, and idle words and frames after that. After a transmitter
reset (section 7.2, ``CONTROL`` bit 1, or a PLL A unlock) the device sends
one whole training sequence before its idle words, TRAIN_LOCKED while its
receiver is aligned and TRAIN while it is not.

2.3 Receiver alignment
----------------------

The receiver sets the DELAYF tap of each pair to the centre of the widest
run of taps over which 64 consecutive training words decode without error,
then selects the bit slip of each pair so that all pairs decode word 0 of
the training sequence in the same rx_clk cycle. Alignment is declared when
256 further training words decode on every pair. Loss of alignment is
declared on 4 consecutive words, outside a frame, that are neither idle,
training nor a valid frame header.

A scan is refused when the widest run of any pair is shorter than 14 taps.
The receiver then sets ``EYE_NARROW`` in ``ERROR`` and starts a new scan,
and it goes on sending TRAIN. After every completed scan, refused or not,
``RX_EYE`` holds the widest run of the narrowest pair, saturated at 127
taps. It keeps that value through receiver resets until the next scan
completes.

3. Link framing
===============

3.1 Word kinds
--------------

Outside a frame, every word is a training word, an idle word or a frame
header. The top byte tells them apart.

.. table:: Word markers

   ==========  ==========  ================================================
   Marker      Bits 63:56  Meaning
   ==========  ==========  ================================================
   ``IDLE``    ``0xBC``    idle word with link status fields
   ``SOF``     ``0x5C``    frame header
   ``EOF``     ``0xFD``    bits 31:24 of a frame trailer
   ==========  ==========  ================================================

A frame is a header word, 1 to 48 payload words and a trailer word. The
trailer's upper 32 bits hold the CRC-32 of the header and payload words,
each taken as 8 bytes, byte 0 first. The CRC is the IEEE 802.3 CRC-32
(polynomial ``0x04C11DB7``, reflected, initial value ``0xFFFFFFFF``, final
exclusive OR ``0xFFFFFFFF``), as computed by zlib ``crc32``.

3.2 Inbound frames (bridge to device)
-------------------------------------

Every inbound frame carries bytes of one chunk only. A chunk of ``n`` bytes
is ``w = ceil(n/8)`` payload words. Frame ``k`` of the chunk carries payload
words ``48k`` to ``min(48k + 47, w - 1)``, so a chunk has ``ceil(w/48)``
frames, at most 43, and each frame's word count follows from ``length`` and
``index``. A header whose index lies past its chunk's last frame opens a
frame of one payload word. The frames of a chunk are sent in index order.
The unused bytes of a chunk's last word are zero.

.. table:: Inbound header word

   =======  ============  ================================================
   Bits     Field         Meaning
   =======  ============  ================================================
   63:56    marker        ``0x5C``
   55:50    index         index of the frame within its chunk (0 to 42)
   49:34    seq           chunk sequence number, modulo 2^16
   33:32    slot          schema slot of the file
   31       first         first chunk of a file
   30       last          last chunk of a file
   29:16    length        chunk length in bytes minus one (0 to 16383)
   15:0     file          file identifier
   =======  ============  ================================================

Every frame of a chunk repeats the same header fields except ``index``. The
receiver takes a header outside a frame as the table below shows. The open
chunk is the accepted chunk whose last frame has not yet ended.

.. table:: Inbound header handling

   ==============================================  ==============================================
   Header                                          Result
   ==============================================  ==============================================
   index 0                                         ends the open chunk, if any, with ``FRAME``,
                                                   then opens a chunk under the acceptance checks
   next index of the open chunk, same fields       continues the open chunk
   index past the open chunk's last frame, same    ends the open chunk with ``LENGTH``
   fields
   any other header while a chunk is open          ends the open chunk with ``FRAME``
   index other than 0 while no chunk is open       discarded without a record
   ==============================================  ==============================================

After a chunk ends, aborts or is refused, no chunk is open, so its further
frames are discarded until a header with index 0 arrives. A word with the
``SOF`` marker and an index above 42 is not a header. Inside a frame, a word
is taken as a header only when it has index 0 and exactly the other fields
of the frame in progress. It then cuts the frame and is handled as index 0
above. Every other word there is payload, because payload bytes are free
and may look like a header. The bridge must therefore send every frame that
it starts whole, unless it trains or cuts the frame to send the same chunk
again from index 0.

.. table:: Inbound trailer and idle words

   =======  ===============  =================  ==============================
   Bits     Trailer          Idle               Meaning
   =======  ===============  =================  ==============================
   63:32    CRC-32           ``0xBC00_0000``    trailer CRC, or idle marker
   31:24    ``0xFD``         ``0x00``
   23:8     R                R                  next return stream offset the
                                                bridge expects
   7        locked           locked             bridge receiver aligned
   6        resend           resend             toggles to request a resend
                                                from R
   5:0      zero             zero
   =======  ===============  =================  ==============================

3.3 Outbound frames (device to bridge)
--------------------------------------

The outbound payload is one continuous stream of 64-bit words, the return
stream, cut into frames of up to 48 words. Frame boundaries are unrelated to
record boundaries. Every word of the return stream has a 16-bit stream
offset, counted from 0 after power-up and modulo 2^16.

.. table:: Outbound header and idle words

   =======  ===============  ===============  =================================
   Bits     Header           Idle             Meaning
   =======  ===============  ===============  =================================
   63:56    ``0x5C``         ``0xBC``         marker
   55:50    count            zero             payload words minus one
   49       ready            ready            core accepts chunks
   48       trained          trained          device receiver aligned
   47:32    offset           offset           stream offset of the first
                                              payload word (idle: of the next
                                              word to be sent)
   31:16    E                E                next expected chunk sequence
   15:0     L                L                send limit
   =======  ===============  ===============  =================================

The outbound trailer is the CRC-32 in bits 63:32, ``0xFD`` in bits 31:24
and zero below.

3.4 Return stream acknowledgement
---------------------------------

The bridge accepts an outbound frame only if its CRC is good and its offset
equals R, and then advances R past its payload. On a bad CRC or an offset
other than R it toggles ``resend`` once and keeps R. The device keeps every
return-stream word from R onward in its transmit FIFO and frees words only
below R. When ``resend`` toggles, the device ends the frame it is sending and
resends from R. After a transmitter reset or retraining it also resends from
R. A bridge that receives a frame whose offset is below R discards it.

The R, locked and resend fields are taken from every inbound idle word and
from the trailer of every inbound frame whose CRC is good, except between a
link loss and the end of the training that follows it. A value of R that
lies outside the unacknowledged range is ignored and counted.

4. Chunk protocol
=================

4.1 Sequence and limit
----------------------

The device accepts chunks in sequence order. E is the sequence number of the
next chunk it expects, and L is the send limit. Both are absolute, modulo
2^16, and compared as signed 16-bit differences.

.. math::

   L = E + \min(W_{free}, T_{free})

``W_free`` is the number of chunk windows that hold no committed or parsing
chunk. ``T_free`` is the number of consecutive tail entries, starting at entry
``E mod 16``, whose chunk has been read by the lane of the following chunk
(or whose chunk was aborted, or the last of its file). Resources granted to
the chunk being received count as free until that chunk commits, so
accepting or aborting a chunk leaves L unchanged and L never decreases.
E and L are reported in every outbound header and idle word.

The bridge may start a chunk only while its sequence is below L. After an
abort record or a change of E it resends from E. Two abort records are
exceptions and start no resend: one for a chunk below E (such as the ``DUP``
of a late resend), and the one ``FRAME`` record of a copy that the bridge cut
and is already sending again from index 0.

While the bridge withholds R, it may send at most 172 chunks that the device
refuses; a chunk refused beyond them may get no ``ABORT`` record. The bound
counts from a time when E has settled and every record has been
acknowledged, and holds while the bridge sends no chunk that the device
accepts and no ``SLOT_ENABLE`` write arrives (design specification,
section 7.4).

4.2 Acceptance
--------------

A chunk is accepted when the header of its first frame passes every check
below, in the order given. The first failing check discards the chunk and
names the reason.

.. table:: Chunk acceptance

   =====  ====================================================  ==============
   Order  Check                                                 Abort reason
   =====  ====================================================  ==============
   1      ``seq - E < 0``: already committed                     ``DUP``
   2      ``seq - E > 0``: a chunk is missing before it          ``GAP``
   3      ``seq - L >= 0``: no window or tail entry              ``LIMIT``
   4      first chunk names a slot that is not enabled           ``SLOT_OFF``
   5      not first, and no file is open, or the open file has   ``NOT_OPEN``
          another file identifier
   6      not first, and the slot differs from the open file's   ``SLOT``
   7      the core is in reset                                   ``CORE``
   =====  ====================================================  ==============

An accepted chunk still aborts if a frame has a bad CRC (``CRC``), if a
header does not continue it or a frame is cut before its trailer
(``FRAME``), if a frame index lies past its last frame (``LENGTH``), or if
the link is lost while it is received (``LINK``) or an
rx reset is commanded (``RX_RESET``). An aborted or discarded chunk leaves E
unchanged, and the bridge resends from E. A committed chunk advances E by
one.

The file checks (4 to 6) leave E unchanged too. A chunk refused by check 6
leaves its file open, so its resend with the right slot is accepted. A file
whose chunk fails check 5, or that is reported with ``FILE_LOST``, can never
complete, so
the bridge must restart it from its first chunk at sequence E. It does so
only when no chunk it sent is still in flight (E has settled), and behind
the remaining chunks of a file already in progress. A first chunk of a new file while another file is
open closes the open file as lost (``FILE_LOST`` with reason ``NEW_FILE``).

4.3 Abort reasons
-----------------

The abort reasons are coded as follows.

.. table:: Abort reason codes

   ====  ============  ===================================================
   Code  Name          Cause
   ====  ============  ===================================================
   1     ``CRC``       bad CRC in a frame of the chunk
   2     ``GAP``       sequence above E
   3     ``DUP``       sequence below E
   4     ``LIMIT``     sequence at or above L
   5     ``SLOT_OFF``  first chunk names a disabled slot
   6     ``NOT_OPEN``  chunk of a file that is not open
   7     ``SLOT``      chunk names another slot than its open file
   8     ``FRAME``     header that does not continue the open chunk, or a
                       frame cut before its trailer
   9     ``LENGTH``    frame index past the chunk's last frame
   10    ``LINK``      link lost during the chunk
   11    ``RX_RESET``  rx reset commanded during the chunk
   12    ``CORE``      core in reset, or core reset after acceptance
   13    ``NEW_FILE``  file lost: another file's first chunk arrived
   ====  ============  ===================================================

5. CSV dialect
==============

5.1 Records and fields
----------------------

The input is RFC 4180 CSV with comma separators and double quotes. Every
byte value is allowed. A line feed outside quotes ends a row, and a carriage
return directly before it is dropped. A carriage return anywhere else is
data. A comma outside quotes ends a field. The quote state toggles at every
quote character, wherever it stands, and structure is decided only by the
quote state, so a malformed quote never hides a delimiter from the scanner.

A field is quoted if its first byte is a quote. The kept bytes of a field
and its malformed flag follow from this state machine, run over the field's
bytes up to its delimiter:

.. table:: Field states

   ============  =========================  ==================================  ============
   State         Quote                      Other byte                          Start state
   ============  =========================  ==================================  ============
   ``START``     to ``QUOTED``, not kept    kept, to ``PLAIN``                  yes
   ``PLAIN``     kept, malformed            kept
   ``QUOTED``    to ``CLOSED``, not kept    kept
   ``CLOSED``    kept, to ``QUOTED``        kept, malformed, to ``PLAIN``
   ============  =========================  ==================================  ============

So the opening and closing quotes of a quoted field are removed and each
doubled quote inside becomes one quote. A malformed field is null with
reason ``QUOTE``. A quote still open at the end of the file (state
``QUOTED``, or any state with the quote parity odd) makes the field
malformed.

A row ends at a structural line feed or at the end of its file. At the end
of a file a final carriage return is dropped, inside quotes too, and if the
open row then holds no byte it is not a row. A file's trailing row without a
line break is therefore a row, and an empty line inside a file is a row
whose first field is empty.

5.2 Columns
-----------

Fields are numbered from 0 in each row. Fields at or above the slot's input
column count are ignored and set the row's ``extra`` flag. A row with fewer
fields than the slot's projected columns need gives ``MISSING`` nulls for the
projected columns it lacks. If the slot's ``header`` flag is set, the first
row of every file is parsed and dropped.

5.3 Chunk edges and the tail rule
---------------------------------

A field that crosses the edge between chunks ``n`` and ``n+1`` is parsed by
the lane of chunk ``n+1``, which reads its head from chunk ``n``'s tail
entry. The tail entry holds the last 256 bytes of a chunk, but only a field
that starts within the last 128 bytes of chunk ``n`` can be rebuilt. A field
that started earlier, or in a chunk before ``n``, is null with reason
``LONG``, and its bytes are skipped to its closing delimiter. A field that
starts exactly at the start of chunk ``n+1`` needs no tail.

5.4 Text
--------

A text field's kept bytes fill a 32-byte slot. The quoted empty field ``""``
is a valid text value of length 0.

5.5 Decimals
------------

The decimal grammar is an optional sign (``+`` or ``-``), digits, an
optional point and digits, with at least one digit in all. ``1.``, ``.5``
and ``-0`` are valid. There is no exponent, space or separator. The caster
accepts any number of digits that fits the 32-byte slot. The value is scaled
to the column's scale ``s`` (0 to 18), that is multiplied by ``10^s``, and
rounded half to even on the first dropped digit and the OR of all later
dropped digits. The result must lie in the signed 64-bit range, or the field
is null with reason ``OVERFLOW``. A field outside the grammar is null with
reason ``SYNTAX``. An empty field is null with reason ``EMPTY``. Negative
zero is 0.

5.6 Dates
---------

A date is exactly ``YYYY-MM-DD`` with ASCII digits, year 0000 to 9999 of the
proleptic Gregorian calendar. The value is the number of days since
1970-01-01, negative before it, sign-extended to 64 bits. A wrong length or
non-digit is ``SYNTAX``. A month outside 1 to 12 or a day outside the month,
including 29 February of a year that is not a leap year, is ``DATE``.

5.7 Timestamps
--------------

A timestamp column (type 3) returns the instant in UTC as a signed 64-bit
count from 1970-01-01T00:00:00Z in units of ``10^-s`` seconds, where the
column's scale ``s`` is 0 to 9 (seconds at 0, milliseconds at 3,
microseconds at 6, nanoseconds at 9). The accepted text is a date as in
section 5.6, optionally followed by a time, in these forms:

.. table:: Timestamp forms

   ===============================  ==========================================
   Part                             Form
   ===============================  ==========================================
   date                             ``YYYY-MM-DD``
   separator                        ``T``, ``t`` or one space
   time                             ``HH:MM:SS``
   fraction (optional)              ``.`` and 1 to 9 digits
   zone (optional)                  ``Z``, ``z``, ``+HH``, ``-HH``, ``+HHMM``,
                                    ``-HHMM``, ``+HH:MM`` or ``-HH:MM``
   ===============================  ==========================================

A date alone is midnight UTC and takes no zone, and a time without a zone
is taken as UTC. The year, month and day follow the date type. Hours run 00
to 23, minutes and seconds 00 to 59, zone hours 00 to 23 and zone minutes
00 to 59, so there is no leap second and no ``24:00:00``.

The value is

    v = (days * 86400 + HH * 3600 + MM * 60 + SS - zone) * 10^s + f

where ``days`` counts from 1970-01-01 as in section 5.6, ``zone`` is the
zone offset in seconds (positive east of UTC, 0 for ``Z``), and ``f`` is
the fraction rounded half to even to ``s`` digits on the first dropped digit
and the OR of all later dropped digits. The whole seconds are floored, so
``f`` is never negative, and a rounding carry (``f = 10^s``) moves into the
next second, day or year through the sum. A tie goes to the even ``v``:
for a scale of 1 or more that is the parity of the kept fraction digits,
and at scale 0 the parity of the whole seconds, negative ones included.
Examples at scale 0 are ``1969-12-31T23:59:59.5``, which is 0, and
``1969-12-31T23:59:58.5``, which is -2. At scale 3,
``2024-02-29T23:59:59.9995Z`` is 1,709,251,200,000.

The result must lie in the signed 64-bit range, which is checked on the
final sum, or the field is null with reason ``OVERFLOW``. Only scales 8 and
9 can overflow. The limits are listed below.

.. table:: Timestamp range limits

   =====  ======================================  ======================================
   Scale  Lowest value                            Highest value
   =====  ======================================  ======================================
   9      ``1677-09-21T00:12:43.145224192Z``      ``2262-04-11T23:47:16.854775807Z``
   8      every value of the grammar              ``4892-10-07T21:52:48.54775807Z``
   0-7    every value of the grammar              every value of the grammar
   =====  ======================================  ======================================

A field outside the grammar is ``SYNTAX``, a field in the grammar with a
date, time or zone outside its range is ``DATE``, and a value outside the
64-bit range is ``OVERFLOW``, in that order of precedence. An empty field
is ``EMPTY``. The longest accepted form, nine fraction digits with
``+HH:MM``, is 35 bytes, while a field of more than 32 kept bytes is
``LONG`` for every type. A timestamp of 33 to 35 bytes is therefore always
null with reason ``LONG``. These are the forms with seven fraction digits
and a ``+HH:MM`` zone (33 bytes) and with eight or nine fraction digits and
a ``+HHMM`` or ``+HH:MM`` zone (33 to 35 bytes). Seven fraction digits with
``+HHMM`` are 32 bytes (19 for the date and time, 8 for the fraction, 5 for
the zone) and are cast. This is a limit of the 32-byte field slot.

Releases before version 1.1 (``VERSION`` 0x0001_0000) cast a type 3 column
as a date and accepted any scale, so ``2024-01-15`` in a column written as
``0xE6`` returned 19,737 there and returns 1,705,276,800,000,000 now. A host
writes type 3 only after it has read a version of 1.1 or later.

5.8 Null reasons
----------------

Null reasons are coded as follows.

.. table:: Null reason codes

   ====  ============  ================================================
   Code  Name          Cause
   ====  ============  ================================================
   1     ``EMPTY``     empty unquoted field
   2     ``QUOTE``     malformed quoting
   3     ``SYNTAX``    not a decimal, date or timestamp
   4     ``OVERFLOW``  scaled decimal or timestamp outside signed 64 bits
   5     ``DATE``      impossible date, time or zone
   6     ``LONG``      field over 32 bytes or beyond the tail rule
   7     ``MISSING``   row has too few fields
   ====  ============  ================================================

Precedence, highest first: ``LONG``, ``QUOTE``, ``EMPTY``, then the cast's own
reason. ``LONG`` applies when a field has more than 32 kept bytes or breaks
the tail rule, for every column type. A field with no kept bytes is
``EMPTY`` for decimal, date and timestamp columns, and for text columns
unless it was quoted.

6. Return stream records
========================

6.1 Records
-----------

The return stream is a sequence of records in 64-bit words. Bits 63:56 of
a record's first word give its type.

.. table:: Record types

   ====  ==============  =====  ==============================================
   Type  Record          Words  Written
   ====  ==============  =====  ==============================================
   0x01  ``ROW``         1+     for every row, in file order
   0x02  ``CHUNK_DONE``  1      after the last row that ends in the chunk
   0x03  ``FILE_END``    1      after the last row of a file
   0x04  ``ABORT``       1      for every discarded or aborted chunk. While the
                                bridge withholds R, it may send at most 172
                                chunks that the device refuses; a chunk refused
                                beyond them may get no ``ABORT`` record
                                (section 4.1)
   0x05  ``FILE_LOST``   1      for every file that will not complete
   ====  ==============  =====  ==============================================

Rows, ``CHUNK_DONE``, ``FILE_END`` and ``FILE_LOST`` are in file and chunk
order. An ``ABORT`` record is written between two records at a time that
depends on the crossing, so its position relative to the other records is
free. Nothing but whole records ever enters the transmit FIFO.

6.2 Row record
--------------

.. table:: Row header word

   =======  ==========  =====================================================
   Bits     Field       Meaning
   =======  ==========  =====================================================
   63:56    type        ``0x01``
   55:49    zero
   48       extra       the row had more fields than the slot's input columns
   47:32    words       record length in words, header included
   31:0     nulls       bit ``k`` set: projected column ``k`` is null
   =======  ==========  =====================================================

The header is followed by one group per projected column, in column order.
A decimal or date column is one word holding the value. A text column is a
length word (length in bits 5:0) followed by ``ceil(length/8)`` data words,
byte 0 of the text in bits 7:0 of the first, and unused bytes zero. A null
column of any type is one word holding its reason code in bits 7:0.

6.3 Marker records
------------------

.. table:: Marker record words

   ==============  ========  ==========  =========  =============================
   Record          63:56     55:48       47:32      31:0
   ==============  ========  ==========  =========  =============================
   ``CHUNK_DONE``  ``0x02``  flags       seq        file in 31:16, zero below
   ``FILE_END``    ``0x03``  zero        zero       file in 31:16, rows mod 2^16
   ``ABORT``       ``0x04``  reason      seq        file in 31:16, zero below
   ``FILE_LOST``   ``0x05``  reason      zero       file in 31:16, zero below
   ==============  ========  ==========  =========  =============================

``CHUNK_DONE`` flags: bit 0 first of file, bit 1 last of file. For a file's
last chunk, ``CHUNK_DONE`` is followed by ``FILE_END``, which counts the rows
written for the file, the dropped header row excluded. ``FILE_LOST`` follows
the last whole row of a file that will not complete, and the rows of that
file written before it stand. Chunk sequence numbers in ``CHUNK_DONE`` and
``ABORT`` are the inbound ones.

6.4 Records after a core reset
------------------------------

A core reset keeps E and every whole record already in the transmit FIFO,
and discards every chunk and open row in the core. After the reset, and
before any record of a chunk accepted after it, the return stream carries
the records below in this order:

#. ``FILE_LOST`` with reason ``CORE`` for every file whose first chunk had
   been committed (it was below E) and whose ``FILE_END`` had not been
   written, oldest file first.
#. Every ``ABORT`` that was due and not yet written when the reset was
   commanded, in the order in which the device took the chunks' events.
   These are one ``ABORT`` with reason ``CORE`` for every chunk at or above
   E that the receiver had accepted, whether complete or cut by the stop,
   and the ``ABORT`` with its own reason for every chunk refused or aborted
   before the stop.

A chunk below E gets no ``ABORT`` from the reset, because its file's
``FILE_LOST`` covers it. Every sending of a chunk at or above E whose first
header the receiver took before the stop therefore gets exactly one
``ABORT``, and a sending still on the link when the receiver stopped gets
none. The bridge restarts each lost file
from its first chunk and resends every other chunk from E, as section 4.2
states. The record counts in the counters include the records of this
section, each counted once.

``STATUS`` bit 8 is set while a core reset is under way, from within
0.2 us of its command through its stop and its hold, and while PLL B is
unlocked. A core reset command written while the bit is set is refused and
sets ``ERROR.CORE_BUSY``, and the other commands of the same write are
carried out. A ctrl reset in the same write clears ``CORE_BUSY`` with the
rest of ``ERROR``, so the refusal of such a write is seen only in bit 8.
Two QSPI writes are at least 2.56 us apart, so a command written during a
core reset always finds the bit set. The host reads the bit clear before it
commands another core reset.

6.5 PLL B unlock
----------------

A PLL B unlock is a power-up of the core. It discards every chunk in a
window, every open row and every record in the transmit FIFO, whole
records included, and clears E, the return stream offsets, the files in
flight, the list of due ``ABORT`` records and the slot enables. The schemas
are kept. The return stream carries no ``ABORT`` or ``FILE_LOST`` record
for anything the unlock discards.

While PLL B is unlocked, ``STATUS`` bit 1 is clear and bit 8 is set, and
bit 8 stays set until the core runs again, so a core reset command written
in that time is refused as section 6.4 states. No core reset follows the
relock. Once the core runs again, ``SLOT_ENABLE`` reads 0, the counters
kept in the core and their snapshot read 0,
``LINK_STATE`` reads E = 0, and the outbound header and idle words carry
E = 0 with the ready bit set. After training the return stream starts
again from offset 0.

In words with the ready bit set E falls at no other time, so such a fall
tells the bridge that the core has restarted. Words with the ready bit
clear, which a transmitter reset also gives, may carry E = 0. On the fall
the bridge sets R to 0, drops any record it holds only in part, and takes
every file whose ``FILE_END`` it has not accepted as lost. Rows of such a
file that it has accepted stand, as after ``FILE_LOST``. The R that the
bridge sent before the fall lies outside the unacknowledged range, so it is
ignored and can set ``ERROR.BAD_ACK``. When the controller has enabled the
slots again, the bridge sends each lost file again from its first chunk,
starting at sequence 0.

A board reset (``reset_n`` low) restarts the core as a PLL B unlock does,
and the bridge handles it in the same way. It also sets every register to
its reset value (section 7.2).

7. Registers
============

7.1 QSPI transfers
------------------

The bridge controller reaches 32-bit registers by 16-bit word addresses. A
transfer starts when ``qspi_cs_n`` falls and runs in quad mode on all four
IO lines, most significant nibble first, with data sampled on rising edges
of ``qspi_sck`` in mode 0.

.. table:: QSPI transfer format

   ========  ===========  ======================================================
   Command   Nibbles      Sequence
   ========  ===========  ======================================================
   ``0x02``  2+4+8        write: command, address, data
   ``0x0B``  2+4+4+8      read: command, address, 4 turnaround cycles, data
   ========  ===========  ======================================================

During a read the device drives IO from the first falling SCK edge after the
turnaround, changing data after each falling edge it detects. Because SCK is
sampled by ctrl_clk, read data is valid at the next falling edge after the
rising edge at which a mode 0 host would sample, and the host must sample
there. A write takes effect when its last nibble has been sampled. A
transfer cut short by ``qspi_cs_n`` rising has no effect. Transfers may be
sent back to back with ``qspi_cs_n`` high for at least two SCK periods.

7.2 Register map
----------------

Reset values hold after configuration, a board reset or a ctrl reset, with
two exceptions. ``SLOT_k`` and ``COLUMN_k_i`` are 0 after configuration and
keep their values through every reset, the board reset included. The
enables of ``SLOT_ENABLE`` (bits 3:0), which are held in the core domain,
keep their values through a ctrl reset and are cleared by a board reset and
a PLL B unlock. Access: R read, W write, W1C write one to clear, WS write
one to trigger (reads zero). Other addresses read 0, and writes to them are
ignored.

.. table:: Registers

   ===================  ===========  ======  ===========  ==========================================
   Address              Name         Access  Reset        Fields
   ===================  ===========  ======  ===========  ==========================================
   0x0000               ID           R       0x4353_5631  ASCII ``CSV1``
   0x0001               VERSION      R       0x0001_0001  major in 31:16, minor in 15:0
   0x0002               CONTROL      WS      0            0 rx reset, 1 tx reset, 2 core reset,
                                                          3 ctrl reset, 8 snapshot counters
   0x0003               STATUS       R       \-           see table Status register
   0x0004               ERROR        W1C     0            see table Error register
   0x0005               IRQ_ENABLE   R/W     0            a bit per ERROR bit
   0x0006               SLOT_ENABLE  R/W     0            3:0 enable per slot, 11:8 slot busy (R)
   0x0007               LAST_ABORT   R       0            31:16 seq, 15:8 reason, 7:0 count mod 256
   0x0008               LAST_LOST    R       0            31:16 file, 15:8 reason, 7:0 count mod 256
   0x0009               LINK_STATE   R       \-           31:16 E, 15:0 L
   0x000A               RX_EYE       R       \-           6:0 narrowest eye of the last completed
                                                          training scan, in taps
   0x0010 to 0x001F     COUNTER_n    R       0            counters, see table Counters
   0x0100 + 0x200k      SLOT_k       R/W     0            8:0 input columns (1 to 256),
                                                          16 header flag
   0x0200 + 0x200k + i  COLUMN_k_i   R/W     0            column ``i`` (0 to 255) of slot ``k``:
                                                          7 projected, 6:5 type (0 text, 1 decimal,
                                                          2 date, 3 timestamp), 4:0 scale (0 to 18
                                                          for a decimal, 0 to 9 for a timestamp)
   ===================  ===========  ======  ===========  ==========================================

Version 1.1 (``VERSION`` 0x0001_0001) adds the timestamp column type
(section 5.7), ``ERROR.CORE_BUSY`` and bit 8 of ``STATUS`` to version 1.0.

Writes to ``SLOT_k`` and ``COLUMN_k_i`` are accepted only while slot ``k``
is disabled and not busy, and no ``SLOT_ENABLE`` write that enables it is
waiting or being carried out. A slot is busy while a file on it is open or a
chunk of it is being received or parsed. A rejected write leaves the schema
unchanged and sets ``ERROR.SCHEMA_LOCKED``. Enabling a slot whose projected
columns number more than 32, whose input column count is 0, or which
projects a timestamp column of scale 10 or more, is refused and sets
``ERROR.SCHEMA_BAD``. Columns at or above the input column count and
columns that are not projected are not checked. An enable takes effect,
and shows in ``SLOT_ENABLE``, when the device has walked all 256 columns of
the slot to check them and to copy them to the lanes. ``SLOT_ENABLE``
writes are carried out in the order written, each once the walks of the
writes before it have ended. Up to four writes wait, and a further write
takes the place of the last one waiting. A write that enables several
slots walks them one after another, lowest first, and the k-th slot walked
after a write, counting those of the writes before it, shows within
k × 7.2 us of the write (design specification, section 11). Projected
columns are numbered in input column order. A disable takes effect for
first chunks that start after the write is carried out. A file already
open on the slot completes under its schema.

Reads of ``SLOT_k`` and ``COLUMN_k_i`` return the schema that the device
holds. A ctrl reset or a PLL unlock that falls while a schema write is
answered can keep or drop that write, and a read-back shows which. A ctrl
reset also ends the walk in progress and drops the ``SLOT_ENABLE`` writes
still waiting.

.. table:: Status register

   ====  ==================================
   Bit   Meaning
   ====  ==================================
   0     PLL A locked
   1     PLL B locked
   2     receive clock present
   3     receiver aligned
   4     far side aligned
   5     core ready
   6     a file is open
   7     transmit FIFO empty
   8     a core reset is under way
   ====  ==================================

.. table:: Error register

   ====  ==================  ============================================
   Bit   Name                Set when
   ====  ==================  ============================================
   0     ``ABORT``           a chunk was discarded or aborted
   1     ``FILE_LOST``       a file was lost
   2     ``LINK_LOST``       the receive link was lost
   3     ``SCHEMA_LOCKED``   a schema write was refused
   4     ``SCHEMA_BAD``      a slot enable was refused
   5     ``BAD_ACK``         an R value outside the unacknowledged range
   6     ``EYE_NARROW``      a training scan was refused for a narrow eye
   7     ``CORE_BUSY``       a core reset command was refused during a
                             core reset (section 6.4)
   ====  ==================  ============================================

Counters are 32 bits and wrap. A snapshot command copies every counter at
once, and reads return the snapshot until the next snapshot command, also
through a tx reset. The abort count (0x0011) grows when an
``ABORT`` becomes due, which can be before its record is written. The
words-sent count (0x0019) includes resent words and the words of a frame
that a tx reset cut.

.. table:: Counters

   =======  ===================================================
   Address  Counter
   =======  ===================================================
   0x0010   chunks committed
   0x0011   chunks discarded or aborted (``ABORT`` records due)
   0x0012   rows written
   0x0013   files ended
   0x0014   files lost
   0x0015   inbound frames with the ``EOF`` marker and a bad CRC,
            of any chunk or of none
   0x0016   link losses
   0x0017   return-stream resends
   0x0018   input bytes committed
   0x0019   return-stream payload words put on the pads
   0x001A   null columns of written rows, ``MISSING`` included
   =======  ===================================================

8. Concurrent requests
======================

The table states the outcome wherever two requests can meet on one address
or resource.

.. table:: Outcomes of meeting requests

   ============================================  ==============================================
   Requests                                      Outcome
   ============================================  ==============================================
   schema write while a file uses the slot       refused, ``SCHEMA_LOCKED`` set
   ``SLOT_ENABLE`` write while slots are walked  carried out after the writes before it
   schema write while other slots are walked     accepted
   slot disable while a first chunk arrives      order free: the chunk is accepted or
                                                 refused with ``SLOT_OFF``
   chunk at or beyond L                          discarded, ``ABORT`` with ``LIMIT``, E unchanged
   duplicate of a committed chunk                discarded, ``ABORT`` with ``DUP``
   counter read while it counts                  the snapshot is read, so the value is consistent
   soft reset while a QSPI transfer is running   a ctrl reset ends the transfer without effect;
                                                 other resets do not touch QSPI
   core reset command during a core reset        refused, ``CORE_BUSY`` set, the other commands
                                                 of the write carried out, and a ctrl reset among
                                                 them clears ``CORE_BUSY`` again
   ctrl reset or PLL unlock while a schema       order free: the write is kept or dropped, and
   write is answered                             the read-back shows which
   two ``resend`` toggles before the first ends  one resend from the latest R
   ``R`` and a new frame at once                 R frees words before the frame's words are read
   ============================================  ==============================================
