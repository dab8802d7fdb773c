=============================
Vortex-PAT integration notes
=============================

Vortex-PAT is delivered as one hard block, ``vortex_pat``, which contains four placed copies of
the hard partition ``pat_channel``. You place ``vortex_pat`` in the chip as a macro, connect its
pins, feed its supply taps and drive its three clocks. This note lists what the block expects
from the chip and which views describe it.

Views
=====

Each level has its own set of views. You need only those of ``vortex_pat`` for the chip. The
views of ``pat_channel`` are for flat timing across the two levels and for checks of the block
itself.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - State
   * - GDS
     - Final layout, with the SRAM macros and the four channels merged in
     - not built yet
   * - LEF
     - Abstract with pins, supply pins and obstructions
     - ``make abstract LEVEL=<level>`` writes ``build/<level>/<level>.lef`` from the placed
       database. The abstract of the routed block is not built yet.
   * - Liberty
     - Timing models at the slow, typical and fast corners, each written in a session of its own
     - ``make abstract LEVEL=<level>`` writes ``build/<level>/<level>_slow.lib``, ``_typ.lib``
       and ``_fast.lib`` from the placed database, with parasitics estimated from placement.
       Models of the routed block with extracted parasitics are not built yet.
   * - Netlist
     - Final Verilog netlist, with scan chains stitched
     - not built yet
   * - SPEF
     - Parasitics extracted from the final layout, one file per corner
     - not built yet
   * - SDC
     - Constraints for the modes ``func``, ``scan_shift``, ``scan_capture`` and ``mbist``
     - ``flow/constraints/vortex_pat.sdc`` and ``flow/constraints/pat_channel.sdc``, with the
       mode chosen by ``TIMING_MODE``

The corners are those of the kit: slow (1.08 V, 125 °C, maximum RC), typical (1.2 V, 25 °C) and
fast (1.32 V, -40 °C, minimum RC). The kit's SRAM macros have their fast view at -55 °C, and that
view is used at the fast corner.

Supply
======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. The pins are six TopMetal2 taps per rail,
each 20 µm long, three on the ring's north side and three on its south side, at a quarter, half
and three quarters of the side's length, so the middle ones lie over the spine. Feed every tap. The block's own grid (TopMetal2 straps east to west, the
ring, and TopMetal1 in the spine) takes the current from the taps to the channels.

The specification allows a static drop of 2% at 1.25 times the workload's power, that is 1.6% at
the workload, and splits it equally between ``vortex_pat`` and ``pat_channel``, counted from the
taps inward. Nothing is left for the chip's grid, so the chip must bring the taps to the supply
voltage with a drop of its own that you add to the block's. The workload's power is estimated at
101 mW (84 mA at 1.2 V). The estimate is replaced by the power measured on the final netlist.

Inside the block, each channel's supply pins are its TopMetal1 straps, joined to the top's
TopMetal2 where they cross. The SRAM macros' ``VDD!`` and ``VDDARRAY!`` pins are joined to
``VDD``, and ``VSS!`` to ``VSS``, inside each level.

Pins
====

Signals use Metal1 to TopMetal1 in the block, and TopMetal2 carries only power, so the chip cannot
route over the block.

.. list-table:: Pin sides of vortex_pat
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Pins
     - Placement
   * - West
     - ``smp_data[7:0]``, ``smp_valid``, ``smp_epoch``, ``smp_ready``
     - Metal3 at a pitch of 1.92 µm, in the west routing channel at the die's mid-line
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - Metal3 at a pitch of 0.84 µm, in the east routing channel at the die's mid-line
   * - South
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, ``tck``, ``trst_n``, the APB3 pins,
       ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2 at a pitch of 1.92 µm, in groups from west to east over the spine, beside the
       APB slave, the TAP and the scan chains' tail flops
   * - North
     - supply taps only
     -

The pins assume the budgets below outside the block, counted from the mean clock arrival at the
block's port registers, with an ``sg13g2_buf_4`` driving every input and 20 fF on every output.
The chip must keep its part of each path within them.

.. list-table:: Delays outside the block
   :header-rows: 1

   * - Pins
     - Clock
     - Outside (max)
   * - ``smp_*``
     - ``core_clk``
     - 2.9 ns
   * - ``m_axis_*``
     - ``core_clk``
     - 3.2 ns
   * - APB3
     - ``pclk``
     - 9 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns (40% of the period)
   * - ``scan_in``, ``scan_out`` in scan shift
     - the 25 MHz shift clock
     - 16 ns (40% of the period)

The outside hold budget is 0 ns at every pin, so the chip's paths must not arrive before the
clock's mean arrival at the port registers.

Clocks
======

``core_clk`` (140 MHz), ``pclk`` (50 MHz) and ``tck`` (20 MHz) are asynchronous to one another
in every mode but scan shift, where the tester drives all three from one 25 MHz source and they
are timed together. The block generates no clock and has no clock output. Each clock pin drives
its own tree inside the block, and the channels' trees are built inside each channel. Take the
insertion delay of each clock pin from the block's Liberty.

Every crossing between the clocks is synchronized inside the block, and the block's constraints
bound each one with a maximum delay and no hold check. The chip needs no constraint of its own
between the three clocks.

Macro clock advance
-------------------

Every SRAM macro inside the block is clocked ahead of the registers that drive it, because the
macros' input hold times (up to 1.08 ns at the slow corner) would otherwise need hold buffers on
every data pin. The advance is at least 0.86 ns at the slow corner and 0.35 ns at the fast corner,
and its derivation stands in *Vortex-PAT specification*, section "Macro clock advance". It is
built in the block's own clock trees, so the chip does not see it at the pins and needs to do
nothing for it. It does mean that the block's trees are deliberately unbalanced at the macros, and
the block's Liberty already includes the result. Do not rebuild or re-balance the block's trees in
a flat chip run.

The read data of every SRAM is registered next to its macro, so no SRAM output reaches a pin of
the block.

Resets and test pins
====================

``core_rst_n``, ``presetn`` and ``trst_n`` assert asynchronously and are released inside the block
by synchronizers in their own domains. Hold each reset low for at least its minimum length with
its clock running, as given in *Vortex-PAT interface*, section "Resets". The receiver of the
AXI4-Stream must be reset together with the core, because a core reset cuts a record without its
``m_axis_tlast``.

In functional use, tie ``test_mode`` and ``scan_en`` low. ``test_mode`` bypasses every reset
synchronizer and replaces every SRAM read with its scan bypass, so it must never rise in operation.
If the TAP is not used, hold ``trst_n`` low, which keeps the TAP in Test-Logic-Reset so that MBIST
cannot start. The scan chains, the TAP instructions and the MBIST sequence are given in *Vortex-PAT
test description*.
