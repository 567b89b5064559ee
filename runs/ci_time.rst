CI time
=======

CI runs ``make ci`` through ``.ci/run`` in a fresh clone with an empty home folder. Its steps
are the top's lock, design, bench, coverage and mutant checks of the sign-off command (4 cores),
the slice's placement with its placed-netlist equivalence, the placed-cell and floorplan checks
with their bad-input cases, the bad-input cases of the other checks, and the early checks of
every level.

Two measurements stand, and they differ by the load beside them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - load beside it
     - time
   * - fresh clone, by hand
     - ``d92b881``
     - a full sign-off of the top on 10 cores
     - about 30 min
   * - CI of the landed tree
     - ``5ce5b60``
     - none (the CI machine runs it alone)
     - 806 s (13 min 26 s)

The second figure is the one against the 20-minute aim, which it meets with about six minutes
to spare. No check was dropped. The first was slowed by the sign-off run, which shared the cores
and the disk. The time of each step alone was not measured.
