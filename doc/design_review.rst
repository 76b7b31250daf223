.. ============================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ============================================================================

======================================
Silverside CSV accelerator: review
======================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it (DR-01 to DR-11). A second set of cases was raised on the plan later
(DR-12 to DR-16), the protocol models found two more (DR-17 and DR-18),
the caster design changed the caster count (DR-19), and the testbench and
the budgets found three more (DR-20 to DR-22). The later changes to the
result queue word and the packer, and the frame index in inbound headers,
were reviewed in the same way (DR-23 to DR-27). Every finding up to DR-22
changed the specification. DR-23 and DR-24 are fixed.
DR-25 and DR-26 are fixed by rules in the interface document, and DR-27
by the corrected row shape table. The change that ends an empty projected
field with the field before it, pairs the row ends of a slot without
projected columns and lets the packer write two header-only rows a beat
was reviewed by reading its RTL and by simulation (DR-28 to DR-32, and
section 2). The drain of the descriptor path at a core stop and the abort
list kept through the core reset were reviewed by reading and simulation
(DR-33 to DR-39, and section 2). The change that pairs the row ends of a
slot without projected columns inside a 4-byte group, which fixes DR-28,
was reviewed in the same way (DR-40 to DR-43, and section 2). Reading the
core reset command path for the fix of DR-36 found DR-44, and the
transmitter bench and the four-state run gave DR-45 and DR-46. The lane
bench with timestamp columns gave DR-47. The timestamp caster, its place in
the lane, the fix of DR-36 and the scale refusal of the schema store were
reviewed by reading and simulation (DR-48 and DR-49, and section 2). Every
row up to DR-49 is fixed or needs no change. The plan for timestamp columns
was reviewed by working cases through it before any design work (TS-1 to
TS-5), and each finding changed the plan. The plan for closure margins was
reviewed in the same way before its design work (CM-1 to CM-4), and each
finding changed the plan. The last column names the test or
run that shows the fix. The
README's status table says which of them have been run and passed.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 8 35 35 15

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - A one-chunk file ending ``2,3.75`` without a line break leaves its last row open for ever, or glues it to the next file.
     - The lane of a last chunk ends the open field and row at the chunk end, drops a final CR, and a quote still open makes the field ``QUOTE``.
     - cases ``last_record`` and ``dr_last_no_break``
   * - DR-02
     - high
     - A free-window count read one grant late lets the bridge send the next file's first chunk into no window.
     - E and L in every header and idle word. L never falls, and a chunk at or beyond L is discarded with ``LIMIT``.
     - ``chunk_protocol`` model, case ``dr_short_last_chunk``
   * - DR-03
     - high
     - An abort record queued behind 1.38 MB of twelve-fold rows reaches the bridge 1.43 ms late.
     - E travels in headers and idle words, so the retry point never waits behind rows.
     - case ``dr_expansion`` with a link loss
   * - DR-04
     - high
     - 8 KiB result queues stall the lanes, giving 720 MB/s at 90 MHz.
     - 16 KiB result queues read 128 bits wide.
     - full-length rate run
   * - DR-05
     - high
     - A core reset alone while rx writes a chunk lets a window be granted twice and a half row be sent.
     - A core reset forces an rx reset, every crossing resets both halves, and the transmit FIFO commits whole records.
     - ``reset_protocol`` model, scenario ``smoke_reset_core``
   * - DR-06
     - high
     - An rx reset zeroes E, a lost clock holds the heartbeat in reset, and a tx reset clears the resend state.
     - E is reloaded from the core, heartbeat and relock timer are outside the rx reset, and the resend state lives in the core domain.
     - scenarios ``smoke_reset_rx``, ``smoke_link_loss``, ``smoke_reset_tx``
   * - DR-07
     - medium
     - Tail entries indexed by window are overwritten when a later chunk lands in the same window first.
     - 16 tail entries indexed by sequence, each freed when the next chunk's lane has read it.
     - ``chunk_protocol`` model, case ``dr_stalled_head``
   * - DR-08
     - medium
     - A slot rewritten between two chunks of one file packs one row under two schemas.
     - The slot is latched at the first chunk, an open file makes its slot busy, and a chunk naming another slot is discarded with ``SLOT``.
     - scenario ``smoke_schema_busy``
   * - DR-09
     - medium
     - PLL A unlock left QSPI and registers on a glitching clock.
     - PLL A unlock resets tx and ctrl.
     - scenario ``pll_a_unlock``
   * - DR-10
     - medium
     - The scanner carry cannot close at 125 MHz on grade 7 with eight bytes a word in one loop.
     - Word summaries for both entry states without feedback, combined in a pipeline.
     - run ``ooc-scanner``
   * - DR-11
     - low
     - Resets were missing from the crossing list.
     - Reset rows added with their method and order.
     - crossing report of the routed design
   * - DR-12
     - high
     - A return frame hit by a bit error is lost. The bridge cannot ask again and the chunk is already below E.
     - The bridge acknowledges the return stream with R in inbound idle and trailer words. Words are freed only below R, and a resend toggle or retraining resends from R.
     - scenario ``smoke_tx_corrupt``
   * - DR-13
     - high
     - After a core reset E stays 41 and chunk 41 of the lost file is parsed from a cleared quote state.
     - E is kept, a non-first chunk of a file that is not open is refused with ``NOT_OPEN``, and every file in flight is reported lost.
     - ``reset_protocol`` model and its planted fault, scenario ``smoke_reset_core``
   * - DR-14
     - high
     - A commanded reset cleared asynchronously in a setup window loads a mix of bits into a kept pointer. An rx reset clears the descriptor write pointer while old entries are still readable.
     - Commanded resets first stop the logic next to kept state, kept pointers live in the core domain, and the rx reset drains the descriptor FIFO before it resets both halves.
     - scenarios ``smoke_reset_tx``, ``smoke_reset_rx``, ``smoke_reset_core``
   * - DR-15
     - high
     - L counts windows but not tail entries, so chunk 19 overwrites the tail entry that chunk 4's lane still needs.
     - ``L = E + min(W, T)`` with T the run of free tail entries from E.
     - ``chunk_protocol`` model and its first planted fault
   * - DR-16
     - medium
     - A first chunk naming a disabled slot is cast with a half-written schema.
     - A first chunk naming a disabled slot is refused with ``SLOT_OFF``, and a disable applies from the next file once ``DESC_MARK`` confirms it.
     - scenario ``disabled_slot``
   * - DR-17
     - medium
     - After an rx reset L still counts windows whose grants were flushed, so a chunk below L finds no window.
     - Windows granted before the reset are granted again before a chunk can arrive.
     - ``chunk_protocol`` model and its second planted fault
   * - DR-18
     - medium
     - A bridge that restarts a lost file while chunks are in flight, or ahead of a file in progress, loses the file in progress.
     - The bridge restarts a lost file only when E has settled, behind the rest of a file in progress.
     - ``reset_protocol`` model
   * - DR-19
     - low
     - Three decimal and two date casters a lane, each taking every third or second field, were planned for one field a cycle. The casters built take a field every cycle, so the extra ones would idle.
     - One decimal and one date caster a lane. The rate is unchanged at one projected field a cycle.
     - unit benches of the casters, run ``ooc-casters``
   * - DR-20
     - high
     - A bridge that cuts a chunk in mid-frame (for example after a tx reset makes it retrain) leaves the receiver one frame out of step, so every resend of the chunk is refused with ``LENGTH`` and the link hangs.
     - A trailer position without the end-of-frame marker, or a repeat of the current frame's header, cuts the frame and aborts the chunk with ``FRAME``, and the next header starts it again.
     - scenario ``smoke_reset_tx_traffic``
   * - DR-21
     - medium
     - A core reset cleared the counters, while the register map gives their reset as power-up or a ctrl reset, so the committed-chunk count no longer matched E.
     - Counters, ``LAST_ABORT`` and ``LAST_LOST`` clear only at power-up and on a ctrl reset.
     - scenario ``smoke_reset_core``
   * - DR-22
     - high
     - One scalar result per 144-bit queue word limits the packer to 8 bytes a core cycle when every projected column is a decimal or date, which is 720 MB/s at 90 MHz with output about the size of the input, and halves the queue's capacity.
     - Two scalar results of consecutive columns share one queue word, and the packer writes both in one cycle.
     - full-length rate run
   * - DR-23
     - high
     - Rows of 40 bytes whose output equals their input, a 35-byte unprojected text followed by four empty decimal columns. The lane spends a cycle on each projected field that ends in the same 4-byte group and one more on the row end, 14 cycles a row, so a 16 KiB chunk takes 5,727 cycles (2.86 bytes a cycle). Four lanes then carry 857 MB/s at 75 MHz, below the 900 MB/s target. Rows of one, two and three such columns give 960, 899.7 and 873 MB/s. The lane budget of the specification (section 13.1) assumes four bytes a cycle whenever the projected fields average four bytes, and its row shape budget (section 13.6) counts the packer only.
     - Fixed. The row end is issued with the last value word of its row (13 cycles a row), and an empty projected field now ends in the cycle of the field before it in its group (specification, section 8.1), so these rows take 11 cycles, 1,091 MB/s with four lanes at 75 MHz. The rows of eight, 16 and 32 empty scalar columns that stayed below 900 MB/s reach the inbound payload rate in ``make rate`` (cases ``empty8``, ``empty16`` and ``empty32``).
     - lane unit bench, timed chunk of 40-byte rows, and the rate cases ``empty8``, ``empty16`` and ``empty32``
   * - DR-24
     - low
     - A 16 KiB chunk of one-digit decimals and dates (``1,2024-01-01,`` and so on, 32 columns a row) takes 4,759 lane cycles, where four bytes a cycle and one projected field a cycle give 4,682. Each row end that shares a 4-byte group with a projected field end costs a cycle that the lane contract (specification, section 8.1) does not state. The output of these rows is larger than their input, so no rate target is missed.
     - Fixed. A row end is issued with the last word of the projected field that it ends, or of a projected field of its row that ends before it in the same group, and then costs no cycle. The lane contract (specification, section 8.1) counts the row ends that remain items. The chunks now take 4,681 cycles.
     - lane unit bench, timed chunks of decimals and dates
   * - DR-25
     - medium
     - Chunk 40 aborts with ``CRC`` in frame 3 while the bridge already sends chunk 41, which is refused with ``GAP``. On the abort record the bridge stops frame 2 of chunk 41 after 10 payload words and sends frame 0 of chunk 40. Inside a frame only index 0 of the same chunk is a header, so the receiver counts that header and its payload as the rest of the frame of chunk 41, finds no trailer marker, and then sees payload words outside a frame. The fourth of them is a framing loss, and the link retrains (about 224 us) where one resend was due.
     - Fixed in the interface document (section 3.2): the bridge sends every frame it starts whole, unless it trains or cuts the frame to send the same chunk again from index 0. The testbench bridge rewinds only between chunks.
     - scenarios ``smoke_cut_in_frame`` and ``smoke_cut_frame_edge`` for the allowed cuts, and ``smoke_abandon_frame`` and ``smoke_abandon_on_abort`` for a cut to another chunk, which retrains and recovers
   * - DR-26
     - medium
     - The bridge cuts chunk 40 after frame 10 and sends frame 0 again without training. The receiver ends the open copy with ``FRAME`` and accepts the new one. The interface document (section 4.1) has the bridge resend from E after an abort record. E is still 40 when that record arrives, so a bridge that acts at once cuts the new copy and sends frame 0 again, which causes another ``FRAME`` record. Chunk 40 never commits while the record comes back sooner than the 17.07 us that a full chunk takes on the link.
     - Fixed in the chunk protocol (interface document, section 4.1): an abort record of a chunk below E and the one ``FRAME`` record of a copy that the bridge cut and sends again start no resend. The testbench bridge does both.
     - scenario ``smoke_cut_frame_edge``, one ``FRAME`` record and no rewind
   * - DR-27
     - low
     - Rows of 16 scalar columns, 17 words a record. Each record reaches its last word after 8 beats without a commit, so the forced commit sends that word alone every time and no record is joined. A row takes 9 beats, eight of two words and the lone last word, not the 8.5 of the row shape table. That is 15.1 bytes a cycle, as the text below the table says.
     - Fixed in the specification's row shape table: 9 cycles and 15.1 bytes a cycle. The rate still holds, 0.111 rows a cycle against 0.088 needed at 75 MHz.
     - packer unit bench, row shape timing group (16 scalar columns), and the rate case ``scalar16``
   * - DR-28
     - medium
     - A slot without projected columns and a file made of one 100-byte row followed by 13 empty lines, repeated. Its output is 112 bytes for every 113 input bytes, so it fits the return link. Each empty line is a row end that no projected field carries, so it is an item of its own, and a group of four line feeds takes four cycles. A 16 KiB chunk takes 5,510 lane cycles (2.97 bytes a cycle), and four lanes carry 892 MB/s at 75 MHz (1,071 MB/s at 90 MHz). The row shape budgets (specification, sections 13.1 and 13.6) count only rows whose own output fits, and an empty line (one byte in, eight out) does not.
     - Fixed. In a slot whose ``out_columns`` is 0 a row end is now the partner of the row end item before it in the same group (specification, section 8.1). The first row end of the item joins a held ``QW_ROW_END`` of count 1 or opens one, and the partner closes that word or opens the next, so the item is issued in one cycle and the queue words are the same as before. Four empty lines in a group take two cycles, and a fitting file of such a slot reads at least 3.2 bytes a cycle (section 13.1). The lanes grew by 12 to 19 LUTs on grade 7, and lane 1 keeps 31 LUTs of its tenth of growth (section 2).
     - lane bench timed chunk of this file, 4,568 cycles (3.59 bytes a cycle, 1,076 MB/s with four lanes at 75 MHz) at commit 5df8a35, against 4,569 by the rule of section 8.1 with row end partners, and the rate case ``empty_lines`` at 75 MHz at commit 5df8a35, 959.6 MB/s over the whole file and the middle half, bit-exact
   * - DR-29
     - low
     - A commanded core reset while the return link is slow (a transmit FIFO of 64 words drained at about a quarter word a cycle). At cycle 897 of the stop 31 finished records are still held and are dropped, one of them an ``ABORT``. Its ``ORD_ABORT`` order was popped when the record entered the list, so the stream carries one ``ABORT`` record fewer than the orders taken (21 against 22) while the abort counter counts it. The specification (section 9.4) says that the files of dropped records are reported ``FILE_LOST`` after the reset, which holds for rows and ``FILE_END`` but not for ``ABORT``.
     - No change to the RTL. Popping ``ORD_ABORT`` at its commit would not help, because the order FIFO is cleared by the same core reset. The specification (section 9.4) and the README's known issues (next to the aborts lost at a core reset) must state that an ``ABORT`` record still held at cycle 897 is lost.
     - packer unit bench with a stop group on a 64-word FIFO, run outside the repository at commit 8bc7794. Its check of ``ABORT`` orders against ``ABORT`` records fails there. The bench's own stop group (2,048 words) never reaches cycle 897 with a record held.
   * - DR-30
     - medium
     - The packer unit bench lists its run ``packer_row_end_pairs`` as a known miss, because the packer it was written against read a ``QW_ROW_END`` of count 2 as one row. With this packer that run passes (228 two-row beats, 3,048 checks), and the unit runner fails every listed run that passes, so ``make test`` fails once the bench and this change are combined.
     - Fixed. ``packer_row_end_pairs`` is off the list of known misses, and the README no longer says that the packer has no unit bench.
     - ``python3 tests/unit/run.py --only packer_row_end_pairs`` on the combined tree
   * - DR-31
     - low
     - No case in ``tests/cases`` has a slot without projected columns or a run of four empty fields (``,,,,``), and no rate case has either. The two-row beat, the header row dropped from a pair, the partner fields and the paired row end are therefore checked only by the lane and packer unit benches, and the rates of sections 13.1 and 13.6 for these shapes only by timed chunks of the lane bench, never through the device.
     - Fixed. The cases ``bare_slot``, ``bare_slot_short``, ``empty_runs`` and ``empty_runs_short`` are in the full list, and ``no_projected``, ``ones32`` and ``empty_lines`` in ``make rate``. The proposal was that a generated case with a slot without projected columns (with and without the header flag), empty lines, and runs of empty fields cut at chunk edges must join the full list. Rate cases of 8-byte rows on such a slot and of the 264-byte rows of 32 one-byte decimals must join ``make rate``.
     - full list runs ``bare_slot``, ``bare_slot_short``, ``empty_runs``, ``empty_runs_short``, and the rate cases above
   * - DR-32
     - low
     - The README still describes the lane and packer before the change. Its known issue 2 says that a lane ends one projected field a cycle and lists rows of many empty scalar columns as a miss at 75 MHz, issue 3 gives 720 MB/s for 8-byte rows of a slot without projected columns, issue 7 does not say that the stop now waits for room until cycle 897, and issue 16 omits the cycle of a partner that opens a second queue word. DR-23 is still recorded as fixed in part. The test plan does not name the lane bench's partner, bare-slot and timed groups.
     - Fixed. The README's known issues and the test plan follow sections 8.1, 9.2, 9.4 and 13.1 of the specification. DR-23 is now fixed: its 40-byte row takes 11 cycles (1,091 MB/s at 75 MHz), and the slowest fitting row of section 13.1 keeps 966 MB/s.
     - lane bench timed chunks at commit 9920f5e (section 13.1 of the specification)
   * - DR-33
     - medium
     - A core reset while the return link is stalled, so that the packer pops no ``ABORT``, at 75 MHz. A flood of refused one-word chunks fills the abort list to 64 entries, the first core stop drains 48 waiting descriptors and the one in the resolver's stage, and 113 entries are kept through the reset. After the reset ``DESC_ABORT`` is held back, as section 7.4 of the specification intends, but the receiver is released and the descriptor FIFO fills again. The next core stop takes 15 descriptors, the list is then full at 128 entries, and the drain waits in ``RX_DRAIN`` for good. ``stopped`` never rises, crg resets the core after 1024 cycles, and 33 descriptors are cleared without ``ABORT`` records or counts. No kept register is being written when the time-out lands, because the held descriptor cannot be taken. The 64 entries that section 7.4 keeps free for the drain are free only at the first stop after the list has drained.
     - Fixed. The abort list holds 256 entries, and its intake limits (specification, section 7.4) leave room for the drain of a core stop after any number of rx reset sequences, so no drain waits for room. The receiver is released whatever the list holds, and a stopped receiver still takes R until its stop request falls, so an rx reset sequence that waits for room in its drain waits only for the bridge's R (specification, section 3.3).
     - device scenarios that stall the return link, fill the abort list with refused chunks and then reset the core or the receiver or stop the clock (verification document, section 3.2)
   * - DR-34
     - low
     - Section 3.3 of the specification says that the resolver raises its stopped flag when the receiver is in reset. ``stopped`` rises one cycle after the resolver asserts ``rx_reset``, which reaches ``rx_rst_n`` and ``rx_reset_core_n`` through ``rx_reset_hold`` in ``csv_top`` and ``rx_run`` in ``crg``. When the packer has already stopped, the rx reset and the core reset are therefore asserted after the same core_clk edge. In ``smoke_first_core`` the descriptor FIFO read half was still out of reset at the last edge before the core reset.
     - No change needed for function, because the receiver has stopped or timed out by then and the core reset forces the rx reset. The specification (section 3.3) now says that the flag rises once the rx reset is requested. If the stated order is wanted, ``core_stopped`` in ``csv_top`` can also require ``rx_reset_core_n`` low, which adds two cycles to the stop.
     - ``smoke_first_core``, which requires ``rx_reset`` from the resolver at the core reset
   * - DR-35
     - low
     - Section 7.4 of the specification takes a ``DESC_ABORT`` outside a stop only while the list holds at most 62 entries. ``abort_room`` is registered from pointers that move with the second word of an entry, so it lags two entries, and a flood of refusals leaves 64 entries. The reserve check lags the same way and stops the drain at exactly 128 entries, so the list never overflows.
     - No change to the RTL. 64 entries stay free, more than the 49 a drain can write (48 descriptors and a started chunk). The specification (section 7.4) now gives 64 as the most the list holds outside a stop.
     - resolver bench at 75 MHz, run outside the repository at commit 48879e1
   * - DR-36
     - low
     - Two core reset commands back to back. ``crg`` looks at the command pulse only in ``CORE_RUN``, so a command that arrives during the stop or the 16-cycle hold of a core reset is dropped without an error bit. A second command after the hold finds the receiver still in ``RX_HOLD``, and the resolver stops at once with nothing to drain.
     - Fixed. ``STATUS`` bit 8 shows a core reset under way, from the cycle after the stop begins until three core cycles after the hold. The register bank refuses a core reset command while it is set and sets ``ERROR.CORE_BUSY`` (bit 7), and the other commands of the write go out (interface document, sections 6.4 and 7.2, specification, section 3.3). The flag shows within 133 ns at 75 MHz, against 2.56 us between two QSPI writes. The reset sequence is unchanged, so the reset protocol model is unchanged. On grade 7 the register bank grew from 985 to 996 LUTs and crg stayed at 199 (``make unit-table GRADE=7``).
     - scenario ``smoke_reset_core_busy``, whose second command falls 2.5 us into a stop of about 10 us and which fails on the RTL of commit ace51ef (``ERROR`` reads 0 after it), and the register bank unit bench, which fails on a copy that passes the command on or sets no bit
   * - DR-37
     - medium
     - ``core_reset_burst`` and ``core_reset_burst_late`` were written for the flush. The core reset now lands 2.5 us after the start of the ``CONTROL`` write, so in ``core_reset_burst`` the burst is released after the reset and the device commits the second file's chunks 3 to 8 at E, while the bridge expects the first file sent again there and fails at record 0. ``core_reset_burst_late`` runs through: chunks 3 to 6 commit, chunks 7 and 8 get ``ABORT`` with ``CORE``, both files get ``FILE_LOST`` and are sent again bit-exact. It fails only on its own check that a descriptor was waiting when the reset cleared the FIFO, which the drain now prevents. The verification document (section 3.2) still describes the flush.
     - Fixed in the testbench. The bridge releases the burst relative to ``core_stop_request``, checks that every burst chunk reached the receiver before it stopped, and then checks the ``ABORT`` records, E and the counters as the specification gives them (section 3.3). Before this, the proposal was that the bridge release the burst relative to ``core_stop_request`` and hold every chunk until the reset is over, and the waiting check should become a check that the FIFO is empty at the reset and that each chunk of the burst not committed got ``ABORT`` with ``CORE``. The verification document follows.
     - ``core_reset_burst`` and ``core_reset_burst_late``, failing at commit 48879e1 and passing from commit 945b5ab
   * - DR-38
     - low
     - A core reset with the receive clock missing. The receiver stop times out after 1 us, and only descriptors already in the crossing are taken. Up to 16 descriptors in the receiver's own queue never cross, so their chunks get no ``ABORT``, except a chunk whose ``DESC_START`` crossed, which is still marked started and gets ``ABORT`` with ``CORE``. Section 3.3 of the specification counts those 16 among the descriptors taken.
     - No change to the RTL, because the files are reported ``FILE_LOST`` and sent again from E. The specification (section 3.3) now says that without a receive clock only the descriptors in the crossing are taken.
     - reading only
   * - DR-39
     - low
     - ``smoke_files`` with a core reset 5 us after traffic starts (``+reset=core +reset_at_us=5``), which is after the last chunk has committed. The main thread of ``tb_top`` sees the stream complete while the commanded reset has not yet raised ``scenario_busy``, and starts its final register report 5 us later. Its ``CONTROL`` write that takes the counter snapshot overlaps the ID read with which ``commanded_reset`` waits for QSPI after the reset, the write never reaches ``regbank``, and every counter reads 0. No reset of the device is involved. The same run passes once the main thread also waits for the commanded reset to end, with the counters of ``smoke_files``.
     - Fixed in the testbench (commit b7e2094). ``tb_top`` waits for the commanded reset task to finish before it declares the stream complete, and the QSPI tasks take a lock and fail a transaction that starts inside another. With the wait removed in a copy outside the repository, the run fails on the lock at the snapshot write.
     - scenario ``smoke_reset_late``, which checks the eleven counters of ``smoke_files``, passing from commit b7e2094
   * - DR-40
     - medium
     - Commit 5df8a35 fixes DR-28, but the records of the miss stay behind. The lane bench's cycle rule (``claimed_cycles`` in its generator) has no row end partner, so it claims 5,511 cycles for the timed chunk of DR-28, which takes 4,568, and the bench fails, so ``make test`` fails. ``tb/rate/run.py`` lists ``empty_lines`` at 75 MHz among its expected misses, and a listed run that meets the target fails. The README (status, release checks and known issue 2) and the test plan (budgeted rates of the shape cases, expected misses) still give 892 MB/s at 75 MHz for that file and call it a miss.
     - Fixed. The bench's rule makes a row end of a slot whose ``out_columns`` is 0 the partner of the row end item before it in the group, with no cycle of its own (section 8.1), and claims 4,569 cycles for that chunk (commit 8db8d02). ``empty_lines`` left the expected misses (commit cf065e1), and the README and the test plan follow.
     - lane unit bench, failing at commit 5df8a35 only on that chunk and passing from commit 8db8d02, and ``python3 tb/rate/run.py --only empty_lines``, which reaches 959.6 MB/s at 75 MHz and fails as a listed miss that met the target at commit 5df8a35 and passes from cf065e1
   * - DR-41
     - low
     - A 16 KiB chunk of a slot with four unprojected columns whose rows cycle through ``""``, ``a``, ``ab,c``, ``abc,de,f,g``, ``""`` and ``x,y``, timed on the lane bench. The lane dispatches its ``QW_CHUNK_END`` 4,916 cycles after the one before, exactly the rule of section 8.1, but the bench measures from ``window_done`` to ``window_done`` and reads 4,907. ``window_done`` rises when the fetch stage leaves the window, ahead of the dispatch by the groups waiting in the staged FIFO and the stages before it, 11 to 32 cycles in these runs. The bench fails a chunk that is faster than its rule by more than one cycle, so this chunk fails although the lane follows the rule. The bench's own timed chunks are periodic and end with the same backlog, so they are not affected.
     - Fixed in the lane bench. A chunk is timed between the pops of its ``QW_CHUNK_END`` and the one before (commit d02c0d4), and the bench checks that every chunk end of a timed group pops the same number of cycles after its dispatch, 16 in every run (commit c48e149). Two timed chunks of these rows failed under the old measure (4,779 cycles against a claim of 4,781 and 4,100 against 4,098, commit b3ca38c) and take 4,780 and 4,097 under the new one. The rule gives 4,098, 4,780 or 4,781 cycles for a chunk of this row cycle at every starting offset, so the 4,916 cycles of the failing case could not be reproduced from the rows as given.
     - review bench at commit 5df8a35 with the dispatch of each ``QW_CHUNK_END`` traced, run outside the repository, and the lane bench's timed chunks of these rows from commit b3ca38c
   * - DR-42
     - low
     - A lane copy that writes column 3 and sets data bit 5 in every ``QW_ROW_END`` passes the lane bench at commit 5df8a35 (53,415 checks, with no error other than that of DR-40). The bench compares the kind, ``length`` and ``extra`` of a ``QW_ROW_END`` and only the kind of a ``QW_CHUNK_END``, so the zero column and data that section 8.2 gives the row end word, and the sequence number and flags of the chunk end word, are never checked. The packer reads none of these fields (section 9.2), so no record is wrong.
     - Fixed in the lane bench (commit bd40fd7). A ``QW_ROW_END`` is compared in all 144 bits, and a ``QW_CHUNK_END`` in its kind, ``extra`` and ``data[17:0]``. Section 8.2 now gives the bits of the chunk end word. The lane copy above fails on all 80,055 row end words, and a copy that inverts the last flag of ``QW_CHUNK_END`` on all 2,134 chunk end words.
     - lane bench from commit bd40fd7, with both lane copies run outside the repository
   * - DR-43
     - medium
     - ``runs/ooc-lane/run.sh`` at commit 5df8a35 misses the grade 8 target on seed 3 (119.08 MHz against 120 MHz) and fails, where the parent commit fde04e9 meets all eight runs of seeds 1 to 4 and gives exactly the figures of the lane timing record. On seeds 5 to 8 each commit misses one grade 8 run (117.59 MHz on seed 5 after the change, 115.73 MHz on seed 6 before), so the grade 8 margin was already thin. Over the eight seeds the change lowers the mean by 3.3% on grade 8 (126.57 to 122.40 MHz) and by 1.9% on grade 7 (109.47 to 107.42 MHz). Both misses after the change, and grade 7 seeds 1 and 2, are led by the path from ``event_q`` (the null reason) through the dispatch word into the cast delay line, 8.40 and 8.50 ns on grade 8 and up to 9.55 ns on grade 7. The lines that the change touches drive no data bit of the dispatch word, but the change adds 21 LUT4 and 4 CCU2C to the lane netlist and the placement moves. On grade 7 seed 3 the worst path (9.17 ns) runs from the slot fill through the null reason into the pairing marks of the compaction stage, whose logic the change extends.
     - Fixed. The field's word count of the dispatch is taken from the event's registered word count less a split partner (commit 0b574db), which alone was not enough (117.04 MHz on grade 8 seed 4), and the dispatch word and its address are registered in front of the delay line's write port (commit 4776835). All eight runs of seeds 1 to 4 then meet their targets, grade 8 at 123.30 to 126.57 MHz and grade 7 at 107.27 to 115.26 MHz. Seeds 5 to 8 were not rerun.
     - ``runs/ooc-lane/run.sh``, seeds 1 to 8 on both grades at commits fde04e9 and 5df8a35 (section 2), and seeds 1 to 4 at commits 0b574db and 4776835 (lane timing record, section 7)
   * - DR-44
     - low
     - An odd number of core reset commands, then a PLL B unlock. The command crosses to core_clk in ``cdc_pulse``, whose core half ``core_por_n`` clears to 0 while the ctrl half keeps its toggle at 1. Two core cycles after the relock the synchronized toggle differs from the cleared last value, and crg takes a command that nobody wrote, so a core reset follows the power-up of the core.
     - Fixed. Both halves of the command crossing are reset by ``reset_n`` and by the loss of either PLL's lock, from two synchronizers outside crg, so an unlock leaves no toggle behind and no core reset follows the relock or a PLL A unlock (specification, sections 3.3 and 4.2).
     - ``smoke_pll_b_unlock`` and ``smoke_pll_b_unlock_even``, with no core stop after the relock, and the PLL A unlock runs after a core reset command (verification document, sections 3.2 and 3.9)
   * - DR-45
     - medium
     - The transmitter bench passes with a resend hold of 23 cycles, where the specification (section 10.3) derives 24 as the least safe hold at 75 MHz. Its linked resends move R 2, 4, 6 and 8 rx cycles ahead of the toggle at a core clock of 90.9 MHz, and the toggle crosses in the same ``cdc_value`` transfers as R, so the toggle waits with R. Copies of ``link_tx`` with holds of 23 and 5 pass the bench, and one with 4 fails it. The derivation adds the worst case of each step, which no single resend reaches.
     - Fixed in the bench. It runs the core clock at 75 MHz, moves R 1 to 14 rx cycles ahead, and requires every rewind for a resend to come at least 27 tx cycles (the hold of 24 and three register stages) after the last toggle reached the transmitter. The derivation stays as the bound, and the specification (section 10.3) now says why it is not reached.
     - transmitter bench, which fails on a copy of ``link_tx`` with a hold of 23 and passes with 24 (verification document, section 4.2)
   * - DR-46
     - medium
     - The four-state run takes ``smoke_values`` alone, so no reset in mid-traffic and no link loss runs with four states. A register that a core reset or a loss of the receive clock leaves unknown, on the way to ``status_led``, passes every CI check.
     - Fixed. ``make four-state`` runs ``smoke_reset_core`` and ``smoke_link_loss`` beside ``smoke_values`` under Icarus (``--jobs 3``), 7 min 19 s in all on a loaded machine (verification document, section 3.7). The other resets and the link faults still run with two states only.
     - ``make four-state``, and copies of ``csv_top`` with such a register, which fail ``smoke_reset_core`` and ``smoke_link_loss`` and pass ``smoke_values``
   * - DR-47
     - low
     - The lane bench with timestamp columns counts the words reserved but not yet written to the queue and finds 15 at CAST_LATENCY 12, where section 8.2 of the specification gave at most ``CAST_LATENCY`` + 2 = 14. The derivation left out the register in front of the queue's write port: a word can be in the 12-cycle cast delay, the result register, the hold register or that register. The first excess came in a chunk without timestamps, so the figure was wrong before the latency changed.
     - Section 8.2 gives ``CAST_LATENCY`` + 3 = 15 and at least 1,009 words of a full reservation in the queue, which still covers the 911 words that section 13.2 needs. No change to the RTL, because the reservation counts every one of these words and the queue cannot overflow.
     - lane unit bench, failing with the limit of 14 at commit 577ab60 and passing with the limit of 15
   * - DR-48
     - low
     - One core reset command, which leaves the command toggle of ``cdc_pulse`` at 1, then a PLL B unlock of 1 us. After the relock ``core_rst_n`` is released at the edge at which the toggle first shows as a command (DR-44), so ``core_resetting_core`` takes the ``core_stop_request`` of the cycle before crg starts its stop and is 0 for one core cycle. ``STATUS`` bit 8 then reads 0 for one ctrl cycle while crg is in ``CORE_STOP``, in 36 of 60 relocks at 75 MHz and 34 of 60 at 90 MHz. A ``CONTROL`` write of 0x4 whose last nibble falls in that cycle is not refused and sets no ``CORE_BUSY``, and crg drops it. The interface document (section 6.4, a command written during a core reset always finds the bit set) and the specification (section 3.3, the bit is set through that reset) do not hold for this reset.
     - Fixed as proposed by the review: the flag is registered in ``csv_top`` as ``core_stop_request || !core_ready_core``, which keeps it set in the first cycle after ``core_rst_n`` is released. This costs one LUT input outside crg, and the flag then falls four core cycles after the hold instead of three. With that term the bench below saw bit 8 clear in no ctrl cycle of 120 relocks.
     - bench of ``crg.sv`` with the flag and its crossing as in ``csv_top``, run outside the repository. The device testbench has no PLL B unlock, so a scenario with one after an odd number of core reset commands and a command in the first cycles after the relock is still needed.
   * - DR-49
     - low
     - A ``CONTROL`` write of 0xC (core reset and ctrl reset) 3 us into the stop of a core reset. The register bank refuses the core reset and sets ``ERROR.CORE_BUSY`` at the edge at which it issues the ctrl reset command, and the ctrl reset clears ``ERROR`` within two ctrl cycles. ``ERROR`` then reads 0 and crg starts no second stop, so the refused command leaves no record, where the interface document (sections 6.4 and 8) sets ``CORE_BUSY`` for every refused command and carries out the other commands of the write.
     - Fixed in the interface document (sections 6.4 and 8), which now states that a ctrl reset written with the refused command clears ``CORE_BUSY`` with the rest of ``ERROR``, so a host that writes both reads bit 8 of ``STATUS`` clear first. No change to the RTL, because a ctrl reset must still be accepted during a core reset.
     - bench of ``crg.sv`` and ``regbank.sv`` with a stop that times out, run outside the repository
   * - TS-1
     - high
     - At the stage depth of the present casters a timestamp needs days (stage 5), a product by 86,400, the time less the zone, a product by ``10^s`` on six multipliers, three adder levels and the range check: 12 cycles and 12 multipliers, not the 10 cycles and 8 multipliers first planned. ``decimal_cast`` stopped elaboration on any latency but 10.
     - ``CAST_LATENCY`` rises to 12 for every caster, within the 16 entries of the lane's delay line. The decimal and date casters take the extra cycles as plain delay, and the reservation and queue derivations are redone (specification, section 8.2). A timestamp caster has 12 multipliers, 80 of 156 in the device.
     - ``timestamp_cast`` out of context at 120 MHz on grade 8 (147.32 to 166.86 MHz) and 100 MHz on grade 7 (138.45 to 151.22 MHz), seeds 1 to 4 at 6adfeb3 (run record ``runs/ooc-casters``, section 5); the timestamp caster bench and the lane bench with timestamp columns at ``CAST_LATENCY`` 12; the full device list of the release 3.0 runs (``runs/release-3.0``)
   * - TS-2
     - medium
     - Release 2.1 sends every type other than text and decimal to the date caster and accepts any scale, so ``COLUMN_0_0 = 0xE6`` and ``2024-01-15`` return 19,737 there and 1,705,276,800,000,000 after the change, and a host cannot tell which device it has.
     - ``VERSION`` reads 0x0001_0001. The interface document (section 5.7) records the earlier meaning of type 3, and a host writes type 3 only on a version with timestamps. A slot that projects a timestamp column of scale 10 or more is refused with ``SCHEMA_BAD`` (section 7.2).
     - scenario ``smoke_timestamp_scale`` in the CI list, which reads ``VERSION`` 0x0001_0001 and has a projected type 3 column of scale 10 refused with ``SCHEMA_BAD``
   * - TS-3
     - medium
     - A third 64-bit source in the lane's result select costs at least 64 LUTs and puts lane 1 at 6,001 of the 5,962 LUTs allowed on grade 7 (110.7%). A unit that is neither in the baseline nor in the caster list makes ``make unit-table GRADE=7`` fail or counts the caster in the lane (about 137%).
     - The timestamp caster forwards the date caster's result when it has none of its own, so the lane keeps its two-way select and changes only in decoding type 3. The timestamp casters get a line of the unit table limited by their budget on both grades, and the check fails on a unit with neither a baseline nor a budget.
     - ``make unit-table`` in the signoff step of the release 3.0 runs on both grades (``runs/release-3.0``), and ``unit_table.py --self-test`` in ``make flow-check``, which reports an error on a made-up unit without a baseline or budget and failed on a copy whose caster budget was doubled
   * - TS-4
     - medium
     - A row ``2024-01-15`` with its line feed in a timestamp column is 11 bytes in and 16 out (header and value), so the return link holds input to 660 MB/s, and two such columns to 880 MB/s. A 900 MB/s case of dates alone cannot pass.
     - The fitting rate cases are full timestamps (20 bytes in, 16 out) and rows of three or more dates alone (33 in, 32 out). One and two dates alone a row join the expansion cases.
     - rate cases ``stamps``, ``stamp_days3`` and ``stamps_mixed`` at 959.7 MB/s and the expansion cases ``stamp_days1`` and ``stamp_days2`` at 955.5 MB/s or more out, at 90 and 75 MHz, whole file and middle half (``runs/rate-timestamps``, and the rate step of ``runs/release-3.0``)
   * - TS-5
     - low
     - The standard library's ISO parser truncates ``.123456789`` to microseconds and its zone conversion fails on ``9999-12-31T23:00:00-05:00``, so at scale 6 ``.0000015`` gives 1 against 2, and scales 7 to 9 are checked against nothing.
     - The model's conversion is checked against an independent one in integers: proleptic ordinal days, half-even rounding of the fraction on its decimal digits, and zones as integer seconds.
     - ``tests/model/test_timestamp_check.py``: the model against the integer check on 64,840 values, and two planted rounding faults (half up and truncation) that the check catches
   * - CM-1
     - high
     - A register on each side of each of the timestamp caster's three multiplier levels gives a latency of 18, which is exactly the bound of the lane's cast delay line (written at t+2, overwritten at t+18), and nothing checks the bound, so a latency past it returns wrong results without an error.
     - Each multiplier takes its A and B inputs through the MULT18X18D's own input registers and gives its product through the block's output register, so the timestamp caster gains one cycle a level and ``CAST_LATENCY`` is 15 for every caster. The bound 3 to DELAY_DEPTH + 2 = 18 is derived in the specification and checked at elaboration in ``lane_queue``.
     - The elaboration check, seen to fail at ``CAST_LATENCY`` 19 (``runs/ooc-cast-margins``); the caster and lane unit benches and the device testbench at latency 15; the casters out of context on seeds 1 to 4 of both grades (``runs/ooc-cast-margins``)
   * - CM-2
     - high
     - Plain delay for three more cycles puts the date casters, which have more flip-flops than LUTs, at about 130% of their baseline on grade 7, and the unit table limits only LUTs, block RAMs and multipliers, so it would not see it.
     - The unit table limits the slice footprint, the larger of LUTs and flip-flops, within 110% of the baseline. The date caster holds its result in a 16-entry LUT RAM until the timestamp caster forwards it.
     - ``flow/unit_table.py --self-test`` in CI, seen to fail on a made-up table whose footprint is over 110% with its LUTs within; ``make unit-table GRADE=7`` on release 3.1 (``runs/release-3.1``)
   * - CM-3
     - high
     - Lane 3's ``write_column`` drives the projected-column map read addresses of every lane, although the count of kept registers before the memory passes finds a copy in every lane, so repeating the count would pass with the fault in place.
     - The read address registers that the LUT RAM mapping takes out of a lane memory are kept, one copy a lane. ``flow/lane_sharing.py`` reads the mapped netlist and fails on any register that reaches cells of two lanes and is not a listed broadcast.
     - ``flow/lane_sharing.py`` in every synthesis run (CI and release), seen to fail on the netlist of release 3.0 (``runs/lane-sharing``)
   * - CM-4
     - medium
     - Branches of at most about 1,000 flops placed in crg would put it over 110% of its baseline, and an inverter LUT after each branch would bring the LUT back.
     - Each branch is a kept two-stage ``reset_branch`` inside the unit that it serves, counted there, and carries the active-high polarity of the flops' reset input, so no LUT follows it.
     - The reset tree checker of the device testbench, seen to fail on a branch with an extra stage (``reset_tree_*`` runs); ``flow/reset_tree.py`` on the mapped netlist of every synthesis, whose self-test plants four faults in copies of the netlist and fails unless each is found; ``make unit-table GRADE=7`` on 9b01a74, every unit within 110%, and the release 3.1 routes (``runs/reset-trees``, ``runs/release-3.1``)

2. Cases worked through
=======================

The change of DR-28 to DR-32 was reviewed at commit 8bc7794, which holds
the lane and packer RTL of the change. Cases were worked through by
reading the RTL and by simulation. The lane cases ran on the lane unit
bench, with its own script and with scripts written for the review whose
queue words come from the same model. The packer cases ran on the packer
unit bench, with groups added for the review. The table lists each case,
how it was worked and what it showed.

.. list-table:: Cases of the review
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Method
     - Result
   * - A group ``,,,,`` of four empty projected fields
     - reading, simulation at every alignment
     - The second and fourth fields are partners, so the group is two items, and each item is one queue word of count 2 when its ranks follow. Words equal the model.
   * - An empty field that ends a row in the group of the next row's first field
     - reading, simulation
     - The next row's empty first field is the partner of the row's last field, and the row end folds into the first result's word. The item takes two cycles unless its first result closes a held pair. A timed chunk of rows ``1\n\n`` took 10,923 cycles against 10,924 by the rule.
   * - Empty fields across a chunk edge, with ``HEAD_TAIL`` and ``HEAD_SKIP``
     - reading, simulation (17 cut points, 8 tail and 2 skip heads)
     - Tail and window bytes never share a group, so no partner crosses an edge. The skipped field's ``LONG`` result takes a partner like any other first result. Words equal the model.
   * - A held scalar word of count 1, then a field that closes it and an empty partner in one cycle
     - reading, simulation
     - The result stage writes the completed pair and holds the partner's word, and the partner reserves the one word it opens. Words equal the model.
   * - Empty text, empty decimal, empty date and ``""``
     - reading, simulation
     - ``""`` is a zero length word in a text column and ``EMPTY`` in a decimal or date column, and a plain empty field is ``EMPTY`` in every column, as the interface document (sections 5.4 and 5.8) requires, for first results and partners alike.
   * - Fields beyond the slot's input columns
     - reading, simulation
     - Extra fields are never projected and never partners. An extra last field's row end is carried by the projected field or partner before it, with the ``extra`` flag.
   * - Queue reservation
     - reading, simulation with the lane bench's overflow check
     - Only a result that opens a word reserves one, at most one a cycle, against a credit taken from the next count, so the queue cannot overflow. The bench held at most 1,019 words and ran 2,088 cycles without credit, and no word was lost or repeated.
   * - A row end pair whose first row is a file's header row
     - reading, simulation (packer bench, 228 two-row beats on slots with and without the header flag)
     - The header row is dropped and the second row is written alone with its own ``extra`` flag. ``FILE_END`` and ``rows_written`` count it.
   * - A row end pair at a chunk end and in a last chunk
     - reading, simulation
     - A chunk end clears the held row end, so no pair spans chunks. The end of a last chunk pairs with the row end before it, ahead of ``QW_CHUNK_END``.
   * - Forced commit after eight beats, with two-row beats
     - reading, simulation (packer bench, 26 and 6 forced commits beside 2,044 two-row beats)
     - A two-row beat commits and never joins another record, so the record before it ends with a lone word. Every beat check passed.
   * - ``tx_commit`` on record boundaries
     - reading, simulation (every packer bench group)
     - A beat commits exactly when its last word ends a record. No commit inside a record and no beat ending a record without one was seen.
   * - A stop during a two-row beat
     - reading, simulation (160 stops, 50 of them while writing)
     - A pair is one record written in one beat, so a stop never splits it. Every record written before ``stopped`` was committed whole. A stop on a slow 64-word FIFO found DR-29.
   * - Two header-only rows a cycle
     - simulation (packer bench window, FIFO drained at two words a cycle)
     - 800 rows in 400 cycles, as section 13.6 of the specification gives.
   * - Slowest fitting rows
     - model search, simulation
     - The cycle rule of section 8.1, applied to about 8,000 random draws of fitting row shapes, gave no chunk below 3.29 bytes a cycle. Four more timed shapes (a text with its empty partner, partners in the next row) matched the rule within one cycle on the RTL. On slots with projected columns, about 3,000 draws of files that mix a long row with short rows that do not fit alone, the whole output fitting, gave no chunk below 3.19 bytes a cycle (960 MB/s at 75 MHz). Such files on a slot without projected columns gave DR-28.
   * - Device testbench
     - simulation (``smoke_files``, ``header``, ``smoke_reset_core``, ``smoke_core_in_chunk``, ``field_count``, ``edge_comma_last``)
     - 6 passed. None of these holds a slot without projected columns (DR-31).
   * - Dense random files of empty, quoted and malformed fields
     - simulation (14 scripts, 8,305 chunks, 4,769 with a tail head and 1,612 with a skip head)
     - Slots of one to nine columns of every type, some without projected columns or with the header flag, rows shorter and longer than the slot, chunks of 1 to 400 bytes. All 54,594 checks passed.
   * - Packer timing out of context
     - ``runs/ooc-packer/run.sh``, seeds 1 and 2
     - 134.73 and 134.32 MHz on grade 8 (target 120), 121.09 and 116.88 MHz on grade 7 (target 100). The packer's own record of commit 0b4e09a gives 124.24 MHz for grade 7 seed 2. Both runs synthesize the same packer source, whose package file differs only in comments, so a seed's figure moved by 6% without a change of logic. The standalone netlist grew from 3,048 to 3,138 LUT4 and from 2,124 to 2,178 flip-flops over commit 7e7b36e.
   * - Unit growth on grade 7
     - ``make unit-table GRADE=7``
     - Every unit within 110% of its baseline. The parse lanes are at 5,912 to 5,936 LUTs, 108.8% to 109.3%, so lane 1 has 39 LUTs of growth left. The packer is at 3,660 LUTs (103%), and crg at 199 LUTs (109.9%).

The later commits of the two changes, combined at commit 8bc77e0, add a
queue overflow check to the lane bench and the packer's timing record, and
change no RTL. The lane bench passed on them (51,371 checks). The lane was
not timed again, because the lane timing record holds the run of the change
(commit 0b02519). Not run for this review: the full device
list, ``make rate``, a full place and route on either grade, the four-state
run, line coverage and the planted faults.

The drain of the descriptor path and the abort list (DR-33 to DR-39) were
reviewed at commit 48879e1 by reading ``resolver.sv``, ``crg.sv`` and
``csv_top.sv`` against sections 3.3, 3.4, 7.2, 7.4, 9.4 and 10.4 of the
specification, by device testbench runs, and by a bench of the resolver
alone at 75 MHz, written for the review and run outside the repository.
That bench feeds refused chunks from a modelled FIFO, answers the receiver
stop or leaves it to time out, and holds the order output so that no
``ABORT`` is popped. The table lists each case, how it was worked and what
it showed.

.. list-table:: Cases of the drain review
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Method
     - Result
   * - Core reset during a burst of short chunks
     - simulation (``core_reset_burst``, ``core_reset_burst_late``)
     - In the late run chunks 3 to 6 commit before the stop, ``COMMIT 7``, ``START 8`` and ``COMMIT 8`` are taken in the drain, chunks 7 and 8 get ``ABORT`` with ``CORE``, and the files sent again return bit-exact. Both runs fail on testbench expectations written for the flush (DR-37).
   * - Core reset while a chunk is half received
     - reading, simulation (``smoke_core_in_chunk``, ``smoke_first_core``)
     - The receiver cuts the chunk at its next word and writes ``DESC_ABORT`` with ``RX_RESET``, which the resolver enters as ``CORE``. The stop took 22 core cycles at 90 MHz, the chunk was reported and committed once after the reset. Both passed.
   * - Core reset during an rx reset sequence in progress
     - reading
     - In ``RX_STOP`` and ``RX_DRAIN`` the sequence runs on with its own cause, so a ``DESC_ABORT`` keeps ``RX_RESET`` or ``LINK`` and a commit becomes ``CORE``. In ``RX_ABORT`` the started chunk is entered with the sequence's cause even while the files in flight are walked. In ``RX_HOLD`` the resolver stops at once, and in ``RX_SETTLE`` the drain starts when the 8 settle cycles end.
   * - Core reset with the receive clock missing
     - reading, resolver bench
     - The stop times out after 75 cycles at 75 MHz while the crossing is drained in parallel, and 48 ``ABORT`` descriptors took 107 cycles with and without the receiver's answer. Descriptors in the receiver's own queue are not taken (DR-38).
   * - Abort list nearly full of refused one-word chunks at 75 MHz
     - resolver bench
     - A flood outside a stop leaves 64 entries (DR-35), and the drain of 48 descriptors and the stage ends at 113. With the list not popped, the next stop fills it to 128 and the drain hangs until the crg time-out (DR-33). The list never overflowed.
   * - Two core resets back to back
     - reading, resolver bench
     - A command during a stop or hold is dropped (DR-36). A second stop with the receiver still in ``RX_HOLD`` stops at once. A second stop after the receiver is released, with the list not popped, gave DR-33.
   * - PLL B unlock during the drain
     - reading
     - ``core_por_n`` clears ``stop_held``, E, the list of files in flight, the abort list pointers and crg's stop state at once, as for a power-up (specification, section 3.3). The entries already written are lost with the pointers, so the host sees the return stream restart and no ``ABORT`` for the drained chunks. No finding beyond that documented behaviour.
   * - Drain time against the 1024-cycle stop at 75 MHz with 48 descriptors
     - reading, resolver bench
     - By reading, at most the 75-cycle receiver time-out, two cycles for each ``COMMIT`` or ``ABORT``, 8 quiet cycles, the started chunk's entry and the flag, about 190 cycles. The bench took 107 cycles for 48 ``ABORT`` descriptors. The packer's bound of 981 cycles (section 9.4) sets the stop length, and the drain runs beside it.
   * - Core reset after the stream has ended
     - simulation (``smoke_files`` with ``+reset=core +reset_at_us=5``), a register probe
     - Every counter reads 0 because the testbench's snapshot write is lost in a QSPI collision (DR-39). The device takes the reset and returns every record.
   * - Device runs of the core reset and the first-cycle checks
     - simulation (``smoke_first_core``, ``smoke_reset_core``, ``expansion_core_reset``, ``smoke_first_rx``, ``smoke_first_tx``)
     - All 5 passed with the rewritten first-cycle check. A resolver copy that enters ``RX_RESET`` in place of ``CORE`` fails ``smoke_first_core`` at the first entry.

Not run for this review: the full device list, the four-state run, a
75 MHz build of the device testbench, a core reset with the receive clock
missing or a PLL B unlock in the device testbench, and formal checks of the
drain.

The change that pairs the row ends of a slot without projected columns in
a group (DR-28, DR-40 to DR-43) was reviewed at commit 5df8a35 by reading
``lane_compact.sv`` and ``lane_queue.sv`` against sections 8.1, 8.2, 9.2,
13.1, 13.2 and 13.6 of the specification, and by simulation. The lane unit
bench ran with its own script and with a review bench outside the
repository, which drives the same lane with files written for the review.
Its expected words come from the lane bench's model, with full masks on
``QW_ROW_END`` and ``QW_CHUNK_END`` (DR-42), and it checks at every cycle
that the words written and not yet popped never exceed the reservation.
Its timed chunks of slots without projected columns are claimed by the
rule of section 8.1 with row end partners, written for the review. The
review bench ran 2,862 chunks and 82,195 words, 41,837 of them
``QW_ROW_END`` words of count 2, with 846 tail heads, 220 skipped heads and
51 chunks that start inside quotes, once with the bench's pops and once
with one pop in eight cycles. The table lists each case, how it was worked
and what it showed.

.. list-table:: Cases of the row end pair review
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Method
     - Result
   * - One to four row ends in a group, at every alignment, with and without a held ``QW_ROW_END`` of count 1
     - reading, simulation (review bench, files of short rows and empty lines on every offset, chunks of 1 to 40 bytes)
     - A group of n row ends forms ceil(n/2) items, paired from the first byte on. The first row end of an item with a held word of count 1 completes it, and the partner opens the next word, so the result stage writes one word and holds one. Without a held word the pair is one word of count 2. Every word equals the model.
   * - Extra flag on one or both rows
     - reading, simulation (rows of four fields on a slot of three columns)
     - The first row's flag is in ``extra`` and the second row's in ``length[4]``, for a pair opened by the item, a pair completed from the held word and the partner's new word alike. Lane copies that take the partner's or the second row's flag from the first row failed on both benches.
   * - CRLF empty lines
     - simulation, timed chunk
     - The carriage return is dropped, so ``\r\n\r\n`` is one item of two row ends. A 16 KiB chunk of CRLF empty lines took 4,098 cycles, as the rule gives (4.0 bytes a cycle).
   * - Last chunk ending in empty lines, without a final line break, or in a carriage return
     - reading, simulation
     - The row end of the end of file sits in the marker group, is never a partner, and completes the held word or opens one ahead of ``QW_CHUNK_END``. A final lone carriage return ends no row. Words equal the model.
   * - Chunk ends inside runs of empty lines
     - reading, simulation (chunks of 1 to 12 bytes cut inside runs of 1 to 9 empty lines)
     - ``QW_CHUNK_END`` clears the held word state of the compaction stage and makes the result stage write the held word, so no pair spans a chunk end and no word is held past ``QW_CHUNK_END``. Words equal the model.
   * - Tail and skipped heads, quoted line feeds
     - simulation (fields of 129 to 400 bytes and quoted runs of line feeds, chunks of 1 to 300 bytes)
     - A tail head holds no structural delimiter, and a skipped head's line feed pairs like any row end. Words equal the model.
   * - Header flag of the slot
     - reading, simulation (slots with the header flag in the review bench), device testbench
     - The lane does not read the header flag. A chunk end clears the held word and a partner needs a row end item before it in its group, so the first row end of a file always opens its word, and the header row can only be the first row of a pair, as section 9.2 requires. The device testbench passed ``bare_slot`` and ``bare_slot_short``, whose second slot has the header flag, ``header`` and ``dr_last_no_break``.
   * - Queue reservation, one write a cycle, stalls on a full queue
     - reading, simulation (review bench, one pop in eight cycles)
     - A bare item reserves one word when it opens one (a pair of its own, or the partner after a completed held word) and none when its only row end completes the held word. The result stage writes at most one word a cycle through its one output register. The queue was without credit for 99,771 cycles, 72,887 of them with a row end of a slot without projected columns waiting, the reservation never fell below the words written and not popped, and it returned to zero. A lane copy in which the partner's word reserves nothing failed that check (72 words reserved against 73 written and not popped), and the lane bench stalled on it.
   * - Slots with projected columns
     - reading, simulation (the same files on two slots with projected columns), timed chunk
     - The partner term requires the slot's ``bare`` flag, so these slots pair as before. A 16 KiB chunk of empty lines on a slot with one unprojected and one projected column took 16,385 cycles, one an empty line, against 16,386. A lane copy without the ``bare`` term failed on both benches.
   * - Content of single and paired ``QW_ROW_END`` words
     - reading, simulation with full masks
     - Column zero, ``length[1:0]`` the count, ``length[4]`` the second row's flag, the other length bits zero and data zero, as sections 8.2 and 9.2 give, for words opened by the dispatch and for the partner's word built in the result stage. The lane bench does not compare these fields (DR-42).
   * - Timed chunks of slots without projected columns
     - simulation (review bench, rule with row end partners)
     - The file of DR-28 took 4,568 cycles against 4,569 (3.59 bytes a cycle, 1,076 MB/s with four lanes at 75 MHz, 1,291 MB/s at 90 MHz). A chunk of line feeds alone took 8,193 against 8,194 (2.0 bytes a cycle, output eight times the input). The mixed rows of DR-41 took 4,916 cycles between dispatches, as claimed. A claim two cycles short failed, and so did expected words with a data bit, a column bit or the second row's flag changed.
   * - Rate measure of section 13.1 for a slot without projected columns
     - reading
     - A group of n row ends costs max(1, ceil(n/2)) cycles, so a cycle beyond one a group needs three or four rows in the group, at least 24 output bytes. A fitting file of such a slot then reads at least 3.43 bytes a cycle, above the 3.2 of the section. The section's sentence that each such cycle carries two row ends is loose for three row ends in a group, whose second item carries one, but the bound holds. A single chunk can be slower (2.0 bytes a cycle for line feeds alone) when the rest of its file makes the output fit.
   * - Growth on grade 7
     - ``make unit-table GRADE=7`` at commits 5df8a35 and fde04e9
     - The parse lanes grew from 5,919 to 5,932 LUTs to 5,931 to 5,944 (109.3% to 109.4% of the baseline), 12 to 19 LUTs a lane. Over the four lanes the compaction stages grew by 23 LUTs and the queues by 32. Every unit is within 110%, and lane 1 keeps 31 LUTs below its limit of 5,962.
   * - Out-of-context timing of the lane
     - ``runs/ooc-lane/run.sh`` at commits fde04e9 and 5df8a35, seeds 1 to 8 on both grades
     - The netlist grew from 5,578 to 5,599 LUT4 and from 512 to 516 CCU2C, with the same 4,751 flip-flops and 28 DP16KD. The figures are in the table below. Grade 8 misses its target on seeds 3 and 5 after the change and on seed 6 before it (DR-43). The new partner term sits between the staged group register and the staged FIFO's LUT RAM and leads no run. Grade 7 seed 3 is led by the path from the slot fill through the null reason into the pairing marks (``joins`` and ``open_first``), 9.17 ns through a LUT shared with ``last_bare``, the path family that led grade 7 seed 4 before (9.25 ns in the lane timing record).
   * - Rate of the DR-28 file through the device
     - simulation (``python3 tb/rate/run.py --only empty_lines --clock 75``)
     - The 4 MiB file returned all 519,910 words bit-exact at 959.6 MB/s over the whole file and the middle half, the inbound payload rate, where release 2.1 had 891.9 MB/s in the middle half. The runner fails the run, because it is still listed as an expected miss (DR-40).

The out-of-context runs give these ``clk`` maxima in MHz.

.. table:: Lane timing before and after the change

   =====  ======  =======  ======  ======  ======  ======  ======  ======  ======  ======
   Grade  Target  Commit   Seed 1  Seed 2  Seed 3  Seed 4  Seed 5  Seed 6  Seed 7  Seed 8
   =====  ======  =======  ======  ======  ======  ======  ======  ======  ======  ======
   8      120     fde04e9  128.65  128.35  129.67  125.96  128.83  115.73  123.15  132.22
   8      120     5df8a35  126.81  123.58  119.08  127.40  117.59  120.21  121.08  123.46
   7      100     fde04e9  108.50  109.45  113.03  108.11  110.46  103.34  116.70  106.15
   7      100     5df8a35  107.38  104.74  109.09  110.20  108.93  107.75  107.47  103.82
   =====  ======  =======  ======  ======  ======  ======  ======  ======  ======  ======

Seeds 5 to 8 were run with ``SEEDS="5 6 7 8"`` on the same script.

Not run for this review: the device list beyond the runs named above,
``make rate`` beyond the run of ``empty_lines`` at 75 MHz, a full place and
route on either grade, the four-state run, line coverage and the planted
faults.

The timestamp caster, its place in the lane, the fix of DR-36 and the
scale refusal (DR-48 and DR-49) were reviewed at commit 9961f20 by reading
``timestamp_cast.sv``, ``lane_queue.sv``, ``date_cast.sv``, ``crg.sv``,
``csv_top.sv``, ``regbank.sv`` and ``schema_store.sv`` against sections
5.7, 6.4, 7.2 and 8 of the interface document and sections 3.3, 8.2 and
8.3 of the specification, and by simulation. The repository has no unit
bench of the timestamp caster, so a check written for the review and run
outside the repository drives ``timestamp_cast`` alone under Verilator,
a field a cycle with random gaps, forwards and resets, and compares every
output cycle with ``cast_timestamp`` of the reference model. Every field
carries random digits, zone characters, separators, 0x00 and 0xFF after
its last byte. The check failed on two planted copies of the caster, one
without the seconds' parity at scale 0 (1,628 fields of 355,763) and one
whose range check accepts a sum just below -2^63 (1,454 fields). The core
reset cases ran on benches of ``crg.sv`` with the PLL model of ``sim/prim``,
the flag and its crossing as in ``csv_top`` and, for DR-49, ``regbank.sv``.
The table lists each case, how it was worked and what it showed.

.. list-table:: Cases of the timestamp review
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Method
     - Result
   * - Every form with a wrong byte at every position
     - caster check, 3,487,536 fields at each of two seeds
     - The date alone and the 240 timed forms of at most 32 bytes (three separators, 0 to 9 fraction digits, nine zone forms), each from two random values, with every byte value at every position, every byte deleted, 12 grammar characters inserted at every position and every shorter length. Every reason and value equals the model.
   * - Lengths 1 to 32 and bytes past ``in_length``
     - caster check, the same fields
     - Lengths 1 to 9 and 11 to 18 are ``SYNTAX``, 10 is a date alone and 19 to 32 follow the zone position rule. No byte after the field changed a result, a ``Z`` or sign just past the end included.
   * - Ranges and reason precedence
     - caster check, 500,000 and 1,000,000 random fields
     - Months 00 and 13, days 00, 29 to 32 and 40, hours 24, 29 and 30, minutes 60 and 99, seconds 60 and 70, zone hours 24, 25, 30 and 99 and zone minutes 60, 70 and 99, alone, in pairs and with up to three bytes changed, inserted or deleted. Seed 4 gave 226,324 ``DATE``, 197,545 ``SYNTAX``, 10,979 ``OVERFLOW`` and 65,152 values, all equal to the model, so ``SYNTAX`` comes before ``DATE`` and ``DATE`` before ``OVERFLOW``.
   * - Value formula
     - caster check, 200,000 random values of every form and scale
     - Equal to the model. The model itself agreed with a conversion through the standard library's proleptic ordinal and decimal half-even rounding on 300,000 values of years 1 to 9999.
   * - Half-even ties at every scale
     - caster check, 200,000 ties and near ties
     - Kept digits of all nines, zeros, fours and random digits, followed by 5 and zeros, 5 and random digits, 4 and nines or 6, at scales 0 to 9 and around the epoch. At scale 0, ``1969-12-31T23:59:59.5`` is 0, ``23:59:58.5`` is -2 and ``23:59:57.5`` is -2. At scale 1, ``1969-12-31T23:59:59.25`` is -8, ``.35`` is -6 and ``.250000001`` is -7.
   * - Carries into the next second, day and year
     - caster check
     - ``1999-12-31T23:59:59.95`` is 9,466,848,000 at scale 1 and 946,684,800 at scale 0, ``1999-12-31T23:59:59.999999999`` at scale 8 is 94,668,480,000,000,000, ``1900-02-28T23:59:59.5`` at scale 0 is -2,203,891,200 (1900-03-01, 1900-02-29 is ``DATE``) and ``2024-02-29T23:59:59.9995Z`` at scale 3 is 1,709,251,200,000.
   * - 64-bit range at scales 8 and 9
     - caster check
     - Both scale 9 limits, the scale 8 crossover and three units either side of each, written with zones of 0, one hour, 90 minutes and 23:59 each way and with extra fraction digits that round across the limit. ``1677-09-21T00:12:43.145224192Z`` is -2^63, one unit less is ``OVERFLOW``, ``2262-04-11T23:47:16.854775807Z`` is 2^63 - 1 and ``4892-10-07T21:52:48.54775808Z`` at scale 8 is ``OVERFLOW``. ``0000-01-01T00:00:00.5+23:59`` is -62,167,305,540 at scale 0 and ``OVERFLOW`` at scale 9, and years 0000 and 9999 with zones of 23:59 either way are values at scale 7.
   * - Forward path
     - caster check, 300,000 cycles
     - Each cycle casts a timestamp, forwards a date result 11 cycles later (random value, ``NR_VALID``, ``NR_SYNTAX`` or ``NR_DATE``) or is idle. All 267,389 results left in their cycle, each forward one cycle after ``forward_valid`` with its value and reason, and none was lost next to a cast.
   * - Reset in mid-pipeline
     - caster check, 396 reset cycles at random points of the same run
     - No output for a field or forward that a reset caught, ``out_valid``, ``out_value`` and ``out_reason`` at their reset values in every reset cycle, and the first field after each reset correct.
   * - Type 3 decode and result select in the lane
     - reading, lane unit bench (195,190 checks), device scenarios
     - Types 2 and 3 set the date flag of the dispatch word. The date caster takes only type 2 and the timestamp caster only type 3, a null or partner result reaches neither, and the result stage reads both through ``timestamp_value``. The date caster at a latency of 11 leaves its result a cycle before the timestamp caster registers it, and a date and a timestamp issued in consecutive cycles leave in consecutive cycles. ``smoke_timestamps``, ``smoke_timestamp_reset``, ``timestamp_calendar``, ``timestamp_edges``, ``timestamp_forms``, ``timestamp_limits``, ``timestamp_scales`` and ``timestamp_zones`` passed.
   * - Cast delay line at ``CAST_LATENCY`` 12
     - reading
     - A word issued in cycle t is registered at the end of t, written into entry W at the end of t + 1, read in cycle t + 11 into ``delayed`` and leaves with the cast result in cycle t + 12. Entry W is written again at the end of t + 17. The comment and section 8.2 agree with this, and the range of 3 to 16 holds (the RTL would also serve 17).
   * - Reservation bound
     - reading, lane unit bench
     - A reserved word can be in the 12-cycle delay, the result register, the hold register and the register in front of the write port, 15 in all, as DR-47 corrected. A result that joins the held word and opens a word for its partner adds one word, because the completed one was already counted. The credit stops issue at 1,024 reserved words, so the queue cannot overflow.
   * - Core reset flag, rise and fall
     - crg bench, 200 commands at 75 MHz and at 90 MHz
     - Bit 8 was set in ctrl_clk at most 80 ns after the edge that registers the command, within the 133 ns of the specification (section 3.3). It cleared at most 80 ns (75 MHz) and 73.3 ns (90 MHz) after the hold. ``core_rst_n`` is released 27 ns after the hold, so for about 50 ns a command is refused and flagged while the core already runs. Section 3.3 states that the flag falls three core cycles after the hold, so no finding.
   * - Two core reset commands 2.5 us apart
     - device scenario ``smoke_reset_core_busy``
     - Passed, with the second command 2.5 us into a stop of about 10 us.
   * - Core reset after a PLL B relock (DR-44)
     - crg bench, 60 relocks at each core clock
     - Bit 8 drops for one core cycle when the reset starts (DR-48). By reading, without the toggle left at 1 no reset follows and the flag falls when the power-up ends.
   * - Start of a PLL B unlock
     - crg bench, reading
     - Bit 8 reads 0 for two ctrl cycles after ``core_rst_n`` falls, the delay of its crossing. A command written then toggles the crossing, whose core half is in reset, and after the relock the DR-44 path takes it or cancels the reset of an odd toggle. The power-up has already cleared what a core reset clears, so nothing is lost and no row is raised.
   * - First ctrl cycles after a ctrl reset
     - reading
     - The status crossing reads 0 for two ctrl cycles, but a QSPI write needs 14 SCK edges after the reset, so no command can meet a false 0.
   * - A core reset written together with a ctrl reset
     - crg and register bank bench
     - ``CORE_BUSY`` is set and cleared by the ctrl reset of the same write (DR-49).
   * - Scale refusal of the schema store
     - reading, device scenario ``smoke_timestamp_scale``, register bank unit bench (190 checks)
     - ``scale_bad`` is cleared for each slot walked and set only by a projected type 3 column inside the input count with a scale above 9. The scenario refuses projected timestamps of scales 10 and 31 and of scale 10 in column 4 of 5, and accepts scale 9, an unprojected scale 10 and columns 4 and 255 of a 4-column slot. Both passed. The register bank bench has no timestamp column.

Not run for this review: synthesis or out-of-context timing of the caster
or the lane, the full device list, ``make rate``, the four-state run,
line coverage, the planted faults of CI and a device run with a PLL B
unlock, which the device testbench cannot drive.
