=============================================
Run 20: placement of both levels at LAGS = 12
=============================================

Commands::

   make LEVEL=pat_channel THREADS=6 place
   make LEVEL=vortex_pat THREADS=6 place

The channel was placed with the settings of run 17, the Kalman engine whose adder inputs are
registered a cycle ahead, and chains that keep each synchronizer's first stage next to its
second. The top was then placed from the channel's placed abstract.

Channel
-------

Synthesis counts 24,882 cells (23,304 without buffers and ties) with 4,236 flops. The floorplan
derives a core of 935.52 x 1,406.16 um (die 943.20 x 1,413.72 um) for 56% after the tree and
repair. From ``build/pat_channel/6_place.rpt``::

   cells                  27674
   scan_flops             4236
   utilization_pct        52.9
   congested_edges        132
   route_overflow         158
   after repair, placement parasitics:
   setup_wns_ns           -0.120
   setup_tns_ns           -0.120
   after repair, global-route parasitics:
   setup_wns_ns           -0.721
   setup_tns_ns           -4.596

The placed slack with placement parasitics, the target of this stage, is -0.120 ns against a
floor of -0.36 ns (5% of the period). The unwrap's worst path runs from
``u_cordic/cordic_phase[11]`` to ``u_unwrap/unwrap_phase``::

   u_unwrap: logic 3.327 ns (arrival 3.860 ns less clock-to-output 0.533 ns) against a budget of 5.700 ns, margin 2.373 ns

The global-route overflow went from 5 in run 17 to 158 with the engine change and the chain
stitcher's synchronizer pairing, so the placement is sensitive to small netlist changes; the
worst units with global-route parasitics are the SRAM wrappers and ``u_dump_peak``.

Top
---

The top synthesizes to 15,858 cells with ``pat_channel`` as a black box. Its die is
2,313.60 x 2,918.16 um, with the four channels 2x2 around a 366.72 um spine and 29.40 um channels between them.
From ``build/vortex_pat/6_place.rpt``::

   cells                  18855
   utilization_pct        90.8      (macros and the four channels included)
   congested_edges        14956
   route_overflow         24360
   after repair, placement parasitics:
   setup_wns_ns           -6.836

The worst endpoints are the channels' pins, timed against the channel's Liberty as written from
its placed database with ideal clocks in the flow's own mode::

   u_ch0/scan_in[7] (pat_channel)         -1.53    5.31   -6.84 (VIOLATED)
   u_ch1/scan_en (pat_channel)            -4.60    2.10   -6.69 (VIOLATED)
   u_ch1/core_rst_n (pat_channel)         -0.92    1.65   -2.57 (VIOLATED)
   u_ch2/mbist_addr[7] (pat_channel)      -1.31    0.55   -1.87 (VIOLATED)

The shift path from the top segment's lockup latch into ``u_ch0`` is timed there at the 7.14 ns
core period, while it only shifts at 40 ns, which the sign-off mode scan_shift times. The
negative required times at scan_en and the MBIST inputs point at the channel's timing view
itself, which has not been examined yet. In pclk the APB slave's scan enables miss by 2.87 ns. The overflow sits in the
spine and at the channel mouths. Neither was worked on in this run: the placement serves to judge
the spine, the channels and the pin sides, which ``make check-layout`` holds (channels 29.40 um).

Not checked here: hold (no clock tree), detailed routing, the fast corner.
