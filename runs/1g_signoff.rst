Grade 1g sign-off
=================

After the trial's fixes (run record *Grade 1g trial at 1,000 ps*) we took every level of the grade to GDS
with ``make REV=1g`` at four threads and signed each off under its own name, the partitions first. Three
more faults showed on the way, each fixed at its cause before the run whose figures are below (build of
commit ``b8017a6``).

* **Slice input hold.** The slice's first sign-off missed hold at FF by 0.4 ps on one input,
  ``job_session[6]`` into its port register, where the flow's own extraction had read +2.2 ps. The grade
  slice's flow constraints now give the boundary inputs a minimum input delay of -15 ps, so repair keeps
  that much in hand. The rerun kept +7.0 ps.
* **Hub spares.** ``make check-spares`` found the hub's groups spread over up to 61 um, and 3,540 logic
  cells beyond 40 um of a group (farthest 57.1 um). The grade's repair packs the hub's logic column, and
  legalization after it moved the spares, which B0's sparser column had left in place. The grade hub's
  placement hook now fixes the spares where they are put. The rerun's farthest cell is 33.5 um away.
* **scan_in as a crossing.** Once ``scan_in`` was cut in the functional mode, the top's crossing search took
  it as asynchronous and failed 20 unlisted crossings. The grade's top configuration lists it as a static
  crossing in that mode, with the reason given in its constraints.

.. list-table:: Sign-off of the grade, build of ``b8017a6``
   :header-rows: 1

   * - figure
     - ``pme_slice_1g``
     - ``pme_hub_1g``
     - ``adak_pme_1g``
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, ``func``
     - +111.0 ps
     - +56.3 ps
     - +137.4 ps
   * - hold slack, worst corner
     - +7.0 ps (FF)
     - +14.2 ps (FF)
     - +9.1 ps (FF)
   * - clock latency and skew (own registers)
     - 241.1 and 55.2 ps
     - 222.5 and 18.8 ps
     - 528.5 and 41.3 ps
   * - power at 1 GHz (typical, workload)
     - 62.51 mW
     - 29.18 mW
     - 288.16 mW in all
   * - static IR drop (limit)
     - 0.50% (1%)
     - 0.82% (1%)
     - 1.81% (2%)
   * - placed cells
     - 18,578
     - 29,268
     - 24,458
   * - die area (limit)
     - 20,957 um2 (20,958)
     - 18,290 um2 (18,291)
     - 126,398 um2 (126,399)

The project's checks on the same build (``make REV=1g checks``) passed, except ``check-base``, since B0's
hub and top were not built in that folder, and ``check-power`` before the top's run had ended, which passed
once it had (279.228 mW of partition power in the top's analysis, the sum of the five copies).

.. list-table:: Project checks of the grade, build of ``b8017a6``
   :header-rows: 1

   * - check
     - result
   * - flat timing, ``func``, SS and FF
     - setup +89.5 ps (hub dispatch select), hold +4.7 ps (a lane's ``fail_state`` into its table address)
   * - flat timing, scan ports in ``shift``
     - setup +6,347.1 ps, hold +17.8 ps
   * - flat ``core_clk`` insertion and skew
     - 572.5 ps (limit 595), 91.6 ps (limit 100), 23,277 sinks at SS
   * - lane loop, SRAM arcs at the kit's ratios
     - worst setup +75.3 ps at SS (lane 4), worst address hold +8.3 ps at FF (lane 2); B0 at 1,111 ps +55.0
       and +17.5 ps
   * - egress cases at ``+period_ns=1.0``
     - 0.156 reports per byte at 3.992 bytes per cycle; 0.166 stalls to 3.765 with 50,320 of 50,320 reports
   * - SLVT share
     - 9.78%, 14.46% and 3.44% (limit 28%)
   * - spare spacing
     - 31.2, 33.5 and 31.1 um (limit 40)
   * - pins and ports against A0
     - 6,623 pin shapes and 168 ports equal
   * - gate-level simulation of the top, scan shift, reset X-check, channels, view corners
     - passed
   * - failing cases: flat timing with the 900 MHz constraints, the derated loop at a ratio of 2.0, the egress
       criterion on the wrong case, a dispatch register and a longer save path
     - each failed as it must

The flat skew of 91.6 ps and insertion of 572.5 ps are the grade's thinnest clock figures, against 68.7 and
545.3 ps at B0 in run *v1.3*. They were not traced to a cause in this run. The flat hold of +4.7 ps inside a slice is below the slice's own +7.0 ps,
as flat timing reads a block's hold a few picoseconds worse than the block alone.

Views against the layouts
-------------------------

``make REV=1g view-arrivals`` compared every level's slow and fast views with its routed layout under the
constraints that sign-off applied, in ``func`` and then in ``shift`` (``VIEW_ARRIVAL_MODES=shift``), on the
same build. A positive figure means the view is optimistic.

.. list-table:: View minus layout, worst per level (ps)
   :header-rows: 1

   * - level, mode
     - output arrival
     - input setup slack
     - input hold slack
   * - slice, ``func`` and ``shift``
     - +1.6 (``save_context[9]``, SS)
     - +0.9
     - +9.7 at SS, +6.0 at FF (``rpt_written[59]``)
   * - hub, ``func`` and ``shift``
     - +0.8
     - +0.1
     - +13.1 at SS, +8.2 at FF (``seg_data[37]``)
   * - top, ``func``
     - +1.0
     - +489.7 at SS (``fab_rst_n``), +284.8 at FF (``core_rst_n``)
     - +3.7 (``in_bytes[1]``)
   * - top, ``shift``
     - +1.0
     - +0.0
     - +3.7 at SS; the layout's hold checks from ``core_rst_n`` and ``fab_rst_n`` on ``scan_clk`` have no arc
       in the view, so the comparison failed there and FF was not compared

The partitions' views read a few input holds optimistic, the hub's ``seg_data[37]`` by 8.2 ps at FF, the
corner where hold binds, against 4.9 ps at release 1.2. The top's flat hold, which reads the layouts and not
the views, keeps +4.7 ps, so no path at the top relies on that optimism; the cause in the view writer was
not traced. The top's view reads the resets' maximum-delay bounds as in release 1.2, and it carries no hold
check for the resets in ``shift``, since it is written from the functional constraints. Both stay listed.
