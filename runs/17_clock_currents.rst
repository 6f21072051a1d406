Clock net currents
==================

The layouts of release 1.5 put six core_clk nets over the kit's RMS current limit derated to 100 C on
their narrowest met2 wire, up to 1.314 (clknet_4_3_0_clk), where release 1.4 had listed three up to
1.181 (make analyses, electromigration of the signal nets: the whole net's RMS current, every coupling
doubled, on its narrowest wire of each layer). Release 1.6 lays both revisions out anew with a bound on
the way between clock tree cells and the tree's rule of double spacing on every level above the
registers, and make analyses now fails when a clock net exceeds the limit. Each run below is the base
revision built by the flow at NUM_CORES=8 from the sources of release 1.5 with the change that its row
names, extracted with the sign-off's kind of extraction at maximum RC with every coupling doubled and
read by analyses/em_signal.tcl; the tree figures are the tree builder's own at the tree stage
(CTS-0018, CTS-0901), and the crosstalk figures are make analyses' bound on the same layouts.

Cause
-----

The six nets are trunk nets of the core tree: a strong cell (inv_16, inv_12 or buf_12) drives two to
four tree cells up to 1,100 um apart, 270 to 340 fF in all, with an edge of 0.14 to 0.21 ns at the fast
corner. A net's whole current passes the wire at its driver's pin, and there the router draws met1 and
met2 at their minimum width of 0.14 um. At core_clk (two edges in 12.5 ns) such a wire carries
0.581 mA RMS within the derated limit, which a net of about 250 fF behind an edge of 0.15 ns reaches.
The router's wire at the loads carries a branch only, but the wire at the driver carries the whole net,
so a per-segment reading would not clear these nets.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - tree cells, latency of core_clk at the tree stage
     - clock nets, worst ratio, nets over 1
     - outcome
   * - release 1.5 (release run of 3021fea)
     - 1,113, 3.03 to 3.30 ns
     - 1,409, 1.314 (clknet_4_3_0_clk), 6
     - the miss
   * - a non-default rule of 0.28 um on met1 and met2 for every clock net (create_ndr with the tree's
       spacings, assign_ndr on 1,408 nets before global routing)
     - 1,113, 3.03 to 3.30 ns
     - 1,409, 1.298 (clknet_4_3_0_clk), 7
     - rejected: the router narrows every rule wire to the layer's own width at the pins (TAPER in the
       DEF), so the wire at the driver stays at 0.14 um and the ratios stay where they were
   * - tree cells from clkbuf_2, clkbuf_4 and clkbuf_8 only (-buf_list)
     - 1,575, 6.22 to 8.04 ns (skew 1.81 ns)
     - not read
     - rejected at the tree stage
   * - -distance_between_buffers 500
     - 1,196, 3.57 to 3.88 ns
     - 1,501, 1.113 (clknet_12_7_0_clk), 1
     - rejected
   * - -distance_between_buffers 500 and -sink_buffer_max_cap_derate 0.25
     - 1,196, 3.57 to 3.88 ns (the same tree)
     - not read
     - rejected: the derate changed nothing
   * - -distance_between_buffers 480
     - 1,168, 3.77 to 4.08 ns
     - 1,443, 1.348 (clknet_2_2_0__00696_), 1
     - rejected
   * - -distance_between_buffers 450
     - 1,245, 3.92 to 4.22 ns
     - 1,550, 1.053 (clknet_3_0_0_clk), 1
     - rejected
   * - -distance_between_buffers 420
     - 1,266, 4.97 to 5.24 ns
     - 1,578, 0.941 (clknet_2_0__f__00771_), 0
     - signed off (SIGNOFF PASS on both revisions with every own check, and make analyses passed), then
       rejected for its crosstalk bound (below)
   * - -distance_between_buffers 420 and -apply_ndr full
     - 1,266, 4.97 to 5.24 ns
     - 1,577, 0.925, 0
     - rejected for its crosstalk bound
   * - -apply_ndr full alone
     - 1,113, 3.03 to 3.30 ns
     - 1,409, 1.318 (clknet_4_3_0_clk), 7
     - rejected: the rule changes little on this tree
   * - -distance_between_buffers 500 and -apply_ndr full
     - 1,196, 3.57 to 3.88 ns
     - 1,501, 0.956 (clknet_10_16_0_clk), 0
     - taken
   * - repeaters (clkbuf_8) halfway to the far loads of each clock net whose current, by the flow's own
       extraction after detailed routing, reached 0.45 of the limit on a 0.14 um wire (41 nets), before
       the routed tree is evened out
     - 1,113, 3.03 to 3.30 ns
     - 1,458, 0.940 (clknet_3_2__f__00729_), 0
     - rejected: the evening-out left core_clk at 879 ps of skew (1,504 ps after the repeaters) and hold
       at -0.132 ns by the flow's own timing
   * - the same repeaters from 0.55 of the limit (8 nets)
     - 1,113, 3.03 to 3.30 ns
     - not read
     - rejected: 931 ps of core_clk skew after the evening-out (1,283 ps before)
   * - -distance_between_buffers 500 and the repeaters from 0.55 (5 nets)
     - 1,196, 3.57 to 3.88 ns
     - not read
     - rejected: 564 ps of core_clk skew after the evening-out
   * - -distance_between_buffers 350
     - 1,552, 5.63 to 5.77 ns
     - 1,843, 0.907, 0
     - not taken: 0.5 to 0.7 ns more latency and 286 more cells for 0.034 of margin

The bound limits the way from a tree cell to each cell it drives, not a net's whole wire, so a net with
three loads in different directions can still reach 1,000 um; the ratio therefore does not fall
steadily with the bound, and each value was judged on its routed layout. The tree builder gives its
rule of double spacing (CTS_NDR_0: the layers' widths, 0.40 um on met1 and 0.64 um on met2) to the upper
half of the levels unless told otherwise. On every level above the registers, with the 500 um bound,
the last net over (clknet_12_7_0_clk) carries 278 fF with an edge of 0.232 ns, against 312 fF and
0.188 ns, and reads 0.895 against 1.113; on the tree of release 1.5 the same rule left seven nets over
(1.318 worst).

The tree builder's latency grows with the bound, and the host tree's root pads follow it, since the two
trees must meet within 0.25 ns where the domains meet. A repeater put on a routed trunk delays its far
branch by 0.2 to 0.4 ns at the slow corner, more than the routed evening-out can take back, so the
current has to be held while the tree is built, where the bound on the way between cells acts.

Crosstalk
---------

A deeper tree carries more coupling between a port and the register that captures from it, and the
crosstalk bound of make analyses (coupling doubled for late arrivals, removed for early ones) times the
sequencer and scan inputs' hold against the capturing tree alone. The bound grows with the tree's
latency and falls with the rule of double spacing on more levels:

.. list-table:: Crosstalk bound of the base revision (ns)
   :header-rows: 1

   * - layout
     - setup at ss_100C_1v60
     - hold at ss_100C_1v60
     - hold at ff_n40C_1v95
   * - release 1.4 (worst of four revisions)
     - -1.093
     - -0.383 (worst of both corners)
     - -0.383 (worst of both corners)
   * - release 1.5
     - -1.045
     - -0.303
     - -0.345
   * - -distance_between_buffers 500
     - -0.624
     - -0.654 (scan_in[6])
     - -0.342
   * - -distance_between_buffers 420
     - -1.582 (host write data into the memory port)
     - -0.962 (seq_time[5])
     - -0.546
   * - -distance_between_buffers 420 and -apply_ndr full
     - -1.349
     - -0.861
     - -0.484
   * - -distance_between_buffers 500 and -apply_ndr full (release 1.6)
     - -0.225
     - -0.476 (scan_in[5])
     - -0.321

The specification's targets are the sign-off's, which time each coupling once; the crosstalk bound is
a finding for the chip team. Release 1.6 takes the 500 um tree with the rule of double spacing above
the registers: its clock net currents are within the kit's limit, its crosstalk bound is better than
release 1.4's for setup and for hold at the fast corner, and its hold bound at the slow corner
(-0.476 ns, -0.585 ns on the qualification revision) is worse than the -0.383 ns that release 1.4
gave.

Figures
-------

Commit 7f7fe42 was cloned clean with the locked files beside it and built in an empty build folder.
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` (2026-12-23 07:56:19 to 08:46:46 UTC, 3,027 s) ended in
SIGNOFF PASS rfseq (29 checks, the record written) and SIGNOFF PASS rfseq_qual (30 checks), with every
own check passing; runs/signoff.csv holds its figures. ``make analyses NUM_CORES=8`` took 598 s (36 bounds
met, 12 missed, 6 findings) and ``make layout-hashes`` found the four DEF and GDS files equal to
runs/layout_hashes.tsv, which were written from the working build of the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - qualification
   * - setup WNS, func and shift, ss_100C_1v60 (ns)
     - 1.307, 3.397
     - 1.305, 3.398
   * - hold WNS at ff_n40C_1v95, tt and ss (ns)
     - 0.055, 0.139, 0.298
     - 0.035, 0.119, 0.278
   * - mean clock arrival of core_clk at ss_100C_1v60 (ns)
     - 3.926
     - 3.927
   * - port registers from the mean arrival (ns)
     - 0.141
     - 0.141
   * - clock report: core_clk and host_clk spread, domains apart (ns)
     - 0.336, 0.103, 0.025
     - 0.337, 0.104, 0.026
   * - placed instances, cell area (um2), utilization
     - 35,649, 417,094, 48.96%
     - 35,832, 418,350, 48.98%
   * - hold buffers (share of cell area)
     - 677 (0.95%)
     - 677 named hold buffers (0.94%)
   * - ECO
     - none
     - 413 instances (1.16%): 183 added, 210 resized, 20 moved only
   * - computed power at the workload, clock network (mW)
     - 24.130, 9.25
     - 24.141
   * - IR drop, vccd1 and vssd1
     - 0.95%, 0.91%
     - 0.95%, 0.91%
   * - coverage, mutants
     - 100% lines, 98.8% branches, 28 of 30, 19 of 20
     - the same

DRC, LVS, antennas and routing are clean on both. The two ready flops are 0.378 ns from the host_clk
pin in the clock report, outside its limits and listed as clocked apart.

.. list-table:: make analyses
   :header-rows: 1

   * - analysis
     - base
     - qualification
   * - functional setup at ss_n40C_1v60 (ns)
     - -0.718 (26 endpoints, interpolator)
     - -0.721
   * - hold at ff_100C_1v95 (ns)
     - 0.060
     - 0.040
   * - crosstalk bound, setup at ss_100C_1v60 (ns)
     - -0.225 (host write data into the memory port)
     - -0.254
   * - crosstalk bound, hold at ss_100C_1v60 and ff_n40C_1v95 (ns)
     - -0.476, -0.321
     - -0.585, -0.349
   * - electromigration: grid, clock nets, other nets (worst ratio)
     - 0.588, 0.956 (clknet_10_16_0_clk, 1,501 nets), 0.349
     - 0.588, 0.957, 0.349
   * - transition over the limits at ss_n40C_1v60
     - 11 pins (1.585 ns against 1.5), one driver over its capacitance limit
     - 1,437 pins against 1.0 ns

The analyses' test narrows clknet_10_16_0_clk to 0.05 um and reads 2.678, and the clock check fails on
it. On the layouts of release 1.5 (the release run's build of 3021fea) the clock check fails on both
revisions: 6 of 1,409 clock nets over, clknet_4_3_0_clk 1.314 worst.

The hand-off SDC files, timed flat on the hand-off SPEF, give every port the slack of the block's own
constraints within 0.1 ps in both modes at the three corners of both revisions, and the Liberty views
agree with flat timing within 0.031 ns at the ports but the reset bounds. The sign-off's extraction
puts the core_clk reference registers 0.133, 0.106 and 0.073 ns later at the slow, typical and fast
corners than the hand-off SPEF, and the host_clk ones 0.010 to 0.022 ns later.

Release run
-----------

Commit 482e53d, the first with the records above, was cloned clean with the locked files beside it and
built in an empty build folder (2026-12-23 09:01:35 to 10:03:16 UTC). ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`` ended in SIGNOFF PASS rfseq (30 checks, the record check among
them, 19 of 19 items) and SIGNOFF PASS rfseq_qual (31 checks), with every own check passing, in
3,070 s. ``make analyses NUM_CORES=8`` took 621 s and printed 36 bounds met, 12 missed and 6 findings,
line for line those of the figures above, and ``make layout-hashes`` found the four DEF and GDS files
equal to runs/layout_hashes.tsv (4 of 4).

Not run or not checked
----------------------

- The bound on the way between tree cells is judged by the routed analysis only; the flow does not
  compute the current while it builds the tree.
- The working build of 14a68d4 (the 420 um tree) was signed off in full and then superseded; its
  record in runs/signoff.csv was replaced by that of 7f7fe42.

