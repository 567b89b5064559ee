B0 bench on the first B0 RTL
============================

We ran the top's bench on the B0 RTL as first committed (6f4fc2d), with the B0 cases of
``tests/cases/b0`` drawn from the reference model at revision B0. Sign-off's bench, coverage and
mutant checks ran on the same sources (``signoff run signoff/adak_pme.toml --only lock,design,bench``,
then ``--only coverage`` and ``--only mutants``, two cores). Every run passed, and no report, read
word or port rule differed from the model. The bench check ran again after the lane loop's change
(80a2e49), with the ``counters`` case now under ingress stalls and a random ``rpt_ready``, and every
run passed again. The table gives that second run.

.. list-table:: Sign-off bench runs on B0 (80a2e49)
   :header-rows: 1

   * - run
     - result
     - reports (lost to resets)
     - core cycles
     - figure
     - CPU (s)
   * - ``directed``
     - pass
     - 1,330
     - 20,388
     -
     - 1.3
   * - ``counters``
     - pass
     - 5,974
     - 28,756
     -
     - 2.0
   * - ``random +seed=1``
     - pass
     - 4,834
     - 33,283
     -
     - 2.4
   * - ``workload``
     - pass
     - 4,565
     - 81,090
     - ``bytes_per_cycle`` 3.992
     - 6.3
   * - ``clears``
     - pass
     - 2,208
     - 82,044
     - ``clear_bytes_per_cycle`` 3.935
     - 6.4
   * - ``burst``
     - pass
     - 913
     - 72,563
     - ``burst_bytes_per_cycle`` 2.697
     - 5.7
   * - ``chains``
     - pass
     - 9,849
     - 33,225
     -
     - 2.6
   * - ``backpressure``
     - pass
     - 3,234
     - 75,074
     -
     - 5.7
   * - ``core_reset``
     - pass
     - 3,798 (874)
     - 28,447
     -
     - 2.1
   * - ``fab_reset``
     - pass
     - 4,942 (52)
     - 32,401
     -
     - 2.1
   * - ``protocol``
     - pass
     - 2,318
     - 47,043
     -
     - 2.5
   * - ``fence``
     - pass
     - 274,518
     - 407,962
     -
     - 28.6

``random +seed=2``, which the design descriptions no longer list, also passed, and so did
``counters``, ``core_reset``, ``fab_reset``, ``random``, ``backpressure``, ``chains`` and ``protocol``
under bench seeds 2 to 4, which move the stalls, the ``rpt_ready`` pattern and the reset phases. Sign-off's coverage
over the twelve runs is 99.6% of lines and 98.9% of branches, and nothing in the counter, the bound
registers or the fail-state path is among the uncovered points.

The workload's tables test a counter on 20% of their transitions, and 38% of those tests fail, so
the figure of 3.992 bytes per cycle is taken with the counters in use. It equals A0's figure.

Checks seen to fail
-------------------

B0 adds no check to the bench. Its behaviour shows in report words and read data, which the model
gives, so the new cases were shown to fail on bad input in two ways.

* A copy of the ``counters`` case with one probe report changed from fail state 0x40 to state 0 failed
  at that report (item 143, session 1075, offset 604).
* Nine single changes to copies of the first B0 RTL, each run with ``counters``, ``core_reset`` and
  ``directed``, and two more to the revised lane (a failed test that keeps the held state instead of
  going to the fail state, and an accept not gated by a failed test). The ``counters`` run failed on
  every one of them, the two on the revised lane at the first failed test of the sweep.

.. list-table:: Changed copies of the first B0 RTL
   :header-rows: 1

   * - change
     - first mismatch in ``counters``
   * - count without saturation
     - climb, lane 0 reports fail state 0x40 at offset 5,277, where the test of 4,095 passes
   * - lower limit tested with ``>``
     - sweep, bound 0, lane 0 fails at its bound
   * - upper limit tested with ``<``
     - sweep, bound 8, lane 0's report at its bound is missing
   * - restored counters loaded as 0
     - sweep, bound 0, lane 0 fails at its bound, its count lost at a segment boundary
   * - saved counters written as 0
     - sweep, bound 0, lane 0 fails at its bound, its count lost at a segment boundary
   * - bounds kept through core reset
     - bound read after the reset returns 1 instead of 0
   * - fail states kept through core reset
     - fail-state read after the reset returns 0x40 instead of 0
   * - accept not gated by a failed test
     - sweep, bound 0, a report where the test fails
   * - bound select bit 0 inverted
     - sweep, bound 0, lane 0 tested against its bound 1 fails at a count of 1

The first draw of ``counters`` passed the copy without saturation. One of its seven climb segments
was longer than 2,048 bytes and was truncated, so the counter stopped at 3,335. The generator now
splits a session's bytes into segments of 2,048 bytes at most, and the climb reaches 4,095.

Mutants
-------

Sign-off's draw on the B0 top caught 28 of 30 mutants over all modules and 18 of 20 in control
logic, against 26 and 14 needed, in 1,377 s on two cores. Six caught mutants lie in B0's new logic (the
failed-test signal, the bound write enables and the lane select of a register read), and
``directed``, ``core_reset`` and ``counters`` caught them. None of the four survivors is in B0's new
logic.

.. code-block:: text

   survivor 19 (all): rtl/sync_2ff.sv:15: u_report_fifo.u_fab_control_sync.stage1 is never reset
   survivor 31 (all): rtl/slice_fence_check.sv:19: bit 12 of 'written[16*peer +: 16] - fence[16*peer +: 16]' stuck at 0
   survivor 97 (control): rtl/hub_flight.sv:458: 'written_count[16*slice +: 16] != last_save_count[slice]' stuck at 0
   survivor 101 (control): rtl/hub_flight.sv:351: u_hub.u_config.forward[2] inverted as the condition of 'job_data[slice] <= forward_data;'

Simulation time
---------------

The twelve runs took 66 s of CPU in sign-off (68 s on 80a2e49), against 14.6 s for A0's runs on the A0 RTL, and
sign-off notes that more than 40 s makes its gate-level and mutant checks slow. The B0 RTL, not the
longer cases, accounts for most of it. ``fence`` takes 28 s on B0 and 7.3 s on A0 with the same
traffic. Each lane's 16 bounds are written through 16 clock gates, 320 gated clocks in the four
slices. A copy in which the bounds load through an enable on ``core_clk`` ran ``directed`` in 0.42 s
instead of 0.76 s and ``workload`` in 1.6 s instead of 5.1 s, with both passing.

Gate level
----------

Sign-off's gate-level check ran on the slice's B0 netlist from synthesis of the revised lane
(738ff62, whose RTL differs from 80a2e49 only in a comment), with the rest of the design as RTL. All
twelve runs passed from three random starts and from all ones, 48 runs in 533 s on two cores. The
check itself failed, because the slice has no B0 layout and so no final netlist
(``files.def: there is no file build/pme_slice/layout/final.def``). The same check at the top could
not start, since the top's netlist needs the partitions' B0 Liberty and LEF views, which do not exist
yet.

Not run
-------

* Gate-level simulation of the hub and the top on B0, and of any final netlist.
* The simulator that the team uses for its own checks.
* The hand-off of a counter between slices is certain by the buffer count, but the bench cannot see
  which slice ran a segment, so the crossing itself is not observed.
