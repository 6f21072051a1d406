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

Placement rules tried
---------------------

The first trial placements, with earlier rules in the script, showed these faults in the spare report, and
each rule was changed before the layout was taken further:

.. list-table::
   :header-rows: 1

   * - trial
     - groups, area
     - what the spare report showed
     - change
   * - tiles of 40 cells outside macros with 20 um round them; each domain on the net that clocks most of
       its registers; second flop on host_clk wherever a host register lay within 600 um
     - 39, 6,197 um2
     - the 25 host spare flops sat on the output of ``u_host.u_capture_gate`` (50 flops against 14 on
       the root net); 17 of the 31 grid groups had a host flop, so 25 of 78 spare flops served 400 of
       6,769 registers and scan hops into them reached 585 um; no group in the strips beyond the bank
       rows (worst core register 812 um from a spare flop)
     - clock on the net of the domain's port; second flop on the other domain only where it holds a
       quarter of the registers within 300 um
   * - the same with 20 cells a tile
     - 45, 7,151 um2
     - still no group beyond the bank rows: the memory port's registers there lie within 20 um of the
       macros and were not counted
     - margin back to the 10 um halo; a tile counts with 8 registers as well
   * - 40 cells or 8 registers a tile, 10 um margin (built)
     - 47, 7,468 um2
     - two groups in the north strip; longest scan hop into a spare 469 um
     -

Built
-----

Figures from the layout of this release at 8 threads (spare report, ``make spare-report``; clock
report, ``make check-clocks-routed``; both also on the qualification revision).

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built
   * - groups
     - about 40
     - 47: 39 on the grid (two of them in the strip north of the banks) and 8 over units
   * - cells by kind
     - 18 a group
     - 94 sdfrtp_1 (78 on core_clk, 16 on host_clk), 94 nand2_1, 94 nor2_1, 47 a21oi_1, 47 o21ai_1,
       47 mux2_1, 47 xor2_1, 94 inv_2, 47 buf_8, 94 dlygate4sd3_1, 94 diode_2, 47 conb_1; 846 cells
   * - area
     - about 6,400 um2, at most 8,000 um2 with clock buffers
     - 7,468 um2, and 33 clock buffers of 156 um2 that drive spare flops alone: 7,625 um2
   * - share of the placed standard cells
     - 1 to 2%
     - 1.83% of 407,013 um2
   * - utilization
     - about 48.9%, at most 49.0%
     - 48.82% (release 1.1: 48.75%)
   * - reach, core_clk registers (6,369)
     -
     - to a spare flop: median 104 um, 95% within 221 um, worst 663 um
       (``u_memory_port.macro[0].address[7]``, in the strip south of the banks, where no tile holds 8
       registers); to a group: 104, 220, 675 um
   * - reach, host_clk registers (400)
     -
     - to a spare flop: median 42 um, 95% within 126 um, worst 152 um; to a group: 48, 132, 154 um
   * - scan chains
     - spares spliced, none at a chain's end
     - 936, 913, 917, 916, 922, 912, 931 flops (core), 416 (host); every spare flop inside a chain
       (floorplan check and spare report); scan shift passes through all eight on both revisions

The report passes on the routed base and on the qualification revision: every spare gate has each input
on a tie cell and its output open, every spare flop has D and RESET_B tied, is clocked by its own domain
and sits inside a chain, and all 846 listed spares are in the layout with their masters. The ECO check
finds all 846 spares at their base places and masters after the ECO.

Clock tree
----------

The layout tool's routed evening-out round judges clocks that paths join as one group, by the spread
over the registers of both trees ("between core_clk, host_clk, which paths join" in its log). On release
1.1's routed database one round kept without that judgement moved the trees as below (project clock
report, ss_100C_1v60):

.. list-table::
   :header-rows: 1

   * - clock
     - min / mean / max before (ns)
     - after one round (ns)
   * - core_clk
     - 3.447 / 3.582 / 3.850
     - 3.303 / 3.494 / 3.660
   * - host_clk
     - 3.675 / 3.775 / 3.841
     - 3.848 / 3.936 / 4.011

The round brings the core tree earlier as a whole and rebuilds the top of the host tree (its root
buffer is taken out), so every host register comes 0.16 to 0.17 ns later. Before the round the host
registers lay inside the core range, and the joint spread equalled the core spread (390.7 ps); after it
they lie above the core range, and the joint spread is 725.7 ps, so the round was undone. Whether a
round survived thus depended on where the host range happened to sit within the core range, which
is why release 1.1's core spread moved between 0.275 and 0.405 ns with small changes ahead of the tree.
Dropping -max_skew, raising it to 1.0 ns or judging by worst slack left the same undone round. Kept as
it is, the round leaves the two trees' means 0.428 ns apart where the domains meet, over the 0.25 ns
limit, so the tool's veto was right for that round.

The routed hook now parts the two clocks with a named clock group for the round alone, so each tree is
judged by its own skew, and afterwards removes or adds whole host pads (clkbuf_8, about 0.21 ns each)
until the offset of the two trees where the domains meet is back to its value before the round, within
0.15 ns (0.1 ns inside the limit), because hold across the domains was repaired for that offset. It
stops with an error if no whole number of pads meets that bound within three passes.

.. list-table:: The new hook on copies of release 1.1's routed database (project clock report, ns)
   :header-rows: 1

   * - start
     - core spread
     - host spread
     - means apart
   * - release 1.1 as built (round undone)
     - 0.402
     - 0.166
     - 0.136
   * - release 1.1's routed database
     - 0.334
     - 0.147
     - 0.112
   * - a new detailed route of its global route
     - 0.343
     - 0.147
     - 0.076
   * - host tree first made 0.46 ns early (a bad input)
     - 0.312
     - 0.166
     - 0.050
   * - the state after one kept round
     - 0.359
     - 0.148
     - 0.001

Those runs were scratch sessions, not the whole flow. Aiming the host at zero offset instead took hold
across the domains to 0.022 ns, and a repair then needed 1,162 hold buffers, so the hook aims at the
offset that the hold repair saw.

On the layout of this release (the whole flow at 8 threads) the first round is kept for both clocks
(core_clk 426.3 to 378.1 ps, host_clk 128.7 to 93.9 ps in the tool's measure), the second is undone for
the host tree alone, and the trim takes one of six host pads out (offset -0.004 ns aimed at). The project's
clock report then reads:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.2
   * - core_clk spread over every register, spares included
     - 0.5 ns
     - 0.405 ns
     - 0.344 ns
   * - host_clk spread
     - 0.5 ns
     - 0.166 ns
     - 0.099 ns
   * - core less host mean latency where the domains meet
     - 0.25 ns
     - 0.134 ns
     - 0.075 ns
   * - SRAM capture registers after their gated macro pin
     - after
     - at least 0.324 ns after
     - at least 0.305 ns after
   * - core_clk latency at the registers, earliest to latest
     -
     - 3.449 to 3.855 ns
     - 3.110 to 3.454 ns

The core spread is set by the port 0 capture registers of u_bank6 (``u_bank6.read_data0``, 3.454 ns,
the latest, behind the port's capture gate) against the output side of the datapath
(``u_channel_mux.gate_marker``, ``u_interpolator.out_i``, 3.110 ns, the earliest). The spare flops lie
inside the range: the earliest host_clk sinks are spare flops (3.161 ns), and no spare flop sets either
end of core_clk. With the spares in place the same layout with the old hook gave the same core spread
(its first round was kept there too) and domains 0.121 ns apart.

Power of the spares
-------------------

From the recorded sign-off run of the base at the workload (typical corner), split by
``scripts/power_groups.py``, which now counts cells named spare_* as a group of their own:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 (mW)
     - release 1.2 (mW)
   * - spare cells (846)
     - -
     - 0.325, all of it the internal power of the 94 spare flops' clock pins (3.5 uW a flop);
       leakage 0.004 uW
   * - clock network (the 33 buffers that drive spares alone among them)
     - 8.591
     - 8.846
   * - registers
     - 9.323
     - 9.315
   * - other logic
     - 4.171
     - 4.166
   * - macros' views
     - 0.555
     - 0.554
   * - computed power (goal 26.77 mW)
     - 22.638
     - 23.207

The spares add 0.57 mW, 0.33 mW at their flops' clock pins and 0.26 mW in the clock network that
reaches them. The static IR drop on the worse rail is 0.96% (17.3 mV, against 0.95% in release 1.1).

Worst paths
-----------

``make worst-paths`` and ``make worst-paths-qual`` on the layouts of this release (hand-off SPEF files,
8 threads), beside release 1.1's on the same reading (record *Worst paths*) and the sign-off's figures
from the recorded runs:

.. list-table::
   :header-rows: 1

   * - revision, check
     - release 1.1
     - release 1.2
     - release 1.2, path
     - sign-off, release 1.2
   * - base, setup, func, ss_100C_1v60
     - 0.825
     - 0.697
     - ``u_multiplier.product[104]`` to ``u_multiplier.sum[36]/D``, 28 cells (27 logic), data path
       10.747 ns, launch 3.256 ns, capture 2.950 ns
     - 0.774
   * - base, setup, shift, ss_100C_1v60
     - 1.224
     - 1.211
     - ``rst_n`` to ``u_bank3.u_macro_gate1.u_cell/GATE`` through 37 buffers of the reset net
     - 1.272
   * - base, hold, ff_n40C_1v95
     - 0.076
     - 0.102
     - ``u_engine.fired_pulse[3]`` to ``u_weight.read_data0[4]/SCD``, a scan hop
     - 0.093 (``spare_g28_flop1`` to ``u_bank3.read_data0[11]/SCD``)
   * - qualification, setup, func
     - 0.825
     - 0.697
     - as the base
     - 0.773
   * - qualification, hold, ff_n40C_1v95, 0.06 ns
     - 0.056
     - 0.063
     - ``u_host.access_data[7]`` to ``u_memory_port.macro[8].data[7]/D``, across the domains
     - 0.073 (the scan hop from ``spare_g28_flop1``)

The functional setup path moved from the interpolator's adder to the complex multiplier's adder. Its
logic is as deep (27 cells, 10.75 ns, wires 0.01 ns), and the tree clocks its capture register 0.306
ns before its launch register (0.088 ns of that comes back as reconvergence pessimism), which costs
the slack that release 1.1 had. The shift path is the same reset tree to the SRAM gates. The worst
hold ends are scan hops and host-to-core crossings, as before; one scan hop now starts at a spare flop,
which a fix that uses that flop would change.

Qualification revision
----------------------

The ECO of release 1.1 on the spare-cell base touched 219 instances and no spare, but a run of the
sign-off's frozen, electrical and antenna checks on the result failed two of them:

.. code-block:: text

    FAIL  electrical   17 of 19 items passed, 183 s
            fail slew/func/ss_100C_1v60: 5 pins over; worst u_weight.read_data1[2]$_DFF_P_/D 1.098 ns (at most 1), rebuffer5584/X 1.098 ns (at most 1)
    FAIL  frozen       4 of 5 items passed, 188 s
            fail clock_tree: 1 changes: clkbuf_0_host_clk (was sky130_fd_sc_hd__clkbuf_8 on host_clock_pad6500.X at 50.14 981.92 MX, is sky130_fd_sc_hd__clkbuf_8 on host_clock_pad6500.X at 50.6 981.92 MX)

The clock network was kept from repair (dont_touch) but not from legalization, which shifted the host
tree's root buffer by one site beside a new cell. The ECO now locks every cell of the clock network and
every spare around the repair and places them again after it.

The two nets over 1.0 ns are a buf_1 from ``u_weight.u_macro/dout1[2]`` to its capture register and a
hold buffer on the reset tree near the west edge. The layout tool extracts the first at 41 fF and reads
0.762 ns; the sign-off's extraction gives 58 fF, 42 fF of it coupling to a long parallel neighbour, and
1.098 ns. On the second both extractions give about 51 fF, and the tool still reads it under 0.75 ns.
Aiming the whole ECO lower cost too much:

.. list-table::
   :header-rows: 1

   * - ECO transition aim
     - instances touched
     - nets over 1.0 ns at sign-off
   * - 0.85 ns (release 1.1)
     - 219 (0.63%)
     - 2
   * - 0.75 ns
     - 964 (2.76%)
     - 1 (the reset-tree net, 1.022 ns)
   * - 0.70 ns
     - 1,796 (5.15%, over the 3% limit)
     - not run

The ECO keeps the 0.85 ns aim and adds a pass between the slow and the fast one. The open tool extracts
the slow pass's layout with the sign-off's rules and lists the nets over 0.95 ns
(``eco/coupled_nets.tcl``); the pass makes each listed net's driver the next size of its kind and
repairs the listed nets alone at 0.60 ns, with every other signal net held. On the spare-cell base the
list held the two nets (1.10 and 1.02 ns) and two input port nets that the ECO keeps from repair
(``seq_time[37]`` 1.00 ns and ``seq_time[31]`` 0.98 ns, both under the limit at sign-off); the drivers
went from buf_1 to buf_2 and from clkbuf_1 to clkbuf_2, and on the result only the two port nets are
listed. The ECO then touched 218 instances (0.63%: 100 added, 110 resized, 8 moved), and the frozen,
electrical, slack, antenna and routing checks of the qualification revision passed (setup 0.773 ns,
hold 0.073 ns with 0.06 ns at ff_n40C_1v95).

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran as one command on a clean clone of commit 85d4461
(the layout inputs of the candidate 74a11b0, with the ECO's coupled pass), with the locked files beside it
and an empty build folder, alone on the machine. Wall time 76 min 18 s (``/usr/bin/time``); exit status 0. The verdict lines:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 287 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq_qual: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both revisions: the floorplan check (utilization 48.82%, every scan flop on a
chain), hold buffers (0.61% of cell area on both), the clock report (core_clk 0.344 ns and 0.342 ns after
the ECO, host_clk 0.099 ns, domains 0.074 and 0.073 ns apart where they meet, every SRAM capture register
after its gated pin), the spare report (0 failed on both: 705 gates tied and open, 94 flops tied, on their
own clock and inside a chain), four-state outputs (596 samples, none unknown), equivalence of the placed
and the ECO netlists to the RTL (EQUIVALENT, mode settled), scan shift through all eight chains on the
routed and the ECO netlists, the SRAM gating bench, the gate-enable report, and the ECO check (218
instances touched, 0.63%, no spare moved or changed). The hand-off views of both revisions were built
(build/handoff and build/handoff/qual: database, DEF, GDS, LEF, netlist, the SDC of each mode, and the
Liberty and SPEF of each corner, each Liberty written in a session of its own).

The layouts equal the candidate's: the sign-off's figures equal runs/signoff.csv (base setup 0.774 ns
func, hold 0.093 ns, computed power 23.207 mW, power_mw 73.207 mW, cell area 407,013 um2; qualification
setup 0.773 ns, hold 0.073 ns with 0.06 ns, computed power 23.209 mW), and the record check passed on
both.

An earlier run of the same command on a clean clone of 85d4461 without the locked files beside it
(70 min 5 s, exit status 0) ended in ``SIGNOFF PASS rfseq: 29 passed`` and ``SIGNOFF PASS rfseq_qual: 30
passed``, with the lock check not applicable there, every own check passing and the same figures.
