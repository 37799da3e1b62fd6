--- a/model/gunnison_model.py
+++ b/model/gunnison_model.py
@@ -152,6 +152,17 @@
     return [label_word([int(s) for s in row], enable, threshold) for row in np.stack(columns, axis=1)]
 
 
+def rejected(labels):
+    return sum(label >> 3 & 1 for label in labels) & 0xFFFFFFFF
+
+
+def reject_count(banks, pixels, thresholds, enable=ALL_CLASSES):
+    # one THRESHOLD for each label, in stream order
+    columns = np.stack([block_scores(bank, pixels)[0] for bank in banks], axis=1)
+    return rejected(label_word([int(s) for s in row], enable, threshold)
+                    for row, threshold in zip(columns, thresholds))
+
+
 # training bank
 
 def local_accumulate(bank, pixel):
@@ -372,6 +383,13 @@
     check(label_word([-0x500] * 8, threshold=0xFFFFFFFA) == 0xFFFFFFB8, "negative score and threshold")
     check(label_word(scores, enable=0) == 0x7FFFFFF8, "no class enabled")
 
+    # reject count over a threshold sequence; label scores 30 and 120
+    banks = [diagonal_bank([256] * BANDS)]
+    pixels = [[16] * BANDS] * 2 + [[32] * BANDS] * 2
+    thresholds = [29, 30, 120, 0xFFFFFFFF]
+    check(reject_count(banks, pixels, thresholds) == 2, "reject count over a threshold sequence")
+    check(reject_count(banks, pixels, thresholds, enable=0) == 4, "reject count with no class enabled")
+
 
 def vector_agreement(check, banks, pixels):
     for c, bank in enumerate(banks):
@@ -439,6 +457,11 @@
     check(result == factor_model.RESULT_DONE, "factor result of train_bank.hex")
     check(factor_image(factors) == read_hex("factor_expected.hex"), "factor_expected.hex against factor_model")
 
+    for threshold, enable, first, count, rejects in np.array(read_hex("reject_count.hex")).reshape(-1, 5):
+        chosen = pixels[first:first + count]
+        check(len(chosen) == count and reject_count(banks, chosen, [int(threshold)] * count, int(enable)) == rejects,
+              f"reject_count.hex segment from pixel {first} against the model")
+
 
 def main():
     check = Check()
--- /dev/null
+++ b/model/make_reject_case.py
@@ -0,0 +1,60 @@
+#!/usr/bin/env python3
+import argparse
+import pathlib
+import sys
+
+import numpy as np
+
+import gunnison_model as model
+
+# first pixel of pixels.hex, pixel count, class mask (None for every class),
+# and the quantile of the segment's label scores taken as THRESHOLD (None for
+# the reset value)
+SEGMENTS = (
+    (0, 12, None, 0.5),
+    (12, 16, None, 0.25),
+    (28, 12, None, 0.75),
+    (40, 2, 0, None),
+    (42, 16, 0x2D, 0.5),
+)
+
+
+def read_hex(path):
+    return [int(line, 16) for line in path.read_text().split()]
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases"))
+    arguments = parser.parse_args()
+    cases = arguments.cases
+
+    words = read_hex(cases / "factor_banks.hex")
+    banks = [words[c * model.BANK_WORDS:(c + 1) * model.BANK_WORDS] for c in range(len(words) // model.BANK_WORDS)]
+    pixels = np.array(read_hex(cases / "pixels.hex")).reshape(-1, model.BANDS) & 0xFFF
+    everything = (1 << len(banks)) - 1
+
+    rows = []
+    total = 0
+    for first, count, enable, quantile in SEGMENTS:
+        enable = everything if enable is None else enable & everything
+        chosen = pixels[first:first + count]
+        if quantile is None:
+            threshold = model.THRESHOLD_OFF
+        else:
+            # a threshold equal to one label score, so that label is not rejected
+            scores = sorted(model.signed(word >> 4, 28) for word in model.classify(banks, chosen, enable))
+            threshold = scores[int(quantile * count)] & 0xFFFFFFFF
+        rejects = model.reject_count(banks, chosen, [threshold] * count, enable)
+        rows += [threshold, enable, first, count, rejects]
+        total += rejects
+        print(f"pixels {first} to {first + count - 1}, mask {enable:#04x}, threshold {model.signed(threshold, 32)}, "
+              f"{rejects} of {count} rejected")
+
+    (cases / "reject_count.hex").write_text("".join(f"{word:08x}\n" for word in rows))
+    print(f"{sum(segment[1] for segment in SEGMENTS)} labels, {total} rejected")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
