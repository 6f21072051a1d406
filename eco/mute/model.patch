diff -ruN a/model/rfseq_model.py b/model/rfseq_model.py
--- a/model/rfseq_model.py
+++ b/model/rfseq_model.py
@@ -74,7 +74,7 @@
     """The (kind, index) of a byte address, with kind None where nothing is mapped."""
     word = address & 0xFFFC
     registers = {0x0: "ID", 0x4: "CONTROL", 0x8: "STATUS", 0xC: "ERROR",
-                 0x10: "TIME_LOW", 0x14: "TIME_HIGH"}
+                 0x10: "TIME_LOW", 0x14: "TIME_HIGH", 0x1C: "MUTE"}
     if word in registers:
         return registers[word], 0
     if 0x100 <= word < 0x180:
@@ -192,6 +192,7 @@
         self.taps = taps
         self.memory = memory
         self.coefficient_changes = [(0, 0, coefficients)]
+        self.mute_changes = [(0, 0)]
         self.actions = []
 
     # scenario
@@ -203,6 +204,11 @@
 
     def both_in_reset(self, edge):
         self.actions.append((edge, 1, "both_reset", None))
+        self.mute_changes.append((edge, 0))
+
+    def mute(self, edge, value):
+        """MUTE as the stream and gate registers use it from edge on."""
+        self.mute_changes.append((edge, value & 0xFF))
 
     def restart(self, edge, load=False, start=False, value=0):
         assert load or start
@@ -393,6 +399,11 @@
                 return current, newer
         return current, None
 
+    def _muted(self, edge):
+        """MUTE bits of the samples sampled at edge, which were registered at the edge before."""
+        n = bisect.bisect_left(self._mute_edges, edge) - 1
+        return self._mute_values[n]
+
     def _channel_inputs(self, regime, channel):
         events = [f for f in regime.fires if f.mask >> channel & 1]
         inputs = []
@@ -411,6 +422,9 @@
     def run(self, end):
         """Expected ports at edges 1 to end: a list of (tvalid, tid, tdata, unblank, marker, alt_tdata)."""
         self._run_engine(end)
+        changes = sorted(self.mute_changes, key=lambda change: change[0])
+        self._mute_edges = [change[0] for change in changes]
+        self._mute_values = [change[1] for change in changes]
         trace = [(0, 0, 0, 0, 0, None)] * (end + 1)
         self.probes = []
         for regime in self.regimes:
@@ -423,7 +437,9 @@
                     if start > regime.end:
                         break
                     if n == 0 or start > events[n - 1].edge + LATENCY + c + gate_edges(events[n - 1].length, self.taps):
-                        self.probes.append((fire.edge, c, regime.start))
+                        # a channel muted at its first sample shows no gate rise to measure
+                        if not self._muted(start) >> c & 1:
+                            self.probes.append((fire.edge, c, regime.start))
             markers = [f.edge + LATENCY for f in regime.fires if f.marker]
             for edge in range(regime.start + 1, regime.end + 1):
                 gates = 0
@@ -431,7 +447,10 @@
                     events, starts, _, _ = channels[c]
                     n = bisect.bisect_right(starts, edge) - 1
                     if n >= 0 and edge < starts[n] + gate_edges(events[n].length, self.taps):
-                        gates |= 1 << c
+                        # a gate follows MUTE only at the channel's own slot
+                        slot = edge - (edge - regime.start - c) % SLOTS
+                        if not self._muted(slot) >> c & 1:
+                            gates |= 1 << c
                 marker = int(any(m <= edge < m + FRAME for m in markers))
                 if edge < regime.start + LATENCY:
                     trace[edge] = (0, 0, 0, gates, marker, None)
@@ -439,7 +458,7 @@
                 c = (edge - regime.start) % SLOTS
                 _, _, inputs, input_edges = channels[c]
                 n = bisect.bisect_right(input_edges, edge) - 1
-                if n < 0:
+                if n < 0 or self._muted(edge) >> c & 1:
                     trace[edge] = (1, c, 0, gates, marker, None)
                     continue
                 phase = (edge - input_edges[n]) // FRAME
@@ -454,8 +473,17 @@
                     if alt == data:
                         alt = None
                 trace[edge] = (1, c, data, gates, marker, alt)
+        self._check_probes(trace)
         return trace
 
+    def _check_probes(self, trace):
+        """Every probe must see its channel's first gate rise after the fire at the first sample."""
+        for fire, c, _ in self.probes:
+            rises = [edge for edge in range(max(fire, 1), min(fire + c + 64, len(trace) - 1) + 1)
+                     if trace[edge][3] >> c & 1 and not trace[edge - 1][3] >> c & 1]
+            if not rises or rises[0] != fire + LATENCY + c:
+                raise AmbiguityError(f"channel {c} of the fire at edge {fire} shows no gate rise at its first sample")
+
     # register checks
 
     def status_at(self, edge):
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -23,7 +23,13 @@
 SWAP_ARM_EDGES = 48
 COEF_EFFECT_EDGES = 56
 
+# an idle port accepts an access at the second host edge after it is presented, and the stream and gates
+# use a MUTE write from the third core edge after its handshake
+ACCEPT_EDGES = 4
+MUTE_EFFECT_EDGES = 3
+
 CONTROL, STATUS, ERROR, TIME_LOW, TIME_HIGH, ID = 0x4, 0x8, 0xC, 0x10, 0x14, 0x0
+MUTE = 0x1C
 STATUS_ACTIVE, STATUS_PENDING, STATUS_BUSY, STATUS_ENGINE = 1, 2, 4, 8
 
 
@@ -54,6 +60,8 @@
         self.msps = None
         self.clears = []
         self.core_resets = []
+        self.host_resets = []
+        self.mute = 0
         self.coefs = [[0] * taps for _ in range(4)]
 
     # host script
@@ -90,9 +98,12 @@
         self._access((4, address, value, mask, tries, 0), tries * ACCESS_EDGES)
 
     def write_read(self, address, data, strobe, expected):
-        _, last = self._access((6, address, data, strobe, expected, 0), 2 * ACCESS_EDGES)
+        first, last = self._access((6, address, data, strobe, expected, 0), 2 * ACCESS_EDGES)
         if address == ERROR and data & strobe & 1:
             self.clears.append(last)
+        if address == MUTE and strobe & 1:
+            self.mute = data & 0xFF
+            self.steps.append(("mute", first + MUTE_EFFECT_EDGES, last + MUTE_EFFECT_EDGES, self.mute))
 
     def read_time(self):
         self.wait(self.cursor)
@@ -223,6 +234,35 @@
         first, last = self.write(ERROR, 1)
         self.clears.append(last)
 
+    # channel mute
+
+    def set_mute(self, value, strobe=0xF, **flags):
+        """A MUTE write that the stream and gates may use from any edge of its access."""
+        first, last = self.write(MUTE, value, strobe, **flags)
+        # no access is accepted before a reset that it waits for has ended
+        first = max([first] + [rise for fall, rise in self.core_resets + self.host_resets if fall <= last])
+        if strobe & 1:
+            self.mute = value & 0xFF
+        self.steps.append(("mute", first + MUTE_EFFECT_EDGES, last + MUTE_EFFECT_EDGES, self.mute))
+
+    def mute_at(self, effect, value):
+        """A MUTE write that the stream and gates use from core edge effect on."""
+        handshake = effect - MUTE_EFFECT_EDGES
+        present = handshake - ACCEPT_EDGES
+        if present % 2 == 0:
+            raise AmbiguityError(f"{self.name}: effect edge {effect} does not follow a host edge by three")
+        for fall, rise in self.core_resets + self.host_resets:
+            if fall <= handshake + 2 and present <= rise + 16:
+                raise AmbiguityError(f"{self.name}: MUTE write at edge {present} is near a reset")
+        self.wait(present)
+        self.write(MUTE, value)
+        self.mute = value & 0xFF
+        self.steps.append(("mute", effect, effect, self.mute))
+        return effect
+
+    def read_mute(self, first=False):
+        self.read(MUTE, self.mute, first=first)
+
     # sequencer port and resets
 
     def restart(self, edge, load=False, start=False, value=0):
@@ -253,6 +293,7 @@
         """The coefficients clear, so the stream goes silent."""
         self.core.append((6, fall, fall_ps, 0))
         self.core.append((7, rise, rise_ps, 0))
+        self.host_resets.append((fall, rise))
         self.clears.append(fall + 4)
         zero = [[0] * self.taps for _ in range(4)]
         if self.coefs != zero:
@@ -264,6 +305,7 @@
         self.host_reset(fall, rise, fall_ps, rise_ps)
         self.steps.append(("both_reset", rise))
         self.active = 0
+        self.mute = 0
 
     # model
 
@@ -285,6 +327,8 @@
                 sequencer.core_reset(*step[1:])
             elif kind == "both_reset":
                 sequencer.both_in_reset(step[1])
+            elif kind == "mute":
+                sequencer.mute(step[2] if late_swaps else step[1], step[3])
         return sequencer
 
     def finish(self, end, folder):
@@ -300,10 +344,12 @@
         (model, trace, lines), (_, other, other_lines) = runs
         for edge, (a, b) in enumerate(zip(trace, other)):
             if a[:5] != b[:5]:
-                raise AmbiguityError(f"{self.name}: edge {edge} depends on when a swap arms: {a} or {b}")
+                raise AmbiguityError(f"{self.name}: edge {edge} depends on when a swap arms or a MUTE write acts: "
+                                     f"{a} or {b}")
         for a, b in zip(lines, other_lines):
             if a != b:
-                raise AmbiguityError(f"{self.name}: host check {a} depends on when a swap arms: {b}")
+                raise AmbiguityError(f"{self.name}: host check {a} depends on when a swap arms or a MUTE write acts: "
+                                     f"{b}")
         self.sequencer = model
         self.trace = trace
         self.host = lines
@@ -1103,9 +1149,205 @@
     return max(run.cursor, gate_end(run, start, base, 0x40, 2)) + 64
 
 
+# channel mute
+
+def slot_edge(start, channel, edge):
+    """First edge from edge on at which the stream registers a sample of channel, after a restart at start."""
+    return edge + (start + channel - 1 - edge) % SLOTS
+
+
+def first_sample_edge(start, base, time, channel):
+    """Edge at which the first sample of channel is registered for a record at time."""
+    return frame(start, base, time) + LATENCY + channel - 1
+
+
+def effect_edge(edge):
+    """First edge from edge on that a MUTE write can act at, three edges after a host edge."""
+    return edge + edge % 2
+
+
+def restart_at_parity(run, base, odd):
+    edge = run.after(16)
+    return run.restart(edge + (edge + odd) % 2, load=True, start=True, value=base)
+
+
+def mute_channel(run):
+    coefs = coefficients.recommended(run.taps)
+    power_up(run, coefs)
+
+    # read-back, byte strobes and the unmapped words around MUTE
+    run.read_mute()
+    run.set_mute(0xFFFFFF5A)
+    run.read_mute()
+    run.set_mute(0xFF, strobe=0xE)
+    run.read_mute()
+    run.set_mute(0x12345620, strobe=0x1, order=AW_FIRST, gap=2)
+    run.read_mute()
+    run.set_mute(0xFF, strobe=0x0)
+    for address in (0x0018, 0x0020, 0x00FC, 0x0180):
+        assert decode(address, run.taps)[0] is None
+        run.read(address, 0, resp=DECERR)
+        run.write(address, 0xFF, resp=DECERR)
+    run.read(MUTE | 3, 0x20)
+    run.write_read(MUTE, 0x124, 0xF, 0x24)
+    run.set_mute(0x20, order=W_FIRST, gap=1)
+    run.read_mute()
+
+    # channel 5 muted at its event, then 3 and 2 muted and cleared in mid-pulse
+    pulses = {0: (0, shaped("sinc", 24, 28000, run.rng)), 1: (24, shaped("gauss", 6, 26000, run.rng))}
+    sets = {p: weights(run.rng) for p in pulses}
+    base = 0x0000_0200_0000
+    records = [(base + 4, 0, 0xFF, True, False), (base + 244, 1, 0x2F, True, True)]
+    start_table(run, records, pulses, sets)
+    start = restart_at_parity(run, base, odd=False)
+    fire = frame(start, base, base + 4)
+    run.wait(fire + 200)
+    run.status_now(0, STATUS_PENDING)
+
+    # the new value applies at the channel slot that falls on the effect edge
+    first = run.mute_at(slot_edge(start, 3, fire + 400), 0x28)
+    run.read_mute()
+    run.read(0x0018, 0, resp=DECERR)
+    run.write(0x0018, 0x12345678, resp=DECERR)
+    run.status_now(0, STATUS_PENDING)
+    run.read_mute()
+    second = run.mute_at(slot_edge(start, 5, first + 200), 0x0C)
+    run.status_now(0, STATUS_PENDING)
+    run.mute_at(slot_edge(start, 2, second + 200) + 1, 0x00)
+    run.read_mute()
+    run.status_now(0, STATUS_PENDING)
+    return gate_end(run, start, base, base + 244, 6) + 64
+
+
+def mute_all(run):
+    coefs = coefficients.recommended(run.taps)
+    power_up(run, coefs)
+    pulses = {0: (0, shaped("chirp", 16, 26000, run.rng)), 1: (16, shaped("hard", 6, 28000, run.rng)),
+              2: (24, random_words(4, run.rng))}
+    sets = {p: weights(run.rng) for p in pulses}
+    base = 0x0000_7FFF_FF00
+    records = [(base + 4, 0, 0xFF, True, False), (base + 60, 1, 0xFF, True, False), (base + 160, 2, 0xFF, True, True)]
+    start_table(run, records, pulses, sets)
+    start = restart_at_parity(run, base, odd=True)
+    fire = frame(start, base, base + 4)
+
+    # every channel muted in mid-pulse, an event and its marker while muted, then every channel back
+    muted = run.mute_at(effect_edge(fire + 250), 0xFF)
+    run.status_now(0, STATUS_PENDING)
+    run.read_mute()
+    run.wait(frame(start, base, base + 60) + 100)
+    run.status_now(0, STATUS_PENDING)
+    run.mute_at(effect_edge(max(run.cursor + 16, muted + 400)), 0x00)
+    run.status_now(0, STATUS_PENDING)
+    run.read_mute()
+    return gate_end(run, start, base, base + 160, 4) + 64
+
+
+def mute_edges(run):
+    coefs = coefficients.recommended(run.taps)
+    power_up(run, coefs)
+    pulses = {0: (0, shaped("gauss", 4, 28000, run.rng)), 1: (8, shaped("sinc", 8, 26000, run.rng)),
+              2: (24, shaped("hard", 4, 24000, run.rng))}
+    sets = {p: weights(run.rng) for p in pulses}
+    base = 0x0000_0010_0000
+    t0, t1, t2 = base + 4, base + 90, base + 140
+    records = [(t0, 0, 0xEF, False, False), (t1, 1, 0x7E, True, False), (t2, 2, 0x40, False, True)]
+    start_table(run, records, pulses, sets)
+    start = restart_at_parity(run, base, odd=True)
+
+    # set at channel 2's first sample, so its gate never rises, and one edge after channel 1's, which plays one sample
+    run.mute_at(first_sample_edge(start, base, t0, 2), 0x06)
+
+    # between pulses a write may act at any edge of its access
+    run.wait(gate_end(run, start, base, t0, 4))
+    run.set_mute(0x18)
+    run.read_mute()
+
+    # cleared at the first sample of channel 4, whose gate rises as due, while channel 3 rises one slot
+    # late and channel 5, one edge later, stays muted
+    run.mute_at(first_sample_edge(start, base, t1, 4), 0x60)
+    run.status_now(0, STATUS_PENDING)
+
+    # cleared where a mid-pulse rise of channel 6 falls due, one edge after channel 5's slot
+    run.mute_at(slot_edge(start, 6, frame(start, base, t1) + 300), 0x00)
+
+    # set at the first sample of an event that follows another on channel 6 without a gap
+    second = run.mute_at(first_sample_edge(start, base, t2, 6), 0x40)
+    run.read_mute()
+    run.mute_at(slot_edge(start, 6, second + 120), 0x00)
+    return gate_end(run, start, base, t2, 4) + 64
+
+
+def mute_resets(run):
+    coefs = coefficients.recommended(run.taps)
+    power_up(run, coefs)
+    pulses = {0: (0, shaped("chirp", 20, 26000, run.rng)), 1: (24, shaped("gauss", 4, 28000, run.rng))}
+    sets = {p: weights(run.rng) for p in pulses}
+    base = 0x0000_0000_1000
+    records = [(base + 4, 0, 0x7F, True, False), (base + 100, 1, 0x80, False, True)]
+    start_table(run, records, pulses, sets)
+    run.load_table(records, pulses, sets)
+    start = start_timebase(run, base)
+    fire = frame(start, base, base + 4)
+
+    # core reset alone with channel 2 muted in mid-pulse, then MUTE read first after it and written first after another
+    muted = run.mute_at(effect_edge(slot_edge(start, 2, fire + 300) + 3), 0x04)
+    fall = muted + 200
+    run.core_reset(fall, fall + 12)
+    run.wait(fall + 4)
+    run.read_mute(first=True)
+    fall = run.cursor + 20
+    run.core_reset(fall, fall + 8)
+    run.wait(fall + 3)
+    run.set_mute(0x14, first=True)
+    run.read_mute()
+
+    # played again, with channels 2 and 4 muted from the event on
+    run.swap()
+    run.poll(STATUS, STATUS_ACTIVE * (run.active ^ 1) | STATUS_ENGINE, STATUS_ACTIVE | STATUS_ENGINE)
+    run.swap_taken()
+    start = start_timebase(run, base)
+    fire = frame(start, base, base + 4)
+
+    # host reset alone in mid-pulse, then MUTE written first after it and read first after another
+    fall = fire + 300
+    run.host_reset(fall, fall + 8)
+    run.wait(fall + 2)
+    run.set_mute(0x94, first=True)
+    run.read_mute()
+    fall = run.cursor + 20
+    run.host_reset(fall, fall + 8)
+    run.wait(fall + 2)
+    run.read_mute(first=True)
+    run.status_now(0, STATUS_PENDING)
+
+    # channels 2 and 7 cleared in mid-pulse after the host resets
+    run.mute_at(effect_edge(max(run.cursor + 16, fall + 100)), 0x90)
+    run.mute_at(effect_edge(frame(start, base, base + 100) + LATENCY + 64), 0x10)
+
+    # both resets together clear MUTE, which is read first after one and written first after another
+    fall = run.cursor + 40
+    run.both_resets(fall, fall + 12)
+    run.wait(fall + 4)
+    run.read_mute(first=True)
+    run.set_mute(0x03)
+    fall = run.cursor + 20
+    run.both_resets(fall, fall + 12)
+    run.wait(fall + 4)
+    run.set_mute(0x40, first=True)
+    run.read_mute()
+    run.set_coefficients(coefs, quiet=True)
+    run.swap()
+    run.poll(STATUS, STATUS_ACTIVE * (run.active ^ 1) | STATUS_ENGINE, STATUS_ACTIVE | STATUS_ENGINE)
+    run.swap_taken()
+    start = start_timebase(run, base)
+    return gate_end(run, start, base, base + 100, 4) + 64
+
+
 RUNS = {"workload": workload, "first_start": first_start, "swap_chain": swap_chain, "offsets": offsets,
         "core_reset": core_reset, "host_reset": host_reset, "saturation": saturation, "overlap": overlap,
-        "contention": contention, "axi": axi, "late": late, "memory": memory}
+        "contention": contention, "axi": axi, "late": late, "memory": memory,
+        "mute_channel": mute_channel, "mute_all": mute_all, "mute_edges": mute_edges, "mute_resets": mute_resets}
 
 
 def main():
