Grade 1g trial at 1,000 ps
==========================

We laid out every level of the 1 GHz grade from B1's RTL as released, with the grade's own constraints
(commit ``a130bcf``), to see which paths fail at 1,000 ps before any change. The runs were the following,
all with four threads.

* ``make REV=1g synth`` for all three levels.
* ``make REV=1g grt-pme_slice`` and ``grt-pme_hub``, then ``report-grt`` and, for the slice,
  ``lane-loop-pme_slice`` at global route.
* ``make REV=1g grt-adak_pme`` on the routed partitions' views (the partitions were taken to GDS and their
  views written first, since the top reads them).

The flow times the slice's SRAM arcs at the kit's corner ratios (1.40 late, 0.75 early), so the lane loop
below is already derated for an SRAM that slows as the standard cells do.

Synthesis
---------

.. list-table:: Synthesis estimates at 1,000 ps (slow corner, before scan, tree and repair)
   :header-rows: 1

   * - level
     - cells
     - registers
     - estimated margin ps
     - latest path
   * - ``pme_slice``
     - 12,750
     - 3,633
     - +21
     - ``u_control.match_valid`` to the report queue's head
   * - ``pme_hub``
     - 16,713
     - 4,302
     - +4
     - in-flight table, ``entry_state`` to ``job_data``
   * - ``adak_pme``
     - 14,131
     - 4,415
     - +4
     - merger's ``entry_count`` to the report FIFO's ``write_ready``

Global route
------------

.. list-table:: Trial at global route (flow's global-route parasitics)
   :header-rows: 1

   * - level
     - WNS ps
     - TNS ps
     - failing class
   * - ``pme_slice``
     - 0 (worst +28.2)
     - 0
     - none
   * - ``pme_hub``
     - -9.0
     - -27.6
     - hub dispatch select
   * - ``adak_pme``
     - stopped on congestion; -121.7 after the tree's repair
     - -21,547 after the tree's repair
     - merger to report FIFO, scan ports at the partitions

**Slice, lane loop.** Every lane meets at global route with the SRAMs derated: lanes 0 to 4 keep +85.5,
+132.5, +73.5, +130.6 and +103.3 ps. The slice's worst path is not the loop but a fence check's compare
chain (``written_in[1]`` to ``u_report_queue.g_half[1].u_fence_check.pass[0]``, eight OA332 stages), which
meets at +28.2 ps.

**Hub.** The worst path runs from an in-flight entry (``u_flight.entry_state[52]``) through the dispatch
select, whose one-hot result is buffered five deep to fan out to the job word, to ``u_flight.job_data[232]``
at -9.0 ps. It is long in logic and fan-out, and the routed hub met it (+28.9 ps at the flow's final
extraction), so it got no RTL change.

**Top.** Global routing stopped with congestion between the hub and slice 2 (927 nets across an edge of
1,039 tracks). After the tree's repair 399 endpoints missed:

.. list-table:: Top after the clock tree, by class (slow corner, placement parasitics)
   :header-rows: 1

   * - class
     - endpoints
     - worst ps
   * - merger to report FIFO entries
     - 367
     - -58.1
   * - ``scan_in`` ports to partition ``scan_in`` pins
     - 16
     - -104.2
   * - partition ``scan_out`` pins to ``scan_out`` ports
     - 13
     - -84.6
   * - hub ``scan_out`` to its port, ``scan_in`` to the hub
     - 3
     - -32.1
   * - merger internal
     - 1
     - -19.9

The merger class is long in logic and wire: ``u_merger.entry_count[1][0]`` to the round-robin grant takes
180 ps, the 5:1 report select and its wire 300 ps, and the fan-out of the write word to the sixteen FIFO
entries another 200 ps. Before repair the worst of it stood at -1,075.7 ps. Repair then gave up early on
the whole top ("the target was taken to be out of reach"), and its 1,252 buffers crowded the channel
between the hub and slice 2.

The scan-port class is a budget that no longer fits. A ``scan_in`` port has 600 ps outside, the slice's own
path from its ``scan_in`` pin to the chain's first flop takes 184 ps plus 37 ps of that flop's early clock,
and the top's wire from the south edge to the pin 179 ps. These paths carry nothing while ``scan_en`` is 0.
At 1,111 ps the same paths met by a few picoseconds.

Fixes
-----

* **Merger** (RTL, ``rtl/1g/top_merger.sv``). The granted report is registered in the merger before it is
  written into the report FIFO, and a new report is granted whenever that register is empty or hands its
  report over. The grant's select and the FIFO's fan-out are then on separate cycles. A report leaves one
  cycle later; the egress rate, the order and the credits do not change. ``read_written`` now marks the
  read report's write into the FIFO.
* **Scan ports in the functional mode** (constraints). Every path from ``scan_in`` is cut in the top's
  functional constraints, as ``scan_out`` already was. The RTL reads no ``scan_in`` bit, and the
  equivalence proof of each layout netlist with ``scan_en`` held at 0 shows that nothing depends on it. The
  shift mode times them against 3 ns. The flow's constraints cut the same paths on the functional clocks.
* **in_ready flop** (layout). Its branch aims at the top registers' mean arrival, since sign-off's window
  is 50 ps at 1 GHz, where the 900 MHz aim of 465 ps would sit 40 ps from the mean.

With these, the top routed globally with no failing endpoint (WNS 0, 6 edges over the adjusted capacity
with free tracks), and the routed top kept +119.4 ps of setup at the flow's extraction.

Not run here: the trial did not time the views against the layouts, nor any corner beyond the flow's slow
and fast.
