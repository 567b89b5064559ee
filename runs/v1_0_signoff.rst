Release 1.0 sign-off
====================

Run *v1.0* is ``make -j2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``33552d5``,
with an empty build folder and the default thread counts (four for each partition's layout, four
for each partition's sign-off and ten for the top's). It ran from 07:07 to 08:50 on
2026-12-21 (103.6 minutes on this machine's 15 cores, with a CI run beside it for 13 minutes of
that time). Commit ``33552d5`` is B0 as signed off in run *b0*, with the README's figures of runs
*a0* and *b0*, the top's own views for the hand-off and B0's top floorplan picture on the README;
nothing that a layout or a sign-off check reads differs from run *b0*'s commits. The commit is
tagged ``v1.0``.

Agreement with the README
-------------------------

The run agrees with the figures that the README of ``33552d5`` gives, which are run *b0*'s:

* Verdicts: ``pme_slice`` SIGNOFF OPEN (goals), ``pme_hub`` SIGNOFF OPEN (goals), ``adak_pme``
  SIGNOFF OPEN (levels). Every other check of each level passed: 27 at each partition and 28 at the
  top. ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` had nothing to judge at any level, nor had
  ``levels`` at the partitions, and ``record`` is not judged in a run that records.
* ``--record`` rewrote ``runs/signoff.csv`` with the same bytes: no recorded figure moved.
* Of the 89, 80 and 94 figures in the three levels' reports, only the simulator's run time
  (``rtl_simulation_s``) differs from run *b0*.
* The routed DEF of every level is byte for byte run *b0*'s. The GDS files have the same sizes and
  differ only in their library and cell time stamps (the BGNLIB record and 141 to 201 BGNSTR
  records), as a record-by-record comparison showed.
* The project's checks all passed with the figures of run *b0*: flat setup +3.5 ps at SS and hold
  +8.9 ps at FF, flat ``core_clk`` skew 72.8 ps and insertion 549.0 ps over 23,211 sinks, SLVT share
  1.79%, 8.99% and 6.30%, channels 12.00 um, 23 of 23 scan chains (23,219 flops), the four-state
  reset simulation, the power sum of 250.764 mW, 6,603 pin shapes equal to A0's and 168 ports equal
  to A0's.

The main figures, from the report excerpts *Sign-off of NAME, run v1.0*:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme_hub``
     - ``adak_pme``
   * - setup and hold slack (ps)
     - +121.6, +7.4
     - +87.7, +4.2
     - +35.0, +9.2
   * - power, typical (mW), static IR drop
     - 56.2, 0.43%
     - 25.8, 0.50%
     - 258.6, 1.72%
   * - die area (um2), routed utilization
     - 20,957, 61.6%
     - 21,666, 37.7%
     - 129,884
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.3%
     - 99.6%, 98.9%
   * - sustained throughput
     - n/a
     - n/a
     - 3.992 bytes per cycle

Open at release
---------------

The same items as in run *b0*, all in ``signoff/pending``: the slice's die-area goal (20,957 um2
against 20,600), the hub's die-area goal (21,666 um2 against 19,000), the hub's utilization (37.7%
routed against 54%), and the top's ``levels`` check, which follows the partitions. The release bars
of the sign-off command (``--release``), under which nothing may be open, were not run, since these
items are open.

Hand-off
--------

``make handoff HANDOFF_TAG=v1.0 HANDOFF_CHECKOUT=...`` collected the views from this run's checkout,
60 files, with the top's own LEF and Liberty at slow, fast and typical written there by ``make
abstract-adak_pme`` after the sign-off, and the constraints that sign-off applied for each mode and
corner. The digests of every routed database, GDS, DEF, LEF and Liberty that the run had built were
the same before and after. The manifest is ``runs/handoff_v1_0.txt``.

What was not checked
--------------------

As in run *b0*: DRC is sampled by sign-off, the SRAMs have a typical model only, and IR drop takes
the M9 straps as ideal sources. The top's Liberty was not compared arc by arc with the top's
sign-off.
