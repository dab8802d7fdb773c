==============================
Run 33: the top's scripted ECO
==============================

Commands::

   make LEVEL=vortex_pat gds views picture_final
   signoff run signoff/vortex_pat.toml -j 12

The top of run 27 had not had its ECO stage, so the stage was switched on for the top
(``ECO_STAGE`` in ``flow/vortex_pat.mk``) and run on the finished database, with 8 threads.

A first attempt ran the top's make with its build folder given on the command line. That
variable, and every setting that the top's make exports, reached the channel's make, which then
started to rebuild the channel into the top's folder, and in a second attempt from its clock
tree with its stage stamps no longer matching. Both were stopped. The channel's own folder lost
only a stamp and its stream's date, both restored from copies of the same content. The channel's
make is now started from the top in a clean environment.

.. list-table:: vortex_pat, flow mode, extracted (``11_eco.rpt``)
   :header-rows: 1

   * - Figure
     - before the ECO
     - after the ECO
   * - setup WNS / TNS slow (ns)
     - -0.367 / -5.707
     - -0.235 / -0.885
   * - hold WNS slow / fast (ns)
     - +0.048 / -0.027
     - +0.183 / +0.022
   * - antenna nets / route markers
     - 1 / 0
     - 0 / 0

The ECO upsized 14 drivers, buffered 31 nets and changed 144 cells, and routed 275 nets again
in 499 s.

Sign-off of the result::

   PASS  antenna      1 of 2 items passed   (fails only on its pending row, now removed)
   OPEN  electrical   slew 0.6099 ns (at most 0.5952) at 7 A_BIST_DIN pins of u_buffer0's SRAM
   OPEN  slack        setup -0.838 ns func (core_rst_n into u_ch2), -3.443 ns scan_shift,
                      -0.252 ns scan_capture; hold -3.094 ns (pclk lockup latch into core_clk)
   PASS  drc, lvs, ir (0.734%), levels
   SIGNOFF FAIL vortex_pat (not signed off): 23 passed; failed: antenna; open: equiv, rtl,
   structure, crossings, slack, electrical, record

With the antenna row removed, every remaining failure is on the pending list. The misses that
the ECO cannot reach (the cross-clock lockup latches, scan_en into the TAP's falling-edge flops,
the stitcher's synchronizer pairs and core_rst_n into the channels) need the constraint and
stitcher changes listed in run 32, and so a new build of the top from its floorplan.

Not run on this database: the project's own checks, which ran on run 27's database before the
ECO.
