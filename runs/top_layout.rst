Top level: trunk, channels and routing
======================================

Runs 5j to 5r took ``adak_pme`` from placement to GDS on the routed partitions' views, and
a final run (``top_final``) repeated it on the top netlist with the report FIFO's reset fix.
The die is 372.81 x 375.3 um: W, two slices, V1, the hub, V2, two slices and E across
(12 + 129.6 + 12 + 65.61 + 12 + 129.6 + 12 um), with S, H1 and H2 at 11.88 um.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - global route
     - router markers
   * - 5j
     - placed
     - -28.8
     - -28.8
     - +5.0 (ideal clock)
     - wires from H1 to H2 over the hub
     - n/a
   * - 5k
     - placed, sliver above the hub closed
     - -223.9
     - -3,518
     - +3.3 (ideal clock)
     - 2 edges over adjusted capacity
     - n/a
   * - 5l
     - placed, repeaters in S
     - -17.8
     - -363.8
     - +11.3 (ideal clock)
     - no edge short
     - n/a
   * - 5n
     - clock tree, gates on their own branches
     - +13.8
     - 0
     - +10.1
     - n/a
     - n/a
   * - 5q
     - detailed route
     - n/a
     - n/a
     - n/a
     - no edge short
     - 536
   * - 5r
     - routed, GDS
     - +31.1
     - 0
     - -5.2 (fast, shift)
     - no edge short
     - 1
   * - top_final
     - routed, GDS
     - 0 (+3.5)
     - 0
     - met
     - no edge short
     - 0

Causes and fixes
----------------

* 5j: placed on track, the hub leaves a 0.168 um sliver under the die's top edge, and the
  estimates and the router took it as a way round the hub. The macro script now closes it on
  M1 to M7.
* 5k: the placer weighs wires as if they crossed the hub, so the merger's registers for the
  configuration unit's read data landed beside the configuration unit in V1, and their
  fan-out to the report FIFO in E took a 450 um detour through S (one stage of 646 ps).
  Fixed repeaters now stand in S below the hub on each of the 120 wires between the west
  and east units, found by query, so each end stays with its unit.
* 5m and 5n: the configuration unit's three clock gates hung on the west leaf, and their
  registers came 80 ps after the rest. Each gate now has its own branch from its tap, and
  the top's registers land between 460 and 474 ps with the slices' at 468 ps.
* 5o: an M5 pin for ``fab_clk`` on the east edge had no access point. It is on M4.
* 5q: the channel grid's M6 straps ran up to the hub's M6 pins (251 spacing, 200
  end-of-line faults and 65 shorts). The straps now stop 0.4 um short of the partitions.
* 5r: one marker at an M5 scan pin beside a strap on the south edge, now kept off the
  strap pairs. Hold missed by 5.2 ps at the fast corner on ``scan_out[22]``, the
  ``fab_clk`` chain's output: in shift mode ``scan_clk`` drives both trees and the port
  budget counts from the mean of all registers, which ``core_clk``'s set near 300 ps while
  ``fab_clk``'s tree ended at 42 ps. A delay chain at the root of ``fab_clk``'s tree now
  lands its registers with ``core_clk``'s.
* top_final: setup and hold met and no router marker, but 152 pins failed the 320 ps slew
  limit, every one the first cell after a hub or slice output (worst 502 ps at
  ``u_hub/s2_job_data[117]``). The hub's timing view showed 50 fF of internal wire behind
  such a pin, driven straight from a flop in the logic column. The partitions' SDCs now
  hold their outputs to 150 ps, so that repair places a driver near each port, and every
  level was run again.
