--- a/tb/psi_chip_tb.sv
+++ b/tb/psi_chip_tb.sv
@@ -547,6 +547,7 @@
     order_frame = frame;
     order_line = line;
     order_pixel = pixel;
+    threshold_peak_check(record[46:22], 1'b0);
 
     // a stuck cell may corrupt the lines that pass through its macro
     if (fault_run) begin
@@ -1206,6 +1207,7 @@
       fail($sformatf("the faulty cells were not reported, MBIST_FAIL %02h and MBIST_ADDR %0d expected", fault_bits, fault_address % 512));
     if (latency_checked && record_count != 0)
       $display("least latency margin %0.2f core cycles over %0d records", least_margin, record_count);
+    threshold_peak_check('0, 1'b1);
     $display("FIGURE cycles %0d", int'(($realtime - first_edge) / core_period));
   endtask
 
@@ -1463,6 +1465,47 @@
     reset_release_phase();
   endtask
 
+  // peaks at the threshold
+  // With +threshold_peaks the case's peaks.hex lists target peaks in record order, each with its frame,
+  // line and pixel, whether its amplitude equals THRESHOLD or is one below it, and whether it must leave
+  // a record. Each is judged when the first record after it arrives, ahead of the record stream's own
+  // checks, so that a missing record is reported before the records behind it fail to match.
+  localparam int PEAK_MARKS = 64;
+
+  bit          peaks_run = 1'b0;
+  logic [31:0] peak_marks [0:PEAK_MARKS];
+  int          peak_next = 1;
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
+  function automatic void threshold_peak_check(input logic [24:0] place, input bit run_end);
+    logic [31:0] mark;
+    string       level;
+    while (peaks_run && peak_next <= int'(peak_marks[0]) && peak_next <= PEAK_MARKS) begin
+      mark = peak_marks[peak_next];
+      if (!run_end && (place[24:22] != mark[24:22] || place < mark[24:0]))
+        return;
+      level = mark[29] ? "at THRESHOLD" : "one below THRESHOLD";
+      if (!run_end && place == mark[24:0]) begin
+        if (!mark[28])
+          fail($sformatf("threshold case %s: peak %s at line %0d pixel %0d left a record", case_dir, level, mark[21:10], mark[9:0]));
+      end else if (mark[28]) begin
+        fail($sformatf("threshold case %s: peak %s at line %0d pixel %0d left no record", case_dir, level, mark[21:10], mark[9:0]));
+      end
+      peak_next++;
+    end
+  endfunction
+
   // watchdog
   initial begin
     real limit;
