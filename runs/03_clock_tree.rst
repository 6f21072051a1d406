Clock tree and SRAM leaves
==========================

The clock tree was built on the placed database at the slow corner with the tree builder's skew bounded
to 0.3 ns and no copies of clock gates. The constraints were then read again with the tree's latencies,
the host tree was padded, and setup and hold were repaired with 0.1 ns of margin at the slow and fast
corners. Four structures were tried for the SRAM clock pins. The figures are the flow's own after the
repair, and the skew comes from ``make check-clocks`` (OpenROAD on the tree's DEF, slow corner, late
arrivals, placement estimates).

The first tree, built with no leaf structure, balanced the registers to 133 ps but left the macro clock
pins between 3.67 and 4.45 ns against a register mean of about 4.0 ns. The macro was late by up to
0.45 ns, which comes straight off the half-cycle read.

The second try moved each macro's clk0 and both capture gates onto the tree leaf of its clk1 after the
tree was built. The gates then drove their 32 registers from the end of the tree, so the output
registers clocked about 3 ns late::

   [INFO RSZ-0046] Found 1126 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -3.201 | -849.407 | u_weight.read_data0\[27\]$_DFF_P_/SCD
   [INFO RSZ-0032] Inserted 2091 hold buffers.

The leaf has to exist before the tree, so that the tree builder balances the registers behind the
gates. A leaf buffer inserted by hand is removed by the tree builder unless it is under
``set_dont_touch``. With one kept leaf per macro (clk0, clk1 and both gates), the wire round the macro
from clk1 to clk0 gave clock slews of 0.8 to 1.7 ns at the macro pins at the slow corner, and the core
tree spread to 0.614 ns at the registers, over the 0.5 ns limit.

Each port now has its own leaf: a clkbuf_8 beside the macro's clock pin of that port, driving that pin
and the port's capture gate (``flow/clock_leaves.tcl``). The tree builder balances the output registers
behind the gate with the rest of the tree, and the macro clocks early by the gate's delay, so the
half-cycle read gains that time instead of losing it.

.. list-table::
   :header-rows: 1

   * - leaf structure
     - core register spread (ns)
     - macro pins (ns)
     - output registers lead the macro (ns, worst)
     - hold buffers at the tree
     - setup WNS after repair (ns)
   * - none
     - 0.133 (tree builder's figure)
     - 3.67 to 4.45
     - not measured
     - not run
     - not run
   * - clk0 and gates moved after the tree
     - not measured
     - not measured
     - not measured
     - 2,091
     - 1.001
   * - one kept leaf per macro
     - 0.614 (FAIL)
     - 3.32 to 3.81
     - -0.395
     - 304
     - 0.722
   * - one kept leaf per port
     - 0.457
     - 3.21 to 3.71
     - -0.173
     - 253
     - 0.603

The limits of ``scripts/clock_report.tcl`` follow from the specification. The register spread of each
clock may be 0.5 ns, the allowance that the sign-off gives port registers around the mean arrival in a
block with macros, which the specification applies at the ports and the tree keeps everywhere. No
output register may clock before its macro, because that time would come off the half-cycle read. The
two trees' mean latencies at the registers that capture from the other domain may differ by 0.25 ns,
the skew that the specification allows between the two clock ports. The host tree met this with
twelve clkbuf_8 at its root (4.001 ns against 4.196 ns of the core tree, flow's estimate), and the
report read 0.164 ns.

The report was seen to fail under the tight limits of ``tests/cases/clock_report/tight_limits.env``
(``make check-clocks-fails``), with the skew of core_clk at 0.457 ns against 0.3 ns and the trees
0.164 ns apart against 0.1 ns.

Open: the macro clock pins still see 0.11 to 1.14 ns of slew at the slow corner (the layout tool's estimate on
the tree database), most on the clk0 leaves, whose capture gate sits in the outer channel. The tree is
built with sdlclkp_4 capture gates, and the repairs after it resize them: in the final layout 9 of the
20 are sdlclkp_1, 7 sdlclkp_2 and 4 sdlclkp_4. The sign-off's clock slew at the typical corner was
107 ps against 150 ps, and its electrical check passed.

On the routed layout, with the slow corner's extracted parasitics (``make check-clocks
CLOCK_DEF=build/handoff/rfseq.def CLOCK_SPEF=build/handoff/rfseq_ss_100C_1v60.spef``), the report failed
on the core tree::

   core_clk   registers   6359    3.553    4.060    4.256    0.703
   skew of core_clk at its registers                   0.703 ns  limit  0.500  FAIL
   core_clk less host_clk there                        0.149 ns  limit  0.250  pass

The earliest registers are u_memory_port.macro[4].data[*] and the latest the output registers of
u_bank1. Every port's output registers still clock 0.30 to 0.66 ns after its macro's clock pin. The
check compares each capture gate's registers with the clock pin of its own port, since that pin launches
the data they capture. The sign-off's own clock check, which holds only the port registers to 0.5 ns of
the mean, passed. The miss stands in signoff/pending.
