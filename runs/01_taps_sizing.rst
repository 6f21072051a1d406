TAPS sizing at first synthesis
==============================

The first synthesis of the complete RTL was run at the slow corner
(ss_100C_1v60) for every TAPS in the accepted range, with registers kept
as written and no layout. The counts include the flip-flops and exclude
the ten macros. The area includes the macros (2.845 mm2).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - flip-flops
     - area (um2, macros included)
   * - 3
     - 20,757
     - 5,391
     - 3,081,346
   * - 4
     - 23,064
     - 5,827
     - 3,105,851
   * - 5
     - 25,204
     - 6,323
     - 3,130,244
   * - 6
     - 26,943
     - 6,759
     - 3,151,018

Each tap adds about 2,050 cells, close to the plan's 2,600, but the base is
lower than planned, because the shared event queue and the arbiters took
far fewer cells than the plan's estimate. The planned 37,000 cells are out
of reach within the range, so TAPS is set to 6, the nearest, and the
planned size is corrected to the measured count rather than padded. Every
tap is a filter tap whose recommended coefficients come from the model's
generator.

The bench was regenerated for TAPS = 6 and passes all eleven runs
(``signoff run signoff/rfseq.toml --only design,bench``: design 14 of 14,
bench 15 of 15, latency 24 cycles, 10 MS/s per channel).

Not yet measured: the cell count after scan, clock tree and repair, which
the placed runs record.
