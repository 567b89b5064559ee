B0 sign-off
===========

Run *b0* is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit ``b8e3a5a``, the
final RTL drop on the A0 outlines, pins and channels. Both partitions were built and signed off
from that commit. The top's power analysis takes each partition copy's own power, and the B0
slice's came out at 56.245 mW against A0's 55.349 mW. The checkout was therefore moved to commit
``1d1f33c`` before the top's layout was signed off. That commit changes only that figure in
``signoff/adak_pme.toml`` and documents, none of which a partition's build or sign-off reads. The
figures are in ``runs/signoff.csv``, and the report excerpts are the generated records *Sign-off of
NAME, run b0*.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - what is open
   * - ``pme_slice``
     - SIGNOFF OPEN
     - the die-area goal, 20,957 um2 against 20,600 (pending)
   * - ``pme_hub``
     - SIGNOFF OPEN
     - the die-area goal, 21,666 um2 against 19,000 (pending)
   * - ``adak_pme``
     - SIGNOFF OPEN
     - the levels check, because both partitions are open; every other check passes

Figures
-------

.. list-table:: Run *b0* against run *a0* (sign-off figures)
   :header-rows: 1

   * - figure
     - ``pme_slice``
     - ``pme_hub``
     - ``adak_pme``
   * - cells at synthesis, a0 -> b0
     - 9,104 -> 12,706
     - 16,399 (the same netlist)
     - 14,029 -> 14,244
   * - placed cells
     - 13,434 -> 17,968
     - 25,026
     - 21,418 -> 21,967
   * - cell area (um2) and utilization, routed
     - 1,915 -> 2,785, 42.3% -> 61.6%
     - 3,590, 37.7%
     - n/a
   * - setup slack (ps)
     - +219.5 -> +121.6
     - +87.7
     - +65.0 -> +35.0
   * - hold slack (ps)
     - +6.9 -> +7.4
     - +4.2
     - +9.8 -> +9.2
   * - power, typical (mW)
     - 55.3 -> 56.2
     - 25.8
     - 254.9 -> 258.6
   * - static IR drop
     - 0.42% -> 0.43%
     - 0.50%
     - 1.69% -> 1.72%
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

The hub's routed DEF is byte for byte A0's, since its netlist is. The project's checks:

.. list-table::
   :header-rows: 1

   * - check
     - run *b0*
   * - flat timing, SS setup and FF hold
     - +3.5 ps, +8.9 ps (run *a0*: +11.6 ps, +8.9 ps)
   * - flat ``core_clk`` skew and insertion, 23,211 sinks
     - 72.8 ps, 549.0 ps (limits 100 ps, 595 ps)
   * - SLVT share, slice, hub, top
     - 1.79%, 8.99%, 6.30% (limit 28%)
   * - channel widths
     - 12.00 um at the widest over 8 channels
   * - scan shift
     - 23 of 23 chains, 23,219 flops, no bit wrong
   * - four-state reset simulation
     - no unknown ``in_ready`` or ``rpt_valid`` sample, RTL and netlists
   * - power sum
     - 250.764 mW of partition power in the top's analysis
   * - pin positions against A0
     - 6,603 pin shapes equal to ``signoff/a0_pins.txt``
   * - port lists against A0
     - 168 ports equal to ``signoff/a0_ports.txt``

Flat setup is the thinnest margin of B0, at +3.5 ps. B0 adds 5,072 flops, the flat tree's insertion
rose by 35 ps and its skew by 19 ps, and flat setup fell by 8 ps from run *a0*. As in run *a0*, the ten
thinnest boundary paths end at the top's ``scan_out`` ports, from the last flop of a partition's chain
(the worst from the hub's chain 3 to ``scan_out[3]``), timed by the functional SDC against the ports'
output budget, and no functional boundary path is among them. Hold inside the hub is +4.2 ps on its own, and the flat
session still reads +8.9 ps at the fast corner.

Lane loop
---------

The lane loop is the slice's worst path at B0. Sign-off's slow-corner endpoint list gives lane 0's
low table address at +121.6 ps, from the high table's read data. The same path in the flow's own
timing of the routed slice (``make lane-loop-pme_slice LANE_LOOP_STAGE=6_final``, from an identical
build) keeps +116.8 ps, and the five lanes keep 116.8 to 175.0 ps. Placed, before the tree and
repair, they kept 55.3 to 179.8 ps. At A0 the loop kept 365.8 ps at sign-off, so B0's compare
select and fail-state mux cost about 245 ps, against the 63 ps estimated in the plan.

.. code-block:: text

   clock network delay (propagated)            267.2
   g_lane[0].u_lane.u_table_high.u_macro/rd_out[78]   239.8   507.0
   entry select, AO32 AO221 OR5 OR2            181.8   688.8
   bound-bit select and fail-or-next choice    327.1  1015.9
   rebuffer and four hold buffers              149.0  1164.9
   g_lane[0].u_lane.u_table_low.u_macro/addr_in[1]         1164.9
   required (capture clock 232.0, uncertainty 35, CRPR 28.7, setup 55)  1281.7
   slack                                                     116.8

The four hold buffers (110 ps) are there because the SRAM address pins need 50 ps of hold at every
corner. They come out of the loop's margin, which still leaves over 10% of the period.

What was not checked
--------------------

DRC is sampled by sign-off: at the top the deck ran on 266 of the die's 1,330 windows, and its
175,075 markers lie in 16 rules that the kit's stock blocks break too, which sign-off does not
judge. The SRAMs have only a typical model, so their timing and power are estimates. IR drop takes
the M9 straps as ideal sources. CI's time on B0 was measured later, alone and beside other runs (run
record *CI time*).

The hand-off views of tag ``b0`` were collected from this checkout by ``make handoff
HANDOFF_TAG=b0 HANDOFF_CHECKOUT=...``. Their manifest is ``runs/handoff_b0.txt``. The pictures of this run are
``runs/images/b0_NAME_floorplan.png`` and ``runs/images/b0_NAME_routed.png`` (generated by ``make pictures``).
