==========================
Vortex-PAT design review
==========================

Before any design work, the architecture was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the design's own hazards. Only faults
that could be shown with a failing case were kept. Each one changed the plan, and the fix is now
part of the specification. The table gives every finding with the test or run that covers it.
It records no result. Results stand in the run records.

A later change of the architecture is checked the same way, and its findings are added here.

Findings
========

Severity is high where the fault breaks the function or a rule of the interface, and medium where
it breaks a target of the implementation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The L1 C/A signal carries 50 bit/s data. At a bit edge the sign flip turns the peak lag
       by half a cycle, so the 12-bit wrapped difference is 2048. The slip compare then fires at
       every data edge and the unwrapped phase gains half a cycle, about 25 times a second.
     - The CORDIC gives a 12-bit phase over half a cycle (two-quadrant), and the unwrap works on
       it. An epoch whose peak magnitude is below MAG_THRESHOLD, as when a data edge falls
       inside it, gives the Kalman filter a prediction only.
     - Bench run ``test=dataflip``: sign flips at random bit edges, no slip flagged, unwrapped
       phase within its tolerance of the model. Bench run ``test=weak_epoch``.
   * - R2
     - high
     - A 24-bit accumulator holds 65,536 samples of magnitude 128. One missed strobe at
       40.92 Msps gives an 81,840-sample epoch, and a 1 ms epoch at one sample per cycle holds
       140,000. The sums wrap, and a model index counted in strobes falls one epoch behind for
       good.
     - An epoch holds at most 65,536 samples. The channel closes it at EPOCH_LIMIT (at most
       65,536), flags the missing strobe and still advances the model index. The workload keeps
       its epochs within the limit.
     - Bench run ``test=strobe_missing``: full-scale input up to the limit, sums exact against
       the model, flag set, index advanced. Bench run ``test=underrun`` for the ring index and
       its underrun rule.
   * - R3
     - high
     - An APB write is waiting for the core when ``core_rst_n`` pulses. The APB side never
       learns of the reset, so the write lands after the reset, against the rule that it has no
       effect, and a late acknowledge completes the next access with stale data.
     - A synchronized copy of the core's reset state makes the APB side answer PSLVERR at once.
       The core side takes a request only after seeing the request low since its reset, and the
       APB side raises one only with the acknowledge low. The minimum length of ``core_rst_n``
       covers this handshake.
     - Bench run ``test=reset_apb``: each of ``core_rst_n``, ``presetn`` and ``trst_n`` pulsed at
       its minimum length in every cycle of an APB transfer, and an access in the first cycle
       after each reset ends. Bench run ``test=resets``: each reset alone and all together in
       mid-traffic, with every register of the top, the channels and the code generators moved off
       its reset value before each core reset and read back at its reset value after it.
   * - R4
     - high
     - The macro allows no access in the cycle before or after ``A_BIST_EN`` changes. MBIST
       started from the TAP while a channel writes its waveform buffer switches ``A_BIST_EN`` with
       ``A_MEN`` high. The kit's Liberty has no arc for ``A_BIST_EN`` and its model no check, so
       timing and simulation both pass.
     - The collar holds ``A_MEN`` and ``A_BIST_MEN`` low around every change of ``A_BIST_EN`` and
       enters and leaves through an idle cycle. MBIST runs only with every channel disabled,
       aborts the same way, and the models are reloaded afterwards.
     - The assertion in every SRAM wrapper, in every run, at all 14 macros. Bench run
       ``test=mbist``, with runs aborted by ``trst_n`` and by ``core_rst_n``.
   * - R5
     - medium
     - March C- on all 14 macros at once draws about 88 mW in the macros alone at 140 MHz,
       comparable to tracking. Full tracking would then not be the workload that draws most, and
       the IR target would not cover MBIST.
     - March C- runs in five groups, each channel's three macros and then the top's pair, in
       about 92 µs. By the specification's estimate the grouped run still draws about as much as
       the workload, because most channel flops keep their clock in MBIST. Two further fixes
       are named there in case the power run shows MBIST above the workload.
     - First full pass: power run on the final netlist with the activity of ``test=mbist``,
       compared with the power of ``test=workload``.
   * - R6
     - medium
     - ``A_DIN`` hold is up to 1.08 ns at the slow corner, above the 0.85 ns of ``A_ADDR`` from
       which the clock advance of the macros was first sized. About 1,150 data pins would be
       0.15 to 0.23 ns short and mended with hold buffers.
     - The advance is sized from the largest input hold at both corners, at least 0.86 ns slow
       and 0.35 ns fast. Read data is registered next to the macro, because the 5.1 to 5.6 ns
       read path leaves room for nothing else.
     - First full pass: post-CTS timing reports of every SRAM pin at both corners, with the
       advance, the hold slack, the read path's setup slack and the hold buffer count.
   * - R7
     - medium
     - A 32-bit carrier frequency-rate term has an LSB of 3.9e5 Hz/s at 40.92 Msps. Any real
       Doppler rate rounds to zero, so 32 flops and an adder never act.
     - The carrier NCO is first order. Its frequency for each epoch comes from the interpolated
       model phase.
     - Reference model and bench compare the carrier NCO phase of every record with the
       interpolated model phase, within the bound given in the estimation arithmetic: bench run
       ``test=workload``.
   * - R8
     - medium
     - In scan shift the lockup latch at the end of ``u_ch3`` launches on the falling edge. That
       leaves 2.8 ns of the 22.8 ns window for about 3.3 ns of insertion, latch delay and 1.3 mm
       of wire to ``scan_out``.
     - Every chain ends on one rising-edge top flop beside the scan pins, fed by the lockup latch
       of ``u_ch3``. Balance is kept, since every chain gains one flop.
     - First full pass: ``scan_shift`` timing at ``scan_out`` at both corners, and the shift
       simulation through every chain.
   * - R9
     - medium
     - The taps are on the north and south edges and TopMetal2 runs east to west, so current
       reaches the mid-line only on TopMetal1, and the top's analysis sees no current through a
       channel. At 0.8% (9.6 mV) the top needs about 60 µm of TopMetal1 per rail for every
       100 mW, which the plan neither sized nor reserved.
     - The spine reserves TopMetal1 for power, sized by I x ρ x L / (4 W) from the measured
       workload power. Top-level signals stay off it, and the ring's east and west sides are
       TopMetal1.
     - First full pass: the top's IR run with the six taps as its only sources. The derivation
       of the reserved width stands in the specification, section "Top grid".

Cases of the interface
======================

Four further cases were found in the rules of the interface. Each is fixed in
*Vortex-PAT interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R10
     - high
     - A weak epoch (a fade, or a data edge inside the epoch) gives a phase that is noise. Taken
       into the unwrap it adds a random step to the accumulator, flags false slips, and shifts
       the phase that the next difference is taken from.
     - Below MAG_THRESHOLD the unwrap holds its phase and accumulator and skips the slip check.
       The next difference is taken from the last accepted epoch, and the Kalman filter makes a
       prediction only.
     - Bench run ``test=weak_epoch``, and ``test=dataflip`` for weak epochs at data edges.
   * - R11
     - high
     - The coarse code offset is moved while the delay model interpolates across an epoch. If
       the model delays were relative to the offset, or the offset changed at a different sample
       in the generator and in the channel, the interpolated delay would jump by the offset
       change inside the epoch.
     - Model delays are absolute. An offset change is queued with its epoch count in the top's
       generator and applied to the generator and the channel at the same strobe, marked by
       ``code_load``. The steering subtracts the active offset from both end points of the epoch.
     - Bench run ``test=offset_change``.
   * - R12
     - high
     - When the AXI4-Stream stalls, the packer's buffers fill and the channels keep producing a
       record every epoch. Without a rule a record could start without room and be cut, or
       records could be lost without a trace.
     - The packer grants a channel only with room for a whole record of the largest size, and
       keeps the grant until the last word. A channel never starts a record without a grant. If
       its next record is complete first, the waiting one is dropped whole, LOSS_COUNT counts it,
       STATUS.record_lost is set, and the next record carries the count.
     - Bench run ``test=backpressure``.
   * - R13
     - high
     - A reset of one domain clears the bridge's address or data registers while the other
       domain is about to sample them, so a transfer lands with a wrong address or wrong data, or
       a read returns corrupt data.
     - The bridge's address, write-data and read-data holding registers have no reset and change
       only when a new transfer loads them. Each minimum reset length covers a complete
       handshake.
     - Bench run ``test=bridge_reset``: ``presetn`` and ``core_rst_n`` at random points of
       random transfers, with the registers' values read back after each reset.

Checked and found to hold
=========================

The same work confirmed the following parts of the plan without a change: the work per epoch
(under 1,000 cycles), the packer's drain rate and buffer size, the waveform ring, the bandwidth of
the model memories, the SRAM read path with registered data, the I/O paths through the 30 µm
routing channels, the unwrap within 5.7 ns, the boundary budget of 30% of the period, chain
balance, the lockup latches between channels, the Metal5 crossing capacity over the inner SRAM
column, and the clock fanout limit.
