Mutant survivors
================

Sign-off draws 30 mutants over all modules of a level and 20 more in control logic, and
needs 26 and 14 of them caught by the bench. The top level (run in ``build/signoff_fn``) and
the slice (run 5 layout) met both bars with the top's bench.

The hub was first tested where it stands in the top's bench, and caught 24 of the 30 and 16 of
the 20. Most of its survivors changed only what the top never sends or the slices never read:
the reserved context bits, and a beat without start outside a packet. The hub now has a bench of
its own, ``pme_hub_tb`` (see the testbench notes), which drives the partition ports as the
specification allows and saves random 128-bit records, so those bits come back through the
context store to ``s<k>_job_data``. The draw is the same, because the hub's RTL did not change.

Hub on its own bench
--------------------

The run was ``signoff run signoff/pme_hub.toml --only lock,design,bench,coverage,mutants,gatesim``
on three cores, output in ``build/so``. Gatesim ran the synthesized netlist of this checkout and
the routed netlist of the release run, whose hub RTL is the same. The layout was not rebuilt.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   lines pass 100 % (at least 90), 378 of 378 covered
   branches pass 99.31 % (at least 90), 144 of 145 covered; not rtl/hub_flight.sv:273 (else)
   PASS  gatesim      20 of 20 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 409 s
   SIGNOFF PARTIAL pme_hub (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - bench
     - all
     - control
     - lines
     - branches
   * - top's bench (``adak_pme_tb``, instance ``dut.u_hub``)
     - 24 of 30
     - 16 of 20
     - 99.5%
     - 97.9%
   * - hub's own bench (``pme_hub_tb``)
     - 27 of 30
     - 17 of 20
     - 100%
     - 99.3%

Four survivors of the top's bench are now caught, each by the ``directed`` run:

* write-back data bit 34 stuck at 0, restored bit 35 inverted, and issued bit 125 stuck at 0
  (lane 1's repeat counter and the flags), by a restored context that differs from the saved one
* the opening of a packet ignoring the start bit, by a write of a beat that must be discarded

The uncovered branch is the write slot held without a grant. Only the reset walk withholds the
grant, and no save can be pending during the walk, because every job was lost with the reset.

A second draw (``--only mutants --seed 2``, output in ``build/so_seed2``) caught 28 of 30 (one
more proved equivalent and one set aside) and 17 of 20. Its five survivors are of the same kinds:
the job issue ignoring a configuration transfer (twice), the job-data and configuration-op
registers changed in cycles without their valid bit, and one free buffer left out of the choice,
which only delays a segment until another buffer frees.

Not visible at the hub's ports
------------------------------

Six survivors remain. The bench cannot reach them with legal traffic, and none was proved
equivalent by sign-off within its time.

* ``linkable`` ignoring the free and filling states (all). No entry in those states holds the
  youngest mark: the mark is set at dispatch, which moves the entry out of filling, and is
  cleared at release. The link candidate is unchanged.
* Bank 0's write enable stuck at 1 (all). Each restore also writes the write-data register into
  the row it reads. The read still returns the old word, and that row belongs to the session
  being restored, whose job saves over it before the row can be read again. A core reset walks
  every row to zero.
* The job issue ignoring a configuration transfer to its slice (all). Configuration is sent only
  on ``hub_idle`` after three quiet cycles, when no entry holds a job, and a job is ready at the
  earliest five cycles after its end beat, while the transfer leaves in two.
* ``packet_clear`` stuck at 0 (control). It is read only while a packet is open, and a clear is a
  one-beat packet.
* The write half and the configuration address of a slice loaded every cycle (control). Both
  are used only together with their valid bit, in the cycle in which they hold the same value.
  The specification gives them no meaning without it, so the bench does not check them there.

Not visible at the ports (top level run)
----------------------------------------

* The configuration address and data registers loaded in idle cycles, and the flush
  request synchronizer's first stage without reset. The first two hold the same value
  whenever they are used. The last moves the restart after a fabric reset pulse shorter
  than one ``fab_clk`` cycle by one cycle, which the specification leaves free.
* Bit 12 of the fence difference stuck at 0. The compare reads only the sign bit.

The reasons for the hub's six come from the RTL and the interface specification. Unlike the
first round, they were not applied one by one to a copy of the RTL and run by hand this time.
