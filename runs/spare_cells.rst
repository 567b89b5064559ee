Spare cells in the base
=======================

Every level now carries spare groups (plan, section Spare cells and metal-only ECO). The first layouts
with spares were built on a development clone from the release 1.2 netlists, whose RTL and synthesis are
unchanged, and each fault below was fixed in the base's scripts before the base was tagged ``b0-base``.

Tie nets named as their tie cells
---------------------------------

The slices' first extraction failed sign-off's parasitics check at every corner:

.. code-block:: text

   fail SS: 154 of 15629 loaded nets have no or partial parasitics (unrouted or open?):
     spare_g0_tie_aoi21_0, spare_g0_tie_aoi21_1, spare_g0_tie_nand2_0, ...

The nets were routed, and the SPEF held every pin. The failing nets were exactly the tie nets with more
than one load, whose parasitics have inner nodes, and each net had the name of its tie cell. The SPEF's
name map serves nets and instances alike, so the timer read ``*N:6`` as pin 6 of the tie cell. The tie
nets are now named ``spare_gN_KIND_K_low``, and the check passed on the next layout.

Repair cells out of reach
-------------------------

The insertion first covered the cells of global placement. On the top, repair then placed 53 buffers in
channel stretches that held no cell before, up to 51.7 um from a group (``make check-spares``, limit 40).
The rows are now sampled every 4 um as well, and a point beyond 34 um of every group gets one, which took
the top from 69 to about 90 groups and left the slice's 13 and the hub's 8 as they were. A group's cells
also took rows on the far side of a partition in the top, which put its centroid inside the partition,
so a group now takes only rows within 4 um of its point (largest spread 0.81 um).

Scan outputs without a port buffer
----------------------------------

Sign-off's electrical check failed the B0 slice:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[3]

The scan stitch removed the tie cell of each scan output together with the net's driver, and the chain's
last flop then drove the port. Release 1.2 passed only because repair had buffered all four scan outputs
of its own accord. The stitch now keeps a port buffer, or adds one, between the chain's end and each
scan output.

Slice clock slew and hold
-------------------------

The same sign-off failed the B0 slice's clocks and slack checks:

.. code-block:: text

   fail slew/func/TT: 68.798 ps (at most 60), written_in[40]$_DFF_P_/CLK; 4 of 3633 pins over
   fail hold/func/SS: -0.001654 ns (at least 0), scan_in[3] to u_report_queue.g_half[0].fence[31]$_DFF_P_/SI

The leaf net ``clknet_leaf_93_core_clk`` had 13 sinks across 41 x 42 um on one ``BUFx3``, from the
middle column of the slice to the east one, where release 1.2's leaf of the same flop spanned 2.5 x 7 um.
Three attempts followed, each judged on the rebuilt slice by ``signoff run --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - leaf clusters of at most 25 um, and 25 ps of hold in hand after the tree
     - clocks still failed (63.1 ps on a gated leaf, 9 sinks over 40 x 47 um, four core_clk leaves over
       77 to 81 um), setup fell to +88.5 ps. On the next slice, the hold margin alone took 3,947 hold
       buffers, filled the rows and was stopped
   * - a ``BUFx6f`` driver for every leaf whose sinks span more than 30 um (half perimeter), before the
       common repair, and the old tree settings
     - 3 leaves upsized. The scan input's hold still needed its own fix
   * - as above, and the flow times the scan inputs with -25 ps of minimum input delay
     - slack, clocks and electrical pass: setup +132.1 ps, hold +8.1 ps. A0's slice, with no leaf over
       30 um, passes them at +157.7 / +9.2 ps

The leaf drivers are sized in ``flow/pme_slice/post_cts.tcl``, which then runs the common repair after the
tree, and the scan inputs' margin lies in the slice's flow constraints alone, so sign-off's budgets are
unchanged.

ECO configuration
-----------------

Each rebuild of the base renamed the nets that the change file names (hold buffers, repair buffers), so
the change file was written again on the tagged base. Its first form on that base took the local-read
select after its buffers (``net5921``), whose wiring climbed to M7, and the ECO then removed M6 and M7
shapes. It now takes the select ahead of them (``_07232_``, wired on M2 to M5), and the ECO changes M1 to
M5 and V1 to V4 alone.

Sign-off's ``[frozen]`` table reads ``layers`` as the layers held as in the start, so a first table that
listed the layers the ECO needed failed on exactly those. The names under ``except`` must match a
change, so the spares are listed against the ``netlist`` item, which B1's table keeps, together with the
six ``row_high`` flops whose D pin moved.
