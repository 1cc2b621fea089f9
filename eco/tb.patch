--- a/tb/vse_tb.sv
+++ b/tb/vse_tb.sv
@@ -65,7 +65,9 @@
   );
 
   // RUN OPTIONS
+  string test_list = "";                     // case folders played in turn, separated by commas
   string test_name = "";
+  string case_names [$];
   string ready_mode = "always";
   string valid_mode = "always";
   string cases_dir = "tests/cases";
@@ -381,72 +383,97 @@
       report_fatal("a case file has no end record within the bench's arrays");
       return;
     end
-    max_cycles = 50000 + budget + 16 * (longint'(stimulus_count) + longint'(expected_count));
+    max_cycles = cycle + 50000 + budget + 16 * (longint'(stimulus_count) + longint'(expected_count));
     $display("%s: %0d stimulus records, %0d expected records, %.3f ns clock",
              run_name, stimulus_count, expected_count, period_ns);
   endtask
 
   // MAIN SEQUENCE
+  task automatic split_test_list();
+    int start = 0;
+    for (int index = 0; index <= test_list.len(); index++)
+      if (index == test_list.len() || test_list[index] == ",") begin
+        case_names.push_back(index > start ? test_list.substr(start, index - 1) : "");
+        start = index + 1;
+      end
+  endtask
+
+  task automatic start_case(string name);
+    test_name = name;
+    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_name, ready_mode, valid_mode, seed);
+    throughput_run = test_name == "workload";
+    if (test_name == "")
+      report_fatal("no +test=NAME given, or an empty name in its list");
+    else if (throughput_run && ready_mode != "always")
+      report_fatal("the workload run measures throughput and needs +ready=always");
+    else
+      load_case();
+  endtask
+
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
-    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("ready=%s", ready_mode));
     void'($value$plusargs("valid=%s", valid_mode));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("max_errors=%d", error_limit));
-    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_name, ready_mode, valid_mode, seed);
+    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_list, ready_mode, valid_mode, seed);
     random_state = 32'h9e3779b9 ^ (seed * 32'h01000193);
     if (random_state == 0)
       random_state = 32'h1;
-    throughput_run = test_name == "workload";
+    split_test_list();
 
-    if (test_name == "")
-      report_fatal("no +test=NAME given");
-    else if (!(ready_mode inside {"always", "random", "toggle", "long", "single"}))
+    if (!(ready_mode inside {"always", "random", "toggle", "long", "single"}))
       report_fatal($sformatf("unknown +ready=%s", ready_mode));
     else if (!(valid_mode inside {"always", "random"}))
       report_fatal($sformatf("unknown +valid=%s", valid_mode));
-    else if (throughput_run && ready_mode != "always")
-      report_fatal("the workload run measures throughput and needs +ready=always");
-    else
-      load_case();
-    if (finished)
-      $finish;
 
-    // Initial reset
-    ready_force_high = 1'b1;
-    assert_reset(INITIAL_RESET_CYCLES);
-    release_reset(stimulus[0]);
+    // Each case starts from its own initial reset, with the monitor back at the start of expected.hex
+    foreach (case_names[number]) begin
+      if (!finished)
+        start_case(case_names[number]);
+      if (finished)
+        $finish;
+      checking = 1'b0;
+      expected_index = 0;
+
+      // Initial reset
+      ready_force_high = 1'b1;
+      assert_reset(INITIAL_RESET_CYCLES);
+      release_reset(stimulus[0]);
+
+      // Stimulus replay
+      for (int index = 0; index < stimulus_count; index++) begin
+        logic [47:0] record;
+        logic [47:0] next_record;
+        record = stimulus[index];
+        next_record = stimulus[index + 1];
+        case (record[47:44])
+          KIND_BEAT: begin
+            if (next_record[47:44] == KIND_RESET && !next_record[32])
+              ready_force_high = 1'b1;
+            send_beat(record);
+          end
+          KIND_RESET:
+            apply_reset(record, next_record, index + 1);
+          KIND_GAP: begin
+            withdraw_source();
+            repeat (int'(record[15:0]))
+              step();
+          end
+          KIND_QUIET:
+            wait_idle();
+          default:
+            report_fatal($sformatf("stimulus.hex line %0d: unknown kind %0d", index + 1, record[47:44]));
+        endcase
+      end
 
-    // Stimulus replay
-    for (int index = 0; index < stimulus_count; index++) begin
-      logic [47:0] record;
-      logic [47:0] next_record;
-      record = stimulus[index];
-      next_record = stimulus[index + 1];
-      case (record[47:44])
-        KIND_BEAT: begin
-          if (next_record[47:44] == KIND_RESET && !next_record[32])
-            ready_force_high = 1'b1;
-          send_beat(record);
-        end
-        KIND_RESET:
-          apply_reset(record, next_record, index + 1);
-        KIND_GAP: begin
-          withdraw_source();
-          repeat (int'(record[15:0]))
-            step();
-        end
-        KIND_QUIET:
-          wait_idle();
-        default:
-          report_fatal($sformatf("stimulus.hex line %0d: unknown kind %0d", index + 1, record[47:44]));
-      endcase
+      check_final_status();
+      report_throughput();
     end
 
-    check_final_status();
-    report_throughput();
+    run_name = $sformatf("test=%s ready=%s valid=%s seed=%0d", test_list, ready_mode, valid_mode, seed);
     if (!finished)
       $display("%s: %0d source beats, %0d output beats, %0d resets, %0d cycles",
                run_name, source_beats, output_beats, reset_count, cycle);
