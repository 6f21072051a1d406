Channel mute
============

Release 1.3 adds the host register MUTE (specification, Channel mute) to both revisions as a metal-only
fix on the spare cells of release 1.2. The sources of release 1.2 stay as they are; eco/mute holds the
RTL, model and case patches, the mapping onto spares (spares.tsv, written by spares.py) and the layout
scripts, and make builds both release 1.2 revisions and then fixes each one's routed database
(``make mute-fix``). This record gives the logic, the spares, the layout method, the attempts that shaped
the mapping, and the figures of the fixed revisions.

Logic
-----

The patch adds to the host interface an exact decode of word 7 (byte address 0x001C), eight flip-flops
that load byte 0 of a write with its strobe and clear while both domains are in reset, read-back into bits
7:0 and OKAY in place of DECERR for that address; and to the output stage the MUTE bit of the channel
whose sample is registered next, which clears the stream data and the channel's gate. Synthesized, the
patched RTL gives 27,070 cells against 26,798 (make mute-synth; its FLOW-040 note counts the ten macros
too, 27,080 against 26,808).

On the layout the same function is built from spares and the existing nets, cell by cell as spares.py
writes it:

- decode at the host registers by the west edge (groups g00 and g01), from the address registers, the
  existing decode ``_22222_`` of bits 7, 10, 11 and 13 to 15, and the inverters of bits 4 to 6; the select
  leaves on two buf_8, one for each half of the bits;
- each bit in a group of its own (g05, g09, g39, g43, g13, g08, g42, g14) with its host-domain flop: load
  or hold (mux2), clear (inv and nor2), read-back (a21oi and inv) and a buf_8 for the wire to the output
  stage; the load enable is formed by the bits from buffered copies of the write and strobe and repeated
  by the buf_8 of g40, and the clear comes from g41;
- read-back into the read data register, for bits 2 and 5 ahead of the hold buffer beside it; the
  response register takes zero for MUTE through a mux2 each;
- at the output stage, the first selects (by channel bit 0, from ``_40633_`` through a buf_8) in g44,
  g19, g23 and g24, each leaving through an inverter; channel bit 1 formed from ``_22607_``, ``_40636_``
  and the inverted TVALID beside its register, because TID bit 1's own net runs on met5 to the port; the
  second selects and the NAND select by channel bit 2 in g45 and g18, which lie side by side;
- the stream data enable: the inverter ``rebuffer5320``, which drives the enable of all 32 data bits,
  takes VALID low or the channel muted in place of VALID low, so that the enable net keeps its 32 loads
  and its wiring; the gate's one functional load takes the gate and not muted.

.. list-table:: Spares used and left (make spare-report-mute; the same on both revisions)
   :header-rows: 1

   * - kind
     - used
     - left
   * - sdfrtp_1 (host_clk)
     - 8
     - 8 of 16
   * - mux2_1
     - 16
     - 31
   * - buf_8
     - 14
     - 33
   * - inv_2
     - 26
     - 68
   * - nor2_1, nand2_1
     - 14, 9
     - 80, 85
   * - a21oi_1, o21ai_1
     - 9, 3
     - 38, 44
   * - diode_2
     - 8
     - 86
   * - xor2_1, dlygate4sd3_1, conb_1
     - 0
     - 47, 94, 47
   * - all
     - 107 cells, 277 pins
     - 739 cells

By region the fix leaves 632 of 702 cells in the grid groups, 55 of 72 over u_host (6 host-domain flops),
23 of 36 over u_engine and 29 of 36 over u_output. No delay cell was needed: the fix's hold paths are long.

Layout
------

``eco/mute/connect.tcl`` reads the routed DEF of the revision (for the qualification revision, the one
after its ECO, which is not run again), takes each listed spare pin off its tie net and onto its net, moves
the listed pins of existing cells, and removes the wiring of every net whose pins changed: the same 160
nets on both revisions (91 new, 50 existing nets that gain or lose a pin, 8 of them the output nets of the
spare flops used, and 19 tie nets). ``eco/mute/route.tcl``
then turns every other net into special wiring with its own shapes in a scratch session, so that the
router can neither move nor reroute it, and routes the changed nets on met1 to met4, first, with antenna
violations cured by metal bridges. ``eco/mute/splice.py`` puts their wiring back into the connected
layout, whose other nets keep theirs, and lists the masks that the new and the removed wiring touch. No
cell is added, removed, resized or moved (sign-off, frozen: cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 160).

Masks changed on both revisions: mcon, met1, via, met2, via2, met3, via3 and met4, and li1 for the
landing shapes of new mcon vias on the cells' li1 pins. via4 and met5 are unchanged, and the frozen check
holds them. 18 of the existing nets that gain or lose a pin had wiring on met4, so a fix that reroutes
only changed nets but routes them whole changes met4 and via3 even if its own wiring kept off them (70 of
the 160 nets use met4 in the fixed layout); keeping the held part of such a net and routing only its new
branch is not done.

Attempts
--------

Each mapping was routed on both revisions and judged with ``signoff run --only`` (slack, electrical,
frozen, routing). The slow corner's transition limit (1.5 ns, 1.0 ns for the qualification revision)
decided most of them: a spare gate is a size 1 cell, and the groups stand about 260 um apart.

.. list-table::
   :header-rows: 1

   * - mapping
     - result
     - change that followed
   * - each cell on the nearest free spare, at most 5 cells of a group, met1 to met3
     - router did not close: more nets than tracks in g40 and g41, which lie in the densest host logic;
       three spare outputs under held wiring (DRT-0073)
     - those outputs barred, at most 3 cells a group
   * - the same, at most 3 cells a group
     - routed; frozen failed on via3, met4, via4 and met5 (seven existing nets rerouted off met4, TID bit
       1 off met5); base setup -25.1 ns, slew 18.96 ns, 671 fF on weak gates driving long nets
     - met1 to met4 allowed and frozen layers via4 and met5; TID bit 1 taken from the inverter beside its
       register; decode at the west edge, data from buffered copies near each bit
   * - decode split, buffered copies, at most 6 cells a group
     - base setup -5.87 ns (the channel select spread over groups 300 um apart), slew 4.48 ns
     - cells placed by name, one bit a group, buf_8 for each broadcast
   * - one bit a group, data enable at rebuffer5320
     - base setup -1.58 ns; slew 2.42 ns on the enable's 560 um wire; nets between g00 and g01 over the
       limit
     - the enable through a buf_8; nets between groups leave through inverters or buf_8; first selects
       each with an inverter; channel bit 1 from existing nets
   * - the above
     - base: slack and electrical pass (setup 0.771 ns, hold 0.095 ns); qualification: setup 0.769 ns,
       27 pins at 1.02 to 1.10 ns (load and select from the west edge, the access write register)
     - the load enable repeated by g40's buf_8, the write from its buffer copy
   * - the above
     - qualification: 13 pins at 1.03 to 1.10 ns, all on the select
     - the select on two buf_8, one for each half of the bits; changed nets routed first
   * - the above
     - qualification: 4 pins, read data bit 7 at 1.012 ns and the port net seq_time[37] at 1.007 ns
     - the new wiring keeps 1 um from the nets of the qualification ECO's coupled list, on their own
       layer
   * - the above, and halos of 2 um or on the layers next to those nets
     - qualification: 9 pins, a rerouted response net at 1.52 ns after a detour; rejected
     - back to 1 um on their own layer
   * - 1 um halo on their own layer
     - base: every item of slack and electrical passes; qualification: one pin over, input205/A (the
       port net seq_time[37], which the ECO had left at the limit) at 1.0005 ns against 1.0 ns. The fix's
       wires crossing that port net on the layers next to its own added 0.28 fF of ground capacitance
       (eight crossings)
     - the halo also on the layers next to their own, but only for the nets that the ECO's list reads at
       or over 1.0 ns (three of the four)
   * - final: that halo
     - both revisions: every item of slack and electrical passes
     - none

Figures
-------

Both fixed revisions pass the whole sign-off (``signoff run signoff/rfseq_mute.toml --record`` and
``signoff/rfseq_qual_mute.toml --record``, 8 threads, 28 and 29 min, on the layouts of commit 8e7ef29):
SIGNOFF PASS rfseq_mute and SIGNOFF PASS rfseq_qual_mute, 30 passed each, frozen and lock included. Both
records are in runs/signoff.csv. An earlier record of the qualification revision, with the halo on the
nets' own layer alone, ended in SIGNOFF OPEN on input205/A at 1.0005 ns.

.. list-table:: Fixed revisions against release 1.2 (sign-off)
   :header-rows: 1

   * - figure
     - base 1.2
     - base with the mute
     - qualification 1.2
     - qualification with the mute
   * - setup, func / shift (ss_100C_1v60)
     - 0.774 / 1.272 ns
     - 0.771 / 1.262 ns
     - 0.773 / 1.272 ns
     - 0.768 / 1.258 ns
   * - hold (ff_n40C_1v95)
     - 0.093 ns
     - 0.095 ns
     - 0.073 ns
     - 0.074 ns
   * - worst setup path (func)
     - u_multiplier.product[104] to u_multiplier.sum[36]
     - the same
     - the same
     - the same
   * - worst setup path (shift)
     - rst_n to u_bank3.u_macro_gate1.u_cell
     - the same
     - the same
     - the same
   * - worst hold path
     - spare_g28_flop1 to u_bank3.read_data0[11]
     - the same
     - the same
     - the same
   * - computed power at the workload
     - 23.207 mW
     - 23.253 mW
     - 23.209 mW
     - 23.256 mW
   * - transition over the limit
     - none
     - none
     - none
     - none
   * - port skew
     - 0.124 ns
     - 0.121 ns
     - 0.124 ns
     - 0.120 ns
   * - IR drop
     - 0.96%
     - 0.96%
     - 0.96%
     - 0.96%
   * - wire length
     - 3,465,448 um
     - 3,484,042 um
     - not recorded
     - 3,485,367 um

The worst paths did not move: the fix's own paths are not among the twenty worst of any path group.
The fix draws 0.046 mW more at the workload on the base revision (23.253 against 23.207 mW), the power
of the new wiring and of the used spares' switching with MUTE at 0; the clock pins of the eight used
flops were already counted.

Own checks on both fixed revisions (make mute-checks-base, mute-checks-qual, mute-bench,
mute-bench-fails, all at 8 threads): the four mute cases pass on the patched RTL and at gate level on both
fixed netlists; the twelve locked runs pass on the patched RTL; both bad patches are caught (90 and 30
errors that the good copy does not show); the equivalence check proves both fixed netlists equivalent to the patched RTL;
all eight scan chains shift on both; hold buffers 0.61%; the spare report checks 277 pins of 107 used
spares against the fix's list and the other 739 spares as before. The clock report, as both release runs
below give it, reads core_clk spreads of 0.343 and 0.339 ns (base and qualification with the mute; 0.344
and 0.342 ns without), a host_clk spread of 0.144 ns on both (0.099 ns without) and the domains 0.034 and
0.036 ns apart where they meet (0.074 and 0.073 ns without). The figures that this record first gave
(0.350 and 0.346 ns, host 0.101 ns) were read against stale extracted wires: make mute-checks-base and
mute-checks-qual did not depend on the hand-off SPEF that their clock report reads, so the manual runs
paired the final fixed DEFs with the SPEF of an earlier mapping attempt. ``make signoff`` builds the
hand-off views first, so the release runs were not affected; the two targets now depend on that SPEF.

The host tree's latency rose by 0.03 to 0.07 ns (earliest sink 3.162 to 3.190 ns, latest 3.260 to
3.333 ns at the slow corner) although no clock wire moved: the new wiring runs beside held clock wires
and adds coupling to them. Of 1,192 clock nets, 56 gain more than 1 fF and none loses any, comparing the
base revision's hand-off SPEF at the slow corner with and without the mute (52 on the qualification
revision); the most is the host trunk net
clknet_2_0_0_host_clk, 0.094 to 0.118 pF, then clknet_6_4__f_clk (+13 fF) and clknet_6_1_0_clk (+11 fF).
Holding the clock nets as special wiring keeps their shapes but not their neighbours, and the routing
halo covers only the nets of the qualification ECO's coupled list. Hold still passes at every corner
(0.095 and 0.074 ns, the latter with 0.06 ns of uncertainty), and where the domains meet the host tree
still arrives before the core tree; a halo around the clock nets is the fix for a next metal-only change.

Not done: the second kind of rerouting (keeping the held part of a changed net and routing only its new
branch), which would keep met4 and via3 unchanged.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran as one command on a clean clone of commit 9c36975, with
the locked files beside it and an empty build folder, alone on the machine. Wall time 103 min 54 s (``time``);
exit status 0. It builds both release 1.2 revisions from the unchanged sources, the qualification ECO
once, the patched copy and both fixes, and runs the four sign-offs with the own checks after each. The
verdict lines:

.. code-block:: text

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       5 of 5 items passed, 231 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq_qual: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 202 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq_mute: 31 passed; not applicable: rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 238 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rfseq_qual_mute: 31 passed; not applicable: rebuilt, levels, faults

The record check, not applicable in the ``--record`` runs above, passes in each of the four, so each run
counts 31 checks but the base's (30, which freezes nothing); the extra bench of the mute cases does not
count at a release, and the cases ran as own checks instead. Every own check passed: on the base and the
qualification revision those of release 1.2 (floorplan, hold buffers, clock report, spare report,
four-state outputs, equivalence of the placed and the ECO netlists, scan shift through all eight chains on
both, the SRAM gating bench, the gate-enable report, the ECO check); for the fix, the twelve locked runs and
the four mute cases on the patched RTL (make mute-bench), both bad patches caught (make mute-bench-fails:
previous_channel 90 and host_reset_clears 30 errors that the good copy does not show), and on each fixed
revision the mute cases at gate level, the equivalence check against the patched RTL (EQUIVALENT, mode settled), scan
shift through all eight chains, the clock report, the hold buffer share and the spare report with the
fix's list (make mute-checks-base, mute-checks-qual).

The layouts are those of the recorded runs: each sign-off's figures equal runs/signoff.csv (with the mute,
base setup 0.771 ns func, hold 0.095 ns, computed power 23.253 mW, wire length 3,484,042 um;
qualification setup 0.768 ns, hold 0.074 ns with 0.06 ns, computed power 23.256 mW; release 1.2's
revisions 0.774 and 0.773 ns, hold 0.093 and 0.073 ns, 23.207 and 23.209 mW), which the record check
judged on all four. The hand-off views of the four revisions were written (build/handoff, build/handoff/qual,
build/handoff/mute and build/handoff/qual_mute; the last two with spares_used.tsv, nets_rerouted.txt and
masks_changed.txt).

The first release run, on a clean clone of f818326 in the same way, also ended with exit status 0 and the
four verdicts SIGNOFF PASS (30, 31, 31 and 31 checks) with every own check passing and the same figures,
but took 106 min 13 s: its log shows the base layout built five times and the qualification ECO run five
times. make hands the settings of its command line to a sub-make in the reverse order, so with two of
them (SIGNOFF_ARGS and NUM_CORES) the stamps that held them read as changed at every other level of make
(the ECO check's and the fix checks' sub-makes), and the whole layout was built again. Each rebuild gave
the same databases: the stamps of both fixes, which hold the hashes of the base's routed DEF, the ECO's
final DEF and its coupled net list, were written once at the start and never changed. Commit 9c36975
sorts those settings in the stamps and leaves SIGNOFF_ARGS out of them, since only the sign-off reads it;
the run above built the base and ran the ECO once. Release 1.2's own release run (76 min) built its base
twice for the same reason.
