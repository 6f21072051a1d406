Worst paths of the routed revisions
===================================

``make worst-paths`` reads a routed DEF with the hand-off SPEF of one corner and the SDC of one mode in
the layout tool's timer, with the clocks propagated and the SDC's 5% derates and uncertainties, one
session for each mode and corner. It writes the worst setup path of each mode at ss_100C_1v60, and the
worst hold path and the ten worst hold endpoints of each mode at ff_n40C_1v95. For each path it gives the
start and end, the clock latency at both ends, the number of cells from the launching register or macro
to the endpoint, and the data path split into cell arcs, wires (the sum of the net delays) and macro
arcs. Each hold endpoint is listed with the hold buffers, delay cells and other buffers on its path.
``make worst-paths-qual`` does the same for the qualification revision, with the ECO's DEF, its SPEF
files and the qualification SDC. ``WORST_DEF``, ``WORST_SPEF_DIR``, ``WORST_SDC_func``,
``WORST_SDC_shift`` and ``WORST_OUT`` name other inputs and the output folder.

The target fails on a missing input, on a loaded net that the SPEF does not annotate, on a line of the
timer's path report that it cannot read, on a path whose terms do not add up to the timer's arrival,
required time and slack, and on an empty section. It was seen to fail on each of these inputs:

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - a SPEF folder that does not exist (``tests/cases/worst_paths/missing_spef.env``, in
       ``make test-checks``)
     - ``worst paths: input missing: tests/cases/worst_paths/no_parasitics/rfseq_ss_100C_1v60.spef``
   * - the aeeff21 layout's SPEF files with the release 1.0 DEF
     - ``worst paths: 4621 loaded nets have no parasitics in .../rfseq_ss_100C_1v60.spef``
   * - an SDC without clocks for functional mode
     - ``worst paths: no setup path found in func at ss_100C_1v60``

The hand-off SPEF files are the layout tool's extraction, while the sign-off extracts its own. On the
same paths this reading gives less slack than the sign-off, so its figures serve to compare layouts
with each other and the sign-off's figures stand.

.. list-table:: Release 1.0, worst slack (ns)
   :header-rows: 1

   * - revision
     - check
     - make worst-paths
     - sign-off (records *Closure of the base revision* and *Qualification ECO*)
   * - base
     - setup, func, ss_100C_1v60
     - 0.395
     - 0.554
   * - base
     - setup, shift, ss_100C_1v60
     - 3.707
     - 3.836
   * - base
     - hold, func and shift, ff_n40C_1v95
     - 0.048
     - 0.059
   * - qualification
     - setup, func, ss_100C_1v60
     - 0.395
     - 0.553
   * - qualification
     - setup, shift, ss_100C_1v60
     - 3.703
     - 3.836
   * - qualification
     - hold, func and shift, ff_n40C_1v95
     - 0.028
     - 0.040

The worst paths are the same in both readings. On the functional setup path of release 1.0 the
sign-off's report has both clock latencies 0.12 ns later and the data path 0.15 ns shorter (10.946
against 11.099 ns). The cause of that offset was not traced.

Release 1.0
-----------

``make worst-paths`` and ``make worst-paths-qual`` were run on the release 1.0 layout, the
clean-checkout run of commit 1bdf5fb in the record *Closure of the base revision*, with its saved DEF,
hand-off SPEF and SDC files and ``NUM_CORES=4`` (15 s and 13 s). The base's functional setup path
reads::

   worst setup path, slack 0.395 ns (setup check)
     start        u_interpolator.operand_sample[50]$_DFF_P_/CLK (register sky130_fd_sc_hd__sdfxtp_1)
     end          u_interpolator.partial_low[175]$_DFF_P_/D
     launch       core_clk rise at 0.000 ns, clock latency 4.168 ns
     capture      core_clk rise at 12.500 ns, clock latency 3.787 ns
     stages       26 cells: register 1, macro 0, logic 24, buffers 1, delay cells 0, hold buffers 0
     data path    11.099 ns: cells 11.077, wires 0.022, macro 0.000
     required     15.662 ns, arrival 15.267 ns
     terms        uncertainty -0.400 ns, CRPR +0.206 ns, library setup time -0.431 ns

.. list-table:: Worst paths (ns)
   :header-rows: 1

   * -
     - setup, func
     - setup, shift
     - hold, func and shift
   * - start
     - ``u_interpolator.operand_sample[50]`` (register)
     - ``rst_n`` (port)
     - ``scan_in[1]`` (port)
   * - end
     - ``u_interpolator.partial_low[175]/D``
     - ``u_bank0.read1/RESET_B`` (recovery)
     - ``u_memory_port.macro[8].address[0]/SCD``
   * - launch clock latency
     - 4.168
     - none (``set_max_delay 12.5 -ignore_clock_latency``)
     - 1.323 (reference of the input delay), port reached at 1.343
   * - capture clock latency
     - 3.787
     - none
     - 1.521
   * - cells
     - 26 (register, 24 logic, 1 buffer)
     - 33 (2 logic, 31 buffers)
     - 2 (input buffer, hold buffer)
   * - data path: cells, wires
     - 11.077, 0.022
     - 9.015, 0.101
     - 0.205, 0.001
   * - required
     - 15.662
     - 12.888
     - 1.502 base, 1.522 qualification
   * - uncertainty, CRPR
     - 0.400, 0.206
     - none
     - 0.040 base, 0.060 qualification, 0
   * - slack, base
     - 0.395
     - 3.707
     - 0.048
   * - slack, qualification
     - 0.395
     - 3.703
     - 0.028

No path above passes a macro arc. The qualification revision keeps the base's worst paths, because the
ECO touched none of their cells, and its arrival on the shift path is 0.004 ns later. Hold slack falls by
the 0.020 ns of added uncertainty on every endpoint below, because the ECO added no hold cell.

.. list-table:: Ten worst hold endpoints at ff_n40C_1v95, the same in both modes (ns)
   :header-rows: 1

   * - slack, base
     - slack, qualification
     - start
     - endpoint
     - cells on the path
   * - 0.048
     - 0.028
     - ``scan_in[1]``
     - ``u_memory_port.macro[8].address[0]/SCD``
     - input buffer, hold buffer
   * - 0.074
     - 0.055
     - ``scan_in[6]``
     - ``u_memory_port.macro[4].address[5]/SCD``
     - input buffer with a delay cell master
   * - 0.081
     - 0.061
     - ``s_axi_wdata[6]``
     - ``u_host.access_data[6]/D``
     - input buffer with a delay cell master
   * - 0.084
     - 0.064
     - ``u_bank2.read_data0[21]``
     - ``u_bank3.read_data0[6]/SCD``
     - the launching register alone
   * - 0.089
     - 0.069
     - ``u_bank2.read_data0[18]``
     - ``u_bank3.read_data0[2]/SCD``
     - the launching register alone
   * - 0.090
     - 0.070
     - ``s_axi_wdata[21]``
     - ``u_host.access_data[21]/D``
     - input buffer with a delay cell master
   * - 0.098
     - 0.078
     - ``u_memory_port.macro[2].write``
     - ``u_memory_port.macro[1].data[25]/SCD``
     - the launching register alone
   * - 0.099
     - 0.079
     - ``s_axi_wdata[31]``
     - ``u_host.access_data[31]/D``
     - input buffer, hold buffer
   * - 0.106
     - 0.086
     - ``u_interpolator.channel[2].taps[21]``
     - ``u_interpolator.partial_high[64]/SCD``
     - the launching register alone
   * - 0.108
     - 0.088
     - ``u_memory_port.macro[2].data[22]``
     - ``u_bank2.read_data0[8]/SCD``
     - register, hold buffer

Five of the ten start at input ports held to 0.0 ns of minimum input delay, and the other five are scan
connections from one register's Q to the next register's SCD. No macro output starts any of them.

Why setup WNS fell from 0.859 to 0.554 ns
-----------------------------------------

The base of commit aeeff21 (record *Whole sign-off of the base revision*) was built again from a clone
of that commit with ``make handoff NUM_CORES=4`` (synthesis to the hand-off views in about four and a
half minutes), and this script was run on it with ``make worst-paths NUM_CORES=4``. The sign-off's slack
check on the rebuilt layout (``signoff run signoff/rfseq.toml --only slack -j 2``) read 0.859 ns of
setup and 0.075 ns of hold slack, the figures of the signed-off base, so the rebuild reproduces its
timing. Each worst path was then timed on the other layout in the same reading, by
``find_timing_paths -from -to`` with the script's own procedures, and the cell masters were compared in
the DEF files after the clock tree and at the end of both flows.

.. list-table:: Worst functional setup path of each layout, ss_100C_1v60, make worst-paths (ns)
   :header-rows: 1

   * -
     - aeeff21
     - release 1.0
   * - start
     - ``u_multiplier.product[8]`` (sdfxtp_2)
     - ``u_interpolator.operand_sample[50]`` (sdfxtp_1)
   * - end
     - ``u_multiplier.sum[17]/D``
     - ``u_interpolator.partial_low[175]/D``
   * - slack (sign-off)
     - 0.769 (0.859)
     - 0.395 (0.554)
   * - launch clock latency
     - 4.148
     - 4.168
   * - capture clock latency
     - 3.577
     - 3.787
   * - capture less launch
     - -0.571
     - -0.381
   * - CRPR
     - 0.152
     - 0.206
   * - cells
     - 32
     - 26
   * - data path: cells, wires
     - 10.466, 0.012
     - 11.077, 0.022

.. list-table:: Each of the two paths on both layouts (ns)
   :header-rows: 1

   * - path
     - layout
     - slack
     - capture less launch
     - CRPR
     - cells, wires
   * - ``operand_sample[50]`` to ``partial_low[175]``
     - aeeff21
     - 1.278
     - -0.521
     - 0.152
     - 9.985, 0.029
   * - ``operand_sample[50]`` to ``partial_low[175]``
     - release 1.0
     - 0.395
     - -0.381
     - 0.206
     - 11.077, 0.022
   * - ``product[8]`` to ``sum[17]``
     - aeeff21
     - 0.769
     - -0.571
     - 0.152
     - 10.466, 0.012
   * - ``product[8]`` to ``sum[17]``
     - release 1.0
     - 0.644
     - -0.393
     - 0.312
     - 10.924, 0.013

The clock tree of the record *Clock spread of the core tree* gives both paths slack back. Their
capture register now clocks 0.14 to 0.18 ns less ahead of the launch register, and CRPR rose. Both data
paths grew instead, by 1.08 ns on the interpolator's carry chain and 0.46 ns on the multiplier's, with
the same cells in the same order and wires that changed by less than 0.01 ns. In release 1.0, 19 of the
twenty worst endpoints are in the interpolator. At aeeff21, 19 of them were in the multiplier or ended
there, and the interpolator path above had 1.278 ns, outside the twenty.

The cells are smaller. After the clock tree the two layouts differ on the interpolator path only in
``_34973_`` (fa_2 at aeeff21, fa_1 in release 1.0). At aeeff21, 17 of the path's 26 cells were then
enlarged, none in release 1.0:

.. list-table:: Cells of the interpolator path (after the clock tree, at the end of the flow)
   :header-rows: 1

   * - instance
     - aeeff21
     - release 1.0
     - arc delay, aeeff21 and release 1.0 (ns)
   * - ``u_interpolator.operand_sample[50]``
     - sdfxtp_1, sdfxtp_2
     - sdfxtp_1, sdfxtp_1
     - 0.765, 0.689
   * - ``rebuffer1761`` (5 loads, 0.14 pF)
     - buf_4, buf_12
     - buf_4, buf_4
     - 0.351, 0.616
   * - ``_34973_`` (carry)
     - fa_2, fa_2
     - fa_1, fa_1
     - 0.821, 1.006
   * - ``_34970_`` (driven by ``rebuffer1761``)
     - nand2_1, nand2_1
     - nand2_1, nand2_1
     - 0.266, 0.354
   * - ``_35081_``
     - o21ai_1, o21ai_2
     - o21ai_1, o21ai_1
     - 0.134, 0.197
   * - ``_35101_``
     - o21ai_1, o21ai_4
     - o21ai_1, o21ai_1
     - 0.111, 0.160
   * - ``_35115_``
     - nand3_1, nand3_2
     - nand3_1, nand3_1
     - 0.234, 0.318

The flows' logs show where the sizes parted. The timing repair after global routing found no setup
violation in either flow. At aeeff21 it started from 0.382 ns in the layout tool's own estimate and
resized 1,831 cells, 1,819 of them to a larger size. In the release 1.0 flow it started from 0.474 ns
and resized none. Of the 19,947 synthesized cells that both layouts hold, 1,271 end larger at aeeff21
and 221 smaller, and the cell area fell from 410,801 to 403,133 um2 between the two records.

Setup WNS fell because the worst path moved to the interpolator's carry chain (``operand_sample[50]`` to
``partial_low[175]``), whose 26 cells take 11.08 ns in release 1.0 against 9.99 ns at aeeff21, since the
timing repair after global routing enlarged 17 of them at aeeff21 (1,819 cells in all, from 0.382 ns of
estimated slack) and none in release 1.0, where it started from 0.474 ns. The new clock tree is not the
cause, as it gives this path 0.19 ns back (capture 0.381 ns ahead of launch against 0.521 ns, CRPR 0.206
against 0.152 ns).

Not checked. Why the repair enlarges cells from 0.382 ns and not from 0.474 ns is the layout tool's own
choice, and the higher start was not traced to either the estimates or the tree of the record *Clock
spread of the core tree*. No fix was tried, since release 1.0 meets setup by 0.554 ns at the sign-off.
The typical corner, hold at the slow corner and setup at the fast corner were not read.

Release 1.1
-----------

``make worst-paths`` and ``make worst-paths-qual`` on the layouts of release 1.1 (hand-off SPEF files,
8 threads). Slack in ns; the sign-off's own figures for the same checks are in the record *SRAM clock
gating*.

.. list-table::
   :header-rows: 1

   * - revision
     - check
     - slack
     - start, end
     - clock latency, launch / capture
     - stages
     - data path: cells, wires, macro
   * - base
     - setup, func, ss_100C_1v60
     - 0.825
     - ``u_interpolator.partial_low[45]`` to ``u_interpolator.pair_sum[57]/D``
     - 3.575 / 3.207 ns
     - 25 (register and 24 logic cells)
     - 10.624, 0.007, 0 ns
   * - base
     - setup, shift, ss_100C_1v60 (the 12.5 ns maximum delay on the raw reset)
     - 1.224
     - ``rst_n`` to ``u_bank2.u_macro_gate1.u_cell/GATE``
     - port / no clock
     - 40 (38 buffers of the reset net, 2 logic)
     - 10.648, 0.115, 0 ns
   * - base
     - hold, func and shift, ff_n40C_1v95
     - 0.076
     - ``s_axi_wdata[22]`` to ``u_host.access_data[22]/D``
     - 1.244 at the port's input delay / 1.370 ns
     - 1 (a delay cell)
     - 0.178, 0.000, 0 ns
   * - qualification
     - setup, func, ss_100C_1v60
     - 0.825
     - as the base
     - as the base
     - as the base
     - as the base
   * - qualification
     - setup, shift, ss_100C_1v60
     - 1.176
     - as the base
     - port / no clock
     - 40
     - 10.696, 0.115, 0 ns
   * - qualification
     - hold, func and shift, ff_n40C_1v95, 0.06 ns uncertainty
     - 0.056
     - ``s_axi_wdata[22]`` to ``u_host.access_data[22]/D``
     - 1.244 / 1.370 ns
     - 1 (a delay cell)
     - 0.178, 0.000, 0 ns

The functional setup slack is set by the interpolator's adder between its partial-product and pair-sum
registers: 25 cells take 10.62 ns and the wires almost nothing, so the logic depth limits it. The tree
adds to it: the pair-sum register is clocked 0.368 ns before the partial-product register (0.171 ns
of that comes back as reconvergence pessimism). The sign-off's own extraction reads this path's slack
higher than the hand-off SPEF does, as in release 1.0.

In shift mode test_mode takes the core reset from the pin, and the constraints time the raw rst_n
through its buffer tree against a 12.5 ns maximum delay. The gates' enables now hold the core reset,
so the reset tree's far ends at the SRAM gates set the shift slack (1.224 ns), where release 1.0's
was the reset pin of ``u_bank0.read1`` (3.707 ns on the same reading).

The ten worst hold endpoints at ff_n40C_1v95 are the same in both modes and both revisions:

.. list-table:: Qualification revision, 0.06 ns uncertainty
   :header-rows: 1

   * - slack
     - start, end
     - what lies on the path
   * - 0.056, 0.067, 0.070
     - ``s_axi_wdata[22]``, ``[20]``, ``[31]`` to ``u_host.access_data``
     - one delay cell from the input port
   * - 0.074, 0.075, 0.076
     - ``s_axi_awaddr[9]``, ``[13]``, ``[3]`` to ``u_host.access_address``
     - four cells, one of them a hold buffer
   * - 0.080, 0.081
     - ``s_axi_wdata[17]``, ``[15]`` to ``u_host.access_data``
     - two cells, one of them a hold buffer
   * - 0.091
     - ``scan_in[1]`` to ``u_event.selected0/SCD``
     - one buffer from the scan input
   * - 0.091
     - ``s_axi_awaddr[7]`` to ``u_host.access_address[7]``
     - three cells, one of them a hold buffer

All ten start at input ports of the host interface or the scan chain, whose input delay is 0 ns
after host_clk or core_clk at the port; the capturing registers sit about 0.13 ns later in the host
tree. The ECO adds no hold cell: with 0.06 ns of uncertainty every endpoint reads 0.020 ns less than on
the base, and none falls under zero.
