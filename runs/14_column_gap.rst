=====================================================
Run 14 and 15: the gap between the SRAM columns
=====================================================

Run 12 showed that global placement fills the gap between the phase model and the outer column
with logic of its own choice (190 cells of ``u_dump_peak``, 70 of ``u_mem_arbiter``), on top of
the outer wrappers' cells that are moved there afterwards. The gap is the only place where the
outer strips' pins can be wired on Metal2 to Metal4, so its wiring overflowed onto the macros.

Both runs put a soft placement blockage over the gap, as high as the phase model, in
``macros.tcl``. Global placement keeps other logic out of it, while the wrapper cells that are
moved in after global placement, and the repair buffers, are still legalised there. Two ways of
giving the outer pin edges more room were then tried side by side:

- Run 14 put the phase model 25 rows above the south edge (``MACROS_INNER_SOUTH_ROWS``) instead
  of centring it. The waveform buffer, whose wrapper is the largest (661 cells), then faces open
  logic over 87% of its pin edge instead of 51%, and the delay model over 21% instead of 73%.
- Run 15 kept the phase model centred and widened the gap from 61 um to 83 um
  (``MACROS_COLUMN_GAP=80``), which takes about 17,000 um2 of rows from the logic.

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS, placement (ns)
     - WNS / TNS, global route (ns)
     - overflow / edges
     - cell area (um2)
   * - 12, before
     - -0.038 / -0.087
     - -4.720 / -133.3
     - 2641 / 1846
     - 479,972
   * - 14, blockage, phase model 25 rows up
     - -0.092 / -0.187
     - -0.676 / -30.8
     - 118 / 105
     - 481,172
   * - 15, blockage, 83 um gap
     - -0.375 / -6.110
     - -2.416 / -118.0
     - 147 / 124
     - 484,980

The router's table for run 14::

    Metal2           97657         51803           53.05%             0 /  0 /  0
    Metal3          171529         70335           41.00%             2 /  0 / 10
    Metal4          241786         78696           32.55%             1 /  2 / 30
    Metal5          341367         27152            7.95%             2 /  1 / 78

The blockage removed 95% of the overflow in both runs. Run 14 was kept, since its slack at
global route is 1.7 ns better than that of run 15 and its logic keeps its rows. What overflow
is left lies over the phase model (84 units horizontal, 34 vertical).

The worst path of run 14 is a read of the phase model, from ``A_DOUT[59]`` at 5.419 ns through
four gates of the read data mux to ``u_phase_model/rdata[59]``. Its second gate drives
0.095 pF, because only the wrapper cells within two nets of a macro pin had been set at their
pins' heights and the rest of the mux stayed where global placement left it. That was taken up
in run 16.

Hold, detailed routing and the fast corner were not checked.
