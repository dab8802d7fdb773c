=============================
Run 25: the top's clock tree
=============================

Command::

   make LEVEL=vortex_pat THREADS=4 BACKEND_THREADS=4 BLOCK_VIEWS= BLOCK_LEFS=... cts

The top's tree has its own scripts (``flow/scripts/vortex_pat/cts.tcl`` and ``cts_sram.tcl``,
picked by ``flow/backend.mk``), because the common ones treat every block as an SRAM and would
hang the four channels on the SRAM branch, clocked ahead of the registers that drive them. The
channel's timing views are the routed ones, whose clock pin carries a clock tree path of
3.067 ns slow and 1.245 ns fast.

Method
------

The register trees of all three clocks are built first, without the SRAM and channel clock pins.
Each SRAM and the four channels then hang on branches of their own beside the clock port, and
every branch reaches the clock input through its own chain of delay cells:

#. The channel chain or the register chain is lengthened until the median clock arrival at the
   channels' own registers (pin arrival plus the Liberty clock tree path) lies within 0.15 ns of
   the median at the top's core registers, at the slow corner.
#. The register and channel chains together, or one SRAM's chain alone, are lengthened until
   each SRAM leads its driving registers by the specification's 0.86 ns slow and 0.35 ns fast,
   plus the margins of 0.25 and 0.12 ns for routed wires, with no more than 0.15 ns over.

Setup is then repaired, the rebuffer chains that the repair strings on the code generators'
phase sums (up to 50 single buffers, 6 ns) are removed, setup is repaired again without
buffering, and hold is repaired at both corners.

Failed attempts
---------------

The first tree read the channel's clock latency as 2.000 ns instead of 2.798 ns, because a
non-greedy pattern stopped at the first digit. The second built one branch for both SRAMs,
and the tree builder saw only the south macro's two clock pins, all four pins standing at one x.
The north SRAM then hung straight on the root buffer across 2.3 mm and led its registers by
2.6 ns while the south one led by 0.9 ns, and the enable setup at the north macro missed by
0.034 ns. Each SRAM now has its own branch. In both runs the repair's rebuffer chains took the
code generators from -0.54 to -1.27 ns.

Results
-------

From ``build/vortex_pat/7_cts.rpt`` (placement parasitics)::

   slow top registers 4.435, channel registers 4.336 (pin and 3.067 in the channel), difference -0.098
   fast top registers 2.232, channel registers 2.039 (pin and 1.245 in the channel), difference -0.192
   u_buffer0/u_macro        slow A_CLK at 2.740, 88 drivers from 3.966 (mean 3.989), advance 1.226
   u_buffer1/u_macro        slow A_CLK at 2.872, 88 drivers from 3.966 (mean 3.987), advance 1.094
   u_buffer0/u_macro        fast A_CLK at 1.463, 88 drivers from 1.974 (mean 1.997), advance 0.511
   u_buffer1/u_macro        fast A_CLK at 1.341, 88 drivers from 1.974 (mean 1.996), advance 0.634

.. list-table:: Top after the clock tree
   :header-rows: 1

   * - Figure
     - one SRAM branch
     - a branch per SRAM
   * - setup WNS / TNS slow, before repair (ns)
     - -1.995 / -46.0
     - -1.803 / -44.0
   * - setup WNS / TNS slow, after repair (ns)
     - -0.469 / -14.7
     - -0.491 / -19.6
   * - hold WNS slow / fast, after repair (ns)
     - 0.213 / 0.036
     - 0.018 / 0.038
   * - smallest SRAM advance slow / fast (ns)
     - 0.913 / 0.587
     - 1.094 / 0.511
   * - worst setup slack at SRAM inputs, slow (ns)
     - -0.034
     - 0.510
   * - hold buffers
     - 251 (1.1% of cell area)
     - 37 (0.2%)
   * - clock delay cells
     - 23
     - 19

The channels' registers sit 0.098 ns ahead of the top's at the slow corner and 0.192 ns at the
fast one, well inside the 0.8 ns that the channel boundary budget allows. The worst setup paths
are the code generators' phase sums into the Gold-code registers (``gen_code[*].u_code_gen``),
about 4.8 ns of logic without wires, which the placed spine stretches to 7.5 ns.

Not checked here: routed parasitics, and the scan_shift, scan_capture and mbist modes (the flow
times its own mode, in which the lockup latches between clocks are left to scan_shift).
