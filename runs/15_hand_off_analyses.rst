Hand-off analyses
=================

Release 1.4 answers three questions that the sign-off does not judge, on the four revisions of release 1.3
as they are: does timing hold with crosstalk, does it hold at the kit's other temperature at the signed
voltages, and do the wires and vias carry their currents within the kit's electromigration limits. No
layout, source, flow script or sign-off configuration of release 1.3 changed. ``make analyses`` runs the
three analyses and the tests of the project's scripts, prints each bound as met or missed with its worst
figure, and fails only when an analysis cannot run. The bounds are not the specification's targets, so a
miss is a finding for the chip team and a later change, and nothing is pending.

Unless a section says otherwise, the figures come from ``make analyses NUM_CORES=8`` on the working
build, whose four final DEFs and GDS files equal the hashes below. The release run of commit 113a031
gave the same figures on the same layouts (section Release run).

Databases
---------

Before any change, release 1.3 (commit 9c36975) was built with ``make mute-fix NUM_CORES=8`` on a clean
clone with the locked files beside it (5 min 3 s). runs/layout_hashes.tsv holds the sha256 of the four
final DEFs and GDS files, and ``make layout-hashes`` compares a build with it. The DEFs of that build,
of release 1.3's release run and of the working build are equal byte for byte. The GDS streams differ
only in the write dates of the BGNLIB and BGNSTR records (2,250 bytes in each file, found by cmp), so
the GDS hash is taken with those dates set to zero (scripts/layout_hashes.py); with that, all three
builds give the same eight hashes. ``make layout-hashes-fails`` shows the comparison failing on a copy
of the base GDS with one coordinate changed.

Temperature
-----------

The kit characterises the cells at -40 C and 100 C for 1.60 V and 1.95 V. The sign-off times setup at
ss_100C_1v60 with maximum RC and hold at ff_n40C_1v95 with minimum RC. The configurations
signoff/rfseq_temperature.toml, rfseq_qual_temperature.toml, rfseq_mute_temperature.toml and
rfseq_qual_mute_temperature.toml each include one revision's sign-off configuration and
signoff/rfseq_corners.toml, which adds ss_n40C_1v60 (slow role, maximum RC) and ff_100C_1v95 (fast
role, minimum RC). Each is run by the sign-off's own timing, ``signoff run CONFIG --only timing -j 2
--out build/analyses/temperature/REVISION/run``, never with the release bars, so every mode is timed at
all five corners with its revision's SDC and uncertainties; the SRAM keeps its typical view with twice
the cells' derate. analyses/temperature.py reads the slack items of each mode and corner from
report.json and leaves the verdict aside.

.. list-table:: Worst slack (ns) at the added corners, from report.json
   :header-rows: 1

   * - revision
     - setup func, ss_n40C_1v60
     - setup shift, ss_n40C_1v60
     - hold, ss_n40C_1v60
     - setup func, ff_100C_1v95
     - hold, ff_100C_1v95
     - setup func at ss_100C_1v60 (signed)
   * - base
     - -1.087 (172 endpoints)
     - 0.106
     - 0.135
     - 4.585
     - 0.097
     - 0.774
   * - qualification
     - -1.088 (173)
     - 0.106
     - 0.115
     - 4.462
     - 0.077
     - 0.773
   * - base with the mute
     - -1.091 (173)
     - 0.096
     - 0.135
     - 4.395
     - 0.098
     - 0.771
   * - qualification with the mute
     - -1.095 (176)
     - 0.093
     - 0.115
     - 4.265
     - 0.078
     - 0.768

Hold is the same in both modes. Recovery, removal, output setup and hold, pulse width and minimum
period pass at both added corners on every revision (worst 0.266 ns, at ff_100C_1v95 in the
qualification revision's functional mode).

Functional setup misses at -40 C by about 1.09 ns on every revision. At 1.60 V the kit's cells are
slower cold than hot, and the worst path is the complex multiplier's final sum: from
u_multiplier.product[72] through seven sky130_fd_sc_hd__fa_2 carry stages of about 0.93 ns each to
u_multiplier.sum[36] (rfseq_mute, timing/func/ss_n40C_1v60/setup.rpt)::

     6.1514    0.1267    0.9200    8.1354 v _25500_/COUT (sky130_fd_sc_hd__fa_2)
     ...
     8.6623    0.1355    0.9548   14.7717 v _25537_/COUT (sky130_fd_sc_hd__fa_2)
                                  16.3218   data arrival time
                                  15.2308   data required time

The 172 to 176 failing endpoints are all in that sum. It needs a change of the RTL and a new layout: a
carry-select or prefix form of the sum in the same cycle, or a pipeline stage there with one cycle taken
from elsewhere, because the latency already stands at the specification's 24 cycles. Neither is part of
this release. Shift-mode setup keeps 0.09 to 0.11 ns cold, on rst_n to the gate of an SRAM port's clock
gate.

The electrical items at the added corners are findings against limits that the specification sets at
ss_100C_1v60 only. At ss_n40C_1v60 the base revisions have 5 and 7 pins over the transition limit (worst
rebuffer1116/Y at 1.564 ns against the cell's own 1.491 ns) and 1 and 2 over capacitance (rebuffer1116/Y
166.5 fF against 160.2 fF). The qualification revisions, whose limit is 1.0 ns, have 1,061 and 1,101
pins over it cold (worst input205/A at 1.324 ns behind the port seq_time[37]), since the ECO left many
nets between 0.85 and 1.0 ns at 100 C. At ff_100C_1v95 every electrical item passes.

Crosstalk
---------

The sign-off's timer counts each coupling capacitance once, as if to ground. The bound here extracts
each revision with coupling kept, by the sign-off's extraction tool with the kit's rules
(analyses/extract.tcl: OpenRCX with rules.openrcx.sky130A.max.calibre at the slow corner and min at the
fast one, and the kit's cut resistances). On the base revision with the mute that SPEF equals the
sign-off's own byte for byte, its date line aside. Each mode is then timed in one session per corner with
clock reconvergence pessimism removal on (analyses/crosstalk.tcl), in three views:

- single: the SPEF read once, as the sign-off reads it;
- bound: the maximum parasitics with every coupling to another net doubled and the minimum parasitics
  with it removed, so that late arrivals, on data and on either clock branch, see every neighbour switch
  against them and early arrivals every neighbour switch with them, one clock tree shifting against the
  other included;
- clock: the same on the clock nets alone, the data nets as in the single view.

The timer's own coupling factor (read_spef -coupling_reduction_factor) acts here as one for any value
above zero: factors of 0.5, 1, 1.5 and 2 gave the same wire capacitance on clknet_2_0_0_host_clk
(0.1303 pF) and the same worst slack, and 0 gave 0.0529 pF. So the doubled and removed couplings are written into copies
of the SPEF (analyses/spef_coupling.py) and read at the default factor. A net's coupling to itself is
no crosstalk and stays as extracted in every copy.

.. list-table:: Worst slack (ns), single view beside the bound (clock nets alone in brackets)
   :header-rows: 1

   * - revision
     - setup func, ss_100C_1v60
     - setup shift, ss_100C_1v60
     - hold, ss_100C_1v60
     - setup func, ff_n40C_1v95
     - hold, ff_n40C_1v95
   * - base
     - 0.774 / -1.012 (0.393), 6 endpoints
     - 1.272 / 0.670
     - 0.467 / -0.349 (-0.321), 105
     - 4.513 / 4.023
     - 0.093 / -0.266 (-0.205), 848
   * - qualification
     - 0.773 / -1.006 (0.391), 9
     - 1.272 / 0.670
     - 0.360 / -0.368 (-0.341), 140
     - 4.439 / 3.872
     - 0.073 / -0.286 (-0.225), 1,055
   * - base with the mute
     - 0.771 / -1.093 (0.387), 11
     - 1.262 / 0.649
     - 0.470 / -0.362 (-0.335), 165
     - 4.373 / 3.777
     - 0.095 / -0.293 (-0.211), 961
   * - qualification with the mute
     - 0.768 / -1.087 (0.233), 39
     - 1.258 / 0.637
     - 0.358 / -0.383 (-0.355), 181
     - 4.259 / 3.594
     - 0.074 / -0.313 (-0.231), 1,196

The single view reproduces the sign-off's worst setup and hold slack on every revision. Hold is the
same in both modes. The bound misses functional setup at the slow corner and hold at both corners on
every revision; shift setup and setup at the fast corner keep their margin.

- Setup, ss_100C_1v60. The worst paths run from the access register of the memory port
  (u_memory_port.access_macro[1]) through chains of repair buffers to u_memory_port.memory_response_data,
  about 11.5 ns of data path whose long nets carry 50 to 70 fF of coupling each (net6956 and net6953
  among them). With the clock nets alone the bound keeps 0.23 to 0.39 ns, so the data nets carry the
  miss. Its fix is a cell change in a timing ECO (larger drivers on those chains) or spacing of their
  longest nets in a metal-only change.
- Hold, both corners. With the clock nets alone the bound already misses by 0.2 to 0.36 ns, so the
  clock tree carries most of it. At the fast corner the worst paths cross from host_clk to core_clk
  (u_host.access_data to u_memory_port.macro[4].data) and back (u_memory_port.memory_response_data to
  u_host.s_axi_rdata); the most coupled clock nets on them are clknet_2_0_0_host_clk (71 fF of coupling,
  30.6 fF of it to net2580) and the gated leaf clknet_3_3__f__00729_ (87 fF). At the slow corner they are
  the SRAM wrappers' clock leaves (u_event_clock_leaf06492 and u_bank5_clock_leaf06486) into scan data
  pins. The fix is wider spacing or shielding of the clock trunks and gated leaves in a metal-only
  change, which the bound says must take about 0.3 ns of spread out of the trees, or hold cells at the
  failing endpoints (up to 1,196) in a timing ECO.

build/analyses/crosstalk/REVISION/report.txt lists each negative path with the most coupled nets on it and
their largest neighbours.

.. list-table:: Clock arrival ranges (ns) at the port registers and the domain offset, func, base with the mute
   :header-rows: 1

   * - corner and view
     - core_clk port registers, early / late
     - host_clk port registers, early / late
     - domain offset, early / late (range)
   * - ss_100C_1v60 single
     - 2.964..3.136 / 3.276..3.466
     - 2.943..3.052 / 3.253..3.373
     - 0.062 / 0.069 (-0.252..0.383)
   * - ss_100C_1v60 bound
     - 2.610..2.819 / 3.530..3.886
     - 2.571..2.705 / 3.516..3.802
     - 0.071 / 0.060 (-0.962..1.092)
   * - ff_n40C_1v95 single
     - 1.090..1.181 / 1.205..1.305
     - 1.073..1.101 / 1.186..1.217
     - 0.050 / 0.055 (-0.064..0.169)
   * - ff_n40C_1v95 bound
     - 0.944..1.043 / 1.302..1.467
     - 0.915..0.982 / 1.290..1.388
     - 0.046 / 0.052 (-0.347..0.444)

The offset is core_clk's mean latency less host_clk's at the registers where the domains meet; the range
pairs one tree's early arrivals with the other's late ones. Early and late differ by the 5% derate in the
single view too.

The clock report of release 1.3 read the hand-off SPEF, which the hand-off views write from the layout
tool's database, whose cut layers carry no resistance. Read with the sign-off's extraction instead
(``make check-clocks CLOCK_DEF=build/mute_fix/base/6_final.def
CLOCK_SPEF=build/analyses/crosstalk/base_mute/ss_100C_1v60.spef``), the base revision with the mute gives
core_clk 0.412 ns of spread and the domains 0.069 ns apart, against 0.343 and 0.034 ns recorded for
release 1.3; both stay within the limits of 0.5 and 0.25 ns.

Electromigration
----------------

The kit's technology LEF gives average current limits per via cut and per um of wire width on met1 to
met5 and RMS limits per um on the metals, at a junction temperature of 90 C; li1 has none. The block is
signed off at 100 C, and the kit gives no derating, so the limits are derated by Black's equation,
MTTF proportional to J^-n exp(Ea/kT), with Ea = 0.9 eV and n = 2 (values at the upper end of those used
for aluminium-copper interconnect, so the derating errs on the strict side): factor
exp((Ea / (n k)) (1/373.15 K - 1/363.15 K)) = 0.680. The RMS limits take the same factor, which is
strict, since self-heating sets them. The bar is every ratio of current to derated limit at most 1.

- Power grid (analyses/em_grid.py). The currents are the sign-off's own IR solution at its load, the
  cells' computed power at the workload and 5 mW for each macro (build/signoff/NAME/ir/*.current.csv,
  given for checks of one's own). Each row is matched to the layout: a wire row to the strap, rail or
  supply pin that carries it and its width, a via row to one whole via array and its cut count. Every
  row of both nets matched. Static currents are averages, so the grid is held to the average limit only.
- Signal nets (analyses/em_signal.tcl). Each net switches Q = C V per edge with V = 1.95 V and C its
  load as the timer sees it at ff_n40C_1v95, with the slow corner's maximum-RC extraction and every
  coupling doubled (the bound's copy); T is the driver's full edge from the timer's 20-80% slew (slew /
  0.6). An edge is a triangular pulse of width T, so Iavg = Q f, Ipeak = 2Q/T and Irms = sqrt(f 4Q²/(3T)),
  with f two edges a cycle on clock nets (1.6e8/s on core_clk's tree, 8e7/s on host_clk's, whatever
  their gating) and the workload's rate of the driver pin on other nets (the sign-off's activity). Iavg
  and Irms are held against the narrowest wire that the net has on each metal and Iavg against the
  fewest cuts that it has on each via layer, which stands in for the vias next to the driver because
  every signal via here is a single cut. Clock nets come first in the report.

.. list-table:: Worst ratio to the derated limit
   :header-rows: 1

   * - revision
     - grid vccd1
     - grid vssd1
     - clock nets
     - other nets
   * - base
     - 0.586
     - 0.535
     - 1.181, 3 nets over
     - 0.394
   * - qualification
     - 0.586
     - 0.535
     - 1.181, 3 nets over
     - 0.394
   * - base with the mute
     - 0.586
     - 0.535
     - 1.181, 3 nets over
     - 0.493 (mute_channel0)
   * - qualification with the mute
     - 0.586
     - 0.535
     - 1.181, 3 nets over
     - 0.490 (mute_channel0)

The grid's worst element is a single-cut via4 array on the northmost met5 strap, next to the supply
pins (0.993 mA against 1.694 mA derated). Three clock nets miss on RMS current in their 0.14 um
met2 wires: clknet_0__00701_ (1.181, 0.686 mA against 0.581 mA), clknet_3_2__f__00732_ (1.029) and
clknet_9_29__f_clk (1.013); nine more lie between 0.9 and 1.0. The figure puts the whole net's RMS
current, with every coupling doubled, on its narrowest met2 wire, so it is an upper bound; a segment's
own current near the driver is not computed. The fix is a wider rule on met2 for those clock nets in a
metal-only change, or a per-segment current analysis that shows the narrow wires carry a branch only.
The highest peak currents are 24.0 mA on net322 (560 fF with a 0.09 ns edge) and 22.8 mA on _00348_,
an SRAM output whose typical view gives a 2 ps edge. The 640 nets driven by the SRAM macros rest on that
view, so their figures are estimates.

Checks
------

``make analyses`` exits non-zero only when an analysis cannot run. Its target ``analyses-tests`` shows
each of the project's crosstalk and electromigration scripts reporting a miss on a bad input and failing
on a malfunction:

.. list-table::
   :header-rows: 1

   * - script
     - bad input, reported as missed
     - malfunction, failed
   * - crosstalk (summary)
     - a copy of the fast-corner SPEF of the base revision with the mute with net4999's largest coupling
       raised to 20 pF (tests/cases/crosstalk/raised_coupling.txt): setup_shift_ff_n40C_1v95 met before,
       missed after
     - a copy of the shift-mode sessions with the bound's hold row removed: "no hold section"
   * - grid
     - a copy of the base DEF with the vccd1 met4 strap at x = 1502.82 um narrowed to 0.30 um
       (tests/cases/em/grid_narrow.tsv): grid_vccd1 missed, ratio 1.660
     - a copy of vccd1.current.csv without its Current column: "cannot run"
   * - signal
     - a copy of the base DEF with clknet_0_clk given a 0.05 um rule (tests/cases/em/signal_narrow.tsv):
       signal_clock missed with that net worst, ratio 1.826 (the unchanged layout's worst is
       clknet_0__00701_ at 1.181)
     - the workload's activity without seq_start's driver: "cannot run"

The temperature runs are the sign-off's own timing and have no such test. These tests need the routed
databases and the sign-off's IR and activity outputs, which only make signoff builds, so they are not in
make ci. make ci runs tests/test_analyses.py instead, on small inputs written for it
(tests/cases/crosstalk, tests/cases/temperature): the coupling copies (doubled, removed on clock nets
alone, one raised, a net's coupling to itself kept), the crosstalk summary reporting a negative bound with
its neighbours and failing on a removed section or an unparsed line, the temperature reader reporting a
cold setup miss and failing on a missing item, and the GDS hash ignoring the write dates but not a changed
coordinate, and failing on a cut stream.

Release run
-----------

Release 1.4 is commit 113a031. ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran on a clean clone
of it with the locked files beside it, on an empty build folder, from 12:31:52 to 14:06:36 UTC, followed
by ``make analyses NUM_CORES=8`` and ``make layout-hashes`` on the databases that it built
(release14.sh in the build's cache folder; the log is not kept). Verdict lines::

    SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfseq_qual: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfseq_mute: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfseq_qual_mute: 31 passed; not applicable: rebuilt, levels, faults
    signoff rc=0 after 4921 s
    analyses rc=0 after 744 s
    hand-off analyses: 68 bounds met, 28 missed, 12 findings
    layout hashes: 8 of 8 equal to runs/layout_hashes.tsv
    layout-hashes rc=0

The sign-off took 82 min 1 s and every own check of release 1.3 passed in it (make signoff ends non-zero
otherwise); the analyses took 12 min 24 s. The four final DEFs and GDS files equal the hashes of release
1.3's build (section Databases). Every figure with three decimals in the sections above was looked up in
this run's build/analyses/summary.txt, crosstalk reports (build/analyses/crosstalk/REVISION/report.txt),
electromigration reports and the analyses tests' logs, and each was found there; the endpoint and pin
counts and the worst paths of the summary were read against the tables and are the same. So the figures
of this record hold for release 1.4 as released. The sign-off figures of the four revisions are
those of runs/signoff.csv and of release 1.3 (setup 0.774, 0.773, 0.771 and 0.768 ns in func, hold 0.093,
0.073, 0.095 and 0.074 ns at ff_n40C_1v95, computed power 23.207, 23.209, 23.253 and 23.256 mW, wire
length 3,465,448, 3,466,581, 3,484,042 and 3,485,367 um, from each report.json).

Open
----

- Functional setup at ss_n40C_1v60 misses by about 1.09 ns in the complex multiplier's final sum; a
  faster adder or a pipeline stage in the RTL and a new layout would fix it.
- The crosstalk bound misses functional setup at the slow corner (up to -1.09 ns, memory port response
  path) and hold at both corners (up to -0.38 ns, mostly from the clock trees).
- Three clock nets exceed the derated RMS limit on their narrowest met2 wire in the whole-net bound.
- Transition and capacitance at ss_n40C_1v60 exceed the slow corner's limits on 5 to 1,101 pins.
- The hand-off SPEF files carry no cut resistance; the clock report read them.
- No noise (glitch) analysis was made: no installed tool has a noise engine.
