--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -17,7 +17,7 @@
     "cfgb": dict(ratio=1, res_thresh=200, amp_min=24),
 }
 
-CASES = [("s43", "cfga"), ("s54", "cfgb"), ("s43", "cfgb"), ("s54", "cfga")]
+CASES = [("s43", "cfga"), ("s54", "cfgb"), ("s43", "cfgb"), ("s54", "cfga"), ("bright", "cfga")]
 
 
 class Layer:
@@ -122,8 +122,9 @@
     layers = build_layers(random, scene)
     depth1, reflectance1 = render(layers, 0)
     depth2, reflectance2 = render(layers, 1)
-    f1 = measure(random, np.clip(depth1, 0.01, 0.9999), reflectance1, m, scene["corrupted_f1"])
-    f2 = measure(random, np.clip(depth2, 0.01, 0.9999), reflectance2, n, scene["corrupted_f2"])
+    gain = scene.get("gain", 1.0)
+    f1 = measure(random, np.clip(depth1, 0.01, 0.9999), gain * reflectance1, m, scene["corrupted_f1"])
+    f2 = measure(random, np.clip(depth2, 0.01, 0.9999), gain * reflectance2, n, scene["corrupted_f2"])
     return f1, f2
 
 
@@ -134,6 +135,11 @@
     "s54": dict(seed=5404, ratio=1, global_motion=(-1, 1),
                 object_motions=[(-1, 4), (0, 3), (1, 2), (-2, 1), (-1, 0)],
                 fast_motion=(3, -1), dark_motion=(0, 2), corrupted_f1=0.027, corrupted_f2=0.05),
+    # Four times the light saturates about a quarter of the pixels, and many random phases make
+    # tries fail at a high intensity.
+    "bright": dict(seed=4305, ratio=0, global_motion=(0, 2),
+                   object_motions=[(1, 3), (-1, -1), (0, -2), (2, 2), (1, -3)],
+                   fast_motion=(-2, 6), dark_motion=(1, 1), corrupted_f1=0.2, corrupted_f2=0.25, gain=4.0),
 }
 
 
@@ -152,11 +158,15 @@
     parser = argparse.ArgumentParser(description="Write the scene and expected-output files.")
     parser.add_argument("--out", default=Path(__file__).resolve().parent.parent / "tests" / "cases", type=Path)
     parser.add_argument("--search-x", type=int, default=3, choices=range(3, 7))
+    parser.add_argument("--scene", choices=sorted(SCENES),
+                        help="write only this scene's two input files and print its statistics")
     arguments = parser.parse_args()
     arguments.out.mkdir(parents=True, exist_ok=True)
 
     frames = {}
     for name, scene in SCENES.items():
+        if arguments.scene and name != arguments.scene:
+            continue
         start = time.perf_counter()
         f1, f2 = make_scene(scene)
         frames[name] = (f1, f2)
@@ -166,11 +176,14 @@
 
     print("case        first  retried  failed  pickB  vectors  model_s")
     for name, config in CASES:
+        if name not in frames:
+            continue
         (f1_phase, f1_amp), (f2_phase, f2_amp) = frames[name]
         start = time.perf_counter()
         result = model.run_frame(f1_phase, f1_amp, f2_phase, f2_amp, search_x=arguments.search_x, **CONFIGS[config])
         elapsed = time.perf_counter() - start
-        model.write_words(arguments.out / f"{name}_{config}.hex", model.pack_output(result["dist"], result["conf"]))
+        if not arguments.scene:
+            model.write_words(arguments.out / f"{name}_{config}.hex", model.pack_output(result["dist"], result["conf"]))
         figures = statistics(result)
         print(f"{name}_{config}  {figures['first']:6.1%}  {figures['retried']:7.1%}  {figures['failed']:6.1%}"
               f"  {figures['pick_b']:5.1%}  {figures['vectors']:7d}  {elapsed:7.2f}")
--- a/model/puw_model.py
+++ b/model/puw_model.py
@@ -159,7 +159,7 @@
 
     # Confidence, from the second-frequency sample of the chosen try
     sample = np.where(retried, second_intensity, first_intensity)
-    amplitude_code = np.where(sample < amp_min, 0, sample >> 3)
+    amplitude_code = np.where(~chosen.passed | (sample < amp_min), 0, sample >> 3)
     conf = (chosen.passed.astype(np.int64) << 7) | (retried.astype(np.int64) << 6) \
         | (pick_b.astype(np.int64) << 5) | amplitude_code
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -94,22 +94,53 @@
 
 
 def test_confidence_bits():
+    # The largest RES_THRESH passes every try, so the intensity alone sets bits 4:0.
     random = np.random.default_rng(2)
     shape = (model.HEIGHT, model.WIDTH)
     phase = random.integers(0, 4096, shape)
     amp = np.full(shape, 100)
     amp[0, 0] = 60
-    dist, conf = model.process_frame(phase, amp, phase, amp, ratio=0, res_thresh=256, amp_min=16)
+    dist, conf = model.process_frame(phase, amp, phase, amp, ratio=0, res_thresh=0x1FFFF, amp_min=16)
     # Intensity 25 gives 25 >> 3 = 3. At (0, 0) both frames match and 15 is below AMP_MIN.
+    assert (conf >> 7 == 1).all()
     assert (conf[1:, :] & 0x1F == 3).all()
     assert conf[0, 0] & 0x1F == 0
 
     # The field follows the second-frequency sample, not the first frequency
     second_amp = np.full(shape, 200)
-    dist, conf = model.process_frame(phase, amp, phase, second_amp, ratio=0, res_thresh=256, amp_min=16)
+    dist, conf = model.process_frame(phase, amp, phase, second_amp, ratio=0, res_thresh=0x1FFFF, amp_min=16)
     assert (conf & 0x1F == 6).all()
 
 
+def test_confidence_of_failed_try():
+    # First frequency at phase 0, second at 4092 on even columns and 4095 on odd ones, intensity 200
+    # everywhere. Pair (1, 0) is best on both and leaves |12288 - 16368| = 4080 on even columns and
+    # |12288 - 16380| = 4092 on odd ones. All lanes tie, so from block (1, 1) on the first try reads
+    # column c - 3 (lane 0) and the retry column c - 2 (lane 1). A pixel in an even column fails its
+    # first try and retries on an even column, one in an odd column reads an even column at once.
+    # Both end at distance (12288 + 16368) >> 2 = 7164, and every neighbour votes for it.
+    shape = (model.HEIGHT, model.WIDTH)
+    first_phase = np.zeros(shape, dtype=np.int64)
+    second_phase = np.where(np.arange(model.WIDTH) % 2 == 0, 4092, 4095) * np.ones(shape, dtype=np.int64)
+    amp = np.full(shape, 800)
+    inside = (slice(4, None), slice(8, None))
+    even = (slice(4, None), slice(8, None, 2))
+    odd = (slice(4, None), slice(9, None, 2))
+
+    # At RES_THRESH 4080 every chosen try passes and bits 4:0 give 200 >> 3 = 25.
+    dist, conf = model.process_frame(first_phase, amp, second_phase, amp, ratio=0, res_thresh=4080, amp_min=16)
+    assert (dist[inside] == 7164).all()
+    assert (conf[even] == 0xD9).all()
+    assert (conf[odd] == 0x99).all()
+
+    # One below, both tries fail. Even columns still take the retry (4080 < 4092), and bits 4:0 read 0
+    # although the intensity is far above AMP_MIN.
+    dist, conf = model.process_frame(first_phase, amp, second_phase, amp, ratio=0, res_thresh=4079, amp_min=16)
+    assert (dist[inside] == 7164).all()
+    assert (conf[even] == 0x40).all()
+    assert (conf[odd] == 0x00).all()
+
+
 def main():
     tests = [value for name, value in globals().items() if name.startswith("test_")]
     failures = 0
