================================
Run 26: the top's global route
================================

Command::

   make LEVEL=vortex_pat THREADS=4 BACKEND_THREADS=4 BLOCK_VIEWS= BLOCK_LEFS=... groute

Four global routes were made on the placement of run 24 and the tree of run 25, each after a
fix that the previous one called for. The last is the one that was routed in detail.

Routing channel mouths
----------------------

The first global route kept 43 units of overflow after 50 congestion iterations, all of them
within 70 um of the east routing channel's mouth into the spine. From
``8_groute_congestion_first.rpt``::

   H 1353.6000 1483.2000 8 11 3 net:buf_wdata\[15\] net:buf_wdata\[50\] net:buf_wdata\[52\] net:net422 ...
   H 1346.4000 1468.8000 25 27 2 net:buf_wdata\[14\] net:buf_wdata\[15\] net:buf_wdata\[53\] net:net418 ...

The 29.4 um channel holds about 100 horizontal tracks at the mouth. The 67 stream nets share them
with the repeaters that the placement repair stood in the channel's rows, those of the ping-pong
buffers' write data among them, and with the east channels' sample and code ports 24 to 42 um
from the mouth. A hard placement blockage now keeps every cell out of the first 100 um of both
routing channels (``MACROS_MOUTH_LENGTH``), and Metal3 keeps 70% of its tracks at the top
(adjustment 0.30, was 0.5). The next global route had no overflow.

Flow mode and the test controls
-------------------------------

The channel's run 23 showed that holding ``test_mode`` in the flow's own mode leaves its net
unbuffered and the reset bypass unrepaired, so the top's flow mode now leaves it free as well.
Its input delay is on ``core_clk``, whose edges meet those of ``pclk`` and ``tck`` at 50 ns, so
the placement then read -3.46 ns of recovery at the TAP's registers from ``test_mode``. The flow
mode leaves out setup and recovery from ``scan_en`` and ``test_mode`` into the ``pclk`` and
``tck`` registers (both change only while shifting or with the clocks stopped, and scan_shift
times them), and every path from the top segment's lockup latches into another clock.

Rebuffer chains
---------------

Removing the setup repair's buffer chains helps after the tree (run 25) and hurts here. After a
global route the chains of three or more single buffers are mostly repeaters on long routed
wires, and the repair without buffering could not recover them::

   final |  9 | 118 | 199 | 0 | 64 | +0.0% | -0.986 | -30.6 | -52.2 |  93 | gen_code\[0\].u_code_gen/g1_q\[5\]...
   repair: removed 77 buffers in chains of 3 or more
   final |  3 |  14 | 199 | 0 | 35 | +0.0% | -1.764 | -53.6 | -87.0 |  99 | gen_code\[2\].u_code_gen/g2_q\[7\]...

The top now uses the common global-route script, and removes chains only after the tree.

Results
-------

.. list-table:: Global route, slow and fast corners, flow mode (``build/vortex_pat/8_groute.rpt``)
   :header-rows: 1

   * - Route
     - overflow / edges
     - setup WNS / TNS slow (ns)
     - hold WNS slow / fast (ns)
   * - first (mouths open, one SRAM branch)
     - 39 / 34
     - -1.103 / -59.0
     - 0.216 / 0.029
   * - second (mouth blockages, a branch per SRAM)
     - 0 / 0
     - -1.223 / -63.8
     - 0.176 / 0.035
   * - third (test controls free, chains removed)
     - 0 / 0
     - -1.893 / -93.6
     - 0.189 / 0.038
   * - fourth (common script)
     - 0 / 0
     - -1.053 / -62.7
     - 0.189 / 0.038

Every endpoint that misses setup in the fourth route is in the four code generators
(``gen_code[0..3].u_code_gen``, 93 endpoints): the 33-bit phase sum and the chip step into the
Gold-code registers. Without wires the path takes 4.83 ns of logic at the slow corner, and two ABC
scripts that map for delay made it slower (5.10 and 5.38 ns). Closing it needs an RTL change, for
example the carry of the phase sum taken from a register a cycle ahead. The detailed route was
started with the flow's setup limit lowered to -1.30 ns for the top alone
(``DRT_SETUP_LIMIT`` in ``flow/vortex_pat.mk``), so that the rest of the top can be routed and
judged meanwhile.

Not checked here: extracted parasitics, the sign-off modes, and IR drop.
