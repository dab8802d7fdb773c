==================================================================================
Run 39: the gate-level failures traced to clock gates shut in reset; channel rebuilt
==================================================================================

Commands::

   make LEVEL=pat_channel gds views picture_final
   signoff run signoff/pat_channel.toml -j 6
   make check-layout-channel
   make check-flat-timing CHANNEL_BUILD=build/pat_channel_run35_signed   (on run 38's databases)

Cause of the gate-level failures
--------------------------------

The top's gate-level runs of runs 37 and 38 failed from random start states on one channel's
first epoch. The same bench on the RTL, built with the sign-off command's own Verilator options
(random start states, ``+verilator+rand+reset+2``), failed in the same way: with seed 1 the
workload run missed on channels 2 and 3 instead of channel 0, so the fault lay in the RTL and not
in synthesis. The steps that found it:

- The top's synthesized netlist with every one of its 2,921 flops started at 1 still failed,
  while the channels were RTL: the state that survived the reset lay inside the channels.
- A monitor on every port of ``u_ch2`` showed the same inputs, cycle for cycle, from a random start
  and from all ones, and different records at the end of epoch 0.
- A value dump of the whole design at 1.2 µs, in reset, from both starts differed in the channel
  only in ``u_code_delay.lag_line`` and the registers fed from it: the replica lines kept their
  power-up contents through the reset.

The code-delay line, the lag line and the correlator's dump registers run on gated clocks whose
enables (``sample_valid``, ``shift_lag_line``, ``dump_load``) are low in reset, so they clear only
on the asynchronous clear's edge. In event-driven simulation a reset that is low from power-up
has no edge; the channel's reset leaves two synchronizers in series, whose random start decides
whether one comes. Every other gated register of the channel already opened its gate in reset
(``enable || !rst_n``); these three gates now do too, and so clear at the reset's clock edges as
well. With the change the top's bench passed 60 of 60 RTL runs from random starts (the 12 runs of
the sign-off list, seeds 1 to 5), where the unchanged RTL failed the workload run from seed 1.

Run 37's explanation (channels released two edges after the top, so that their delay lines kept
stale words) was wrong: the aligned release (``u_core_reset_align``) changed nothing in those
failures. It stays, since the top and the channels should leave reset in the same cycle, and its
comment no longer claims the delay-line effect.

Flat timing
-----------

The flat session counted port budgets from the mean clock arrival over all registers, the
channels' 17,000 included, which arrive up to 1.2 ns after the spine's. It now takes, for each
clock, the top's own register nearest the mean arrival of the top's registers, as the top's
sign-off does with the channels as abstracts (a first sta session writes it, the timing session
hands it to the constraints). On run 38's databases:

.. list-table:: flat timing of run 38 (ns), worst over the four modes
   :header-rows: 1

   * - Reference of the port budgets
     - setup slow
     - hold fast
   * - every register (before)
     - -0.732 (``m_axis_tready``)
     - -0.176 (``scan_out``)
   * - the top's registers
     - +0.050
     - -0.018

The remaining hold miss runs from ``u_top_regs/ch_reg_wdata`` into a channel's ``reg_wdata_q``
input register at the fast corner in every mode. The channel's timing model had counted the
constraints' ``set_driving_cell`` on the clock port into every arc, which made its input hold
look about 25 ps easier to the top than the netlist is. The views and abstracts are now written
from the constraints without their port drivers.

Channel
-------

.. list-table:: pat_channel, flow's extraction (``*.rpt``), slow setup and fast hold (ns)
   :header-rows: 1

   * - Stage
     - setup WNS
     - hold WNS fast
     - cells changed
   * - global route
     - +0.006
     - +0.014
     -
   * - finish (1 marker)
     - -0.339
     - -0.012
     -
   * - ECO round func
     - +0.127
     - +0.018
     - 274
   * - ECO round scan_shift
     - +6.175
     - +0.021
     - 17
   * - ECO round scan_capture
     - +0.128
     - +0.021
     - 2
   * - ECO round mbist
     - +0.128
     - +0.021
     - 1

The ECO's routing left 0 markers. ``make check-layout-channel``: utilization 56.43%, scan wire
7.94% (scan enable 77.0 mm, chains 66.0 mm of 1,801.0 mm), hold buffers 1.14%.

The channel's sign-off, with ``--record``, since its figures moved by more than 2%::

   PASS  slack        84 of 84 items passed  (setup +0.100 ns, hold +0.027 ns)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed  (survivors 21, 29 and 32 of 30 drawn, 107 of 20 control)
   PASS  drc, lvs, ir, equiv, rtl, crossings, coverage and the rest
   SIGNOFF PASS pat_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RTL change redrew the mutants. Survivor 32 is new: ``u_kalman.u_engine.state_q[0]`` stuck at 0
in the enable of ``negative_q``, the sign that the MAC engine's saturation takes after an
overflow. With bit 0 forced low the enable also holds in NEGATE, the first step of a divide,
which starts from an accumulator of 0 and so loads a 0. The engine's ``result`` then differs only
after a negative saturation, from that cycle until the next ACCUMULATE, and within that window the
only ``done`` is the divide's own, whose quotient the filter leaves in the engine: the filter's
word file is written only on a non-divide step, which passes ACCUMULATE first and loads the same
sign in both versions. No port of the channel can show the mutant. A copy of the bench with a
shadow of the mutant's flop, run over the 12 runs of the sign-off list, agrees: ``weak_epoch``
(seed 9) overflows 31 times (1 positive, 30 negative) and ``result`` differs in 385 cycles, 7 of
them at a divide's end, while none of the 394 writes of the word file differ, and every other run
never overflows. All 12 runs pass with the mutant in. Sign-off's proofs stopped at 8 time frames,
where a divide takes about 36 cycles. The mutant stays a listed survivor with this reason.
