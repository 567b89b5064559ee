Trial floorplans with four lanes
================================

The first floorplans were drawn for four lanes and run through floorplan, power grid, taps,
macro and pin placement, scan swap, global placement, chain stitching and detailed
placement at every level. Timing below is the flow SDC at the slow corner with ideal
clocks.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - fast hold (ps)
     - global route
   * - ``pme_slice``
     - 110.592 x 175.77
     - 27.0%
     - 0
     - 0
     - -11.2
     - 5 gcell edges over, free tracks left
   * - ``pme_hub``
     - 65.61 x 363.42
     - 26.6%
     - 0
     - 0
     - -6.2
     - no overflow
   * - ``adak_pme``
     - 334.794 x 375.3
     - n/a
     - -402
     - -545,774
     - 0.3
     - congestion on 28 nets

Hub logic column
----------------

The hub's eight context SRAMs stand in two columns with their pins facing a logic column.
At the plan's 18 um, global routing overflowed in 53% of the die (up to 184% on a gcell),
and at 24 um in 44% (up to 149%). At 30 um every gcell kept free tracks, so the column is
30 um.

Top channels
------------

Without the W and E channels the report merger and FIFO spread along V2 and S. Placed WNS
was -1,162 ps with about 8,000 congested gcells. With W and E at 12 um the worst
register-to-register path was -155 ps and about 1,300 gcells stayed congested. That path ran
from the configuration unit's read-report valid in H1 through the merger's arbiter into the
report FIFO's write in H2, about 25 logic levels and two wires of about 250 ps. The merger now
registers the read report and the read header (commit 4dd140f), which leaves
only a flop-to-flop wire across the die.

The worst path at every level was ``scan_en`` into the SE pins, timed as a 667 ps
``core_clk`` input. It is constant in functional mode and has 10 ns in shift, so the flow
SDC now times it against ``scan_clk`` (commit 7c571b7).

Utilization
-----------

Both partitions are bound by their SRAMs, because the logic measured a third of the plan's
estimate. The slice projects to 34.6% at B0 and the hub to 28.2%, against 55% and 54%. Even
at the 18 um column the hub would need a core 48 um wide for 54%, and its two SRAM columns
and the column already need 51.4 um. This target stays open: macros are not shrunk and
logic is not added to reach it.
