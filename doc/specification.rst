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
cycle, strips quotes into 32-byte field slots, casts decimals, dates and
timestamps and writes results to its queue. The packer drains the lane queues in chunk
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
the list of files in flight and the slot enables) is cleared only by
``core_por_n``: power-up and PLL B unlock. PLL B unlock therefore restarts
the return stream and is a power-up of the core. The schemas sit in block
and LUT RAM without a reset, so only configuration clears them and they
are kept through PLL B unlock as well.

The table gives the effects of a commanded core reset. A PLL B unlock
discards the kept state as well, the abort list and the whole records of
the transmit FIFO included, and writes no ``ABORT`` or ``FILE_LOST`` record
for what it discards. The bridge learns of it from E, which falls to 0
(interface document, section 6.5).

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
   ``tx_count_rst_n``   tx_clk       ``ctrl_rst_n``, for the transmitter counters only
   ===================  ===========  ================================================================

Every ``cdc_reset`` chain, every branch register of the reset trees and
the rx reset request ``rx_run`` power up asserted, as the GSR leaves them, so a four-state simulation also sees each
reset asserted before the first edge of its clock. Without that, the
receiver's acknowledgement registers, which have no reset, take an unknown
value from the rx_clk edges that come before the first core_clk edge.

Commands arrive from the register bank as ctrl_clk pulses. The tx and core
commands cross with ``cdc_pulse``. The ctrl command is stretched by a
counter that only the ctrl power-up reset clears, because the register bank
that sends the command is cleared by it. A flop, never a counter compare,
drives each reset tree, to keep the tree free of glitches.

The core, rx and tx resets and ``rx_por_n``, the power-up reset of the rx
halves of the crossings with the core (section 4.2), are distributed as
register trees. The ``cdc_reset`` that releases a reset is the root of its
tree, and each branch is a ``reset_branch`` of two registers inside the
unit group that it serves. Every register of a branch is asserted
asynchronously by the root, so assertion stays immediate, and a branch
releases its flip-flops two clock cycles after the root. Every branch of a
tree has two stages, so all branches of a tree release in the same cycle,
and every release of the reset plan comes two cycles of its clock later
than it would from the root. The branch registers hold the reset active
high, the polarity of the ECP5 LSR input, so the inverter that synthesis
adds for an active-low reset cancels theirs and no LUT sits between a
branch and the flip-flops that it resets. The registers are kept in
synthesis, because the branches of a tree have identical inputs and would
otherwise be merged into one.

The table lists the branches and the flip-flops that each resets, as
``flow/reset_tree.py`` counts them in the grade 7 netlist of commit
b40d17e. A branch of the top level (``csv_top``) also drives
the reset synchronizers of the crossings with its domain (section 4.2).

.. table:: Reset branches

   ====================  =========================================  =====================================  ==========
   Root                  Branch                                     Logic served                           Flip-flops
   ====================  =========================================  =====================================  ==========
   ``u_crg.u_core_rst``  ``g_lane[k].u_parse_lane.u_reset_branch``  parse lane k with its casters          904 each
   ``u_crg.u_core_rst``  ``u_resolver.u_reset_branch``              resolver                               574
   ``u_crg.u_core_rst``  ``u_packer.u_reset_branch_assembly``       packer input, row assembly and ring    779
   ``u_crg.u_core_rst``  ``u_packer.u_reset_branch_transmit``       packer records, transmit and stop      453
   ``u_crg.u_core_rst``  ``u_reset_branch_core``                    top level, core_clk                    116
   ``u_crg.u_rx_rst``    ``u_link_rx.u_reset_branch_slip``          receiver bit and word slip             880
   ``u_crg.u_rx_rst``    ``u_link_rx.u_reset_branch_training``      receiver training and eye scan         954
   ``u_crg.u_rx_rst``    ``u_link_rx.u_reset_branch_framing``       receiver word classes, framing, CRC    485
   ``u_crg.u_rx_rst``    ``u_link_rx.u_reset_branch_chunk``         receiver acceptance and chunk scanner  906
   ``u_crg.u_rx_rst``    ``u_reset_branch_rx``                      top level, rx_clk                      38
   ``u_crg.u_tx_rst``    ``u_link_tx.u_reset_branch``               transmitter                            336
   ``u_crg.u_tx_rst``    ``u_reset_branch_tx``                      top level, tx_clk                      4
   ``u_rx_por``          ``u_reset_branch_por_link``                crossings at the receiver              105
   ``u_rx_por``          ``u_reset_branch_por_crc``                 CRC error count and its crossing       67
   ``u_rx_por``          ``u_reset_branch_por_eye``                 eye width and narrow eye crossings     11
   ====================  =========================================  =====================================  ==========

``flow/reset_tree.py`` reads the mapped netlist and fails on a branch of
more than 1,000 flip-flops, on a branch whose stages differ in number from
the rest of its tree, on a missing or merged stage, on a branch that is not
asserted straight from a ``cdc_reset`` register, on logic between a branch
and the reset input of a flip-flop other than a reset synchronizer, and on
more than eight flip-flops that a root resets outside its branches. The
core root resets one such flip-flop, ``rx_run`` in crg. The check runs on
every synthesis (``make synth``) and must pass before the netlist is
packed. Its self-test plants four faults in copies of the netlist (a stage
without its keep, a removed stage, an inverter after a branch, and a flop
limit one below the largest branch) and fails unless each is found.

Logic that reads a reset as a signal takes the branch of the logic beside
it. The write freeze of the transmit FIFO (``!core_rst_n``),
``core_ready_core`` and ``core_resetting_core`` take the core branch of the
top level, so the FIFO stays frozen and ``core_ready`` stays low until the
packer leaves reset. The receiver loads E, the open file and the slot
enables while its chunk branch is low. ``rx_run`` takes the core root,
because only its assertion matters. ``rx_reset`` stays high from the
resolver's own reset until the rx reset sequence ends. The reset
synchronizers of the crossings and the read half of the transmit FIFO take
the branches of the top level, so each keeps its place in the release
order. ``rx_reset_core_n`` is not a tree and releases as before.

In release 3.0 the core, rx and tx resets left their synchronizers through
a DCCA onto a global network. The DCCA carried the active-low reset, so
synthesis inverted each global net in one LUT, which drove 5,590 (core),
3,263 (rx) and 340 (tx) flip-flop resets through general routing
(``runs/pnr-congestion``). The roots now drive only a few branch registers
each, so no DCCA is used for a reset and the four clocks are the only
globals of the design.

``rx_por_n`` resets 183 flip-flops: the rx halves of the value and pulse
crossings with the core, the CRC error count and the acknowledgement
register. The placer puts each rx half beside its core half, and the core
halves lie in different parts of the device, so in release 3.0 one
synchronizer reached three groups up to 160 tiles apart in one rx_clk
cycle. Grade 7 seed 2 missed rx_clk at 119.30 MHz on that net alone
(``u_rx_por.rst_q`` at (101,14) to the eye width crossing at (13,77),
7.57 ns of routing), and every other seed of both grades placed the same
three groups as far apart. Each group now has its own branch beside it, and
the root reaches only the six branch registers.

Registers and memories without a reset are listed below. Each holds data
that is used only while a flag with a reset marks it valid, or state that
is kept through the domain resets and starts from a power-up value instead.
After configuration every flip-flop of the device holds its power-up value,
or zero where none is given, so the list matters after a domain reset and
in a four-state simulation, where a register with neither starts unknown.
Memories take no reset, because a reset would keep them out of block and
LUT RAM, and their words are masked by the pointers or flags named. Data
registers are left without a reset as well, because the two flip-flops of
an ECP5 slice share one reset and one clock enable, and a reset on a wide
register only constrains its packing.

A register with a power-up value whose enable is decoded from registers
with a reset loads only while that reset is released. In a four-state
simulation a register with an asynchronous reset is unknown until the first
edge of its clock, because its reset is asserted from power-up without an
edge, and an unknown enable would leave such a register unknown for good.

``flow/noreset.py`` finds every register and memory without a reset in the
RTL after yosys ``proc`` and fails if one is missing from the table, or if
the table names one that has a reset.

.. table:: Registers without reset

   ==================  ====================================  ==========================================================
   Unit                Registers                             Reason
   ==================  ====================================  ==========================================================
   ``cdc_fifo``        ``mem``                               FIFO storage. A word is read only between the read and
                                                             write pointers, which both resets of the crossing clear.
   ``csv_top``         ``crc_errors_seen_rx``                Power-up value. They keep the receiver's CRC count through
                       ``crc_error_new_rx``                  rx_por_n, which clears the count they feed, so that the
                                                             first edge after that reset counts no old error.
                       ``resend_last``                       Loads the kept resend toggle on every rx_clk edge, so the
                                                             edge count behind it sees no false edge when its reset
                                                             is released.
   ``date_cast``       ``raw_bytes`` ``raw_length``          Pipeline data. A stage loads only with its bit of
                       ``s2_century`` ``s2_day``             ``valid_pipe``, which has a reset. The delay line
                       ``s2_month`` ``s2_rest``              is read only with its bit of ``valid_pipe``.
                       ``s2_syntax`` ``s3_date``
                       ``s3_small_days`` ``s3_syntax``
                       ``s4_date`` ``s4_small_days``
                       ``s4_syntax`` ``s5_date``
                       ``s5_large_days`` ``s5_small_days``
                       ``s5_syntax`` ``s6_date``
                       ``s6_days`` ``s6_syntax``
                       ``delay_ram``
   ``decimal_cast``    ``raw_bytes`` ``raw_length``          Pipeline data. A stage loads only with its bit of
                       ``raw_scale`` ``s2_length``           ``valid_pipe``, which has a reset, and the output
                       ``s2_negative`` ``s2_nibbles``        registers have a reset.
                       ``s2_points`` ``s2_scale``
                       ``s2_syntax`` ``s3_mark``
                       ``s3_negative`` ``s3_nibbles``
                       ``s3_scale`` ``s3_syntax``
                       ``s4_above`` ``s4_integer``
                       ``s4_kept_nonzero`` ``s4_negative``
                       ``s4_sticky`` ``s4_syntax``
                       ``s4_window`` ``s5_above``
                       ``s5_negative`` ``s5_quads``
                       ``s5_round_up`` ``s5_syntax``
                       ``s5_zero`` ``s6_flags``
                       ``s6_quad_0`` ``s6_quad_2``
                       ``s6_quad_4`` ``s7_flags``
                       ``s7_quad_0`` ``s7_quad_2``
                       ``s7_quad_4`` ``s8_flags``
                       ``s8_low`` ``s8_middle``
                       ``s8_quad_4`` ``s8_top``
                       ``s8_upper`` ``s9_flags``
                       ``s9_high`` ``s9_low`` ``s9_quad_4``
                       ``s10_flags`` ``s10_magnitude``
   ``timestamp_cast``  ``raw_bytes`` ``raw_length``          Pipeline data. A stage loads only with its bit of
                       ``raw_scale`` ``s2_century``          ``valid_pipe``, which has a reset, and the output
                       ``s2_colon`` ``s2_date_marks``        registers have a reset.
                       ``s2_date_only`` ``s2_day``
                       ``s2_day_tens`` ``s2_digit``
                       ``s2_hour`` ``s2_in_field``
                       ``s2_last`` ``s2_minute``
                       ``s2_month`` ``s2_point``
                       ``s2_rest`` ``s2_scale``
                       ``s2_second`` ``s2_shift``
                       ``s2_sign`` ``s2_sticky_mask``
                       ``s2_tail`` ``s2_time_limits``
                       ``s2_time_marks`` ``s2_timed``
                       ``s2_zulu`` ``s3_century_quarter``
                       ``s3_clock`` ``s3_date``
                       ``s3_fraction`` ``s3_fraction_bad``
                       ``s3_minute`` ``s3_month_days``
                       ``s3_plus`` ``s3_scale``
                       ``s3_second`` ``s3_shift``
                       ``s3_sticky_mask`` ``s3_syntax``
                       ``s3_timed`` ``s3_zone_bad``
                       ``s3_zone_form_bad``
                       ``s3_zone_hour_ones``
                       ``s3_zone_hour_tens``
                       ``s3_zone_minute_ones``
                       ``s3_zone_minute_tens``
                       ``s3_zone_minutes`` ``s4_clock``
                       ``s4_date`` ``s4_plus`` ``s4_scale``
                       ``s4_second`` ``s4_small_days``
                       ``s4_sticky`` ``s4_syntax``
                       ``s4_window`` ``s4_zone_hour``
                       ``s4_zone_minute`` ``s5_clock``
                       ``s5_date`` ``s5_large_days``
                       ``s5_plus`` ``s5_round_up``
                       ``s5_scale`` ``s5_second``
                       ``s5_small_days`` ``s5_syntax``
                       ``s5_triples`` ``s5_zone_clock``
                       ``s5_zone_minute`` ``s6_clock``
                       ``s6_date`` ``s6_days``
                       ``s6_round_up`` ``s6_scale``
                       ``s6_second`` ``s6_syntax``
                       ``s6_triples`` ``s7_date``
                       ``s7_round_up`` ``s7_scale``
                       ``s7_syntax`` ``s7_time``
                       ``s7_units`` ``s8_date``
                       ``s8_round_up`` ``s8_scale``
                       ``s8_syntax`` ``s8_time``
                       ``s8_units`` ``s9_date``
                       ``s9_day_seconds``
                       ``s9_fraction_low`` ``s9_millions``
                       ``s9_round_up`` ``s9_scale``
                       ``s9_syntax`` ``s9_time``
                       ``s10_date`` ``s10_fraction``
                       ``s10_power`` ``s10_round_up``
                       ``s10_seconds`` ``s10_syntax``
                       ``s11_date`` ``s11_fraction``
                       ``s11_round_up`` ``s11_syntax``
                       ``s12_date`` ``s12_fraction``
                       ``s12_round_up`` ``s12_syntax``
                       ``s13_date`` ``s13_high``
                       ``s13_low`` ``s13_middle``
                       ``s13_syntax`` ``s13_top_high``
                       ``s14_date`` ``s14_high``
                       ``s14_low`` ``s14_syntax``
   ``lane_tokenizer``  ``class_q`` ``walk_class``            Group data. The field state takes them only while
                       ``walks_q`` ``head_q``                ``walk_valid`` is set, and the compaction takes ``group``
                       ``line_before_q`` ``line_seen_q``     only with ``group_valid``. Both flags and ``class_valid``
                       ``commas_q`` ``commas_out_q``         have a reset.
                       ``bytes_after_line_q``
                       ``bytes_any_q`` ``group``
   ``lane_fetch``      ``write_en``                          Power-up value. Loads every rx_clk cycle from the
                                                             receiver's window write port, which the rx reset clears.
                                                             The lane takes no rx reset.
                       ``write_window`` ``write_word``       Write address and data, used only with ``write_en``.
                       ``write_entry`` ``write_data``
                       ``window_ram`` ``tail_ram``           Chunk windows and tail entries. A window is read only
                                                             after its commit has crossed to core_clk, and a tail entry
                                                             only after the chunk that wrote it has committed.
                       ``held`` ``fifo``                     Command and byte FIFOs. Read only where ``held_valid`` is
                                                             set or below ``fifo_count``, both with a reset.
                       ``tail_done_seq``                     Load every cycle from the current command and are used
                       ``window_done_index``                 only with ``tail_done`` and ``window_done``, which have a
                                                             reset.
                       ``pending`` ``pending_tail``          Read pipeline, used only with ``read_valid`` and
                       ``pending_half`` ``tail_word``        ``arrived``, which have a reset.
                       ``window_word`` ``arrived_entry``
   ``lane_compact``    ``write_q``                           Power-up value. Write strobe of the lane schema copy,
                                                             which is kept through a core reset like the schema store.
                       ``write_slot`` ``write_column``       Schema write address and data, used only with ``write_q``.
                       ``write_data``
                       ``projected_map`` ``column_ram``      Lane schema copy. A slot is enabled only after its lane
                                                             copies are written, and only chunks of an enabled slot are
                                                             parsed.
                       ``partner_ram``                       Second schema copy for the partner field, written with
                                                             ``column_ram``.
                       ``staged_fifo``                       Group FIFO, read only below ``staged_count``, which has a
                       ``first_address_fifo``                reset.
                       ``first_partner_fifo``
                       ``staged`` ``held`` ``work``          Group, item and field data, used only while
                       ``column_early`` ``column_info``      ``staged_valid``, ``held_valid``, ``work_valid`` or
                       ``partner_early`` ``partner_info``    ``event_valid`` is set, each with a reset.
                       ``event_q``
   ``lane_queue``      ``delay_ram`` ``delayed``             Cast delay line. A word is used only with its bit of
                       ``delay_word`` ``delay_address``      ``delay_valid``, which has a reset.
                       ``result`` ``held`` ``held_open``     Pairing data, used only with ``result_valid``,
                       ``stored``                            ``held_valid`` and ``stored_valid``, which have a reset.
                       ``queue_ram`` ``read_word``           Result queue. Read only between its pointers, and the read
                       ``out_buffer``                        word is used only with ``read_in_flight`` and below
                                                             ``out_count``, all with a reset.
   ``resolver``        ``kept_memory`` ``order_memory``      Files in flight, abort list and order queue. Read only
                       ``kept_read``                         between their pointers, which ``por_n`` and the core
                                                             reset clear.
   ``packer``          ``memory`` ``done_memory``            Record ring and finished records. Read only between their
                       ``read_data`` ``m_bank``              pointers, and the ring words are used only with
                                                             ``m_valid``, which has a reset.
   ``link_rx``         ``expected`` ``expected_next``        Loaded from the core on every rx_clk edge while the rx
                       ``file_open`` ``open_file``           reset is asserted (section 3.3). The reset is released
                       ``open_slot`` ``slot_mask``           only after rx_clk edges, so they are known before the
                                                             receiver leaves reset.
                       ``ack_offset`` ``ack_locked``         Power-up value. Kept through the rx reset, so that the
                       ``ack_resend`` ``crc_count``          acknowledgement, the CRC error count and the last eye scan
                       ``eye_taps``                          survive a link loss. Each loads only while the reset is
                                                             released.
                       ``queue``                             Descriptor queue, read only while ``queue_valid`` is set,
                                                             which has a reset.
   ``link_rx_phy``     ``heartbeat``                         Power-up value. Kept out of every reset, so the link watch
                                                             sees the clock return (section 3.4).
   ``schema_store``    ``columns`` ``column_readback``       Power-up value. Kept schemas and their read-back copies
                       ``slot_in_columns`` ``slot_header``   (section 3.1).
                       ``slot_readback``
                       ``request_enable``                    Held request in ctrl_clk, which the core side may still
                       ``request_address`` ``request_data``  read when a ctrl reset is asserted. Used only on a new
                                                             request toggle, which has a reset.
                       ``request_late`` ``seen_toggle``      Power-up value. The core side is cleared synchronously
                       ``answer_toggle`` ``state``           while ``link_up_core`` is low, so that no write to a kept
                       ``answering`` ``refused``             schema sees its inputs change inside a setup window. The
                       ``bad_toggle`` ``queue_valid``        walk registers are set before each walk.
                       ``pending``
                       ``walk_slot`` ``walk_index``
                       ``counted`` ``scale_bad``
                       ``projected_count``
                       ``read_index`` ``read_valid``
                       ``ram_valid`` ``schema_accept``
                       ``lane_write``
                       ``queue``                             Queued enable writes, used only with ``queue_valid``.
                       ``ram_index`` ``ram_entry``           Walk pipeline, used only with ``ram_valid`` and
                       ``read_entry``                        ``read_valid``.
                       ``lane_slot`` ``lane_column``         Lane copy write data, used only with ``lane_write``.
                       ``lane_data``
                       ``column_read`` ``slot_read``         Read-back data, put on ``schema_rdata`` only by
                                                             ``read_column`` and ``read_slot_register``, which have a
                                                             reset.
   ``link_tx_phy``     ``word_q``                            Power-up value. Pad register, loaded every tx_clk cycle
                                                             from the transmitter, whose tx reset clears the word. No
                                                             reset, so that it can be placed next to its pad.
   ``tx_fifo``         ``u_ram`` ``queue``                   Row stream block RAMs and the read-ahead queue. Read only
                                                             below the committed write pointer, and the queue only
                                                             while ``rd_valid`` is set, both with a reset.
   ==================  ====================================  ==========================================================


3.3 Commanded resets
--------------------

A reset that clears logic next to kept state is preceded by a stop, so that
no kept register is written while the reset is asserted. A kept register
whose inputs are cleared asynchronously in its setup window could load a mix
of old and new bits.

For a commanded core reset, crg raises ``core_stop_request``. The packer
stops building rows a cycle later, writes the finished records it holds as
the transmit FIFO frees room for them, and stops (section 9.4). The
resolver drains the descriptor path, as described below, and then holds
its kept state. When both have stopped, ``core_stopped`` rises and crg
asserts the core reset. The stop waits at most 1024 core cycles.
``core_stop_request`` falls as the reset is asserted.

The resolver drains by running the rx reset sequence below up to step 4
with the cause ``CORE``, or by finishing the sequence already in progress.
No window is granted and no chunk is dispatched during the drain, and every
descriptor is taken as the table shows.

.. table:: Descriptors taken during the core stop

   ===============  ==============================================================
   Descriptor       Result
   ===============  ==============================================================
   ``DESC_START``   the chunk is recorded as started, as in normal operation
   ``DESC_COMMIT``  ``ABORT`` with ``CORE``, E unchanged, no lane command
   ``DESC_ABORT``   ``ABORT`` with the receiver's reason, the cause of the
                    sequence in place of ``RX_RESET``
   ``DESC_MARK``    the slot mask is updated, nothing is written
   ===============  ==============================================================

A chunk still recorded as started when the FIFO is empty, which happens
only when the receive clock is missing, gets ``ABORT`` with the cause of the
sequence. Every ``ABORT`` is entered in the abort list (section 7.4), which
is kept through the core reset, and counted as it is entered. The resolver
raises its stopped flag when the list entries are written and the rx reset
is requested, so the rx reset and the core reset can be asserted after the
same core_clk edge. The drain never waits for room in the list (section
7.4) and takes at most about 180 core cycles at 90 MHz: 90 for the receiver
stop time-out of 1 us, one for each of at most 48 descriptors (32 in the
crossing and 16 in the receiver's own queue), 8 to see the FIFO empty, 8
for the last R and the settling of the crossing. Without a receive clock only the descriptors
already in the crossing are taken, and the chunks of those still in the
receiver's own queue are reported only through their files' ``FILE_LOST``.

Chunks that the resolver committed before the stop are below E, so they
cannot be sent again alone. A core reset reports them through the
``FILE_LOST`` of their file and writes no ``ABORT`` for them. An ``ABORT``
record that the packer had already taken from the resolver is sent only if
it fits the transmit FIFO during the stop.

crg takes a core reset command only in its run state, never during a stop
or the 16-cycle hold. ``core_resetting_core``, registered in core_clk
from ``core_stop_request``, set by the core reset and held in the first
cycle after it, crosses to ctrl_clk with the status bits as
``core_resetting`` and is ``STATUS`` bit 8. The register bank refuses a core
reset command while the flag is set and sets ``ERROR.CORE_BUSY``
(interface document, section 6.4), so crg never drops a command without a
record. The flag rises within 133 ns at 75 MHz of a command that crg takes:
two ctrl cycles to the command toggle, at most four core cycles through the
toggle synchronizer and crg's state to the flag, and two ctrl cycles of the
status synchronizer. It falls six core cycles after the hold, when crg
already runs again, so a command sampled in the first cycle after the
reset is refused (review row DR-48). Two QSPI writes are at least 2.56 us apart, so no
command can arrive while the flag still lags. The reset sequence itself is
unchanged.

A PLL B unlock gives no warning, so no stop can precede it, and core_clk
itself may run irregularly while the PLL relocks. Registers that keep
state through the core reset (E, the transmit FIFO pointers and R, the files
in flight and the abort list) can therefore be corrupted in the middle of a
write, and ``core_por_n`` clears them instead. Keeping them would need a
second clock for that state and a proof of every crossing to it, which is
far beyond a fix of a few LUTs.

The core reset command crosses to core_clk in ``cdc_pulse``. Both of its
halves are reset by ``reset_n`` and by the loss of either PLL's lock
(section 4.2), so an unlock leaves no toggle behind that the other half
could take for a command. A PLL A unlock therefore causes no core reset,
and none follows the power-up of the core after a PLL B relock. ``STATUS``
bit 8 is set while PLL B is unlocked and until the core runs again.

For an rx reset, the resolver runs the sequence below. It is the same for a
command, a link loss, a framing loss and a core reset, except that a lost
clock cannot acknowledge the stop.

#. Raise ``rx_stop_request``. The receiver aborts the chunk it is receiving
   at the next word, writes its ``DESC_ABORT`` with ``RX_RESET``, stops
   accepting and raises ``stopped``. The resolver enters that ``ABORT``
   with the cause of the sequence. Without a receive clock the stop times
   out after 1 us.
#. Drain the descriptor FIFO until it is empty after ``stopped``. The
   receiver takes R from idle words and good trailers while it is stopped,
   so the transmit FIFO frees words and the abort list drains while this
   step waits for room in the list (section 7.4). After every link loss,
   also one during this step, it takes R only once it has trained again
   (section 6.1).
#. Lower ``rx_stop_request``, after which the receiver takes no more R,
   and wait 8 core cycles for the last R to be taken.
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
   The receiver then trains again. No step after the first waits for the
   transmit FIFO while the receiver is stopped without taking R or is held
   in reset, because the return stream drains only through the R it
   receives.

3.4 Link loss
-------------

The receive PHY toggles ``clk_seen`` every rx_clk cycle, outside every
reset. Because core_clk cannot sample a change every 8 ns, crg divides the
toggle in rx_clk into a square wave of rx_clk/8, which changes every 32 ns,
and watches it through ``cdc_sync`` in core_clk. The divider is cleared only
by ``reset_n``, because it must run while rx is in reset. A link loss is a
toggle missing for 2 us, or a framing loss reported by the receiver. The
heartbeat and the 10 us presence timer are outside the rx reset. The
thresholds are counted in core cycles. Because the divided heartbeat changes
only every 32 ns and is counted in whole core cycles, a break of the receive
clock becomes a loss within 0.05 us of 2 us. The bridge is therefore asked
for breaks of at least 2.1 us (interface document, section 2.1).

.. table:: Link watch thresholds

   ====================  ===============  ===============  ================================
   Event                 90 MHz           75 MHz           Condition
   ====================  ===============  ===============  ================================
   ``link_lost`` pulse   180 cycles       150 cycles       no toggle for 2 us, once per loss
   ``rx_clock_present``  900 cycles       750 cycles       10 us without a 2 us gap
   ====================  ===============  ===============  ================================

``link_lost`` pulses only after a toggle has been seen since the last loss,
so a link that never came up reports no loss. A loss during a core stop
starts no sequence of its own. The drain goes on, without a receive clock
its receiver stop times out, and the receiver trains again once the clock
has been present for 10 us after the core reset. ``rx_clock_present`` falls in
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
   eye width, narrow eye                 rx to core     ``cdc_value`` and ``cdc_pulse``
   rx stop request, stopped              core to rx     ``cdc_sync`` each way, each level held until answered
   realign request                       core to rx     toggle, ``cdc_sync``
   resend toggle                         rx to tx       Gray count of its edges, ``cdc_sync``
   aligned, peer aligned                 rx to tx       ``cdc_sync``
   E, L, core ready                      core to tx     ``cdc_value``
   return stream                         core to tx     transmit FIFO, gray pointers, whole records
   registers and schemas                 ctrl to core   request held until acknowledged
   schema write answers                  core to ctrl   ``cdc_value``
   schema read-back                      core to ctrl   dual-clock block RAM and LUT RAM, written with the kept schemas
   counters                              all to ctrl    snapshot handshake
   events and status                     all to ctrl    ``cdc_pulse`` and ``cdc_sync``
   LAST_ABORT, LAST_LOST, LINK_STATE     core to ctrl   ``cdc_value``
   RX_EYE, EYE_NARROW                    core to ctrl   ``cdc_value`` and ``cdc_pulse``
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
reset, and releases it with ``cdc_reset`` in each of the two clocks. A
domain reset named here is the top-level branch of its tree (section 3.2),
and the rx halves take the three branches of ``rx_por_n``. The table lists
the sources.

.. table:: Crossing resets

   ====================  ===================================  ==========================================
   Crossing              Reset source                         Used by
   ====================  ===================================  ==========================================
   descriptors, grants   ``rx_rst_n``, ``rx_reset_core_n``    ``cdc_fifo`` halves
   core to rx values     ``core_por_n``                       E, open file, L, slot enables, core ready
   rx to core values     ``core_por_n``                       R, locked, resend, CRC error count,
                                                              framing loss, eye width, narrow eye
   core to tx values     ``core_por_n`` and ``tx_rst_n``      E, L, core ready
   rx to tx              ``core_por_n`` and ``tx_por_n``      resend count
   core to ctrl          ``core_por_n`` and ``ctrl_rst_n``    events, LAST_ABORT, LAST_LOST, LINK_STATE,
                                                              RX_EYE, EYE_NARROW, core counter snapshot,
                                                              rx reset command
   tx to ctrl            ``ctrl_rst_n``                       transmitter counter snapshot
   ctrl to core command  ``reset_n``, PLL A and PLL B lock    core reset command
   ====================  ===================================  ==========================================

R, locked and resend are sampled into a holding register only while
``rx_rst_n`` is high, so the receiver's reset values never cross. The CRC
error count crosses to core_clk and is snapshot there with the core
counters, so a counter snapshot completes without a receive clock. The
transmitter's counters and their snapshot live through a tx reset. The
core snapshot takes its own request toggle, which follows
``snapshot_request`` and is cleared with the core to ctrl crossing, and
``snapshot_done`` is high while both answers equal their requests. Counter addresses 0x001B to 0x001F read zero.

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

5.4 Floorplan
-------------

The design is placed without region constraints. The static placer keeps
each unit together and pulls the receiver to bank 6 and the transmitter to
banks 2 and 3 through their I/O and gearing cells. The resolver, the
packer and the control logic form a band across the middle of the device
between the two links, and the four lanes fill the areas above and below
it, two each. A chunk therefore runs from the receiver on the left through
the resolver into a lane, and back through the packer in the band to the
transmitter on the right.

The table gives where each unit sits in the committed seed's placement of
the release route, in tiles of the 127 by 96 grid (x from the left, y from
the top). Each range holds 90% of the unit's logic cells, with 5% cut at
each end. ``flow/placement_map.py`` prints it from the cell locations that
``flow/place_dump.py`` writes before routing, and draws the placement with
one colour a unit (``placement-seed1.png`` of the release run record).

.. table:: Unit placement, seed 1

   ==========  ======  ========  ========  ========
   Unit        Cells   x range   y range   Centre
   ==========  ======  ========  ========  ========
   link_rx     7,479   2-24      45-83     13,64
   lane 0      12,418  28-71     43-91     50,73
   lane 1      12,442  45-105    7-44      80,23
   lane 2      12,480  18-63     5-44      43,22
   lane 3      12,686  33-108    45-88     82,68
   resolver    2,662   13-103    35-64     37,50
   packer      5,621   39-112    38-62     84,49
   link_tx     3,013   75-124    36-60     111,47
   control     1,366   21-107    36-49     75,41
   ==========  ======  ========  ========  ========

A region would be given to nextpnr by a script that it runs before
placement (``--pre-place``), with ``createRectangularRegion`` and
``constrainCellToRegion``. The static placer keeps a constrained cell in
its region from legalisation on. None is used. The receiver and the
transmitter already stay within 25 and 50 columns of their banks. Since
the resolver, the packer and the lane queues register their takes at the
cause (sections 7.2, 8.2 and 9.1), the worst core_clk paths of the routes
of commit 300d599 lie inside one lane, mostly from the tokenizer's group
through the compaction's column map to its staged word, in the row-stream
monitor of ``csv_top``, or on a column map address register that
synthesis shares among the four lanes.

Regions were tried on that commit with each lane in a quarter of the
device (x 3 to 63 or 64 to 124, y 2 to 46 or 47 to 93, each quarter
spanning two rows of block RAM and at least one row of multipliers). On
grade 8 seed 1 every lane then kept 90% of its cells within 46 by 37
tiles, but core_clk reached 97.25 MHz against 98.44 MHz without regions.
The worst path ran from the shared register in lane 3 into the column map
of lane 2, 3.81 ns in one net across two quarters. On grade 7 seed 1 the
placer had not finished legalising the constrained cells after more than
20 minutes. Lane regions can only pay once every lane has its own copy of
its registers.

Synthesis keeps those copies. ``flow/synth.tcl`` marks the fetch stage's
window-write registers (``write_en``, ``write_window``, ``write_word``,
``write_entry``, ``write_data``) and the compaction's ``write_column`` of
every lane as kept before the coarse pass, so that the merge of equal
cells does not leave one copy driving all four lanes. Before that, 305
flops drove cells in two or more lanes, among them 64 bits of
window-write data and 11 of word address from lane 3's copy into every
lane. The window-write data now leaves the receiver's register once and
reaches each lane's own register.

The kept column register alone did not keep the lanes apart. The
projected-column map is updated by reading its word at ``write_column``,
and ``memory_dff`` moves the column register into that read port as a
synchronous read address. The map is LUT RAM (TRELLIS_DPR16X4), whose
reads are asynchronous, so the mapping takes the address register out of
the memory again as a new register without keep. All four lanes' new
registers have the same input, the schema store's column, and the next
merge of equal cells joined them into the kept register of one lane. In
release 3.0 lane 3's register drove the read addresses of every lane's
map, 16 pins in each. Every register that the memory mapping takes out of
a lane memory is therefore kept as well, so each lane reads its map from
its own register.

The synthesis target checks the mapped netlist with
``flow/lane_sharing.py`` before it is packed. The check follows the output
of every register (TRELLIS_FF, DP16KD, IDDRX2F and a MULT18X18D with an
output register) through LUTs and carry cells to the registers and
memories that it reaches, and fails when the register's own lane and the
lanes that it reaches number two or more, unless it matches a broadcast
listed in ``flow/lane_broadcasts.tsv`` with its reason. Synthesis names
most cells after a neighbouring net, which can lie in another unit, so
every lane cell is marked with its lane index before the coarse pass and
the flip-flops carry that attribute into the netlist. A register without
it belongs to a lane when its name lies under ``g_lane[k]`` and its source
file is a lane module, and a mapped memory is placed by its name. The
check fails on a missing netlist or section, an unknown cell type, a cell
without a name and a lane register that cannot be placed in a lane. The
listed broadcasts are the receiver's window-write bus, the resolver's lane
command, the schema store's lane writes and slot information, and the
packer's take state that is decoded into each lane's queue pop.

With the timestamp casters the device holds 65% of its LUTs and 80
multipliers, and nextpnr's first router stalled on most seeds of the
merged design. The kept window-write registers and the global resets of
section 3.2 let every grade 7 seed route in under 25 minutes
(``runs/pnr-congestion``). No region is used.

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
is good, also while it is stopped, until its stop request falls. The CRC error count rises from the frame stage's registered
comparison, one rx_clk cycle after the trailer's decision, so that the
32-bit compare and the decision are not one path into the counter.

The words around a break of the receive clock can be corrupted, and a
corrupted R inside the unacknowledged range would free return-stream words
that the bridge never received. Every link loss therefore toggles
``rx_realign`` in the resolver, which crosses to rx_clk in ``cdc_sync``.
Each change of the synchronized toggle restarts training from any state,
so a loss during the drain of an rx reset sequence retrains the receiver
however many losses came before it. The last value of the toggle is
cleared only by the rx power-up reset, so that an rx reset is not taken as
a change. From each restart, and from the receiver's own framing loss, the
receiver takes no R, locked or resend until training has declared
alignment again. The restart reaches the receiver two rx_clk edges after
the clock returns, and a word takes more edges than that from the pads to
the decision.

A scan refused for a narrow eye gives one ``eye_narrow`` pulse in rx_clk.
``eye_taps`` changes once per completed scan and is kept through the rx
reset. Both pass through core_clk to the register bank, where they become
``EYE_NARROW`` and ``RX_EYE``.

6.2 Acceptance
--------------

The receiver owns E while it runs. It checks the first frame header of a
chunk against E, L, the slot enables and its copy of the open file, in the
order of the interface document's acceptance table. On acceptance it takes
a window from the grant FIFO (or the window of the last aborted chunk, which
it keeps) and writes ``DESC_START``. If no grant is available although the
sequence is below L, the chunk is discarded with ``LIMIT``. Every payload
word is written to the window and to tail entry ``seq mod 16`` at word
``word mod 32``. When the trailer of the chunk's last frame passes its CRC,
the receiver writes ``DESC_COMMIT``
with the scanner summary, advances E and updates its open file: a first
chunk opens its file and a last chunk closes it. Every discarded or aborted
chunk gives one ``DESC_ABORT`` with its header fields and reason.

Headers are handled by the interface document's header table. The frame
stage derives each frame's payload count from ``length`` and ``index``, so
it finds the trailer of every frame, also of frames that are discarded. The
chunk stage keeps the index of the open chunk's next frame. A frame counts
as cut when the word in its trailer position lacks the end-of-frame marker,
or when index 0 with exactly the fields of the frame in progress arrives
before its trailer. A cut or a failed CRC ends the chunk, and its later
frames are discarded until the next index 0.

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
``DESC_ABORT`` gives an entry in the abort list (section 7.4). Commands go to
the lane of the chunk's window in sequence order. A lane takes a command
while it has fewer than two.

A ``DESC_COMMIT`` is decided in one cycle, from the lanes' ready flags,
the room in the order queue and the list of files in flight, and carried
out in the next cycle from a registered take. The lane command, the window
and tail state, the order entry, the file state and E are written in that
second cycle, and the descriptor stage is refilled from the FIFO in the
same cycle. A commit therefore holds the stage for two cycles, and every
other descriptor for one. A chunk brings two descriptors, so the resolver
spends three cycles on a chunk that arrives every 1,638 cycles at 90 MHz
and 1,365 at 75 MHz at the target rate.

7.3 Files in flight
-------------------

The resolver keeps a list of files in flight, kept through a core reset:
a file enters it when its first chunk is dispatched and leaves it when the
packer writes its ``FILE_END`` or ``FILE_LOST``. After a core reset the
packer writes ``FILE_LOST`` with reason ``CORE`` for every file in the list,
oldest first, before any other record.

7.4 Abort list
--------------

An ``ABORT`` record may stand between any two records, so aborts do not
pass through the order queue. Each one is entered in the abort list, with
its reason, sequence and file, and the packer takes the oldest entry ahead
of the next order queue entry whenever one waits. After a core reset the
list is held until the walk's ``FILE_LOST`` entries have left the queue, so
the host sees every ``FILE_LOST`` of the reset before its ``ABORT`` records.

The list holds 256 entries in words 256 to 511 of a block RAM of 36-bit
words, which holds the files in flight in words 0 to 127. An entry is one
word, staged for a cycle and written in the next, read in one cycle, and the packer writes a
run of ``ABORT`` records at one a cycle (section 9.1), so the list passes an
``ABORT`` every cycle. A refused chunk takes at least three words on the
link (24 ns, 1.8 cycles at 75 MHz), so the list keeps up with any flood of
refusals while the bridge acknowledges the return stream. The write and
read pointers are cleared only by ``core_por_n``. An entry leaves the list
when the packer pops it, and the read after a core reset starts again from
the oldest entry not popped.

A ``DESC_ABORT`` is taken only while the list holds at most the intake
limit of the table below. The flag is registered from pointers that count
an entry a cycle after it is taken, so the list can hold up to three
entries more than the limit. The ``ABORT`` of a chunk left started at step
4 of the rx reset sequence takes the limit of the core stop.

.. table:: Abort list intake limits

   ====================================  =====  ===============
   Phase                                 Limit  Entries at most
   ====================================  =====  ===============
   normal operation                      127    130
   rx reset sequence, steps 1 and 2      191    194
   core stop                             251    254
   ====================================  =====  ===============

A drain adds at most 49 entries, for 48 descriptors and a started chunk.
The first rx reset sequence after normal operation therefore never waits,
and the drain of a core stop never waits whatever came before it (194 +
1 + 49 = 244 entries). Only an rx reset sequence that finds the list above
191 waits in step 2, while the stopped receiver takes R and the list
drains. After a link loss the receiver takes R only once it has trained
again (section 6.1).

While the bridge withholds R and the transmit FIFO is full, no entry leaves
the list, and 172 refusals always get a descriptor and an ``ABORT`` record:
at least 128 in the list, whose flag falls only above 127 entries, one in
the descriptor stage, 32 in the descriptor FIFO and 11 in the receiver's
queue. The receiver makes an event while its occupancy is at most 10, and
the occupancy counts each refusal in time for the next, which comes at
least three words later. A chunk refused while the receiver's queue has no
room gets no descriptor and no ``ABORT`` record. The figure assumes that
the refusals start with E settled and every record acknowledged, so that
the list is empty, and that no chunk is accepted and no slot enable changes
meanwhile. Any other descriptor or entry that waits takes the place of a
refusal, and a ``DESC_COMMIT`` held in the stage or the walk after a core
reset leaves only the 43 places of the FIFO and the queue. The interface
document (section 4.1) gives the figure to the bridge with these
conditions.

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

Parsing follows the interface document's CSV dialect. A lane reads one
4-byte group a cycle and ends at most two projected fields a cycle, the
second only when it is empty, or two rows of a slot whose ``out_columns``
is 0, stalling its input otherwise. Fields at or above the slot's input
column count are dropped and set ``extra`` on the row's end. A lane ends a row at every structural line feed it parses and,
for a last chunk, at the end when the open row holds a byte after the final
carriage return is dropped. The row end reaches the queue as ``QW_ROW_END``,
folded into the row's last value word or paired with the row end before it
(section 8.2).

A group costs one cycle for each item in it, and one cycle when it holds
none. An item is a projected field end, or a row end that no projected
field end carries. A row end is carried by the projected field that it
ends, and by a projected field of its row that ends before it in the same
group, which is the case when the row's last field is unprojected. A carried
row end is issued with that field's last word and costs no cycle.

An empty projected field that starts inside the group, one with no kept
byte such as ``,,`` or ``,"",``, is the partner of the item before it when
that item is a projected field end and has no partner of its own. Partners
are assigned from the group's first byte on, so the four empty fields of
``,,,,`` form two items. In a slot whose ``out_columns`` is 0 a row end is
likewise the partner of the row end item before it in the group when that
item has no partner, so four empty lines in a group form two items. A
partner costs no cycle of its own, and its row end is carried with it. The two results of an item are issued in one cycle
when they open at most one queue word between them under the pairing rule
of section 8.2, and in two cycles otherwise. Both open a word when the
first result does not close a pair and the partner does not close the first
one's, which is the case when the first field is text or ends its row.
Two row ends of a slot without projected columns open at most one word
between them. The table gives the cycles of a command while its queue has
room.

.. table:: Lane cycles

   ==============================================  ======================
   Part of a command                               Cycles
   ==============================================  ======================
   4-byte group with no item or one item           1
   4-byte group with more than one item            one an item
   item whose two results open two queue words     1 more
   text field of more than 16 kept bytes           1 more (``QW_TEXT_2``)
   command change, with its marker                 2
   marker of a last chunk that ends an open row    1 more
   ==============================================  ======================

A row of 40 bytes made of a 35-byte unprojected field and four empty
decimals, starting on a group boundary, has all four projected field ends
in its last group. They form two items of two fields, so the row takes 11
cycles.

8.2 Casting and the result queue
--------------------------------

A projected decimal field goes to the lane's decimal caster, a date field
to its date caster and a timestamp field to its timestamp caster, and every
other field (text and nulls found by the lane) through a delay of
``CAST_LATENCY`` cycles, so results leave in field order. ``CAST_LATENCY``
is 15 cycles for every caster, set by the timestamp caster (section 8.3).
The decimal caster computes in 11 cycles and takes the other 4 as plain
delay in flip-flops. The date caster computes in 6 cycles and holds its
result in a 16-entry LUT RAM for the rest, because the date casters have
more flip-flops than LUTs and would grow in slice footprint with every
delay register. Its result leaves it after 14 cycles and passes through
the timestamp caster's output register, which takes it whenever it holds
no result of its own, so the lane selects each cast result from two
sources (the decimal caster or the timestamp caster). The lane issues at
most one field a cycle, so a date and a timestamp result never reach that
register in the same cycle.

Every multiplier of the casters is a MULT18X18D with its own input
registers and output register on the core clock (``cast_multiply``). The
operands come from a caster register, so the route to the multiplier has
a cycle of its own, and the product leaves the block's output register
with a cycle for the route back and the logic that takes it. A multiplier
level therefore takes two stages of its caster. nextpnr times the A and B
pins as register inputs and the P pins as register outputs in this
setting. The path from the input registers through the multiplier to the
output register lies inside the block and is not timed by nextpnr. The
registers load every cycle and have no reset, since a product is read
only in the stage that its valid bit marks, and ``flow/noreset.py`` does
not see them because synthesis reads MULT18X18D as a black box.

The cast delay line is a 16-entry LUT RAM (``DELAY_DEPTH``). The word
issued in cycle t and its write address are registered at edge t + 1 and
written at edge t + 2. The read address is presented in cycle
t + ``CAST_LATENCY`` - 1, and the word is registered at edge
t + ``CAST_LATENCY``, so that it is ready in the cycle in which its cast
result leaves the caster. The issue of cycle
t + 16 writes the same entry at edge t + 18. A read therefore finds its
word when t + 2 <= t + ``CAST_LATENCY`` - 1 < t + 18, which gives

    3 <= ``CAST_LATENCY`` <= ``DELAY_DEPTH`` + 2 = 18.

A latency past the bound reads the later word and returns wrong results
without any error, so ``lane_queue`` stops elaboration outside it. At 15
a word is read 12 cycles after its write and 3 cycles before its entry is
written again. A field the lane already knows to be null
(``LONG``, ``QUOTE``, ``EMPTY``) is not cast. A text field of one byte or
more becomes ``QW_TEXT`` with its length and first 16 bytes, followed by
``QW_TEXT_2`` when it has more than 16 bytes. A decimal, date or null field
and an empty text field become a scalar result: the 64-bit word that the
row record carries for the column (the value, the null reason in bits 7:0
with the other bits zero, or zero for the length word of an empty text) and
a null flag. The partner of an item (section 8.1) is empty, so its scalar
result is known without a caster: ``EMPTY``, ``QUOTE`` when the field is
malformed, or the zero length word of a closed empty text (``""``). It
passes through the delay with the first result of its item.

Scalar results are packed two to a ``QW_SCALAR`` word, a row end is folded
into the value word before it, and two row ends of a slot whose
``out_columns`` is 0 share one ``QW_ROW_END`` word. Read in order, the
lane's results form words by these rules:

* A scalar result that does not close a pair opens one, and the result
  directly after it closes the pair when that is a scalar result of the
  next column.
* A row end directly after a value word (scalar or text) without a row end
  turns it into the matching ``_END`` kind with the row's ``extra`` flag,
  and no ``QW_ROW_END`` is written. A row end that a projected field
  carries (section 8.1) arrives already in the ``_END`` kind of the
  field's last word, and such a scalar result can still close a pair.
* In a slot whose ``out_columns`` is 0, a row end directly after a
  ``QW_ROW_END`` of count 1 makes it a word of count 2.
* Every other result opens a word of its own.

The word last opened is held until the lane's next result arrives, unless
it can take nothing more (an ``_END`` kind, a ``QW_ROW_END`` of count 2
or outside such a slot, ``QW_CHUNK_END``), in
which case it leaves in the next cycle. Row ends, ``QW_CHUNK_END`` and text
words come between the results they separate, so a pair never spans a row
or a chunk, two row ends never share a word across a chunk end, and no word
is held past its chunk's ``QW_CHUNK_END``. A ``QW_ROW_END`` word is left
only where no value word of the row comes before the row end in the same
chunk. Words depend only on the order of results, not on their timing or on
how fields fall into groups.

The compaction stage follows the held word in result order and marks each
result as opening a word or joining the held one, so the dispatch and the
result stage act on registered marks. An item whose first result joins the
held word and whose partner opens a new one is issued in one cycle. The
result stage then writes the completed word and holds the partner's, so at
most one word is written to the queue a cycle. The queue word kinds are
listed below.

.. table:: Queue word kinds

   ====  =================  ====================================================
   Code  Kind               Content
   ====  =================  ====================================================
   1     ``QW_SCALAR``      one or two scalar results
   2     ``QW_TEXT``        text length and bytes 0 to 15
   3     ``QW_TEXT_2``      text bytes 16 to 31
   4     ``QW_ROW_END``     one or two row ends with their ``extra`` flags
   5     ``QW_CHUNK_END``   chunk end, with the chunk's sequence number in
                            ``data[15:0]``, its first flag in ``data[16]`` and
                            its last flag in ``data[17]``
   9     ``QW_SCALAR_END``  ``QW_SCALAR``, and the row ends after it
   10    ``QW_TEXT_END``    ``QW_TEXT``, and the row ends after it
   11    ``QW_TEXT_2_END``  ``QW_TEXT_2``, and the row ends after it
   ====  =================  ====================================================

Bit 3 of the code marks the ``_END`` kinds. Their ``extra`` bit is the row's
extra flag, as in ``QW_ROW_END``, and every other kind has ``extra`` zero.
The ``QW_ROW_END`` and ``QW_CHUNK_END`` words have every bit zero that the
table and the ``length`` field do not name, the column among them.
The ``QW_SCALAR`` word is laid out as follows.

.. table:: QW_SCALAR word

   ================  ============================================================
   Field             Content
   ================  ============================================================
   ``kind``          ``QW_SCALAR`` (1) or ``QW_SCALAR_END`` (9)
   ``column``        projected column of the first result (the second is the
                     next column)
   ``length[1:0]``   count of results, 1 or 2
   ``length[2]``     the first result is null
   ``length[3]``     the second result is null, 0 for a count of 1
   ``length[5:4]``   zero
   ``extra``         the row had extra fields (``QW_SCALAR_END``), else zero
   ``data[63:0]``    word of the first result
   ``data[127:64]``  word of the second result, zero for a count of 1
   ================  ============================================================

The ``QW_ROW_END`` word is laid out as follows. A reader takes a count of
0 as 1, which was the length of every ``QW_ROW_END`` before row ends were
paired. Such a reader still reads every word correctly for a slot with a
projected column, because the lane writes a count of 2 only for a slot
whose ``out_columns`` is 0.

.. table:: QW_ROW_END word

   ================  ============================================================
   Field             Content
   ================  ============================================================
   ``kind``          ``QW_ROW_END`` (4)
   ``column``        zero
   ``length[1:0]``   count of row ends, 1 or 2
   ``length[3:2]``   zero
   ``length[4]``     the second row had extra fields, 0 for a count of 1
   ``length[5]``     zero
   ``extra``         the first row had extra fields
   ``data[127:0]``   zero
   ================  ============================================================

The result queue holds 1024 words of 144 bits. A word is reserved when the
result that opens it is issued to the casters, and a result that joins the
held word reserves nothing. Every word reserved is written exactly once, so
the reservations count exactly the words in the delay, the result stage and
the queue, and the queue cannot overflow. A full queue stalls the lane.
Outside the queue a reserved word can be in the cast delay (one a cycle for
``CAST_LATENCY`` cycles), in the result register, in the hold register and
in the register in front of the queue's write port, so at most
``CAST_LATENCY`` + 3 = 18 words, and at least 1,006 words of a full
reservation are in the queue.

8.3 Timestamp caster
--------------------

Each lane has one timestamp caster (``timestamp_cast``) for type 3
columns. It takes a field every cycle and returns its result exactly
``CAST_LATENCY`` (15) cycles later. The grammar, the ranges and the value
are those of the interface document. The caster also carries the result
of the lane's date caster, which is built with a latency of
``CAST_LATENCY - 1`` and drives the forward input, so the lane selects
between only two result sources (the decimal caster and this one). A
forwarded result leaves one cycle after it arrives. The lane issues at
most one field a cycle, so a forwarded result and a cast result never
reach the output in the same cycle. The ports are listed below.

.. table:: Timestamp caster ports

   ==================  =========  ==============================================================
   Port                Direction  Function
   ==================  =========  ==============================================================
   ``in_valid``        in         a field is presented
   ``in_bytes``        in         the kept bytes, byte 0 in bits 7:0
   ``in_length``       in         kept bytes, 1 to 32
   ``in_scale``        in         fraction digits of the result, 0 to 9
   ``forward_valid``   in         a date caster result is presented
   ``forward_value``   in         value of the date caster result
   ``forward_reason``  in         reason of the date caster result
   ``out_valid``       out        ``CAST_LATENCY`` cycles after ``in_valid``, or one cycle
                                  after ``forward_valid``
   ``out_value``       out        the result, defined only with ``NR_VALID``
   ``out_reason``      out        ``NR_VALID``, ``NR_SYNTAX``, ``NR_DATE`` or ``NR_OVERFLOW``,
                                  or the forwarded reason
   ==================  =========  ==============================================================

A null cast result leaves whatever the adders hold in ``out_value``,
which keeps the output select at one LUT a bit. The lane reads only the
reason of a null result.

The form of the text follows from its length and a few byte positions.
A field of 10 bytes is a date alone, and bytes 0 to 18 of a longer field
have fixed roles. From byte 19 on, bytes belong to the fraction until the
first zone character (``+``, ``-``, ``Z``, ``z``), and the zone form is
recognized by the position of that character from the end of the field
(``Z`` last, a sign 3, 5 or 6 bytes from the end, the last with a colon
3 bytes from the end). The zone hours are the two bytes after the sign
and the zone minutes the last two bytes. The stages are as follows.

.. table:: Timestamp caster stages

   =====  ======================================================================
   Stage  Work
   =====  ======================================================================
   1      input register
   2      byte classes, one mark for each fixed byte, digit pairs of the date
          and time, century less 20, field mask from the length
   3      tail grammar faults, zone digits, fraction digits past the fraction
          cleared, calendar checks, the two parts of the remaining day sum,
          local minutes, century and year into the multipliers
   4      faults combined, remaining day sum, fraction aligned on the scale
          with its sticky bit, zone digit pairs and zone ranges, century days
          and year days out of the multipliers
   5      century and year days added, zone minutes, kept digits in three
          groups of three by table lookup, rounding decision
   6      days since 1970, UTC minutes of the local day
   7      days and the second and third digit groups into the multipliers,
          seconds of the local day
   8      days times 675, groups times 125 and 15625 out of the multipliers
   9      days times 675 joined, low part of the fraction
   10     whole seconds ``S``, fraction ``f``, ``10^s`` from the scale
   11     ``S`` and ``10^s`` into the multipliers
   12     six partial products of ``S * 10^s`` out of the multipliers
   13     first adder level, with ``f`` and the rounding carry
   14     second adder level
   15     final sum, range check, reason, output select with the forward path
   =====  ======================================================================

Days follow the date caster's method, with the century carried less 20 so
that the days from 0000-01-01 to 1970-01-01 need no adder of their own.
The table of days before each month holds the remaining ``36524 * 20 +
20 / 4 - 1 - 719528 = 10956`` days as well. The whole seconds are then ``S = 128 * (675 *
days) + 60 * minutes + SS``, where the minutes are the local minutes of
the day less the zone offset for a ``+`` zone and plus it for a ``-``
zone. ``S`` is a 39-bit signed value.

The caster uses 12 MULT18X18D, listed below with the stages of their
input and output registers. Within a digit group the digit products are
table lookups, and every adder covers only the bits where both of its
operands can be nonzero.

.. table:: Timestamp caster multipliers

   ======  ======  ===========================================================  =====
   Input   Output  Products                                                     Count
   ======  ======  ===========================================================  =====
   3       4       century less 20 times 36524, rest of the year times 365      2
   7       8       days times 675, low 17 bits and signed high bits             2
   7       8       second digit group times 125, third times 15625              2
   11      12      ``S`` in 18, 18 and 3 signed bits times ``10^s`` in 17 and
                   13 bits                                                      6
   ======  ======  ===========================================================  =====

The fraction is aligned in stage 4 so that one nibble holds the first
dropped digit and nine hold the kept digits, with digits past the
fraction already zero. The OR of the digits after the first dropped one
is the sticky bit. The result rounds up when the first dropped digit is
above 5, or 5 with the sticky bit or an odd result set. From scale 1 the
result is odd when the last kept digit is. At scale 0 it is odd when
``SS`` is, because 86400, 3600 and 60 are even, and this holds for
negative seconds as well. The increment is not added to ``f`` but enters
stage 13 as the carry of the adder that joins ``f`` to the lowest partial
product. A kept fraction of all nines with an increment therefore carries
into the seconds within the sum, and no adder tracks it separately.

The range is checked on the final 71-bit sum, after ``f`` and the carry
are added, because at the lower limit of scale 9 the product alone lies
below the signed 64-bit range. The result is ``OVERFLOW`` unless bits 70
to 63 of the sum agree. ``SYNTAX`` takes precedence over ``DATE`` and
``DATE`` over ``OVERFLOW``.

Synthesized alone on commit bc39b38, the caster takes 1,360 LUTs (854
LUT4 and 253 CCU2C) of its budget of 1,500, 1,526 flip-flops and 12
MULT18X18D. Out of context it reaches 163.32 MHz or more on grade 8 and
151.52 MHz or more on grade 7 over seeds 1 to 4, against targets of 120
and 100 MHz (out-of-context run record of the casters with registered
multipliers, section 3).

The lane takes the packer's pop request where its own ``queue_valid`` is
high. The pop moves the read position of the output buffer at once, so
that ``queue_data`` is read at a registered address. The pop is also
registered, and the word count and the reservations take it a cycle
later. ``queue_valid`` is high while the count exceeds that registered
pop, so the packer can take a word every cycle, and four words in the
output buffer still keep one word a cycle flowing with the late count.
The reservations read one word high for that cycle, which can only hold
the lane back a cycle when its queue is full, never overflow it.

9. Packer
=========

9.1 Rows
--------

The packer takes order entries in sequence. For ``ORD_CHUNK`` it reads the
lane's queue up to ``QW_CHUNK_END``. It builds each row in a row buffer,
one group per projected column in column order. At ``QW_ROW_END``, or with
an ``_END`` word, it fills the columns not seen with ``MISSING``, makes the
header from the null bitmap, the extra flag and the length, and writes the
row, unless it is the first row of a file whose slot has the header flag.
After ``QW_CHUNK_END`` it writes ``CHUNK_DONE``, and for a last chunk
``FILE_END``. A row open at a chunk end stays in the row buffer for the
next chunk of its file. ``ORD_FILE_LOST`` drops the open row and writes
``FILE_LOST``. ``ORD_ABORT`` writes ``ABORT`` between records.

The packer takes one queue word a cycle. A ``QW_SCALAR`` word of count 2
gives two columns and both of its words are written to the row in that
cycle. A row is finished in the cycle of its last words, and its header is
kept with the list of finished records rather than in the row buffer, so
an ``_END`` word costs no cycle beyond its own and a row of ``n`` scalar
columns takes ``ceil(n/2)`` cycles. ``MISSING`` columns are filled three a
cycle, the last group in the cycle that finishes the row, and a
``QW_ROW_END`` with no column left to fill takes a cycle of its own. A word
whose first column is not the row's next column is dropped whole, and the
second result of a pair is dropped when the row has no column left for it.
The row end then fills what is missing, so a faulty queue cannot misframe
the stream.

The packer's requests to the lanes and to the resolver leave from its own
flops. The pop request to a lane is high while the packer drains that
lane's chunk and its input stage has room, whether or not the lane shows a
word, and a word moves only in a cycle in which the lane's ``queue_valid``
is high as well. The order pop (``order_ready``) is a register, high in the
cycle after the packer's decision, while the head is still valid. The
packer ignores the head in that cycle, and the resolver shows the next
entry a cycle later, so every order entry costs the packer one cycle more
than its own work. An ``ABORT`` is written and popped from the head
without a state of its own. The resolver also shows the ``ABORT`` that its
next head load will take (``next_abort_valid``), and in the cycle in which
an ``ABORT`` is popped the packer writes that next one too and pops it a
cycle later, so a run of ``ABORT`` records takes one cycle each (section
7.4). The event pulses that these records give to the register bank leave
at least eight core cycles apart, because two toggles of a ``cdc_pulse``
inside one ctrl_clk sample cancel, and one pulse carries the records in
between.

9.2 Rows of a slot with no projected column
-------------------------------------------

A slot with no projected column returns its rows as row headers alone, each
a record of one word with ``words`` 1 and ``nulls`` zero. Its row ends can
come two to a ``QW_ROW_END`` word. The packer reads that word as follows.

.. table:: QW_ROW_END word as read by the packer

   ===============  ===========================================================
   Field            Content
   ===============  ===========================================================
   ``kind``         ``QW_ROW_END`` (4)
   ``length[1:0]``  2 for two row ends, any other value for one
   ``length[4]``    extra flag of the second row, 0 for one row end
   ``extra``        extra flag of the first row
   ===============  ===========================================================

The other fields are not read. A word of two row ends on a slot with no
projected column takes one cycle and finishes both rows. Their headers are
written in one beat of their own, the first row in word 0 and the second in
word 1, and the beat commits. The packer therefore finishes and writes two
rows a cycle.

The header row that a slot's header flag drops is the first row to finish
in the file, so in a pair it can only be the first row. The packer then
drops it and writes the second row as a one-word record alone, with the
second row's extra flag. ``FILE_END`` and ``rows_written`` count every row
written, both rows of a pair included.

A word of two row ends on a slot with projected columns is read as two row
ends in turn. The first ends its row with the row's ``MISSING`` fill. The
word then stays as a single row end that carries the second row's extra
flag, so the second row has every projected column ``MISSING``. The lane
never writes such a word, and the rule only keeps the stream framed.

9.3 Transmit beats
------------------

The transmit FIFO is written in beats of two words (``tx_two`` high), or of
one word in word 0. A record is its header followed by its ring words. Its
header is written in word 0 of a beat, with its first ring word beside it,
or in word 1 beside the last ring word of the record before. Its other ring
words follow two a beat. A beat commits (``tx_commit`` high) exactly when
its last word is the last word of a record, so the transmitter never sees
part of a record.

A record starts only when the registered ``tx_space`` is at least its
length in words plus 10. The margin covers the words of the four cycles
that ``tx_space`` does not yet show and the word beside the record in its
beat. The last word of a record is written alone, with a commit, when the
next record cannot start beside it: when no finished record is ready with
room in the FIFO, when the next record is a pair of header-only rows, or when
eight beats have passed since the last commit. The last rule keeps a
stream of records that never ends on a beat boundary committed regularly.
A record of one word that starts in word 0 is written alone, and a pair of
header-only rows fills both words of its beat.

9.4 Stop
--------

The packer registers ``stop_request`` before it uses it, because the
request comes from crg across the die. Counting the first cycle in which
``stop_request`` is high as cycle 0, the packer still works normally in
cycle 0. From cycle 1 it pops no queue word, starts no order entry and
finishes no row, and the row being built is dropped by the core reset that
follows.

Finished records, the one still on its way into the record list included,
are written during the stop as in normal operation, each when the FIFO has
room for it, and the orders of ``FILE_END`` and ``FILE_LOST`` records are
popped in the cycle after their commits. No record starts in cycle 897 or
later.
``stopped`` rises in the cycle after one in which no record is in progress,
no beat is in the write pipeline and no word is written to the FIFO, and
either no finished record is held or the cycle is 897 or later. Records
still held then are dropped, and their files are reported ``FILE_LOST``
with reason ``CORE`` after the reset (section 7.3). ``stopped`` falls two
cycles after ``stop_request``, if the core reset has not cleared it first.

The longest record, 161 words (section 13.3), takes 81 beats. One started
in cycle 896 has its last word written to the FIFO in cycle 979, three
register stages after its last beat, and ``stopped`` is high in cycle 981,
within the 1024 cycles after which crg resets the core without it. The
packer holds at most 1,024 ring words and 33 records. While the return link
sends at its payload rate of 120 M words a second, the FIFO frees room for
all of them within about 800 cycles at 90 MHz and 670 at 75 MHz, so
finished rows are dropped only when the link is slower, as during a tx
reset, training or a resend.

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

Words with even and odd offsets are kept in two banks of 1024 words, so a
write of two words touches each bank once. Each bank is four DP16KD block
RAMs of 1024 x 18, written on port A in ``core_clk`` and read on port B in
``tx_clk`` through the port's output register (``REGMODE_B`` ``OUTREG``). A
read therefore takes two cycles, and the register after the RAM sees only
the output register's clock to output. The RAMs are instantiated because
synthesis never sets the output register of an inferred memory, and
without it the RAM's clock to output alone takes 5.05 ns of the 5.99 ns
period of the out-of-context target on grade 7. The committed pointer
reaches ``tx_clk`` as gray-coded counts of even and odd words, which are
decoded a byte at a time over two cycles.

10.2 Framing
------------

The transmitter sends training while the receiver is not aligned or the
far side has not reported itself locked, then idle words and frames. After
a tx reset it sends one whole training sequence first, TRAIN_LOCKED when
the receiver is aligned and TRAIN when it is not. The alignment flags cross
to tx_clk in a synchronizer that only the transmitter's power-up clears,
so the sequence follows the receiver's state from the first cycle. A frame
carries up to 48 committed words. A resend toggle lets the frame in progress
finish, waits out the resend hold, rewinds the FIFO and resends from R.
Every header and idle word carries ready, trained, the stream offset, E and
L. A loss of alignment, of the receiver or of the far side, likewise lets
the frame in progress finish. Whether a frame may open is registered a
cycle ahead, so a loss in the cycle in which a frame opens lets that frame
out whole as well, and the training follows it: the header word is staged
in that cycle already, and a header without its frame would cost the
bridge its framing. The transmitter bench drops the receiver's and then the
far side's alignment in such a cycle.

10.3 Resend hold
----------------

The bridge sends a resend toggle together with its R, and both leave the
receiver in one rx_clk register, but they reach the transmitter by
different paths. In rx_clk every change of the toggle advances a 2-bit
Gray count, which crosses to ``tx_clk`` in ``cdc_sync``, and every change
of the synchronized count changes the transmitter's toggle. At most two
rx_clk edges fall in one tx_clk cycle, so the count never wraps between two
samples and no toggle is lost, however close two toggles come. R
crosses to ``core_clk``, is checked and loaded into the FIFO's acknowledged
pointer, and crosses again to ``tx_clk``, where it becomes the rewind
target. The transmitter therefore waits 63 ``tx_clk`` cycles after the last
toggle before it rewinds. A rewind to an older R loses nothing, because
words are freed only below an R that the read side already holds and the
bridge discards frames below its R, but the frames between the two values
are sent again and the bridge accepts a frame only at its R.

The table bounds both paths. A ``cdc_value`` transfer takes two to three
destination cycles from the source edge that loads it, and a transfer
still in flight holds a new value back for at most three cycles of each of
its clocks.

.. table:: Resend toggle and R paths

   ==================================================  ===============  ===============
   Step                                                75 MHz core      90 MHz core
   ==================================================  ===============  ===============
   toggle: rx holding register, 1 rx cycle             8 ns             8 ns
   toggle: Gray count, 1 rx cycle                      8 ns             8 ns
   toggle: rx to tx synchronizer, 2 tx cycles          16 ns            16 ns
   toggle: tx toggle register, 1 tx cycle              8 ns             8 ns
   toggle: registered toggle and hold start            16 ns            16 ns
   toggle path, shortest                               56 ns            56 ns
   R: rx holding register, 1 rx cycle                  8 ns             8 ns
   R: transfer in flight, 3 core and 3 rx cycles       64.0 ns          57.3 ns
   R: rx to core transfer, 3 core cycles               40.0 ns          33.3 ns
   R: acknowledged pointer, 1 core cycle               13.3 ns          11.1 ns
   R: core holding register and transfer in flight     77.3 ns          68.4 ns
   R: core to tx transfer, 3 tx cycles                 24 ns            24 ns
   R path, longest                                     226.6 ns         202.1 ns
   ==================================================  ===============  ===============

The rewind takes its target one cycle after the hold has run out, so a hold
of H cycles is enough while 56 ns + 8 ns x H covers the longest R path,
that is from 22 cycles at 75 MHz and 19 cycles at 90 MHz. The hold of 63
cycles is the largest value of its 6-bit counter, 2.9 times the figure at
75 MHz, and costs at most 504 ns of idle link per resend.

The table adds the worst case of every step, which bounds the R path but
was not reached by any resend that was simulated. The transmitter bench
drives the toggle into ``link_tx`` directly and times the hold itself.
Every rewind for a resend must come at least 27 tx cycles after the last
toggle reached the transmitter, which covers the hold of 22 cycles and the
registers of the toggle, the hold load and the rewind.

Every toggle restarts the hold. A bridge that repeats a resend request
before the resent frame has reached it delays that frame again, and a
bridge that repeats it at a shorter interval than the resend takes stops
the return stream. The resent frame is complete at the bridge at most
1.6 us after the toggle, the sum of the receive pipeline (80 ns, assumed as
in section 13.3), the toggle path (40 ns), the hold (504 ns), a frame that
opens as the toggle arrives (400 ns), the rewind and the first read (80 ns),
the transmit pipeline and pads (50 ns, assumed) and the resent frame itself
(400 ns). The bridge must therefore wait more than 1.6 us before it toggles
again for the same R.

10.4 Counters
-------------

The transmitter counts resends (rewinds caused by a resend toggle) and
words sent (payload words handed from the output register to the pad
register, resent words included). Both are cleared only by power-up and a
ctrl reset, through ``tx_count_rst_n``, and keep counting through a tx
reset. Because a tx reset can clear a count enable in the middle of a
cycle, each enable is first registered alone, so a reset costs at most one
count and never leaves a counter with a mix of old and new bits. The pad
register has no reset, so a counted word always reaches the pads. The
words between the FIFO and the output register when a tx reset lands are
lost without a count and sent again from R. The words of a frame that the
reset cuts are counted, because they were sent, although the bridge drops
that frame.

11. Control
===========

QSPI is sampled by ``ctrl_clk`` through two-flop synchronizers, so SCK is
limited to 6.25 MHz, eight samples a bit. The register bank decodes the
interface document's register map. Schema and enable writes cross to the
core by a request held until acknowledged, and the core side answers each
within a few cycles. The schema store keeps the four slots in the core
domain. A schema write is refused while its slot is enabled, busy, being
walked or named by a queued enable write. An enable write joins a queue of
four, and the store carries the queued writes out in the order written.
Each takes its disables at once and then walks its new slots. A write that
finds the queue full takes the place of the last queued write. A walk
numbers the projected columns in input order, refuses more than 32, and
writes each lane's copy. A slot that its walk refuses is reported on a
toggle that crosses back with the answers and sets ``ERROR.SCHEMA_BAD``. A
disable takes effect at the receiver's next ``DESC_MARK``. A slot is busy while the
mask of the last ``DESC_MARK`` still enables it, while a file on it is open
or in flight, or while a chunk of it has started and not been committed or
aborted. The resolver computes ``slot_busy``.

The walk reads all 256 columns of the slot twice, whatever its input
column count, first to count and check them and then to write the lane
copies. Each pass takes 259 core cycles with the two-cycle read of the
column RAM, and with a cycle to start the slot and one for the check a
slot takes 520 core cycles, 6.93 us at 75 MHz. The slots of one write are
walked in turn, and each enable is set as its own walk ends. The request
reaches the queue within 5 ctrl cycles and 4 core cycles of the last SCK
edge of the write, and an enable reaches ``SLOT_ENABLE`` 2 ctrl cycles
after it is set, 0.2 us in all at 75 MHz. The k-th slot walked after a
write arrives, counting the slots of the writes queued or walked before
it, therefore shows within 0.2 + 6.93k us, which the interface document
(section 7.2) rounds up to 7.2 us a slot.

Every schema write that the store accepts is written in the same core_clk
cycle into a read-back copy, a block RAM for the columns and a LUT RAM for
the slot registers, whose read ports run on ``ctrl_clk``. Reads of
``SLOT_k`` and ``COLUMN_k_i`` are served from it, so they return the kept
schema whatever resets fall while a write is answered. The register bank
therefore holds no schema copy of its own. A read could meet the write of
its own word only within a few core cycles of the request, and QSPI framing
rules that out because a read reaches the register bank at least 1.28 us
(eight SCK periods) after the last nibble of a write.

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
link rate in hand. A lane reads fewer than four bytes a cycle where a group
holds more than one item (section 8.1), that is where projected fields end
close together. When the output fits, a row with n projected fields has at
least 8 + 8n input bytes, because each field returns at least one 8-byte
word and the row an 8-byte header. The slowest such rows have exactly that
length, start on a group boundary and put their n field ends as close
together as they can, behind one unprojected field. In a row of n empty
scalar columns the field ends fill ceil(n/4) groups and form two items a
group. In a row of n scalar columns of one byte each, every group holds two
field ends that cannot be partners and costs two cycles. The table gives
both rows for some n, with four lanes at each clock.

.. table:: Lane rate of the slowest fitting rows

   =======  =========  ========  ==========  =======  ============  ============
   Columns  Row bytes  Fields    Cycles a    Bytes a  Four lanes    Four lanes
                                 row         cycle    at 90 MHz     at 75 MHz
   =======  =========  ========  ==========  =======  ============  ============
   1        16         either    4           4.00     1,440 MB/s    1,200 MB/s
   2        24         empty     6           4.00     1,440 MB/s    1,200 MB/s
   2        24         one byte  7           3.43     1,234 MB/s    1,029 MB/s
   3        32         either    9           3.56     1,280 MB/s    1,067 MB/s
   4        40         empty     11          3.64     1,309 MB/s    1,091 MB/s
   4        40         one byte  12          3.33     1,200 MB/s    1,000 MB/s
   8        72         empty     20          3.60     1,296 MB/s    1,080 MB/s
   8        72         one byte  22          3.27     1,178 MB/s    982 MB/s
   16       136        empty     38          3.58     1,288 MB/s    1,074 MB/s
   16       136        one byte  42          3.24     1,166 MB/s    971 MB/s
   32       264        empty     74          3.57     1,284 MB/s    1,070 MB/s
   32       264        one byte  82          3.22     1,159 MB/s    966 MB/s
   =======  =========  ========  ==========  =======  ============  ============

Every row in the table keeps the 900 MB/s target at both clocks. The rows
of one-byte fields are the slowest and approach 3.2 bytes a cycle
(960 MB/s at 75 MHz) as n grows, because each cycle beyond one a group
comes with two fields and 16 output bytes. The other ways to spend a cycle
beyond one a group were checked by the same measure. A text field whose
empty partner needs a cycle of its own brings at least 24 output bytes,
and a partner in the next row brings two cycles with 32 bytes. A row end
that no field carries costs a cycle beyond its group's own only after a
row that ended in the same group, which holds at most three bytes. Such a
row fits only in a file of longer rows. In a slot with projected columns it
returns its header and a word for each projected column, at least 16
bytes. In a slot without projected columns its row end is the partner of
the row end before it, so a group of row ends takes a cycle for every two,
and each cycle beyond one a group brings at least two row ends and 16
output bytes. None gives fewer than 16 output bytes a cycle, so
a fitting file reads at least 3.2 bytes a cycle. This rests on these cases,
not on a search of every row shape.

The lane unit bench times 16 KiB chunks of the 40-byte row, of the rows of
16 and 32 empty decimals and of the row of 32 one-byte decimals against
the rule of section 8.1. At commit 9920f5e they took 3.64, 3.58, 3.57 and
3.22 bytes a cycle, each within one cycle of the rule. It also times chunks
of empty lines in a slot without projected columns. At commit 14af192 the
file of a 100-byte row and 13 empty lines took 3.59 bytes a cycle, and the
slowest file that fits as a whole by the rule (a 22-byte row and two empty
lines) took 3.43, also within one cycle of the rule.

13.2 Result queues
------------------

A lane's result queue holds the output of chunk n+1 while the packer is
still draining chunk n from another lane. At the target rate chunk n+1
starts 18.2 us after chunk n. When chunk n finishes, its successor has run
for 27.3 us of 45.5 us at 90 MHz (60% of its output) and 36.4 us of 54.6 us
at 75 MHz (67%). A queue smaller than that stalls the lane on every chunk,
so that each chunk finishes no earlier than the rest of its output after its
predecessor, and the rate falls.

The queue holds 1024 words. With one scalar result a word and a word for
every row end, output made only of decimals, dates and nulls needs 2,048
words per chunk when it equals the input, and 1,229 (90 MHz) or 1,366
(75 MHz) of them for chunk n+1, which the queue cannot hold. Pairing and
folding raise the output carried by a word. Scalar results of consecutive
columns share a word, a row end adds its 8-byte header to the value word
before it, two row ends of a slot without projected columns share a word,
and a text field carries up to 24 bytes a word. A word carries less than 16
output bytes only as a single scalar result followed by a text word
(8 bytes, and the text word carries at least 16), as a row end left alone
at a chunk edge, or as the last row end of a chunk of a slot without
projected columns when the chunk holds an odd number of them. The table
gives the words that chunk n+1 needs when the output equals the input.

.. table:: Result queue words needed

   ===============================================  ===============  =============  =============
   Output of a 16 KiB chunk                         Words per chunk  90 MHz (60%)   75 MHz (67%)
   ===============================================  ===============  =============  =============
   text fields of 9 to 16 bytes, 24 bytes a word    683              410            455
   scalar columns, 16 bytes a word                  1,024            614            683
   single scalars between short texts, 12 bytes     1,366            820            911
   slot without projected columns, 16 bytes a word  1,024            614            683
   ===============================================  ===============  =============  =============

Every shape fits the 1024 words at both clocks, and within the 1,006 words
that stay in the queue when the cast delay and the result stage are full
(section 8.2). The rate of a slot without
projected columns is set by the packer (section 13.6).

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
takes 13,268 rx_clk cycles per pass, from the receiver's constants: 96 to
load the taps, 128 taps of 96 cycles for the eye scan, at most 536 to pick
and reach the eye centres, 71 for bit slip, at most 21 to find word 0, and
256 verified words. The pick and the bit slip include one cycle for each
change of sequencer state, seven in all. The table counts from the first heartbeat toggle after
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
come from ``make unit-table`` at grade 8 on commit 22dc17d, whose design
files are those of the release commit 632149d. The design has
one decimal and one date caster a lane, where the estimate counts twelve and
eight.

.. table:: Resources

   ==============================================  =====  ======  ====  ===========  ========  ========  ===========
   Unit                                            Count  LUTs    RAMs  Multipliers  Measured  Measured  Measured
                                                                                     LUTs      RAMs      multipliers
   ==============================================  =====  ======  ====  ===========  ========  ========  ===========
   link receiver, deskew, framing, chunk dispatch  1      2,500   8     0            4,012     0         0
   parse lane with double-buffered chunk window    4      12,800  64    0            8,535     104       0
   quote-carry resolver and ordered release        1      1,800   4     0            1,575     1         0
   field compaction and projection                 4      14,000  32    0            13,178    4         0
   decimal caster                                  12     10,800  0     72           9,136     0         24
   date caster                                     8      4,000   0     16           1,228     0         8
   result packer, null bitmaps, reorder            1      2,600   16    0            3,547     8         0
   link transmitter                                1      1,500   4     0            1,792     8         0
   register bank, schemas, counters                1      1,800   2     0            980       2         0
   total                                                  51,800  130   88           45,472    127       32
   ==============================================  =====  ======  ====  ===========  ========  ========  ===========

The LFE5U-85F has 83,640 LUTs, 208 block RAMs and 156 multipliers, so the
estimate uses 62% of the LUTs, and 68% with a tenth of growth on grade 7.
The block RAMs expected for the design number about 170 of the 208, more
than the estimate because each lane's result queue takes eight, and 187
with the growth.

``make unit-table`` repeats the synthesis of the device flow with every
instance kept as its own module, so that each unit can be counted alone.
LUTs count LUT4 cells, two for each CCU2C carry cell and six for each
TRELLIS_DPR16X4 LUT RAM (two slices in RAM mode and half of a write slice),
as nextpnr counts them before packing. No logic is shared across
instances, so the 45,472 LUTs and 27,883 flip-flops of the kept hierarchy
are 3.8% and 1.6% above the 43,812 and 27,438 of the flat synthesis of the
same commit. The measured total also holds the clock and reset generator
and the crossings and glue of ``csv_top``, which have no row in the
estimate. A parse lane is counted as its fetch stage with the chunk
windows, its tokenizer and its result queue without the casters. The four
compaction stages (``lane_compact``) are the compaction row.

The table below gives the same run by instance group and is the baseline
for grade 7, on which every unit may grow by at most a tenth. The link
receiver holds ``link_rx`` with the chunk scanner and ``link_rx_phy``, the
transmitter ``tx_fifo``, ``link_tx`` and ``link_tx_phy``, and the register
bank ``regbank``, ``schema_store`` and ``qspi_slave``. The rest is every
other instance of ``csv_top`` (the crossings between units) and its own
logic. ``make unit-table GRADE=7`` compares its table with these figures,
which ``flow/unit_baseline.tsv`` holds, and fails when a unit exceeds 110%
of its LUTs, slice footprint, block RAMs or multipliers.

.. table:: Units as built, grade 8, commit 22dc17d

   ===============  =========  ======  =========  ==========  ==========  ===========
   Unit             Instances  LUTs    LUT RAMs   Flip-flops  Block RAMs  Multipliers
   ===============  =========  ======  =========  ==========  ==========  ===========
   link receiver    2          4,012   30         3,241       0           0
   parse lane 0     1          5,433   270        2,952       27          0
   parse lane 1     1          5,420   270        2,952       27          0
   parse lane 2     1          5,425   270        2,952       27          0
   parse lane 3     1          5,435   270        2,952       27          0
   decimal casters  4          9,136   0          5,424       0           24
   date casters     4          1,228   0          1,484       0           8
   resolver         1          1,575   44         803         1           0
   packer           1          3,547   46         2,124       8           0
   transmitter      3          1,792   16         959         8           0
   register bank    3          980     6          548         2           0
   crg              1          181     0          102         0           0
   rest             35         1,308   61         1,390       0           0
   total            58         45,472  1,283      27,883      127         32
   ===============  =========  ======  =========  ==========  ==========  ===========

The parse lane rows include their compaction stage, and LUT RAMs counts
the TRELLIS_DPR16X4 cells that the LUTs column already holds six times
each.

A slice of the ECP5 holds two LUTs and two flip-flops, so the slices that
a unit needs are set by the larger of its LUTs and its flip-flops, its
footprint. A unit with more flip-flops than LUTs (the date casters, 1,484
against 1,228) grows in slices with every flip-flop, which the LUT limit
alone would not see. Flip-flops are therefore not limited on their own but
through the footprint. A unit whose flip-flops grow past 110% while its
LUTs still set its footprint passes. The comparison shows, for every unit,
the baseline, the present figure and their ratio in the columns below, and
marks a limited ratio over 110% with ``*``.

.. table:: Columns of the grade 7 comparison

   ===========  =====================================  =======
   Column       Figure                                 Limited
   ===========  =====================================  =======
   luts         LUTs as counted above                  yes
   ffs          TRELLIS_FF cells                       no
   footprint    larger of LUTs and flip-flops          yes
   rams         DP16KD cells                           yes
   multipliers  MULT18X18D cells                       yes
   ===========  =====================================  =======

The timestamp casters came after the baseline and have no row in it. Their
line of the unit table is limited by their budget instead, on both grades,
which ``flow/unit_budget.tsv`` holds in the same format. The budget is
given below.

.. table:: Budget of units added after the baseline

   =================  =========  ======  ==========  ===========
   Unit               Instances  LUTs    Block RAMs  Multipliers
   =================  =========  ======  ==========  ===========
   timestamp casters  4          6,000   0           48
   =================  =========  ======  ==========  ===========

A caster's 1,500 LUTs and 12 multipliers bring the 48,575 TRELLIS_COMB and
32 MULT18X18D of release 2.1 to about 54,600 of the 83,640 LUTs (65%) and 80
of the 156 multipliers. ``make unit-table`` fails on a unit that is in
neither the baseline nor the budget, on a baseline unit missing from the
netlist, and on a budgeted unit over its budget, which is given in LUTs,
block RAMs and multipliers only. ``flow/unit_table.py --self-test``, run by
the flow check, judges made-up tables with each of these faults and with a
footprint over 110% while the LUTs stay within.

13.6 Row shapes
---------------

The 900 MB/s target applies to the committed input whenever the output
fits, that is whenever a row's output is no larger than its input. The
rows needed a core cycle are then at most ``900 MB/s / (output bytes x
core clock)``, so the packer must write 10.0 output bytes a cycle at 90 MHz
and 12.0 at 75 MHz for every row shape, the hardest case being output
equal to input. A row costs the packer the larger of its assembly cycles
(one a queue word, plus ``MISSING`` fill cycles) and its transmit beats
(output words / 2, records joined across beats). The table gives each
shape with the fewest output bytes a packer cycle that it allows. Scalar
columns are decimals, dates, nulls or empty texts, and a short text has 1
to 8 bytes.

.. table:: Packer cycles per row

   =============================  =====  ========  ======  ======  =======  ======  =========  =========
   Row shape                      Queue  Assembly  Output  Row     Bytes a  Rows a  Needed at  Needed at
                                  words  cycles    words   cycles  cycle    cycle   90 MHz     75 MHz
   =============================  =====  ========  ======  ======  =======  ======  =========  =========
   1 scalar column                1      1         2       1       16.0     1.000   0.625      0.750
   2 scalar columns               1      1         3       1.5     16.0     0.667   0.417      0.500
   3 scalar columns               2      2         4       2       16.0     0.500   0.313      0.375
   16 scalar columns              8      8         17      9       15.1     0.111   0.074      0.088
   1 text column, 1 to 8 bytes    1      1         3       1.5     16.0     0.667   0.417      0.500
   1 text column, 9 to 16 bytes   1      1         4       2       16.0     0.500   0.313      0.375
   1 text column, 17 to 24 bytes  2      2         5       2.5     16.0     0.400   0.250      0.300
   1 text column, 25 to 32 bytes  2      2         6       3       16.0     0.333   0.208      0.250
   scalar, short text, 1 pair     2      2         4       2       16.0     0.500   0.313      0.375
   scalar, short text, 16 pairs   32     32        49      32      12.25    0.0313  0.0255     0.0306
   1 of 40 columns projected      1      1         2       1       16.0     1.000   0.250      0.300
   no field, 3 columns MISSING    1      1         4       2       16.0     0.500   0.313      0.375
   1 field, 4 columns MISSING     1      3         6       3       16.0     0.333   0.208      0.250
   no projected column            0.5    0.5       1       0.5     16.0     2.000   1.250      1.500
   =============================  =====  ========  ======  ======  =======  ======  =========  =========

Every shape with a projected column gives at least 12.25 bytes a cycle,
so the packer keeps up at both clocks. The margin is smallest where scalar
columns alternate with short text columns. The single scalar results
cannot pair there, and m pairs of such columns give ``12 + 4/m`` bytes a
cycle, 2% above the 12.0 needed at 75 MHz for the 16 pairs that 32 columns
allow. Joining records across beats loses a word only when a record's last
word is written alone. The commit forced after eight beats costs at most
one word in 17, which leaves 15.1 bytes a cycle.

A slot with no projected column writes one header word a row. Its row is
counted above with the row ends two to a queue word, which the packer
finishes together and writes in one beat (section 9.2), so it gives 16.0
bytes a cycle. Rows of 8 input bytes, the shortest whose output fits, then
leave at two rows a cycle, 1.44 GB/s of input at 90 MHz and 1.20 GB/s at
75 MHz. A queue word with a single row end gives one row a cycle and 8.0
bytes, which keeps 900 MB/s only for rows of at least 10 input bytes at
90 MHz and 12 at 75 MHz.

Chunk changes add about six packer cycles per chunk (order entry and its
registered pop, ``QW_CHUNK_END``, ``CHUNK_DONE`` and refilling the input
stage), under 1% of the 1,024 cycles that a 16 KiB chunk takes at 16 bytes
a cycle.

The lanes keep up with these shapes as well. Every projected field adds at
least one 8-byte word to the output and every row an 8-byte header, so when
the output fits a lane meets at most one projected field per 8 input bytes.
Reading 4 bytes a cycle, a lane then takes at most 0.5 projected fields a
cycle on average, against up to two a cycle of its field stage. A lane has
one decimal and one date caster, each taking a field a cycle, and an empty
partner field goes to neither, so no caster is loaded above 0.5 even when
every projected field is of its type. The lane's queue dispatch takes one
cycle for every item, for a second text word and for a partner that needs
a cycle of its own (section 8.1). Each of these brings at least 8 output
bytes, so the dispatch is also at most half loaded. The table gives the
figures for the shapes above at output equal to input, with every scalar
column of the caster's type.

.. table:: Lane load when output equals input

   ==================================  ===========  ================  ================  ============
   Row shape                           Input bytes  Lane cycles       Projected fields  Load of one
                                       a row        a row (4 B each)  a lane cycle      caster
   ==================================  ===========  ================  ================  ============
   1 scalar column                     16           4                 0.25              0.25
   2 scalar columns                    24           6                 0.33              0.33
   3 scalar columns                    32           8                 0.38              0.38
   32 scalar columns                   264          66                0.48              0.48
   1 short text column                 24           6                 0.17              0
   scalar and short text alternating   24m + 8      6m + 2            below 0.34        below 0.17
   ==================================  ===========  ================  ================  ============

Four lanes give 1.44 GB/s at 90 MHz and 1.20 GB/s at 75 MHz (section 13.1)
when no group holds more than one item, which the lane cycles of the table
assume. Where projected fields end close together a lane reads less. The
slowest fitting rows are derived in section 13.1 and keep at least 960 MB/s at
75 MHz.
