Top IR drop with the partitions' power
======================================

The top's first full sign-off on the five-lane partitions passed its IR check at a drop that
rested on the top's own cells alone. The power report gave each partition copy no power,
because a timing view carries none:

.. code-block:: text

   u_hub     pme_hub    0.0  0.0  0.0  0.0
   u_slice0  pme_slice  0.0  0.0  0.0  0.0
   note: the power of pme_hub, pme_slice is only what Liberty and power.macro_mw state, if
   anything, so power and IR drop are estimates

The top's sign-off configuration now gives each partition copy the total power of its own
sign-off run, 55.169 mW for the slice and 20.927 mW for the hub (SRAM, logic and clock, typical
corner, the workload run). The power check of run *top IR, M8 at 21.6 um* then read 249.26 mW, of
which 241.60 mW is the partitions' (4 x 55.169 + 20.927) and 7.66 mW the top's own cells, so the
analysed load equals the sum of the parts. With that load the drop failed its 2% limit:

.. code-block:: text

   fail drop/VDD: 2.023 % (at most 2), 14.2 mV at u_slice0 (76.8, 97.581)
   fail drop/VSS: 2.0993 % (at most 2), 14.7 mV at u_slice3 (296.01, 287.295)

The current report put the largest share of the current through the M8 straps, which then
stood at the M9 pitch of 21.6 um, so that each M7 strap reached M8 only every 21.6 um. M8
carries no signal at the top (signals stop at M7), so the M8 pitch was halved to 10.8 um with
the strap width unchanged. The top's layout and the power and IR checks were run again.

.. list-table:: Top static drop, partitions at their signed-off power
   :header-rows: 1

   * - run
     - M8 straps
     - VDD drop
     - VSS drop
     - worst setup slack, flow's final report
   * - top IR, M8 at 21.6 um
     - 1.6 um every 21.6 um
     - 2.02%
     - 2.10%
     - +34.8 ps
   * - top IR, M8 at 10.8 um
     - 1.6 um every 10.8 um
     - 1.42%
     - 1.56%
     - +38.6 ps

The drop is analysed with the M9 straps as ideal sources, which is sign-off's default. Bump
positions are not part of the specification, so the figure leaves out the drop along M9 to a
bump. The partitions' own drop (slice 1% limit, hub 1% limit) adds to the top's, which keeps
the sum within the specification's 3% per rail.
