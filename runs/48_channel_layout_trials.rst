=========================================================
Run 48: trials on the channel's utilization and scan wire
=========================================================

Run 47's channel missed two layout targets of ``make check-layout-channel``: utilization 56.55%
against 56% (within 0.5 points) and scan nets at 8.13% of the routed wire against under 8%. Two
causes were read from run 47's databases:

- The mends and synthesis added 1,751 µm² of cells (398,186 to 399,937 µm² at synthesis) in the
  frozen outline. Of the routed cells, 311 were tie cells, one for every tied pin, since
  ``repair_tie_fanout`` gives each load its own tie (2,258 µm²).
- The chains are ordered at global placement. On the final placement the stitched order costs
  73.0 mm by the ordering script's measure, and an order made on that placement 62.2 mm.

Both trials ran in a copy of run 47's channel build on branch ``fix48``, and neither went on to
the top. No layout of both levels that meets every project check exists since the mends.

Trial A: shared ties and chains ordered again after placement
==============================================================

Commit 0db05c2. With ``GPL_TIE_FANOUT`` = 8 the global placement replaces the per-load ties by one
tie for every group of up to eight nearby loads (40 ties), and with ``PLACE_SCAN_REORDER`` the
placement orders each chain again on the placed pins after its timing repair, keeping its flops.
The channel was built to its final database and judged by ``scripts/check_layout.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Trial A
   * - Cell area, placement (µm²)
     - 485,376
     - 483,409
   * - Utilization, routed
     - 56.55%
     - 56.39%
   * - Scan data, routed (mm)
     - 67.8
     - 69.3
   * - Scan enable, routed (mm)
     - 76.8
     - 76.6
   * - Routed wire (mm)
     - 1,778.4
     - 1,788.6
   * - Scan share, routed
     - 8.13%
     - 8.16%

The shared ties meet the utilization target. The order did not hold. The wire from each chain's
Q net to the next SCD pin, on nets that also feed logic, was read at every stage:

.. list-table:: Scan wire of shared nets by stage (mm)
   :header-rows: 1

   * - Stage
     - Run 47
     - Trial A
   * - Placement
     - 59.9
     - 53.3
   * - Clock tree
     - 56.2
     - 50.6
   * - Global route
     - 62.6
     - 64.1
   * - Final
     - 61.8
     - 63.7

Between the clock tree and the global route, 1,105 scan flops changed orientation without moving
(R180 to MX, MY to R0), and 407 hops grew by 12 µm, 130 by 16 µm and 105 by 11 µm. Each stage's
detailed placement returns cells to their row's orientation and ``optimize_mirroring`` then
mirrors them for the length of the functional nets, which does not see where an SCD pin lies
inside its net. An order made for one set of orientations therefore meets other pins after the
next stage. A global route with ``optimize_mirroring`` left out gave the same 64.1 mm, since the
detailed placement alone turned the flops back.

Trial B: no mirroring from placement on
=======================================

Commit 273e9c9 left ``optimize_mirroring`` out of the channel's placement, clock tree and global
route, so that every flop keeps its row's orientation. Judged at placement, the chains ordered
again cost 63.8 mm by the ordering script's measure, against 55.7 mm in trial A, where the
placement's mirroring came first. The trial was stopped there.

Next step
=========

The order and each flop's orientation have to be chosen together, and the chosen orientation has
to survive the later detailed placements, for example by a scan-aware mirroring step after each
of them. The shared ties can go in as they are. Neither change is in the flow of the main line;
both trials stay on branch ``fix48``.
