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

The second run, on the same layout with the stale row removed
(``signoff run signoff/rfseq.toml -j 8``, commit aeeff21), passed every
check::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 53 s
   PASS  crossings    4 of 4 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   19 of 19 items passed, 234 s
   PASS  corners      12 of 12 items passed, 235 s
   PASS  slack        45 of 45 items passed, 236 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  macros       7 of 7 items passed, 325 s
   PASS  constrained  19 of 19 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 367 s
   PASS  exceptions   3 of 3 items passed, 367 s
   PASS  sdc          23 of 23 items passed, 368 s
   PASS  power        4 of 4 items passed, 413 s
   PASS  gatesim      24 of 24 items passed, 422 s
   PASS  routing      6 of 6 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  rtl          7 of 7 items passed, 638 s
   PASS  ir           2 of 2 items passed, 754 s
   PASS  lvs          10 of 10 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 2233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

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
