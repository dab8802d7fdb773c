======================
Vortex-PAT interface
======================

Vortex-PAT is seen from outside through five interfaces of the top level ``vortex_pat``: the
sample stream on the west edge, the observable AXI4-Stream on the east edge, and the APB3 slave,
the TAP and the scan pins on the south edge. Each channel partition ``pat_channel`` is also
specified at its own ports, because it is signed off as a block of its own and placed four times.
This document gives what you can observe at those ports and registers, with the outcome wherever
two requests meet on one address or resource.

Clocks
======

The three clocks are asynchronous to one another. Each port is timed against the clock given
below, and is sampled or launched on the rising edge of that clock unless noted.

.. list-table:: Clocks and the ports they time
   :header-rows: 1

   * - Clock
     - Period
     - Ports
   * - ``core_clk``
     - 7.1428 ns (140 MHz)
     - ``smp_*``, ``m_axis_*``, ``core_rst_n`` (release), ``scan_en`` and ``test_mode``,
       ``scan_out`` in shift, and every port of ``pat_channel``
   * - ``pclk``
     - 20 ns (50 MHz)
     - APB3 (``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr``), ``presetn`` (release)
   * - ``tck``
     - 50 ns (20 MHz)
     - ``tms``, ``tdi``, ``tdo`` (launched on the falling edge), ``trst_n`` (release), ``scan_in``
       in shift

In scan shift all three clocks come from one 25 MHz source, and ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out`` are timed against it. The clock and mode tables of the specification
give the periods and modes.

.. include:: interface/top.rst

.. include:: interface/channel.rst

Resets
======

Each clock domain has its own active-low reset pin: ``core_rst_n`` for ``core_clk``, ``presetn``
for ``pclk`` and ``trst_n`` for ``tck``. A reset asserts asynchronously and is released through a
two-flop synchronizer in its own domain, on the second rising edge of that domain's clock after
the pin rises. The top and every channel synchronize ``core_rst_n`` each for themselves. In
``test_mode`` the synchronizers are bypassed and the pins drive the flops directly, so a reset in
test mode needs to cover only one period of the tester's clock.

A reset clears registers, never SRAM contents. The bridge's address, write-data and read-data
holding registers have no reset. They change only when a new transfer loads them, so a reset of
one domain cannot change data that the other domain is about to sample.

Each reset alone
----------------

The table gives, for each reset applied alone with the other two domains running, what you see at
every interface. The minimum lengths and their derivation are given once, in the top level's
section "Resets" above, and the channel's part in the channel's section "Reset".

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - ``core_rst_n``
     - ``presetn``
     - ``trst_n``
   * - Sample stream
     - ``smp_ready`` low at once, high again from the first edge after the release. Samples
       offered while it is low are not accepted.
     - Unaffected
     - Unaffected
   * - AXI4-Stream
     - ``m_axis_tvalid`` low at once. Every buffered record is discarded, and a record partly
       sent is cut off without its ``m_axis_tlast``.
     - Unaffected
     - Unaffected
   * - APB
     - PSLVERR from the pclk side, without effect, while it sees the core in reset. A transfer
       waiting for the core ends with PSLVERR.
     - ``pready``, ``pslverr`` and ``prdata`` low. A transfer that the core has taken is still
       carried out whole. Transfers set up after the release get wait states until the bridge
       is ready.
     - Unaffected
   * - Core registers and channels
     - Every register of the top and of the four channels returns to its reset value. Pending
       and started records are lost without being counted.
     - Unaffected
     - Unaffected, apart from MBIST_STATUS after an aborted run
   * - SRAMs
     - Contents kept. An entry that was being written when the reset asserted may hold an
       undefined value.
     - Unaffected
     - Contents undefined if a run was aborted
   * - MBIST
     - A run ends at once, with ``running`` and ``done`` both 0.
     - Unaffected
     - A run is aborted through the guard cycles.
   * - TAP
     - Unaffected. The TAP's MBIST_STATUS register shows the core in reset.
     - Unaffected
     - Test-Logic-Reset with IDCODE selected. ``tdo`` is 0.

Across the boundary, every channel releases ``core_rst_n`` from its own synchronizer no later than
the top's sample input raises ``smp_ready``. A sample accepted at edge n is taken by the channels
at edge n + 2, so the first accepted sample never meets a channel that is still in reset.

Resets together
---------------

Any two or all three resets may overlap and end in any order, each at its minimum length or
longer. The outcome is that of each reset alone, applied to its own domain. The bridge returns to
idle in every order, because the APB side raises a request only while it sees the acknowledge low,
and the core side takes a request only after seeing the request line low since its own reset.

Where requests meet
===================

The table collects every case in which two requests can meet on one address or resource. Each
outcome is given once, in the part named in the last column, and is summarized here.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Requests that meet
     - Outcome
     - Given in
   * - Software refill of a model entry and the steering's reads at an epoch boundary
     - The steering read is granted. The software access waits, with MEM_CTRL busy, for the next
       cycle without a steering read.
     - Channel partition interface, section "Register bus"
   * - Software write to entry e + 1 in the cycle of the steering's read of it
     - The steering reads the old value, and the write follows.
     - Channel partition interface, section "Register bus"
   * - Dump writes and the record's reads of the waveform buffer
     - The dump write is granted, and the record read waits. The record is still sent whole.
     - Channel partition interface, section "Register bus"
   * - Dump writes or record reads, and software reads of the waveform buffer
     - The dump write, then the record read, is granted, and the software access waits.
     - Channel partition interface, section "Register bus"
   * - MBIST and functional SRAM accesses
     - Functional accesses are blocked while MBIST holds the channel. Steering reads and dump
       writes are lost, and software accesses and record reads wait.
     - Channel partition interface, section "MBIST collar"
   * - Hardware event on a STATUS bit and the write that clears it, or a dropped record and a
       clearing write of LOSS_COUNT
     - An event that sets the bit at edge E1 of the clearing write leaves it set. A record dropped
       at edge E1 of a clearing write is counted after the clear, so the register reads 1.
     - Channel partition interface, section "Register map"
   * - A new record complete while the previous one has not started
     - The previous record is dropped whole and counted.
     - Channel partition interface, section "Start and drop rule"
   * - Records of several channels waiting for the fill buffer
     - One grant at a time, round robin from the channel after the last one served.
     - Top level, section "Ping-pong buffers"
   * - Ping-pong buffer swap and the drain of the other buffer
     - The drain always finishes first, and a swap waits for a record being received, so a
       record never spans the two buffers.
     - Top level, section "Ping-pong buffers"
   * - Generator update and the epoch strobe
     - The set applies at the matching accepted strobe with the values from before any write in
       that cycle. A matching strobe during the search applies nothing.
     - Top level, section "Queued update"
   * - APB access during a core reset
     - PSLVERR from the pclk side, no effect, ``prdata`` 0. A stale request is never performed
       after the reset.
     - Top level, sections "Transfer timing" and "Resets"
   * - APB access in the first cycles after ``presetn`` rises
     - Wait states until the bridge is ready, then served normally.
     - Top level, section "Bridge rules"
   * - MBIST start and the packer's use of the ping-pong buffers
     - The packer grants no channel and reads no buffer during the top group. MBIST must be
       started only with the packer disabled and idle.
     - Top level, section "AXI4-Stream"
   * - Register bus accesses to a channel
     - One access at a time. The APB bridge is the only master.
     - Top level, section "Channel register bus"

An APB read of a register that the hardware updates (EPOCH_IDX, OFFSET_ACTIVE, LOSS_COUNT, the
OBS registers, STATUS, EPOCH_COUNT, ARM and MBIST_STATUS) can meet an update in the core cycle in
which the read samples it. The read then returns either the value from before the update or the
one after it. Which of the two you get is not specified, because the bridge's crossing time varies
by a few cycles.

Two requests of the same master never meet, because the APB3 slave serves one transfer at a time
and the MBIST controller sends one command per cycle.
