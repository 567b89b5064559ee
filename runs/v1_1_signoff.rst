Release 1.1 sign-off
====================

Release 1.1 builds both revisions from main in release 1.0's outlines. Four runs decided it, in two
clean clones, one for each revision, with an empty build folder and the default thread counts (four
for each partition's layout and sign-off, ten for the top's sign-off).

Runs *v1.1-pre-b0* and *v1.1-pre-a0*: commit ``171c039``
--------------------------------------------------------

``make -j2 signoff SIGNOFF_FLAGS=--record`` and ``make -j2 signoff REV=a0 SIGNOFF_FLAGS=--record``
ran side by side from 19:02 to 20:51 and 20:48 on 2026-12-21 (about 105 minutes each), with CI beside
them at lowered priority for 35 of them. Each clone built and signed off the hub on its own.

.. list-table::
   :header-rows: 1

   * - level
     - B0, run *v1.1-pre-b0*
     - A0, run *v1.1-pre-a0*
   * - ``pme_slice``
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - ``pme_hub``
     - SIGNOFF OPEN (goals), 27 passed
     - SIGNOFF OPEN (goals), 27 passed
   * - ``adak_pme``
     - SIGNOFF OPEN (levels), 28 passed
     - SIGNOFF FAIL (slack), 27 passed
   * - project checks
     - passed
     - passed

The partitions gave release 1.0.1's figures, apart from the hub's setup slack, which rose from +87.7
to +96.0 ps once its scan outputs left the functional mode, and the slice of A0, which passed its
new die-area goal with +219.5 ps of setup and +6.9 ps of hold. Both slices are SIGNOFF PASS for the
first time. The hubs of the two clones gave the same report.

The tops were laid out for the first time on the partitions' views from sign-off's parasitics. A0's
top failed sign-off's removal check in the shift mode at u_reset's core synchronizer:

.. code-block:: text

   fail removal/shift/SS: -0.022578 ns (at least 0), core_rst_n to u_reset.u_core_stretch.u_sync.stage1$_DFF_PN0_/RESETN; 2 of 30 endpoints miss, by 0.04514 ns in all
   fail removal/shift/TT: -0.01232 ns (at least 0), core_rst_n to u_reset.u_core_stretch.u_sync.stage1$_DFF_PN0_/RESETN; 2 of 30 endpoints miss, by 0.02463 ns in all

The synchronizer's clock pin is on a west leaf at 477.3 ps, while the reset's budget starts at the
scan clock's mean arrival (418.5 ps), and the reset reached the pin 74 ps later through three
buffers. B0's top passed the same check by +1.95 ps. The shift mode times the resets like every
other port, because the tester drives them on the scan clock, but the top's flow SDC took the core
constraints' hold exception on the resets for every clock, so hold repair never saw the check.
Commit ``69c7878`` times the resets on the scan clock in the flow, with 50 ps beyond the shift
budget, and keeps the exception for the functional clocks. On this run's A0 top after the tree the
flow then reads -46.1 ps at the synchronizer, so repair has to add delay there.

Runs *v1.1-b0* and *v1.1-a0*: commit ``69c7878``
-----------------------------------------------

The fix changes only the top's flow SDC, so the same two clones were moved to ``69c7878`` and ran
``make signoff-adak_pme SIGNOFF_FLAGS=--record`` and ``make -k checks`` (``REV=a0`` for A0), from
20:51 to 21:54 (B0) and 21:51 (A0) on 2026-12-21. The stage stamps redid the top's synthesis and layout, and nothing of the
partitions, whose inputs did not change. The partitions' sign-off reports of runs *v1.1-pre-b0* and
*v1.1-pre-a0* therefore stand for these runs too, and ``make signoff`` from a clean checkout of
``69c7878`` was not run as one piece.

.. list-table::
   :header-rows: 1

   * - figure
     - A0, run *v1.1-a0*
     - B0, run *v1.1-b0*
   * - ``adak_pme`` verdict
     - SIGNOFF OPEN (levels), 28 checks passed
     - SIGNOFF OPEN (levels), 28 checks passed
   * - setup, hold (sign-off, worst mode and corner)
     - +62.1 ps, +9.2 ps
     - +21.7 ps, +9.3 ps
   * - removal at the resets' synchronizers, shift, worst corner
     - +69.4 ps (FF)
     - +106.7 ps (FF)
   * - flat functional setup (SS) and hold (FF)
     - +99.5 ps, +8.9 ps
     - +93.2 ps, +8.9 ps
   * - flat scan ports in shift, setup (SS) and hold (FF)
     - +6,583.5 ps, +18.0 ps
     - +6,560.4 ps, +24.1 ps
   * - flat ``core_clk`` skew and insertion
     - 42.4 ps, 504.8 ps over 18,139 sinks
     - 71.8 ps, 549.1 ps over 23,211 sinks
   * - power, IR drop
     - 255.0 mW, 1.69%
     - 258.6 mW, 1.72%
   * - mutants, all and control; coverage, lines and branches
     - 26 of 30, 19 of 20; 99.6%, 99.1%
     - 29 of 30, 19 of 20; 99.6%, 98.9%
   * - pins and ports against A0's references
     - 6,603 shapes and 168 ports equal
     - 6,603 shapes and 168 ports equal
   * - project checks
     - passed
     - passed

The reset fix shows in the hold repair after the tree: it inserted 886 buffers at B0 and 797 at A0,
and the removal checks at the synchronizers went from +2.0 ps (B0) and -22.6 ps (A0) to the figures
above. B0's setup rose from run *v1.1-pre-b0*'s +9.2 ps to +21.7 ps with the new layout, its worst path in
``func`` at SS. The project's own checks (flat timing by group, skew, SLVT share, channels, scan
chains, the reset simulation, the power sum, pins, ports and the views' corner order) passed at both
revisions. A0's slice and top are equal to tag ``a0``'s RTL by ``make equivalence-tag`` in run
*v1.1-a0*'s clone, and ``make test-equivalence-tag`` found the altered copy different.

The excerpts ``runs/signoff_v1_1_a0_*.rst`` and ``runs/signoff_v1_1_b0_*.rst`` hold each level's
checks and figures, the partitions' from the pre runs and the tops' from these.

Hand-off
--------

``make handoff HANDOFF_TAG=v1.1 HANDOFF_CHECKOUT=...`` collected B0's 60 files from run *v1.1-b0*'s
clone, with the top's LEF and Liberty written in that run by ``make checks``. The manifest is
``runs/handoff_v1_1.txt``. A0 has no hand-off of its own in this release, since the chip takes B0.

Views against the layouts
-------------------------

``make view-arrivals`` on run *v1.1-b0*'s clone, after the run, with ``scripts/view_arrivals.py`` of commit
``a4a724c``: the functional constraints now cut ``scan_out``, so those outputs are reached on
neither side, and the script lists them instead of failing on them. It still fails on an output that one
side reaches and the other does not: run on the slice's slow view with ``rpt_valid``'s timing groups
removed, it ended with ``FAIL view_arrivals: 1 output ports not reached on both sides: rpt_valid``.

.. list-table:: View minus routed layout, ``func`` mode, SS / FF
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
     - +0.9 to +2.3 / +1.8 to +2.4 ps
     - +0.3 to +1.3 / +1.2 to +1.6 ps
     - -11.8 to +1.3 / -6.7 to +1.6 ps
     - -1.8 to +9.9 / -1.9 to +5.6 ps (``s1_save_context[25]``)
   * - ``adak_pme``, resets aside
     - +0.3 to +1.0 / +0.2 to +0.5 ps
     - -0.8 to -0.1 / -0.5 to -0.1 ps
     - -2.3 to 0.0 / -3.3 to -0.1 ps
     - 0.0 to +2.8 / +0.1 to +2.9 ps (``scan_in[14]``)

The partitions' margins equal those of their views written from the same layouts on run *v1.0.1*'s
build (integration notes, Routing layers and views). At FF the views are at most 1.6 ps optimistic for
hold at an output and 5.6 ps at an input, against 5.8 and 10.4 ps in release 1.0.1. The top's views read
the resets' bounds 451.5 and 455.7 ps optimistic at SS and 283.2 and 255.0 ps at FF, as before, and the
layout's own slack under them is +652.3 ps (``core_rst_n``) and +1,287.5 ps (``fab_rst_n``) at SS.


What was not checked
--------------------

As in release 1.0.1: DRC is sampled by sign-off, the SRAMs have a typical model only, and IR drop
takes the M9 straps as ideal sources. A0's floorplan check was not run, since the utilization goals
are B0's, and A0's slice routes at 42.3% in B0's outline, as in run *a0*. The hub's RTL of the attempt in
*Nets across the hub's middle* was not signed off, since it was not adopted.
