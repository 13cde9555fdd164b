diff --git a/model/gen_cases.py b/model/gen_cases.py
index de39654..a139bdf 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -58,6 +58,9 @@ def peak_bin(estimate):
     return max(range(lwr.BINS), key=lambda n: (estimate[n], -n))
 
 
+SHIFT_SCENE = lwr.Scene(background=200, noise_bits=4, targets=[(700, 300), (1400, 120)])
+
+
 @dataclass
 class Case:
     records: int
@@ -76,6 +79,11 @@ def case_plan():
         "saturate": Case(2, lwr.Scene(background=200, noise_bits=4, targets=[(800, 2000)]), 0),
         "quiet": Case(1, lwr.Scene(background=0), 8),
         "drops": Case(6, workload, 7),
+        # One scene at the smallest, the largest and the reset value of SHIFT, for the bench's
+        # changes of SHIFT between records and its record after a reset of the register side.
+        "shift0": Case(1, SHIFT_SCENE, 0),
+        "shift31": Case(1, SHIFT_SCENE, lwr.SHIFT_MAX),
+        "shift8": Case(1, SHIFT_SCENE, lwr.SHIFT_RESET),
     }
 
 
@@ -98,7 +106,25 @@ def check_far(records, case, table, kernel):
     require(records[0].words == expected.words, "far differs from the periodic result")
 
 
+def check_headers(plan, results):
+    """Every header carries its case's SHIFT in [6:2] and 0 in [7]."""
+    for name, case in plan.items():
+        for record in results[name]:
+            field = (record.words[0] >> 2) & 0x3F
+            require(field == case.shift, f"{name} record {record.number}: header bits [7:2] are {field},"
+                                         f" the shift is {case.shift}")
+
+
+def check_shift_cases(results):
+    require(results["shift0"][0].corr_flag == 1, "shift0 does not saturate the correlation")
+    require(results["shift8"][0].corr_flag == 0, "shift8 saturates the correlation")
+    require(any(results["shift8"][0].words[1:]), "shift8 data are all zero")
+    require(not any(results["shift31"][0].words[1:]), "shift31 data not zero")
+
+
 def check_cases(plan, results, table, kernel):
+    check_headers(plan, results)
+    check_shift_cases(results)
     for record in results["workload"] + results["drops"]:
         require(record.corr_flag == 0 and record.deconv_flag == 0, "workload saturates")
     for mine, other in zip(results["workload"], results["drops"]):
@@ -108,7 +134,7 @@ def check_cases(plan, results, table, kernel):
     for record in results["saturate"]:
         require(record.corr_flag == 1 and record.deconv_flag == 1, "saturate flags not set")
     quiet = results["quiet"][0]
-    require(quiet.words[0] == lwr.header_word(0, 0, 0), "quiet header")
+    require(quiet.words[0] == lwr.header_word(0, plan["quiet"].shift, 0, 0), "quiet header")
     require(not any(quiet.words[1:]), "quiet data not zero")
 
 
diff --git a/model/lwr_model.py b/model/lwr_model.py
index 2d23399..7882aec 100644
--- a/model/lwr_model.py
+++ b/model/lwr_model.py
@@ -195,12 +195,20 @@ def deconvolve(y, kernel):
 
 
 # REPORT
-def header_word(number, deconv_flag, corr_flag):
-    return (MARKER << 24) | ((number & 0xFFFF) << 8) | (deconv_flag << 1) | corr_flag
+SHIFT_MAX = 31
+SHIFT_RESET = 8
 
 
-def report_words(number, estimate, deconv_flag, corr_flag):
-    words = [header_word(number, deconv_flag, corr_flag)]
+def header_word(number, shift, deconv_flag, corr_flag):
+    """Header beat: marker in [31:24], record number in [23:8], 0 in [7], SHIFT in [6:2], the
+    deconvolution flag in [1] and the correlation flag in [0]."""
+    if not 0 <= shift <= SHIFT_MAX:
+        raise ValueError(f"shift {shift} is outside 0 to {SHIFT_MAX}")
+    return (MARKER << 24) | ((number & 0xFFFF) << 8) | (shift << 2) | (deconv_flag << 1) | corr_flag
+
+
+def report_words(number, shift, estimate, deconv_flag, corr_flag):
+    words = [header_word(number, shift, deconv_flag, corr_flag)]
     for j in range(CHIPS):
         words.append(estimate[2 * j] | (estimate[2 * j + 1] << 16))
     return words
@@ -259,7 +267,7 @@ class Record:
 def process_record(number, acc, table, shift, kernel):
     corr, corr_flag = correlate(acc, table, shift)
     estimate, deconv_flag = deconvolve(corr, kernel)
-    words = report_words(number, estimate, deconv_flag, corr_flag)
+    words = report_words(number, shift, estimate, deconv_flag, corr_flag)
     return Record(number, acc, corr, estimate, corr_flag, deconv_flag, words)
 
 
diff --git a/model/test_model.py b/model/test_model.py
index 33ea2a4..86e3122 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -165,9 +165,46 @@ def test_workload_kernel_sums_to_one():
 
 # REPORT AND SCENE
 def test_header_word():
-    assert lwr.header_word(0, 0, 0) == 0xA5000000
-    assert lwr.header_word(0x1234, 1, 0) == 0xA5123402
-    assert lwr.header_word(0x10001, 0, 1) == 0xA5000101
+    assert lwr.header_word(0, 0, 0, 0) == 0xA5000000
+    assert lwr.header_word(0x1234, 0, 1, 0) == 0xA5123402
+    assert lwr.header_word(0x10001, 0, 0, 1) == 0xA5000101
+    assert lwr.header_word(0, lwr.SHIFT_RESET, 0, 0) == 0xA5000020
+    assert lwr.header_word(0x1234, 31, 1, 1) == 0xA512347F
+    assert lwr.header_word(0, 0b10101, 0, 0) == 0xA5000054
+    assert lwr.header_word(0, 0b01010, 0, 0) == 0xA5000028
+
+
+def test_header_shift_range():
+    for shift in (-1, 32):
+        with pytest.raises(ValueError):
+            lwr.header_word(0, shift, 0, 0)
+
+
+def test_report_header_carries_the_record_shift(table):
+    kernel = gen_cases.workload_kernel(6)
+    for shift in (0, 8, 31):
+        record = lwr.run_scene(gen_cases.SHIFT_SCENE, 1, table, shift, kernel)[0]
+        assert (record.words[0] >> 2) & 0x3F == shift
+        assert record.words[0] == lwr.header_word(0, shift, record.deconv_flag, record.corr_flag)
+
+
+def test_header_check_fails_on_a_wrong_shift(table):
+    kernel = gen_cases.workload_kernel(6)
+    plan = {"shift8": gen_cases.Case(1, gen_cases.SHIFT_SCENE, 8)}
+    results = {"shift8": lwr.run_scene(gen_cases.SHIFT_SCENE, 1, table, 8, kernel)}
+    gen_cases.check_headers(plan, results)
+    wrong = {"shift8": gen_cases.Case(1, gen_cases.SHIFT_SCENE, 7)}
+    with pytest.raises(AssertionError):
+        gen_cases.check_headers(wrong, results)
+    results["shift8"][0].words[0] |= 0x80
+    with pytest.raises(AssertionError):
+        gen_cases.check_headers(plan, results)
+
+
+def test_shift_cases_cover_the_field():
+    plan = gen_cases.case_plan()
+    shifts = {plan[name].shift for name in ("shift0", "shift31", "shift8")}
+    assert shifts == {0, lwr.SHIFT_MAX, lwr.SHIFT_RESET}
 
 
 def test_noise_formula():
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9da8232..1b9d024 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -8,9 +8,10 @@ per line as eight hex digits, for ``$readmemh``:
 - ``<case>.params.hex``: 32 words, the scene of the case (records, background, noise bits,
   targets, ``SHIFT``, ``KERNEL_TAPS`` and the kernel taps).
 - ``<case>.expect.hex``: 1,024 words per record, the header beat and the 1,023 data beats of the
-  report port.
+  report port. The header carries the case's ``SHIFT`` in bits [6:2].
 
-The cases are ``workload``, ``single``, ``far``, ``saturate``, ``quiet`` and ``drops``. They are
+The cases are ``workload``, ``single``, ``far``, ``saturate``, ``quiet``, ``drops``, and
+``shift0``, ``shift31`` and ``shift8``: one scene at ``SHIFT`` 0, 31 and its reset value 8. They are
 generated by ``model/gen_cases.py`` from the bit-exact model in ``model/lwr_model.py``, for the
 ``KERNEL_TAPS`` of ``rtl/lwr_pkg.sv``. Regenerate them after a change of the model or of
 ``KERNEL_TAPS`` with::
