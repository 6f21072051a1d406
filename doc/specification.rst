helene-rfseq specification
==========================

helene-rfseq plays the RF envelopes of the eight transmit channels of a
parallel-transmit MRI spectrometer chip. An event engine walks a table of
records, and each record starts a pulse on a set of channels when the
timebase reaches its start time. Each channel reads its compressed waveform
from eight shared, address-interleaved banks, expands it to 16-bit I/Q,
interpolates it four times and applies a complex shim weight. The block
sends one complex sample per core cycle, channels interleaved, so each
channel runs at 10 MS/s. It is one flat block in sky130hd at 80 MHz with
ten 512x32 SRAM macros. Ports and registers are specified in the interface
description.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - port
     - period
     - relation
   * - core_clk
     - clk
     - 12.5 ns
     - eight times the 10 MHz system reference
   * - host_clk
     - host_clk
     - 25.0 ns
     - clk divided by 2 at the chip clock unit, rising with every other clk edge
   * - core_clk, host_clk in mode shift
     - clk, host_clk
     - 50.0 ns
     - scan shift

host_clk is declared as a generated clock of core_clk on its own port, so
paths between the two domains are timed as synchronous single-cycle paths
and carry no synchronizer. The chip must deliver the two clock ports within
0.25 ns of each other in either direction. The constraints add this skew to
the setup and hold uncertainty of every path between core_clk and host_clk,
and the integration notes repeat it as a requirement on the chip clock unit.

rst_n (core) and host_rst_n (host) are active low and asynchronous at the
pins. Each reset must be held low for at least four cycles of its clock
with the clock running. A domain enters reset at the second rising edge of
its clock after its reset pin falls and leaves it at the second rising edge
after the pin rises. Every release follows a clock edge and is timed by
recovery and removal checks.

host_rst_n reaches u_host_reset_sync, two flip-flops that synchronize both
its assertion and its release.

rst_n reaches one synchronizer, u_core_reset_sync, of two flip-flops that
the pin clears asynchronously and that release at the second rising edge
of clk after the pin rises. The output stage (stream, gates and marker)
takes its reset from this synchronizer, so it is cleared as soon as rst_n
falls. The rest of the core domain takes the same reset through two more
flip-flops that delay only the assertion. It enters reset at the second
rising edge after the pin falls and leaves it at the same edge as the
output stage, so the output stage and the rest of the core always obey the
same sequencer pulse. If rst_n falls again before the first clk edge after
the core domain has left reset, the core domain is cleared at once rather
than at the second edge.

.. list-table:: Reset behaviour
   :header-rows: 1

   * - event
     - effect
   * - core reset alone
     - Stops the timebase and clears it to 0, stops the stream, clears the
       event engine (idle), the fetchers and the datapath, and cancels a
       swap that has not been taken (Swaps). The SRAM contents, the host
       registers (TIME_HIGH and MUTE included) and the active half are
       kept. The AXI4-Lite port accepts no transfer while the domain is in
       reset. The accesses that the reset cuts short are given in the
       interface description (AXI4-Lite port).
   * - host reset alone
     - Clears the AXI4-Lite state and the host registers (coefficients,
       TIME_HIGH and the sticky error bit included) other than MUTE.
       Playback, a pending swap and the active half are kept.
   * - both domains in reset (both synchronized resets asserted) at a
       host_clk edge
     - As both of the above, and the active half and MUTE return to 0.
       Resets of the two domains that overlap with no host edge finding
       both in reset act as two resets alone and keep both.

The SRAM macros sample their inputs on the clock edge. The reset that
clears the memory port's address and control registers is asserted at a
core_clk edge, except within one cycle of a release, when no write can be
in flight. A write is therefore either presented whole or not at all, and
a reset never disturbs the stored contents.

Modes are ``func`` and ``shift``. In ``shift`` scan_en and test_mode are 1
by case analysis, in ``func`` both are 0. test_mode takes every reset
synchronizer output from its raw pin, turns every clock gate on through its
test enable (the SRAM ports' gates included, so the macro clocks run), and
holds every SRAM chip select inactive, so no macro is read or written in
shift.

Frames and the timebase
-----------------------

The datapath is time-multiplexed over the eight channels. A slot counter
steps through slots 0 to 7, one per core cycle, and channel c is processed
in slot c. Eight cycles form a frame, which is one sample period of 100 ns.

A pulse on seq_load or seq_start (sampled high at a rising edge of clk) is
a restart. The slot counter restarts at slot 0 at the sampling edge, so
frames are aligned to the system sequencer and not to a reset. seq_load
loads seq_time into the timebase and stops it. seq_start runs it. Call the
edge that samples seq_start S. The frame boundaries are then the edges
S + 8k, and the timebase value of frame k is L + k. L is seq_time if
seq_load is sampled at S too, the held value if the timebase was stopped,
and one more than its value in the cycle before S if it was running. The
timebase wraps from 2^48 - 1 to 0, and start times are compared with it as
unsigned numbers.

A restart also aborts playback. Every channel drops its events, closes its
gate and clears its decompressor and filter state, and the samples in
flight are discarded. m_axis_tvalid is low from the edge after the restart
until the pipeline has refilled, and the stream resumes with channel 0 at
the 24th edge after the restart. The event engine keeps its armed record
and the timebase its value, and a fire or skip at an earlier frame boundary
stands (Event engine). A restart is the system sequencer's way of
re-aligning the block, not part of normal playback.

Memories
--------

Ten sky130_sram_2kbyte_1rw1r_32x512_8 macros hold the tables. Port 0
(read and write) serves the host, port 1 (read only) serves playback, and
both are clocked by clk. Each macro has two halves of 256 words. One half
is active and plays. The other is the shadow, and the host reads and
writes only the shadow. The macro address is the half followed by an 8-bit
row.

.. list-table::
   :header-rows: 1

   * - instance
     - contents per half
     - macro row
   * - u_bank0 to u_bank7
     - waveform words 0 to 2047, word w in bank w mod 8
     - w div 8
   * - u_event
     - records 0 to 111 in words 0 to 223, pulse descriptors 0 to 31 in words 224 to 255
     - word
   * - u_weight
     - 32 weight sets of eight channels, set p channel c in word 8p + c
     - word

Record r occupies words 2r and 2r+1.

.. list-table:: Record format
   :header-rows: 1

   * - word
     - bits
     - field
   * - 2r
     - 31:0
     - start time, bits 31:0 (sample periods)
   * - 2r+1
     - 15:0
     - start time, bits 47:32
   * - 2r+1
     - 20:16
     - pulse index p
   * - 2r+1
     - 28:21
     - channel mask, bit 21 + c for channel c
   * - 2r+1
     - 29
     - acquisition marker
   * - 2r+1
     - 30
     - last record
   * - 2r+1
     - 31
     - reserved, ignored

.. list-table:: Pulse descriptor p (word 224 + p)
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - first waveform word
   * - 21:11
     - length in words minus one (1 to 2048 words)
   * - 31:22
     - reserved, ignored

Waveform addresses wrap from word 2047 to word 0 of the same half. A weight
word holds the in-phase weight in bits 15:0 and the quadrature weight in
bits 31:16, both signed Q1.15.

The descriptor table exists because a record with its waveform address and
length would need 48 + 11 + 11 + 5 + 8 + 1 + 1 = 85 bits, more than two
words.

SRAM clock gating
~~~~~~~~~~~~~~~~~

From release 1.1 each port of each macro gets its clock through a clock
gate of its own in the SRAM wrapper (sky130_fd_sc_hd__sdlclkp behind the
project's clock-gate wrapper). The select, write enable, mask, address and
data pins are driven as before.

The macro registers its chip select on the rising edge of the port's clock
and drives the word line and sense enable from the inverted clock ANDed
with that registered select. A gated clock rests low, so a clock that
stopped right after a selected edge would leave that row's word line on
until the port's next rising edge, and a host write through the other port
could then meet a read of the same row. The rule is therefore:

* a port's gate is enabled in every cycle in which the port is selected,
* in the cycle after each such cycle,
* and in every cycle in which the core reset is asserted,

so that every selected rising edge at a macro's clock pin is followed by a
rising edge that registers an inactive select before the clock stops. Port
0 keeps a register of its own select (read or write) for the second cycle;
port 1 uses its read-in-flight register. Both registers are cleared by the
core reset, which also clears every select's driver (the memory port's
selects and the crossbar's bank selects), so no port is selected at the
edge where a core reset ends and the rule needs no cycle after it there.
The wrapper alone does not cover a select held active through the end of
a core reset, and its unit bench shows that case failing. The gates'
enables are registered or decoded from registers of core_clk, and each
must meet the gate's setup check at its clock pin at the slow corner.

Under test_mode every gate is on through its test enable, so both clocks
of every macro run on every edge, while both chip selects are held
inactive. In scan shift (mode ``shift``, test_mode 1) the macros are
therefore clocked and neither read nor written, and the scan flops of the
gating logic shift freely without reaching a macro.

A port's clock is needed on about one cycle in a hundred at the workload
(the playback ports of the banks on 1.1% to 1.8% of cycles, the host ports
on 0.3% to 0.8%), so the gates remove nearly all of the macros' clock
power. The estimate and the measured power are in the run records.

Event engine
------------

The engine is idle after reset. It reads records from the active half of
u_event in order and keeps one record armed, with its descriptor. Record 0
is armed at most eight cycles after the engine leaves idle. Record r+1 is
armed four edges after the frame boundary at which record r fired or was
skipped, or eight edges after record r was armed if that is later.

A record is evaluated at a frame boundary b when it is armed by edge b + 1
and the timebase runs. It fires if its start time equals the frame's
timebase value and is skipped if its start time is lower. A skipped record
plays no RF and no marker, sets the sticky LATE error bit, and still obeys
its last-record bit. Two records with the same start time therefore give
one fire and one late skip, and a seq_load that jumps past start times
skips those records. Nothing fires or is skipped while the timebase is
stopped.

When a record fires, the engine hands the event to the fetchers and reads
weight set p from the same half as the record, each channel's weight
before that channel starts the event. Only one record fires in a frame,
and records may fire in consecutive frames.

A record with the last-record bit, and record 111 whatever its bit, ends
the table. Three core edges after the frame boundary at which it fires or
is skipped, the engine takes a pending swap and continues with record 0 of
the new active half, or else goes idle.

The outcome of boundary b (fire, skip or neither) stands whatever restart
or core reset follows it. A restart sampled after b aborts the playback of
a record fired at b but does not undo the fire. The table moves on, and a
pending swap is taken as at any table end. A record skipped at b sets LATE
even when the core domain enters reset at b or later. A restart sampled at
edge R, one or two edges after the boundary at which record r fired or was
skipped, evaluates no record at its own first boundary, and record r+1 is
first evaluated at the restart's second boundary (R + 8). A restart sampled
three or more edges after that boundary evaluates record r+1 at its first
boundary if record r+1 is armed by edge R + 1.

Swaps
~~~~~

The host requests a swap by writing 1 to CONTROL.SWAP. The swap becomes
armed at the third core edge after the handshake of the CONTROL write, and
while the engine is idle it is taken at the next edge. While the engine
runs, it is taken at the end of the table, so a table always plays to its
end and the next one follows with no gap. A last record that ends the
table before the swap is armed leaves the engine idle, and the swap is then
taken at the edge after it arms. Taking a swap flips the active half, and
the engine arms record 0 of the new active half.

Each channel keeps reading the half of the event that it plays. After a
swap the channels of the old table's last record still read the old half,
which is now the shadow. STATUS.SWAP_PENDING is set from the request until
the swap is taken. STATUS.SHADOW_BUSY is set from the edge at which the
swap is taken until every channel has fetched its last word from the old
half, and, when no channel fetches from it, up to at most the 20th core
edge after the frame boundary of the last record's event. Host writes to
the shadow half are refused with SLVERR while either bit is set.

A swap request while one is pending has no effect. A core reset that
enters before the edge at which the swap is taken cancels it, and one that
enters at that edge or later keeps the new half. A reset of either domain
alone keeps the active half (Clocks, resets and modes).

Channel fetchers and bank crossbar
----------------------------------

Each channel has a fetcher with a queue of two fired events. An event is
entered in the queue of every channel whose mask bit is set, with its half,
first word, length, weight and first waveform word. A channel starts an
event in its own slot of the frame after the fire frame. At that slot it
drops the words of its previous event, clears its decompressor state and
restarts its sample phase. A clear mask bit changes nothing on its channel.
Because fires are at least one frame apart, two queue entries are enough.

Every channel of an event reads the same first word, so the first fetch is
one combined read whose data goes to all those channels. The first fetch
of an event has priority at its bank. Every later word is requested by its
channel as soon as its prefetch buffer (two words) has room, and each bank
serves those requests round-robin. A channel consumes one word every 64
cycles, and a request waits at most 16 cycles, so contention can delay a
fetch but never a sample.

A read presents its address to the macro at a clock edge, and the macro
drives dout1 after the falling edge. The bank output register captures it
at the next rising edge, half a cycle later. The 8x8 crossbar of 32 bits
then has a full cycle to each channel's word register.

Datapath
--------

Decompressor
~~~~~~~~~~~~

Each waveform word holds two complex samples as signed 7-bit differences
under a shared shift.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:28
     - shift s (0 to 15)
   * - 27:21
     - I difference of sample 0
   * - 20:14
     - Q difference of sample 0
   * - 13:7
     - I difference of sample 1
   * - 6:0
     - Q difference of sample 1

Sample k of a pulse is x[k] = sat16(x[k-1] + d[k] * 2^s) for I and Q
separately, with x[-1] = 0 at the start of every event. sat16 limits to
-32768 to 32767. Sample 0 of a word precedes sample 1. After the last word
of a pulse the channel's input is zero.

Polyphase interpolator
~~~~~~~~~~~~~~~~~~~~~~

The interpolator raises the rate four times. Input sample m of a channel is
taken in the frame 4m after the event's start frame and held for four
frames. In those frames phases p = 0, 1, 2, 3 produce the outputs

  y[4m + p] = sat16((sum over k of h[p][k] * x[m-k] + 2^10) >> 11)

for k = 0 to TAPS-1, separately for I and Q. The coefficients h[p][k] are
signed 12-bit Q11 values in host registers, so the product is 28 bits and
the sum is exact before rounding. The shift is arithmetic, so the rounding
is half up. The filter history x[m-1] to x[m-TAPS+1] is not cleared when a
new event starts, so the tail of a previous pulse on the channel adds to
the head of the next. A channel with no event filters zeros.

Complex multiplier
~~~~~~~~~~~~~~~~~~

The multiplier follows the four-multiplier form of the twiddle-factor
multiplier in "FFT algorithm realization features on FPGA" (section on the
realization of the FFT-2^2 algorithm on FPGA, the twiddle-factor
multiplier): four products, one subtractor and one adder, with rounding
before the final scaling. With the interpolator output a = aI + j aQ and
the event's weight w = wI + j wQ for the channel,

  zI = sat16((aI*wI - aQ*wQ + 2^14) >> 15)

  zQ = sat16((aI*wQ + aQ*wI + 2^14) >> 15)

The products are 32 bits and the sums 33 bits, all two's complement.
The weight used for a sample is that of the event that the channel played
when the sample's input phase began, so a new weight applies exactly from
the new event's first output sample.

Output stage
~~~~~~~~~~~~

m_axis_tdata carries {zQ, zI} and m_axis_tid the channel. The stream
carries one sample per cycle in slot order while the stream runs, and zero
for a channel that is silent or muted.

unblank[c] opens with channel c's first sample of an event and stays open
for 4 * (2L + TAPS - 1) frames, which covers the pulse of L words and the
filter's tail. A new event on the channel keeps the gate open and restarts
that count. acq_marker is high for one frame starting with the position of
channel 0's first sample of the record, whether or not any mask bit is set.

Channel mute
------------

A parallel-transmit system must be able to take one channel out of a
running scan, for example when the monitor of its amplifier trips, without
stopping the other channels or rewriting the event table. From release 1.3
the host register MUTE does this at the output stage. While bit c is set,
channel c's samples on the stream are replaced by zero and unblank[c] is
held low. The channel's events, fetches, interpolation and timing go on
unchanged behind the output stage, so a channel whose bit is cleared in
mid-pulse resumes with the sample that its pulse has reached.
m_axis_tvalid, m_axis_tid, acq_marker, the other channels and the latency
of every event are unchanged, and with MUTE at 0 the block behaves as
release 1.2 at every port and register.

.. list-table:: MUTE (0x001C)
   :header-rows: 1

   * - bits
     - access
     - function
   * - 7:0
     - RW
     - bit c mutes channel c
   * - 31:8
     - RO
     - zero, writes ignored

A write changes MUTE only when its byte strobe 0 is set. Reads and writes
of 0x001C answer OKAY. The register is decoded at its own word alone, so
0x0018, 0x00FC, 0x0180 and every other address that release 1.2 leaves
unmapped still answer DECERR.

Effect edge
~~~~~~~~~~~

Edges are counted in core cycles, and every other core edge is a host
edge. Let H be the edge at which the write's handshake is sampled. MUTE
takes the new value at the next host edge, H + 2. The stream and gate
registers use it from the next core edge, the effect edge E = H + 3, so a
sample registered at E or later carries the new value and one registered
earlier the old one. A sample registered at E is sampled at the ports at
E + 1.

Apart from a restart and a core reset, which clear it, the output register
loads unblank[c] only at the edges at which it loads a sample of channel c,
in slot c, as in release 1.2. At each such edge from E on it loads the
channel's gate AND NOT MUTE[c]. A write that sets bit c therefore closes
unblank[c] at the first slot c edge at or after E, and a write that clears
it opens unblank[c] again at the first slot c edge at or after E at which
the gate is open. STATUS.GATES shows the unblank outputs, so a muted
channel reads 0 there.

Where the first sample of an event, or a due rise of the gate, is
registered at E itself, the new value applies. A write that sets bit c at
the edge of channel c's first sample mutes that sample, and the gate does
not rise with it. A write that clears the bit there lets the pulse and its
gate start as in release 1.2. A sample of the same event registered one
edge earlier, on channel c - 1, still follows the old value.

Resets
~~~~~~

MUTE is a safety setting, because a restart of the host software must not
unmute a channel whose amplifier tripped. A reset of either domain alone
keeps it, and it returns to 0 with the active half, at a host_clk edge at
which both domains are in reset (Clocks, resets and modes). The clear is
synchronous, because the spare flip-flops that hold MUTE keep their reset
pins tied inactive. At power-up MUTE is undefined until such an edge. While
the core domain is in reset the stream and the gates are low whatever MUTE
holds.

Latency
-------

Latency is counted at the ports. For a record with start time t the fire
edge is T = S + 8(t - L). The first sample of channel c is sampled on
m_axis at edge T + c + 24, and unblank[c] is sampled high from the same
edge. The latency is therefore exactly 24 cycles on every channel and for
every event, with no bank contention allowed to change it.

.. list-table:: Latency budget
   :header-rows: 1

   * - step
     - cycles
   * - sequencer port register and timebase start
     - 2
   * - fire registered, fetch request to the bank's address register
     - 2
   * - SRAM read to the bank output register (half a cycle)
     - 1
   * - crossbar to the fetcher's word register
     - 1
   * - wait for the channel's slot in the next frame
     - 4
   * - decompressor
     - 1
   * - interpolator (operand select 1, multiply 2, add tree 1, round and saturate 1)
     - 5
   * - complex multiplier (multiply 2, add 1, round and saturate 1)
     - 4
   * - output register
     - 1
   * - margin for placement of the long wires
     - 3
   * - total
     - 24

Sizing
------

TAPS (taps per polyphase branch) is the sizing parameter, from 3 to 6 at
unchanged throughput. It is set from the first synthesis count to come
nearest the planned 37,000 cells, and every tap is a filter tap. The cell
counts for each TAPS tried are recorded with the run records.

The coefficients reset to zero, so an unprogrammed block sends silence.
The recommended coefficient set for the chosen TAPS is derived by the
model's coefficient generator: a windowed-sinc low-pass prototype of 4 x
TAPS taps with its cut-off at the input Nyquist frequency, split into the
four phases and scaled so that every phase sums to 2048 (unit gain).

Timing constraints
------------------

Both modes are constrained at every corner with 5% on-chip variation
(early 0.95, late 1.05 on cells and nets) and 10% on the SRAM macros,
whose Liberty view is typical only. Every clock has 0.4 ns of setup and
0.04 ns of hold uncertainty. Paths between core_clk and host_clk carry
another 0.25 ns of each, for the skew allowed between the two clock ports.
The core-net transition limit is 1.5 ns.

The sign-off covers a junction temperature of 100 C at the slow corner
(ss_100C_1v60, setup) and -40 C at the fast corner (ff_n40C_1v95, hold),
with the typical corner at 25 C. The kit's other temperature at the same
voltages lies outside it. At ss_n40C_1v60 functional setup misses, while
hold at ff_100C_1v95 passes (integration notes, Crosstalk, temperature
and currents, which give the figures). Setup on the slow process at
1.60 V is therefore signed off at a junction temperature of 100 C only.
Temperatures between -40 C and 100 C were not timed.

.. list-table:: Port budgets inside the block
   :header-rows: 1

   * - ports
     - clock period
     - outside
     - left inside, less 0.4 ns uncertainty
   * - seq_load, seq_time, seq_start
     - 12.5 ns
     - 6.25 ns
     - 5.85 ns to the first register
   * - m_axis_tvalid, m_axis_tdata, m_axis_tid
     - 12.5 ns
     - 5.0 ns
     - 7.1 ns from the last register
   * - unblank, acq_marker
     - 12.5 ns
     - 6.5 ns
     - 5.6 ns from the last register
   * - s_axi_*
     - 25.0 ns
     - 11 ns
     - 13.6 ns both ways

Each port is registered right behind the pin, so the budgets leave the
block's own wiring across the die (up to 3 mm, about 1.5 ns with
buffers) well inside them. Budgets count from the mean clock arrival at
the registers, so the port registers are held to the skew limits of the
sign-off at the port.

The SRAM read has half a cycle. The macro samples addr1 at the rising edge
and drives dout1 after the falling edge, so the bank output register in
the wrapper sees 6.25 ns less the macro's read delay after the falling
edge. The wrapper register shares the port's clock leaf, so the path
carries no skew worth counting. The placer puts the register where its
data are used, often beside the fetchers and up to 1.9 mm from the macro,
so the path does carry that wire, and its slack is timed like any other.

rst_n and host_rst_n are asynchronous inputs that reach only their reset
synchronizers. They are bounded by a maximum delay of one core period and
have no hold check.

Floorplan
---------

The block is one flat level, rfseq, so flat timing across a hierarchy does
not apply. The core is four macros wide with five gaps of 60 um, so it is
4 x 683.1 + 5 x 60 = 3,032.4 um wide (3,032.8 um on the site grid). Its
height follows from 48% utilization (cells, taps and macros over the
core) at the measured cell area.

At RTL freeze the synthesized netlist holds 0.348 mm2 of standard cells,
counting every flip-flop as its scan twin, and the ten macros take
10 x 683.1 x 416.54 = 2.845 mm2. Taps take one site in every 28 um of each
row outside the macros' keep-out (3.07 mm2 with a 10 um halo), which is
1.64% of that area. The core is then
(0.348 + 2.845 - 0.0164 x 3.07) / (0.48 - 0.0164) = 6.78 mm2, which the
floorplan rounds up to whole rows: 3,032.8 x 2,238.6 um. With a margin of
four rows and 22 sites on each side the die is 3,053.0 x 2,260.4 um
(6.90 mm2), 1.35:1. The clock tree and timing repair add buffers, so the
routed layout reaches about 49% (the run records give the figure of each
run).

.. code-block:: text

   +----------------------------------------------------------------+
   |  north channel: host write pipeline to port 0 of the north row |
   |   [bank4 MX]     [bank5 MX]     [bank6 MX]     [bank7 MX]       |
   W  host    [event R0]   engine, fetchers, crossbar,   [weight R0] E
   |  seq                  interpolator, multiplier      output     |
   |   [bank0 R0]     [bank1 R0]     [bank2 R0]     [bank3 R0]       |
   |  south channel: host write pipeline to port 0 of the south row |
   +----------------------------------------------------------------+

The south row is R0 and the north row MX, so each bank's dout1 and clk1
(the macro's top edge) face the central band and din0, dout0 and wmask0
face an outer channel. Macros are never rotated. The event table sits at
the band's west end beside the engine, with the host and sequencer logic
between it and the west pins. The weight memory sits at the east end
beside the complex multiplier, with the output stage between it and the
east pins. The port 1 address pins addr1[6:2] and csb1 are on each macro's
right edge and addr1[8:7] on its bottom edge, so tracks are reserved in
every east gap for the address wires (320 to 420 um down the gap).

Host, sequencer, clock, reset and scan input pins are on the west edge
(178 pins). The stream, gates, marker and scan outputs are on the east
edge (53 pins). Both edges are over 2 mm long, so the pins fit at a
comfortable pitch on met2 and met3.

Signals use met1 to met5. The grid has met1 rails, met4 straps over the
standard-cell areas and met5 straps over the whole core, which drop onto
the macros' met4 supply rings. The block's supply pins are the met5
straps at the north and south edges, and the static drop is computed with
the supply fed there. Each macro is counted at 5 mW.

Clock tree and scan
-------------------

One core tree runs from clk on the west edge along the band. Each SRAM
port has a leaf buffer of its own that drives the clock gate of the port's
clock pin and the clock gate of the wrapper's output register for that
port, so skew does not eat into the half-cycle read. The port's gate
stands beside the macro's clock pin, so the gated wire is a few microns
long and carries no tree. The leaf stands halfway between the port's
gate and the capture gate, so that neither wire loses its edge. In
release 1.0 the leaf stood beside the clock pin unless the capture gate
lay more than 800 um away; with a gate ahead of the clock pin that left
the capture registers of the host ports up to 0.25 ns behind the rest of
the tree (core spread 0.553 ns routed), and halfway for every leaf gave
0.275 ns (runs, SRAM clock gating). A single leaf for both
ports of a macro was tried and gave 0.8 to 1.7 ns of slew at the far
pin, because its wire runs round the macro. The host tree is small and
is padded at its root to the core tree's mean latency at the registers
where the two domains meet.

No cell of the tree stands more than 500 um from a cell that it drives,
and every level above the registers has the tree's rule of double
spacing. Every clock net switches twice a period at its full load, and
its whole current passes the wire at its driver's pin, which the router
draws at the minimum width of met1 or met2 (0.14 um) whatever rule the
net has. The bound and the spacing keep each clock net's load small
enough for that wire to stay within the kit's RMS current limit derated
to 100 C (integration notes, Crosstalk, temperature and currents).

The tree is built on wire estimates that follow the slow corner's
extraction rules, and after detailed routing it is evened out again on
the extracted wires. Estimates from the platform's layer values priced
long trunks about 20% too high in capacitance and leaf wires far too low
in resistance, which left the routed tree 0.7 ns wide. The routed
evening-out judges each clock on its own skew. Judged together, as the
layout tool does for clocks that paths join, a round that brought the
core tree earlier as a whole moved the host registers out of the core
range and was taken back, so the spread depended on where the host range
happened to sit (0.275 to 0.405 ns in release 1.1). After the round the
host tree's root pads are removed or added, whole pads at a time, until
the offset of the two trees where the domains meet is back to its value
before the round, within 0.15 ns, because hold across the domains was
repaired for that offset. Every clock net
stays at or under 1.0 ns of transition at the slow corner, the limit of
the qualification stepping, because the qualification ECO may not touch
the tree.

The tree is held to three limits, which the project's clock report
checks after the tree and on the routed layout: no SRAM output register
is clocked before its macro's clock pin (from release 1.1 the gated pin), the mean latencies of the two
trees at the registers where the domains meet differ by at most 0.25 ns
(the skew allowed between the clock ports), and each clock spreads by at
most 0.5 ns over its registers (the allowance that sign-off gives port
registers around the mean clock arrival in a block with macros).

Clock gates (sky130_fd_sc_hd__sdlclkp behind a wrapper) gate
each channel's state in its slot, the coefficient registers and the
register bank.

Flip-flops are swapped to scan flip-flops after the floorplan and stitched
by location after global placement into eight chains (scan_in[7:0],
scan_out[7:0]) of about equal length. Host-domain flip-flops are on chains
of their own, and no chain ends on a synchronizer's first stage. Shift
runs at 20 MHz on both clock ports.

The two flip-flops that drive the AXI4-Lite readies switch at the falling
edge of host_clk, the core edge between two host edges, so that a core
reset entering there lowers the readies before the next host edge. Their
change has 1.5 ns to the port under the 11 ns budget, so they take
host_clk from its pin, ahead of the tree, and are listed in the sign-off
configuration as registers clocked apart. They are left out of the scan
chains, which shift on the rising edge and carry no lock-up latches.

Spare cells
-----------

From release 1.2 the base layout holds groups of unused cells, so that a
later logic fix to either revision can be made in the metal and via layers
alone. A fix then keeps every cell of the released layout in its place,
which the sign-off's frozen check judges as base_layers.

Each group holds the cells below. The largest fix that the block can
plausibly need is a new 8-bit host register field with its address
decode and read-back, gating the output stage: about 8 flip-flops and 40
gates near the register bank, and 10 to 20 gates near the output stage.
Smaller fixes (an inverted term, a missing term in a decode, a one-cycle
delay) can come anywhere.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
     - for
   * - sky130_fd_sc_hd__sdfrtp_1
     - 2
     - state, as scan flip-flops of the block's own reset style
   * - nand2_1, nor2_1
     - 2 each
     - decodes and selects
   * - a21oi_1, o21ai_1, mux2_1, xor2_1
     - 1 each
     - decodes, selects and compares
   * - inv_2
     - 2
     - polarity
   * - buf_8
     - 1
     - a strong driver for a long or wide net
   * - dlygate4sd3_1
     - 2
     - hold, about 0.36 ns each at the fast corner
   * - diode_2
     - 2
     - antenna repair
   * - conb_1
     - 1
     - the group's tie-off
   * - total
     - 18 cells
     - 158.9 um2

A metal-only fix cannot add a cell, so it must close its own hold and
antenna misses with the spares. At the fast corner with 0.06 ns of hold
uncertainty, a spare flip-flop put between two registers misses hold once
its capture register is clocked about 0.15 ns after it, and the tree
spreads up to 0.4 ns, so a fix may need up to about 0.25 ns more on a
path; each group's two delay cells give that with room. The diodes serve
the new nets that a fix routes over long distances.

Groups are placed from the data flow after global placement, by query and
without typed coordinates. The core is cut into tiles of 450 um, and every
tile that holds at least 40 placed cells, or at least 8 registers,
outside the keep-outs gets one group at the median place of those cells.
The register count brings groups into the strips along the macros' outer
edges, where the memory port's registers lie among few other cells. The
keep-outs are the macros with their 10 um halo, the channels between the
macros of a row (the crossbar and the port 1 address wires run there)
and the bank output strips. Eight more groups lie over the units where a fix is likeliest:
four over the host registers (u_host), two over the event engine
(u_engine) and two over the output stage (u_output), each at the median
of a west-to-east slice of the unit's cells. The four groups over the host
registers hold 8 host-domain flip-flops and 32 decode and select gates,
with 8 inverters and 4 buffers beside them, which covers the register
field. Detailed placement legalizes the groups with the other cells.

Reach is measured for every register of the design as the distance to the
nearest spare flip-flop of its own clock domain and to the nearest group.

.. list-table:: Spare budget
   :header-rows: 1

   * - figure
     - plan
   * - groups
     - about 34 (one per 450 um tile with logic, and 8 over units),
       158.9 um2 each, about 5,400 um2
   * - placed area, clock buffers for the spares included
     - at least 4,000 um2, and no more than the outline leaves under the
       floorplan check's 49.0% once the logic is placed
   * - utilization (cells, taps and macros over the core)
     - under the floorplan check's 49.0%

Every input of a spare gate is tied to its group's tie cell, every output
is left open, and the gates and tie nets are kept from repair and
removal. Each spare flip-flop is a sink of its own domain's clock net and
is left free for the tree builder, so it counts in the tree's spread. A
flip-flop with a tied clock pin would be an unclocked register to the
timer's setup check, which the sign-off's constraint check rejects, and
would save only about 1.3 uW a sink. The flip-flop's functional data
input is tied low and its reset high (inactive). It is spliced into a scan
chain of its own domain just ahead of the nearest functional flip-flop,
so no chain ends on a spare, every scan flip-flop stays on a chain, and a
fix that uses the flip-flop keeps it on its chain with metal changes
alone. A group's first flip-flop takes the domain with more registers
within 300 um of the group, and its second flip-flop the other domain
where that holds at least a quarter of them. The flip-flops over the host
registers are all host-domain. Each domain's spare flip-flops hang on
the net of its clock port, ahead of every clock gate. The qualification ECO locks every spare and neither
uses nor moves one.

A metal-only fix is made in these steps:

#. The RTL is changed and synthesized again. The new netlist shows the
   changed registers' input cones, which the fix maps onto spares near
   the cells that it changes.
#. A script is written for each revision and runs on that revision's
   released routed database: for the base revision the routed database of
   the release, for the qualification revision the database after its
   ECO. The qualification ECO is never run again, because a new run on a
   patched base would touch other cells than the shipped ECO did, so the
   qualification revision would need new base masks while its own frozen
   check, which starts from the rebuilt base and keeps the logic, would
   still pass.
#. The script disconnects the chosen spares' pins from their tie nets,
   connects them to the functional nets, releases the nets whose pins
   changed from their wires and routes them again incrementally, keeping
   every other wire. Hold misses are closed with the spare delay cells and
   antenna misses with the spare diodes, and the layout is extracted and
   timed again.
#. Each fix has its own sign-off configuration, whose frozen start is
   that revision's released database and whose keep holds base_layers,
   and it closes at that revision's limits.

Such a fix changes the masks from the li1-to-met1 contact (mcon) upwards:
met1 to met5 and the vias between them. Diffusion, poly, the local
interconnect and their contacts stay, since every cell keeps its place.

RTL freeze
----------

The RTL was frozen at commit b0a94f5, after the first whole sign-off on
the routed layout showed no check that called for an RTL change. TAPS is
6. From then on an RTL change needs a reason from a sign-off report, a
review finding or a failing test, and the coverage check (90% of lines and
branches) runs in CI beside the mutant check.

Release 1.1 changes the RTL after the freeze, for one reason from a
sign-off report: the power report of release 1.0 gave 116.1 mW at the
workload, 94.4 mW of it in the macros, whose ports were clocked on every
cycle (9.4 mW a macro, above the 5 mW a macro that the IR analysis
assumes). The change gates each SRAM port's clock (section SRAM clock
gating) and touches only the SRAM wrapper. The function, the cycle timing
at every port and the testbench are unchanged. The RTL is frozen again at
commit 0c55a79, which makes this change.

Revisions and release
---------------------

The base revision ships as engineering samples. The qualification
revision is a timing ECO on the routed base database with a hold
uncertainty of 0.06 ns (0.31 ns between core_clk and host_clk, the port
skew included) and a core-net transition limit of 1.0 ns. Its setup
uncertainty, clocks, port budgets, IR drop and every other limit are the
base's. The ECO may add, resize or move at most 3% of the base's placed
instances, keeps the logic, clock tree, macros, pins and grid, and must
leave setup slack at the slow corner at or above zero in both modes.

Release 1.0 is commit 1bdf5fb. Both revisions passed the whole sign-off
with the release bars and every own check from a clean checkout of that
commit.

Release 1.1 gates the SRAM ports' clocks (section SRAM clock gating)
and keeps every target of release 1.0: the outline, macro and pin
placement, the timing limits of both revisions, the bench and the
checks. Its power goal bounds the power that follows the design at the
workload, the cells' and the macros' views' internal, switching and
leakage power, at 26.77 mW (release 1.0's power outside the macros, the
gated ports, the macros' leakage and the new gates, plus 20%). The
sign-off's power_mw adds the limits' fixed 5 mW a macro, the assumption
of the IR analysis, and is reported without a bound. The first goal of
27.06 mW on power_mw lay under that fixed 50 mW, so release 1.1's first
candidate (commit a230fd7) failed the release bars on it alone. Release
1.1 is commit 97dad7c, whose release run passed both revisions.

Release 1.2 adds the spare cells of section Spare cells to the base
layout, so that either revision can later take a metal-only fix. The
function, the testbench, the outline, the macro and pin placement and
every target of release 1.1 stay, its power goal included. The
qualification revision is the ECO on the new routed base, which locks
the spares. The routed evening-out of the clock tree now judges each
clock on its own and trims the host tree back to its offset (section
Clock tree and scan). Release 1.2 is commit 85d4461, whose
release run passed both revisions.

Release 1.3 adds the per-channel mute of section Channel mute to both
revisions as a metal-only fix on the spare cells. Release 1.3 is commit
9c36975, whose release run passed all four revisions.

Release 1.4 changes no layout, source or sign-off configuration of
release 1.3. It adds the hand-off analyses of crosstalk, the kit's other
temperature and electromigration (``make analyses``), whose bounds are
findings for the chip team and not targets of this specification, and a
comparison of each build with the recorded hashes of release 1.3's
databases (``make layout-hashes``).
