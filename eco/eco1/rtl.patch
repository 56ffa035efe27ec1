diff --git a/rtl/jelep_bank_arbiter.sv b/rtl/jelep_bank_arbiter.sv
index 55c60e7..cc46c78 100644
--- a/rtl/jelep_bank_arbiter.sv
+++ b/rtl/jelep_bank_arbiter.sv
@@ -3,6 +3,7 @@ module jelep_bank_arbiter (
   input  logic       clk,
   input  logic       rst,
   input  logic [1:0] request,
+  input  logic [1:0] needed,
   output logic [1:0] grant
 );
 
@@ -13,10 +14,12 @@ module jelep_bank_arbiter (
   assign grant[0] = request[0] && (!request[1] || !odd_first);
   assign grant[1] = request[1] && (!request[0] || odd_first);
 
-  // Favour the thread that was not granted
+  // Favour the thread whose result is needed next, else the thread that was not granted
   always_comb begin
     odd_first_next = odd_first;
-    if (grant[0])
+    if (needed[0] != needed[1])
+      odd_first_next = needed[1];
+    else if (grant[0])
       odd_first_next = 1'b1;
     else if (grant[1])
       odd_first_next = 1'b0;
diff --git a/rtl/jelep_fpu.sv b/rtl/jelep_fpu.sv
index 9f8da6f..8cbf907 100644
--- a/rtl/jelep_fpu.sv
+++ b/rtl/jelep_fpu.sv
@@ -140,6 +140,7 @@ module jelep_fpu
   op_class_t [THREADS-1:0] head_class;
   logic [THREADS-1:0][REGISTERS-1:0] head_need;
   logic [THREADS-1:0][REGISTERS-1:0] head_dest;
+  logic [THREADS-1:0][REGISTERS-1:0] next_source;
   logic [THREADS-1:0][4:0] head_rd;
   logic [THREADS-1:0] head_fma;
   logic [THREADS-1:0] head_fdiv;
@@ -160,7 +161,8 @@ module jelep_fpu
       .head          (head[t]),
       .head_class    (head_class[t]),
       .head_need     (head_need[t]),
-      .head_dest     (head_dest[t])
+      .head_dest     (head_dest[t]),
+      .next_source   (next_source[t])
     );
 
     assign head_rd[t] = head[t].rd;
@@ -375,6 +377,7 @@ module jelep_fpu
     .load_dest  (load_dest),
     .load_data  (load_write_data),
     .load_ready (load_ready),
+    .next_source(next_source),
     .grant      (grant),
     .wb_dest    (wb_dest),
     .entry_ok   (entry_ok),
diff --git a/rtl/jelep_op_queue.sv b/rtl/jelep_op_queue.sv
index 2c257eb..b1d61cc 100644
--- a/rtl/jelep_op_queue.sv
+++ b/rtl/jelep_op_queue.sv
@@ -14,7 +14,8 @@ module jelep_op_queue
   output op_t                  head,
   output op_class_t            head_class,
   output logic [REGISTERS-1:0] head_need,
-  output logic [REGISTERS-1:0] head_dest
+  output logic [REGISTERS-1:0] head_dest,
+  output logic [REGISTERS-1:0] next_source
 );
 
   localparam int SLOTS = 3;
@@ -95,14 +96,17 @@ module jelep_op_queue
   always_ff @(posedge head_clk) begin
     head <= next_op;
     head_class <= class_of(next_op.code);
-    head_need <= register_mask(next_op.rs1, reads_rs1(next_op.code))
-               | register_mask(next_op.rs2, reads_rs2(next_op.code) || next_op.code == OP_FSTORE)
-               | register_mask(next_op.rs3, reads_rs3(next_op.code))
-               | register_mask(next_op.rd, writes_fp(next_op.code));
+    head_need <= source_mask(next_op) | register_mask(next_op.rd, writes_fp(next_op.code));
   end
 
   assign head_dest = register_mask(head.rd, writes_fp(head.code));
 
+  // Give the bank arbiters the sources of the op that the head loads and of the head that it holds
+  // The held head's sources stay in while it issues. They cannot match the next writeback head, because
+  // they were free or woken in the issue cycle and a thread never queues two results for one register.
+  // This keeps the issue, which ends the wakeup-select loop, to a single gate before the arbiters.
+  assign next_source = (head_load ? source_mask(next_op) : '0) | (head_valid ? source_mask(head) : '0);
+
   assert property (@(posedge clk) disable iff (rst) !push || occupancy < 3'd4);
 
 endmodule
diff --git a/rtl/jelep_pkg.sv b/rtl/jelep_pkg.sv
index eeb95bb..4df4ce1 100644
--- a/rtl/jelep_pkg.sv
+++ b/rtl/jelep_pkg.sv
@@ -99,4 +99,10 @@ package jelep_pkg;
     return enable ? REGISTERS'(1) << number : '0;
   endfunction
 
+  function automatic logic [REGISTERS-1:0] source_mask(input op_t op);
+    return register_mask(op.rs1, reads_rs1(op.code))
+         | register_mask(op.rs2, reads_rs2(op.code) || op.code == OP_FSTORE)
+         | register_mask(op.rs3, reads_rs3(op.code));
+  endfunction
+
 endpackage
diff --git a/rtl/jelep_wb_queue.sv b/rtl/jelep_wb_queue.sv
index 00ddaa7..889d2f4 100644
--- a/rtl/jelep_wb_queue.sv
+++ b/rtl/jelep_wb_queue.sv
@@ -28,7 +28,9 @@ module jelep_wb_queue
   output logic [63:0]          head_data,
   output logic [4:0]           head_flags,
   output logic                 entry_ok,
-  output logic                 room_next
+  output logic                 room_next,
+  output logic                 next_valid,
+  output logic [REGISTERS-1:0] next_mask
 );
 
   localparam int COUNT_BITS = $clog2(DEPTH + 1);
@@ -115,7 +117,7 @@ module jelep_wb_queue
       read_select <= head_select_next;
       occupied <= occupied_next;
       reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(exec_write);
-      head_valid <= occupied_next != '0;
+      head_valid <= next_valid;
     end
   end
 
@@ -127,8 +129,11 @@ module jelep_wb_queue
     end
   end
 
+  assign next_valid = occupied_next != '0;
+  assign next_mask = REGISTERS'(1) << head_dest_next;
+
   always_ff @(posedge clk) begin
-    head_mask <= REGISTERS'(1) << head_dest_next;
+    head_mask <= next_mask;
   end
 
   // Read the head entry
diff --git a/rtl/jelep_writeback.sv b/rtl/jelep_writeback.sv
index e17aa48..d488c04 100644
--- a/rtl/jelep_writeback.sv
+++ b/rtl/jelep_writeback.sv
@@ -24,6 +24,7 @@ module jelep_writeback
   input  logic [4:0]                        load_dest,
   input  logic [63:0]                       load_data,
   input  logic [THREADS-1:0]                load_ready,
+  input  logic [THREADS-1:0][REGISTERS-1:0] next_source,
   output logic [THREADS-1:0]                grant,
   output logic [THREADS-1:0][REGISTERS-1:0] wb_dest,
   output logic [THREADS-1:0]                entry_ok,
@@ -34,6 +35,9 @@ module jelep_writeback
 );
 
   logic [THREADS-1:0] head_valid;
+  logic [THREADS-1:0] next_valid;
+  logic [THREADS-1:0][REGISTERS-1:0] next_mask;
+  logic [THREADS-1:0] needed;
   logic [THREADS-1:0][4:0] head_flags;
   logic div_fp;
 
@@ -69,10 +73,15 @@ module jelep_writeback
       .head_data (head_data[t]),
       .head_flags(head_flags[t]),
       .entry_ok  (entry_ok[t]),
-      .room_next (room_next[t])
+      .room_next (room_next[t]),
+      .next_valid(next_valid[t]),
+      .next_mask (next_mask[t])
     );
 
     assign flag_set[5*t +: 5] = grant[t] ? head_flags[t] : 5'd0;
+
+    // Mark a next head that the thread's next op head reads
+    assign needed[t] = next_valid[t] && (next_mask[t] & next_source[t]) != '0;
   end
 
   // Grant one write per bank
@@ -81,6 +90,7 @@ module jelep_writeback
       .clk    (clk),
       .rst    (rst),
       .request(head_valid[2*b +: 2]),
+      .needed (needed[2*b +: 2]),
       .grant  (grant[2*b +: 2])
     );
   end
