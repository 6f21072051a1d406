Port repairs and new layout
===========================

Release 1.5 repairs seven faults seen at the ports of release 1.4 and lays both revisions out anew from
RTL that holds the channel mute, which releases 1.3 and 1.4 carried as a metal-only fix. The faults, their
repairs and the cases that show them are in the commit messages; the specification and the interface
description state the repaired behaviour. This record gives the runs that shaped the layout and its
figures.

Cases
-----

Each repaired fault has a case with the project's bench (make cases-bench) that fails on release 1.4's
RTL and passes on the repaired RTL, and a bad patch in tests/cases/faults that puts the fault back and
that the cases must catch (make cases-bench-fails). The reset release cannot be shown with that bench,
whose zero-delay simulation resolves every synchronizer alike: tb/reset_release_tb.sv holds the
synchronizer's first stage one edge late after an asynchronous release (make reset-release and
reset-release-fails).

.. list-table::
   :header-rows: 1

   * - case or bench
     - first error on release 1.4's RTL
     - repaired RTL
   * - swap_write_race
     - write of 73a74229 to 80d0 answered 0, expected 2
     - BENCH PASS
   * - restart_after_fire
     - read of 000c returned 00000001, expected 00000000
     - BENCH PASS
   * - late_then_reset
     - read of 000c returned 00000000, expected 00000001
     - BENCH PASS
   * - ready_core_reset
     - a ready is high while a domain is in reset
     - BENCH PASS
   * - time_read_reset
     - read of 0010 returned 00000000, expected 87654329
     - BENCH PASS
   * - reset_overlap
     - read of 0008 returned 00000000, expected 00000001 under mask ff80ff3b
     - BENCH PASS
   * - reset release bench, first stage one edge late
     - m_axis_tvalid rose at edge 37 while the timebase is stopped (and, with the output stage's own
       first stage late, the timebase runs but m_axis_tvalid stayed low up to edge 313)
     - RESET RELEASE PASS

The sixteen earlier cases pass on the repaired RTL, and their files come out of tests/cases/generate.py
unchanged.

Readies
-------

A core reset that enters at the core edge between two host edges must lower the readies before the next
host edge. Under the 11 ns output budget that change has 1.5 ns to the port. Four layouts led to the
structure that was kept; each was judged by a sign-off run of slack, clocks and electrical on the routed
base.

.. list-table::
   :header-rows: 1

   * - readies driven by
     - setup WNS (ns)
     - hold WNS (ns)
     - finding
   * - ready flops ANDed with a core_clk flop
     - not signed off
     - not signed off
     - the clock tree stage stopped: rst_n and host_rst_n met a test mux without a buffer of their own,
       because placement repair had taken it away (FLW-0990); the tree stage now buffers such loads again
   * - core_clk flops, one edge after the ready flops
     - 0.053
     - -0.085 (ff_n40C_1v95, read_open to s_axi_arready)
     - a core-to-host path to the port carries the 0.29 ns hold uncertainty between the clock ports, and
       setup has no room to add the delay that hold needs
   * - falling-edge host_clk flops in the tree
     - -0.118 (write_open to s_axi_awready)
     - 0.061
     - clk to Q of the only falling-edge flop with a reset (dfrtn_1, 0.861 ns) and the port buffer
       (0.281 ns) against 1.1 ns, with 5% derates on the whole tree latency between a fall and a rise
   * - the same flops, clocked from the host_clk pin
     - 1.433
     - 0.041
     - the clock check failed: host_clk drove the two flops with no tree between
   * - the same, through one clock buffer (kept)
     - 1.279
     - 0.051
     - clocks pass; the two flops are listed as registers clocked apart for pin timing

The two flops stay out of the scan chains, which shift on the rising edge.

Area
----

The first full sign-off of the new base failed one antenna rule (net260 on met3 at
u_host.time_high[0]/SCD, ratio 400.00 against at most 400.00), and the floorplan check found 49.09%
utilization against its 49.0%. Synthesis had taken 28,580 cells (area 3,167,255 um2 with the macros)
against 27,080 for release 1.4's RTL with the mute: the increment by the frame step after the boundary
register came out as some 700 more full adders. Formed ahead of the register in the timebase, the same
value costs 27,633 cells (3,156,429 um2). That layout came to 49.01% and passed the antenna rule. The
spare groups, until then on release 1.2's 300 um tiles (52 groups, 936 cells, 8,263 um2), moved to
450 um tiles: 34 groups, 612 cells, 5,403 um2, and 48.87% utilization.

Figures
-------

The layouts built from 8979399, signed off with ``--record`` (SIGNOFF PASS rfseq, 29 checks with the
record written; SIGNOFF PASS rfseq_qual, 30 checks), and the own checks on them, all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 base
     - base
     - qualification
   * - setup WNS, func, ss_100C_1v60 (ns)
     - 0.774
     - 1.111 (interpolator)
     - 1.108
   * - setup WNS, shift (ns)
     - 1.272
     - 4.452
     - 4.619
   * - hold WNS, ff_n40C_1v95 (ns)
     - 0.093 (0.04)
     - 0.020 (0.04)
     - 0.0005 (0.06)
   * - worst hold path
     - not recorded here
     - u_memory_port.macro[3].data[6] to u_bank3.read_data1[0]/SCD
     - the same path
   * - synthesized cells
     - 26,798 (27,070 with the mute)
     - 27,623
     - 27,623
   * - placed instances (without fill, decap and taps)
     - 34,869
     - 35,470
     - 35,615 (300 touched, 0.85%)
   * - cell area (um2)
     - 407,013
     - 410,604
     - 411,530
   * - utilization
     - 48.82%
     - 48.87%
     - outline frozen
   * - spare cells
     - 846 in 47 groups
     - 612 in 34 groups, 5,403 um2
     - the same
   * - hold buffers, share of cell area
     - 397, 0.61%
     - 483, 0.78%
     - 483, 0.78%
   * - core_clk and host_clk spread, domains (ns)
     - 0.344, 0.099, 0.074
     - 0.377, 0.129, 0.024
     - 0.376, 0.129, 0.024
   * - port registers from the mean arrival (ns)
     - 0.124
     - 0.267 (the two ready flops clocked apart)
     - 0.267
   * - wire length (um)
     - 3,465,450
     - 3,541,300
     - 3,543,100
   * - computed power (mW, estimate)
     - 23.207
     - 23.578
     - 23.583
   * - IR drop vccd1, vssd1 (estimate)
     - 0.96%
     - 0.94%, 0.90%
     - 0.94%, 0.90%
   * - coverage, mutants
     - 100% lines, 99.6% branches, 28 of 30, 19 of 20
     - 100% lines, 98.8% branches, 28 of 30, 19 of 20
     - the same

The three branches left uncovered are the test-mode arms of the two reset synchronizers' outputs, which
the bench never selects. DRC, LVS, antennas and routing are clean on both. The clock report lists the
two ready flops at 0.541 ns from the host_clk pin, outside its limits.

``make analyses`` on the same layouts gave 34 bounds met, 14 missed and 4 findings; the summary was
written from the analyses' own reports after the crosstalk script test had been given a net of the new
layout (tests/cases/crosstalk/raised_coupling.txt: net7430, on the shift mode's worst setup path at the
fast corner, in place of net4999 of the old layout).

.. list-table::
   :header-rows: 1

   * - analysis
     - base
     - qualification
   * - functional setup at ss_n40C_1v60 (ns)
     - -0.850 (74 endpoints, interpolator)
     - -0.851
   * - hold at ff_100C_1v95 (ns)
     - 0.044
     - 0.024
   * - crosstalk bound, setup at ss_100C_1v60 (ns)
     - -1.045 (memory port response path)
     - -0.858
   * - crosstalk bound, hold at ss_100C_1v60 and ff_n40C_1v95 (ns)
     - -0.303, -0.345
     - -0.322, -0.364
   * - electromigration, grid and clock nets (worst ratio)
     - 0.585, 1.314 (six elements over)
     - the same
   * - transition over the limits at ss_n40C_1v60
     - 1 pin (1.527 ns against 1.5)
     - 1,202 pins against 1.0 ns

runs/layout_hashes.tsv holds the sha256 of the four final DEF and GDS files of these layouts.

Release run
-----------

Commit 3021fea was cloned clean with the locked files beside it and built in an empty build folder
(2026-12-23 01:31:28 to 02:36:20 UTC). ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ended in
SIGNOFF PASS rfseq (30 checks, the record check among them, 19 of 19 figures within its bounds) and
SIGNOFF PASS rfseq_qual (31 checks), with every own check passing, in 3,258 s. ``make analyses
NUM_CORES=8`` took 624 s and printed 34 bounds met, 14 missed and 4 findings, line for line those of
the figures above, and ``make layout-hashes`` found the four DEF and GDS files equal to
runs/layout_hashes.tsv (4 of 4).

Not run or not checked
----------------------

- The project's bench cannot show the reset release fault; only the reset release bench does, with a
  forced first stage, in RTL simulation. No gate-level or timing simulation of a metastable release was
  made.
- The qualification revision's fast-corner hold slack (0.0005 ns) rests on the ECO's hold margin of
  0.02 ns by the layout tool's own extraction, which reads that path a little faster than the sign-off.
- The two ready flops are not on a scan chain, so scan does not test them.
