--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1016,7 +1016,11 @@
 HANDSHAKE_STEP = 6
 HANDSHAKE_SETTLE = 300        # clk cycles for a count to reach the counter hold
 SHORT_RESET = 4
-WINDOW_OFFSET = 42            # sweep offset whose release lands in the copy window
+WINDOW_OFFSET = 36            # sweep offset whose release lands in the copy window
+HANDSHAKE_RESTART = 8         # ring reset cycles
+# Wait after the message that follows the ring reset, and length, of core resets measured to span
+# the ring edge after the first sample of the acknowledge, in clk cycles
+SECOND_SAMPLE_RESETS = [(110, 4), (92, 28), (100, 20), (106, 24)]
 
 
 def case_resets():
@@ -1209,6 +1213,18 @@
         if offset == WINDOW_OFFSET:
             stim.add((dm.OP_RING_READ << 120) | (FULL_MASK << 64) | (dm.REG_ERRORS_0 << 32) | 1,
                      modelled=False)
+
+    # Core resets that clear the counts after the ring side has sampled the acknowledge once and
+    # end before it drops the request. The request must be answered once, or the core reloads
+    # the counter hold while the ring side copies it. A ring reset restarts the handshake first,
+    # so that each core reset falls at its measured point of the round.
+    for wait, cycles in SECOND_SAMPLE_RESETS:
+        stim.ring_reset(HANDSHAKE_RESTART)
+        stim.send(bad_revision(slot_i.key, 1))
+        stim.wait(wait)
+        stim.core_reset(cycles)
+        stim.wait(HANDSHAKE_ROUND)
+    stim.read_errors({})
     stim.send(bad_revision(slot_i.key, 1))
     stim.read_errors({"UNKNOWN_MSG": 1})
     stim.end()
--- a/tests/cases/resets/stim.hex
+++ b/tests/cases/resets/stim.hex
@@ -1775,11 +1775,11 @@
 01000000000001ff0000000001400390
 0a000000000000000000000000000150
 07000000000000000000000000000004
+04000000ffffffff0000002000000001
 01000000000000ff0000c3a50c000020
 01000000000001ff0000000001400390
 0a000000000000000000000000000156
 07000000000000000000000000000004
-04000000ffffffff0000002000000001
 01000000000000ff0000c3a50c000020
 01000000000001ff0000000001400390
 0a00000000000000000000000000015c
@@ -1848,6 +1848,33 @@
 01000000000001ff0000000001400390
 0a0000000000000000000000000001bc
 07000000000000000000000000000004
+08000000000000000000000000000008
+01000000000000ff0000c3a50c000020
+01000000000001ff0000000001400390
+0a00000000000000000000000000006e
+07000000000000000000000000000004
+0a000000000000000000000000000096
+08000000000000000000000000000008
+01000000000000ff0000c3a50c000020
+01000000000001ff0000000001400390
+0a00000000000000000000000000005c
+0700000000000000000000000000001c
+0a000000000000000000000000000096
+08000000000000000000000000000008
+01000000000000ff0000c3a50c000020
+01000000000001ff0000000001400390
+0a000000000000000000000000000064
+07000000000000000000000000000014
+0a000000000000000000000000000096
+08000000000000000000000000000008
+01000000000000ff0000c3a50c000020
+01000000000001ff0000000001400390
+0a00000000000000000000000000006a
+07000000000000000000000000000018
+0a000000000000000000000000000096
+0a0000000000000000000000000001f4
+04000000ffffffff0000002000000000
+04000000ffffffff0000002100000000
 01000000000000ff0000c3a50c000020
 01000000000001ff0000000001400390
 0a0000000000000000000000000001f4
--- a/tests/cases/resets/expect.hex
+++ b/tests/cases/resets/expect.hex
@@ -2143,4 +2143,8 @@
 02000000000000000000000000000000000000000000000000000000000000000000
 02000000000000000000000000000000000000000000000000000000000000000000
 02000000000000000000000000000000000000000000000000000000000000000000
+02000000000000000000000000000000000000000000000000000000000000000000
+02000000000000000000000000000000000000000000000000000000000000000000
+02000000000000000000000000000000000000000000000000000000000000000000
+02000000000000000000000000000000000000000000000000000000000000000000
 0f000000000000000000000000000000000000000000000000000000000000000000
