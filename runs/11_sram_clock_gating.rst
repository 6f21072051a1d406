SRAM clock gating: estimate
===========================

Release 1.0 (commit 1bdf5fb) draws 116.1 mW at the workload, 94.4 mW of it in the ten macros
(09_base_closure, whole sign-off on the release layout). Every port of every macro is clocked on every
core cycle, and the SRAM view charges the same energy on each clock edge whether the port is selected
or not. Release 1.1 gates each port's clock. This record gives the estimate that was written before the
RTL changed, and the power goal taken from it.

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

Each port is scaled from release 1.0's measured macro power, 94.4 mW over twenty ports clocked on
every cycle, that is 4.72 mW a port.

.. list-table::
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

The twenty ports together come to 0.80 mW, against 94.4 mW clocked on every cycle. The clocked count
is about 1.4 times the selected count on the playback ports and about 2.2 times on the host ports,
because their selects come singly rather than in runs, and every one needs the cycle after it.

The per-edge energy of the view alone gives about half of these figures; the estimate scales from the
sign-off's measured figure instead, so that the goal is stated in the figure that the sign-off reports.

Power goal
----------

The goal bounds the whole block's power at the workload (power_mw), in signoff/rfseq_common.toml for
both revisions:

.. list-table::
   :header-rows: 1

   * - part
     - mW
     - source
   * - everything outside the macros
     - 21.7
     - release 1.0, 116.1 mW less 94.4 mW of macros
   * - the twenty macro ports, gated
     - 0.80
     - the table above
   * - the twenty new clock gates
     - 0.05
     - 2.2 uW each, the figure of release 1.0's capture gates, which are also clocked on every cycle
       and seldom enabled (sign-off power report, typical corner)
   * - sum
     - 22.55
     -
   * - goal: sum plus 20%
     - 27.06
     - under the ceiling of 40 mW

Per macro, the estimate is 0.08 mW at the workload, against the 5 mW per macro that the IR analysis
assumes (requirements, memories). Release 1.0 measured 9.4 mW per macro, above that assumption.
