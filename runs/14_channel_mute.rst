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
patched RTL gives 26,985 cells against 26,798 (make mute-synth).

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
     - 0.075 ns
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
errors that the good copy does not show); eqcheck proves both fixed netlists equivalent to the patched RTL;
all eight scan chains shift on both; the clock report gives core_clk spreads of 0.350 and 0.346 ns and a
host spread of 0.101 ns on both; hold buffers 0.61%; the spare report checks 277 pins of 107 used spares
against the fix's list and the other 739 spares as before.

Not done: a release run of release 1.3 from a clean checkout, and the second kind of rerouting (keeping the
held part of a changed net and routing only its new branch), which would keep met4 and via3 unchanged.
