Integration notes
=================

rfseq is delivered as a hard block with its own power grid on met4 and
met5. This page lists what the chip must provide and what it receives.

Revisions
---------

Two revisions of the block are delivered. The base revision goes into
the engineering samples. The qualification revision is the same layout
after a timing ECO: its logic, clock tree, macros, pins, pin order,
outline and supply wiring are the base's, and the ECO only resized,
added or moved standard cells on signal nets (the hand-off's
touched_instances.tsv gives the count by kind). The two revisions differ
in their timing limits alone.

.. list-table::
   :header-rows: 1

   * - limit
     - base
     - qualification
   * - hold uncertainty, within a clock
     - 0.04 ns
     - 0.06 ns
   * - hold uncertainty, between core_clk and host_clk (skew of the clock
       ports included)
     - 0.29 ns
     - 0.31 ns
   * - core-net transition
     - 1.5 ns
     - 1.0 ns
   * - setup uncertainty, clocks, port budgets, IR drop
     - as in the specification
     - the same

Either revision drops into the same place on the chip. Pins, clock
ports, resets, supplies and the notes below hold for both.

Release 1.1 changes the block inside alone: each SRAM port's clock is
gated (specification, SRAM clock gating). Its outline, pins, pin order,
supply pins, timing budgets and hand-off views are those of release 1.0,
and its function and cycle timing at every port are unchanged. Its
power at the workload falls from 116.1 mW to 72.6 mW as the sign-off
counts it, of which 50 mW is the 5 mW that the sign-off adds for each
macro whatever its clocks do; the cells and the macros' own views draw
22.6 mW, against 66.1 mW in release 1.0.

Spare cells
-----------

Both revisions carry 612 spare cells in 34 groups for later metal-only
fixes (specification, Spare cells). None drives anything: every spare
gate's inputs are tied to its group's tie cell and its output is open,
and each of the 68 spare flip-flops (58 on core_clk, 10 on host_clk) has
its data input tied low and its reset tied inactive, and drives only the
scan input of the next flip-flop on its chain. The chip sees them only
as area, leakage and clock load: 5,403 um2 of cells (1.30% of the block's
standard cells) and 61 clock buffers of 283 um2 that drive spare
flip-flops alone. For release 1.2's 94 spare flip-flops the power at the
workload was estimated at 0.33 mW at their clock pins and about 0.26 mW
in the clock network that reaches them; it was not measured again for
these 68. They sit inside the outline, and the pins, pin order, supply
pins and timing budgets are unchanged. A later fix that uses them changes
the block's masks from mcon upwards only, and comes with new views of the
revision that it fixes.

Release 1.7
-----------

Release 1.7 keeps the clock trees, the function, the outline, the pins
and their order, the supply pins and the port budgets of release 1.6,
and ends both revisions' layouts with a crosstalk pass: setup at the
slow corner is repaired under the crosstalk bound of the hand-off
analyses, and hold ends that miss that bound by more than 0.2 ns are
padded (Crosstalk, temperature and currents). The base revision gains 72
hold buffers and 15 resized cells, the qualification revision 43 more
hold buffers and 9 resized cells; the clock network is not touched, so
the clock arrivals of release 1.6 stand (run record Crosstalk pass).
The cells and wires of the signal layers change, so the chip takes all
masks from the cells up and the new views.

Release 1.6
-----------

Release 1.6 lays both revisions out anew from the RTL of release 1.5,
with no cell of the clock tree more than 500 um from a cell that it
drives and the tree's rule of double spacing on every level above the
registers, so that every clock net's current stays within the kit's
limit (Crosstalk, temperature and currents). The function, the outline,
the pins and their order, the supply pins and the port budgets are those
of release 1.5. Every layer of the layout changes, so the chip takes all
masks and the new views. The trees are deeper: the mean clock arrival at
the registers is about 3.9 ns at ss_100C_1v60 and 1.4 ns at ff_n40C_1v95
(3.3 and 1.2 ns in release 1.5), which the Liberty views and the hand-off
SDC files carry.

Release 1.5
-----------

Release 1.5 lays both revisions out anew from RTL that holds the channel
mute (interface description, Channel mute), which releases 1.3 and 1.4
carried as a metal-only fix, and the repairs of seven faults at the
ports. The outline, the pins and their order, the supply pins and the
port budgets are those of release 1.4, and the block drops into the same
place. Every layer of the layout changes, so the chip takes all masks
and the new views under build/handoff and build/handoff/qual. For the
chip and its software this means:

- Software gets the register MUTE at 0x001C. It must be written to mute
  a channel whose amplifier is out of service. The setting survives a
  restart of the host software (host reset) and a core reset, and is
  cleared only at a host_clk edge at which both domains are in reset, as
  at power-up. Addresses 0x0018, 0x00FC and 0x0180 still answer DECERR.
- The AXI4-Lite readies rise at the core edge after the host edge that
  samples the valids and fall at the core edge at which the core domain
  enters reset, so no handshake is sampled in a core reset. The two
  flip-flops that drive them take host_clk from its pin, ahead of the
  tree, and are left out of the scan chains.
- A TIME_LOW read that a core reset meets at its handshake edge or the
  next core edge answers SLVERR, and software reads the timebase again.
- A record's fire or late skip stands whatever restart or core reset
  follows its frame boundary, and LATE is kept through a core reset that
  enters right after a skip.
- rst_n may be released asynchronously. The stream and the core leave
  reset at the same edge, and the sequencer pulse sampled at the fourth
  clk edge after the release is the first that is surely obeyed.
- The hand-off SDC files are written for each mode and corner with their
  port delays as numbers (Hand-off views).

Clocks and resets
-----------------

The chip clock unit drives clk at 80 MHz and host_clk at 40 MHz, divided
from the same source so that every host_clk rising edge coincides with a
clk rising edge. The two clock ports must arrive within 0.25 ns of each
other in either direction at every corner. The block's constraints
already take that skew as extra uncertainty on every path between the two
domains, and a larger skew is not covered by its sign-off.

rst_n and host_rst_n may be asserted and released asynchronously. Each
must be held low for at least four cycles of its clock with the clock
running. At power-up both must be low together for at least one host_clk
edge after both have been synchronized, because only a host edge that
finds both domains in reset returns the active half and MUTE to 0. Both
pins held low together for four host cycles do this.

Supplies
--------

The supply pins are the met5 straps (vccd1 and vssd1) that end at the
block's north and south edges. The chip grid must connect to them there.
The block's own static drop, from those pins to the farthest cell, is held
within its share of the chip's 3% budget per rail, and the chip grid above
must keep its drop down to the block's pins within the rest. The
sign-off computed the static drop with the supply fed only at those strap
ends (222 points on vccd1 and 224 on vssd1), the workload's power and
5 mW for each macro: 0.96% (17.3 mV) on the worse rail in release 1.2,
0.95% in release 1.1 and 1.41% in release 1.0, whose macros were clocked
on every cycle. The chip's own power budget should take
73.2 mW for the block at the workload in release 1.2 as the sign-off
counts it, 23.2 mW of it from the cells and the macros' views and 50 mW
from the 5 mW per macro assumed for IR.

Pins and neighbours
-------------------

Host, sequencer, clock, reset and scan inputs are on the west edge. The
sample stream, gates, marker and scan outputs are on the east edge, where
the digital upconverter abuts the block. The stream outputs are timed for
10 fF of load and 5.0 ns outside the block, the gates and marker for
20 fF and 6.5 ns, the sequencer inputs for 6.25 ns, and the AXI4-Lite
port for 11 ns each way against host_clk. Inputs are timed with a
sky130_fd_sc_hd__buf_2 driver, so a chip driver must be at least that
strong.

Scan
----

In scan shift, scan_en and test_mode are high and both clock ports run at
20 MHz. Chains 0 to 6 hold core_clk flip-flops and chain 7 host_clk
flip-flops, the spare flip-flops of each domain included (from release
1.2: 936, 913, 917, 916, 922, 912, 931 and 416 flip-flops). test_mode bypasses the reset synchronizers, turns every clock
gate on and keeps every SRAM deselected. In functional use scan_en and
test_mode must be tied low.

Programming sequence
--------------------

After both resets the engine is idle and half 0 is active, so the host
writes the shadow half 1. A normal start is: write the coefficients, write
the waveform, event and weight tables, write CONTROL.SWAP (taken at once
while idle), then let the system sequencer pulse seq_load with the start
time and seq_start. The next table is written into the new shadow half
once STATUS.SWAP_PENDING and STATUS.SHADOW_BUSY are both clear, and
requested with CONTROL.SWAP before the current table's last record fires.

Metal fill
----------

The block's GDS contains no metal fill. Fill is added once, by the chip's
fill step, and it must cover the block's area as well as the space around
it. The kit checks pattern density in windows of 700 um stepped by 70 um
over the whole chip (SkyWater SKY130 PDK documentation, periphery rules,
m1.pd.2a and m1.pd.2b and the matching rules of the other metals). Every
window along the block's edges therefore also takes in its neighbours,
among them the digital upconverter at the east edge, and only the chip
can balance those windows. The block's own metal stays well under the
kit's maximum density over the whole die (table below), so the chip's
fill has room to add metal over the block on every layer. One fill step
at the chip also leaves a single set of fill shapes for the chip's DRC,
LVS and extraction.

The block's timing was signed off without fill. Fill adds capacitance to
the block's nets, so the chip must extract the block's area with its fill
in place and time the block's paths again against the margins in the
sign-off record.

.. list-table:: Metal density of the block without fill, whole die
   :header-rows: 1

   * - layer
     - density
     - kit's maximum
     - result
   * - li1
     - 13.9%
     - 60%
     - pass
   * - met1
     - 21.3%
     - 60%
     - pass
   * - met2
     - 11.6%
     - 60%
     - pass
   * - met3
     - 6.2%
     - 60%
     - pass
   * - met4
     - 9.9%
     - 60%
     - pass
   * - met5
     - 12.7%
     - 76%
     - pass

The figures come from one run of the kit's KLayout density rules on the
GDS of the routed base revision, outside the sign-off. These rules
compare the density of each layer over the whole die with its maximum,
and they found no violation. The kit's windowed density script, which
also checks a minimum density in every 700 um window (35% on li1 to met4
and 45% on met5), was started in the same run and stopped at the run's
30-minute limit after 709 of the 1,452 tiles of 70 um, so the
windowed rules were not evaluated. The block's density over the whole
die is far below those minimums on every layer, and the chip's fill must
raise it. The block's sign-off does not run the density rules.

Crosstalk, temperature and currents
-----------------------------------

The block's sign-off times setup at ss_100C_1v60 and hold at ff_n40C_1v95
(and tt_025C_1v80), with each coupling capacitance counted once, as if to
ground. The hand-off analyses (``make analyses``) go beyond that on the
delivered layouts of both revisions (run record Crosstalk pass,
Figures). The chip team should take these results into its own sign-off:

- Temperature. At ss_n40C_1v60 functional setup misses by 0.718 ns (base)
  and 0.720 ns (qualification) in the interpolator's coefficient
  products, because the kit's cells are slower cold at 1.60 V. The block
  is therefore signed off for a junction temperature of 100 C at the slow
  corner and -40 C at the fast corner only. Operation near -40 C at
  1.60 V is not covered. Hold at ff_100C_1v95 passes (0.060 ns base,
  0.040 ns qualification), and shift-mode setup keeps 2.07 ns cold.
  Transition at ss_n40C_1v60 exceeds the slow corner's limit on 11 pins
  of the base revision (1.585 ns worst against 1.5 ns, with one driver
  over its capacitance limit) and on 1,426 pins of the qualification
  revision (against 1.0 ns).
- Crosstalk. With every neighbour switching against late arrivals and
  with early ones, functional setup at the slow corner is met (0.149 ns
  base, 0.146 ns qualification), and hold misses by up to 0.166 and
  0.255 ns at the slow corner (a memory port mask into an SRAM, and a
  sequencer time input) and 0.321 and 0.306 ns at the fast corner (host
  write data), mostly from coupling on the clock trees: hold misses by up
  to 0.321 ns at both corners. Both layouts end with a crosstalk pass
  against this bound at the slow corner, and make analyses fails when the
  hold bound is past 0.38 ns. This is a bound without a noise engine,
  and no glitch analysis was made. A chip flow with crosstalk-aware
  timing should time the block flat from its SPEF, which keeps the
  coupling capacitances.
- Currents. Every grid strap, rail and via array carries at most 0.59 of
  its limit derated to 100 C at the IR analysis's load. Every clock net
  stays within the derated RMS limit when its whole current, with every
  coupling doubled, is put on its narrowest met1 or met2 wire (0.957 of it
  at most, clknet_10_16_0_clk), and every other signal net stays under
  0.35.

Hand-off views
--------------

``make`` builds the views of the base revision under build/handoff and
those of the qualification revision under build/handoff/qual: the layout
tool's database and its DEF, the GDS, the LEF abstract, Liberty for each
corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), the netlist, the SPEF
for each corner and the SDC files, which are described below.

Each Liberty view is written in a session of its own with only its
corner loaded, from the functional SDC without its set_driving_cell
lines, so that the parent's drivers are not counted twice, and from the
SPEF extracted in that session (maximum RC at the slow corner, nominal at
the typical, minimum at the fast). The clock's source latency is set to
zero, so the views carry the tree's own insertion delay from clk and
host_clk. The SRAM macros have a typical view only, so paths through
them are estimates at the other corners, with twice the cells' derate on
the macros' own delays.

The views cover the three corners above and count each coupling
capacitance once; they carry no crosstalk and no corner at the kit's
other temperature. The SPEF files are extracted from the layout tool's
database, whose cut layers carry no resistance, so their networks differ
from the sign-off's extraction, which sets the kit's cut resistances.
Timed with the sign-off's extraction, the base revision with the mute
has 0.412 ns of core_clk spread and its domains 0.069 ns apart, against
0.343 and 0.034 ns from these SPEF files.

SDC files and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base and qualification revisions come with one SDC file for each mode
(func and shift) and corner, named rfseq_func_ss_100C_1v60.sdc and so on,
with rfseq_qual in place of rfseq for the qualification revision.
``make handoff-sdc`` writes them alone. Each file holds the constraints
that its revision was signed off with, the qualification files the base's
lines followed by their own, in standard SDC commands that any timer
reads.

The port budgets of the specification count from the mean clock arrival
at the block's registers. The block's own constraints give each port
delay a reference pin for this, the clock pin of the register nearest the
mean arrival, which the sign-off finds again on every layout and corner.
In the hand-off files each delay counts from the clock edge at the block's
clk or host_clk pin instead, with the reference register's clock arrival
resolved to a number. An input delay is its budget plus that arrival and
an output delay is its budget less it, with the late arrival in the -max
delays and the early one in the -min delays, as the timer takes them from
a reference pin. The sequencer inputs, for example, get 6.25 ns plus the
late arrival as their -max delay. A comment above the port delays of each
file names the reference registers and gives both arrivals. On the base
revision these lie near 3.6 ns (early) and 4.0 ns (late) at the slow
corner and near 1.3 and 1.4 ns at the fast corner.

The arrivals are timed on the revision's final DEF with the corner's
Liberty files and the hand-off SPEF of that corner, the parasitics that
the Liberty views were written from. The delays and the views both count
from the clock edge at the block's pins with no source latency, and both
include the tree's insertion delay from clk and host_clk. A timer that
holds the block as its Liberty view, with these files applied at the
view's pins and the clocks propagated, therefore times the port paths
against the budgets that the block was signed off with. In the chip, the
clock reaches the block's clk and host_clk pins after the chip's own
latency, and the budgets follow the edge at those pins. The chip's part
of a path into an input must reach the pin no later than the -max delay
and no earlier than the -min delay after that edge. The chip's part of a
path from an output has the -max delay before the next edge at the
block's clock pin, and the -min delay sets its hold requirement against
the same edge.

Timed flat on the hand-off SPEF, each hand-off file gives the same slack
at every port as the block's own constraints with the reference pin, to
within 0.1 ps, in both modes at the three corners of both revisions. With
the Liberty view in place of the netlist, the port slacks agree within
0.04 ns, except for the bound on rst_n and host_rst_n. That bound ignores
the clock latency, which the view cannot take out of its arcs. A run with
the view reports the bound looser by about the tree's insertion delay,
and only the block's flat timing holds the resets to it. A session that
loads only the kit's cells and the block's view warns about the two SRAM
derate lines, whose library cell it does not hold. They matter only when
the block is timed flat.

The sign-off times the block on its own extraction, which sets the kit's
cut resistances. The sign-off's extraction reaches the core_clk reference
registers of the base revision about 0.13 ns later at the slow corner,
0.11 ns later at the typical and 0.07 ns later at the fast one (the
host_clk ones 0.01 to 0.02 ns later), so the sign-off's port slacks can differ from those of
a flat run with these files and the hand-off SPEF by up to those
amounts.
