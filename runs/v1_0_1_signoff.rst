Release 1.0.1 sign-off
======================

Release 1.0.1 is release 1.0's layout with better views of the top for the chip. Two runs decided it,
both ``make -j2 signoff`` in a clean clone with an empty build folder and the default thread counts
(four for each partition's layout, four for each partition's sign-off and ten for the top's).

Run *pre-1.0.1*: commit ``4ba33b1``
-----------------------------------

Commit ``4ba33b1`` writes the top's own LEF and Liberty from sign-off's parasitics at each corner
instead of the flow's extraction, and holds every level's views in corner order inside ``make
signoff`` (``make check-views``). The run went from 10:46 to 12:31 on 2026-12-21 (105 minutes,
with nothing else running beside it), without ``--record``.

* Verdicts: ``pme_slice`` SIGNOFF OPEN (goals), ``pme_hub`` SIGNOFF OPEN (goals), ``adak_pme``
  SIGNOFF OPEN (levels), with 28, 28 and 29 checks passed; ``record``, which compares the run's
  figures with ``runs/signoff.csv``, passed at every level.
* Each level's report excerpt, written by ``scripts/signoff_excerpt.py`` and set beside run
  *v1.0*'s, differs only in the checks' seconds and in ``record`` (not judged in a run that records).
* The routed DEF, database and netlist of every level, the SDCs, the partitions' LEF and Liberty and
  the top's LEF have the SHA-256 digests that the ``v1.0`` hand-off's manifest gives. The GDS and
  SPEF files have the same sizes; run *v1.0*'s own files were no longer on disk, so their bytes
  were not compared beyond the digests (the GDS carry time stamps and the SPEF a date line).
* The project's checks passed with run *v1.0*'s figures: flat setup +3.5 ps at SS and hold +8.9 ps
  at FF, flat ``core_clk`` skew 72.8 ps and insertion 549.0 ps over 23,211 sinks, SLVT share
  1.79%, 8.99% and 6.30%, channels 12.00 um, 23 of 23 scan chains (23,219 flops), the four-state
  reset simulation, the power sum of 250.764 mW, 6,603 pin shapes and 168 ports equal to A0's, and
  the views in corner order (434, 3,002 and 318 arcs, fast over slow at a median of 0.58, 0.62
  and 0.55).

``make view-arrivals`` on this build, extended to the data inputs and compared clock by clock,
found the top's views within 1 ps of the layout at the outputs, but carrying ``core_clk`` arcs at
the ``fab_clk`` ports that the layout does not have (66 output and 3 input port and clock pairs at
SS), from the scan clock that the flow's SDC adds on both clock ports. Commit ``deb5f5e`` writes the
top's views from its functional clocks alone; a slow view written so from this run's routed top
had no such arc and every other figure unchanged. The commit was therefore not tagged.

Run *v1.0.1*: commit ``86ca3b0``
--------------------------------

Commit ``86ca3b0`` adds to ``4ba33b1`` the top's view SDC (``constraints/adak_pme.view.sdc``, the
core constraints without the scan clock) and the comparison of the view at the data inputs. Nothing
that a layout or a sign-off check reads differs from run *b0*'s commits, apart from the scripts of
the flow folder, which the layout's input stamp holds and which made a clean layout anyway. The run
went from 12:47 to 14:21 on 2026-12-21 (94 minutes, with CI beside it for 17 of them), without
``--record``. The commit is tagged ``v1.0.1``.

* Verdicts: ``pme_slice`` SIGNOFF OPEN (goals), ``pme_hub`` SIGNOFF OPEN (goals), ``adak_pme``
  SIGNOFF OPEN (levels), with 28, 28 and 29 checks passed, ``record`` among them at every level.
* The excerpts *Sign-off of NAME, run v1.0.1* differ from run *v1.0*'s only in the checks' seconds
  and in ``record``; every figure is the same.
* Every file of the hand-off has the digest of the ``v1.0`` hand-off's manifest, except the top's
  three Liberty views, which are the point of the release, and the GDS and SPEF files, which have the
  same sizes. The SPEF files of this run and of run *pre-1.0.1* are byte for byte the same but for
  their date line.
* The project's checks passed with run *v1.0*'s figures (as listed for run *pre-1.0.1*), the top's
  views in corner order now over 186 arcs (median fast over slow 0.55), where run *pre-1.0.1*'s
  had 318: the 132 fewer are the ``core_clk`` arcs at the 66 ``fab_clk`` outputs, two at each.

``make view-arrivals`` on this run's build, after the run, with the views that it wrote:

.. list-table:: Top view minus routed layout, ``func`` mode, budgets counted from the clock
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latest arrival, 89 output and clock pairs
     - +0.3 to +0.9 ps
     - +0.1 to +0.5 ps
   * - earliest arrival, 89 output and clock pairs
     - -1.0 to 0.0 ps
     - -0.5 to 0.0 ps
   * - setup slack, 107 data input and clock pairs without the resets
     - -4.7 (``in_bytes[2]``) to 0.0 ps
     - -3.8 (``in_bytes[2]``) to 0.0 ps
   * - hold slack, 107 data input and clock pairs
     - -0.1 to +4.1 ps (``in_bytes[2]``)
     - -0.2 to +3.5 ps (``in_bytes[2]``)
   * - setup slack at ``core_rst_n`` and ``fab_rst_n``
     - +459.4 and +459.6 ps
     - +283.0 and +260.4 ps
   * - arcs in the view alone, checks in the layout alone
     - none, none
     - none, none

``scan_en`` and ``test_mode`` are timed on neither side, since the functional constraints hold them
by case analysis. The resets' figures come from the view's checks, which carry the block's clock
insertion, against a bound that ignores clock latency; the integration notes give the layout's own
slack for the chip to hold them to.

Hand-off
--------

``make handoff HANDOFF_TAG=v1.0.1 HANDOFF_CHECKOUT=...`` collected 60 files from this run's
checkout, with the top's LEF and Liberty at slow, fast and typical written by the run's ``make
abstract-adak_pme``. The manifest is ``runs/handoff_v1_0_1.txt``. Tag ``v1.0``'s hand-off stays as
it was; its top views are the flow-extracted ones with the scan clock's arcs, and the integration
notes give their margins.

What was not checked
--------------------

As in run *b0*: DRC is sampled by sign-off, the SRAMs have a typical model only, and IR drop takes
the M9 straps as ideal sources. The top's views were compared with its layout at the ports in
``func`` mode only, not in ``shift`` mode, and the 186 arcs were not compared one by one with the
sign-off's own timing reports. The partitions' views are the same files as in release 1.0. Set
against their layouts by ``make view-arrivals`` after the run, they are up to 5.8 ps (slice outputs)
and 10.4 ps (hub input ``s1_save_context[25]``) optimistic for hold at FF, from the flow's
extraction; the integration notes give the full table. The top's sign-off reads them, and its
+9.2 ps of hold carries that error; flat timing (+8.9 ps) does not.
