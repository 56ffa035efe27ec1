--- a/rtl/jelep_fpu.sv
+++ b/rtl/jelep_fpu.sv
@@ -350,6 +350,7 @@
   logic [4:0] load_dest;
   logic [63:0] load_write_data;
   logic [THREADS-1:0] room_next;
+  logic load_backpressure;
   logic [5*THREADS-1:0] flag_set;
 
   jelep_writeback #(
@@ -398,6 +399,7 @@
     .load_ready       (load_ready),
     .load_ok          (load_ok),
     .load_claim       (load_claim),
+    .backpressure     (load_backpressure),
     .load_write       (load_write),
     .load_write_thread(load_write_thread),
     .load_dest        (load_dest),
@@ -443,6 +445,8 @@
     .flag_set      (flag_set),
     .illegal_valid (illegal_valid),
     .illegal_thread(illegal_thread),
+    .stall_valid   (load_backpressure),
+    .stall_thread  (load_write_thread),
     .thread_enable (bus_thread_enable),
     .s_axi_awvalid (s_axi_awvalid),
     .s_axi_awready (s_axi_awready),
--- a/rtl/jelep_load_list.sv
+++ b/rtl/jelep_load_list.sv
@@ -14,6 +14,7 @@
   output logic [THREADS-1:0]      load_ready,
   output logic [THREADS-1:0]      load_ok,
   output logic [THREADS-1:0]      load_claim,
+  output logic                    backpressure,
   output logic                    load_write,
   output logic [2:0]              load_write_thread,
   output logic [4:0]              load_dest,
@@ -57,6 +58,15 @@
       load_write <= load_take;
   end
 
+  // Record a return that meets a full writeback queue
+  // With a load pending, ready_q is low only because the queue had no room.
+  always_ff @(posedge clk) begin
+    if (rst)
+      backpressure <= 1'b0;
+    else
+      backpressure <= load_valid && count[load_thread] != 2'd0 && !ready_q[load_thread];
+  end
+
   for (genvar t = 0; t < THREADS; t++) begin : thread
     logic pop;
     logic push;
--- a/rtl/jelep_regs.sv
+++ b/rtl/jelep_regs.sv
@@ -9,6 +9,8 @@
   input  logic [39:0] flag_set,
   input  logic        illegal_valid,
   input  logic [2:0]  illegal_thread,
+  input  logic        stall_valid,
+  input  logic [2:0]  stall_thread,
   output logic [7:0]  thread_enable,
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -64,6 +66,7 @@
   logic [11:2] write_address;
   logic [7:0]  write_data;
   logic        write_strobe;
+  logic        write_backpressure_bit;
 
   always_ff @(posedge axi_clk) begin
     if (axi_rst) begin
@@ -82,6 +85,7 @@
     if (data_fire) begin
       write_data <= s_axi_wdata[7:0];
       write_strobe <= s_axi_wstrb[0];
+      write_backpressure_bit <= s_axi_wdata[8] & s_axi_wstrb[1];
     end
   end
 
@@ -89,10 +93,12 @@
   logic [11:2] write_word;
   logic [7:0]  write_byte;
   logic        write_byte_enable;
+  logic        write_clears_backpressure;
 
   assign write_word = write_address_held ? write_address : s_axi_awaddr[11:2];
   assign write_byte = write_data_held ? write_data : s_axi_wdata[7:0];
   assign write_byte_enable = write_data_held ? write_strobe : s_axi_wstrb[0];
+  assign write_clears_backpressure = write_data_held ? write_backpressure_bit : s_axi_wdata[8] & s_axi_wstrb[1];
 
   // Decode the write address
   logic write_is_thread_enable;
@@ -136,6 +142,7 @@
   // Register the clears for the core domain
   logic       clear_flags;
   logic       clear_error;
+  logic       clear_backpressure;
   logic [2:0] clear_thread;
   logic [4:0] clear_bits;
 
@@ -143,9 +150,11 @@
     if (axi_rst) begin
       clear_flags <= 1'b0;
       clear_error <= 1'b0;
+      clear_backpressure <= 1'b0;
     end else begin
       clear_flags <= write_apply & write_is_flags;
       clear_error <= write_apply & write_is_error_status & write_byte[0];
+      clear_backpressure <= write_fire & write_is_error_status & write_clears_backpressure;
     end
   end
 
@@ -158,6 +167,8 @@
   logic [39:0] flags;
   logic        error_illegal;
   logic [2:0]  error_thread;
+  logic        error_backpressure;
+  logic [2:0]  error_backpressure_thread;
   logic [11:2] read_word;
   logic [31:0] read_value;
   logic        read_mapped;
@@ -173,6 +184,7 @@
       read_value[7:0] = thread_enable;
     end else if (read_word == WORD_ERROR_STATUS) begin
       read_value[3:0] = {error_thread, error_illegal};
+      read_value[11:8] = {error_backpressure_thread, error_backpressure};
     end else if (read_word[11:5] == FLAGS_PAGE) begin
       read_value[4:0] = flags[5*read_word[4:2] +: 5];
     end else begin
@@ -216,6 +228,7 @@
   // set in the second cycle follows the clear, so no event is lost.
   logic [39:0] flags_clear_now;
   logic        error_clear_now;
+  logic        backpressure_clear_now;
 
   always_comb begin
     flags_clear_now = '0;
@@ -227,6 +240,7 @@
   end
 
   assign error_clear_now = clear_error & first_core_cycle;
+  assign backpressure_clear_now = clear_backpressure & first_core_cycle;
 
   // Sticky flags
   always_ff @(posedge clk) begin
@@ -255,5 +269,24 @@
       end
     end
   end
+
+  // Back-pressure status
+  logic backpressure_capture;
+
+  assign backpressure_capture = stall_valid & (~error_backpressure | backpressure_clear_now);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_backpressure <= 1'b0;
+      error_backpressure_thread <= 3'd0;
+    end else begin
+      error_backpressure <= (error_backpressure & ~backpressure_clear_now) | stall_valid;
+      if (backpressure_capture) begin
+        error_backpressure_thread <= stall_thread;
+      end else if (backpressure_clear_now) begin
+        error_backpressure_thread <= 3'd0;
+      end
+    end
+  end
 
 endmodule
