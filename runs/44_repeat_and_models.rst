===============================================================================================
Run 44: why release 1.1 did not repeat on another machine, and what the timing models leave out
===============================================================================================

This run record has two parts: the build that did not repeat across machines, and the cause of the
optimism of the levels' timing models. Both were analysed on release 1.1's databases (the release
run 43 in ``/var/cache/vortex-pat/release_build``, commit 33aa158) and its sign-off timing (runs 39
and 42). The channel rebuilt with the fix is run 44's channel; its figures are at the end.

Part 1: the build on another machine
====================================

A clean checkout of 28f146e (the same flow as 33aa158) built with ``make signoff`` on another
machine of the same kind gave other stage outputs. Compared with run 43's, stage by stage (SHA-256,
first 12 digits):

.. list-table::
   :header-rows: 1

   * - stage
     - channel, run 43
     - channel, other machine
     - top, run 43
     - top, other machine
   * - 1_synth.v to 6_place.odb
     - equal
     - equal
     - 1_synth.v to 4_pdn.odb equal
     - 
   * - 5_global_place.odb
     - equal
     - equal
     - dafeba731e8f
     - d586f9f970b3
   * - 7_cts.odb
     - 34a63d4c344d
     - 162878493399
     - b0e021ecb808
     - 080c0c73b67c
   * - stream
     - b1c304d3f2fe
     - 913e001a8786
     - 16d8b67b5c78
     - 4c009f92e8bb

The first stage that differs is the channel's clock tree. The top's first difference, its global
placement, follows from it: the top's placement is timing driven through the channel's Liberty
model, which the other machine wrote from another channel layout.

Cause: an order taken from memory addresses
-------------------------------------------

``flow/scripts/cts.tcl`` took the SRAMs' clock pins off the clock net, and ordered them with
``lsort -unique`` on their OpenDB handles. A handle's string holds the object's address, so the
order followed the heap layout of the process; the pins were then connected to the SRAM branch's
net in that order, and the second tree session builds that branch from the net.

Evidence: the channel's tree stage was run four more times from run 43's ``6_place.odb`` in scratch
folders, with the flow's thread count of 8:

.. list-table::
   :header-rows: 1

   * - run of the tree stage
     - 7_cts_tree.odb
     - 7_cts.odb
   * - run 43 (release run)
     - 329d117febac
     - 34a63d4c344d
   * - another folder and working directory
     - 329d117febac
     - 34a63d4c344d
   * - 20 kB more environment
     - 329d117febac
     - 34a63d4c344d
   * - address space randomisation off (``setarch -R``)
     - 329d117febac
     - 34a63d4c344d
   * - six CPUs (``taskset -c 0-5``)
     - 329d117febac
     - 34a63d4c344d
   * - other heap settings (``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=65536:glibc.malloc.top_pad=1048576``)
     - 3e9c3cb2f04c
     - 774df609c5c6

The DEFs of the two tree databases differ in one line, the pin order of net ``sram_clock``::

   run 43:        u_delay_model A_BIST_CLK, u_delay_model A_CLK, u_phase_model A_BIST_CLK, u_waveform A_BIST_CLK, ...
   other heap:    u_delay_model A_BIST_CLK, u_waveform A_BIST_CLK, u_delay_model A_CLK, u_waveform A_CLK, ...

Fix (commit a666d4e): the pins are ordered by instance and pin name. With it, the tree stage under
the other heap settings gives the same ``7_cts_tree.odb`` (d974587b1185) and ``7_cts.odb``
(bf4b4405a54c) as under the default ones. These differ from run 43's, since the branch's pin order
is now another one, so the channel is rebuilt from its tree in run 44.

The whole channel back end under the other heap settings
--------------------------------------------------------

With the fix, run 44's channel was built from run 43's ``6_place.odb`` twice, side by side at 8
threads: in the working tree (``make LEVEL=pat_channel gds views``) and in a scratch folder under the
other heap settings (``make LEVEL=pat_channel BUILD=... gds``). Both give the same stream and the same
DEFs, though not the same database bytes (see below):

.. list-table::
   :header-rows: 1

   * - output
     - default heap
     - other heap settings
   * - 7_cts.odb
     - bf4b4405a54c
     - bf4b4405a54c
   * - 10_final.def
     - d32d4baf002c
     - d32d4baf002c
   * - 11_eco.def
     - 65973ab71568
     - 65973ab71568
   * - pat_channel.gds
     - dbc0bc1458df
     - dbc0bc1458df
   * - 9_route.odb
     - 147df8589bb2
     - 68920b4c793d
   * - 11_eco.odb
     - 59bf86f2c549
     - fac460ca3b77

Another machine was not available here; a process with another heap layout is the nearest test of
what a build on one does, and it is the condition under which the fault showed.

What the tools leave in their databases
---------------------------------------

From the global route on, two runs of the same stage on the same inputs can write databases that
differ in a few bytes while their content is the same: run 44's ``8_groute.odb`` and the one under
the other heap settings differ in 1,766 bytes, and their DEFs and route guides are equal. This is an
internal order of OpenROAD's database, not of the design. The hashes of ``.odb`` files are therefore
no measure of a repeat after the tree stage; the DEF, the stream and the figures are.

The endpoints that the top gained and lost
-------------------------------------------

The other machine's top sign-off failed its record on two counts that the record holds exactly:
``excepted_endpoints`` 6,452 against 6,458 and ``timed_endpoints`` 39,950 against 39,953. The
excepted count is the sum, over the four modes at the slow corner, of the endpoints that each
exception covers (the sign-off's audit lists them). In run 42's sign-off the lockup latches'
exceptions (``set_max_delay -from`` the latches, and its ``set_false_path -hold``) covered 18
endpoints in each of func, mbist and scan_capture, where the latches feed 16 scan data pins. The
other two, found by timing paths from the latches in the top's final database, are
``ANTENNA_175/A`` and ``ANTENNA_176/A``: antenna diodes that the router's antenna repair put on two
latches' nets. A path delay without ``-to`` ends at every pin that it reaches, and a diode's pin is
such an end. Another layout with one diode on those nets gives 2 x 3 fewer excepted endpoints and 3
fewer timed ones, as the other machine's top did.

Fix (commit e99fe33): both exceptions end at ``[all_registers -data_pins]``, so they cover the 16
scan data pins in any layout. No other path exception of either level lacks a ``-to``. The top's
excepted count becomes 6,446 by this change (12 fewer), and it is recorded again in run 45.

Part 2: what the raw timing models leave out
============================================

``scripts/model_causes.py`` compares the raw model (``write_timing_model``'s output, now in
``views/raw/``) of release 1.1's channel with the channel's sign-off (run 39), port by port, under
the channel's own port constraints (``scripts/liberty_model.py``: each port's delay with the clock
arrival at its reference register, the driving cell ``sg13g2_buf_4`` into the pin, the set load,
the clock uncertainty and the 5% derates). Beside the difference it shows three parts that the
flow's own port timing of the same layout measures (``flow/scripts/characterize.tcl``): the slack
that the derates take (ocv), the slack that the driving cell takes (driver), and the flow's slack
against the sign-off's (flow: the flow's extraction and reference arrival against the sign-off's).
For each check, the worst port and the most optimistic port (ns):

Generated by ``scripts/model_causes.py`` for the slow and fast corners, modes scan_capture and
scan_shift (func gives the same rows for every port but ``core_rst_n``)::

   # pat_channel at slow: raw model's clock latency core_clk max 2.826, core_clk min 0.905
   mode          check         port                sign-off  raw model  optimism     ocv  driver    flow
   # reference arrivals in func: core_clk at u_correlator/sum_q[259]$_DFF_PN0_/CLK 2.647
   scan_capture  setup         mbist_addr[2]          3.158      3.215    +0.057  +0.319  +0.029  -0.061
   scan_capture  setup         mbist_addr[0]          3.300      3.365    +0.066  +0.313  +0.040  -0.060
   scan_capture  recovery      core_rst_n             0.230      0.438    +0.208  +0.435  +0.095  -0.047
   scan_capture  output setup  scan_out[7]            0.521      0.566    +0.044  +0.030  -0.012  +0.068
   scan_capture  output setup  obs_data[36]           4.148      4.234    +0.086  +0.027  -0.000  +0.060
   scan_capture  hold          mbist_addr[1]          0.220      0.473    +0.253  +0.286  -0.020  +0.054
   scan_capture  hold          mbist_addr[2]          0.816      1.104    +0.287  +0.317  -0.012  +0.054
   scan_capture  removal       core_rst_n             0.557      0.816    +0.259  +0.306  -0.076  +0.052
   scan_capture  output hold   mbist_fail[1]          0.418      0.373    -0.045  +0.022  -0.000  -0.055
   scan_capture  output hold   scan_out[0]            3.991      3.958    -0.033  +0.022  +0.011  -0.054
   scan_shift    setup         scan_in[7]             7.457      7.504    +0.048  +0.300  +0.037  -0.067
   scan_shift    setup         mbist_addr[0]         25.314     25.380    +0.066  +0.313  +0.040  -0.060
   scan_shift    recovery      core_rst_n            22.244     22.452    +0.208  +0.435  +0.095  -0.047
   scan_shift    output setup  scan_out[7]            6.107      6.152    +0.044  +0.030  -0.012  +0.068
   scan_shift    output setup  obs_data[36]          26.162     26.248    +0.086  +0.027  -0.000  +0.060
   scan_shift    hold          mbist_addr[1]          0.220      0.473    +0.253  +0.286  -0.020  +0.054
   scan_shift    hold          scan_en                0.880      1.186    +0.305  +0.335  -0.016  +0.055
   scan_shift    removal       core_rst_n             0.557      0.816    +0.259  +0.306  -0.076  +0.052
   scan_shift    output hold   mbist_fail[1]          0.418      0.373    -0.045  +0.022  -0.000  -0.055
   scan_shift    output hold   scan_out[0]           20.420     20.386    -0.033  +0.022  +0.011  -0.054
   # pat_channel at fast: raw model's clock latency core_clk max 1.238, core_clk min 0.422
   mode          check         port                sign-off  raw model  optimism     ocv  driver    flow
   # reference arrivals in func: core_clk at u_kalman/g_word[7].value_q[20]$_DFF_PN0_/CLK 1.125
   scan_capture  setup         mbist_addr[2]          4.133      4.140    +0.007  +0.133  +0.009  -0.006
   scan_capture  setup         scan_in[3]             4.272      4.281    +0.009  +0.125  +0.012  -0.001
   scan_capture  recovery      core_rst_n             3.130      3.176    +0.046  +0.172  +0.029  -0.009
   scan_capture  output setup  scan_out[0]            0.924      0.956    +0.031  +0.013  -0.004  +0.007
   scan_capture  output setup  obs_data[36]           4.501      4.551    +0.049  +0.013  +0.000  +0.008
   scan_capture  hold          mbist_addr[1]          0.030      0.156    +0.126  +0.119  -0.006  +0.008
   scan_capture  hold          mbist_addr[2]          0.278      0.417    +0.139  +0.132  -0.004  +0.008
   scan_capture  removal       core_rst_n             0.146      0.279    +0.133  +0.127  -0.023  +0.009
   scan_capture  output hold   mbist_fail[1]          0.159      0.128    -0.032  +0.011  +0.000  -0.006
   scan_capture  output hold   scan_out[7]            3.696      3.673    -0.023  +0.009  +0.003  -0.001
   scan_shift    setup         scan_in[7]             8.234      8.242    +0.008  +0.124  +0.013  -0.001
   scan_shift    setup         scan_in[3]             8.286      8.295    +0.009  +0.125  +0.012  -0.001
   scan_shift    recovery      core_rst_n            25.144     25.190    +0.046  +0.172  +0.029  -0.009
   scan_shift    output setup  scan_out[0]            6.510      6.541    +0.031  +0.013  -0.004  +0.007
   scan_shift    output setup  obs_data[36]          26.516     26.565    +0.049  +0.013  -0.000  +0.008
   scan_shift    hold          mbist_addr[1]          0.030      0.156    +0.126  +0.119  -0.006  +0.008
   scan_shift    hold          scan_en                0.278      0.436    +0.158  +0.142  -0.005  +0.016
   scan_shift    removal       core_rst_n             0.146      0.279    +0.133  +0.127  -0.023  +0.009
   scan_shift    output hold   mbist_fail[1]          0.159      0.128    -0.032  +0.011  +0.000  -0.006
   scan_shift    output hold   scan_out[7]           20.124     20.101    -0.023  +0.009  +0.003  -0.001

What makes the difference, by check:

- **Hold and removal at inputs** (up to +0.29 ns slow, +0.14 ns fast; ``scan_en`` +0.31 ns in
  scan_shift): the 5% OCV of the channel's own clock and data paths. The model's hold constraint is
  the nominal difference of the clock latency to the capturing register and the data path to it; the
  sign-off takes the clock late and the data early. Its size is the ocv column (+0.29, +0.32 ns),
  less the part of it that the reference arrival already carries.
- **Setup and recovery at inputs** (+0.06 ns setup, +0.21 ns recovery slow): the same OCV (ocv column
  +0.31 to +0.44 ns), most of which the port constraint's reference arrival, derated late, takes back:
  the constraint counts the input from the clock at the reference register, and both sides of the
  check hang on the same tree.
- **core_rst_n recovery and removal**: the model is written without case analysis, so its one
  constraint arc holds both the synchronizer's path and the test-mode bypass into every register's
  reset; in scan_capture and scan_shift the bypass is the path (recovery +0.21, removal +0.26 ns
  optimistic). In func and mbist the pin is timed only by its path delay to the synchronizer, which no
  model arc can carry; those rows are listed as not compared.
- **Outputs** (+0.04 to +0.09 ns setup, -0.03 to -0.05 ns hold): the model's clock-to-output arc is
  nominal and the top derates it, so what is left is the difference between the derated reference
  arrival and the sign-off's.
- **The driving cell** (driver column, -0.08 to +0.10 ns) is in the sign-off's slack and not in the
  model, which leaves it to the top; the prediction adds it back, so it is no cause of optimism.
- **The clock latency that the model assumes**: the raw model gives ``core_clk`` a latency of 2.826 ns
  (max) and 0.905 ns (min) at the slow corner; the reference register's arrival is 2.647 ns. The
  constraint arcs count from the clock pin, so the latency arcs change no slack of the model; the
  top's tree is balanced to them.
- **The RC corner of the characterization**: the views are extracted with the flow's rules scaled by
  1.11 at the slow corner; the flow's port slacks lie within 0.07 ns of the sign-off's (flow column),
  with the sign-off's reference arrival 0.06 ns earlier.

The top's raw model of release 1.1 against the top's sign-off of run 42, at the slow corner, in the
same form (``scripts/model_causes.py`` on run 43's databases, which are run 42's)::

   # vortex_pat at slow: raw model's clock latency core_clk max 3.868, core_clk min 1.791, pclk max 0.386, pclk min 0.377, tck max 0.771, tck min 0.767
   mode          check         port                sign-off  raw model  optimism     ocv  driver    flow
   # reference arrivals in func: core_clk at u_top_regs/ch_reg_wdata[67]$_DFFE_PN0P_/CLK 3.546, pclk at u_apb_slave/hold_wdata_q[5]$_DFFE_PP_/CLK 0.485, tck at u_tap/dr_shift_q[20]$_DFFE_PN0P_/CLK 0.869
   func          setup         m_axis_tready          0.127      0.373    +0.247  +0.494  +0.144  +0.010
   func          output setup  m_axis_tdata[49]       1.683      1.742    +0.059  +0.098  +0.000  -0.003
   func          output setup  prdata[5]              9.761      9.917    +0.157  +0.030  +0.000  +0.004
   func          hold          scan_in[6]             0.333      0.570    +0.237  +0.097  -0.014  +0.007
   func          hold          smp_data[6]            0.595      0.903    +0.309  +0.398  -0.020  -0.010
   func          output hold   prdata[30]             0.451      0.319    -0.132  +0.026  +0.000  -0.003
   func          output hold   scan_out[6]            0.619      0.581    -0.038  +0.035  +0.000  +0.004
   scan_capture  setup         m_axis_tready          0.127      0.373    +0.247  +0.494  +0.144  +0.010
   scan_capture  recovery      core_rst_n             0.079      0.418    +0.339  +0.614  +0.050  +0.016
   scan_capture  output setup  m_axis_tdata[49]       1.683      1.742    +0.059  +0.098  +0.000  -0.003
   scan_capture  output setup  prdata[5]              9.761      9.917    +0.157  +0.030  +0.000  +0.004
   scan_capture  hold          scan_in[6]             0.333      0.570    +0.237  +0.097  -0.014  +0.007
   scan_capture  hold          smp_data[6]            0.595      0.903    +0.309  +0.398  -0.020  -0.010
   scan_capture  removal       presetn                0.242      0.455    +0.212  +0.057  -0.033  +0.003
   scan_capture  removal       core_rst_n             0.754      1.078    +0.324  +0.406  -0.035  -0.008
   scan_capture  output hold   prdata[30]             0.451      0.319    -0.132  +0.026  +0.000  -0.003
   scan_capture  output hold   scan_out[6]            0.619      0.581    -0.038  +0.035  +0.000  +0.004
   scan_shift    setup         scan_en                0.287      0.251    -0.036  +0.182  +0.069  -0.001
   scan_shift    setup         m_axis_tready         31.998     32.245    +0.247  +0.494  +0.144  +0.010
   scan_shift    recovery      trst_n                13.470     13.386    -0.084  +0.130  +0.096  -0.006
   scan_shift    recovery      core_rst_n            28.665     29.003    +0.339  +0.614  +0.050  +0.016
   scan_shift    output setup  tdo                    2.055      2.175    +0.119  +0.035  -0.023  +0.011
   scan_shift    output setup  prdata[5]             29.161     29.317    +0.157  +0.030  +0.000  +0.004
   scan_shift    hold          scan_in[6]             0.333      0.570    +0.237  +0.097  -0.014  +0.007
   scan_shift    hold          scan_en                0.698      1.010    +0.312  +0.399  -0.019  -0.009
   scan_shift    removal       presetn                0.242      0.455    +0.212  +0.057  -0.033  +0.003
   scan_shift    removal       core_rst_n             0.754      1.078    +0.324  +0.406  -0.035  -0.008
   scan_shift    output hold   prdata[30]             0.451      0.319    -0.132  +0.026  +0.000  -0.003
   scan_shift    output hold   scan_out[6]            0.619      0.581    -0.038  +0.035  +0.000  +0.004

At the top, the flow's port timing lies within 0.016 ns of the sign-off's (flow column), and the
OCV of the top's own paths explains most of the inputs' optimism (``m_axis_tready`` setup +0.25 ns
against +0.49 ns of OCV, ``smp_data`` and ``scan_en`` hold +0.31 ns against +0.40 ns,
``core_rst_n`` recovery +0.34 ns against +0.61 ns). It does not explain all of it at two kinds of
port, and the cause there was not found: the hold of ``scan_in[6]`` (+0.24 ns optimistic, +0.10 ns
of OCV), whose paths end at the TAP's falling-edge flops, and the APB outputs (``prdata[5]`` setup
+0.16 ns, +0.03 ns of OCV; ``prdata[30]`` hold 0.13 ns pessimistic), whose clock ``pclk`` has a
0.39 ns latency in the model against the reference register's 0.485 ns. The correction does not
depend on the cause: it moves each port by its measured difference.

The correction (``scripts/model_correct.py``, stage ``models``) moves each port's constraint or delay
arcs by its worst mode's difference plus a 2 ps guard, from the level's own sign-off timing, and
states it in each model's comment. On release 1.1's channel the corrected models were at most
+0.006 ns optimistic and the worst port of each check -0.002 ns; on release 1.1's top, within the
bounds at every port, corner and mode.

Run 44's channel
================

Commands, in the working tree with the fix::

   make LEVEL=pat_channel gds views
   signoff run signoff/pat_channel.toml -D build=build/pat_channel -j 6 --record

The channel was rebuilt from run 43's placement (its stages up to placement are unchanged). Its
sign-off gave SIGNOFF PASS, 29 checks passed, and its figures were recorded: setup +0.157 ns
(func, slow), hold +0.016 ns (scan_shift, fast, into a scan data pin), cell area 545,342 µm²
(545,639 in release 1.1), power 36.73 mW, static IR drop 0.151%, wire 1,778,700 µm, 56,375 timed
and 8 excepted endpoints (both as in release 1.1). ``make check-layout`` gave utilization 56.41%,
scan wire 7.96% and hold buffers 1.11% of cell area. The corrected models of this channel are
within the bounds at every port, corner and mode (run 45).
