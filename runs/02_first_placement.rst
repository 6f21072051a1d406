First placement of the full design
==================================

The complete RTL at TAPS = 6 was synthesized at ss_100C_1v60 and placed on
the planned floorplan (``make place``, eight threads): two rows of four
banks, the event table and weight memory at the ends of the band, 60 um
gaps, an outer channel of 100 um for the port 0 pipeline, the met4/met5
grid with its supply pins at the north and south edges, and a placement
density of 0.55. The 6,759 flip-flops were swapped to scan flip-flops
after the floorplan and stitched by location after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis (macros included)
     - 26,985, 6,759 of them flip-flops
   * - die, core
     - 3053.0 x 2257.6 um, 3032.8 x 2235.8 um (1.35:1)
   * - utilization (cells, taps, macros over the core)
     - 48.45%
   * - setup WNS, TNS at ss_100C_1v60, ideal clocks
     - +0.528 ns, 0
   * - scan chains
     - 909, 909, 909, 909, 909, 909, 905 core flops and 400 host flops
   * - stage times
     - synthesis 7 to 9 s, floorplan 11 s, placement 26 s

The twenty worst paths all meet, between +0.528 and +0.649 ns. Most run
inside the interpolator, from the operand registers (the selected
coefficient) into the partial products, and a few from the weight
registers of the channel multiplexer into the complex multiplier. Both
are the first multiply stages, which synthesis builds with area-lean
adders, so they are where a later clock tree and wires will bite first.

The placed netlist is equal to the RTL (``make equivalence``, 15 s).
``signoff run --early`` on the placed DEF passed lock, sdc, constrained,
exceptions and the tap rule. The floorplan check passed on the placed
design and failed, as it must, on a copy with one bank rotated and one
scan output moved to the west edge (tests/cases/floorplan/).

Not checked at this stage: hold (repaired after the clock tree), slew,
routing congestion and anything after global placement.
