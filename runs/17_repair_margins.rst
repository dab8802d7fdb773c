=========================================
Run 17 to 19: margins of placement repair
=========================================

After run 16 the routing estimate hardly overflows, and what is left of the slack is lost to
routed wires that are longer than placement estimates. The three runs start from the global
placement of run 16 and change only the repair in ``place.tcl``:

- Run 17 repairs setup to a margin of 0.4 ns (``PLACE_SETUP_MARGIN``), about what the Kalman
  engine's carry chain lost between the two estimates in run 16.
- Run 18 adds ``repair_design -slew_margin 60 -cap_margin 50``, which holds slews near 1 ns and
  loads near 0.15 pF instead of the kit's 2.5 ns and 0.3 pF, because the worst reset branches
  in run 17 were ``sg13g2_buf_1`` cells whose loads grew to 0.36 to 0.40 pF once routed.
- Run 19 has the slew and load margins without the setup margin.

.. list-table::
   :header-rows: 1

   * - run
     - WNS / TNS, placement (ns)
     - WNS / TNS, global route (ns)
     - worst core_clk path, global route (ns)
     - overflow / edges
     - cell area (um2)
   * - 16, before
     - -0.084 / -0.084
     - -0.542 / -32.0
     - -0.54
     - 4 / 4
     - 481,965
   * - 17, setup margin 0.4 ns
     - -0.114 / -0.114
     - -0.696 / -16.8
     - -0.33
     - 5 / 5
     - 482,478
   * - 18, and slew and load margins
     - -0.114 / -0.114
     - -0.619 / -14.3
     - -0.33
     - 12 / 12
     - 483,875
   * - 19, slew and load margins alone
     - -0.084 / -0.084
     - -0.542 / -30.6
     - -0.54
     - 8 / 8
     - 483,351

The setup margin brought every core_clk path within -0.33 ns at global route and halved TNS,
for 500 um2. In the placement repair its last endpoint is ``scan_out[7]``, an output port that
repair cannot move, so placement slack stays at -0.114 ns::

    final |       0 |     115 |        3 |      0 |    32 |    +0.1% |   -0.125 |       -0.1 |       -0.1 |     18 | scan_out[7]

The worst slack of runs 17 and 18 is now a recovery check of the channel's reset at
``u_delay_model/rdata[1]``. The reset tree that ``repair_design`` builds has three
``sg13g2_buf_1`` stages in series (``place7409``, ``place7408``, ``place7407``), each with
loads spread over 400 um, among them two read registers in the column gap. With placement
parasitics these nets hold 0.11 to 0.15 pF. Routed, two of them reach 0.30 to 0.40 pF (in run
18 ``place7407`` drives 0.395 pF at a slew of 2.48 ns, just under the kit's limit). The same three buffers were built in every run, and the
branch read -0.06 ns in run 16, -0.70 in run 17, -0.62 in run 18 and -0.36 in run 19, so its
slack follows the route of one net from run to run. The slew and load margins did not reach
it, because its nets are within those margins before routing, and they added 1,400 um2 and
some overflow, so they were not kept.

The settings of run 17 were kept (``PLACE_SETUP_MARGIN`` = 0.4). Open: the reset branch into
the column gap, and the Kalman engine's carry chain, about 40 gates between registers, which
is over the logic budget that every unit is designed to.

Hold, detailed routing and the fast corner were not checked. The layout check
(``scripts/check_layout.py``) on run 17 reads 53.1% utilization before the clock tree and
11.1% scan wirelength against the limit of 8% (10.5% for the first LAGS = 12 placement).
