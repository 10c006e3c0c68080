--- a/model/tcf_model.py
+++ b/model/tcf_model.py
@@ -240,6 +240,8 @@
     record_words: record words with the lane bits zero.
     insertions: (frame, channel, slot) of every subtracted pulse, at its insertion.
     slot_busy: reads counted by the number of valid slots after insertion.
+    slot_overflow: STATUS[4] after the last frame.
+    overflow_frames: frame index of every overflow, in fitting order.
     """
 
     corrected: list
@@ -252,6 +254,8 @@
     slot_busy: list
     frame_count: int
     first_frame: int
+    slot_overflow: bool = False
+    overflow_frames: list = field(default_factory=list)
 
 
 class Lane:
@@ -259,7 +263,9 @@
 
     Samples issued before a restart are processed in full, and the restart
     takes effect before the next frame's channel 0. The record queue is taken
-    as never full, so no record is dropped or flagged dropped.
+    as never full, so no record is dropped or flagged dropped. STATUS[4] is set
+    by every overflow, whatever becomes of its record and its counter, and a
+    STATUS write between two frames clears it.
     """
 
     def __init__(self, config, first_frame=0):
@@ -268,6 +274,8 @@
         self.first_frame = first_frame % FRAME_MODULUS
         self.frame_index = 0
         self.overflow = [0] * CHANNELS
+        self.slot_overflow = False
+        self.overflow_frames = []
         self.pulse_count = 0
         self.strobe_error_count = 0
         self.corrected = []
@@ -277,6 +285,10 @@
         self.issued = [0] * CHANNELS
         self._clear()
 
+    def write_status(self):
+        """A ring write to STATUS between two frames: clears the sticky bits."""
+        self.slot_overflow = False
+
     def _clear(self):
         self.slots = [[None] * self.slot_count for _ in range(CHANNELS)]
         self.state = ["armed"] * CHANNELS
@@ -364,6 +376,8 @@
                 break
         if slot is None:
             self.overflow[channel] = _increment(self.overflow[channel])
+            self.slot_overflow = True
+            self.overflow_frames.append(self.frame_index)
 
         self.records.append(Record(channel, slot is None, False, amplitude, phase, self.frame_index))
         self.pending[channel] = _Pending(self.issued[channel] + 2, amplitude, phase, slot)
@@ -375,7 +389,7 @@
         return LaneResult(list(self.corrected), list(self.records), list(self.overflow),
                           self.pulse_count, self.strobe_error_count, self.record_words(),
                           list(self.insertions), list(self.slot_busy), self.frame_index,
-                          self.first_frame)
+                          self.first_frame, self.slot_overflow, list(self.overflow_frames))
 
 
 def _restart_table(restarts):
@@ -409,16 +423,20 @@
     return table
 
 
-def run_lane(config, frames, restarts=(), first_frame=0):
+def run_lane(config, frames, restarts=(), first_frame=0, status_writes=()):
     """Run one lane over ADC frames, one per strobe, starting from a clear lane.
 
     frames: lists of 8 ADC samples. restarts: frame indices before which the
     lane restarts (counted), or a mapping from index to Restart or to a bool
     (counted). first_frame: frame number of frames[0] (0 after a core reset).
+    status_writes: frame indices before which a ring write to STATUS arrives.
     """
     table = _restart_table(restarts)
+    writes = set(status_writes)
     lane = Lane(config, first_frame)
     for index, frame in enumerate(frames):
+        if index in writes:
+            lane.write_status()
         entry = table.get(index)
         if entry is not None:
             lane.restart(entry.counted)
