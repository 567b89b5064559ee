Mutant survivors
================

Sign-off draws 30 mutants over all modules of a level and 20 more in control logic, and
needs 26 and 14 of them caught by the bench. The top level (run in
``build/signoff_fn``) and the slice (run 5 layout) met both bars. The hub, tested where it
stands in the top's bench, caught 23 of the 30 and 16 of the 20.

Each survivor was applied to a copy of the RTL and all twelve runs were run on it. An
unmodified copy was also built with counters that record every cycle in which the mutated value would
differ where it is used. One survivor could be exposed and is now caught. The others never
differ where they are used under any traffic the ports can bring, and the reasons are below.
The design and the draw were left as they are, so the hub stays at 24 of 30 and is listed as
pending.

Caught after a better test
--------------------------

* ``hub_intake.sv``, the direct path from the capture register to the queue head stuck
  off. A lone one-beat segment then sits in a storage slot, and ``hub_idle`` pulses high
  for one cycle. A draining command that arrives within three cycles of that beat lets its
  read report overtake the segment's reports. The ``directed`` run now sends one-beat
  segments followed by draining commands 0 to 3 cycles later, and fails on the mutant.

Not visible at the ports (hub)
------------------------------

* Write-back data bit 34, restored bit 35 and issued bit 125. Bits 28 to 39 are lane 1's
  repeat counter and bits 124 to 127 the flags. A0 saves them as 0 and the slice never
  loads them, so the context store holds only zeros there.
* Bank 0's write enable stuck at 1. Each restore then also writes the stale write-data
  register into the row it reads. The read still returns the old word, and that row is
  always saved over by the same session's job before it is read again.
* ``linkable`` ignoring the free and filling states. No entry in those states ever holds
  the youngest mark, so the link candidate is unchanged.
* The job issue ignoring a configuration transfer to its slice. A transfer comes only
  after the drain, when no entry can be ready to issue.
* ``packet_clear`` stuck at 0. It is read only while a packet is open, and a clear is
  always a one-beat packet behind the end beat of the segment before it.
* The opening of a packet ignoring the start bit. The top's ingress passes a startless
  beat only inside an open packet, so the hub never sees one while no packet is open.
* The write half and the configuration address of a slice loaded every cycle. Both are
  used only together with their valid bit, in the cycle in which they hold the same value.

Not visible at the ports (top level run)
----------------------------------------

* The configuration address and data registers loaded in idle cycles, and the flush
  request synchronizer's first stage without reset. The first two hold the same value
  whenever they are used. The last moves the restart after a fabric reset pulse shorter
  than one ``fab_clk`` cycle by one cycle, which the specification leaves free.
* Bit 12 of the fence difference stuck at 0. The compare reads only the sign bit.
