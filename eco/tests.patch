--- a/design.json
+++ b/design.json
@@ -87,7 +87,8 @@
       "+test=jumps",
       "+test=framing",
       "+test=fullscale",
-      "+test=history"
+      "+test=history",
+      "+test=fringes"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,7 @@
 
 cd "$(dirname "$0")/.."
 
-RUNS="workload resets tableload onechannel lookahead drift falling jumps framing fullscale history"
+RUNS="workload resets tableload onechannel lookahead drift falling jumps framing fullscale history fringes"
 BUILD=build/bench
 SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
--- a/tb/README
+++ b/tb/README
@@ -84,6 +84,10 @@
             checkpoints, which read HIST_PTR of every channel, STATUS.WRAP, its clear and irq, and the
             first, last and pointer groups of every history area; absent peaks in the last group
             before one channel wraps
+fringes     envelope moved against the phase by 0.55 to 1.6 fringes and by the exact limits of the
+            order rule, whole-fiber jumps of 1.7 to 3.2 fringes and a single reflector's slip on each
+            channel, absent peaks that return far away, and a core reset with every entry stale; the
+            records carry the jump flag
 ==========  ==========================================================================================
 
 A run passes when its last line is ``BENCH PASS``. The workload run prints the figures below.
--- a/tests/unit/tracker_vectors.py
+++ b/tests/unit/tracker_vectors.py
@@ -9,9 +9,11 @@
 
 sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
 
-from model.tracker import Tracker  # noqa: E402
+from model.tracker import ECO_JUMP_LIMIT, ECO_ORDER_LIMIT, Tracker  # noqa: E402
 
 LATENCY = 3          # tk_valid cycle to rec_valid cycle
+LIMITS = [sign * (limit + step) for limit in (ECO_ORDER_LIMIT, ECO_JUMP_LIMIT)
+          for step in (0, 1) for sign in (1, -1)]
 ENTRY_READ_GAP = 4   # cycles between two reads of one entry, at least
 
 
@@ -30,7 +32,7 @@
         start = rng.uniform(-30000.0, 30000.0)
         self.position = [start + 40.0 * r + rng.uniform(0.0, 30.0) for r in range(reflectors)]
 
-    def line(self):
+    def line(self, lock=0, stored=0):
         rng = self.rng
         reflectors = []
         common = rng.gauss(0.0, 0.25)
@@ -51,6 +53,10 @@
                     error += rng.choice((-2.7, -1.2, 1.2, 2.7))
                 envelope = fringes(position + error)
                 phase = fringes(position + rng.gauss(0.0, 0.01)) & 0xFFFF
+            if r == 0 and lock and 0.90 < style <= 0.95:
+                # ref - U exactly on or beside a limit of the order rule
+                envelope = (stored + rng.choice(LIMITS)) & 0xFFFFFFFF
+                phase = stored & 0xFFFF
             if style > 0.95:
                 # ref - U exactly half a fringe away from an integer
                 if previous is None:
@@ -102,7 +108,8 @@
             start = len(stimulus)
         last_start[channel] = start
 
-        line = scenes[channel].line()
+        entry = channel * reflectors
+        line = scenes[channel].line(tracker.lock[entry], tracker.position[entry])
         tag = rng.getrandbits(12) << 10 | sequence[channel] << 2 | channel
         line_records, line_writes = tracker.process_line(channel, sequence[channel], line)
         sequence[channel] = (sequence[channel] + 1) & 0xFF
