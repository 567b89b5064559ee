Hub floorplan with a 24 um logic column
=======================================

The hub's eight context banks (16.72 x 84 um) stand in two columns of four against the west and east
edges, pins toward a logic column between them, and the hub is as tall as two slices and H1
(363.42 um). The banks block M1 to M4, so every wire between the north and the south half of the hub
runs either on M3 inside the logic column or on M5 across the whole width. The column width therefore
sets how many wires can pass the banks, and the locked goal of 19,000 um2 leaves a core 50.11 um wide
and a column of 16.7 um.

We narrowed the column from 30 um, now that the context read is split by floorplan half, and judged
each outline at placement and global route with the flow's settings unchanged (15% layer reserve,
placement density 0.62). The A0 netlist was used throughout. B0's hub netlist (commit 6f4fc2d of the
B0 branch) is byte for byte the same as A0's, because the repeat counters travel in context bits
that the hub already stores, and the adopted outline was run again from it with the same figures.

What crosses the middle
-----------------------

On the placed 30 um layout about 1,520 nets cross a line just below the middle gap. Sorted by the
register that drives them, roughly:

* entry contexts on their way to the four job choices and the bank write choice (about 220), and
  the link selects of those choices (about 100)
* the far slices' saves and their save registers (about 250)
* the bank write data (128) and the chosen read word of the far half (about 135)
* the configuration unit's forward data to the job registers (about 120)
* segment writes to the far slices' buffers (64), the job fence (64) and the report counts for
  slices 0 and 1 (64)
* the scan enable's buffer tree (about 45)

The in-flight table is shared by all four slices, so most of this traffic follows from the data flow
and not from the floorplan. At the goal outline the router names the cut itself, at the lower edge of
the north banks: 1,409 nets must cross the edge of the area from (0.0, 0.0) to (52.3, 193.8) um,
against 1,230 tracks across it, and global routing stops on congestion (the log lines are in
``tools/logs/hub_floorplan.txt``).

At 55.944 um the same diagnosis reads 1,461 nets against 1,373 tracks at the upper edge of the south
banks. Each micron of width adds about 39 tracks there, so the worst cut needs a die of about 58.2 um
with no margin, and 59.616 um gives about 1,516 tracks for it.

Outlines tried
--------------

The pass line for global routing is the one that the 30 um column was accepted on: no gcell edge
short of free tracks in any pass, and no more overflow at the end of the stage than that column
(55 edges over the reserve), which detailed routing closed with no marker. No outline reached zero
overflow over the reserve, the 30 um column included. Placed WNS is at the slow corner with ideal
clocks, and every outline met the 5% bound (-55.5 ps). Utilization is placed cell area over the core
less the banks, the same at A0 and B0.

.. list-table::
   :header-rows: 1

   * - die width (um)
     - column (um)
     - die area (um2)
     - utilization
     - placed WNS (ps)
     - first route overflow (tracks)
     - die above 100%, peak
     - end of stage
     - result
   * - 65.61 (present)
     - 30.0
     - 23,844
     - 28.3%
     - 0
     - 19
     - 20.8%, 118%
     - 55 edges, none short
     - reference
   * - 52.272 (goal)
     - 16.7
     - 18,997
     - 48.2%
     - -8.6
     - 23,929
     - 57.9%, 159%
     - stopped on congestion
     - fails
   * - 52.272, north banks mirrored
     - 16.7
     - 18,997
     - 48.6%
     - 0
     - 18,340
     - 66.6%, 154%
     - stopped on congestion, 8 edges short
     - fails
   * - 55.944
     - 20.3
     - 20,331
     - 40.6%
     - 0
     - 3,918
     - 43.4%, 144%
     - 11 edges short in one pass
     - fails
   * - 57.780
     - 22.2
     - 20,998
     - 37.8%
     - -8.3
     - 874
     - 48.5%, 137%
     - 2,514 tracks on 2,442 edges, none short
     - fails (overflow)
   * - 59.616
     - 24.0
     - 21,666
     - 34.8%
     - 0
     - 1,757
     - 25.7%, 123%
     - 9 edges, none short
     - adopted
   * - 59.616, north banks mirrored
     - 24.0
     - 21,666
     - 35.0%
     - 0
     - 1,546
     - 29.1%, 123%
     - 134 edges, none short
     - no gain
   * - 62.640
     - 27.0
     - 22,765
     - 31.4%
     - 0
     - 68
     - 25.5%, 119%
     - 148 tracks on 146 edges, none short
     - not needed

The end-of-stage figure follows the repairs' incremental reroutes and does not fall steadily with
width (62.64 um ended with 146 edges, 59.616 um with 9), so it is the first route that shows the
trend. At 59.616 um the global-route stage ends with 37.7% utilization after repair, and the B0
netlist gave the same placement and route.

The worst placed path at 59.616 um is the scan chain's last segment-write register at the north end
to the scan output on the south edge, an output budget that every outline shares:

.. code-block:: text

   Startpoint: u_intake.wr_data[119]$_DFFE_PP_
   Endpoint: scan_out[3] (output port clocked by core_clk)
                                  5.35   slack (MET)

Congestion map
--------------

Overflowed tracks of the first global route by region, from ``scripts/congestion_map.py`` on the
router's congestion report, west at the left and north at the top. Nearly all of it is vertical, in
the bank rows on either side of the middle gap, where M3 is blocked under the banks. On a map with
10 um rows the gap itself (170 to 194 um), with M3 across the whole width, stays clear.

.. code-block:: text

   52.272 um (goal)                               59.616 um (adopted)
   333.1     0    0    0    0    0    0           333.1     0    0    0    0    0    0
   302.9     0    0    0    0    0    0           302.9     0    0    0    0    0    0
   272.6     0   15    1   17    2    0           272.6     0    0    0    0    0    0
   242.3     6   96  218  254   26   48           242.3     2    6   21   17    2    3
   212.0   419  518 2188 1980  178  384           212.0    40   67  279  284   51   49
   181.7   708  438 1432 1298  209  325           181.7    26   27  182  169   38   31
   151.4   594  566  974  912  433  562           151.4    16   27  138  124   33   22
   121.1   207  345  407  522  227  205           121.1    17   16   33   18    8    9
    90.9   440  475  583  709  349  275            90.9     2    0    0    0    0    0
    60.6    12   72   63  110   34    0            60.6     0    0    0    0    0    0
    30.3     0    0    0    0    0    0            30.3     0    0    0    0    0    0
     0.0     0    0    0    0    0    0             0.0     0    0    0    0    0    0
   vertical 18,509, horizontal 1,327 tracks       vertical 1,699, horizontal 58 tracks

What failed
-----------

* The goal outline. A 16.7 um column leaves 1,230 tracks where 1,409 nets must pass the north
  banks, about 15% short, and the router stops. Placement and timing were not the limit.
* Mirrored north banks. The banks' read outputs lie in their lower 37 um, so in the north half they
  face the middle while in the south half they face away. Mirroring the north banks (R180 and MX)
  makes the halves alike, so that each half's four words meet between its own rows. The first route
  at 59.616 um fell from 1,757 to 1,546 tracks of overflow, but more of the die went above 100% and
  the stage ended with 134 edges. At 52.272 um it still stopped, and at 65.61 um it was worse
  (72 against 19), so the orientations stay as they were.
* Columns of 20.3 and 22.2 um. The first ran short of tracks, and the second ended the stage with
  2,514 tracks over the reserve on half of the die.

Reaching 19,000 um2 would need about 200 fewer wires past the banks beside the middle (1,409 nets
cross the lower edge of the north banks, and 1,432 the upper edge of the south banks with the north
banks mirrored, against 1,230 tracks), for example
job and save traffic of the in-flight table kept within each half, which is a change of the RTL and
not of the floorplan.

Pins
----

The pin script places every pin from the die's edges, so only the east edge and the south run moved:

* 1,104 east-face pins (``s2_*``, ``s3_*``, ``ft0_*``, ``ft1_*``, ``rpt_written*``) move with the east
  edge from x 65.61 to 59.616 um, at the same heights and layers.
* The 1,400 west-face pins and ``core_rst_n`` (x 4.0 um) do not move.
* On the south edge (M5), ``core_clk`` moves from x 32.796 to 29.820 um, and the test run from 4.0 um
  to the clock is spaced over the shorter edge:

.. list-table::
   :header-rows: 1

   * - pin
     - x at 65.61 um (um)
     - x at 59.616 um (um)
   * - ``test_mode``
     - 6.492
     - 6.204
   * - ``scan_en``
     - 8.940
     - 8.364
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 11.436, 13.932, 16.380, 18.876
     - 10.524, 12.732, 14.892, 17.100
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 21.372, 23.868, 26.316, 28.812
     - 19.260, 21.468, 23.628, 25.788
   * - ``core_clk``
     - 32.796
     - 29.820

The top is 5.994 um narrower (366.816 x 375.3 um). Its partition script places the east slices from
the hub's view and its pin script takes V2 from the die width, so both follow once the top's die
and core areas change.

Not checked
-----------

At 59.616 um the flow's own reports give, with the tree built and at global route:

.. code-block:: text

   4_cts  slow setup_worst_slack_ps 77.9  fast hold_worst_slack_ps 10.0
   5_1_grt slow setup_worst_slack_ps 91.7  fast hold_worst_slack_ps 10.1
   core_clk sinks 4310 insertion_min_ps 219.2 insertion_max_ps 231.1 skew_ps 11.9

The insertion stays within the partition's 260 ps and the skew within its 40 ps. Detailed routing,
sign-off and the top's layout were not run. The 59.616 um outline asks more of detailed routing than the 30 um one did at the first
route (25.7% of the die above 100% against 20.8%, peak 123% against 118%), so a detailed route must
confirm it before the top takes the new outline.
