--- a/tb/jelep_fpu_tb.sv
+++ b/tb/jelep_fpu_tb.sv
@@ -208,12 +208,15 @@
   logic [7:0] load_ready_seen = '0;
   longint load_ready_rise [THREADS];
 
-  // Load returns of the wakeup run, placed after thread-0 FMA acceptances
+  // Load returns placed after FMA acceptances of a chain thread
   bit wakeup_on = 1'b0;
   int wakeup_delay = 0;
   longint wakeup_return_edges [$];
   longint wakeup_returns_placed = 0;
   bit wakeup_placing = 1'b0;
+  int wakeup_chain_thread = 0;
+  int wakeup_load_thread = 1;
+  int wakeup_skip = 0;
 
   // Reset edges as the monitor counts them, edge 1 being the first edge at which a pin has its new level
   bit rst_n_sampled = 1'b1;
@@ -860,12 +863,16 @@
     drive_op(streams.ops[chosen][0], 1'b1);
   endfunction
 
-  // Offer thread 1's next load data at the scheduled edge, set from each thread-0 FMA the op port takes
+  // Offer the load thread's next data at the scheduled edge, set from each FMA of the chain thread the op port takes
   function automatic void place_wakeup_return();
     longint next_edge = edge_count + 1;
 
-    if (op_valid && op_thread == 3'd0 && op_ready[0] && is_fma_class(op_code))
-      wakeup_return_edges.push_back(next_edge + wakeup_delay);
+    if (op_valid && op_thread == 3'(wakeup_chain_thread) && op_ready[wakeup_chain_thread] && is_fma_class(op_code)) begin
+      if (wakeup_skip != 0)
+        wakeup_skip--;
+      else
+        wakeup_return_edges.push_back(next_edge + wakeup_delay);
+    end
     while (wakeup_return_edges.size() != 0 && wakeup_return_edges[0] < next_edge)
       void'(wakeup_return_edges.pop_front());
     load_valid = 1'b0;
@@ -873,11 +880,11 @@
     if (wakeup_return_edges.size() == 0 || wakeup_return_edges[0] != next_edge)
       return;
     void'(wakeup_return_edges.pop_front());
-    if (!load_ready[1] || load_queue[1].size() == 0)
+    if (!load_ready[wakeup_load_thread] || load_queue[wakeup_load_thread].size() == 0)
       return;
     load_valid = 1'b1;
-    load_thread = 3'd1;
-    load_data = load_queue[1][0];
+    load_thread = 3'(wakeup_load_thread);
+    load_data = load_queue[wakeup_load_thread][0];
     wakeup_returns_placed++;
   endfunction
 
@@ -2609,32 +2616,99 @@
     wait_streams_done("bank order setup", 500);
   endtask
 
-  // Meet an FMA result of one thread of a bank with a load return of the other, offset edges after the FMA is
-  // taken. An FLOAD behind each result, to the same register, issues at that result's grant and raises load_ready,
-  // so the two latencies show which result was written first.
+  // Operations that wait for a result of a bank meeting. READ_NONE is an FLOAD to the result's register, which
+  // names it in every source field but reads nothing. READ_STORE stores the register. READ_FADD adds 1.0 to it and
+  // loads the sum's register behind the FADD. READ_UNUSED is an FADD to the result's register that names it only in
+  // rs3, which an FADD does not read, with an FLOAD to the register behind it.
+  localparam int READ_NONE = 0;
+  localparam int READ_STORE = 1;
+  localparam int READ_FADD = 2;
+  localparam int READ_UNUSED = 3;
+
+  function automatic string reader_name(int reader);
+    case (reader)
+      READ_NONE: return "FLOAD";
+      READ_STORE: return "FSTORE";
+      READ_FADD: return "FADD";
+      default: return "FADD with rs3";
+    endcase
+  endfunction
+
+  // Queue the waiting operations of one result and set what its registers hold afterwards
+  function automatic void push_waiters(int t, int register, int reader, logic [63:0] result, longint tag,
+                                       ref stream_op_t waiters [$]);
+    stream_op_t op;
+    logic [63:0] load_value = {32'hB0B0_0000 + 32'(t), 32'(tag)};
+
+    case (reader)
+      READ_NONE: begin
+        op = make_op(t, OP_FLOAD, register, register, register, register);
+        op.data = load_value;
+        waiters.push_back(op);
+        streams.value[t][register] = load_value;
+      end
+      READ_STORE: begin
+        op = make_op(t, OP_FSTORE, 0, 0, register, 0);
+        op.data = result;
+        waiters.push_back(op);
+        streams.value[t][register] = result;
+      end
+      READ_FADD: begin
+        waiters.push_back(make_op(t, OP_FADD, register + 5, register, 1, 0));
+        op = make_op(t, OP_FLOAD, register + 5, 0, 0, 0);
+        op.data = load_value;
+        waiters.push_back(op);
+        streams.value[t][register] = result;
+        streams.value[t][register + 5] = load_value;
+        streams.known[t][register + 5] = 1'b1;
+      end
+      default: begin
+        waiters.push_back(make_op(t, OP_FADD, register, 1, 2, register));
+        op = make_op(t, OP_FLOAD, register, 0, 0, 0);
+        op.data = load_value;
+        waiters.push_back(op);
+        streams.value[t][register] = load_value;
+      end
+    endcase
+    streams.known[t][register] = 1'b1;
+  endfunction
+
+  // Edges from a reference to the last waiting operation's sign: the store leaving, or load_ready rising
+  function automatic bit waiter_seen(int t, int reader, longint from);
+    return (reader == READ_STORE) ? thread_last_store[t] > from : load_ready_rise[t] > from;
+  endfunction
+
+  function automatic longint waiter_latency(int t, int reader, longint from);
+    return ((reader == READ_STORE) ? thread_last_store[t] : load_ready_rise[t]) - from;
+  endfunction
+
+  // Meet an FMA result (or an FDIV result) of one thread of a bank with a load return of the other, offset edges
+  // after the FMA is taken. The operations waiting behind each result show when it was written.
   task automatic bank_meeting(int fma_thread, int loading_thread, longint offset,
-                              output longint fma_latency, output longint load_latency);
-    stream_op_t fma = make_op(fma_thread, OP_FMADD, 20, 1, 2, 3);
-    stream_op_t fma_observer = make_op(fma_thread, OP_FLOAD, 20, 0, 0, 0);
+                              output longint fma_latency, output longint load_latency,
+                              input int fma_reader = READ_NONE, int load_reader = READ_NONE, bit divide = 1'b0);
+    stream_op_t fma = divide ? make_op(fma_thread, OP_FDIV, 20, 4, 2, 0) : make_op(fma_thread, OP_FMADD, 20, 1, 2, 3);
     stream_op_t first_load = make_op(loading_thread, OP_FLOAD, 21, 0, 0, 0);
-    stream_op_t load_observer = make_op(loading_thread, OP_FLOAD, 21, 0, 0, 0);
+    stream_op_t fma_waiters [$];
+    stream_op_t load_waiters [$];
+    logic [63:0] fma_result = divide ? $realtobits(2.0) : $realtobits(5.0);
     longint fma_edge;
     longint return_edge;
-    bit observer_taken = 1'b0;
     int waited = 0;
 
     if (offset < 1)
       fail("bench error: a bank meeting needs the load return after the FMA");
-    fma_observer.data = {32'hB0B0_0000 + 32'(fma_thread), 32'(offset)};
-    first_load.data = {32'hB1B1_0000 + 32'(loading_thread), 32'(offset)};
-    load_observer.data = {32'hB2B2_0000 + 32'(loading_thread), 32'(offset)};
+    first_load.data = $realtobits(real'(8 * offset + loading_thread));
+    push_waiters(fma_thread, 20, fma_reader, fma_result, offset, fma_waiters);
+    push_waiters(loading_thread, 21, load_reader, first_load.data, offset, load_waiters);
     stream_driver_on = 1'b0;
     load_driver_on = 1'b0;
     load_valid = 1'b0;
 
-    // Park the load thread's first load without data, with its observer waiting behind it
+    // Park the load thread's first load without data, with its waiting operations behind it
     offer_direct(first_load, "bank order: first load");
-    offer_direct(load_observer, "bank order: load observer");
+    foreach (load_waiters[i])
+      offer_direct(load_waiters[i], "bank order: operation behind the load");
     while (!load_ready[loading_thread]) begin
       next_drive();
       if (++waited > 100)
@@ -2642,7 +2716,7 @@
     end
     wait_edges(4);
 
-    // Take the FMA at a known edge, then its observer
+    // Take the FMA at a known edge, then the operations behind it
     drive_op(fma, 1'b0);
     waited = 0;
     do begin
@@ -2652,10 +2726,10 @@
     end while (!op_taken_now);
     fma_edge = edge_count;
     return_edge = fma_edge + offset;
-    drive_op(fma_observer, 1'b0);
+    drive_op(fma_waiters.pop_front(), 1'b0);
 
     // Return the load at its placed edge
-    while (!(observer_taken && edge_count >= return_edge)) begin
+    while (!(!op_valid && edge_count >= return_edge)) begin
       if (edge_count == return_edge - 1) begin
         load_valid = 1'b1;
         load_thread = 3'(loading_thread);
@@ -2663,8 +2737,10 @@
       end
       next_drive();
       if (op_valid && op_taken_now) begin
-        observer_taken = 1'b1;
-        idle_op();
+        if (fma_waiters.size() != 0)
+          drive_op(fma_waiters.pop_front(), 1'b0);
+        else
+          idle_op();
       end
       if (edge_count == return_edge) begin
         if (!(load_valid && load_taken_now))
@@ -2672,29 +2748,29 @@
         load_valid = 1'b0;
       end
       if (edge_count > fma_edge + offset + 100)
-        fail($sformatf("bank order: the observer FLOAD of thread %0d was not taken", fma_thread));
+        fail($sformatf("bank order: the operations behind the FMA of thread %0d were not taken", fma_thread));
     end
 
-    // Both observers issue at their grants
+    // Both results written and their waiting operations done
     waited = 0;
-    while (!(load_ready_rise[fma_thread] > fma_edge && load_ready_rise[loading_thread] > return_edge)) begin
+    while (!(waiter_seen(fma_thread, fma_reader, fma_edge) && waiter_seen(loading_thread, load_reader, return_edge))) begin
       next_drive();
-      if (++waited > 200)
-        fail($sformatf("bank order: the observer FLOADs of threads %0d and %0d did not issue", fma_thread, loading_thread));
+      if (++waited > 300)
+        fail($sformatf("bank order: the operations behind the results of threads %0d and %0d did not finish", fma_thread, loading_thread));
     end
-    fma_latency = load_ready_rise[fma_thread] - fma_edge;
-    load_latency = load_ready_rise[loading_thread] - return_edge;
+    fma_latency = waiter_latency(fma_thread, fma_reader, fma_edge);
+    load_latency = waiter_latency(loading_thread, load_reader, return_edge);
 
-    // Return the observers' data and store both registers
-    streams.value[fma_thread][20] = fma_observer.data;
-    streams.known[fma_thread][20] = 1'b1;
-    streams.value[loading_thread][21] = load_observer.data;
-    streams.known[loading_thread][21] = 1'b1;
+    // Return the remaining load data and store every register written
     push_store(fma_thread, 20);
     push_store(loading_thread, 21);
+    if (fma_reader == READ_FADD)
+      push_store(fma_thread, 25);
+    if (load_reader == READ_FADD)
+      push_store(loading_thread, 26);
     stream_driver_on = 1'b1;
     load_driver_on = 1'b1;
-    wait_streams_done("bank order observers", 500);
+    wait_streams_done("bank order waiting operations", 500);
   endtask
 
   // Latencies of each result alone, and the offset at which the two are written in one cycle
@@ -2808,6 +2884,376 @@
     expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after the bank order phase");
   endtask
 
+  // One meeting placed in one cycle after each thread of the bank was written last. The result that its thread's
+  // waiting operation reads goes first, and round-robin decides where both or neither are read.
+  task automatic priority_case(int fma_thread, int loading_thread, int fma_reader, int load_reader, bit divide);
+    longint meet;
+    longint fma_alone;
+    longint load_alone;
+    longint fma_latency;
+    longint load_latency;
+    bit fma_needed = fma_reader inside {READ_STORE, READ_FADD};
+    bit load_needed = load_reader inside {READ_STORE, READ_FADD};
+    string unit = "FMA";
+    string what;
+
+    if (divide)
+      unit = "FDIV";
+    what = $sformatf("(%s result read by %s, load return read by %s)", unit, reader_name(fma_reader), reader_name(load_reader));
+
+    // Offset from the results alone, with nothing behind them
+    bank_meeting(fma_thread, loading_thread, divide ? 120 : 40, fma_alone, load_alone, READ_NONE, READ_NONE, divide);
+    meet = fma_alone - load_alone;
+    bank_meeting(fma_thread, loading_thread, meet + 40, fma_alone, load_alone, fma_reader, load_reader, divide);
+
+    for (int last = fma_thread & 6; last <= (fma_thread | 1); last++) begin
+      int first = (fma_needed == load_needed) ? last ^ 1 : (fma_needed ? fma_thread : loading_thread);
+      write_bank_last(last);
+      bank_meeting(fma_thread, loading_thread, meet, fma_latency, load_latency, fma_reader, load_reader, divide);
+      check_bank_order(fma_thread, loading_thread, first, $sformatf("%s after a write of thread %0d", what, last),
+                       fma_alone, load_alone, fma_latency, load_latency);
+    end
+  endtask
+
+  // A needed FMA result that reaches the bank as the second entry behind its thread's own load return. The other
+  // thread's FMA result wins the cycle before and its load return waits beside the needed result, so round-robin
+  // alone would put the load return first.
+  task automatic priority_second_entry(int fma_thread, int loading_thread);
+    stream_op_t own_load = make_op(fma_thread, OP_FLOAD, 23, 0, 0, 0);
+    stream_op_t other_load = make_op(loading_thread, OP_FLOAD, 21, 0, 0, 0);
+    stream_op_t other_fma = make_op(loading_thread, OP_FMADD, 24, 1, 2, 3);
+    stream_op_t fma = make_op(fma_thread, OP_FMADD, 20, 1, 2, 3);
+    stream_op_t store = make_op(fma_thread, OP_FSTORE, 0, 0, 20, 0);
+    longint meet;
+    longint fma_alone;
+    longint load_alone;
+    longint store_alone;
+    longint fma_edge;
+    longint returns [2];
+    int return_thread [2];
+    longint latency;
+    int waited = 0;
+
+    bank_meeting(fma_thread, loading_thread, 40, fma_alone, load_alone);
+    meet = fma_alone - load_alone;
+    bank_meeting(fma_thread, loading_thread, meet + 40, store_alone, load_alone, READ_STORE, READ_NONE);
+    write_bank_last(fma_thread);
+
+    // Park a load on each thread
+    own_load.data = $realtobits(real'(100 + fma_thread));
+    other_load.data = $realtobits(real'(200 + loading_thread));
+    store.data = $realtobits(5.0);
+    stream_driver_on = 1'b0;
+    load_driver_on = 1'b0;
+    load_valid = 1'b0;
+    offer_direct(own_load, "second entry: load of the FMA thread");
+    offer_direct(other_load, "second entry: load of the other thread");
+    while (!(load_ready[fma_thread] && load_ready[loading_thread])) begin
+      next_drive();
+      if (++waited > 100)
+        fail("second entry: the loads did not issue");
+    end
+    wait_edges(4);
+
+    // The other thread's FMA one edge before the needed one, then the store that waits for it
+    offer_direct(other_fma, "second entry: FMA of the other thread");
+    drive_op(fma, 1'b0);
+    next_drive();
+    if (!op_taken_now)
+      fail("second entry: the needed FMA was not taken in the edge after the other thread's FMA");
+    fma_edge = edge_count;
+    drive_op(store, 1'b0);
+
+    // Own load return written in the cycle before the needed result, the other thread's in the same cycle
+    returns[0] = fma_edge + meet - 1;
+    return_thread[0] = fma_thread;
+    returns[1] = fma_edge + meet;
+    return_thread[1] = loading_thread;
+    while (!(!op_valid && edge_count >= returns[1])) begin
+      load_valid = 1'b0;
+      for (int i = 0; i < 2; i++)
+        if (edge_count == returns[i] - 1) begin
+          load_valid = 1'b1;
+          load_thread = 3'(return_thread[i]);
+          load_data = (i == 0) ? own_load.data : other_load.data;
+        end
+      next_drive();
+      if (op_valid && op_taken_now)
+        idle_op();
+      for (int i = 0; i < 2; i++)
+        if (edge_count == returns[i] && !(load_valid && load_taken_now))
+          fail($sformatf("second entry: the load return of thread %0d was not taken at its placed edge", return_thread[i]));
+      if (edge_count > returns[1] + 100)
+        fail("second entry: the store was not taken");
+    end
+    load_valid = 1'b0;
+    waited = 0;
+    while (!waiter_seen(fma_thread, READ_STORE, fma_edge)) begin
+      next_drive();
+      if (++waited > 200)
+        fail("second entry: the store did not leave");
+    end
+    latency = waiter_latency(fma_thread, READ_STORE, fma_edge);
+    $display("priority: bank %0d, needed FMA result of thread %0d as the second entry behind its own load return, store %0d edges after the FMA (%0d alone)",
+             fma_thread / 2, fma_thread, latency, store_alone);
+    if (latency != store_alone + 1)
+      fail($sformatf("priority: bank %0d, the needed FMA result of thread %0d behind its own load return left its store %0d edges after the FMA, expected %0d, one more than alone",
+                     fma_thread / 2, fma_thread, latency, store_alone + 1));
+
+    // Store what each thread wrote
+    streams.value[fma_thread][23] = own_load.data;
+    streams.value[loading_thread][21] = other_load.data;
+    streams.value[loading_thread][24] = $realtobits(5.0);
+    streams.value[fma_thread][20] = $realtobits(5.0);
+    streams.known[fma_thread][23] = 1'b1;
+    streams.known[loading_thread][21] = 1'b1;
+    streams.known[loading_thread][24] = 1'b1;
+    push_store(fma_thread, 23);
+    push_store(loading_thread, 21);
+    push_store(loading_thread, 24);
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    wait_streams_done("second entry stores", 500);
+  endtask
+
+  // A chain of dependent FMAs on one thread of a bank, and load returns of the other thread placed at a fixed
+  // delay after each chain FMA is taken, swept over 16 delays. No return is placed for the first four FMAs, which
+  // are taken together, so at one delay the first return meets a chain result with the chain thread written last,
+  // and round-robin would put every return after it first. The chain's result is needed and the return is not,
+  // so every interval must stay at the FMA latency.
+  task automatic priority_mix(int t);
+    longint worst = 0;
+
+    prime_registers(t);
+    prime_registers(t ^ 1);
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    wait_streams_done("priority mix setup", 2000);
+    op_priority_thread = t;
+    chain_thread = t;
+    wakeup_chain_thread = t;
+    wakeup_load_thread = t ^ 1;
+
+    for (int delay = 0; delay < WAKEUP_OFFSETS; delay++) begin
+      longint start;
+      longint returns_before;
+      longint returns;
+      longint interval;
+      int pairs;
+
+      push_load(t, 20, FP64_ZERO);
+      wait_streams_done("priority mix chain setup", 2000);
+      load_driver_on = 1'b0;
+      load_valid = 1'b0;
+      filler_kind[t ^ 1] = FILL_LOAD;
+      filler_on = 1'b1;
+      for (int step = 0; step < 32; step++)
+        push_fp(t, OP_FMADD, 20, 1, 2, 20);
+      push_store(t, 20);
+      chain_ops.delete();
+      chain_edges.delete();
+      wakeup_return_edges.delete();
+      wakeup_returns_placed = 0;
+      wakeup_delay = delay;
+      wakeup_skip = 4;
+      returns_before = thread_returns[t ^ 1];
+      log_chain = 1'b1;
+      wakeup_on = 1'b1;
+      start = edge_count;
+      while (streams.ops[t].size() != 0) begin
+        next_drive();
+        if (edge_count - start > 2000)
+          fail($sformatf("priority mix: the chain on thread %0d did not finish in 2000 cycles at return delay %0d", t, delay));
+      end
+      wakeup_on = 1'b0;
+      log_chain = 1'b0;
+      clear_fillers();
+      wait_edges(2);
+      returns = thread_returns[t ^ 1] - returns_before;
+      load_driver_on = 1'b1;
+      if (returns < 4)
+        fail($sformatf("priority mix: only %0d load returns of thread %0d at delay %0d", returns, t ^ 1, delay));
+      for (int r = 16; r < 24; r++)
+        if (streams.known[t ^ 1][r])
+          push_store(t ^ 1, r);
+      wait_streams_done("priority mix results", 3000);
+      interval = worst_dependent_interval(4, pairs);
+      if (pairs < 24)
+        fail($sformatf("priority mix: only %0d dependent FMA pairs on thread %0d at delay %0d", pairs, t, delay));
+      if (interval > worst)
+        worst = interval;
+    end
+    wakeup_chain_thread = 0;
+    wakeup_load_thread = 1;
+    op_priority_thread = 0;
+    $display("priority mix: chain on thread %0d against load returns of thread %0d, worst interval %0d cycles over %0d delays",
+             t, t ^ 1, worst, WAKEUP_OFFSETS);
+    if (worst > 8)
+      fail($sformatf("priority mix: dependent FMAs of thread %0d issued %0d cycles apart against unneeded load returns of thread %0d, expected 8",
+                     t, worst, t ^ 1));
+  endtask
+
+  // Drive ops of one thread in order, each as soon as the last is taken, and note the edge of each take
+  task automatic offer_in_order(stream_op_t ops [$], output longint taken [$], input string what);
+    int waited = 0;
+
+    stream_driver_on = 1'b0;
+    taken.delete();
+    foreach (ops[i]) begin
+      drive_op(ops[i], 1'b0);
+      do begin
+        next_drive();
+        if (++waited > 300)
+          fail($sformatf("%s: operation %0d of thread %0d not taken in 300 cycles", what, i, ops[i].thread));
+      end while (!op_taken_now);
+      taken.push_back(edge_count);
+    end
+    idle_op();
+  endtask
+
+  // An FDIV result that the operations behind it name only in fields that they do not read: an FLOAD in rs1, rs2
+  // and rs3, an FADD in rs3 and an FSTORE in rd, rs1 and rs3. None of them may wait for the FDIV, so the stores
+  // behind them must all leave before the FDIV's own store leaves when it is alone.
+  task automatic priority_unused_fields(int t);
+    stream_op_t divide = make_op(t, OP_FDIV, 20, 4, 2, 0);
+    stream_op_t divide_store = make_op(t, OP_FSTORE, 0, 0, 20, 0);
+    stream_op_t load = make_op(t, OP_FLOAD, 21, 20, 20, 20);
+    stream_op_t add = make_op(t, OP_FADD, 22, 1, 2, 20);
+    stream_op_t add_store = make_op(t, OP_FSTORE, 20, 20, 22, 20);
+    stream_op_t one_store = make_op(t, OP_FSTORE, 20, 20, 1, 20);
+    stream_op_t load_store = make_op(t, OP_FSTORE, 20, 20, 21, 20);
+    logic [63:0] quotient = fp64_result(OP_FDIV, streams.value[t][4], streams.value[t][2], '0);
+    stream_op_t ops [$];
+    longint taken [$];
+    longint alone;
+    longint stores_before;
+    longint last [3] = '{0, 0, 0};
+    int waited = 0;
+
+    if (!(streams.known[t][1] && streams.known[t][2] && streams.known[t][4]))
+      fail("bench error: unused fields need f1, f2 and f4 written");
+    divide_store.data = quotient;
+    load.data = {32'hF1E1_D000 + 32'(t), 32'(edge_count)};
+    add_store.data = fp64_result(OP_FADD, streams.value[t][1], streams.value[t][2], '0);
+    one_store.data = streams.value[t][1];
+    load_store.data = load.data;
+    load_driver_on = 1'b1;
+
+    // Time the FDIV and its store alone
+    ops = '{divide, divide_store};
+    offer_in_order(ops, taken, "unused fields");
+    while (!(thread_last_store[t] > taken[0])) begin
+      next_drive();
+      if (++waited > 300)
+        fail($sformatf("unused fields: the store of the FDIV of thread %0d did not leave", t));
+    end
+    alone = thread_last_store[t] - taken[0];
+
+    // Repeat it with the operations that name f20 in unused fields between the FDIV and its store
+    stores_before = thread_stores[t];
+    ops = '{divide, load, add, add_store, one_store, load_store, divide_store};
+    offer_in_order(ops, taken, "unused fields");
+    waited = 0;
+    while (thread_stores[t] < stores_before + 4) begin
+      for (int i = 0; i < 3; i++)
+        if (thread_stores[t] >= stores_before + i + 1 && last[i] == 0)
+          last[i] = thread_last_store[t];
+      next_drive();
+      if (++waited > 300)
+        fail($sformatf("unused fields: the stores of thread %0d did not all leave", t));
+    end
+    for (int i = 0; i < 3; i++)
+      if (last[i] == 0)
+        fail($sformatf("bench error: store %0d of thread %0d behind the FDIV was not seen to leave", i + 1, t));
+    $display("unused fields: thread %0d, stores behind the FDIV left %0d, %0d and %0d edges after it, its own store %0d edges alone",
+             t, last[0] - taken[0], last[1] - taken[0], last[2] - taken[0], alone);
+    for (int i = 0; i < 3; i++)
+      if (last[i] - taken[0] >= alone)
+        fail($sformatf("unused fields: store %0d of thread %0d behind an FDIV to f20 left %0d edges after it, not before the FDIV's store alone (%0d), so an operation waited on an unused field",
+                       i + 1, t, last[i] - taken[0], alone));
+
+    streams.value[t][20] = quotient;
+    streams.value[t][21] = load.data;
+    streams.value[t][22] = add_store.data;
+    streams.known[t][21] = 1'b1;
+    streams.known[t][22] = 1'b1;
+    stream_driver_on = 1'b1;
+    wait_streams_done("unused fields", 500);
+  endtask
+
+  // Four FLOADs of one thread, each offered once the last has issued. The queue never holds more than one
+  // operation, so op_ready of the thread must stay high throughout, in the cycle after an issue as well.
+  task automatic queue_single_ops(int t);
+    logic [63:0] data [4];
+    stream_op_t load;
+    longint taken;
+    int waited;
+
+    stream_driver_on = 1'b0;
+    load_driver_on = 1'b1;
+    idle_op();
+    for (int k = 0; k < 4; k++) begin
+      load = make_op(t, OP_FLOAD, 16 + k, 0, 0, 0);
+      taken = 0;
+      waited = 0;
+      load.data = {32'h51E6_0000 + 32'(t), 32'(k)};
+      data[k] = load.data;
+      drive_op(load, 1'b0);
+      while (!(taken != 0 && load_ready_rise[t] > taken && edge_count >= load_ready_rise[t] + 3)) begin
+        next_drive();
+        if (op_valid && op_taken_now) begin
+          taken = edge_count;
+          idle_op();
+        end
+        if (!op_ready[t])
+          fail($sformatf("op_ready[%0d] fell with at most one operation in the thread's queue (FLOAD %0d of 4)", t, k + 1));
+        if (++waited > 100)
+          fail($sformatf("queue single ops: FLOAD %0d of thread %0d was not taken or did not issue", k + 1, t));
+      end
+    end
+
+    for (int k = 0; k < 4; k++) begin
+      streams.value[t][16 + k] = data[k];
+      streams.known[t][16 + k] = 1'b1;
+      push_store(t, 16 + k);
+    end
+    stream_driver_on = 1'b1;
+    wait_streams_done("queue single ops", 500);
+  endtask
+
+  // Writeback priority of revision eco1
+  task automatic test_priority();
+    $display("priority: needed and unneeded results for one bank in one cycle");
+    for (int t = 0; t < THREADS; t++)
+      prime_registers(t);
+    stream_driver_on = 1'b1;
+    load_driver_on = 1'b1;
+    wait_streams_done("priority setup", 2000);
+
+    for (int bank = 0; bank < THREADS / 2; bank++)
+      for (int role = 0; role < 2; role++) begin
+        int fma_thread = 2 * bank + role;
+        int loading_thread = fma_thread ^ 1;
+
+        priority_case(fma_thread, loading_thread, READ_STORE, READ_NONE, 1'b0);
+        priority_case(fma_thread, loading_thread, READ_STORE, READ_UNUSED, 1'b0);
+        priority_case(fma_thread, loading_thread, READ_NONE, READ_STORE, 1'b0);
+        priority_case(fma_thread, loading_thread, READ_STORE, READ_NONE, 1'b1);
+        priority_case(fma_thread, loading_thread, READ_FADD, READ_FADD, 1'b0);
+        priority_second_entry(fma_thread, loading_thread);
+      end
+
+    $display("priority mix: chains against unneeded load returns");
+    for (int bank = 0; bank < THREADS / 2; bank++)
+      priority_mix(2 * bank + bank % 2);
+
+    $display("priority: sources in unused fields, and op_ready with one operation queued");
+    for (int t = 0; t < THREADS; t++) begin
+      priority_unused_fields(t);
+      queue_single_ops(t);
+    end
+  endtask
+
   // One process for each run, which keeps each compiled process small
   initial begin
     wait (run_started);
@@ -2958,6 +3404,15 @@
     if (test_name == "wbdepth") begin
       test_wbdepth();
       test_bank_order();
+      test_priority();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "priority") begin
+      test_priority();
       run_finished = 1'b1;
     end
   end
@@ -3007,7 +3462,7 @@
     $display("jelep_fpu_tb: out of reset at edge %0d", edge_count);
 
     if (!(test_name inside {"fma64", "fma32", "divsqrt", "idiv", "mix", "workload", "depchain", "regs",
-                            "reset_core", "reset_bus", "fairness", "wbdepth", "wakeup", "turn_hold"}))
+                            "reset_core", "reset_bus", "fairness", "wbdepth", "wakeup", "turn_hold", "priority"}))
       fail($sformatf("unknown run '%s', give +test=NAME", test_name));
     run_started = 1'b1;
     wait (run_finished);
