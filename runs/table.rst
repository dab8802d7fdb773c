=========
Run table
=========

Every run that decided something, of the channel and (rows named top) of the top. Slack is setup
at the slow corner with 5% OCV, with ideal clocks up to placement and propagated clocks after the
tree; routed runs give it with extracted parasitics in the flow's own mode. For runs that stop at placement (``make place``) it is read with the
parasitics of the global route that estimates congestion, and the overflow is that route's.
Hold is not judged before the clock tree is built, and DRC is counted only after detailed
routing. Cell area leaves out the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow / edges
     - DRC count
     - cell area (um2)
     - note
   * - 1
     - synthesis
     - not timed
     - not timed
     - not judged
     - not routed
     - not run
     - not recorded
     - LAGS set to 12 (run 01)
   * - 2
     - place
     - -0.85
     - not recorded
     - not judged
     - 8234 / 3750
     - not run
     - not recorded
     - LAGS = 16, first placement (run 02)
   * - 3
     - place
     - -0.90
     - not recorded
     - not judged
     - 5548 / 2632
     - not run
     - not recorded
     - LAGS = 16, routability placement, pocket blockage, wire length 400 um
   * - 5
     - place
     - -0.76
     - not recorded
     - not judged
     - 5183 / 2476
     - not run
     - not recorded
     - LAGS = 16, 60 um gap, sparser Metal5 straps
   * - 9
     - place
     - -6.90
     - not recorded
     - not judged
     - 4332 / 2634
     - not run
     - not recorded
     - LAGS = 16, 80 um gap, rejected
   * - 10
     - place
     - -2.76
     - not recorded
     - not judged
     - 2338 / 1823
     - not run
     - not recorded
     - LAGS = 16, wrapper cells pulled to the pin edges, kept
   * - 11
     - place
     - -2.72
     - not recorded
     - not judged
     - 1753 / 1388
     - not run
     - not recorded
     - LAGS = 16, wire length 1500 um, rejected (placed -0.55)
   * - LAGS = 12 base
     - place
     - -3.761
     - -103.0
     - not judged
     - 2809 / 1825
     - not run
     - 478,455
     - first placement at LAGS = 12 (run 12)
   * - 12
     - place
     - -4.720
     - -133.3
     - not judged
     - 2641 / 1846
     - not run
     - 479,972
     - phase model pin edge 6 um into a router tile, wrapper cells at their pins' heights
   * - 13
     - place
     - -3.559
     - -105.7
     - not judged
     - 2926 / 1817
     - not run
     - 478,448
     - tile-aligned pin edge alone
   * - 14
     - place
     - -0.676
     - -30.8
     - not judged
     - 118 / 105
     - not run
     - 481,172
     - soft blockage over the column gap, phase model 25 rows up (run 14), kept
   * - 15
     - place
     - -2.416
     - -118.0
     - not judged
     - 147 / 124
     - not run
     - 484,980
     - soft blockage, centred phase model, 83 um gap, rejected
   * - 16
     - place
     - -0.542
     - -32.0
     - not judged
     - 4 / 4
     - not run
     - 481,965
     - every wrapper level set at its pins' heights (run 16), kept
   * - 17
     - place
     - -0.696
     - -16.8
     - not judged
     - 5 / 5
     - not run
     - 482,478
     - setup margin 0.4 ns in placement repair (run 17), kept; core_clk worst -0.33
   * - 18
     - place
     - -0.619
     - -14.3
     - not judged
     - 12 / 12
     - not run
     - 483,875
     - and slew and load margins in repair_design, not kept
   * - 19
     - place
     - -0.542
     - -30.6
     - not judged
     - 8 / 8
     - not run
     - 483,351
     - slew and load margins alone, not kept
   * - 20
     - place
     - -0.721
     - -4.6
     - not judged
     - 158 / 132
     - not run
     - 482,843
     - run 17's settings with the pipelined Kalman engine (run 20), the channel as it stands
   * - top 1
     - place
     - -7.048
     - -1587.6
     - not judged
     - 24360 / 14956
     - not run
     - 327,813
     - vortex_pat on the run 20 abstract (run 20), first placement of the top
   * - 21
     - cts
     - -0.167
     - -0.2
     - +0.204 slow, +0.045 fast
     - not routed
     - not run
     - 539,965
     - first clock tree, SRAMs clocked 0.94 to 0.97 ns ahead (run 21)
   * - 22
     - global route
     - -0.099
     - -0.1
     - +0.193 slow, +0.033 fast
     - 266 / 251
     - not run
     - 541,620
     - first global route with repair; overflow bars detailed routing (run 22)
   * - 23
     - eco (routed, filled, streamed)
     - +0.051 (flow mode); sign-off -2.100 recovery
     - 0.0
     - +0.060 slow, +0.001 fast
     - 0 (global route)
     - 0
     - 541,136
     - frozen outline, 56.1%; first whole sign-off run: slack, electrical open (run 23)
   * - 30
     - eco (routed, filled, streamed)
     - +0.045 (flow mode)
     - 0.0
     - +0.109 slow, +0.022 fast
     - 38 / 38 (global route)
     - 0
     - see run 30
     - test_mode timed in the flow mode, ECO holds 1.0 ns slew; sign-off slack and electrical pass (run 30)
   * - top 24
     - place
     - -2.145
     - -112.6
     - not judged
     - 38 / 34
     - not run
     - not recorded
     - vortex_pat: SRAMs clear of the east ports, four-column rail vias, routed channel views (run 24)
   * - top 26
     - global route
     - -1.053
     - -62.7
     - +0.189 slow, +0.038 fast
     - 0 / 0
     - not run
     - not recorded
     - vortex_pat: a clock branch per SRAM and for the channels; misses only in the code generators (run 26)
   * - top 27
     - finish (routed, streamed, no ECO)
     - -0.367
     - -5.707
     - +0.048 slow, -0.027 fast
     - 0 / 0
     - 0
     - 400,576
     - vortex_pat on the code generators' carry register; sign-off open (runs 27 and 32)
   * - top 33
     - eco (routed, streamed)
     - -0.235
     - -0.885
     - +0.183 slow, +0.022 fast
     - 0 / 0
     - 0
     - 402,421
     - vortex_pat after its ECO; sign-off open (run 33)
   * - top 34
     - global route (third attempt)
     - -0.450
     - -3.519
     - +0.049 slow, +0.020 fast
     - 0 / 0
     - not run
     - 396,292
     - vortex_pat with its constraints by mode; two attempts overflowed by 102 and 105 until soft blockages kept logic out of the routing channels; refused by the -0.40 ns gate (run 34)
   * - 35
     - eco (routed, streamed)
     - +0.157
     - 0.000
     - +0.027 fast
     - 40 / 0
     - 0
     - 546,573
     - chains by pin distance and clustered scan_en, scan share 7.80%, ECO a round per sign-off mode; SIGNOFF PASS (run 35, sign-off figures)
   * - top 37
     - eco (routed, streamed)
     - +0.034
     - 0.000
     - +0.229 slow, +0.058 fast
     - 0 / 0
     - 0
     - 393,814
     - vortex_pat on the run 35 channel, ECO a round per sign-off mode; sign-off failed on gate-level runs, scan_en bounds and the levels check (run 37)
   * - top 38
     - eco (routed, streamed)
     - +0.034
     - 0.000
     - +0.032 (sign-off)
     - 0 / 0
     - 0
     - 393,493
     - vortex_pat on the run 35 channel; sign-off 29 of 30, gate-level runs open (run 38, sign-off figures)
   * - 39
     - eco (routed, streamed)
     - +0.100
     - 0.000
     - +0.027 (sign-off)
     - 24 / 0
     - 0
     - 545,639
     - the replica lines and dump registers clocked in reset too; scan share 7.94%; SIGNOFF PASS (run 39, sign-off figures)
   * - top 40
     - eco (routed, streamed)
     - +0.019
     - 0.000
     - +0.042 (sign-off)
     - 0 / 0
     - 0
     - 391,562
     - vortex_pat on the run 39 channel; the first ECO left -0.041 ns on a code generator's pending sum, closed by skew in the scan_capture round; SIGNOFF PASS (run 40, sign-off figures)
   * - 41
     - release run, both levels
     - +0.100 / +0.019
     - 0.000
     - +0.027 / +0.042 (sign-off)
     - 24 / 0 and 0 / 0
     - 0
     - 545,639 / 391,562
     - make signoff from a clean checkout of bd72e6f: SIGNOFF PASS at both levels, figures and streams as in runs 39 and 40; 18 of 19 items, flat timing fails (run 41)
   * - top 42
     - eco (routed, streamed)
     - +0.057
     - 0.000
     - +0.063 (sign-off)
     - 0 / 0
     - 0
     - 394,440
     - the core reset port's hold delay moved to its local branch, the spine's unit buffers upsized, the channels' check arcs scaled by 1.10 in the hold repair; flat timing passes (setup +0.082, hold +0.032); SIGNOFF PASS (run 42, sign-off figures)
   * - 43
     - release run, both levels
     - +0.100 / +0.057
     - 0.000
     - +0.027 / +0.063 (sign-off)
     - 24 / 0 and 0 / 0
     - 0
     - 545,639 / 394,440
     - make signoff from a clean checkout of 33aa158: SIGNOFF PASS at both levels, figures and streams as in runs 39 and 42; 19 of 19 items, flat timing included (run 43)
   * - 44
     - eco (routed, streamed)
     - +0.157
     - 0.000
     - +0.016 (sign-off)
     - 0 / 0
     - 0
     - 545,342
     - SRAM clock pins ordered by name in the tree stage, so the tree repeats under other heap settings; rebuilt from run 43's placement; SIGNOFF PASS (run 44, sign-off figures); raw models' optimism analysed
   * - top 45
     - eco (routed, streamed)
     - +0.032
     - 0.000
     - +0.039 (sign-off)
     - 0 / 0
     - 0
     - 395,568
     - on the channel's models corrected from its sign-off, no scale factor in the hold repair, no optimize_mirroring, lockup exceptions ending at data pins; flat timing passes (setup +0.056, hold +0.030); SIGNOFF PASS (run 45, sign-off figures); both levels' models within 10 ps
   * - 46
     - release run, both levels
     - +0.157 / +0.032
     - 0.000
     - +0.016 / +0.039 (sign-off)
     - 0 / 0 and 0 / 0
     - 0
     - 545,342 / 395,568
     - make signoff from a clean checkout of 8c8fd17: SIGNOFF PASS at both levels, figures and streams as in runs 44 and 45; 20 of 20 items; models within 10 ps at both levels (run 46)
   * - 47
     - both levels, with the seven mends
     - +0.133 / +0.077
     - 0.000
     - +0.027 / +0.038 (sign-off)
     - 0 / 0 and 0 / 0
     - 0
     - 547,270 / 395,878
     - make signoff at ab07110: SIGNOFF PASS at both levels, flat timing +0.087 / +0.031, models within 10 ps; 19 of 20 items, check-layout-channel misses utilization (56.55%) and scan wire (8.13%) (run 47)
   * - 48
     - channel only, trials A to C; C with the chain walk to sign-off
     - +0.125 (sign-off)
     - 0.000
     - +0.024 (sign-off)
     - 0 / 0
     - 0
     - 545,380
     - shared ties, chains ordered again after placement, scan-aware mirroring last in the global route: utilization 56.41%, scan 7.37%, SIGNOFF PASS for the channel; top not built (run 48)
   * - 49
     - both levels, make signoff on the run 48 flow
     - +0.125 / +0.071
     - 0.000
     - +0.024 / +0.038 (sign-off)
     - 0 / 0 and 0 / 0
     - 0
     - 545,378 / 396,528
     - make signoff at acccf54: SIGNOFF PASS at both levels, channel as in run 48 byte for byte, utilization 56.41%, scan 7.37%, flat timing +0.089 / +0.024, 20 of 20 items; sign-off repeated at 8161a97 with the current benches (run 49)
   * - 50
     - both levels, channel from its clock tree, top from synthesis, with pin diodes
     - +0.092 / +0.060
     - 0.000
     - +0.027 / +0.047 (sign-off)
     - 0 / 0 and 0 / 0
     - 0
     - 546,465 / 400,962
     - diodes beside the macros' pins (231 in the channel, 943 at the top), no gate over the antenna ratio of 200 on either stream by the strict deck, utilization 56.49%, SIGNOFF PASS at both levels, flat timing +0.061 / +0.034 (run 50)
