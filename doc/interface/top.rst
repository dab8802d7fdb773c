Top level
=========

The top level ``vortex_pat`` holds the four channels ``u_ch0`` to ``u_ch3`` and the units that
serve them: the sample input with its four code generators, the APB3 slave and its bridge to the
core clock, the top registers, the observable packer with its two ping-pong buffers, the MBIST
controller and the TAP. Every unit runs on ``core_clk`` except the pclk half of the APB slave and
the TAP. The channels are instantiated without a parameter override.

Ports
-----

.. list-table:: Ports of vortex_pat
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``tck``
     - in
     - 1
     - Test clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous assertion
   * - ``smp_data``
     - in
     - 8
     - Sample, I in [7:4] and Q in [3:0], each 4-bit two's complement
   * - ``smp_valid``
     - in
     - 1
     - Sample valid
   * - ``smp_epoch``
     - in
     - 1
     - First sample of an epoch (the strobe), meaningful with ``smp_valid``
   * - ``smp_ready``
     - out
     - 1
     - High whenever the core is out of reset
   * - ``m_axis_tdata``
     - out
     - 64
     - Record word
   * - ``m_axis_tvalid``
     - out
     - 1
     - Word valid
   * - ``m_axis_tready``
     - in
     - 1
     - Word taken
   * - ``m_axis_tlast``
     - out
     - 1
     - Last word of a record
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - APB byte address
   * - ``pwdata``
     - in
     - 32
     - APB write data
   * - ``prdata``
     - out
     - 32
     - APB read data
   * - ``pready``
     - out
     - 1
     - APB ready
   * - ``pslverr``
     - out
     - 1
     - APB error
   * - ``tms``, ``tdi``
     - in
     - 1
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, tied low in the RTL until the chains are stitched

Inputs are registered at the port in their own clock domain and outputs come from flops, apart
from ``scan_en`` and ``test_mode``, which go straight to the channels, the reset synchronizers, the
SRAM wrappers and the clock gates.

Sample input and code generators
--------------------------------

A sample is accepted at a rising edge of ``core_clk`` where ``smp_valid`` and ``smp_ready`` are
both high. ``smp_ready`` rises at the fifth rising edge of ``core_clk`` after ``core_rst_n`` rises
(one edge after the top's core logic is released, four edges after the pin, in the same cycle as
the channels) and stays high until the next core reset, so the sample stream is never stalled
outside reset. An accepted sample
with ``smp_epoch`` high is a strobe. The top counts the accepted strobes in the 16-bit
``EPOCH_COUNT``, which wraps and is cleared by the core reset.

The accepted sample is held in the port register for one cycle. In that cycle each generator
produces the code chip for the sample, and at the next edge the sample, its strobe, the chip and
the generator's ``code_load`` are registered into a separate fan-out register for each channel. A
sample accepted at edge n therefore appears at the channel ports from edge n+1 and is taken by the
channels at edge n+2. Every channel receives the same sample stream, and its ``code_chip`` and
``code_load`` come from its own generator k.

Gold code
~~~~~~~~~

Each generator holds two 10-bit shift registers G1 and G2, in which bit i holds stage i+1 (bit 0
is stage 1, bit 9 is stage 10). One step of the code moves every stage up by one and loads stage 1
with the feedback:

.. list-table:: Code registers
   :header-rows: 1
   :widths: 15 45 40

   * - Register
     - Feedback into bit 0
     - Start of the period
   * - G1
     - ``g1[2] ^ g1[9]``
     - all ones
   * - G2
     - ``g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]``
     - ``G2_INIT``

The chip is ``g1[9] ^ g2[9]``. The channel port ``code_chip`` carries it directly, so 0 means +1
and 1 means -1. Chip index k of the 1023-chip period is the pair of states reached after k steps
from the start of the period. Both registers have a period of 1023 steps, so the code repeats
without a separate chip counter.

Code NCO
~~~~~~~~

Each generator has a 32-bit phase in which 2^32 is one chip. For every accepted sample the
generator first outputs the chip of its current state, then adds ``CODE_RATE`` to the phase. When
the addition carries out of bit 31, the code takes one step. Samples that are not accepted change
nothing. ``CODE_RATE`` is therefore the chip rate divided by the sample rate, times 2^32 (for
example 107,374,182 for 1.023 Mchip/s at 40.92 Msps). A rate of 2^32 or more cannot be written, so
the code advances at most one chip per sample.

After the core reset the active state of every generator is G1 = G2 = all ones, phase 0 and rate
0, so the chip stays constant until a set is applied.

Queued update
~~~~~~~~~~~~~

Software never writes the running generator. It writes a pending set (``G2_INIT``, ``CODE_RATE``,
``CODE_PHASE``, ``CHIP_INDEX``, ``OFFSET`` and ``APPLY_EPOCH``) and then writes 1 to ``ARM``. The
write to ``ARM`` starts a search in which a second pair of shift registers is set to the start of
the period and stepped ``CHIP_INDEX`` times, one step per cycle. A strobe can apply the set from
``CHIP_INDEX`` + 3 core cycles after the ``ARM`` write, at most 1,026 cycles. ``ARM`` reads 1 from
the write on.

The set applies at the first accepted strobe, after the search has finished, whose new count
(``EPOCH_COUNT`` + 1) equals ``APPLY_EPOCH``. At that sample:

* the sample gets the chip at ``CHIP_INDEX`` of the new code, so the set describes the generator
  exactly at the strobe sample,
* the phase becomes ``CODE_PHASE`` + ``CODE_RATE``, and the code takes one step if that sum carries,
* ``CODE_RATE`` becomes the active rate,
* ``code_load`` to channel k is high with that sample, and the channel makes its pending coarse
  offset active from that sample on,
* ``ARM`` returns to 0.

``OFFSET`` is part of the set only as far as the channel is concerned. A write to ``OFFSET`` is also
written, with the same data and in the same cycle, to ``OFFSET_NEXT`` of channel k, which the
channel makes active at its next ``code_load``. The generator itself does not use the offset, so
``CHIP_INDEX`` and ``CODE_PHASE`` must already describe the delayed code.

A strobe count counts only the strobes actually received. After a missing strobe the set applies
one epoch later than planned, so software must check ``EPOCH_COUNT`` and re-arm. Write ``ARM`` at
least 1,100 core cycles (7.9 us) before the strobe at which the set must apply. A strobe with the
matching count that arrives during the search does not apply the set, which then stays armed until
the count matches again, 65,536 strobes later.

Outcome where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Generator update against strobe
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write to any register of the pending set while ``ARM`` is 1
     - The generator is disarmed. Write the set again and re-arm, so that the set that applies is
       always the one present at the ``ARM`` write.
   * - A write of 0 to ``ARM``
     - The generator is disarmed and the search is stopped.
   * - A write of 1 to ``ARM`` while armed
     - The search starts again from the start of the period.
   * - A register write in the same cycle as the strobe that applies the set
     - The set applies with the values from before the write. The write then takes effect and,
       since it disarms, leaves ``ARM`` at 0 (or arms a new search for a write of 1 to ``ARM``).
   * - An accepted strobe that matches ``APPLY_EPOCH`` during the search
     - The set is not applied.
   * - Two strobes in consecutive samples
     - Each increments ``EPOCH_COUNT``, and each is compared with its own new count.

APB3 slave
----------

The slave follows APB3 (AMBA 3 APB) with 32-bit data. Every register is in the core domain, so
each transfer crosses to ``core_clk`` through a four-phase request and acknowledge handshake, and
the transfer is extended with wait states until the answer returns. Errors that need no core
register are answered in ``pclk``.

Address map
~~~~~~~~~~~

.. list-table:: APB address map
   :header-rows: 1
   :widths: 25 75

   * - Byte address
     - Block
   * - 0x000 to 0x0FF
     - Top registers
   * - 0x100 to 0x1FF
     - Channel 0, register word address ``reg_addr`` = ``paddr[7:2]``
   * - 0x200 to 0x2FF
     - Channel 1
   * - 0x300 to 0x3FF
     - Channel 2
   * - 0x400 to 0x4FF
     - Channel 3
   * - 0x500 to 0xFFF
     - Unmapped

A top register address that is not listed below reads 0 and ignores writes, without an error.
Within a channel every word address is passed to the channel, which answers as its own register
map states.

Transfer timing
~~~~~~~~~~~~~~~

The slave registers ``pready``, ``pslverr`` and ``prdata``. It decides on a transfer in its access
phase, at the first rising edge of ``pclk`` at which ``psel`` and ``penable`` are both high and the
bridge is idle. That is normally the edge that ends the first access cycle, and the setup phase
alone starts nothing. The bridge is busy while a transfer is in the core and afterwards until the
core has withdrawn its acknowledge, two to four ``pclk`` cycles after the transfer completed. A
transfer whose access phase starts in that time gets extra wait states.

* An error completes in the cycle after the decision, so with the bridge idle it has exactly one
  wait state. ``pready`` and ``pslverr`` are high, ``prdata`` is 0 and the transfer has no effect.
* Any other transfer raises the request at the decision edge. ``pready`` stays low until the core
  has performed the access and the acknowledge has crossed back, and is then high for exactly one
  cycle with ``pslverr`` low. For a read ``prdata`` carries the register value in that cycle. For a
  write ``prdata`` is 0.

``prdata`` is held until the next transfer completes. ``pready`` is low in every other cycle. With
the clocks at 50 MHz and 140 MHz and the bridge idle when the access phase starts, an access to a
top register completes after 5 to 7 wait states and an access to a channel register after 7 to 9.
Writes to a channel take as long as writes to a top register, since the core acknowledges a channel
write once it has been sent.

A transfer is answered with PSLVERR from the pclk side, without effect, when:

* ``paddr[1:0]`` is not 0,
* ``paddr`` is in 0x500 to 0xFFF,
* the core is in reset as seen in ``pclk``. The core reports itself ready 12 ``core_clk`` edges
  after ``core_rst_n`` rises (four in its two synchronizers and eight more), and the pclk side sees
  the change two ``pclk`` edges later, so PSLVERR is answered from at most two ``pclk`` edges after
  ``core_rst_n`` falls until about 126 ns after it rises.

A transfer that is waiting for the core when the core enters reset completes with PSLVERR within
three ``pclk`` cycles of the reset reaching the pclk side, and ``prdata`` is 0. A write that the core
had already performed is then cleared by that reset, so it has no lasting effect either.

Bridge rules
~~~~~~~~~~~~

* The pclk side raises the request only while it sees the acknowledge low.
* The core side takes a request only after it has seen the request low at least once since its
  own reset. A request left high across a core reset is therefore ignored until it has been
  withdrawn and raised again.
* The address, write data and read data holding registers have no reset and change only when a
  new transfer loads them. A reset of one domain can therefore never change data that the other
  domain is about to sample.
* After ``presetn`` is released the pclk side waits three ``pclk`` cycles for its synchronizers to
  refill, and then for the acknowledge to be low, before it takes a transfer. A transfer presented
  in that time gets wait states and is then served normally.
* In ``test_mode`` the inputs of both handshake synchronizers are held low, so no flop captures
  data launched by the other clock in capture.

Top registers
-------------

Every top register is a core-domain register and is cleared by the core reset. Access types are
RW (read and write), RO (read only, writes ignored) and W1C (write 1 to clear).

.. list-table:: Top register map
   :header-rows: 1
   :widths: 12 18 12 10 48

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x000
     - ``ID``
     - [31:0]
     - RO
     - 0x5041_0001, design identifier and version 1
   * - 0x004
     - ``CTRL``
     - [0]
     - RW
     - ``packer_enable``, reset 0. While 0 the packer grants no channel, a record already
       started is completed, and buffered records still drain.
   * - 0x008
     - ``STATUS``
     - [0]
     - RO
     - ``axis_overflow``, always 0 because the packer never takes a word without room
   * -
     -
     - [7:4]
     - W1C
     - ``record_lost[k]`` for channel k, set when a record of channel k arrives whose header
       word 0 has its lost flag (bit 61) set
   * -
     -
     - [8]
     - RO
     - ``packer_busy``, high while either ping-pong buffer holds a word, a record is being
       received or the stream output holds a word
   * - 0x00C
     - ``EPOCH_COUNT``
     - [15:0]
     - RO
     - Accepted strobes since the core reset, modulo 65,536
   * - 0x010
     - ``MBIST_STATUS``
     - [0]
     - RO
     - ``running``
   * -
     -
     - [1]
     - RO
     - ``done``, the last run finished all five groups
   * -
     -
     - [15:2]
     - RO
     - ``fail[13:0]``, see the MBIST section
   * - 0x040 + 0x20 k
     - ``G2_INIT`` k
     - [9:0]
     - RW
     - G2 state at the start of the period (selects the PRN), reset 0x3FF
   * - 0x044 + 0x20 k
     - ``CODE_RATE`` k
     - [31:0]
     - RW
     - Phase increment per accepted sample, 2^32 per chip, reset 0
   * - 0x048 + 0x20 k
     - ``CODE_PHASE`` k
     - [31:0]
     - RW
     - Phase within the chip at the strobe sample, reset 0
   * - 0x04C + 0x20 k
     - ``CHIP_INDEX`` k
     - [9:0]
     - RW
     - Chip index at the strobe sample, 0 to 1022, reset 0. A value of 1023 is taken as 0.
   * - 0x050 + 0x20 k
     - ``OFFSET`` k
     - [15:0]
     - RW
     - Coarse code offset in samples, reset 0. Also written into ``OFFSET_NEXT`` of channel k.
   * - 0x054 + 0x20 k
     - ``APPLY_EPOCH`` k
     - [15:0]
     - RW
     - ``EPOCH_COUNT`` value at whose strobe the set applies, reset 0
   * - 0x058 + 0x20 k
     - ``ARM`` k
     - [0]
     - RW
     - Write 1 to arm, 0 to disarm. Reads 1 while the set is pending.

The pending set registers read back the values last written, never the running state of the
generator. A write to ``STATUS`` that clears a bit in the same cycle as that bit is set leaves it
set.

Observable packer
-----------------

Record stream from the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel offers one record per epoch on ``obs_data``, ``obs_valid``, ``obs_ready`` and
``obs_last``, with the handshake of the channel's record format: a word is taken in every cycle in
which ``obs_valid`` is high and ``obs_ready`` was high in the cycle before, both at the channel
ports. The packer therefore counts a word in its input register as taken when its own
``obs_ready`` flop was high two cycles before.

* The packer raises ``obs_ready`` to one channel at a time (the grant), and only while the fill
  buffer has room for a record of the largest size a channel can have, 29 words (5 header words
  and 24 lags), and its record list has a free entry.
* The packer raises ``obs_ready`` only to a channel that shows ``obs_valid``. Once raised,
  ``obs_ready`` stays high until the packer has registered the word with ``obs_last``, and it is
  then low for at least one cycle.
* A channel that shows ``obs_valid`` keeps it high until the first word of the record is taken.
  It may replace the waiting record with a newer one (the drop rule of the channel) but never
  withdraws it.
* After its word with ``obs_last``, a channel keeps ``obs_valid`` low until it has seen
  ``obs_ready`` low. A new record therefore always starts on a new grant.

The packer writes bits [63:62] of the first word of every record with the channel number k and
keeps the other bits as the channel sent them.

Ping-pong buffers
~~~~~~~~~~~~~~~~~

Two 256x64 buffers (``u_buffer0`` and ``u_buffer1``) take turns. One is filled with whole records
while the other drains to the AXI4-Stream. The fill buffer is written from address 0 upwards and
the packer keeps a list of the address of the last word of each record in it, up to 16 records.
Grants go round robin: after a record of channel k, the first channel after k, in the order k+1,
k+2, k+3, k (modulo 4), that shows ``obs_valid`` is granted next. At most one record is being
received at a time.

The buffers swap when all three hold:

* the draining buffer is empty, that is, every word in it has been read out,
* the fill buffer holds at least one whole record,
* no record is being received.

After the swap the full buffer drains from address 0 and the empty one fills from address 0. No
grant is given in the cycle of a swap.

.. list-table:: Ping-pong outcome where requests meet
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Swap condition met while a drain is in progress
     - The drain finishes first. The swap happens in the cycle after the last word has been read
       from the draining buffer.
   * - Draining buffer empty while a record is being received
     - The swap waits until the record's last word has been written.
   * - Fill buffer without room for a 29-word record
     - No grant is given. The channels keep their records waiting and drop them by their own
       rule until the buffers swap.
   * - Swap and grant possible in the same cycle
     - The swap happens first, and the grant goes to the new fill buffer in a later cycle.

AXI4-Stream
~~~~~~~~~~~

The drain reads the buffer at up to one word per cycle into a four-word output queue whose head
is the output register, so ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` come from flops
and ``m_axis_tready`` may fall in any cycle. The stream follows AXI4-Stream: a word moves at each
rising edge with ``m_axis_tvalid`` and ``m_axis_tready`` high, and a word that is shown stays shown,
unchanged, until it moves. ``m_axis_tlast`` marks the last word of each record. Records leave in the
order in which they were received. With ``m_axis_tready`` held high, a buffer drains at one word per
cycle.

While the core is in reset ``m_axis_tvalid`` is low. The core reset discards every buffered record,
so a record that was partly sent is cut off without its ``m_axis_tlast``. The receiver of the stream
must be reset together with the core.

During the MBIST group of the top buffers (see below) the packer gives no grant and reads no
buffer. The test overwrites both buffers, so start MBIST only while ``CTRL.packer_enable`` is 0 and
``STATUS.packer_busy`` is 0.

Channel register bus
--------------------

The core side of the bridge drives the register bus of the addressed channel from flops in the
top: ``reg_sel`` for one cycle, with ``reg_write``, ``reg_addr`` (``paddr[7:2]``) and ``reg_wdata``.
A write is then complete. For a read the top registers ``reg_rdata`` of that channel at every edge
and takes its copy at the fourth edge after the channel has sampled ``reg_sel``, one edge after
the data is valid under the channel's fixed read latency of 3 cycles. Only one access is on the
bus at a time.

MBIST
-----

The MBIST controller runs March C- on the core clock, started from the TAP. It tests the 14 macros
in five groups, one after the other: the three macros of channel 0, of channel 1, of channel 2,
of channel 3, and then the two ping-pong buffers of the top. The macros of a group are tested at
the same time, with the same command, through their BIST ports (``A_BIST_EN`` and the ``A_BIST``
pins). Run MBIST only with every channel disabled (``CTRL.enable`` = 0 in each channel) and the
packer idle. MBIST overwrites every macro, so software reloads the models afterwards.

March C-
~~~~~~~~

.. list-table:: March C- elements
   :header-rows: 1
   :widths: 15 20 20 45

   * - Element
     - Order
     - Operations
     - Cycles
   * - M0
     - either (up)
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
     - either (up)
     - r0
     - 256

Up is address 0 to 255 and down is 255 to 0. One operation is started per cycle, and both
operations of an address follow each other, so an element takes two cycles per address and the
six elements take 2,560 cycles. The background bit (0 or 1) is replicated over the word. Every
read is compared with the expected background.

For a channel group the controller drives that channel's ``mbist_en`` and broadcasts the commands
(``mbist_men``, ``mbist_wen``, ``mbist_ren``, ``mbist_addr``, ``mbist_wdata``, and on reads
``mbist_cmp`` with ``mbist_expect``) from flops in the top. The channel's collar aligns the
compare with its own read pipeline and keeps a sticky fail bit for each macro. For the top group
the controller drives the two buffers' BIST ports itself and compares their read data three cycles
after each read command.

Sequence and run time
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cycles of one group
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle
     - Channel group
     - Top group
   * - 0
     - ``mbist_en`` rises
     - functional buffer accesses blocked
   * - 1
     - ``mbist_clear`` pulse
     -
   * - 4
     -
     - ``bist_en`` of both buffers rises
   * - 8
     - first March command
     -
   * - 12
     -
     - first March command
   * - 2,567 / 2,571
     - last March command
     - last March command
   * - 2,576 / 2,580
     - ``mbist_en`` falls
     - ``bist_en`` falls
   * - 2,584 / 2,588
     - next group starts
     - functional buffer accesses allowed again
   * - 2,592
     -
     - run ends

The controller waits 8 cycles after raising an enable before the first command and 8 cycles after
the last command before lowering it. A complete run takes 4 x 2,584 + 2,592 = 12,928 cycles after
the start is seen in the core, 92.3 us at 140 MHz. ``running`` is high from the start to the end
of the run, and ``done`` is then set. The fail bits are final at least 16 cycles before ``done``
rises.

.. list-table:: MBIST fail bits
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Macro
   * - fail[3k]
     - Delay model (256x32) of channel k
   * - fail[3k+1]
     - Phase model (256x64) of channel k
   * - fail[3k+2]
     - Waveform buffer (256x48) of channel k
   * - fail[12]
     - Ping-pong buffer 0 (``u_buffer0``)
   * - fail[13]
     - Ping-pong buffer 1 (``u_buffer1``)

Start and abort
~~~~~~~~~~~~~~~

The run bit of the TAP's ``MBIST_CTRL`` register crosses to the core through a synchronizer. A run
starts when the core sees the run bit rise, that is, go from 0 to 1 after the core has seen it at
0 since its reset. The start clears ``done`` and the fail bits. A run bit left at 1 across a core
reset starts nothing: write 0 and then 1 to start again.

The run is aborted when the core sees the run bit fall during the run. The TAP clears the run bit
on ``trst_n`` and in Test-Logic-Reset, so both abort a run too. An abort starts no further command,
waits 8 cycles, lowers the enable of the group, waits 8 more cycles and, in the top group, 4 more
before functional access returns. Both enables are low in the cycle before, of and after every
change of ``A_BIST_EN``. An aborted run ends with ``running`` and ``done`` both 0.

``core_rst_n`` ends a run at once. The BIST commands fall with the reset, and the top buffers'
``bist_en`` falls one cycle later, so that both enables are already low when it changes. The
channels' collars handle their own macros in the same way under their own reset.

TAP
---

The TAP follows IEEE 1149.1 for its controller, instruction register and the BYPASS and IDCODE
registers. It has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided, and
their codes select BYPASS. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``, and ``tdo``
changes on the falling edge. ``tdo`` is driven in every state (the pin has no high-impedance state)
and is 0 outside Shift-IR and Shift-DR. Registers shift least significant bit first, from ``tdi``
into the most significant bit.

The instruction register is 4 bits long. Capture-IR loads 0101. A new instruction takes effect on
the falling edge of ``tck`` in Update-IR. Test-Logic-Reset selects IDCODE.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 15 20 10 55

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - IDCODE
     - 32
     - 0x1504_1001: version [31:28] = 1, part number [27:12] = 0x5041, manufacturer [11:1] = 0,
       [0] = 1. No JEDEC manufacturer code is assigned, so that field is 0.
   * - 1000
     - MBIST_CTRL
     - 1
     - [0] run. Capture-DR loads the current run bit, and Update-DR sets it on the falling edge
       of ``tck``.
   * - 1001
     - MBIST_STATUS
     - 17
     - [0] running, [1] done, [15:2] fail[13:0], [16] core out of reset. Capture-DR loads the
       status as synchronized into ``tck``. Update-DR has no effect.
   * - 1111
     - BYPASS
     - 1
     - Capture-DR loads 0
   * - other
     - BYPASS
     - 1
     - As BYPASS

The status crosses into ``tck`` bit by bit through two-flop synchronizers. Read it as a whole once
``done`` is 1, because the fail bits have then been stable for far longer than two ``tck`` cycles.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer in its own clock. In ``test_mode`` the synchronizers are bypassed and the reset pins
drive the flops directly. Each reset below is described with the other two domains running. The
minimum length is the time the pin must stay low, counted in cycles of the reset's own clock,
which must be running.

.. list-table:: Resets of the top level
   :header-rows: 1
   :widths: 12 40 30 18

   * - Reset
     - Clears
     - Keeps running
     - Minimum length
   * - ``core_rst_n``
     - Every ``core_clk`` flop of the top and of the four channels (each channel through a
       synchronizer of the top's and one of its own, so its flops are released two edges after
       the top's): sample input, ``EPOCH_COUNT``, generators and their pending sets, top
       registers, the bus to the channels, the packer with every buffered record, the MBIST
       controller (a run ends) and the core side of the bridge. ``smp_ready`` and
       ``m_axis_tvalid`` are low. SRAM contents are kept but no longer valid.
     - The pclk side of the bridge, which answers PSLVERR, and the TAP, whose status shows the
       core in reset.
     - 16 ``core_clk`` cycles
   * - ``presetn``
     - The pclk side of the bridge: ``pready``, ``pslverr`` and ``prdata`` are low and a transfer in
       progress is abandoned. The holding registers keep their values.
     - The core. A request that the core has already taken is performed, and its acknowledge
       is withdrawn when the core sees the request low.
     - 8 ``pclk`` cycles
   * - ``trst_n``
     - The TAP: Test-Logic-Reset, IDCODE selected, run bit 0.
     - The core, where a running MBIST is aborted cleanly because the run bit falls.
     - 2 ``tck`` cycles

The lengths cover every handshake that a reset must clear:

* ``core_rst_n`` keeps the core's reset state low for at least 28 core cycles (200 ns), longer
  than two ``pclk`` periods and two ``tck`` periods, so the pclk side always sees the reset,
  abandons a waiting transfer and withdraws its request, and the TAP status shows it. Because the
  core reports itself ready only 8 cycles after its synchronizers release, even a reset of a single
  cycle lasts four ``pclk`` periods as seen by the bridge, which therefore never waits for a request
  that a reset has lost.
* ``presetn`` holds the request low for 160 ns. A request that the core has already taken needs at
  most 16 core cycles (114 ns) to be performed, acknowledged and withdrawn, so the acknowledge is
  low again before the pclk side leaves reset.
* ``trst_n`` holds the run bit low for 100 ns, longer than the three core cycles that the core
  needs to see it low.

After each reset ends, an access in the first cycle is handled normally: a sample in the first
cycle with ``smp_ready`` high is accepted, an APB transfer set up in the first ``pclk`` cycle after
``presetn`` rises gets wait states until the bridge is ready, and a TAP operation may start in the
first ``tck`` cycle.

.. list-table:: APB access during a core reset
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Transfer set up while the pclk side sees the core in reset
     - PSLVERR from the pclk side, no effect, ``prdata`` 0.
   * - Transfer waiting for the core when the core reset reaches the pclk side
     - PSLVERR, ``prdata`` 0. A write performed just before the reset is cleared by it.
   * - Core leaves reset while the pclk side still holds the request of an abandoned transfer
     - The core ignores it until it has seen the request low, so the stale transfer is never
       performed.
   * - ``presetn`` during a transfer that the core has taken
     - The core performs it. The answer is discarded and the next transfer waits for the
       acknowledge to fall.
