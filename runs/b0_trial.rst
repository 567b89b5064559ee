B0 trial netlist
================

We synthesized every level of B0 and placed the slice in its frozen A0 outline, to see what the
bounded-repeat counters cost in cells and in the lane loop before B0 goes through the full flow. The
first B0 netlists came from commit ``6f4fc2d``. The slice was then changed once (commit ``738ff62``, see
below) and every level was synthesized again. The runs were the following, all with three threads.

* ``make synth`` for all three levels.
* ``make place-pme_slice``, then ``make report-place-pme_slice``, ``make lane-loop-pme_slice`` and
  ``make congestion-pme_slice`` (global route of the placed layout).
* ``make cts-pme_slice`` and ``make grt-pme_slice``, each followed by its timing report and the lane-loop
  report of that stage.

A0's figures come from run *release*. Its placed and clock-tree layouts were timed again with the same
two reports, so that both revisions are measured alike.

Synthesis
---------

Cell counts leave out the SRAMs and the partition black boxes, as run *release* counts them. Cell area is
standard cells only.

.. list-table:: Synthesis at the slow corner, registers kept, before scan, tree and repair
   :header-rows: 1

   * - level
     - A0 cells
     - B0 cells
     - A0 registers
     - B0 registers
     - A0 cell area (um2)
     - B0 cell area (um2)
   * - ``pme_slice``
     - 9,104
     - 12,706
     - 2,367
     - 3,633
     - 1,357.0
     - 2,050.4
   * - ``pme_hub``
     - 16,399
     - 16,399
     - 4,302
     - 4,302
     - 2,518.4
     - 2,518.4
   * - ``adak_pme``
     - 14,029
     - 14,244
     - 4,407
     - 4,415
     - 2,217.3
     - 2,224.5

The drop is 3,602 cells in the slice, none in the hub and 215 in the top, against the plan's 2,800, 750 and
450. The netlist of ``6f4fc2d`` had 12,545 slice cells. The hub netlist is the same file as A0's, since B0
changes no hub RTL. The top gains the bound and fail-state decode and a registered ``cfg_addr``.

Synthesis flattens each level, so its report gives no split by unit. The slice's registers by instance name
are as follows.

.. list-table:: Slice registers and clock gates by unit
   :header-rows: 1

   * - unit
     - A0
     - B0
   * - lane counters, bounds and fail states
     - 0
     - 1,060 and 90 clock gates
   * - other lane registers
     - 90
     - 170 (one-hot class copies)
   * - job control
     - 544
     - 665 (counter shadows)
   * - configuration access
     - 177
     - 182
   * - byte stream, report queue, port registers
     - 1,548
     - 1,548

Placement of the slice
----------------------

Placed figures use ideal clocks and estimated wires, before the tree and timing repair. The loop slack is
the worst path from a lane's table SRAMs back to their own address pins.

.. list-table:: Slice in the A0 outline, slow corner
   :header-rows: 1

   * - figure
     - A0
     - B0, ``6f4fc2d``
     - B0, ``738ff62``
   * - placed WNS (ps)
     - +145.6
     - -35.0
     - +10.7
   * - placed TNS (ps)
     - 0
     - -794.9
     - 0
   * - lane loop slack, lanes 0 to 4 (ps)
     - 379, 424, 456, 455, 485
     - 44, 36, 241, 208, 250
     - 223, 11, 201, 210, 248
   * - placed cells (taps left out)
     - 10,527
     - not measured
     - 15,140
   * - placed cell area (um2), utilization
     - 1,652, 26.1%
     - not measured
     - 2,515, 39.8%
   * - global route of the placed layout, edges over adjusted capacity
     - 3
     - not measured
     - 33, all with free tracks
   * - global route wire length (mm)
     - 201.4
     - not measured
     - 281.1
   * - after the tree and repair: worst slack, lane loop slack (ps)
     - +197.7, 387 to 478
     - not run
     - +117.6, 144 to 206
   * - after global routing: worst setup slack, worst hold slack at FF (ps)
     - not run
     - not run
     - +108.2, +6.6
   * - clock tree: sinks, insertion (ps), skew (ps)
     - 2,380, 208 to 221, 12.5
     - not run
     - 3,646, 237 to 263, 26.2

Findings and changes
--------------------

In the first netlist the worst placed path ran from the byte stream's class register into lane 0's tables
(-35.0 ps). That register is shared by all lanes, and B0's bound select and counter op widened the entry
select from 9 to 15 bits, so its fan-out and wire grew. We gave each lane its own one-hot copy of its class,
loaded from the stream's head a cycle ahead, and let the late test pick only between the entry and a
registered choice of fail or held state (commit ``738ff62``). Placed WNS went to +10.7 ps.

Lane 1's loop is still the worst. Its path at placement, shortened:

.. code-block:: text

     2   13.8   12.9  239.8  239.8 v g_lane[1].u_lane.u_table_high.u_macro/rd_out[93] (fakeram_256x128)
     2    3.4   45.6   65.6  386.5 v _15581_/Y (OR5x1_ASAP7_75t_L)
     4   22.4  112.3   59.4  482.6 v _15627_/Y (OR2x2_ASAP7_75t_L)
     1    4.6   48.6  103.3  585.9 v _15628_/Y (AO21x1_ASAP7_75t_L)
     1   11.2   62.4   60.6  753.2 v _15832_/Y (AO221x2_ASAP7_75t_SL)
     2    2.9   37.7   76.4  960.1 v _15884_/Y (AO332x1_ASAP7_75t_L)
                61.7    3.3 1010.3 ^ g_lane[1].u_lane.u_table_low.u_macro/addr_in[4] (fakeram_256x128)
                              10.7   slack (MET)

The entry select ends at ``_15581_`` in lane 1's gap (x 20 um). ``_15627_`` drives the bound select across
the slice, and ``_15628_`` to ``_15832_`` stand at x 112 to 113 um, in the control strip. ``_15884_`` is the
address mux, back in the gap.

Every lane's bounds, counter and fail state were placed in the control strip (x from 101 to 127 um), with
the registers that write and read them, and lane 1's bound-bit select followed its compare bits there. The
tables of lane 1 stand at x 1 to 40 um, so the select adds about 100 um of wire each way. The other lanes
keep their select in or near their gap. After the tree and timing repair every loop has 144 ps or more,
against 387 ps or more at A0 after the same steps. B0 costs the loop about 200 to 250 ps, where the plan
allowed 63.

These were tried on the slice and not kept.

.. list-table::
   :header-rows: 1

   * - change
     - placed WNS (ps)
     - loop slack (ps)
     - why not kept
   * - bound select written as a tree of 2:1 muxes
     - +21.2
     - 21 to 65
     - synthesis mapped it worse on every lane
   * - placer net weights raised (weight 20, 30% of nets)
     - not timed
     - 62 to 254
     - small gain for a flow setting of every level
   * - all lane registers held in the lane's gap by a region
     - -397.2
     - 136 to 187
     - the gap filled, and the held state's input mux ran a 28 fF wire
   * - compare bits registered from the next count, lane registers but the bounds in a region
     - -201.6
     - 8 to 257
     - the op-to-compare path crossed the slice to the bounds and missed
   * - each lane's counter, bounds and fail state held in its gap by a region
     - -22.4
     - 30 to 168
     - the gap filled, and the loops of lanes 0, 3 and 4 lost more than lane 1 gained
   * - every entry tests its own bound select beside the table pins, the class picks the result
     - +81.3, and +66.0 after the tree and repair
     - 102 to 318, and 119 to 279 after the tree and repair
     - 2,200 more cells, and after repair the counter's path through the compares and the class select to
       lane 1's tables was worse than any path without it

Congestion
----------

Global routing of the placed B0 slice leaves 33 gcell edges over their adjusted capacity, all with free
tracks, where A0 leaves 3. The report lists 31 of them by place: 16 at the south end of lane 2's gap next
to the middle channel, 6 in the middle channel, 5 along the east edge of the segment buffers beside the
class map, 3 in lane 3's gap and 1 in lane 0's gap. The flow's own global route after the tree ends at 28
edges, all with free tracks, where A0's ended at 1. Wire length rose by 40%. Among the new wires are the
bounds' shared write value (12 nets of 85 sinks each) and the compare bits from the strip to the lanes.

The router's own summary gives 33 gcell edges over the adjusted capacity by 33 tracks, all with free
tracks (``tools/logs/b0_trial.txt``).

What failed or was not checked
------------------------------

* The plan's lane-loop margin of 486 ps is not met: the trial gives 11 ps at placement and 144 ps after
  repair. It stays open until the slice's bound selects are held near their tables.
* The placed B0 slice reaches 39.8% utilization, short of the 55% target. The floorplan check still adds the
  planned drop of 2,800 cells to the placed layout and so prints a B0 projection of 47.1%, which counts the
  drop twice now that the layout is B0.
* The clock tree's latest sink is at 263 ps inside the slice, above the 260 ps the plan gives each
  partition tree, with 1,266 more registers than A0.
* The hub and the top were synthesized only. Neither was placed.
* The equivalence checker proved the B0 netlists of the slice and the top equal to the RTL (``EQUIVALENT
  (exit 0)``, run by hand with three threads), and the hub's netlist is byte for byte A0's. The four-state
  reset simulation passes on the B0 RTL and netlists (``in_ready`` rose 279 cycles after release). No scan
  stitch check or sign-off run was made.
* The bench's cases are A0's. Their tables carry random counter fields, which A0 ignores and B0 obeys, so
  every run fails on B0 by design. The B0 RTL passed all twelve runs on cases generated with zero counter
  fields and a B0 reading of the revision and register reads. It also passed ten runs on cases with random
  counter fields and random bound and fail-state writes and reads, checked against the reference model
  with the counter rules of the interface specification added. Neither set of cases is committed, and the
  B0 cases of the bench are still to come.
* SRAM timing rests on typical-only models, so every figure here is an estimate.
