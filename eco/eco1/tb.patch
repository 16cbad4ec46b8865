--- a/tb/psi_chip_tb.sv
+++ b/tb/psi_chip_tb.sv
@@ -547,6 +547,7 @@
     order_frame = frame;
     order_line = line;
     order_pixel = pixel;
+    threshold_peak_check(record, 1'b0);
 
     // a stuck cell may corrupt the lines that pass through its macro
     if (fault_run) begin
@@ -1206,6 +1207,7 @@
       fail($sformatf("the faulty cells were not reported, MBIST_FAIL %02h and MBIST_ADDR %0d expected", fault_bits, fault_address % 512));
     if (latency_checked && record_count != 0)
       $display("least latency margin %0.2f core cycles over %0d records", least_margin, record_count);
+    threshold_peak_check('0, 1'b1);
     $display("FIGURE cycles %0d", int'(($realtime - first_edge) / core_period));
   endtask
 
@@ -1463,6 +1465,64 @@
     reset_release_phase();
   endtask
 
+  // peaks at the threshold
+  // With +threshold_peaks the case's peaks.hex lists target peaks in record order. A mark holds the index
+  // of the first expected record at or after its peak, the peak's level against the line's THRESHOLD,
+  // whether it must leave a record, and its frame, line and pixel. Marks are judged as the records arrive,
+  // ahead of the record stream's own checks, so that a missing record is reported before the records
+  // behind it fail to match. Frame numbers wrap and start again after a chip reset, so the marks are
+  // ordered by the index, and each record is placed in the expected stream by its position and amplitude.
+  localparam int PEAK_MARKS = 128;
+
+  bit          peaks_run = 1'b0;
+  logic [47:0] peak_marks [0:PEAK_MARKS];
+  int          peak_next = 1;
+  int          peak_position = 0;
+  string       peak_levels [4] = '{"below THRESHOLD", "one below THRESHOLD", "at THRESHOLD", "above THRESHOLD"};
+
+  initial begin
+    wait (stim_count != 0);
+    peaks_run = $test$plusargs("threshold_peaks");
+    if (peaks_run) begin
+      require_file({case_dir, "/peaks.hex"});
+      peak_marks[0] = '0;
+      $readmemh({case_dir, "/peaks.hex"}, peak_marks);
+      if (peak_marks[0] == 0 || peak_marks[0] > PEAK_MARKS)
+        fail($sformatf("peaks.hex of %s has %0d marks", case_dir, peak_marks[0]));
+    end
+  end
+
+  function automatic void threshold_peak_check(input logic [47:0] record, input bit run_end);
+    logic [47:0] mark;
+    int          position;
+    string       where;
+    position = record_count;
+    if (!run_end) begin
+      position = peak_position;
+      for (int index = peak_position; index < record_count; index++) begin
+        if (records[index + 1][46:22] == record[46:22] && records[index + 1][15:0] == record[15:0]) begin
+          position = index;
+          peak_position = index + 1;
+          break;
+        end
+      end
+    end
+    while (peaks_run && peak_next <= int'(peak_marks[0]) && peak_next <= PEAK_MARKS) begin
+      mark = peak_marks[peak_next];
+      if (int'(mark[47:32]) > position)
+        return;
+      where = $sformatf("threshold case %s: peak %s at frame %0d line %0d pixel %0d", case_dir,
+                        peak_levels[mark[31:30]], mark[24:22], mark[21:10], mark[9:0]);
+      if (!run_end && record[46:22] == mark[24:0]) begin
+        if (!mark[28])
+          fail({where, " left a record"});
+      end else if (mark[28]) begin
+        fail({where, " left no record"});
+      end
+      peak_next++;
+    end
+  endfunction
+
   // watchdog
   initial begin
     real limit;
