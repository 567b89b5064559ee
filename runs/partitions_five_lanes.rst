Partitions with five lanes: tree, routing and views
===================================================

Run 5 took ``pme_slice`` and ``pme_hub`` from the netlists synthesized at five lanes with
16-bit fence counts through the clock tree, timing repair, global and detailed routing,
fill, GDS and the timing views. Both corners (SS 0.63 V 100 C and FF) were loaded for
repair. Final figures use the flow's own extraction and the SRAMs' typical-only view with
10% derate, so they are estimates until sign-off's own extraction reads them.

Slice floorplan
---------------

The five lane pairs and the stream memories (two segment buffers and the class map) fill
six slots in three columns of two rows. Each slot is two 16.72 um tables facing a 5.4 um
loop gap, so the outline is set by the macros: 129.6 x 175.77 um for 15,800 um2 of SRAM and
1,645 um2 of placed cells. The loop logic lands in the gaps, and the port registers and
report queue in the 10.9 um strip along the hub-facing edge.

SRAM clock pins (runs 5b and 5c)
--------------------------------

Run 5b took the SRAM clock pins off the net before the tree and hung each on the nearest
register leaf afterwards. The nearest ungated register leaf of lane 0's tables was driven
from the east strip, 100 um away, so the SRAM clock arrived 165 ps (fast) to 331 ps (slow)
after its leaf buffer. Hold repair ran into its buffer limit (3,033) with 2,215 misses left
(worst -291 ps), and setup fell to -6.6 ps.

Run 5c left the SRAM clock pins on the net as sinks of the register tree, which clusters
them with the registers around them. SRAM arrivals fell between -13 and +6 ps of the
registers' median, and hold needed 1,798 buffers. The hooks now do this, and
``post_cts.tcl`` fails a run in which an SRAM falls outside the registers' spread by more
than the 30 ps internal skew limit.

Router faults (runs 5d and 5h)
------------------------------

The first slice route left 597 markers: 596 width faults on the M4 pins, whose shapes were
0.032 um wide where M4 wires are 0.024 um, and one spacing fault where two stacked segment
buffers abutted and the way into the upper one's lowest pin crossed the lower one's
obstruction. Pin shapes now take the layer's width and stacked SRAMs stand 0.54 um apart.
The hub's first route showed the same two faults (230 markers). Both then routed clean.

Hub tree
--------

With LVT tree cells the hub's insertion was 256 to 269 ps against the partition budget of
260 ps, because the north banks stand 360 um from the south clock pin. SLVT tree cells
(about 150 cells) gave 213 to 233 ps extracted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme_hub``
   * - die (um)
     - 129.6 x 175.77
     - 65.61 x 363.42
   * - setup WNS / TNS, slow (ps)
     - +111.6 / 0
     - +10.7 / 0
   * - hold, fast / slow (ps)
     - +8.3 / +17.3
     - +7.8 / +18.4
   * - insertion, internal skew (ps)
     - 189 to 213, 24.3
     - 213 to 233, 20.0
   * - global route
     - 0 edges short
     - 0 edges short, 138% demand at the bank gap
   * - router markers
     - 0
     - 0
   * - hold buffers
     - 2,627
     - 2,860
   * - utilization A0 routed, B0 projected
     - 29.8%, 36.3%
     - 31.6%, 33.0%

Unmet and unchecked
-------------------

* Utilization stays far below the B0 targets of 55% and 54%. The SRAMs set both outlines.
* Hold at the fast corner ends at +8.3 and +7.8 ps, met but below the flow's 10 ps margin.
