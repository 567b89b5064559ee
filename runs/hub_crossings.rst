Nets across the hub's middle
============================

The hub's eight context banks block M1 to M4, so every net with pins in both halves of the hub
passes the banks beside the middle gap, on M3 in the logic column or on M5 across the die. At the
19,000 um2 goal the router stops because 1,409 nets must cross the lower edge of the north banks
against 1,230 tracks (run record *Hub floorplan with a 24 um logic column*). The hub RTL is to keep
the context traffic within each floorplan half, and these are the figures of the present RTL that
the new one will be judged against.

How the nets are counted
------------------------

``make hub-crossings HUB_DB=DB`` reads a hub database (placed, by default run v1.0.1's
``3_place.odb``) and counts the nets that have pins above and below a horizontal cut. Cell, bank and
block pins all count. The two cuts are taken from the placed banks, by query:

* the lower edge of the north banks (193.776 um in every outline tried here)
* the upper edge of the south banks, just below the middle gap (169.632 um)

``HUB_CUTS`` gives other heights instead. Each crossing net is followed back from its driver through
buffers and logic to the nearest level of registers, bank outputs or ports, and the cause that most of
them match gives the net's cause. The nearest level is taken because a choice's data register is one
gate before the choice, while its select logic lies further back. The rules match register names
without their indices, so they hold as long as the RTL keeps these names:

.. list-table::
   :header-rows: 1

   * - cause
     - start points
   * - entry contexts
     - ``entry_context``, ``issue_context``, ``job_data``
   * - link selects
     - ``entry_state``, ``entry_predecessor``, ``entry_successor``, ``entry_youngest``,
       ``dispatch_select``, ``dispatch_match``, ``dispatch_valid``, ``link_*``, ``issue_source``
   * - saves
     - ``save_taken*``, ports ``sN_save_*``
   * - bank write data
     - ``write_data``
   * - read word
     - bank outputs ``rd_out``, ``read_data``, ``read_word``
   * - configuration forward
     - ``forward_data``, ``slice_cfg_*``, ``config.capture_*``, ports ``cfg_*``
   * - segment writes
     - ``wr_data``, ``wr_addr``, ``wr_half``, ``wr_valid``, ``intake.head``, ``intake.capture_beat``,
       ``intake.storage``, port ``seg_data``
   * - job fence
     - ``job_fence``, ``last_save_count`` (the fence's source)
   * - report counts
     - ``slice_rpt_written``, ``slice_rpt_credit``, port ``rpt_written``
   * - report data
     - ``ft_rpt_*``, ports ``sN_rpt_*``
   * - scan/test
     - ports ``scan_en``, ``scan_in``, ``test_mode``
   * - clock
     - port ``core_clk``, nets of clock type

Every other net is counted as other, and the report lists other nets by start point. A net list
with the cause and start point of each crossing net is written beside the report (``.nets``).
The count fails on a database without banks on both sides of the middle and on a cut outside
the die, which ``make test-hub-crossings`` shows on a copy of the placed hub with its banks removed:

.. code-block:: text

   FAIL hub crossings: banks north 0, south 0: the database has no bank on one side of the middle
   FAIL hub crossings: cut at 400 um is outside the die (0.0 to 363.42 um)

Outline trial
-------------

``make hub-trial HUB_TRIAL_WIDTH=W`` runs the hub's own flow settings in ``build/hub_trial/W`` with
the die W x 363.42 um and the core 1.08 um inside it, on four threads. The banks and pins are placed
by the hub's macro and pin scripts, which follow the die. The flow stops after global route and keeps
``3_place.odb`` and ``5_1_grt.odb`` (``5_1_grt-failed.odb`` where the router stops). The trial writes
``trial.txt`` with the pass-line figures, ``crossings.txt``, ``floorplan.png`` and ``congestion.png``.
The pass line is the floorplan run's:

* no gcell edge short of free tracks in any pass
* end-of-stage overflow on no more than 9 edges, as the adopted 24 um column
* placed WNS at SS (ideal clocks) no worse than 5% of the period, -55.55 ps

At 59.616 um the trial gives exactly the adopted outline's figures (0 ps, 34.8%, 1,757 tracks,
25.7% of the die above 100% at a peak of 123%, 9 edges at the end of the stage, pass line met), and
the same crossing counts as run v1.0.1's placed hub, so the trial stands in for the released flow.

Before: the present RTL
-----------------------

The present hub netlist (``build/pme_hub/synth/pme_hub.v`` of run v1.0.1, release tag v1.0.1 on
86ca3b0, sha256 ``067d6408f36a203e...``) was counted on run v1.0.1's placed hub at 59.616 um, and on
a trial at 52.272 um (19,000 um2) with the flow at commit 01ab039. Nets crossing each cut, placed:

.. list-table::
   :header-rows: 1

   * - cause
     - 59.616, north banks' lower edge
     - 59.616, south banks' upper edge
     - 52.272, north banks' lower edge
     - 52.272, south banks' upper edge
   * - entry contexts
     - 270
     - 279
     - 245
     - 234
   * - link selects
     - 119
     - 112
     - 109
     - 102
   * - saves
     - 274
     - 276
     - 270
     - 269
   * - bank write data
     - 128
     - 129
     - 129
     - 128
   * - read word
     - 129
     - 129
     - 129
     - 129
   * - configuration forward
     - 66
     - 151
     - 87
     - 137
   * - segment writes
     - 116
     - 65
     - 89
     - 87
   * - job fence
     - 64
     - 64
     - 64
     - 64
   * - report counts
     - 69
     - 65
     - 74
     - 65
   * - report data
     - 64
     - 77
     - 72
     - 68
   * - scan/test
     - 51
     - 54
     - 32
     - 39
   * - clock
     - 1
     - 1
     - 1
     - 1
   * - other
     - 134
     - 116
     - 151
     - 129
   * - total
     - 1,485
     - 1,518
     - 1,452
     - 1,452

The 1,518 nets below the gap at 59.616 um agree with the floorplan record's 1,520, and each cause is
close to the record's rough sort (entry contexts about 220 there, saves about 250, configuration
forward about 120). The rest of other is job and walk bookkeeping (``job_session``, ``job_bytes``,
``entry_session``, ``write_session``, ``return_entry``, ``walk_row``, ``return_bank``), 116 to 151
nets at a cut.

The router counts the nets that the clock tree stage hands it. On the 52.272 um trial's
``4_cts.odb`` the count gives 1,408 nets at the lower edge of the north banks, against the router's
1,409, while the placed database gives 1,452. Most of the difference is the scan enable tree, which
the clock tree stage rebuilds (32 nets across the cut placed, 5 after it).

The 52.272 um trial, figures from its ``trial.txt``:

.. code-block:: text

   placed WNS at SS, ideal clocks     -8.6 ps (limit -55.55 ps)
   utilization                        48.2%
   first route overflow               23,929 tracks
   die above 100%, peak               57.9%, 159%
   edges short of free tracks         0 (most in any pass)
   end of stage                       stopped on congestion
   router's cut                       1409 nets across the edge of (0.0, 0.0) to (52.3, 193.8) um, 1230 tracks
   pass line                          not met: global routing stopped

These are the floorplan record's figures for the goal outline, to the track, and a second run of
the trial at commit d76e5d5 gave the same report and counts. The congestion picture
shows the overflow in the bank rows on either side of the middle gap, as before.

After: each slice served by its own half
----------------------------------------

The change tried keeps the job traffic inside the floorplan half that uses it (the RTL, the protocol
model and the interface text are kept as ``runs/patches/hub_halves_rtl.patch``, written by
``git diff`` from the trial's checkout):

* A slice's job data chooses among the four entries of its own half only (entries 0, 1, 4 and 5 south,
  2, 3, 6 and 7 north), in place of a choice of all eight for each slice.
* A linked job whose predecessor is in the other half takes the saved context through the context
  store's write register, which is loaded without a store write. The predecessor is freed in that cycle,
  and the linked entry holds the context a cycle later and issues like a restored job, two cycles after
  the save is held. The hand-off goes ahead of a save write waiting for the register.
* The write choice gathers each half's entries on kept wires of its own, as the read word already was.

No port changed. The hub's bench passed all ten runs and the top's bench all twelve B0 runs
(``bytes_per_cycle`` 3.992 as before, ``burst_bytes_per_cycle`` 2.739 against 2.697), with 25 to
158 far hand-offs in each B0 run that links jobs. The pipeline model passed its three designs and the
six old broken variants, and a new variant, in which a save write may load the register over a
hand-off, fails as intended. A0's cases, coverage, the mutant draws and gate simulation were not run on
this RTL, since it was not adopted.

The new netlist (``4219601711decdf5``, 16,929 cells, 4,306 registers) was given to the outline trial
at 52.272 um with the flow at 803af56:

.. list-table::
   :header-rows: 1

   * - cause
     - before, north banks' edge
     - after, north banks' edge
     - before, south banks' edge
     - after, south banks' edge
   * - entry contexts
     - 245
     - 251
     - 234
     - 259
   * - link selects
     - 109
     - 96
     - 102
     - 82
   * - saves
     - 270
     - 255
     - 269
     - 234
   * - bank write data
     - 129
     - 139
     - 128
     - 147
   * - read word
     - 129
     - 138
     - 129
     - 146
   * - configuration forward
     - 87
     - 63
     - 137
     - 107
   * - segment writes
     - 89
     - 89
     - 87
     - 66
   * - job fence
     - 64
     - 64
     - 64
     - 66
   * - report counts
     - 74
     - 68
     - 65
     - 68
   * - report data
     - 72
     - 64
     - 68
     - 79
   * - scan/test
     - 32
     - 39
     - 39
     - 50
   * - clock
     - 1
     - 1
     - 1
     - 1
   * - other
     - 151
     - 171
     - 129
     - 128
   * - total
     - 1,452
     - 1,438
     - 1,452
     - 1,433

.. code-block:: text

   placed WNS at SS, ideal clocks     -7.8 ps (limit -55.55 ps)
   utilization                        47.4%
   first route overflow               22,101 tracks
   die above 100%, peak               57.9%, 160%
   edges short of free tracks         17 (most in any pass)
   end of stage                       stopped on congestion
   router's cut                       1397 nets across the edge of (0.0, 0.0) to (52.3, 193.8) um, 1230 tracks
   pass line                          not met: global routing stopped, 17 edges short of free tracks in a pass

The worst placed path is the one every outline shares, the last segment-write register of the scan chain
into ``scan_out[3]`` through three slew buffers (416.8 ps against 409.0 ps of output budget, -7.8 ps).

.. image:: images/hub_halves_floorplan.png

.. image:: images/hub_halves_congestion.png

The choice of entries fell as intended (link selects 109 to 96), but nothing else moved. The floorplan
picture shows why: the logic fills the 16.7 um column evenly from end to end (47.4% of the free core), so the
registers of each half cannot gather beside their slices' pins. The north slices' save ports still land on
registers below the cut (151 port nets), and the entries sit along the whole column. What must cross in any
case is close to what crosses now. A save or a restore between halves moves a whole 128-bit word each way,
which is 512 nets for the store's write and read paths, and the intake, configuration, fence and report
feedthroughs that enter at the middle add about 350 more.

Holding each half's cells in a placement region
-----------------------------------------------

To test whether locality alone would do, the same netlist was run with each half's slice registers and
entry contexts, and every cell whose loads all lie in one half, placed in a region of that half
(``runs/patches/hub_halves_regions.patch``). The placer closes a region to every other cell, so a band of
110 um across the middle was left for the intake, the configuration unit, the store controls and the
shared choices. The band then carried all the traffic between the regions, and global routing reported
8,216 nets across the band's edges against 2,461 tracks (1,018,532 tracks of first-route overflow). With
the regions over the whole column instead, global placement stopped, since the tree's and the ports'
buffers had no rows left (GPL-0303).

The layers, for comparison
--------------------------

The present netlist with the hub's signal routing allowed up to M7, which is vertical in ASAP7, gave at
52.272 um (trial ``52.272_m7``):

.. code-block:: text

   placed WNS at SS, ideal clocks     -5.8 ps (limit -55.55 ps)
   utilization                        48.4%
   first route overflow               14 tracks
   die above 100%, peak               22.3%, 115%
   edges short of free tracks         0 (most in any pass)
   end of stage                       25 tracks on 25 edges
   pass line                          not met: end-of-stage overflow on 25 edges, more than 9

.. image:: images/hub_m7_congestion.png

The same 1,423 nets cross the north banks' edge there, and M7 over the banks takes them. The cut is
therefore set by the layers that the hub may use over its banks, not by its logic. M7 over the partitions
is the top's only routing layer there and carries its M7 power straps, so taking it for the hub needs the
hub to bring its own M7 supply to the top and the top's routing and grid to change. Even then 19,000 um2
places at 48.4%, below the 54% utilization goal. Neither was adopted for this release.

Result
------

The attempt does not meet the pass line at the goal outline, so the hub keeps its 24 um column
(59.616 x 363.42 um, 21,666 um2) and its released RTL, and its die-area and utilization rows stay
open. The next step that the counts point to is a store path that crosses the middle on half a word in
two cycles each way (about 256 nets fewer), or M7 for the hub by agreement with the top.

What was not checked
--------------------

* The trial netlist's A0 bench, coverage, mutants and gate simulation, since it was not adopted.
* Detailed routing, the clock tree's figures and sign-off of any trial.
* The count's rules take the majority cause of the nearest start points, so a net whose logic mixes two
  causes at the same depth is counted once, under one of them.
