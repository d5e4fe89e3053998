--- a/rtl/rsc_input_port.sv
+++ b/rtl/rsc_input_port.sv
@@ -36,7 +36,8 @@
     MEASUREMENT,
     DISCARD,
     DROP_REFERENCE,
-    DROP_MEASUREMENT
+    DROP_MEASUREMENT,
+    DROP_EXPECT_MEASUREMENT
   } pair_state_t;
 
   function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
@@ -46,6 +47,7 @@
   endfunction
 
   logic [3:0]            held;                    // credits held upstream
+  logic                  credit_held;
   logic [COUNT_BITS-1:0] freed_gray;              // slots announced free, CK_CORE
 
   // CROSSING CLEAR, CK_SMP END
@@ -118,24 +120,31 @@
   logic        accept;
   logic        write_data;
   logic        write_marker;
+  logic        cut_event;
   logic        dropped_event;
   logic        protocol_event;
 
+  // A beat that arrives at the edge that raises in_credit was sent before that credit existed.
+  assign credit_held = (held > 4'(in_credit));
+
   always_comb begin
     state_effective = state;
-    dropped_event = 1'b0;
+    cut_event = 1'b0;
 
     // Pair cut by a clear
     if (smp_clear) begin
       case (state)
         REFERENCE: begin
           state_effective = DROP_REFERENCE;
-          dropped_event = 1'b1;
+          cut_event = 1'b1;
+        end
+        EXPECT_MEASUREMENT: begin
+          state_effective = DROP_EXPECT_MEASUREMENT;
+          cut_event = 1'b1;
         end
-        EXPECT_MEASUREMENT,
         MEASUREMENT: begin
           state_effective = DROP_MEASUREMENT;
-          dropped_event = 1'b1;
+          cut_event = 1'b1;
         end
         default: ;
       endcase
@@ -147,6 +156,7 @@
     accept = 1'b0;
     write_data = 1'b0;
     write_marker = 1'b0;
+    dropped_event = 1'b0;
     protocol_event = 1'b0;
 
     if (beat_valid) begin
@@ -157,7 +167,7 @@
             if (!beat_last) begin
               state_next = DISCARD;
             end
-          end else if (held != '0 && !smp_clear) begin
+          end else if (credit_held && !smp_clear) begin
             credit_used = 1'b1;
             accept = 1'b1;
             position_next = 8'd1;
@@ -169,9 +179,9 @@
           end else begin
             // A pair sent on a credit and dropped in a clear still spends it, so the clear's
             // fresh count of free slots grants it again.
-            credit_used = (held != '0);
+            credit_used = credit_held;
             dropped_event = 1'b1;
-            state_next = beat_last ? DROP_MEASUREMENT : DROP_REFERENCE;
+            state_next = beat_last ? DROP_EXPECT_MEASUREMENT : DROP_REFERENCE;
           end
         end
 
@@ -194,7 +204,14 @@
 
         EXPECT_MEASUREMENT: begin
           position_next = 8'd1;
-          if (beat_type && beat_index == pair_index && !beat_last) begin
+          if (!beat_type) begin
+            // A reference where the measurement was due ends the waiting pair as bad and starts a
+            // pair that is dropped. The credit that the upstream spent on it is granted again.
+            write_marker = 1'b1;
+            credit_used = credit_held;
+            dropped_event = 1'b1;
+            state_next = beat_last ? DROP_EXPECT_MEASUREMENT : DROP_REFERENCE;
+          end else if (beat_index == pair_index && !beat_last) begin
             state_next = MEASUREMENT;
           end else begin
             write_marker = 1'b1;
@@ -210,6 +227,18 @@
 
         DROP_REFERENCE: begin
           if (beat_last) begin
+            state_next = DROP_EXPECT_MEASUREMENT;
+          end
+        end
+
+        DROP_EXPECT_MEASUREMENT: begin
+          if (!beat_type) begin
+            credit_used = credit_held;
+            dropped_event = 1'b1;
+            state_next = beat_last ? DROP_EXPECT_MEASUREMENT : DROP_REFERENCE;
+          end else if (beat_last) begin
+            state_next = EXPECT_REFERENCE;
+          end else begin
             state_next = DROP_MEASUREMENT;
           end
         end
@@ -220,9 +249,6 @@
           end
         end
 
-        default: begin
-          state_next = EXPECT_REFERENCE;
-        end
       endcase
     end
   end
@@ -333,14 +359,16 @@
 
   // EVENT COUNTS
   // Each Gray count steps at most every second CK_SMP cycle, so CK_CORE never samples two steps at once.
-  logic [1:0]  event_pulse;
+  logic [1:0]  event_step [2];
   logic [15:0] event_count [2];
   logic [15:0] event_sent [2];
   logic [15:0] event_sent_next [2];
   logic [15:0] event_gray [2];
   logic [1:0]  event_stepped;
 
-  assign event_pulse = {protocol_event, dropped_event};
+  // A clear that cuts a pair waiting for its measurement can meet a reference that is dropped too.
+  assign event_step[0] = 2'(cut_event) + 2'(dropped_event);
+  assign event_step[1] = 2'(protocol_event);
 
   always_comb begin
     for (int i = 0; i < 2; i++) begin
@@ -358,9 +386,7 @@
       end
     end else begin
       for (int i = 0; i < 2; i++) begin
-        if (event_pulse[i]) begin
-          event_count[i] <= event_count[i] + 1'b1;
-        end
+        event_count[i] <= event_count[i] + 16'(event_step[i]);
         if (!event_stepped[i] && event_sent[i] != event_count[i]) begin
           event_sent[i] <= event_sent_next[i];
           event_gray[i] <= event_sent_next[i] ^ (event_sent_next[i] >> 1);
