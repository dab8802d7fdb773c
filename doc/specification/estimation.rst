Model steering and Kalman filter
--------------------------------

Two units of the channel estimate rather than correlate. The model steering turns the software's
delay and phase models into NCO settings for every epoch, and the Kalman filter smooths the
unwrapped residual phase that the correlator leaves. Both work once per epoch, in the background,
and never hold up the sample stream. This part gives their arithmetic exactly, so that a reference
model can reproduce every output bit.

Both units need at least 2,000 samples per epoch. The steering finishes its work within 72
cycles of an epoch start and the Kalman filter within 500 cycles of its input, so an epoch of that
length leaves a wide margin even when the samples arrive in every cycle.

Notation
~~~~~~~~

All values are two's complement integers unless they are called unsigned. A format Qm.n has m
integer bits (sign included) and n fraction bits, so a raw word v stands for v / 2^n. Two small
functions are used throughout.

.. list-table:: Arithmetic functions
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - rsh(v, s)
     - Rounding right shift: floor((v + 2^(s-1)) / 2^s) for s of 1 or more, and v itself for s = 0.
       Ties are rounded toward plus infinity, for positive and negative v alike.
   * - sat32(v)
     - v clamped to the range -2^31 to 2^31 - 1.

Every product is formed exactly, at full width, before it is shifted, rounded or clamped. Nothing
is truncated unless the text says so.

Model memories
~~~~~~~~~~~~~~

Software writes one entry per epoch into each model memory and keeps the two memories in step.
Entry k holds the model at the first sample of every epoch whose index e satisfies e mod 256 = k.
The models are absolute, so they do not depend on the coarse code offset.

.. list-table:: Model entry formats
   :header-rows: 1
   :widths: 20 15 65

   * - Memory
     - Width
     - Content
   * - Delay model
     - 32
     - Code delay D in samples, unsigned Q16.16. The integer part counts samples in the same
       frame as the coarse code offset, so D - offset is the delay that the channel's own delay
       line must add.
   * - Phase model
     - 64
     - Carrier phase P in cycles, Q32.32, taken modulo 2^64. Only differences of two entries and
       the low 32 bits are used, so the integer part may wrap freely during a pass.

RECIP is the reciprocal of the nominal epoch length N in samples, unsigned 32 bits:
RECIP = round(2^42 / N). For the 1 ms epoch at 40.92 Msps (N = 40,920) it is 107,479,143. With
the minimum epoch of 2,000 samples RECIP stays below 2^32, and at the 65,536-sample limit it is
2^26.

Model ring and underrun
^^^^^^^^^^^^^^^^^^^^^^^

MODEL_WR_IDX is one past the last entry that software has written, counted modulo 512 like
EPOCH_IDX. The settings for epoch e are prepared while epoch e - 1 runs, from entries e and e + 1,
so software must stay ahead of the channel. When epoch e - 1 starts, entry e + 1 must already be
written. In terms of the registers, MODEL_WR_IDX - EPOCH_IDX (mod 512) must lie between 3 and 257
at every epoch start. The upper end keeps entry e, which is read at the start of epoch e - 1,
from being overwritten by entry e + 256 before it is read.

The underrun test for epoch e uses the value W of MODEL_WR_IDX in the cycle after the epoch start
that opens epoch e - 1. The entry e + 1 counts as missing when (W - (e + 1)) mod 512 is 0 or
greater than 256. Epoch e then runs on the previous epoch's settings, as described under
`Underrun`_. Indices modulo 512 cannot tell a writer that has fallen 256 or more entries behind
from one that is ahead, so once an entry has counted as missing, every later entry counts as
missing too, until software writes MODEL_WR_IDX or CTRL.enable is cleared. A write of
MODEL_WR_IDX in the cycle of the test counts before it.

Model steering
~~~~~~~~~~~~~~

The steering is idle while CTRL.enable is low and holds steer_valid low. A tracking session
always begins with epoch 0, so the steering prepares epoch 0 as soon as CTRL.enable is set, from
entries 0 and 1. Entries 0 and 1 must therefore be written before you set CTRL.enable, and the
first strobe should come at least 72 cycles later. Clearing CTRL.enable stops a preparation at
once.

Preparation
^^^^^^^^^^^

At the start of every epoch e - 1 while enabled, the steering prepares epoch e. The epoch start
cycle is cycle 0. The steering decides the underrun test in cycle 1, with the value that
MODEL_WR_IDX has in that cycle. For the preparation of epoch 0, cycle 0 is the first cycle in which
CTRL.enable is set. With entry e + 1 present, it reads D0 and P0 from entry e mod 256 and D1 and P1
from entry (e + 1) mod 256 through the channel's arbitration, where its reads have priority over
software. It takes RECIP in cycle 6 and uses that one value for both products. steer_valid is high
from cycle 72 on, so every epoch of 72 cycles or more is prepared in time. The settings are the
following.

1. Delay difference: dD = (D1 - D0) mod 2^32, read as signed 32 bits.
2. Phase difference: dP = (P1[47:0] - P0[47:0]) mod 2^48, read as signed 48 bits. The truncation
   to 48 bits loses nothing for any real Doppler, because the carrier moves by less than half a
   cycle per sample and so by less than 2^15 cycles per epoch.
3. Code rate: code_rate = rsh(dD x RECIP, 32), with RECIP unsigned. The product has at most 63
   magnitude bits, so the result always fits in 32 bits. It is the code delay change per
   sample, signed Q6.26 samples per sample.
4. Carrier frequency: carr_freq = rsh(dP x RECIP, 42) mod 2^32. It is the NCO increment per
   sample in units of 2^-32 cycle, signed.
5. Carrier start phase: carr_phase0 = P0[31:0].

Both products come from one sequential multiplier that takes one bit of RECIP per cycle. The
rounding constant is loaded into its accumulator before the first step, so the results need no
final addition.

Coarse offset
^^^^^^^^^^^^^

The top's generator applies the coarse code offset, so the channel's delay line only covers the
local delay of 0 to 64 samples. The steering subtracts the offset O that is active during epoch e
from both end points of the epoch:

- L0 = (D0 - O x 2^16) mod 2^32
- L1 = (D1 - O x 2^16) mod 2^32
- code_delay0 = (L0 x 2^10) mod 2^32, the local delay at the first sample in unsigned Q6.26

O is OFFSET_NEXT when code_load comes with the strobe that opens epoch e, and otherwise
OFFSET_ACTIVE. The choice is made in the cycle of the epoch start itself, so a
late code update never needs a second preparation. OFFSET_ACTIVE takes the value of OFFSET_NEXT
at every code_load that comes with a strobe, also one that opens no epoch (while CTRL.enable is
low), and keeps it until the next code_load. Its reset value is 0.
OFFSET_NEXT must be stable from 8 cycles before the strobe that applies it reaches the channel's
ports. A register write takes far longer than that to arrive, so this holds whenever software
writes the offset before it arms the generator.

The code rate needs no offset correction, because the same O is subtracted from both end points.

Window error
^^^^^^^^^^^^

The local delay must stay inside the delay line over the whole epoch. Since the delay is linear
in the sample index, checking the end points is enough. A window error is flagged for epoch e when
L0 or L1, read as unsigned, is 2^22 or more (64 samples or more, or negative). The settings are
loaded all the same, with code_delay0 wrapped as above, and the epoch's correlation is not usable.

Loading the NCOs
^^^^^^^^^^^^^^^^

At the epoch start that opens epoch e, the carrier NCO loads carr_phase0 and carr_freq, and the
code-delay NCO loads code_delay0 and code_rate, provided steer_valid is high. Sample n of the
epoch (n = 0 at the first sample) then sees the carrier phase carr_phase0 + n x carr_freq
(mod 2^32, units of 2^-32 cycle) and the local delay code_delay0 + n x code_rate (Q6.26 samples).
steer_valid falls in the cycle after the epoch start and rises again when the next preparation
is complete.

At the end of an epoch of exactly the nominal length N, the carrier NCO phase differs from
P1[31:0] by at most N / 2 + N x abs(dP) / 2^43 units of 2^-32 cycle. At the nominal 40,920 samples
and a Doppler of 50 kHz this is about 21,500 units, or 5 x 10^-6 cycle. The rounding of RECIP and
of carr_freq makes all of it. You can check the record's carrier NCO phase against the
interpolated model with this bound at every epoch, or exactly with the formula above.

Underrun
^^^^^^^^

When entry e + 1 is missing, the steering reads nothing, keeps steer_valid low and flags
model_underrun. The NCOs are not loaded at the start of epoch e and keep running with the previous
epoch's frequency and code rate. This extends the previous epoch's model linearly. Note that a
coarse offset applied at the same epoch start is then not taken into the local delay. Software
should never let the ring run dry across an offset change. An epoch 0 that is not loaded continues
the NCOs' phases and rates as the previous session, or the reset, left them.

Flags
^^^^^

Both flags are one-cycle pulses in the cycle after the epoch start at which the decision takes
effect. The register bank turns them into the sticky STATUS bits.

.. list-table:: Steering flags
   :header-rows: 1
   :widths: 25 75

   * - Flag
     - Raised at the start of epoch e when
   * - model_underrun
     - Entry e + 1 was missing, or the preparation for epoch e was started but not finished
       (an epoch shorter than 72 cycles, or a first strobe less than 72 cycles after
       CTRL.enable was set).
   * - window_error
     - The settings for epoch e were loaded and L0 or L1 is outside the window.

Kalman filter
~~~~~~~~~~~~~

The filter tracks three states of the residual phase: phase, frequency and frequency rate. Its
time step is one epoch, whatever the epoch's length. The measurement z is the unwrapped phase
unwrap_phase, signed 24 bits. One unit u is the LSB of that phase, 2^-13 of a carrier cycle (the
12-bit CORDIC phase covers half a cycle).

Formats
^^^^^^^

Every word is 32 bits. The formats step by 4 fraction bits from one state to the next, and each
covariance entry pij has the fraction bits of xi plus those of xj minus 8. With these formats every
product in the update is shifted by the same 26 bits.

.. list-table:: State and covariance formats
   :header-rows: 1
   :widths: 20 20 25 35

   * - Word
     - Raw format
     - Unit
     - Initial value (raw)
   * - x0, phase
     - Q24.8
     - u
     - 0
   * - x1, frequency
     - Q20.12
     - u per epoch
     - 0
   * - x2, frequency rate
     - Q16.16
     - u per epoch squared
     - 0
   * - p00
     - Q24.8
     - u^2
     - 2^30 (2^22 u^2)
   * - p01
     - Q20.12
     - u^2 per epoch
     - 0
   * - p02
     - Q16.16
     - u^2 per epoch squared
     - 0
   * - p11
     - Q16.16
     - u^2 per epoch squared
     - 2^28 (4,096)
   * - p12
     - Q12.20
     - u^2 per epoch cubed
     - 0
   * - p22
     - Q8.24
     - u^2 per epoch to the fourth
     - 2^24 (1)
   * - y, innovation
     - Q24.8
     - u
     - 0
   * - s, innovation variance
     - Q24.8
     - u^2
     - 0
   * - k0, k1, k2, gains
     - 26, 30 and 34 fraction bits
     - 1, per epoch, per epoch squared
     - none

The covariance P is symmetric, so only the six entries above are kept. Only one gain exists at a
time, and it lives inside the engine. A reset of the channel, the start of a tracking session (the
epoch_start cycle of its first strobe) or the CTRL.kf_reset pulse sets every word to its initial
value in the next cycle. A reset from the cycle of unwrap_valid to the cycle before kf_valid ends
that run. Its measurement is not used, and kf_valid is raised in the cycle after the reset with the
initial words in place of the run's own, so the epoch's record is still sent. A reset before
unwrap_valid only sets the state from which the run then starts, and one in the cycle of kf_valid
or later leaves the run's results in the record.

.. list-table:: Kalman parameters
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Format
     - Use
   * - KF_Q0
     - Q24.8 u^2
     - Process noise added to p00 at every epoch
   * - KF_Q1
     - Q16.16
     - Process noise added to p11
   * - KF_Q2
     - Q8.24
     - Process noise added to p22
   * - KF_R
     - Q24.8 u^2
     - Measurement noise variance. It should be at least 1 (raw), so that s stays positive.

Bits [30:0] of each parameter are used as an unsigned value and bit 31 is ignored. The filter reads
KF_Q0 to KF_Q2 in steps 19 to 21 and KF_R in step 23 of every run. Change them between runs, that
is not within 492 cycles after a measurement, for a result that does not depend on the timing.

Operations
^^^^^^^^^^

The filter runs a fixed sequence of five kinds of operation. Each one writes its destination
before the next one starts, so a later step always reads the value written by an earlier one.

.. list-table:: Filter operations
   :header-rows: 1
   :widths: 30 70

   * - Operation
     - Result
   * - ADD d, c, a, s
     - d = sat32(c + rsh(a, s))
   * - SUB d, c, a
     - d = sat32(c - a)
   * - MAC d, c, k, b
     - d = sat32(c + rsh(k x b, 26))
   * - MSU d, c, k, b
     - d = sat32(c + rsh(-(k x b), 26)). The product is negated before it is rounded.
   * - DIV k, a, s
     - k = sign(a) x min(floor(abs(a) x 2^26 / s), 2^31 - 1). A divisor of 0 or less gives the
       magnitude 2^31 - 1, and sign(0) counts as positive. The quotient is truncated toward
       zero.

Prediction
^^^^^^^^^^

The prediction applies the transition F = [[1, 1, 1/2], [0, 1, 1], [0, 0, 1]] to the state, and
P = F P F^T + Q to the covariance, with Q = diag(KF_Q0, KF_Q1, KF_Q2). The products of F P F^T
reduce to shifted additions, and each covariance entry is rebuilt in place from entries that have
not been updated yet.

.. list-table:: Prediction steps
   :header-rows: 1
   :widths: 10 45 45

   * - Step
     - Operation
     - Term
   * - 1
     - ADD x0, x0, x1, 4
     - phase + frequency
   * - 2
     - ADD x0, x0, x2, 9
     - + rate / 2
   * - 3
     - ADD x1, x1, x2, 4
     - frequency + rate
   * - 4
     - ADD p00, p00, p01, 3
     - + 2 p01
   * - 5
     - ADD p00, p00, p02, 8
     - + p02
   * - 6
     - ADD p00, p00, p11, 8
     - + p11
   * - 7
     - ADD p00, p00, p12, 12
     - + p12
   * - 8
     - ADD p00, p00, p22, 18
     - + p22 / 4
   * - 9
     - ADD p01, p01, p02, 4
     - + p02
   * - 10
     - ADD p01, p01, p11, 4
     - + p11
   * - 11
     - ADD p01, p01, p12, 8
     - + p12
   * - 12
     - ADD p01, p01, p12, 9
     - + p12 / 2
   * - 13
     - ADD p01, p01, p22, 13
     - + p22 / 2
   * - 14
     - ADD p02, p02, p12, 4
     - + p12
   * - 15
     - ADD p02, p02, p22, 9
     - + p22 / 2
   * - 16
     - ADD p11, p11, p12, 3
     - + 2 p12
   * - 17
     - ADD p11, p11, p22, 8
     - + p22
   * - 18
     - ADD p12, p12, p22, 4
     - + p22
   * - 19
     - ADD p00, p00, KF_Q0, 0
     - + q0
   * - 20
     - ADD p11, p11, KF_Q1, 0
     - + q1
   * - 21
     - ADD p22, p22, KF_Q2, 0
     - + q2

Measurement update
^^^^^^^^^^^^^^^^^^

The measurement matrix is H = [1, 0, 0], so gain i is pi0 divided by s. The filter takes one gain
at a time, from the last row to the first, because every row uses p00, p01 and p02 as they were
after the prediction, and row 0 overwrites them last. Z is the measurement sign-extended to 32 bits
and multiplied by 256, so that it has the phase's format.

.. list-table:: Update steps
   :header-rows: 1
   :widths: 10 45 45

   * - Step
     - Operation
     - Term
   * - 22
     - SUB y, Z, x0
     - innovation y = Z - x0
   * - 23
     - ADD s, p00, KF_R, 0
     - s = p00 + R
   * - 24
     - DIV k, p02, s
     - k2
   * - 25
     - MAC x2, x2, k, y
     - rate + k2 y
   * - 26
     - MSU p22, p22, k, p02
     - p22 - k2 p02
   * - 27
     - DIV k, p01, s
     - k1
   * - 28
     - MAC x1, x1, k, y
     - frequency + k1 y
   * - 29
     - MSU p12, p12, k, p02
     - p12 - k1 p02
   * - 30
     - MSU p11, p11, k, p01
     - p11 - k1 p01
   * - 31
     - DIV k, p00, s
     - k0
   * - 32
     - MAC x0, x0, k, y
     - phase + k0 y
   * - 33
     - MSU p02, p02, k, p02
     - p02 - k0 p02
   * - 34
     - MSU p01, p01, k, p01
     - p01 - k0 p01
   * - 35
     - MSU p00, p00, k, p00
     - p00 - k0 p00

A gain of row 2 saturates at 1/8 per epoch squared. That is far above any gain the filter reaches
after its first epochs, where it settles between 10^-6 and 10^-2.

Weak epochs
^^^^^^^^^^^

When the unwrap marks the epoch weak (peak magnitude below MAG_THRESHOLD), the filter runs steps 1
to 21 only and sets y to 0. The states then follow the prediction and the covariance grows by
the process noise. The slip flag does not change the filter's work, because the unwrapped phase
already holds whatever step the unwrap made.

Outputs and timing
^^^^^^^^^^^^^^^^^^

The outputs show the words x0, x1, x2 and y. kf_valid is a one-cycle pulse in the first cycle in
which all four hold the results of a run. They then stay unchanged until the next unwrap_valid
starts a run, which with the minimum epoch is at least 2,000 cycles later, or a reset sets them to
their initial values.

.. list-table:: Kalman outputs
   :header-rows: 1
   :widths: 25 25 50

   * - Output
     - Format
     - Value
   * - kf_phase
     - Q24.8 u
     - x0
   * - kf_freq
     - Q20.12 u per epoch
     - x1
   * - kf_rate
     - Q16.16 u per epoch squared
     - x2
   * - kf_innov
     - Q24.8 u
     - y, which is 0 after a weak epoch

A run starts in the cycle after unwrap_valid. kf_valid is high 492 cycles after the cycle in
which unwrap_valid is high for a measured epoch, and 176 cycles after it for a weak one. An
unwrap_valid that arrives while a run is in progress is ignored, which never happens with epochs of
at least 2,000 samples.

Unit ports
~~~~~~~~~~

The ports below connect the two units inside the channel. Every unit runs on the core clock and
is cleared by the channel's synchronized reset. Registers that load at most a few times per epoch
sit behind clock gates: the eleven words of the Kalman filter, and the entry, carrier frequency
and offset registers of the steering.

.. list-table:: pat_steering ports
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - Core clock and active-low reset
   * - scan_en
     - in
     - 1
     - Test enable of the unit's clock gates
   * - enable
     - in
     - 1
     - CTRL.enable
   * - epoch_start
     - in
     - 1
     - First sample of an epoch, one cycle
   * - epoch_index
     - in
     - 9
     - Index of the new epoch, valid in the epoch_start cycle
   * - code_load
     - in
     - 1
     - The strobe of this epoch start applied a code update, in the epoch_start cycle
   * - recip
     - in
     - 32
     - RECIP
   * - model_wr_idx
     - in
     - 9
     - MODEL_WR_IDX
   * - offset_next
     - in
     - 16
     - OFFSET_NEXT
   * - offset_active
     - out
     - 16
     - OFFSET_ACTIVE
   * - dm_req, dm_addr
     - out
     - 1, 8
     - Delay model read request and entry. The phase model request (pm_req, pm_addr) is the
       same signal.
   * - dm_rdata
     - in
     - 32
     - Delay model read data, 2 cycles after the request
   * - pm_req, pm_addr
     - out
     - 1, 8
     - Phase model read request and entry
   * - pm_rdata
     - in
     - 64
     - Phase model read data, 2 cycles after the request
   * - carr_phase0, carr_freq
     - out
     - 32
     - Carrier NCO settings
   * - code_delay0, code_rate
     - out
     - 32
     - Code-delay NCO settings
   * - steer_valid
     - out
     - 1
     - The settings are ready for the next epoch start
   * - model_underrun, window_error
     - out
     - 1
     - Flag pulses

The integer part of code_delay0 (bits [31:26]) is chosen between two registered candidates by
code_load in the epoch_start cycle, through one multiplexer. Every other output comes straight
from a register.

.. list-table:: pat_kalman ports
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - Core clock and active-low reset
   * - scan_en
     - in
     - 1
     - Test enable of the unit's clock gates
   * - kf_reset
     - in
     - 1
     - CTRL.kf_reset write pulse
   * - session_start
     - in
     - 1
     - First epoch of a tracking session, with epoch_start
   * - unwrap_valid
     - in
     - 1
     - New unwrapped phase, one cycle
   * - unwrap_phase
     - in
     - 24
     - Unwrapped phase, signed
   * - unwrap_weak
     - in
     - 1
     - The epoch is weak (the unwrap's weak), with unwrap_valid
   * - kf_q0, kf_q1, kf_q2, kf_r
     - in
     - 31
     - Bits [30:0] of KF_Q0, KF_Q1, KF_Q2, KF_R
   * - kf_valid
     - out
     - 1
     - New outputs, one cycle
   * - kf_phase, kf_freq, kf_rate, kf_innov
     - out
     - 32
     - Filter outputs
