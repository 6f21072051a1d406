Crosstalk pass
==============

The layouts of release 1.6 put the crosstalk bound's hold at the slow corner at -0.476 ns (base) and
-0.585 ns (qualification), past the figure of the integration notes for that listed miss ("hold misses
by up to 0.38 ns at both corners"; -0.383 ns at worst over the four revisions of release 1.3, run record
Hand-off analyses). Release 1.7 ends both revisions' layouts with a crosstalk pass that repairs setup and
hold against that bound, and make analyses now fails when the bound's hold is past -0.38 ns
(analyses/crosstalk_hold_check.py). The bound is make analyses' own: the sign-off's kind of extraction
(OpenRCX with the kit's rules) with every coupling doubled for late arrivals and removed for early ones.

Cause
-----

The worst ends are scan and sequencer inputs (scan_in[5] into u_event.read_data1[15], seq_start, seq_time)
and memory port data. A port's input delay starts at a reference register's clock pin, so its hold path
has no common clock path with the capturing register: the bound reads the reference register's clock
early (coupling removed) and the capturing register's clock late (coupling doubled) over the whole depth
of the tree, about 3.9 ns of mean arrival at the slow corner. On the worst end of the base revision the
capture clock arrived 1.23 ns after the reference, against 0.52 ns of data path.

The coupling on the clock trees was split by level on the base revision of release 1.6, with the
analyses' extraction at the slow corner and the coupling of one class of clock nets alone doubled and
removed (a copy of analyses/spef_coupling.py restricted by net name, not committed):

.. list-table:: Hold under the bound at ss_100C_1v60, base revision of release 1.6 (ns)
   :header-rows: 1

   * - coupling scaled on
     - worst hold
     - ends under zero
   * - nets at the registers (728 nets, named leaf)
     - met
     - 0
   * - the other clock nets (773 nets, the rule of double spacing on them)
     - -0.248 (u_timebase.start D)
     - 26
   * - every clock net (the report's clock view)
     - -0.376
     - not counted
   * - every net (the bound)
     - -0.476 (scan_in[5])
     - 260

So the coupling that decides is on the upper levels of the tree, which already carry the rule of
double spacing, and on the ports' own data wires.

Attempts
--------

Each row is the base revision, and where named the qualification revision, built by the flow at
NUM_CORES=8 in a copy of the sources of release 1.6 with the change that it names, and read by make
analyses' crosstalk sessions and its clock-net current reading.

.. list-table::
   :header-rows: 1

   * - change
     - crosstalk bound, setup and hold at ss_100C_1v60, hold at ff_n40C_1v95 (ns)
     - sign-off view, setup at ss and hold at ff (ns); clock nets
     - outcome
   * - release 1.6
     - base -0.225, -0.476, -0.321; qualification -0.254, -0.585, -0.349
     - 1.307, 0.055; 0.956 worst
     - the miss
   * - clock nets above the registers (723 nets) kept to met3 to met5 (the layout tool's
       set_net_routing, before global routing)
     - base -0.478, -0.515, -0.342 (clock nets alone: hold -0.280 at ss)
     - 1.237, 0.036; 1 net over the limit (clknet_10_16_0_clk, 1.007)
     - rejected: the clock view gains 0.10 ns, but the data wires' coupling and the lost setup slack
       outweigh it, and one clock net exceeds the current limit
   * - a hold pass at the end of routing and of the ECO: the layout tool's repair_timing -hold with a
       margin of -0.2 ns on the bound's parasitics at the slow corner
     - base -0.227, -0.191, -0.321; qualification -0.265, -0.255, -0.306
     - 1.307, 0.061; 0.956 and 0.957
     - rejected: hold meets the figure, but the qualification revision's setup bound is 0.011 ns worse
       than release 1.6's
   * - the same pass repairing setup first, up to 0.1 ns on the bound
     - base 0.149, -0.166, -0.321; qualification 0.146, -0.255, -0.306
     - 1.307, 0.061; 0.956 and 0.957
     - taken

The pass of the base ran on the routed database before the finish stage: 46 ends under -0.2 ns, 8 cells
resized for setup and 1 hold buffer, then 71 hold buffers and 7 resized for hold; its estimate after
the pass read -0.164 ns. The pass of the qualification revision found 5 ends under -0.2 ns after the
ECO's fast pass and added 43 hold buffers and resized 9 cells. The layout tool's repair reads the new
nets on its estimates, so the routed result is read by make analyses, which found -0.255 ns on the
qualification revision (seq_time[40] into u_engine.boundary_value[40]) where the pass's estimate read
-0.164 ns.

Figures
-------

Commit b1933ca was cloned clean with the locked files beside it and built in an empty build folder.
``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` (2026-12-23 14:48:42 to 15:47:01 UTC, 3,499 s) ended in
SIGNOFF PASS rfseq (29 checks, the record written) and SIGNOFF PASS rfseq_qual (30 checks), with every
own check passing; runs/signoff.csv holds its figures. ``make analyses NUM_CORES=8`` took 742 s (38 bounds
met, 10 missed, 6 findings; the clock current check and the crosstalk hold check passed on both
revisions), and runs/layout_hashes.tsv was written from the same build. The build repeated the work
tree's layouts: the two passes printed the same counts and the analyses the same bounds.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - qualification
   * - setup WNS, func and shift, ss_100C_1v60 (ns)
     - 1.307, 3.397
     - 1.305, 3.398
   * - hold WNS at ff_n40C_1v95, tt and ss (ns)
     - 0.062, 0.139, 0.298
     - 0.053, 0.119, 0.278
   * - transition, worst pin at ss_100C_1v60 (ns)
     - 1.010 (an SRAM address pin)
     - 0.890
   * - port registers from the mean arrival (ns)
     - 0.141
     - 0.141
   * - clock report: core_clk and host_clk spread (ns)
     - 0.336, 0.103
     - 0.336, 0.104
   * - placed instances, cell area (um2), utilization
     - 35,721, 417,422, 48.97%
     - 35,948, 418,852, 48.99%
   * - hold buffers (share of cell area)
     - 749 (1.02%)
     - 792 (1.05%)
   * - ECO
     - none
     - 466 instances (1.30%): 227 added, 219 resized, 20 moved only
   * - computed power at the workload (mW)
     - 24.131
     - 24.143
   * - IR drop, vccd1 and vssd1
     - 0.95%, 0.91%
     - 0.95%, 0.91%
   * - coverage, mutants
     - 100% lines, 98.8% branches, 28 of 30, 19 of 20
     - the same

DRC, LVS, antennas and routing are clean on both.

.. list-table:: make analyses
   :header-rows: 1

   * - analysis
     - base
     - qualification
   * - functional setup at ss_n40C_1v60 (ns)
     - -0.718 (26 endpoints, interpolator)
     - -0.720 (27 endpoints)
   * - hold at ff_100C_1v95 (ns)
     - 0.060
     - 0.040
   * - crosstalk bound, setup at ss_100C_1v60 (ns)
     - 0.149 (met)
     - 0.146 (met)
   * - crosstalk bound, hold at ss_100C_1v60 and ff_n40C_1v95 (ns)
     - -0.166 (memory port mask into an SRAM), -0.321 (host write data)
     - -0.255 (seq_time[40]), -0.306
   * - electromigration: grid, clock nets, other nets (worst ratio)
     - 0.587, 0.956 (clknet_10_16_0_clk, 1,501 nets), 0.349
     - 0.588, 0.957, 0.349
   * - transition over the limits at ss_n40C_1v60
     - 11 pins (1.585 ns against 1.5), one driver over its capacitance limit
     - 1,426 pins against 1.0 ns

Release run
-----------

Commit d1ac7e7, the first with the records, was cloned clean with the locked files beside it.
``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` (2026-12-23 16:00:32 to 16:58:05 UTC, 3,453 s) ended in
SIGNOFF PASS rfseq (30 checks, the record check 19 of 19 items) and SIGNOFF PASS rfseq_qual (31 checks),
with every own check passing; its runs/signoff.csv was left unchanged. ``make analyses NUM_CORES=8`` took
624 s and printed the summary of the recorded run line for line (38 met, 10 missed, 6 findings), and
``make layout-hashes`` found 4 of 4 equal.

Checks
------

analyses/crosstalk_hold_check.py reads each revision's crosstalk report and fails unless the bound's hold
is at least -0.38 ns in both modes at both corners, and also when a mode or corner is missing or a
summary line disagrees with the report's table. On the qualification report of release 1.6 it fails
(func and shift at ss_100C_1v60, -0.585 ns); tests/test_analyses.py runs it on that excerpt, on an
excerpt of the new layout's report (passes), and on two broken copies.

What was not done
-----------------

The pass does not repair the fast corner, where the bound's hold stands at -0.321 ns (base) as on the
layouts of release 1.6. The hand-off views' comparisons of release 1.6 (the hand-off SDC files against
the block constraints, the Liberty views against flat timing) were not run again; the clock network,
from which their reference arrivals come, is unchanged, as the clock report shows.
