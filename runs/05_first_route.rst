First routed database and whole sign-off
========================================

The layout of the third global route (``04_global_route``, second row) was routed in detail, filled
with filler cells and streamed to GDS, and the whole sign-off was run on it in both modes at all three
corners (``signoff run signoff/rfseq.toml -j 8``, 44 minutes, most of it in DRC). The router ended
with no violation. The verdict was::

   FAIL  antenna      0 of 1 items passed, 366 s
           fail nets: 2 nets break an antenna rule: net5309 on via4 at u_event.u_macro/csb0 (ratio 10.67,
           at most 6.00), u_bank0_clock_leaf06506 on met5 at u_bank0.u_capture_gate0.u_cell/CLK
           (ratio 4396.73, at most 3236.16)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rfseq: run once with --record, and commit it
   SIGNOFF FAIL rfseq (not signed off): 28 passed; failed: antenna, record

Every other check passed, DRC and LVS included.

.. list-table:: Slack after extraction (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - 0.861
     - 0.352
   * - func
     - tt_025C_1v80
     - 3.582
     - 0.157
   * - func
     - ff_n40C_1v95
     - 4.487
     - 0.076
   * - shift
     - ss_100C_1v60
     - 3.902
     - 0.352
   * - shift
     - tt_025C_1v80
     - 7.866
     - 0.157
   * - shift
     - ff_n40C_1v95
     - 9.484
     - 0.076

TNS was 0 in every session. The other figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, taps and fill aside
     - 34,767
   * - cell area
     - 410,713 um2
   * - utilization
     - 48.87%
   * - router and DRC markers
     - 0 and 0
   * - antenna violations
     - 2 nets
   * - power on the workload (typical corner, 5 mW a macro)
     - 116.9 mW, 94.4 of it in the macros
   * - static IR drop, fed at the north and south met5 pins
     - 25.6 mV (1.42%)
   * - clock latency and skew (slow corner)
     - 3.969 ns, 0.701 ns over all sinks with the macros
   * - port registers from the mean arrival
     - 0.365 ns, against 0.5 ns
   * - clock slew at the typical corner
     - 107 ps, against 150 ps

Both antenna misses cross a macro on met5. The csb0 net of the event table is driven from a buffer
east of the macro and reaches the pin on its west edge over the top, so no diode fits near the pin. The
second is a clock leaf, which the repair leaves alone while it is under ``set_dont_touch``. The flow now
releases the leaves after the tree and, after the antenna repair at global route, puts a buffer beside
each SRAM input pin that still breaks the rule (``flow/antennas.tcl``); see ``06_antennas``.

The record miss is a missing file, not a figure: runs/signoff.csv is written by a whole run with
``--record`` on the final layout. Not checked: the density rules (not part of the configuration), and the
inside of the SRAM macros, which both decks take as black boxes. Power and IR rest on the SRAM's typical
view and the 5 mW per macro of the specification, so they are estimates.
