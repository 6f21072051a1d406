Qualification ECO
=================

The qualification revision is a timing ECO on the routed base of 09_base_closure (``make eco``,
``eco/eco.tcl``). Each pass reads the routed database, its corner's Liberty, the qualification SDC
of functional mode and the corner's extraction rules, freezes every cell and net of the clock network,
the macros and the taps, takes out the fillers, extracts, and repairs on extracted wires in rounds that
are routed and extracted again, with a round that loses taken back. The first pass works at the slow
corner on transition, load and setup, the second at the fast corner on hold alone. Fillers are placed
again, and the GDS is streamed from the result.

Violators before the first round
--------------------------------

09_base_closure lists the starting point: 63 signal nets over 1.0 ns at the slow corner (worst 1.260
ns), no clock net over the limit, and no hold endpoint under zero at the fast corner with 0.06 ns of
uncertainty (worst 0.055 ns). The violators are weak drivers of long wires and the selects and enables
of 32-bit words, so the repair resizes their drivers and buffers their wires. Hold needs no cell: the
fast pass finds nothing to repair, and no hold buffer is added.

Rounds
------

Each version of the ECO was judged by the sign-off's electrical, slack and frozen checks on its
result (``signoff run signoff/rfseq_qual.toml --only electrical,frozen,slack``). The layout tool's
own figures are from its rounds, on its own extraction.

.. list-table::
   :header-rows: 1

   * - ECO
     - touched
     - sign-off, transition at ss_100C_1v60
     - cause of what remained
   * - repair to 1.0 ns on the tool's quick extraction
     - 109 (0.31%)
     - 16 pins over, worst 1.177 ns, all on the test-enable nets into the clock gates
     - test_mode is held in both modes, so the repair never saw those nets
   * - the same with test_mode's case analysis taken off for the repair
     - 113 (0.32%)
     - 12 pins over, worst 1.136 ns
     - the tool reads nets from the macros' outputs up to 13% faster than the sign-off
   * - aim at 0.9 ns, every net extracted exactly
     - 246 (0.70%)
     - 1 pin over (1.002 ns on a wire from u_bank5's dout0[21]), and one macro output pin at
       27.88 fF against 27.56 fF
     - the same, on a weak buffer that drives 450 um
   * - a 10% slew and load margin in the repair's own options
     - 220 (0.63%)
     - 1 pin over (1.002 ns, the same wire)
     - the tool narrowed the slew margin to 8%
   * - aim at 0.85 ns through the SDC limit, loads 10% under their limit, up to six rounds
     - 423 (1.21%)
     - none; setup 0.537 ns, hold 0.055 ns
     - LVS later found five clock buffers of the base swapped to probe cells (08_clock_spread)
   * - the same on the base rebuilt with the don't-use cells barred, and barred in the ECO too
     - 417 (1.19%)
     - none; setup 0.553 ns, hold 0.040 ns
     - adopted

The adopted pass at the slow corner began with 2,243 pins at or over 0.85 ns in the tool's view. Its
rounds left 5 and then 1 pin, the clock pin u_bank4.u_macro/clk0 at 0.965 ns, which the ECO may not
touch and which is under the 1.0 ns limit. Setup slack stayed at 0.396 ns in the tool's view. The pass
at the fast corner found hold slack of 0.028 ns with 0.06 ns of uncertainty, above its 0.02 ns margin,
and nothing to repair. The ECO added 175 cells, resized 226 and moved 16 others, 417 of the base's
35,036 placed instances without fill and taps; the macros and the supply wiring are unchanged shape by
shape, and the sign-off's frozen check passes on logic, clock tree, pins, pin order and outline.
Equivalence with the frozen RTL holds (``make equivalence-eco``).

The whole sign-off of the result, in the ``make signoff`` run of 09_base_closure, reads SIGNOFF PASS
with the release bars (31 checks, frozen included).

.. list-table:: Slack after extraction, qualification revision (ns; hold with 0.06 ns uncertainty)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - 0.553
     - 0.330
   * - func
     - tt_025C_1v80
     - 3.600
     - 0.123
   * - func
     - ff_n40C_1v95
     - 4.485
     - 0.040
   * - shift
     - ss_100C_1v60
     - 3.836
     - 0.330
   * - shift
     - tt_025C_1v80
     - 7.829
     - 0.123
   * - shift
     - ff_n40C_1v95
     - 9.461
     - 0.040
