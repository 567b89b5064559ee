First synthesis and the choice of LANES
=======================================

Every level was synthesized at the slow corner (LVT first, SLVT allowed, registers kept by
name, 1111 ps) before scan insertion, the clock tree or repair, and counted cells. The slice
was run with ``LANES`` at 3, 4 and 5.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - SRAMs
     - A0 estimate
   * - ``pme_slice``, ``LANES`` = 3
     - 7,705
     - 2,235
     - 9
     - 21,500
   * - ``pme_slice``, ``LANES`` = 4
     - 8,256
     - 2,301
     - 11
     - 21,500
   * - ``pme_slice``, ``LANES`` = 5
     - 8,821
     - 2,367
     - 13
     - 21,500
   * - ``pme_hub``
     - 16,845
     - 4,302
     - 8
     - 19,100 to 20,300
   * - ``adak_pme`` (partitions as black boxes)
     - 14,164
     - 4,407
     - 0
     - 8,700 to 9,900

Decision
--------

``LANES`` is set to 5, the value whose A0 slice count comes nearest the estimate. The count
is still about 59% short of it with ``LANES`` set, and nothing was added or removed to move
it. Each slice then holds 13 SRAMs and the design 60.

The slice is small because its datapath is narrow: a lane is two table SRAMs, an 8-bit
state register and a 16-to-1 select, and most registers sit in the two job shadows and the
16-entry report queue. The top is over its estimate because the merger's input FIFOs and
the report FIFO hold about 3,000 storage flops.

SLVT was under 1% of cells at every level in this run.
