diff --git a/model/aoa/screening.py b/model/aoa/screening.py
index 3c7d45b..f0cc873 100644
--- a/model/aoa/screening.py
+++ b/model/aoa/screening.py
@@ -126,6 +126,32 @@ def window_allow(first, last, count):
     return [not (first <= k <= last) for k in range(count)]
 
 
+# pulse window of the first revision, carried in dsc_reserved
+WINDOW_INDEX_W = 7
+WINDOW_VALID_BIT = 15
+
+
+def window_fields(reserved):
+    """(valid, first, last) of a dsc_reserved word. Bit 14 is not used."""
+    index_mask = (1 << WINDOW_INDEX_W) - 1
+    return (bool((reserved >> WINDOW_VALID_BIT) & 1), reserved & index_mask,
+            (reserved >> WINDOW_INDEX_W) & index_mask)
+
+
+def pack_window(first, last, valid=True):
+    index_mask = (1 << WINDOW_INDEX_W) - 1
+    return ((int(valid) << WINDOW_VALID_BIT) | ((last & index_mask) << WINDOW_INDEX_W)
+            | (first & index_mask))
+
+
+def window_filter(reserved, count):
+    """Pulse filter of a reply of count pulses from its dsc_reserved word."""
+    valid, first, last = window_fields(reserved)
+    if not valid:
+        return [True] * count
+    return window_allow(first, last, count)
+
+
 def tan_code(degrees):
     """cfg_tan_limit for a phase error in degrees (1/256, truncated)."""
     return min(255, int(256 * math.tan(math.radians(degrees))))
@@ -219,6 +245,16 @@ def self_test():
     expect("window over preamble", (n, e_acc), (110, (0, 0)))
     expect("window", window_allow(1, 2, 4), [True, False, False, True])
 
+    # window decode from dsc_reserved
+    expect("decode", window_filter(pack_window(1, 2), 4), [True, False, False, True])
+    expect("first above last", window_filter(pack_window(3, 1), 4), [True] * 4)
+    expect("last past the end", window_filter(pack_window(58, 127), 60).count(False), 2)
+    expect("first past the end", window_filter(pack_window(60, 70), 60), [True] * 60)
+    expect("valid low", window_filter(0x7FFF, 60), [True] * 60)
+    expect("bit 14", window_filter(pack_window(1, 2) | 1 << 14, 4), [True, False, False, True])
+    (s, n, e_acc, l_acc), trace = run(set(), allow=window_filter(pack_window(0, 127), 116))
+    expect("window over the reply", (s, n, e_acc, l_acc), ((0, 0), 0, (0, 0), (0, 0)))
+
     # full scale sums stay inside their widths
     top = ((1 << 19) - 1, -(1 << 19))
     half = ((1 << 18) - 1, -(1 << 18))
diff --git a/model/aoa/top.py b/model/aoa/top.py
index 4c085cb..f018330 100644
--- a/model/aoa/top.py
+++ b/model/aoa/top.py
@@ -14,6 +14,10 @@ from . import front, pairs, regmap, screening, solver, validator
 NUM_ELEM = 6
 PAIRS = solver.PAIRS
 
+# revisions of the block: the base, then the pulse window
+BASE = 0
+PULSE_WINDOW = 1
+
 # the time line: a reply's direction reaches the validator this long after it is taken
 SERVICE_CYCLES = {True: 480, False: 256}
 SOLVE_CYCLES = 265
@@ -31,9 +35,9 @@ def pulse_samples(sample, start, bits, long):
     return pulses
 
 
-def correlate(sample, start, bits, long, tan_limit, allow=None):
-    """Running sums, counts and preamble half sums of every baseline."""
-    screened = []
+def pulse_products(sample, start, bits, long):
+    """Pulse and half sums of every baseline for each pulse, as screening takes them."""
+    products = []
     for index, elements in enumerate(pulse_samples(sample, start, bits, long)):
         p_sums, e_sums, l_sums = [], [], []
         for a, c in PAIRS:
@@ -41,8 +45,13 @@ def correlate(sample, start, bits, long, tan_limit, allow=None):
             p_sums.append(p)
             e_sums.append(e)
             l_sums.append(l)
-        screened.append((p_sums, e_sums, l_sums, index < 4))
-    return screening.screen_reply(screened, tan_limit, allow)
+        products.append((p_sums, e_sums, l_sums, index < 4))
+    return products
+
+
+def correlate(sample, start, bits, long, tan_limit, allow=None):
+    """Running sums, counts and preamble half sums of every baseline."""
+    return screening.screen_reply(pulse_products(sample, start, bits, long), tan_limit, allow)
 
 
 def make_reply(sample, tag, start, bits, long, pos_expected, tan_limit, overrun=False,
@@ -66,11 +75,12 @@ class Block:
     take() and position() schedule the port events in any order; run()
     replays them cycle by cycle. Reports come back with their tag, word and
     the cycle in which they were pushed. timer keeps the validator's timer of
-    every cycle.
+    every cycle. revision selects the late changes that the block carries.
     """
 
-    def __init__(self, sample):
+    def __init__(self, sample, revision=BASE):
         self.sample = sample
+        self.revision = revision
         self.regs = regmap.RegisterFile()
         self.reports = []
         self.solve_cycles = []
@@ -131,11 +141,17 @@ class Block:
 
     # port events
 
-    def take(self, cycle, tag, start, bits, long, pos_expected, overrun=False, allow=None):
+    def take(self, cycle, tag, start, bits, long, pos_expected, overrun=False, reserved=0):
         """A descriptor taken by the sequencer at cycle; its direction follows later."""
         ready = cycle + (OVERRUN_CYCLES if overrun else SERVICE_CYCLES[bool(long)])
         self.pending.append(dict(cycle=ready, tag=tag, start=start, bits=bits, long=long,
-                               pos_expected=pos_expected, overrun=overrun, allow=allow))
+                               pos_expected=pos_expected, overrun=overrun, reserved=reserved))
+
+    def pulse_filter(self, reserved, long):
+        """The pulse filter of a reply; the base reads no window."""
+        if self.revision < PULSE_WINDOW:
+            return None
+        return screening.window_filter(reserved, 116 if long else 60)
 
     def position(self, cycle, tag, xyz):
         self.validator.offer_position(cycle, validator.Position(tag, *xyz))
@@ -166,7 +182,7 @@ class Block:
         self.solve_cycles.append(self.cycle)
         reply = make_reply(self.sample, t["tag"], t["start"], t["bits"], t["long"],
                            t["pos_expected"], self.regs.cfg("TAN_LIMIT"), t["overrun"],
-                           t["allow"])
+                           self.pulse_filter(t["reserved"], t["long"]))
         self.solver.take(reply)
         d = self.solver.solve()
         direction = validator.Direction(d.tag, d.pos_expected, d.status, d.degraded, d.u, d.v,
@@ -237,6 +253,29 @@ def _self_test():
     # a wrong direction must be noticed
     if not (abs(words[0]["u"] - 0.35 * 2048) > 4):
         failures.append("a wrong direction went unnoticed")
+
+    # the late change: a window over the whole reply
+    whole = screening.pack_window(0, 127)
+    results = {}
+    for revision in (BASE, PULSE_WINDOW):
+        block = Block(sample, revision)
+        block.write(regmap.BY_NAME["REF_MASK"].offset, 0b11)
+        for e, (x, y) in enumerate(positions):
+            block.write(regmap.BY_NAME[f"ELEM_POS{e}"].offset, (x & 0xFFFF) | ((y & 0xFFFF) << 16))
+        block.write(regmap.BY_NAME["COMMIT"].offset, 1)
+        block.take(0, 1, 100, 0x5A5A << 96, True, 0, reserved=whole)
+        block.run(600)
+        block.take(600, 2, 100, 0x5A5A << 96, True, 0)
+        block.run(1400)
+        results[revision] = [validator.unpack_report(r["word"]) for r in block.reports]
+    verdicts = {revision: [(w["verdict"], w["degraded"]) for w in words]
+                for revision, words in results.items()}
+    if verdicts[BASE] != [(validator.NO_POSITION, 0)] * 2:
+        failures.append(f"base reads the late changes: {verdicts[BASE]}")
+    if verdicts[PULSE_WINDOW] != [(validator.UNSOLVED, 1), (validator.NO_POSITION, 0)]:
+        failures.append(f"pulse window: {verdicts[PULSE_WINDOW]}")
+    if results[PULSE_WINDOW][0]["arrival"] != 1600:
+        failures.append("a reply with every pulse blocked keeps a refined arrival time")
     return failures
 
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d645634..d638927 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 """Test cases of the testbench: sample recipe, scenarios and expected reports."""
 
 import copy
+import functools
 import math
 import os
 import random
@@ -339,6 +340,10 @@ sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from aoa import front, regmap, screening, solver, top, validator  # noqa: E402
 
 CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
+
+# With --base-model, every case is built with the base model: the stimulus of a late change's
+# run, and the base design's expectations for it, which the base RTL must meet.
+MODEL_REVISION = None
 HEADER = "generated by model/gen_cases.py, do not edit"
 
 # array of six elements, 1/1024 wavelength
@@ -431,8 +436,10 @@ def random_direction(rng, limit=0.75):
 class Case:
     """One run: the stream, the port events with their gates, and the model's time line."""
 
-    def __init__(self, name, seed, spacing=(4, 4), noise_bits=2, dsc_gap=(0, 3), pos_gap=(0, 3)):
+    def __init__(self, name, seed, spacing=(4, 4), noise_bits=2, dsc_gap=(0, 3), pos_gap=(0, 3),
+                 revision=top.BASE):
         self.name = name
+        self.revision = revision
         self.rng = random.Random(seed)
         self.seed = seed
         self.stream = Stream(self.rng.getrandbits(32) | 1, noise_bits)
@@ -442,7 +449,7 @@ class Case:
                        PARAM_FABRIC_PHASE_PS: self.rng.randint(300, 12200)}
         self.records = [spacing_record(0, spacing[0], spacing[1])]
         self.spacings = [(0, (spacing[0] + spacing[1]) / 2)]
-        self.block = top.Block(self.sample)
+        self.block = top.Block(self.sample, revision if MODEL_REVISION is None else MODEL_REVISION)
         self.dscs = []
         self.positions = []
         self.expect_options = {}
@@ -455,6 +462,10 @@ class Case:
         self.extra_expects = []
         self.accepted_before_reset = []
 
+    def models(self, revision):
+        """The model carries the changes of this revision, so their own checks apply."""
+        return self.block.revision >= revision
+
     # time line
 
     def set_spacing(self, from_sample, low, high):
@@ -525,7 +536,8 @@ class Case:
     def descriptor(self, tag, reply, pos_expected=True, at=None, wait_reports=0, wait_flag=0,
                    delay=0, age=None, start=None, expect_overrun=False, optional=False,
                    mask=ALL_FIELDS, capacity=False, set_flag=0,
-                   after_dsc=None, taken_at=None, captured_before_reset=False, window=None):
+                   after_dsc=None, taken_at=None, captured_before_reset=False, window=None,
+                   reserved=0):
         """A descriptor; at is the stream index at which it may be presented."""
         if start is None:
             start = reply.start16 // 16
@@ -565,14 +577,10 @@ class Case:
                                f"time {self.block.cycle}")
         if overrun and age_taken >= 4095:
             mask &= ~FIELD_MASKS["arrival"]
-        allow = None
-        reserved = 0
         if window is not None:
-            first, last = window
-            allow = screening.window_allow(first, last, 116 if long else 60)
-            reserved = (1 << 15) | ((last & 0x7F) << 7) | (first & 0x7F)
+            reserved = screening.pack_window(*window)
         self.block.take(take, tag, start, bits, long, int(pos_expected), overrun=overrun,
-                        allow=allow)
+                        reserved=reserved)
         rec = dsc_record(tag, long, int(pos_expected), bits, start, age=age, reserved=reserved,
                          wait_sample=at or 0,
                          wait_reports=wait_reports, wait_flag=wait_flag, delay=delay,
@@ -734,11 +742,42 @@ def claim(case, scene, u, v, kind="consistent", shift=0.0):
     return scene.claimed(u + shift, v)
 
 
-def run_workload(avoid):
-    case = Case("workload", seed=101, spacing=(10, 10), noise_bits=2, dsc_gap=(0, 2), pos_gap=(0, 2))
+def pulse_count(long):
+    return 116 if long else 60
+
+
+REVISION_PREFIX = {top.BASE: "", top.PULSE_WINDOW: "eco1_"}
+
+
+class Windows:
+    """Pulse windows for a run's descriptors from the first revision on, and none before.
+
+    A quarter of the windows have VALID low and random other bits. They come from a
+    generator of their own, so that the rest of the run is the base run's.
+    """
+
+    def __init__(self, revision, seed, longest=24, valid_share=0.75):
+        self.rng = random.Random(seed) if revision >= top.PULSE_WINDOW else None
+        self.longest = longest
+        self.valid_share = valid_share
+
+    def next(self, long=True):
+        if self.rng is None:
+            return 0
+        if self.rng.random() >= self.valid_share:
+            return self.rng.getrandbits(15)
+        first = self.rng.randint(0, pulse_count(long) - 1)
+        last = min(first + self.rng.randint(1, self.longest) - 1, 127)
+        return screening.pack_window(first, last)
+
+
+def run_workload(avoid, revision=top.BASE):
+    case = Case(REVISION_PREFIX[revision] + "workload", seed=101, spacing=(10, 10), noise_bits=2,
+                dsc_gap=(0, 2), pos_gap=(0, 2), revision=revision)
     scene = Scene(case.rng)
     case.configure(scene, BASE_REGISTERS)
     rng = case.rng
+    windows = Windows(revision, 1101)
 
     # random long replies at 150,000 per second: a mean of 106.7 samples apart at 16 MSps
     count = 40
@@ -783,7 +822,7 @@ def run_workload(avoid):
     for k, (c, u, v) in enumerate(replies):
         tag += 1
         at = c.start16 // 16 + 1920 + 16 + rng.randint(50, 120)
-        index = case.descriptor(tag, c, at=at, wait_flag=1)
+        index = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(c.long))
         accept = case.dscs[index]["accept"]
         service_end = max(service_end, accept + 10) + 500
         bound = service_end + 300
@@ -799,7 +838,8 @@ def run_workload(avoid):
     c, u, v = b2b
     for k in range(16):
         tag += 1
-        index = case.descriptor(tag, c, at=b2b_at, wait_flag=1, capacity=True)
+        index = case.descriptor(tag, c, at=b2b_at, wait_flag=1, capacity=True,
+                                reserved=windows.next(c.long))
         shift = 0.02 if tag in avoid else 0.0
         case.position(tag, claim(case, scene, u, v, "consistent", shift), after_dsc=index, delay=20)
 
@@ -807,7 +847,7 @@ def run_workload(avoid):
     service_end = 0
     for k in range(5):
         tag += 1
-        index = case.descriptor(tag, c, at=late_at, wait_flag=1)
+        index = case.descriptor(tag, c, at=late_at, wait_flag=1, reserved=windows.next(c.long))
         accept = case.dscs[index]["accept"]
         service_end = max(service_end, accept + 10) + 500
         shift = 0.02 if tag in avoid else 0.0
@@ -1104,11 +1144,13 @@ def serving(replies, sample, length=1024, margin=80):
     raise RuntimeError(f"no received reply serves stream index {sample}")
 
 
-def run_tables(avoid):
-    case = Case("tables", seed=505, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 0), pos_gap=(0, 0))
+def run_tables(avoid, revision=top.BASE):
+    case = Case(REVISION_PREFIX[revision] + "tables", seed=505, spacing=(4, 4), noise_bits=1,
+                dsc_gap=(0, 0), pos_gap=(0, 0), revision=revision)
     scene = Scene(case.rng)
     case.configure(scene, BASE_REGISTERS + [("TIMEOUT", 16000)])
     rng = case.rng
+    windows = Windows(revision, 1505, longest=8)
     pace = 250
 
     replies = short_replies(case, scene, 100, 24)
@@ -1122,7 +1164,7 @@ def run_tables(avoid):
         tag += 1
         at = first_at + pace * k
         c, u, v = serving(replies, at)
-        index = case.descriptor(tag, c, at=at, wait_flag=1)
+        index = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(False))
         mode = k % 5
         xyz = claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0)
         if mode == 0:
@@ -1138,14 +1180,14 @@ def run_tables(avoid):
     # a direction whose position never comes, and a position whose direction never comes
     tag += 1
     c, u, v = serving(replies, at)
-    missing = case.descriptor(tag, c, at=at, wait_flag=1)
+    missing = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(False))
     case.position(200, scene.claimed(u, v), after_dsc=missing, delay=3000)
 
     # a duplicate position: the first pairs, the second waits and times out
     tag += 1
     at += pace
     c, u, v = serving(replies, at)
-    index = case.descriptor(tag, c, at=at, wait_flag=1)
+    index = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(False))
     xyz = claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0)
     case.position(tag, xyz, after_dsc=index, delay=100)
     case.position(tag, xyz, after_dsc=index, delay=2000)
@@ -1154,7 +1196,7 @@ def run_tables(avoid):
     tag += 1
     at += pace
     c, u, v = serving(replies, at)
-    index = case.descriptor(tag, c, at=at, wait_flag=1)
+    index = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(False))
     case.position(tag, claim(case, scene, u, v), after_dsc=index, delay=18000)
 
     # four directions waiting, then their positions one after another
@@ -1163,7 +1205,7 @@ def run_tables(avoid):
     first = None
     for j in range(4):
         tag += 1
-        index = case.descriptor(tag, c, at=at, wait_flag=1)
+        index = case.descriptor(tag, c, at=at, wait_flag=1, reserved=windows.next(False))
         first = index if first is None else first
     last_index = index
     bound = case.dscs[last_index]["take"] + top.SERVICE_CYCLES[False] + top.SOLVE_CYCLES + 200
@@ -1181,20 +1223,20 @@ def run_tables(avoid):
     at = case.sample_at(case.block.cycle + 400)
     c, u, v = serving(replies, at)
     tag += 1
-    first = case.descriptor(tag, c, at=at)
+    first = case.descriptor(tag, c, at=at, reserved=windows.next(False))
     case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                   after_dsc=first)
     for orphan in range(210, 214):
         case.position(orphan, scene.claimed(u, v), after_dsc=first)
     tag += 1
-    sixth = case.descriptor(tag, c, after_dsc=first, delay=600)
+    sixth = case.descriptor(tag, c, after_dsc=first, delay=600, reserved=windows.next(False))
     case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                   after_dsc=first)
     direction = case.dscs[first]["take"] + top.SERVICE_CYCLES[False] + top.SOLVE_CYCLES
     tag += 1
     case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                   after_dsc=first, delay=direction + 250 - case.dscs[first]["accept"])
-    case.descriptor(tag, c, after_dsc=sixth, delay=600)
+    case.descriptor(tag, c, after_dsc=sixth, delay=600, reserved=windows.next(False))
 
     reports = case.finish(expect_count=tag, measure=0b001)
     conflicts = case.event_conflicts(any_tag=True)
@@ -1887,36 +1929,315 @@ def run_resets(avoid):
     return case, reports
 
 
+# ---------------------------------------------------------------------------
+# first revision: pulse window
+
+def screen_states(pulses, tan_limit, allow, carried=None):
+    """Baseline states after a reply. With carried, a blocked first pulse keeps those states
+    instead of clearing them, which is the fault that the rule on pulse 0 excludes."""
+    states = []
+    for b in range(solver.NUM_BASE):
+        if carried is not None and allow is not None and not allow[0]:
+            state = copy.deepcopy(carried[b])
+        else:
+            state = screening.Baseline()
+        for k, (p, e, l, pre) in enumerate(pulses):
+            if allow is None or allow[k]:
+                state.apply(p[b], e[b], l[b], pre, tan_limit)
+        states.append(state)
+    return states
+
+
+def direction_from(states, start, config):
+    """(status, degraded, u, v, arrival) that the solver gives for the baselines' states."""
+    reply = solver.Reply(start=start & 0xFFFF, s=[st.s for st in states], n=[st.n for st in states],
+                         e=[st.e_acc for st in states], l=[st.l_acc for st in states])
+    other = solver.Solver(copy.deepcopy(config))
+    other.take(reply)
+    d = other.solve()
+    return (d.status, d.degraded, d.u, d.v, d.arrival)
+
+
+def window_variants(reserved, count):
+    """Pulse filters of wrong readings of a window, which the cases must tell apart."""
+    valid, first, last = screening.window_fields(reserved)
+    allow = screening.window_filter(reserved, count)
+    variants = {"window ignored": [True] * count}
+    if valid:
+        if first <= last and first < count:
+            if first > 0:
+                variants["FIRST one lower"] = screening.window_allow(first - 1, last, count)
+            variants["FIRST one higher"] = screening.window_allow(first + 1, last, count)
+            variants["LAST one lower"] = screening.window_allow(first, last - 1, count)
+            variants["LAST one higher"] = screening.window_allow(first, last + 1, count)
+        if first > last:
+            variants["FIRST above LAST as a wrapped range"] = [last < k < first for k in range(count)]
+        if last >= count:
+            variants["LAST past the reply blocking nothing"] = [True] * count
+        variants["bit 14 read as a LAST bit"] = screening.window_allow(first, (reserved >> 7) & 0xFF,
+                                                                       count)
+    else:
+        variants["VALID ignored"] = screening.window_allow(first, last, count)
+    return {name: filt for name, filt in variants.items() if filt != allow}
+
+
+class WindowLedger:
+    """Which wrong readings of the window each reply of a run would show in its report."""
+
+    KINDS = ("window ignored", "FIRST one lower", "FIRST one higher", "LAST one lower",
+             "LAST one higher", "FIRST above LAST as a wrapped range",
+             "LAST past the reply blocking nothing", "bit 14 read as a LAST bit", "VALID ignored",
+             "blocked first pulse not clearing", "window of another queue entry")
+
+    def __init__(self, case):
+        self.case = case
+        self.caught = {kind: [] for kind in self.KINDS}
+        self.missed = {kind: [] for kind in self.KINDS}
+        self.previous = None
+        self.rights = {}
+
+    def reply(self, tag, c, reserved, others=()):
+        """Screen a reply as the model does and try every wrong reading on it."""
+        case = self.case
+        config = copy.deepcopy(case.block.solver.config)
+        tan = case.block.regs.cfg("TAN_LIMIT")
+        count = pulse_count(c.long)
+        start = c.start16 // 16
+        pulses = top.pulse_products(case.sample, start, c.bits, c.long)
+        allow = screening.window_filter(reserved, count)
+        states = screen_states(pulses, tan, allow)
+        right = direction_from(states, start, config)
+        wrong = {name: direction_from(screen_states(pulses, tan, filt), start, config)
+                 for name, filt in window_variants(reserved, count).items()}
+        if self.previous is not None and not allow[0]:
+            carried = screen_states(pulses, tan, allow, self.previous)
+            wrong["blocked first pulse not clearing"] = direction_from(carried, start, config)
+        for j, other in enumerate(others):
+            filt = screening.window_filter(other, count)
+            if filt != allow:
+                wrong[f"window of another queue entry {j}"] = direction_from(
+                    screen_states(pulses, tan, filt), start, config)
+        for name, result in wrong.items():
+            kind = "window of another queue entry" if name.startswith("window of another") else name
+            group = self.caught if result != right else self.missed
+            if tag not in group[kind]:
+                group[kind].append(tag)
+        self.previous = states
+        self.rights[tag] = right
+        return states, right
+
+    def check(self, reports):
+        """Every wrong reading must change at least one report."""
+        same_as_model(self.case, reports, self.rights)
+        missing = [kind for kind in self.KINDS if not self.caught[kind]]
+        if missing:
+            raise RuntimeError(f"{self.case.name}: no report shows {missing}")
+        for kind in self.KINDS:
+            self.case.notes.append(f"{kind}: seen in tags {self.caught[kind]}"
+                                   + (f", not in {self.missed[kind]}" if self.missed[kind] else ""))
+
+
+def same_as_model(case, reports, rights):
+    """The directions worked out beside the model must be the ones in its reports."""
+    for r in reports:
+        if r["tag"] not in rights:
+            continue
+        status, degraded, u, v, arrival = rights[r["tag"]]
+        got = validator.unpack_report(r["word"])
+        if got["verdict"] == validator.OVERRUN:
+            continue
+        if ((got["verdict"] == validator.UNSOLVED) != (status == solver.DIR_UNSOLVED)
+                or (got["degraded"], got["u"], got["v"], got["arrival"]) != (degraded, u, v, arrival)):
+            raise RuntimeError(f"{case.name}: tag {r['tag']} reports {got}, worked out as "
+                               f"{rights[r['tag']]}")
+
+
 def run_eco1_window(avoid):
-    """Pulse windows of the first late change, in dsc_reserved: first pulse in bits 6:0,
-    last in 13:7, valid in bit 15. The base design reads none of it."""
-    case = Case("eco1_window", seed=1001, spacing=(4, 4), noise_bits=1)
+    case = Case("eco1_window", seed=1001, spacing=(4, 4), noise_bits=1, revision=top.PULSE_WINDOW)
     scene = Scene(case.rng)
     case.configure(scene, BASE_REGISTERS + [("N_MIN", 40)])
-    replies = short_replies(case, scene, 100, 6, spacing=1100, level=80)
-    long_start = 100 + 1100 * 6 + 100
-    u, v = random_direction(case.rng, 0.6)
-    long_reply = case.reply(16 * long_start + 5, scene.amplitudes(u, v, 80), long=True)
-    case.generate(long_start + 3000)
-    at = 100 + 1024 + 16 + 200
-    windows = [(0, 5), (2, 10), (20, 27), (59, 59), (0, 59)]
+    rng = case.rng
+    ledger = WindowLedger(case)
+
+    # clean replies, short and long in turn, then garbled long replies, then the queue's reply
+    s = 100
+    clean = []
+    for k in range(6):
+        long = k % 2 == 1
+        u, v = random_direction(rng, 0.6)
+        c = case.reply(16 * s + rng.randint(6, 15), scene.amplitudes(u, v, 80), long=long)
+        clean.append((c, u, v))
+        s += (1920 if long else 1024) + 60
+
+    # long replies with fruit: (garbled pulses, late half only, window, n on every baseline)
+    garbled_plan = [
+        ([0], False, (40, 47), 107),
+        (list(range(20)), False, (0, 19), 96),
+        ([2], True, (50, 57), 107),
+        ([1], False, (0, 0), 114),
+        (list(range(30, 50)), False, (30, 49), 96),
+    ]
+    garbled = []
+    for pulses, late_half, window, n_expected in garbled_plan:
+        u, v = random_direction(rng, 0.6)
+        c = Component(16 * s + rng.randint(0, 15), scene.amplitudes(u, v, 45), long=True,
+                      bits=rng.getrandbits(112), freq=rng.randint(-4, 4))
+        allow = screening.window_allow(*window, 116)
+        for attempt in range(30):
+            fruit = fruit_components(rng, scene, c, u, v, pulses, late_half)
+            if window_as_planned(case, c, fruit, n_expected, late_half, allow):
+                break
+        else:
+            raise RuntimeError(f"eco1_window: no fruit gives n = {n_expected} for pulses {pulses[:3]}")
+        case.stream.add(c)
+        for f in fruit:
+            case.stream.add(f)
+        garbled.append((c, u, v, window, n_expected))
+        s += 1920 + 60
+
+    # A second reply from close by overlaps data pulses 20 to 59 of the queue's reply, weakly
+    # enough to pass the accept test, so every window over it moves the direction a little.
+    qu, qv = random_direction(rng, 0.5)
+    queue_reply = case.reply(16 * s + 11, scene.amplitudes(qu, qv, 60), long=True)
+    second = scene.amplitudes(qu + 0.03, qv, 40)
+    for k in range(20, 60):
+        a, b = pulse_interval(queue_reply, k)
+        case.stream.add(Component(a, second, end16=b, freq=queue_reply.freq))
+    queue_start = s
+    s += 1920 + 60
+    case.generate(s + 2200)
+
+    shift = 0.02
+    flag = 10
     tag = 0
-    for window in windows:
+    at = 0
+    state = {"n_min": 40}
+
+    def serve(long, at):
+        for c, u, v in clean:
+            start = c.start16 // 16
+            length = 1920 if long else 1024
+            if c.long == long and at <= start + 2944 - 80:
+                return c, u, v, max(at, start + length + 16 + 80)
+        raise RuntimeError(f"eco1_window: no clean {'long' if long else 'short'} reply left at {at}")
+
+    def single(c, u, v, reserved, n_min, at):
+        nonlocal tag, flag
+        gates = dict(wait_reports=tag)
+        if n_min != state["n_min"]:
+            case.report_cycle(tag)
+            flag += 1
+            case.write("N_MIN", n_min, wait_reports=tag)
+            case.write("COMMIT", 1, wait_reports=tag, set_flag=flag)
+            gates["wait_flag"] = flag
+            state["n_min"] = n_min
         tag += 1
-        c, u, v = serving(replies, at)
-        index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, window=window)
-        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
-        at = max(at, case.sample_at(case.report_cycle(tag)) + 4)
-    for window in [(0, 3), (40, 47), (115, 115)]:
+        index = case.descriptor(tag, c, at=at, reserved=reserved, **gates)
+        case.position(tag, claim(case, scene, u, v, "consistent", shift), after_dsc=index, delay=60)
+        return index
+
+    # single replies, each after the report of the one before. N_MIN at the count that the
+    # window leaves shows a pulse too many blocked, one above it a pulse too few.
+    W = screening.pack_window
+    plan = [
+        (False, W(0, 3), "at"),
+        (False, W(2, 10), "at"),
+        (False, W(20, 27), "above"),
+        (False, W(59, 59), "at"),
+        (False, W(0, 59), 40),
+        (False, W(30, 10), "at"),
+        (False, W(60, 70), "at"),
+        (False, W(10, 20, valid=False) | 1 << 14, "at"),
+        (False, 0x7FFF, "at"),
+        (False, W(5, 8) | 1 << 14, "at"),
+        (True, W(0, 5), "at"),
+        (True, W(0, 127), 0),
+        (True, W(40, 47), "at"),
+        (True, W(115, 115), "above"),
+        (True, W(0, 127), 40),
+        (True, W(100, 127), "at"),
+        (True, W(116, 127), "at"),
+        (True, W(0, 0), "at"),
+    ]
+    at = 100
+    for long, reserved, threshold in plan:
+        c, u, v, at = serve(long, at)
+        kept = screening.window_filter(reserved, pulse_count(long)).count(True)
+        n_min = {"at": kept, "above": kept + 1}.get(threshold, threshold)
+        single(c, u, v, reserved, n_min, at)
+        states, right = ledger.reply(tag, c, reserved)
+        if [st.n for st in states] != [kept] * 15:
+            raise RuntimeError(f"eco1_window: tag {tag} keeps n = {[st.n for st in states]}, "
+                               f"{kept} planned")
+        if kept == 0:
+            if right != (solver.DIR_UNSOLVED, 1, 0, 0, (16 * (c.start16 // 16)) & 0xFFFFF):
+                raise RuntimeError(f"eco1_window: tag {tag} with every pulse blocked gives {right}")
+            if ledger.caught["blocked first pulse not clearing"][-1:] != [tag]:
+                raise RuntimeError(f"eco1_window: tag {tag} would not show sums kept from the "
+                                   "reply before")
+        case.report_cycle(tag)
+        at = max(at, case.sample_at(case.block.cycle) + 2)
+
+    # garbled replies, each with a window elsewhere or over its fruit
+    for c, u, v, window, n_expected in garbled:
+        at = max(at, c.start16 // 16 + 1920 + 16 + 100)
+        single(c, u, v, W(*window), n_expected, at)
+        ledger.reply(tag, c, W(*window))
+        case.report_cycle(tag)
+        at = max(at, case.sample_at(case.block.cycle) + 2)
+
+    # a window in every entry of a full queue: six descriptors at once, so that four wait
+    # in the queue and the last ones at the port
+    windows = [W(20, 59), W(0, 3), W(20, 27), W(20, 43), W(28, 59), W(0, 127)]
+    at = max(at, queue_start + 1920 + 16 + 80)
+    case.report_cycle(tag)
+    flag += 1
+    case.write("N_MIN", 40, wait_reports=tag)
+    case.write("COMMIT", 1, wait_reports=tag, set_flag=flag)
+    first = None
+    for reserved in windows:
         tag += 1
-        at = max(at, long_start + 1920 + 16 + 100)
-        index = case.descriptor(tag, long_reply, at=at, wait_reports=tag - 1, window=window)
-        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
-        at = max(at, case.sample_at(case.report_cycle(tag)) + 4)
+        index = case.descriptor(tag, queue_reply, at=at, wait_flag=flag, reserved=reserved)
+        first = index if first is None else first
+        case.position(tag, claim(case, scene, qu, qv, "consistent", shift), after_dsc=index,
+                      delay=60)
+    for k, reserved in enumerate(windows):
+        ledger.reply(case.dscs[first + k]["tag"], queue_reply, reserved,
+                     others=[w for j, w in enumerate(windows) if j != k])
+
     reports = case.finish(expect_count=tag)
+    if case.block.updates:
+        raise RuntimeError(f"eco1_window: {case.block.updates} calibration updates")
+    if case.models(top.PULSE_WINDOW):
+        ledger.check(reports)
+    case.notes.append(f"model: {len(plan)} single replies, {len(garbled)} garbled, "
+                      f"{len(windows)} through a full queue")
     return case, reports
 
 
+def window_as_planned(case, c, fruit, n_expected, late_half, allow):
+    """A garbled reply alone under its window: n on every baseline, and the arrival time of
+    the clean reply under the same window when the fruit covers late halves."""
+    start = c.start16 // 16
+    length = 1920 if c.long else 1024
+
+    def local(components):
+        stream = Stream(case.stream.noise_seed, case.stream.noise_bits)
+        for component in components:
+            stream.add(component)
+        stream.generate(start + length + 16)
+        return top.make_reply(stream.element_samples, 0, start, c.bits, c.long, 1, 93, allow=allow)
+
+    reply = local([c] + fruit)
+    if reply.n != [n_expected] * 15:
+        return False
+    if late_half:
+        clean = local([c])
+        if solver.arrival(start, reply.e, reply.l) != solver.arrival(start, clean.e, clean.l):
+            return False
+    return True
+
+
 RUNS = {
     "workload": run_workload,
     "phases": run_phases,
@@ -1931,8 +2252,10 @@ RUNS = {
     "resets": run_resets,
 }
 
-# expectations for the late changes, generated but not run by the base testbench
+# runs of the late changes, generated here but not run by the base testbench
 LATE_CHANGE_RUNS = {
+    "eco1_workload": functools.partial(run_workload, revision=top.PULSE_WINDOW),
+    "eco1_tables": functools.partial(run_tables, revision=top.PULSE_WINDOW),
     "eco1_window": run_eco1_window,
 }
 
@@ -1960,6 +2283,11 @@ def build(name):
 
 
 def main(argv):
+    global MODEL_REVISION, CASES
+    if argv[:1] == ["--base-model"]:
+        MODEL_REVISION, CASES = top.BASE, argv[1]
+        os.makedirs(CASES, exist_ok=True)
+        argv = argv[2:]
     names = argv or list(RUNS) + list(LATE_CHANGE_RUNS)
     for name in names:
         if name not in RUNS and name not in LATE_CHANGE_RUNS:
