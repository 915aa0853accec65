--- a/model/utx.py
+++ b/model/utx.py
@@ -85,6 +85,11 @@
     records: list
     beats:   list
 
+    @property
+    def extra_passes(self):
+        # CNT_EXTRA_PASSES at the end of the run, wrapping as the counter does
+        return sum(beat.passes - 1 for beat in self.beats) & 0xFFFFFFFF
+
 
 # --------------------------------------------------------------
 # Unit split
@@ -463,6 +468,7 @@
     return {
         "beats":     len(passes),
         "passes":    total,
+        "extra":     total - len(passes),
         "histogram": dict(sorted(histogram.items())),
         "mean":      total / len(passes) if passes else 0.0,
         "worst":     max(passes, default=0),
@@ -474,4 +480,5 @@
     spread = " ".join(f"{passes}:{count}"
                       for passes, count in report["histogram"].items())
     return (f"{name:<13} beats {report['beats']:>5}  passes {report['passes']:>5}"
-            f"  mean {report['mean']:.3f}  worst {report['worst']}  [{spread}]")
+            f"  extra {report['extra']:>5}  mean {report['mean']:.3f}  worst {report['worst']}"
+            f"  [{spread}]")
--- a/model/cases.py
+++ b/model/cases.py
@@ -611,6 +611,15 @@
             raise RuntimeError(f"workload: beat {index} gives no byte of its own")
 
 
+def check_utf16_ascii(beats, result):
+    # The input estimate is exact here, one pass for every 32 kept bytes.
+    for index, (beat, beat_result) in enumerate(zip(beats, result.beats)):
+        estimate = max(1, -(-len(beat.data) // 32))
+        if beat_result.passes != estimate:
+            raise RuntimeError(f"utf16_ascii: beat {index} takes {beat_result.passes} passes, "
+                               f"estimate {estimate}")
+
+
 def table_sets_hit(result, table):
     sets = set()
     for beat in result.beats:
@@ -634,6 +643,8 @@
         result = write_run(directory, name, beats)
         if name == "workload":
             check_workload(result)
+        if name == "utf16_ascii":
+            check_utf16_ascii(beats, result)
         results[name] = result
         if not quiet:
             line = utx.format_pass_report(name, result)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -494,6 +494,8 @@
         report = utx.pass_report(result)
         self.assertEqual(report["histogram"], {1: 1, 2: 1})
         self.assertEqual(report["passes"], 3)
+        self.assertEqual(report["extra"], 1)
+        self.assertEqual(result.extra_passes, 1)
         self.assertEqual(utx.pass_report(result, window=8)["worst"], 8)
 
 
@@ -557,6 +559,18 @@
                         for beat in result.beats]
             self.assertEqual(words[:-1], expected)
 
+    def test_extra_passes(self):
+        # Peak-eligible text adds no extra pass, and UTF-16LE ASCII one for
+        # every 32 kept bytes after the first.
+        beats = cases.run_workload(random.Random(1))
+        self.assertEqual(utx.run(beats).extra_passes, 0)
+        beats = cases.run_utf16_ascii(random.Random(2))
+        result = utx.run(beats)
+        cases.check_utf16_ascii(beats, result)
+        halves = sum(max(1, -(-len(beat.data) // 32)) - 1 for beat in beats)
+        self.assertEqual(result.extra_passes, halves)
+        self.assertGreater(halves, 0)
+
     def test_workload(self):
         beats = cases.run_workload(random.Random(1))
         result = utx.run(beats)
