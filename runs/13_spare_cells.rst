Spare cells
===========

Release 1.2 puts groups of unused cells into the base layout, so that a later logic fix to either
revision can be a metal-only change (specification, Spare cells). This record gives the plan's figures,
written before the layout changed, and then what was built.

Plan
----

One group holds 18 cells, 158.9 um2: two sky130_fd_sc_hd__sdfrtp_1 scan flip-flops (31.28 um2 each),
two nand2_1, two nor2_1, an a21oi_1, an o21ai_1, a mux2_1 and an xor2_1 (45.04 um2 together), two
inv_2, a buf_8, two dlygate4sd3_1, two diode_2 and a conb_1.

The register field that sizes the mix needs 8 flip-flops and about 40 gates near the register bank, and
10 to 20 gates near the output stage. Four groups over u_host give 8 flip-flops and 32 decode and
select gates, with 8 inverters and 4 strong buffers, 44 gates in all; two groups over u_output and the
grid groups around it give 24 or more gates there.

At ff_n40C_1v95 a dlygate4sd3_1 delays by about 0.35 to 0.40 ns at small loads (Liberty, cell_rise).
The hold a spare flip-flop may need is up to about 0.25 ns (0.4 ns of tree spread less the 0.15 ns at
which its capture register starts to miss), so one delay cell covers it, and the second serves the
other side of the flop or a second path.

.. list-table:: Plan before the layout
   :header-rows: 1

   * - figure
     - plan
   * - groups
     - about 40: one per 300 um tile of the standard-cell area with logic (about 30 to 35 tiles
       in the band between the macro rows and along the macros' edges), and 8 over u_host,
       u_engine and u_output
   * - cells and area
     - about 720 cells, 6,400 um2; at most 8,000 um2 with the spares' clock buffers
   * - share of the placed standard cells (0.40 mm2)
     - 1.6%, 1 to 2% allowed
   * - utilization (cells, taps and macros over the core, 6,789,226 um2)
     - 48.75% + 0.09 to 0.12 points, about 48.85%, under the floorplan check's 49.0%
   * - spare flip-flops
     - about 80, each a clock sink; 1.3 uW a sink that a tied clock would save is about 0.1 mW
