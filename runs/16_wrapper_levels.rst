=======================================
Run 16: every wrapper level at its pins
=======================================

In run 14 the worst path was a read of the phase model::

    5.419    5.419 ^ u_phase_model/u_macro/A_DOUT[59] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    0.056    5.475 v u_phase_model/_895_/Y (sg13g2_nor2_1)
    1.164    6.639 ^ u_phase_model/_896_/Y (sg13g2_nor2_1)
    0.403    7.042 v u_phase_model/_898_/Y (sg13g2_nand2_1)
    0.197    7.239 ^ u_phase_model/_900_/Y (sg13g2_nand2_1)
            -0.676   slack (VIOLATED)

The read data mux is four gates deep. Its first two gates were set at the height of their
macro pin, and the last two, three and four nets away from the pin, stayed where global
placement had left them, so ``_896_`` drove 0.095 pF. Run 16 sets the wrapper's cells level by
level: each cell that is still free takes the mean height of its already placed neighbours on
nets of at most eight pins (``GPL_WRAPPER_FANOUT``), until no cell is added. The global
placement log shows how far that reaches::

    strip u_delay_model: 413 cells beside u_delay_model/u_macro, 159 on its pins, 249 more in 5 levels
    strip u_phase_model: 788 cells beside u_phase_model/u_macro, 271 on its pins, 510 more in 7 levels
    strip u_waveform: 661 cells beside u_waveform/u_macro, 245 on its pins, 404 more in 6 levels

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS, placement (ns)
     - WNS / TNS, global route (ns)
     - overflow / edges
     - cell area (um2)
   * - 14, before
     - -0.092 / -0.187
     - -0.676 / -30.8
     - 118 / 105
     - 481,172
   * - 16
     - -0.084 / -0.084
     - -0.542 / -32.0
     - 4 / 4
     - 481,965

The router's table::

    Metal2           97657         52692           53.96%             0 /  0 /  0
    Metal3          171529         69846           40.72%             0 /  0 /  0
    Metal4          241786         78915           32.64%             0 /  1 /  1
    Metal5          341367         23380            6.85%             1 /  0 /  3

The four overflowing edges carry ``delay_rdata[2]``, ``[4]`` and ``[9]`` over the phase model.
The phase model's worst path is now at -0.33 ns, and the worst paths are in the Kalman
filter's multiply-accumulate engine (``u_kalman/u_engine/result[21]``, -0.54 ns), which is
about 40 gates deep from ``state_q`` through a carry chain to ``acc_q`` and ``result``. No
path was worse than -0.084 ns with placement parasitics, so this one lost at least 0.46 ns to
the routed wires, without any detour. ``u_dump_peak`` (-0.33 ns) and the delay model's read path follow.

Hold, detailed routing and the fast corner were not checked.
