=============================
Vortex-PAT integration notes
=============================

Vortex-PAT is delivered as one hard block, ``vortex_pat``, 2,342.40 x 2,948.40 µm, which holds
four placed copies of the hard partition ``pat_channel`` (954.24 x 1,428.84 µm). You place
``vortex_pat`` in the chip as a macro, connect its pins, feed its supply taps and drive its three
clocks. Both levels pass ``signoff run`` with SIGNOFF PASS in run 50. The top's run was made on
that run's channel and its corrected timing models and reads the channel's report. Flat timing
across both levels (``make check-flat-timing``, both netlists with their extracted parasitics)
passes on the same databases in every mode (run 50): setup +0.061 ns at the slow corner and
hold +0.034 ns at the fast corner.

Figures marked run 50 come from the final databases of both levels and their sign-off. Figures
marked run 39, 40 or 42 come from release 1.1's databases and were not read again on the later
layouts, which keep the same outlines, floorplans, grids and pins: the supply taps' currents, the
insertion delays and the layout notes below. The optimism of the raw timing models was measured
on release 1.1 (run 44).

Views
=====

``make handoff`` packs the views of both levels into ``build/handoff/<level>/``, and
*Vortex-PAT hand-off* lists every file with the target that makes it. You need only the views of
``vortex_pat`` for the chip. Those of ``pat_channel`` serve flat timing across the two levels and
checks of the block itself.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Final layout with the kit's cells and SRAM macros. The top's stream has the four channel
       streams merged in.
   * - LEF
     - Abstract with signal pins, supply pins and one obstruction per layer over the whole block.
       The channel's supply pins are its TopMetal1 straps (12 for ``VDD`` and 13 for ``VSS``), and
       the top's are its six TopMetal2 taps per rail.
   * - Liberty
     - Timing model at the slow (1.08 V, 125 °C), typical (1.2 V, 25 °C) and fast (1.32 V,
       -40 °C) corner, each written in an OpenROAD session of its own. The kit's SRAM macros
       have their fast view at -55 °C, and that view is used at the fast corner. The model is
       written without case analysis, so it carries the scan and MBIST arcs as well. Each arc is
       then corrected from the level's own sign-off timing (see below), and the model's
       ``comment`` states the correction.
   * - Netlist
     - Final Verilog netlist with the scan chains stitched, without fill cells, and a second one
       with every fill cell, antenna diode and supply connection for LVS
   * - SPEF
     - Parasitics of the final layout at each corner, with the flow's extraction rules scaled to
       maximum RC (1.11) at the slow corner and minimum RC (0.89) at the fast one
   * - SDC
     - Constraints of the modes ``func``, ``scan_shift``, ``scan_capture`` and ``mbist``, as the
       tool reads them, with the port delays tied to reference pins inside the block

Read-back checks
----------------

``make handoff-check`` reads the packed views back, and ``make handoff-check-selftest`` shows each
check failing on a spoiled copy of its input and on a missing one.

- The top's netlist links against the channel's abstract and Liberty at each corner in OpenROAD.
  The 190 signal pins of the abstract and of the model agree, every pin of the four instances is
  connected, and in ``func`` 752 of their 760 pins are timed and the other 8 are held by case
  analysis (``scan_en`` and ``test_mode``).
- Every pin shape of each abstract is a pin shape of its stream on the same layer, with the pin's
  label on it, and every label of the stream names a pin: 265 shapes for the channel and 198 for
  the top.
- Each level's models are held to the level's own sign-off timing, port by port, at every corner
  and mode (``scripts/handoff_liberty.py``): never more than 10 ps optimistic at any port, and at
  the worst port of each check (setup, hold, recovery, removal, output setup, output hold) not
  more than 0.10 ns pessimistic. The tables below give the result.

Timing models
-------------

``write_timing_model`` leaves out the 5% on-chip variation that the constraints put on a level's
own clock and data paths: its constraint arcs are the nominal difference of data path and clock
latency, and a top does not derate a constraint arc. Release 1.1's channel model was therefore up
to 0.29 ns optimistic in hold at its input pins at the slow corner (0.31 ns at ``scan_en``), and
0.21 ns in ``core_rst_n``'s recovery and 0.26 ns in its removal through the test-mode reset
bypass; the top's own model up to 0.34 ns (run 44).

The ``models`` stage (``scripts/model_correct.py``) corrects each raw model from the level's own
sign-off timing. It predicts each port's slack from the model under the level's own port
constraints (the port delays with their reference registers' clock arrivals, derated late for
setup and early for hold, the driving cell ``sg13g2_buf_4`` into the pin, the 20 fF load, the
clock uncertainty and the derates on the model's delay arcs), and moves the port's constraint
arcs, or an output's delay tables, by the difference in the port's worst mode plus 2 ps. A top
that reads the models therefore sees each port as the level's sign-off does, in the port's worst
mode, and with more margin in the others. An output whose setup and hold sides need different
delays keeps the delay between them, and each side is then optimistic by at most a few
picoseconds, within the bound.

Two things the models cannot carry:

- In ``func`` and ``mbist``, ``core_rst_n`` (and at the top ``presetn`` and ``trst_n``) reaches only
  the reset synchronizers, under a path delay and without a port delay. No model arc holds such an
  exception, so these rows are not compared; the top's own constraints bound those paths.
- The model is one view for every mode. Its arcs follow each port's worst mode, so a port is
  pessimistic in a mode where its paths are shorter.

.. include:: model_bounds.rst

Supply
======

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its pins are six TopMetal2 taps per rail,
each 20 x 10 µm on the ring, three on the north side and three on the south side, near a quarter,
a half and three quarters of the width. The middle taps lie over the spine.

.. list-table:: Supply taps and their currents at the workload, run 40
   :header-rows: 1
   :widths: 10 30 30 15 15

   * - Rail
     - Tap (x, µm)
     - Ring rail (y, µm)
     - South (mA)
     - North (mA)
   * - ``VDD``
     - 576.22, 1,161.20, 1,746.18
     - outer, 1.24 to 11.24 and 2,937.16 to 2,947.16
     - 9.1, 55.0, 9.7
     - 9.6, 58.9, 10.1
   * - ``VSS``
     - 583.72, 1,161.20, 1,738.68
     - inner, 16.24 to 26.24 and 2,922.16 to 2,932.16
     - 9.9, 56.2, 9.5
     - 10.0, 57.2, 9.6

The x figure is the tap's west edge. The currents are those of the top's sign-off IR analysis
(run 40), summed over the grid's branches out of each tap, and add up to 152.4 mA per rail,
182.9 mW at 1.2 V. The sign-off of run 50 gives 183.3 mW and a drop of 0.680% on ``VDD``; its tap
currents were not read out. That is the workload (all four channels tracking one sample per cycle).
The channel's own sign-off gives 36.8 mW for one channel at the same workload (run 50). The middle
taps carry three quarters of the current, so feed them from the strongest part of the chip's grid.

The specification allows a static drop of 2% at 1.25 times the workload's power, which is 1.6% at
the workload, and gives each level 0.8% counted from its own supply pins.

.. list-table:: Static IR drop at the workload
   :header-rows: 1

   * - Level
     - Sources
     - ``VDD``
     - ``VSS``
     - Run
   * - ``vortex_pat``
     - the six taps per rail
     - 8.11 mV (0.68%)
     - 7.77 mV (0.65%)
     - 47
   * - ``pat_channel``
     - where the top's TopMetal2 straps cross its TopMetal1 pins
     - 1.92 mV (0.16%)
     - 1.37 mV (0.11%)
     - 47
   * - Both levels
     -
     - 10.03 mV (0.84%)
     - 9.14 mV (0.76%)
     -

The drops of the two levels add, and the sum leaves 0.76% of the 1.6% unused. The specification
assigns none of it to the chip, so bring the taps to 1.2 V and add the drop of your own grid to
the block's when you check the whole chip.

The ``VDD`` taps lie on the ring's outer rail, 1.24 µm inside the die edge, so you can reach them
on TopMetal2 from outside. The ``VSS`` taps lie on the inner rail, behind the ``VDD`` rail on the
same layer. In the layout TopMetal1 is free under the ``VDD`` rail at the four outer ``VSS`` taps
and partly free at the two middle ones, but the abstract obstructs TopMetal1 over the whole block,
so it offers no legal path to a ``VSS`` tap. This stands open until the top's ring or taps change.

Inside the block each channel's supply pins are its TopMetal1 straps (2.2 µm wide at a pitch of
75.6 µm), joined to the top's TopMetal2 straps (4.8 µm wide, one per rail every 40 µm, east to
west) where they cross. The SRAM macros' ``VDD!`` and ``VDDARRAY!`` pins are joined to ``VDD``,
and ``VSS!`` to ``VSS``, inside each level.

Pins
====

Signals use Metal1 to TopMetal1 inside the block, and TopMetal2 carries only power.

.. list-table:: Pin sides of vortex_pat
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``smp_data[7:0]``, ``smp_epoch``, ``smp_ready``, ``smp_valid``
     - Metal3 and Metal5 in turn, y 1,463.28 to 1,482.60 µm, in the west routing channel at the
       die's mid-line
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - Metal3 and Metal5 in turn at a pitch of 0.42 µm, y 1,459.92 to 1,487.64 µm, in the east
       routing channel
   * - South
     - APB3, then ``pclk`` and ``presetn``, then ``tck``, ``tdi``, ``tdo``, ``tms``, ``trst_n``,
       then ``core_clk`` and ``core_rst_n``, then ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]`` and ``test_mode``
     - Metal2 at a pitch of 1.92 µm in groups 9.6 µm apart, x 1,004.64 to 1,248.48 µm, under the
       spine beside the APB slave, the TAP and the chains' tail flops
   * - North
     - supply taps only
     -

Antennas
--------

The abstract carries no antenna figures, neither gate nor diffusion area on any pin, so the
router's antenna check at the chip counts no gate inside the block on the nets you route to its
pins. Put an antenna diode (``sg13g2_antennanp``) beside each input pin of ``vortex_pat`` and
beside each gate that one of its outputs drives, and route the diode to the net on Metal1 or
Metal2, so that it joins the net below the layers of your long wires.

Inside the block every SRAM input, every input of a channel and every gate that a channel drives
has a diode beside it, except inputs that a tie cell drives and inputs on nets already at the
fanout limit of 8. ``make check-antenna`` measures both streams with the macros' own gates and
wires, counting a diode or driver only from the layer that joins it, and finds no gate over the
ratio of 200 on either (run 50).

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival at the block's
port registers, with an ``sg13g2_buf_4`` driving every input and 20 fF on every output. The chip
must keep its part of each path within it. The outside hold budget is 0 ns at every pin, so the
chip's paths must not arrive before the clock's mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Outside (max)
   * - ``smp_data``, ``smp_valid``, ``smp_epoch`` in, ``smp_ready`` out
     - ``core_clk``
     - 2.9 ns
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out
     - ``core_clk``
     - 3.2 ns
   * - APB3, in and out
     - ``pclk``
     - 9 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns (40% of the period)
   * - ``scan_in``, ``scan_out``, and ``scan_en`` and ``test_mode`` in shift
     - the 25 MHz shift clock
     - 16 ns (40% of the period)
   * - ``scan_en`` and ``test_mode`` outside shift
     - each clock
     - 10% of its period
   * - ``core_rst_n``, ``presetn``, ``trst_n`` in the test modes
     - each reset's own clock
     - 10% of its period

In ``func`` and ``mbist`` the reset pins are asynchronous. Each is bounded to reach its
synchronizers within one period of its clock, and ``core_rst_n`` reaches the channels' pins
within 30% of the core period.

Clocks
======

``core_clk`` (140 MHz), ``pclk`` (50 MHz) and ``tck`` (20 MHz) are asynchronous to one another in
every mode but scan shift, where the tester drives all three from one 25 MHz source and they are
timed together. The block generates no clock and has no clock output. Every crossing is
synchronized inside the block and bounded by its own constraints, so the chip needs no constraint
between the three clocks.

.. list-table:: Insertion delay from the clock pin to the registers, from the Liberty (ns)
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Typical, min to max
     - Fast, min to max
     - Run
   * - ``vortex_pat`` ``core_clk``
     - 1.744 to 3.854
     - 1.124 to 2.481
     - 0.772 to 1.681
     - 40
   * - ``vortex_pat`` ``pclk``
     - 0.362 to 0.386
     - 0.234 to 0.252
     - 0.161 to 0.174
     - 40
   * - ``vortex_pat`` ``tck``
     - 0.722 to 0.771
     - 0.457 to 0.494
     - 0.312 to 0.329
     - 40
   * - ``pat_channel`` ``core_clk``
     - 0.873 to 2.826
     - 0.584 to 1.826
     - 0.411 to 1.238
     - 39

The spread of ``core_clk`` is deliberate. Every SRAM macro is clocked ahead of the registers that
drive it, by at least 0.86 ns at the slow corner and 0.35 ns at the fast one, because the macros'
input hold times (up to 1.08 ns) would otherwise need hold buffers on every data pin (*Vortex-PAT
specification*, section "Macro clock advance"). The top's tree is balanced to the channels'
latency. Do not rebuild or balance the block's trees in a flat chip run.

Keep-outs and layers
====================

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole block, so place no
cell and route no wire over it. The top's obstructions stop 1.24 µm short of the north edge,
where the abstract writer took the bounding box of the shapes. Treat that strip as blocked too.
Connect to the signal pins from outside the die edge on their own layers. The channel's
abstract obstructs Metal1 to TopMetal1 and is used only inside the top. Its obstructions end at
x = 950.4 µm, 3.84 µm short of its east edge at 954.24 µm, for the same reason (run 39).

TopMetal2 inside the block follows the kit's rule TM2.bR: lines wider than 5 µm that run side by
side for more than 50 µm are at least 5 µm apart. The straps are 4.8 µm wide, so the rule binds
only at the ring, whose two 10 µm rails are exactly 5 µm apart, and between a ring side and the
nearest strap. ``make check-tm2`` measures it on both streams and finds no violation (runs 39 and 42).
The ring's outer rail is 10 µm wide, so any TopMetal2 of your own that runs along the north or
south edge for more than 50 µm must stay 5 µm from it, that is at least 3.76 µm outside the die
edge.

Fill
====

The free sites of both levels are filled with filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``). The streams carry no metal or active fill, and the sign-off DRC of both levels
was run on them as they are (no violations in runs 39 and 42, with density not checked). Run the
kit's fill over the block's area with the rest of the chip, and check density on the filled chip.

Resets and test pins
====================

``core_rst_n``, ``presetn`` and ``trst_n`` assert asynchronously and are released inside the block
by synchronizers in their own domains. Hold each reset low for at least its minimum length with
its clock running, as given in *Vortex-PAT interface*, section "Resets". The receiver of the
AXI4-Stream must be reset together with the core, because a core reset cuts a record without its
``m_axis_tlast``.

In functional use, tie ``test_mode`` and ``scan_en`` low. ``test_mode`` bypasses every reset
synchronizer and replaces every SRAM read with its scan bypass, so it must never rise in
operation. If the TAP is not used, hold ``trst_n`` low, which keeps the TAP in Test-Logic-Reset so
that MBIST cannot start. The scan chains, the TAP instructions and the MBIST sequence are given in
*Vortex-PAT test description*.

What the chip supplies
======================

- 1.2 V on all six taps of each rail, 152.4 mA per rail at the workload, with the middle taps
  carrying 55 to 59 mA each
- a connection to the ``VSS`` taps, which the abstract does not yet allow (see "Supply")
- ``core_clk``, ``pclk`` and ``tck`` at their functional rates, and one 25 MHz source for all
  three in scan shift
- the port budgets above, with no path arriving before the clock's mean arrival
- the three resets at their minimum lengths, and the AXI4-Stream receiver reset with the core
- ``test_mode`` and ``scan_en`` tied low in operation, and ``trst_n`` low when the TAP is unused
- metal and active fill over the block, and no cell or wire of its own over it
