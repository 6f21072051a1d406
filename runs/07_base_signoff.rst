Whole sign-off of the base revision
===================================

The layout of ``06_antennas`` was taken through the whole sign-off in both
modes at all three corners, first with ``--record`` to write
runs/signoff.csv (``signoff run signoff/rfseq.toml -j 8 --record``, 47
minutes, most of it in DRC), and then again without it after the pending
row for the record had been removed. The first run passed every check but
``record``, which failed only because its pending row no longer had
anything under it::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row rfseq:record:run: remove the row
   SIGNOFF FAIL rfseq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Slack after extraction (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - 0.859
     - 0.350
   * - func
     - tt_025C_1v80
     - 3.647
     - 0.155
   * - func
     - ff_n40C_1v95
     - 4.498
     - 0.075
   * - shift
     - ss_100C_1v60
     - 3.862
     - 0.350
   * - shift
     - ff_n40C_1v95
     -
     - 0.075

TNS is 0 everywhere. The port registers sit within 0.362 ns of the mean
clock arrival (limit 0.5 ns with macros), clock slew at typical is 107 ps
(limit 150), and there is no slew, capacitance or fanout violation.

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - value
   * - logic cells, placed cells
     - 27,113, 34,783
   * - cell area (no fill, decap, tap)
     - 410,801 um2
   * - utilization, die
     - 48.87%, 3053.0 x 2260.3 um
   * - power at the workload (typical corner)
     - 116.9 mW, 94.4 mW of it in the ten macros
   * - static IR drop, fed at the met5 straps' ends
     - 25.6 mV, 1.42% (limit 3%)
   * - wire length, vias
     - 3.48 m, 342,483
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
   * - coverage
     - 100% of lines, 99.6% of branches
   * - mutants
     - 86.7% caught, 95% in control logic

The project's own checks were run on the same layout. The floorplan
check (48.87%, 1.35:1, macro orientations, pin sides, eight chains), the
hold-buffer share (774 buffers, 1.12% of cell area), the scan shift
through all eight chains of the routed netlist (128 of 128 bits on every
chain) and the four-state run (no unknown control output after reset)
pass. The clock report fails: core_clk spreads by 0.703 ns over its
registers against the specification's 0.5 ns. The earliest registers are
the memory port's by the event table (3.553 ns at the slow corner) and the
latest the bank read registers (4.256 ns), whose leaves are built apart
for the half-cycle read. The sign-off's own clock, port-skew and slack
checks pass with it. That miss stays in signoff/pending. The likely fix is
a delay on the early leaves of the memory port, which has not been tried.
