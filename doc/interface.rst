helene-rfseq interface
======================

This is what is seen at the ports and registers of rfseq. Cycle and edge
counts refer to rising edges of the clock named for each port. A signal is
"sampled at edge E" when it holds its value in the cycle that ends at E. A
domain is in reset at the edges after the one at which it enters reset, up
to and including the one at which it leaves it. The specification gives
those edges (Clocks, resets and modes).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 80 MHz
   * - host_clk
     - in
     - 1
     -
     - host clock, clk divided by 2, within 0.25 ns of clk
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - host_rst_n
     - in
     - 1
     - async
     - host reset, active low
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
     - host_clk
     - write address handshake
   * - s_axi_awaddr
     - in
     - 16
     - host_clk
     - write byte address
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
     - host_clk
     - write data handshake
   * - s_axi_wdata, s_axi_wstrb
     - in
     - 32, 4
     - host_clk
     - write data and byte strobes
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
     - host_clk
     - write response handshake
   * - s_axi_bresp
     - out
     - 2
     - host_clk
     - OKAY (0), SLVERR (2) or DECERR (3)
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
     - host_clk
     - read address handshake
   * - s_axi_araddr
     - in
     - 16
     - host_clk
     - read byte address
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
     - host_clk
     - read data handshake
   * - s_axi_rdata, s_axi_rresp
     - out
     - 32, 2
     - host_clk
     - read data and response
   * - seq_load
     - in
     - 1
     - clk
     - load seq_time into the timebase and stop it (restart)
   * - seq_time
     - in
     - 48
     - clk
     - time to load, in sample periods
   * - seq_start
     - in
     - 1
     - clk
     - run the timebase (restart)
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - stream running
   * - m_axis_tdata
     - out
     - 32
     - clk
     - {Q, I} sample, 16 bits each, two's complement
   * - m_axis_tid
     - out
     - 3
     - clk
     - channel of the sample
   * - unblank
     - out
     - 8
     - clk
     - one gate for each channel
   * - acq_marker
     - out
     - 1
     - clk
     - acquisition marker
   * - scan_en, test_mode
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8
     - clk, host_clk in shift
     - scan chains

Inputs are driven by a cell no stronger than sky130_fd_sc_hd__buf_2. The
stream outputs see 10 fF (the upconverter abuts the block), every other
output 20 fF.

.. list-table:: Port budgets (delay outside the block, from the clock edge)
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - seq_load, seq_time, seq_start
     - core_clk
     - 6.25 ns input
   * - m_axis_tvalid, m_axis_tdata, m_axis_tid
     - core_clk
     - 5.0 ns output
   * - unblank, acq_marker
     - core_clk
     - 6.5 ns output
   * - s_axi_*
     - host_clk
     - 11 ns input and output

AXI4-Lite port
--------------

The port serves one access at a time. It asserts s_axi_awready and
s_axi_wready together for one cycle, only when s_axi_awvalid and
s_axi_wvalid are both high and no access is in progress, so the address and
data may arrive in either order. s_axi_arready is asserted for one cycle
when s_axi_arvalid is high and no access is in progress. An access is in
progress up to and including the host edge at which its response handshake
is sampled. A write is accepted first every time, so a read waits while
writes are presented back to back, and a read presented together with a
write of the same address returns the written data. The response (bvalid
or rvalid) is held until its ready is high. The response time is not
fixed. Counted from the address handshake, a register access answers
within 4 host cycles and a memory access within 12.

While no access is in progress and neither domain is in reset, the port
raises its readies at the core edge after the first host edge that samples
the access's valid signals high (both s_axi_awvalid and s_axi_wvalid for a
write), and the handshake is sampled at the next host edge. Counting in core edges, an
access whose valid signals rise just after host edge X is therefore
accepted at edge X + 4.

Responses are OKAY (0) for a completed access, SLVERR (2) for a refused
memory write or an access cut short by a core reset, and DECERR (3) for an
address that maps to nothing. A refused or unmapped write changes nothing.
An unmapped read returns zero. Bits 1:0 of the address are ignored.

While either domain is in reset, s_axi_awready, s_axi_wready and
s_axi_arready are low. A core reset that enters at or after the host edge
at which a ready rose lowers that ready from the core edge at which it
enters, so no handshake is sampled while the core domain is in reset. Such
an access waits and, like one presented in the first cycle after a reset
ends and held as the protocol requires, is accepted within four host
cycles after both domains are out of reset. While the host domain is in
reset, s_axi_bvalid and s_axi_rvalid are low too.

A core reset cuts short an access that waits for a memory, and a TIME_LOW
read whose frame value it clears (SLVERR, read data zero). Other register
accesses complete.

Counting in core edges, a memory write whose handshake is sampled at edge
A is written into its SRAM at edge A + 6. If the core domain enters reset
at edge A + 5 or earlier, nothing is written. If the host domain enters
reset at edge A + 4 or earlier, nothing is written either. Otherwise the
word is written whole, even when the response is SLVERR.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - RO
     - 0x5246_0100 + TAPS
     - block identity, bits 3:0 are TAPS
   * - 0x0004
     - CONTROL
     - WO
     - 0
     - bit 0 SWAP: writing 1 requests a swap; reads return zero
   * - 0x0008
     - STATUS
     - RO
     -
     - see below
   * - 0x000C
     - ERROR
     - RW1C
     - 0
     - bit 0 LATE: a record was skipped as late (sticky, write 1 to clear)
   * - 0x0010
     - TIME_LOW
     - RO
     - 0
     - timebase bits 31:0 of the current frame. A read answered OKAY also captures bits 47:32 into TIME_HIGH
   * - 0x0014
     - TIME_HIGH
     - RO
     - 0
     - timebase bits 47:32 as captured by the last TIME_LOW read answered OKAY
   * - 0x001C
     - MUTE
     - RW
     - 0, see Channel mute
     - bit c mutes channel c for c = 0 to 7, bits 31:8 read zero (from release 1.3)
   * - 0x0100 + 4 (8p + k)
     - COEF_p_k
     - RW
     - 0
     - h[p][k], signed 12 bits in bits 11:0, read back sign-extended to 32 bits, for phase p = 0 to 3 and tap k = 0 to TAPS-1
   * - 0x4000 to 0x43FC
     - EVENT
     - RW
     -
     - shadow half of u_event, word i at 0x4000 + 4i
   * - 0x5000 to 0x53FC
     - WEIGHT
     - RW
     -
     - shadow half of u_weight, word i at 0x5000 + 4i
   * - 0x8000 to 0x9FFC
     - WAVE
     - RW
     -
     - shadow waveform words, word w at 0x8000 + 4w (bank w mod 8, row w div 8)

Any other address is unmapped (DECERR), among them 0x0018, 0x00FC, 0x0180
and COEF_p_k for k of TAPS or more. A write to ID, STATUS, TIME_LOW or
TIME_HIGH is answered OKAY and changes nothing. Register writes honour the
byte strobes. A MUTE write changes MUTE only when s_axi_wstrb[0] is set,
and its other strobes and data bits 31:8 are ignored. A memory write with a
byte strobe clear leaves that byte unchanged.

A TIME_LOW read returns the value of the frame that holds the core edge at
which its address handshake is sampled. While the timebase runs from a
restart sampled at edge R with value L, a handshake at any edge from
R + 8k to R + 8k + 7 returns L + k. When the core domain enters reset at
the handshake edge or the next core edge, the read answers SLVERR with read
data zero and TIME_HIGH keeps its earlier value.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - field
     - function
   * - 0
     - ACTIVE_HALF
     - the half that plays; the host sees the other
   * - 1
     - SWAP_PENDING
     - a swap was requested and not yet taken
   * - 2
     - SHADOW_BUSY
     - the old half is still in use after a swap (Swaps in the specification)
   * - 3
     - ENGINE_RUN
     - the event engine is not idle
   * - 4
     - TIME_RUN
     - the timebase runs
   * - 5
     - LATE
     - copy of ERROR.LATE
   * - 15:8
     - GATES
     - unblank[7:0], so a muted channel reads 0
   * - 22:16
     - RECORD
     - index of the record the engine reads or has armed, undefined while ENGINE_RUN is 0
   * - 31:23
     - reserved
     - zero

Counting in core edges, a STATUS or ERROR read whose address handshake is
sampled at edge H shows the state as sampled at edge H + 2. A restart
sampled at edge R shows in TIME_RUN from the reads whose handshake is at R
or later. A record skipped at frame boundary b shows in LATE from the reads
whose handshake is at b + 4 or later.

A memory write (EVENT, WEIGHT, WAVE) is refused with SLVERR while
SWAP_PENDING or SHADOW_BUSY is set. Memory reads are never refused. A
CONTROL, ERROR or COEF write is never refused. Counting in core edges, a
coefficient write whose handshake is sampled at edge H applies to the
samples sampled from edge H + 13 on, and earlier samples use the old
value.

Sequencer port
--------------

seq_load and seq_start are sampled at rising edges of clk. Each is a
restart as described in the specification (Frames and the timebase):

.. list-table::
   :header-rows: 1

   * - sampled at edge R
     - timebase
     - stream
   * - seq_load
     - loads seq_time, stopped
     - restarts with slot 0 at R
   * - seq_start
     - runs; frame k from R has value L + k
     - restarts with slot 0 at R
   * - both
     - loads seq_time and runs from it
     - restarts with slot 0 at R

After a restart sampled at R, m_axis_tvalid is low at edges R+1 to R+23
and high from edge R+24 until the next restart or core reset. At a valid
edge E, m_axis_tid is (E - R) mod 8. unblank and acq_marker are low from
edge R+1 until an event opens them again.

The sequencer inputs are ignored while the core domain is in reset. When
rst_n rises at least a setup time before a clk edge, that edge is the first
after the rise, the core domain leaves reset at the second, and the first
pulse obeyed is the one sampled at the third edge. A release close to an
edge may be resolved one edge later, so the pulse sampled at the fourth
edge after the rise is the first that is surely obeyed.

Sample stream, gates and marker
-------------------------------

For a record with start time t, fired at edge T = S + 8(t - L), the first
sample of channel c is sampled at edge T + c + 24 with m_axis_tid = c. The
channel's later samples follow every eight edges. unblank[c] is high at
the edges T + c + 24 + i for i = 0 to 32 (2L + TAPS - 1) - 1, for a pulse
of L words, and stays high without a break if another event starts on the
channel in that time. acq_marker is high at the edges T + 24 to T + 31 of
a record with the marker bit. m_axis_tdata and m_axis_tid are zero
whenever m_axis_tvalid is low. m_axis_tvalid, m_axis_tdata, m_axis_tid,
unblank and acq_marker are low while the core domain is in reset and from
the moment rst_n falls. This holds for every channel whose MUTE bit is
clear, and MUTE changes it as follows.

Channel mute
~~~~~~~~~~~~

While MUTE bit c is set, every sample of channel c carries m_axis_tdata
zero and unblank[c] is low. m_axis_tvalid, m_axis_tid, acq_marker, the
other channels and the timing of every event are unchanged. The channel's
events play on unseen, so a channel whose bit is cleared in mid-pulse
resumes with the sample that its pulse has reached, and the samples of the
muted stretch are lost.

A MUTE write whose handshake is sampled at host edge H takes effect at core
edge E = H + 3. A read accepted after the write's response returns the new
value. A sample sampled at edge E + 1 or later uses the new value, and an
earlier one the old value. Apart from a restart and a core reset,
unblank[c] changes only at the edges at which a sample of channel c is
sampled, and at each such edge it is high when the gate of the rule above
is high and the sample's MUTE bit c is clear. A write that sets bit c
therefore takes unblank[c] low at the first sample of channel c after E,
and a write that clears bit c raises it at the first sample of channel c
after E that falls in an open gate. A write presented to an idle port just
after host edge X takes effect at E = X + 7.

.. list-table:: MUTE and the resets
   :header-rows: 1

   * - event
     - MUTE
   * - core reset alone
     - kept
   * - host reset alone
     - kept
   * - a host edge at which both domains are in reset
     - cleared at that edge
   * - power-up
     - undefined until a host edge at which both domains are in reset

Both reset pins held low together for four host cycles clear MUTE. With
MUTE at 0 every port and register behaves as in release 1.2.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read presented in the same cycle
     - the write is served first; a read of the same address returns the new data
   * - memory write while SWAP_PENDING or SHADOW_BUSY
     - SLVERR, nothing written
   * - memory write whose request meets the take of a swap
     - SLVERR, nothing written, because SHADOW_BUSY is set from the edge at which the swap is taken
   * - memory write accepted, then CONTROL.SWAP
     - the write completes, and the swap arms after it
   * - CONTROL.SWAP while a swap is pending
     - no effect, OKAY
   * - last record fires before a requested swap arms
     - the engine goes idle and takes the swap at the edge after it arms
   * - seq_load or seq_start while the stream runs
     - restart: playback aborted, stream resumes 24 cycles later
   * - seq_load and seq_start in the same cycle
     - load and run from seq_time
   * - two records with the same start time
     - the first fires, the second is skipped as late
   * - record armed after its start time has passed
     - skipped as late at the next frame boundary, LATE set, last bit obeyed
   * - restart sampled at R, one or two edges after the frame boundary at which record r fired or was skipped
     - the fire or skip stands, and the playback of a fired record is aborted. No record is evaluated at R, and record r+1 is first evaluated at R + 8 (Event engine in the specification)
   * - ERROR write that clears LATE, handshake at H, and a late skip
     - the write clears the skips that a read at H shows, and a later skip sets LATE again
   * - core reset that enters at the frame boundary of a late skip or within four edges after it
     - the skip still sets LATE
   * - TIME_LOW read when the core domain enters reset at its handshake edge or the next core edge
     - SLVERR, read data zero, TIME_HIGH unchanged
   * - event on a channel that still plays an earlier event
     - the new event starts in the channel's slot of the frame after its fire, and the rest of the earlier pulse is dropped
   * - record with a clear mask bit for a playing channel
     - the channel and its gate are unchanged
   * - events in consecutive frames on one channel
     - each starts in its own frame, 24 cycles after its fire
   * - several channels need one bank in one cycle
     - no sample is late, and the order of service is free (see below)
   * - core reset alone
     - playback stops and a swap not yet taken is cancelled. The active half, the host registers and MUTE are kept, and an access cut short ends with SLVERR (AXI4-Lite port)
   * - host reset alone
     - host registers other than MUTE cleared, playback continues, active half kept
   * - both domains in reset at a host edge
     - everything cleared, active half and MUTE 0
   * - resets of the two domains that overlap with no host edge finding both in reset
     - each acts as a reset alone, so the active half and MUTE are kept
   * - first access after a reset
     - accepted within four host cycles after both domains are out of reset
   * - MUTE write whose effect edge is the edge before channel c's first sample of an event (E = T + c + 23)
     - the new value applies to that sample. A set bit gives zero data and no rise of unblank[c] for the event, a cleared bit lets unblank[c] rise with the first sample
   * - MUTE write that clears bit c with E one edge before a sample of channel c in an open gate
     - unblank[c] rises with that sample
   * - MUTE write that sets bit c with E one edge before the first sample of an event that follows another on channel c without a break
     - unblank[c] falls with that sample, and the earlier event's samples before it are played
   * - core or host reset asserted during a memory write
     - written whole or not at all, as the edge at which the domain enters reset decides (AXI4-Lite port). Other SRAM words are unchanged

Choices not seen at the ports
-----------------------------

Two internal choices leave every port and register unchanged, so the
interface leaves them free and a testbench cannot tell them apart.

- The order in which a bank serves several channels that need it in one
  cycle, and any bank read whose data no channel takes. The specification
  gives the first fetch of a new event priority and serves the rest
  round-robin (Channel fetchers and bank crossbar). Another order or an
  extra read can only delay a fetch, and no delay that contention causes
  makes a sample late.
- What the memory port's read-data path holds while the core domain is in
  reset. A read cut by the reset returns zero, and every later memory read
  loads the path again before its response.
