================================================
Run 24: the top's placement congestion and setup
================================================

Commands (the channel views given on the command line, see below)::

   make LEVEL=vortex_pat THREADS=4 BLOCK_VIEWS= BLOCK_LEFS=... BLOCK_SLOW_LIBS=... BLOCK_FAST_LIBS=... place

The top was placed three times in a row on the channel with its frozen outline (954.24 x
1,428.84 um). The first placement repeats run 20 and gives the same figures. The second and
third each carry every fix that the previous one pointed to.

Cause
-----

The congestion report of the first placement puts 97% of the overflow on vertical edges, in a
band of about 1,200 um around the mid-line that covers the whole spine and runs up to 370 um
into the channels, where the global router has no capacity at all. Two things take the spine's
north-south tracks away.

The ping-pong SRAMs stood beside the mid-line, so that their backs faced the east channels'
ports across the 4 um halo. The channel's 190 ports reach 392 um from its mid-line edge, which
is exactly where the two strips stood (643 to 1,427 um and 1,489 to 2,274 um). Over a strip
only Metal5 and TopMetal1 are free, so every east port had to leave through the halo and cross
the strip on Metal5, and the SRAM column took 127 um of the spine's Metal2 and Metal4 in that
band.

The power grid joins each Metal1 rail to every 10 um TopMetal1 strap with a full via stack, 24
cuts wide. The stacks stand every 3.78 um along each strap, so no Metal2 or Metal4 track under a
strap is usable, which is half of the spine's width. From ``4_pdn.odb``::

   via1_2_10000_440_1_24_410_410 9.72 x 0.44 at 1055.38 1508.0
   via4_5_10000_440_1_24_410_410 9.72 x 0.29 at 1055.38 1508.075

The setup misses of run 20 came from the channel's timing view, written from a placed database
before its clock tree existed. Its clock pin carried a clock tree path of 15.9 ns, the delay of
the unbuffered clock net, and ``scan_en`` a setup of 4.1 ns.

Fix
---

Second placement:

- The SRAMs stand beyond the reach of the channels' ports plus 40 um
  (``MACROS_SRAM_CLEARANCE``), at 242 to 1,026 um and 1,924 to 2,709 um, derived in
  ``macros.tcl`` from the channel's pins.
- East and west ports alternate between Metal3 and Metal5, so that the 67 stream ports fit in
  28 um of the 29.4 um routing channel.
- Global placement density 0.45 in place of 0.55, and long wires buffered every 400 um, as the
  channel boundary budget assumes.
- Global-route adjustments of 0.40 on Metal2 and 0.15 on TopMetal1, since the spine's traffic
  runs north and south and the straps already block their own tracks.
- The channel's timing view written from its global-routed database with the built tree
  (clock tree path 2.80 ns slow, 1.41 ns fast).

Third placement, in addition: each rail joins a strap through four via columns
(``PDN_RAIL_VIA_COLUMNS``), 1.52 um wide.

Results
-------

.. list-table:: Top placement (``build/vortex_pat/6_place.rpt``, ideal clocks)
   :header-rows: 1

   * - Figure
     - first
     - second
     - third
   * - Metal2 / Metal4 resources before adjustment
     - 240,431 / 240,816
     - 230,844 / 231,460
     - 334,051 / 334,703
   * - global-route overflow / edges
     - 24,360 / 14,956
     - 15,156 / 10,677
     - 38 / 34
   * - setup WNS, placement parasitics (ns)
     - -6.836
     - -1.566
     - -1.347
   * - setup WNS / TNS, global-route parasitics (ns)
     - -7.048 / -1,587.6
     - -2.281 / -167.8
     - -2.145 / -112.6
   * - cells
     - 18,855
     - not recorded
     - 20,255

The 38 units left sit at the east routing channel's mouth into the spine (x 1,350 to 1,400 um),
on the stream's nets and their repeaters. The worst setup paths after the third placement are
the code generators' 33-bit phase sums, whose carry chain crosses the spine, with up to eight
single rebuffer cells strung on it by the repair.

Not checked here: hold (ideal clocks), timing against the routed channel's views (clock tree
path 3.07 ns slow, used from run 25 on), and the top's IR drop with the narrower via stacks.
