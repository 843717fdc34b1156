Descriptor flags in the model and the bench cases, with the flags run

--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -290,6 +290,14 @@
     if "eye_order" in PLANTS:
         per_eye.sort(key=lambda item: -item[0])
     descriptors = [d for _, group in per_eye for d in group]
+
+    # LAST and FIRST flags
+    groups = [group for _, group in per_eye] if "eye_flags" in PLANTS else [descriptors]
+    for group in groups:
+        if group:
+            group[-1].word |= 1 << 219
+            group[0].word |= 1 << 220
+
     kept = [eye for eye, _ in per_eye]
     return Triangle(number, descriptors, shared_entry(beats) if descriptors else None, kept)
 
@@ -547,6 +555,7 @@
     check.equal("no-region eye kept", triangle.kept, [1])
     check.equal("no-region eye first descriptor", (triangle.descriptors[0].eye, triangle.descriptors[0].region),
                 (1, 0))
+    check.equal("one descriptor, FIRST and LAST", field(triangle.descriptors[0].word, 219, 37), 3)
     triangle = process_triangle(triangle_beats(outside, outside, zeros), [right, right])
     check.equal("no eye covered", (triangle.kept, triangle.shared), ([], None))
 
@@ -562,6 +571,7 @@
     triangle = process_triangle(triangle_beats(spread, inside, zeros), [right, right])
     check.equal("descriptor order", [(d.eye, d.region) for d in triangle.descriptors],
                 [(0, 0), (0, 1), (0, 2), (0, 3), (0, 4), (0, 6), (1, 0)])
+    check.equal("flags of both eyes", [field(d.word, 219, 37) for d in triangle.descriptors], [2, 0, 0, 0, 0, 0, 1])
 
     # planes: z = 1 + x + 2y and 1/w = 0.5, region origin at pixel 8 with scale 2
     verts = [(px(4), px(4), fp(1.0 + 4 + 8), fp(0.5)), (px(12), px(4), fp(1.0 + 12 + 8), fp(0.5)),
@@ -730,7 +740,7 @@
         PLANTS.add(arguments[arguments.index("--plant") + 1])
     if "--self-test" in arguments:
         return 0 if self_test() else 1
-    print("usage: tsu_model.py --self-test [--plant bbox|rounded_det|eye_order]")
+    print("usage: tsu_model.py --self-test [--plant bbox|rounded_det|eye_order|eye_flags]")
     return 2
 
 
--- a/tests/gen_bench_cases.py
+++ b/tests/gen_bench_cases.py
@@ -1081,9 +1081,99 @@
     run.write()
 
 
+def eye_block(run, eye, col, row):
+    """A triangle over the four regions that meet at edge (col, row) in one eye; the other eye has zero area."""
+    x = run.sets[eye].cols[col] / 16
+    y = run.sets[eye].rows[row] / 16
+    kept = [run.vertex(x - 120, y - 120), run.vertex(x + 200, y - 100), run.vertex(x - 90, y + 210)]
+    flat = [run.vertex(x, y), run.vertex(x + 10, y + 10), run.vertex(x + 20, y + 20)]
+    return run.triangle(*(kept, flat) if eye == 0 else (flat, kept))
+
+
+def no_region(run):
+    """A triangle outside the view in both eyes, which is dropped."""
+    outside = [run.vertex(-20, 10), run.vertex(-10, 10), run.vertex(-10, 20)]
+    return run.triangle(outside, outside)
+
+
+def flags_shape(run, kind):
+    """A triangle with 2 or 8 descriptors (kinds 0, 1), 1 or 4 of eye 0 or eye 1 alone (2 to 5), or none (6)."""
+    col, row = run.rng.choice([1, 2]), run.rng.choice([1, 2])
+    if kind == 0:
+        return run.one_region_triangle()
+    if kind == 1:
+        return block_triangle(run, col, row)
+    if kind in (2, 3):
+        return eye_only(run, kind - 2)
+    if kind in (4, 5):
+        return eye_block(run, kind - 4, col, row)
+    return no_region(run)
+
+
+def flags_restart(run):
+    """After a core reset: a triangle dropped for want of a set, the commit applied again, then one-eye triangles."""
+    run.op(OP_WAIT_RESET)
+    run.after_core_reset()
+    _, dropped = run.one_region_triangle()
+    assert not dropped.descriptors
+    recommit(run)
+    eye_only(run, 1)
+    eye_block(run, 1, 2, 1)
+    eye_only(run, 0)
+    run.op(OP_WAIT_IDLE)
+
+
+def gen_flags():
+    run = Run("flags", 12)
+    start(run)
+    run.reader(0, 2)
+
+    # Back to back, so that triangles are accepted while the descriptors of the one before still
+    # leave. Every pattern follows every other, dropped ones included.
+    kinds = list(range(7))
+    for first in kinds:
+        for second in kinds:
+            flags_shape(run, first)
+            flags_shape(run, second)
+    for _ in range(10):
+        run.one_region_triangle()
+    run.op(OP_WAIT_IDLE)
+    run.check_errors()
+
+    # core reset after the first descriptor of a triangle
+    for stage, eye in ((40, None), (41, 1), (45, None), (40, 0)):
+        run.one_region_triangle()
+        run.core_reset(kind=3, stage=stage)
+        if eye is None:
+            _, cut = block_triangle(run, 1, 1)
+        else:
+            _, cut = eye_block(run, eye, 1, 1)
+        assert len(cut.descriptors) > 2
+        flags_restart(run)
+
+    # core reset after a triangle is accepted, while the one before has descriptors still to leave
+    for stage, eye in ((4, None), (8, None), (8, 1)):
+        if eye is None:
+            run.one_region_triangle()
+        else:
+            eye_block(run, eye, 2, 2)
+        run.core_reset(kind=3, stage=stage)
+        run.one_region_triangle()
+        flags_restart(run)
+
+    # random gaps and slow readers
+    run.stream(30)
+    run.reader(0, 12, stall=10)
+    for _ in range(60):
+        flags_shape(run, run.rng.randrange(7))
+    run.op(OP_WAIT_IDLE)
+    run.check_errors()
+    run.write()
+
+
 def main():
     for generate in (gen_workload, gen_regions, gen_reads, gen_alloc, gen_resets, gen_apb_phases, gen_frames,
-                     gen_degenerate, gen_apb, gen_tokens, gen_reset_min):
+                     gen_degenerate, gen_apb, gen_tokens, gen_reset_min, gen_flags):
         generate()
 
 
