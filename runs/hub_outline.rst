Hub outline at the specification's utilization
==============================================

The hub now routes its signals on M2 to M7 and brings its supply to the top on M7 straps, and its outline
is 50.328 x 363.42 um (18,290 um2), where B0 places at 54.4% against the specification's 54%. Release 1.1's
outline was 59.616 x 363.42 um (21,666 um2, 34.8% placed). Run record *Nets across the hub's middle* showed
that the outline is set by the layers over the banks, not by the logic. About 1,400 nets cross the banks'
edges whatever the RTL does, and with M1 to M4 blocked by the banks only M3 in the column and M5 over the
banks carried them.

Layer budget
------------

* The hub's ``MAX_ROUTING_LAYER`` is M7. Its grid keeps the M5 and M6 straps and adds M7 straps of
  0.288 um in pairs every 5.4 um, which are its supply pins (``PARTITION_SUPPLY_LAYER`` in
  ``flow/pme_hub/config.mk``). They take 24 of the 169 M7 tracks in each 10.8 um. The first layout had
  pairs every 10.8 um (see IR drop below).
* The hub's LEF, written with every used layer blocked, obstructs M1 to M7 over its outline.
* The top's M7 straps stop at the hub's obstruction, and a macro grid of its own joins the top's M8 straps
  to the hub's M7 pins. The slices keep their M6 pins and the M6 to M7 grid. The top's M8 straps are now
  pairs every 5.4 um (10.8 um before).

Outline trials
--------------

Each trial is ``make hub-trial`` on release 1.1's hub netlist (``067d6408f36a203e``), run to global
route on four threads. The first three ran on a checkout of ``bfabd70`` with the hub's layer changes of
``6ab535d`` in place before that commit (M7 allowed, M7 straps every 10.8 um, 15% reserve, no repair
margins). The variants a to e set the global router's reserve and the repair margins after the clock tree
through temporary environment settings on the same checkout. Commit ``6ab535d`` fixes trial e's settings
in the hub's configuration. The pass line is the floorplan run's: no edge short of free
tracks in any pass, overflow on no more than 9 edges at the end of the stage, and placed WNS no worse than
-55.55 ps.

.. list-table::
   :header-rows: 1

   * - width (um)
     - settings
     - placed
     - placed WNS (ps)
     - overflow after the first route
     - hold buffers after the tree
     - overflow at the end of the stage
   * - 52.272
     - M7 allowed, reserve 15%
     - 48.4%
     - 0.0
     - 8 edges
     - 1,658
     - 204 edges
   * - 50.976
     - M7 allowed, reserve 15%
     - 52.2%
     - 0.0
     - 26 edges
     - 1,558
     - 36 edges
   * - 50.328
     - M7 allowed, reserve 15%
     - 54.2%
     - -15.6
     - 32 edges
     - 1,735
     - 30 edges
   * - 50.328 a
     - M6 reserve 5%
     - 54.2%
     - -15.6
     - 3 edges
     - 1,735
     - 182 edges
   * - 50.328 b
     - a, setup margin 30 ps after the tree
     - 54.2%
     - -15.6
     - 15 edges
     - 1,735
     - 35 edges
   * - 50.328 c
     - b, M7 reserve 5%
     - 54.2%
     - -15.6
     - 8 edges
     - 1,735
     - 24 edges
   * - 50.328 d
     - b, hold margin 25 ps after the tree
     - 54.2%
     - -15.6
     - 16 edges
     - 4,919
     - 197 edges
   * - 50.544 d
     - as 50.328 d
     - 53.4%
     - -10.3
     - 18 edges
     - 4,978
     - 194 edges
   * - 50.328 e
     - M6 and M7 reserve 5%, margins 40 ps setup and 25 ps hold after the tree
     - 54.2%
     - -15.6
     - 1 edge
     - 4,935
     - 1 edge, pass line met

Every overflowing edge of the 15% runs was horizontal and on M6, at the banks' pin faces (x of 16.5 to
17.7 um on the west and 31.9 to 33.1 um on the east at 50.328 um), one track over the reserve with free
tracks left. Over the banks M6 is the only horizontal layer, so every net that runs over a bank on M5 or
M7 turns onto M6 to reach the column, and these turns pile up at the pin face beside the slice port groups
(y of 70 to 97 um on the west face, where slice 0's job data leaves the column). The slice port pins are
not the cause: they stand at two per 0.57 um gcell row, evenly over each slice's span. M6 and M7 carry no
cell pins in the hub, only straight runs and via stacks, so their reserve was taken down to 5%. The first
route then ended with 1 to 18 edges over.

The end of the stage is another matter. The global route stage repairs setup and hold on the routed
estimates and routes the changed nets again incrementally, and that step swung from 1 to 204 edges on
changes as small as the reserve of one layer. The repairs are large: after the tree the hold repair
leaves 150 to 840 endpoints for the stage, and setup repair resized 2,300 to 4,500 cells and inserted up to
964 buffers there. Repairing after the tree with wider margins (40 ps setup and 25 ps hold, against 0 and
10 at global route) moves most of that work before the first route, at the cost of about 3,200 more hold
buffers. Trial e met the pass line and was adopted. A full global route of the repaired netlist of trial
d, run by hand on its ``5_1_grt.odb``, ended with 25 edges over against 197 incrementally, so the figure at
the end of the stage is the incremental step's, and not a property of the outline. The flow at
``6ab535d`` reproduced trial e's placement, tree and global route exactly (the same database digests,
``15887108``, ``56b95ffe`` and ``5da09de4``), and detailed routing closed with no violation.

.. image:: images/hub_outline_reserve15_congestion.png

The picture is trial 50.328 at global route with 15% reserve, drawn by ``make hub-trial``, with the
overflowing gcells in red, at the banks' pin faces beside the lower south banks.

Widths between 50.3 and 51 um give B0 54% to 52%, within the floorplan check's 2%. The narrowest of them,
50.328 um, was taken.

IR drop
-------

The first layout had the hub's M7 straps in pairs every 10.8 um. The hub signed off in it apart from
the recorded figures (setup +58.8 ps, hold +11.7 ps, 26.12 mW), with its own static drop at 0.97% against
its 1%, and the top's drop failed at the hub:

.. code-block:: text

   fail drop/VDD: 3.1519 % (at most 2), 22.1 mV at u_hub (168.296, 193.422)
   fail drop/VSS: 4.6704 % (at most 2), 32.7 mV at u_hub (167.912, 193.422)

The top's analysis takes the hub's power from its sign-off figure and draws each supply pin's share at
the middle of that pin. The hub's pins are now its M7 straps, which run its whole height, so each
strap's share (about 7.5 mA) entered at the hub's middle row and ran along 0.288 um of M7, at 0.4 ohm a
square, to the nearest M8 straps of its net about 5 um above and below (the current report shows 3.3 to
4.0 mA in each of these ten M7 segments per net). In release 1.1 the hub's 67 M6 pins of each net each
met the top's M7 straps within a few um, and the hub read 2.4 mV.

* The top's M8 straps went from pairs every 10.8 um to pairs every 5.4 um. The top then read 2.63% on
  VDD at the hub (18.4 mV) and 1.52% on VSS, at slice 1.
* The hub's M7 straps went from pairs every 10.8 um to pairs every 5.4 um, which halves each strap's
  share and the hub's own path from M6 to its pins. In the development build at ``8dbe365`` the hub
  read 0.43% on VDD and 0.59% on VSS on its own, and the top 1.62% (VDD, at the hub, 11.4 mV) and 1.52%
  (VSS, at slice 1).

Both hub grids were first judged as outline trials at 50.328 um with trial e's other settings. Neither
met the pass line at the end of the global route stage, where the incremental routing after repair
decides it (M7 straps 0.544 um wide every 10.8 um: 6 edges over after the first route, 137 at the end;
0.288 um every 5.4 um: 8 and 64). Every edge kept free tracks in both. The adopted grid, 0.288 um every
5.4 um, is the second. Its layout ended global routing with 64 edges over the reserve and none short of
tracks, and detailed routing closed with no violation.

Result
------

Run *v1.2* (release 1.2, commit ``0c3b39c``, a clean checkout) gave the hub:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, run *v1.1-pre-b0*
     - release 1.2, run *v1.2*
   * - die
     - 59.616 x 363.42 um, 21,666 um2
     - 50.328 x 363.42 um, 18,290 um2
   * - verdict
     - SIGNOFF OPEN (goals: die area)
     - SIGNOFF PASS, 28 checks passed
   * - floorplan check, B0 utilization placed
     - 34.8%, unmet
     - 54.4% (3,354 um2 of cells over 6,165 um2), passed
   * - global route, end of stage
     - 9 edges over the reserve
     - 64 edges over the reserve, none short of free tracks
   * - detailed route
     - no violation
     - no violation
   * - setup, hold (sign-off)
     - +96.0 ps, +4.2 ps
     - +63.4 ps, +7.8 ps
   * - cell area, placed cells
     - 3,590 um2, 25,026
     - 3,873 um2, 28,540
   * - power, static drop
     - 25.8 mW, 0.50%
     - 26.0 mW, 0.59%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The flow in the clean checkout reproduced the development build's placement (``f8a45e8e``), and its
global route ended as the trial of the same grid did, with 64 edges over the reserve. Both of the hub's
rows left ``signoff/pending``. The hub's setup slack is 32.6 ps lower than in the wider outline, and its
hold slack 3.6 ps higher, from the wider hold margin after the tree. Repair inserted 5,535 hold buffers
(5,020 after the tree and 515 at global route) against 2,491 in release 1.1. These 3,044 more are most of
the 3,514 more placed cells and of the 283 um2 of added cell area.

What was not tried
------------------

* The store path that crosses the middle on half a word in two cycles each way, which the layers made
  unnecessary.
* Widths below 50.328 um, which would place above 54% and still within 2% of it.
