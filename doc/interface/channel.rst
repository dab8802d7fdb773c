Channel partition interface
===========================

The channel partition ``pat_channel`` tracks one reflection point. It takes the broadcast
sample stream and its own replica code chip from the top, correlates in ``LAGS`` complex lags,
and sends one observable record for every epoch to the observable packer. Software sets it up
through a 64-word register space on the core-domain register bus, and the MBIST controller in the
top tests its three SRAMs through a broadcast command port. Everything in the channel runs on
``core_clk``.

Every port is registered inside the channel, next to the boundary. The top registers every
signal that it drives into the channel and every signal that it receives from it, so a path
across the boundary runs from one register to another. The cycle counts below are counted at the
channel's ports, where edge E0 is the rising edge of ``core_clk`` that samples the named input.

Ports
-----

============== ===== ===== ============================================================
Port           Dir   Width Meaning
============== ===== ===== ============================================================
core_clk       in    1     Core clock, 140 MHz
core_rst_n     in    1     Asynchronous reset, active low, synchronized inside
smp_data       in    8     Sample, I in [7:4] and Q in [3:0], 4-bit two's complement
smp_valid      in    1     Sample valid
smp_epoch      in    1     First sample of an epoch (read only with smp_valid)
code_chip      in    1     Replica chip for this sample, 0 for +1 and 1 for -1
code_load      in    1     The generator applied a queued code update on this sample
obs_data       out   64    Observable record word
obs_valid      out   1     Record word valid, and record pending while no grant is seen
obs_ready      in    1     Grant from the packer
obs_last       out   1     Last word of a record
reg_sel        in    1     Register access strobe, one cycle per access
reg_write      in    1     1 for a write, 0 for a read (with reg_sel)
reg_addr       in    6     Word address
reg_wdata      in    32    Write data
reg_rdata      out   32    Read data, three cycles after reg_sel, held until the next read
mbist_en       in    1     The channel's three SRAMs are under MBIST (level)
mbist_men      in    1     BIST command: memory enable
mbist_wen      in    1     BIST command: write
mbist_ren      in    1     BIST command: read
mbist_addr     in    8     BIST command: address
mbist_wdata    in    1     BIST command: data background bit, replicated over the word
mbist_cmp      in    1     BIST command: compare the data of this read
mbist_expect   in    1     BIST command: expected background bit
mbist_clear    in    1     Clear the sticky fail bits
mbist_fail     out   3     Sticky fail bits (see `MBIST collar`_)
scan_en        in    1     Scan shift enable, also the test enable of every clock gate
test_mode      in    1     Test mode
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs, low until the chains are stitched
============== ===== ===== ============================================================

``LAGS`` (default 12, accepted 12 to 24) is the only parameter. It sets the number of
waveform words in a record.

Reset
-----

``core_rst_n`` is synchronized in the channel by its own two-flop synchronizer. Its assertion
clears every register of the channel at once, and its release reaches the registers on the second
rising edge of ``core_clk`` after the pin rises. In test mode (``test_mode`` high) the
synchronizer is bypassed and the pin drives the registers directly.

A reset clears every register to the reset value in the tables below. It does not clear the
contents of the three SRAMs. A record that is pending or in flight is lost without being counted.
While the channel is in reset, ``obs_valid`` is low, ``reg_rdata`` is zero and ``mbist_fail`` is
zero, and inputs are ignored. The top holds the same reset, so no transfer is started across the
boundary while either side is in reset.

Samples
-------

A sample is taken in every cycle in which ``smp_valid`` is high at the port. ``smp_epoch``,
``code_chip`` and ``code_load`` belong to the sample of the same cycle. The channel never stalls
the stream, so there is no ready output. When ``code_load`` is high with ``smp_valid`` and
``smp_epoch``, the value of ``OFFSET_NEXT`` becomes the active coarse offset (``OFFSET_ACTIVE``)
from that sample on, whether or not the strobe opens an epoch (see the estimation arithmetic,
section Coarse offset). ``code_load`` without ``smp_epoch`` is ignored.

Register bus
------------

Each access is one cycle of ``reg_sel``. A new access may follow in the next cycle.

=============================== ===========================================================
Event                           Edge
=============================== ===========================================================
reg_sel, reg_write, reg_addr,   E0 samples them at the port
reg_wdata
Write takes effect              E1 (the register holds the new value in the next cycle)
Write-one pulses (kf_reset,     High in the cycle after E1, for one cycle
unwrap_reset)
Read samples the register       E2, so it returns every write sampled at an earlier edge
reg_rdata valid                 After E3 (CH_READ_LATENCY = 3), held until the next read's
                                data appears
=============================== ===========================================================

A read has no side effect. An address without a register reads zero, and a write to it is
ignored. Bits that a register does not define read zero and are ignored on write.

Register map
~~~~~~~~~~~~

Access types are RW (read and write), RO (read only, writes ignored), W1C (write 1 to clear) and
W1 (write 1 for a one-cycle action, reads 0).

====== ================= ======= ======== =======================================================
Addr   Name              Bits    Reset    Access and meaning
====== ================= ======= ======== =======================================================
0x00   CTRL              [0]     0        RW enable: tracking on
\      \                 [3:1]   0        RW lag_spacing_m1: lag spacing is value + 1 samples
\      \                 [4]     0        W1 kf_reset: restart the Kalman state and covariance
\      \                 [5]     0        W1 unwrap_reset: clear the unwrap accumulator
0x01   STATUS            [0]     0        W1C model_underrun
\      \                 [1]     0        W1C missing_strobe
\      \                 [2]     0        W1C cycle_slip
\      \                 [3]     0        W1C window_error: code delay outside the delay line
\      \                 [4]     0        W1C record_lost
\      \                 [5]     0        RO weak_epoch: the last processed epoch was weak
0x02   EPOCH_LIMIT       [16:0]  0x10000  RW samples per epoch without a strobe, 1 to 65536
0x03   RECIP             [31:0]  0        RW reciprocal of the nominal epoch length
0x04   MAG_THRESHOLD     [24:0]  0        RW peak magnitude below which an epoch is weak
0x05   SLIP_THRESHOLD    [11:0]  0x400    RW wrapped difference above which a slip is flagged
0x06   MODEL_WR_IDX      [8:0]   0        RW ring write index, one past the last written entry
0x07   EPOCH_IDX         [8:0]   0        RO index e of the current epoch, modulo 512, 0 while off
0x08   OFFSET_NEXT       [15:0]  0        RW coarse code offset in samples, made active at the
                                          next code_load
0x09   OFFSET_ACTIVE     [15:0]  0        RO active coarse code offset
0x0A   LOSS_COUNT        [15:0]  0        RO records dropped, saturating, cleared by any write
0x0C   KF_Q0             [31:0]  0        RW Kalman process noise, phase
0x0D   KF_Q1             [31:0]  0        RW Kalman process noise, frequency
0x0E   KF_Q2             [31:0]  0        RW Kalman process noise, frequency rate
0x0F   KF_R              [31:0]  0        RW Kalman measurement noise
0x10   MEM_ADDR          [7:0]   0        RW entry
\      \                 [9:8]   0        RW memory: 0 delay model, 1 phase model, 2 waveform
0x11   MEM_CTRL          [0]     0        W1 write MEM_DATA to the entry
\      \                 [1]     0        W1 read the entry into MEM_DATA
\      \                 [31]    0        RO busy
0x12   MEM_DATA_LO       [31:0]  0        RW data [31:0] (see `Memory access from software`_)
0x13   MEM_DATA_HI       [31:0]  0        RW data [63:32] (see `Memory access from software`_)
0x14   OBS_PHASE         [11:0]  0        RO CORDIC phase of the latest record
\      \                 [20:16] 0        RO peak lag of the latest record
0x15   OBS_PEAK_MAG      [24:0]  0        RO peak (CORDIC) magnitude of the latest record
0x16   OBS_UNWRAP        [23:0]  0        RO unwrapped phase of the latest record
0x17   OBS_CARR_PHASE    [31:0]  0        RO carrier NCO phase at the end of that epoch
0x18   OBS_KF_PHASE      [31:0]  0        RO Kalman phase of the latest record
0x19   OBS_KF_FREQ       [31:0]  0        RO Kalman frequency of the latest record
0x1A   OBS_KF_RATE       [31:0]  0        RO Kalman frequency rate of the latest record
0x1B   OBS_KF_INNOV      [31:0]  0        RO Kalman innovation of the latest record
0x1C   OBS_EPOCH         [16:0]  0        RO sample count of the latest record's epoch
\      \                 [25:17] 0        RO epoch index of the latest record
====== ================= ======= ======== =======================================================

The formats of RECIP, KF_Q0 to KF_R and of the estimation results are given in the estimation
arithmetic of the specification. The formats of the thresholds, the CORDIC phase, the magnitude
and the unwrapped phase are given in the datapath arithmetic of the specification.

Notes on single registers:

- STATUS bits are set by their events and stay set until software writes 1 to them. An event that
  sets the bit at edge E1 of the clearing write leaves it set.
- EPOCH_LIMIT reads back as written. The epoch control takes 0 as 1 and every value above 65536
  as 65536 (see the datapath arithmetic, section Epoch control).
- MODEL_WR_IDX is compared with the epoch index by the steering's underrun test (see the
  estimation arithmetic, section Model ring and underrun).
- KF_Q0 to KF_R read back as written. The filter uses bits [30:0] and ignores bit 31.
- OFFSET_NEXT is also written by the top when software writes the offset of this channel's code
  generator.
- LOSS_COUNT stops at 0xFFFF. A record dropped at edge E1 of a clearing write is counted after the
  clear, so the register reads 1.
- The OBS registers show the fields of the latest captured record (see `Observable record`_),
  whether or not it has been sent.

Memory access from software
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three SRAMs are reached through MEM_ADDR, MEM_CTRL and MEM_DATA. To write an entry, you write
MEM_ADDR, MEM_DATA_LO and MEM_DATA_HI, then write MEM_CTRL with bit 0 set. To read an entry, you
write MEM_ADDR, then MEM_CTRL with bit 1 set, poll MEM_CTRL until busy is clear, and read MEM_DATA_LO
and MEM_DATA_HI. The word widths are 32 bits for the delay model, 64 bits for the phase model and
48 bits for the waveform buffer. Bits above the width are ignored on write and read as zero.
MEM_DATA is one address for two registers: a write sets the data to be written, and a read returns
the data of the last completed read.

Busy is set by the MEM_CTRL write at E1 and stays set until the access is done. A write is done in
the cycle it is granted the SRAM. A read is done when its data is in MEM_DATA, three cycles after
its grant. Without a competing request the grant comes in the cycle after E1, so a read of
MEM_CTRL sampled at the port three cycles or more after the MEM_CTRL write sees busy clear.

- A MEM_CTRL write with both bits set does only the write, and one with neither bit set has no
  effect.
- A MEM_CTRL write while busy is ignored.
- A command to memory 3 is ignored and does not set busy.
- The access goes to the memory and entry that MEM_ADDR holds when MEM_CTRL is written. A write
  stores MEM_DATA as it stands in the cycle of its grant.

Resources used by two requesters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM has one port for function and one for BIST. Where requests meet on a functional port,
the outcome is fixed as follows.

=================================== =========================================================
Requests that meet                  Outcome
=================================== =========================================================
Steering read and software access   The steering read is granted. The software access waits
on a model SRAM                     for the next cycle without a steering read. Steering reads
                                    come in short bursts at epoch boundaries, so the wait is
                                    at most a few cycles.
Software write to entry e + 1 and   The steering read returns the old value. The write
steering read of it in one cycle    follows in a later cycle.
Dump write and record read of the   The dump write is granted, and the record read waits.
waveform buffer
Dump write or record read, and      The dump write, then the record read, is granted. The
software access to the waveform     software access waits.
Any functional access and MBIST     Blocked while MBIST holds the channel (see
                                    `MBIST collar`_). Software accesses and record reads
                                    wait. Steering reads and dump writes are lost.
=================================== =========================================================

A read of an SRAM returns its data two cycles after the cycle in which the access is granted.
Steering is never kept waiting, so its data comes back two cycles after its request.

Observable record
-----------------

The channel builds one record for each epoch when the Kalman filter has finished that epoch. A
filter reset (CTRL.kf_reset or the start of a session) during the filter's run of an epoch ends
the run, and the record of that epoch is still built, with the Kalman words at their initial
values. The record is made of 5 header words followed by ``LAGS`` waveform words, one for each lag in order
from lag 0, and ``obs_last`` marks the final word.

Header words
~~~~~~~~~~~~

====== ========= =================================================================
Word   Bits      Field
====== ========= =================================================================
0      [63:62]   Channel id, driven 0 by the channel and filled in by the packer
\      [61]      lost: one or more records were dropped since the previous record
\      [60]      window_error raised for the epoch
\      [59]      model_underrun raised for the epoch
\      [58]      missing_strobe: the epoch was closed at EPOCH_LIMIT
\      [57]      cycle_slip flagged by the unwrap for the epoch
\      [56]      weak: the epoch was weak
\      [55:40]   LOSS_COUNT as it stands when the record is captured
\      [39:26]   Zero
\      [25:17]   Epoch index e of the record, modulo 512
\      [16:0]    Samples in the epoch, 1 to 65536
1      [63:56]   Peak lag, 0 to LAGS - 1
\      [55:49]   Zero
\      [48:24]   Peak magnitude: CORDIC magnitude of the peak lag, as compared with MAG_THRESHOLD
\      [23:12]   Zero
\      [11:0]    CORDIC phase
2      [63:56]   Zero
\      [55:32]   Unwrapped phase
\      [31:0]    Carrier NCO phase at the end of the epoch
3      [63:32]   Kalman phase
\      [31:0]    Kalman frequency
4      [63:32]   Kalman frequency rate
\      [31:0]    Kalman innovation (residual)
====== ========= =================================================================

Waveform words
~~~~~~~~~~~~~~

====== ========= =================================================================
Word   Bits      Field
====== ========= =================================================================
5 + k  [63:56]   Lag index k
\      [55:48]   Epoch index e, bits [7:0]
\      [47:24]   I sum of lag k, 24-bit two's complement
\      [23:0]    Q sum of lag k, 24-bit two's complement
====== ========= =================================================================

The waveform words are read from the waveform buffer, which keeps the lag sums of the last
floor(256 / LAGS) epochs, so they are those of epoch e.

The fields of epoch e are taken when the Kalman filter finishes it, from unit outputs that hold
until the next epoch's results or a clear (see the datapath arithmetic, section Unwrap). The record
is therefore exact for epochs of at least the minimum length given in the estimation arithmetic
(2,000 samples).

Handshake
~~~~~~~~~

``obs_ready`` is a grant. Because both sides register the boundary, the channel sees
``obs_ready`` one cycle late, and the transfer rule counts that delay: a word is taken in every
cycle in which ``obs_valid`` is high and ``obs_ready`` was high in the cycle before, both at the
channel's ports.

1. When a record is pending, the channel drives ``obs_valid`` high with word 0 on ``obs_data``
   and holds them while no grant is seen.
2. The packer raises ``obs_ready`` only while it sees ``obs_valid`` and has room for a whole
   record of 5 + ``LAGS`` words in its fill buffer.
3. The packer keeps ``obs_ready`` high until it has received the word marked ``obs_last``, and
   then lowers it.
4. Once word 0 is taken, the channel sends the other words in order. ``obs_valid`` can go low
   between words when a waveform read waits for the SRAM, and the packer then keeps waiting with
   ``obs_ready`` high. The header words always follow word 0 without a gap.
5. After the last word the channel drops ``obs_valid`` and raises it for the next record only
   after it has seen ``obs_ready`` low.

In the packer's terms, a word arriving at its input register is taken if the packer's own
``obs_ready`` was high two cycles before. A record that has started is always completed, so the
packer never receives a partial record.

Start and drop rule
~~~~~~~~~~~~~~~~~~~

The channel holds one record ready to send. When the Kalman filter finishes epoch e, the record of
epoch e is captured into the header registers, where it stays until it is sent or replaced. The
capture is made at the edge that ends the kf_valid cycle, and on an idle port ``obs_valid`` rises
at the next edge. With ``LAGS`` = 12 this is 561 cycles after the strobe that closes a measured
epoch, 245 after one that closes a weak epoch, and 5 cycles after a CTRL.kf_reset write that ends
a filter run.

- If the previous record is pending and has not started (word 0 not taken), it is dropped whole.
  LOSS_COUNT is incremented, STATUS.record_lost is set, and the record of epoch e carries the lost
  flag and the incremented count. Where word 0 of the dropped record is already shown,
  ``obs_valid`` stays high, and ``obs_data`` changes to word 0 of epoch e at the edge that
  captures the record of epoch e.
- If the previous record has started and is still sending its header words, the capture waits
  until they are sent, at most four cycles.
- If the previous record is sending its waveform words, the record of epoch e is captured at once
  and becomes pending when the previous one ends.

The lost flag and the loss count therefore appear in the first record that is sent after a drop.

Waveform read timing
~~~~~~~~~~~~~~~~~~~~

The header words follow word 0 in consecutive cycles. Each waveform word is read from the SRAM
while the record is sent, one read at a time, so ``obs_valid`` is low for two cycles before every
waveform word. It stays low longer while a dump write (``LAGS`` cycles after every epoch) or an
MBIST run holds the SRAM. A record of ``LAGS`` = 12 therefore takes 41 cycles from word 0 to its
last word when nothing competes.

MBIST collar
------------

The MBIST controller in the top drives the ``mbist_*`` ports of all four channels. The collar in
the channel turns them into the BIST port signals of its three SRAMs, which are tested together:
the same command goes to all three, with the background bit replicated over each word.

========================== ====================================================
Event at the port          Effect
========================== ====================================================
mbist_en rises in cycle r  Functional SRAM accesses are blocked from cycle r + 2,
                           and A_BIST_EN of the three SRAMs rises in cycle r + 3
mbist_en falls in cycle f  A_BIST_EN falls in cycle f + 3, and functional
                           accesses are free again from cycle f + 5
Command in cycle p         Reaches the SRAM pins in cycle p + 2. It is carried
                           out only if mbist_en was high in cycles p - 3 to p
Read with mbist_cmp in p   Its data is compared with mbist_expect replicated in
                           cycle p + 4, and a mismatch sets the fail bit, seen at
                           mbist_fail from cycle p + 6
mbist_clear in cycle c     Fail bits are clear at mbist_fail from cycle c + 3,
                           unless a mismatch is found in the same cycle
========================== ====================================================

The guard keeps A_MEN and A_BIST_MEN low in the cycle before, the cycle of and the cycle after
every change of A_BIST_EN. A command that falls into the guard is dropped with its compare. The
controller waits 8 cycles after raising ``mbist_en`` before its first command and 8 cycles after
its last command before lowering it, so no command of a normal run is dropped.

====== ========================================
Bit    mbist_fail
====== ========================================
0      Delay model, 256x32
1      Phase model, 256x64
2      Waveform buffer, 256x48
====== ========================================

A reset in the middle of a run clears the commands at once, and A_BIST_EN falls at the next rising
edge of ``core_clk``, so the guard holds through a reset as long as the clock runs. The SRAM
contents are lost by MBIST, and software reloads the models afterwards. A wrapper assertion checks
the guard at every SRAM in every simulation.

Test mode
---------

In test mode the SRAM enables are held low inside the wrappers, so shifting never writes an
array, and the read data register of each SRAM loads a registered copy of the SRAM's data, address
and enable inputs in place of the SRAM output. No SRAM output then reaches a scan cell in capture.
Every clock gate takes ``scan_en`` as its test enable.
