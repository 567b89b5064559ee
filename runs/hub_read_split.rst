Hub context read split by floorplan half
========================================

With the partition output slew limit of 150 ps in the hub's SDC, the hub's global route stopped
on congestion, first at the stock 25% layer reserve and then at 15%. The router's own diagnosis
named a cut across the whole die at the middle of the logic column: 1,782 nets must cross the edge
of the area from (0.0, 0.0) to (65.6, 168.7) um, against 1,734 tracks, and the tightest area, at
(10.3, 157.3) to (12.5, 159.6) um, stood at 148% of what detailed routing can fill, with 31.6% of the
die above 100% (``tools/logs/hub_read_split.txt``).

A count of the nets whose pins lie on both sides of that line, on the tree-built database, found
all 128 read-data bits of each of the four north banks (2, 3, 6 and 7) among the 1,783. The
context read was one choice of eight words, and synthesis built each bit's choice as one tree,
which placement put south of the middle beside the flight table. Every north bank's word
therefore crossed the middle, 512 nets where one word would do.

The fix chooses the read in two halves on kept wires, banks 0, 1, 4 and 5 in the south half and
2, 3, 6 and 7 in the north half, and then between the halves by bank bit 1. Placement puts each
half's choice beside its banks, so one 128-bit word per half crosses the middle. Function and
timing are unchanged. The bench passed on the new RTL, and the flow then ran through to GDS in
the development build and in the clean run *release*.

.. list-table:: Hub global route, 15% layer reserve, same SDC and floorplan
   :header-rows: 1

   * - figure
     - eight-way read
     - read in two halves
   * - nets across the middle
     - 1,783
     - about 1,400 (1,783 less 384 bank words)
   * - peak demand
     - 148%
     - 118%
   * - die above 100% of detailed-routing capacity
     - 31.6%
     - 20.8%
   * - overflowed gcell edges after the last pass
     - 2,625, 645 short of tracks
     - 19, none short
   * - total demand (tracks)
     - 1,055,372
     - 897,341
   * - result
     - stopped on congestion
     - routed, 0 router markers, setup met

The count after the fix is an estimate from the bank words removed and was not taken again.
The split ties the RTL to the bank placement of the hub's floorplan script, which stands the
banks by their index, so a change of either needs the other.
