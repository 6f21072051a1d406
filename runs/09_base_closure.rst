Closure of the base revision
============================

This record holds the closed base revision: the whole sign-off from a clean checkout, the timing
exceptions and the endpoints that they cover, and the list that the qualification ECO starts from.
The clock tree that it carries is described in 08_clock_spread.

One sign-off from a clean checkout
----------------------------------

``make signoff`` was run once from a clean clone of commit 1bdf5fb, with the locked limits beside
it, as one command: ``SIGNOFF_ARGS=--release make signoff`` (eight threads). It rebuilt the base from
the committed files (synthesis to GDS in about five minutes), ran the qualification ECO, wrote both
revisions' hand-off views, ran the whole sign-off of each revision with the release bars and every
own check of each, and ended with status 0. It started at 01:29 and ended at 03:04 (1 h 35 min); the
base's sign-off took 44 minutes, 43 of them in DRC, and the qualification's 42 minutes. The verdict
lines::

   PASS  drc          3 of 3 items passed, 2605 s
   PASS  lvs          10 of 10 items passed, 1547 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 423 s
   PASS  drc          3 of 3 items passed, 2445 s
   PASS  lvs          10 of 10 items passed, 1415 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rfseq_qual: 31 passed; not applicable: rebuilt, levels, faults

The own checks of the base in the same run::

   pass  utilization 48.76% (cells, taps and macros over the core), target 48.0% +- 1.0
   pass  die 3053.0 x 2260.3 um, aspect 1.35, at most 2.0
   pass  hold buffer share 1.32% of cell area, under 8.0% required
   skew of core_clk at its registers                   0.417 ns  limit  0.500  pass
   core_clk less host_clk there                        0.099 ns  limit  0.250  pass
   XCHECK PASS
   Verdict: EQUIVALENT (exit 0)
   SCAN PASS

The qualification revision's own checks in the same run: 417 instances touched, 1.19% of the base
(at most 3.0%); macros and supply wiring unchanged shape by shape; hold buffer share 1.32%; core_clk
spread 0.417 ns; equivalence with the RTL proved; every scan chain shifts. Its slack is in
10_qualification_eco.

The figures agree with the README. Two runs came before this one on the way to it. A first clean run
with ``--release --record`` stopped at once with "SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own", and still ended with status 0, because the scan shift
step reused the target's own status variable; the target now keeps a failure flag of its own. The
figures were then recorded with ``--record --only`` on the checks that carry them, and a second
clean run with ``--release`` was stopped when the same layout's LVS, run beside it, found five clock
buffers shorted (08_clock_spread). runs/signoff.csv was recorded again on the layout of this run.

.. list-table:: Slack after extraction, base revision (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - 0.554
     - 0.350
   * - func
     - tt_025C_1v80
     - 3.600
     - 0.143
   * - func
     - ff_n40C_1v95
     - 4.485
     - 0.059
   * - shift
     - ss_100C_1v60
     - 3.836
     - 0.350
   * - shift
     - tt_025C_1v80
     - 7.829
     - 0.143
   * - shift
     - ff_n40C_1v95
     - 9.461
     - 0.059

Against the base of 07_base_signoff, setup at the slow corner fell from 0.859 to 0.554 ns and hold at
the fast corner from 0.075 to 0.059 ns with the new tree; which registers moved the worst paths was
not traced.
Power is 116.1 mW (116.9 before), the IR drop 1.41% (25.4 mV), and the port registers lie within
0.150 ns of the mean clock arrival (0.362 before).

Timing exceptions
-----------------

The exceptions check of the sign-off (``signoff run signoff/rfseq.toml
--only exceptions,constrained,sdc -j 4``) was run on the routed base
revision rebuilt at commit 938f5b4. All three checks passed, and the run
gave the same figures as the last whole sign-off: 12 exceptions and 5,958
excepted endpoints against 36,175 timed endpoints. The sign-off counts the
endpoints of each path exception in each mode and adds them, so an endpoint
under both the ``set_max_delay`` and the ``set_false_path -hold`` of one
reset is counted twice. Case analysis is counted among the 12 exceptions
but adds no endpoints to the figure.

The figure was split by exception line with ``scripts/exception_report.tcl``,
run once per mode (``MODE=func`` and ``MODE=shift``) in OpenROAD on the
routed DEF, with the ss_100C_1v60 Liberty, the typical SRAM view and the
extracted SPEF of the slow corner. For a path exception it lists every
endpoint that a path from the ``-from`` objects reaches with the mode's
constants applied, and it fails if a ``set_max_delay`` times a different
set of endpoints. For a case analysis it lists the endpoints that the
constant holds. Its counts equal the sign-off's on every line:

.. list-table::
   :header-rows: 1

   * - mode
     - counted by the sign-off
     - sum of the lines below
     - distinct endpoints
   * - func
     - 14
     - 5 + 5 + 2 + 2 = 14
     - 7
   * - shift
     - 5,944
     - 2,622 + 2,622 + 350 + 350 = 5,944
     - 2,971
   * - both
     - 5,958
     - 5,958
     -

Neither mode has a multicycle path, disabled arc, clock group or other
exception.

Functional mode
~~~~~~~~~~~~~~~

.. list-table:: constraints/rfseq_func.sdc
   :header-rows: 1

   * - exception
     - line
     - endpoints
     - what they are
     - why no functional data path
   * - ``set_case_analysis 0`` on scan_en
     - 16
     - 0 (6,759 held)
     - SCE of 6,759 scan flip-flops
     - scan_en only selects the scan input, and functional use ties it low
   * - ``set_case_analysis 0`` on test_mode
     - 18
     - 0 (127 held)
     - test enable (SCE) of all 127 clock gate cells
     - functional use ties test_mode low, so the gates follow their enables
   * - ``set_max_delay 12.5`` from rst_n
     - 66
     - 5
     - D of u_core_reset_sync.first, RESET_B of both u_output_reset_sync
       stages, and input A1 of the two test-mode reset muxes (_22510_ ahead
       of 2,569 core-domain endpoints, _25204_ ahead of the 50 output
       registers)
     - every endpoint is a synchronizer stage or a bypass input that
       test_mode = 0 leaves unselected, so the paths end there
   * - ``set_false_path -hold`` from rst_n
     - 68
     - 5
     - the same five endpoints
     - as above
   * - ``set_max_delay 12.5`` from host_rst_n
     - 71
     - 2
     - D of u_host_reset_sync.first and input A1 of the test-mode reset mux
       _23189_ ahead of 349 endpoints of the host domain
     - as above
   * - ``set_false_path -hold`` from host_rst_n
     - 73
     - 2
     - the same two endpoints
     - as above

In functional mode the reset level reaches logic only through the
synchronizer outputs, and those paths are ordinary timed paths. At the
slow corner, with the same design and SPEF, ``report_checks`` gave 6.67 ns
of setup slack from u_core_reset_sync.second to u_host.s_axi_rdata[0]/D,
and 5.71 ns and 7.53 ns from u_core_reset_sync.second and
u_host_reset_sync.second to u_engine.active_half/D.

Scan shift mode
~~~~~~~~~~~~~~~

.. list-table:: constraints/rfseq_shift.sdc
   :header-rows: 1

   * - exception
     - line
     - endpoints
     - what they are
     - why no functional data path
   * - ``set_case_analysis 1`` on scan_en
     - 17
     - 0 (6,759 held)
     - SCE of 6,759 scan flip-flops
     - the mode shifts only, and every flip-flop loads its scan input
   * - ``set_case_analysis 1`` on test_mode
     - 19
     - 0 (149 held)
     - SCE of the 127 clock gate cells, csb0 and csb1 of the ten SRAM
       macros, and the buffers antload2 and antload44 on the csb1 nets of
       u_bank1 and u_bank6
     - test_mode turns every clock gate on and deselects every SRAM
   * - ``set_max_delay 12.5`` from rst_n
     - 67
     - 2,622
     - RESET_B of 2,578 registers of the core domain and the output stage
       (1,536 in u_interpolator, 520 in the fetchers, 257 in
       u_decompressor, 72 in u_crossbar, the rest in the timebase, output
       stage, engine, channel mux, memory port, SRAM wrappers and
       synchronizers), D of u_core_reset_sync.first, D of 41 u_host
       registers and of u_engine.active_half, and GATE of the clock gate
       u_host.u_read_data_gate
     - test_mode takes rst_n past the synchronizers here. The D and GATE
       endpoints see the core reset level as data, because the host port
       refuses transfers during a core reset and the active half is
       cleared when both domains are in reset. scan_en = 1 makes every
       flip-flop load its scan input and test_mode keeps every clock gate
       on, so none of these pins decides what is captured in this mode
   * - ``set_false_path -hold`` from rst_n
     - 69
     - 2,622
     - the same endpoints
     - as above
   * - ``set_max_delay 12.5`` from host_rst_n
     - 72
     - 350
     - RESET_B of 348 u_host registers, D of u_host_reset_sync.first and
       D of u_engine.active_half
     - as above
   * - ``set_false_path -hold`` from host_rst_n
     - 74
     - 350
     - the same endpoints
     - as above

Every endpoint covered by an exception is therefore a reset pin, a
synchronizer's first stage, a bypass input that the mode leaves
unselected, or, in scan shift only, a data or enable pin that the scan
multiplexer or the open clock gate overrides. No functional data path is
excepted in either mode.

Not checked
~~~~~~~~~~~

The split was run at the slow corner only, where the sign-off also
counts. The fast and typical corners were not split. The 36,175 timed
endpoints were taken from the sign-off report and were not recounted.

Starting list of the qualification ECO
--------------------------------------

The qualification stepping times the same layout with 0.06 ns of hold uncertainty (0.31 ns between
core_clk and host_clk) and a 1.0 ns transition limit. The base was read with the qualification SDC of
each mode (``eco/violators.tcl`` in OpenROAD, routed DEF, SPEF of the corner) at the slow corner for
transition and at the fast corner for hold.

No clock net is over 1.0 ns; the worst clock pin, u_bank4.u_macro/clk0, reads 0.965 ns. No hold
endpoint falls below zero at the fast corner in either mode with 0.06 ns: the worst hold slack there
is 0.028 ns on this script's parasitics and 0.040 ns in the sign-off's reading of the ECO's result,
which added no hold cell, and the
inter-clock paths keep their margin too. 64 signal nets are over 1.0 ns at the slow corner, the worst
at 1.261 ns, all under the base's 1.5 ns. Most are the selects and enables that one cell sends to the
32 bits of a word (and3_4 and or3b_4 with a fanout of 32 over 300 to 360 um) and long single wires
from small inverters and buffers.

The script reads the slew that the timer propagates, which it does not do through a net that the
mode's case analysis holds. The sign-off checks those nets too: on the first ECO it found the
test-enable nets into the clock gates, which test_mode holds in both modes, up to 1.177 ns (16 pins),
which neither this script nor the repair had seen. They belong on the list, and the ECO now takes the
case analysis off test_mode for its repair.

.. list-table:: Nets over 1.0 ns at ss_100C_1v60 on the routed base (functional mode, extracted)
   :header-rows: 1

   * - net
     - transition (ns)
     - driver
     - fanout
     - pin span (um)
   * - ``_14083_``
     - 1.261
     - inv_2
     - 11
     - 527
   * - ``_15165_``
     - 1.253
     - a221o_1
     - 1
     - 434
   * - ``_19311_``
     - 1.207
     - and3_4
     - 32
     - 362
   * - ``_18897_``
     - 1.196
     - inv_2
     - 9
     - 537
   * - ``net7458``
     - 1.188
     - buf_4
     - 3
     - 1126
   * - ``_19036_``
     - 1.176
     - and3_4
     - 32
     - 361
   * - ``_19314_``
     - 1.165
     - or3b_4
     - 32
     - 344
   * - ``_18652_``
     - 1.158
     - or3b_4
     - 32
     - 347
   * - ``_18920_``
     - 1.153
     - inv_2
     - 9
     - 491
   * - ``_19312_``
     - 1.139
     - and3_4
     - 32
     - 361
   * - ``_19313_``
     - 1.133
     - or3b_4
     - 32
     - 343
   * - ``_18664_``
     - 1.123
     - or3b_4
     - 32
     - 320
   * - ``_18649_``
     - 1.121
     - and3_4
     - 32
     - 359
   * - ``_18999_``
     - 1.121
     - inv_2
     - 9
     - 414
   * - ``_18650_``
     - 1.120
     - and3_4
     - 32
     - 359
   * - ``_20371_``
     - 1.118
     - or3b_4
     - 32
     - 288
   * - ``_15187_``
     - 1.116
     - a221o_1
     - 1
     - 415
   * - ``_19569_``
     - 1.114
     - and3_4
     - 32
     - 358
   * - ``_19035_``
     - 1.113
     - and3_4
     - 32
     - 360
   * - ``net3349``
     - 1.111
     - inv_4
     - 1
     - 1203
   * - ``net3047``
     - 1.111
     - buf_6
     - 4
     - 1656
   * - ``_19579_``
     - 1.108
     - and3_4
     - 32
     - 341
   * - ``net6416``
     - 1.098
     - buf_2
     - 1
     - 575
   * - ``_18761_``
     - 1.090
     - inv_2
     - 1
     - 721
   * - ``_13997_``
     - 1.088
     - inv_1
     - 11
     - 286
   * - ``_19570_``
     - 1.087
     - and3_4
     - 32
     - 350
   * - ``_18662_``
     - 1.085
     - or3b_4
     - 32
     - 319
   * - ``_20622_``
     - 1.085
     - and3_4
     - 32
     - 311
   * - ``_19047_``
     - 1.078
     - and3_4
     - 32
     - 327
   * - ``_18654_``
     - 1.077
     - or3b_4
     - 32
     - 346
   * - ``net6413``
     - 1.073
     - buf_2
     - 1
     - 568
   * - ``_20361_``
     - 1.072
     - and3_4
     - 32
     - 302
   * - ``_20758_``
     - 1.067
     - inv_1
     - 4
     - 259
   * - ``_20623_``
     - 1.065
     - and3_4
     - 32
     - 316
   * - ``net5240``
     - 1.065
     - inv_8
     - 3
     - 1691
   * - ``net6441``
     - 1.063
     - buf_2
     - 2
     - 551
   * - ``net6418``
     - 1.055
     - buf_2
     - 1
     - 518
   * - ``_20370_``
     - 1.054
     - or3b_4
     - 32
     - 287
   * - ``net649``
     - 1.054
     - inv_4
     - 2
     - 798
   * - ``_01413_``
     - 1.053
     - inv_2
     - 4
     - 470
   * - ``net1302``
     - 1.053
     - inv_4
     - 2
     - 866
   * - ``_19580_``
     - 1.051
     - and3_4
     - 32
     - 339
   * - ``_20362_``
     - 1.049
     - or3b_4
     - 32
     - 293
   * - ``net7505``
     - 1.047
     - buf_2
     - 1
     - 823
   * - ``_15199_``
     - 1.042
     - a221o_1
     - 1
     - 346
   * - ``net3334``
     - 1.038
     - inv_4
     - 1
     - 444
   * - ``_13983_``
     - 1.037
     - inv_2
     - 8
     - 561
   * - ``_19833_``
     - 1.037
     - or3b_4
     - 32
     - 252
   * - ``_15185_``
     - 1.032
     - a221o_1
     - 1
     - 412
   * - ``net3227``
     - 1.032
     - buf_4
     - 2
     - 474
   * - ``net1447``
     - 1.032
     - inv_2
     - 2
     - 610
   * - ``_02785_``
     - 1.032
     - inv_1
     - 10
     - 197
   * - ``_19572_``
     - 1.031
     - or3_4
     - 32
     - 338
   * - ``_18865_``
     - 1.029
     - inv_4
     - 9
     - 932
   * - ``_20360_``
     - 1.029
     - and3_4
     - 32
     - 303
   * - ``net5315``
     - 1.023
     - clkbuf_1
     - 2
     - 227
   * - ``_19050_``
     - 1.023
     - or3_4
     - 32
     - 313
   * - ``_20363_``
     - 1.022
     - or3b_4
     - 32
     - 293
   * - ``net1326``
     - 1.018
     - inv_2
     - 2
     - 656
   * - ``net7504``
     - 1.014
     - buf_4
     - 1
     - 955
   * - ``net6423``
     - 1.009
     - buf_2
     - 1
     - 456
   * - ``_02392_``
     - 1.006
     - a22o_2
     - 1
     - 501
   * - ``_10188_``
     - 1.004
     - inv_2
     - 5
     - 459
   * - ``_15189_``
     - 1.001
     - a221o_1
     - 1
     - 379
