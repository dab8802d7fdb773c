=========================================================================
Run 36: APB protocol checks, the packer's queue and survivors 21, 29, 106
=========================================================================

Commands, from the repository's root::

   signoff run signoff/vortex_pat.toml --only design,bench -j 2 --out build/h4_top
   signoff run signoff/pat_channel.toml --only design,bench -j 2 --out build/h4_ch
   signoff run signoff/pat_channel.toml --only mutants -j 3 --out build/h4_ch_mut
   signoff run signoff/vortex_pat.toml --only mutants -j 3 --out build/h4_top_mut

The bench gained a check of the APB3 operating states on its own master and a directed session
that passes record words through every word of the packer's output queue. The channel's three
survivors were looked at again. The RTL was not changed by this work.

APB3 operating states
---------------------

The APB master model now checks its own bus at every rising edge of ``pclk`` with ``presetn``
high, after the operating states of the AMBA APB Protocol Specification. The checks are immediate
assertions, so a violation stops the run with a failed assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Rule
   * - ``apb_known``
     - ``psel`` and ``penable`` are never unknown
   * - ``apb_enable_with_select``
     - ``penable`` is high only with ``psel``
   * - ``apb_setup_to_access``
     - SETUP (``psel`` high, ``penable`` low) lasts exactly one cycle and is followed by ACCESS
   * - ``apb_access_held``
     - ACCESS lasts until ``pready`` is sampled high
   * - ``apb_fields_stable``
     - ``paddr``, ``pwrite`` and ``pwdata`` hold from SETUP to the end of ACCESS
   * - ``apb_enable_low``
     - ``penable`` is low in IDLE and in the cycle after a completed transfer

A transfer cut by ``presetn`` is not judged, because the master drops the bus with the reset.
An abandoned transfer (no ``pready`` within 400 cycles) now also fails ``apb_access_held``.

The plusarg ``+apb_fault=KIND`` breaks the first transfer of a run. Each kind was run once with
``+test=registers +seed=12`` and stopped at the first bad edge::

   +apb_fault=setup  Assertion failed in vortex_pat_tb.u_apb.apb_enable_low
   +apb_fault=hold   Assertion failed in vortex_pat_tb.u_apb.apb_fields_stable: ... paddr 004 ..., were 0 000 ...
   +apb_fault=idle   Assertion failed in vortex_pat_tb.u_apb.apb_enable_with_select

No assertion fired in the 12 runs of either level.

The slave now decides on a transfer when ``psel`` and ``penable`` are both high, so an error
answer has one wait state (*Vortex-PAT interface*, section "Transfer timing"). The register run expected none
and failed on the new RTL (``read 500: ... 2 access cycles; expected an error at once``). It now
expects exactly one wait state.

Packer output queue
-------------------

The packer reads up to four words ahead of the stream, into its output register and the
three-word queue ``u_packer.fifo_data_q``. In the session ``packer_fifo`` the sink holds
``m_axis_tready`` low for 8 cycles and high for 4, repeatedly, while all four channels track for
six 2,000-sample epochs. Every stall lets the four reads arrive, so the three queue words are
written with successive record words, and the four ready cycles that follow take a word in every
cycle only when the queue held three. The bench counts such full windows and requires at least
one per four record words, less one per record for buffer swaps and record ends. The scoreboard
checks every word, and no record may be dropped.

The bench allows twelve runs, so the session is not a run of its own. It ends ``test=backpressure``
in both configurations and in the netlist simulations, and ``+test=packer_fifo`` runs it alone.
The session adds about 23,000 core cycles and 0.4 s to that run.

.. list-table::
   :header-rows: 1

   * - Queue word
     - Writes before (all 12 runs)
     - Writes after (all 12 runs)
     - Bits seen at 0 and at 1
   * - 0
     - 159
     - 255
     - 64 of 64
   * - 1
     - 158
     - 254
     - 64 of 64
   * - 2
     - 158
     - 254
     - 64 of 64

The counts come from a monitor inside the design in a scratch build, which is not part of the
bench. Before, only the random ready phase of ``test=backpressure`` reached the queue. No write
repeated the word that it replaced. The session printed::

   backpressure: 24 records, 1874 ready windows, 94 with a word taken in every cycle

With the queue cut to two words in a scratch copy of the RTL (``QUEUE_WORDS = 3``), it failed::

   MISMATCH 161819.8 ns [packer_fifo]: only 0 ready windows took four words, expected at least 78

The channel's survivors
-----------------------

The channel's draw is unchanged at 28 of 30 and 19 of 20, with the same three survivors. The
top's draw is also unchanged at 27 of 30 and 19 of 20, with the survivors 12, 25, 27 and 94 of
run 31 and every verdict as before.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - Logic it sits in
     - Answer
   * - 21
     - ``obs_last`` set to 1 instead of held in the sending state when no word is loaded or taken
       (``pat_obs_stream.sv:304``)
     - The value of ``obs_last`` while ``obs_valid`` is low. The packer registers ``obs_last``
       but uses it only with a word that it takes, so the value reaches no port of
       ``vortex_pat``.
     - No test. The value is not specified and is read by nothing.
   * - 29
     - LOSS_COUNT saturates at 0xFEFF instead of 0xFFFF (``pat_obs_stream.sv:134``)
     - The saturation of a 16-bit counter of dropped records
     - No short test. One record is captured per Kalman run, so 65,279 drops need at least
       65,279 epochs of 2,000 samples, about 131 million core cycles or some 45 minutes of
       simulation.
   * - 106
     - ``obs_valid`` cleared instead of held while a word of a started record waits
       (``pat_obs_stream.sv:299``)
     - The hold of ``obs_valid`` in the sending state. The packer keeps ``obs_ready`` high from
       the grant to the last word (rule 3 of the channel's handshake), so a word of a started
       record is always taken in its first cycle.
     - No test. The case cannot occur at the top.

The same scratch monitor counted, in the 12 runs, the cycles in which each mutant would act:
mutant 106 in 0 cycles of any channel, mutant 21 in 36 to 408 cycles of each channel in the runs
that send records, all with ``obs_valid`` low.

The logic of 21 and 106 serves no function in ``vortex_pat``. The value of ``obs_last`` while
``obs_valid`` is low is read by nothing, and the hold of ``obs_valid`` and ``obs_last`` while a
word of a started record waits is never used, because no receiver in this design lowers
``obs_ready`` before the last word. Both are visible only at the channel's own ports, and only
the first of them under the channel's handshake. The channel is tested inside the top, and the
bench does not reach inside ``dut``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - pat_channel before (run 31)
     - pat_channel after
     - vortex_pat before (run 31)
     - vortex_pat after
   * - design
     - pass
     - pass
     - pass
     - pass
   * - bench (12 runs)
     - pass, 10.4 s
     - pass, 9.9 s
     - pass, 11.7 s
     - pass, 11.2 s
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
     - 19 of 20

Not checked
-----------

- Coverage and the sign-off's netlist simulations (gatesim) were not run. ``test=backpressure``,
  with the queue session, was run once on both final netlists (``build/checks``, from the top's
  ECO database) with the project's MBIST script and ``--test backpressure``, and passed::

     backpressure: 24 records, 1836 ready windows, 94 with a word taken in every cycle
     backpressure: 2310 checks, 127 records checked, 127 carrier phases checked, 0 errors, 107076 core cycles
     BENCH PASS

  Every word through the netlist's ``u_packer.fifo_data_q`` therefore matched the model in that
  run. That netlist still has the slave that decodes ``psel`` alone, and the run started from one
  state only, not the three random starts and all ones of gatesim.
- The full-window count shows a full queue from the ports, but a swap in the last three cycles of
  a stall could also deliver four words with a shorter queue. The scratch monitor, not the bench,
  shows that every queue word was written.
- The APB checks cover the master only. The slave's answers are judged by the bench's existing
  monitors (``pready`` only in an access phase, outputs low in reset).
