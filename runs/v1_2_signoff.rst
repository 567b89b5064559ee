Release 1.2 sign-off
====================

Release 1.2 builds both revisions from main with the hub at 50.328 x 363.42 um, routing its own signals
on M2 to M7 (record *Hub outline at the specification's utilization*), and the top at
336.792 x 375.3 um. Run *v1.2* decided it: one call, ``make -j3 signoff REVS="b0 a0"
SIGNOFF_FLAGS=--record``, in a clean clone of commit ``0c3b39c`` with an empty build folder, from
01:21 to 03:03 on 2026-12-22 (1 h 42 min).

.. list-table:: Steps of run *v1.2* (logs in ``build/signoff_logs``)
   :header-rows: 1

   * - step
     - what ran
     - ended
   * - partitions
     - B0's slice, the hub and A0's slice, side by side, each laid out on four threads and signed off on
       four cores
     - 01:48
   * - views
     - the partitions' extraction and views, B0 then A0
     - 01:55
   * - tops
     - both tops, laid out on four threads and signed off on seven cores each (DRC 3,805 s and 3,649 s)
     - 03:02
   * - checks
     - the project checks of both revisions
     - 03:03

Two starts came before it on the same clone. The first ran the partitions one after another, because
the call had no ``-j``, and was stopped after a few minutes. A floorplan process of it outlived the stop and
moved the hub's floorplan log of the second start, whose hub layout then failed. The clone's build folder
was removed, no process of the clone was left, and run *v1.2* started from nothing.

.. list-table::
   :header-rows: 1

   * - level
     - B0
     - A0
   * - ``pme_slice``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - ``pme_hub``
     - SIGNOFF PASS, 28 checks passed
     - the same run
   * - ``adak_pme``
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - project checks at ``0c3b39c``
     - failed: scan chains
     - failed: scan chains
   * - project checks at ``70b211c``, same build
     - passed
     - passed

The scan chain check failed at both revisions on the hub's chain 1:

.. code-block:: text

   chain 1 stops at CKINVDCx20_ASAP7_75t_L rebuffer10223 pin Y in pme_hub
   FAIL scan_shift: 22 of 23 chains traced, 22143 flops, lengths 84 to 2151, 1 of 23 chains broken

Repair had put the kit's clock inverter in the chain, and the check's trace knew only the ``INV`` and
``BUF`` cells. Commit ``70b211c`` adds ``CKINVDC``, whose function is ``!A``. With the clone moved to
``70b211c``, ``make -k checks`` and ``make -k checks REV=a0`` redid every project check on run *v1.2*'s
build and passed, with 23 of 23 chains traced and flushed and no wrong bit. Nothing of the layouts or of
sign-off reads that script, so the stage stamps redid none of them, and the levels stand as signed off
at ``0c3b39c``. A whole run of ``70b211c`` was not made.

.. list-table:: Figures of run *v1.2*
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - slice setup, hold
     - +219.5 ps, +6.9 ps
     - +121.6 ps, +7.4 ps
   * - hub setup, hold
     - +63.4 ps, +7.8 ps
     - +63.4 ps, +7.8 ps
   * - top setup, hold
     - +28.8 ps (``scan_in[3]`` to the hub), +9.8 ps
     - +34.9 ps (``scan_in[16]`` to slice 3), +7.7 ps
   * - flat functional setup (SS) and hold (FF)
     - +87.2 ps, +9.3 ps
     - +87.2 ps, +9.0 ps
   * - flat scan ports in shift, setup (SS) and hold (FF)
     - +6,576.0 ps, +38.2 ps
     - +6,567.0 ps, +28.7 ps
   * - flat ``core_clk`` skew and insertion
     - 54.4 ps, 515.3 ps over 18,139 sinks
     - 53.2 ps, 530.3 ps over 23,211 sinks
   * - power: slice, hub, top in all
     - 55.3, 26.0, 255.2 mW
     - 56.2, 26.0, 258.9 mW
   * - static drop: slice, hub, top
     - 0.42%, 0.59%, 1.62% (VDD at the hub)
     - 0.43%, 0.59%, 1.61% (VDD at the hub)
   * - placed cells: slice, hub, top
     - 13,434, 28,540, 21,894
     - 17,968, 28,540, 21,884
   * - SLVT share: slice, hub, top
     - 0.75%, 8.42%, 7.61%
     - 1.79%, 8.42%, 7.58%
   * - mutants, all and control: slice, hub, top
     - 30 and 20, 27 and 17, 26 and 19
     - 29 and 20, 27 and 17, 29 and 19
   * - coverage of the top, lines and branches
     - 99.6%, 99.1%
     - 99.6%, 98.9%
   * - pins and ports against A0's references
     - 6,623 shapes and 168 ports equal
     - 6,623 shapes and 168 ports equal

Against release 1.1 (runs *v1.1-b0* and *v1.1-a0*), the hub lost 32.6 ps of setup in its narrower
outline and gained 3.6 ps of hold from its wider hold margin after the tree. B0's top gained 13.2 ps of
setup and lost 1.6 ps of hold, still on the ``scan_in`` ports, and A0's lost 33.3 ps of setup. Flat
functional setup fell from +93.2 to +87.2 ps at B0, now on a path inside the hub. The skew at B0 fell
from 71.8 to 53.2 ps, and the insertion from 549.1 to 530.3 ps. The top's drop fell from 1.72% to 1.61%
with the denser M8.

The excerpts ``runs/signoff_v1_2_*.rst`` hold each level's checks and figures. The slices' outlines,
RTL and flow settings did not change, and their figures equal release 1.1's.

A0's slice and top are equal to tag ``a0``'s RTL by ``make equivalence-tag`` in run *v1.2*'s clone
(EQUIVALENT for both), and ``make test-equivalence-tag`` found the altered copy NOT-EQUIVALENT.

Hand-off
--------

``make handoff HANDOFF_TAG=v1.2 HANDOFF_CHECKOUT=...`` collected B0's 60 files from run *v1.2*'s clone,
standing at ``0c3b39c``. The manifest is ``runs/handoff_v1_2.txt``.

Views against the layouts
-------------------------

``make view-arrivals`` on run *v1.2*'s build (B0), view minus routed layout, ``func`` mode, SS / FF:

.. list-table::
   :header-rows: 1

   * - level
     - latest arrival at the outputs
     - earliest arrival at the outputs
     - setup slack at the inputs
     - hold slack at the inputs
   * - ``pme_slice``
     - +1.5 to +2.1 / +1.3 to +1.7 ps
     - +1.1 to +1.5 / +0.9 to +1.2 ps
     - -8.1 to +1.4 / -5.1 to +1.2 ps
     - -1.6 to +6.7 / -1.4 to +4.3 ps (``scan_in[3]``)
   * - ``pme_hub``
     - +2.6 to +3.6 / +2.7 to +3.3 ps
     - +1.5 to +2.3 / +1.9 to +2.5 ps
     - -12.7 to +2.2 / -6.1 to +2.5 ps
     - -2.7 to +10.1 / -2.9 to +4.9 ps (``seg_session[5]``)
   * - ``adak_pme``, resets aside
     - +0.3 to +0.9 / +0.1 to +0.5 ps
     - -0.8 to -0.2 / -0.4 to -0.1 ps
     - -3.0 / -2.6 ps at worst
     - 0.0 to +2.3 / 0.0 to +2.3 ps (``scan_in[6]``)

The slice's margins equal release 1.1's. At FF the hub's views are at most 2.5 ps optimistic for hold
at an output and 4.9 ps at an input (1.6 and 5.6 ps in release 1.1). The top's views read the resets'
bounds up to 471.3 ps optimistic at SS (``fab_rst_n``) and 273.1 ps at FF (``core_rst_n``).

What was not checked
--------------------

As in release 1.1: DRC is sampled by sign-off, the SRAMs have a typical model only, and IR drop takes
the M9 straps as ideal sources. The floorplan check is not part of ``make signoff``, and was run by hand
on the run's placed databases (A0's slice fails it on utilization alone, 37.6% against B0's 55%).
