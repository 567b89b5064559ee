Release 1.4 sign-off
====================

Release 1.4 adds the 1 GHz grade of B1 to the three revisions of release 1.3 (records *Grade 1g trial at
1,000 ps* and *Grade 1g sign-off*). Run *v1.4* decided it: one call, ``make -j4 signoff REVS="b0 a0 b1 1g"
SIGNOFF_FLAGS=--record``, in a clean clone of commit ``1d3be84`` with an empty build folder, from 23:01:50
on 2026-12-22 to 00:31:35 (1 h 29 min 45 s, ``/usr/bin/time``). Tag ``v1.4`` is on that commit.

Run *v1.4-pre*, the same call on commit ``b8017a6``, came first. Its partitions all passed, and B1's top
failed its frozen check at 0 s: "frozen.start: there is no file build/adak_pme/layout/final.def". B0's
top DEF was exported by B0's own sign-off step, which started beside B1's in the tops step, so B1's check
read it before it was written. Commit ``1d3be84`` exports B0's top DEF once, before the tops step. Run
*v1.4-pre* was stopped in the tops' DRC, and run *v1.4* repeats it from nothing.

.. list-table:: Steps of run *v1.4* (logs in ``build/signoff_logs``)
   :header-rows: 1

   * - step
     - what ran
     - ended
   * - partitions
     - B0's slice and hub, A0's slice, and the grade's slice and hub, side by side
     - 23:21
   * - views
     - the partitions' extraction and views, one corner a session
     - 23:29
   * - layouts
     - the tops of B0, A0 and the grade side by side, B0's top DEF, then B1's ECO on B0's routed top
     - 23:31
   * - tops
     - the four tops' sign-off on five cores each
     - about 00:29
   * - checks
     - the project checks of the four revisions
     - 00:31

.. list-table::
   :header-rows: 1

   * - level
     - A0
     - B0
     - B1
     - grade 1g
   * - slice
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
     - B0's
     - ``pme_slice_1g`` SIGNOFF PASS, 28 checks
   * - hub
     - B0's
     - SIGNOFF PASS, 28 checks
     - B0's
     - ``pme_hub_1g`` SIGNOFF PASS, 28 checks
   * - top
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``frozen`` and ``goals``)
     - ``adak_pme_1g`` SIGNOFF PASS, 29 checks
   * - project checks at ``1d3be84``
     - passed
     - passed
     - passed
     - passed, ``check-base`` and the grade's own included

Every figure of A0, B0 and B1 equals run *v1.3*'s, and every figure of the grade equals the development
build's (record *Grade 1g sign-off*): the layouts were rebuilt from the same inputs at four threads.

.. list-table:: Main figures of run *v1.4* (sign-off; setup at SS, hold at the worst corner)
   :header-rows: 1

   * - level
     - setup ps
     - hold ps
     - power mW
     - IR drop
     - placed cells
   * - A0 slice, top
     - +157.7, +23.7
     - +9.2, +6.6
     - 55.3, 254.9
     - 0.36%, 1.61%
     - 13,994, 24,211
   * - B0 slice, hub, top
     - +132.1, +92.1, +42.7
     - +8.1, +12.4, +7.6
     - 56.2, 25.9, 258.8
     - 0.55%, 0.56%, 1.61%
     - 18,510, 28,629, 24,692
   * - B1 top
     - +31.7
     - +8.4
     - 258.8
     - 1.61%
     - 24,692
   * - grade slice, hub, top at 1 GHz
     - +111.0, +56.3, +137.4
     - +7.0, +14.2, +9.1
     - 62.5, 29.2, 288.2
     - 0.50%, 0.82%, 1.81%
     - 18,578, 29,268, 24,458

The grade's project checks in this run: flat functional setup +89.5 ps and hold +4.7 ps, flat skew 91.6 ps
and insertion 572.5 ps, the lane loop at the kit's ratios +75.3 ps (SS) and +8.3 ps (FF) with B0's +55.0
and +17.5 ps beside it, the two egress cases, ``base_digests`` (all six files of the ECO base equal), the
gate-level simulation of the grade's top and every failing case. The excerpts of each level's report are
``runs/signoff_v1_4_*.rst``.

Not run in *v1.4*: ``make view-arrivals``, which is not part of ``make signoff``; its figures for the grade
come from the development build (record *Grade 1g sign-off*), whose layouts are the same.
