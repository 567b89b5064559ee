A0 sign-off
===========

Run *a0* is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout at commit ``f4c4909``:
every level from the RTL to GDS on the outlines of the further floorplans (slice 119.232 x
175.77 um, hub 59.616 x 363.42 um, top 346.08 x 375.3 um), the sign-off command on both
partitions and then on the top, and the project's own checks. The hub is signed off on its own
bench, ``pme_hub_tb``, and the top gives each partition copy its own run's power. The figures are
kept in ``runs/signoff_a0.csv`` (the ``--record`` output of this run), and the report excerpts of
each level are the generated records *Sign-off of NAME* of this run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``pme_slice``
     - SIGNOFF OPEN
     - the die-area goal, 20,957 um2 against 20,600 (pending)
   * - ``pme_hub``
     - SIGNOFF OPEN
     - the die-area goal, 21,666 um2 against 19,000 (pending)
   * - ``adak_pme``
     - SIGNOFF OPEN
     - the levels check, because both partitions are open; every other check passes

Every other check passes at every level. The pending list also holds the hub's utilization, which
the project's floorplan check reports as open (37.7% routed against 54%).

Figures
-------

.. list-table:: Run *a0* against run *release* (sign-off figures, setup at SS, hold at the worst corner)
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme_hub``
     - ``adak_pme``
   * - die area (um2), release -> a0
     - 22,780 -> 20,957
     - 23,844 -> 21,666
     - 139,916 -> 129,884
   * - setup slack (ps)
     - +222.5 -> +219.5
     - +95.3 -> +87.7
     - +80.7 -> +65.0
   * - hold slack (ps)
     - +8.1 -> +6.9
     - +7.0 -> +4.2
     - +9.6 -> +9.8
   * - power, typical (mW)
     - 55.2 -> 55.3
     - 20.9 -> 25.8
     - 249.3 -> 254.9
   * - static IR drop
     - 0.46% -> 0.42%
     - 0.34% -> 0.50%
     - 1.56% -> 1.69%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 24 of 30 -> 27 of 30, 17 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.3%
     - 99.6%, 99.1%

The hub's power rose because its own bench drives its ports harder than the top's bench did, and
its hold slack fell with the narrower column. Both stay within their limits. The project's checks:


.. list-table::
   :header-rows: 1

   * - check
     - run *a0*
   * - flat timing, SS setup and FF hold
     - +11.6 ps, +8.9 ps (release: +34.4 ps, +8.1 ps)
   * - flat ``core_clk`` skew and insertion, 18,139 sinks
     - 54.1 ps, 513.7 ps (limits 100 ps, 595 ps)
   * - SLVT share, slice, hub, top
     - 0.75%, 8.99%, 7.40% (limit 28%)
   * - channel widths
     - 12.00 um at the widest over 8 channels
   * - scan shift
     - 23 of 23 chains, 18,147 flops, no bit wrong
   * - four-state reset simulation
     - no unknown ``in_ready`` or ``rpt_valid`` sample, RTL and netlists
   * - power sum
     - 247.180 mW of partition power in the top's analysis, equal to the five copies' runs

Flat setup fell from +34.4 ps in run *release* to +11.6 ps on the new outlines. It stays positive,
and no margin was taken from a limit. In both runs the ten thinnest boundary paths end at the top's
``scan_out`` ports, from the last flop of a partition's chain, timed by the functional SDC against the
ports' output budget. In run *a0* the worst runs from the hub's chain 3 (``u_intake.wr_data[119]``)
to ``scan_out[3]``. These paths carry no data in functional operation, and no functional boundary path
is among the ten listed.

What was not checked
--------------------

DRC is sampled by sign-off: at the top the deck ran on 266 of the die's 1,330 windows, and its
167,383 markers lie in 16 rules that the kit's stock blocks break too, which sign-off does not
judge. The SRAMs have only a typical model, so
their timing and power are estimates. IR drop takes the M9 straps as ideal sources.

The hand-off views of tag ``a0`` were collected from this checkout by ``make handoff
HANDOFF_TAG=a0 HANDOFF_CHECKOUT=...``. Their manifest, with the commit and every file's digest,
is ``runs/handoff_a0.txt``. The pictures of this run are ``runs/images/a0_NAME_floorplan.png``
and ``runs/images/a0_NAME_routed.png``.
