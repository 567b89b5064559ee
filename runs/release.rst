Release sign-off
================

Run *release* is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit ``84c315c``:
every level from the RTL to GDS, the sign-off command on both partitions and then on the top, and
the project's own checks. Its figures are in ``runs/signoff.csv``, and the short report excerpts
of each level are the generated records *Sign-off of pme_slice*, *Sign-off of pme_hub* and
*Sign-off of adak_pme* (``runs/signoff_NAME.rst``, written by ``scripts/signoff_excerpt.py``). The
pictures ``runs/images/NAME_floorplan.png`` and ``runs/images/NAME_routed.png`` were made from
this run's routed layouts by ``make pictures``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``pme_slice``
     - SIGNOFF PASS
     - nothing
   * - ``pme_hub``
     - SIGNOFF OPEN
     - mutants, 24 of 30 against 26 (pending, run record *Mutant survivors*)
   * - ``adak_pme``
     - SIGNOFF OPEN
     - the hub's run is open, so the top's levels check is; every other check passes

Project checks: flat timing (setup +34.4 ps, hold +8.1 ps), flat clock skew 50.2 ps and insertion
498.9 ps over 18,139 sinks, SLVT at most 3.12% of cells, channels 12.00 um at the widest, scan shift
through 23 of 23 chains (18,147 flops), the four-state reset simulation on RTL and netlists, and
the power sum (241.603 mW of partition power in the top's analysis) all pass. The floorplan
check's utilization items are open at both partitions (pending).

How the run got here
--------------------

The first clean run at commit ``b34e1b5`` stopped at the hub's global route (run record *Hub
context read split by floorplan half*). The next, at ``167a4d8``, signed off the slice and left
the hub open on mutants alone; its top sign-off could not run, because the top's configuration gave
the partitions no typical-corner view, and once it had one the crossing check found the top's
clock-domain crossings unlisted. Both were fixed (commits ``c4cd622`` and before), and the IR
check, now given the partitions' power, failed at 2.10% (run record *Top IR drop with the
partitions' power*).

A first pass of run *release* at ``1328f2c`` passed every check of the top but ``levels``:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail pme_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail pme_hub: no run of its own has judged this GDS; see 'signoff help levels'

The top's rule for its partitions' views called each partition's final stage again, and the stock
flow merges the GDS at every call of that stage, so the partition GDS had new bytes after the
partition's own sign-off. The final stage now runs only when the level's flow inputs change
(commit ``84c315c``), and the run was repeated from the partitions' sign-off on.

Figures
-------

.. list-table:: Run *release*, sign-off figures
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme_hub``
     - ``adak_pme``
   * - setup slack, SS (ps)
     - +222.5
     - +95.3
     - +80.7
   * - hold slack, worst corner (ps)
     - +8.1
     - +7.0
     - +9.6
   * - synthesized cells
     - 9,104
     - 16,399
     - 14,029
   * - placed cells
     - 13,074
     - 25,163
     - 20,705
   * - die area (um2)
     - 22,780
     - 23,844
     - 139,916
   * - cell area (um2)
     - 1,896
     - 3,623
     - 3,165
   * - power, typical, workload (mW)
     - 55.2
     - 20.9
     - 249.3
   * - static IR drop
     - 0.46%
     - 0.34%
     - 1.56%
   * - clock skew, insertion at the level (ps)
     - 24, 200
     - 25, 242
     - 32, 459
   * - DRC markers beyond stock rules
     - 0
     - 0
     - 0

Not run or not judged here: the DRC deck ran on a sample of windows at each level (52 of 259 at
the slice and the hub, about 280 of 1,400 at the top), as sign-off draws them. LVS traces metal to
pins and extracts no device, since the kit has no LVS deck. Power comes from a simulation without
cell delays, so glitch power is left out. IR drop feeds the grid over the M9 straps, not over bumps.
