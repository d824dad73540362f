diff --git a/model/aoa/regmap.py b/model/aoa/regmap.py
index bedd247..287641a 100644
--- a/model/aoa/regmap.py
+++ b/model/aoa/regmap.py
@@ -68,6 +68,18 @@ BY_OFFSET = {r.offset: r for r in REGISTERS}
 SHADOWED = [r for r in REGISTERS if r.shadowed]
 COUNTERS = [r for r in REGISTERS if r.access == "COUNT"]
 
+# revisions: 0 the base, 1 with the pulse window, 2 with the pulse window and the element disable
+ELEMENT_DISABLE_REVISION = 2
+NUM_ELEMENTS = 6
+ELEMENT_DISABLE = Register("ELEMENT_DISABLE", 0x014, "RW", NUM_ELEMENTS, 0)
+
+
+def registers(revision=0):
+    """The register map of a revision; ELEMENT_DISABLE is reserved before the second one."""
+    if revision < ELEMENT_DISABLE_REVISION:
+        return REGISTERS
+    return [ELEMENT_DISABLE if r.name == "ELEMENT_DISABLE" else r for r in REGISTERS]
+
 # counter order, as the events are named at the register file
 COUNTER_EVENTS = ("report", "overrun", "pos_dropped", "pos_timeout", "cal_update")
 IRQ_EVENTS = ("overrun", "pos_dropped", "pos_timeout", "cal_update")
@@ -81,10 +93,13 @@ def check_offset(offset):
 class RegisterFile:
     """Access-level model: one call per register access or per cycle of events."""
 
-    def __init__(self):
+    def __init__(self, revision=0):
+        self.revision = revision
+        self.by_offset = {r.offset: r for r in registers(revision)}
         self.reset()
 
     def reset(self):
+        self.element_disable = 0
         self.shadow = {r.name: r.reset for r in SHADOWED}
         self.active = dict(self.shadow)
         self.irq_status = 0
@@ -94,7 +109,7 @@ class RegisterFile:
 
     def read(self, offset):
         check_offset(offset)
-        register = BY_OFFSET.get(offset)
+        register = self.by_offset.get(offset)
         if register is None:
             return 0
         if register.shadowed:
@@ -105,6 +120,8 @@ class RegisterFile:
             return self.irq_status
         if register.name == "IRQ_ENABLE":
             return self.irq_enable
+        if register is ELEMENT_DISABLE:
+            return self.element_disable
         if register.access == "CAL":
             return self.cal_offset[(offset - 0x0A0) // 4]
         if register.access == "COUNT":
@@ -115,7 +132,7 @@ class RegisterFile:
         """A write, with the events that arrive in the same cycle."""
         check_offset(offset)
         data &= 0xFFFF_FFFF
-        register = BY_OFFSET.get(offset)
+        register = self.by_offset.get(offset)
         clear = 0
         if register is not None:
             if register.shadowed:
@@ -126,6 +143,8 @@ class RegisterFile:
                 clear = data & register.mask
             elif register.name == "IRQ_ENABLE":
                 self.irq_enable = data & register.mask
+            elif register is ELEMENT_DISABLE:
+                self.element_disable = data & register.mask
             elif register.access == "CAL":
                 self.cal_offset[(offset - 0x0A0) // 4] = data & register.mask
         self.irq_status &= ~clear
@@ -171,6 +190,16 @@ def _self_test():
     assert regs.read(0x000) == ID_VALUE and regs.read(0x014) == 0
     assert regs.read(0xFFC) == 0
 
+    # element disable: reserved in the base, read/write and not shadowed from the second revision
+    later = RegisterFile(revision=ELEMENT_DISABLE_REVISION)
+    later.write(0x014, 0xFFFF_FFE5)
+    assert later.read(0x014) == 0x25 and later.element_disable == 0x25
+    later.write(0x008, 1)
+    assert later.read(0x014) == 0x25
+    later.reset()
+    assert later.read(0x014) == 0
+    assert regs.element_disable == 0 and RegisterFile(revision=1).by_offset[0x014].access == "RESERVED"
+
     # a byte offset must be refused
     try:
         regs.read(0x00E)
diff --git a/model/aoa/solver.py b/model/aoa/solver.py
index 3b52d34..2b9c307 100644
--- a/model/aoa/solver.py
+++ b/model/aoa/solver.py
@@ -115,6 +115,11 @@ def baselines(positions):
             for a, c in PAIRS]
 
 
+def enabled_baselines(element_disable):
+    """1 for every baseline whose two elements are enabled in ELEMENT_DISABLE."""
+    return [0 if (element_disable >> a) & 1 or (element_disable >> c) & 1 else 1 for a, c in PAIRS]
+
+
 def pack_positions(positions):
     word = 0
     for e, (x, y) in enumerate(positions):
@@ -229,6 +234,7 @@ class Config:
     ref_mask: int = 0
     cal_gain: int = 0
     elem_pos: int = 0
+    element_disable: int = 0
 
 
 class Solver:
@@ -260,7 +266,8 @@ class Solver:
         return slot
 
     def weights(self, reply):
-        return [1 if reply.n[b] > 0 and reply.n[b] >= self.config.n_min else 0
+        enabled = enabled_baselines(self.config.element_disable)
+        return [1 if reply.n[b] > 0 and reply.n[b] >= self.config.n_min and enabled[b] else 0
                 for b in range(NUM_BASE)]
 
     def solve(self):
@@ -498,6 +505,37 @@ def _self_test():
     caught = abs(result.u - 0.35 * 2048) > 3
     check("wrong expectation caught", caught)
 
+    # element disable: the element's five baselines lose their weight and keep their offsets
+    check("enabled baselines", enabled_baselines(0b100001)
+          == [0, 0, 0, 0, 0, 1, 1, 1, 0, 1, 1, 0, 1, 0, 0])
+    disabled = Config(n_min=20, ref_mask=0b11, cal_gain=2, elem_pos=pack_positions(positions),
+                      element_disable=1 << 4)
+    solver = Solver(disabled)
+    reply = Reply(start=300, s=plane_wave(positions, 0.25, -0.4, cal_true, [100] * NUM_BASE),
+                  n=[100] * NUM_BASE, e=[(100, 0)] * NUM_BASE, l=[(0, 100)] * NUM_BASE)
+    slot = solver.take(reply)
+    result = solver.solve()
+    check("disabled solved", result.status == DIR_SOLVED and result.degraded == 1)
+    check("disabled weights", result.weights == enabled_baselines(1 << 4))
+    check("arrival with a disabled element", result.arrival == arrival(300, reply.e, reply.l))
+    before = list(solver.cal)
+    solver.queue_update(slot, round(0.25 * 32768), round(-0.4 * 32768))
+    solver.apply_updates()
+    kept = [b for b, (a, c) in enumerate(PAIRS) if 4 in (a, c)]
+    check("disabled offsets kept", all(solver.cal[b] == before[b] for b in kept))
+    check("enabled offsets moved", any(solver.cal[b] != before[b] for b in range(NUM_BASE)
+                                       if b not in kept))
+    for mask in (0b111111, 0b011111):
+        solver = Solver(Config(n_min=20, ref_mask=0b11, elem_pos=pack_positions(positions),
+                               element_disable=mask))
+        solver.take(reply)
+        result = solver.solve()
+        check(f"disable {mask:06b} unsolved", (result.status, result.degraded, result.u, result.v)
+              == (DIR_UNSOLVED, 1, 0, 0))
+    solver.release(result.slot)
+    solver.take(Reply(tag=9, overrun=1, start=0x1234))
+    check("overrun not degraded", solver.solve().degraded == 0)
+
     return failures
 
 
diff --git a/model/aoa/top.py b/model/aoa/top.py
index f018330..afd9778 100644
--- a/model/aoa/top.py
+++ b/model/aoa/top.py
@@ -14,9 +14,10 @@ from . import front, pairs, regmap, screening, solver, validator
 NUM_ELEM = 6
 PAIRS = solver.PAIRS
 
-# revisions of the block: the base, then the pulse window
+# revisions of the block: the base, then the pulse window, then the element disable as well
 BASE = 0
 PULSE_WINDOW = 1
+ELEMENT_DISABLE = regmap.ELEMENT_DISABLE_REVISION
 
 # the time line: a reply's direction reaches the validator this long after it is taken
 SERVICE_CYCLES = {True: 480, False: 256}
@@ -81,7 +82,7 @@ class Block:
     def __init__(self, sample, revision=BASE):
         self.sample = sample
         self.revision = revision
-        self.regs = regmap.RegisterFile()
+        self.regs = regmap.RegisterFile(revision)
         self.reports = []
         self.solve_cycles = []
         self.drop_cycles = []
@@ -107,7 +108,8 @@ class Block:
         for e in range(NUM_ELEM):
             elem_pos |= cfg(f"ELEM_POS{e}") << (32 * e)
         return solver.Config(n_min=cfg("N_MIN"), ref_mask=cfg("REF_MASK"),
-                             cal_gain=cfg("CAL_GAIN"), elem_pos=elem_pos)
+                             cal_gain=cfg("CAL_GAIN"), elem_pos=elem_pos,
+                             element_disable=self.regs.element_disable)
 
     def new_validator(self):
         v = validator.Validator()
@@ -133,6 +135,9 @@ class Block:
         if reg is not None and reg.access == "CAL":
             self.solver.write_cal((offset - regmap.BY_NAME["CAL_OFFSET0"].offset) // 4, data)
 
+        # not shadowed: the next reply that the solver takes uses it
+        self.solver.config.element_disable = self.regs.element_disable
+
     def read(self, offset):
         reg = regmap.BY_OFFSET.get(offset)
         if reg is not None and reg.access == "CAL":
@@ -254,10 +259,10 @@ def _self_test():
     if not (abs(words[0]["u"] - 0.35 * 2048) > 4):
         failures.append("a wrong direction went unnoticed")
 
-    # the late change: a window over the whole reply
+    # the late changes: a window over the whole reply and element 5 disabled
     whole = screening.pack_window(0, 127)
     results = {}
-    for revision in (BASE, PULSE_WINDOW):
+    for revision in (BASE, PULSE_WINDOW, ELEMENT_DISABLE):
         block = Block(sample, revision)
         block.write(regmap.BY_NAME["REF_MASK"].offset, 0b11)
         for e, (x, y) in enumerate(positions):
@@ -265,6 +270,7 @@ def _self_test():
         block.write(regmap.BY_NAME["COMMIT"].offset, 1)
         block.take(0, 1, 100, 0x5A5A << 96, True, 0, reserved=whole)
         block.run(600)
+        block.write(regmap.BY_NAME["ELEMENT_DISABLE"].offset, 1 << 5)
         block.take(600, 2, 100, 0x5A5A << 96, True, 0)
         block.run(1400)
         results[revision] = [validator.unpack_report(r["word"]) for r in block.reports]
@@ -274,6 +280,8 @@ def _self_test():
         failures.append(f"base reads the late changes: {verdicts[BASE]}")
     if verdicts[PULSE_WINDOW] != [(validator.UNSOLVED, 1), (validator.NO_POSITION, 0)]:
         failures.append(f"pulse window: {verdicts[PULSE_WINDOW]}")
+    if verdicts[ELEMENT_DISABLE] != [(validator.UNSOLVED, 1), (validator.NO_POSITION, 1)]:
+        failures.append(f"element disable: {verdicts[ELEMENT_DISABLE]}")
     if results[PULSE_WINDOW][0]["arrival"] != 1600:
         failures.append("a reply with every pulse blocked keeps a refined arrival time")
     return failures
diff --git a/model/gen_cases.py b/model/gen_cases.py
index d638927..ec25907 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,6 +1,7 @@
 """Test cases of the testbench: sample recipe, scenarios and expected reports."""
 
 import copy
+import dataclasses
 import functools
 import math
 import os
@@ -40,6 +41,7 @@ PARAM_POS_GAP = 5
 PARAM_MEASURE = 7
 PARAM_STALL_LIMIT = 8
 PARAM_FABRIC_PHASE_PS = 9
+PARAM_EITHER_BOTH = 10
 
 # AHB operations and responses
 AHB_IDLE = 0
@@ -171,26 +173,46 @@ class Stream:
         first_live = 0
         out = []
         for s in range(count):
-            acc = [0] * 12
             while first_live < len(components) and components[first_live].end16 <= 16 * s:
                 first_live += 1
-            for c in components[first_live:]:
-                if c.start16 >= 16 * s + 16:
-                    break
-                w = c.weight(s)
-                if w:
-                    turned = c.rotated(s)
-                    for k in range(12):
-                        acc[k] += w * turned[k // 2][k % 2]
             state = xorshift(state)
             first = state
             state = xorshift(state)
             second = state
-            out.append([saturate8((acc[k] >> 11) + noise_value(first, second, k, self.noise_bits))
-                        for k in range(12)])
+            out.append(self.mix(components[first_live:], s, first, second))
         self.samples = out
         return out
 
+    def mix(self, live, s, first, second):
+        """Sample s of the components in start order, with the noise words of s."""
+        acc = [0] * 12
+        for c in live:
+            if c.start16 >= 16 * s + 16:
+                break
+            w = c.weight(s)
+            if w:
+                turned = c.rotated(s)
+                for k in range(12):
+                    acc[k] += w * turned[k // 2][k % 2]
+        return [saturate8((acc[k] >> 11) + noise_value(first, second, k, self.noise_bits))
+                for k in range(12)]
+
+    def window(self, components, first, count):
+        """Samples first to first+count-1 of the given components alone, as six (I, Q) pairs
+        each, with the stream's noise."""
+        state = self.noise_seed
+        for _ in range(2 * first):
+            state = xorshift(state)
+        live = sorted(components, key=lambda c: c.start16)
+        out = {}
+        for s in range(first, first + count):
+            state = xorshift(state)
+            noise_first = state
+            state = xorshift(state)
+            values = self.mix([c for c in live if c.end16 > 16 * s], s, noise_first, state)
+            out[s] = [(values[2 * e], values[2 * e + 1]) for e in range(6)]
+        return out
+
     def element_samples(self, s):
         """Sample s as six (I, Q) pairs."""
         values = self.samples[s]
@@ -288,6 +310,7 @@ def pos_record(tag, position, late=False, **gates):
 
 EXP_OPTIONAL = 1
 EXP_CAPACITY = 2
+EXP_EITHER = 4
 
 FIELD_MASKS = {
     "tag": 0xFF << 56, "verdict": 0x7 << 53, "degraded": 1 << 52, "calibration": 1 << 51,
@@ -296,9 +319,12 @@ FIELD_MASKS = {
 ALL_FIELDS = (1 << 64) - 1
 
 
-def expect_record(report, mask=ALL_FIELDS, options=0):
-    return Record(KIND_EXPECT, ((mask & ((1 << 64) - 1)) << 64) | (report & ((1 << 64) - 1)),
-                  options=options)
+def expect_record(report, mask=ALL_FIELDS, options=0, second=None):
+    payload = ((mask & ((1 << 64) - 1)) << 64) | (report & ((1 << 64) - 1))
+    if second is not None:
+        payload |= (second & ((1 << 64) - 1)) << 128
+        options |= EXP_EITHER
+    return Record(KIND_EXPECT, payload, options=options)
 
 
 def ahb_record(op, addr=0, wdata=0, expect=0, mask=MASK32, alt=None, size=2, pipelined=False,
@@ -387,8 +413,10 @@ def solve3(m, r):
 class Scene:
     """Array, spacecraft and attitude shared by the replies of a case."""
 
-    def __init__(self, rng, cal_error=None):
+    def __init__(self, rng, cal_error=None, elements=ELEMENTS, ref_mask=REF_MASK):
         self.rng = rng
+        self.elements = elements
+        self.ref_mask = ref_mask
         self.sc_pos = (6_600_000 + rng.randint(-50_000, 50_000), rng.randint(-900_000, 900_000),
                        rng.randint(-900_000, 900_000))
         self.attitude = rotation_matrix(self.sc_pos, rng.uniform(-math.pi, math.pi))
@@ -398,7 +426,7 @@ class Scene:
         if phase is None:
             phase = self.rng.uniform(0, 2 * math.pi)
         amps = []
-        for e, (x, y) in enumerate(ELEMENTS):
+        for e, (x, y) in enumerate(self.elements):
             angle = 2 * math.pi * (x * u + y * v) / 1024 + self.cal_error[e] + phase
             amps.append((max(-127, min(127, round(amplitude * math.cos(angle)))),
                          max(-127, min(127, round(amplitude * math.sin(angle))))))
@@ -416,13 +444,13 @@ class Scene:
 
     def registers(self):
         writes = []
-        for e, (x, y) in enumerate(ELEMENTS):
+        for e, (x, y) in enumerate(self.elements):
             writes.append((f"ELEM_POS{e}", (x & 0xFFFF) | ((y & 0xFFFF) << 16)))
         for axis, value in zip("XYZ", self.sc_pos):
             writes.append((f"SC_POS_{axis}", value & 0xFFFFFF))
         for k in range(9):
             writes.append((f"ATTITUDE{k}", self.attitude[k // 3][k % 3] & 0xFFFF))
-        writes.append(("REF_MASK", REF_MASK))
+        writes.append(("REF_MASK", self.ref_mask))
         return writes
 
 
@@ -461,6 +489,7 @@ class Case:
         self.notes = []
         self.extra_expects = []
         self.accepted_before_reset = []
+        self.seconds = {}
 
     def models(self, revision):
         """The model carries the changes of this revision, so their own checks apply."""
@@ -711,7 +740,8 @@ class Case:
             options = self.expect_options.get(r["tag"], [0])
             masks = self.expect_masks.get(r["tag"], [ALL_FIELDS])
             expects.append(expect_record(r["word"], masks[min(k, len(masks) - 1)],
-                                         options[min(k, len(options) - 1)]))
+                                         options[min(k, len(options) - 1)],
+                                         self.seconds.get((r["tag"], k))))
         components = [component_record(c) for c in self.stream.ordered()]
         checks = []
         count = len(self.stream.samples)
@@ -746,7 +776,17 @@ def pulse_count(long):
     return 116 if long else 60
 
 
-REVISION_PREFIX = {top.BASE: "", top.PULSE_WINDOW: "eco1_"}
+REVISION_PREFIX = {top.BASE: "", top.PULSE_WINDOW: "eco1_", top.ELEMENT_DISABLE: "eco2_"}
+
+# the element that the second revision's forms of the base runs disable; its baselines are
+# outside the reference mask, so the coarse solve keeps both reference baselines
+DISABLED_ELEMENT = 4
+
+
+def late_registers(revision):
+    if revision >= top.ELEMENT_DISABLE:
+        return [("ELEMENT_DISABLE", 1 << DISABLED_ELEMENT)]
+    return []
 
 
 class Windows:
@@ -775,7 +815,7 @@ def run_workload(avoid, revision=top.BASE):
     case = Case(REVISION_PREFIX[revision] + "workload", seed=101, spacing=(10, 10), noise_bits=2,
                 dsc_gap=(0, 2), pos_gap=(0, 2), revision=revision)
     scene = Scene(case.rng)
-    case.configure(scene, BASE_REGISTERS)
+    case.configure(scene, BASE_REGISTERS + late_registers(revision))
     rng = case.rng
     windows = Windows(revision, 1101)
 
@@ -1152,6 +1192,7 @@ def run_tables(avoid, revision=top.BASE):
     rng = case.rng
     windows = Windows(revision, 1505, longest=8)
     pace = 250
+    disable = revision >= top.ELEMENT_DISABLE
 
     replies = short_replies(case, scene, 100, 24)
     first_at = 100 + 1024 + 16 + 300
@@ -1177,6 +1218,16 @@ def run_tables(avoid, revision=top.BASE):
     # part two, once the first part's tables have emptied by timeout
     at = first_at + pace * 20 + 3000 + 4000 + 500
 
+    # The second revision runs part one with every element enabled, and disables element 4
+    # from here on, while no reply is near the solver.
+    if disable:
+        switch = at - 2000
+        switch_cycle = case.cycle_of(switch) + WRITE_CYCLES
+        case.run_model(switch_cycle)
+        for name, value in late_registers(revision):
+            case.write(name, value, wait_sample=switch)
+            case.read(name, case.block.read(regmap.BY_NAME[name].offset), wait_sample=switch)
+
     # a direction whose position never comes, and a position whose direction never comes
     tag += 1
     c, u, v = serving(replies, at)
@@ -1214,6 +1265,18 @@ def run_tables(avoid, revision=top.BASE):
         case.position(tag - 3 + j, xyz, after_dsc=last_index,
                       delay=bound - case.dscs[last_index]["accept"], late=True)
 
+    # In the second revision, while the tables empty, three replies with no position expected
+    # whose turn counts lie close to the rounding point of the unwrapping
+    if disable:
+        ledger = RoundingLedger(case, scene)
+        unused = [r for r in replies if r[0].start16 // 16 > case.sample_at(case.dscs[-1]["take"])]
+        if len(unused) < len(REFLECTIONS):
+            raise RuntimeError(f"{case.name}: {len(unused)} replies left for the reflections")
+        for (c, _, _), reflection in zip(unused, REFLECTIONS):
+            tag += 1
+            index = case.descriptor(tag, c, pos_expected=False, at=c.start16 // 16 + 1200)
+            ledger.reply(tag, c, case.dscs[index]["take"], reflection)
+
     # part three, on empty tables: six positions wait, the first pairs and a new position takes
     # its place, then the sixth pairs, and the new one must still be there for its direction
     case.report_cycle(tag)
@@ -1242,6 +1305,13 @@ def run_tables(avoid, revision=top.BASE):
     conflicts = case.event_conflicts(any_tag=True)
     if conflicts:
         raise RuntimeError(f"tables: positions and directions too close: {conflicts[:6]}")
+    if disable:
+        takes = [d["take"] + top.SERVICE_CYCLES[False] for d in case.dscs]
+        if min(abs(switch_cycle - t) for t in takes) < 100:
+            raise RuntimeError(f"{case.name}: ELEMENT_DISABLE is written at {switch_cycle}, "
+                               f"too near a take")
+        if case.models(top.ELEMENT_DISABLE):
+            ledger.check(reports)
     order = [(kind, t) for kind, cycle, t in case.block.validator.accepted[before:]]
     planned = ([("pos", tag - 2)] + [("pos", t) for t in range(210, 214)] +
                [("pos", tag - 1), ("dir", tag - 2), ("pos", tag), ("dir", tag - 1), ("dir", tag)])
@@ -1698,10 +1768,12 @@ def reset_value(register):
     return register.reset if register.access != "WO" else 0
 
 
-def run_ahb(avoid):
-    case = Case("ahb", seed=808, spacing=(4, 4), noise_bits=1)
+def run_ahb(avoid, revision=top.BASE):
+    case = Case(REVISION_PREFIX[revision] + "ahb", seed=808, spacing=(4, 4), noise_bits=1,
+                revision=revision)
     scene = Scene(case.rng)
     rng = case.rng
+    disable = revision >= top.ELEMENT_DISABLE
 
     # reset values, and zero at every unused word
     for register in regmap.REGISTERS:
@@ -1718,8 +1790,21 @@ def run_ahb(avoid):
     case.write("COMMIT", 1)
     case.read("COMMIT", 0)
 
+    # ELEMENT_DISABLE of the second revision: bits 5:0, the rest reads 0, no COMMIT needed
+    if disable:
+        offset = regmap.BY_NAME["ELEMENT_DISABLE"].offset
+        for value in (MASK32, 0xFFFF_FFC0, 0x0000_0015, 0xA5A5_A52A, 0):
+            case.write("ELEMENT_DISABLE", value)
+            case.read("ELEMENT_DISABLE", case.block.read(offset))
+        case.write("ELEMENT_DISABLE", 0x33)
+        case.write("COMMIT", 1)
+        case.read("ELEMENT_DISABLE", case.block.read(offset))
+        case.write("ELEMENT_DISABLE", 0)
+
     # writes that must change nothing
     for name in ("ID", "ELEMENT_DISABLE", "REPORT_COUNT", "CAL_UPDATE_COUNT"):
+        if disable and name == "ELEMENT_DISABLE":
+            continue
         case.write(name, 0x3F)
         case.read(name, reset_value(regmap.BY_NAME[name]))
     for offset in UNMAPPED[:4]:
@@ -1809,6 +1894,12 @@ def run_ahb(avoid):
                  "CAL_UPDATE_COUNT"):
         case.read(name, case.block.read(regmap.BY_NAME[name].offset))
 
+    # a fabric reset leaves ELEMENT_DISABLE as it is, and the core reset below clears it
+    if disable:
+        case.write("ELEMENT_DISABLE", 0x2D)
+        case.ahb(AHB_RESET, reset_domains=RESET_FABRIC, reset_length=16)
+        case.read("ELEMENT_DISABLE", case.block.read(regmap.BY_NAME["ELEMENT_DISABLE"].offset))
+
     # ERROR while the core is in reset, OKAY with reset values after it
     case.ahb(AHB_RESET, reset_domains=1, reset_length=16, count=1)
     case.ahb(AHB_IDLE, count=4)
@@ -1819,6 +1910,18 @@ def run_ahb(avoid):
     for name in ("ID", "TAN_LIMIT", "WINDOW", "IRQ_ENABLE", "REPORT_COUNT", "CAL_OFFSET0"):
         case.read(name, reset_value(regmap.BY_NAME[name]))
     case.read("ATTITUDE0", 16384)
+
+    # the same for ELEMENT_DISABLE, set again before a second core reset
+    if disable:
+        case.read("ELEMENT_DISABLE", 0)
+        case.write("ELEMENT_DISABLE", 0x1B)
+        case.ahb(AHB_RESET, reset_domains=RESET_CORE, reset_length=16, count=1)
+        case.ahb(AHB_IDLE, count=4)
+        case.ahb(AHB_WRITE, addr=regmap.BY_NAME["ELEMENT_DISABLE"].offset, wdata=0x3F,
+                 response=RESP_ERROR)
+        case.ahb(AHB_READ, addr=regmap.BY_NAME["ELEMENT_DISABLE"].offset, response=RESP_ERROR)
+        case.ahb(AHB_IDLE, count=30)
+        case.read("ELEMENT_DISABLE", 0)
     reports = case.finish(expect_count=5)
     return case, reports
 
@@ -1948,11 +2051,13 @@ def screen_states(pulses, tan_limit, allow, carried=None):
     return states
 
 
-def direction_from(states, start, config):
+def direction_from(states, start, config, cal=None, solver_class=solver.Solver):
     """(status, degraded, u, v, arrival) that the solver gives for the baselines' states."""
     reply = solver.Reply(start=start & 0xFFFF, s=[st.s for st in states], n=[st.n for st in states],
                          e=[st.e_acc for st in states], l=[st.l_acc for st in states])
-    other = solver.Solver(copy.deepcopy(config))
+    other = solver_class(copy.deepcopy(config))
+    if cal is not None:
+        other.cal = list(cal)
     other.take(reply)
     d = other.solve()
     return (d.status, d.degraded, d.u, d.v, d.arrival)
@@ -2238,6 +2343,430 @@ def window_as_planned(case, c, fruit, n_expected, late_half, allow):
     return True
 
 
+# ---------------------------------------------------------------------------
+# second revision: element disable
+
+# A 2 x 3 grid at 0.45 wavelength. Every element has short baselines along both axes, so the
+# coarse solve survives any one element disabled and most pairs.
+GRID = [(0, 0), (461, 0), (922, 0), (0, 461), (461, 461), (922, 461)]
+GRID_REF_MASK = sum(1 << b for b, (a, c) in enumerate(solver.PAIRS)
+                    if abs(GRID[a][0] - GRID[c][0]) + abs(GRID[a][1] - GRID[c][1]) == 461)
+
+# phase faults of the elements in radians, so that each set of enabled elements gives a
+# direction of its own
+ELEMENT_FAULTS = [0.0, 0.09, -0.07, 0.11, -0.05, 0.13]
+
+# Core cycles from a write's gate (a descriptor's acceptance plus the record's delay) to the
+# cycle in which the register file takes the write, and from a descriptor's acceptance to the
+# solver's take of its short reply on an idle sequencer, both as the base RTL shows them. The
+# sweep of writes across a take is centred with them.
+WRITE_CYCLES = 8
+TAKE_CYCLES = 259
+
+
+def immediate_report(tag, direction):
+    """The report of a reply for which no position is expected."""
+    status, degraded, u, v, arrival = direction
+    verdict = validator.UNSOLVED if status == solver.DIR_UNSOLVED else validator.NO_POSITION
+    return validator.pack_report(tag, verdict, degraded, 0, u, v, 0, arrival)
+
+
+def element_order_variants(mask):
+    """The same bits read for other elements: reversed, rotated, and any other single element."""
+    reverse = int(f"{mask:06b}"[::-1], 2)
+    rotations = {((mask << 1) | (mask >> 5)) & 0x3F, ((mask >> 1) | (mask << 5)) & 0x3F}
+    others = {reverse} | rotations
+    if bin(mask).count("1") == 1:
+        others |= {1 << e for e in range(6)}
+    return sorted(others - {mask})
+
+
+class DisableLedger:
+    """Which faults of the element disable each reply of a run would show in its report."""
+
+    KINDS = ("disable ignored", "bits read for other elements", "degraded bit without the disable",
+             "arrival from the enabled baselines only")
+
+    def __init__(self, case):
+        self.case = case
+        self.caught = {kind: [] for kind in self.KINDS}
+        self.rights = {}
+
+    def states(self, c, reserved=0):
+        tan = self.case.block.regs.cfg("TAN_LIMIT")
+        pulses = top.pulse_products(self.case.sample, c.start16 // 16, c.bits, c.long)
+        return screen_states(pulses, tan, self.case.block.pulse_filter(reserved, c.long))
+
+    def direction(self, states, c, mask, degraded_mask=None, arrival_enabled=False):
+        """The direction with ELEMENT_DISABLE at mask, or with a fault's degraded bit or arrival."""
+        start = c.start16 // 16
+        config = dataclasses.replace(self.case.block.solver.config, element_disable=mask)
+        status, degraded, u, v, arrival = direction_from(states, start, config,
+                                                         self.case.block.solver.cal)
+        if degraded_mask is not None:
+            enabled = solver.enabled_baselines(degraded_mask)
+            degraded = int(not all(st.n > 0 and st.n >= config.n_min and enabled[b]
+                                   for b, st in enumerate(states)))
+        if arrival_enabled:
+            enabled = solver.enabled_baselines(mask)
+            arrival = solver.arrival(start, [st.e_acc if enabled[b] else (0, 0)
+                                             for b, st in enumerate(states)],
+                                     [st.l_acc if enabled[b] else (0, 0)
+                                      for b, st in enumerate(states)])
+        return (status, degraded, u, v, arrival)
+
+    def reply(self, tag, c, mask, states=None):
+        states = states or self.states(c)
+        right = self.direction(states, c, mask)
+        self.rights[tag] = right
+        if not mask:
+            return states, right
+        wrong = {"disable ignored": [self.direction(states, c, 0)],
+                 "bits read for other elements": [self.direction(states, c, other)
+                                                  for other in element_order_variants(mask)],
+                 "degraded bit without the disable": [self.direction(states, c, mask, 0)],
+                 "arrival from the enabled baselines only": [
+                     self.direction(states, c, mask, arrival_enabled=True)]}
+        for kind, results in wrong.items():
+            if all(result != right for result in results):
+                self.caught[kind].append(tag)
+        return states, right
+
+    def check(self, reports):
+        same_as_model(self.case, reports, self.rights)
+        missing = [kind for kind in self.KINDS if not self.caught[kind]]
+        if missing:
+            raise RuntimeError(f"{self.case.name}: no report shows {missing}")
+        for kind in self.KINDS:
+            self.case.notes.append(f"{kind}: seen in tags {self.caught[kind]}")
+
+
+# Bits of the calibrated phase that the unwrapping reads. Each of them, read as 0 and as 1
+# there, must change some report of the second revision's tables run.
+ROUNDING_BITS = (10, 11, 12)
+
+# Reflections that the second revision's tables run adds to three of its replies: direction
+# (u, v), level and phase in radians. They were picked from random ones with the model's
+# offsets at the takes, each showing readings of the phase bits that the ones before did not.
+REFLECTIONS = [(0.373, -0.236, 37, 0.370), (-0.297, -0.645, 48, 2.647),
+               (-0.004, -0.326, 32, 1.985)]
+
+
+class BitReadingSolver(solver.Solver):
+    """The solver with one bit of every calibrated phase read as a constant in the unwrapping."""
+
+    def __init__(self, config, bit, value):
+        super().__init__(config)
+        self.bit = bit
+        self.value = value
+
+    def unwrap(self, baseline, psi, u, v):
+        forced = (psi & ~(1 << self.bit)) | (self.value << self.bit)
+        return solver.Solver.unwrap(baseline, solver.wrap16(forced), u, v)
+
+
+class RoundingLedger:
+    """Replies whose turn counts lie close to the rounding point of the unwrapping.
+
+    Such a reply gets a weaker reflection of itself from another direction, with the same
+    pulses and carrier, so that its phases no longer fit one plane wave and the coarse
+    prediction of a long baseline can fall near half a turn from the measured phase.
+    """
+
+    def __init__(self, case, scene):
+        self.case = case
+        self.scene = scene
+        self.readings = [(bit, value) for bit in ROUNDING_BITS for value in (0, 1)]
+        self.caught = {reading: [] for reading in self.readings}
+        self.rights = {}
+
+    def reply(self, tag, c, take, reflection):
+        """Add the reflection to the reply taken at take, in the stream and in its samples."""
+        case = self.case
+        stream = case.stream
+        if any(o is not c and o.start16 < c.end16 + 16 and o.end16 > c.start16 - 16
+               for o in stream.components):
+            raise RuntimeError(f"{case.name}: tag {tag} overlaps another component")
+        u, v, level, phase = reflection
+        echo = Component(c.start16, self.scene.amplitudes(u, v, level, phase), long=c.long,
+                         bits=c.bits, freq=c.freq)
+        start = c.start16 // 16
+        samples = stream.window([c, echo], start, (c.end16 - c.start16) // 16 + 1)
+        stream.add(echo)
+        for s, values in samples.items():
+            stream.samples[s] = [values[k // 2][k % 2] for k in range(12)]
+
+        # the solve applies the updates queued by then before it calibrates the phases
+        case.run_model(take)
+        ahead = copy.deepcopy(case.block.solver)
+        ahead.apply_updates()
+        pulses = top.pulse_products(case.sample, start, c.bits, c.long)
+        states = screen_states(pulses, case.block.regs.cfg("TAN_LIMIT"),
+                               case.block.pulse_filter(0, c.long))
+        right = direction_from(states, start, ahead.config, ahead.cal)
+        self.rights[tag] = right
+        for bit, value in self.readings:
+            wrong = direction_from(states, start, ahead.config, ahead.cal,
+                                   functools.partial(BitReadingSolver, bit=bit, value=value))
+            if wrong != right:
+                self.caught[(bit, value)].append(tag)
+
+    def check(self, reports):
+        same_as_model(self.case, reports, self.rights)
+        missing = [reading for reading in self.readings if not self.caught[reading]]
+        if missing:
+            raise RuntimeError(f"{self.case.name}: no report shows the phase bits {missing} "
+                               "read as constants in the unwrapping")
+        patched = [list(values) for values in self.case.stream.samples]
+        if self.case.stream.generate(len(patched)) != patched:
+            raise RuntimeError(f"{self.case.name}: the reflections change samples outside their "
+                               "replies")
+        for (bit, value), tags in self.caught.items():
+            self.case.notes.append(f"phase bit {bit} read as {value} in the unwrapping: seen in "
+                                   f"tags {tags}")
+
+
+def run_eco2_disable(avoid):
+    case = Case("eco2_disable", seed=2001, spacing=(5, 5), noise_bits=1,
+                revision=top.ELEMENT_DISABLE)
+    modelled = case.models(top.ELEMENT_DISABLE)
+    if modelled:
+        case.params[PARAM_EITHER_BOTH] = 1
+    scene = Scene(case.rng, cal_error=ELEMENT_FAULTS, elements=GRID, ref_mask=GRID_REF_MASK)
+    case.configure(scene, BASE_REGISTERS + [("N_MIN", 40)])
+    rng = case.rng
+    ledger = DisableLedger(case)
+    address = regmap.BY_NAME["ELEMENT_DISABLE"].offset
+
+    # A short reply whose element 5 also receives an echo over the late halves of the preamble
+    # pulses, which moves the arrival time through element 5's baselines only, then clean ones.
+    u, v = random_direction(rng, 0.6)
+    echo = case.reply(16 * 100 + 3, scene.amplitudes(u, v, 80), long=False, freq=0)
+    strength = [(0, 0)] * 5 + [(round(0.8 * echo.amps[5][0]), round(0.8 * echo.amps[5][1]))]
+    for k in range(4):
+        a, b = pulse_interval(echo, k)
+        case.stream.add(Component(a + 64, strength, end16=b, freq=0))
+    replies = [(echo, u, v)] + short_replies(case, scene, 1200, 6, spacing=1100, level=80)
+    case.generate(1200 + 1100 * 6 + 2400)
+
+    tag = 0
+    flag = 10
+    state = {"mask": 0}
+    at = 100 + 1024 + 16 + 200
+
+    def set_disable(value, **gates):
+        nonlocal flag
+        flag += 1
+        case.write("ELEMENT_DISABLE", value | 0xFFFF_FFC0, set_flag=flag, **gates)
+        case.read("ELEMENT_DISABLE", case.block.read(address), **gates)
+        state["mask"] = value
+        return flag
+
+    def next_at():
+        return max(at, case.sample_at(case.report_cycle(tag)) + 2)
+
+    # one reply for each setting, each written without COMMIT after the report before
+    masks = [0, 1 << 0, 1 << 1, 1 << 2, 1 << 3, 1 << 4, 1 << 5, 0b100001, 0b010010, 0b111111,
+             0b111110, 0]
+    for mask in masks:
+        gates = dict(wait_reports=tag)
+        if mask != state["mask"]:
+            case.report_cycle(tag)
+            gates["wait_flag"] = set_disable(mask, wait_reports=tag)
+        tag += 1
+        c, u, v = serving(replies, at, margin=60)
+        case.descriptor(tag, c, pos_expected=False, at=at, **gates)
+        _, right = ledger.reply(tag, c, mask)
+        at = next_at()
+        if mask == 0b111111 and right[:4] != (solver.DIR_UNSOLVED, 1, 0, 0):
+            raise RuntimeError(f"eco2_disable: every element disabled gives {right}")
+
+    # A write in mid-traffic: six descriptors wait in the queue and at the port, and the write
+    # lands midway between the solver's takes of the third and the fourth reply.
+    old, new = 0b000110, 0b011000
+    case.report_cycle(tag)
+    ready = set_disable(old, wait_reports=tag)
+    c, u, v = serving(replies, at + 60, margin=60)
+    at = max(at, case.sample_at(case.block.cycle) + 40)
+    group = []
+    for k in range(6):
+        tag += 1
+        group.append(case.descriptor(tag, c, pos_expected=False, at=at, wait_flag=ready))
+    takes = [case.dscs[i]["take"] + top.SERVICE_CYCLES[False] for i in group]
+    landing = (takes[2] + takes[3]) // 2
+    third = case.dscs[group[2]]
+    if min(abs(landing - t) for t in takes) < 100:
+        raise RuntimeError(f"eco2_disable: the mid-traffic write lands at {landing}, takes {takes}")
+    case.run_model(landing)
+    flag += 1
+    case.write("ELEMENT_DISABLE", new, wait_dsc=group[2] + 1,
+               delay=landing - third["accept"] - WRITE_CYCLES, set_flag=flag)
+    state["mask"] = new
+    states = ledger.states(c)
+    for k, i in enumerate(group):
+        mask = old if k < 3 else new
+        other = new if k < 3 else old
+        ledger.reply(case.dscs[i]["tag"], c, mask, states)
+        if k in (2, 3) and ledger.direction(states, c, mask) == ledger.direction(states, c, other):
+            raise RuntimeError(f"eco2_disable: reply {k + 1} of the group does not show the write")
+    at = next_at()
+
+    # Writes swept across the solver's take of a reply, one core cycle further each time. The
+    # report may carry the old or the new value, never a mix of their bits.
+    cycle = [0b000100, 0b001001, 0]
+    sweep = 24
+    mixes = 0
+    for k in range(sweep):
+        case.report_cycle(tag)
+        old, new = state["mask"], cycle[k % 3]
+        tag += 1
+        c, u, v = serving(replies, at, margin=60)
+        index = case.descriptor(tag, c, pos_expected=False, at=at, wait_reports=tag - 1)
+        delay = TAKE_CYCLES - WRITE_CYCLES - sweep // 2 + k
+        flag += 1
+        case.write("ELEMENT_DISABLE", new, wait_dsc=index + 1, delay=delay, set_flag=flag)
+        state["mask"] = new
+        states, first = ledger.reply(tag, c, new)
+        second = ledger.direction(states, c, old)
+        if first == second:
+            raise RuntimeError(f"eco2_disable: sweep reply {k} gives the same report for both values")
+        if modelled:
+            case.seconds[(tag, 0)] = immediate_report(tag, second)
+        differ = old ^ new
+        for bits in range(1, 1 << 6):
+            if bits & ~differ or bits == differ:
+                continue
+            mix = ledger.direction(states, c, old ^ bits)
+            if mix in (first, second):
+                raise RuntimeError(f"eco2_disable: a mix {old ^ bits:06b} of {old:06b} and "
+                                   f"{new:06b} is not seen")
+            mixes += 1
+        if bool(old) != bool(new):
+            for weights, degraded in ((old, new), (new, old)):
+                if ledger.direction(states, c, weights, degraded) in (first, second):
+                    raise RuntimeError(f"eco2_disable: weights from {weights:06b} with the degraded "
+                                       f"bit from {degraded:06b} are not seen")
+                mixes += 1
+        at = next_at()
+
+        # halfway, an overrun while elements are disabled, which keeps degraded low
+        if k == sweep // 2 + 1:
+            tag += 1
+            aged = [r[0] for r in replies if 2944 + 60 <= at - r[0].start16 // 16 <= 4000]
+            if not aged or not state["mask"]:
+                raise RuntimeError("eco2_disable: no reply old enough for an overrun")
+            case.descriptor(tag, aged[0], pos_expected=False, at=at, wait_reports=tag - 1,
+                            expect_overrun=True)
+            at = next_at()
+
+    reports = case.finish(expect_count=tag)
+    if modelled:
+        ledger.check(reports)
+    case.notes.append(f"{len(masks)} settings, a write in mid-traffic, {sweep} writes across a take "
+                      f"with {mixes} mixes of bits checked to differ")
+    return case, reports
+
+
+def baselines_of(element):
+    return [b for b, pair in enumerate(solver.PAIRS) if element in pair]
+
+
+def run_eco2_calibration(avoid):
+    case = Case("eco2_calibration", seed=2002, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 2),
+                pos_gap=(0, 2), revision=top.ELEMENT_DISABLE)
+    scene = Scene(case.rng, cal_error=[0.0, 0.12, -0.10, 0.15, -0.08, 0.05])
+    case.configure(scene, BASE_REGISTERS + [("CAL_GAIN", 1), ("WINDOW", 16384),
+                                            ("TIGHT_WINDOW", 1024)])
+    replies = short_replies(case, scene, 100, 10, spacing=1100, level=80)
+    case.generate(100 + 1100 * 10 + 400)
+    at = 100 + 1024 + 16 + 200
+    tag = 0
+    flag = 10
+
+    def tight_replies(count, wait_flag=0):
+        """Replies one after another, each validated inside the tight window. The
+        first waits for the flag of a register write, so that the write applies to it."""
+        nonlocal tag, at
+        first = tag + 1
+        for k in range(count):
+            tag += 1
+            at = max(at, case.sample_at(case.report_cycle(tag - 1)) + 2)
+            c, u, v = serving(replies, at, margin=60)
+            index = case.descriptor(tag, c, at=at, wait_reports=tag - 1,
+                                    wait_flag=wait_flag if k == 0 else 0)
+            case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
+        case.report_cycle(tag)
+        updated = [r["tag"] for r in case.block.reports if r["tag"] >= first and (r["word"] >> 51) & 1]
+        if len(updated) < count - 1:
+            raise RuntimeError(f"{case.name}: only tags {updated} of {first} to {tag} update")
+        read_offsets(case, tag)
+        return list(case.block.solver.cal)
+
+    def set_disable(value, **gates):
+        nonlocal flag
+        flag += 1
+        case.write("ELEMENT_DISABLE", value, set_flag=flag, **gates)
+        return flag
+
+    def check_kept(before, after, element):
+        if not case.models(top.ELEMENT_DISABLE):
+            return
+        kept = baselines_of(element)
+        moved = [b for b in range(15) if before[b] != after[b]]
+        if any(b in moved for b in kept) or len(moved) < 5:
+            raise RuntimeError(f"{case.name}: with element {element} disabled the offsets "
+                               f"{moved} moved")
+        case.notes.append(f"element {element} disabled: offsets {kept} kept, {moved} moved")
+
+    # updates on every baseline first, then with element 3 disabled
+    start = tight_replies(4)
+    case.report_cycle(tag)
+    written = set_disable(1 << 3, wait_reports=tag)
+    held = tight_replies(3, wait_flag=written)
+    check_kept(start, held, 3)
+
+    # A direction solved while element 3 is disabled waits for its position, the register moves
+    # on to element 5 meanwhile, and the update must still use the weights of its own reply.
+    tag += 1
+    at = max(at, case.sample_at(case.report_cycle(tag - 1)) + 2)
+    c, u, v = serving(replies, at, margin=60)
+    index = case.descriptor(tag, c, at=at, wait_reports=tag - 1)
+    accept = case.dscs[index]["accept"]
+    later = accept + TAKE_CYCLES + 140
+    case.run_model(later)
+    ready = set_disable(1 << 5, wait_dsc=index + 1, delay=later - accept - WRITE_CYCLES)
+    case.position(tag, scene.claimed(u, v), after_dsc=index, delay=later - accept + 300,
+                  wait_flag=ready)
+    case.report_cycle(tag)
+    slot = case.block.solver.queue[0][0] if case.block.solver.queue else None
+    if slot is None:
+        raise RuntimeError(f"{case.name}: the held reply is not validated inside the tight window")
+    own = copy.deepcopy(case.block.solver)
+    own.apply_updates()
+    mixed = copy.deepcopy(case.block.solver)
+    mixed.slot_weights[slot] = [1 if e else 0 for e in solver.enabled_baselines(1 << 5)]
+    mixed.apply_updates()
+    if own.cal == mixed.cal and case.models(top.ELEMENT_DISABLE):
+        raise RuntimeError(f"{case.name}: the held update gives the same offsets with the "
+                           "register's new value")
+    read_offsets(case, tag)
+    after_held = list(case.block.solver.cal)
+    check_kept(held, after_held, 3)
+
+    # then updates with element 5 disabled, and again with every element enabled
+    moved = tight_replies(2)
+    check_kept(after_held, moved, 5)
+    case.report_cycle(tag)
+    written = set_disable(0, wait_reports=tag)
+    final = tight_replies(2, wait_flag=written)
+    if all(final[b] == moved[b] for b in baselines_of(5)) and case.models(top.ELEMENT_DISABLE):
+        raise RuntimeError(f"{case.name}: element 5's offsets stay after it is enabled again")
+
+    reports = case.finish(expect_count=tag)
+    add_counter_reads(case, flag=250)
+    return case, reports
+
+
 RUNS = {
     "workload": run_workload,
     "phases": run_phases,
@@ -2257,6 +2786,11 @@ LATE_CHANGE_RUNS = {
     "eco1_workload": functools.partial(run_workload, revision=top.PULSE_WINDOW),
     "eco1_tables": functools.partial(run_tables, revision=top.PULSE_WINDOW),
     "eco1_window": run_eco1_window,
+    "eco2_workload": functools.partial(run_workload, revision=top.ELEMENT_DISABLE),
+    "eco2_ahb": functools.partial(run_ahb, revision=top.ELEMENT_DISABLE),
+    "eco2_tables": functools.partial(run_tables, revision=top.ELEMENT_DISABLE),
+    "eco2_disable": run_eco2_disable,
+    "eco2_calibration": run_eco2_calibration,
 }
 
 
