==========================
Vortex-PAT specification
==========================

Vortex-PAT tracks four specular reflection points of a GNSS-R payload at once. It is built in IHP
SG13G2 for a 140 MHz core clock. Each reflection point has its own channel, the hardened partition
``pat_channel``, which is placed four times (``u_ch0`` to ``u_ch3``) in the top level
``vortex_pat``. The design holds about 79,000 cells and 14 SRAM macros.

Samples arrive on a valid/ready stream at the west edge of the die, at most one complex 4-bit I/Q
sample per cycle, with a strobe on the first sample of each 1 ms epoch. The top registers them at
the port and sends them, registered again, to all four channels. Each channel also receives one
replica code chip per sample from its own code generator in the top. A channel removes the carrier,
correlates against the delayed replica in ``LAGS`` complex lags and, at each epoch boundary, dumps
its lag sums into its waveform buffer. It then finds the peak lag, takes its phase with a CORDIC,
unwraps the phase and filters it. Once per epoch the channel sends one observable record, with that
epoch's waveform, to the observable packer in the top. The packer fills one of two ping-pong
buffers while the other drains to the 64-bit AXI4-Stream on the east edge. Software controls
everything over APB3 on the south edge and refills each channel's model memories as a ring while
the pass goes on.

The design accepts one sample in every cycle, with every lag updated, and never stalls the sample
stream outside reset. The front end supplies 40.92 Msps, so the average load is 29% of the peak
rate. An epoch holds at most 65,536 samples. When that count, or a lower programmed limit, is
reached without a strobe, the channel closes the epoch itself and flags the missing strobe.

The reflected signal carries the satellite's 50 bit/s navigation data. A data sign flip turns the
correlation by half a cycle, so the phase is taken modulo half a cycle (a two-quadrant arctangent)
and the unwrap works on that phase.

The ports, registers and protocols are specified in *Vortex-PAT interface*. The test structures
are described in *Vortex-PAT test description*, and the hand-off to chip integration in
*Vortex-PAT integration notes*.


Channel partition
=================

.. list-table:: Channel units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Model steering
     - At each epoch boundary it reads entries e and e+1 of the delay model (256x32) and the
       phase model (256x64), computes the per-sample rates with a sequential multiply by a
       programmed reciprocal of the epoch length, and loads both NCOs. The entry index advances
       on every epoch, whether strobed or closed by the limit. An underrun is flagged when
       software has not written entry e+1 in time.
   * - Carrier NCO and wipe-off
     - First-order NCO with 32-bit phase and frequency. Its frequency for each epoch comes from
       the interpolated model phase. A cos/sin table on the top phase bits feeds a 4-bit complex
       multiply of each sample, whose products stay within 128 in magnitude.
   * - Code delay
     - Code-delay NCO (fixed-point delay in samples) and a delay line of replica chips. The
       integer part selects the tap of lag 0, and the other lags follow at a programmed spacing
       of 1 to 8 samples. The line covers a window of 64 samples plus the lag span, because the
       top's generator sets the coarse code offset.
   * - Correlator
     - ``LAGS`` lags, each with an I and a Q accumulator of 24 bits. At the epoch boundary the
       sums move to dump registers in one cycle and the accumulators restart with that sample.
   * - Dump and peak
     - Writes the ``LAGS`` dump words into the waveform buffer (256x48) and finds the peak lag by
       magnitude.
   * - Phase extraction
     - Iterative vectoring CORDIC on the peak lag's I and Q. It gives a magnitude and a 12-bit
       phase over half a cycle, so a data sign flip leaves the phase unchanged.
   * - Unwrap
     - 12-bit wrapped phase difference, slip-threshold compare and 24-bit accumulate, all in one
       cycle.
   * - Kalman filter
     - Three states (phase, frequency, frequency rate) on the residual phase, with the covariance
       update, on one sequential multiply-accumulate engine. A weak epoch gives a prediction only.
   * - Registers
     - Register bank on the core-domain register bus, with indirect access to all three SRAMs.
   * - Observable stream
     - Builds the epoch record and sends it to the top with valid/ready.
   * - MBIST collar
     - Drives the BIST ports of the three SRAMs from the top's broadcast commands, holds
       ``A_MEN`` and ``A_BIST_MEN`` low around every change of ``A_BIST_EN``, and keeps a sticky
       fail bit for each macro.

Sizing parameter
----------------

``LAGS`` is the only sizing parameter. It is a parameter of ``pat_channel`` and of the channel
units that depend on it, with a default of 12 and an accepted range of 12 to 24. The top
instantiates ``pat_channel`` without an override. ``LAGS`` sets the size of the correlator, of the
dump registers and of the record, and the depth of the waveform ring, which is floor(256 / LAGS)
epochs (21 epochs at the default). It never changes the throughput.

.. list-table:: Effect of LAGS
   :header-rows: 1

   * - LAGS
     - Waveform ring (epochs)
     - Record length (words)
     - Accumulator flops (2 x 24 x LAGS)
   * - 12
     - 21
     - 17
     - 576
   * - 16
     - 16
     - 21
     - 768
   * - 24
     - 10
     - 29
     - 1,152

The first synthesis counts the cells, and ``LAGS`` is then set to bring the channel nearest to
its estimate of 17,000 logic cells. No logic is ever added to reach a size.

.. include:: specification/datapath.rst

.. include:: specification/estimation.rst


Top level
=========

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Sample input
     - Port register, ready generation and a registered fan-out to the four channels.
   * - Code generators
     - Four Gold-code generators with code NCOs. Software writes each one's code rate, phase and
       coarse offset from the direct-path tracker's state, and a pending set is applied at an
       epoch strobe.
   * - APB3 slave
     - 32-bit APB3 on ``pclk``, bridged to the core-domain register bus by a four-phase request
       and acknowledge handshake.
   * - Top registers
     - Identification, control, status, code generator, packer and MBIST registers.
   * - Observable packer
     - Round-robin over the four channel streams, two 256x64 ping-pong buffers and an AXI4-Stream
       master with a skid buffer.
   * - MBIST controller
     - March C- on the core clock, started from the TAP, in five groups.
   * - TAP
     - IEEE 1149.1 controller with BYPASS, IDCODE and private MBIST control and status
       instructions.

Every SRAM, clock gate and synchronizer is placed behind a wrapper (``pat_sram_256x32``,
``pat_sram_256x48``, ``pat_sram_256x64``, ``pat_clock_gate``, ``pat_sync`` and
``pat_reset_sync``).

.. list-table:: Planned sizes
   :header-rows: 1

   * - Level
     - Logic cells (estimate)
     - Planned synthesized cells
     - SRAM macros
   * - ``pat_channel``
     - 17,000
     - 34,000
     - 3
   * - ``vortex_pat`` (own logic)
     - 11,000
     - 22,000
     - 2

The planned synthesized count is the specification's cell figure for each level, and the
synthesized netlist may hold at most 1.5 times that count.


Memories
========

.. list-table:: SRAM macros
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (µm)
     - Area (µm²)
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - delay model, one per channel
     - 416.64 x 118.78
     - 49,488
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4 + 2
     - phase model, one per channel, and the two ping-pong buffers in the top
     - 784.48 x 118.78
     - 93,181
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - waveform buffer, one per channel
     - 596.48 x 118.78
     - 70,850

Writes are always whole words, so the bit-mask pins ``A_BM`` and ``A_BIST_BM`` are tied high.
``A_DLY`` is tied high. MBIST uses each macro's own BIST port (``A_BIST_EN`` and the ``A_BIST``
pins), which keeps a multiplexer off the functional paths. The macro allows no access in the cycle
before or after a change of ``A_BIST_EN``, so the collar holds both memory enables low in the
cycle before, the cycle of and the cycle after every change. MBIST destroys the models, which
software reloads afterwards.

Each wrapper registers the read data next to its macro. In ``test_mode`` that register loads a
bypass register instead of ``A_DOUT``, and the bypass register holds the macro's functional data
inputs folded with its address and enables. No macro output therefore reaches a scan cell in
capture, and the input logic of the macro stays observable. The wrapper also holds both memory
enables low in ``test_mode``, so shifting never writes an array. The read latency of a wrapper is
two cycles (address at edge 0, ``A_DOUT`` after edge 1, read data after edge 2).

Macro clock advance
-------------------

The input hold times of the macros are large. The kit's Liberty gives them as tables against the
clock and data slews, and the entries at the sharpest slews (8 ps) are the following.

.. list-table:: Largest input hold at the macro pins (sharpest slews)
   :header-rows: 1

   * - Pin
     - Slow, 1.08 V, 125 °C (ns)
     - Fast, 1.32 V, -55 °C (ns)
   * - ``A_DIN``, ``A_BIST_DIN`` (256x48)
     - 1.08
     - 0.42
   * - ``A_DIN``, ``A_BIST_DIN`` (256x64)
     - 1.05
     - 0.41
   * - ``A_DIN``, ``A_BIST_DIN`` (256x32)
     - 0.91
     - 0.36
   * - ``A_ADDR``, ``A_BIST_ADDR`` (all)
     - 0.85
     - 0.34
   * - ``A_REN``, ``A_WEN``, ``A_MEN`` (all)
     - 0.41
     - 0.19

The hold time grows with the clock slew (``A_DIN`` of the 256x48 reaches 1.11 ns at a clock slew
of 0.1 ns), and falls with the data slew.

Mending these with hold buffers would put a delay chain on each of the 704 functional data inputs
of the 14 macros, and on as many BIST data inputs. Each macro is instead clocked ahead of the
registers that drive it. With the clock advance ``t_adv``, a
driving flop's fastest clock-to-output ``t_cq`` and the hold uncertainty of 0.05 ns, the hold check
at a macro input is met when

   t_cq ≥ t_hold + 0.05 ns - t_adv, that is t_adv ≥ t_hold + 0.05 ns - t_cq.

The fastest clock-to-output of the driving flop (``sg13g2_dfrbp_1``, Q falling at the lightest
load and sharpest clock slew) is 0.27 ns slow and 0.12 ns fast. The largest hold is that of
``A_DIN`` on the 256x48, so

   slow: t_adv ≥ 1.08 + 0.05 - 0.27 = 0.86 ns,

   fast: t_adv ≥ 0.42 + 0.05 - 0.12 = 0.35 ns.

Sizing the advance from ``A_ADDR`` (0.85 ns) would leave every data pin 0.15 to 0.23 ns short. The
figures assume no wire delay and the sharpest slews, so the tree must be built with some margin
above them, and the post-CTS timing reports of every SRAM pin at both corners show the real
advance, the hold slack and the hold buffer count. A clock advance made of cell delays scales with
the corner (the fast corner's cell delays are about 0.44 times the slow ones), so 0.86 ns at the
slow corner gives about 0.38 ns at the fast corner and the slow corner binds.

The advance costs the paths into the macro. A driving register launches at the regular edge and
the macro captures ``t_adv`` earlier, so an input path has 7.1428 - 0.2143 - t_adv - t_setup.
The address and data setup times are negative (-0.74 and -0.96 ns at the slow corner), and the
enables have 0.32 ns, so the enable path keeps 7.14 - 0.21 - 0.86 - 0.32 = 5.75 ns.

Read path
---------

``A_DOUT`` is valid 5.1 to 5.6 ns after the macro clock at the slow corner (5.57 ns for the
256x48 at the slowest clock slew and largest load in the table). The read data register sits
beside its macro and may be clocked from the same early branch of the tree, so the budget is taken
without the advance:

   7.1428 - 0.2143 (setup uncertainty) - 5.57 (A_DOUT) - 0.19 (flop setup) = 1.17 ns.

Those 1.17 ns hold the test bypass multiplexer and a short wire, and nothing else fits. Any logic
on read data starts at the wrapper's read data register. Where the register ends on the regular
tree, the path gains the advance.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - Scan shift period
     - Setup uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 7.1428 ns (140 MHz)
     - 40 ns
     - 0.2143 ns
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.6 ns
   * - ``tck``
     - ``tck``
     - 50 ns (20 MHz)
     - 40 ns
     - 1.5 ns

Setup uncertainty is 3% of the period (1.2 ns in scan shift), hold uncertainty is 0.05 ns, and
every corner carries 5% on-chip variation on cells and nets. The three clocks are asynchronous to
one another in every mode but scan shift, where the tester drives all three from one 25 MHz
source. Only ``core_clk`` exists inside ``pat_channel``.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - functional
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST inactive
   * - ``scan_shift``
     - all at 40 ns, timed together
     - ``test_mode`` = 1 (``scan_en`` is left free so that both values are timed)
   * - ``scan_capture``
     - functional
     - ``test_mode`` = 1, ``scan_en`` = 0
   * - ``mbist``
     - functional
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST active

Both levels use the same four mode names, and ``func`` is the main mode. The crossings are the APB
bridge (``pclk`` to ``core_clk`` and back), the TAP's MBIST control and status (``tck`` to
``core_clk`` and back), the core's reset state into ``pclk`` and ``tck``, and the three reset
synchronizers. All channel and top interfaces between the levels are on ``core_clk``. Every
crossing is bounded in the SDC with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups. In ``test_mode`` every synchronizer input and
every qualified load enable is held, so no flop captures data launched by another clock in
capture.


Resets
======

Each domain has its own active-low reset pin: ``core_rst_n`` for ``core_clk``, ``presetn`` for
``pclk`` and ``trst_n`` for ``tck``. A reset asserts asynchronously and is released through a
two-flop synchronizer (``pat_reset_sync``) in its own domain. The top synchronizes ``core_rst_n``
once for each channel (``u_ch0_reset_sync`` to ``u_ch3_reset_sync``), so that the channel's reset
pin, like every other channel input, leaves a register of the top, and every channel synchronizes
its reset again for itself. The top's own core logic is released through two synchronizers in
series (``u_core_reset_sync``, ``u_core_reset_align``), so that it leaves reset in the same cycle as
the channels, four core clock edges after the pin. A channel that left reset later would miss the
first code chips and correlate its first epoch against stale words of its delay line. In
``test_mode`` every reset synchronizer is bypassed and the reset pin drives the flops directly.

While the core is in reset, ``smp_ready`` and ``m_axis_tvalid`` are low, and an APB access
completes at once with PSLVERR and has no effect. What each reset does alone, with the other
domains running, and the minimum length of each reset are given in *Vortex-PAT interface*,
section "Resets".


Timing budgets
==============

Channel boundary
----------------

Every channel port is registered on both sides of the boundary. The channel's own constraints give
each input 30% of the period outside the channel, and each output the same:

   0.30 x 7.1428 = 2.14 ns outside, 7.1428 - 2.14 - 0.2143 = 4.79 ns inside.

The inside part needs only the port wire, an input buffer and a setup time. The outside part must
hold everything the top adds between its own port register and the channel pin.

.. list-table:: Top's part of a channel input path (slow corner)
   :header-rows: 1

   * - Item
     - Budget (ns)
   * - Clock-to-output of the top's port register
     - 0.40
   * - Buffered wire from the spine to the channel pin (up to 300 µm)
     - 0.35
   * - Difference between the mean clock arrivals of the top's tree and the channel's tree
     - 0.80
   * - Margin
     - 0.59
   * - Total (30% of the period)
     - 2.14

Port budgets count from the mean clock arrival at the port registers, so the two trees must be
balanced within 0.8 ns at the slow corner. These budgets, with the channel's port drivers and
loads, are part of the channel's own sign-off configuration, because the channel's locked limits
give only its clocks, size, routing layers and IR share. Flat timing across both levels checks
them at every corner and mode.

Top ports
---------

.. list-table:: Budgets at the top's pins
   :header-rows: 1

   * - Pins
     - Delay outside
     - Left inside (slow corner)
   * - ``smp_*``
     - 2.9 ns
     - 7.1428 - 2.9 - 0.2143 = 4.03 ns
   * - ``m_axis_*``
     - 3.2 ns
     - 7.1428 - 3.2 - 0.2143 = 3.73 ns
   * - APB
     - 9 ns
     - 20 - 9 - 0.6 = 10.4 ns
   * - ``tms``, ``tdi``
     - 40% of 50 ns
     - 50 - 20 - 1.5 = 28.5 ns
   * - ``tdo`` (launched on the falling edge of ``tck``)
     - 40% of 50 ns
     - 25 - 20 - 1.5 = 3.5 ns
   * - ``scan_out`` (scan shift)
     - 40% of 40 ns
     - 40 - 16 - 1.2 = 22.8 ns
   * - ``scan_in`` (scan shift, into a falling-edge TAP flop)
     - 40% of 40 ns
     - 20 - 16 - 1.2 = 2.8 ns

The sample and stream paths cross 900 to 1,000 µm between the die edge and the spine, which costs
about 0.4 ns of buffered wire at the slow corner. ``tdo`` has only 3.5 ns for clock insertion,
clock-to-output and wire, and ``scan_in`` only 2.8 ns where the first flop of a chain is a
falling-edge flop of the TAP. The TAP therefore sits at the south end of the spine beside the TAP
and scan pins.

Unwrap
------

The unwrap takes a 12-bit wrapped phase difference, compares its magnitude with the slip
threshold and adds it to a 24-bit accumulator in one cycle. Its logic must fit in 5.7 ns at the
slow corner.

.. list-table:: Unwrap cycle (slow corner)
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.143
   * - Setup uncertainty
     - -0.214
   * - Clock-to-output of the launching flop (10 fF)
     - -0.36
   * - Setup of the capturing flop
     - -0.19
   * - 5% on-chip variation on the path
     - -0.30
   * - Wire and local clock skew
     - -0.38
   * - Left for logic
     - 5.70

The difference and the two operations after it fit this budget if the compare and the accumulate
run side by side behind the difference, and only the hold-or-update select follows them. The weak
compare is made a cycle earlier, so it adds nothing. The unwrap's arithmetic is given in the
section "Channel datapath" above.


Floorplan
=========

The sizes below are derived twice. The plan's column uses the estimated cell areas. The frozen
column repeats the same arithmetic with the areas that the floorplan scripts measure on the frozen
RTL (see "RTL freeze" below), and its channel outline is the one the flow builds.

Channel outline
---------------

The channel is a rectangle with an aspect of 1.5:1, taller than wide, at 56% utilization
(standard-cell and macro area over core area). Its three macros take

   49,488 + 70,850 + 93,181 = 213,519 µm².

The cell area A is the area of the scanned netlist plus 22% for the clock tree and repair, and
300 µm² for the eight lockup latches and their ties. The plan allowed 18%, but placement repair,
the clock tree and hold buffers added 22.2% and 22.6% in runs 21 and 22, which left the core
at 57.2% with 18%. The core area is then (A + 213,519) / 0.56, its width is sqrt(core area / 1.5) rounded up to the
0.48 µm site, and its height is 1.5 times the width rounded up to the 3.78 µm row. A margin of
3.84 µm at the sides and 3.78 µm at the ends gives the outline.

.. list-table:: Channel outline
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan (estimate)
     - Frozen
   * - Cell area A (µm²)
     - 400,000
     - 441,614 x 1.22 + 300 = 539,069
   * - Core area at 56% (µm²)
     - 1,095,600
     - 1,343,907
   * - Core (µm)
     - 854.88 x 1,285.20
     - 946.56 x 1,421.28
   * - Sites by rows
     - 1,781 by 340
     - 1,972 by 376
   * - Outline (µm)
     - 862.56 x 1,292.76
     - 954.24 x 1,428.84

At ``LAGS`` = 12, the value within 12 to 24 nearest the estimate, the channel holds 23,304
logic cells (4,236 of them flops), well above the plan's 17,000, so its outline is 11% wider and
taller than planned. The cell counts at each value of ``LAGS`` are in the run record of the
LAGS decision.

SRAM strips
-----------

The block is built with its ports on the west edge and its strips on the east edge, the edge far
from the spine. ``u_ch2`` (NE) is placed as built. ``u_ch3`` (SE) is mirrored about the mid-line,
``u_ch1`` (NW) about the spine, and ``u_ch0`` (SW) about both.

The three macros stand upright (R270) as two columns, with their pin edges facing west toward the
logic. The 256x64 phase model forms the inner column, which starts 25 rows (94.5 µm) above the
south edge of the core. The 256x32 delay model and the 256x48 waveform buffer share the outer
column, which is flush with the east edge, the delay model at the south end and the waveform
buffer at the north end. A soft placement blockage keeps other logic out of the gap between the
columns, which holds only the outer macros' wrapper cells. Without it, global placement filled
the gap and its wiring spilled onto the blocked layers over both columns.

.. list-table:: Strip widths
   :header-rows: 1

   * - Item
     - µm
   * - Outer column (256x32 and 256x48)
     - 118.78
   * - Gap for the outer column's pin access
     - 62.20
   * - Inner column (256x64)
     - 118.78
   * - Halo toward the logic
     - 6
   * - Total
     - 305.76

The logic then has the rest of the width over the full height, 630 µm in the current synthesis.
The outer column holds 416.64 + 596.48 = 1,013.1 µm of macros and the inner one 784.48 µm. The
waveform buffer's pin edge faces open logic for 523 µm north of the inner column, and the delay
model's for 94.5 µm south of it (21% of its edge).

The macros obstruct Metal1 to Metal4, so signals to the outer column cross the inner one on Metal5.
They are about 170 nets for the 256x48 and 120 for the 256x32. The Metal5 straps over the inner
column (2.81 µm wide, two per 22.48 µm) leave about 1,400 of its 1,868 tracks at the 0.42 µm pitch,
so the crossing uses about a fifth of them.

Ports
-----

Every channel port is on the edge facing the spine, grouped by interface and starting at the end
toward the die's mid-line, in the order samples and code, clock and reset, observables, register
bus, MBIST, and scan. The channel has 190 signal ports. They are on Metal3 at a pitch of 1.68 µm
(four tracks), with 10 µm between groups, so they take the 390 µm of the edge nearest the mid-line
and leave room for the port registers behind them.

Top and spine
-------------

The four channels sit 2x2 around a vertical spine that holds the top's logic and its two SRAMs.
``u_ch1`` (NW) and ``u_ch2`` (NE) are north of the die's mid-line, ``u_ch0`` (SW) and ``u_ch3``
(SE) south of it. Between the north and south channels of each column there is a routing channel
of 29.4 µm (70 tracks of 0.42 µm), inside the limit of 30 µm. Samples come in on the west edge
through the west routing channel, the AXI4-Stream leaves on the east edge through the east routing
channel, and the APB, TAP, scan, clock and reset pins are on the south edge of the spine.

In the spine the two ping-pong SRAMs stand upright (R270) as one column on its east side, pins
facing west, one north and one south of the mid-line with 60 µm between them, near the east
routing channel. The sample input and the code generators sit at the middle, where the four
channels' ports meet. The APB slave, the TAP and the MBIST controller sit at the south end.

The spine's height is that of two channel outlines and a routing channel, rounded up to the row.
Its width is the width of its logic at 50% density, plus the SRAM column (118.78 µm) and its two
halos of 4 µm, rounded up to the site. The density is lower than the channel's because the spine
also carries the routes between the four channels and the pins. The plan's logic is 11,000 cells
at the channel's estimated 23.5 µm² per cell after scan and repair (400,000 / 17,000).

.. list-table:: Spine
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan (estimate)
     - Frozen
   * - Height (µm)
     - 2 x 1,292.76 + 29.4, rounded to 2,615.76
     - 2 x 1,428.84 + 29.4, rounded to 2,887.92
   * - Logic area after scan and repair (µm²)
     - 258,800
     - 300,541 x 1.18 = 354,638
   * - Logic width at 50% (µm)
     - 197.9
     - 245.7
   * - Spine width (µm)
     - 324.96
     - 372.48

The TopMetal1 that the spine reserves for power (see "Top grid") takes routing tracks, not
placement area, so the logic and macros set the width.

The routing channels carry the samples (11 nets) in the west and the stream (67 nets) in the
east. On Metal3 and Metal5 a 29.4 µm channel has 70 tracks per layer, so the east channel is a
little under half full. The stream's pins are on Metal3 at a pitch of 0.84 µm (two tracks) and
take 56 µm of the east edge, centred on the mid-line.

Die outline
-----------

Each side of the die adds 30.24 µm to the core for the ring (two 10 µm rails, 5 µm apart, 4 µm
from the core) and its clearance to the edge. The die's width is two channel outlines and the
spine, and its height the spine's, each plus 2 x 30.24 µm.

.. list-table:: Die
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan (estimate)
     - Frozen
   * - Width (µm)
     - 60.48 + 2 x 862.56 + 324.96 = 2,110.6
     - 60.48 + 2 x 954.24 + 372.48 = 2,341.44
   * - Height (µm)
     - 60.48 + 2,615.76 = 2,676.2
     - 60.48 + 2,887.92 = 2,948.40
   * - Area (mm²)
     - 5.65
     - 6.90


Power
=====

IR drop share
-------------

The target is a static drop of 2% per rail at 1.25 times the power of the workload. Static drop
scales with current, so at the workload's own power it is 2% / 1.25 = 1.6%. The drops of the two
levels add, so each level gets half, 0.8% (9.6 mV of 1.2 V), at the workload's power. That is the
specification's IR limit for both ``pat_channel`` and ``vortex_pat``.

The workload is all four channels tracking with one sample in every cycle, the design's rated
throughput, in epochs within the 65,536-sample limit. It bounds 40.92 Msps tracking from above.

Workload power (estimate)
-------------------------

Until the power check measures the workload on the final netlist, the design uses the estimate
below, taken at the typical corner with the flop counts of the current synthesis. Each clocked
flop costs about 0.045 pJ per cycle, which is the 0.032 pJ of clock pin energy of
``sg13g2_dfrbp_1`` in the Liberty plus its part of the tree. The estimate is replaced by the
measured figure.

.. list-table:: Workload power estimate
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - Channel clock
     - 2,700 of the channel's 4,618 flops are clocked in every cycle of the workload (2,541
       without a clock gate and the 185 of the gated delay lines), 4 channels
     - 68
   * - Channel logic
     - lag accumulators, delay line, NCOs and wipe-off, about 3 mW per channel
     - 12
   * - Top clock
     - 2,903 flops, none behind a clock gate
     - 18
   * - Top logic
     - sample fan-out, generators and packer
     - 3
   * - Total
     -
     - 101

Clock power dominates, and most of it is drawn in MBIST as well (see the section "MBIST" below).

Channel grid
------------

The channel's grid has Metal1 rails (0.44 µm), TopMetal1 straps (2.2 µm wide at a pitch of
75.6 µm) and Metal5 straps over the macros, and the TopMetal1 straps are its supply pins. Metal5
runs east to west and TopMetal1 north to south. The upright macros have their Metal4 supply pins
(``VDD!``, ``VSS!`` and ``VDDARRAY!``) running across the strip, so Metal5 straps (2.81 µm, two per
22.48 µm) are laid over every other pair of them, and TopMetal1 crosses both. ``VDDARRAY!`` is
joined to ``VDD``. In the logic the rails connect to TopMetal1 directly through via stacks.

A channel draws about 21 mW (18 mA) at the workload, and its logic covers about 0.73 mm², so the
current density is about 0.025 µA/µm². A pair of rails serves 7.56 µm of height, and between two
TopMetal1 straps of one net 75.6 µm apart a rail of 0.44 µm Metal1 (0.135 Ω/sq) then drops about
0.04 mV. Each via stack from a rail to TopMetal1 carries about 14 µA, which with a few cuts at
each level is below 0.5 mV. The channel's own drop is computed with its sources where the top's
TopMetal2 straps cross its TopMetal1 pins, and its share of 9.6 mV is not expected to bind.

Top grid
--------

TopMetal2 straps (4.8 µm wide, one of each rail every 40 µm) run east to west over the whole die
and join each channel's TopMetal1 pins where they cross. In the spine, TopMetal1 straps (10 µm
wide, one of each rail every 40 µm, 10 µm apart) run north to south and join the Metal1 rails and
the TopMetal2 straps. The ring's north and south sides are TopMetal2 and its east and west sides
TopMetal1, each rail 10 µm wide. Six TopMetal2 taps per rail feed the ring, three on the north
side and three on the south side, at a quarter, half and three quarters of its length, so the
middle tap of each side is over the spine. The taps are the top's supply pins.

The top's analysis sees no current through a channel. Current from the taps therefore reaches the
mid-line only through the spine's TopMetal1 and the ring's east and west sides. The die's current
is drawn roughly evenly along the height, and a strip of width W fed from both ends then drops

   ΔV = I x ρ x L / (4 x W)

at the mid-line, where L is the distance from a feeding edge to the mid-line, about half the
core's height. With ρ = 0.021 Ω/sq for TopMetal1 and ΔV = 9.6 mV,

   W = I x 0.021 x L / (4 x 0.0096).

.. list-table:: TopMetal1 per rail at the estimated 101 mW (84 mA)
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Plan (estimate)
     - Current synthesis
   * - L (µm)
     - 1,310
     - 1,474
   * - Needed W per rail (µm)
     - 716 µm/A x 0.084 A = 60
     - 806 µm/A x 0.084 A = 68
   * - Straps in the spine per rail
     - 8 x 10 µm = 80
     - 9 x 10 µm = 90

That is 0.60 to 0.67 µm per rail for every mW. The spine reserves at least the needed width for
each rail, counted without the ring's sides, and top-level signals stay off those tracks. The
straps give a margin of about a third at the estimate, and the width is checked again against the
measured workload power. The TopMetal2 straps add little. A channel's 18 mA reaches it over more
than 32 straps per rail, each about 0.5 mA over about 900 µm and fed from both ends, and a 4.8 µm
strap with ρ = 0.0145 Ω/sq drops about 0.2 mV. The current density stays far below the layers'
limits (15 mA/µm for TopMetal1, 16 mA/µm for TopMetal2).

TopMetal2 lines wider than 5 µm that run side by side for more than 50 µm must be at least 5 µm
apart (the kit's rule TM2.bR). The straps are 4.8 µm wide, so the rule binds only at the ring's
north and south sides, whose two rails are 5 µm apart, and between a ring side and the nearest
strap. The power grid script measures the closest such pair on the layout and stops if one is
under 5 µm.


Test
====

Scan
----

Eight scan chains each run through a top segment and then ``u_ch0``, ``u_ch1``, ``u_ch2`` and
``u_ch3``, and end at ``scan_out``. Each channel holds eight segments of equal length within one
flop, and each segment ends in a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) at its
scan output. The latch is transparent while the clock is low, so a channel's output changes half a
cycle after its launching edge and the next clock tree gets half a shift cycle of hold margin.

The top's scan flops are taken in the order of their clock trees, the TAP's falling-edge flops
first, then the TAP's rising-edge flops, ``pclk`` and ``core_clk``, each tree in placement order,
and cut into eight segments equal within one flop. A lockup latch sits at each change of clock tree
along a segment, and another at each exit to ``u_ch0``. Each chain then ends on one rising-edge top
flop beside the scan pins, fed by the lockup latch of ``u_ch3``. Without it the latch would launch
``scan_out`` on the falling edge and leave 22.8 - 20 = 2.8 ns for about 3.3 ns of insertion, latch
delay and 1.3 mm of wire. Every chain gains that one flop, so the balance is kept.

With the current synthesis's 4,618 scan flops per channel and 2,903 in the top (eight of them the
tail flops), a chain holds at most

   362 + 4 x 578 + 1 = 2,675 flops,

and since each of its five segments is within one flop of its peers, two chains differ by at most
5 flops, 0.2% of a chain, against the target of 2%. One load then takes 2,675 x 40 ns = 107 µs.

Chains are ordered by placement to keep the scan nets under 8% of each partition's routed
wirelength. In each channel a segment is a tour over its sector's scan pins, and ``scan_en`` is
buffered by placement clusters of at most eight flops, with a buffer tree over the clusters up to
the pin. Clock gates take ``scan_en`` on their test enable. The TAP is
scanned, so ``test_mode`` and ``scan_en`` come from pins and never from the TAP. SRAM outputs,
crossing flops and lockup latches feed no unknown into a scan cell in capture, because read data
comes from the bypass registers and the synchronizer inputs and qualified load enables are held.

MBIST
-----

March C- runs on ``core_clk`` in five groups: the three macros of ``u_ch0``, of ``u_ch1``, of
``u_ch2`` and of ``u_ch3``, and then the top's two ping-pong buffers. The macros of a group run
together, one operation per cycle, and the groups run one after another. March C- takes 10
operations per address,

   5 groups x 10 x 256 = 12,800 cycles = 91.4 µs,

plus the guard cycles of every group (8 after raising ``mbist_en`` and 8 before lowering it) and
the controller's own steps, so a run takes about 92 µs. The exact sequence is given in the top
level's section "MBIST" of *Vortex-PAT interface*.

Running all 14 macros at once would draw about 88 mW in the macros alone. The Liberty's typical
energies are 26 to 33 pJ per access for the 256x32, 38 to 48 pJ for the 256x48 and 50 to 63 pJ for
the 256x64 (reads and writes), and March C- has as many writes as reads.

.. list-table:: MBIST macro power at 140 MHz (typical corner)
   :header-rows: 1

   * - Group
     - Macros
     - mW
   * - One channel
     - 4.2 + 6.0 + 7.9
     - 18.1
   * - Top pair
     - 7.9 + 7.9
     - 15.8
   * - All 14 at once (not used)
     - 4 x 18.1 + 15.8
     - 88

The largest group adds 18 mW of macro power. In MBIST the channels are disabled, but 2,541 of
the 2,726 flops that the workload clocks in each channel have no clock gate and keep their clock,
so the clock power falls only from 68 to 64 mW for the four channels. By the estimate MBIST then
draws 64 + 18 (top clock) + 18 (macros) + 1 (controller) = 101 mW, as much as the workload's
101 mW, and the grouping alone does not keep MBIST below the workload. The power run of MBIST on
the final netlist, compared with the workload's, decides. Two fixes are open if it fails: a clock
gate on the lag accumulators that stays closed while the channel has no active sample (768 flops
per channel, about 19 mW for four channels), or groups of one macro at a time, which bring the
largest addition down to 7.9 mW.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` with ``trst_n``. It holds BYPASS, IDCODE and
private instructions that start, abort and read back MBIST. The MBIST control crosses into
``core_clk`` and the status back into ``tck`` through synchronizers. The instruction codes are
given in *Vortex-PAT interface*, section "TAP", and the test operations and the MBIST sequence in
*Vortex-PAT test description*.


RTL freeze
==========

The RTL of both levels is frozen. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and the change names it.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change and reason
   * - Code generators (``pat_code_gen``)
     - The carry of the code NCO's 32-bit phase sum is kept in a register, worked out a sample
       ahead from the phase plus twice the rate. The top's first global route (run 26) missed
       setup by 1.05 ns on the chip step into the Gold-code registers, and nowhere else.

The channel's outline is fixed from the measured cell area of the frozen RTL's synthesized and
scanned netlist (441,614 µm² at ``LAGS`` = 12) at 56% utilization and the 1.5:1 aspect, as
derived in "Channel outline" above:

.. list-table:: Frozen channel outline
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Core (µm)
     - 946.56 x 1,421.28 (1,972 sites by 376 rows)
   * - Outline (µm)
     - 954.24 x 1,428.84
   * - Expected utilization after the tree and repair
     - 55.9%

The flow's floorplan settings hold these sizes (``FLOORPLAN_CORE_SIZE``), and the spine and die
follow from them as derived above. The sign-off limits have no key for an outline, so the outline
is held by the flow settings and by the utilization check of the routed channel.
