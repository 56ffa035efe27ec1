--- a/tb/jelep_fpu_tb.sv
+++ b/tb/jelep_fpu_tb.sv
@@ -206,6 +206,9 @@
   longint last_divide_edge = 0;
   int last_divide_thread = 0;
   logic [7:0] load_ready_seen = '0;
+  logic [7:0] backpressure_possible = '0;
+  longint backpressure_rise = 0;
+  longint backpressure_offset = 0;
   longint load_ready_rise [THREADS];
 
   // Load returns of the wakeup run, placed after thread-0 FMA acceptances
@@ -574,6 +577,10 @@
     end
     load_ready_seen = load_ready;
     load_taken_now = load_valid && load_ready[t];
+
+    // A return that may find its thread's queue full, which can set LOAD_BACKPRESSURE
+    if (load_valid && !load_ready[t] && loads_outstanding[t] != 0 && rst_n_sampled && core_port_state() == PORT_OPEN)
+      backpressure_possible[t] = 1'b1;
     if (!load_taken_now)
       return;
     if (load_queue[t].size() == 0 || load_queue[t][0] !== load_data)
@@ -792,6 +799,7 @@
     end
     streams.forget();
     store_waiting = 1'b0;
+    backpressure_possible = '0;
   endfunction
 
   // Op port driver
@@ -1262,7 +1270,7 @@
       push_check(t, 5'd0);
     end
     wait_streams_done("idiv bench-made", 30000);
-    expect_register(ADDR_ERROR_STATUS, 32'd0, "ERROR_STATUS after divides with every op_rm value");
+    expect_error_status(32'd0, "ERROR_STATUS after divides with every op_rm value");
   endtask
 
   // Random gaps and back-pressure
@@ -1277,10 +1285,12 @@
     run_case_file("mix.hex", edge_limit / 2);
     if (first_illegal_thread < 0)
       fail("mix: the case file holds no illegal operation");
-    expect_register(ADDR_ERROR_STATUS, 32'(1 + 2 * first_illegal_thread),
-                    "ERROR_STATUS after mix.hex, with the thread of the first illegal operation taken");
+    expect_error_status(32'(1 + 2 * first_illegal_thread),
+                        "ERROR_STATUS after mix.hex, with the thread of the first illegal operation taken");
     write_register(ADDR_ERROR_STATUS, 32'h1);
-    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after its clear");
+    expect_error_status(32'h0, "ERROR_STATUS after its clear");
+    backpressure_clear();
+    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a clear of LOAD_BACKPRESSURE");
     run_case_file("accumulator.hex", edge_limit / 4);
   endtask
 
@@ -1759,11 +1769,18 @@
     push_store(2, 13);
     wait_streams_done("regs illegal store", 500);
     expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS keeps the first thread");
+    prime_registers(4);
+    wait_streams_done("regs back-pressure setup", 1000);
+    backpressure_set(4);
+    expect_register(ADDR_ERROR_STATUS, 32'hB | backpressure_value(4), "ERROR_STATUS with LOAD_BACKPRESSURE from thread 4");
     write_register(ADDR_ERROR_STATUS, 32'hFFFF_FFFE);
-    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after a write of its read-only bits");
-    write_register(ADDR_ERROR_STATUS, 32'h1, RESP_OKAY, 4'h0);
-    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after a clear with no strobe");
+    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after a write of ones to every bit but bit 0");
+    backpressure_set(4);
+    write_register(ADDR_ERROR_STATUS, 32'h101, RESP_OKAY, 4'h0);
+    expect_register(ADDR_ERROR_STATUS, 32'hB | backpressure_value(4), "ERROR_STATUS after a clear with no strobe");
     write_register(ADDR_ERROR_STATUS, 32'h1);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(4), "ERROR_STATUS after a clear of bit 0");
+    backpressure_clear();
     expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a clear");
     for (int rm = 5; rm <= 7; rm++) begin
       op = make_op(7, (rm == 7) ? OP_FSQRT : OP_FMADD, 14, 1, 2, 3);
@@ -1875,6 +1892,18 @@
     bit write_done = 1'b0;
     int target;
     int waited = 0;
+    logic [11:0] read_address = late ? ADDR_ERROR_STATUS : flags_address(0);
+    logic [31:0] value_before = late ? backpressure_value(4) : 32'h01;
+    string read_name = "FLAGS of thread 0";
+
+    // Set LOAD_BACKPRESSURE before the traffic, to be read at the last open edge and after the release
+    if (late) begin
+      read_name = "ERROR_STATUS";
+      prime_registers(4);
+      wait_streams_done("reset_core back-pressure setup", 1000);
+      backpressure_set(4);
+      expect_register(ADDR_ERROR_STATUS, value_before, "ERROR_STATUS before the traffic");
+    end
 
     $display("reset_core: traffic on every port");
     write_register(ADDR_THREAD_ENABLE, 32'h7F);
@@ -1892,6 +1921,8 @@
     load_driver_on = 1'b1;
     wait_edges(300);
     expect_register(flags_address(0), 32'h01, "FLAGS of thread 0 before the core reset");
+    if (late)
+      expect_register(ADDR_ERROR_STATUS, value_before, "ERROR_STATUS in traffic before the core reset");
 
     // Hold a load of thread 1 and a store at the ports
     load_hold[1] = 1'b1;
@@ -1965,17 +1996,17 @@
         end
         if (r_hs && answer_edge == 0) begin
           answer_edge = edge_count;
-          if (rdata_seen !== 32'h01 || rresp_seen !== RESP_OKAY)
-            fail($sformatf("reset_core: FLAGS of thread 0 read at the last open register-bus edge returned %08h response %0d, expected 01 OKAY",
-                           rdata_seen, rresp_seen));
+          if (rdata_seen !== value_before || rresp_seen !== RESP_OKAY)
+            fail($sformatf("reset_core: %s read at the last open register-bus edge returned %08h response %0d, expected %08h OKAY",
+                           read_name, rdata_seen, rresp_seen, value_before));
           s_axi_arvalid = 1'b1;
-          s_axi_araddr = flags_address(0);
+          s_axi_araddr = read_address;
         end else if (r_hs) begin
           read_done = 1'b1;
           s_axi_rready = 1'b0;
           if (rdata_seen !== 32'h0 || rresp_seen !== RESP_OKAY)
-            fail($sformatf("reset_core: FLAGS of thread 0 read across the reset returned %08h response %0d, expected 0 OKAY",
-                           rdata_seen, rresp_seen));
+            fail($sformatf("reset_core: %s read across the reset returned %08h response %0d, expected 0 OKAY",
+                           read_name, rdata_seen, rresp_seen));
         end
         if (b_hs) begin
           write_done = 1'b1;
@@ -2022,10 +2053,10 @@
       load_data = (load_queue[target].size() != 0) ? load_queue[target][0] : {$urandom(), $urandom()};
       store_ready = (edge_count + 1 >= fall + 3);
 
-      // Read FLAGS at the last open register-bus edge, then hold W and a second read through the reset
+      // Read at the last open register-bus edge, then hold W and a second read through the reset
       if (axi_edge_now && edge_count + 2 == close) begin
         s_axi_arvalid = 1'b1;
-        s_axi_araddr = flags_address(0);
+        s_axi_araddr = read_address;
       end
       if (axi_edge_now && edge_count >= close && !data_offered) begin
         s_axi_wvalid = 1'b1;
@@ -2073,7 +2104,7 @@
     load_driver_on = 1'b1;
     wait_streams_done("reset_core first store", 200);
     expect_register(ADDR_THREAD_ENABLE, 32'h7F, "THREAD_ENABLE kept through a core reset");
-    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a core reset");
+    expect_error_status(32'h0, "ERROR_STATUS after a core reset");
     expect_register(flags_address(1), 32'h0, "FLAGS of thread 1 after a core reset");
     write_register(ADDR_THREAD_ENABLE, 32'hFF);
     run_case_file("accumulator.hex", 20000);
@@ -2091,6 +2122,19 @@
     push_store(6, 24);
     push_store(6, 25);
     wait_streams_done("reset_core setup", 1000);
+
+    // Leave an FLOAD without data on every thread
+    // The reset must empty each pending-load list, so no load_ready bit may rise after the release.
+    load_driver_on = 1'b0;
+    load_valid = 1'b0;
+    for (int t = 0; t < THREADS; t++)
+      offer_direct(make_op(t, OP_FLOAD, 20, 0, 0, 0), "reset_core: FLOAD left pending through the reset");
+    while (load_ready != 8'hFF) begin
+      next_drive();
+      if (++step > 100)
+        fail($sformatf("reset_core: the FLOADs left pending through the reset did not all issue (load_ready %02h)", load_ready));
+    end
+    step = 0;
     store_ready_mode = STORE_READY_LOW;
     push_random_divide(4);
     push_store(6, 26);
@@ -2137,6 +2181,19 @@
     longint enable_edge = 0;
     longint progress;
     bit read_done = 1'b0;
+    logic [11:0] read_address = late ? ADDR_ERROR_STATUS : ADDR_THREAD_ENABLE;
+    logic [31:0] read_value = late ? backpressure_value(4) : 32'hFF;
+    string read_name = "THREAD_ENABLE";
+
+    // Set LOAD_BACKPRESSURE, which the bus reset must leave
+    if (late)
+      read_name = "ERROR_STATUS";
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    prime_registers(4);
+    wait_streams_done("reset_bus back-pressure setup", 1000);
+    backpressure_set(4);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(4), "ERROR_STATUS before the bus reset");
 
     stream_driver_on = 1'b1;
     load_driver_on = 1'b1;
@@ -2226,12 +2283,12 @@
                      enable_edge, first_bus_edge + 4));
     $display("reset_bus: load_ready[0] rose %0d clk edges after THREAD_ENABLE reset at register-bus edge 3", enable_edge - first_bus_edge - 4);
 
-    // Release and read THREAD_ENABLE from the first cycle
+    // Release and read from the first cycle
     next_bus_drive();
     axi_rst_n = 1'b1;
     release_edge = edge_count + 2;
     s_axi_arvalid = 1'b1;
-    s_axi_araddr = ADDR_THREAD_ENABLE;
+    s_axi_araddr = read_address;
     s_axi_rready = 1'b1;
     while (!read_done) begin
       next_drive();
@@ -2246,9 +2303,9 @@
       if (r_hs) begin
         read_done = 1'b1;
         s_axi_rready = 1'b0;
-        if (rdata_seen !== 32'hFF || rresp_seen !== RESP_OKAY)
-          fail($sformatf("reset_bus: THREAD_ENABLE read %08h response %0d after the bus reset, expected FF OKAY",
-                         rdata_seen, rresp_seen));
+        if (rdata_seen !== read_value || rresp_seen !== RESP_OKAY)
+          fail($sformatf("reset_bus: %s read %08h response %0d after the bus reset, expected %08h OKAY",
+                         read_name, rdata_seen, rresp_seen, read_value));
       end
     end
     if (bus_rise_edge != release_edge)
@@ -2264,6 +2321,8 @@
       push_check(t, t == 1 ? FLAG_NX : 5'd0);
     wait_streams_done("reset_bus stream", 3000);
     expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE after the bus reset");
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(4), "ERROR_STATUS kept through the bus reset");
+    backpressure_clear();
   endtask
 
   // Stream divides or stores on the threads of a mask, FMAs on the others, and check the share of each streaming thread
@@ -2808,6 +2867,303 @@
     expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after the bank order phase");
   endtask
 
+  // LOAD_BACKPRESSURE of revision eco2
+  localparam int BACKPRESSURE_FMAS = 12;
+
+  // Fill the writeback queue of thread t with FMA results and issue a load behind them, with the first FMA taken at
+  // start_edge. Twelve FMAs end on a full round of issues at any depth that divides 12, so the load issues into
+  // a full queue. The load data is offered from offer_edge on, at every edge when continuous, else at that edge
+  // alone, and again once load_ready rises. A clear of LOAD_BACKPRESSURE completes at clear_edge when it is not 0.
+  task automatic backpressure_fill(int t, longint start_edge, longint offer_edge, bit continuous, longint clear_edge,
+                                   output longint rise_edge);
+    stream_op_t ops [$];
+    stream_op_t load = make_op(t, OP_FLOAD, 20, 0, 0, 0);
+    bit load_done = 1'b0;
+    bit clear_done = clear_edge == 0;
+    bit address_done = 1'b0;
+    bit data_done = 1'b0;
+
+    for (int i = 0; i < BACKPRESSURE_FMAS; i++)
+      ops.push_back(make_op(t, OP_FMADD, 8 + i, 1, 2, 3));
+    load.data = {32'hBAC0_0000 + 32'(t), 32'(start_edge)};
+    ops.push_back(load);
+    if (start_edge <= edge_count + 1 || (clear_edge != 0 && (clear_edge <= edge_count + 2 || (clear_edge - last_axi_edge) % 2 != 0)))
+      fail("bench error: back-pressure placed in the past or its clear off a register-bus edge");
+    stream_driver_on = 1'b0;
+    load_driver_on = 1'b0;
+    load_valid = 1'b0;
+    idle_op();
+    wait_until_edge(start_edge - 1);
+    drive_op(ops.pop_front(), 1'b0);
+    rise_edge = 0;
+
+    while (!(load_done && clear_done)) begin
+      bit offering;
+
+      next_drive();
+      if (edge_count == start_edge && !op_taken_now)
+        fail($sformatf("bench error: the first FMA of thread %0d was not taken at its placed edge", t));
+      if (op_valid && op_taken_now) begin
+        if (ops.size() != 0)
+          drive_op(ops.pop_front(), 1'b0);
+        else
+          idle_op();
+      end
+      if (rise_edge == 0 && load_ready_rise[t] > start_edge)
+        rise_edge = load_ready_rise[t];
+      if (load_valid && load_taken_now && int'(load_thread) == t)
+        load_done = 1'b1;
+
+      // Load data for the next edge
+      offering = !load_done && (rise_edge != 0 || (continuous ? edge_count + 1 >= offer_edge : edge_count + 1 == offer_edge));
+      load_valid = offering;
+      load_thread = 3'(t);
+      load_data = load.data;
+
+      // Clear of LOAD_BACKPRESSURE, taken at clear_edge
+      if (axi_edge_now && s_axi_awvalid && aw_hs) begin
+        address_done = 1'b1;
+        s_axi_awvalid = 1'b0;
+      end
+      if (axi_edge_now && s_axi_wvalid && w_hs) begin
+        data_done = 1'b1;
+        s_axi_wvalid = 1'b0;
+      end
+      if (clear_edge != 0 && edge_count == clear_edge - 2) begin
+        s_axi_awvalid = 1'b1;
+        s_axi_awaddr = ADDR_ERROR_STATUS;
+        s_axi_wvalid = 1'b1;
+        s_axi_wdata = 32'h100;
+        s_axi_wstrb = 4'h2;
+        s_axi_bready = 1'b1;
+      end
+      if (address_done && data_done && !clear_done && axi_edge_now && b_hs) begin
+        if (write_done_edge != clear_edge)
+          fail($sformatf("bench error: the clear of LOAD_BACKPRESSURE completed at edge %0d, placed at %0d", write_done_edge, clear_edge));
+        if (bresp_seen !== RESP_OKAY)
+          fail("backpressure: the clear of LOAD_BACKPRESSURE was not answered OKAY");
+        s_axi_bready = 1'b0;
+        clear_done = 1'b1;
+      end
+      if (edge_count > start_edge + 500)
+        fail($sformatf("backpressure: the fill of thread %0d did not finish in 500 cycles", t));
+    end
+    load_valid = 1'b0;
+
+    // Store the load and the last FMA result
+    streams.value[t][20] = load.data;
+    streams.known[t][20] = 1'b1;
+    streams.value[t][8 + BACKPRESSURE_FMAS - 1] = $realtobits(5.0);
+    streams.known[t][8 + BACKPRESSURE_FMAS - 1] = 1'b1;
+    push_store(t, 20);
+    push_store(t, 8 + BACKPRESSURE_FMAS - 1);
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    wait_streams_done("backpressure stores", 500);
+  endtask
+
+  // Set LOAD_BACKPRESSURE from thread t, offering its load data at every edge
+  task automatic backpressure_set(int t);
+    longint rise;
+    backpressure_fill(t, edge_count + 4, edge_count + 5, 1'b1, 0, rise);
+  endtask
+
+  function automatic logic [31:0] backpressure_value(int t);
+    return 32'h100 | (32'(t) << 9);
+  endfunction
+
+  // Clear LOAD_BACKPRESSURE alone and forget the returns that could have set it
+  task automatic backpressure_clear();
+    write_register(ADDR_ERROR_STATUS, 32'h100, RESP_OKAY, 4'h2);
+    backpressure_possible = '0;
+  endtask
+
+  // Check ERROR_STATUS where returns to threads whose load_ready was low may have set LOAD_BACKPRESSURE
+  task automatic expect_error_status(logic [31:0] expected, string what);
+    logic [31:0] data;
+    read_register(ADDR_ERROR_STATUS, data);
+    $display("%s: %08h, LOAD_BACKPRESSURE possible from threads %02h", what, data, backpressure_possible);
+    if (data[31:12] != 0 || data[7:0] !== expected[7:0]
+        || (data[8] ? !backpressure_possible[data[11:9]] : data[11:9] != 0))
+      fail($sformatf("%s: read %08h, expected %02h in bits 7:0 and LOAD_BACKPRESSURE clear or set by one of threads %02h",
+                     what, data, expected[7:0], backpressure_possible));
+  endtask
+
+  // Measure where a load return finds the queue full, through single returns placed before load_ready rises
+  task automatic backpressure_calibrate();
+    int t = 2;
+    longint rise;
+    longint start;
+    logic [31:0] data;
+    bit set [16];
+    int first = 0;
+    int last = 0;
+
+    $display("backpressure: where a return finds the writeback queue of thread %0d full", t);
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    prime_registers(t);
+    wait_streams_done("backpressure setup", 1000);
+    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS before the back-pressure runs");
+    backpressure_possible = '0;
+    start = edge_count + 4;
+    backpressure_fill(t, start, 0, 1'b0, 0, rise);
+    backpressure_rise = rise - start;
+    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a load return taken as load_ready rose");
+
+    for (int j = 1; j < 16; j++) begin
+      start = edge_count + 4;
+      backpressure_fill(t, start, start + backpressure_rise - j, 1'b0, 0, rise);
+      if (rise - start != backpressure_rise)
+        fail($sformatf("backpressure: load_ready of thread %0d rose %0d edges after the first FMA, %0d before", t, rise - start, backpressure_rise));
+      read_register(ADDR_ERROR_STATUS, data);
+      set[j] = data[8];
+      if (data != 0 && data != backpressure_value(t))
+        fail($sformatf("backpressure: ERROR_STATUS read %08h after a return of thread %0d %0d edges before load_ready rose, expected 0 or %08h",
+                       data, t, j, backpressure_value(t)));
+      if (set[j])
+        backpressure_clear();
+      if (set[j] && first == 0)
+        first = j;
+      if (set[j])
+        last = j;
+    end
+    if (first == 0 || last - first < 2)
+      fail($sformatf("backpressure: returns 1 to 15 edges before load_ready rose set LOAD_BACKPRESSURE at %0d edges, expected 3 or more",
+                     first == 0 ? 0 : last - first + 1));
+    for (int j = first; j <= last; j++)
+      if (!set[j])
+        fail("backpressure: the returns that set LOAD_BACKPRESSURE are not one run of edges");
+    backpressure_offset = backpressure_rise - (first + last) / 2;
+    $display("backpressure: load_ready rises %0d edges after the first FMA, a return %0d to %0d edges before that sets the bit, placed %0d edges after the first FMA",
+             backpressure_rise, first, last, backpressure_offset);
+  endtask
+
+  // Sticky bit, kept thread number and independent fields
+  task automatic backpressure_fields();
+    $display("backpressure: sticky bit and thread number");
+    backpressure_set(2);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2), "ERROR_STATUS after a load return of thread 2 found its queue full");
+    prime_registers(5);
+    wait_streams_done("backpressure setup", 1000);
+    backpressure_set(5);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2), "ERROR_STATUS keeps thread 2 after a load return of thread 5 found its queue full");
+    offer_direct(make_op(6, OP_ILLEGAL, 0, 0, 0, 0), "illegal operation of thread 6");
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2) | 32'hD, "ERROR_STATUS with both fields set");
+    write_register(ADDR_ERROR_STATUS, 32'h100, RESP_OKAY, 4'h1);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2) | 32'hD, "ERROR_STATUS after a write of 1 to bit 8 with its strobe low");
+    write_register(ADDR_ERROR_STATUS, 32'h1);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2), "ERROR_STATUS after a clear of ILLEGAL_OP alone");
+    offer_direct(make_op(3, OP_ILLEGAL, 0, 0, 0, 0), "illegal operation of thread 3");
+    backpressure_clear();
+    expect_register(ADDR_ERROR_STATUS, 32'h7, "ERROR_STATUS after a clear of LOAD_BACKPRESSURE alone");
+    write_register(ADDR_ERROR_STATUS, 32'h101);
+    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a clear of both fields");
+  endtask
+
+  // Write with W taken ahead of AW, which is offered gap register-bus cycles later. The W pins carry the inverted
+  // data while the address waits, as AXI allows with s_axi_wvalid low, so only the data taken may act.
+  task automatic write_data_first(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int gap);
+    bit data_done = 1'b0;
+    bit address_done = 1'b0;
+    bit response_done = 1'b0;
+    int idle = 0;
+    int waited = 0;
+
+    bus_acquire();
+    if (!axi_edge_now)
+      next_bus_drive();
+    s_axi_wvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = strobe;
+    s_axi_bready = 1'b1;
+    while (!response_done) begin
+      next_bus_drive();
+      if (++waited > BUS_TIMEOUT)
+        fail($sformatf("register bus: write of %08h to 0x%03h with W first not finished in %0d register-bus cycles",
+                       data, address, BUS_TIMEOUT));
+
+      // Handshakes at the edge just passed
+      if (s_axi_wvalid && w_hs) begin
+        data_done = 1'b1;
+        s_axi_wvalid = 1'b0;
+        s_axi_wdata = ~data;
+      end
+      if (s_axi_awvalid && aw_hs) begin
+        address_done = 1'b1;
+        s_axi_awvalid = 1'b0;
+      end
+      if (address_done && b_hs) begin
+        response_done = 1'b1;
+        s_axi_bready = 1'b0;
+        if (bresp_seen !== RESP_OKAY)
+          fail($sformatf("register bus: write of %08h to 0x%03h with W first answered %0d", data, address, bresp_seen));
+      end
+
+      // Offer the address after the gap
+      if (data_done && !address_done && !s_axi_awvalid) begin
+        if (idle == gap) begin
+          s_axi_awvalid = 1'b1;
+          s_axi_awaddr = address;
+        end
+        idle++;
+      end
+    end
+    bus_release();
+  endtask
+
+  // Writes whose data is taken two register-bus cycles ahead of the address
+  task automatic backpressure_write_order();
+    $display("backpressure: writes with W taken ahead of AW");
+    write_data_first(ADDR_THREAD_ENABLE, 32'hA5, 4'h1, 2);
+    expect_register(ADDR_THREAD_ENABLE, 32'hA5, "THREAD_ENABLE after a write with W taken ahead of AW");
+    write_register(ADDR_THREAD_ENABLE, 32'hFF);
+    backpressure_set(2);
+    offer_direct(make_op(6, OP_ILLEGAL, 0, 0, 0, 0), "illegal operation of thread 6");
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2) | 32'hD, "ERROR_STATUS with both fields set");
+    write_data_first(ADDR_ERROR_STATUS, 32'h1, 4'hF, 2);
+    expect_register(ADDR_ERROR_STATUS, backpressure_value(2), "ERROR_STATUS after a clear of ILLEGAL_OP alone with W ahead of AW");
+    write_data_first(ADDR_ERROR_STATUS, 32'h100, 4'h2, 2);
+    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a clear of LOAD_BACKPRESSURE alone with W ahead of AW");
+  endtask
+
+  // Clears against a return of another thread that lands two edges before to three after the clear's edge E (R1)
+  task automatic backpressure_race();
+    longint rise;
+    logic [31:0] data;
+
+    $display("backpressure: clears against load returns");
+    for (longint q = -2; q <= 3; q++) begin
+      longint clear_edge;
+      longint start;
+      logic [31:0] expected = (q >= 1) ? backpressure_value(5) : 32'h0;
+
+      backpressure_set(2);
+      expect_register(ADDR_ERROR_STATUS, backpressure_value(2), "ERROR_STATUS set by thread 2 before a race");
+      bus_acquire();
+      clear_edge = bus_edge_from(edge_count + backpressure_rise + 24);
+      start = clear_edge + q - 1 - backpressure_offset;
+      backpressure_fill(5, start, start + backpressure_offset, 1'b0, clear_edge, rise);
+      bus_release();
+      if (rise - start != backpressure_rise)
+        fail($sformatf("backpressure: load_ready of thread 5 rose %0d edges after the first FMA, %0d when measured", rise - start, backpressure_rise));
+      read_register(ADDR_ERROR_STATUS, data);
+      $display("backpressure: clear completing at E, return of thread 5 landing at E%s%0d: reads %08h",
+               q < 0 ? "-" : "+", q < 0 ? -q : q, data);
+      if (data !== expected)
+        fail($sformatf("R1: a load return of thread 5 landing at E%s%0d of a clear of LOAD_BACKPRESSURE completing at E: read %08h, expected %08h",
+                       q < 0 ? "-" : "+", q < 0 ? -q : q, data, expected));
+      backpressure_clear();
+    end
+  endtask
+
+  task automatic test_backpressure();
+    backpressure_calibrate();
+    backpressure_fields();
+    backpressure_write_order();
+    backpressure_race();
+  endtask
+
   // One process for each run, which keeps each compiled process small
   initial begin
     wait (run_started);
@@ -2902,6 +3258,12 @@
   initial begin
     wait (regs_phase == 5);
     race_error_status();
+    regs_phase = 6;
+  end
+
+  initial begin
+    wait (regs_phase == 6);
+    test_backpressure();
     expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE at the end");
     run_finished = 1'b1;
   end
@@ -2964,6 +3326,14 @@
 
   initial begin
     wait (run_started);
+    if (test_name == "backpressure") begin
+      test_backpressure();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
     if (test_name == "wakeup") begin
       test_wakeup();
       run_finished = 1'b1;
@@ -3007,7 +3377,7 @@
     $display("jelep_fpu_tb: out of reset at edge %0d", edge_count);
 
     if (!(test_name inside {"fma64", "fma32", "divsqrt", "idiv", "mix", "workload", "depchain", "regs",
-                            "reset_core", "reset_bus", "fairness", "wbdepth", "wakeup", "turn_hold"}))
+                            "reset_core", "reset_bus", "fairness", "wbdepth", "wakeup", "turn_hold", "backpressure"}))
       fail($sformatf("unknown run '%s', give +test=NAME", test_name));
     run_started = 1'b1;
     wait (run_finished);
