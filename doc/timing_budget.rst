.. ============================================================================
.. timing_budget.rst : timing budgets of the external interfaces
.. ============================================================================

===================================================
Silverside CSV accelerator: external timing budgets
===================================================

The device has four external timing interfaces: the receive link, the
transmit link, the QSPI port, and the oscillator with the board reset. Every
figure below carries its source. A datasheet figure is a vendor figure, a
derived figure is computed here or from the design's constants, and an
assumed figure belongs to the board or the bridge and is fixed by no
document. No figure has been measured, because no board exists yet. Each
assumed figure must be confirmed on the board and the margins recomputed.

1. Receive link
===============

1.1 Capture
-----------

The bridge sends 16 data pairs and a 250 MHz clock into bank 6 at
500 Mb/s a pair, with clock and data in any phase. The clock enters on
PCLKT6_1 and drives the edge clock through ECLKSYNCB. Each data pair passes
a DELAYF and is captured by an IDDRX2F on both edges of the edge clock.
Training scans all 128 taps of every pair, sets the tap to the centre of the
widest error-free run and then sets the bit slip. Static skew of any origin
is therefore removed, and only what varies within the eye or after training
costs margin.

1.2 Figures
-----------

The table lists the figures of the receive budget.

.. table:: Receive link figures

   ======================================================  ========  ==========
   Figure                                                  Value     Source
   ======================================================  ========  ==========
   bit period at 500 Mb/s                                  2,000 ps  derived
   IDDRX2F window with dynamic alignment, grade 8          382 ps    assumed
   IDDRX2F window with dynamic alignment, grade 7          420 ps    assumed
   static aligned receive window at 800 Mb/s               688 ps    datasheet
   DELAYF step                                             25 ps     assumed
   DELAYF taps                                             128       derived
   bridge launch skew between pairs                        400 ps    assumed
   board skew between pairs                                200 ps    assumed
   bridge launch jitter, data against clock, peak to peak  150 ps    assumed
   forwarded clock duty-cycle distortion                   100 ps    assumed
   intersymbol interference and crosstalk                  100 ps    assumed
   drift after training, voltage and temperature           150 ps    assumed
   ======================================================  ========  ==========

The 382 ps and 420 ps windows are planning figures for this capture path.
They have not been traced to a table of the ECP5 and ECP5-5G Family Data
Sheet and are therefore carried as assumed. The vendor figure found for this
path is the static aligned case (GDDRX2_RX.ECLK.Aligned) in the ECP5 and
ECP5-5G High-Speed I/O Interface technical note, section Receive Aligned
Interface, which quotes the data sheet: at 400 MHz, data must be valid from
0.281 ns to 0.969 ns after the clock edge, a 688 ps window. That window also
covers the spread of the clock path that training removes, so it bounds the
dynamic window from above and is worked as a third case.

The tap count is the width of the 7-bit DELAYF delay code. The 25 ps step is
the nominal step of the vendor's DELAYF simulation model, not a guaranteed
figure.

1.3 Margin
----------

Jitter, duty-cycle distortion and intersymbol interference close the eye
that training sees. Tap quantization and drift after training move the
sampling point toward one edge, so they are taken in full from each side.
The table works the margin in picoseconds.

.. table:: Receive margin (ps)

   ==============================  =======  =======  ============
   Item                            Grade 8  Grade 7  Static bound
   ==============================  =======  =======  ============
   bit period                      2,000    2,000    2,000
   sampling window                 −382     −420     −688
   launch jitter                   −150     −150     −150
   duty-cycle distortion           −100     −100     −100
   intersymbol interference        −100     −100     −100
   eye seen by training            1,268    1,230    962
   eye in taps                     50       49       38
   half eye                        634      615      481
   tap quantization, one tap       −25      −25      −25
   drift after training            −150     −150     −150
   margin per side                 459      440      306
   ==============================  =======  =======  ============

The margin is 22% of the bit on grade 7 and stays above 300 ps with the
static window. Skew between pairs costs no margin. The bridge's 400 ps and
the board's 200 ps add to 600 ps, well inside the DELAYF range of 3,200 ps
(1.6 bits), and the bit slip absorbs skew up to the six bit times that the
interface allows.

The 3,200 ps scan always contains a complete eye up to 1,200 ps wide. A
wider eye can be cut at the end of the scan, but the run chosen is still at
least 1,200 ps, which leaves at least 425 ps per side.

An eye narrower than 14 taps (350 ps, twice the quantization and drift)
leaves no margin. Training therefore refuses a scan in which any pair's
widest run is below 14 taps, sets ``EYE_NARROW`` and scans again, so a
marginal board shows as a link that does not align instead of one that
aligns without margin. ``RX_EYE`` reports the narrowest eye of the last
scan in taps. The threshold is a tap count, so it moves with the real
DELAYF step, which is assumed above.

2. Transmit link
================

2.1 Launch
----------

The transmitter sends 16 data pairs and a 250 MHz clock from ODDRX2F cells
in banks 3 and 2. The clock pad sends 1010 from the same cell type, so its
edges coincide with the data transitions. The edge clock of both banks comes
from PLL A through ECLKBRIDGECS. The bridge centres its own sampling.

2.2 Figures
-----------

The table lists the figures of the transmit budget.

.. table:: Transmit link figures

   ======================================================  ========  ==========
   Figure                                                  Value     Source
   ======================================================  ========  ==========
   bit period at 500 Mb/s                                  2,000 ps  derived
   data invalid around each clock edge, grade 8            ±160 ps   datasheet
   data invalid around each clock edge, grade 7            ±160 ps   assumed
   added skew between banks 3 and 2 through ECLKBRIDGECS   100 ps    assumed
   PLL A jitter not common to clock and data               50 ps     assumed
   board skew between pairs                                200 ps    assumed
   bridge receiver window, setup, hold and delay error     600 ps    assumed
   ======================================================  ========  ==========

The ±160 ps figure (tDIB and tDIA) is given for GDDRX2_TX.Aligned at
400 MHz in the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
section Transmit Aligned Interfaces, which takes it from the data sheet's
External Switching Characteristics. It holds within one bank, so the bridge
between banks is budgeted on its own. The link runs at 250 MHz, below the
400 MHz of the figure. The grade 7 figure is assumed equal.

2.3 Window at the bridge
------------------------

The table derives the data window at the bridge's pins in picoseconds.

.. table:: Transmit window (ps)

   ========================================  ======
   Item                                      Value
   ========================================  ======
   bit period                                2,000
   data invalid before and after the edge    −320
   skew between banks                        −100
   PLL jitter                                −50
   board skew                                −200
   valid window at the bridge                1,330
   bridge receiver window                    −600
   margin per side                           365
   ========================================  ======

The window is centred 1,000 ps, half a bit, after each clock edge. The bridge
must therefore sample each pair half a bit after the forwarded clock edge,
either by shifting its clock by a quarter period of 250 MHz or by training
each pair on the training sequence as this device does. Its setup and hold,
the error of its delay and its own jitter must fit in 1,330 ps. With the
assumed 600 ps the margin is 365 ps on each side.

3. QSPI
=======

3.1 Sampling
------------

QSPI runs in mode 0 at up to 6.25 MHz, a period of 160 ns. SCK, CS_N and IO
pass through two-flop ``cdc_sync`` stages in ctrl_clk (20 ns). The slave
finds an SCK edge by comparing two successive synchronized samples and takes
IO from the synchronized sample of the same cycle, so SCK and IO are
captured at the pads by the same ctrl_clk edge. An edge is seen 2 to 3
cycles after it occurs. Read data leaves through one output register. A
slave that gives IO more stages than SCK moves the write capture point later
by 20 ns a stage, which the write hold margin below covers for two stages.

3.2 Figures
-----------

The table lists the figures of the QSPI budget.

.. table:: QSPI figures

   ==================================================  =============  ==========
   Figure                                              Value          Source
   ==================================================  =============  ==========
   SCK period at 6.25 MHz                              160 ns         derived
   ctrl_clk period                                     20 ns          derived
   edge detection latency, 2 to 3 cycles               40 to 60 ns    derived
   output register                                     20 ns          derived
   skew between SCK and IO at the device's flops       ±5 ns          assumed
   output pad and trace delay                          2 to 8 ns      assumed
   host clock-to-out after a falling SCK edge          0 to 10 ns     assumed
   host setup and hold for read data                   5 ns each      assumed
   SCK high or low time                                72 ns or more  assumed
   ==================================================  =============  ==========

3.3 Margins
-----------

For a write the host changes IO after a falling edge and the device samples
it at the rising edge. IO is valid from 70 ns before the rising edge (half a
period less the host's 10 ns) until the next falling edge 80 ns after it. The
device captures it at the first ctrl_clk edge after the rising edge, 0 to
20 ns later, give or take the 5 ns skew.

For a read the device sees falling edge n 40 to 60 ns after it, registers
the new nibble one cycle later, and the pad adds 2 to 8 ns, so the data
changes at the host 62 to 88 ns after the edge. A mode 0 host would sample
at the rising edge 80 ns after edge n, before the data is certain to have
changed, so the interface document (section QSPI transfers) moves the sample
point to falling edge n+1, 160 ns after edge n. The nibble launched by edge
n+1 changes no earlier than 62 ns after it. The table gives both margins.

.. table:: QSPI margins (ns)

   ========  ====================  ============  =====  =====
   Transfer  Data valid            Sample point  Setup  Hold
   ========  ====================  ============  =====  =====
   write     −70 to +80            −5 to +25     65     55
   read      +88 to +222           +160          67     57
   ========  ====================  ============  =====  =====

Times are from the rising edge for a write and from falling edge n for a
read. The write setup margin is 70 − 5, its hold 80 − 25. The read setup
margin is 160 − 88 − 5 and its hold 222 − 160 − 5.

The turnaround of a read leaves 600 ns in hand. The last address nibble is
sampled at rising edge 6 and seen 60 ns later at most, and the register bank
answers two cycles after the request, so the data is ready 120 ns after that
edge. The first data nibble is driven at the falling edge after the four
turnaround cycles, 720 ns after rising edge 6.

An SCK level of 72 ns spans at least three ctrl_clk samples, so no edge is
missed. The device releases IO within 88 ns of CS_N rising (60 + 20 + 8 ns),
inside the two SCK periods (320 ns) that CS_N must stay high between
transfers.

4. Oscillator and reset
=======================

4.1 Oscillator
--------------

The 25 MHz oscillator drives PLL A on its dedicated input (URC_GPLL1T_IN,
ball A24) and PLL B through the clock network. No logic runs on it directly.
The table lists its figures.

.. table:: Oscillator figures

   ===============================================  ==================  ==========
   Figure                                           Value               Source
   ===============================================  ==================  ==========
   frequency tolerance                              ±50 ppm             assumed
   period jitter, peak to peak                      100 ps              assumed
   PFD frequency, PLL A and PLL B at 75 MHz         25 MHz              derived
   PFD frequency, PLL B at 90 MHz                   5 MHz               derived
   ===============================================  ==================  ==========

A 50 ppm error moves tx_clk, core_clk and ctrl_clk by the same fraction. The
rates keep at least a quarter in hand (specification, section Budgets), the
2 us and 10 us link watch thresholds move by 0.1 ns and 0.5 ns, and the QSPI
margins by a few picoseconds, so the tolerance costs nothing. The receive link
runs on the bridge's forwarded clock, and every path between it and the PLL
clocks is a listed crossing, so the offset between the two sides needs no
budget. The PLLs filter the oscillator's jitter, which reaches the transmit
link only as the part of PLL A's jitter that clock and data do not share,
budgeted in section 2.

4.2 Board reset
---------------

``reset_n`` on ball B16 is asynchronous, LVCMOS33 with a pull-up. It clears
the reset flops of every domain at once, and each domain releases its reset
through flops of its own clock, so the release needs no timing against any
clock. The pulse needs no minimum width for the same reason, and any glitch
resets the device, so the board must drive ``reset_n`` from a supervisor
with a clean edge (assumed). ``reset_n`` does not reset the PLLs, so a board
reset does not wait for lock.

A domain is released when the branches of its reset tree release their
flip-flops (specification, section Reset generation). A synchronizer or a
branch releases on the second edge of its clock after its input rises, so
each is counted as two cycles of that clock. The transmitter's gearing
start-up counts 32 ctrl_clk cycles after ``ctrl_por_n`` and sets its ready
flop a cycle later. The table gives the time from the rising edge of
``reset_n`` to the release of each domain, all derived.

.. table:: Release after reset_n

   ======  =====================================================================  ===============
   Domain  Released after                                                         Time
   ======  =====================================================================  ===============
   ctrl    2 ctrl_clk cycles for ``ctrl_rst_n``, which has no tree                40 ns
   core    6 core_clk cycles: 2 for ``core_por_n``, 2 for the root of             67 ns at 90 MHz,
           ``core_rst_n`` and 2 for its branches                                  80 ns at 75 MHz
   tx      35 ctrl_clk cycles with the gearing start-up, then 6 tx_clk cycles:    748 ns
           2 for ``tx_por_n``, 2 for the root of ``tx_rst_n`` and 2 for its
           branches
   rx      receive clock present for 10 us, the rx reset sequence, then 4         10 us or more
           rx_clk cycles for the root of ``rx_rst_n`` and its branches
   ======  =====================================================================  ===============
