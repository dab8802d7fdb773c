=================================================================
Run 48: trials on the channel's utilization and scan wire
=================================================================

Run 47's channel missed two layout targets of ``make check-layout-channel``: utilization 56.55%
against 56% (within 0.5 points) and scan nets at 8.13% of the routed wire against under 8%. Two
causes were read from run 47's databases:

- The mends and synthesis added 1,751 µm² of cells (398,186 to 399,937 µm² at synthesis) in the
  frozen outline. Of the routed cells, 311 were tie cells, one for every tied pin, since
  ``repair_tie_fanout`` gives each load its own tie (2,258 µm²).
- The chains are ordered at global placement. On the final placement the stitched order costs
  73.0 mm by the ordering script's measure, and an order made on that placement 62.2 mm.

Three trials ran in a copy of run 47's channel build with the stages up to the power grid
unchanged. The third met both targets, and after a fault of its re-order was mended the channel
has SIGNOFF PASS and passes its layout check. That flow is the main line's since commit 8ac423c,
but the top has not been built on that channel, so no layout of both levels that meets every
project check exists since the mends.

Trial A: shared ties and chains ordered again after placement
==============================================================

Commit 0db05c2. With ``GPL_TIE_FANOUT`` = 8 the global placement replaces the per-load ties by one
tie for every group of up to eight nearby loads (40 ties), and with ``PLACE_SCAN_REORDER`` the
placement orders each chain again on the placed pins after its timing repair, keeping its flops.
The channel's final database gave 56.39% utilization, which meets the target, but 8.16% of scan
wire. The wire from each chain's Q net to the next SCD pin, on nets that also feed logic, was read
at every stage:

.. list-table:: Scan wire of shared nets by stage (mm)
   :header-rows: 1

   * - Stage
     - Run 47
     - Trial A
     - Trial C
   * - Placement
     - 59.9
     - 53.3
     - 46.0
   * - Clock tree
     - 56.2
     - 50.6
     - 52.8
   * - Global route
     - 62.6
     - 64.1
     - 42.9
   * - Final
     - 61.8
     - 63.7
     - 42.5

Between the clock tree and the global route, 1,105 scan flops changed orientation without moving
(R180 to MX, MY to R0), and 407 hops grew by 12 µm, 130 by 16 µm and 105 by 11 µm. A session that
mirrored scan flops and then ran ``detailed_placement`` showed the cause: the detailed placement
turned all 1,610 mirrored flops back to their row's orientation. In the global route stage the
antenna repair's legalisation comes after the last ``optimize_mirroring``, so its choices, and any
order made for them, are lost. A detailed placement with every placed cell locked, as in the ECO,
turned none back.

Trial B: no mirroring from placement on
=======================================

Commit 273e9c9 left ``optimize_mirroring`` out of the channel's placement, clock tree and global
route. Judged at placement, the chains ordered again cost 63.8 mm by the ordering script's
measure, against 55.7 mm in trial A, where the placement's mirroring came first. It was stopped
there.

Trial C: scan-aware mirroring, last in the global route
=======================================================

Commit 4799b52 keeps trial A and adds ``flow/scripts/pat_channel/scan_flip.tcl``. After each
``optimize_mirroring`` of the channel's placement and global route, every scan flop takes the
mirror image in which its nets' boxes and its two scan hops are shorter in sum, and the global
route runs that pass once more after the antenna repair, inside an incremental route. The
channel was built from placement to its views at the default thread counts
(``make LEVEL=pat_channel gds views``), and its layout check passed::

   FIGURE utilization_pct 56.42
   FIGURE wirelength_mm 1791.3
   FIGURE scan_enable_mm 83.9
   FIGURE scan_data_mm 47.6
   FIGURE scan_wire_pct 7.34
   FIGURE hold_buffer_area_pct 1.17
   result pass on final databases

Its ``signoff run`` (with the channel's directed bench as an extra bench) failed one check, with
setup +0.060 ns, hold +0.025 ns, 545,530 µm² and 36.82 mW in the rest::

   FAIL  structure    6 of 7 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[3]

The placement stage had run three times in that build. The re-order read the chain map, which the
previous run's re-order had rewritten, and joined the new first flops of chains 0 and 3 to nets
other than their scan_in ports. A build from a clean checkout runs the stage once and would not
show it, but a stage must give the same result when it runs again.

Commit 8ac423c makes the re-order walk each chain in the netlist from its scan_in port, through
the buffers that the placement's ``repair_design`` put on long scan hops, and remove any buffer
that the new order leaves without loads (none in this build). The channel was built again from
its placement to its views, with the same commands:

.. list-table:: The channel of run 47 against trial C with the walk (commit 8ac423c)
   :header-rows: 1

   * - Figure
     - Run 47
     - 8ac423c
   * - Utilization, routed
     - 56.55%
     - 56.41%
   * - Scan share, routed
     - 8.13%
     - 7.37%
   * - Scan data / scan enable / all wire (mm)
     - 67.8 / 76.8 / 1,778.4
     - 47.3 / 84.5 / 1,787.8
   * - Hold buffers (% of cell area)
     - 1.12
     - 1.13
   * - Cell area (µm²)
     - 547,270
     - 545,380
   * - Sign-off setup / hold (ns)
     - +0.133 / +0.027
     - +0.125 / +0.024
   * - Workload power (mW)
     - 36.93
     - 36.81
   * - Sign-off
     - PASS
     - PASS, 30 passed

``make check-layout-channel`` passes on it, and ``signoff run signoff/pat_channel.toml`` gave
SIGNOFF PASS with every check. The scan enable tree grew by 7.7 mm, since the flops it was
clustered for now stand mirrored, and the chains lost 20.5 mm.

Not run
=======

The top was not built on this channel, so its sign-off, flat timing, the top's checks, the
self-test and the hand-off were not run on it, and ``make signoff`` has not run on commit
8ac423c or later. The layout, figures and documents of the main line stay those of run 47.
