--- a/model/fbc_model.py
+++ b/model/fbc_model.py
@@ -25,6 +25,7 @@
 KIND_RX = 1
 KIND_TX = 2
 KIND_WRITE = 3
+KIND_READ = 4
 
 # A register write is applied at edge + 48 when receive is idle then. The
 # stimulus keeps strobes and the start of receive idle out of edge .. edge + 63
@@ -33,7 +34,7 @@
 WRITE_QUIET = 64
 
 COUNTER_NAMES = ("rx_overrun", "tx_overrun", "rx_uncancelled",
-                 "corr_skipped", "tx_dropped", "windows_done")
+                 "corr_skipped", "tx_dropped", "windows_done", "rx_saturated")
 
 
 def saturate(value, bits):
@@ -149,6 +150,7 @@
         self.tx_out = []
         self.tx_symbols = []
         self.writes = []
+        self.reads = []
         self.slots = []
         self.applied = []
         self.ambiguous = []
@@ -196,6 +198,7 @@
     def run(self, events, end_edge):
         rx_at = {}
         tx_at = {}
+        read_at = {}
         pending = deque()
         write_edges = []
         for event in sorted(events, key=lambda item: (item.edge, item.kind)):
@@ -211,6 +214,10 @@
             elif event.kind == KIND_WRITE:
                 pending.append((event.edge, self.write_register(event.first, event.second)))
                 write_edges.append(event.edge)
+            elif event.kind == KIND_READ:
+                if not 0 <= event.first < len(COUNTER_NAMES):
+                    raise ModelError(f"counter index {event.first} at edge {event.edge} does not exist")
+                read_at.setdefault(event.edge, []).append(event.first)
             elif event.kind != KIND_END:
                 raise ModelError(f"unknown stimulus kind {event.kind}")
 
@@ -263,6 +270,10 @@
             if tx_accept:
                 self._transmit(edge, tx, full_before)
 
+            # Counter reads see every event up to this edge
+            for index in read_at.get(edge, ()):
+                self.reads.append((edge, index, self.counters[COUNTER_NAMES[index]] & 0xFFFFFFFF))
+
         if pending:
             raise ModelError(f"write at edge {pending[0][0]} never applied by the end edge")
         late = [word for word in self.rx_out + self.tx_out if word[0] > end_edge]
@@ -347,6 +358,8 @@
                     self.saturation["residual_high"] += 1
                 elif value < -2048:
                     self.saturation["residual_low"] += 1
+            if residual != wide:
+                self.counters["rx_saturated"] += 1
         else:
             residual = rx
         if config.cancel and not cancelled:
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -32,10 +32,15 @@
     return math.floor(value + 0.5)
 
 
+# Cases made before rx_saturated existed read six counters, and their files stay as released
+RELEASED_COUNTERS = 6
+
+
 class Stimulus:
-    def __init__(self, name, setup):
+    def __init__(self, name, setup, counters=RELEASED_COUNTERS):
         self.name = name
         self.setup = list(setup)
+        self.counters = counters
         self.events = []
         self.end_edge = None
 
@@ -48,6 +53,9 @@
     def write(self, edge, index, value):
         self.events.append(fbc.Event(edge, fbc.KIND_WRITE, index, value))
 
+    def read(self, edge, counter):
+        self.events.append(fbc.Event(edge, fbc.KIND_READ, fbc.COUNTER_NAMES.index(counter)))
+
     def rx_edges(self):
         return sorted(event.edge for event in self.events if event.kind == fbc.KIND_RX)
 
@@ -60,7 +68,7 @@
 
     def with_rx(self, samples):
         """Copy with the receive samples replaced, in receive edge order."""
-        copy = Stimulus(self.name, self.setup)
+        copy = Stimulus(self.name, self.setup, self.counters)
         copy.end_edge = self.end_edge
         rx_events = sorted((event for event in self.events if event.kind == fbc.KIND_RX),
                            key=lambda event: event.edge)
@@ -141,11 +149,18 @@
     path.write_text("\n".join(lines) + "\n")
 
 
-def stim_words(stimulus):
+def stim_words(stimulus, model):
     words = []
+    reads = {(edge, index): value for edge, index, value in model.reads}
     for event in sorted(stimulus.events, key=lambda item: (item.edge, item.kind)):
         if event.kind in (fbc.KIND_RX, fbc.KIND_TX):
             payload = ((event.first & 0xFFF) << 12) | (event.second & 0xFFF)
+        elif event.kind == fbc.KIND_READ:
+            # A counter read carries the value that the model expects
+            value = reads[(event.edge, event.first)]
+            if value >= 1 << 24:
+                raise ValueError(f"{stimulus.name}: read at edge {event.edge} expects {value}, above 24 bits")
+            payload = ((event.first & 0xF) << 24) | value
         else:
             payload = ((event.first & 0xF) << 24) | (event.second & 0xFFFFFF)
         words.append((event.edge << 32) | (event.kind << 28) | payload)
@@ -163,11 +178,11 @@
     setup = [(3 << 28) | ((index & 0xF) << 24) | (value & 0xFFFFFF) for index, value in stimulus.setup]
     files = {
         "setup.hex": (setup, 16),
-        "stim.hex": (stim_words(stimulus), 16),
+        "stim.hex": (stim_words(stimulus, model), 16),
         "exp_rx.hex": (output_words(model.rx_out), 16),
         "exp_tx.hex": (output_words(model.tx_out), 16),
         "exp_taps.hex": (model.tap_words(), 8),
-        "exp_counters.hex": (model.counter_words(), 8),
+        "exp_counters.hex": (model.counter_words()[: stimulus.counters], 8),
     }
     total = 0
     for name, (words, digits) in files.items():
@@ -755,6 +770,143 @@
     return stimulus, model
 
 
+def residual_choice(kind, estimate, rng):
+    """Receive component for a wanted residual kind against one estimate component, or None."""
+    if kind == "normal":
+        return max(-2048, min(2047, estimate + rng.randint(-1500, 1500)))
+    if kind == "limit":
+        kind = "high" if estimate <= 0 else "low"
+    if kind == "high":
+        return estimate + 2047 if estimate <= 0 else None
+    if kind == "low":
+        return estimate - 2048 if estimate >= 0 else None
+    if estimate == 0:
+        return None
+
+    # Clip by one, at full scale, or in between
+    room = abs(estimate)
+    margin = rng.choice((1, room, rng.randint(1, room)))
+    return estimate + 2047 + margin if estimate < 0 else estimate - 2048 - margin
+
+
+SATURATION_KINDS = {
+    "limit_i_high": ("high", "normal"),
+    "limit_i_low": ("low", "normal"),
+    "limit_q_high": ("normal", "high"),
+    "limit_q_low": ("normal", "low"),
+    "limit_both": ("limit", "limit"),
+    "clip_i": ("clip", "normal"),
+    "clip_q": ("normal", "clip"),
+    "clip_both": ("clip", "clip"),
+    "clip_i_limit_q": ("clip", "limit"),
+    "clip_q_limit_i": ("limit", "clip"),
+}
+
+
+def case_saturation_count():
+    rng = random.Random(8008)
+    setup = [(fbc.REG_PROBE_LEVEL, 4), (fbc.REG_WINDOW, 10), (fbc.REG_SHIFT, 4),
+             (fbc.REG_CTRL, CTRL_ALL)]
+    stimulus = Stimulus("saturation_count", setup, counters=len(fbc.COUNTER_NAMES))
+
+    # Lane 0 adapts in the first window; the test slots follow its update and end before the second window
+    first = 1024 + 30
+    limits = ["limit_i_high", "limit_i_low", "limit_q_high", "limit_q_low", "limit_both"] * 2
+    plan = [(first, limits + ["read"]),
+            (first + 26, ["clip_i"] * 3 + ["read"]),
+            (first + 40, ["clip_q"] * 5 + ["read"]),
+            (first + 56, ["clip_both"] * 3 + ["read", "clip_both", "clip_both", "clip_both"]),
+            (first + 72, ["clip_i_limit_q", "clip_q_limit_i", "read"]),
+            (first + 90, ["clip_both"] * 4 + ["clip_i", "clip_q"] + ["read"]),
+            (first + 116, ["clip_both", "read", "clip_both"])]
+    cancel_off = first + 82
+    cancel_on = first + 104
+    stale = [first + 106, first + 109, first + 112]
+    count = first + 130
+    writes = {cancel_off: (fbc.REG_CTRL, CTRL_ADAPT | CTRL_PROBE), cancel_on: (fbc.REG_CTRL, CTRL_ALL)}
+    schedule = Schedule(count, 16, lambda n: SLOT, lambda n: -5, writes=writes,
+                        gaps={stale[0]: 150, stale[1]: 400, stale[2]: 90})
+    schedule.fill(stimulus, lambda n: ofdm_like(rng, 600))
+    echoes = [(SLOT * 3, 0.70 + 0.30j), (SLOT * 9, -0.40 + 0.50j), (SLOT * 30, 0.20 - 0.15j)]
+    stimulus = with_echo(stimulus, echoes, rng)
+
+    # The estimates of the test slots do not depend on their receive samples, since no
+    # tap changes there, so a first pass gives them and a second checks the outcome
+    first_pass = stimulus.simulate()
+    check(all(edge < schedule.rx[first] for edge, _, _, _ in first_pass.update_steps),
+          "saturation_count: the tap update runs into the test slots")
+    slot_of = {slot.edge: index for index, slot in enumerate(first_pass.slots)}
+    samples = [slot.rx for slot in first_pass.slots]
+    wanted = {}
+    reads = []
+    for start, items in plan:
+        n = start
+        for item in items:
+            if item == "read":
+                reads.append(n - 1)
+                continue
+            while True:
+                estimate = first_pass.slots[slot_of[schedule.rx[n]]].estimate
+                parts = SATURATION_KINDS[item]
+                sample = tuple(residual_choice(kind, value, rng) for kind, value in zip(parts, estimate))
+                if None not in sample:
+                    break
+                n += 1
+            samples[slot_of[schedule.rx[n]]] = sample
+            wanted[n] = item
+            n += 1
+
+    # Stale slots take samples that would clip with the held estimate
+    for n in stale:
+        estimate = first_pass.slots[slot_of[schedule.rx[n]]].estimate
+        samples[slot_of[schedule.rx[n]]] = tuple(residual_choice("clip", value, rng) or 0 for value in estimate)
+        wanted[n] = "stale"
+    stimulus = stimulus.with_rx(samples)
+    for n in reads:
+        stimulus.read(schedule.rx[n] + 1, "rx_saturated")
+    model = stimulus.simulate()
+    counters, nonzero = report(stimulus, model)
+    window_report(model)
+
+    # Tally the counted samples from the plan and compare with the model
+    check([slot.estimate for slot in model.slots] == [slot.estimate for slot in first_pass.slots],
+          "saturation_count: an estimate depends on the receive samples")
+    applied = {edge for edge, _, _ in model.applied}
+    tally = 0
+    expected_reads = []
+    kinds = {}
+    for n in range(count):
+        slot = model.slots[slot_of[schedule.rx[n]]]
+        item = wanted.get(n)
+        if item is not None:
+            cancel = slot.cancelled
+            counted = cancel and item.startswith("clip")
+            tally += counted
+            kinds.setdefault((item, cancel), 0)
+            kinds[(item, cancel)] += 1
+            limit_hit = any(value in (2047, -2048) for value in slot.residual)
+            check(not cancel or limit_hit, f"saturation_count: slot {n} ({item}) reaches no limit")
+            if item == "stale":
+                check(slot.d > 2 and not cancel, f"saturation_count: slot {n} is not stale (d {slot.d})")
+        if n in reads:
+            expected_reads.append(tally)
+    print(f"  test slots by kind and cancelled: {dict(sorted(kinds.items()))}")
+    print(f"  reads of rx_saturated: {[value for _, _, value in model.reads]}, applied at {sorted(applied)}")
+    check(tally == counters["rx_saturated"], f"saturation_count: tally {tally}, model {counters['rx_saturated']}")
+    check([value for _, _, value in model.reads] == expected_reads, "saturation_count: reads differ from the tally")
+    check(counters["windows_done"] == 1, "saturation_count: lane 0 window not ended once")
+    for n in range(first, count):
+        slot = model.slots[slot_of[schedule.rx[n]]]
+        if wanted.get(n, "").startswith("clip") and cancel_off < n <= cancel_on:
+            check(not slot.cancelled, f"saturation_count: slot {n} cancelled with cancel_en clear")
+
+    # Every read but the last needs six quiet slots before the next register access
+    accesses = sorted([schedule.rx[n] for n in reads] + [edge for edge, _, _ in schedule.writes])
+    check(all(later - earlier > 6 * SLOT for earlier, later in zip(accesses, accesses[1:])),
+          "saturation_count: register accesses too close")
+    return stimulus, model
+
+
 CASES = {
     "workload": case_workload,
     "dab_spacing": case_dab_spacing,
@@ -763,6 +915,7 @@
     "rx_gap": case_rx_gap,
     "overrun": case_overrun,
     "config_change": case_config_change,
+    "saturation_count": case_saturation_count,
 }
 
 
--- a/tests/model/test_fbc_model.py
+++ b/tests/model/test_fbc_model.py
@@ -114,6 +114,43 @@
     assert model.counters["rx_overrun"] == 2
 
 
+def run_with_tap(rx_samples, ctrl=1, gaps=None):
+    """Tap 0 at gain 1 and transmit 1000 - 1000j in every slot, so every estimate after the first is that sample."""
+    model = fbc.FbcModel()
+    model.setup([(fbc.REG_CTRL, ctrl)])
+    model.tap_i[0] = 16384
+    events = []
+    edge = 100
+    for n, (i, q) in enumerate(rx_samples):
+        edge += (gaps or {}).get(n, 0)
+        events.append(fbc.Event(edge - 5, fbc.KIND_TX, 1000, -1000))
+        events.append(fbc.Event(edge, fbc.KIND_RX, i, q))
+        edge += 64
+    events.append(fbc.Event(edge + 1, fbc.KIND_READ, fbc.COUNTER_NAMES.index("rx_saturated")))
+    return model.run(events, edge + 300)
+
+
+def test_rx_saturated_counts_each_clipped_sample_once():
+    # Residuals exactly at -2048 and 2047, then clipped in I, in Q, in both, and in I with Q at its limit
+    samples = [(0, 0), (-1048, 1047), (-1049, 0), (0, 1048), (-2048, 2047), (-2048, 1047)]
+    model = run_with_tap(samples)
+    assert [(i, q) for _, i, q in model.rx_out] == [(0, 0), (-2048, 2047), (-2048, 1000), (-1000, 2047),
+                                                    (-2048, 2047), (-2048, 2047)]
+    assert model.counters["rx_saturated"] == 4
+    assert model.reads[-1][2] == 4 and len(model.counter_words()) == 7
+
+
+def test_rx_saturated_ignores_samples_sent_unchanged():
+    # Cancel clear: nothing is cancelled, so nothing is counted
+    model = run_with_tap([(0, 0), (-2048, 2047), (-2048, 2047)], ctrl=0)
+    assert model.counters["rx_saturated"] == 0 and model.counters["rx_uncancelled"] == 0
+
+    # A late sample has a stale estimate and is sent unchanged; the one after it is cancelled
+    model = run_with_tap([(0, 0), (-2048, 2047), (-2048, 2047), (-2048, 2047)], gaps={2: 300})
+    assert model.slots[2].d > 2 and not model.slots[2].cancelled
+    assert model.counters["rx_saturated"] == 2 and model.counters["rx_uncancelled"] == 2
+
+
 if __name__ == "__main__":
     failed = 0
     for name, function in sorted(globals().items()):
