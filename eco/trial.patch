diff --git a/doc/spec.rst b/doc/spec.rst
index 6fcdeb1..45f3593 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -143,8 +143,16 @@ rising edge of ``clk``. Framing:
   be on the same record.
 * A record with ``trk_eop`` closes the open event.
 * A record that arrives while no event is open and has no ``trk_sop`` is
-  accepted and discarded. ``trk_sop`` on a record inside an open event is
-  ignored, and the record is a track of that event.
+  accepted and discarded.
+* A record with ``trk_sop`` inside an open event restarts that event. The
+  tracks and the overflow flag gathered so far are dropped, and the record is
+  the event's first track. The event keeps its slot and the cuts sampled when
+  it opened.
+
+The restart lets the fitter send an event again from its first record
+without closing the partial copy. Release 1.1 took such a record as one more
+track of the open event, so the event held both copies and formed pairs of
+a track with its own copy.
 
 A track passes when both cuts hold:
 
@@ -153,14 +161,15 @@ A track passes when both cuts hold:
 * transverse momentum: ``abs(curvature) < CUT_CURV``, where ``CUT_CURV`` is
   u16.
 
-Both cuts are sampled when the record with ``trk_sop`` is accepted and hold
-for the whole event. A cut write that has completed on AHB-Lite (see
-Clock-domain crossings) applies from the next event whose ``trk_sop`` is
-accepted after the write completes.
+Both cuts are sampled when the record with ``trk_sop`` that opens the event
+is accepted, and hold for the whole event. A cut write that has completed on
+AHB-Lite (see Clock-domain crossings) applies from the next event whose
+``trk_sop`` is accepted after the write completes.
 
-The first 32 passing tracks are stored, with indices 0 to 31. Further passing
-tracks are dropped and set the event's overflow flag. An event with no
-passing track is still stored, with a count of 0, and gives one empty record.
+The first 32 passing tracks since the event's last ``trk_sop`` are stored,
+with indices 0 to 31. Further passing tracks are dropped and set the event's
+overflow flag. An event with no passing track is still stored, with a count of
+0, and gives one empty record.
 
 ``trk_ready`` is high when the core is out of reset, its configuration is
 loaded, and either an event is open or a free slot exists. It never depends
diff --git a/model/vtx_model_pkg.sv b/model/vtx_model_pkg.sv
index bdc6a32..0022853 100644
--- a/model/vtx_model_pkg.sv
+++ b/model/vtx_model_pkg.sv
@@ -106,6 +106,21 @@ package vtx_model_pkg;
     return {pt, record[111:0]};
   endfunction
 
+  // Add an accepted record to the open event, whose track list a record with trk_sop starts again
+  function automatic void add_record(inout logic [127:0] words[$], inout bit overflow, input logic [127:0] record,
+                                     input bit sop, input logic [7:0] cut_sig, input logic [15:0] cut_curv);
+    if (sop) begin
+      words.delete();
+      overflow = 0;
+    end
+    if (track_passes(record, cut_sig, cut_curv)) begin
+      if (words.size() < MAX_TRACKS)
+        words.push_back(stored_word(record));
+      else
+        overflow = 1;
+    end
+  endfunction
+
   // Table addresses
 
   function automatic int trig_index(logic [127:0] parked, logic [127:0] beat);
diff --git a/rtl/vtx_presel.sv b/rtl/vtx_presel.sv
index cea939e..06ee28a 100644
--- a/rtl/vtx_presel.sv
+++ b/rtl/vtx_presel.sv
@@ -83,6 +83,17 @@ module vtx_presel (
     end
   end
 
+  // Restart the open event's track list on a repeated trk_sop, keeping its slot and cuts
+  logic r0_restart;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      r0_restart <= 1'b0;
+    end else begin
+      r0_restart <= accept & trk_sop & open_q;
+    end
+  end
+
   logic word_clk;
 
   vtx_clock_gate u_word_gate (
@@ -128,7 +139,7 @@ module vtx_presel (
       s1_slot  <= '0;
     end else begin
       s1_valid <= r0_valid;
-      s1_first <= r0_first;
+      s1_first <= r0_first | r0_restart;
       s1_last  <= r0_last;
       s1_slot  <= r0_slot;
     end
diff --git a/tb/balvi_vtx_tb.sv b/tb/balvi_vtx_tb.sv
index 9d720c5..433ec2f 100644
--- a/tb/balvi_vtx_tb.sv
+++ b/tb/balvi_vtx_tb.sv
@@ -354,14 +354,8 @@ module balvi_vtx_tb;
       open_frame();
     if (!frame_open)
       return;
-    for (int c = 0; c < frame_choices; c++) begin
-      if (track_passes(record, frame_cut_sig[c], frame_cut_curv[c])) begin
-        if (frame_words[c].size() < MAX_TRACKS)
-          frame_words[c].push_back(stored_word(record));
-        else
-          frame_overflow[c] = 1;
-      end
-    end
+    for (int c = 0; c < frame_choices; c++)
+      add_record(frame_words[c], frame_overflow[c], record, sop, frame_cut_sig[c], frame_cut_curv[c]);
     if (eop)
       close_frame(eop_period);
   endfunction
@@ -963,9 +957,51 @@ module balvi_vtx_tb;
       send_record(records[k], k % 3 == 0, k == records.size() - 1);
     send_record(make_track(1), 1'b1, 1'b1);
     send_event(3, 1);
+    send_restarts();
     check_counters();
   endtask
 
+  task automatic send_restarts();
+    logic [127:0] records[$];
+    int sent;
+    $display("[%0t] events sent again from trk_sop after part of them", $realtime);
+    for (int e = 0; e < 12; e++) begin
+      make_event(records, int'(random_range(2, 24)), int'(random_range(0, 3)));
+      sent = int'(random_range(1, records.size()));
+      for (int k = 0; k < sent; k++)
+        send_record(records[k], k == 0, 1'b0);
+      if (chance(50))
+        idle(int'(random_range(1, 4)));
+      send_records(records, 15);
+    end
+
+    $display("[%0t] restart on the second record, on the last record and twice in a row", $realtime);
+    make_event(records, 9, 1);
+    send_record(records[0], 1'b1, 1'b0);
+    send_records(records, 0);
+    make_event(records, 6, 0);
+    for (int k = 0; k < 5; k++)
+      send_record(records[k], k == 0, 1'b0);
+    send_record(records[5], 1'b1, 1'b1);
+    make_event(records, 8, 2);
+    send_record(records[0], 1'b1, 1'b0);
+    send_record(records[1], 1'b1, 1'b0);
+    for (int k = 2; k < records.size(); k++)
+      send_record(records[k], k == 2, k == records.size() - 1);
+
+    $display("[%0t] 30 passing tracks, then a restart with 12, which must not overflow", $realtime);
+    make_event(records, 30, 0);
+    foreach (records[k])
+      send_record(records[k], k == 0, 1'b0);
+    send_event(12);
+
+    $display("[%0t] overflow after a restart", $realtime);
+    make_event(records, 10, 0);
+    foreach (records[k])
+      send_record(records[k], k == 0, 1'b0);
+    send_event(36, 2);
+  endtask
+
   task automatic test_mixed();
     load_tables(0, 1);
     narrow_window();
