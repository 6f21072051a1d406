Antenna repair at the SRAM pins and clock leaves
================================================

The first whole sign-off (``05_first_route``) failed antenna on two nets, both with met5 over a macro:

.. code-block:: text

   net5309 on via4 at u_event.u_macro/csb0 (ratio 10.67, at most 6.00)
   u_bank0_clock_leaf06506 on met5 at u_bank0.u_capture_gate0.u_cell/CLK (ratio 4396.73, at most 3236.16)

The router's own repair had reported both and given up::

   [WARNING GRT-0243] Unable to repair antennas on 1 net(s), net5309 among them. 1 lead into blocks:
   diodes and repeaters need rows near the wire ...
   [WARNING ANT-9406] 1 net(s) with wires from a file or script, or under dont_touch, keep their antenna
   violations, u_bank0_clock_leaf06506 among them.

The SRAM inputs carry only the 0.06 um2 of gate area that the run-time LEF gives them, so a single via4
cut on the pin's side of a net breaks the rule. net5309 runs on met5 across the event table from a
buffer east of it to csb0 on the west edge. The clock leaf was still under ``set_dont_touch``, which
only has to keep it through the tree builder.

Two changes went into ``flow/antennas.tcl``, which runs after global routing: the leaf nets are released
before the repair, and every SRAM input pin that still breaks the rule after the repair gets a buf_4
beside it, outside the keep-out, so the long wire ends on the buffer's input. Three pins were split, all
on the west edge of the event table (addr0[2], csb0 and one more). Detailed routing and the router's
repair after it then left no violation.

.. list-table::
   :header-rows: 1

   * - layout
     - antenna nets (router, then sign-off)
     - router violations
     - setup WNS func ss (ns)
     - hold WNS func ff (ns)
     - cell area (um2)
   * - first routed database
     - 2, then 2
     - 0
     - 0.861
     - 0.076
     - 410,713
   * - with the pin buffers and released leaves
     - 0, then 0
     - 0
     - 0.859
     - 0.075
     - 410,802

The second layout was checked with ``signoff run signoff/rfseq.toml --only slack,electrical,antenna``.
DRC, LVS, equivalence, power and IR were not run again on it; the change added three buffers and moved
the wiring of a few nets, and the first layout passed all of those.
