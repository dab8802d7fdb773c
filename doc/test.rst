=============================
Vortex-PAT test description
=============================

Vortex-PAT is tested through eight scan chains, a memory BIST that runs March C- on all 14 SRAM
macros, and an IEEE 1149.1 TAP that starts the BIST and reads its result. Scan covers the logic
of the top and the four channels. The BIST covers the macros, which scan does not reach, because
in test mode every SRAM read is replaced by a registered bypass of the macro's inputs.

The parts of this description that rest on work not yet built are marked "not built yet". The
rest follows the RTL and the flow as they stand.

Test pins
=========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Pin
     - Use
   * - ``test_mode``
     - High for scan shift and capture. Bypasses every reset synchronizer, so the reset pins
       drive the flops directly. Holds every SRAM's memory enables low inside its wrapper and
       makes its read data register load the bypass register. Holds the inputs of every
       synchronizer between clocks and every load enable qualified by one.
   * - ``scan_en``
     - High to shift, low to capture. It is also the test enable of every clock gate, so every
       gated clock runs while shifting.
   * - ``scan_in[7:0]``
     - Chain inputs, one per chain
   * - ``scan_out[7:0]``
     - Chain outputs, one per chain
   * - ``core_clk``, ``pclk``, ``tck``
     - In shift, all three come from one 25 MHz source (40 ns). In capture, each runs at its own
       functional rate.
   * - ``core_rst_n``, ``presetn``, ``trst_n``
     - Held high in shift and capture, unless a pattern tests the reset paths. In test mode they
       act on the flops directly.

``scan_in`` is applied and ``scan_out`` is strobed against the shift clock with 40% of the period
(16 ns) outside the block.

Scan
====

Shift and capture
-----------------

A pattern is loaded with ``test_mode`` high and ``scan_en`` high, one bit per chain in every shift
cycle, then captured with ``scan_en`` low for one or more cycles of the functional clocks, and
unloaded with ``scan_en`` high again while the next pattern is loaded. Every chain has the same
length within a few flops, so one load takes as many shift cycles as the longest chain.

The unload is compared against an expected table of 0, 1 or unknown. The design is built so that
no capture puts an unknown into a scan cell:

- every SRAM read data register loads its bypass register, never the macro output,
- every synchronizer input and every qualified load enable between clocks is held, so no flop
  captures data launched by another clock,
- the lockup latches sit only on the scan path, which a capture cycle does not select,
- the reset synchronizers are bypassed, so every reset is a pin.

A four-state simulation of one capture and unload on the netlists checks that no unknown bit
appears (``make check-xprop``).

Chain map
---------

Each chain c (0 to 7) runs from ``scan_in[c]`` through a top segment, then through segment c of
``u_ch0``, ``u_ch1``, ``u_ch2`` and ``u_ch3`` in that order, then through one tail flop in the top
beside the scan pins, to ``scan_out[c]``.

.. list-table:: Order along chain c
   :header-rows: 1
   :widths: 8 32 60

   * - Order
     - Segment
     - Content
   * - 1
     - top segment c
     - part c of the top's scan flops in clock-tree order, with a lockup latch at each change of
       clock tree and one at the exit to ``u_ch0``
   * - 2 to 5
     - segment c of ``u_ch0`` to ``u_ch3``
     - the channel's scan flops of band c, ending in the lockup latch ``scan_lockup_<c>``
   * - 6
     - tail flop c
     - the rising-edge ``core_clk`` flop nearest to ``scan_out[c]``, fed by the lockup latch of
       ``u_ch3``

In the top, the scan flops are first set aside as the eight tail flops, each the ``core_clk`` flop
nearest to its chain's ``scan_out`` pin. The others are ordered by clock tree, the TAP's
falling-edge flops first, then the TAP's rising-edge flops, the ``pclk`` flops and the
``core_clk`` flops, each tree walked by placement in passes about 30 µm high. The sequence is cut
into eight segments equal within one flop, so the TAP's flops begin chain 0 and the last chains
hold only ``core_clk`` flops. Falling-edge and rising-edge flops of ``tck`` share one tree and need
no latch between them.

In each channel the scan flops are cut into eight bands by height, from the south edge of the
block as built to the north edge, with the bands equal within one flop. Band c is chain c's
segment. Within a band the chain walks east and back west in an even number of passes about
30 µm high, so that it ends near where it started, and a segment never ends on the first stage of
a synchronizer. Its last flop drives a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high,
``GATE_N`` on the last flop's clock), and the latch drives the channel's ``scan_out[c]``.

The flow writes the complete map, one line per cell in chain order with the chain number and the
instance name, to ``build/<level>/scan_chains.txt`` during global placement. The file is generated
and is not kept in the repository.

.. list-table:: Chain lengths at the current synthesis
   :header-rows: 1

   * - Segment
     - Flops per chain
     - State
   * - Top segment
     - 361 or 362 (2,895 scan flops in 8 parts), plus its lockup latches
     - stitched in the top's placement
   * - One channel segment
     - 529 or 530 (4,236 scan flops in 8 bands at ``LAGS`` = 12), plus its lockup latch
     - stitched in the channel's placement, shift simulated
   * - Tail flop
     - 1
     - stitched in the top's placement
   * - Whole chain
     - 2,478 to 2,483
     - shift simulated on the channel's final netlist inside the top's unfinished one

Two chains differ by at most one flop in each of their five segments, well within the target of
2% of a chain (0.20% as simulated). At 40 ns a load of 2,483 cycles takes about 99 µs. The top has ten
lockup latches at present: one at each of the eight exits to ``u_ch0`` and two where a segment
changes clock tree.

``make check-scan`` shifts a known sequence through every chain of a netlist and checks it at
``scan_out``. It has run on the channel's final netlist, alone and inside the top's netlist, which
is not final yet.
``make check-xprop`` runs a four-state capture and unload and fails on any unknown bit.

Six of the eight top chains begin on a falling-edge TAP flop, which shifts half a cycle ahead of
the rest. Keep ``scan_en`` low through the falling edge of ``tck`` in the capture cycle, or that
flop's captured bit is lost.

Lockup latches
--------------

A lockup latch holds a chain's bit for half a shift cycle where the chain passes from one clock
tree to the next, because the two trees' clock arrivals can differ by more than a flop's hold
margin. Each channel segment ends in one, since every channel has a tree of its own. The top
segment has one at each change of clock tree and at its exit to ``u_ch0``. The tail flop after
``u_ch3``'s latch gives ``scan_out`` a whole shift cycle, where the latch alone would launch it on
the falling edge with only 2.8 ns left in the window.

TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, BYPASS, IDCODE and two
private registers for MBIST. It has no boundary-scan register. The instruction codes, register
lengths and bit layouts are given in *Vortex-PAT interface*, section "TAP". ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling edge. Data shifts least
significant bit first.

The TAP is itself scanned. ``test_mode`` and ``scan_en`` come from pins and never from the TAP, so
scan works whatever state the TAP is in.

.. list-table:: TAP operations
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Sequence
   * - Reset the TAP
     - Pulse ``trst_n`` low, or hold ``tms`` high for five ``tck`` cycles. The TAP is then in
       Test-Logic-Reset with IDCODE selected.
   * - Read the identification
     - From Test-Logic-Reset, go to Shift-DR and shift out the 32 bits of IDCODE.
   * - Start MBIST
     - Load the instruction MBIST_CTRL, update its run bit to 0, then to 1. The core starts a
       run when it sees the run bit rise.
   * - Poll MBIST
     - Load the instruction MBIST_STATUS and repeat its data scan until ``done`` is 1. The same
       register shows whether the core is out of reset.
   * - Abort MBIST
     - Shift a 0 into MBIST_CTRL, pulse ``trst_n`` low, or go to Test-Logic-Reset.

MBIST
=====

Before a run
------------

MBIST overwrites every macro. Before you start it:

1. Clear ``CTRL.enable`` in all four channels, so that no channel reads its models or writes its
   waveform buffer.
2. Clear ``CTRL.packer_enable`` in the top and wait until ``STATUS.packer_busy`` reads 0, so
   that the ping-pong buffers hold no record.
3. Keep ``test_mode`` and ``scan_en`` low and the core clock running at 140 MHz.

After the run, software reloads both models of every channel before it enables tracking again.

Sequence
--------

The controller runs March C- on ``core_clk`` in five groups, one after the other. A group's macros
are tested together with the same command, one operation per cycle, through their BIST ports.

.. list-table:: Groups in order
   :header-rows: 1

   * - Group
     - Macros
   * - 1
     - ``u_ch0``: delay model (256x32), phase model (256x64), waveform buffer (256x48)
   * - 2
     - ``u_ch1``: the same three
   * - 3
     - ``u_ch2``: the same three
   * - 4
     - ``u_ch3``: the same three
   * - 5
     - top: ping-pong buffers ``u_buffer0`` and ``u_buffer1`` (256x64)

March C- is applied to each group as six elements: w0 over every address, then r0 w1 upward,
r1 w0 upward, r0 w1 downward, r1 w0 downward, and r0 over every address. The background bit is
replicated over the word, and every read is compared with the expected value. For a channel group
the comparison is made in the channel's collar, which keeps a sticky fail bit for each of its
macros. For the top group the controller compares the buffers' read data itself. The element
table, the cycle of each step and the fail bit layout are given in *Vortex-PAT interface*,
section "MBIST".

Each group enters and leaves through guard cycles. The controller raises the group's enable and
waits 8 cycles before its first command, and waits 8 cycles after its last command before it
lowers the enable. The macros' memory enables are held low in the cycle before, the cycle of and
the cycle after every change of ``A_BIST_EN``, which an assertion in every SRAM wrapper checks in
every simulation. A whole run takes about 92 µs.

The groups run one after another to limit the power of MBIST. A group of three channel macros
draws about 18 mW in the macros, against about 88 mW for all 14 at once. Whether the whole run
then stays below the tracking workload is decided by a power run (*Vortex-PAT specification*,
section "MBIST").

Results
-------

``running`` and ``done`` of MBIST_STATUS tell you where the run is. When ``done`` is 1, the 14 fail
bits are final, and a 1 marks a macro in which a read did not match. The same status is readable
over APB in the top's MBIST_STATUS register. An aborted run ends with ``running`` and ``done`` both
0, and its fail bits hold only the compares made before it stopped, each set by the same rule. A
read whose data register loaded the bypass copy under ``test_mode`` is compared like any other.

A March C- simulation of all 14 macros on the final netlist checks the controller, the collars and
the wrappers together: ``make check-mbist`` runs the bench's MBIST run with the netlists in place
of the RTL. It has run on the channel's final netlist inside the top's netlist, which is not final
yet.
