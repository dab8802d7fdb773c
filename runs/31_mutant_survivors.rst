=======================================
Run 31: the channel's surviving mutants
=======================================

Commands, from the repository's root::

   signoff run signoff/pat_channel.toml --only bench,coverage,mutants -j 2 --out build/mut/so_ch
   signoff run signoff/vortex_pat.toml --only bench,coverage,mutants -j 2 --out build/mut/so_top2

The channel's mutant draw on the frozen RTL passed both bars, 26 of 30 and 16 of 20, with eight
survivors. The bench was sharpened with two checks, and the RTL was not changed. Both runs use
the same draw as before, so the survivor numbers compare directly.

.. list-table::
   :header-rows: 1
   :widths: 8 37 35 20

   * - Mutant
     - Change
     - What it breaks, seen from the top
     - After
   * - 2
     - Bit 3 of the waveform buffer's address inverted at every functional access
       (``u_mem_arbiter``)
     - Functional and BIST accesses no longer meet on one entry
     - caught, ``test=mbist``
   * - 13
     - The phase model's BIST memory enable not held low by ``test_mode``
     - A BIST write under ``test_mode`` reaches the array
     - caught, ``test=mbist``
   * - 21
     - ``obs_last`` set instead of held while a word waits (``u_obs_stream``)
     - Nothing, see below
     - survives
   * - 29
     - LOSS_COUNT saturates at 0xFEFF instead of 0xFFFF
     - LOSS_COUNT after 65,279 drops
     - survives
   * - 93
     - A taken word does not free the record port's register
     - Every word after word 0 waits one more cycle, so a record takes 57 cycles, not 41
     - caught, ``test=underrun``
   * - 103
     - The port register of ``mbist_ren`` stuck at 0
     - No BIST read is made or compared
     - caught, ``test=mbist``
   * - 106
     - ``obs_valid`` cleared instead of held while a word waits (``u_obs_stream``)
     - Nothing, see below
     - survives
   * - 107
     - The collar's ``command_ok`` stuck at 0
     - No BIST command reaches the macros
     - caught, ``test=mbist``

Tests added
-----------

**Record spacing on the stream** (every run that sends records). Channels whose epochs close on
the same sample finish their filters in the same cycle, so the second record waits while the first
is received. The interface gives 41 cycles (5 + 3 x ``LAGS``) from word 0 to the last word, and the
packer's turn (swap, grant, and ``obs_ready`` seen two cycles late) adds 4. The bench notes the cycle
of each record's first word on ``m_axis`` and checks that two such records leave at most 45 cycles
apart, provided ``m_axis_tready`` never fell between them and neither record is weak or flagged.
The workload run fails if it times no pair. All 12 runs together timed 217 pairs, the longest 45 cycles
apart. Mutant 93 gives 61.

**MBIST stopped by ``test_mode``** (``test=mbist``). After the aborts by ``trst_n`` and
``core_rst_n``, the bench starts a new run and raises ``test_mode`` for two core cycles, 520 cycles
after the TAP update, in channel 0's element M1 (r0 w1 upward). In test mode the macros' enables
are held low and the read data registers load the bypass copy, and the run bit's synchronizer input
is held low, so the run stops. Before the run, MEM_DATA is set to 0x5555_5555_5555_5555 so that the
bypass copy matches no background. The bench then checks:

- MBIST_STATUS reads 0x1c: stopped, not done, and the three fail bits of channel 0 set by the read
  compared under the pulse,
- entries 112 to 143 of all three memories, read through MEM_ADDR and MEM_CTRL, show the same
  pattern: ones, the one entry whose write fell under the pulse still at 0, ones from the commands
  already on their way, then zeros.

The pattern in every memory is ``11111111111111101000000000000000``. Mutant 2 moves the hole of
the waveform buffer by 8 entries, 13 removes it from the phase model, 103 leaves the fail bits at 0,
and 107 leaves every memory unwritten. If the controller's timing moves the hole out of the window,
the check fails rather than passing.

Each new check was seen to fail on a copy of the RTL with the mutant written in by hand, before the
sign-off runs (the build in ``build/mut/sim``).

Results
-------

The channel's figures before come from its whole sign-off run on the same RTL. The top's come
from the same three checks run with the bench before this change, on the top's current RTL (the
code generators' carry register).

.. list-table::
   :header-rows: 1

   * - Check
     - pat_channel before
     - pat_channel after
     - vortex_pat before
     - vortex_pat after
   * - bench (12 runs)
     - pass, 11.6 s
     - pass, 13.1 s
     - pass, 10.6 s
     - pass, 12.7 s
   * - lines
     - 99.67%
     - 99.67%
     - 99.68%
     - 99.68%
   * - branches
     - 98.90% (538 of 544)
     - 99.63% (542 of 544)
     - 98.96% (855 of 864)
     - 99.42% (859 of 864)
   * - mutants, all modules
     - 26 of 30
     - 28 of 30
     - 26 of 30
     - 26 of 30
   * - mutants, control logic
     - 16 of 20
     - 19 of 20
     - 18 of 20
     - 18 of 20

The channel's mutant lines after (``build/mut/so_ch``)::

   PASS  mutants      2 of 2 items passed, 800 s
           all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 2 set aside)
           control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
           note: survivor 21 (all): rtl/channel/pat_obs_stream.sv:304: u_obs_stream.obs_last stuck at 1 ...
           note: survivor 29 (all): rtl/channel/pat_obs_stream.sv:134: bit 8 of a constant inverted ...
           note: survivor 106 (control): rtl/channel/pat_obs_stream.sv:299: the value after ...

The ``test_mode`` pulse also reaches four branches that no run reached before, the bypass of the
reset synchronizers and the bypass load of the SRAM wrappers. The two branches left are the
default arms of two case statements.

Survivors that remain
---------------------

- **21 and 106** change ``obs_last`` and ``obs_valid`` only in cycles in which the channel holds a
  word that the packer has not taken. Once the packer has granted a record it keeps ``obs_ready``
  high until the last word, so every word of a record is taken in its first cycle, and ``obs_last``
  is read only together with a taken word. No port of ``vortex_pat`` changes. At the channel's
  own ports both are visible, but the channel is tested where it stands and the bench does not
  reach inside ``dut``.
- **29** needs 65,279 dropped records. One record is captured per Kalman run, so at the
  specification's minimum epoch of 2,000 samples that takes about 131 million core cycles, near
  0.9 s of core time and some 40 minutes of simulation, where all bench runs together must stay
  under 40 s. LOSS_COUNT
  saturation stays untested, as run 03 recorded.

The top's own draw holds none of the eight, and its verdicts are the same before and after. Its
survivors are a bit of the code generators' pending sum (``pat_code_gen.sv:97``), two bits of the
SRAM wrappers' bypass copy, the collar's ``command_ok`` stuck at 1, the compare enable of the top
buffers (``pat_mbist_ctrl.sv:303``) and ``capture_wait`` in the record stream
(``pat_obs_stream.sv:117``). With 26 of 30 the top meets its bar of 85% with no mutant to spare.

Weaknesses
----------

- The MBIST check reads the fail bits of an aborted run. The test description calls them not
  meaningful, in the sense that they do not describe the macros. The bench expects them from the
  collar's compare rule and the bypass copy, both given in the interface.
- The ``test_mode`` pulse runs in ``make check-mbist`` and in the sign-off's netlist simulations
  as part of ``test=mbist``. Neither was run here.
- The spacing check covers only pairs of clean records closed on one sample with the stream never
  stalled. Records with weak or flagged epochs, and the runs with ``m_axis_tready`` held low, are
  not timed.

The top's survivors
-------------------

Commands, from the repository's root::

   signoff run signoff/vortex_pat.toml --only bench,coverage,mutants -j 2 --out build/mut2/so_top
   signoff run signoff/pat_channel.toml --only bench,coverage,mutants -j 2 --out build/mut2/so_ch

The top's draw left six survivors at 26 of 30 and 18 of 20. Two more checks were added to the
bench, and the RTL was not changed. The draw is the same as before, so the numbers compare directly.

.. list-table::
   :header-rows: 1
   :widths: 8 37 35 20

   * - Mutant
     - Change
     - What it breaks, seen from the top
     - After
   * - 1
     - Bit 1 of the rate inverted in the pending phase plus twice the rate (``gen_code[1]``)
     - The chip step on the second sample after an apply, when that sum lies within 4 LSB of 2^32
     - caught, ``test=workload``
   * - 12
     - Bit 29 of the waveform buffer's bypass copy stuck at 0 (``u_ch0``)
     - One bit of the copy read in ``test_mode``
     - survives
   * - 25
     - Data bit 27 left out of the delay model's bypass copy (``u_ch0``)
     - One bit of the copy read in ``test_mode``
     - survives
   * - 27
     - The collar's ``command_ok`` stuck at 1 (``u_ch0``)
     - Nothing, see below
     - survives
   * - 90
     - The compare of the top buffers' read data never enabled (``u_mbist``)
     - Fail bits 12 and 13 are never set
     - caught, ``test=mbist``
   * - 94
     - ``capture_wait`` stuck at 0 (``u_ch0.u_obs_stream``)
     - A capture that meets the header words of the record before it is lost, and not counted
     - survives

Tests added
-----------

**MBIST stopped by ``test_mode`` in the top group** (``test=mbist``). After the pulse in channel
0's group, the bench starts another run and raises ``test_mode`` for two core cycles 1,036 cycles
into the top group, in element M2 (r1 w0 upward). Both buffers' read data registers then load the
bypass copy of the packer's idle port, which after a reset is not all ones, so the reads compared
under the pulse fail. The bench checks that MBIST_STATUS reads 0x1 in the top group before the
pulse and 0xc000 after it: stopped, not done, both buffer bits set and no channel bit. Mutant 90
leaves it at 0.

**Code NCO on a chip boundary** (``test=workload``). Each generator's rate has bit 1 cleared and
its phase set to -2 x rate - 1, so the phase reaches 2^32 - 1 on the second sample after the apply,
one LSB short of a chip step. The model and the RTL agree on every record. Mutant 1 works the carry
out from a rate 2 LSB too large and steps one chip early, so the channel's records and OBS
registers no longer match the model.

Each check was seen to fail on a copy of the RTL with the mutant written in by hand (the build in
``build/mut2/sim``), and all 12 runs pass on the unchanged RTL.

Results
-------

The figures before come from the same three checks run with the bench before this change
(``build/mut/so_ch`` and ``build/mut/so_top2``).

.. list-table::
   :header-rows: 1

   * - Check
     - pat_channel before
     - pat_channel after
     - vortex_pat before
     - vortex_pat after
   * - bench (12 runs)
     - pass, 13.1 s
     - pass, 10.4 s
     - pass, 12.7 s
     - pass, 11.7 s
   * - lines
     - 99.67%
     - 99.67%
     - 99.68%
     - 99.68%
   * - branches
     - 99.63% (542 of 544)
     - 99.63% (542 of 544)
     - 99.42% (859 of 864)
     - 99.42% (859 of 864)
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 18 of 20
     - 19 of 20

The top's mutant lines after (``build/mut2/so_top``)::

   PASS  mutants      2 of 2 items passed, 1052 s
           all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 12 (all): rtl/common/pat_sram_256x48.sv:61: u_ch0.u_waveform.bypass_d[29] ...
           note: survivor 25 (all): rtl/common/pat_sram_256x32.sv:61: u_ch0.u_delay_model.wdata[27] ...
           note: survivor 27 (all): rtl/channel/pat_mbist_collar.sv:62: u_ch0.u_mbist_collar.command_ok ...
           note: survivor 94 (control): rtl/channel/pat_obs_stream.sv:117: u_ch0.u_obs_stream.capture_wait ...

The channel's survivors are the same three as before (21, 29 and 106).

Survivors that remain
---------------------

- **12 and 25** change one bit of a bypass copy. The specification says that the copy holds the
  data inputs folded with the address and enables, but not which input goes to which bit, so an
  expected value would come from the RTL alone. The copy is seen at the ports only through a
  software read made under ``test_mode`` or an MBIST compare in which the copy matches the
  background in every other bit, and both need that map. The scan test covers these bits.
- **27** lets a BIST command through outside the guard. The controller raises ``mbist_en`` 8
  cycles before its first command and lowers it 8 cycles after its last, an abort stops the
  commands before the enable falls, and the collar and the controller share ``core_rst_n``. No
  command ever reaches the collar within the 3 cycles in which ``command_ok`` differs from
  ``mbist_en``, so no port of ``vortex_pat`` changes. The rule is visible only at the channel's
  own ports.
- **94** needs channel 0's record to be granted within the 4 cycles before the next record's
  capture. The grant search in ``test=backpressure`` finds the boundary between a dropped and a
  sent record, but channel 0's grant lands either after the capture or well before it, because
  the packer's round robin puts the other channels' waiting records ahead of it. With the mutant
  written into all four channels the search meets the window in channels 0, 2 and 3 and the run
  fails. With channel 0 alone it never does (``build/mut2/sim/log_m94b_backpressure.log``). A search
  with the other channels disabled would put channel 0's grant first and should reach it.

Weaknesses of the new checks
----------------------------

- The top group's check expects both buffer bits from a copy of the packer's idle port that is not
  all ones. That holds after a reset with no record written, which is how ``test=mbist`` runs it,
  but the interface does not fix the copy's value.
- The code NCO boundary is set only in ``test=workload``, and only for the no-carry side of it.
- ``make check-mbist`` and the sign-off's netlist simulations, which also run ``test=mbist``, were
  not run with the new pulse.
