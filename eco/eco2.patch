diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -288,6 +288,27 @@
     return case
 
 
+def config_eco2():
+    case = config()
+    case.name = "config_eco2"
+    case.configure(500, {0: 25}, window=(112, 7))
+
+    # Windows of one and two bins are bad fields like those above 256 bins, also in a long
+    # packet. Window 220/3 is the last one accepted, still holds the tie of bins 223 and 224, and
+    # its threshold detects. Release 1.3.0 takes the last packet's window 100/1 instead, which
+    # reports bin 100 and no detection.
+    case.detection(0x3000, 40, 2)
+    case.detection(0x4800, 130, 8)
+    case.detection(0x2000, 60, 9)
+    case.detection(0x1800, 220, 3)
+    case.detection(0x2000, 222, 0)
+    case.detection(0x2000, 223, 1, extra=[0x77777777])
+    case.send(pm.PKT_DETECT << 28)
+    case.detection(0x2000, 100, 1)
+    case.samples(occasion_samples(np.random.default_rng(157), 500, noise=1500))
+    return case
+
+
 def backpressure():
     case = Case("backpressure", 106)
     case.configure(100, {0: 25, 1: 77}, hypotheses=2, step=0xFFE000)
@@ -500,6 +521,7 @@
     "passes": passes,
     "config": config,
     "config_eco1": config_eco1,
+    "config_eco2": config_eco2,
     "backpressure": backpressure,
     "backpressure_deep": backpressure_deep,
     "reset": reset,
diff -ruN -x __pycache__ a/model/prach_model.py b/model/prach_model.py
--- a/model/prach_model.py
+++ b/model/prach_model.py
@@ -468,7 +468,7 @@
             return [echo_beat(packet_type, STATUS_SHORT, 0, 0, 0)]
         first = payload[0]
         if packet_type == PKT_DETECT:
-            bad = (first & 0xF) > 8
+            bad = not 2 <= (first & 0xF) <= 8
         elif packet_type == PKT_SETUP:
             bad = (first & 0x7FF) > MAX_OFFSET
         else:
diff -ruN -x __pycache__ a/rtl/stream_in.sv b/rtl/stream_in.sv
--- a/rtl/stream_in.sv
+++ b/rtl/stream_in.sv
@@ -190,7 +190,7 @@
   assign last_sample    = sample_beat && (beat_index == LAST_SAMPLE_INDEX);
   assign root_beat      = payload_beat && packet_is_root && root_valid && !root_full;
   assign first_config   = payload_beat && packet_is_config && !payload_seen;
-  assign beat_field_bad = ((packet_type == PKT_DETECT) && (beat_data[3:0] > 4'd8))
+  assign beat_field_bad = ((packet_type == PKT_DETECT) && ((beat_data[3:0] > 4'd8) || (beat_data[3:0] < 4'd2)))
                           || ((packet_type == PKT_SETUP) && (beat_data[10:0] > 11'(MAX_OFFSET)));
 
   always_ff @(posedge clk) begin
