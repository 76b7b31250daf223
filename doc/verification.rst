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

3. Device testbench
===================

3.1 Environment
---------------

The testbench (``tb/tb_top.sv``) runs under Verilator with timing, and a
four-state run of the same testbench runs under Icarus Verilog on a netlist
elaborated by Yosys. It contains:

- a 25 MHz oscillator and a bridge clock, each with its own ppm offset, the
  bridge clock drifting slowly;
- the bridge transmitter, which trains, frames chunks with CRC-32, obeys L,
  resends from E, and skews every pair by up to 600 ps;
- the bridge receiver, which aligns on the device's training, checks CRC
  and offsets, acknowledges with R and toggles resend on an error;
- a QSPI master at 6.25 MHz that loads the schemas and reads registers;
- the record checker, which drops ``ABORT`` records and compares the rest
  with ``expected.memh``.

3.2 Scenarios
-------------

Each scenario is one line of ``tb/scenarios.txt``. The CI list holds every
scenario on a ``smoke_`` case.

.. table:: CI scenarios

   ========================  =================================================================
   Scenario                  Checks
   ========================  =================================================================
   ``smoke_basic``           two files, text longer than 16 bytes, rows bit-exact
   ``smoke_edges``           quotes, doubled quotes, CR and LF split at chunk edges, with ppm
                             offsets and drift
   ``smoke_files``           short files back to back, a file cut by the next, skew +600 ps
   ``smoke_values``          ties, overflow and impossible dates, skew -600 ps
   ``smoke_crc_inject``      bad CRC in a chunk, go-back-N resend
   ``smoke_link_loss``       forwarded clock dropped for 5 us, relock under 1 ms
   ``smoke_tx_corrupt``      return frame corrupted, resend from R
   ``smoke_ack_stall``       acknowledgements withheld for 60 us
   ``smoke_reset_rx``        rx reset in mid-traffic, access in the first cycle after it
   ``smoke_reset_tx``        tx reset in mid-traffic, no output lost
   ``smoke_reset_core``      core reset in mid-traffic, files in flight lost and resent
   ``smoke_reset_ctrl``      ctrl reset in mid-traffic, schemas kept, QSPI access after it
   ``smoke_schema_busy``     schema write to a busy slot refused with ``SCHEMA_LOCKED``
   ``disabled_slot``         first chunk of a file on a disabled slot refused with
                             ``SLOT_OFF`` and E kept, resend accepted once the slot is enabled
   ``slot_change_mid_file``  a chunk of an open file sent once with another slot, refused with
                             ``SLOT`` and E kept, then resent and accepted
   ``pll_a_unlock``          PLL A lock held low for 4 us in mid-traffic, ctrl reset seen,
                             QSPI answers, slot enables kept, transmitter retrains, no output
                             lost
   ``smoke_neg_*``           the checker fails on a wrong word, a time-out and missing files
   ========================  =================================================================

In ``disabled_slot`` the bridge holds the first chunk of a file until the
previous file's ``FILE_END`` has arrived. The QSPI master then disables the
file's slot and the chunk is released as soon as the write ends, so it
starts after the write. Every ``ABORT`` for that chunk before the slot is
enabled again must carry ``SLOT_OFF``, E must stay at the chunk in the link
words and in ``LINK_STATE``, and the chunk must be accepted after the
enable. In ``slot_change_mid_file`` every frame header of the chosen chunk
carries the slot with bit 0 inverted on its first transmission only.

``pll_a_unlock`` forces the lock output of PLL A inside ``crg`` low from the
testbench. Verilator applies the force from a module bound into ``crg``,
and Icarus forces the net of the flattened netlist. A netlist without
``crg`` leaves the lock untouched, and the scenario then fails its ctrl
reset check. Counters are cleared by the ctrl reset, so this scenario and
``smoke_reset_ctrl`` do not compare them with the bridge.

Outside CI, every other case runs with the same checks, and the scenarios
``expansion_link_loss``, ``expansion_stall`` and ``expansion_core_reset``
run the twelve-fold expansion case under a link loss, a stall and a core
reset.

4. Unit benches
===============

The unit benches in ``tests/unit`` run under Verilator.

.. table:: Unit benches

   ==================  ===============================================================
   Bench               Checks
   ==================  ===============================================================
   ``decimal_cast``    values and reasons from the model, exact latency
   ``date_cast``       every month end of every year, 29 February, exact latency
   ``chunk_scanner``   summaries for both entry states against an independent model
   ``parse_lane``      queue words for all three head modes against the model's dialect
   ``link_tx``         frames, CRC checked again with zlib, offsets, R, resends, resets
   ``regbank``         QSPI transfers at 6.25 MHz, every register, a cut transfer
   ==================  ===============================================================

5. Checks of the checks
=======================

Every check was seen to fail on a bad input once. CI also plants faults in
copies of the design, the constraints and the flow (``tests/mutation``) and
fails unless each is caught.
