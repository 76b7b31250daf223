.. ============================================================================
.. verification.rst : test plan of the CSV accelerator
.. ============================================================================

==========================================
Silverside CSV accelerator: verification
==========================================

1. Method
=========

The device is checked against a reference model written in Python from the
interface document. The model takes a case (CSV files, schema slots and
chunk sizes) and writes the exact return stream that the device must send.
The device testbench drives every pad of the device bit by bit and compares
every record of the return stream with the model, word for word. Unit
benches check each unit against values derived from the specification, and
two Murphi models check the chunk protocol and the reset sequences before
their RTL.

Tests were written by engineers who did not write the unit under test.

2. Reference model and cases
============================

``model/csvref`` implements the CSV dialect, the chunk-edge tail rule, the
casts and the record encoding. Its tests in ``tests/model`` check values
worked out by hand, never values produced by the model itself.
``tests/gen_cases.py`` writes every case in ``tests/cases`` from fixed
seeds, and a test checks that the committed files match the generator.

Cases whose names begin with ``smoke_`` are small enough for a bit-level
run of the whole device in CI. The other cases hold 16 KiB chunks and run
outside CI.

The timestamp cast of the model is also compared with a second conversion
written apart from it in ``tests/model/test_timestamp_check.py``. That one
parses the text itself, takes days from the standard library's proleptic
ordinal, rounds the fraction half to even by comparing its dropped digits
as a string, and applies zones as integer seconds, because the library's
ISO parser and zone conversion truncate fractions beyond microseconds and
fail near year 9999. It compares the worked values of the interface
document, every scale with 0 to 9 fraction digits and ties at each, and
59,070 seeded random values of every form over years 0000 to 9999, with no
mismatch. The same comparison run against the model's cast wrapped with a
half-up rounding fault and with truncation must report mismatches (1,076
and 8,946 of the 64,840 values), so the check is seen to fail in every run.

3. Device testbench
===================

3.1 Environment
---------------

The testbench (``tb/tb_top.sv``) runs under Verilator with timing, and a
four-state run of the same testbench runs under Icarus Verilog on a netlist
elaborated by Yosys. It contains:

- a 25 MHz oscillator and a bridge clock, each with its own ppm offset, the
  bridge clock drifting slowly;
- the bridge transmitter, which trains, frames chunks with their frame index
  and CRC-32, obeys L, resends from E, and skews every pair by up to 600 ps.
  It can also narrow the eye of one pair or of all pairs, cut a chunk
  without training and send floods of refused chunks;
- the bridge receiver, which aligns on the device's training, checks CRC
  and offsets, acknowledges with R and toggles resend on an error. It can
  also take every frame while it keeps sending an old R;
- a QSPI master at 6.25 MHz that loads the schemas and reads registers.
  The scenario threads share it, and a transaction that starts while
  another is in progress fails the run;
- the record checker, which drops ``ABORT`` records and compares the rest
  with ``expected.memh``.

3.2 Scenarios
-------------

Each scenario is one line of ``tb/scenarios.txt``. The CI list holds every
scenario on a ``smoke_`` case.

.. table:: CI scenarios

   ===========================  =================================================================
   Scenario                     Checks
   ===========================  =================================================================
   ``smoke_basic``              two files, text longer than 16 bytes, rows bit-exact
   ``smoke_edges``              quotes, doubled quotes, CR and LF split at chunk edges, with ppm
                                offsets and drift
   ``smoke_files``              short files back to back, a file cut by the next, skew +600 ps
   ``smoke_values``             ties, overflow and impossible dates, skew -600 ps
   ``smoke_timestamps``         timestamps at scales 0, 3, 8 and 9: ties, the scale 9 limits,
                                zones, 32 to 35 bytes, chunk edges inside a value
   ``smoke_crc_inject``         bad CRC in a chunk, go-back-N resend
   ``smoke_link_loss``          forwarded clock dropped for 5 us, relock under 1 ms
   ``smoke_tx_corrupt``         return frame corrupted, resend from R
   ``smoke_ack_stall``          acknowledgements withheld for 60 us
   ``smoke_cut_frame_edge``     chunk cut before its frame 10 and sent again from its first frame,
                                one ``FRAME`` abort
   ``smoke_cut_in_frame``       chunk cut after 30 payload words of its frame 2 and sent again,
                                one ``FRAME`` abort
   ``smoke_abandon_frame``      chunk 0 left in frame 2 after 10 payload words for chunk 1, without
                                training: one ``FRAME`` abort, one retrain, registers audited
   ``smoke_abandon_on_abort``   bad CRC in the last frame of chunk 0, chunk 1 (refused with ``GAP``)
                                left in mid-frame at that ``ABORT`` record (review row DR-25)
   ``smoke_eye_first``          8-tap eye on pair 5 refused with ``EYE_NARROW``, retrain on an open
                                eye
   ``smoke_eye_minimum``        14-tap eye on every pair accepted
   ``smoke_resend_pair``        resend toggled one word after a move of R and toggled back 24 ns
                                later with a new R: one resend from the latest R, counted once
                                (3.12)
   ``smoke_reset_rx``           rx reset in mid-traffic, cut chunk resent after retraining
   ``smoke_reset_tx``           tx reset in mid-traffic, no output lost
   ``smoke_reset_tx_in_frame``  tx reset half way through a 48-word frame, no TRAIN sequence
                                while the receiver stays aligned (3.12)
   ``smoke_reset_core``         core reset in mid-traffic, files in flight lost and resent
   ``smoke_reset_ctrl``         ctrl reset in mid-traffic, schemas kept, QSPI access after it
   ``smoke_reset_late``         core reset after the last commit, every counter as in
                                ``smoke_files`` (review row DR-39)
   ``smoke_reset_core_busy``    second core reset command in the first one's stop, refused with
                                ``CORE_BUSY``, one core reset (review row DR-36)
   ``smoke_snapshot_tx_*``      counters read again after a tx reset with no snapshot command,
                                after an odd and an even number of them (3.12)
   ``smoke_schema_busy``        schema write to a busy slot refused with ``SCHEMA_LOCKED``
   ``smoke_enable_column``      ``COLUMN_1_1`` written in the QSPI transfer after
                                ``SLOT_ENABLE`` = 1 is taken with no error bit, and a column
                                write to enabled slot 0 is still refused with ``SCHEMA_LOCKED``
   ``smoke_enable_pair``        ``SLOT_ENABLE`` = 3 and 7 in back to back transfers, 7 shown
                                within 21.6 us with no error bit, and the same refusal
   ``smoke_enable_disable``     ``SLOT_ENABLE`` = 3, 2 us later 7 and then 5: 7 shown within
                                21.6 us, then 5, with no error bit, and the same refusal
   ``smoke_enable_walk_75mhz``  the three in one run at 75 MHz
   ``smoke_timestamp_scale``    ``VERSION`` 0x0001_0001, a timestamp scale of 10 or more refused
                                with ``SCHEMA_BAD`` (3.8)
   ``smoke_timestamp_reset``    core reset with timestamp fields in the casters, records after
                                the reset and counters (3.8)
   ``smoke_stale_reset_core``   transmit FIFO full under an old R, 80 ``DUP`` refusals, then a core
                                reset: retraining, ``FILE_LOST``, the ``DUP`` records, the file
                                sent again bit-exact (3.13)
   ``smoke_stale_reset_rx``     the same with an rx reset, the file completed bit-exact (3.13)
   ``smoke_stale_link_loss``    the same with the forwarded clock stopped for 5 us (3.13)
   ``smoke_flood_75mhz``        1,100 refused one-byte chunks at 75 MHz, one ``ABORT`` each, the
                                aborted chunks counter (3.13)
   ``smoke_flood_90mhz``        the same at 90 MHz (3.13)
   ``smoke_stale_framing``      under an old R, 160 refusals, an rx reset, 40 refusals once the
                                receiver has trained again and a framing loss whose drain finds
                                the abort list full: retraining within 500 us of the true R,
                                every ``ABORT`` record, the file bit-exact
   ``smoke_stale_breaks*``      the same up to the 40 refusals, then forwarded clock and data
                                stopped for 2,158 ns and, 150 us after the restart, for 2,372 ns
                                while the drain waits for R, with an R outside the unacknowledged
                                range in the idle words of the first 0.5 us after each:
                                retraining within 500 us of each break with ``BAD_ACK`` clear and
                                within 1 ms of the true R, every ``ABORT`` record, the file
                                bit-exact, at 90 MHz and (``smoke_stale_breaks_75mhz``) at 75 MHz
   ``smoke_idle_2113``          forwarded clock and data stopped for 2,113 ns with the link idle
                                and a wrong R in the idle words of the first 1 us after it:
                                ``BAD_ACK`` clear, R unchanged until realignment, the next file
                                bit-exact
   ``smoke_idle_2113_75mhz``    the same at 75 MHz
   ``smoke_idle_2400``          the same with a 2.4 us break
   ``smoke_idle_2400_75mhz``    the same with a 2.4 us break at 75 MHz
   ``smoke_held_2113``          the same with 1,800 words held beyond R and R plus 900 after the
                                break: the resend starts at R, every record bit-exact
   ``smoke_chunk_2100``         forwarded clock stopped for 2.1 us in frame 10 of an 8,214-byte
                                chunk: ``ABORT`` and ``LAST_ABORT`` with ``LINK``, the chunk
                                resent bit-exact
   ``smoke_chunk_2100_75mhz``   the same at 75 MHz
   ``smoke_chunk_2700``         the same with a 2.7 us break, after which the receiver still
                                answers its stop before the time-out
   ``smoke_chunk_2700_75mhz``   the same with a 2.7 us break at 75 MHz
   ``smoke_chunk_2800``         the same with a 2.8 us break, after which the stop times out
                                before the receiver answers it
   ``disabled_slot``            first chunk of a file on a disabled slot refused with
                                ``SLOT_OFF`` and E kept, resend accepted once the slot is enabled
   ``slot_change_mid_file``     a chunk of an open file sent once with another slot, refused with
                                ``SLOT`` and E kept, then resent and accepted
   ``pll_a_unlock``             PLL A lock held low for 4 us in mid-traffic, ctrl reset seen,
                                QSPI answers, slot enables kept, transmitter retrains, no output
                                lost
   ``smoke_pll_b_unlock``       PLL B lock held low for 8 us in mid-traffic after one core reset
                                command: no core reset after the relock, ``STATUS`` bit 8 in every
                                cycle, a core reset command refused in the first core cycle, files
                                sent again from sequence 0 bit-exact (3.9)
   ``smoke_pll_b_unlock_even``  the same after two core reset commands, no core reset after the
                                relock (3.9)
   ``smoke_pll_a_unlock_odd``   PLL A lock held low for 2 us with a file in flight after one core
                                reset command: no core reset, no ``FILE_LOST`` or ``ABORT`` with
                                ``CORE``, ``STATUS`` bit 8 clear, the file bit-exact (3.11)
   ``smoke_pll_a_unlock_even``  the same after two core reset commands (3.11)
   ``smoke_first_*``            a transfer in the first cycle after each domain reset (3.3)
   ``smoke_schema_*``           schema read-back after a reset in a schema write answer (3.5)
   ``smoke_neg_*``              the checker fails on a wrong word, a wrong counter, a time-out and
                                missing files, and each reset assertion group fires on its
                                planted fault (3.4)
   ``smoke_neg_abort_*``        the abort audit fails on a wrong list of expected records and on a
                                record dropped ahead of the checker
   ``smoke_neg_flood_counter``  the flood check fails on a wrong aborted chunks counter (3.13)
   ``smoke_neg_pll_b_*``        the PLL B checks fail on a core reset flag cleared for one core
                                cycle, a command given after the core reset and a fall of E that
                                no unlock announced (3.9)
   ``reset_tree_*``             the reset tree checker on its own bench, passing on the correct
                                branches and failing on each planted fault (3.10)
   ===========================  =================================================================

In ``disabled_slot`` the bridge holds the first chunk of a file until the
previous file's ``FILE_END`` has arrived. The QSPI master then disables the
file's slot and the chunk is released as soon as the write ends, so it
starts after the write. Every ``ABORT`` for that chunk before the slot is
enabled again must carry ``SLOT_OFF``, E must stay at the chunk in the link
words and in ``LINK_STATE``, and the chunk must be accepted after the
enable. In ``slot_change_mid_file`` every frame header of the chosen chunk
carries the slot with bit 0 inverted on its first transmission only.

In the cut scenarios the bridge stops sending a chunk at a frame boundary
or inside a frame and sends the chunk again from its first frame at once,
with no training, idle word or CRC error between. The device must abort the
cut copy exactly once, with ``FRAME``, and accept the copy that follows, so
``LAST_ABORT`` must read the chunk's sequence, ``FRAME`` and a count of 1,
the aborted chunk counter must read 1, and neither side may retrain or
rewind.

In the abandon scenarios the bridge leaves a frame unfinished and sends
another chunk from its first frame at once, which the interface forbids
(review row DR-25). In ``smoke_abandon_frame`` chunk 0 is left in frame 2
after 10 payload words for chunk 1. In ``smoke_abandon_on_abort`` frame 42
of chunk 0 carries a bad CRC, and at its ``ABORT`` record the bridge leaves
the frame of chunk 1 that it is sending after the payload word in progress
and sends chunk 0 from its first frame. The device has refused chunk 1
with ``GAP``, but it still counts that frame's words. Inside the frame the
new header is payload, so the device must end the frame at its trailer
position, lose framing on the fourth word outside a frame and retrain.
The bridge resends from E after the retrain, and the first record for the
abandoned copy starts no resend. The run passes only if the device
retrained once (``+expect_retrains``), the ``ABORT`` records are exactly
those listed with ``+expect_aborts`` (``0:FRAME``, or ``0:CRC`` and
``1:GAP``) and every file is bit-exact, so no partial row was released.

With ``+audit_aborts`` the registers are compared with the records
received, once the stream is complete:

- the aborted chunks counter equals the number of ``ABORT`` records;
- ``LAST_ABORT`` holds the last record's sequence and reason and the record
  count modulo 256;
- ``ERROR.ABORT`` is set exactly when a record was received, and with
  ``+expect_retrains`` ``ERROR.LINK_LOST`` is set and the link losses
  counter equals the number of retrains;
- ``STATUS`` shows both receivers aligned.

The audit also runs in ``smoke_crc_inject``, ``smoke_link_loss``,
``smoke_reset_rx`` and ``smoke_cut_in_frame``. ``smoke_neg_abort_list``
expects a ``LINK`` record in place of the ``FRAME`` record, and
``smoke_neg_abort_count`` drops the ``FRAME`` record ahead of the checker.
With ``+audit_plant=<address>`` the bridge inverts the register it reads
(or the bits of ``+audit_plant_mask``), which makes each comparison fail.

The bridge narrows the eye of a pair (``+eye_taps=n``) by driving a random
level for the first part of every bit, so that only the last ``25n`` ps carry
the bit. The random level starts 12 ps off the phase of the DELAYF tap grid,
so training measures exactly ``n`` taps whatever the skew. In
``smoke_eye_first`` the eye of pair 5 stays at 8 taps until ``ERROR`` shows
``EYE_NARROW``. ``RX_EYE`` must then read 8, the bridge opens the eye, and
the testbench clears the bit. At the end of the run ``EYE_NARROW`` must be
clear again and ``RX_EYE`` must read at least 14. In ``smoke_eye_minimum``
every pair has a 14-tap eye, which must train without ``EYE_NARROW`` and read
14 in ``RX_EYE``. The stand-in device does not model the eye and fails both
runs.

``pll_a_unlock`` forces the lock output of PLL A inside ``crg`` low from the
testbench. Verilator applies the force from a module bound into ``crg``,
and Icarus forces the net of the flattened netlist. A netlist without
``crg`` leaves the lock untouched, and the scenario then fails its ctrl
reset check. Counters are cleared by the ctrl reset, so this scenario and
``smoke_reset_ctrl`` do not compare them with the bridge.

``smoke_reset_late`` commands the core reset 5 us after traffic starts, when
every chunk of ``smoke_files`` has already committed. The stream is then
complete before the reset begins, so the testbench waits for the reset and
its QSPI reads of ``ID`` to end before the final register report. With
``+expect_counters`` all eleven counters must read as in ``smoke_files``,
because the core reset clears none of them. ``smoke_neg_counters`` expects
one null field too many and must fail on that counter.

``smoke_reset_core_busy`` stalls the acknowledgements from 1 us after the
first chunk until the bridge has been offered 2,000 words beyond its R
(``+reset_offered``), so that the transmit FIFO is nearly full and the
packer holds finished records through the stop. It then writes the core
reset bit of ``CONTROL`` twice, back to back (``+core_reset_again``).
``tb_core_stop_probe``, bound into ``crg``, gives the testbench the start of
each stop and the release of ``core_rst_n``. The run fails unless the last
SCK edge of the second write falls between the two, ``ERROR.CORE_BUSY``
reads set after it and clear after writing one, ``STATUS`` bit 8 is clear
once the reset is over, exactly one core stop was seen, and every file
returns bit-exact. The probe is not in the Icarus or gate-level builds,
where the run fails. At commit c80df03 the acknowledgements stalled with
2,015 words offered, the second command fell 2.522 us into a stop and hold
of 10.189 us, ``STATUS`` read ``0x127`` and ``ERROR`` ``0x80`` after it, and
the file returned bit-exact after its ``FILE_LOST``. With the register bank
and ``csv_top`` of commit ace51ef the run fails at that read, where
``ERROR`` is 0.

After every core reset the final report also compares three counters with
the return stream. The rows written counter must equal the ``ROW`` records
received, the files lost counter the ``FILE_LOST`` records, and the null
fields counter the null bits of the rows received, so that the records of a
core reset are counted once (interface, section 6.4). Each comparison was
seen to fail in ``smoke_reset_core`` on a copy of the design whose packer
added one row, one null field or two lost files for every ``FILE_LOST``
record (rows written 86 against 85 rows received, files lost 2 against 1,
null fields 102 against 101).

``bare_slot`` and ``bare_slot_short`` put empty lines, odd and even row
counts, rows ending at chunk edges and last chunks without a final line
break on a slot without projected columns, with and without the header
flag. ``empty_runs`` and ``empty_runs_short`` hold runs of 2 to 4 empty
projected fields of mixed types, with a chunk edge at every byte of the run
and every chunk length modulo 4. The short cases are too large for the
CI size budget of the smoke cases (40 KiB and 200 chunks in all), so they
run outside CI. The record checker takes a row record of one word, which
is every row of a slot without projected columns (interface, record
table). All four passed in the full list at commit b7e2094.

Outside CI, every other case runs with the same checks, and the scenarios
``expansion_link_loss``, ``expansion_stall`` and ``expansion_core_reset``
run the twelve-fold expansion case under a link loss, a stall and a core
reset.

``core_reset_burst`` and ``core_reset_burst_late`` command a core reset
while a burst of short chunks is in the descriptor path. Their case,
``core_burst``, starts with a file that expands twelve-fold, so the packer
still holds finished records when the core stop begins and the stop lasts
long enough for the drain. The bridge holds the first chunk of the second
file, writes the core reset bit of ``CONTROL`` and releases the burst back
to back before the write's last SCK edge. It sends nothing more until the
reset is over. The two runs differ as the table shows.

.. table:: Core reset bursts

   ===========================  ======  ============  ===============================================
   Scenario                     Chunks  Released      Required before the reset
   ===========================  ======  ============  ===============================================
   ``core_reset_burst``         4       50 ns early   the drain takes descriptors of all four
   ``core_reset_burst_late``    6       200 ns early  at least one committed before the stop and at
                                                      least one taken by the drain
   ===========================  ======  ============  ===============================================

``tb_desc_probe``, bound into ``cdc_fifo`` from ``tb/tb_bridge.sv``, follows
every descriptor written and read, and ``tb_core_stop_probe``, bound into
``crg``, gives the bridge the edges of ``core_stop_request``. A descriptor
read while the request is high is counted as taken by the drain. When the
stop ends, the run fails at once unless the descriptor FIFO was reset
during the stop, the receiver wrote a ``DESC_START`` or ``DESC_ABORT`` for
every chunk of the burst before that reset, and the table's counts are met.

Once the reset is over the run then requires the following: no descriptor
was left in the FIFO at its reset, E is the first chunk of the burst whose
``DESC_COMMIT`` was not taken before the stop, every chunk below E has no
``ABORT`` record from the reset, and every chunk at or above E has exactly
one, with reason ``CORE`` or the receiver's own reason other than
``RX_RESET``. Every file in flight must be reported with ``FILE_LOST``, no
``FILE_LOST`` may follow an ``ABORT`` that itself followed the reset's first
``FILE_LOST``, the abort audit must agree, and the files sent again from
their first chunk at E must return bit-exact. The probes are not in the
Icarus, stand-in or gate-level builds, where these runs fail.

Both runs pass on commit 945b5ab. In ``core_reset_burst`` the stop begins
while the burst arrives, the drain takes ``COMMIT 3``, the ``START`` and
``COMMIT`` of chunks 4 and 5, and ``START 6`` with the receiver's
``ABORT 6`` for the chunk that its stop cut, and chunks 3 to 6 get
``ABORT`` with ``CORE`` at E = 3. In ``core_reset_burst_late`` chunks 3 to 6
are committed before the stop, the drain takes the ``START`` and ``COMMIT``
of chunks 7 and 8, file 1554 is reported with ``FILE_LOST`` and chunks 7 and
8 get ``ABORT`` with ``CORE`` at E = 7.

3.3 Transfers after a reset
---------------------------

Each domain reset is commanded alone in mid-traffic through ``CONTROL`` by
the ``smoke_reset_*`` scenarios. The ``smoke_first_*`` scenarios
(``+first_access``) repeat the rx, tx, core and ctrl resets with a transfer
at the domain's ports in the first cycle after the reset ends. The module
``tb_first_access`` is bound into ``csv_top``. It watches the internal
resets and times the transfer from them, and the run must end bit-exact
against the model. The transfers and their required outcomes are listed
below.

.. table:: First-cycle transfers

   ====================  ==============================================  ================================================
   Scenario              Transfer                                        Required outcome
   ====================  ==============================================  ================================================
   ``smoke_first_rx``    header of chunk E on the pads in the first      no descriptor, grant or window word before the
                         rx_clk cycle after ``rx_rst_n`` rises           receiver is aligned
   ``smoke_first_rx``    header of chunk E at the deframer in the        ``DESC_START`` and ``DESC_COMMIT`` for chunk E
                         first cycle after training completes
   ``smoke_first_tx``    committed, unacknowledged words in the          no FIFO read in the first tx_clk cycle, every
                         transmit FIFO when ``tx_rst_n`` rises           waiting word sent and acknowledged
   ``smoke_first_core``  descriptors of a chunk cut by the core stop,    each taken during the stop as ``ABORT`` with
                         and the descriptor FIFO read half in the first  ``CORE``, no commit in the stop, FIFO empty at
                         core_clk cycle after ``core_rst_n`` rises       the reset, chunk sent again and committed once
   ``smoke_first_ctrl``  QSPI write of ``IRQ_ENABLE`` whose first SCK    the register reads back as written
                         edge falls in the first ctrl_clk cycle after
                         ``ctrl_rst_n`` rises
   ====================  ==============================================  ================================================

The receiver retrains after every rx reset, so a header at the release
cannot be decoded and must be ignored. For the second header the testbench
plants chunk E's frames in the bridge's word slots, so that the header
reaches the deframer in the first cycle in which ``valid_a`` is high. The
slot is computed from ``verify_count`` and from the lag between a bridge
slot and the deframer, measured on the traffic before the reset and checked
against the training word that verification expects. A bridge that
follows the interface document would wait for ``TRAIN_LOCKED`` first.

A core reset is preceded by the drain of the descriptor path
(specification, section 3.3), so the core case checks the drain and then
the chunk it aborted. The core reset is commanded 10 us into a long chunk,
which the receiver cuts when the resolver stops it. Every ``ABORT`` entered
during the stop must carry ``CORE`` when it comes from a ``DESC_COMMIT``, a
``DESC_ABORT`` with ``RX_RESET`` or a chunk still marked started, and the
receiver's own reason otherwise. No chunk may commit and E may not move
during the stop. When the core reset is asserted the descriptor FIFO must
be empty, the resolver must have requested the rx reset, and the stop must
have ended by ``core_stopped`` rather than by its 1024-cycle time-out. In
the first core cycle after the reset no descriptor may wait at a read half
that is running. Each chunk aborted with ``CORE`` must then reach the host
as an ``ABORT`` record with ``CORE`` and be committed exactly once after the
reset. The run takes only the ``DESC_ABORT`` of the cut chunk, so the rule
for a ``DESC_COMMIT`` taken in the stop is not exercised by it.

The ctrl write lowers CS_N 80 ns before its first SCK edge, inside the
reset. ``qspi_slave`` sees the start of the transfer and the first SCK edge
in the same cycle and takes that edge as the first nibble, so the write is
taken and ``IRQ_ENABLE`` reads back as written (``smoke_first_ctrl`` passed
at commit 48879e1, first SCK edge 10.0 ns after the release).

3.4 Reset assertions
--------------------

Every Verilator run of the device checks the assertions of
``tb/assert_cdc.sv`` and ``tb/assert_ports.sv``, which ``tb/run.py``
compiles with ``--assert``. Each is bound into a module and fires when a
transfer completes, or a write strobe is given, while the logic that
receives it is in reset. Values are sampled before each clock edge. A
firing assertion ends the run with ``TB FAIL reset assertion <group>``. The
loopback, Icarus and gate-level builds do not include them. The bound
points are listed below.

.. table:: Reset assertions

   ================  =================  ==================================  ==========================================
   Group             Bound into         Transfer                            Fires while in reset
   ================  =================  ==================================  ==========================================
   ``cdc_fifo``      ``cdc_fifo``       write (descriptors, grants)         either half of the FIFO
   ``cdc_fifo``      ``cdc_fifo``       read (descriptors, grants)          either half of the FIFO
   ``rx``            ``csv_top``        descriptor write by ``link_rx``     ``rx_rst_n`` or ``core_rst_n``
   ``rx``            ``csv_top``        window and tail write               ``rx_rst_n`` or ``core_rst_n``
   ``rx``            ``csv_top``        grant taken by ``link_rx``          ``rx_rst_n``
   ``lane_cmd``      ``lane_fetch``     lane command                        the lane
   ``queue``         ``lane_queue``     result queue pop                    the lane queue
   ``queue``         ``packer``         result queue pop                    the packer
   ``order``         ``packer``         order entry from the resolver       the packer
   ``tx_fifo``       ``tx_fifo``        row stream write                    ``wr_freeze`` (core reset) or power-up
   ``tx_fifo``       ``tx_fifo``        read                                read half, its synchronized copy or
                                                                            power-up
   ``tx_fifo``       ``link_tx``        read                                the transmitter
   ``regbank``       ``regbank``        QSPI register write or read         the register bank
   ``schema``        ``schema_store``   schema write or slot enable         ctrl side of the schema store
   ``schema``        ``schema_store``   request taken by the core side      ``core_por_n``
                                        (``request_new`` with
                                        ``link_up_core``)
   ``schema``        ``schema_store``   lane schema copy write              ``core_por_n``
   ``ack``           ``link_rx``        R taken after the stop request      the receiver stopped, or the rx reset
                                        fell, or the rx reset less than     itself
                                        two rx cycles after the fall
   ``ack_loss``      ``link_rx``        R, locked or resend moved after a   the receiver's training
                                        link loss before ``aligned`` rose
                                        again
   ================  =================  ==================================  ==========================================

The walk of the schema store acts on ``request_new`` only while
``link_up_core`` is set. The assertion took ``request_new`` alone until the
PLL B unlock scenario, in which it fired 40 ns into the unlock: the core
side clears ``seen_toggle`` two cycles after ``core_por_n`` falls and the
ctrl side clears its toggle later, so ``request_new`` is high for a few core
cycles while the walk is held and takes nothing.

Each group is seen to fire once on a fault planted by ``tb/assert_plant.sv``
with ``+plant=<group>``, in the ``smoke_neg_assert_*`` runs of the CI list.
The plant holds the receiver's reset while its sender goes on, and where
the receiver gates its ready or valid by that reset, it also forces that
signal, as a receiver without the gate would. Data path faults last 3 us
from 1 us after the first chunk, register faults start 30 us after
power-up, inside the schema load.

.. table:: Planted reset faults

   ==============  ================================================================
   Plant           Fault
   ==============  ================================================================
   ``cdc_fifo``    read reset of the descriptor FIFO held low
   ``rx``          core reset asserted with the forced rx reset cut off
   ``lane_cmd``    lane 0's fetch held in reset with ``cmd_ready`` forced high
   ``queue``       lane 0's queue held in reset with ``queue_valid`` forced high
   ``order``       packer held in reset with ``order_ready`` forced high
   ``tx_write``    ``wr_freeze`` forced high while the packer writes
   ``tx_read``     transmitter held in reset with ``fifo_read`` forced high
   ``regbank``     register bank held in reset during the schema load
   ``schema``      ctrl side of the schema store held in reset during the schema load
   ``ack_freeze``  the resolver's stop request held high through the rx reset of
                   ``smoke_reset_rx``, as a sequence without the freeze step would
   ``ack_loss``    R moved 100 ns after the loss of a 5 us clock break, as in a
                   receiver that takes R from words received after a link loss
   ==============  ================================================================

The ``ack`` group's first assertion (R taken by a stopped receiver after
its stop request fell) was seen to fire once outside the list, in
``smoke_reset_rx`` on a copy of ``link_rx`` that took R whether or not it
was stopped. Its second assertion checks only an rx reset that falls within
16 ns of an rx_clk edge. After a clock break of about 2.1 us the gearing
restart stops rx_clk while the fall of the stop request is still crossing,
and a reset that lands then meets no edge that could take R.

``tb/assert_ack_loss.sv`` holds R, locked and resend still from each
``link_lost`` pulse of the heartbeat monitor until ``aligned`` rises again.
The break scenarios reach a receiver that takes R after the loss only at
the clock phase that ``+break_beat`` and ``+break_core_ps`` set, in a
window of a few nanoseconds, so a change of timing inside the device can
move them off it. They then still check the rule, but no longer reach the
case that broke it. In ``smoke_stale_breaks`` the second break falls inside
a drain that waits for R, and there the case does not depend on the phase.

3.5 Schema read-back after a reset
----------------------------------

``smoke_schema_ctrl_reset`` and ``smoke_schema_pll_a`` disable the slot of
a projected decimal column after the schema load, write the column with
its scale changed by one and then with its value from the case. The bound
module ``tb_schema_answer`` starts a ctrl reset or a PLL A unlock one core
cycle after the core side has written the kept schema, and the run fails
unless the reset reaches the register bank before the answer. No QSPI
command can follow a write that soon, so the ctrl reset is given as the
one-cycle command pulse that a ``CONTROL`` write makes at ``crg``. The
testbench then reads back every schema register of the case and sends the
traffic. The rows prove which schema is in use, and every register must
read back as that schema. Both runs passed at commit b7e2094.

3.6 Gate-level netlist
----------------------

The smoke test also runs on the synthesized netlist. ``make gate-smoke``
synthesizes the grade 8 design with the device flow, writes the netlist
back as Verilog (``write_verilog -noattr``) and builds the device testbench
around it under Verilator. ``smoke_basic`` must pass with every record
bit-exact, and ``smoke_neg_mismatch`` must fail with a mismatch, which shows
that the checker compares what the netlist returns. The netlist is a build
product and is not kept in the repository.

The cells of the netlist take the models below. The yosys files are read
where they are installed.

.. table:: Models of the netlist run

   ============================================  =============================================
   Cells                                         Model
   ============================================  =============================================
   LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4      yosys ``ecp5/common_sim.vh`` and
                                                 ``ecp5/ccu2c_sim.vh``
   ``$_TBUF_`` (QSPI data pins)                  yosys ``simcells.v``
   DP16KD, MULT18X18D, EHXPLLL, DELAYF,          ``sim/prim``, the models of the RTL runs
   IDDRX2F, ODDRX2F, ECLKSYNCB, CLKDIVF,
   ECLKBRIDGECS
   ============================================  =============================================

The yosys ``ecp5/cells_sim.v`` is not read as a whole, because it declares
DP16KD as an empty blackbox. The block RAM model holds 1,024 rows of 18
bits and covers the widths of 1 to 36 bits, the byte enables, the three
write modes, the chip selects, the output register and both reset modes.
It stops the simulation if the two ports differ in width. A model given to
``tb/run.py`` with ``--cells`` replaces the ``sim/prim`` model of the same
name. Before the device run, ``make gate-smoke`` runs the model under
Icarus against yosys's own mapping of four inferred memories
(``sim/gate/bram_cases.sv``: 4, 9, 18 and 36 bits, byte enables, read
before write, two clocks), with random traffic on 64 addresses each, and
fails on any difference. Where both ports of a block have one width, the
placement of a word inside a row is not visible, so that layout is not
checked.

Specify blocks are ignored, so the run checks logic, not timing. Every
flip-flop starts at its set or reset value, as the device does after
configuration. The reset assertions of section 3.4 are not bound into the
netlist.

The flat netlist verilates into about 200 C++ files of up to 2 MB. Built
at -Os with two jobs, as the RTL is, it did not compile in 32 minutes, so
``tb/run.py`` builds the netlist at -O1 (-O0 for the start-up code) with
four jobs. The table gives the run of commit ff50bca on a shared machine,
where the synthesis was already up to date and ``make gate-smoke`` took
16 min 5 s.

.. table:: Gate-level smoke test, commit ff50bca

   ===================================  ===========  ==============================================
   Step                                 Wall time    Result
   ===================================  ===========  ==============================================
   synthesis (``make synth GRADE=8``)   6 min 37 s   43,621 LUTs, 26,939 flip-flops, 127 DP16KD,
                                                     32 MULT18X18D
   block RAM model check (Icarus)       about 20 s   76,025 reads compared, no difference
   Verilator build of the netlist       13 min 19 s  6.6 min to verilate, 6.2 min of C++ on four
                                                     jobs
   ``smoke_basic``                      141 s        passed, 579 words and 52 rows bit-exact
   ``smoke_neg_mismatch``               99 s         failed as expected, mismatch at record 5
   ===================================  ===========  ==============================================

The two runs go side by side. In a copy of the same netlist with the INIT
of one packer LUT inverted (``u_packer.bank_write_data_LUT4_Z``),
``smoke_basic`` failed with a mismatch at record 0. The output register and
the resets of the block RAM model are not reached by the model check, and
the netlist of this commit uses neither.

3.7 Four-state run
------------------

The four-state run shows that no output of the device is unknown after
reset. ``tb/run.py --icarus`` has Yosys elaborate the RTL into plain Verilog
(``read_slang``, ``proc``) and runs the device testbench on it under Icarus
Verilog with ``+xcheck``. A register with a power-up value starts at that
value and every other register starts unknown, as do memories. The
primitives take the models of ``sim/prim``, whose registers start at zero as
after configuration.

In CI the run takes three whole scenarios side by side (``--jobs 3``), each
from the ID read to the final register reads with every return record
compared with the model. ``smoke_values`` holds the schema load with its
read-back and the ``ERROR`` read, training, four chunks and the final reads
of ``STATUS``, ``ERROR``, ``LINK_STATE`` and the counters.
``smoke_reset_core`` commands a core reset 2 us into the traffic, with its
stop and drain, the rx reset and retraining that follow, the ``FILE_LOST``
record and the file sent again. ``smoke_link_loss`` drops the forwarded
clock for 5 us, so the link watch, the rx reset, the gearing restart, the
retraining and the resend from E all run with four states. From the
release of ``reset_n`` to the end of each run, the testbench fails on any X
or Z on an output, as listed below.

.. table:: Unknown output checks

   ==================================================  ==============================================================
   Output                                              Fails on
   ==================================================  ==============================================================
   ``tx_clk_pad``, ``tx_data_pad``, ``status_led``,    X or Z, sampled every 50 ns
   ``irq_n``
   ``tx_data_pad``                                     X or Z in the middle of any bit, 1 ns after each edge of
                                                       ``tx_clk_pad``
   ``qspi_io``                                         X at any sample, Z in the data phase of a read, when the
                                                       device must drive the pins
   ==================================================  ==============================================================

With ``--list full``, which ``make release`` runs, the rx, tx and ctrl
resets in mid-traffic (``smoke_reset_rx``, ``smoke_reset_tx_traffic`` and
``smoke_reset_ctrl``) run with four states as well, with the same output
checks. The three took 13.7 minutes side by side with their build (commit
2f65a29, machine load about 30 on 15 cores), and the CI step already takes
7 to 9 minutes for its three, so they stay outside CI.

The ``icarus_`` scenarios of ``tb/scenarios.txt`` end after a fixed time
without the data check, and run only when named with ``--only``.

.. table:: Four-state runs

   ==================================  ==========  ==========  =============  ==============================================
   Run                                 Commit      Simulated   Wall time      Result
   ==================================  ==========  ==========  =============  ==============================================
   ``smoke_values``, receiver CRC      (see text)  165.6 us    75 s build,    failed: ``qspi_io[0]`` X in the counter reads
   count not yet held in reset                                 330 s run
   ``smoke_values``                    ea5038a     190.1 us    66 s build,    passed, every record bit-exact
                                                               307 s run
   ``smoke_values``                    0f29c72     190.1 us    176 s build,   passed, every record bit-exact
                                                               431 s run
   ``smoke_values``, ``ERROR``         ea5038a     69.4 us     197 s build,   failed: ``qspi_io[0]`` X in the read data
   register without reset (planted)                            256 s run      phase of the ``ERROR`` read
   ``icarus_outputs``, ``word_q``      c4ca5f8     72.0 us     235 s build,   passed, see below
   without power-up value (planted)                            173 s run
   ``icarus_neg_x_irq``, stand-in      0f29c72     60.1 us     40 s run       failed as expected: ``irq_n`` X
   device with ``irq_n`` forced to X                                          (``--icarus --loopback``)
   ``smoke_values``                    c80df03     190.1 us    38 s build,    passed, every record bit-exact
                                                               219 s run
   ``smoke_reset_core``                c80df03     308.2 us    38 s build,    passed, every record bit-exact
                                                               385 s run
   ``smoke_link_loss``                 c80df03     331.1 us    38 s build,    passed, every record bit-exact,
                                                               400 s run      relock in 116.8 us
   ``smoke_reset_core``, register      c80df03     130.9 us    75 s build,    failed: ``status_led`` X at 130.9 us
   unknown after a core reset                                  167 s run
   (planted)
   ``smoke_link_loss``, register       c80df03     131.4 us    62 s build,    failed: ``status_led`` X at 131.4 us
   unknown after a link loss                                   180 s run
   (planted)
   ``smoke_reset_rx``                  a4e4503     317.1 us    143 s build,   passed, every record bit-exact
                                                               300 s run
   ``smoke_reset_tx_traffic``          a4e4503     198.0 us    143 s build,   passed, every record bit-exact
                                                               213 s run
   ``smoke_reset_ctrl``                a4e4503     201.4 us    143 s build,   passed, every record bit-exact
                                                               213 s run
   ``smoke_reset_rx``                  2f65a29     317.1 us    237 s build,   passed, every record bit-exact, with
                                                               585 s run      the reset tree wrapper in the build
   ``smoke_reset_tx_traffic``          2f65a29     198.0 us    237 s build,   passed, every record bit-exact
                                                               425 s run
   ``smoke_reset_ctrl``                2f65a29     201.4 us    237 s build,   passed, every record bit-exact
                                                               438 s run
   ==================================  ==========  ==========  =============  ==============================================

The first run was of the RTL between commits 7e7b36e and d932dc5, with
the other changes of d932dc5 but not the enable of the receiver's CRC error
count, which took an unknown trailer decode at the first rx_clk edge and
stayed unknown. The planted runs use copies of the design. Moving the
``error`` register of ``regbank`` out of its reset fails the run at the
first ``ERROR`` read. Removing the power-up value of the transmit pad
register (``word_q`` in ``link_tx_phy``) does not fail it, because the
register loads on every tx_clk edge and no unknown reaches a pad after
``reset_n`` is released. The wall times are of a machine shared with other
runs, with 24 to 32 processes on 15 cores.

The three runs of commit c80df03 went side by side on this machine at a
load of 14 to 16 on 15 cores and took 7 min 19 s with the build, where
``smoke_values`` alone took 208 s in the CI run of c7567f9. The step runs
beside the other CI stages, and that CI run took 9.8 minutes in all. No CI
run of this change has been made, so its CI time is not known.

The planted runs of commit c80df03 use copies of ``csv_top`` in which the
status bit of ``rx_clock_present``, which drives ``status_led[0]``, passes
through one added register. In the first copy a commanded core reset
loads that register with an unknown value until the reset ends, and in the
second a heartbeat loss does until the receive clock has been present
again for 10 us. ``smoke_values`` passed with each copy (227 s and 238 s),
so only the new runs see these unknowns.

A single run takes 4 to 10 minutes on this machine, more than the 3
minutes first aimed at for this step of CI. The testbench alone, run
against the stand-in device, takes a third of it, and Yosys optimization of the elaborated netlist (``opt -full``,
``wreduce``) did not shorten it. Icarus takes an unknown ``if`` condition
as false, so an unknown write enable of a memory writes nothing and an
unknown inside the device shows only when it reaches an output. The PLL A
and PLL B unlocks, the return-link faults and the framing faults run with
two states only, and the rx, tx and ctrl resets with four states only in
the release list.

Under Icarus the final report prints every counter as ``x``. The X check
of ``qspi_io`` passes through those reads, and Icarus 13 does not copy a
task's output into the element of a local array that a loop index names,
which is how ``final_report`` reads the counters, so the unknowns are the
testbench's. The
counters are therefore not seen in the four-state runs.

3.8 Timestamp columns
---------------------

``smoke_timestamp_scale`` (``+schema_scale``) runs after the schema load of
``smoke_basic`` and before any traffic. It reads ``VERSION``, which must be
0x0001_0001, and then writes the schema of slot 3, which the case leaves
disabled, with four input columns, a projected decimal in column 0 and the
timestamp columns below. After each enable the testbench polls ``ERROR`` and
``SLOT_ENABLE`` until one of them answers. A refused enable must set
``ERROR.SCHEMA_BAD`` and leave ``SLOT_ENABLE`` as the case wrote it, and the
bit must then clear when one is written to it. An accepted enable must leave
``SCHEMA_BAD`` clear, and slot 3 is disabled again before the next write.

.. table:: Timestamp scale enables

   ================================================  ============  ========
   Timestamp columns of slot 3                       Input count   Enable
   ================================================  ============  ========
   column 1 projected, scale 10 (``0xEA``)           4             refused
   column 1 projected, scale 31 (``0xFF``)           4             refused
   column 1 projected, scale 9 (``0xE9``)            4             accepted
   column 1 not projected, scale 10 (``0x6A``)       4             accepted
   column 1 scale 9, columns 4 and 255 projected     4             accepted
   with scales 10 and 31
   the same columns                                  5             refused
   ================================================  ============  ========

The run passed on commit 8d38bd8 (342 us simulated, 25 s). It was seen to
fail on copies of that commit with one change each, as listed below.

.. table:: Scale refusal checks seen to fail

   =================================================  ==========================================================
   Change in the copy                                 Failure
   =================================================  ==========================================================
   ``VERSION`` 0x0001_0000 in ``regbank``             ``VERSION reads 00010000, 00010001 expected``
   scale test removed from ``schema_store``           enable with a projected timestamp of scale 10 not refused
   scale tested on every column                       enable with an unprojected timestamp of scale 10 refused
   scale tested at and above the input column count   enable with timestamps in columns 4 and 255 of 4 refused
   =================================================  ==========================================================

``smoke_timestamp_reset`` commands a core reset while the lanes cast
timestamps. Its case, ``smoke_timestamps``, is one file of 944 bytes in
eight chunks of 3 to 380 bytes. The ``+reset=core`` scenarios pause the
bridge as the ``CONTROL`` write starts, and the reset asserts about 2.5 us
later, after the write and the core stop, when the lanes have finished every
chunk sent. The run therefore uses the burst of section 3.2. The bridge
holds chunk 2, writes the core reset bit of ``CONTROL`` and releases chunks
2 to 4 800 ns before the write's last SCK edge. The receiver commits them
before the core stop begins, and the lanes parse them during the stop, which
lasts about 200 ns. The probe ``tb_timestamp_probe``, bound into every
``timestamp_cast``, counts the fields that its caster holds and reports the
count when the core reset asserts. The run fails if no probe is built, if a
caster saw no reset within 30 us, or if no caster held a field. It then
applies the checks of the burst runs (section 3.2), the abort audit and the
counter checks above, and the file sent again from its first chunk must
return bit-exact.

The run failed on commit e3dd682, before the timestamp casters were in the
lanes, with ``no timestamp caster probe in this build for
+timestamp_in_flight``. On commit 568c61a, which has them, it passed. The
core stop began at 129.057 us and the reset asserted at 129.257 us, when 3
timestamp fields were in 2 of the 4 casters. The file was reported with
``FILE_LOST`` and returned bit-exact from E = 5, and the counters read 13
chunks, 10 rows, 1 file ended, 1 file lost and 17 null fields. The table
gives the same run at other leads on that commit, and a run with
``+reset=core +reset_at_us=0`` in place of the burst, which shows the probe
check failing.

.. table:: Core reset leads on commit 568c61a

   ================  =====================  ======================  ================================================
   Lead              Chunks committed       Fields in casters       Result
                     before the stop        at the reset
   ================  =====================  ======================  ================================================
   500 ns            1 of 3                 1 in 1 caster           passed
   600 ns            2 of 3                 4 in 2 casters          passed
   700 ns            3 of 3                 4 in 2 casters          passed
   800 ns (CI)       3 of 3                 3 in 2 casters          passed
   900 ns            3 of 3                 2 in 1 caster           passed
   1000 ns           3 of 3                 3 in 2 casters          passed
   1200 ns           3 of 3                 2 in 1 caster           passed
   no burst          \-                     none                    failed: ``no timestamp field in the 4 casters``
   ================  =====================  ======================  ================================================

3.9 PLL B unlock
----------------

``smoke_pll_b_unlock`` and ``smoke_pll_b_unlock_even`` hold the lock output
of PLL B inside ``crg`` low for 8 us, from 3 us after the first chunk of
``smoke_basic``. Before the traffic the testbench writes the core reset bit
of ``CONTROL`` once, or twice with ``+pll_b_commands=2``, each time after
the last reset is over, so that the command toggle of the crossing to
core_clk would be left at 1 or at 0 if the unlock cleared only its core
half (review rows DR-44 and DR-48). The module ``tb_pll_b_unlock``, bound
into ``csv_top``, forces the lock, stops core_clk for 1 us in the middle
of the unlock and releases the lock just after a core edge chosen from the
measured clock periods. The edge is chosen so that a ctrl_clk edge falls
inside the core cycle that begins at the first core edge after
``core_rst_n`` is released, the cycle in which the flag is held for review
row DR-48. With one command the module then gives the register bank a
one-cycle write of ``CONTROL`` with the core reset bit, in the ctrl cycle
that decides on the status sample taken in that core cycle, as the QSPI
slave would give it. A QSPI command cannot be timed to one ctrl cycle. The
checks are listed below.

.. table:: PLL B unlock checks

   ==========================  ==================================================================
   Check                       Required
   ==========================  ==================================================================
   bit 8 in core_clk           ``core_resetting_core`` set before every core edge from the
                               unlock until ``core_rst_n`` is released after the relock
   bit 8 in ctrl_clk           the status input of the register bank set at every ctrl edge over
                               the same time, from the third edge after the unlock
   ``STATUS`` while unlocked   bit 1 clear, bit 8 set
   no second core reset        no core stop within 20 us of the release, after one command or
                               two
   command in the first cycle  refused, ``ERROR.CORE_BUSY`` set
   registers after the relock  ``STATUS`` bits 1 and 5 set and bit 8 clear, ``LINK_STATE`` E = 0,
                               ``SLOT_ENABLE`` 0, every schema register as the case wrote it,
                               ``ERROR`` with no bit but ``BAD_ACK`` and the refusal's
                               ``CORE_BUSY``
   link words                  E falls in a word with the ready bit set, and the first frame
                               after the fall is at offset 0; the bridge fails on such a fall
                               that no unlock announced
   return stream               no ``ABORT`` and no ``FILE_LOST`` with ``CORE`` after the fall;
                               every file without a ``FILE_END`` sent again from sequence 0 once
                               the slots are enabled again, and bit-exact
   ==========================  ==================================================================

The bridge takes the fall of E as the interface document prescribes
(section 6.5). It sets R to 0, drops a partial record, moves its expected
stream back to the start of the first file without a ``FILE_END`` and
sends from the position past every earlier one whose low 16 bits are 0.
Words with the ready bit clear are not taken as a fall, because a tx reset
or a PLL A unlock gives idle words with E = 0 while the core to tx crossing
is held. The check first took every fall, and ``smoke_reset_tx``,
``smoke_reset_tx_traffic``, ``smoke_first_tx`` and ``pll_a_unlock`` failed
on it.
Counters are not compared with the bridge, because the specification does
not state them across a PLL B unlock. The probe and the forces are built
only into the Verilator build of the device, and the scenarios fail in the
other builds.

The planted runs fail as listed below.

.. table:: PLL B checks seen to fail

   ===========================  ========================================  =================================================
   Scenario                     Plant                                     Failure
   ===========================  ========================================  =================================================
   ``smoke_neg_pll_b_flag``     ``core_resetting_core`` forced clear      ``core reset flag (STATUS bit 8) clear before
                                for one core cycle after the lock is      core edge -1 after the relock's release``
                                released, before ``core_rst_n``
   ``smoke_neg_pll_b_write``    the register write given 1 us after the   ``core reset command in the first core cycle
                                reset instead of in its first cycle       after the PLL B relock not refused``
   ``smoke_neg_pll_b_quiet``    the bridge not told of the unlock         ``E fell from 8 to 0 without a PLL B unlock``
   ===========================  ========================================  =================================================

The register checks were seen to fail outside the scenario list, each in a
run of ``smoke_pll_b_unlock`` with ``+audit_plant`` inverting one bit of the
register as read: bit 0 of ``ERROR`` (``ERROR reads 000000a1``), bit 16 of
``LINK_STATE`` (``E = 0 expected``), bit 0 of ``SLOT_ENABLE`` and bit 1 of
``STATUS`` during the unlock.

Both scenarios pass with no core stop after the relock (382.3 and 388.2 us
simulated). After one command the register write in the first core cycle
is refused and ``ERROR`` reads ``0x000000A0`` (``CORE_BUSY`` and
``BAD_ACK``), after two it reads ``0x00000020``. The bridge sees E fall
from 8 to 0 once the device has trained again, and both files come back
bit-exact from sequence 0.

``BAD_ACK`` is set 0.36 us after the release, before the device's receiver
has trained again. The receiver keeps the last R it took before the unlock
through its reset, and the register that carries R to the core loads it
again when ``core_por_n`` lets it run, so R = 95 meets an empty transmit
FIFO. The bridge's own R would set the bit a little later in any case,
because the bridge learns of the restart only from E.

3.10 Reset tree release
-----------------------

The core, rx, tx and rx power-up resets are carried by trees of
``reset_branch``, each branch a chain of registers asserted by the
domain's reset source and released after a fixed number of its clock's
edges. In the first-access checks ``core_rst_n``, ``rx_rst_n`` and
``tx_rst_n`` are the top-level branches of csv_top, which release with
every unit's branch, and the PLL B scenarios watch the core reset at its
root in crg. The checker
``tb_reset_branch_check`` of ``tb/tb_reset_tree.sv`` is placed in every
branch. Verilator builds of the device bind it with
``tb/assert_reset_tree.sv``. Icarus has no bind, so Yosys keeps
``reset_branch`` as an instance in the elaborated netlist, ``tb/run.py``
renames the RTL module ``reset_branch_design``, and the wrapper of
``tb/reset_tree_icarus.sv`` takes its place with the checker beside it.

A branch's domain is its source. Branches whose ``arst_n`` has changed at
exactly the same instants since time zero share a source, whatever their
names, and two sources that never differ in a run cannot be told apart and
need not be. A release is dated to the edge before the one that first
samples ``rst_n`` high, so a release that the source cuts again within a
cycle is never compared, and a source asserted again before its branches
release starts a new history. The rules are listed below.

.. table:: Reset tree rules

   =================  ==========================================================================
   Rule               Fails when
   =================  ==========================================================================
   source             the source is high before it was ever low, or releases other than on an
                      edge of the branch's own clock, where the branch's stages would act as a
                      synchronizer and branches could resolve in different cycles
   depth              ``rst_n`` is released other than exactly 2 edges after the source, the
                      depth of the reset plan (``RELEASE_EDGES`` of ``tb_reset_tree_pkg``)
   same cycle         a branch releases at another edge than the first branch of its source
   assertion          ``rst_n`` is high at an edge at which the source is low
   =================  ==========================================================================

The depth must follow the specification when the trees land. A branch fed
by another net than its siblings forms a domain of its own, so only the
source, depth and assertion rules see it.

``tb/run.py`` gives the device runs under Verilator and Icarus
``+reset_branches`` once a file of ``rtl/`` instantiates ``reset_branch``,
or always with ``--reset-branches on``. A run with it fails if no branch
has registered 1 ns after time zero or none has released by the end, and
every run with branches prints their count, the sources, the releases and
the comparisons. The gate-level netlist has no branches left and never gets
the switch. With ``--reset-branches on`` and no branches in the RTL,
``icarus_outputs`` under Icarus and ``smoke_basic`` under Verilator failed
at 1 ns with ``no reset_branch seen by the reset tree checker``.

The bench ``tb/reset_tree_bench.sv`` has a core domain (90 MHz, branches
``lane0``, ``lane1`` and ``packer``) and an rx domain (125 MHz, two
branches), each source a ``cdc_reset``. The core reset is asserted again
after its source has released and before its branches have, and an rx
reset falls inside it. The correct set must give 5 branches on 2 sources,
15 releases and 9 comparisons, and each planted fault must end the run
with its own message. ``tb/run.py`` runs the bench with the CI list under
Verilator and with the four-state runs under Icarus.

.. table:: Reset tree bench

   ================================  ===========================  ====================================================
   Run                               Fault                        Result (Verilator and Icarus)
   ================================  ===========================  ====================================================
   ``reset_tree_bench``              none                         passed, 5 branches on 2 sources, 15 releases, 9
                                                                  compared
   ``reset_tree_neg_extra_stage``    ``lane1`` with 3 stages      ``u_reset_branch_lane1 released at 149.985 ns,
                                                                  u_reset_branch_lane0 of the same source at
                                                                  138.875 ns``
   ``reset_tree_neg_depth``          every core branch with 3     ``released 3 edges after its source, 2 is the reset
                                     stages                       plan's depth``
   ``reset_tree_neg_async_source``   ``packer`` fed by the        ``source released 5.898 ns after an edge of the
                                     request before its           branch's clock, not on one``
                                     synchronizer
   ================================  ===========================  ====================================================

3.11 PLL A unlock after core reset commands
-------------------------------------------

A PLL A unlock resets tx and ctrl only (specification, section 3.1), so it
must not start a core reset whatever number of core reset commands came
before it. ``smoke_pll_a_unlock_odd`` and ``smoke_pll_a_unlock_even`` run
``smoke_basic`` with one and with two such commands, which leave the
command toggle of the crossing to core_clk at 1 and at 0. From 1 us after
the first chunk, the testbench waits until E has passed the first chunk of
file 1068 but not its last, writes the core reset bit of ``CONTROL`` and
polls ``STATUS`` until bit 8 is clear. The bridge then checks the
``FILE_LOST`` record and sends the file again from its first chunk, as in
the ``+reset=core`` scenarios, and each command must give exactly one core
stop. Once the file sent again is in flight, the lock output of PLL A is
forced low for 2 us, as in ``pll_a_unlock``, with PLL B locked. The checks
after the unlock are listed below.

.. table:: PLL A unlock checks

   ==========================  ==================================================================
   Check                       Required
   ==========================  ==================================================================
   return stream               no ``FILE_LOST`` and no ``ABORT`` with ``CORE``
   core stops                  none from the unlock to the end of the run
   bit 8 in core_clk           ``core_resetting_core`` clear at every core edge from the unlock
                               to the end of the run
   bit 8 in ctrl_clk           the status input of the register bank clear at every ctrl edge
                               over the same time
   ``STATUS`` after the lock   bit 0 set and bit 8 clear
   as in ``pll_a_unlock``      ctrl reset seen, QSPI answers, slot enables kept, transmitter
                               retrains
   file in flight              completes bit-exact
   ==========================  ==================================================================

The bridge fails at the first record that shows a core reset. The module
``tb_pll_a_unlock``, bound into ``csv_top``, notes the first core and ctrl
edges with bit 8 set, and the testbench fails on them and on the count of
``tb_core_stop_probe`` once the file has ended, or 200 us after the unlock
if it has not, and again at the end of the run. The probe is needed
because the return stream shows a core reset only through the files and
chunks in flight, and ``STATUS`` read over QSPI shows it only while the
reset outlasts the ctrl reset. The probes are built only into the
Verilator build of the device, and the scenarios fail in the other builds.

On the RTL of commit 1aa36c2 ``smoke_pll_a_unlock_even`` passed (433.4 us
simulated, 33 to 40 s), and ``smoke_pll_a_unlock_odd`` failed (348.5 us
simulated, 28 to 32 s). There the core stop began 0.031 us after the
unlock at 241.685 us, and the stop and the reset were over before the ctrl
reset ended. The rx reset that a core reset forces kept the device's
receiver training until 347.9 us, and the first records after that ended
the run with ``FILE_LOST with reason CORE for file 1068 after the PLL A
unlock, a core reset that no command started``. The other checks were seen to fail in copies of the testbench,
as listed below.

.. table:: PLL A unlock checks seen to fail

   =======================  ==================================  ================================================
   Check                    Change in the copy, scenario        Failure
   =======================  ==================================  ================================================
   ``ABORT`` with ``CORE``  ``FILE_LOST`` check removed, odd    ``ABORT with reason CORE for chunk 5 after the
                                                                PLL A unlock``
   core stops               both record checks removed, odd     ``core stop 0.031 us after the unlock``
   bit 8 in core_clk        record and stop checks removed,     ``core reset flag (STATUS bit 8) set in core_clk
                            odd                                 0.053 us after the unlock``
   bit 8 in ctrl_clk        the status input forced set for     ``STATUS bit 8 set at the register bank 8.026 us
                            one ctrl cycle, even                after the unlock``
   ``STATUS`` read          ``+audit_plant=3``                  ``STATUS reads 000001bf after the PLL A lock
                            ``+audit_plant_mask=100``, even     returned``
   =======================  ==================================  ================================================

With the record, stop and core_clk checks removed, the ctrl_clk check did
not fail the odd scenario, because the reset ended inside the ctrl reset.
That run ended at the scenario's time-out of 1,000 us, with chunk 5 of the
lost file refused with ``NOT_OPEN`` again and again.

3.12 Transmitter resets and resend requests
-------------------------------------------

``smoke_reset_tx_in_frame`` stalls the acknowledgements for 10 us from 1 us
after the first chunk of ``smoke_basic``, so that the transmit FIFO holds
the return stream and the resend at the end of the stall sends it in
48-word frames back to back. The smoke cases have no slot whose output
outruns the link, so the stall is what fills the frames. The testbench
reads ``STATUS`` during the stall and times the tx reset command from the
header of a full frame, so that the reset reaches the pads half a frame
after a later header. The latency from the last SCK edge of the command to
the first reset word at the bridge is taken as 130 ns. From the command
on, the bridge compares every word with the TRAIN sequence, inside a frame
as well as outside. The frame that the reset cuts keeps the bridge's
framing for the rest of its count, so the words that follow the reset fall
inside it and the bridge's own alignment logic does not see them. The run
requires the following:

- ``STATUS`` bits 3 and 4 set before the reset, and bit 3 set in every read
  after it until the link is up again;
- a bad CRC on a 48-word frame after the command, which shows that the
  reset cut a full frame;
- no four TRAIN words in order from the device, from the command to the end
  of the run;
- every record bit-exact and the final checks, as in every run.

``smoke_snapshot_tx_odd`` and ``smoke_snapshot_tx_even`` hold the second file
of ``smoke_basic`` until the first has ended. The bridge corrupts one
return word early in the first file (``+corrupt_at_us``), so the resend
count is not zero. The testbench then writes the snapshot bit of
``CONTROL`` once or twice (``+snapshot_tx_reset``) and reads the eleven
counters. The second file is released, and once it has been returned the
counters must still read as the snapshot. A tx reset is commanded, and once
``STATUS`` shows the link aligned both ways the counters are read again
with no snapshot command between. Every counter must read as the snapshot.
A last snapshot command and a read of 0x0019 must then show that the
words-sent count has moved on, without which the check would show nothing.

``smoke_resend_pair`` places two resend toggles word by word in the
bridge's idle words. The receiver takes R and the resend bit from every
idle word, one word per rx_clk cycle, so the spacing on the pads is the
spacing at the register in front of the two ``cdc_value`` crossings, and
the pins can place the toggles without a unit bench. The testbench reads
the resends counter (0x0017) after a snapshot command. The bridge then
shows a frozen R in its idle words and trailers while it takes at least
five more words, and then refuses every frame beyond its own R, here called
R_latest, so that the device holds words to resend. The bridge sends no
chunk and makes no toggle of its own until the counter has been read again.
Once no frame has come for 2 us, the idle words carry the frozen R for 32
more words and then the sequence below.

.. table:: Resend toggles of smoke_resend_pair

   ========================  ==============  ===========
   Idle word                 R               Resend bit
   ========================  ==============  ===========
   first                     R_latest - 4    unchanged
   second                    R_latest - 2    toggled
   third and fourth          R_latest - 2    toggled
   fifth and after           R_latest        toggled back
   ========================  ==============  ===========

The first frame within 4 us of the second toggle must start at R_latest, no
frame may come below R after it, and the counter must have moved by one.
With the move of R four words ahead of the first toggle
(``+resend_pair_lead=4``) or with the toggles 64 ns apart
(``+resend_pair_gap=8``) the run passed on commit 1aa36c2, with one resend
from R_latest 0.74 to 0.76 us after the second toggle.

On commit 1aa36c2 the four runs fail as listed below.

.. table:: Transmitter checks seen to fail on commit 1aa36c2

   ===========================  ==========================================================
   Scenario                     Failure
   ===========================  ==========================================================
   ``smoke_reset_tx_in_frame``  the reset cut the frame at offset 288 after 25 payload
                                words, then ``TRAIN sequence from the device 0.338 us
                                after the last SCK edge of the tx reset command``,
                                ``STATUS`` 0x7F before and 0xBF after
   ``smoke_snapshot_tx_odd``    ``0x0019 reads 599 where the snapshot read 472``
   ``smoke_snapshot_tx_even``   ``0x0017 reads 0 where the snapshot read 1, 0x0019 reads 0
                                where the snapshot read 472``
   ``smoke_resend_pair``        ``no frame within 4 us of resend toggles 24 ns apart (R
                                391, then 393 with the toggle, then 395 with it back): no
                                resend``, resends counter moved by 0
   ===========================  ==========================================================

The four runs passed in a copy of the same design with trial changes to
``csv_top`` and ``link_tx``: the alignment synchronizer and both halves of
the transmitter's counter snapshot reset by the ctrl reset alone, the first
training sequence after a tx reset chosen from the alignment, and the
resend bit taken to tx_clk through its own synchronizer. The copy is not
part of the repository.

3.13 Refusal floods
-------------------

A refused chunk of one byte takes three link words, so the bridge can
send one every 24 ns. The flood runs check that every refused chunk gets
its ``ABORT`` record when refusals come faster than the abort list
drains, and that an rx or core reset completes while the list is full.

With ``+flood_chunks=n`` the bridge sends n one-byte chunks back to back
once E has settled, taking their kinds in turn from ``+flood_kinds``.
Each chunk is a header, one payload word and a trailer. The kinds are
built as the table shows.

.. table:: Refused chunks of a flood

   ============  ==================  ==================================================
   Kind          Sequence            Header
   ============  ==================  ==================================================
   ``DUP``       E-1 down to E-n     neither first nor last, file and slot of the last
                                     committed chunk, n from ``+flood_dup_depth`` (7 by
                                     default)
   ``GAP``       E+1 to E+5          first and last, a new file
   ``SLOT_OFF``  E                   first, slot 2, which the case leaves disabled
   ``NOT_OPEN``  E                   not first, file of the last committed chunk, no
                                     file open
   ============  ==================  ==================================================

At the end of the run the ``ABORT`` records of the flood are counted by
sequence and reason. Every sequence must get exactly one record for each
chunk sent with it, with the reason of the chunk's kind, except that
``LIMIT`` may take the place of ``SLOT_OFF`` or ``NOT_OPEN`` at E. The
aborted chunks counter is read with a snapshot command before the flood
and at the end, and in a flood without a reset it must have risen by n.

``smoke_flood_75mhz`` and ``smoke_flood_90mhz`` send 1,100 chunks once
the one file of ``smoke_timestamps`` has been acknowledged, with ``DUP``
at E-1 to E-3. The abort list passes one entry a core cycle (13.3 ns at
75 MHz), and the flood sends a chunk every 24 ns (specification, section
7.4). The word
``@core_75mhz`` in ``tb/scenarios.txt`` makes ``tb/run.py`` build the
device a second time with ``CORE_75MHZ`` set through the define
``TB_CORE_75MHZ``. The build is kept in ``build/tb/device_75mhz`` beside
the 90 MHz one, and each is rebuilt only when its sources or flags change.
It exists only under Verilator on the RTL, so such a run fails to start
in the Icarus, stand-in and gate-level runs. ``smoke_neg_flood_counter``
inverts bit 0 of the counter as read at the end and must fail on it.

In the ``smoke_stale_`` runs the bridge takes every return frame but
keeps sending the R it had before the traffic (``+stale_ack``). Their
case, ``smoke_fifo_full``, is one file of 750 bytes in 10 chunks on three
text columns, mostly empty lines. An empty line is a row of four words,
so the file's 2,229 words of records exceed the 2,048 words of the
transmit FIFO. The FIFO therefore fills while the file is open, and the
packer stops with every chunk committed. Once E and the return stream
have been still for 10 us, the bridge sends 80 ``DUP`` chunks at E-1 to
E-7, waits 1 us so that a clock loss cuts no refusal still in the
receiver, and gives the run's event. It sends its true R again 20 us
after the event. The run fails at once if the file has already ended or
fewer than 2,000 words are held beyond the old R when the flood starts.

.. table:: Stale acknowledgement runs

   ===========================  ==========================================
   Scenario                     Event after the flood
   ===========================  ==========================================
   ``smoke_stale_reset_core``   core reset command (``CONTROL`` bit 2)
   ``smoke_stale_reset_rx``     rx reset command (``CONTROL`` bit 0)
   ``smoke_stale_link_loss``    forwarded clock stopped for 5 us
   ===========================  ==========================================

Each run then requires the following:

- the device sends TRAIN after the event and is trained again within
  110 us of the true R (``+retrain_within_us``);
- all 80 ``DUP`` records arrive within 100 us of that training
  (``+records_within_us``);
- after the core reset the file's ``FILE_LOST`` comes before every one of
  them, and the file sent again from its first chunk returns bit-exact,
  while after the rx reset and the clock loss the file completes
  bit-exact;
- every chunk in flight at the event gets one ``ABORT`` after a core reset
  if it is at or above E, none below, and at most one after the other
  events, and the abort audit agrees with the records.

4. Unit benches
===============

The unit benches in ``tests/unit`` run under Verilator.

.. table:: Unit benches

   ==================  ===============================================================
   Bench               Checks
   ==================  ===============================================================
   ``decimal_cast``    values and reasons from the model, exact latency
   ``date_cast``       every month end of every year, 29 February, exact latency
   ``timestamp_cast``  values and reasons from the model for every form, scale, tie, limit
                       and range fault, a field every cycle, date results forwarded one
                       cycle later, exact latency, resets with casts and forwards in flight
   ``chunk_scanner``   summaries for both entry states against an independent model
   ``parse_lane``      queue words for all three head modes against the model's dialect,
                       every bit of row end words, timed chunks against the cycle rule,
                       timestamp columns with date and timestamp results in consecutive
                       cycles, every cast leaving its caster after ``CAST_LATENCY``, words
                       reserved outside the queue at most ``CAST_LATENCY`` + 3
   ``link_tx``         frames, CRC checked again with zlib, offsets, R, resends, the resend
                       hold, resets, a loss of alignment in the cycle in which a frame opens
   ``regbank``         QSPI transfers at 6.25 MHz, every register, a cut transfer
   ``packer``          records from the packer rules, commits on record ends, beats,
                       a full transmit FIFO, the stop before a core reset, counters,
                       ``ABORT`` records against the entries popped, one ``ABORT`` a cycle
   ==================  ===============================================================

4.1 Packer bench
----------------

The packer bench (``tb_packer.sv``) drives the packer alone. Its generator
(``gen_packer.py``) writes orders and lane queue words and works out the
records from the packer rules of the specification (section 9) and the
record formats of the interface document (section 6). The lane words carry
random bytes past each text's length, which the packer must clear. The
bench shows lane words and orders at rates that change in phases, and
models the transmit FIFO with ``tx_space`` equal to its capacity less every
word written and not yet read. The reader takes committed words at 0 to 2
a cycle and pauses for up to 3,000 cycles at a time.

The bench's order source stands in for the resolver's order head. Each
entry is shown after a delay counted from the pop of the entry before it,
and the delay is drawn one pop early, so the source knows in the cycle of
a pop whether the next entry is loaded then. On ``next_abort_valid`` and
the ``next_abort_*`` fields it offers the entry that its next head load
takes, if that entry is an ``ORD_ABORT``. With a head shown, that is the
entry after it when its delay is zero. With no head shown, it is the entry
whose delay ends in the cycle. In all other cycles ``next_abort_valid`` is
low and the fields carry random values. The case groups are listed below.

.. table:: Packer bench groups

   =================  ============================================================  ==========
   Group              Cases                                                         FIFO words
   =================  ============================================================  ==========
   ``shapes``         26 files on slots of 2, 3, 16 and 32 columns: scalar pairs    2,048
                      and singles, text of 1 to 32 bytes, the ``_END`` kinds,
                      ``QW_ROW_END`` after a value word, rows split across chunks,
                      short rows, the header flag, ``ORD_ABORT`` and
                      ``ORD_FILE_LOST``
   ``faults``         one fault in half of the rows: a repeated, skipped or         2,048
                      renumbered column, a pair with no column left for its
                      second result, a column past the slot's columns (with its
                      ``QW_TEXT_2``), an ``_END`` word naming a wrong column
   ``forced_commit``  2,000 rows of 2 words with a longer row now and then, lanes   2,048
                      always ready, FIFO read at 2 words a cycle
   ``small_room``     rows up to 161 words (32 text columns of 32 bytes)            192
   ``header_only``    slots without projected columns, with and without the         2,048
                      header flag, two files of 65,537 written rows
   ``stop``           160 segments, each stopped and reset at cycle 20 to 400       2,048
   ``row_end_pairs``  ``QW_ROW_END`` words of count 2                               2,048
   ``rate_0``,        one file of 1000 rows for each of eleven shapes of the        2,048
   ``rate_1``         packer cycle table, lanes always ready, FIFO read at 2
                      words a cycle
   ``abort_runs``     40 files with runs of 1 to 60 ``ORD_ABORT`` entries between   192
                      chunks, after last chunks and after ``ORD_FILE_LOST``,
                      orders mostly back to back, FIFO read slowly so that the
                      record list fills inside runs
   ``abort_stop``     120 segments of files and ``ORD_ABORT`` runs, each stopped    2,048
                      and reset at cycle 5 to 300
   ``abort_rate``     four runs of 200 to 300 ``ORD_ABORT`` entries back to back    2,048
                      between files, lanes and orders always ready, FIFO read at
                      2 words a cycle
   =================  ============================================================  ==========

The bench checks the rules below on every beat. A group fails if it
reaches no record started in the second word of a beat (``shapes``,
``faults``, ``forced_commit``, ``small_room``, ``stop`` and
``abort_runs``), no forced commit (``forced_commit``), no two-row beat
(``row_end_pairs``), no ``ORD_ABORT`` popped in the cycle after another
(the three ``abort`` groups), or no ``ORD_ABORT`` offered at the pop of an
``ORD_ABORT`` and left unpopped in the next cycle (``abort_runs`` and
``abort_stop``).

* Every word equals the expected word at its place, so nothing is lost,
  added or reordered.
* ``tx_commit`` is set exactly on the beats whose last word ends a record.
* A word written alone ends a record.
* A record starts beside the end of the record before only if fewer than
  eight beats have passed since the last commit.
* A one-word record never shares its beat with the record after it, except
  as the first row of a ``QW_ROW_END`` of count 2.
* The FIFO never holds more words than its capacity.
* The n-th ``ABORT`` record committed in a group equals the record of the
  n-th ``ORD_ABORT`` entry popped, and is committed after that pop.
* In the ``rate`` groups, rows 100 to 900 of each file are written within
  800 times the row cycles of the packer cycle table (specification,
  section 13.6), plus one cycle for the beat phase.
* In ``abort_rate``, a run of n records is written within n + 3 cycles,
  from the write of its first record to that of its last.
* At the end of each group, ``rows_written``, ``files_ended``,
  ``files_lost`` and ``nulls_written`` equal the rows, ``FILE_END`` and
  ``FILE_LOST`` records and null columns committed, and as many ``ABORT``
  records are committed as ``ORD_ABORT`` entries were popped.

In the ``stop`` group, ``stop_request`` rises at a random cycle and is held
for 4 to 203 cycles after ``stopped``, with the FIFO read at 2 words a cycle
in half of the stops. ``stopped`` must rise within 1,024 cycles, with every
word written also committed, and nothing may be written or ordered while
it is high. Each ``FILE_END`` or ``FILE_LOST`` order taken must have its
record committed, no file still in flight may have one, and every
``ORD_ABORT`` taken must have its ``ABORT`` committed. The bench then resets
the packer for 16 cycles, drops the FIFO words not committed, and gives
``ORD_FILE_LOST`` with reason ``CORE`` for each file still in flight,
oldest first. The abort list is kept through a core reset, so the run of
``ORD_ABORT`` entries at the head that were not popped follows them. A
record finished in the cycle before ``stop_request`` may be sent or
dropped, so the bench cannot tell whether such a record was rightly sent.

The ``row_end_pairs`` group gives ``QW_ROW_END`` words that carry two row
ends, on slots without projected columns: ``length[1:0]`` holds the number
of row ends (1 or 2, 0 meaning 1), ``extra`` the first row's extra flag and
``length[4]`` the second row's. Both header-only rows must be written in
one transmit beat, unless the first is a file's dropped header row. The
group runs as its own bench, ``packer_row_end_pairs``.

On commit 40b46a9, ``packer`` passed with 624,248 checks in 36 s from an
empty build folder (generation, Verilator build and run), and every timed
shape took exactly its claimed cycles. ``packer_row_end_pairs`` failed at
the first word of count 2 of its first file, where the packer wrote one
row. With ``--plant`` (one expected word changed) the bench failed at that
word. The planted-fault row M012 on the packer, whose check is this bench,
was caught.

In copies of the packer changed by hand, the bench failed with each of
these changes: a join limit of 9 beats, a FIFO margin of 2 words, every
beat committed, no commit on a lone last word, a lone word inside a
record, ``tx_commit`` held high, the header flag ignored, ``MISSING``
coded as ``LONG``, text bytes kept one past the length, a pair's second
result kept with no column left, an input stage of one entry (which
doubled the cycles of the timed rows), a word taken from a lane that
showed none, ``order_ready`` held high or raised while stopped, ``files_ended``
counting ``FILE_LOST``, and ``stopped`` never raised, toggling, raised in
the middle of a record, raised with a beat in the read pipeline, or
letting words out. It passed with three changes to the stop condition:
without the wait for a record on its way into the record list, which the
rules above allow, and without the terms for the output register and the
empty open record, which change nothing at the ports.

The checks that no change above reached were seen to fail on inputs
changed by hand: the one-word beat rule on an expected stream that split
two-word rows into two records, the two-row beat coverage on a stream
without two-row flags, and the stop's order and record checks with the
bench's record of orders taken moved to the show of an order or left
uncleared.

On commit 93d01de, ``packer`` passed with 686,556 checks in 9 s from an
empty build folder, and ``packer_row_end_pairs`` with 3,055 checks. Every
``abort_rate`` run was written at exactly one record a cycle. With
``next_abort_valid`` tied low at the packer's port in the bench, the packer
takes an ``ABORT`` every two cycles, and the bench failed: each
``abort_rate`` run took twice its cycles, and the three ``abort`` groups
saw no ``ORD_ABORT`` popped in the cycle after another. The cycles of the
four runs, from the first record to the last, are listed below.

.. table:: ``abort_rate`` runs with and without the ``ABORT`` fast path

   =======  ======  ======  ===================================
   Records  Limit   Cycles  Cycles, ``next_abort_valid`` low
   =======  ======  ======  ===================================
   267      270     266     532
   287      290     286     572
   253      256     252     504
   248      251     247     494
   =======  ======  ======  ===================================

In copies of the packer changed by hand, the bench failed with each of
these changes to the fast path: the record built from the head entry
instead of ``next_abort_*``, the next ``ABORT`` written and not popped, or
popped and not written, and the fast path taken with the record list full.
The check of each ``ABORT`` record against the entries popped, the check
that it is committed after its pop and the count at the end of a group
each failed on at least one of them.

4.2 Transmitter bench
---------------------

The transmitter bench (``tb_link_tx.sv``) runs ``tx_fifo`` and ``link_tx``
with the core clock at 75 MHz, the slower of the two, against a bridge
model that checks every frame and takes a random part of them as bad. In
17 settled rewinds the first frame must start exactly at R. Fourteen of
them are linked resends, in which R and the toggle leave one rx_clk
register through the crossings of the top level, after R moved one word
1 to 14 rx cycles earlier, so that R's crossings are still busy. Every
rewind for a resend that no training preceded must also come at least 27
tx cycles after the last toggle reached the transmitter, which covers the
resend hold of 22 cycles that the specification derives (section 10.3) and
three register stages. The toggle crosses as in the top level, as a Gray
count of its edges.

In copies of ``link_tx`` at commit ace51ef, with the bench of the same
commit, the bench passed with holds of 23 and 5 cycles and failed with 4.
The bench with the timed hold fails with a hold of 23 (the first rewind
came 26 tx cycles after its toggle) and passes with 24, whose earliest
rewind came after 27 cycles. With the hold of 63 of the design it passed
with 453,951 checks, 158 rewinds timed and the earliest 66 cycles after its
toggle. With the timed hold switched off, the linked resends at 75 MHz
failed with holds of 5 and 6 cycles and passed with 8, 12 and 16.

The bench also drops the receiver's alignment, and then the far side's, at
a tx clock edge before which the transmitter's ``open`` is set, so that the loss
meets a frame that opens. The frame must follow its header whole and the
training come after it. On the transmitter of commit b40d17e, which took
the branch for training in that cycle, the bench failed (a frame at offset
67,350 whose trailer was a training word); it passes on 9b01a74. The bench
counts both drops and fails if either is missing.

5. Rate bench
=============

5.1 Environment
---------------

The rate bench (``tb/rate/tb_rate.sv``) runs ``csv_top`` under Verilator
with ``link_rx_phy`` and ``link_tx_phy`` replaced by word-level models with
the same ports (``tb/rate/rate_phy.sv``), so the link carries one 64-bit
word every 8 ns and the rest of the design is built unchanged. The core
clock comes from the PLL model at 90 MHz, or at 75 MHz in the build with
``RATE_CORE_75MHZ=1``, and the bench measures it. The bench's bridge loads
the schemas over QSPI, sends each chunk as soon as its sequence is below L,
returns R in every inbound idle word and trailer, and compares every
returned word with the model's ``expected.memh``. It accepts a frame only
at the offset that follows the last one, so a lost, repeated or reordered
word fails the run.

By default the bridge puts a frame into R as soon as its trailer arrives,
and both the link clock and the 25 MHz oscillator are nominal. The options
below make it behave like a real bridge. The oscillator offset moves every
PLL output, that is ``tx_clk``, ``core_clk`` and ``ctrl_clk``, while the
link offset moves ``rx_clk`` and the inbound words. E and L are acted on at
once in every case.

.. table:: Bridge options of the rate bench

   ====================  =======  ==============================================================
   Plusarg               Default  Effect
   ====================  =======  ==============================================================
   ``+turnaround_ns=T``  0        R covers a frame only T ns after its trailer reached the bridge
   ``+link_ppm=P``       0        link clock P ppm above its 125 MHz (negative is slow)
   ``+osc_ppm=P``        0        oscillator P ppm above its 25 MHz (negative is slow)
   ====================  =======  ==============================================================

5.2 Cases
---------

``tb/rate/gen_rate.py`` writes the cases below from fixed seeds. Every file
is many times the input that the eight chunk windows, the four result
queues and the transmit FIFO can hold between them (about 200 KiB), so the
figures are those of the steady state. Output/input counts every word of
the return stream, markers included.

.. table:: Rate cases

   ==================  ======  =====================================================  ============
   Case                Size    Rows                                                   Output/input
   ==================  ======  =====================================================  ============
   ``equal``           16 MiB  20 decimals, 4 dates and 8 texts projected, 5 texts    1.000
                               not, 328 bytes
   ``scalar1``         16 MiB  1 decimal projected, 1 text not                        0.80
   ``scalar1_close``   16 MiB  1 date projected, 1 text not                           0.98
   ``scalar2``         16 MiB  a decimal and a date projected, 1 text not             0.80
   ``scalar2_close``   16 MiB  a date and a decimal projected, 1 text not             0.98
   ``scalar3``         16 MiB  a date and 2 decimals projected, 1 text not            0.80
   ``scalar3_close``   16 MiB  2 decimals and a date projected, 1 text not            0.98
   ``short_text``      16 MiB  1 projected text of 0 to 6 bytes in one file, 2 in     0.89
                               the next
   ``wide256``         16 MiB  256 input columns of 0 to 4 bytes, 5 projected         0.078
   ``alternating``     16 MiB  4 files whose chunks alternate between 11 short        0.67
                               scalar columns (output 1.33 times the input) and the
                               same columns with 1.2 to 1.8 KiB of unprojected text
                               (0.06)
   ``expansion``       2 MiB   16-byte rows, 1 text and 20 ``MISSING`` columns        12.0
   ``empty8``          4 MiB   1 unprojected field, then 8 empty scalar columns,      1.000
                               72 bytes
   ``empty16``         4 MiB   the same with 16 empty scalar columns, 136 bytes       1.000
   ``empty32``         4 MiB   the same with 32 empty scalar columns, 264 bytes       1.000
   ``no_projected``    4 MiB   2 unprojected texts, no projected column, 8 bytes      1.000
   ``pairs16``         4 MiB   16 pairs of a decimal and a text of 1 to 8 bytes,      0.994
                               392 bytes
   ``scalar16``        4 MiB   12 decimals and 4 dates, 136 bytes                     1.000
   ``ones32``          4 MiB   1 unprojected field, then 32 one-byte decimals,        1.000
                               264 bytes
   ``empty_lines``     4 MiB   no projected column, a 100-byte row followed by 13     0.992
                               empty lines
   ``stamps``          16 MiB  3 timestamps of mixed forms, 20 to 33 bytes a field,   0.390
                               82 bytes
   ``stamp_days3``     16 MiB  3 date-alone timestamps, 33 bytes                      0.970
   ``stamps_mixed``    16 MiB  2 decimals, a date, a text and 3 timestamps            0.597
                               projected, 1 text not, 120 bytes
   ``stamp_days1``     4 MiB   1 date-alone timestamp, 11 bytes                       1.455
   ``stamp_days2``     16 MiB  2 date-alone timestamps, 22 bytes                      1.091
   ==================  ======  =====================================================  ============

The scalar columns of every case hold empty fields, syntax errors, rounding
ties and impossible dates among their values, so nulls are part of the
stream. The date-alone timestamps keep their rows at a fixed length, so they
hold impossible and malformed dates but no empty field and no fraction. A
heavy chunk of ``alternating`` holds about 225 rows and needs more
than 1,300 result queue words, more than the 1,024 that a queue holds, so
its lane stalls whenever the packer is draining another lane. A light chunk
needs about 80 words, so the lanes finish out of step.

The six cases from ``empty8`` to ``scalar16`` are the slowest shapes of the specification's budgets,
each at output equal to input, and every row of a case has the same length.
The ``empty`` rows are the slowest fitting rows for a lane (specification,
section 13.1). Their length is a multiple of four, so every row starts on a
4-byte group boundary. ``no_projected`` and ``pairs16`` are the slowest
shapes for the packer, 8.0 and 12.25 bytes a cycle, and ``scalar16`` gives
the 17-word records of section 13.6. The budgets of the specification
(sections 13.1 and 13.6) give the rates below, and every case is above the
target at both clocks. The smallest margin is that of ``pairs16`` at
75 MHz, 2%.

.. table:: Budgeted rates of the shape cases

   ================  ==============  ==============  ==========================
   Case              90 MHz          75 MHz          Limit
   ================  ==============  ==============  ==========================
   ``empty8``        1,296 MB/s      1,080 MB/s      lane, two field ends a cycle
   ``empty16``       1,288 MB/s      1,074 MB/s      lane
   ``empty32``       1,284 MB/s      1,070 MB/s      lane
   ``no_projected``  1,440 MB/s      1,200 MB/s      lane, 4 bytes a cycle
   ``pairs16``       1,103 MB/s      919 MB/s        packer, 12.25 bytes a cycle
   ``scalar16``      1,359 MB/s      1,133 MB/s      packer, 15.1 bytes a cycle
   ``ones32``        1,159 MB/s      966 MB/s        lane
   ``empty_lines``   1,291 MB/s      1,076 MB/s      lane, two row ends a cycle
   ================  ==============  ==============  ==========================

``ones32`` holds the slowest fitting row of the specification (section
13.1). ``empty_lines`` is the file of review row DR-28, whose empty lines
are rows that do not fit alone. Two of its row ends share a lane cycle
(section 8.1), and its rate is the lane bench's timed chunk of this file,
4,568 cycles for 16,384 bytes at commit 5df8a35.

Where a budget is above 960 MB/s, the inbound payload rate of the link sets
the rate instead. At the start of a file the buffers fill at the link rate,
so in a 4 MiB file the whole-file rate of a case that runs slower than the
link is 1% to 2.5% above the rate of its middle half, and the middle half
decides.

5.3 Bridge runs
---------------

Three cases run again with the bridge options, on shorter files: ``equal``
(4 MiB) for output equal to input, ``expansion`` (1 MiB) for a return link
that is full, and ``empty32`` (4 MiB) for the slowest fitting row. Each
takes the four bridges below and is judged as the case itself.
``equal.turn25us`` (2 MiB) holds R back for longer than the transmit FIFO
covers. The specification (section 13.3) derives a round trip of 1.98 us
with a turnaround of 1 us and a rate that holds up to a turnaround of
14.1 us. At 25 us the FIFO fills, the packer and then the lanes stop, and L
must hold the bridge back. That run is judged on loss and on the hold, not
on its rate. The bridge runs take the slowest core clock that is selected,
which is 75 MHz unless ``make rate`` is limited to 90 MHz.

.. table:: Bridges of the bridge runs

   =============  ==========  ===========  =================  =============================
   Bridge         Turnaround  Link clock   Oscillator         Judged on
   =============  ==========  ===========  =================  =============================
   ``turn1us``    1 us        nominal      nominal            rate of the case
   ``turn10us``   10 us       nominal      nominal            rate of the case
   ``link_fast``  1 us        +100 ppm     -100 ppm           rate of the case
   ``link_slow``  1 us        -100 ppm     +100 ppm           rate of the case
   ``turn25us``   25 us       nominal      nominal            no loss and a held bridge
   =============  ==========  ===========  =================  =============================

5.4 Figures and pass rules
--------------------------

The bench measures the committed input, that is the bytes of every chunk
that E has passed. It gives the rate over the whole file, from the first
chunk sent to the last commit, and over its middle half, from E reaching a
quarter of the chunks to E reaching three quarters. It also gives the rate
of returned words over the same spans, the time in which the bridge held
a chunk back only because its sequence was not below L, and the most
words that the bridge had received but not yet acknowledged in R.

A case with an output/input of 1 or less passes when the committed input
reaches 900 MB/s over the whole file and over its middle half. The
expansion case passes when the returned words reach 900 MB/s, against the
960 MB/s payload limit of the link, over the whole stream and over the
middle half, and L holds the bridge back for at least half of the span.
``stamp_days1`` and ``stamp_days2`` expand only slightly. A full return
link holds a sender of the same payload rate for ``1 - 1/r`` of the span at
an output/input of ``r`` (31% and 8%), so they pass on the same output
rates and a hold of at least half of that share.
``equal.turn25us`` passes when L holds the bridge back at all. Every run
must return exactly the expected words, measure its core clock within 1%
of the nominal, measure the link clock and ``tx_clk`` within 10 ppm of the
offsets asked for, report the turnaround asked for, and print nothing that
``tb/rate/run.py`` does not recognize. A time-out, a missing figure or an
unrecognized line fails the run.

A run named with its core clock in the ``EXPECTED_MISSES`` list of
``tb/rate/run.py`` that misses a rate prints ``MISS`` with its figures and
does not fail, and such a run that meets the target fails, so the list must
be emptied once the design is fixed. Any other failure of a listed run
fails it as usual. The list is empty. It held ``empty_lines`` at 75 MHz
until the row ends of a slot without projected columns were paired in the
lane (commit 5df8a35), which the list then failed as a listed run that
meets the target.

.. table:: The listed run before and after the row-end pairs

   ===============  ========  =======  ==========  ===========  ======
   Run              Core MHz  Commit   Input MB/s  Middle MB/s  Result
   ===============  ========  =======  ==========  ===========  ======
   ``empty_lines``  75        0f3c6d4  902.4       891.9        MISS
   ``empty_lines``  75        5df8a35  959.6       959.6        PASS
   ``empty_lines``  90        5df8a35  959.6       959.7        PASS
   ===============  ========  =======  ==========  ===========  ======

``make rate`` runs every case at both core clocks and the 13 bridge runs
at 75 MHz, 61 runs, six simulators at a time, longest first.
``make rate CLOCKS=75`` or ``CLOCKS=90`` runs the cases and the bridge runs
at that clock only (37 runs), which is what the release of one grade
needs. ``python3 tb/rate/run.py --only RUN`` runs one case or bridge run,
``--list`` prints the runs, and ``--turnaround-ns``, ``--link-ppm`` and
``--osc-ppm`` replace the bridge of every selected run. The target prints
one line per run with both input rates, the output/input, the output rate,
the share of the span held by L, the most unacknowledged words and the
result, which names the first rule that failed.

6. Checks of the checks
=======================

Every check was seen to fail on a bad input once. CI also plants faults in
copies of the design, the constraints and the flow (``tests/mutation``) and
fails unless each is caught.
