Runs
====

Each decisive run of the layout flow, with its record where it decided something. Timing is at the slow
corner (ss_100C_1v60) for setup and at the fast corner (ff_n40C_1v95) for hold. Figures from the flow
are its own estimates after the stage's repair; figures from the sign-off are extracted and per mode.
Overflow counts the tracks over the global router's adjusted capacity. Cell area is that of the placed
standard cells without taps and fill, and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC count
     - cell area (um2)
     - utilization
   * - 01_taps_sizing
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 305,633 (TAPS = 6)
     - not run
   * - 02_first_placement
     - global placement
     - 0.528 (ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 48.45%
   * - 03_clock_tree, leaves moved after the tree
     - clock tree
     - 1.001
     - 0
     - 0.100 (2,091 hold buffers)
     - not run
     - not run
     - 415,072
     - 49.2%
   * - 03_clock_tree, one leaf per macro
     - clock tree
     - 0.722
     - 0
     - 0.100
     - not run
     - not run
     - 400,144
     - 49.0%
   * - 04_global_route, reserve 0.45 / 0.35
     - global route
     - 1.101
     - 0
     - 0.102
     - 215 tracks on 201 edges
     - not run
     - 410,774
     - 49.1%
   * - 04_global_route, reserve 0.35 / 0.25, one leaf per port
     - global route
     - 0.932
     - 0
     - 0.102
     - 25 tracks on 25 edges
     - not run
     - 408,639
     - 49.1%
   * - 05_first_route (sign-off, whole run)
     - GDS
     - 0.861 (func), 3.902 (shift)
     - 0
     - 0.076 (func and shift)
     - 25 tracks on 25 edges
     - 0 (2 antenna nets)
     - 410,713
     - 48.87%
   * - 06_antennas (sign-off: slack, electrical, antenna)
     - GDS
     - 0.859 (func), 3.862 (shift)
     - 0
     - 0.075 (func and shift)
     - 24 tracks on 24 edges
     - 0 (router; DRC not run again)
     - 410,802
     - 49% (router's figure)
   * - 07_base_signoff (sign-off, whole run)
     - GDS
     - 0.859 (func), 3.862 (shift)
     - 0
     - 0.075 (func and shift)
     - 24 tracks on 24 edges
     - 0 (DRC, router), LVS clean, no antenna
     - 410,801
     - 48.87%
   * - 08_clock_spread (sign-off: slack, electrical)
     - GDS
     - 0.554 (func), 3.836 (shift)
     - 0
     - 0.059 (func and shift)
     - not recorded
     - 0 (router)
     - 403,133
     - 48.76%
   * - 09_base_closure (sign-off, whole run with the release bars)
     - GDS
     - 0.554 (func), 3.836 (shift)
     - 0
     - 0.059 (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 403,133
     - 48.76%
   * - 10_qualification_eco (sign-off, whole run with the release bars)
     - GDS after the ECO
     - 0.553 (func), 3.836 (shift)
     - 0
     - 0.040 with 0.06 ns uncertainty (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 404,269
     - 48.78%
   * - 11_sram_clock_gating, base (sign-off, whole run with the release bars)
     - GDS
     - 0.946 (func), 1.334 (shift)
     - 0
     - 0.069 (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 402,421
     - 48.75%
   * - 11_sram_clock_gating, qualification (sign-off, whole run with the release bars)
     - GDS after the ECO
     - 0.946 (func), 1.287 (shift)
     - 0
     - 0.049 with 0.06 ns uncertainty (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 403,224
     - 48.76%
   * - 13_spare_cells, base (sign-off: recorded run)
     - GDS
     - 0.774 (func), 1.272 (shift)
     - 0
     - 0.093 (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna (release run in the record)
     - 407,013
     - 48.82%
   * - 13_spare_cells, qualification (sign-off: recorded run)
     - GDS after the ECO
     - 0.773 (func), 1.272 (shift)
     - 0
     - 0.073 with 0.06 ns uncertainty (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna (release run in the record)
     - 407,653
     - 48.83%
   * - 14_channel_mute, base with the mute (sign-off: recorded run)
     - GDS of the fix
     - 0.771 (func), 1.262 (shift)
     - 0
     - 0.095 (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna (release run in the record)
     - 407,013
     - 48.82%
   * - 14_channel_mute, qualification with the mute (sign-off: recorded run)
     - GDS of the fix
     - 0.768 (func), 1.258 (shift)
     - 0
     - 0.074 with 0.06 ns uncertainty (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna (release run in the record)
     - 407,653
     - 48.83%
   * - 15_hand_off_analyses, crosstalk bound on the four revisions of release 1.3
     - analysis of the routed layouts, no layout built
     - -1.012 to -1.093 (func, ss_100C_1v60, bound)
     - -2.391 to -26.877 (func, ss_100C_1v60, bound)
     - -0.266 to -0.313 (ff_n40C_1v95, bound)
     - not run
     - not run
     - as release 1.3
     - as release 1.3
   * - 15_hand_off_analyses, sign-off timing at ss_n40C_1v60 and ff_100C_1v95
     - analysis of the routed layouts, no layout built
     - -1.087 to -1.095 (func, ss_n40C_1v60)
     - not recorded
     - 0.077 to 0.098 (ff_100C_1v95)
     - not run
     - not run
     - as release 1.3
     - as release 1.3
   * - 15_hand_off_analyses, release run of 113a031 (release 1.4), the four revisions and the analyses
     - GDS of all four, SIGNOFF PASS on each; DEFs and GDS files equal to release 1.3's hashes
     - 0.768 to 0.774 (func), 1.258 to 1.272 (shift)
     - 0
     - 0.073 to 0.095 (func and shift)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 407,013 and 407,653, as release 1.3
     - 48.82% and 48.83%
   * - 16_port_repairs, readies from core_clk flops
     - GDS of the base, sign-off slack, clocks and electrical
     - 0.053
     - 0
     - -0.085 (output hold, s_axi_arready)
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - 16_port_repairs, readies from falling-edge host_clk flops in the tree
     - GDS of the base, sign-off slack
     - -0.118 (s_axi_awready)
     - -0.304
     - 0.061
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - 16_port_repairs, the same flops on the host_clk pin through a clock buffer, 300 um spare tiles
     - GDS of both revisions, whole sign-off of the base (antenna failed)
     - 1.279
     - 0
     - 0.051
     - not recorded
     - 0 DRC markers, one antenna ratio at its limit
     - not recorded
     - 49.09%
   * - 16_port_repairs, frame value incremented ahead of its register, 450 um spare tiles
     - GDS of both revisions, SIGNOFF PASS on each (recorded)
     - 1.111 (base), 1.108 (qualification)
     - 0
     - 0.020 (base), 0.0005 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 410,604 and 411,530
     - 48.87%
   * - 16_port_repairs, release run of 3021fea (release 1.5)
     - GDS of both revisions, SIGNOFF PASS on each with every own check; DEFs and GDS files equal to the
       recorded hashes
     - 1.111 (base), 1.108 (qualification)
     - 0
     - 0.020 (base), 0.0005 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 410,604 and 411,530
     - 48.87%
   * - 17_clock_currents, -distance_between_buffers 420 (working build of 14a68d4, superseded)
     - GDS of both revisions, SIGNOFF PASS on each with every own check
     - 1.032 (base), 1.029 (qualification)
     - 0
     - 0.078 (base), 0.055 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 416,319 and 417,203
     - 48.95%
   * - 17_clock_currents, clean checkout of 7f7fe42 (release 1.6, recorded)
     - GDS of both revisions, SIGNOFF PASS on each (recorded) with every own check; DEFs and GDS files
       equal to the recorded hashes
     - 1.307 (base), 1.305 (qualification)
     - 0
     - 0.055 (base), 0.035 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 417,094 and 418,350
     - 48.96%
   * - 17_clock_currents, release run of 482e53d (release 1.6)
     - GDS of both revisions, SIGNOFF PASS on each with every own check; DEFs and GDS files equal to the
       recorded hashes
     - 1.307 (base), 1.305 (qualification)
     - 0
     - 0.055 (base), 0.035 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 417,094 and 418,350
     - 48.96%
   * - 18_crosstalk_pass, clock nets above the registers on met3 to met5 (work tree, base)
     - GDS of the base; make analyses' crosstalk sessions and clock current reading
     - 1.237 (sign-off's kind of timing)
     - 0
     - 0.036
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - 18_crosstalk_pass, hold pass only (work tree, both revisions)
     - GDS of both revisions; make analyses' crosstalk sessions and clock current reading
     - 1.307 (base), 1.305 (qualification)
     - 0
     - 0.061 (base), 0.053 (qualification)
     - not recorded
     - not run
     - not recorded
     - not recorded
   * - 18_crosstalk_pass, clean checkout of b1933ca (release 1.7, recorded)
     - GDS of both revisions, SIGNOFF PASS on each (recorded) with every own check; make analyses passed
     - 1.307 (base), 1.305 (qualification)
     - 0
     - 0.062 (base), 0.053 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 417,422 and 418,852
     - 48.97%
   * - 18_crosstalk_pass, release run of d1ac7e7 (release 1.7)
     - GDS of both revisions, SIGNOFF PASS on each with every own check; DEFs and GDS files equal to the
       recorded hashes
     - 1.307 (base), 1.305 (qualification)
     - 0
     - 0.062 (base), 0.053 (qualification)
     - not recorded
     - 0 (DRC, router), LVS clean, no antenna
     - 417,422 and 418,852
     - 48.97%

12_worst_paths reads the routed layouts of releases 1.0 and 1.1 (worst setup and hold paths, ten worst
hold endpoints) and traces why release 1.0's setup slack fell from 0.859 to 0.554 ns; it builds no
layout. 13_spare_cells also gives the worst paths of release 1.2 on the same reading.
14_channel_mute also gives the attempts of the fix's mapping, each judged by a sign-off run of some checks
on both fixed layouts.
15_hand_off_analyses times the four revisions of release 1.3 at the kit's other temperature and with a
crosstalk bound, and holds their currents to the kit's electromigration limits; it builds no layout.
The release run of 113a031 rebuilt the four revisions of release 1.3 unchanged, signed them off and ran
the analyses on them (record Hand-off analyses, Release run). 16_port_repairs lays both revisions out anew
from the repaired RTL with the mute in it; its runs settle how the AXI4-Lite readies reach their ports and
how the added logic fits the outline. 17_clock_currents bounds the clock
net currents of both revisions by the shape of the tree; its runs compare wide rules, repeaters and
bounds on the way between tree cells by the electromigration and crosstalk analyses. 18_crosstalk_pass
ends both layouts with a pass against the crosstalk bound; its runs compare upper-layer clock trunks, a
hold pass and a setup and hold pass by the same analyses.
