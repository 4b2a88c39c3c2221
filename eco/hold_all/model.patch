--- a/model/casefile.py
+++ b/model/casefile.py
@@ -53,11 +53,11 @@
     return ALIGNED_LINE in header_lines(path)
 
 
-def header(revision, aligned=False):
+def header(revision, aligned=False, source=HEADER):
     if revision == RELEASE_1_0:
-        return [HEADER]
+        return [source]
     name = next(name for name, value in RELEASES.items() if value == revision)
-    return [HEADER, RELEASE_PREFIX + name] + ([ALIGNED_LINE] if aligned else [])
+    return [source, RELEASE_PREFIX + name] + ([ALIGNED_LINE] if aligned else [])
 
 
 def read_exp(path):
@@ -78,16 +78,16 @@
     return f"{(line << 19) | (update << 18) | (data & 0xFFFF):06X}"
 
 
-def write_stim(path, events, end_edge, revision=RELEASE_1_0, aligned=False):
-    lines = header(revision, aligned)
+def write_stim(path, events, end_edge, revision=RELEASE_1_0, aligned=False, source=HEADER):
+    lines = header(revision, aligned, source)
     for event in events:
         lines.append(stim_word(event.edge, event.kind, event.a, event.b, event.c))
     lines.append(stim_word(end_edge, KIND_END))
     Path(path).write_text("\n".join(lines) + "\n")
 
 
-def write_exp(path, cans, revision=RELEASE_1_0, aligned=False):
-    lines = header(revision, aligned)
+def write_exp(path, cans, revision=RELEASE_1_0, aligned=False, source=HEADER):
+    lines = header(revision, aligned, source)
     lines += [exp_word(can.line, can.update, can.data) for can in cans]
     lines.append(f"{EXP_END:06X}")
     Path(path).write_text("\n".join(lines) + "\n")
--- a/model/ecmodel.py
+++ b/model/ecmodel.py
@@ -72,6 +72,25 @@
 QUEUE_SPACING = 8
 START_SLACK = 12
 
+# Release 1.3 starts every message on its exact edge. The correlation RAM
+# serves one message at a time: an error message reads it at S and S + 1, and
+# a window message reads it at E and writes it at E + 2 and E + 3. Error
+# messages arrive at R + 6 and start in that order, each at the first edge at
+# which the RAM is free and no urgent window takes it. A window message is
+# held for the solver from its pass start + WINDOW_HELD and starts at the first
+# later edge at which the RAM is free, no error message arrives or waits, and
+# no sample received RX_CLAIM edges before may claim the RAM. It turns urgent
+# once it has been held WINDOW_URGENT edges without starting, and then takes
+# the first free edge ahead of waiting errors. Among windows of one kind the
+# lowest partition goes first. The queue holds ERROR_QUEUE messages besides
+# the one that starts.
+WINDOW_HELD = 6
+WINDOW_URGENT = 16
+RX_CLAIM = (3, 5)
+ERROR_EDGES = 2
+WINDOW_EDGES_HELD = 4
+ERROR_QUEUE = 4
+
 # A case that the settings bench replays has its base on an edge at which
 # core_clk and reg_clk keep one fixed phase, with a rising reg_clk edge
 # ALIGNED_REG_RISE_PS after it. The bench raises reg_req on the first falling
@@ -103,6 +122,7 @@
     0x02: 0xFFFF,
     0x03: 0x3F0F,
     0x04: 0x0007,
+    0x05: 0x0001,
     0x06: 0xFFFF,
     0x07: 0xFFFF,
     0x10: 0x013F,
@@ -119,6 +139,7 @@
 ADDR_BOUND_FIXED = 0x02
 ADDR_NOISE_CFG = 0x03
 ADDR_DELTA_CFG = 0x04
+ADDR_ADAPT_HOLD_ALL = 0x05
 ADDR_ADAPT_HOLD0 = 0x06
 ADDR_ADAPT_HOLD1 = 0x07
 ADDR_STATUS = 0x08
@@ -127,12 +148,13 @@
 ADDR_RAM_ADDR = 0x10
 ADDR_RAM_DATA0 = 0x11
 
-# Revisions, as ID[7:0] reads them. The model runs release 1.2 unless it is
+# Revisions, as ID[7:0] reads them. The model runs release 1.3 unless it is
 # asked for another one.
 RELEASE_1_0 = 0x01
 RELEASE_1_1 = 0x02
 RELEASE_1_2 = 0x03
-RELEASES = {"1.0": RELEASE_1_0, "1.1": RELEASE_1_1, "1.2": RELEASE_1_2}
+RELEASE_1_3 = 0x04
+RELEASES = {"1.0": RELEASE_1_0, "1.1": RELEASE_1_1, "1.2": RELEASE_1_2, "1.3": RELEASE_1_3}
 ID_BLOCK = 0xEC00
 HOLD_ADDRESSES = (ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1)
 SETTINGS_ADDRESSES = (ADDR_CONTROL, ADDR_BOUND_FIXED, ADDR_NOISE_CFG, ADDR_DELTA_CFG)
@@ -327,6 +349,19 @@
     late_at: int | None = None
     start: int | None = None
     settings: MessageSettings = None
+    store_edge: int | None = None
+
+    @property
+    def arrival(self):
+        return self.rx_edge + MESSAGE_START
+
+
+@dataclass
+class WindowMessage:
+    held: int
+    line: int
+    samples: tuple
+    start: int | None = None
 
 
 @dataclass
@@ -434,6 +469,7 @@
         self.holding = None
         self.overrun = 0
         self.hold = 0
+        self.hold_all = 0
         self.hold_writes = []
 
     def corr_word(self, index):
@@ -466,6 +502,8 @@
         self.top = model.top
         self.stim = model.stim
         self.y_by_line = model.y_by_line
+        self.windows = model.windows_served
+        self.solver_hazards = model.solver_hazards
 
     def reads(self):
         return [access for access in self.registers if not access.write]
@@ -498,7 +536,7 @@
 
         # solver order between an error and a window message of the same line
         for error in self.errors:
-            if error.applied_at is None:
+            if error.applied_at is None or self.revision >= RELEASE_1_3:
                 continue
             first = error.rx_edge + 3
             last = error.rx_edge + self.upd_lat - 1
@@ -509,21 +547,23 @@
         # bound used by the error former against a store write of the same slot
         writes_by_line = {}
         for error in self.errors:
-            writes_by_line.setdefault(error.line, []).append(error.rx_edge + self.upd_lat)
+            writes_by_line.setdefault(error.line, []).append(error.store_edge)
         for can in self.cans:
             decision = can.rx_edge + RX_AT_PART
             for write in writes_by_line.get(can.line, []):
                 if abs(decision - write) <= 2:
                     found.append(f"rx of line {can.line} at edge {can.rx_edge} decides within 2 edges of a store write")
 
-        # error messages closer than two edges
+        # error messages closer than two edges, which release 1.3 starts on their exact edges
         edges = sorted(error.rx_edge for error in self.errors)
         for before, after in zip(edges, edges[1:]):
-            if after - before < 2:
+            if after - before < 2 and self.revision < RELEASE_1_3:
                 found.append(f"error messages at edges {before} and {after} are closer than two edges")
 
         found += self.hold_hazards
         found += self.settings_hazards()
+        found += self.solver_hazards
+        found += self.queue_hazards()
 
         # register accesses inside traffic gaps, except hold accesses, which may land in traffic
         traffic = []
@@ -537,9 +577,10 @@
         for event in self.stim:
             if event.kind not in (KIND_WRITE, KIND_READ):
                 continue
-            if self.revision >= RELEASE_1_1 and event.a in HOLD_ADDRESSES:
+            if self.revision >= RELEASE_1_1 and event.a in hold_addresses(self.revision):
                 later = [edge for edge in access_edges if edge > event.edge]
-                if later and later[0] - event.edge < REGISTER_SPACING:
+                spacing = SETTINGS_SPACING if self.revision >= RELEASE_1_3 and self.aligned else REGISTER_SPACING
+                if later and later[0] - event.edge < spacing:
                     found.append(f"hold access at edge {event.edge} leaves {later[0] - event.edge} edges to the next access")
                 continue
             if self.timed_settings() and event.kind == KIND_WRITE and event.a in SETTINGS_ADDRESSES:
@@ -571,8 +612,11 @@
         for error in self.errors:
             if error.start is None:
                 continue
-            waits = any(error.start - WINDOW_REACH <= start <= error.start - 2 for start in pass_starts) or \
-                any(0 < error.rx_edge - other.rx_edge < QUEUE_SPACING for other in self.errors)
+            if self.revision >= RELEASE_1_3:
+                waits = False
+            else:
+                waits = any(error.start - WINDOW_REACH <= start <= error.start - 2 for start in pass_starts) or \
+                    any(0 < error.rx_edge - other.rx_edge < QUEUE_SPACING for other in self.errors)
             latest = error.start + (START_SLACK if waits else 0)
             for edge, address, first, last in self.settings_writes:
                 if last < error.start or first >= latest:
@@ -581,9 +625,26 @@
                              f"{error.line} from rx at {error.rx_edge}")
         return found
 
+    def queue_hazards(self):
+        """Error messages that the solver's queue would drop, which the model keeps."""
+        found = []
+        started = [error for error in self.errors if error.start is not None]
+        for error in started:
+            if self.revision < RELEASE_1_3 or error.start == error.arrival:
+                continue
+            waiting = sum(1 for other in started if other.arrival < error.arrival <= other.start)
+            taken = any(other.start == error.arrival and other.arrival < error.arrival for other in started)
+            if waiting >= ERROR_QUEUE and not taken:
+                found.append(f"error message of line {error.line} from rx at {error.rx_edge} finds the queue full")
+        return found
+
+
+def hold_addresses(revision):
+    return HOLD_ADDRESSES + ((ADDR_ADAPT_HOLD_ALL,) if revision >= RELEASE_1_3 else ())
+
 
 class Model:
-    def __init__(self, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_2, aligned=False):
+    def __init__(self, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_3, aligned=False):
         self.revision = revision
         self.aligned = aligned
         self.upd_lat = load_upd_lat() if upd_lat is None else upd_lat
@@ -605,6 +666,13 @@
         self.accepted = [[] for _ in range(LINES)]
         self.y_by_line = [[] for _ in range(LINES)]
         self.stim = []
+        self.waiting = []
+        self.windows = [[] for _ in range(PARTITIONS)]
+        self.windows_served = []
+        self.solver_hazards = []
+        self.rx_edges = set()
+        self.ram_free = 0
+        self.wakes = set()
 
     def schedule(self, edge, phase, handler, *args):
         heapq.heappush(self.queue, (edge, phase, self.counter, handler, args))
@@ -616,6 +684,7 @@
 
     def run(self, events):
         self.stim = list(events)
+        self.rx_edges = {event.edge for event in self.stim if event.kind == KIND_RX}
         for event in self.stim:
             if event.kind == KIND_REF:
                 self.schedule(event.edge + REF_TO_PART, PHASE_REF, self.reference, event.edge, event.a, signed(event.c, 12))
@@ -673,8 +742,12 @@
         self.log(edge, f"pass line {line} seq {seq} x {x} applied {int(apply)} late {int(late)} y {y}")
 
         self.schedule(edge + Y_READY, PHASE_Y, self.y_ready, line, y, seq)
-        self.schedule(edge + WINDOW_AT_SOLVER, PHASE_WINDOW, self.window, line,
-                      samples[0], samples[1], samples[TAPS], samples[TAPS + 1])
+        window_samples = (samples[0], samples[1], samples[TAPS], samples[TAPS + 1])
+        if self.revision >= RELEASE_1_3:
+            self.windows[line % PARTITIONS].append(WindowMessage(edge + WINDOW_HELD, line, window_samples))
+            self.wake(edge + WINDOW_HELD + 1)
+        else:
+            self.schedule(edge + WINDOW_AT_SOLVER, PHASE_WINDOW, self.window, line, *window_samples)
 
     def y_ready(self, edge, line, y, seq):
         partition = self.partitions[line % PARTITIONS]
@@ -704,7 +777,10 @@
         record = ErrorRecord(rx_edge, line, e, flag, bound, partition.y_seq[slot])
         self.errors.append(record)
         self.log(edge, f"rx line {line} d {d} y {partition.y[slot]} e {e} bound {bound} flag {flag}")
-        if self.revision >= RELEASE_1_2:
+        if self.revision >= RELEASE_1_3:
+            self.waiting.append(record)
+            self.wake(record.arrival)
+        elif self.revision >= RELEASE_1_2:
             record.start = rx_edge + MESSAGE_START
             self.schedule(record.start, PHASE_ERROR, self.solve, record)
         else:
@@ -718,6 +794,47 @@
 
     # Top side
 
+    def wake(self, edge):
+        if edge not in self.wakes:
+            self.wakes.add(edge)
+            self.schedule(edge, PHASE_ERROR, self.arbitrate)
+
+    def arbitrate(self, edge):
+        """Release 1.3's correlation RAM at one edge: at most one error message or window starts."""
+        self.wakes.discard(edge)
+        for queue in self.windows:
+            if len(queue) > 1 and queue[1].held < edge:
+                self.solver_hazards.append(f"window message of line {queue[0].line} held from edge {queue[0].held} "
+                                           f"is still waiting when the next one of its partition arrives")
+                queue.pop(0)
+        if edge < self.ram_free:
+            self.wake(self.ram_free)
+            return
+        head = self.waiting[0] if self.waiting and self.waiting[0].arrival <= edge else None
+        ready = [queue[0] for queue in self.windows if queue and queue[0].held < edge]
+        urgent = [window for window in ready if window.held + WINDOW_URGENT < edge]
+        claimed = any(edge - RX_CLAIM[1] <= rx_edge <= edge - RX_CLAIM[0] for rx_edge in self.rx_edges)
+        if urgent:
+            self.start_window(edge, urgent[0])
+        elif head is not None:
+            self.waiting.pop(0)
+            head.start = edge
+            self.ram_free = edge + ERROR_EDGES
+            self.solve(edge, head)
+        elif ready and not claimed:
+            self.start_window(edge, ready[0])
+        errors_due = self.waiting and self.waiting[0].arrival <= edge + 1
+        windows_due = any(queue and queue[0].held <= edge for queue in self.windows)
+        if errors_due or windows_due:
+            self.wake(max(edge + 1, self.ram_free))
+
+    def start_window(self, edge, window):
+        self.windows[window.line % PARTITIONS].remove(window)
+        window.start = edge
+        self.windows_served.append(window)
+        self.ram_free = edge + WINDOW_EDGES_HELD
+        self.window(edge, window.line, *window.samples)
+
     def window(self, edge, line, x0, x1, oldest, beyond):
         top = self.top
         top.r11[line] = top.r00[line]
@@ -736,11 +853,15 @@
 
     def hold_bit(self, line, read, latest):
         value = 0
+        every = 0
         for write_edge, address, data in self.top.hold_writes:
             if self.performed(write_edge)[1 if latest else 0] < read:
+                if address == ADDR_ADAPT_HOLD_ALL:
+                    every = data & 1
+                    continue
                 shift = 16 if address == ADDR_ADAPT_HOLD1 else 0
                 value = (value & ~(0xFFFF << shift)) | (data << shift)
-        return value >> line & 1
+        return value >> line & 1 | every
 
     def held(self, record):
         if self.revision < RELEASE_1_1:
@@ -778,7 +899,10 @@
         record.bound_next = bound
         self.log(edge, f"step line {line} s {step.s} g0 {step.g0} g1 {step.g1} shift {step.shift} bound {bound}"
                        f"{' held' if record.held else ''}")
-        self.schedule(record.rx_edge + self.upd_lat, PHASE_STORE, self.store_write, record)
+        record.store_edge = record.rx_edge + self.upd_lat
+        if self.revision >= RELEASE_1_3:
+            record.store_edge = record.start - MESSAGE_START + self.upd_lat
+        self.schedule(record.store_edge, PHASE_STORE, self.store_write, record)
 
     def register(self, edge, event):
         top = self.top
@@ -803,6 +927,9 @@
                 shift = 16 if address == ADDR_ADAPT_HOLD1 else 0
                 top.hold = (top.hold & ~(0xFFFF << shift)) | (data << shift)
                 top.hold_writes.append((event.edge, address, data))
+            elif address == ADDR_ADAPT_HOLD_ALL and self.revision >= RELEASE_1_3:
+                top.hold_all = data & REGISTER_FIELDS[address]
+                top.hold_writes.append((event.edge, address, top.hold_all))
             elif address == ADDR_STATUS_CLEAR and data & 1:
                 top.overrun = 0
                 for partition in self.partitions:
@@ -826,6 +953,8 @@
             return top.delta_cfg
         if address in HOLD_ADDRESSES and self.revision >= RELEASE_1_1:
             return top.hold >> (16 if address == ADDR_ADAPT_HOLD1 else 0) & 0xFFFF
+        if address == ADDR_ADAPT_HOLD_ALL and self.revision >= RELEASE_1_3:
+            return top.hold_all
         if address == ADDR_STATUS:
             return status_word(self.partitions, top)
         if address == ADDR_INIT_DONE:
@@ -842,5 +971,5 @@
         return 0
 
 
-def run(events, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_2, aligned=False):
+def run(events, upd_lat=None, checker=None, trace=None, revision=RELEASE_1_3, aligned=False):
     return Model(upd_lat, checker, trace, revision, aligned).run(events)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,7 +15,7 @@
 from model.ecmodel import (ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1, ADDR_BOUND_FIXED, ADDR_CONTROL, ADDR_DELTA_CFG,
                            ADDR_ID, ADDR_INIT_DONE, ADDR_NOISE_CFG, ADDR_RAM_ADDR, ADDR_RAM_DATA0, ADDR_STATUS,
                            ADDR_STATUS_CLEAR, KIND_READ, KIND_REF, KIND_RX, KIND_WRITE, LINES, PARTITIONS,
-                           RELEASE_1_0, RELEASE_1_1, RELEASE_1_2, STATUS_DEFINED, StimEvent)
+                           RELEASE_1_0, RELEASE_1_1, RELEASE_1_2, RELEASE_1_3, STATUS_DEFINED, StimEvent)
 
 FRAME = 256
 LINE_SPACING = 8
@@ -44,7 +44,7 @@
 
 
 class CaseBuilder:
-    def __init__(self, name, line_signals, revision=RELEASE_1_2):
+    def __init__(self, name, line_signals, revision=RELEASE_1_3):
         self.name = name
         self.signals = line_signals
         self.events = []
@@ -159,7 +159,7 @@
         return sorted(self.events, key=lambda event: event.edge)
 
 
-def simulate(events, upd_lat, checker=None, revision=RELEASE_1_2, aligned=False):
+def simulate(events, upd_lat, checker=None, revision=RELEASE_1_3, aligned=False):
     return ecmodel.run(events, upd_lat=upd_lat, checker=checker, revision=revision, aligned=aligned)
 
 
@@ -178,7 +178,7 @@
             top.mean[record.line], top.bound[record.line] = kept
 
 
-def build(builder, upd_lat, out_dir=casefile.CASES, write=True):
+def build(builder, upd_lat, out_dir=casefile.CASES, write=True, source=casefile.HEADER):
     events = builder.ordered()
     checker = Checker()
     result = simulate(events, upd_lat, checker, builder.revision, builder.aligned)
@@ -212,8 +212,8 @@
 
     end = builder.end_edge()
     if write:
-        casefile.write_stim(out_dir / f"{builder.name}.stim.hex", events, end, builder.revision, builder.aligned)
-        casefile.write_exp(out_dir / f"{builder.name}.exp.hex", result.cans, builder.revision, builder.aligned)
+        casefile.write_stim(out_dir / f"{builder.name}.stim.hex", events, end, builder.revision, builder.aligned, source)
+        casefile.write_exp(out_dir / f"{builder.name}.exp.hex", result.cans, builder.revision, builder.aligned, source)
     flags = sum(can.update for can in result.cans)
     print(f"{builder.name:12s} edges {end:6d}  events {len(events):5d}  cans {len(result.cans):5d}  "
           f"updates {flags:5d}  reads {len(reads):3d}  checks {sum(checker.counts.values())}")
@@ -1118,8 +1118,8 @@
     restart that moves onto the message is no longer left for the line's next message, and one that moves off
     it is left for that message."""
 
-    def __init__(self, upd_lat, target, values):
-        super().__init__(upd_lat, aligned=True)
+    def __init__(self, upd_lat, target, values, revision):
+        super().__init__(upd_lat, revision=revision, aligned=True)
         self.target = target
         self.values = values
         self.taken_early = None
@@ -1181,7 +1181,7 @@
         if all(side == expected_side(write) for side in sides):
             continue
         values = {name: values[side] for (name, *values), side in zip(fields, sides)}
-        variant = AlteredSettings(result.upd_lat, (write.line, write.rx_edge), values).run(events)
+        variant = AlteredSettings(result.upd_lat, (write.line, write.rx_edge), values, result.revision).run(events)
         if can_words(variant) == can_words(result):
             return False
     return True
@@ -1201,7 +1201,7 @@
 
 
 def settings_writes(name, phases, correlated):
-    case = CaseBuilder(name, settings_lines(correlated))
+    case = CaseBuilder(name, settings_lines(correlated), RELEASE_1_2)
     case.aligned = True
     shadow = dict(SETTINGS_RESET)
     writes = []
--- a/model/gen_hold_all.py
+++ b/model/gen_hold_all.py
@@ -0,0 +1,604 @@
+#!/usr/bin/env python3
+"""Write the case files of release 1.3: the hold of every line, and settings writes against queued messages."""
+
+import argparse
+import sys
+from pathlib import Path
+
+if __package__ in (None, ""):
+    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
+    __package__ = "model"
+
+from model import casefile, ecmodel, gen_cases, signals
+from model.ecmodel import (ADDR_ADAPT_HOLD0, ADDR_ADAPT_HOLD1, ADDR_ADAPT_HOLD_ALL, ADDR_BOUND_FIXED, ADDR_CONTROL,
+                           ADDR_DELTA_CFG, ADDR_NOISE_CFG, KIND_READ, KIND_WRITE, RELEASE_1_3, StimEvent)
+from model.gen_cases import (ALL_LINES, FRAME, CaseBuilder, CaseFailure, TimedWrite, can_words, covers_offsets,
+                             message_of, rx_at, status_reads, takes_one_side)
+
+SOURCE = "// generated by model/gen_hold_all.py of eco/hold_all/model.patch (make hold-all-cases)"
+
+
+def loud_lines(name):
+    return {line: signals.LineSignal(signals.generator(name, line),
+                                     signals.uniform_reference(signals.generator(name + "-reference", line)),
+                                     received=signals.uniform_received(signals.generator(name + "-received", line)))
+            for line in ALL_LINES}
+
+
+def aligned_case(name, lines):
+    case = CaseBuilder(name, lines, RELEASE_1_3)
+    case.aligned = True
+    return case
+
+
+def stim_edge(performed, earliest):
+    """Stim edge at which an aligned replay raises a write that the core performs at edge performed."""
+    for edge in range(max(earliest, performed - ecmodel.HOLD_WRITE_LAST), performed - ecmodel.HOLD_WRITE_FIRST + 1):
+        if ecmodel.aligned_write_edge(edge) == performed:
+            return edge
+    return None
+
+
+def earliest_access(case):
+    return 0 if case.last_access is None else case.last_access + ecmodel.SETTINGS_SPACING
+
+
+def in_traffic(case, edge, kind, address, data=0):
+    """A register access at a chosen edge in traffic, which an aligned replay times exactly."""
+    if edge < earliest_access(case):
+        raise CaseFailure(f"{case.name}: access to 0x{address:02X} at edge {edge} comes too soon")
+    if kind == KIND_WRITE:
+        event = StimEvent(edge, KIND_WRITE, address, 0, data)
+    else:
+        event = StimEvent(edge, KIND_READ, address, 0xFFFF, None)
+    case.events.append(event)
+    case.last_access = edge
+    return event
+
+
+def without(events, removed):
+    return [event for event in events if all(event is not other for other in removed)]
+
+
+def reads_of(result, address):
+    return [access.value for access in result.reads() if access.address == address]
+
+
+class FlippedHold(ecmodel.Model):
+    """Release 1.3 with the hold decision of one error message inverted."""
+
+    def __init__(self, upd_lat, line, rx_edge):
+        super().__init__(upd_lat, revision=RELEASE_1_3, aligned=True)
+        self.flipped = (line, rx_edge)
+
+    def held(self, record):
+        return super().held(record) ^ int((record.line, record.rx_edge) == self.flipped)
+
+
+def decision_shows(events, result, line, rx_edge):
+    return can_words(FlippedHold(result.upd_lat, line, rx_edge).run(events)) != can_words(result)
+
+
+def variant(events, result):
+    return gen_cases.simulate(events, result.upd_lat, revision=RELEASE_1_3, aligned=True)
+
+
+def every_step_follows_hold(result):
+    """Held samples give no step, and the step of every free flagged sample is applied by its line's next pass."""
+    passes = {}
+    for record in result.passes:
+        passes.setdefault(record.line, []).append(record.edge)
+    for error in result.errors:
+        if error.held and (error.step.enable or error.applied_at is not None):
+            return False
+        later = any(edge > error.store_edge for edge in passes[error.line])
+        if not error.held and error.flag and later and error.applied_at is None:
+            return False
+    return True
+
+
+def held_means_kept(result):
+    before = {}
+    for error in result.errors:
+        if error.held and error.mean_next != before.get(error.line, error.mean_next):
+            return False
+        before[error.line] = error.mean_next
+    return True
+
+
+# Every line updating, held and released in traffic
+
+TRAFFIC_SET = 150
+TRAFFIC_CLEAR = 90
+
+
+def hold_all_traffic():
+    case = aligned_case("hold_all_traffic", loud_lines("hold-all-traffic"))
+    case.write(ADDR_CONTROL, 1)
+    case.write(ADDR_BOUND_FIXED, 0)
+    case.frames(4)
+    base = case.frame()
+    held = in_traffic(case, base + TRAFFIC_SET, KIND_WRITE, ADDR_ADAPT_HOLD_ALL, 1)
+    case.frames(2)
+    base = case.frame()
+    in_traffic(case, base + TRAFFIC_SET, KIND_READ, ADDR_ADAPT_HOLD_ALL)
+    case.frames(2)
+    base = case.frame()
+    freed = in_traffic(case, base + TRAFFIC_CLEAR, KIND_WRITE, ADDR_ADAPT_HOLD_ALL, 0)
+    case.frames(4)
+    case.read(ADDR_ADAPT_HOLD_ALL)
+    case.read_status()
+    set_at = ecmodel.aligned_write_edge(held.edge)
+    clear_at = ecmodel.aligned_write_edge(freed.edge)
+
+    def expected_held(error):
+        return set_at <= error.rx_edge + ecmodel.HOLD_READ - 1 < clear_at
+
+    def decisions(result):
+        return all(error.held == expected_held(error) for error in result.errors)
+
+    def every_line_held(result):
+        counts = [sum(1 for error in result.errors if error.line == line and error.held) for line in ALL_LINES]
+        return min(counts) >= 5
+
+    def frames_divided(result):
+        return all(len({error.held for error in result.errors if abs(error.rx_edge - edge) < FRAME // 2}) == 2
+                   for edge in (set_at, clear_at))
+
+    def every_line_shows(result):
+        plain = variant(without(case.ordered(), [held, freed]), result)
+        return all(can_words(plain, [line]) != can_words(result, [line]) for line in ALL_LINES)
+
+    case.intent("exactly the samples read from the write that sets the hold to the one that clears it are held",
+                decisions)
+    case.intent("every line has five held samples or more", every_line_held)
+    case.intent("both writes land inside a frame, which they divide", frames_divided)
+    case.intent("every sample is flagged", lambda result: all(can.update for can in result.cans))
+    case.intent("a held sample gives no step and every free one is applied", every_step_follows_hold)
+    case.intent("a held line keeps its mean", held_means_kept)
+    case.intent("every line gives other cans than a run without the hold", every_line_shows)
+    case.intent("ADAPT_HOLD_ALL reads 1 while set and 0 after",
+                lambda result: reads_of(result, ADDR_ADAPT_HOLD_ALL) == [1, 0])
+    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
+    return case
+
+
+# Writes performed at R+2 to R+7 of one sample, each way. A write at R+4 or earlier decides that sample.
+
+EDGE_OFFSETS = range(2, 8)
+EDGE_LINES = (2, 13, 7, 24, 17, 30, 4, 11, 26, 21, 0, 15)
+EDGE_SHIFTS = range(-4, 5)
+
+
+def hold_all_edges():
+    case = aligned_case("hold_all_edges", loud_lines("hold-all-edges"))
+    case.write(ADDR_CONTROL, 1)
+    case.write(ADDR_BOUND_FIXED, 0)
+    case.frames(2)
+    tests = [(offset, value) for offset in EDGE_OFFSETS for value in (1, 0)]
+    writes = []
+    while len(writes) < len(tests):
+        base = case.next_base()
+        offset, value = tests[len(writes)]
+        line = EDGE_LINES[len(writes) % len(EDGE_LINES)]
+        placed = None
+        for shift in sorted(EDGE_SHIFTS, key=abs):
+            edge = stim_edge(rx_at(base, line) + shift + offset, earliest_access(case))
+            if edge is not None:
+                placed = (edge, shift)
+                break
+        if placed is None:
+            case.frame()
+            continue
+        edge, shift = placed
+        case.frame(rx_shift={line: shift})
+        event = in_traffic(case, edge, KIND_WRITE, ADDR_ADAPT_HOLD_ALL, value)
+        writes.append((line, rx_at(base, line) + shift, offset, value, event))
+    case.frames(2)
+    case.read(ADDR_ADAPT_HOLD_ALL)
+    case.read_status()
+
+    def decisions(result):
+        held = {(error.line, error.rx_edge): error.held for error in result.errors}
+        return all(held[(line, received)] == (value if offset < ecmodel.HOLD_READ else 1 - value)
+                   for line, received, offset, value, _ in writes)
+
+    def offsets(result):
+        return all(ecmodel.aligned_write_edge(event.edge) - received == offset
+                   for _, received, offset, _, event in writes)
+
+    def each_decision_shows(result):
+        events = case.ordered()
+        return all(decision_shows(events, result, line, received) for line, received, _, _, _ in writes)
+
+    case.intent("a write performed at R+4 or earlier decides the sample at R, one at R+5 or later the next",
+                decisions)
+    case.intent(f"each write is performed at its offset, R+{EDGE_OFFSETS.start} to R+{EDGE_OFFSETS.stop - 1}",
+                offsets)
+    case.intent("the hold decision of each sample at a write shows in the cans", each_decision_shows)
+    case.intent("a held sample gives no step and every free one is applied", every_step_follows_hold)
+    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
+    return case
+
+
+# ADAPT_HOLD0 and ADAPT_HOLD1 around ADAPT_HOLD_ALL, in each order, one write a frame
+
+LINE_ORDERS = ((3, ("line", "all", "free all", "free line")),
+               (20, ("all", "line", "free all", "free line")),
+               (9, ("line", "all", "free line", "free all")),
+               (30, ("all", "line", "free line", "free all")))
+ORDER_WRITE = 40
+
+
+def hold_all_lines():
+    case = aligned_case("hold_all_lines", loud_lines("hold-all-lines"))
+    case.write(ADDR_CONTROL, 1)
+    case.write(ADDR_BOUND_FIXED, 0)
+    case.frames(2)
+    steps = []
+    for line, order in LINE_ORDERS:
+        address = ADDR_ADAPT_HOLD1 if line >= 16 else ADDR_ADAPT_HOLD0
+        for step in order:
+            base = case.frame()
+            edge = base + ORDER_WRITE
+            if step.endswith("line"):
+                value = 0 if step.startswith("free") else 1 << (line % 16)
+                event = in_traffic(case, edge, KIND_WRITE, address, value)
+            else:
+                event = in_traffic(case, edge, KIND_WRITE, ADDR_ADAPT_HOLD_ALL, 0 if step.startswith("free") else 1)
+            in_traffic(case, edge + ecmodel.SETTINGS_SPACING, KIND_READ, ADDR_ADAPT_HOLD_ALL)
+            in_traffic(case, edge + 2 * ecmodel.SETTINGS_SPACING, KIND_READ, address)
+            steps.append((line, address, step, event))
+        case.frame()
+    case.read_status()
+
+    def shadow(result):
+        """Each sample's hold from the writes as performed: the line's bit or bit 0 of ADAPT_HOLD_ALL."""
+        held = {}
+        for error in result.errors:
+            bits = 0
+            every = 0
+            for _, address, _, event in steps:
+                if ecmodel.aligned_write_edge(event.edge) < error.rx_edge + ecmodel.HOLD_READ:
+                    if event.a == ADDR_ADAPT_HOLD_ALL:
+                        every = event.c
+                    else:
+                        shift = 16 if address == ADDR_ADAPT_HOLD1 else 0
+                        bits = bits & ~(0xFFFF << shift) | event.c << shift
+            held[(error.line, error.rx_edge)] = (bits >> error.line & 1) | every
+        return held
+
+    def decisions(result):
+        held = shadow(result)
+        return all(error.held == held[(error.line, error.rx_edge)] for error in result.errors)
+
+    def ordered_lines_span(result):
+        # Each tested line is held from its first set to its last clear without a gap
+        for line, _ in LINE_ORDERS:
+            events = [event for tested, _, _, event in steps if tested == line]
+            first = ecmodel.aligned_write_edge(events[0].edge)
+            last = ecmodel.aligned_write_edge(events[-1].edge)
+            around = [error for error in result.errors
+                      if error.line == line and first - FRAME < error.rx_edge < last + FRAME]
+            if sum(error.held for error in around) < len(events) - 1:
+                return False
+            for error in around:
+                if error.held != (first < error.rx_edge + ecmodel.HOLD_READ <= last):
+                    return False
+        return True
+
+    def readback(result):
+        expected = []
+        bits = {ADDR_ADAPT_HOLD0: 0, ADDR_ADAPT_HOLD1: 0}
+        every = 0
+        for _, address, _, event in steps:
+            if event.a == ADDR_ADAPT_HOLD_ALL:
+                every = event.c
+            else:
+                bits[address] = event.c
+            expected += [every, bits[address]]
+        found = [access.value for access in result.reads() if access.address != ecmodel.ADDR_STATUS]
+        return found == expected
+
+    # A bit set and cleared again while ADAPT_HOLD_ALL is set changes no sample
+    def masked(line, step):
+        order = dict(LINE_ORDERS)[line]
+        return step == "line" and order.index("all") < order.index("line") and \
+            order.index("free line") < order.index("free all")
+
+    def each_write_shows(result):
+        events = case.ordered()
+        for line, _, step, event in steps:
+            shows = can_words(variant(without(events, [event]), result)) != can_words(result)
+            if shows == masked(line, step):
+                return False
+        return True
+
+    case.intent("every sample follows its line's bit or ADAPT_HOLD_ALL as read at R+5", decisions)
+    case.intent("each tested line is held from its first set to its last clear, in every order",
+                ordered_lines_span)
+    case.intent("ADAPT_HOLD0 and ADAPT_HOLD1 keep their contents while ADAPT_HOLD_ALL is set, and each reads "
+                "back what was written", readback)
+    case.intent("every write changes the cans, except a bit that is set and cleared while ADAPT_HOLD_ALL is set",
+                each_write_shows)
+    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
+    return case
+
+
+# Every line held across a register reset alone: the testbench pulses reg_rst_n behind the read in traffic
+
+RESET_READ = 100
+
+
+def hold_all_resets():
+    case = aligned_case("hold_all_resets", loud_lines("hold-all-resets"))
+    case.write(ADDR_CONTROL, 1)
+    case.write(ADDR_BOUND_FIXED, 0)
+    case.frames(2)
+    case.write(ADDR_ADAPT_HOLD_ALL, 1)
+    case.mark("held")
+    case.frames(2)
+    base = case.frame()
+    in_traffic(case, base + RESET_READ, KIND_READ, ADDR_ADAPT_HOLD_ALL)
+    case.frames(3)
+    base = case.frame()
+    freed = in_traffic(case, base + RESET_READ, KIND_WRITE, ADDR_ADAPT_HOLD_ALL, 0)
+    case.frames(3)
+    case.read(ADDR_ADAPT_HOLD_ALL)
+    case.read_status()
+    clear_at = ecmodel.aligned_write_edge(freed.edge)
+
+    def decisions(result):
+        return all(error.held == (case.marks["held"] <= error.rx_edge and
+                                  error.rx_edge + ecmodel.HOLD_READ <= clear_at) for error in result.errors)
+
+    case.intent("every sample from the first held frame to the clear is held", decisions)
+    case.intent("a held sample gives no step and every free one is applied", every_step_follows_hold)
+    case.intent("ADAPT_HOLD_ALL reads 1 in traffic and 0 after the clear",
+                lambda result: reads_of(result, ADDR_ADAPT_HOLD_ALL) == [1, 0])
+    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
+    return case
+
+
+# Settings writes against queued messages. Three messages received one edge apart put the message of
+# line 3 behind them, and five received 3 edges apart keep the window message of line 20 from the RAM
+# until it takes it ahead of errors, so that the message of line 9 waits behind that window. Each group
+# moves by up to GROUP_SHIFTS edges, the window's reference with it, to put a write's performed edge at its
+# offset from the message's start, which is R+9 in both groups.
+
+MESSAGE_BLOCKERS = (0, 1, 2)
+MESSAGE_LINE = 3
+MESSAGE_RX = 100
+WINDOW_BLOCKERS = (4, 5, 6, 7, 8)
+WINDOW_LINE = 9
+WINDOW_RX = 183
+WINDOW_SOURCE = 20
+WINDOW_SPACING = 3
+QUEUED_START = 9
+QUEUED_OFFSETS = range(-3, 2)
+GROUP_SHIFTS = range(0, 8)
+QUEUED_LINES = MESSAGE_BLOCKERS + (MESSAGE_LINE,) + WINDOW_BLOCKERS + (WINDOW_LINE, WINDOW_SOURCE)
+QUEUED_QUIET = 2
+QUEUED_ATTEMPTS = 8
+QUEUED_NOISE = (0x0104, 0x0201)
+QUEUED_BOUNDS = (100, 1500)
+
+
+def queued_lines(correlated):
+    lines = {}
+    for line in QUEUED_LINES:
+        reference = signals.uniform_reference(signals.generator("queued-reference", line))
+        if correlated and line == MESSAGE_LINE:
+            reference = signals.constant_reference()
+        elif correlated and line == WINDOW_LINE:
+            reference = signals.alternating_reference()
+        received = gen_cases.loud_received(signals.generator("queued-received", line))
+        lines[line] = signals.LineSignal(signals.generator("queued", line), reference, received=received)
+    return lines
+
+
+def group_edges(line, shift):
+    """Received edges of a group, relative to its frame, with its tested line last."""
+    if line == MESSAGE_LINE:
+        lines = MESSAGE_BLOCKERS + (MESSAGE_LINE,)
+        first = MESSAGE_RX - len(MESSAGE_BLOCKERS)
+        return {other: first + index + shift for index, other in enumerate(lines)}
+    lines = WINDOW_BLOCKERS + (WINDOW_LINE,)
+    first = WINDOW_RX - WINDOW_SPACING * len(WINDOW_BLOCKERS)
+    return {other: first + WINDOW_SPACING * index + shift for index, other in enumerate(lines)}
+
+
+def queued_frame(case, shifts):
+    base = case.next_base()
+    received = {}
+    for line, shift in shifts.items():
+        received.update(group_edges(line, shift))
+    rx_shift = {line: edge - (rx_at(0, line)) for line, edge in received.items()}
+    case.frame(lines=QUEUED_LINES, skip_rx=(WINDOW_SOURCE,), rx_shift=rx_shift,
+               ref_shift={WINDOW_SOURCE: shifts[WINDOW_LINE]})
+    return base
+
+
+def place(base, line, offset, earliest):
+    for shift in GROUP_SHIFTS:
+        received = base + group_edges(line, shift)[line]
+        edge = stim_edge(received + QUEUED_START + offset, earliest)
+        if edge is not None:
+            return edge, shift, received
+    return None
+
+
+def queued_tests(address, values, offsets):
+    """Writes of one register as (address, value, offset, line), so that both lines see it change both ways at
+    every offset and the register goes back to its old value after every four."""
+    new, old = values
+    tests = []
+    for offset in offsets:
+        tests += [(address, new, offset, MESSAGE_LINE), (address, old, offset, WINDOW_LINE),
+                  (address, new, offset, WINDOW_LINE), (address, old, offset, MESSAGE_LINE)]
+    return tests
+
+
+def queued_writes(case, tests, shadow, restart):
+    """Frames with the writes of tests, each at the queued message of its line. A release of CONTROL sets every
+    restart bit, so it goes to a line whose last message started after the last release, and the next write of
+    CONTROL waits until that line's next message has started."""
+    writes = []
+    pending = list(tests)
+    while pending:
+        base = case.next_base()
+        shifts = {MESSAGE_LINE: 0, WINDOW_LINE: 0}
+        planned = []
+        for line in (MESSAGE_LINE, WINDOW_LINE):
+            if not pending or pending[0][3] != line:
+                continue
+            address, value, offset, _ = pending[0]
+            releases = address == ADDR_CONTROL and shadow[address] & 1 and not value & 1
+            if releases and restart["written"] is not None and \
+                    restart["starts"].get(line, restart["written"]) <= restart["written"]:
+                continue
+            earliest = earliest_access(case)
+            if address == ADDR_CONTROL:
+                earliest = max(earliest, restart["free"])
+            placed = place(base, line, offset, earliest)
+            if placed is None:
+                continue
+            edge, shift, received = placed
+            shifts[line] = shift
+            planned.append(TimedWrite(edge, address, shadow[address], value, line, received, offset))
+            case.last_access = edge
+            shadow[address] = value
+            if releases:
+                restart["written"] = ecmodel.aligned_write_edge(edge)
+                restart["free"] = base + FRAME + group_edges(line, GROUP_SHIFTS.stop)[line] + QUEUED_START + 1
+            pending.pop(0)
+        queued_frame(case, shifts)
+        for line, shift in shifts.items():
+            restart["starts"][line] = base + group_edges(line, shift)[line] + QUEUED_START
+        for write in planned:
+            case.events.append(StimEvent(write.edge, KIND_WRITE, write.address, 0, write.new))
+        writes += planned
+    return writes
+
+
+def queued_build(name, phases, correlated):
+    case = aligned_case(name, queued_lines(correlated))
+    shadow = dict(gen_cases.SETTINGS_RESET)
+    restart = {"written": None, "free": 0, "starts": {}}
+    writes = []
+    for setup, tests in phases:
+        for address, value in setup:
+            case.write(address, value)
+            shadow[address] = value
+        for _ in range(QUEUED_QUIET):
+            queued_frame(case, {MESSAGE_LINE: 0, WINDOW_LINE: 0})
+        writes += queued_writes(case, tests, shadow, restart)
+    for _ in range(QUEUED_QUIET):
+        queued_frame(case, {MESSAGE_LINE: 0, WINDOW_LINE: 0})
+    case.read_status()
+    return case, writes
+
+
+def shown_writes(case, writes, result):
+    events = case.ordered()
+    return {(write.address, write.new, write.offset, write.line) for write in writes
+            if gen_cases.outcome_shows(events, result, write)}
+
+
+def queued_case(name, phases, correlated=False):
+    """Like the settings cases of release 1.2, with each tested message waiting in the queue. The four writes of
+    an offset are repeated at the end of their phase when one of their messages shows no difference at the
+    ports."""
+    upd_lat = ecmodel.load_upd_lat(warn=False)
+    repeats = [[] for _ in phases]
+    for _ in range(QUEUED_ATTEMPTS):
+        case, writes = queued_build(name, [(setup, tests + more) for (setup, tests), more in zip(phases, repeats)],
+                                    correlated)
+        result = gen_cases.simulate(case.ordered(), upd_lat, revision=RELEASE_1_3, aligned=True)
+        shown = shown_writes(case, writes, result)
+        missing = False
+        for (_, tests), more in zip(phases, repeats):
+            for group in zip(*[iter(tests)] * 4):
+                if not set(group) <= shown:
+                    more += group
+                    missing = True
+        if not missing:
+            break
+    every_test = {test for _, tests in phases for test in tests}
+
+    def waited(result):
+        window_starts = {window.start for window in result.windows}
+        message_starts = {error.start for error in result.errors}
+        for write in writes:
+            message = message_of(result, write)
+            if message.start != message.rx_edge + QUEUED_START:
+                return False
+            behind = window_starts if write.line == WINDOW_LINE else message_starts
+            held_for = ecmodel.WINDOW_EDGES_HELD if write.line == WINDOW_LINE else ecmodel.ERROR_EDGES
+            if message.start - held_for not in behind:
+                return False
+        return True
+
+    def offsets(result):
+        return all(ecmodel.aligned_write_edge(write.edge) - message_of(result, write).start == write.offset
+                   for write in writes)
+
+    case.intent("each tested message starts at R+9, behind three messages on line 3 and behind a window on line 9",
+                waited)
+    case.intent("each write is performed at its offset from the start of its message", offsets)
+    case.intent("each tested message takes the old settings, or the new ones for a write performed before it starts",
+                lambda result: takes_one_side(result, writes))
+    case.intent("at each offset, each way, on both lines, a write whose message shows every other value and every "
+                "mix at the ports", lambda result: every_test <= shown_writes(case, writes, result))
+    case.intent("no protocol error", lambda result: status_reads(result) == [0x0001])
+    for address in {test[0] for _, tests in phases for test in tests}:
+        case.intent(f"0x{address:02X} written both ways at offsets {QUEUED_OFFSETS.start} to "
+                    f"{QUEUED_OFFSETS.stop - 1} on both lines",
+                    lambda result, address=address: all(
+                        covers_offsets([write for write in writes if write.line == line], address, QUEUED_OFFSETS)
+                        for line in (MESSAGE_LINE, WINDOW_LINE)))
+    return case, writes
+
+
+def queued_delta():
+    tests = queued_tests(ADDR_DELTA_CFG, (7, 0), QUEUED_OFFSETS)
+    case, writes = queued_case("queued_delta", [([(ADDR_CONTROL, 1), (ADDR_BOUND_FIXED, 0)], tests)],
+                               correlated=True)
+    case.intent("every tested message is flagged",
+                lambda result: all(message_of(result, write).flag for write in writes))
+    return case
+
+
+def queued_settings():
+    phases = [([(ADDR_NOISE_CFG, QUEUED_NOISE[0]), (ADDR_BOUND_FIXED, QUEUED_BOUNDS[0])],
+               queued_tests(ADDR_NOISE_CFG, QUEUED_NOISE[::-1], QUEUED_OFFSETS)),
+              ([], queued_tests(ADDR_CONTROL, (1, 0), QUEUED_OFFSETS)),
+              ([(ADDR_CONTROL, 1)], queued_tests(ADDR_BOUND_FIXED, QUEUED_BOUNDS[::-1], QUEUED_OFFSETS))]
+    case, _ = queued_case("queued_settings", phases)
+    return case
+
+
+CASES = (hold_all_traffic, hold_all_edges, hold_all_lines, hold_all_resets, queued_delta, queued_settings)
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(prog="python3 -m model.gen_hold_all")
+    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
+    parser.add_argument("--out", type=Path, default=casefile.CASES, help="folder of the case files")
+    args = parser.parse_args(argv)
+    upd_lat = ecmodel.load_upd_lat()
+    makers = [make for make in CASES if not args.names or make.__name__ in args.names]
+    unknown = set(args.names) - {make.__name__ for make in CASES}
+    if unknown:
+        raise CaseFailure(f"no case {', '.join(sorted(unknown))}")
+    args.out.mkdir(parents=True, exist_ok=True)
+    print(f"UPD_LAT {upd_lat}")
+    for make in makers:
+        gen_cases.build(make(), upd_lat, args.out, source=SOURCE)
+
+
+if __name__ == "__main__":
+    try:
+        main()
+    except CaseFailure as failure:
+        sys.exit(f"error: {failure}")
