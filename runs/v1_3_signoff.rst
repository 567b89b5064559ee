Release 1.3 sign-off
====================

Release 1.3 adds spare cells to every level of A0 and B0 and builds revision B1 as a metal-only ECO of
B0's routed top on those spares (record *Spare cells*, integration notes, section Spare cells and ECOs).
Run *v1.3* decided it: one call, ``make -j3 signoff REVS="b0 a0 b1" SIGNOFF_FLAGS=--record``, in a clean
clone of commit ``e63e42b`` with an empty build folder, from 13:05 to 15:36 on 2026-12-22 (2 h 31 min,
``/usr/bin/time``). Tag ``v1.3`` is on that commit.

Run *v1.3-pre*, the same call on commit ``097dc44``, came first. Its partitions all passed, and B1's top
failed: the ECO took header bit 26 through a spare buffer beside its flop, whose output then drove a
290 um route, and the flop's ``QN`` broke the slew limit (0.73 ns) and the capacitance limit (47.5 fF),
with setup 13 ps short on the base's own paths through it. Commit ``eb7c2cb`` takes the bit from its
inverted copy ``net5549`` beside the configuration unit's decode, through a spare inverter, and leaves the
flop's net as the base had it. A development build of that change passed B1's frozen, electrical and
slack checks before run *v1.3* was started. The first run of *v1.3* ended with its machine, unfinished;
run *v1.3* is its repeat from nothing.

.. list-table:: Steps of run *v1.3* (logs in ``build/signoff_logs``)
   :header-rows: 1

   * - step
     - what ran
     - ended
   * - partitions
     - B0's slice, the hub and A0's slice, side by side; B1 has none of its own
     - 13:33
   * - views
     - the partitions' extraction and views, one corner a session
     - 13:41
   * - layouts
     - B0's and A0's tops side by side, then B1's ECO on B0's routed top
     - 13:45
   * - tops
     - the three tops' sign-off on five cores each
     - 15:33
   * - checks
     - the project checks of the three revisions
     - 15:36

.. list-table::
   :header-rows: 1

   * - level
     - A0
     - B0
     - B1
   * - ``pme_slice``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
     - B0's
   * - ``pme_hub``
     - B0's
     - SIGNOFF PASS, 28 checks passed
     - B0's
   * - ``adak_pme``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 30 checks passed (``frozen`` and ``goals`` included)
   * - project checks at ``e63e42b``
     - passed
     - passed
     - passed

Every project check passed at the release commit, each one's failing case included (the spacing check
without group 0 fails, and B1's case fails on B0's netlist). B0's rebuilt routed DEFs and GDS files
equal the digests of tag ``b0-base`` (``base_digests``, 6 files), and ``make equivalence-eco`` found the
ECO netlist equal to B1's RTL and NOT-EQUIVALENT to B0's.

.. list-table:: Figures of run *v1.3*
   :header-rows: 1

   * - figure
     - A0
     - B0
     - B1
   * - slice setup, hold
     - +157.7 ps, +9.2 ps
     - +132.1 ps, +8.1 ps
     - B0's
   * - hub setup, hold
     - +92.1 ps, +12.4 ps
     - the same
     - B0's
   * - top setup, hold
     - +23.7 ps, +6.6 ps
     - +42.7 ps, +7.6 ps
     - +31.7 ps, +8.4 ps
   * - flat functional setup (SS) and hold (FF)
     - +56.5 ps, +6.6 ps
     - +68.0 ps, +7.8 ps
     - +31.7 ps (``header[27]`` to ``row_high[9]``, a path of the ECO), +8.1 ps
   * - flat scan ports in shift, setup (SS) and hold (FF)
     - +6,546.8 ps, +24.2 ps
     - +6,497.0 ps, +18.4 ps
     - +6,496.9 ps, +19.4 ps
   * - flat ``core_clk`` skew and insertion at SS
     - 34.2 ps, 490.1 ps over 18,139 sinks
     - 68.7 ps, 545.3 ps over 23,211 sinks
     - the same as B0
   * - power: slice, hub, top in all
     - 55.3, 25.9, 254.9 mW
     - 56.2, 25.9, 258.8 mW
     - 258.8 mW at the top
   * - static drop: slice, hub, top
     - 0.36%, 0.56%, 1.61%
     - 0.55%, 0.56%, 1.61%
     - 1.61% at the top
   * - placed cells, spares included: slice, hub, top
     - 13,994, 28,629, 24,211
     - 18,510, 28,629, 24,692
     - 24,692 at the top
   * - spare and tie cells: slice, hub, top
     - 442, 272, 2,958
     - 442, 272, 2,346
     - 2,346, 19 spares in use
   * - SLVT share, spares apart: slice, hub, top
     - 0.77%, 9.88%, 6.21%
     - 2.65%, 9.88%, 6.91%
     - 6.91% at the top
   * - mutants, all and control: slice, hub, top
     - 30 and 20, 27 and 17, 26 and 19
     - 29 and 20, 27 and 17, 29 and 19
     - 29 and 19 at the top
   * - coverage of the top, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 98.9%
     - 99.6%, 98.9%
   * - ECO goals
     - n/a
     - n/a
     - 0 cells added, removed, moved or resized; 49 nets rerouted of the change file's 49

B1's top hold is +8.4 ps against B0's +7.6 ps in the same run (B0 release 1.2: +7.7 ps). The flat fast
hold at B1 is +8.1 ps, on a slice's report queue, against B0's +7.8 ps on ``header[10]`` into the
ingress's scan input. The rerouted nets' own hold paths were not read one by one; sign-off's hold at
every corner and the flat check cover them as they cover every path. B1's flat
setup falls to +31.7 ps on a new path, ``header[27]`` through three spares in group 17 to
``row_high[9]``: its spares lie where the groups are, up to 36 um from the flops they drive, and it is a
single-cycle path of the register file's write.

Against release 1.2 (run *v1.2*), the spare-cell base (spares, the slice's wider clock leaf drivers
and the buffered scan outputs, record *Spare cells*) moved B0's slice setup from +121.6 to +132.1 ps and its hold from +7.4 to +8.1 ps, and the hub's from +63.4 to
+92.1 ps and +7.8 to +12.4 ps. The top's skew at B0 rose from 53.2 to 68.7 ps and its insertion from
530.3 to 545.3 ps, within the limits of 100 and 595 ps.

The excerpts ``runs/signoff_v1_3_*.rst`` hold each level's checks and figures.

Hand-off
--------

``make handoff HANDOFF_TAG=v1.3 REV=b1 HANDOFF_CHECKOUT=...`` collected B1's top with B0's partitions, 60
files, from run *v1.3*'s clone, standing at ``e63e42b``. The manifest is ``runs/handoff_v1_3.txt``.

Pictures
--------

``make pictures`` for each revision on run *v1.3*'s build wrote ``runs/images/{a0,b0}_*.png``,
``runs/images/b1_adak_pme_*.png`` and the un-prefixed B0 pictures; ``doc/images/floorplan.png`` is B1's
top, with the spare groups as magenta squares.

Not run
-------

``make view-arrivals`` was not run on run *v1.3*'s build, so the views' margins against the layouts are
release 1.2's and were not measured again with spare cells. The floorplan check's utilization figures
were not taken again by hand on this run.
