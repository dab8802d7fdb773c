Channel datapath
----------------

The datapath of a channel runs from the registered sample ports to the unwrapped phase. Every
accepted sample passes through the same pipeline of fixed length, one sample per cycle at most,
and no unit ever stalls it. The units after the correlator run once per epoch on the dumped sums.
This section gives their arithmetic exactly, so that a reference model built from it matches the
RTL bit for bit. All arithmetic is two's complement, and "mod 2^n" means that only the low n bits
are kept.

.. list-table:: Datapath units
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``pat_epoch_ctrl``
     - Accepts samples, opens and closes epochs, counts samples and keeps the epoch index.
   * - ``pat_carrier_nco``
     - First-order carrier NCO that gives the table sector of every sample.
   * - ``pat_wipeoff``
     - Cos/sin table and complex multiply of the 4-bit sample.
   * - ``pat_code_delay``
     - Code-delay NCO, replica delay line and lag line, and the chip of every lag.
   * - ``pat_correlator``
     - ``LAGS`` complex accumulators and their dump registers.
   * - ``pat_dump_peak``
     - Writes the dump words into the waveform ring and finds the peak lag.
   * - ``pat_cordic``
     - Magnitude and half-cycle phase of the peak lag.
   * - ``pat_unwrap``
     - Unwrapped phase, slip flag and weak-epoch hold.

Pipeline
~~~~~~~~

Edge 0 is the rising edge at which the channel's input register takes a sample from its ports. A
sample is accepted when ``smp_valid`` is high at that edge. The stages after it are the following.

.. list-table:: Sample pipeline
   :header-rows: 1
   :widths: 12 88

   * - After edge
     - Contents
   * - 0
     - channel input register (``smp_valid``, ``smp_epoch``, ``smp_data``, ``code_chip``)
   * - 1
     - epoch control decision: ``sample_*``, ``epoch_start``, ``epoch_close``, ``epoch_index``
       and the closed epoch's ``epoch_samples``. Carrier sector and tap of lag 0 are chosen.
   * - 2
     - sector and sample registered, tap of lag 0 registered, delay line shifted
   * - 3
     - table values registered, lag line shifted (holds the chip of lag 0)
   * - 4
     - wiped sample ``wiped_i``, ``wiped_q`` and the lag chips ``lag_chip``
   * - 5
     - accumulators include the sample. For the first sample of an epoch that closes another,
       the dump registers hold the closed epoch's sums and ``dump_valid`` is high.

The units after the correlator take these cycles, counted from the cycle in which ``dump_valid``
is high (cycle 0).

.. list-table:: Per-epoch latencies
   :header-rows: 1

   * - Event
     - Cycle
   * - ``wave_we`` for lag j
     - 1 + j
   * - ``peak_valid`` (one cycle)
     - LAGS + 3
   * - ``cordic_valid`` (one cycle)
     - LAGS + 47
   * - ``unwrap_valid`` (one cycle)
     - LAGS + 49

The outputs of each unit hold their value until its next result. The unwrap result of an epoch
is ready 46 cycles after its peak, and the next peak comes at least one epoch length later, so the
datapath needs epochs of at least 64 samples. The channel's minimum epoch length is larger and
is set by the estimation units.
The dump registers and both replica lines are clocked through clock gates (``pat_clock_gate``),
because they load only at an epoch boundary or on an accepted sample.

Epoch control
~~~~~~~~~~~~~

Tracking runs while ``CTRL.enable`` is high. The first strobe (``smp_epoch`` with ``smp_valid``)
after ``CTRL.enable`` rises opens the first epoch of a tracking session, with index 0. The epoch
control reads ``CTRL.enable`` in the cycle after the strobe's input edge, so a write of
``CTRL.enable`` opens the session at a strobe that is on the ports at least one cycle after the
write, and a write in the strobe's own cycle waits for the next strobe. From then on the epochs
follow one another without a gap. A sample opens a new epoch, and closes the current
one, in either of two cases:

* it carries a strobe, or
* it carries no strobe, and the current epoch already holds ``L`` samples or more (more only when
  ``EPOCH_LIMIT`` was lowered during the epoch).

``L`` is ``EPOCH_LIMIT`` with the value 0 taken as 1 and every value above 65,536 taken as 65,536.
In the second case the closed epoch is marked as closed by the limit, and ``missing_strobe`` is
pulsed. An epoch therefore holds between 1 and 65,536 samples. Every new epoch except the first of
a session increments the epoch index by 1 mod 512. While ``CTRL.enable`` is low the index reads 0
and no sample is active, and lowering ``CTRL.enable`` in mid-epoch abandons that epoch with no
dump. An epoch closed before ``CTRL.enable`` falls is still processed and sent.

A sample is *active* when it belongs to an epoch. Only active samples advance the NCOs and enter
the accumulators. Every accepted sample, active or not, shifts the replica lines, so that the
lines are full of real chips when tracking starts.

.. list-table:: Epoch control outputs
   :header-rows: 1
   :widths: 25 10 65

   * - Signal
     - Width
     - Meaning
   * - ``sample_valid``
     - 1
     - an accepted sample is in stage 1
   * - ``sample_active``
     - 1
     - that sample belongs to an epoch
   * - ``sample_data``, ``sample_chip``
     - 8, 1
     - the sample and its replica chip
   * - ``epoch_start``
     - 1
     - the sample is the first of an epoch
   * - ``epoch_close``
     - 1
     - with ``epoch_start``: an epoch was closed by this sample
   * - ``session_start``
     - 1
     - with ``epoch_start``: first epoch of a session (nothing closed)
   * - ``missing_strobe``
     - 1
     - with ``epoch_close``: the epoch was closed by the limit
   * - ``epoch_index``
     - 9
     - index of the current epoch (0 while tracking is off)
   * - ``closed_index``
     - 9
     - index of the epoch closed last
   * - ``epoch_samples``
     - 17
     - number of samples in the epoch closed last (1 to 65,536)
   * - ``closed_by_limit``
     - 1
     - the epoch closed last was closed by the limit

``epoch_index``, ``closed_index``, ``epoch_samples`` and ``closed_by_limit`` change at the same
edge at which ``epoch_start`` rises, and hold until the next epoch boundary. ``carr_phase_end``
changes one cycle later. The NCOs take their settings for the new epoch (``carr_phase0``,
``carr_freq``, ``code_delay0``, ``code_rate``) from the steering in the cycle in which
``epoch_start`` is high, and keep their own copies for the rest of the epoch.

Carrier NCO
~~~~~~~~~~~

The carrier NCO has a 32-bit phase in cycles times 2^32. For the n-th active sample of an epoch
(n = 0 for the first), the phase is

   phase(n) = (carr_phase0 + n x carr_freq) mod 2^32.

The NCO steps only on active samples. The sector of a sample is the top five bits,
``sector = phase(n)[31:27]``. The NCO also keeps the phase that follows the last sample of the
closed epoch,

   carr_phase_end = (carr_phase0 + N x carr_freq) mod 2^32,

where N is that epoch's ``epoch_samples``. It is taken at the boundary and held for the record.
``carr_phase`` shows at any time the phase that follows the last active sample.

Wipe-off
~~~~~~~~

A sample is ``I = smp_data[7:4]`` and ``Q = smp_data[3:0]``, each a 4-bit two's complement number
from -8 to 7. The table gives, for sector k, the values ``c = round(7 cos(θ))`` and
``s = round(7 sin(θ))`` at the sector's centre θ = 2π (k + 0.5) / 32. No value is on a rounding
tie. The wipe-off multiplies the sample by exp(-jθ):

   wiped_i = I x c + Q x s,

   wiped_q = Q x c - I x s.

.. list-table:: Carrier table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - c
     - 7
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
   * - s
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 7

For the other quadrants, sector k + 8 has c(k + 8) = -s(k) and s(k + 8) = c(k), which with
k + 16 and k + 24 gives all 32 sectors (sector 16 is c = -7, s = -1). Every ``|c| + |s|`` is 8
or 9, so both products lie in [-72, 72], within 128 in magnitude. They are 8-bit numbers. An
inactive sample gives ``wiped_i`` = ``wiped_q`` = 0.

Code delay
~~~~~~~~~~

The code-delay NCO holds a delay in samples as an unsigned Q6.26 number. For the n-th active
sample of an epoch the delay is

   delay(n) = (code_delay0 + n x code_rate) mod 2^32,

with ``code_rate`` a signed Q6.26 step per sample. The tap of lag 0 for that sample is the integer
part ``t(n) = delay(n)[31:26]``, from 0 to 63. A delay that leaves the window therefore wraps
modulo 64 samples, and the steering flags it as a window error. An accepted sample that is not
active uses tap 0.

Let c(m) be the replica chip of accepted sample m (0 for +1, 1 for -1), counted over all accepted
samples since reset. The delay line gives lag 0 the chip

   r0(m) = c(m - t(m)),

and the lag line delays r0, so that lag j (0 ≤ j < LAGS) uses

   chip_j(m) = r0(m - j x S),

where S = ``CTRL.lag_spacing_m1`` + 1 is the lag spacing (1 to 8). S is taken at the first sample
of each epoch and holds for the whole epoch. Chips from before reset are 0. The delay line holds
64 chips and the lag line 8 x (LAGS - 1) + 1, which is the window of 64 samples plus the lag span.

Note that lag j takes its tap from sample m - j x S, not from sample m. When the integer delay
steps from one sample to the next, lag j follows j x S samples after lag 0. The sums include this
by the formula above, and a model must use it. In the first epoch of a session, lag j takes its
first j x S chips from samples that used tap 0.

Correlator
~~~~~~~~~~

Each lag j holds an I sum and a Q sum, 24 bits each. For every active sample m of epoch e,

   I_j(e) = Σ ±wiped_i(m),   Q_j(e) = Σ ±wiped_q(m),

with the sign + when chip_j(m) is 0 and - when it is 1. The sums cannot overflow, because an epoch
has at most 65,536 samples of magnitude at most 72, which gives at most 4,718,592 < 2^23. At the
first sample of a new epoch the sums of the closed epoch move to the dump registers in one cycle,
and the accumulators restart with that sample's terms. The dump registers hold until the next
epoch closes, and no dump is made at the start of a session.

Dump and peak
~~~~~~~~~~~~~

After each dump the unit writes the ``LAGS`` sums into the waveform buffer, lag 0 first, one word
per cycle. The writes have priority over software access and are never delayed. A waveform word
is ``{I_j[23:0], Q_j[23:0]}``, with I in bits [47:24].

The waveform buffer is a ring of D = floor(256 / LAGS) slots of ``LAGS`` words. The slot of the
k-th epoch closed in a session (k = 0 for the first) is k mod D, and lag j of that epoch is at
entry (k mod D) x LAGS + j. ``wave_base`` gives the entry of lag 0 of the epoch being written or
written last. Entries from D x LAGS to 255 are not used. The slot restarts at 0 with every
session. At the default ``LAGS`` of 12, D is 21.

The magnitude of lag j is the sum of the absolute values,

   ``M_j = |I_j| + |Q_j|``,

an unsigned 25-bit number. The peak is the lag with the largest M_j. When several lags share that
value, the lowest index wins. The metric depends on the carrier phase, but the lags near the peak
share one phase, so they are ranked as by their true magnitude. The unit gives ``peak_lag``,
``peak_i`` = I of that lag, ``peak_q`` = Q of that lag and ``peak_mag`` = its M.

CORDIC
~~~~~~

The CORDIC runs in vectoring mode on the peak lag. Its angle z is a 16-bit number in units of
π / 65536, that is 2^16 units per half cycle, and every sum of z is taken mod 2^16. Because the
phase is wanted modulo half a cycle, this wrap is exact.

First the vector is turned into the right half plane. With I = ``peak_i`` and Q = ``peak_q``,

   if I < 0: x0 = -I, y0 = -Q, otherwise x0 = I, y0 = Q, and z0 = 0.

x and y are 26-bit numbers, and no value overflows them for 24-bit inputs. Fourteen iterations
follow, for i = 0 to 13, with ``>>>`` an arithmetic shift right (rounding toward minus infinity):

   if y_i ≥ 0: x_{i+1} = x_i + (y_i >>> i), y_{i+1} = y_i - (x_i >>> i), z_{i+1} = z_i + A_i,

   if y_i < 0: x_{i+1} = x_i - (y_i >>> i), y_{i+1} = y_i + (x_i >>> i), z_{i+1} = z_i - A_i.

A_i = round(atan(2^-i) x 65536 / π):

.. list-table:: Arctangent table
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A_i
     - 16384
     - 9672
     - 5110
     - 2594
     - 1302
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3

The outputs are

   cordic_phase = ((z_14 + 8) mod 2^16) >> 4,

   cordic_mag = x_14.

``cordic_phase`` is a 12-bit angle modulo half a cycle in units of 1/4096 half cycle. Read as a
two's complement number it lies in [-2048, 2047], which is [-90°, 90°). A data sign flip negates I
and Q and leaves the phase unchanged. ``cordic_mag`` is 25 bits and carries the CORDIC gain, no
compensation is applied. It is about K x sqrt(I² + Q²) with K = 1.646760, so you set
``MAG_THRESHOLD`` in these units. An input of I = Q = 0 gives a magnitude of 0 (and, by the rules
above, the phase 2273), so it is weak unless the threshold is 0.

Unwrap
~~~~~~

The unwrap keeps the phase p_prev of the last accepted epoch, an unwrapped phase u of 24 bits in
units of 1/4096 half cycle, and a flag that says whether p_prev is valid. For each CORDIC result,
with p = ``cordic_phase``:

1. The epoch is weak when ``cordic_mag`` < ``MAG_THRESHOLD[24:0]``. A weak epoch changes nothing:
   u, p_prev and the flag hold, and no slip check is made.
2. Otherwise, when p_prev is not valid, u = p sign-extended to 24 bits, p_prev = p, and p_prev
   becomes valid.
3. Otherwise the wrapped difference is d = (p - p_prev) mod 4096, read as a 12-bit two's
   complement number in [-2048, 2047]. A slip is flagged when ``|d|`` > ``SLIP_THRESHOLD[11:0]``,
   with ``|d|`` from 0 to 2048. Then u = (u + d) mod 2^24 and p_prev = p. The difference is added
   whether or not a slip is flagged.

The difference after a weak epoch is therefore taken from the last accepted epoch. u mod 4096
always equals the last accepted phase, and u wraps after 2,048 half cycles either way.
``CTRL.unwrap_reset`` and the start of every session clear u and p_prev to 0 and make p_prev
invalid. A clear in the same cycle as an update wins. The filter then measures 0, and
``weak_epoch`` and ``slip`` still describe the epoch. The record takes ``unwrap_phase`` at
``kf_valid``, so a clear after ``unwrap_valid`` shows as 0 in it. The unwrap gives ``unwrap_valid`` for one
cycle with every result, together with ``unwrap_phase`` = u, ``weak_epoch`` and ``slip``, and
holds them until the next result or clear. ``slip`` is never set for a weak epoch.

The difference, the slip compare and the accumulate happen in one cycle, in which the logic must
fit 5.7 ns at the slow corner. The weak compare is made in the cycle of ``cordic_valid``, with
``MAG_THRESHOLD`` as it stands in that cycle.

Epochs below the minimum
~~~~~~~~~~~~~~~~~~~~~~~~

An epoch shorter than 64 samples can occur when a late strobe follows an epoch that the limit
closed. The datapath then keeps the newest epoch. A dump that arrives while the previous dump is
still being written restarts the dump unit at lag 0, and a peak that arrives while the CORDIC is
busy restarts the CORDIC. The earlier epoch then has a partly written ring slot and no peak,
CORDIC or unwrap result, and its slot is still counted, so the ring addressing above holds. The
epoch index, sample count and closure flag always describe the newest closed epoch, so a record
built from the results stays consistent. The epoch control itself handles epochs of any length
from 1 sample.

Signals between the units
~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal below is a register output except ``carr_sector``, ``read_lag``, ``read_i`` and
``read_q``, which are combinational and are taken by a register in the next unit in the same cycle.

.. list-table:: Datapath signals
   :header-rows: 1
   :widths: 28 8 20 44

   * - Signal
     - Width
     - Driven by
     - Use
   * - ``carr_sector``
     - 5
     - ``pat_carrier_nco``
     - table sector of the stage-1 sample
   * - ``carr_phase``, ``carr_phase_end``
     - 32, 32
     - ``pat_carrier_nco``
     - phase of the next active sample, phase at the end of the closed epoch
   * - ``wiped_i``, ``wiped_q``
     - 8, 8
     - ``pat_wipeoff``
     - wiped sample in stage 4, two's complement
   * - ``wiped_start``, ``wiped_close``
     - 1, 1
     - ``pat_wipeoff``
     - ``epoch_start`` and ``epoch_close`` delayed to stage 4
   * - ``lag_chip``
     - LAGS
     - ``pat_code_delay``
     - chip of every lag in stage 4
   * - ``dump_valid``
     - 1
     - ``pat_correlator``
     - the dump registers hold a closed epoch
   * - ``read_lag``, ``read_i``, ``read_q``
     - 5, 24, 24
     - ``pat_dump_peak``, ``pat_correlator``
     - read port of the dump registers
   * - ``wave_we``, ``wave_addr``, ``wave_wdata``
     - 1, 8, 48
     - ``pat_dump_peak``
     - write of one waveform word
   * - ``wave_base``
     - 8
     - ``pat_dump_peak``
     - entry of lag 0 of the epoch being written or written last
   * - ``peak_valid``, ``peak_lag``, ``peak_i``, ``peak_q``, ``peak_mag``
     - 1, 5, 24, 24, 25
     - ``pat_dump_peak``
     - peak of the closed epoch
   * - ``cordic_valid``, ``cordic_phase``, ``cordic_mag``
     - 1, 12, 25
     - ``pat_cordic``
     - half-cycle phase and magnitude of the peak
   * - ``unwrap_valid``, ``unwrap_phase``, ``weak_epoch``, ``slip``
     - 1, 24, 1, 1
     - ``pat_unwrap``
     - unwrapped phase and epoch flags
