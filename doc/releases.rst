helene-rfseq releases
=====================

helene-rfseq is built as two revisions from one checkout. The base
revision ships as engineering samples. The qualification revision is a
timing ECO on the routed base database: the logic, clock tree, macros,
pins and grid are the base's, and only the hold uncertainty (0.06 ns,
0.31 ns between core_clk and host_clk) and the core-net transition limit
(1.0 ns) are tighter. The integration notes, section Revisions, list what
differs between them.

Every figure below names the run that gave it. Power and static IR drop
rest on the SRAM macros' typical-only view and on the specification's
5 mW per macro, so they are estimates (run record First routed database
and whole sign-off).

Release 1.7
-----------

Release 1.7 ends both revisions' layouts with a crosstalk pass (run
record Crosstalk pass). The layouts of release 1.6 put the crosstalk
bound's hold at the slow corner at -0.476 ns (base) and -0.585 ns
(qualification), past the 0.38 ns that the integration notes gave for
that listed miss. The pass extracts the routed layout as the hand-off
analyses do, reads it with every coupling doubled for late arrivals and
removed for early ones, repairs setup at the slow corner up to 0.1 ns
and pads the hold ends that miss by more than 0.2 ns. It runs after the
base's detailed routing and after the qualification ECO's fast pass,
with the clock network, macros, pins and grid held. The crosstalk bound's
hold is now -0.166 and -0.255 ns at the slow corner and -0.321 and
-0.306 ns at the fast corner, and its setup is met (0.149 and 0.146 ns,
against -0.225 and -0.254 ns). make analyses fails when the bound's hold
of either revision is past -0.38 ns (analyses/crosstalk_hold_check.py).
The clock trees, the function, the outline, the pins, the supply pins
and the port budgets are those of release 1.6.

The base gains 72 hold buffers (749 in all, 1.02% of the cell area) and
the qualification revision 43 more (792, 1.05%); the ECO now touches 466
instances (1.30%). Hold at the fast corner is 0.062 ns (base) and
0.053 ns (qualification), setup 1.307 and 1.305 ns, and the power at the
workload 24.131 and 24.143 mW. The clock report gives the spreads of
release 1.6 within 1 ps (core_clk 0.336 ns on both, domains 0.025 and
0.026 ns apart).

Status
~~~~~~

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean checkout
of commit b1933ca with the locked files beside it and an empty build
folder ended in SIGNOFF PASS rfseq (29 checks, the record written) and
SIGNOFF PASS rfseq_qual (30 checks) with every own check passing, in
58 min 19 s (2026-12-23 14:48:42 to 15:47:01 UTC), and its figures are
those of runs/signoff.csv. ``make analyses NUM_CORES=8`` then took
12 min 22 s and printed 38 bounds met, 10 missed and 6 findings, with
every clock net within its limit and the crosstalk bound's hold of both
revisions at least -0.38 ns; runs/layout_hashes.tsv was written from the
same build (run record Crosstalk pass, Figures). The commits after b1933ca change
records and documents only. Release 1.7 is the commit that records the
release run below. ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8``
on a clean clone of d1ac7e7, the first commit with the records, ended in
SIGNOFF PASS rfseq (30 checks, the record check among them, 19 of 19
items) and rfseq_qual (31) with every own check passing, in 57 min 33 s
(2026-12-23 16:00:32 to 16:58:05 UTC). ``make analyses NUM_CORES=8``
took 10 min 24 s and printed the same 38 bounds met, 10 missed and
6 findings line for line, and ``make layout-hashes`` found 4 of 4 equal
(run record Crosstalk pass, Release run). Nothing
is on the pending list.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (through ``.ci/run``) passed on a clean checkout of d1ac7e7
with the locked files beside it and an empty HOME, in 427 s while the
release run shared the machine, with 83 tests of the project's own
checks, the crosstalk hold check's four among them.

Open
~~~~

- The crosstalk bound still misses hold at both corners (up to 0.321 ns
  at the fast corner), mostly from coupling on the clock trees. The pass
  works at the slow corner only and pads the ends under -0.2 ns; its new
  wires are read on estimates, so the qualification revision's worst
  slow-corner end reads -0.255 ns where the pass's estimate read
  -0.164 ns.
- The other open items of release 1.6 stand (README, Open items).

Release 1.6
-----------

Release 1.6 lays both revisions out anew from the RTL of release 1.5 with
no cell of the clock tree more than 500 um from a cell that it drives and
the tree's rule of double spacing on every level above the registers
(run record Clock net currents). The layouts of release 1.5 put six
core_clk nets over the kit's RMS current limit derated to 100 C on the
minimum-width wire at their driver's pin, up to 1.314 of it, where
release 1.4 had listed three up to 1.181. Every clock net of both
revisions is now within the limit (0.957 of it at most), and make analyses
fails when one is not. The function, the outline, the pins, the supply
pins and the port budgets are unchanged; every layer of the layout
changes.

The deeper trees (about 3.9 ns of mean clock arrival at the slow
corner, against 3.3 ns) have 1,196 cells in the core tree for 1,113. The
layouts have 0.20 ns more functional setup slack (1.307 ns), more hold
buffers (0.95% of the cell area, against 0.78%) and 0.55 mW more power at
the workload (24.130 mW, 9.3 mW of it in the clock network). Hold at the
fast corner is 0.055 ns (base) and 0.035 ns (qualification), whose ECO
touched 413 instances (1.16%). The
crosstalk bound of the hand-off analyses is better than release 1.4's for
setup (-0.254 ns against -1.093 ns) and for hold at the fast corner
(-0.349 ns against -0.383 ns), and worse for hold at the slow corner
(-0.585 ns against -0.383 ns), since the deeper trees carry more coupling
between the ports and the capturing registers.

Status
~~~~~~

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` on a clean checkout
of commit 7f7fe42 with the locked files beside it and an empty build
folder ended in SIGNOFF PASS rfseq (29 checks, the record written) and
SIGNOFF PASS rfseq_qual (30 checks) with every own check passing, in
50 min 27 s (2026-12-23 07:56:19 to 08:46:46 UTC), and its figures are
those of runs/signoff.csv. ``make analyses NUM_CORES=8`` then took
9 min 58 s and printed 36 bounds met, 12 missed and 6 findings, every
clock net of both revisions within the limit, and ``make layout-hashes``
found the four DEFs and GDS files equal to runs/layout_hashes.tsv (run
record Clock net currents, Figures). The commits after 7f7fe42 change
documents and records only. Release 1.6 is the commit that records the
release run below. ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` on
a clean clone of 482e53d, the first commit with the records, ended in
SIGNOFF PASS rfseq (30 checks, the record check among them, 19 of 19
items) and rfseq_qual (31) with every own check passing, in 51 min 10 s
(2026-12-23 09:01:35 to 09:52:45 UTC). ``make analyses NUM_CORES=8``
took 10 min 21 s and printed the same 36 bounds met, 12 missed and
6 findings line for line, and ``make layout-hashes`` found 4 of 4 equal
(run record Clock net currents, Release run). Nothing is on the pending
list.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (through ``.ci/run``) passed on clean checkouts of 7f7fe42
and 482e53d with the locked files beside them and an empty HOME, in
344 s and 333 s, with 79 tests of the project's own checks, the clock
current check's among them.

Release 1.5
-----------

Release 1.5 repairs seven faults seen at the ports and the hand-off SDC
files, and lays both revisions out anew from RTL that holds the channel
mute, which releases 1.3 and 1.4 carried as a metal-only fix (run record
Port repairs and new layout):

- A memory write whose request met the end-of-table swap was written into
  the half that plays; SHADOW_BUSY is now set at the take.
- The output stage and the core took rst_n through two synchronizers and
  could leave reset one edge apart; one synchronizer now releases both.
- A restart one or two edges after a frame boundary undid that boundary's
  fire or skip, and a core reset within four edges of a late skip lost
  LATE; a boundary's outcome now stands whatever follows it.
- The AXI4-Lite port could sample a handshake while the core domain was
  in reset; the readies now fall at the core edge at which it enters.
- A TIME_LOW read met by a core reset answered OKAY with zero; it now
  answers SLVERR.
- Overlapping resets cleared the active half at a core edge where MUTE
  was kept; both are now cleared only at a host edge that finds both
  domains in reset.
- The hand-off SDC files sourced the sign-off's procedures; they are now
  written for each mode and corner with the port delays as numbers.

Every layer of the layout changes. The outline, the pins and their order,
the supply pins and the port budgets are those of release 1.4. The spare
groups stand on 450 um tiles (34 groups, 612 cells) to keep utilization
under the floorplan check's 49.0%.

Status
~~~~~~

The layouts built from commit 8979399 passed the whole sign-off of both
revisions (SIGNOFF PASS rfseq, 29 checks with the record written, and
rfseq_qual, 30 checks) and every own check, and their figures are
recorded in runs/signoff.csv (run record Port repairs and new layout,
Figures). Release 1.5 is commit 3021fea. ``make signoff
SIGNOFF_ARGS=--release NUM_CORES=8`` on a clean clone of it with the
locked files beside it ended in SIGNOFF PASS rfseq (30 checks) and
rfseq_qual (31) with every own check passing, in 54 min 18 s. ``make
analyses NUM_CORES=8`` took 10 min 24 s and printed 34 bounds met, 14
missed and 4 findings, and ``make layout-hashes`` found the four DEFs and
GDS files equal to the recorded hashes (run record Port repairs and new
layout, Release run). Nothing is on the pending list.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (through ``.ci/run``) passed on a clean checkout of 32b5854
with the locked files beside it and an empty HOME, in 351 s (5 min
51 s), with 75 tests of the project's own checks, the ten extra cases,
their ten bad patches and the reset release bench in it.

Release 1.4
-----------

Release 1.4 is commit 113a031. It adds the hand-off analyses that the
sign-off does not make: timing at the kit's other temperature at the
signed voltages (ss_n40C_1v60 and ff_100C_1v95), a crosstalk bound, and
electromigration of the grid and the signal nets against the kit's
limits derated to 100 C (``make analyses``, run record Hand-off
analyses). It also makes the README short and moves the long tables and
release notes here. No layout, source, flow script, fix script or
sign-off configuration of release 1.3 changed, and the four layouts are
those of release 1.3 byte for byte (the GDS files with their write dates
set to zero, runs/layout_hashes.tsv).

Status
~~~~~~

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` on a clean clone of
113a031 with the locked files beside it ended in SIGNOFF PASS on all
four revisions (rfseq 30 checks, rfseq_qual, rfseq_mute and
rfseq_qual_mute 31 each) with every own check passing, in 82 min 1 s.
``make analyses NUM_CORES=8`` on the databases that it built took
12 min 24 s and printed 68 bounds met, 28 missed and 12 findings, and
``make layout-hashes`` found the four DEFs and GDS files equal to
release 1.3's hashes (8 of 8). The sign-off figures are those of release
1.3 in the tables below, and the analyses' figures are those of the run
record (run record Hand-off analyses, Release run). Nothing is on the
pending list.

The analyses' bounds are not the specification's targets; their misses
are findings for the chip team and later changes:

- Functional setup at ss_n40C_1v60 misses by 1.087 to 1.095 ns on every
  revision, in the complex multiplier's final sum (172 to 176
  endpoints). A faster adder or a pipeline stage in the RTL and a new
  layout would fix it. Transition and capacitance at that corner exceed
  the slow corner's limits on 5 to 1,101 pins.
- The crosstalk bound (coupling doubled for late arrivals, removed for
  early ones) misses functional setup at ss_100C_1v60 (down to
  -1.093 ns, memory port response path) and hold at both corners (down
  to -0.383 ns, mostly from the clock trees).
- Three clock nets exceed the derated RMS limit on their narrowest met2
  wire (1.181 worst) in a bound that puts the whole net's current on
  that wire. The grid (0.586 worst) and the other nets (0.493 worst)
  are within the limits.
- No glitch analysis was made: no installed tool has a noise engine.
  The timer's own coupling factor acts as one for any value above zero,
  so the bound reads doubled and removed copies of the SPEF instead.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` (through ``.ci/run``) passed on a clean checkout of 113a031
with the locked files beside it and an empty HOME, in 309 s (5 min
9 s), with the analyses scripts' tests (tests/test_analyses.py, 11
tests) in it.

Release 1.3
-----------

Release 1.3 is commit 9c36975. It adds a per-channel mute. The host
register MUTE at 0x001C takes a channel out of a running scan (its stream
samples carry zero data and its gate stays low) without stopping the
others or rewriting the event table, and keeps its value through a reset
of either domain alone (specification, Channel mute).

Both revisions of release 1.2 get the mute as a metal-only fix on their
spare cells, and the sources of release 1.2 stay as they are. eco/mute
holds the RTL, model and case patches that make applies to a copy under
build/mute, the mapping onto 107 spares (eco/mute/spares.tsv) and the
scripts that rewire each revision's routed database and route only the
160 nets whose pins change (``make mute-fix``, run record Channel mute).
Cells, places, clock tree, pins, outline, via4 and met5 are those of
release 1.2.

Status
~~~~~~

Both revisions with the mute pass the whole sign-off. The recorded runs
gave SIGNOFF PASS rfseq_mute and SIGNOFF PASS rfseq_qual_mute (30 checks
each, their frozen checks included), and every own check of the fix
passes on both (make mute-checks-base, mute-checks-qual, mute-bench,
mute-bench-fails). The figures in the table below come from those
recorded runs on the fixed layouts built at 8 threads from commit 8e7ef29
(run record Channel mute, Figures).

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` was run on a clean
checkout of 9c36975 with the locked files beside it. It built the two
revisions of release 1.2 from their unchanged sources and the two fixed
revisions, and ended in SIGNOFF PASS on all four (rfseq 30 checks,
rfseq_qual, rfseq_mute and rfseq_qual_mute 31 each) with every own check
passing, in 104 min (103 min 54 s). It gave the same figures as the
recorded runs (run record Channel mute, Release run). The commits after it
change documents and the way ``.ci/run`` installs pytest, and make the
fix's own-check targets (make mute-checks-base, mute-checks-qual) depend
on the hand-off SPEF that their clock report reads, which ``make signoff``
builds first anyway. Nothing is on the pending list.

Before commit 9c36975, a ``make signoff`` given two settings on its
command line (such as ``SIGNOFF_ARGS=--release NUM_CORES=8``) builds the
same layout again in some of its sub-makes, because make hands the
settings on in reverse order and the stamps then read as changed. The
databases come out the same and only time is lost (run record Channel
mute, Release run).

Fixed revisions
~~~~~~~~~~~~~~~

.. list-table:: Revisions with the mute (recorded sign-off runs and own checks on the layouts of 8e7ef29)
   :header-rows: 1

   * - target
     - specification
     - base with the mute
     - qualification with the mute
     - run
   * - setup, ss_100C_1v60, 12.5 ns and 25 ns, 5% OCV
     - slack at least 0
     - 0.771 ns (func), 1.262 ns (shift)
     - 0.768 ns (func), 1.258 ns (shift)
     - sign-off, slack
   * - hold at every corner
     - slack at least 0, with 0.04 ns (base) or 0.06 ns (qualification)
     - 0.095 ns (ff_n40C_1v95)
     - 0.074 ns (ff_n40C_1v95)
     - sign-off, slack
   * - core-net transition
     - 1.5 ns (base), 1.0 ns (qualification)
     - met
     - met (the port net seq_time[37], which the ECO left at the limit, is
       kept clear of the fix's wires)
     - sign-off, electrical
   * - port budgets, skew at the port registers
     - met (0.25 ns between the clock ports)
     - met, 0.121 ns
     - met, 0.120 ns
     - sign-off, slack and clocks
   * - static IR drop (estimate)
     - at most 3%
     - 0.96% (17.3 mV)
     - 0.96% (17.3 mV)
     - sign-off, ir
   * - computed power at the workload (estimate)
     - goal 26.77 mW
     - 23.25 mW (release 1.2: 23.21 mW)
     - 23.26 mW
     - sign-off, power and goals
   * - hold buffers
     - under 8% of cell area
     - 0.61%
     - 0.61%
     - make mute-checks-base, mute-checks-qual
   * - clock tree spread, domains (own check, slow corner)
     - under 0.5 ns, domains within 0.25 ns where they meet
     - core_clk 0.343 ns, host_clk 0.144 ns, domains 0.034 ns apart (host
       tree 0.03 to 0.07 ns later than in release 1.2, from the new wires'
       coupling to held clock wires)
     - core_clk 0.339 ns, host_clk 0.144 ns, domains 0.036 ns apart
     - clock report in make mute-checks-base and mute-checks-qual, as both
       release runs give it
   * - die, cells and places
     - as release 1.2
     - frozen check passes: no cell added, removed, resized or moved, 160
       nets rerouted (goal at most 160)
     - the same
     - sign-off, frozen and goals
   * - masks
     - via4 and met5 unchanged
     - frozen layers via4 and met5 pass. Changed: li1 (landing shapes of the
       new mcon vias), mcon, met1, via, met2, via2, met3, via3 and met4
     - the same
     - sign-off, frozen, and the fix's masks_changed.txt
   * - DRC, LVS, antennas, routing
     - clean
     - 0 DRC markers, LVS clean, no antenna violation, 0 router markers
     - the same
     - sign-off, drc, lvs, antenna, routing
   * - function
     - the mute cases and the locked bench
     - equivalence with the patched RTL (sign-off and own check), mute cases
       at gate level, scan shift through all eight chains, coverage 100%
       lines, mutants 93.3% and 95.0%
     - equivalence, mute cases at gate level and scan shift pass
     - sign-off, equiv, coverage and mutants, and the own checks above

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` passed in 6 min 21 s (59 tests) on a clean checkout of
commit 0ff5e09 with the locked files beside it, an empty HOME and the
default 8 threads. Where the system's Python refuses pip, ``.ci/run``
takes pytest and numpy from apt. Run with the system's PATH alone on the
same sources, it installed python3-pytest and passed in 6 min 13 s.

Open items
~~~~~~~~~~

- Reach is uneven at the macros' outer edges. The memory port's address
  registers in the strip south of the banks are up to 663 um from a spare
  flop, because no tile there holds 8 registers (run record Spare cells,
  Built).
- The router's routed evening-out of the clock tree is still not the same
  from one start to the next. On copies of release 1.1's database the new
  hook gave core spreads of 0.312 to 0.359 ns (run record Spare cells,
  Clock tree).
- The worst functional setup path moved to the complex multiplier
  (0.774 ns, its capture register clocked 0.31 ns before its launch
  register). Release 1.1's was the interpolator's adder at 0.946 ns (run
  record Spare cells, Worst paths).
- The fix holds every clock wire, but its new wires run beside some of
  them. 56 clock nets gain coupling (the host trunk net
  clknet_2_0_0_host_clk 24 fF), and the host tree arrives 0.03 to 0.07 ns
  later than in release 1.2 (spread 0.144 against 0.099 ns, domains
  0.034 against 0.074 ns apart). Hold passes, and the routing halo does
  not yet cover clock nets (run record Channel mute, Figures).
- A fix reroutes each changed net whole, so 18 existing nets that gain or
  lose a pin leave met4, and met4 and via3 are among the masks that the
  mute changes. Routing only the new branch of such a net is not done
  (run record Channel mute, Layout).
- The spare gates are size 1 and the groups stand about 260 um apart, so
  the mute needed buf_8 and inverters on every net between groups, and
  the qualification's 1.0 ns limit left little room (run record Channel
  mute, Attempts). 739 spares are left.
- The SRAM wrapper relies on the core reset clearing every select's
  driver. Its unit bench fails when a select is held active through the
  end of a core reset (specification, SRAM clock gating).
- The block carries no metal fill. The kit's whole-die maximum density
  rules pass. Its windowed minimum density rules were stopped at a
  30-minute limit in release 1.0 and are left to the chip's fill
  (integration notes, Metal fill).
- Three mutants survive that nothing at a port or register shows. Two are
  in the bank crossbar: an extra read of bank 6 at every first fetch,
  which also holds off that bank's other requests for the cycle, and a
  fixed priority in place of round-robin at bank 0. Either can only delay
  a fetch, and no delay that contention causes makes a sample late, so
  the interface description leaves the order of service and unused bank
  reads free (section Choices not seen at the ports). The third is a lost
  reset of the memory port's capture flag, which lets its read-data
  register load once more in the first cycle of a core reset. Every
  memory read loads that register again before its response.
- Gates enabled in the selected cycle alone pass all twelve runs of the
  block's bench (tried on a copy with
  tests/cases/sram_gating/selected_cycle_only.patch). Only the SRAM gating
  bench (make sram-gating) catches that fault, and the sign-off's mutant
  check does not run that bench (run record SRAM clock gating: estimate,
  RTL and unit bench).
- The equivalence checker runs in mode settled, because the reference
  holds don't-care defaults of the event engine's address selects
  (document Tools, section Notes).
- The router reads most nets up to 13% faster than the sign-off does, so
  the ECO repairs transition to 0.85 ns against the 1.0 ns limit. A few
  nets with long parallel runs it reads far faster (0.762 against
  1.098 ns on one in release 1.2's first ECO, which failed the sign-off's
  electrical check with two such nets). The ECO now lists the nets that
  an extraction of the sign-off's kind (the open tool's, with the same
  rules) reads over 0.95 ns after its first pass, and makes their drivers
  stronger in a pass of its own. Two input port nets, which the ECO keeps
  from repair, read 0.98 and 1.00 ns there (run records Qualification ECO
  and Spare cells, Qualification revision).
- The sign-off's size check notes 26,785 cells against the limits'
  ceiling of 74,000 (twice the planned 37,000). The specification
  corrects the planned size to the measured count, and no logic is added
  to reach a size (section Sizing, and run record TAPS sizing at first
  synthesis).

Release 1.2
-----------

Release 1.2 is commit 85d4461, and its layout inputs are those of the
candidate 74a11b0. It puts 846 spare cells in 47 groups into the base
layout, so that a later fix to either revision can be a metal-only change
(specification, Spare cells). The function, the testbench, the outline,
the macro and pin placement and every target of release 1.1 stay. The
routed evening-out of the clock tree now judges each clock on its own,
and the host tree is trimmed back to its offset afterwards.

doc/spares.png marks the spare cell groups on the routed layout of the
base revision of release 1.2 (``make spare-report`` draws it).

Status
~~~~~~

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of 85d4461,
with the locked files beside it, ended in SIGNOFF PASS on both revisions
(30 and 31 checks) with every own check passing, in 76 min (76 min 18 s,
run record Spare cells, Release run). The figures below come from the
layout of release 1.2 built at 8 threads: the recorded sign-off runs of
both revisions (runs/signoff.csv) and the project's own checks on each,
in the run record Spare cells. The release run gave the same figures.
Nothing is on the pending list. The RTL is frozen at commit 0c55a79.

Base revision
~~~~~~~~~~~~~

.. list-table:: Base revision of release 1.2
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - setup, core 12.5 ns, host 25 ns, ss_100C_1v60 with 5% OCV
     - slack at least 0
     - 0.774 ns (func), 1.272 ns (shift), TNS 0
     - sign-off, slack
   * - hold with 0.04 ns uncertainty, all corners
     - slack at least 0
     - 0.093 ns (ff_n40C_1v95), 0.190 ns (tt), 0.467 ns (ss)
     - sign-off, slack
   * - port budgets (seq 6.25, stream 5.0, gates 6.5, AXI4-Lite 11 ns)
     - met
     - met in every mode and corner. Port registers within 0.124 ns of the
       mean clock arrival
     - sign-off, slack and clocks
   * - clock tree: spread over the registers, domains, SRAM capture
     - 0.5 ns, 0.25 ns, no register before its macro's (gated) clock pin
     - core_clk 0.344 ns (spares included), host_clk 0.099 ns, domains
       0.075 ns apart, every capture register at least 0.305 ns after its
       macro
     - make check-clocks-routed
   * - spare cells
     - at most about 8,000 um2 with their clock buffers, every input tied,
       every output open, flops clocked by their domain and on the chains
     - 47 groups, 846 cells, 7,468 um2 and 156 um2 of clock buffers (1.83%
       of the standard cells). Each register within 663 um (core, 95%
       within 221 um) and 152 um (host) of a spare flop of its domain.
       Report passes
     - make spare-report
   * - event-to-first-sample latency, rate per channel
     - at most 24 cycles, equal on every channel, 10 MS/s
     - 24 cycles in every run, spread 0, 10.000 MS/s
     - sign-off, bench
   * - utilization (cells, taps and macros over the core)
     - 48%, floorplan check's ceiling 49%
     - 48.82% routed (48.75% in release 1.1)
     - sign-off, placement, and make check-floorplan-routed
   * - outline
     - rectangle, at most 2:1, die area at most 6,910,000 um2
     - die 3053.0 x 2260.3 um (6,900,802 um2), 1.35:1, as release 1.0
     - sign-off, placement and goals
   * - static IR drop per rail, 5 mW per macro (estimate)
     - 3%
     - 0.96% (17.3 mV), fed at the met5 straps' ends on the north and
       south edges
     - sign-off, ir
   * - power at the workload (estimate)
     - goal 26.77 mW on computed power
     - computed 23.2 mW, power_mw 73.2 mW with the fixed 50 mW
     - sign-off, power and goals
   * - hold buffers
     - under 8% of cell area
     - 0.61% (397 buffers)
     - make hold-buffers
   * - cells
     - about 37,000 (an estimate)
     - 26,798 synthesized cells (26,785 without buffers and ties) at TAPS
       = 6. 34,869 placed cells with the spares, tree, repair and hold
       buffers
     - sign-off, size, and make eco-changes
   * - scan shift, equivalence
     - every chain shifts, placed netlist equal to the RTL
     - all eight chains (936, 913, 917, 916, 922, 912, 931 and 416 flops,
       spares included), EQUIVALENT
     - make scan-shift-routed, make equivalence
   * - DRC, LVS, antennas, routing
     - clean
     - 0 DRC markers, LVS clean, no antenna violation, 0 router markers
     - sign-off, drc, lvs, antenna, routing
   * - coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100% lines, 99.6% branches, 28 of 30 and 19 of 20 mutants caught
     - sign-off, coverage and mutants
   * - equivalence, gate-level runs, crossings, structure
     - pass
     - pass, the spares included
     - sign-off, equiv, rtl, gatesim, crossings, structure

The clock report of the release run of 85d4461 read the domains 0.074 ns
apart on the base and 0.073 ns on the qualification revision (run record
Spare cells, Release run).

Qualification revision
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Qualification revision of release 1.2
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - instances touched by the ECO, spares
     - at most 3% of the base's placed instances, no spare used or moved
     - 218 (0.63%): 100 added, 110 resized and 8 moved only, of 34,869.
       All 846 spares at their places, tied and open. The sign-off's frozen
       check reports cells_moved 23, because it also counts the 15 resized
       cells that moved, which make eco-changes counts as resized
     - make eco-changes, make spare-report-qual
   * - logic, clock tree, pins, pin order, outline
     - as the base
     - unchanged, every frozen and spare cell locked in place
     - sign-off, frozen
   * - core-net transition
     - 1.0 ns
     - no violation, clock nets included. The ECO's coupled pass takes the
       nets that the sign-off's kind of extraction reads over 0.95 ns
     - sign-off, electrical
   * - setup, ss_100C_1v60
     - slack at least 0
     - 0.773 ns (func), 1.272 ns (shift)
     - sign-off, slack
   * - hold with 0.06 ns uncertainty (0.31 ns between the clocks)
     - slack at least 0
     - 0.073 ns (ff_n40C_1v95), 0.170 ns (tt), 0.360 ns (ss)
     - sign-off, slack
   * - clock tree spread, domains
     - 0.5 ns, 0.25 ns
     - core_clk 0.342 ns, host_clk 0.099 ns, domains 0.073 ns apart (the
       tree is the base's, and the wires beside it moved)
     - make check-clocks-qual
   * - hold buffers
     - under 8% of cell area
     - 0.61%
     - make hold-buffers-eco
   * - equivalence with the RTL, scan shift
     - pass
     - EQUIVALENT, all eight chains shift
     - make equivalence-eco, make scan-shift-eco
   * - DRC, LVS, antennas, routing, IR drop
     - clean, 3%
     - 0 DRC markers, LVS clean, no antenna violation, 0 router markers,
       IR drop 0.96% (estimate)
     - sign-off

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Power of the base revision at the workload (estimates from the sign-off's power check in the recorded run of each release)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - computed power of cells and macros' views (goal 26.77 mW)
     - 66.1 mW
     - 22.6 mW
     - 23.2 mW
   * - of which the spare cells
     - none
     - none
     - 0.33 mW (their flops' clock pins, leakage 4 nW)
   * - power_mw, as the sign-off reports it
     - 116.1 mW
     - 72.6 mW
     - 73.2 mW
   * - of which the limits' fixed 5 mW for each macro
     - 50.0 mW
     - 50.0 mW
     - 50.0 mW
   * - static IR drop, worse rail
     - 1.41% (25.4 mV)
     - 0.95% (17.1 mV)
     - 0.96% (17.3 mV)

The limits' 5 mW a macro is the requirements' assumption for the static
IR analysis, which the sign-off also adds to power_mw for every macro
whatever its clocks do. The computed power is what follows the design.
The run record SRAM clock gating: estimate gives the SRAM gating's
estimate, its correction and the power by group, and the run record Spare
cells gives the power of the spares.

Release 1.1
-----------

Release 1.1 is commit 97dad7c. It gates the clock of each SRAM port, so
that a macro port is clocked only in its selected cycles, the cycle after
each, and core reset (specification, SRAM clock gating).

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of it ended
in SIGNOFF PASS on both revisions (30 and 31 checks) with every own check
passing, in 98 min (run record SRAM clock gating: estimate, Release run).
Its first candidate, commit a230fd7, failed the release bars on one item
alone, a power goal of 27.06 mW on the sign-off's power_mw. That goal lay
under the fixed 5 mW a macro (50 mW) that the sign-off adds to that figure
whatever the clocks do. The goal now bounds the power that follows the
design (computed power, 26.77 mW), from a corrected estimate (run record
SRAM clock gating: estimate, Corrected estimate and Power goal).

Release 1.0
-----------

Release 1.0 is commit 1bdf5fb. ``make signoff`` with the release bars
(``SIGNOFF_ARGS=--release``, eight threads) from a clean clone of it
rebuilt both revisions and ended in SIGNOFF PASS rfseq (30 checks) and
SIGNOFF PASS rfseq_qual (31 checks) with every own check passing, in
1 h 35 min (run record Closure of the base revision, One sign-off from a
clean checkout). Its files equal the locked bench, test cases and limits,
so the sign-off's lock check passes on a checkout of it with the lock
beside it.
