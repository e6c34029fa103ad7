diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,8 +6,9 @@
 
     +flip_addr0=005 +flip_mask0=0000000004 +flip_addr1=10a +flip_mask1=0000000018
 
-The syndrome run takes these, a triple error with a syndrome above 38 in word 233 (samples 51
-of symbols 4 and 5) and a single error in data bit 26 of word 620 (the products of root bin 32):
+The syndrome and syndrome_eco1 runs take these, a triple error with a syndrome above 38 in word
+233 (samples 51 of symbols 4 and 5) and a single error in data bit 26 of word 620 (the products
+of root bin 32):
 
     +flip_addr0=233 +flip_mask0=0104000010 +flip_addr1=620 +flip_mask1=0004000000
 
@@ -275,6 +276,18 @@
     return case
 
 
+def config_eco1():
+    case = config()
+    case.name = "config_eco1"
+
+    # The seed and level of this noise were picked from the model, so that bins 223 and 224 alone
+    # hold the largest value. Bin 224 arrives first, and the lower bin 223 must still win, as it
+    # does under both tie rules because the window does not wrap.
+    case.configure(500, {0: 25}, window=(112, 7))
+    case.samples(occasion_samples(np.random.default_rng(157), 500, noise=1500))
+    return case
+
+
 def backpressure():
     case = Case("backpressure", 106)
     case.configure(100, {0: 25, 1: 77}, hypotheses=2, step=0xFFE000)
@@ -367,6 +380,21 @@
     return case
 
 
+def syndrome_eco1():
+    case = syndrome()
+    case.name = "syndrome_eco1"
+
+    # The seeds and levels of this noise were picked from the model, so that two bins alone hold
+    # the largest value: bins 209 and 86 in window 150/8, then bins 241 and 49 in window 180/7,
+    # which wraps. Each time the bin with bit 7 set arrives later but comes first in the window,
+    # so it must win over the lower bin.
+    case.configure(700, {3: 53}, window=(150, 8))
+    case.samples(occasion_samples(np.random.default_rng(18), 700, noise=100))
+    case.detection(0x5000, 180, 7)
+    case.samples(occasion_samples(np.random.default_rng(47), 700, noise=150))
+    return case
+
+
 def fullscale():
     case = Case("fullscale", 109)
     case.setup(0, [0])
@@ -387,6 +415,21 @@
     return case
 
 
+def fullscale_eco1():
+    case = fullscale()
+    case.name = "fullscale_eco1"
+
+    # every profile bin is zero and the window wraps, so bin 200 must win over bin 0
+    case.detection(0x4000, 200, 7)
+    case.samples([0] * pm.OCCASION_SAMPLES)
+
+    # The seed and level of this noise were picked from the model, so that bins 95 and 225 alone
+    # hold the largest value. Bin 225 comes first in the window and must win over the lower bin 95.
+    case.detection(0x4000, 200, 8)
+    case.samples(occasion_samples(np.random.default_rng(90), 0, noise=200))
+    return case
+
+
 def random_case():
     case = Case("random", 110)
     rng = case.rng
@@ -456,12 +499,15 @@
     "quarter": quarter,
     "passes": passes,
     "config": config,
+    "config_eco1": config_eco1,
     "backpressure": backpressure,
     "backpressure_deep": backpressure_deep,
     "reset": reset,
     "secded": secded,
     "syndrome": syndrome,
+    "syndrome_eco1": syndrome_eco1,
     "fullscale": fullscale,
+    "fullscale_eco1": fullscale_eco1,
     "random": random_case,
     "corners": corners,
 }
diff -ruN -x __pycache__ a/model/prach_model.py b/model/prach_model.py
--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -318,7 +318,7 @@
 
 def peak_search(profile, window_start, window_log2, threshold):
     """Returns the peak bin, peak value, window sum and detection flag."""
-    bins = np.sort(window_bins(window_start, window_log2))
+    bins = window_bins(window_start, window_log2)
     values = np.asarray(profile, dtype=np.int64)[bins]
     peak = int(values.max())
     peak_bin = int(bins[np.argmax(values == peak)])
diff -ruN -x __pycache__ a/rtl/peak_search.sv b/rtl/peak_search.sv
--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -66,7 +66,8 @@
   end
 
   // PEAK AND WINDOW SUM
-  // Values arrive in bit-reversed bin order, so equal values are decided by the bin number
+  // Values arrive in bit-reversed bin order, so equal values are decided by window order: the bin
+  // whose offset from the window's start is smaller wins, also where the window wraps past bin 255
   logic        found;
   logic [31:0] peak;
   logic [7:0]  peak_bin;
@@ -75,8 +76,12 @@
   logic [7:0]  sum_high;
   logic        take;
   logic [32:0] sum_next;
+  logic [7:0]  in_offset;
+  logic [7:0]  peak_offset;
 
-  assign take     = in_window && (in_first || !found || (in_value > peak) || ((in_value == peak) && (in_bin < peak_bin)));
+  assign in_offset   = in_bin - window_start;
+  assign peak_offset = peak_bin - window_start;
+  assign take        = in_window && (in_first || !found || (in_value > peak) || ((in_value == peak) && (in_offset < peak_offset)));
   assign sum_next = {1'b0, in_first ? 32'd0 : sum_low} + {1'b0, in_window ? in_value : 32'd0};
 
   always_ff @(posedge clk) begin
