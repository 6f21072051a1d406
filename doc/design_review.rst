Design review
=============

The plan was reviewed against the requirements before design work, and
again later from the plan and the requirements alone. Each row below is a
fault that the review showed with a concrete case, the fix taken into the
specification, and the testbench run (``+test=NAME``) or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - R1
     - A swap taken only at the next fire can never start playback. After
       reset the active half holds power-up contents, so record 0 either
       waits for a random start time or fires a random mask. A request
       before the last record drops the rest of the table, and one after
       it waits for a fire that never comes.
     - high
     - The engine is idle after reset and after a last record with no swap
       pending. A swap is taken at once while idle, else at the end of the
       table, and the engine goes on at record 0 of the new half.
     - first_start, swap_chain
   * - R2
     - Latency counted from a free-running slot counter varies by up to
       seven cycles with the phase of seq_start and changes after every
       core reset.
     - high
     - seq_load and seq_start restart the slot counter at slot 0. Latency
       is defined at the ports from the seq_start-aligned frame boundary
       and fixed at 24 cycles.
     - offsets (seq_start at all eight offsets), latency_cycles on every
       run, goals on its maximum and spread
   * - R3
     - A core reset alone cleared the active-half bit, so a half-written
       table became active and the host's next writes went into the table
       just played, with no error.
     - high
     - The active half is cleared only when both domains are in reset. A
       core reset alone cancels a pending swap and leaves the engine idle.
     - core_reset, host_reset
   * - R4
     - Rows of five macros fix the core at 3,775.5 um wide. At 48%
       utilization the die then exceeds 2:1 unless cells average about
       15.7 um2.
     - high
     - Two rows of four banks with the event table and weight memory in the
       band between them, about 3.03 mm wide.
     - the floorplan check in CI (outline and aspect) and the utilization
       at RTL freeze
   * - R5
     - The interpolator rounded without saturating. A full-scale step
       through a branch of [-205, 1229, 1229, -205] gives 36,047, which
       wraps to -29,489.
     - medium
     - The interpolator rounds and saturates to 16 bits.
     - saturation, the model's unit tests
   * - R6
     - A host write to the shadow half while a swap is pending can reach
       port 0 of the event table in the cycle in which port 1 reads the
       same row after the swap, which the macro does not define.
     - medium
     - Shadow writes are refused with SLVERR from the swap request until
       the swap is taken, and the swap waits for an empty write pipeline.
     - swap_chain
   * - R7
     - TAPS cannot bring the estimate of 30,200 cells to 37,000 within 3 to
       6, and steering TAPS by cell count sets the filter length by area.
     - medium
     - None. TAPS is the requirements' sizing parameter, each tap is a real
       filter tap, and the planned size is corrected if the count is still
       off at the end of the range.
     - cell counts for each TAPS in the run records
   * - R8
     - A flat CI run through global placement may overrun 20 minutes.
     - medium
     - None to the level plan. CI's time is measured on the full design.
     - CI time in the README
   * - R9
     - Not every port 1 pin faces the band. addr1[8:7] are on the bottom
       edge and addr1[6:2] and csb1 on the right edge, so the address runs
       320 to 420 um down each macro's east gap.
     - low
     - The floorplan reserves tracks in each east gap for the port 1
       address.
     - global-route congestion map of the gaps
   * - S1
     - Event A at T = 0 and B at T = 8 on all channels. B's first word
       arrives after channels 0 to 3 have used A's but before channels 4 to
       7 have. Replacing A on arrival plays B early on channels 4 to 7, and
       queueing B behind A's words plays it late.
     - high
     - Each fetcher keeps a two-entry queue of fired events. A channel
       switches, and drops the old event's words, only in its own slot of
       the frame after the new event's fire.
     - overlap
   * - S2
     - The host writes the last shadow word, then requests a swap, and the
       last record fires while the word is still in the write pipeline.
       The swap cannot be taken then, the engine is not idle either, and
       it hangs with every write refused.
     - high
     - Writes are refused from the request, and the swap arms only once the
       write pipeline is empty. A last record that fires before then leaves
       the engine idle, and the armed swap is then taken at once.
     - swap_chain
   * - S3
     - rst_n alone falls just before a clock edge while the host loads a
       shadow half. Flops that drive the SRAM clear inside its setup
       window, and the macro can write a wrong word. host_rst_n alone
       clears host flops that feed core registers without synchronizers.
     - high
     - Both internal resets are released synchronously to their clocks,
       and the host reset and the core reset behind the output stage are
       also asserted at a clock edge, so every reset edge that can meet a
       write is timed. Only the output stage is cleared asynchronously, by
       the one core synchronizer that also releases the rest of the core.
     - core_reset, host_reset, reset release bench (make reset-release),
       recovery and removal checks in sign-off
   * - S4
     - clk and host_clk arrive on separate ports. A core-to-host path
       repaired to zero hold slack fails if host_clk arrives 0.3 ns late,
       and block sign-off cannot see it.
     - medium
     - The ports may differ by at most 0.25 ns in either direction. The
       constraints add that to the setup and hold uncertainty between
       core_clk and host_clk, and the integration notes require it of the
       chip.
     - timing sign-off in mode func at every corner
   * - S5
     - A record whose start time has already passed waits 326 days for the
       counter to wrap under an equality compare, and plays at once at the
       wrong time under a greater-or-equal compare.
     - medium
     - A record whose start time is below the timebase at a frame boundary
       is skipped without RF or marker, sets the sticky LATE bit and still
       obeys its last-record bit. A duplicate start time is late.
     - late
   * - S6
     - A record that fires while other channels play leaves the gates
       undefined: its mask could blank channels in mid-pulse, and nothing
       said when a gate closes.
     - medium
     - A set mask bit starts its channel and opens its gate, a clear bit
       changes nothing. A gate closes after the channel's last filter-tail
       sample, and the marker lasts one frame.
     - overlap

Release 1.1 gates each SRAM port's clock. The review of that change's plan
found the two faults below, and both fixes were taken into the change before
its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - G1
     - A gate enabled only in the selected cycle stops the port's clock
       right after a selected edge. The macro drives its word line from
       the inverted clock ANDed with the registered select, and the gate
       rests low, so the row stays open until the port's next edge. A host
       write to the same row through the other port while SHADOW_BUSY is
       clear is then a same-row write during a read. The bench, the
       gate-level runs and equivalence act on clock edges only and would
       not see it.
     - high
     - Each gate is enabled in a selected cycle, in the cycle after it and
       throughout core reset, so every port registers an inactive select
       before its clock stops; port 0 gets a register of its own select
       for the write port.
     - SRAM gating unit bench (make sram-gating) at the macro pins across
       resets, shift and test_mode; seen failing with the selected cycle
       alone (make sram-gating-fails)
   * - G2
     - A power goal set from the macros' estimate alone bounds 0.8 mW
       while the block draws over 21 mW outside the macros, so every
       layout would miss it by more than 20 mW.
     - medium
     - The goal bounds the power that follows the design at the
       workload (computed_power_mw: internal, switching and leakage):
       release 1.0's power outside the macros (21.7 mW), the gated
       ports at 2.22 mW a port scaled by their clocked cycles (0.38
       mW), the macros' leakage (0.18 mW) and the new gates (0.05 mW),
       plus 20%, that is 26.77 mW, at most 40 mW. power_mw is not
       bounded, because the sign-off adds the limits' fixed 5 mW a
       macro to it whatever the clocks do.
     - the sign-off's goals check in both revisions of the release run
       of release 1.1 (run record SRAM clock gating, release run)

Release 1.2 designs spare cells into the base layout. The review of that
plan found five faults, each fixed in the plan before the layout changed
(specification, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - P1
     - A spare flip-flop with its clock pin tied is an unclocked register
       to the timer's setup check, which the sign-off's constraint check
       rejects.
     - high
     - Every spare flip-flop is a sink of its domain's clock port net,
       left free for the tree builder and counted in the tree's spread.
     - the sign-off's constrained and clocks checks in both revisions;
       the spare report (each flop clocked by its own domain); the
       project's clock report over every register, spares included
   * - P2
     - Spares without delay cells and diodes cannot close a metal-only
       fix's hold and antenna misses, since such a fix cannot add a
       cell.
     - high
     - Each group holds two dlygate4sd3_1 (about 0.36 ns each at the
       fast corner, over the 0.25 ns that a spare flop between two
       registers may need) and two diode_2.
     - the spare report's count by kind on the placed and routed
       layouts; run record Spare cells (plan)
   * - P3
     - Spare flip-flops off the scan chains fail the floorplan check's
       rule that every scan flip-flop is on a chain, and leave a fix's
       new state untested.
     - high
     - Each spare flip-flop is spliced into a chain of its own domain
       just ahead of a functional flip-flop, so no chain ends on a
       spare.
     - the floorplan check (every scan flop on a chain), the spare
       report (on a chain, no chain ending on a spare) and the scan
       shift through every chain, on both revisions
   * - P4
     - A fix that runs the qualification ECO again on a patched base
       touches other cells than the shipped ECO did, so the
       qualification revision would need new base masks while its own
       frozen check, which starts from the rebuilt base, still passes.
     - high
     - A fix is a script on each revision's released routed database,
       for the qualification revision the database after its ECO, with
       a sign-off configuration of its own whose frozen start is that
       database and whose keep holds base_layers.
     - the channel mute of release 1.3 (run record Channel mute): both
       fixes start from their revision's released database, the
       qualification ECO is not rerun, and each fix's frozen check
       passes against its own start
   * - P5
     - A budget of 1 to 2 points of utilization would break the
       floorplan check's ceiling of 49.0%.
     - medium
     - The budget is at most 8,000 um2 of placed cells, the spares'
       clock buffers included (1 to 2% of the placed standard cells,
       about 0.12 points of utilization).
     - the spare report (area, share, utilization) and the floorplan
       check on the routed base

Release 1.3 adds a per-channel mute to both revisions as a metal-only fix on
the spare cells. The review of that change's plan found five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - M1
     - MUTE at 0x0018 breaks the axi case of the locked bench, which reads
       and writes 0x0018 and expects DECERR and zero data; with a register
       there both answer OKAY and the write mutes channels 3 to 6.
     - high
     - MUTE is at 0x001C, which no locked case touches, decoded exactly,
       so 0x0018, 0x00FC and 0x0180 still answer DECERR.
     - the twelve locked runs on the patched RTL (make mute-bench), and
       mute_channel, which reads and writes those addresses with MUTE
       nonzero, on the patched RTL and on both fixed netlists
   * - M2
     - The bench allows twelve runs, all taken by the locked cases, and an
       extra bench does not count at a release, so a release run would
       never simulate a mute and a broken select would pass; a latency
       probe on a channel muted at its event fails the bench.
     - high
     - The four mute cases run as an extra bench of the same top in both
       fix configurations and as own checks of make signoff on the
       patched RTL and both fixed netlists. They are appended after the
       twelve runs in the generator, so the locked cases regenerate byte
       for byte, and the model puts no probe or rate window on a muted
       channel.
     - make mute-bench, make mute-checks-base and mute-checks-qual (gate
       level), make mute-bench-fails (a select from the previous channel
       and a clear by host reset alone are each caught)
   * - M3
     - Cleared by a host reset alone, as the other host registers are,
       MUTE would unmute a channel whose amplifier tripped when the host
       software restarts, and unblank would rise at the next event.
     - high
     - MUTE keeps its value through a reset of either domain alone and is
       cleared, synchronously, only while both are in reset, as the
       active half is. The spare flops' own reset pins stay tied.
     - mute_resets (core reset alone, host reset alone with a channel
       muted mid-pulse, then both); the fault host_reset_clears
   * - M4
     - Changing rtl/ makes make rebuild the base from the new RTL into a
       layout that was never shipped; the fix then starts from it, its
       frozen check against that same start still passes, and the
       release 1.2 configurations fail their rtl check.
     - high
     - rtl/, design.json, the model, the cases and the flow scripts stay at
       release 1.2. The patches in eco/mute are applied to a copy under
       build/mute, whose design.json the fix configurations name through
       their own common include.
     - make mute-fix, whose starts are the release 1.2 databases that
       make builds from the unchanged sources (the rebuilt base DEF equals
       release 1.2's), and the frozen checks of both fix configurations;
       the release run of release 1.3 (run record Channel mute, Release
       run), in which the release 1.2 configurations pass from the same
       unchanged sources, their rtl and record checks included
   * - M5
     - A plain incremental route moves neighbouring wires and the clock
       trunk; the frozen clock_tree check compares only cells, places and
       sinks, so a shifted tree offset or a net pushed back over 1.0 ns
       in the qualification revision would pass it and need a cell change
       to repair.
     - medium
     - Only the nets whose pins the fix changes are routed; every other
       net, clock nets included, is held as special wiring in a scratch
       session and the new wiring is spliced back. A goal caps
       nets_rerouted at the number of changed nets, and the frozen check
       holds via4 and met5.
     - goals and frozen of signoff/rfseq_mute.toml and
       rfseq_qual_mute.toml; the clock report on both fixed revisions.
       No clock wire moved, but the new wires add coupling to 56 held
       clock nets, and the host tree arrives 0.03 to 0.07 ns later
       (domains 0.034 against 0.074 ns apart); hold passes at every
       corner. A halo around clock nets is not yet part of the fix's
       routing (run record Channel mute, Figures).

Release 1.4 adds analyses of crosstalk, temperature and electromigration for the chip team and changes no
layout. The review of that plan found five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - H1
     - Timing each crosstalk effect alone is no bound. Doubling every clock net's coupling slows launch
       and capture branches together, so hold moves only by their difference, and core_clk and host_clk
       share no path inside the block, so one tree shifting against the other is never shown, though the
       mute fix moved the host trunk from 0.094 to 0.118 pF and the domains from 0.074 to 0.034 ns apart.
     - high
     - One session per mode and corner reads the maximum parasitics with coupling to other nets doubled
       and the minimum parasitics without it, clock reconvergence pessimism removal on. The timer's own
       coupling factor acts as one above zero, so the doubled and removed copies are written beforehand.
       Spread at the port registers and the domain offset are given as early and late ranges.
     - make analyses, crosstalk (run record Hand-off analyses, Crosstalk): the bound misses functional
       setup at the slow corner and hold at both corners on every revision, listed with their paths and
       neighbours; from release 1.7 both revisions end with a crosstalk pass against the bound, and make
       analyses fails when the bound's hold is past -0.38 ns (run record Crosstalk pass)
   * - H2
     - An RMS current from switched capacitance and toggle rate alone is an average: a 0.15 pF clock net
       at 1.95 V with 0.1 ns edges averages 23 to 47 uA but carries about 0.43 mA RMS, half of a 0.14 um
       met1 wire's limit. The layout tool's extraction read 41 fF where the sign-off's read 58 fF on one
       net, and the kit's limits hold at 90 C for a part signed off at 100 C.
     - high
     - Charge per edge and the driver's edge time from the timer at 1.95 V give average, RMS and peak
       current; the sign-off's extraction tool and rules; the limits derated to 100 C by Black's equation
       (Ea 0.9 eV, n 2, factor 0.680).
     - make analyses, em_grid and em_signal (run record Hand-off analyses, Electromigration): the grid
       meets the bar; every clock net meets it on the layouts of release 1.6 (run record Clock net
       currents), and make analyses fails when one does not (analyses/clock_em_check.py)
   * - H3
     - At -40 C the cells have about 32% more transition at 100 fF and 25% less maximum capacitance, so a
       timing run at the added corners fails the electrical items of the qualification revisions
       wherever the ECO left nets near 1.0 ns, whatever the slack; some arcs are 20 to 32% slower, so
       setup can miss; and make signoff passes SIGNOFF_ARGS, which the sign-off refuses with --only.
     - high
     - The slack items are read from report.json, not from the verdict; slew and capacitance at the new
       corners are findings against limits set at the slow corner only; the runs never take
       SIGNOFF_ARGS; a cold setup miss is fixed in the RTL in a later change.
     - make analyses, temperature (run record Hand-off analyses, Temperature): functional setup misses
       by 1.09 ns at ss_n40C_1v60 in the complex multiplier's sum; the specification states the range
       that the sign-off covers
   * - H4
     - Checks that fail only on a malfunction can never be seen failing on the planned bad inputs, which
       cause misses; checks that fail on a miss would make make signoff fail on the unchanged, passing
       layouts; and a test of the temperature runs would test the sign-off's own timing.
     - medium
     - make analyses is a target of its own, run after make signoff and outside its result. It fails only
       when an analysis cannot run and prints each bound met or missed. The crosstalk and
       electromigration scripts are seen reporting a miss on a bad input and failing on a malfunction;
       the temperature runs get no such test; misses go to the records and open items, not to pending.
     - make analyses-tests (run record Hand-off analyses, Checks)
   * - H5
     - No hashes of release 1.3's databases were recorded, and the record check allows 0.25 ns of slack
       drift, so "the same databases" could not be shown.
     - low
     - The four final DEFs and GDS files of release 1.3, built at 8 threads from a clean clone, are hashed
       into runs/layout_hashes.tsv before any change, the GDS with its write dates zeroed; make
       layout-hashes compares a build with them.
     - make layout-hashes and layout-hashes-fails; the release run of release 1.4 (run record Hand-off
       analyses, Release run)
