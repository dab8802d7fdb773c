==========================================
Run 12 and 13: SRAM pin edges and wrappers
==========================================

The first placement at ``LAGS`` = 12 (27,613 cells, 52.8% utilization) met the placement
target, but its congestion estimate overflowed almost only over the SRAMs, where Metal2 to
Metal4 are blocked. Of 2,809 overflow units, 1,519 lay over the phase model and 1,063 over
the outer column. Most edges there had a capacity of 0, and the worst nets were the waveform
buffer's data (``wave_wdata``, ``wave_rdata``, ``macro_dout``, ``bypass_q``).

Two causes were read from the database. The router's tiles are 7.2 um wide from the die's
origin, and the phase model's pin edge stood at x = 640.84 um, 0.04 um into a tile, so the tile
that holds its pins lay almost wholly over the macro. The outer column's edge was 6.02 um into
its tile. Second, the wrapper cells that were pulled into the strip beside each macro kept the
heights that global placement gave them. For example ``A_DIN[30]`` of the waveform buffer, at
y = 1004 um, was driven by a buffer at y = 745 um, and ``A_DOUT[40]`` (y = 899 um) went to a
gate at y = 756 um, so every bit ran along the pin edge.

Run 12 moved the phase model 1.24 um west, so that its pin edge lies 6 um into a tile
(``MACROS_ROUTE_TILE``, ``MACROS_PIN_TILE_OFFSET``), and set each wrapper cell at the mean
height of the macro pins that it touches, directly or through one more wrapper cell
(``GPL_WRAPPER_FANOUT``). Run 13 made the first change alone (``GPL_WRAPPER_FANOUT=0``).

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS, placement (ns)
     - WNS / TNS, global route (ns)
     - overflow / edges
     - cell area (um2)
   * - first LAGS = 12 placement
     - -0.127 / -0.375
     - -3.761 / -103.0
     - 2809 / 1825
     - 478,455
   * - 13, tile-aligned pin edge
     - -0.230 / -1.317
     - -3.559 / -105.7
     - 2926 / 1817
     - 478,448
   * - 12, and wrapper cells at their pins' heights
     - -0.038 / -0.087
     - -4.720 / -133.3
     - 2641 / 1846
     - 479,972

Neither change moved the overflow much. The router's table for run 12 still shows the
blocked layers in use over the macros::

    Metal3          171560         80020           46.64%             8 /  1 / 551
    Metal4          241989         85492           35.33%             1 /  7 / 1417
    Metal5          341535         56685           16.60%             5 /  1 / 538

The route guides of run 12 showed why. Only 229 nets cross the phase model's height between
the columns, far below the Metal5 capacity there, but the gap between the columns was packed.
It held about 490 waveform wrapper cells, 190 cells of ``u_dump_peak`` and 70 of
``u_mem_arbiter``, and the legaliser pushed 104 waveform cells south of the macro. The
wiring of the gap then spilled onto Metal2 to Metal4 over both columns. The worst path of
run 12 ends at ``u_waveform/bypass_q[30]``, whose XOR drives 0.359 pF through such a detour.

Both changes were kept, because they remove two real defects. The crowding of the gap was
taken up in the next runs. Hold, detailed routing and the fast corner were not checked.
