--- a/model/gunnison_model.py
+++ b/model/gunnison_model.py
@@ -163,6 +163,93 @@
                     for row, threshold in zip(columns, thresholds))
 
 
+# registers: ID and the three counters (ECO 2: a read of LABEL_COUNT or REJECT_COUNT clears it, revision 3)
+
+ID_NAME = 0x474D
+REVISION = 3
+ADDR_ID = 0x00
+ADDR_DROP_COUNT = 0x06
+ADDR_LABEL_COUNT = 0x07
+ADDR_REJECT_COUNT = 0x0A
+CLEARED_BY_READ = (ADDR_LABEL_COUNT, ADDR_REJECT_COUNT)
+DROP_MAX = 0xFFFF
+COUNT_MASK = 0xFFFFFFFF
+
+
+def id_value(num_classes=NUM_CLASSES):
+    return ID_NAME << 16 | num_classes << 8 | REVISION
+
+
+class Counters:
+    """DROP_COUNT, LABEL_COUNT and REJECT_COUNT, one clk cycle at a time.
+
+    A register access is performed in one cycle. A read returns the count as it stood before that cycle. A write
+    clears the counter it names, and so does a read of LABEL_COUNT or REJECT_COUNT; an event in the same cycle is
+    counted after the clear, so the counter then holds 1. DROP_COUNT stops at 0xFFFF, and the other two wrap."""
+
+    def __init__(self):
+        self.value = {}
+        self.reset()
+
+    def reset(self):
+        # a core reset
+        self.value = {ADDR_DROP_COUNT: 0, ADDR_LABEL_COUNT: 0, ADDR_REJECT_COUNT: 0}
+
+    def cycle(self, label=None, drop=False, access=None):
+        """One cycle: the label word counted in it, if any, a dropped training pixel, and an access (write, address).
+        Returns the value that a read returns, else None."""
+        data = None
+        cleared = None
+        if access is not None:
+            write, address = access
+            if address != ADDR_ID and address not in self.value:
+                raise ValueError(f"the model holds ID and the counters, not register {address:#04x}")
+            if not write:
+                data = id_value() if address == ADDR_ID else self.value[address]
+            if address in self.value and (write or address in CLEARED_BY_READ):
+                cleared = address
+        events = {ADDR_DROP_COUNT: int(drop), ADDR_LABEL_COUNT: int(label is not None),
+                  ADDR_REJECT_COUNT: int(label is not None and label >> 3 & 1)}
+        for address, event in events.items():
+            if address == cleared:
+                self.value[address] = event
+            elif address == ADDR_DROP_COUNT:
+                self.value[address] = min(self.value[address] + event, DROP_MAX)
+            else:
+                self.value[address] = (self.value[address] + event) & COUNT_MASK
+        return data
+
+
+# a register script, as in read_clear.hex: steps of five words, an operation and four arguments
+OP_STREAM = 1  # first pixel, pixel count, THRESHOLD, class mask: the labels of those pixels
+OP_DROP = 2  # number of training pixels dropped with CTRL.TRAIN low
+OP_READ = 3  # address, and the value that the read returns
+OP_WRITE = 4  # address, written with 0
+STEP_WORDS = 5
+
+
+def run_script(banks, pixels, steps):
+    """Replays the steps from a core reset, each after the labels of the one before, and returns them with the value
+    of each read filled in."""
+    counters = Counters()
+    done = []
+    for op, a, b, c, d in steps:
+        if op == OP_STREAM:
+            for word in classify(banks, pixels[a:a + b], d, c):
+                counters.cycle(label=word)
+        elif op == OP_DROP:
+            for _ in range(a):
+                counters.cycle(drop=True)
+        elif op == OP_READ:
+            b = counters.cycle(access=(False, a))
+        elif op == OP_WRITE:
+            counters.cycle(access=(True, a))
+        else:
+            raise ValueError(f"unknown operation {op}")
+        done.append((op, a, b, c, d))
+    return done
+
+
 # training bank
 
 def local_accumulate(bank, pixel):
@@ -391,6 +478,58 @@
     check(reject_count(banks, pixels, thresholds, enable=0) == 4, "reject count with no class enabled")
 
 
+
+def counter_answers(check):
+    rejected_label = 1 << 3
+    check(id_value(6) == 0x474D0603, "ID revision 3")
+
+    counters = Counters()
+    for word in (0x10, rejected_label, 0x20):
+        counters.cycle(label=word)
+    check(counters.cycle(access=(False, ADDR_LABEL_COUNT)) == 3, "LABEL_COUNT read")
+    check(counters.cycle(access=(False, ADDR_LABEL_COUNT)) == 0, "LABEL_COUNT cleared by its read")
+    check(counters.cycle(access=(False, ADDR_REJECT_COUNT)) == 1, "REJECT_COUNT kept by a read of LABEL_COUNT")
+    counters.cycle(label=rejected_label)
+    check(counters.cycle(label=rejected_label, access=(False, ADDR_REJECT_COUNT)) == 1,
+          "a read in the cycle of a label returns the count before it")
+    check(counters.value[ADDR_REJECT_COUNT] == 1 and counters.value[ADDR_LABEL_COUNT] == 2,
+          "the label in the cycle of a read is counted after the clear")
+    counters.cycle(label=0x10, access=(True, ADDR_LABEL_COUNT))
+    check(counters.value[ADDR_LABEL_COUNT] == 1, "a write in the cycle of a label")
+
+    for _ in range(2):
+        counters.cycle(drop=True)
+    check([counters.cycle(access=(False, ADDR_DROP_COUNT)) for _ in range(2)] == [2, 2], "a read leaves DROP_COUNT")
+    counters.cycle(drop=True, access=(True, ADDR_DROP_COUNT))
+    check(counters.value[ADDR_DROP_COUNT] == 1, "DROP_COUNT cleared by a write in the cycle of a drop")
+    counters.value[ADDR_DROP_COUNT] = DROP_MAX - 1
+    for _ in range(3):
+        counters.cycle(drop=True)
+    check(counters.value[ADDR_DROP_COUNT] == DROP_MAX, "DROP_COUNT stops at 0xFFFF")
+    counters.value[ADDR_LABEL_COUNT] = COUNT_MASK
+    counters.cycle(label=0x10)
+    check(counters.cycle(access=(False, ADDR_LABEL_COUNT)) == 0, "LABEL_COUNT wraps")
+    counters.reset()
+    check(list(counters.value.values()) == [0, 0, 0], "a core reset clears the counters")
+
+    # every label is returned by exactly one read, wherever the reads fall
+    random = np.random.RandomState(11)
+    counters = Counters()
+    labels = rejects = 0
+    returned = {ADDR_LABEL_COUNT: 0, ADDR_REJECT_COUNT: 0}
+    for _ in range(5000):
+        label = [None, 0x10, rejected_label][random.randint(3)]
+        labels += label is not None
+        rejects += label == rejected_label
+        access = (False, list(returned)[random.randint(2)]) if random.randint(4) == 0 else None
+        data = counters.cycle(label=label, access=access)
+        if data is not None:
+            returned[access[1]] += data
+    for address in list(returned):
+        returned[address] += counters.cycle(access=(False, address))
+    check(returned == {ADDR_LABEL_COUNT: labels, ADDR_REJECT_COUNT: rejects}, "reads return every label once")
+
+
 def vector_agreement(check, banks, pixels):
     for c, bank in enumerate(banks):
         vector = block_scores(bank, pixels)[0]
@@ -462,10 +601,15 @@
         check(len(chosen) == count and reject_count(banks, chosen, [int(threshold)] * count, int(enable)) == rejects,
               f"reject_count.hex segment from pixel {first} against the model")
 
+    steps = [tuple(int(word) for word in step) for step in np.array(read_hex("read_clear.hex")).reshape(-1, STEP_WORDS)]
+    for number, (step, replayed) in enumerate(zip(steps, run_script(banks, pixels, steps))):
+        check(step == replayed, f"read_clear.hex step {number} against the model")
+
 
 def main():
     check = Check()
     known_answers(check)
+    counter_answers(check)
 
     classes = scene()
     scene_limits(check, classes)
--- /dev/null
+++ b/model/make_read_clear_case.py
@@ -0,0 +1,73 @@
+#!/usr/bin/env python3
+"""Writes read_clear.hex for ECO 2 from the patched model: a register script of label segments of pixels.hex,
+dropped training pixels, reads and writes, with the value that the model gives each read. The testbench run
+read_clear plays it from a core reset, each step after the labels of the one before."""
+import sys
+
+import gunnison_model as model
+from make_reject_case import cases_argument, load_scene, segment_threshold
+
+LABEL = model.ADDR_LABEL_COUNT
+REJECT = model.ADDR_REJECT_COUNT
+DROP = model.ADDR_DROP_COUNT
+
+# ("stream", first pixel, pixel count, class mask or None for every class, quantile of the segment's label scores
+# taken as THRESHOLD), ("drop", training pixels), ("read", address), ("write", address)
+STEPS = (
+    ("read", LABEL), ("read", REJECT),
+    ("stream", 0, 10, None, 0.5),
+    ("read", LABEL), ("read", REJECT),
+    # a second read with no label between
+    ("read", LABEL), ("read", REJECT),
+    ("stream", 10, 12, 0x2D, 0.25),
+    ("read", REJECT), ("read", LABEL),
+    ("stream", 22, 8, None, 0.75),
+    ("read", LABEL),
+    ("stream", 30, 6, None, 0.5),
+    # a write after a read clears the labels since the read; REJECT_COUNT, unread, keeps both segments
+    ("write", LABEL), ("read", LABEL), ("read", REJECT),
+    # a read leaves DROP_COUNT
+    ("drop", 3), ("read", DROP), ("read", DROP),
+    ("stream", 36, 8, None, 0.25),
+    ("read", model.ADDR_ID),
+    ("write", REJECT), ("read", REJECT), ("read", LABEL),
+    ("write", DROP), ("read", DROP),
+    ("stream", 44, 10, None, 0.5),
+    ("read", LABEL), ("read", REJECT), ("read", LABEL), ("read", REJECT),
+)
+
+
+def main():
+    cases = cases_argument()
+    banks, pixels, everything = load_scene(cases)
+
+    steps = []
+    for kind, *arguments in STEPS:
+        if kind == "stream":
+            first, count, enable, quantile = arguments
+            enable = everything if enable is None else enable & everything
+            threshold = segment_threshold(banks, pixels[first:first + count], enable, quantile)
+            steps.append((model.OP_STREAM, first, count, threshold, enable))
+        elif kind == "drop":
+            steps.append((model.OP_DROP, arguments[0], 0, 0, 0))
+        else:
+            steps.append((model.OP_READ if kind == "read" else model.OP_WRITE, arguments[0], 0, 0, 0))
+    steps = model.run_script(banks, pixels, steps)
+
+    for op, a, b, c, d in steps:
+        if op == model.OP_STREAM:
+            rejects = model.rejected(model.classify(banks, pixels[a:a + b], d, c))
+            print(f"pixels {a} to {a + b - 1}, mask {d:#04x}, threshold {model.signed(c, 32)}, {rejects} of {b} rejected")
+        elif op == model.OP_DROP:
+            print(f"{a} training pixels dropped")
+        elif op == model.OP_READ:
+            print(f"read {a:#04x} returns {b:#x}")
+        else:
+            print(f"write {a:#04x}")
+    (cases / "read_clear.hex").write_text("".join(f"{word:08x}\n" for step in steps for word in step))
+    print(f"{len(steps)} steps")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/make_reject_case.py
+++ b/model/make_reject_case.py
@@ -23,28 +23,38 @@
     return [int(line, 16) for line in path.read_text().split()]
 
 
-def main():
-    parser = argparse.ArgumentParser()
-    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases"))
-    arguments = parser.parse_args()
-    cases = arguments.cases
-
+def load_scene(cases):
+    # the committed factor banks and scoring pixels, and the mask of every class
     words = read_hex(cases / "factor_banks.hex")
     banks = [words[c * model.BANK_WORDS:(c + 1) * model.BANK_WORDS] for c in range(len(words) // model.BANK_WORDS)]
     pixels = np.array(read_hex(cases / "pixels.hex")).reshape(-1, model.BANDS) & 0xFFF
-    everything = (1 << len(banks)) - 1
+    return banks, pixels, (1 << len(banks)) - 1
+
+
+def segment_threshold(banks, chosen, enable, quantile):
+    if quantile is None:
+        return model.THRESHOLD_OFF
+    # a threshold equal to one label score, so that label is not rejected
+    scores = sorted(model.signed(word >> 4, 28) for word in model.classify(banks, chosen, enable))
+    return scores[int(quantile * len(chosen))] & 0xFFFFFFFF
+
+
+def cases_argument():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases"))
+    return parser.parse_args().cases
+
+
+def main():
+    cases = cases_argument()
+    banks, pixels, everything = load_scene(cases)
 
     rows = []
     total = 0
     for first, count, enable, quantile in SEGMENTS:
         enable = everything if enable is None else enable & everything
         chosen = pixels[first:first + count]
-        if quantile is None:
-            threshold = model.THRESHOLD_OFF
-        else:
-            # a threshold equal to one label score, so that label is not rejected
-            scores = sorted(model.signed(word >> 4, 28) for word in model.classify(banks, chosen, enable))
-            threshold = scores[int(quantile * count)] & 0xFFFFFFFF
+        threshold = segment_threshold(banks, chosen, enable, quantile)
         rejects = model.reject_count(banks, chosen, [threshold] * count, enable)
         rows += [threshold, enable, first, count, rejects]
         total += rejects
