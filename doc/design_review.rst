.. ============================================================================
.. design_review.rst : review findings, fixes and their coverage
.. ============================================================================

======================================
Silverside CSV accelerator: review
======================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. A second set of cases was raised on the plan later, and the protocol
models found three more. Every finding below changed the specification
unless its row says otherwise. The last column names the test or run that
shows the fix, and section 2 states which of them have been run.

.. table:: Review findings

   ======  ========  ================================================================  ===================================================================  ===================================
   ID      Severity  Failing case                                                      Fix                                                                  Covered by
   ======  ========  ================================================================  ===================================================================  ===================================
   DR-01   high      A one-chunk file ending ``2,3.75`` without a line break leaves    The lane of a last chunk ends the open field and row at the chunk     cases ``last_record_*``,
                     its last row open for ever, or glues it to the next file.        end, drops a final CR, and a quote still open makes the field         ``dr01_*``
                                                                                       ``QUOTE``.
   DR-02   high      A free-window count read one grant late lets the bridge send     E and L in every header and idle word; L never falls; a chunk at      ``chunk_protocol`` model, case
                     the next file's first chunk into no window.                      or beyond L is discarded with ``LIMIT``.                              ``dr02_one_window_short_chunks``
   DR-03   high      An abort record queued behind 1.38 MB of twelve-fold rows        E travels in headers and idle words, so the retry point never         scenario ``dr03_link_loss_throttled``
                     reaches the bridge 1.43 ms late.                                  waits behind rows.
   DR-04   high      8 KiB result queues stall the lanes: 720 MB/s at 90 MHz.          16 KiB result queues read 128 bits wide.                              full-length rate run
   DR-05   high      A core reset alone while rx writes a chunk lets the window be    A core reset forces an rx reset; every crossing resets both halves;  ``reset_protocol`` model, scenarios
                     granted twice and the half row be sent.                          the transmit FIFO commits whole records.                              ``dr05_core_reset_*``
   DR-06   high      An rx reset zeroes E; a lost clock holds the heartbeat in        E is reloaded from the core; heartbeat and relock timer are outside  scenarios ``dr06_*``
                     reset; a tx reset clears the resend state.                        the rx reset; resend state lives in the core domain.
   DR-07   medium    Tail entries indexed by window are overwritten when a later      16 tail entries indexed by sequence, freed when the next chunk's      ``chunk_protocol`` model, case
                     chunk lands in the same window first.                             lane has read them.                                                   ``dr07_stalled_head``
   DR-08   medium    A slot rewritten between two chunks of one file packs one row    The slot is latched at the first chunk; an open file makes its slot  scenarios ``dr08_*``
                     under two schemas.                                               busy; a chunk naming another slot is discarded with ``SLOT``.
   DR-09   medium    PLL A unlock left QSPI and registers on a glitching clock.        PLL A unlock resets tx and ctrl.                                      scenario ``dr09_pll_a_unlock``
   DR-10   medium    The scanner carry cannot close at 125 MHz on grade 7 with        Word summaries for both entry states without feedback, combined in   run ``ooc-scanner``
                     eight bytes a word in one loop.                                  a pipeline.
   DR-11   low       Resets were missing from the crossing list.                      Reset rows added with their method and order.                         crossing report of the routed design
   DR-12   high      A return frame hit by a bit error is gone: the bridge cannot     The bridge acknowledges the return stream with R in inbound idle      scenario ``dr12_return_frame_error``
                     ask again and the chunk is already below E.                      and trailer words; words are freed only below R; a resend toggle
                                                                                       or retraining resends from R.
   DR-13   high      After a core reset E stays 41 and chunk 41 of the lost file is   E is kept; a non-first chunk of a file that is not open is refused   ``reset_protocol`` model, scenario
                     parsed from a cleared quote state.                               with ``NOT_OPEN``; every file in flight is reported lost.             ``dr13_core_reset_rest_of_file``
   DR-14   high      A commanded reset cleared asynchronously in a setup window       Commanded resets first stop the logic next to kept state; kept       scenarios ``dr14_*``
                     loads a mix of bits into a kept pointer; an rx reset clears the  pointers live in the core domain; the rx reset drains the
                     descriptor write pointer while old entries are still readable.   descriptor FIFO and then resets both halves.
   DR-15   high      L counts windows but not tail entries, so chunk 19 overwrites    ``L = E + min(W, T)`` with T the run of free tail entries from E.     ``chunk_protocol`` model and its
                     the tail entry that chunk 4's lane still needs.                                                                                         first planted fault
   DR-16   medium    A first chunk naming a disabled slot is cast with a             A first chunk naming a disabled slot is refused with ``SLOT_OFF``;   scenario ``dr16_disabled_slot``
                     half-written schema.                                             a disable applies from the next file, confirmed by ``DESC_MARK``.
   DR-17   medium    After an rx reset L still counts windows whose grants were       Windows granted before the reset are granted again before it ends.   ``chunk_protocol`` model and its
                     flushed, so a chunk below L finds no window.                                                                                            second planted fault
   DR-18   medium    A bridge that restarts a lost file while chunks are in flight,   The bridge restarts a lost file only when E has settled, behind      ``reset_protocol`` model
                     or ahead of a file in progress, loses the file in progress.      the rest of a file in progress.
   ======  ========  ================================================================  ===================================================================  ===================================

2. Coverage status
==================

The protocol models and their planted faults are run by ``make model``. The
status of each testbench scenario and run is kept in the README's table of
met and open items.
