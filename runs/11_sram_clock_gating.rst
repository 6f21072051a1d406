SRAM clock gating: estimate
===========================

Release 1.0 (commit 1bdf5fb) draws 116.1 mW at the workload, 94.4 mW of it in the ten macros
(09_base_closure, whole sign-off on the release layout). Every port of every macro is clocked on every
core cycle, and the SRAM view charges the same energy on each clock edge whether the port is selected
or not. Release 1.1 gates each port's clock. This record gives the estimate that was written before the
RTL changed, its correction, and the power goal taken from the corrected estimate.

Rule that the estimate counts
-----------------------------

A port's clock runs in a cycle in which the port is selected, in the cycle after it, and in every cycle
of core reset (specification, SRAM clock gating). The second cycle lets the macro register an inactive
select before its clock stops, which turns off the word line that the selected cycle left on.

Cycles counted
--------------

``make sram-activity`` runs the bench's workload run on the RTL of release 1.0 with a counter bound
into each SRAM wrapper (``tb/sram_activity.sv``; the bench itself is unchanged). The run lasts 25,771
core cycles, 10 of them in core reset. Port 0 is the host's read and write port, port 1 the playback
read port.

The first estimate, below, scaled each port from all of release 1.0's macro figure, 94.4 mW over
twenty ports clocked on every cycle, that is 4.72 mW a port. It is superseded by the corrected estimate
that follows it, because 50 mW of the 94.4 mW is the limits' power.macro_mw, 5 mW for each macro, which
the sign-off adds to every macro whatever its clocks do. Both are kept for the record, beside the
measured figure.

.. list-table:: Cycles counted and the first estimate (superseded)
   :header-rows: 1

   * - macro
     - port 0 selected
     - port 0 clocked
     - port 0 estimate
     - port 1 selected
     - port 1 clocked
     - port 1 estimate
   * - u_bank0
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 214
     - 329 (1.277%)
     - 60.3 uW
   * - u_bank1
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 346
     - 465 (1.804%)
     - 85.2 uW
   * - u_bank2
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 262
     - 375 (1.455%)
     - 68.7 uW
   * - u_bank3
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 244
     - 353 (1.370%)
     - 64.7 uW
   * - u_bank4
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 238
     - 345 (1.339%)
     - 63.2 uW
   * - u_bank5
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 224
     - 325 (1.261%)
     - 59.5 uW
   * - u_bank6
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 220
     - 317 (1.230%)
     - 58.1 uW
   * - u_bank7
     - 36
     - 82 (0.318%)
     - 15.0 uW
     - 198
     - 281 (1.090%)
     - 51.5 uW
   * - u_event
     - 96
     - 202 (0.784%)
     - 37.0 uW
     - 126
     - 220 (0.854%)
     - 40.3 uW
   * - u_weight
     - 96
     - 202 (0.784%)
     - 37.0 uW
     - 216
     - 292 (1.133%)
     - 53.5 uW

The twenty ports together came to 0.80 mW in the first estimate, against 94.4 mW clocked on every
cycle. The clocked count is about 1.4 times the selected count on the playback ports and about 2.2
times on the host ports, because their selects come singly rather than in runs, and every one needs the
cycle after it.

Corrected estimate
------------------

The views' share of release 1.0's macro power is 44.37 mW over twenty ports, 2.22 mW a port clocked on
every cycle. Scaled by each port's clocked cycles in the table above:

.. list-table::
   :header-rows: 1

   * - macros
     - port 0, each
     - port 1
   * - u_bank0 to u_bank7
     - 7.1 uW
     - 28.3, 40.0, 32.3, 30.4, 29.7, 28.0, 27.3, 24.2 uW
   * - u_event
     - 17.4 uW
     - 18.9 uW
   * - u_weight
     - 17.4 uW
     - 25.1 uW

The twenty ports come to 0.38 mW. The macros' leakage does not follow the clock and is counted apart,
0.018 mW a macro (0.18 mW for ten, from the recorded run of release 1.1); the 44.37 mW of release 1.0
holds that leakage too, so the corrected estimate counts it twice, by 0.18 mW.

.. list-table:: Macros at the workload with the ports gated
   :header-rows: 1

   * - figure
     - mW
   * - first estimate, ports (superseded)
     - 0.80
   * - corrected estimate, ports
     - 0.38
   * - corrected estimate, ports and leakage
     - 0.56
   * - measured, release 1.1 (views and leakage, recorded run)
     - 0.55

The per-edge energy of the view alone gives about half of the first estimate's figures, which is the
corrected estimate.

Power goal
----------

The goal bounds the power that follows the design at the workload, the sign-off's internal, switching
and leakage power (figure computed_power_mw), in signoff/rfseq_common.toml for both revisions. It leaves
out the limits' power.macro_mw, which the sign-off adds to power_mw as a fixed 50 mW; that figure is
reported but not bounded.

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - source
   * - everything outside the macros
     - 21.7
     - release 1.0, 116.1 mW less 94.4 mW of macros
   * - the twenty macro ports, gated
     - 0.38
     - the corrected estimate
   * - the macros' leakage
     - 0.18
     - 0.018 mW a macro
   * - the twenty new clock gates
     - 0.05
     - 2.2 uW each, the figure of release 1.0's capture gates, which are also clocked on every cycle
       and seldom enabled (sign-off power report, typical corner)
   * - sum
     - 22.31
     -
   * - goal: sum plus 20%
     - 26.77
     - under the ceiling of 40 mW

The first goal, 27.06 mW on power_mw (the first estimate's 22.55 mW plus 20%), was set before the RTL
changed. No layout could meet it, since power_mw cannot fall under the fixed 50 mW; release 1.1's
candidate (commit a230fd7) failed the release bars on that goal alone.

Per macro, the corrected estimate is 0.06 mW at the workload, against the 5 mW per macro that the IR
analysis assumes (requirements, memories). Release 1.0 measured 9.4 mW per macro under the sign-off's
power figure, 4.4 mW of it from the view.

RTL and unit bench
------------------

The SRAM wrapper routes clk0 and clk1 of its macro through a clock gate each (commit 0c55a79), enabled
by ``select | selected last cycle | core reset``; port 0 has a new register of its own select. The
bench of release 1.0 passes unchanged on it (sign-off bench check, 16 of 16 items). The mutant check
drew 30 mutants and 20 control mutants as before and caught 28 and 19; the survivors are the three of
release 1.0, and no mutant of the new gating survived in that draw. Gates enabled in the selected
cycle alone, however, pass all twelve runs of the block's bench in the simulator (a copy of the RTL
with ``tests/cases/sram_gating/selected_cycle_only.patch``), because the macro's model acts on clock
edges alone and a clock stopped after a selected edge changes nothing there. The unit bench below
catches that fault; the sign-off's mutant check runs the block's bench only.

``make sram-gating`` runs the wrapper alone and checks at the macro pins that every selected edge is
followed by an edge that registers an inactive select, across random core resets (64 of them right
after a selected cycle, 45 inside a run of selects), in shift with random selects and writes, and with
test_mode switching every cycle; that no select is registered under test_mode and both macro clocks
then run on every edge; and that reads on both ports return what was written. Seed 1, 4,000 cycles:
1,348 selected edges on port 0 and 1,332 on port 1 checked, no error; seeds 2 to 8 pass too. On a copy
whose gates open in the selected cycle alone (``make sram-gating-fails``) the bench fails with
``ERROR port 0 clock stopped at 131.250 ns after the selected edge at 118.750 ns``. A select held
active through the end of a core reset also fails it (``SRAM_GATING_ARGS=+select_in_reset``, 17
errors); in the block the core reset clears both selects' drivers, and the specification states that
the wrapper relies on it.

Gate enables before the tree
----------------------------

``make gate-enables`` times the twenty gate enables at ss_100C_1v60 on the placed layout, with
estimated wires and ideal clocks, before the tree is built. On the placement of release 1.1 (in the
release run) the worst enable path comes through the core reset: ``u_core_reset_sync.second`` through
the test_mode bypass mux and the buffers of the reset net to ``u_bank2.u_macro_gate1``, with 3.986 ns
of slack against the gate's setup of about 0.45 ns. The worst path from a select starts at the memory
port, ``u_memory_port.select0[7]`` to ``u_bank7.u_macro_gate0``, with 7.019 ns; the crossbar's bank
selects reach their gates with 9.148 ns or more. The first placement with the gates, one row lower,
gave 3.585 ns and 6.838 ns on the same paths' kinds. Once the tree is built, each gate is clocked from
its leaf, ahead of the macro pin that it drives by the gate's own delay; the sign-off's slack check
times the enables there on the routed layout.

Clock tree
----------

Each port's gate stands beside the macro's clock pin and drives nothing else. Its leaf buffer drives
the gate and the port's capture gate. The figures are the project's clock report on the routed layout
at ss_100C_1v60 with the hand-off SPEF (``make check-clocks-routed``), each from a run at 8 threads.

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk spread
     - host_clk spread
     - core less host where they meet
     - evening-out on routed wires
   * - leaves as in release 1.0 (beside the pin unless the capture gate is over 800 um away), 822 rows
     - 0.553 ns (fails 0.5)
     - 0.188 ns
     - 0.150 ns
     - round undone
   * - every leaf halfway between the two gates, 822 rows (trial)
     - 0.275 ns
     - 0.063 ns
     - 0.018 ns
     - four rounds kept
   * - every leaf halfway, outline frozen at 823 rows
     - 0.366 ns
     - 0.170 ns
     - 0.153 ns
     - round undone
   * - the same with the port nets kept from repair (release 1.1)
     - 0.405 ns
     - 0.166 ns
     - 0.134 ns
     - round undone

With leaves beside the pins, the host ports' capture registers sat behind long leaf-to-gate wires and
came 0.25 ns after the rest of the tree (u_bank2 port 0 at 4.01 ns against a median of 3.57 ns). Halfway
leaves balance the two wires. The outline row that the frozen floorplan puts back moves every cell, and
keeping the port nets from repair changes the repair ahead of the tree; each moved the spread by 0.04 to
0.09 ns. In both 823-row runs the layout tool's routed evening-out round lowered the core spread but
raised its own measure of skew across the two domains (from 0.399 to 0.589 ns, and from 0.391 to 0.724
ns), and was taken back. The specification limits the two domains' mean latencies where they meet
(0.25 ns), not that measure, but the tool judges a round by it. So, as in release 1.0, a small change
ahead of the tree moves the spread by up to 0.1 ns; the margin of release 1.1 is 0.095 ns (0.083 ns in
release 1.0).

In release 1.1 the core spread is set by the host port's capture registers of u_event (3.855 ns, the
latest, behind the port's capture gate) against the wrappers' select registers (``u_bank5.read1``,
``u_bank0.selected0``, 3.449 to 3.473 ns, the earliest), which the tree puts beside the macros. Every
capture register is clocked at least 0.324 ns after its macro's gated pin. No clock net is over 1.0 ns
at the slow corner: the ECO's starting list on the base holds signal nets only, and the qualification
revision's electrical check passes with clock nets included.

Power and IR drop
-----------------

Both figures are from the sign-off's power check at the workload, at its typical corner, on the routed
base revision: release 1.0 from its recorded run on the release layout (commit 1bdf5fb), release 1.1
from the recorded run of this release (``signoff run signoff/rfseq.toml --record``, whose figures are in
runs/signoff.csv). ``scripts/power_groups.py`` splits the sign-off's per-instance table into the groups
below; each macro's figure from its view is split between its ports by their clock pins' toggle rates,
since the view charges the same energy on every edge of either port (release 1.0's table was read by the
same script while that run's output was at hand; it is not kept).

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - macros, port 0 (host), from their view
     - 22.18
     - 0.14
   * - macros, port 1 (playback), from their view
     - 22.18
     - 0.42
   * - clock network (tree, SRAM leaves, clock gates)
     - 8.13
     - 8.59
   * - registers and latches
     - 9.28
     - 9.32
   * - other logic (fill, tap and decap cells included)
     - 4.29
     - 4.17
   * - computed power (internal, switching, leakage)
     - 66.07
     - 22.64
   * - the limits' power.macro_mw, 5 mW for each of ten macros
     - 50.00
     - 50.00
   * - power_mw, as the sign-off reports it
     - 116.07
     - 72.64

The gates take the macros' own power from 44.37 mW to 0.55 mW (leakage, 0.018 mW a macro, included);
the clock network, with its twenty new gates and a tree built again, draws 0.46 mW more.

Per macro, the sign-off counts 5.06 mW in release 1.1 (0.06 mW from the view at the workload and 5 mW
from the limits' power.macro_mw), against 9.44 mW in release 1.0 (4.44 mW from the view and the same 5
mW). Release 1.0's 9.4 mW a macro thus exceeded the 5 mW a macro that the IR analysis assumes; release
1.1's figure is the assumption itself with 0.06 mW on top. The static IR drop on the worse rail fell
from 1.41% (25.4 mV) to 0.95% (17.1 mV), against a limit of 3%.

The first estimate was wrong by the fixed part. It scaled each port from 94.4 mW over twenty ports,
4.72 mW a port, assuming that all of the macros' figure follows their clocks; 50 mW of it is the limits'
fixed 5 mW a macro, which no gating removes. The gated ports came out at 0.55 mW (leakage included)
against 0.80 mW in the first estimate and 0.56 mW in the corrected one. The computed power of 22.64 mW
meets the goal of 26.77 mW.

ECO starting list on the base of release 1.1
--------------------------------------------

``make eco-violators`` reads the routed base with the qualification SDC of each mode, at the slow corner
for transition and at the fast corner for hold, and now lifts each case analysis before it reads the
slews, so that nets a mode holds are listed with the rest; the timer propagates no slew through a net
that case analysis holds, so the earlier reading saw 0.0 to 0.2 ns on the test-enable pins that the
sign-off reads at about 1.2 ns.
On the base of release 1.1, in each mode:

- 36 nets over 1.0 ns at ss_100C_1v60 (992 pins), the worst ``_19651_`` at 1.211 ns, an or3b_4 that
  drives the 32 bits of a word over 335 um; most of the others are the same kind of and3_4 and or3_4
  selects and enables;
- two of the 36 held by ``test_mode = 0``: ``net7758`` (1.088 ns) and ``net7759`` (1.002 ns), buf_4
  drivers of the clock gates' test-enable pins over 1,142 and 1,317 um, which the old reading of
  propagated slews missed;
- no clock net;
- no hold end under zero at ff_n40C_1v95 with 0.06 ns (worst 0.056 ns on this reading).

The ECO repaired every listed net: the qualification revision's electrical check passes on the 1.0 ns
limit with clock nets and held nets included. On a committed case with one held net over 1.0 ns
(``tests/cases/eco/violators_held.*``) the list names it with the case that holds it, where the old
reading did not, and a missing SPEF stops the target (``make test-checks``).

Release candidate a230fd7
-------------------------

``make signoff SIGNOFF_ARGS=--release`` as one command on a clean clone of commit a230fd7, with the
locked files beside it and an empty build folder, at the default 8 threads: both revisions built from
synthesis, the hand-off views of both, both whole sign-offs with the release bars and every own check on
each. Wall time 80 min; the command ends with a non-zero status, because each sign-off run fails its
goals check on the one open item. The verdict lines:

.. code-block:: text

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 72.638 (at most 27.06) [open: the limits' power.macro_mw adds 5 mW ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rfseq (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 72.641 (at most 27.06) [open: the limits' power.macro_mw adds 5 mW ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL rfseq_qual (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Every other check of both runs passed, DRC (0 markers), LVS, antennas, routing, IR, slack in both
modes at all corners, electrical, clocks, frozen (qualification), bench, coverage, mutants, equivalence
and gate-level runs among them. The own checks all passed: on the base the floorplan check, hold buffers
(0.63%), the clock report (core 0.405 ns, host 0.166 ns, domains 0.134 ns apart), four-state outputs,
equivalence of the placed netlist (EQUIVALENT), scan shift through all eight chains, the SRAM gating
bench and the gate-enable report; on the qualification revision the ECO check (310 instances, 0.92%:
155 added, 141 resized, 14 moved; macros and supply wiring unchanged), hold buffers (0.63%), the clock
report (as the base), equivalence of the ECO netlist with the RTL of release 1.1 (EQUIVALENT) and the
scan shift.

.. list-table:: Release 1.1 against release 1.0 (whole sign-off, release bars, clean checkouts)
   :header-rows: 1

   * - figure
     - 1.0 base
     - 1.1 base
     - 1.0 qualification
     - 1.1 qualification
   * - setup WNS, func / shift, ss_100C_1v60
     - 0.554 / 3.836 ns
     - 0.946 / 1.334 ns
     - 0.553 / 3.836 ns
     - 0.946 / 1.287 ns
   * - hold WNS, ff_n40C_1v95
     - 0.059 ns
     - 0.069 ns
     - 0.040 ns (0.06 ns uncertainty)
     - 0.049 ns (0.06 ns uncertainty)
   * - power_mw / computed
     - 116.1 / 66.1 mW
     - 72.6 / 22.6 mW
     - 116.1 / 66.1 mW
     - 72.6 / 22.6 mW
   * - IR drop
     - 1.41%
     - 0.95%
     - 1.41%
     - 0.95%
   * - core_clk spread
     - 0.417 ns
     - 0.405 ns
     - 0.417 ns
     - 0.405 ns
   * - placed cells, utilization
     - 35,026, 48.76%
     - 33,760, 48.75%
     - ECO touched 417, 48.78%
     - 33,915 (ECO touched 310), 48.76%

Shift setup slack fell from 3.836 to 1.334 ns because the gates' enables hold the core reset, whose
raw pin test_mode selects in shift: the reset net's far ends at the SRAM gates are now the tightest
ends of its 12.5 ns maximum delay (record *Worst paths*). Functional setup rose with the tree that
release 1.1 built; its worst path is the interpolator's adder.

Release run
-----------

With the power goal on the computed power (corrected estimate above) and the pending list empty,
``make signoff SIGNOFF_ARGS=--release`` ran as one command on a clean clone of commit 97dad7c, with the
locked files beside it and an empty build folder, at the default 8 threads. Wall time 98 min (sign-off
runs of another layout shared the machine for part of it); exit status 0. The verdict lines:

.. code-block:: text

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 495 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq_qual: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions, with the same figures as the candidate's: floorplan
(utilization 48.75%), hold buffers 0.63%, clock report (core 0.405 ns, host 0.166 ns, domains 0.134
ns apart), four-state outputs, equivalence of the placed and the ECO netlists (EQUIVALENT), scan shift
through all eight chains, the SRAM gating bench, the gate-enable report, and the ECO check (310
instances, 0.92%). Nothing in the layout's inputs changed from a230fd7, and at the pinned thread count
the layouts came out equal: the sign-off's figures equal the candidate's (setup 0.946 ns, hold 0.069
ns and 0.049 ns, computed power 22.638 and 22.641 mW, power_mw 72.638 and 72.641 mW), and the record
check found runs/signoff.csv, recorded again on the main build's layouts, unchanged. Release 1.1 is
commit 97dad7c.
