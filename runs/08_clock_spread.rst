Clock spread of the core tree
=============================

The routed base of commit 938f5b4 failed the project's clock report: core_clk reached its registers
over 0.703 ns at the slow corner, against the specification's 0.5 ns, while the same report on the
tree's placement estimates read 0.457 ns. All figures here come from ``make check-clocks`` on the
routed DEF with the slow corner's extracted SPEF (late arrivals, 5% derate), unless a line names the
tree builder's own figure.

Cause
-----

The earliest and latest registers were traced from the clock port, stage by stage, on both the
tree's estimates and the extracted layout::

   register                                   estimate   routed
   u_memory_port.macro[4].data[29]             4.316      3.553
   u_bank1.read_data1[5]                       4.522      4.256

The memory port's registers sit behind their macro's clock gate at the end of a trunk of five
levels, with nets of 263 to 1,036 um on met3 and met4. Their path came out 0.76 ns faster than
estimated, the bank read registers' only 0.27 ns. Fitting the extracted SPEF to the routed length of
every clock net gave 0.18 fF/um and 0.64 ohm/um on the trunks (mostly met3 and met4) and 2.3 ohm/um
on the leaf nets, which the router lays on met1 and met2. The estimates priced the trunks at the
platform's met3 values, 0.215 fF/um, so a branch with long trunks looked slow, and the tree builder
balanced the other branches to it. With placement estimates the memory port's registers were the
latest of the tree (4.63 ns); after extraction they were the earliest.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - change
     - core_clk spread, routed (ns)
     - worst clock slew, slow corner (ns)
     - result
   * - none (commit 938f5b4)
     - 0.703
     - under 1.0
     - memory port early, bank read registers late
   * - ``set_wire_rc -clock`` fitted to the extraction (1.0 and 1.5 ohm/um, 0.18 fF/um)
     - 0.703
     - under 1.0
     - no effect: the layout tool prices clock trunks by their routing layers and ignores it
   * - estimates that follow the slow corner's extraction rules
     - 0.591
     - under 1.0
     - the memory port is no longer early; the registers behind the SRAM capture gates now end late
       (4.05 to 4.19 ns)
   * - the same, with a skew bound of 0.25 ns, or with no skew spent on timing
     - not routed
     - not measured
     - the tree builder built the same tree (386.6 ps in its own view)
   * - the same, with the tree builder blind to timing
     - not routed
     - not measured
     - 447.9 ps in the tree builder's own view, worse
   * - the tree evened out again on estimates after it was built
     - 0.532
     - under 1.0
     - still over the limit
   * - the tree evened out on extracted wires after detailed routing
     - 0.472
     - 1.016
     - spread met, but the clock evening moved capture gates: the leaf of u_bank4 port 0 ran 1,921 um
       to its gate, and the test-enable net into the moved gates reached 1.617 ns
   * - the same, capture gates kept where placed
     - not measured
     - 0.988
     - 602 ps in the tree builder's own routed view: the gates cannot follow their registers
   * - the same, with a repeater ahead of every gate more than 400 um from its macro (17)
     - not measured
     - 1.048
     - 830 ps in the tree builder's own routed view: each repeater adds a stage to the late branches
   * - leaf halfway between macro and gate where they lie over 800 um apart (10 leaves), tree evened
       out on extracted wires, signal nets repaired after it
     - 0.494
     - 0.965
     - spread and slew met, but LVS found five clock buffers shorted: the evening had swapped them
       to sky130_fd_sc_hd__probe_p_8, which carries metal on every layer, because the detailed route
       step bars no cells
   * - the same, with the platform's don't-use cells barred before the evening
     - 0.417
     - 0.965
     - adopted

The adopted tree (``flow/clock_leaves.tcl``, ``tools/estimates.tcl``, ``tools/route_clock.tcl``) is
built on estimates that follow extraction, and each SRAM port keeps one leaf, which now stands halfway
to a capture gate that lies more than 800 um from its macro, so that both of its wires keep a sharp
edge. After detailed routing the tree is evened out on extracted wires, and the signal nets into gates
that moved are repaired and routed again. The platform's don't-use cells are barred in that step, as
in every other. The capture gates lie far from their macros because their 32
registers are placed next to the fetchers that take the data, which the half-cycle read allows.
