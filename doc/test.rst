=============================
Vortex-PAT test description
=============================

Vortex-PAT is tested through eight scan chains, a memory BIST that runs March C- on all 14 SRAM
macros, and an IEEE 1149.1 TAP that starts the BIST and reads its result. Scan covers the logic
of the top and of the four channels. The BIST covers the macros, which scan does not reach,
because in test mode every SRAM read is replaced by a registered bypass of the macro's inputs.

The chain figures below come from the final databases of both levels in run 50. The chain map is generated from those databases and is regenerated with them.

Test pins
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Use
   * - ``test_mode``
     - High for the whole scan test, shift and capture. It bypasses every reset synchronizer, so
       the reset pins drive the flops directly. It holds both memory enables of every SRAM low
       and makes each read data register load its bypass register. It holds the input of every
       synchronizer between clocks and every load enable qualified by one.
   * - ``scan_en``
     - High to shift, low to capture. It is also the test enable of every clock gate, so every
       gated clock runs while shifting.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain inputs and outputs, one pair per chain
   * - ``core_clk``, ``pclk``, ``tck``
     - In shift all three come from one 25 MHz source (40 ns), in phase. In capture each runs at
       its functional period.
   * - ``core_rst_n``, ``presetn``, ``trst_n``
     - Pulsed low once to set the reset state, then held high in shift and capture. In test
       mode they act on the flops directly.

The tester applies ``scan_in``, ``scan_en`` and ``test_mode`` at most 16 ns (40% of the shift
period) after the rising clock edge and the reset pins at most 4 ns (10%) after it, and strobes
``scan_out`` from 24 ns after the edge (16 ns before the next one). The times count from the mean
clock arrival at the port registers, as in the block's constraints (``scan_shift`` mode). Every
scan flop is an ``sg13g2_sdfrbpq`` whose ``SCE`` pin is driven from ``scan_en``. A flop without
reset has its ``RESET_B`` tied high.

Scan
====

Chains
------

Each chain c runs from ``scan_in[c]`` through a top segment, then through segment c of
``u_ch0``, ``u_ch1``, ``u_ch2`` and ``u_ch3`` in that order, then through one tail flop in the
top to ``scan_out[c]``.

In the top, eight flops on ``core_clk`` are first set aside as the tail flops. The other scan
flops are taken by clock tree (the TAP's falling-edge flops, then its rising-edge flops, the
``pclk`` flops and the ``core_clk`` flops) and dealt out over the eight segments, so every top
segment holds flops of all three clocks in that order. Each tree is walked by placement in passes
about 30 µm high, with each synchronizer's first stage right before its second stage in the same
segment. The tail flops all have a reset, so ``scan_out`` is known after reset. A lockup latch
sits where a segment passes from ``tck`` to ``pclk``, from ``pclk`` to ``core_clk``, and at its
exit to ``u_ch0``. The TAP's falling-edge and rising-edge flops share one tree and need no latch
between them.

In each channel the scan flops are cut into eight sectors by their bearing from the scan pins on
the west edge, from south to north, equal within one flop. Sector c is the segment of chain c. Its
order runs from the ``scan_in[c]`` pin to the ``scan_out[c]`` pin as a nearest-neighbour tour
improved by 2-opt and Or-opt moves, each hop costed as the distance from the next flop's ``SCD`` pin
to the nearest pin of the previous flop's ``Q`` net. A synchronizer's first stage always sits right
before its second stage, so a segment never ends on a first stage. Its last flop drives a
lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, ``GATE_N`` on the last flop's clock) that
drives the channel's ``scan_out[c]``.

The flow writes the map, one line per element in chain order, to ``build/<level>/scan_chains.txt``
during global placement.

.. include:: test_chains.rst

Lockup latches
--------------

A lockup latch holds a chain's bit for half a shift cycle where the chain passes from one clock
tree to the next, because the two trees' arrivals can differ by more than a flop's hold margin.
Each channel segment ends in one, since every channel has a tree of its own. The tail flop after
the latch of ``u_ch3`` gives ``scan_out`` a whole shift cycle, where the latch alone would launch
it on the falling edge with about 2.8 ns left in the window.

Test sequence
-------------

#. Set ``test_mode`` high and keep it high for the whole test. Start the three clocks from the
   one 25 MHz source.
#. Pulse ``core_rst_n``, ``presetn`` and ``trst_n`` low for at least one shift cycle, then hold
   them high. Every flop with a reset takes its reset value. The 79 flops without reset (the APB
   bridge's address, write data, write and read data holding registers, 75 flops, and the MBIST
   collar's ``bist_en`` in each channel) stay unknown until the first load reaches them.
#. Set ``scan_en`` high and shift 2,484 cycles. Chains 0 to 5 begin on a falling-edge TAP flop,
   which takes ``scan_in`` at the falling edge of ``tck``, so the longest chains (0 and 1, 2,485
   flops each) are loaded in 2,484 cycles. Load the shorter chains behind as many leading bits as
   they need fewer cycles, and expect unknown for those bits on unload.
#. Set ``scan_en`` low, within 16 ns of the last shift edge. Wait at least one shift period, then
   give the capture pulses on the functional clocks, each at its own period (``core_clk``
   7.1428 ns, ``pclk`` 20 ns, ``tck`` 50 ns). The clocks may pulse in any order, because in test
   mode no flop captures data launched by another clock. Keep ``scan_en`` low until after the
   falling edge of ``tck`` that follows its last capture pulse, or the TAP's falling-edge flops
   shift instead of capturing.
#. Set ``scan_en`` high and shift again, unloading the captured state while the next pattern is
   loaded. One load takes 2,484 x 40 ns = 99.4 µs.

Compare each unload with an expected table whose entries are 0, 1 or unknown, one row for each
strobe and one column for each ``scan_out`` pin, as in the ternary fault-function tables of
V. P. Chipulis, *The use of diagnostics data in monitoring of and search for faults of sampled
data circuits with due regard for possible uncertainty in the values of signals*, and the fault
table and fault dictionary of *Construction of checking and diagnostic tests*, section 2.3.2.
Every unknown entry lowers the resolution of diagnosis, so the design keeps them out of capture:

- every SRAM read data register loads its bypass register, never the macro output,
- every synchronizer input and every qualified load enable between clocks is held,
- the lockup latches sit only on the scan path, which a capture cycle does not select,
- the reset synchronizers are bypassed, so every reset is a pin.

``make check-xprop`` simulates one capture and unload in four states on both final netlists and
fails on any unknown bit, and on any control output that is unknown after reset, ``scan_out``
included. It passes on the 4,234 unloaded bits of the channel and the 19,851 of the
whole die (run 50), with no control output unknown after reset. Every tail flop has a reset
(see the chain map), so ``scan_out`` is known from the end of reset, before the first shift edge.

Every ``scan_shift`` check of the top's sign-off passes at all three corners with the times
above (run 50). The tightest path is ``scan_en`` into the TAP's falling-edge flop ``u_tap/tdo``,
with 0.364 ns of setup slack at the slow corner, so ``scan_en`` may change up to 16 ns after the
rising edge like the other test inputs.

``make check-scan`` shifts a known sequence through every chain of both final netlists and checks
it at ``scan_out``. It passes on both (run 50).

TAP
===

The TAP follows IEEE 1149.1 for its controller, instruction register and the BYPASS and IDCODE
registers. It has no boundary-scan register. ``tms`` and ``tdi`` are sampled on the rising edge of
``tck``, and ``tdo`` changes on the falling edge. ``tdo`` is driven in every state and is 0
outside Shift-IR and Shift-DR. Registers shift least significant bit first, from ``tdi`` into the
most significant bit. The TAP is itself scanned, and ``test_mode`` and ``scan_en`` come from pins,
so scan works whatever state the TAP is in.

The instruction register is 4 bits long. Capture-IR loads 0101. A new instruction takes effect on
the falling edge of ``tck`` in Update-IR. The instruction after reset is IDCODE (0001).

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1504_1001: version 1 in [31:28], part number 0x5041 in [27:12], manufacturer 0 in
       [11:1], 1 in [0]
   * - 1000
     - MBIST_CTRL
     - 1
     - [0] run. Capture-DR loads the current run bit, and Update-DR sets it on the falling edge
       of ``tck``.
   * - 1001
     - MBIST_STATUS
     - 17
     - [0] running, [1] done, [15:2] fail[13:0], [16] core out of reset. Capture-DR loads the
       status as synchronized into ``tck``, and Update-DR has no effect.
   * - 1111 and every other code
     - BYPASS
     - 1
     - Capture-DR loads 0

``trst_n`` resets the TAP asynchronously and is released by a two-flop synchronizer on ``tck``,
so ``tck`` must run for two cycles after ``trst_n`` rises. Holding ``tms`` high for five ``tck``
cycles also reaches Test-Logic-Reset. In Test-Logic-Reset, and under ``trst_n``, the instruction
returns to IDCODE and the run bit to 0. The status crosses into ``tck`` bit by bit through
two-flop synchronizers, so read it as a whole only once ``done`` is 1. In test mode the
synchronizer inputs are held low.

MBIST
=====

Before a run
------------

MBIST overwrites every macro. Before you start it:

#. Clear ``CTRL.enable`` in all four channels, so that no channel reads its models or writes its
   waveform buffer.
#. Clear ``CTRL.packer_enable`` in the top and wait until ``STATUS.packer_busy`` reads 0, so that
   the ping-pong buffers hold no record.
#. Keep ``test_mode`` and ``scan_en`` low and ``core_clk`` running at 140 MHz.

After the run, software reloads both models of every channel before it enables tracking again.

Sequence
--------

The controller runs March C- on ``core_clk`` through the macros' BIST ports, in five groups one
after the other. The macros of a group are tested together with the same command.

.. list-table:: Groups in order
   :header-rows: 1
   :widths: 10 60 30

   * - Group
     - Macros
     - Cycles
   * - 1
     - ``u_ch0``: delay model (256x32), phase model (256x64), waveform buffer (256x48)
     - 2,584
   * - 2
     - ``u_ch1``: the same three
     - 2,584
   * - 3
     - ``u_ch2``: the same three
     - 2,584
   * - 4
     - ``u_ch3``: the same three
     - 2,584
   * - 5
     - top: ping-pong buffers ``u_buffer0`` and ``u_buffer1`` (256x64)
     - 2,592

.. list-table:: March C- elements of each group
   :header-rows: 1
   :widths: 15 20 25 40

   * - Element
     - Order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256

One operation starts in every cycle, so the six elements take 2,560 cycles. The background bit
is replicated over the word and every read is compared with it. A channel group raises the
channel's ``mbist_en`` at cycle 0, clears its fail bits at cycle 1, issues the first command at
cycle 8 and the last at 2,567, lowers ``mbist_en`` at 2,576 and ends after 2,584 cycles. The top
group first holds the packer off the buffers for 4 cycles, so its enable rises at cycle 4, its
commands run from 12 to 2,571 and it ends after 2,592 cycles. The channel's collar compares its
own macros and keeps a sticky fail bit for each. The controller compares the buffers' read data
itself, three cycles after each read command.

A whole run takes 4 x 2,584 + 2,592 = 12,928 cycles, 92.3 µs at 140 MHz, from the cycle in which
the core sees the run bit rise. The run bit reaches the core through a two-flop synchronizer.

Start, result and abort
-----------------------

.. list-table:: TAP operations for MBIST
   :header-rows: 1
   :widths: 25 75

   * - Operation
     - Sequence
   * - Start
     - Load the instruction MBIST_CTRL and update its run bit to 1. A run starts only on a rise
       of the run bit that the core has seen at 0 since its reset, so if the bit is already 1,
       update it to 0 first.
   * - Poll
     - Load the instruction MBIST_STATUS and repeat its data scan until ``done`` is 1. Bit 16
       shows whether the core is out of reset.
   * - Read the result
     - With ``done`` at 1 the 14 fail bits are final. All at 0 is a pass. A 1 names the macro in
       which a read did not match (table below).
   * - Abort
     - Update the run bit to 0, pulse ``trst_n`` low, or go to Test-Logic-Reset. The controller
       starts no further command, lowers the group's enable after 8 cycles and ends 8 cycles
       later (12 in the top group) with ``running`` and ``done`` both 0. The fail bits hold the
       compares made before the abort.
   * - Abort by core reset
     - ``core_rst_n`` ends the run at once and clears ``running``, ``done`` and the fail bits.
       The buffers' BIST enable falls one cycle after the reset, with both memory enables
       already low.

.. list-table:: Fail bits
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Macro
   * - fail[3k]
     - Delay model (256x32) of ``u_ch<k>``
   * - fail[3k+1]
     - Phase model (256x64) of ``u_ch<k>``
   * - fail[3k+2]
     - Waveform buffer (256x48) of ``u_ch<k>``
   * - fail[12]
     - Ping-pong buffer ``u_buffer0``
   * - fail[13]
     - Ping-pong buffer ``u_buffer1``

The same status is readable over APB in the top's MBIST_STATUS register. The memory enables of
every macro are held low in the cycle before, the cycle of and the cycle after every change of
``A_BIST_EN``, which an assertion in every SRAM wrapper checks in every simulation.
``make check-mbist`` runs the bench's March C- on all 14 macros with both final netlists in place
of the RTL, and it passes (run 50).
