Slice floorplan without the control strip
=========================================

The slice keeps its five lane slots and the segment buffer slot in three columns of two rows,
at the height of 175.77 um that the top stacks two of beside the hub. The 10.9 um strip along
the hub-facing edge is gone. The port registers and the job and report control now sit in the
last slot's free area, east of the class map and above and below it, where the job, configuration
and segment-write pins meet the edge. The three columns fill the core, so the lane gap is what
the outline leaves over the tables. The pins keep their positions along the east edge.

We adopt a die of 119.232 x 175.77 um (20,957 um2, core 1.08 to 118.152 by 1.08 to 174.69 um),
with a lane gap of 5.584 um. That is 1,823 um2 (8.0%) below the present 22,780 um2, but 357 um2
above the goal of 20,600 um2. B0's trial netlist places 2,496 um2 of cells, about 800 um2 more
than A0, and this is the smallest outline at which it lands at the specification's 55%. At the
goal's width it lands at 59.8% and global routing breaks down (see below).

Runs
----

Every run is the flow's own floorplan, placement, tree and global route on four threads, judged
at the slow corner. A0 is the netlist of ``make synth-pme_slice``. B0 is the trial netlist of
the B0 RTL (12,558 cells against A0's 9,117), given to the same flow by
``make grt-pme_slice FLOW_NETLIST_pme_slice=...``. Timing is ``make report-place-pme_slice``
(ideal clocks, placement parasitics), and its new ``lane_loop_worst_slack_ps`` line is the worst
path from a table SRAM back to a table's address pins. Utilization is the floorplan check's
measure on the placed database: cell area over core area less the macros' outlines. Congestion is
the router's count of gcell edges over the adjusted capacity after the last repair, with the
share of the die above 100% of what detailed routing can fill. No run left an edge short of
tracks. The criterion is a placed WNS of -55.5 ps or better (5% of the period).

.. list-table:: Present outline and the outline adopted
   :header-rows: 1

   * - figure
     - 129.6 um, A0
     - 129.6 um, B0
     - 119.232 um, A0
     - 119.232 um, B0
   * - die area (um2)
     - 22,780
     - 22,780
     - 20,957
     - 20,957
   * - placed worst slack (ps)
     - +145.6
     - -35.0
     - +55.0
     - +27.5
   * - lane loop slack, placed (ps)
     - +378.7
     - +36.1
     - +468.8
     - +58.0
   * - global route worst slack (ps)
     - +197.0
     - +101.6
     - +90.4
     - +111.9
   * - edges over adjusted capacity
     - 1
     - 39
     - 16
     - 58
   * - die above 100%, tightest gcell
     - 0.4%, 109%
     - 1.1%, 113%
     - 1.7%, 108%
     - 2.7%, 114%
   * - placed cell area (um2)
     - 1,652
     - 2,469
     - 1,703
     - 2,496
   * - utilization, placed
     - 26.1%
     - 39.0%
     - 37.6%
     - 55.2%

The B0 lane loop is much longer than A0's. Its worst placed path on the adopted outline runs from
lane 1's low table through eleven cells back into its own address (963 ps of data arrival). On the present outline the same loop had +36.1 ps.

.. code-block:: text

   slow setup_wns_ps 0.0 setup_tns_ps 0.0 setup_worst_slack_ps 27.5 hold_worst_slack_ps 11.0
   save_count[10] (output)                                         409.00  381.53   27.47 (MET)
   g_lane[1].u_lane.held_state[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1052.36 1015.42   36.94 (MET)

Global routing of that run ended with 50 tracks over on 48 gcell edges, none short of tracks, and its
tightest area, at (58.1, 30.8) to (60.4, 33.1) um, at 114% of what detailed routing can fill, with 2.7%
of the die above 100% (``tools/logs/slice_floorplan.txt``).

Attempts
--------

.. list-table:: Outlines tried, same height and core margins
   :header-rows: 1

   * - die width (um)
     - last slot
     - netlist
     - placed worst slack (ps)
     - lane loop (ps)
     - edges over capacity
     - die above 100%
     - utilization
   * - 117.072 (20,578 um2)
     - south
     - A0
     - +129.5
     - +411.0
     - 16
     - 1.3%
     - 41.0%
   * - 117.072
     - north
     - A0
     - +70.3
     - not run
     - 12
     - 1.3%
     - 40.7%
   * - 118.8 (20,881 um2)
     - south
     - A0
     - +167.9
     - not run
     - 30
     - 1.1%
     - 38.1%
   * - 117.072
     - north
     - B0
     - +38.4
     - +100.1
     - tree check failed
     - placed estimate 173
     - 59.2%
   * - 118.8
     - north
     - B0
     - +32.1
     - +49.1
     - placed estimate 164
     - n/a
     - 55.7%
   * - 117.072
     - south
     - B0
     - -24.4
     - +79.6
     - 834
     - 8.4%
     - 59.8%
   * - 118.368 (20,805 um2)
     - south
     - B0
     - -22.6
     - +9.8
     - placed estimate 96
     - n/a
     - 56.9%
   * - 118.8
     - south
     - B0
     - +28.1
     - +80.2
     - 598
     - 2.9%
     - 56.0%
   * - 119.232 (adopted)
     - south
     - B0
     - +27.5
     - +58.0
     - 58
     - 2.7%
     - 55.2%

The placed estimate is ``make congestion-pme_slice``, a global route of the placed database
before the tree. On the present outline with B0 it counts 35 edges, and 38 on the adopted one.

* **20,600 um2 (117.072 um, lane gap 4.864 um).** With A0 this outline placed and routed well
  (16 edges over capacity, +129.5 ps placed). With B0 it fails. Placement holds (-24.4 ps), but
  global routing put 834 edges over capacity and 8.4% of the die above 100% (125% at the worst
  gcell). Global route slack fell to -128.2 ps (TNS -9.8 ns) on a path from the byte stream's
  FIFO to lane 4's held state, and hold repair found room for 17 buffers against 1,114
  failing endpoints. Utilization is 59.8%. The picture
  ``runs/images/pme_slice_b0_grt_117um.png`` shows the overflow in a band along the foot of lane 4's
  high table, between the last slot and the report and save pins above it, and where the middle
  channel meets the two east lane gaps.
* **Last slot in the north row (lane 4 south).** This puts the report queue and the job control
  beside the report and save pins and next to the clock pin. Placement did put them there (836 of
  1,406 of their registers in the slot), but the segment-write and job pins then lie behind
  lane 4, and with B0 the placed estimate rose to 164 to 173 edges against 41 with the slot in
  the south. At 117.072 um with B0 the tree's SRAM clock check also failed (lane 2's high table
  at 279.4 ps, 5.4 ps beyond the registers' spread). We keep the slot in the south.
* **118.8 and 118.368 um.** Both place B0 within the floorplan check's tolerance of 55% (56.0% and
  56.9%). At 118.8 um global routing left 598 edges over capacity after the hold repair (118 at
  the end of routing), and at 118.368 um the lane loop had only 9.8 ps placed. The adopted
  119.232 um lands B0 at 55.2% and routes about as the present outline does.

The placed timing moves by about 50 ps between runs of similar outlines, so it does not rank them.
The lane gap is not the limit either. Widening it from 4.864 to 5.44 um with A0 raised the
count from 16 to 30 edges. What limits the outline is the B0 cell area. The halos take 2.16 um
of every lane gap, so the adopted outline has about 3,000 um2 of rows, which B0's cells fill to 83%
when placed and 92% after the repairs at global routing.

Pins
----

No pin changes edge or position. Every pin stays on the east edge at the y of the present plan,
so the hub's port groups, the slice's clock pin next to the H channel and the mirrored copies
are unchanged. Only the east edge moves, from x = 129.6 to x = 119.232 um. The top must place
the narrower slice. Its settings ``SLICE_WIDTH`` go to 119.232 and its die to
352.074 x 375.3 um (20.736 um narrower), and the hub, V2 and the east slices move west with it.
The top was not rerun here.

Checks
------

``make check-floorplan-pme_slice`` passes on the adopted A0 layout. The floorplan check projected
B0 by the plan's estimate of 2,800 cells at the layout's mean cell area, which gave 47.0% where
B0's trial netlist measures 55.2%. The slice's projection now adds the 793 um2 that B0's trial
netlist placed beyond A0's on this outline. The utilization item therefore passes (A0 37.6%,
B0 55.2%) and its pending row is removed. The die-area goal stays pending at 20,957 um2. Once the
build's netlist is B0's, the added area must be set to zero, or the check counts B0 twice (72.7% on
the B0 layout).

.. code-block:: text

   PASS utilization: A0 37.6%, B0 55.2% (1703 um2 of cells over 4524 um2, core 117.07 x 173.61 um)
   PASS pin sides: 596 pins
   PASS taps: 2074 rows

The congestion pictures are drawn by ``scripts/congestion_picture.py`` from the global-routed
database and the router's last congestion report. Green is placed cells and red the congested
gcells:
``runs/images/pme_slice_b0_grt_130um.png`` (present outline),
``runs/images/pme_slice_b0_grt_119um.png`` (adopted) and
``runs/images/pme_slice_b0_grt_117um.png`` (20,600 um2), all with B0.

Not run
-------

* Detailed routing, sign-off and the views of the new outline. The top and the hub were not
  rerun.
* The B0 figures rest on a trial netlist, and the SRAM timing on their typical-only model, so
  the loop slacks are estimates.
* Hold at the fast corner was left to the flow's repair and not judged.
