// Jelep-FPU top-level testbench

module jelep_fpu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import jelep_fpu_tb_pkg::*;

  localparam int THREADS = 8;
  localparam int CASE_WORDS = 65536;
  localparam int BUS_TIMEOUT = 200;
  localparam int FILL_NONE = 0;
  localparam int FILL_FMA = 1;
  localparam int FILL_FMA_LOAD = 2;
  localparam int FILL_IDIV = 3;
  localparam int FILL_STORE = 4;
  localparam int FILL_LOAD = 5;
  localparam int FILL_SHORT_IDIV = 6;
  localparam int FILL_LOADS_FMA = 7;
  localparam int STORE_READY_HIGH = 0;
  localparam int STORE_READY_RANDOM = 1;
  localparam int STORE_READY_QUARTER = 2;
  localparam int STORE_READY_LOW = 3;
  localparam int STORE_READY_BY_RUN = 4;
  localparam int PORT_OPEN = 0;
  localparam int PORT_CLOSED = 1;
  localparam int PORT_EITHER = 2;
  localparam int WAKEUP_OFFSETS = 16;

  // Run settings
  real period_ns = 1.111;
  real drive_delay_ns;
  string test_name = "";
  string case_folder = "tests/cases";
  longint edge_limit = 60000;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic axi_clk_en = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic op_valid = 1'b0;
  logic [2:0] op_thread = '0;
  logic [3:0] op_code = '0;
  logic op_fmt = 1'b0;
  logic [2:0] op_rm = '0;
  logic [4:0] op_rd = '0;
  logic [4:0] op_rs1 = '0;
  logic [4:0] op_rs2 = '0;
  logic [4:0] op_rs3 = '0;
  logic [63:0] op_int_a = '0;
  logic [63:0] op_int_b = '0;
  logic [7:0] op_ready;

  logic load_valid = 1'b0;
  logic [2:0] load_thread = '0;
  logic [63:0] load_data = '0;
  logic [7:0] load_ready;

  logic store_valid;
  logic [2:0] store_thread;
  logic [63:0] store_data;
  logic store_ready = 1'b0;

  logic idiv_valid;
  logic [2:0] idiv_thread;
  logic [4:0] idiv_rd;
  logic [63:0] idiv_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  jelep_fpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_en(axi_clk_en),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .op_valid(op_valid),
    .op_thread(op_thread),
    .op_code(op_code),
    .op_fmt(op_fmt),
    .op_rm(op_rm),
    .op_rd(op_rd),
    .op_rs1(op_rs1),
    .op_rs2(op_rs2),
    .op_rs3(op_rs3),
    .op_int_a(op_int_a),
    .op_int_b(op_int_b),
    .op_ready(op_ready),
    .load_valid(load_valid),
    .load_thread(load_thread),
    .load_data(load_data),
    .load_ready(load_ready),
    .store_valid(store_valid),
    .store_thread(store_thread),
    .store_data(store_data),
    .store_ready(store_ready),
    .idiv_valid(idiv_valid),
    .idiv_thread(idiv_thread),
    .idiv_rd(idiv_rd),
    .idiv_data(idiv_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Edge bookkeeping
  longint edge_count = 0;
  bit axi_edge_now = 1'b0;
  longint last_axi_edge = 0;
  bit checks_on = 1'b0;
  realtime clk_rise_time = 0.0;
  realtime axi_rise_time = 0.0;
  bit failed = 1'b0;
  bit run_started = 1'b0;
  bit run_finished = 1'b0;
  int regs_phase = 0;
  int reset_core_phase = 0;

  // Streams and expectations
  thread_streams streams = new();
  logic [63:0] load_queue [THREADS][$];
  store_expect_t store_expected [THREADS][$];
  idiv_result_t idiv_expected [THREADS][$];
  int loads_outstanding [THREADS];

  // Offer on the op port
  stream_op_t offer;
  bit offer_from_stream = 1'b0;
  bit op_taken_now = 1'b0;
  bit load_taken_now = 1'b0;

  // Driver settings
  bit stream_driver_on = 1'b0;
  int op_gap_percent = 0;
  int op_stray_percent = 0;
  int op_priority_thread = -1;
  bit load_driver_on = 1'b0;
  int load_gap_percent = 0;
  int load_stray_percent = 0;
  bit load_hold [THREADS];
  int load_return_delay [THREADS];
  int store_ready_mode = STORE_READY_HIGH;
  int filler_kind [THREADS];
  int filler_count [THREADS];
  bit filler_on = 1'b0;
  int checking_thread = -1;
  int rr_op = 0;
  int rr_load = 0;

  // Statistics
  longint ops_taken = 0;
  longint illegal_taken = 0;
  int first_illegal_thread = -1;
  longint stores_seen = 0;
  longint idiv_seen = 0;
  longint loads_returned = 0;
  longint flag_checks_done = 0;
  longint thread_stores [THREADS];
  longint thread_last_store [THREADS];
  longint thread_idiv [THREADS];
  longint fload_taken [THREADS];
  longint thread_returns [THREADS];
  bit log_fma = 1'b0;
  longint fma_edges [$];
  bit log_chain = 1'b0;
  int chain_thread = 0;
  longint chain_edges [$];
  stream_op_t chain_ops [$];
  longint last_store_edge = 0;
  longint last_divide_edge = 0;
  int last_divide_thread = 0;
  logic [7:0] load_ready_seen = '0;
  longint load_ready_rise [THREADS];

  // Load returns of the wakeup run, placed after thread-0 FMA acceptances
  bit wakeup_on = 1'b0;
  int wakeup_delay = 0;
  longint wakeup_return_edges [$];
  longint wakeup_returns_placed = 0;
  bit wakeup_placing = 1'b0;

  // Reset edges as the monitor counts them, edge 1 being the first edge at which a pin has its new level
  bit rst_n_sampled = 1'b1;
  bit axi_rst_n_sampled = 1'b1;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint core_bus_close_edge = 0;
  int core_rise_bus_edges = 0;
  longint bus_fall_edge = 0;
  longint bus_rise_edge = 0;
  int bus_fall_edges = 0;
  int bus_rise_edges = 0;

  // Port rules
  bit quiet_expected = 1'b0;
  logic [7:0] no_store_mask = '0;
  bit store_waiting = 1'b0;
  logic [2:0] store_wait_thread = '0;
  logic [63:0] store_wait_data = '0;

  // Register-bus state, updated at register-bus edges
  bit aw_hs = 1'b0;
  bit w_hs = 1'b0;
  bit b_hs = 1'b0;
  bit ar_hs = 1'b0;
  bit r_hs = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic [1:0] rresp_seen = '0;
  logic [31:0] rdata_seen = '0;
  int aw_held = 0;
  int w_held = 0;
  int writes_owed = 0;
  int reads_owed = 0;
  longint write_done_edge = 0;
  bit b_waiting = 1'b0;
  logic [1:0] b_wait_resp = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_wait_value = '0;
  int bready_delay_max = 0;

  // Failure and pass
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, edge %0d)", reason, $realtime, edge_count);
      $finish;
    end
  endfunction

  // Clock and register-bus enable
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk_rise_time = $realtime;
      if (axi_clk_en)
        axi_rise_time = $realtime;
      clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      axi_clk_en = !axi_clk_en;
    end
  end

  task automatic next_drive();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic next_bus_drive();
    do
      next_drive();
    while (!axi_edge_now);
  endtask

  task automatic wait_edges(int count);
    repeat (count) next_drive();
  endtask

  task automatic wait_until_edge(longint target);
    while (edge_count < target)
      next_drive();
  endtask

  // Monitor
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    axi_edge_now = axi_clk_en;
    if (axi_edge_now)
      last_axi_edge = edge_count;
    count_reset_edges();

    // Judge outputs from clk edge 7, after the bus state of the time-zero reset settles at edge 6
    if (edge_count == 7)
      checks_on = 1'b1;
    if (edge_count > edge_limit)
      fail($sformatf("watchdog: the run passed %0d clk edges", edge_limit));
    if (checks_on && !failed)
      sample_edge();
    apply_resets();
  end

  task automatic sample_edge();
    check_known();
    check_reset_closed();
    sample_op_port();
    sample_load_port();
    sample_store_port();
    sample_idiv_port();
    if (axi_edge_now)
      sample_bus();
  endtask

  // Port-edge rule
  function automatic void check_port_edge(string port, bit bus_port);
    if (!checks_on || failed)
      return;
    if ($realtime != clk_rise_time)
      fail($sformatf("port-edge rule: %s changed at %0.3f ns, between clk edges (the last rose at %0.3f ns)",
                     port, $realtime, clk_rise_time));
    else if (bus_port && $realtime != axi_rise_time)
      fail($sformatf("port-edge rule: %s changed at the clk edge at %0.3f ns, which is not an axi_clk edge", port, $realtime));
  endfunction

  always @(op_ready) check_port_edge("op_ready", 1'b0);
  always @(load_ready) check_port_edge("load_ready", 1'b0);
  always @(store_valid) check_port_edge("store_valid", 1'b0);
  always @(store_thread) check_port_edge("store_thread", 1'b0);
  always @(store_data) check_port_edge("store_data", 1'b0);
  always @(idiv_valid) check_port_edge("idiv_valid", 1'b0);
  always @(idiv_thread) check_port_edge("idiv_thread", 1'b0);
  always @(idiv_rd) check_port_edge("idiv_rd", 1'b0);
  always @(idiv_data) check_port_edge("idiv_data", 1'b0);
  always @(scan_out) check_port_edge("scan_out", 1'b0);
  always @(s_axi_awready) check_port_edge("s_axi_awready", 1'b1);
  always @(s_axi_wready) check_port_edge("s_axi_wready", 1'b1);
  always @(s_axi_bvalid) check_port_edge("s_axi_bvalid", 1'b1);
  always @(s_axi_bresp) check_port_edge("s_axi_bresp", 1'b1);
  always @(s_axi_arready) check_port_edge("s_axi_arready", 1'b1);
  always @(s_axi_rvalid) check_port_edge("s_axi_rvalid", 1'b1);
  always @(s_axi_rdata) check_port_edge("s_axi_rdata", 1'b1);
  always @(s_axi_rresp) check_port_edge("s_axi_rresp", 1'b1);

  // Count the edges of each reset pin
  function automatic void count_reset_edges();
    if (!rst_n && rst_n_sampled) begin
      core_fall_edge = edge_count;
      core_rise_edge = 0;
      core_bus_close_edge = 0;
      core_rise_bus_edges = 0;
    end
    if (rst_n && !rst_n_sampled) begin
      if (edge_count < core_fall_edge + 4)
        fail("bench error: rst_n was low at fewer than four clk edges");
      core_rise_edge = edge_count;
    end
    rst_n_sampled = rst_n;
    if (!axi_edge_now)
      return;

    if (!rst_n && core_bus_close_edge == 0 && edge_count >= core_fall_edge + 2)
      core_bus_close_edge = edge_count;
    if (rst_n && core_rise_edge != 0)
      core_rise_bus_edges++;

    if (!axi_rst_n && axi_rst_n_sampled) begin
      bus_fall_edge = edge_count;
      bus_fall_edges = 0;
      bus_rise_edges = 0;
    end
    if (axi_rst_n && !axi_rst_n_sampled) begin
      if (bus_fall_edges < 3)
        fail("bench error: axi_rst_n was low at fewer than three register-bus edges");
      bus_rise_edge = edge_count;
    end
    if (!axi_rst_n)
      bus_fall_edges++;
    else if (bus_rise_edge != 0)
      bus_rise_edges++;
    axi_rst_n_sampled = axi_rst_n;
  endfunction

  // State of the core ports at this edge
  function automatic int core_port_state();
    if (core_fall_edge == 0 || edge_count < core_fall_edge + 4)
      return PORT_OPEN;
    if (core_rise_edge == 0 || edge_count <= core_rise_edge + 3)
      return PORT_CLOSED;
    return PORT_OPEN;
  endfunction

  // State of the bus readies at this register-bus edge
  function automatic int bus_ready_state();
    int core_side = PORT_OPEN;
    int bus_side = bus_valid_state();

    if (core_bus_close_edge != 0 && edge_count > core_bus_close_edge) begin
      if (core_rise_edge == 0 || core_rise_bus_edges <= 2)
        core_side = PORT_CLOSED;
      else if (core_rise_bus_edges == 3)
        core_side = PORT_EITHER;
    end
    if (core_side == PORT_CLOSED || bus_side == PORT_CLOSED)
      return PORT_CLOSED;
    if (core_side == PORT_EITHER || bus_side == PORT_EITHER)
      return PORT_EITHER;
    return PORT_OPEN;
  endfunction

  // State of the bus ready and valid outputs that only the bus reset closes
  function automatic int bus_valid_state();
    if (!axi_rst_n_sampled)
      return (bus_fall_edges >= 3) ? PORT_CLOSED : PORT_OPEN;
    if (bus_rise_edge != 0 && bus_rise_edges <= 2)
      return PORT_CLOSED;
    if (bus_rise_edge != 0 && bus_rise_edges == 3)
      return PORT_EITHER;
    return PORT_OPEN;
  endfunction

  // Drop what each reset loses, after the last edge that still transfers
  function automatic void apply_resets();
    if (core_fall_edge != 0 && core_rise_edge == 0 && edge_count == core_fall_edge + 3)
      forget_core_state();
    if (axi_edge_now && !axi_rst_n && bus_fall_edges == 2) begin
      aw_held = 0;
      w_held = 0;
      writes_owed = 0;
      reads_owed = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
  endfunction

  // Check that no output is unknown
  function automatic void check_known();
    if ($isunknown({op_ready, load_ready, store_valid, idiv_valid}))
      fail("op_ready, load_ready, store_valid or idiv_valid is unknown");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("a register-bus ready or valid output is unknown");
    if (store_valid && $isunknown({store_thread, store_data}))
      fail("store_thread or store_data is unknown while store_valid is high");
    if (idiv_valid && $isunknown({idiv_thread, idiv_rd, idiv_data}))
      fail("idiv_thread, idiv_rd or idiv_data is unknown while idiv_valid is high");
    if (s_axi_bvalid && $isunknown(s_axi_bresp))
      fail("s_axi_bresp is unknown while s_axi_bvalid is high");
    if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))
      fail("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is high");
  endfunction

  // Check that each port is closed from its edge after a reset pin falls until its edge after the pin rises
  function automatic void check_reset_closed();
    logic [7:0] expected_ready = 8'hFF;
    string position = $sformatf("clk edge %0d after rst_n fell", edge_count - core_fall_edge + 1);

    if (core_rise_edge != 0)
      position = {position, $sformatf(" and %0d after it rose", edge_count - core_rise_edge + 1)};
    if (core_port_state() == PORT_CLOSED && (op_ready != 0 || load_ready != 0 || store_valid || idiv_valid))
      fail($sformatf("core reset: op_ready %02h, load_ready %02h, store_valid %b, idiv_valid %b at %s, expected all low",
                     op_ready, load_ready, store_valid, idiv_valid, position));

    // Every thread is ready by clk edge 6 after the release, unless a divide filled its slot at edge 5
    if (core_rise_edge != 0 && edge_count == core_rise_edge + 5) begin
      if (last_divide_edge == edge_count - 1)
        expected_ready[last_divide_thread] = 1'b0;
      if ((op_ready & expected_ready) != expected_ready)
        fail($sformatf("core reset: op_ready is %02h at clk edge 6 after rst_n rose, expected %02h", op_ready, expected_ready));
    end

    if (!axi_edge_now)
      return;
    if (bus_ready_state() == PORT_CLOSED && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("reset: s_axi_awready %b, s_axi_wready %b, s_axi_arready %b at a register-bus edge where they must be low (%s)",
                     s_axi_awready, s_axi_wready, s_axi_arready, reset_position()));
    if (bus_valid_state() == PORT_CLOSED && (s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("bus reset: s_axi_bvalid %b, s_axi_rvalid %b at a register-bus edge where they must be low (%s)",
                     s_axi_bvalid, s_axi_rvalid, reset_position()));
  endfunction

  function automatic string reset_position();
    string text = $sformatf("clk edge %0d", edge_count);
    if (core_fall_edge != 0 && (core_rise_edge == 0 || core_rise_bus_edges <= 4))
      text = {text, $sformatf(", rst_n fell before clk edge %0d", core_fall_edge)};
    if (core_rise_edge != 0 && core_rise_bus_edges <= 4)
      text = {text, $sformatf(", register-bus edge %0d after rst_n rose", core_rise_bus_edges)};
    if (!axi_rst_n_sampled)
      text = {text, $sformatf(", register-bus edge %0d after axi_rst_n fell", bus_fall_edges)};
    else if (bus_rise_edge != 0 && bus_rise_edges <= 4)
      text = {text, $sformatf(", register-bus edge %0d after axi_rst_n rose", bus_rise_edges)};
    return text;
  endfunction

  function automatic void sample_op_port();
    op_taken_now = op_valid && op_ready[op_thread];
    if (!op_taken_now)
      return;
    if (offer_from_stream) begin
      if (streams.ops[op_thread].size() == 0)
        fail("bench error: a stream operation was taken from an empty stream");
      void'(streams.ops[op_thread].pop_front());
    end
    note_taken(offer);
  endfunction

  // Record what an accepted operation will produce
  function automatic void note_taken(stream_op_t op);
    int t = int'(op.thread);
    store_expect_t expect_store;
    idiv_result_t expect_idiv;

    ops_taken++;
    if (is_illegal(op.code, op.rm)) begin
      illegal_taken++;
      if (first_illegal_thread < 0)
        first_illegal_thread = t;
      return;
    end
    if (op.code == OP_FLOAD) begin
      loads_outstanding[t]++;
      fload_taken[t]++;
      load_queue[t].push_back(op.data);
    end
    if (op.code == OP_FSTORE) begin
      expect_store.data = op.data;
      expect_store.check = op.check_data;
      store_expected[t].push_back(expect_store);
    end
    if (is_integer_divide(op.code)) begin
      expect_idiv.rd = op.rd;
      expect_idiv.data = op.data;
      idiv_expected[t].push_back(expect_idiv);
      last_divide_edge = edge_count;
      last_divide_thread = t;
    end
    if (is_fma_class(op.code) && log_fma)
      fma_edges.push_back(edge_count);
    if (t == chain_thread && log_chain) begin
      chain_edges.push_back(edge_count);
      chain_ops.push_back(op);
    end
  endfunction

  function automatic void sample_load_port();
    int t = int'(load_thread);

    for (int thread = 0; thread < THREADS; thread++) begin
      if (load_ready[thread] && loads_outstanding[thread] == 0)
        fail($sformatf("load_ready[%0d] is high, but thread %0d has no issued load without data", thread, thread));
      if (load_ready[thread] && !load_ready_seen[thread])
        load_ready_rise[thread] = edge_count;
    end
    load_ready_seen = load_ready;
    load_taken_now = load_valid && load_ready[t];
    if (!load_taken_now)
      return;
    if (load_queue[t].size() == 0 || load_queue[t][0] !== load_data)
      fail($sformatf("bench error: load data for thread %0d was offered out of order", t));
    void'(load_queue[t].pop_front());
    loads_outstanding[t]--;
    loads_returned++;
    thread_returns[t]++;
  endfunction

  function automatic void sample_store_port();
    int t = int'(store_thread);
    store_expect_t expected;

    if (store_waiting && (!store_valid || store_thread != store_wait_thread || store_data != store_wait_data))
      fail($sformatf("store port: thread %0d data %016h was offered and changed before the transfer (now valid %b, thread %0d, data %016h)",
                     store_wait_thread, store_wait_data, store_valid, store_thread, store_data));
    store_waiting = 1'b0;
    if (!store_valid)
      return;
    if (quiet_expected)
      fail($sformatf("store_valid rose for thread %0d with no operation issued since the reset", t));
    if (no_store_mask[t])
      fail($sformatf("store_valid rose for thread %0d while it is disabled", t));
    if (!store_ready) begin
      store_waiting = 1'b1;
      store_wait_thread = store_thread;
      store_wait_data = store_data;
      return;
    end
    if (store_expected[t].size() == 0)
      fail($sformatf("store port: thread %0d sent %016h, and no store of that thread is outstanding", t, store_data));
    expected = store_expected[t].pop_front();
    if (expected.check && store_data !== expected.data)
      fail($sformatf("store_data of thread %0d: expected %016h, seen %016h", t, expected.data, store_data));
    stores_seen++;
    thread_stores[t]++;
    thread_last_store[t] = edge_count;
    last_store_edge = edge_count;
  endfunction

  function automatic void sample_idiv_port();
    int t = int'(idiv_thread);
    idiv_result_t expected;

    if (!idiv_valid)
      return;
    if (quiet_expected)
      fail($sformatf("idiv_valid rose for thread %0d with no operation issued since the reset", t));
    if (idiv_expected[t].size() == 0)
      fail($sformatf("idiv port: thread %0d sent rd %0d data %016h, and no divide of that thread is outstanding", t, idiv_rd, idiv_data));
    expected = idiv_expected[t].pop_front();
    if (idiv_rd !== expected.rd || idiv_data !== expected.data)
      fail($sformatf("idiv result of thread %0d: expected rd %0d data %016h, seen rd %0d data %016h",
                     t, expected.rd, expected.data, idiv_rd, idiv_data));
    idiv_seen++;
    thread_idiv[t]++;
  endfunction

  // Register-bus handshakes and response rules
  function automatic void sample_bus();
    bit settled = bus_ready_state() == PORT_OPEN;

    if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_wait_resp))
      fail("s_axi_bvalid fell or s_axi_bresp changed before the response was taken");
    if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_wait_value))
      fail("s_axi_rvalid fell or the read data changed before it was taken");
    if (s_axi_bvalid && writes_owed == 0)
      fail("s_axi_bvalid is high with no completed write");
    if (s_axi_rvalid && reads_owed == 0)
      fail("s_axi_rvalid is high with no read taken");

    // Readies follow what the slave holds
    if (s_axi_awready && (aw_held != 0 || writes_owed != 0))
      fail("s_axi_awready is high while a write address is held");
    if (s_axi_wready && (w_held != 0 || writes_owed != 0))
      fail("s_axi_wready is high while write data is held");
    if (s_axi_arready && reads_owed != 0)
      fail("s_axi_arready is high while a read is held");
    if (settled && !s_axi_awready && aw_held == 0 && writes_owed == 0)
      fail("s_axi_awready is low with no write address held");
    if (settled && !s_axi_wready && w_held == 0 && writes_owed == 0)
      fail("s_axi_wready is low with no write data held");
    if (settled && !s_axi_arready && reads_owed == 0)
      fail("s_axi_arready is low with no read held");

    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs = s_axi_wvalid && s_axi_wready;
    b_hs = s_axi_bvalid && s_axi_bready;
    ar_hs = s_axi_arvalid && s_axi_arready;
    r_hs = s_axi_rvalid && s_axi_rready;

    b_waiting = s_axi_bvalid && !s_axi_bready;
    b_wait_resp = s_axi_bresp;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    r_wait_value = {s_axi_rresp, s_axi_rdata};
    if (b_hs) begin
      bresp_seen = s_axi_bresp;
      writes_owed--;
    end
    if (r_hs) begin
      rresp_seen = s_axi_rresp;
      rdata_seen = s_axi_rdata;
      reads_owed--;
    end
    if (aw_hs)
      aw_held++;
    if (w_hs)
      w_held++;
    if (aw_held != 0 && w_held != 0) begin
      aw_held--;
      w_held--;
      writes_owed++;
      write_done_edge = edge_count;
    end
    if (ar_hs)
      reads_owed++;
  endfunction

  // Stream helpers
  function automatic void push_load(int t, int rd, logic [63:0] value);
    streams.load(t, rd, value);
  endfunction

  function automatic void push_store(int t, int rs2);
    streams.store(t, rs2);
  endfunction

  function automatic void push_fp(int t, logic [3:0] code, int rd, int rs1, int rs2, int rs3,
                                  bit result_given = 1'b0, logic [63:0] result = '0);
    streams.fp(t, code, rd, rs1, rs2, rs3, result_given, result);
  endfunction

  function automatic void push_idiv(int t, logic [3:0] code, int rd, logic [63:0] a, logic [63:0] b);
    streams.divide(t, code, rd, a, b);
  endfunction

  function automatic void push_check(int t, logic [4:0] flags);
    streams.check(t, flags);
  endfunction

  function automatic void prime_registers(int t);
    streams.prime(t);
  endfunction

  function automatic void push_random_divide(int t);
    logic [3:0] code = OP_DIV + 4'($urandom_range(3));
    push_idiv(t, code, $urandom_range(31), divide_operand(), divide_operand());
  endfunction

  function automatic void push_filler(int t);
    int step = filler_count[t];

    filler_count[t]++;
    case (filler_kind[t])
      FILL_FMA:
        push_fp(t, OP_FMADD, 8 + step % 8, 1, 2, 3);
      FILL_FMA_LOAD:
        if (step % 3 == 2)
          push_load(t, 16 + step % 4, $realtobits(real'(step % 64)));
        else
          push_fp(t, OP_FMADD, 8 + step % 8, 1, 2, 3);
      FILL_IDIV:
        push_random_divide(t);
      FILL_STORE:
        push_store(t, 24 + step % 2);
      FILL_LOAD:
        push_load(t, 16 + step % 8, $realtobits(real'(step % 64)));
      FILL_SHORT_IDIV:
        push_idiv(t, OP_DIVU, 8 + step % 8, 64'(100 + step % 900), 64'(3 + step % 5));
      FILL_LOADS_FMA:
        if (step % 4 == 3)
          push_fp(t, OP_FMADD, 8 + step % 8, 1, 2, 3);
        else
          push_load(t, 16 + step % 8, $realtobits(real'(step % 64)));
      default: ;
    endcase
  endfunction

  function automatic void clear_fillers();
    filler_on = 1'b0;
    for (int t = 0; t < THREADS; t++)
      filler_kind[t] = FILL_NONE;
  endfunction

  function automatic bit thread_drained(int t);
    return store_expected[t].size() == 0 && idiv_expected[t].size() == 0;
  endfunction

  function automatic bit streams_done();
    if (checking_thread >= 0)
      return 1'b0;
    for (int t = 0; t < THREADS; t++)
      if (streams.ops[t].size() != 0 || store_expected[t].size() != 0 || idiv_expected[t].size() != 0 || load_queue[t].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string stream_state();
    string text = "";
    for (int t = 0; t < THREADS; t++)
      if (streams.ops[t].size() != 0 || store_expected[t].size() != 0 || idiv_expected[t].size() != 0 || load_queue[t].size() != 0)
        text = {text, $sformatf(" [thread %0d: %0d waiting, %0d stores, %0d divides, %0d loads owed]",
                                t, streams.ops[t].size(), store_expected[t].size(), idiv_expected[t].size(), load_queue[t].size())};
    return text;
  endfunction

  // Drop the bench's expectations at a core reset
  function automatic void forget_core_state();
    for (int t = 0; t < THREADS; t++) begin
      load_queue[t].delete();
      store_expected[t].delete();
      idiv_expected[t].delete();
      loads_outstanding[t] = 0;
      load_hold[t] = 1'b0;
    end
    streams.forget();
    store_waiting = 1'b0;
  endfunction

  // Op port driver
  function automatic void drive_op(stream_op_t op, bit from_stream);
    offer = op;
    offer_from_stream = from_stream;
    op_valid = 1'b1;
    op_thread = op.thread;
    op_code = op.code;
    op_fmt = op.fmt;
    op_rm = op.rm;
    op_rd = op.rd;
    op_rs1 = op.rs1;
    op_rs2 = op.rs2;
    op_rs3 = op.rs3;
    op_int_a = op.a;
    op_int_b = op.b;
  endfunction

  function automatic void idle_op();
    op_valid = 1'b0;
    offer_from_stream = 1'b0;
  endfunction

  function automatic bit head_is_op(int t);
    return streams.ops[t].size() != 0 && streams.ops[t][0].kind == KIND_OP;
  endfunction

  function automatic void drive_streams();
    int chosen = -1;
    int stray = -1;

    if (filler_on)
      for (int t = 0; t < THREADS; t++)
        if (filler_kind[t] != FILL_NONE && streams.ops[t].size() < 2)
          push_filler(t);

    if (op_gap_percent != 0 && $urandom_range(99) < op_gap_percent) begin
      idle_op();
      return;
    end

    if (op_priority_thread >= 0 && head_is_op(op_priority_thread) && op_ready[op_priority_thread])
      chosen = op_priority_thread;
    for (int step = 0; step < THREADS && chosen < 0; step++) begin
      int t = (rr_op + step) % THREADS;
      if (head_is_op(t)) begin
        if (op_ready[t])
          chosen = t;
        else if (stray < 0)
          stray = t;
      end
    end

    // Offer now and then to a thread that cannot take it
    if (chosen < 0 && stray >= 0 && op_stray_percent != 0 && $urandom_range(99) < op_stray_percent) begin
      drive_op(streams.ops[stray][0], 1'b1);
      return;
    end
    if (chosen < 0) begin
      idle_op();
      return;
    end
    if (chosen != op_priority_thread)
      rr_op = (chosen + 1) % THREADS;
    drive_op(streams.ops[chosen][0], 1'b1);
  endfunction

  // Offer thread 1's next load data at the scheduled edge, set from each thread-0 FMA the op port takes
  function automatic void place_wakeup_return();
    longint next_edge = edge_count + 1;

    if (op_valid && op_thread == 3'd0 && op_ready[0] && is_fma_class(op_code))
      wakeup_return_edges.push_back(next_edge + wakeup_delay);
    while (wakeup_return_edges.size() != 0 && wakeup_return_edges[0] < next_edge)
      void'(wakeup_return_edges.pop_front());
    load_valid = 1'b0;
    wakeup_placing = 1'b1;
    if (wakeup_return_edges.size() == 0 || wakeup_return_edges[0] != next_edge)
      return;
    void'(wakeup_return_edges.pop_front());
    if (!load_ready[1] || load_queue[1].size() == 0)
      return;
    load_valid = 1'b1;
    load_thread = 3'd1;
    load_data = load_queue[1][0];
    wakeup_returns_placed++;
  endfunction

  // The op driver also places the wakeup returns, so that it sees this cycle's offer
  initial begin
    forever begin
      next_drive();
      if (stream_driver_on) begin
        drive_streams();
        if (wakeup_on)
          place_wakeup_return();
        else if (wakeup_placing) begin
          load_valid = 1'b0;
          wakeup_placing = 1'b0;
        end
      end
    end
  end

  // Load port driver
  function automatic void drive_loads();
    int chosen = -1;
    int stray = -1;

    if (load_gap_percent != 0 && $urandom_range(99) < load_gap_percent) begin
      load_valid = 1'b0;
      return;
    end

    // Pick the next thread owed data. A return delay counts from the first edge that samples load_ready high, and a
    // load_ready that rose after the last edge is not yet sampled, so that thread waits.
    for (int step = 0; step < THREADS && chosen < 0; step++) begin
      int t = (rr_load + step) % THREADS;
      if (load_queue[t].size() != 0 && !load_hold[t] && load_ready[t]
          && (load_return_delay[t] == 0 || (load_ready_seen[t] && edge_count + 1 >= load_ready_rise[t] + load_return_delay[t])))
        chosen = t;
      else if (!load_ready[t] && stray < 0)
        stray = t;
    end

    // Offer data now and then to a thread that cannot take it
    if (chosen < 0 && stray >= 0 && load_stray_percent != 0 && $urandom_range(99) < load_stray_percent) begin
      load_valid = 1'b1;
      load_thread = 3'(stray);
      load_data = {$urandom(), $urandom()};
      return;
    end
    if (chosen < 0) begin
      load_valid = 1'b0;
      return;
    end
    rr_load = (chosen + 1) % THREADS;
    load_valid = 1'b1;
    load_thread = 3'(chosen);
    load_data = load_queue[chosen][0];
  endfunction

  initial begin
    forever begin
      next_drive();
      if (load_driver_on)
        drive_loads();
    end
  end

  // Store back-pressure
  initial begin
    forever begin
      next_drive();
      case (store_ready_mode)
        STORE_READY_HIGH: store_ready = 1'b1;
        STORE_READY_RANDOM: store_ready = 1'($urandom_range(1));
        STORE_READY_QUARTER: store_ready = (edge_count % 4) == 0;
        STORE_READY_LOW: store_ready = 1'b0;
        default: ;
      endcase
    end
  end

  // Register-bus master, one process serving queued requests
  bus_request_queue bus_requests = new();
  bus_result_t bus_results [64];
  longint bus_served = 0;
  bit bus_paused = 1'b0;
  bit bus_serving = 1'b0;

  // Serve one request: a read, a write (AW and W together, AW first or W first),
  // or a read beside a write with its AR at the write's edge or order bus cycles later
  task automatic serve_bus(bus_request_t request, output bus_result_t result);
    bit address_done = request.kind == BUS_READ;
    bit data_done = request.kind == BUS_READ;
    bit read_done = request.kind == BUS_WRITE;
    bit response_done = request.kind == BUS_READ;
    bit read_taken = request.kind == BUS_WRITE;
    int write_order = (request.kind == BUS_WRITE) ? request.order : 0;
    int read_lag = (request.kind == BUS_READ_WRITE) ? request.order : 0;
    int ready_delay = (bready_delay_max != 0) ? $urandom_range(bready_delay_max) : 0;
    int waited = 0;

    result.read_edge = 0;
    result.write_edge = 0;
    if (!axi_edge_now)
      next_bus_drive();
    if (ready_delay == 0) begin
      s_axi_rready = request.kind != BUS_WRITE;
      s_axi_bready = request.kind != BUS_READ;
    end
    if (request.kind != BUS_READ && write_order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = request.address;
    end
    if (request.kind != BUS_READ && write_order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
    end
    if (request.kind != BUS_WRITE && read_lag == 0) begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr = request.address;
    end
    while (!(address_done && data_done && read_done && response_done)) begin
      next_bus_drive();
      waited++;
      if (waited > BUS_TIMEOUT)
        fail($sformatf("register bus: access to 0x%03h not finished in %0d register-bus cycles (AW %b W %b AR %b R %b B %b)",
                       request.address, BUS_TIMEOUT, address_done, data_done, read_taken, read_done, response_done));

      // Handshakes at the edge just passed
      if (s_axi_awvalid && aw_hs) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && w_hs) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (s_axi_arvalid && ar_hs) begin
        read_taken = 1'b1;
        result.read_edge = edge_count;
        s_axi_arvalid = 1'b0;
      end
      if (s_axi_rready && r_hs) begin
        read_done = 1'b1;
        result.data = rdata_seen;
        result.read_resp = rresp_seen;
        s_axi_rready = 1'b0;
      end
      if (s_axi_bready && b_hs) begin
        response_done = 1'b1;
        result.write_resp = bresp_seen;
        s_axi_bready = 1'b0;
      end
      if (address_done && data_done && result.write_edge == 0 && request.kind != BUS_READ)
        result.write_edge = write_done_edge;

      // Next offers
      if (write_order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
      end
      if (write_order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = request.address;
      end
      if (request.kind == BUS_READ_WRITE && read_lag != 0 && waited == read_lag && !read_taken) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = request.address;
      end
      if (read_taken && !read_done && waited >= ready_delay)
        s_axi_rready = 1'b1;
      if (address_done && data_done && !response_done && waited >= ready_delay)
        s_axi_bready = 1'b1;
    end
  endtask

  // Serve the queue and check each response
  initial begin
    bus_request_t request;
    bus_result_t result;
    forever begin
      next_drive();
      if (!bus_paused && bus_requests.items.size() != 0) begin
        request = bus_requests.items.pop_front();
        bus_serving = 1'b1;
        serve_bus(request, result);
        if (request.kind != BUS_READ && result.write_resp !== request.expected_resp)
          fail($sformatf("write of %08h to 0x%03h: expected response %0d, seen %0d",
                         request.data, request.address, request.expected_resp, result.write_resp));
        if (request.kind != BUS_WRITE && result.read_resp !== request.expected_resp)
          fail($sformatf("read of 0x%03h: expected response %0d, seen %0d", request.address, request.expected_resp, result.read_resp));
        if (request.check_data && result.data !== request.expected)
          fail($sformatf("%s: 0x%03h read %08h, expected %08h", request.what, request.address, result.data, request.expected));
        bus_results[int'(bus_served % 64)] = result;
        bus_served++;
        bus_serving = 1'b0;
      end
    end
  end

  // Wait until a request and all before it are served
  task automatic wait_bus(longint ticket);
    while (bus_served <= ticket)
      next_drive();
  endtask

  // Take the bus pins for a directed sequence once the server is idle
  task automatic bus_acquire();
    bus_paused = 1'b1;
    while (bus_serving)
      next_drive();
  endtask

  function automatic void bus_release();
    bus_paused = 1'b0;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected_resp = RESP_OKAY,
                                logic [3:0] strobe = 4'hF, int order = 0);
    wait_bus(bus_requests.write(address, data, expected_resp, strobe, order));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected_resp = RESP_OKAY);
    longint ticket = bus_requests.read(address, expected_resp);
    wait_bus(ticket);
    data = bus_results[int'(ticket % 64)].data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    wait_bus(bus_requests.expect_value(address, expected, what));
  endtask

  task automatic read_beside_write(logic [11:0] address, logic [31:0] data, int lag,
                                   output logic [31:0] read_data, output longint write_seen, output longint read_seen);
    longint ticket = bus_requests.read_write(address, data, lag);
    wait_bus(ticket);
    read_data = bus_results[int'(ticket % 64)].data;
    write_seen = bus_results[int'(ticket % 64)].write_edge;
    read_seen = bus_results[int'(ticket % 64)].read_edge;
  endtask

  function automatic logic [11:0] flags_address(int t);
    return ADDR_FLAGS + 12'(4 * t);
  endfunction

  // Flag checks of the streams, read and cleared at one register-bus edge
  task automatic check_flags(int t);
    logic [31:0] data;
    longint write_seen;
    longint read_seen;
    stream_op_t item = streams.ops[t][0];

    checking_thread = t;
    read_beside_write(flags_address(t), 32'h1F, 0, data, write_seen, read_seen);
    if (data[31:5] != 0 || data[4:0] !== item.flags)
      fail($sformatf("FLAGS of thread %0d: expected %02h, seen %08h", t, item.flags, data));
    if (read_seen != write_seen)
      fail($sformatf("FLAGS of thread %0d: the read was taken at edge %0d and the clear completed at %0d", t, read_seen, write_seen));
    void'(streams.ops[t].pop_front());
    flag_checks_done++;
    checking_thread = -1;
  endtask

  initial begin
    forever begin
      next_drive();
      if (stream_driver_on)
        for (int t = 0; t < THREADS; t++)
          if (streams.ops[t].size() != 0 && streams.ops[t][0].kind == KIND_CHECK_FLAGS && thread_drained(t)) begin
            check_flags(t);
            break;
          end
    end
  end

  // Case files
  logic [319:0] case_words [CASE_WORDS];

  task automatic load_case_file(string name);
    string path = {case_folder, "/", name};
    int count = 0;
    int checks = 0;
    int index;
    stream_op_t op;

    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    for (index = 0; index < CASE_WORDS; index++) begin
      op = decode_word(case_words[index]);
      if (index == 0 && case_words[index] == '0)
        fail($sformatf("%s is missing or empty", path));
      if (op.kind == KIND_END)
        break;
      if (!word_is_legal(case_words[index]) || (op.kind != KIND_OP && op.kind != KIND_CHECK_FLAGS))
        fail($sformatf("%s: word %0d is not a valid case word: %080h", path, index, case_words[index]));
      streams.ops[op.thread].push_back(op);
      if (op.kind == KIND_OP)
        count++;
      else
        checks++;
    end
    if (index == CASE_WORDS || count == 0)
      fail($sformatf("%s is missing, empty or has no END word", path));
    $display("%s: %0d operations and %0d flag checks loaded", path, count, checks);
  endtask

  task automatic wait_streams_done(string what, longint limit);
    longint start = edge_count;
    longint next_report = edge_count + 2000;

    while (!streams_done()) begin
      next_drive();
      if (edge_count - start > limit)
        fail($sformatf("%s did not finish in %0d cycles:%s", what, limit, stream_state()));
      if (edge_count >= next_report) begin
        $display("%s: edge %0d, %0d operations taken, %0d stores, %0d integer results, %0d flag checks",
                 what, edge_count, ops_taken, stores_seen, idiv_seen, flag_checks_done);
        next_report += 2000;
      end
    end
  endtask

  task automatic run_case_file(string name, longint limit);
    load_case_file(name);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done(name, limit);
    $display("%s: passed at edge %0d (%0d stores, %0d integer results, %0d flag checks so far)",
             name, edge_count, stores_seen, idiv_seen, flag_checks_done);
  endtask

  task automatic wait_ready_all(string what);
    int waited = 0;
    while (op_ready != 8'hFF) begin
      next_drive();
      if (++waited > 100)
        fail($sformatf("%s: op_ready is %02h, expected FF", what, op_ready));
    end
  endtask

  // Bench-made streams checked through stores
  task automatic run_bench_stream(string what, int rounds, logic [7:0] threads);
    for (int t = 0; t < THREADS; t++)
      if (threads[t]) begin
        prime_registers(t);
        for (int round = 0; round < rounds; round++) begin
          push_fp(t, OP_FMADD, 10 + round % 6, 24 + (t + round) % 8, 2, 3);
          push_fp(t, OP_FMSUB, 16, 10 + round % 6, 3, 1);
          push_store(t, 16);
          push_random_divide(t);
          push_load(t, 17, {$urandom(), $urandom()});
          push_store(t, 17);
          push_fp(t, OP_FADD, 18, 1, 5, 0);
          push_store(t, 18);
        end
        push_check(t, FLAG_NX);
      end
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done(what, 40 * rounds * 8 + 2000);
    $display("%s: passed at edge %0d", what, edge_count);
  endtask

  // Arithmetic case files
  task automatic test_case_file(string name);
    run_case_file(name, edge_limit);
  endtask

  // Integer divides
  task automatic test_idiv();
    run_case_file("idiv.hex", edge_limit / 2);

    $display("idiv: bench-made divides on every thread");
    for (int t = 0; t < THREADS; t++) begin
      push_idiv(t, OP_DIV, 1, 64'h8000_0000_0000_0000, '1);
      push_idiv(t, OP_REM, 2, 64'h8000_0000_0000_0000, '1);
      push_idiv(t, OP_DIVU, 3, 64'd12345, 64'd0);
      push_idiv(t, OP_REMU, 4, 64'd12345, 64'd0);
      push_idiv(t, OP_DIV, 5, -64'd7, 64'd2);
      push_idiv(t, OP_REM, 6, -64'd7, 64'd2);
      for (int count = 0; count < 4; count++)
        push_random_divide(t);
      for (int index = 0; index < streams.ops[t].size(); index++)
        streams.ops[t][index].rm = 3'(index + t);
      push_check(t, 5'd0);
    end
    wait_streams_done("idiv bench-made", 30000);
    expect_register(ADDR_ERROR_STATUS, 32'd0, "ERROR_STATUS after divides with every op_rm value");
  endtask

  // Random gaps and back-pressure
  task automatic test_mix();
    op_gap_percent = 30;
    op_stray_percent = 50;
    load_gap_percent = 30;
    load_stray_percent = 30;
    store_ready_mode = STORE_READY_RANDOM;
    bready_delay_max = 2;
    first_illegal_thread = -1;
    run_case_file("mix.hex", edge_limit / 2);
    if (first_illegal_thread < 0)
      fail("mix: the case file holds no illegal operation");
    expect_register(ADDR_ERROR_STATUS, 32'(1 + 2 * first_illegal_thread),
                    "ERROR_STATUS after mix.hex, with the thread of the first illegal operation taken");
    write_register(ADDR_ERROR_STATUS, 32'h1);
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after its clear");
    run_case_file("accumulator.hex", edge_limit / 4);
  endtask

  // Sustained independent FMAs
  task automatic test_workload();
    longint first;
    longint last;
    int low;
    int high;
    int rate;

    log_fma = 1'b1;
    run_case_file("workload.hex", edge_limit);
    log_fma = 1'b0;
    if (fma_edges.size() < 1000)
      fail($sformatf("workload: only %0d FMA-class operations, too few for a steady window", fma_edges.size()));

    // Take the middle 80% of the FMA acceptances as the steady window
    low = fma_edges.size() / 10;
    high = fma_edges.size() - fma_edges.size() / 10;
    first = fma_edges[low];
    last = fma_edges[high];
    rate = int'((longint'(high - low) * 1000) / (last - first));
    $display("workload: %0d FMA-class operations taken in %0d cycles, from edge %0d to %0d", longint'(high - low), last - first, first, last);
    $display("FIGURE independent_fma_per_1000_cycles %0d", rate);
    if (rate < 875)
      fail($sformatf("workload: %0d FMA-class operations per 1000 cycles, required at least 875", rate));
  endtask

  // Worst interval between dependent FMAs of the chain thread, after the first few
  function automatic longint worst_dependent_interval(int skip, output int pairs);
    longint worst = 0;
    pairs = 0;
    for (int i = 1; i < chain_ops.size(); i++)
      if (is_fma_class(chain_ops[i].code) && is_fma_class(chain_ops[i - 1].code)
          && reads_register(chain_ops[i], chain_ops[i - 1].rd)) begin
        pairs++;
        if (pairs > skip && chain_edges[i] - chain_edges[i - 1] > worst)
          worst = chain_edges[i] - chain_edges[i - 1];
      end
    return worst;
  endfunction

  // Run an FMADD chain on one thread while the fillers run, and return its worst interval
  task automatic run_chain(int t, output longint worst, output int pairs, input int steps = 24);
    longint start = edge_count;

    chain_ops.delete();
    chain_edges.delete();
    chain_thread = t;
    log_chain = 1'b1;
    for (int step = 0; step < steps; step++)
      push_fp(t, OP_FMADD, 20, 1, 2, 20);
    push_store(t, 20);
    filler_on = 1'b1;
    while (streams.ops[t].size() != 0) begin
      next_drive();
      if (edge_count - start > 2000)
        fail($sformatf("depchain: the chain on thread %0d did not finish in 2000 cycles", t));
    end
    clear_fillers();
    wait_streams_done("depchain chain", 2000);
    log_chain = 1'b0;
    worst = worst_dependent_interval(3, pairs);
  endtask

  // Dependent FMA chain
  task automatic test_depchain();
    longint worst;
    int pairs;

    op_priority_thread = 0;
    chain_thread = 0;
    log_chain = 1'b1;
    run_case_file("depchain.hex", edge_limit / 2);
    log_chain = 1'b0;
    worst = worst_dependent_interval(4, pairs);
    if (pairs < 12)
      fail($sformatf("depchain: only %0d dependent FMA pairs on thread 0", pairs));
    $display("depchain: %0d dependent FMA pairs on thread 0, worst interval %0d cycles", pairs, worst);
    $display("FIGURE dependent_fma_interval_cycles %0d", worst);
    if (worst > 11)
      fail($sformatf("depchain: dependent FMAs of thread 0 issued %0d cycles apart, required at most 11", worst));

    // Sweep the number of enabled threads
    for (int enabled = 1; enabled <= THREADS; enabled++) begin
      write_register(ADDR_THREAD_ENABLE, 32'((1 << enabled) - 1));
      for (int t = 0; t < enabled; t++)
        prime_registers(t);
      push_load(0, 20, FP64_ZERO);
      wait_streams_done("depchain sweep setup", 2000);

      for (int t = 1; t < enabled; t++)
        filler_kind[t] = (t == 1) ? FILL_FMA_LOAD : FILL_FMA;
      run_chain(0, worst, pairs);
      $display("depchain sweep: %0d threads enabled, worst dependent interval %0d cycles over %0d pairs", enabled, worst, pairs);
      if (worst > 11)
        fail($sformatf("depchain sweep: %0d threads enabled, dependent FMAs %0d cycles apart, required at most 11", enabled, worst));
    end
    write_register(ADDR_THREAD_ENABLE, 32'hFF);

    // Run the chain on every thread, with the other thread of its bank returning loads as fast as it can
    for (int t = 0; t < THREADS; t++) begin
      int partner = t ^ 1;
      longint loads_start;
      longint start;

      prime_registers(t);
      push_load(t, 20, FP64_ZERO);
      wait_streams_done("depchain bank setup", 2000);
      op_priority_thread = t;
      filler_kind[partner] = FILL_LOAD;
      loads_start = loads_returned;
      start = edge_count;
      run_chain(t, worst, pairs);
      $display("depchain bank: chain on thread %0d against %0d load returns of thread %0d in %0d cycles, worst dependent interval %0d cycles over %0d pairs",
               t, loads_returned - loads_start, partner, edge_count - start, worst, pairs);
      if (worst > 11)
        fail($sformatf("depchain bank: dependent FMAs of thread %0d %0d cycles apart against loads of thread %0d, required at most 11",
                       t, worst, partner));
    end

    // Run the chain beside its bank partner alone, which issues three loads to every FMA and gets
    // its load data as soon as load_ready allows. The partner then writes the bank in most cycles.
    for (int t = 0; t < THREADS; t++) begin
      int partner = t ^ 1;
      longint loads_start;
      longint start;

      write_register(ADDR_THREAD_ENABLE, 32'((1 << t) | (1 << partner)));
      push_load(t, 20, FP64_ZERO);
      wait_streams_done("depchain pair setup", 2000);
      op_priority_thread = t;
      filler_kind[partner] = FILL_LOADS_FMA;
      filler_count[partner] = 0;
      loads_start = loads_returned;
      start = edge_count;
      run_chain(t, worst, pairs, 64);
      $display("depchain pair: chain on thread %0d with only thread %0d beside it, %0d load returns in %0d cycles, worst dependent interval %0d cycles over %0d pairs",
               t, partner, loads_returned - loads_start, edge_count - start, worst, pairs);
      if (worst > 11)
        fail($sformatf("depchain pair: dependent FMAs of thread %0d %0d cycles apart beside loads and FMAs of thread %0d, required at most 11",
                       t, worst, partner));
    end
    write_register(ADDR_THREAD_ENABLE, 32'hFF);
    op_priority_thread = 0;
  endtask

  // Place an operation taken at op_edge against a write completing at write_edge
  task automatic place_write_race(stream_op_t op, longint op_edge, logic [11:0] address, longint write_edge,
                                  output longint op_seen, output longint write_seen);
    bit op_done = 1'b0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;

    if (op_edge <= edge_count + 1 || write_edge <= edge_count + 2 || (write_edge - last_axi_edge) % 2 != 0)
      fail("bench error: race placed in the past or off a register-bus edge");
    op_seen = 0;
    write_seen = 0;
    while (!(op_done && address_done && data_done)) begin
      next_drive();
      if (op_valid && op_taken_now) begin
        op_done = 1'b1;
        op_seen = edge_count;
        idle_op();
      end
      if (axi_edge_now && s_axi_awvalid && aw_hs) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (axi_edge_now && s_axi_wvalid && w_hs) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done && write_seen == 0)
        write_seen = write_done_edge;
      if (edge_count == op_edge - 1)
        drive_op(op, 1'b0);
      if (edge_count == write_edge - 2) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h1F;
        s_axi_wstrb = 4'hF;
      end
      if (edge_count > op_edge + 40 && edge_count > write_edge + 40)
        fail("race: the operation or the write was not taken");
    end
    s_axi_bready = 1'b1;
    do
      next_bus_drive();
    while (!b_hs);
    s_axi_bready = 1'b0;
    if (bresp_seen !== RESP_OKAY)
      fail($sformatf("race: write to 0x%03h answered %0d", address, bresp_seen));
  endtask

  // Place an operation taken at op_edge against a read whose AR is taken at read_edge
  task automatic place_read_race(stream_op_t op, longint op_edge, logic [11:0] address, longint read_edge,
                                 output longint op_seen, output longint read_seen, output logic [31:0] data);
    bit op_done = 1'b0;
    bit read_done = 1'b0;

    if (op_edge <= edge_count + 1 || read_edge <= edge_count + 2 || (read_edge - last_axi_edge) % 2 != 0)
      fail("bench error: read placed in the past or off a register-bus edge");
    op_seen = 0;
    read_seen = 0;
    while (!(op_done && read_done)) begin
      next_drive();
      if (op_valid && op_taken_now) begin
        op_done = 1'b1;
        op_seen = edge_count;
        idle_op();
      end
      if (axi_edge_now && s_axi_arvalid && ar_hs) begin
        s_axi_arvalid = 1'b0;
        read_seen = edge_count;
      end
      if (axi_edge_now && s_axi_rready && r_hs) begin
        read_done = 1'b1;
        data = rdata_seen;
        s_axi_rready = 1'b0;
        if (rresp_seen !== RESP_OKAY)
          fail($sformatf("race: read of 0x%03h answered %0d", address, rresp_seen));
      end
      if (edge_count == op_edge - 1)
        drive_op(op, 1'b0);
      if (edge_count == read_edge - 2) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
        s_axi_rready = 1'b1;
      end
      if (edge_count > op_edge + 40 && edge_count > read_edge + 40)
        fail("race: the operation or the read was not taken");
    end
  endtask

  // First register-bus edge at or after the given edge
  function automatic longint bus_edge_from(longint from);
    return ((from - last_axi_edge) % 2 == 0) ? from : from + 1;
  endfunction

  // Flag-clear race (R1 for FLAGS)
  task automatic race_flags();
    int t = 5;
    stream_op_t inexact = make_op(t, OP_FADD, 9, 1, 5, 0);
    longint op_seen;
    longint bus_seen;
    longint threshold = -1;
    longint latency;
    logic [31:0] data;
    bit seen [29];

    prime_registers(t);
    wait_streams_done("race setup", 1000);
    stream_driver_on = 1'b0;

    // Find where the flag of an idle FADD lands, through reads placed around it
    for (longint offset = 2; offset <= 28; offset++) begin
      longint read_edge;
      write_register(flags_address(t), 32'h1F);
      expect_register(flags_address(t), 32'h0, "FLAGS before a race");
      bus_acquire();
      read_edge = bus_edge_from(edge_count + offset + 4);
      place_read_race(inexact, read_edge - offset, flags_address(t), read_edge, op_seen, bus_seen, data);
      bus_release();
      if (bus_seen - op_seen != offset)
        fail($sformatf("race: read placed %0d edges after the operation, wanted %0d", bus_seen - op_seen, offset));
      seen[offset] = data[0];
      wait_edges(40);
    end
    for (longint offset = 2; offset <= 28; offset++)
      if (seen[offset] && threshold < 0)
        threshold = offset;
    if (threshold <= 2)
      fail("race: the flag of an FADD was seen by a read placed two edges after the FADD was taken, or never");
    for (longint offset = 2; offset <= 28; offset++)
      if (seen[offset] != (offset >= threshold))
        fail($sformatf("race: reads around an FADD's flag do not agree on one landing edge (offset %0d)", offset));
    latency = threshold - 1;
    $display("regs: the NX flag of an idle FADD lands %0d edges after the edge that took it", latency);

    // Clear with the flag landing at E+q, E being the completing edge of the clear
    for (longint q = -2; q <= 3; q++) begin
      longint write_edge;
      bit expected = (q >= 1);
      write_register(flags_address(t), 32'h1F);
      expect_register(flags_address(t), 32'h0, "FLAGS before a race");
      bus_acquire();
      write_edge = bus_edge_from(edge_count + latency + 8);
      place_write_race(inexact, write_edge + q - latency, flags_address(t), write_edge, op_seen, bus_seen);
      bus_release();
      if (bus_seen != write_edge || op_seen != write_edge + q - latency)
        fail($sformatf("race: placed at op %0d, write %0d, wanted %0d, %0d", op_seen, bus_seen, write_edge + q - latency, write_edge));
      wait_edges(40);
      read_register(flags_address(t), data);
      $display("regs: FLAGS clear completing at E, flag landing at E%s%0d: reads %02h", q < 0 ? "-" : "+", q < 0 ? -q : q, data);
      if (data[0] !== expected)
        fail($sformatf("R1: flag landing at E%s%0d of a clear completing at E read %0d, expected %0d",
                       q < 0 ? "-" : "+", q < 0 ? -q : q, data[0], expected));
    end
    write_register(flags_address(t), 32'h1F);
    stream_driver_on = 1'b1;
  endtask

  // Error-status clear race (R1 for ERROR_STATUS), with an illegal operation landing one edge after it is taken
  task automatic race_error_status();
    stream_op_t first = make_op(6, OP_ILLEGAL, 0, 0, 0, 0);
    stream_op_t racing = make_op(3, OP_ILLEGAL, 0, 0, 0, 0);
    longint op_seen;
    longint bus_seen;
    logic [31:0] data;

    stream_driver_on = 1'b0;
    for (longint q = -2; q <= 3; q++) begin
      longint write_edge;
      logic [31:0] expected = (q >= 1) ? 32'h7 : 32'h0;

      offer_direct(first, "illegal operation of thread 6");
      expect_register(ADDR_ERROR_STATUS, 32'hD, "ERROR_STATUS after an illegal operation of thread 6");
      bus_acquire();
      write_edge = bus_edge_from(edge_count + 8);
      place_write_race(racing, write_edge + q - 1, ADDR_ERROR_STATUS, write_edge, op_seen, bus_seen);
      bus_release();
      if (bus_seen != write_edge || op_seen != write_edge + q - 1)
        fail("race: the illegal operation or the clear was not placed where wanted");
      read_register(ADDR_ERROR_STATUS, data);
      $display("regs: ERROR_STATUS clear completing at E, illegal operation landing at E%s%0d: reads %08h",
               q < 0 ? "-" : "+", q < 0 ? -q : q, data);
      if (data !== expected)
        fail($sformatf("R1: illegal operation landing at E%s%0d of a clear completing at E read %08h, expected %08h",
                       q < 0 ? "-" : "+", q < 0 ? -q : q, data, expected));
      write_register(ADDR_ERROR_STATUS, 32'h1);
    end
    stream_driver_on = 1'b1;
  endtask

  // Offer one operation directly and wait until it is taken
  task automatic offer_direct(stream_op_t op, string what);
    int waited = 0;
    bit driver_was_on = stream_driver_on;
    stream_driver_on = 1'b0;
    drive_op(op, 1'b0);
    do begin
      next_drive();
      if (++waited > 200)
        fail($sformatf("%s: not taken in 200 cycles", what));
    end while (!op_taken_now);
    idle_op();
    stream_driver_on = driver_was_on;
  endtask

  // Registers, identifier, enables and unmapped addresses
  task automatic test_regs_bus();
    logic [31:0] data;
    longint write_seen;
    longint read_seen;
    logic [11:0] unmapped [] = '{12'h00C, 12'h010, 12'h014, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};

    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    bready_delay_max = 2;

    $display("regs: identifier and reset values");
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_ID + 12'd3, ID_VALUE, "ID at an address with bits 1:0 set");
    expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE after reset");
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after reset");
    for (int t = 0; t < THREADS; t++)
      expect_register(flags_address(t), 32'h0, "FLAGS after reset");
    write_register(ADDR_ID, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");

    $display("regs: THREAD_ENABLE writes in every AW and W order and with byte strobes");
    write_register(ADDR_THREAD_ENABLE, 32'hFFFF_FF5A, RESP_OKAY, 4'hF, 0);
    expect_register(ADDR_THREAD_ENABLE, 32'h5A, "THREAD_ENABLE, AW and W together");
    write_register(ADDR_THREAD_ENABLE, 32'h0000_00A5, RESP_OKAY, 4'hF, 1);
    expect_register(ADDR_THREAD_ENABLE, 32'hA5, "THREAD_ENABLE, AW before W");
    write_register(ADDR_THREAD_ENABLE, 32'h0000_003C, RESP_OKAY, 4'hF, 2);
    expect_register(ADDR_THREAD_ENABLE, 32'h3C, "THREAD_ENABLE, W before AW");
    write_register(ADDR_THREAD_ENABLE, 32'h0000_0000, RESP_OKAY, 4'h0, 0);
    expect_register(ADDR_THREAD_ENABLE, 32'h3C, "THREAD_ENABLE after a write with no strobe");
    write_register(ADDR_THREAD_ENABLE, 32'h0000_0000, RESP_OKAY, 4'hE, 1);
    expect_register(ADDR_THREAD_ENABLE, 32'h3C, "THREAD_ENABLE after a write without byte 0");
    write_register(ADDR_THREAD_ENABLE, 32'hFFFF_FFC3, RESP_OKAY, 4'h1, 2);
    expect_register(ADDR_THREAD_ENABLE, 32'hC3, "THREAD_ENABLE after a write of byte 0 alone");

    $display("regs: a read beside a write of THREAD_ENABLE");
    read_beside_write(ADDR_THREAD_ENABLE, 32'h99, 0, data, write_seen, read_seen);
    if (write_seen != read_seen || data !== 32'hC3)
      fail($sformatf("THREAD_ENABLE read at the completing edge of a write: read %08h at edge %0d, write at %0d, expected C3 at one edge",
                     data, read_seen, write_seen));
    read_beside_write(ADDR_THREAD_ENABLE, 32'hFF, 1, data, write_seen, read_seen);
    if (read_seen != write_seen + 2 || data !== 32'hFF)
      fail($sformatf("THREAD_ENABLE read at the next register-bus edge after a write: read %08h at edge %0d, write at %0d, expected FF",
                     data, read_seen, write_seen));

    $display("regs: unmapped addresses");
    foreach (unmapped[i]) begin
      logic [31:0] value;
      read_register(unmapped[i], value, RESP_SLVERR);
      if (value !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h returned %08h, expected 0", unmapped[i], value));
      write_register(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR, 4'hF, i % 3);
    end
    expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE after unmapped writes");
  endtask

  // Registers, flags of each thread
  task automatic test_regs_flags();
    logic [31:0] data;
    longint write_seen;
    longint read_seen;

    $display("regs: flags of each thread");
    for (int t = 0; t < THREADS; t++) begin
      prime_registers(t);
      push_load(t, 8, FP64_HUGE);
      push_load(t, 9, FP64_SMALL);
      push_load(t, 10, FP64_SMALLER);
      case (t % 5)
        0: push_fp(t, OP_FADD, 12, 1, 5, 0);
        1: push_fp(t, OP_FDIV, 12, 1, 6, 0, 1'b1, FP64_INF);
        2: push_fp(t, OP_FSQRT, 12, 7, 0, 0, 1'b1, FP64_QNAN);
        3: push_fp(t, OP_FMUL, 12, 8, 8, 0, 1'b1, FP64_INF);
        default: push_fp(t, OP_FMUL, 12, 9, 10, 0, 1'b1, FP64_ZERO);
      endcase
      push_store(t, 12);
    end
    wait_streams_done("regs flags", 3000);
    for (int t = 0; t < THREADS; t++) begin
      logic [4:0] expected;
      case (t % 5)
        0: expected = FLAG_NX;
        1: expected = FLAG_DZ;
        2: expected = FLAG_NV;
        3: expected = FLAG_OF | FLAG_NX;
        default: expected = FLAG_UF | FLAG_NX;
      endcase
      expect_register(flags_address(t), 32'(expected), $sformatf("FLAGS of thread %0d", t));
    end
    write_register(flags_address(3), 32'h1F, RESP_OKAY, 4'h0);
    expect_register(flags_address(3), 32'h05, "FLAGS after a clear with no strobe");
    write_register(flags_address(3), 32'h01, RESP_OKAY, 4'hF, 1);
    expect_register(flags_address(3), 32'h04, "FLAGS after clearing NX alone");
    write_register(flags_address(3), 32'hFFFF_FF00);
    expect_register(flags_address(3), 32'h04, "FLAGS after a write of zeros to bits 4:0");

    // A read at the completing edge of a clear sees the flag, the next one does not
    read_beside_write(flags_address(3), 32'h1F, 0, data, write_seen, read_seen);
    if (write_seen != read_seen || data !== 32'h04)
      fail($sformatf("FLAGS read at the completing edge of a clear: read %08h, expected 04", data));
    write_register(flags_address(4), 32'h1F, RESP_OKAY, 4'hF, 2);
    read_beside_write(flags_address(3), 32'h1F, 1, data, write_seen, read_seen);
    if (read_seen != write_seen + 2 || data !== 32'h0)
      fail($sformatf("FLAGS read at the next register-bus edge after a clear: read %08h, expected 0", data));
    for (int t = 0; t < THREADS; t++)
      write_register(flags_address(t), 32'h1F);
    for (int t = 0; t < THREADS; t++)
      expect_register(flags_address(t), 32'h0, "FLAGS after every clear");
  endtask

  // Registers, error status
  task automatic test_regs_errors();
    stream_op_t op;

    $display("regs: ERROR_STATUS");
    push_load(2, 13, 64'h0123_4567_89AB_CDEF);
    wait_streams_done("regs illegal setup", 500);
    op = make_op(5, OP_ILLEGAL, 13, 1, 2, 3);
    offer_direct(op, "illegal code 15");
    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after code 15 on thread 5");
    op = make_op(2, OP_FADD, 13, 1, 2, 0);
    op.rm = 3'd5;
    offer_direct(op, "FADD with rm 5");
    push_store(2, 13);
    wait_streams_done("regs illegal store", 500);
    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS keeps the first thread");
    write_register(ADDR_ERROR_STATUS, 32'hFFFF_FFFE);
    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after a write of its read-only bits");
    write_register(ADDR_ERROR_STATUS, 32'h1, RESP_OKAY, 4'h0);
    expect_register(ADDR_ERROR_STATUS, 32'hB, "ERROR_STATUS after a clear with no strobe");
    write_register(ADDR_ERROR_STATUS, 32'h1);
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a clear");
    for (int rm = 5; rm <= 7; rm++) begin
      op = make_op(7, (rm == 7) ? OP_FSQRT : OP_FMADD, 14, 1, 2, 3);
      op.rm = 3'(rm);
      offer_direct(op, "FP operation with a reserved rm");
      expect_register(ADDR_ERROR_STATUS, 32'hF, $sformatf("ERROR_STATUS after rm %0d on thread 7", rm));
      write_register(ADDR_ERROR_STATUS, 32'h1);
    end
    for (int t = 0; t < THREADS; t++)
      push_check(t, 5'd0);
    push_idiv(1, OP_DIVU, 9, 64'd100, 64'd7);
    push_load(1, 15, 64'h5555_AAAA_5555_AAAA);
    push_store(1, 15);
    for (int index = 0; index < streams.ops[1].size(); index++)
      if (streams.ops[1][index].kind == KIND_OP)
        streams.ops[1][index].rm = 3'(5 + index % 3);
    wait_streams_done("regs legal reserved rm", 1000);
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after divides, loads and stores with rm 5 to 7");
  endtask

  // Registers, effect of the thread enables on issue
  task automatic test_regs_enables();
    stream_op_t op;
    longint stores_before;

    $display("regs: THREAD_ENABLE stops issue");
    stores_before = thread_stores[4];
    write_register(ADDR_THREAD_ENABLE, 32'hF7);
    wait_edges(4);
    no_store_mask = 8'h08;
    push_load(3, 1, 64'hDEAD_0003_0000_0001);
    push_store(3, 1);
    push_load(3, 2, 64'hDEAD_0003_0000_0002);
    push_store(3, 2);
    push_load(3, 3, 64'hDEAD_0003_0000_0003);
    push_store(3, 3);
    push_load(4, 1, 64'hBEEF_0004_0000_0001);
    push_store(4, 1);
    wait_edges(60);
    if (load_ready[3] || thread_stores[4] == stores_before || fload_taken[3] == 0)
      fail("THREAD_ENABLE bit 3 low: thread 3 issued, or thread 4 did not");
    if (op_ready[3] || streams.ops[3].size() != 2)
      fail($sformatf("THREAD_ENABLE bit 3 low: expected four operations taken and op_ready[3] low, seen %0d waiting and op_ready %02h",
                     streams.ops[3].size(), op_ready));
    no_store_mask = 8'h00;
    write_register(ADDR_THREAD_ENABLE, 32'hFF);
    wait_streams_done("regs thread enable", 500);

    write_register(ADDR_THREAD_ENABLE, 32'hBF);
    wait_edges(4);
    op = make_op(6, OP_DIV, 7, 0, 0, 0);
    op.a = 64'd1000;
    op.b = 64'd10;
    op.data = 64'd100;
    stream_driver_on = 1'b0;
    offer_direct(op, "divide on a disabled thread");
    if (op_ready[6])
      fail("op_ready[6] is high after the edge that filled its integer operand slot");
    next_drive();
    if (op_ready[6])
      fail("op_ready[6] is high with a divide in the integer operand slot");
    stream_driver_on = 1'b1;
    wait_edges(40);
    if (thread_idiv[6] != 0)
      fail("a divide of disabled thread 6 completed");
    write_register(ADDR_THREAD_ENABLE, 32'hFF);
    wait_streams_done("regs divide slot", 500);
  endtask

  // Drop rst_n from a drive slot, just before the next clk edge or just after it, and give clk edge 1
  task automatic drop_core_reset(bit late, output longint fall);
    if (late) begin
      #(period_ns * 0.65);
    end else begin
      @(posedge clk);
      #(period_ns * 0.1);
    end
    rst_n = 1'b0;
    fall = edge_count + 1;
    if (late)
      $display("reset_core: rst_n fell at %0.3f ns, just before clk edge %0d", $realtime, fall);
    else
      $display("reset_core: rst_n fell at %0.3f ns, just after clk edge %0d", $realtime, fall - 1);
  endtask

  // Register-bus edge n counted from a first edge, n = 1 at the first
  function automatic longint bus_edge_number(longint first, longint at);
    return (at - first) / 2 + 1;
  endfunction

  // Core reset alone, with traffic on every port into it and out of it
  task automatic test_reset_core(bit late);
    stream_op_t first_load = make_op(0, OP_FLOAD, 1, 0, 0, 0);
    longint fall = 0;
    longint close;
    longint release_edge = 0;
    longint bus_rise = 0;
    longint address_edge = 0;
    longint read_edge = 0;
    longint answer_edge = 0;
    longint held_read_edge = 0;
    longint data_edge = 0;
    longint op_edge = 0;
    longint load_edge = 0;
    bit op_at_edge_4 = 1'b0;
    bit load_at_edge_4 = 1'b0;
    bit data_offered = 1'b0;
    bit read_done = 1'b0;
    bit write_done = 1'b0;
    int target;
    int waited = 0;

    $display("reset_core: traffic on every port");
    write_register(ADDR_THREAD_ENABLE, 32'h7F);
    write_register(flags_address(0), 32'h1F);
    for (int t = 0; t < 7; t++) begin
      prime_registers(t);
      filler_kind[t] = (t % 3 == 0) ? FILL_IDIV : FILL_FMA_LOAD;
      push_fp(t, OP_FADD, 12, 1, 5, 0);
      push_store(t, 12);
    end
    filler_on = 1'b1;
    store_ready_mode = STORE_READY_RANDOM;
    load_gap_percent = 20;
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_edges(300);
    expect_register(flags_address(0), 32'h01, "FLAGS of thread 0 before the core reset");

    // Hold a load of thread 1 and a store at the ports
    load_hold[1] = 1'b1;
    push_store(2, 24);
    store_ready_mode = STORE_READY_LOW;
    while (!(store_valid && load_ready[1])) begin
      next_drive();
      if (++waited > 400)
        fail("reset_core: no store waiting at the store port or no load of thread 1 pending before the reset");
    end

    // Stop the drivers at a register-bus slot, with a valid high on every input port
    bus_acquire();
    if (!axi_edge_now)
      next_drive();
    stream_driver_on = 1'b0;
    load_driver_on = 1'b0;
    clear_fillers();
    store_ready_mode = STORE_READY_BY_RUN;
    store_ready = 1'b0;
    drive_op(make_op(2, OP_FMADD, 11, 1, 2, 3), 1'b0);
    load_valid = 1'b1;
    load_thread = 3'd3;
    load_data = {$urandom(), $urandom()};
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = flags_address(1);
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    drop_core_reset(late, fall);
    close = bus_edge_from(fall + 2);

    while (!(release_edge != 0 && op_edge != 0 && load_edge != 0 && read_done && write_done)) begin
      next_drive();
      if (edge_count == fall && core_fall_edge != fall)
        fail($sformatf("bench error: the monitor counts clk edge 1 of the core reset at %0d, expected %0d", core_fall_edge, fall));
      if (release_edge != 0 && edge_count > release_edge + 60)
        fail("reset_core: the first accesses after the release were not all taken in 60 cycles");

      // Transfers at the edge just passed
      if (op_valid && op_taken_now) begin
        if (edge_count == fall + 3 && op_thread == 3'd7)
          op_at_edge_4 = 1'b1;
        if (release_edge != 0) begin
          op_edge = edge_count;
          idle_op();
        end
      end
      if (load_valid && load_taken_now) begin
        if (edge_count == fall + 3 && load_thread == 3'd1)
          load_at_edge_4 = 1'b1;
        if (release_edge != 0) begin
          load_edge = edge_count;
          load_valid = 1'b0;
        end
      end
      if (axi_edge_now) begin
        if (s_axi_awvalid && aw_hs) begin
          s_axi_awvalid = 1'b0;
          address_edge = edge_count;
        end
        if (s_axi_wvalid && w_hs) begin
          s_axi_wvalid = 1'b0;
          data_edge = edge_count;
        end
        if (s_axi_arvalid && ar_hs) begin
          s_axi_arvalid = 1'b0;
          if (read_edge == 0)
            read_edge = edge_count;
          else
            held_read_edge = edge_count;
        end
        if (r_hs && answer_edge == 0) begin
          answer_edge = edge_count;
          if (rdata_seen !== 32'h01 || rresp_seen !== RESP_OKAY)
            fail($sformatf("reset_core: FLAGS of thread 0 read at the last open register-bus edge returned %08h response %0d, expected 01 OKAY",
                           rdata_seen, rresp_seen));
          s_axi_arvalid = 1'b1;
          s_axi_araddr = flags_address(0);
        end else if (r_hs) begin
          read_done = 1'b1;
          s_axi_rready = 1'b0;
          if (rdata_seen !== 32'h0 || rresp_seen !== RESP_OKAY)
            fail($sformatf("reset_core: FLAGS of thread 0 read across the reset returned %08h response %0d, expected 0 OKAY",
                           rdata_seen, rresp_seen));
        end
        if (b_hs) begin
          write_done = 1'b1;
          s_axi_bready = 1'b0;
          if (bresp_seen !== RESP_OKAY)
            fail($sformatf("reset_core: write of FLAGS held through the reset answered %0d", bresp_seen));
        end
      end

      // Release after ten edges low, offering on every port from the first cycle
      if (release_edge == 0 && edge_count == fall + 9) begin
        rst_n = 1'b1;
        release_edge = edge_count + 1;
        bus_rise = bus_edge_from(release_edge);
        first_load.data = 64'hC0DE_0000_0000_0001;
        drive_op(first_load, 1'b0);
        load_valid = 1'b1;
        load_thread = 3'd0;
        load_data = first_load.data;
        $display("reset_core: rst_n rose at %0.3f ns, offers on every port from the first cycle", $realtime);
        continue;
      end
      if (release_edge != 0)
        continue;

      // Offer to thread 7 for clk edge 4 and to the other threads around it
      if (edge_count + 1 == fall + 3)
        target = 7;
      else
        target = int'(edge_count % ((edge_count + 1 < fall + 3) ? 7 : 8));
      drive_op(make_op(target, OP_FLOAD, 2, 0, 0, 0), 1'b0);

      // Return thread 1's load for clk edge 4, and offer data to threads without loads before it
      if (edge_count + 1 == fall + 3) begin
        if (load_queue[1].size() == 0)
          fail("bench error: no load of thread 1 left to return at clk edge 4");
        target = 1;
      end else if (edge_count + 1 < fall + 3) begin
        target = (edge_count % 4 == 3) ? 7 : int'(3 * (edge_count % 4));
      end else begin
        target = int'(edge_count % 8);
      end
      load_thread = 3'(target);
      load_data = (load_queue[target].size() != 0) ? load_queue[target][0] : {$urandom(), $urandom()};
      store_ready = (edge_count + 1 >= fall + 3);

      // Read FLAGS at the last open register-bus edge, then hold W and a second read through the reset
      if (axi_edge_now && edge_count + 2 == close) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = flags_address(0);
      end
      if (axi_edge_now && edge_count >= close && !data_offered) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h1F;
        s_axi_wstrb = 4'hF;
        data_offered = 1'b1;
      end
    end

    // Both ends of the closed ports
    if (core_bus_close_edge != close || close != fall + (late ? 3 : 2))
      fail($sformatf("bench error: bus readies counted to close at clk edge %0d, placed at %0d", core_bus_close_edge, close));
    if (!op_at_edge_4)
      fail("reset_core: the operation offered to empty thread 7 at clk edge 4 after rst_n fell was not taken");
    if (!load_at_edge_4)
      fail("reset_core: the load return offered to thread 1 at clk edge 4 after rst_n fell was not taken");
    if (last_store_edge != fall + 3)
      fail($sformatf("reset_core: the store waiting at the store port was not taken at clk edge 4 after rst_n fell (last store at clk edge %0d)",
                     last_store_edge - fall + 1));
    if (address_edge == 0 || address_edge > close)
      fail("reset_core: the write address offered as rst_n fell was not taken before the bus readies closed");
    if (read_edge != close)
      fail($sformatf("reset_core: the read offered for register-bus edge %0d was taken at %0d, expected at that edge, the first from clk edge 3",
                     close, read_edge));
    if (read_edge >= fall + 4 || address_edge >= fall + 4)
      fail("reset_core: a bus transfer was made at or after clk edge 5, when the core registers reset");
    if (answer_edge == 0 || answer_edge >= release_edge)
      fail("reset_core: the read owed at the core reset was not answered while rst_n was low");
    if (op_edge < release_edge + 4 || op_edge > release_edge + 5)
      fail($sformatf("reset_core: the operation offered from the first cycle after rst_n rose was taken at clk edge %0d, expected 5 or 6",
                     op_edge - release_edge + 1));
    if (bus_edge_number(bus_rise, data_edge) < 3 || bus_edge_number(bus_rise, data_edge) > 4
        || bus_edge_number(bus_rise, held_read_edge) < 3 || bus_edge_number(bus_rise, held_read_edge) > 4)
      fail($sformatf("reset_core: write data and read held through the reset taken at register-bus edges %0d and %0d after rst_n rose, expected 3 or 4",
                     bus_edge_number(bus_rise, data_edge), bus_edge_number(bus_rise, held_read_edge)));
    $display("reset_core: last transfers at clk edge 4 on the op, load and store ports and at clk edge %0d on the bus, first after the release at clk edge %0d (op) and register-bus edges %0d (W) and %0d (AR)",
             close - fall + 1, op_edge - release_edge + 1, bus_edge_number(bus_rise, data_edge), bus_edge_number(bus_rise, held_read_edge));

    streams.value[0][1] = first_load.data;
    streams.known[0][1] = 1'b1;
    push_store(0, 1);
    store_ready_mode = STORE_READY_HIGH;
    bus_release();
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("reset_core first store", 200);
    expect_register(ADDR_THREAD_ENABLE, 32'h7F, "THREAD_ENABLE kept through a core reset");
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after a core reset");
    expect_register(flags_address(1), 32'h0, "FLAGS of thread 1 after a core reset");
    write_register(ADDR_THREAD_ENABLE, 32'hFF);
    run_case_file("accumulator.hex", 20000);
  endtask

  // Core reset with FADDs taken on alternate cycles into it (R9)
  task automatic test_reset_core_pipeline();
    longint fall = 0;
    int step = 0;

    $display("reset_core: FADDs on alternate cycles into a reset");
    for (int t = 0; t < THREADS; t++)
      prime_registers(t);
    push_idiv(4, OP_DIVU, 3, '1, 64'd3);
    push_store(6, 24);
    push_store(6, 25);
    wait_streams_done("reset_core setup", 1000);
    store_ready_mode = STORE_READY_LOW;
    push_random_divide(4);
    push_store(6, 26);
    push_store(6, 27);
    push_store(6, 28);
    wait_edges(6);
    stream_driver_on = 1'b0;
    load_driver_on = 1'b0;
    load_valid = 1'b0;
    idle_op();

    // FADDs until clk edge 4 after the fall, with the stores let go as rst_n falls
    while (fall == 0 || edge_count < fall + 4) begin
      next_drive();
      if (step % 2 == 0 && (fall == 0 || edge_count + 1 <= fall + 3))
        drive_op(make_op(step / 2 % THREADS, OP_FADD, 12, 1, 5, 0), 1'b0);
      else
        idle_op();
      if (step == 16) begin
        store_ready_mode = STORE_READY_HIGH;
        drop_core_reset(1'b1, fall);
      end
      step++;
    end
    rst_n = 1'b1;
    quiet_expected = 1'b1;
    wait_edges(60);
    quiet_expected = 1'b0;
    for (int t = 0; t < THREADS; t++)
      expect_register(flags_address(t), 32'h0, $sformatf("R9: FLAGS of thread %0d after FMAs in flight at a reset", t));
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after the reset");
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    run_bench_stream("reset_core fresh stream", 4, 8'hFF);
  endtask

  // Register-bus reset alone, the pin dropped just after a register-bus edge or just before one
  task automatic test_reset_bus(bit late);
    longint start;
    longint stores_start;
    longint first_bus_edge;
    longint release_edge;
    longint read_edge = 0;
    longint enable_edge = 0;
    longint progress;
    bit read_done = 1'b0;

    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    push_load(1, 1, FP64_ONE);
    push_load(1, 5, FP64_TINY);
    push_fp(1, OP_FADD, 6, 1, 5, 0);
    push_store(1, 6);
    wait_streams_done("reset_bus setup", 500);
    expect_register(flags_address(1), 32'h01, "FLAGS of thread 1 before the bus reset");
    write_register(ADDR_THREAD_ENABLE, 32'hFE);

    // A stream in flight, with thread 0 waiting on its enable
    for (int t = 0; t < THREADS; t++) begin
      prime_registers(t);
      for (int round = 0; round < 10; round++) begin
        push_fp(t, OP_FMADD, 10 + round % 6, 24 + round % 8, 2, 3);
        push_store(t, 10 + round % 6);
        if (t == 2 || t == 5)
          push_random_divide(t);
      end
    end
    stores_start = stores_seen;
    start = edge_count;
    while (stores_seen < stores_start + 16) begin
      next_drive();
      if (edge_count > start + 2000)
        fail("reset_bus: the stream did not start");
    end

    // Hold a write address and an unread read
    bus_acquire();
    start = edge_count;
    next_bus_drive();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_THREAD_ENABLE;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    while (s_axi_awvalid || s_axi_arvalid) begin
      next_bus_drive();
      if (aw_hs)
        s_axi_awvalid = 1'b0;
      if (ar_hs)
        s_axi_arvalid = 1'b0;
      if (edge_count > start + 2 * BUS_TIMEOUT)
        fail("reset_bus: the write address or the read was not taken");
    end
    next_bus_drive();
    next_bus_drive();
    if (!s_axi_rvalid || s_axi_awready)
      fail("reset_bus: expected read data owed and a write address held before the reset");

    // Drop axi_rst_n
    @(posedge clk);
    if (!late)
      @(posedge clk);
    #(period_ns * (late ? 0.9 : 0.1));
    axi_rst_n = 1'b0;
    first_bus_edge = edge_count + (late ? 1 : 2);
    $display("reset_bus: axi_rst_n fell at %0.3f ns, %0.3f ns before register-bus edge 1 at clk edge %0d, with a write address held and read data owed",
             $realtime, period_ns * (late ? 0.1 : 1.9), first_bus_edge);

    // Take the owed read data at register-bus edge 2, the last one before the outputs close
    wait_until_edge(first_bus_edge);
    if (bus_fall_edge != first_bus_edge)
      fail($sformatf("bench error: the monitor counts register-bus edge 1 of the bus reset at clk edge %0d, expected %0d",
                     bus_fall_edge, first_bus_edge));
    s_axi_rready = 1'b1;
    next_bus_drive();
    if (!r_hs)
      fail("reset_bus: the read data owed at register-bus edge 2 after axi_rst_n fell was not taken there");
    if (rdata_seen !== ID_VALUE || rresp_seen !== RESP_OKAY)
      fail($sformatf("reset_bus: ID read at register-bus edge 2 of the reset returned %08h response %0d", rdata_seen, rresp_seen));

    // The core keeps running, and thread 0 issues once THREAD_ENABLE resets at register-bus edge 3
    progress = stores_seen + ops_taken;
    for (int cycle = 0; cycle < 30; cycle++) begin
      next_drive();
      if (load_ready[0] && enable_edge == 0)
        enable_edge = edge_count;
    end
    if (stores_seen + ops_taken == progress)
      fail("reset_bus: no operation was taken and no store left the block during the bus reset");
    if (enable_edge == 0)
      fail("reset_bus: load_ready[0] stayed low during the bus reset, so thread 0 issued no load after THREAD_ENABLE reset to FF");
    if (enable_edge < first_bus_edge + 5)
      fail($sformatf("reset_bus: load_ready[0] rose at clk edge %0d, before the cycle after THREAD_ENABLE reset at clk edge %0d",
                     enable_edge, first_bus_edge + 4));
    $display("reset_bus: load_ready[0] rose %0d clk edges after THREAD_ENABLE reset at register-bus edge 3", enable_edge - first_bus_edge - 4);

    // Release and read THREAD_ENABLE from the first cycle
    next_bus_drive();
    axi_rst_n = 1'b1;
    release_edge = edge_count + 2;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_THREAD_ENABLE;
    s_axi_rready = 1'b1;
    while (!read_done) begin
      next_drive();
      if (edge_count > release_edge + 40)
        fail("reset_bus: the first read after the bus reset was not answered");
      if (!axi_edge_now)
        continue;
      if (s_axi_arvalid && ar_hs) begin
        s_axi_arvalid = 1'b0;
        read_edge = edge_count;
      end
      if (r_hs) begin
        read_done = 1'b1;
        s_axi_rready = 1'b0;
        if (rdata_seen !== 32'hFF || rresp_seen !== RESP_OKAY)
          fail($sformatf("reset_bus: THREAD_ENABLE read %08h response %0d after the bus reset, expected FF OKAY",
                         rdata_seen, rresp_seen));
      end
    end
    if (bus_rise_edge != release_edge)
      fail($sformatf("bench error: the monitor counts register-bus edge 1 of the release at clk edge %0d, expected %0d", bus_rise_edge, release_edge));
    if (bus_edge_number(release_edge, read_edge) < 3 || bus_edge_number(release_edge, read_edge) > 4)
      fail($sformatf("reset_bus: the read offered from the first cycle after axi_rst_n rose was taken at register-bus edge %0d, expected 3 or 4",
                     bus_edge_number(release_edge, read_edge)));
    bus_release();
    $display("reset_bus: first read after the release taken at register-bus edge %0d", bus_edge_number(release_edge, read_edge));

    expect_register(flags_address(1), 32'h01, "FLAGS of thread 1 kept through the bus reset");
    for (int t = 0; t < THREADS; t++)
      push_check(t, t == 1 ? FLAG_NX : 5'd0);
    wait_streams_done("reset_bus stream", 3000);
    expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE after the bus reset");
  endtask

  // Stream divides or stores on the threads of a mask, FMAs on the others, and check the share of each streaming thread
  task automatic check_share(int kind, logic [7:0] streaming, longint cycles);
    bit divides = kind != FILL_STORE;
    string what = divides ? "divides" : "stores";
    int members = $countones(streaming);
    int share_divisor = divides ? 3 : 2;
    longint start;
    longint counts [THREADS];
    longint last_seen [THREADS];
    longint longest_wait = 0;
    longint total = 0;
    string list = "";

    for (int t = 0; t < THREADS; t++)
      filler_kind[t] = streaming[t] ? kind : FILL_FMA;
    filler_on = 1'b1;
    wait_edges(divides ? 30 : 20);
    start = edge_count;
    for (int t = 0; t < THREADS; t++) begin
      counts[t] = divides ? thread_idiv[t] : thread_stores[t];
      last_seen[t] = start;
    end

    // Track the longest gap between stores of one streaming thread
    while (edge_count < start + cycles) begin
      next_drive();
      for (int t = 0; t < THREADS; t++)
        if (!divides && streaming[t]) begin
          if (thread_last_store[t] > last_seen[t])
            last_seen[t] = thread_last_store[t];
          if (edge_count - last_seen[t] > longest_wait)
            longest_wait = edge_count - last_seen[t];
        end
    end
    for (int t = 0; t < THREADS; t++) begin
      counts[t] = (divides ? thread_idiv[t] : thread_stores[t]) - counts[t];
      total += counts[t];
      if (streaming[t])
        list = {list, $sformatf(" %0d:%0d", t, counts[t])};
    end
    clear_fillers();
    wait_streams_done({"fairness ", what}, 2000);

    $display("fairness: %s of threads %02h in %0d cycles, per thread%s", what, streaming, cycles, list);
    if (total * (divides ? 60 : 8) < cycles)
      fail($sformatf("R7: only %0d %s of threads %02h in %0d cycles", total, what, streaming, cycles));
    for (int t = 0; t < THREADS; t++) begin
      if (streaming[t] && counts[t] * share_divisor * members < total)
        fail($sformatf("R7: thread %0d got %0d of %0d %s among threads %02h, below 1/%0d of its share",
                       t, counts[t], total, what, streaming, share_divisor));
      if (!streaming[t] && counts[t] != 0)
        fail($sformatf("R7: thread %0d sent %0d %s while it streamed FMAs", t, counts[t], what));
    end
    if (!divides && longest_wait > 256)
      fail($sformatf("R7: a thread among %02h waited %0d cycles for a store under back-pressure", streaming, longest_wait));
  endtask

  // Every thread except a run of neighbouring threads, wrapping from thread 7 to thread 0
  function automatic logic [7:0] all_but_run(int first, int length);
    logic [7:0] mask = '1;
    for (int i = 0; i < length; i++)
      mask[(first + i) % THREADS] = 1'b0;
    return mask;
  endfunction

  // Divider and store fairness
  task automatic test_fairness();
    for (int t = 0; t < THREADS; t++) begin
      prime_registers(t);
      push_load(t, 24, {32'h5700_0000 + t, 32'h0000_0018});
      push_load(t, 25, {32'h5700_0000 + t, 32'h0000_0019});
    end
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("fairness setup", 2000);

    $display("fairness: divides against FMAs");
    check_share(FILL_IDIV, 8'hFF, 1200);
    check_share(FILL_IDIV, 8'hA4, 400);

    // Leave out every run of one to six threads, so that the turn passes over every gap with requesters on both sides.
    // Short divides move the turn often.
    for (int length = 1; length < THREADS - 1; length++)
      for (int first = 0; first < THREADS; first++)
        check_share(FILL_SHORT_IDIV, all_but_run(first, length), 40 * (THREADS - length));

    $display("fairness: stores with store_ready high one cycle in four");
    store_ready_mode = STORE_READY_QUARTER;
    check_share(FILL_STORE, 8'hFF, 1200);
    check_share(FILL_STORE, 8'hA4, 200);

    // Leave out every run of one to six threads
    for (int length = 1; length < THREADS - 1; length++)
      for (int first = 0; first < THREADS; first++)
        check_share(FILL_STORE, all_but_run(first, length), 16 * (THREADS - length));
    store_ready_mode = STORE_READY_HIGH;
  endtask

  // Heads that wait on the scoreboard beside the divider and store turns
  localparam int TURN_STORE = 0;
  localparam int TURN_FDIV = 1;
  localparam int TURN_FSQRT = 2;
  localparam int TURN_SETTLE = 10;

  // Bounds in cycles from the first operation taken
  // The divider latencies are the longest integer divide and an FP64 FDIV up to its dependent issue.
  // The margin covers the op queue, the stages around the divider and the store port.
  localparam int TURN_STORE_BOUND = 12;
  localparam int TURN_IDIV_LATENCY = 36;
  localparam int TURN_FDIV_LATENCY = 35;
  localparam int TURN_MARGIN = 12;

  // Wait for count stores and integer results of thread b, all within bound edges of its first operation taken
  task automatic turn_results(int b, int count, int bound, string what);
    int queued = streams.ops[b].size();
    longint results = thread_stores[b] + thread_idiv[b];
    longint start = edge_count;
    longint first = 0;

    while (thread_stores[b] + thread_idiv[b] < results + count) begin
      next_drive();
      if (first == 0 && streams.ops[b].size() < queued)
        first = edge_count;
      if (first == 0 && edge_count - start > 100)
        fail($sformatf("turn_hold: %s: the op port did not take the first operation of thread %0d in 100 cycles", what, b));
      if (first != 0 && edge_count - first > bound)
        fail($sformatf("turn_hold: %s: thread %0d had %0d of %0d results %0d cycles after its first operation was taken, required within %0d",
                       what, b, thread_stores[b] + thread_idiv[b] - results, count, edge_count - first, bound));
    end
    $display("turn_hold: %s: %0d results of thread %0d in %0d cycles (bound %0d)", what, count, b, edge_count - first, bound);
  endtask

  // Hold thread a's load data while an FSTORE, FDIV or FSQRT waits for it, and let thread b use the unit
  task automatic turn_hold_case(int kind, int a, int b);
    string head = (kind == TURN_STORE) ? "FSTORE" : (kind == TURN_FDIV) ? "FDIV" : "FSQRT";
    string what = $sformatf("%s of thread %0d waiting on its load", head, a);
    int waited = 0;
    longint released;

    // Park the load without data and the waiting head behind it
    load_hold[a] = 1'b1;
    if (kind == TURN_STORE) begin
      push_load(a, 1, {32'h7E57_0000 + 32'(a), 32'(edge_count)});
      push_store(a, 1);
    end else begin
      push_load(a, 1, $realtobits(kind == TURN_FDIV ? 6.0 : 16.0));
      if (kind == TURN_FDIV)
        push_fp(a, OP_FDIV, 2, 1, 8, 0);
      else
        push_fp(a, OP_FSQRT, 2, 1, 0, 0);
      push_store(a, 2);
    end
    while (streams.ops[a].size() != 0 || !load_ready[a]) begin
      next_drive();
      if (++waited > 100)
        fail($sformatf("turn_hold: %s: the load of thread %0d did not issue", what, a));
    end
    wait_edges(TURN_SETTLE);

    // Stores or divides of the other thread must not wait for the load
    if (kind == TURN_STORE) begin
      push_store(b, 3);
      push_store(b, 5);
      push_store(b, 7);
      turn_results(b, 3, TURN_STORE_BOUND, {what, ", three FSTOREs"});
    end else begin
      push_idiv(b, OP_DIV, 9, 64'h7FFF_FFFF_FFFF_FFFF, 64'd7);
      turn_results(b, 1, TURN_IDIV_LATENCY + TURN_MARGIN, {what, ", DIV"});
    end
    if (kind == TURN_FDIV) begin
      push_fp(b, OP_FDIV, 10, 3, 4, 0);
      push_store(b, 10);
      turn_results(b, 1, TURN_FDIV_LATENCY + TURN_MARGIN, {what, ", FDIV and the FSTORE of its result"});
    end

    // Return the load, after which the waiting thread completes
    if (thread_drained(a))
      fail($sformatf("turn_hold: %s: thread %0d sent its store before its load data was returned", what, a));
    load_hold[a] = 1'b0;
    released = edge_count;
    wait_streams_done({"turn_hold ", what}, 500);
    $display("turn_hold: %s: thread %0d completed %0d cycles after its load data was released", what, a, edge_count - released);
  endtask

  // Withheld loads against the divider and store turns
  task automatic test_turn_hold();
    int waiting [4] = '{0, 3, 6, 7};
    int other [4] = '{1, 6, 3, 0};

    $display("turn_hold: FSTORE, FDIV and FSQRT heads on withheld loads against stores and divides of other threads");
    for (int t = 0; t < THREADS; t++) begin
      prime_registers(t);
      push_load(t, 8, $realtobits(2.0));
    end
    store_ready_mode = STORE_READY_HIGH;
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("turn_hold setup", 2000);

    for (int pair = 0; pair < 4; pair++)
      for (int kind = TURN_STORE; kind <= TURN_FSQRT; kind++)
        turn_hold_case(kind, waiting[pair], other[pair]);
    $display("turn_hold: %0d cases passed", 4 * 3);
    turn_chain_case();
    turn_load_case(2, 5);
  endtask

  // Dependent FDIV chain against independent FDIVs
  localparam int CHAIN_DIVIDES = 29;
  localparam int CHAIN_SKIP = 4;
  localparam int CHAIN_WINDOW = 24;
  localparam int CHAIN_PERIOD = 40;

  // Destinations of the divides, every register but f0 and the operands f11 and f12
  function automatic int chain_register(int step);
    return step < 10 ? step + 1 : step + 3;
  endfunction

  // Run a dependent FDIV chain on thread 0 against independent FDIVs of thread 1, so that each result of thread 0
  // wakes its next FDIV in the cycle in which thread 1 issues. Hold the stores behind the divides, because a store
  // between two FDIVs of thread 1 would pass the turn whatever the rule.
  task automatic turn_chain_case();
    string what = "dependent FDIV chain of thread 0 against independent FDIVs of thread 1";
    int bound = CHAIN_WINDOW / 2 - 1;
    int counts [2] = '{0, 0};
    int waiting [2];
    int seen = 0;
    longint opening;
    string order = "";

    $display("turn_hold: %s", what);

    // Load the operands
    push_load(0, 11, 64'h3FF8_0000_0000_0000);
    push_load(0, 12, 64'h3FEF_EDCB_A987_6543);
    push_load(1, 11, 64'h4009_21FB_5444_2D18);
    push_load(1, 12, 64'h4005_BF0A_8B14_5769);
    wait_streams_done("turn_hold chain setup", 500);

    // Queue the divides, then the stores of every result
    for (int step = 0; step < CHAIN_DIVIDES; step++) begin
      push_fp(0, OP_FDIV, chain_register(step), step == 0 ? 11 : chain_register(step - 1), 12, 0);
      push_fp(1, OP_FDIV, chain_register(step), step % 2 == 0 ? 11 : 12, step % 2 == 0 ? 12 : 11, 0);
    end
    for (int step = 0; step < CHAIN_DIVIDES; step++) begin
      push_store(0, chain_register(step));
      push_store(1, chain_register(step));
    end

    // Count the refills of the op port once the queues are full. Each one follows an issue of the same thread.
    opening = edge_count + CHAIN_SKIP * CHAIN_PERIOD;
    for (int t = 0; t < 2; t++)
      waiting[t] = streams.ops[t].size();
    while (seen < CHAIN_WINDOW) begin
      next_drive();
      if (edge_count > opening + CHAIN_PERIOD * (CHAIN_WINDOW + 2))
        fail($sformatf("turn_hold: %s: only %0d divides in %0d cycles", what, seen, edge_count - opening));
      for (int t = 0; t < 2; t++) begin
        if (edge_count > opening && streams.ops[t].size() < waiting[t]) begin
          counts[t]++;
          order = {order, $sformatf(" %0d", t)};
          seen++;
        end
        waiting[t] = streams.ops[t].size();
      end
    end
    $display("turn_hold: divider order%s", order);
    $display("turn_hold: thread 0 got %0d and thread 1 got %0d of %0d divides (bound %0d each)",
             counts[0], counts[1], CHAIN_WINDOW, bound);
    if (counts[0] < bound || counts[1] < bound)
      fail($sformatf("R18: turn_hold: %s: thread 0 got %0d and thread 1 got %0d of %0d divides, each needs at least %0d (divider order%s)",
                     what, counts[0], counts[1], CHAIN_WINDOW, bound, order));

    // Finish the streams, which checks every result
    wait_streams_done("turn_hold chain", CHAIN_PERIOD * 2 * CHAIN_DIVIDES);
    $display("turn_hold: %s passed at edge %0d", what, edge_count);
  endtask

  // Return the chain's load data 48 edges after load_ready rises. The FLOAD issues just after its FDIV, whose FP64
  // result wakes a dependent 35 cycles after the FDIV issues, so the data comes after the grant of that result and
  // load_ready is high in the grant's cycle.
  localparam int TURN_LOAD_DELAY = 48;

  // Run a dependent FDIV chain with an FLOAD behind each FDIV on thread a against independent FDIVs of thread b, at
  // WB_DEPTH 2. While the FLOAD waits for its data, the FDIV result at the grant holds the last free writeback entry,
  // and the woken FDIV wants the divider only with the entry that the grant frees.
  task automatic turn_load_case(int a, int b);
    string what = $sformatf("dependent FDIV chain with FLOADs of thread %0d against independent FDIVs of thread %0d", a, b);
    int thread [2] = '{a, b};
    int bound = CHAIN_WINDOW / 2 - 1;
    int counts [2] = '{0, 0};
    int waiting [2];
    logic [3:0] head_code [2];
    int seen = 0;
    longint opening;
    string order = "";

    $display("turn_hold: %s", what);

    // Load the operands
    push_load(a, 2, 64'h3FF8_0000_0000_0000);
    push_load(a, 8, 64'h3FEF_EDCB_A987_6543);
    push_load(b, 11, 64'h4009_21FB_5444_2D18);
    push_load(b, 12, 64'h4005_BF0A_8B14_5769);
    wait_streams_done("turn_hold load chain setup", 500);

    // Delay the chain's load returns
    load_return_delay[a] = TURN_LOAD_DELAY;

    // Queue the divides, an FLOAD behind each of the chain, then the stores of the last results
    for (int step = 0; step < CHAIN_DIVIDES; step++) begin
      push_fp(a, OP_FDIV, 2, 2, 8, 0);
      push_load(a, 5, {32'h10AD_0000 + 32'(a), 32'(step)});
      push_fp(b, OP_FDIV, step % 2 == 0 ? 9 : 10, step % 2 == 0 ? 11 : 12, step % 2 == 0 ? 12 : 11, 0);
    end
    push_store(a, 2);
    push_store(a, 5);
    push_store(b, 9);
    push_store(b, 10);

    // Count the FDIVs that the op port takes once the queues are full. Each one refills the entry of an issue of the
    // same thread, and the chain's FLOAD issues just after its FDIV, so they come in the divider's order.
    opening = edge_count + CHAIN_SKIP * CHAIN_PERIOD;
    for (int i = 0; i < 2; i++) begin
      waiting[i] = streams.ops[thread[i]].size();
      head_code[i] = streams.ops[thread[i]][0].code;
    end
    while (seen < CHAIN_WINDOW) begin
      next_drive();
      if (edge_count > opening + CHAIN_PERIOD * (CHAIN_WINDOW + 2))
        fail($sformatf("turn_hold: %s: only %0d divides in %0d cycles", what, seen, edge_count - opening));
      for (int i = 0; i < 2; i++) begin
        int t = thread[i];

        if (edge_count > opening && streams.ops[t].size() < waiting[i] && head_code[i] == OP_FDIV) begin
          counts[i]++;
          order = {order, $sformatf(" %0d", t)};
          seen++;
        end
        waiting[i] = streams.ops[t].size();
        head_code[i] = (waiting[i] != 0) ? streams.ops[t][0].code : 4'd0;
      end
    end
    $display("turn_hold: divider order%s", order);
    $display("turn_hold: thread %0d got %0d and thread %0d got %0d of %0d divides (bound %0d each)",
             a, counts[0], b, counts[1], CHAIN_WINDOW, bound);
    if (counts[0] < bound || counts[1] < bound)
      fail($sformatf("R18: turn_hold: %s: thread %0d got %0d and thread %0d got %0d of %0d divides, each needs at least %0d (divider order%s)",
                     what, a, counts[0], b, counts[1], CHAIN_WINDOW, bound, order));

    // Finish the streams, which checks every result
    wait_streams_done("turn_hold load chain", CHAIN_PERIOD * 2 * CHAIN_DIVIDES);
    load_return_delay[a] = 0;
    $display("turn_hold: %s passed at edge %0d", what, edge_count);
  endtask

  // Load returns against the last writeback entry
  task automatic test_wbdepth();
    int trials = 0;

    for (int t = 0; t < THREADS; t++)
      prime_registers(t);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("wbdepth setup", 2000);
    for (int partner = 0; partner < 2; partner++)
      for (int count = 1; count <= 6; count++)
        for (int delay = 0; delay <= 8; delay++) begin
          int t = (trials * 3) % THREADS;
          longint loads_before = fload_taken[t];
          longint start = edge_count;

          if (partner != 0) begin
            filler_kind[t ^ 1] = FILL_FMA;
            filler_on = 1'b1;
          end
          load_hold[t] = 1'b1;
          push_load(t, 20, {16'hB0DE, 8'(count), 8'(delay), 32'(trials)});
          for (int index = 0; index < count; index++)
            push_fp(t, OP_FMADD, 21 + index, 1, 2, 24 + index);
          push_store(t, 20);
          for (int index = 0; index < count; index++)
            push_store(t, 21 + index);
          while (fload_taken[t] == loads_before)
            next_drive();
          wait_edges(delay);
          load_hold[t] = 1'b0;
          while (streams.ops[t].size() != 0 || store_expected[t].size() != 0) begin
            next_drive();
            if (edge_count - thread_last_store[t] > 400 && edge_count - start > 400)
              fail($sformatf("R2: thread %0d hung with %0d FMAs and the load return %0d cycles after the load:%s",
                             t, count, delay, stream_state()));
          end
          clear_fillers();
          wait_streams_done($sformatf("wbdepth trial %0d", trials), 400);
          trials++;
        end
    $display("wbdepth: %0d trials passed", trials);
  endtask

  // Dependent FMAs of thread 0 against load returns of thread 1 placed at every offset (R14)
  task automatic test_wakeup();
    longint worst = 0;

    for (int t = 0; t < THREADS; t++)
      prime_registers(t);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("wakeup setup", 2000);

    // Clear flags left by an earlier run
    for (int t = 0; t < THREADS; t++)
      write_register(flags_address(t), 32'h1F);
    op_priority_thread = 0;
    chain_thread = 0;

    for (int delay = 0; delay < WAKEUP_OFFSETS; delay++) begin
      longint start;
      longint returns_before;
      longint returns;
      longint interval;
      int pairs;

      push_load(0, 20, FP64_ZERO);
      wait_streams_done("wakeup chain setup", 2000);

      // Keep every queue full and return thread 1's loads only at the placed edges
      load_driver_on = 1'b0;
      load_valid = 1'b0;
      filler_kind[1] = FILL_FMA_LOAD;
      for (int t = 2; t < THREADS; t++)
        filler_kind[t] = FILL_FMA;
      filler_on = 1'b1;
      for (int step = 0; step < 32; step++)
        push_fp(0, OP_FMADD, 20, 1, 2, 20);
      push_store(0, 20);
      chain_ops.delete();
      chain_edges.delete();
      wakeup_return_edges.delete();
      wakeup_returns_placed = 0;
      wakeup_delay = delay;
      returns_before = thread_returns[1];
      log_chain = 1'b1;
      wakeup_on = 1'b1;
      start = edge_count;
      while (streams.ops[0].size() != 0) begin
        next_drive();
        if (edge_count - start > 2000)
          fail($sformatf("wakeup: the chain on thread 0 did not finish in 2000 cycles at return delay %0d", delay));
      end

      // Let the last placed return land before the load driver takes over again
      wakeup_on = 1'b0;
      log_chain = 1'b0;
      clear_fillers();
      wait_edges(2);
      returns = thread_returns[1] - returns_before;
      load_driver_on = 1'b1;
      if (returns != wakeup_returns_placed)
        fail($sformatf("wakeup: %0d load returns of thread 1 placed at delay %0d, %0d taken", wakeup_returns_placed, delay, returns));
      if (returns < 4)
        fail($sformatf("wakeup: only %0d load returns of thread 1 at delay %0d, too few to meet the chain's writebacks", returns, delay));

      // Store what each thread wrote and check its flags
      for (int t = 1; t < THREADS; t++)
        for (int r = 8; r < 20; r++)
          if (streams.known[t][r])
            push_store(t, r);
      for (int t = 0; t < THREADS; t++)
        push_check(t, 5'd0);
      wait_streams_done("wakeup results", 3000);

      interval = worst_dependent_interval(4, pairs);
      $display("wakeup: return delay %0d, %0d load returns of thread 1, worst interval %0d cycles over %0d pairs",
               delay, returns, interval, pairs);
      if (pairs < 24)
        fail($sformatf("wakeup: only %0d dependent FMA pairs on thread 0 at return delay %0d", pairs, delay));
      if (interval > worst)
        worst = interval;
    end
    $display("wakeup: worst interval %0d cycles over %0d offsets", worst, WAKEUP_OFFSETS);
    if (worst > 11)
      fail($sformatf("wakeup: dependent FMAs of thread 0 issued %0d cycles apart against load returns of thread 1, required at most 11", worst));
  endtask

  // Write one register of a thread last in its bank, through a load and a store of it
  task automatic write_bank_last(int t);
    push_load(t, 22, {32'h5EED_0000 + 32'(t), 32'(edge_count)});
    push_store(t, 22);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("bank order setup", 500);
  endtask

  // Meet an FMA result of one thread of a bank with a load return of the other, offset edges after the FMA is
  // taken. An FLOAD behind each result, to the same register, issues at that result's grant and raises load_ready,
  // so the two latencies show which result was written first.
  task automatic bank_meeting(int fma_thread, int loading_thread, longint offset,
                              output longint fma_latency, output longint load_latency);
    stream_op_t fma = make_op(fma_thread, OP_FMADD, 20, 1, 2, 3);
    stream_op_t fma_observer = make_op(fma_thread, OP_FLOAD, 20, 0, 0, 0);
    stream_op_t first_load = make_op(loading_thread, OP_FLOAD, 21, 0, 0, 0);
    stream_op_t load_observer = make_op(loading_thread, OP_FLOAD, 21, 0, 0, 0);
    longint fma_edge;
    longint return_edge;
    bit observer_taken = 1'b0;
    int waited = 0;

    if (offset < 1)
      fail("bench error: a bank meeting needs the load return after the FMA");
    fma_observer.data = {32'hB0B0_0000 + 32'(fma_thread), 32'(offset)};
    first_load.data = {32'hB1B1_0000 + 32'(loading_thread), 32'(offset)};
    load_observer.data = {32'hB2B2_0000 + 32'(loading_thread), 32'(offset)};
    stream_driver_on = 1'b0;
    load_driver_on = 1'b0;
    load_valid = 1'b0;

    // Park the load thread's first load without data, with its observer waiting behind it
    offer_direct(first_load, "bank order: first load");
    offer_direct(load_observer, "bank order: load observer");
    while (!load_ready[loading_thread]) begin
      next_drive();
      if (++waited > 100)
        fail($sformatf("bank order: the load of thread %0d did not issue", loading_thread));
    end
    wait_edges(4);

    // Take the FMA at a known edge, then its observer
    drive_op(fma, 1'b0);
    waited = 0;
    do begin
      next_drive();
      if (++waited > 100)
        fail($sformatf("bank order: the FMA of thread %0d was not taken", fma_thread));
    end while (!op_taken_now);
    fma_edge = edge_count;
    return_edge = fma_edge + offset;
    drive_op(fma_observer, 1'b0);

    // Return the load at its placed edge
    while (!(observer_taken && edge_count >= return_edge)) begin
      if (edge_count == return_edge - 1) begin
        load_valid = 1'b1;
        load_thread = 3'(loading_thread);
        load_data = first_load.data;
      end
      next_drive();
      if (op_valid && op_taken_now) begin
        observer_taken = 1'b1;
        idle_op();
      end
      if (edge_count == return_edge) begin
        if (!(load_valid && load_taken_now))
          fail($sformatf("bank order: the load return of thread %0d was not taken at its placed edge", loading_thread));
        load_valid = 1'b0;
      end
      if (edge_count > fma_edge + offset + 100)
        fail($sformatf("bank order: the observer FLOAD of thread %0d was not taken", fma_thread));
    end

    // Both observers issue at their grants
    waited = 0;
    while (!(load_ready_rise[fma_thread] > fma_edge && load_ready_rise[loading_thread] > return_edge)) begin
      next_drive();
      if (++waited > 200)
        fail($sformatf("bank order: the observer FLOADs of threads %0d and %0d did not issue", fma_thread, loading_thread));
    end
    fma_latency = load_ready_rise[fma_thread] - fma_edge;
    load_latency = load_ready_rise[loading_thread] - return_edge;

    // Return the observers' data and store both registers
    streams.value[fma_thread][20] = fma_observer.data;
    streams.known[fma_thread][20] = 1'b1;
    streams.value[loading_thread][21] = load_observer.data;
    streams.known[loading_thread][21] = 1'b1;
    push_store(fma_thread, 20);
    push_store(loading_thread, 21);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("bank order observers", 500);
  endtask

  // Latencies of each result alone, and the offset at which the two are written in one cycle
  task automatic bank_alone(int fma_thread, int loading_thread, output longint fma_alone, output longint load_alone,
                            output longint meet);
    bank_meeting(fma_thread, loading_thread, 40, fma_alone, load_alone);
    meet = fma_alone - load_alone;
    if (meet < 2)
      fail($sformatf("bank order: an FMA result of thread %0d took %0d edges to its observer and a load return of thread %0d took %0d, too few to place them",
                     fma_thread, fma_alone, loading_thread, load_alone));
  endtask

  // Check which of two results met at a bank was written first
  function automatic void check_bank_order(int fma_thread, int loading_thread, int first, string after,
                                           longint fma_alone, longint load_alone, longint fma_latency, longint load_latency);
    longint fma_expected = (first == fma_thread) ? fma_alone : fma_alone + 1;
    longint load_expected = (first == loading_thread) ? load_alone : load_alone + 1;
    int seen = (fma_latency > fma_alone) ? loading_thread : fma_thread;

    $display("bank order: bank %0d, result of thread %0d and load return of thread %0d in one cycle %s, thread %0d written first (latencies %0d and %0d, alone %0d and %0d)",
             fma_thread / 2, fma_thread, loading_thread, after, seen, fma_latency, load_latency, fma_alone, load_alone);
    if (fma_latency != fma_expected || load_latency != load_expected)
      fail($sformatf("bank order: bank %0d, result of thread %0d and load return of thread %0d in one cycle %s: thread %0d must be written first, seen latencies %0d and %0d, expected %0d and %0d",
                     fma_thread / 2, fma_thread, loading_thread, after, first, fma_latency, load_latency, fma_expected, load_expected));
  endfunction

  // Round-robin order of two results for one bank in one cycle
  task automatic test_bank_order();
    $display("bank order: two results for one bank in one cycle");
    for (int t = 0; t < THREADS; t++)
      prime_registers(t);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("bank order setup", 2000);

    for (int bank = 0; bank < THREADS / 2; bank++)
      for (int role = 0; role < 2; role++) begin
        int fma_thread = 2 * bank + role;
        int loading_thread = fma_thread ^ 1;
        longint fma_alone;
        longint load_alone;
        longint meet;
        longint fma_latency;
        longint load_latency;

        bank_alone(fma_thread, loading_thread, fma_alone, load_alone, meet);

        // One cycle apart, neither result waits
        for (longint offset = meet - 1; offset <= meet + 1; offset += 2) begin
          write_bank_last(loading_thread);
          bank_meeting(fma_thread, loading_thread, offset, fma_latency, load_latency);
          if (fma_latency != fma_alone || load_latency != load_alone)
            fail($sformatf("bank order: bank %0d, results of threads %0d and %0d one cycle apart: latencies %0d and %0d, expected %0d and %0d as alone",
                           bank, fma_thread, loading_thread, fma_latency, load_latency, fma_alone, load_alone));
        end

        // In one cycle, the thread not written at the latest write goes first
        for (int last = 2 * bank; last <= 2 * bank + 1; last++) begin
          write_bank_last(last);
          bank_meeting(fma_thread, loading_thread, meet, fma_latency, load_latency);
          check_bank_order(fma_thread, loading_thread, last ^ 1, $sformatf("after a write of thread %0d", last),
                           fma_alone, load_alone, fma_latency, load_latency);
        end
      end
  endtask

  // The even thread first after a core reset, whatever the bank wrote last before it
  task automatic test_bank_order_after_reset();
    longint fma_alone [THREADS / 2];
    longint load_alone [THREADS / 2];
    longint meet [THREADS / 2];
    longint fall;
    longint fma_latency;
    longint load_latency;

    $display("reset_core: bank order after a core reset");
    for (int t = 0; t < THREADS; t++)
      prime_registers(t);
    stream_driver_on = 1'b1;
    load_driver_on = 1'b1;
    wait_streams_done("bank order setup", 2000);

    // The FMA is on the even thread in banks 0 and 2 and on the odd thread in banks 1 and 3
    for (int bank = 0; bank < THREADS / 2; bank++) begin
      int fma_thread = 2 * bank + bank % 2;
      bank_alone(fma_thread, fma_thread ^ 1, fma_alone[bank], load_alone[bank], meet[bank]);
      write_bank_last(2 * bank);
    end

    // Reset the core alone with every port idle
    wait_streams_done("bank order before the reset", 500);
    stream_driver_on = 1'b0;
    load_driver_on = 1'b0;
    load_valid = 1'b0;
    idle_op();
    wait_edges(4);
    drop_core_reset(1'b0, fall);
    wait_until_edge(fall + 9);
    rst_n = 1'b1;
    wait_ready_all("bank order after the core reset");

    // The FMA reads registers that the reset left undefined, and only the observers' values are stored
    for (int bank = 0; bank < THREADS / 2; bank++) begin
      int fma_thread = 2 * bank + bank % 2;
      bank_meeting(fma_thread, fma_thread ^ 1, meet[bank], fma_latency, load_latency);
      check_bank_order(fma_thread, fma_thread ^ 1, 2 * bank, "as the first writes after a core reset",
                       fma_alone[bank], load_alone[bank], fma_latency, load_latency);
    end
    for (int t = 0; t < THREADS; t++)
      write_register(flags_address(t), 32'h1F);
    expect_register(ADDR_ERROR_STATUS, 32'h0, "ERROR_STATUS after the bank order phase");
  endtask

  // One process for each run, which keeps each compiled process small
  initial begin
    wait (run_started);
    if (test_name == "fma64") begin
      test_case_file("fma_fp64.hex");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fma32") begin
      test_case_file("fma_fp32.hex");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "divsqrt") begin
      test_case_file("div_sqrt.hex");
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "idiv") begin
      test_idiv();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mix") begin
      test_mix();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "depchain") begin
      test_depchain();
      test_wakeup();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "regs") begin
      test_regs_bus();
      regs_phase = 1;
    end
  end

  initial begin
    wait (regs_phase == 1);
    test_regs_flags();
    regs_phase = 2;
  end

  initial begin
    wait (regs_phase == 2);
    test_regs_errors();
    regs_phase = 3;
  end

  initial begin
    wait (regs_phase == 3);
    test_regs_enables();
    regs_phase = 4;
  end

  initial begin
    wait (regs_phase == 4);
    $display("regs: clear races");
    race_flags();
    regs_phase = 5;
  end

  initial begin
    wait (regs_phase == 5);
    race_error_status();
    expect_register(ADDR_THREAD_ENABLE, 32'hFF, "THREAD_ENABLE at the end");
    run_finished = 1'b1;
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core(1'b0);
      test_reset_core(1'b1);
      reset_core_phase = 1;
    end
  end

  initial begin
    wait (reset_core_phase == 1);
    test_reset_core_pipeline();
    reset_core_phase = 2;
  end

  initial begin
    wait (reset_core_phase == 2);
    test_bank_order_after_reset();
    run_finished = 1'b1;
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_bus") begin
      test_reset_bus(1'b0);
      test_reset_bus(1'b1);
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fairness") begin
      test_fairness();
      test_turn_hold();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "turn_hold") begin
      test_turn_hold();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wbdepth") begin
      test_wbdepth();
      test_bank_order();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "wakeup") begin
      test_wakeup();
      run_finished = 1'b1;
    end
  end

  // Run selection
  initial begin
    for (int t = 0; t < THREADS; t++) begin
      loads_outstanding[t] = 0;
      load_hold[t] = 1'b0;
      load_return_delay[t] = 0;
      filler_kind[t] = FILL_NONE;
      filler_count[t] = 0;
      thread_stores[t] = 0;
      thread_last_store[t] = 0;
      thread_idiv[t] = 0;
      fload_taken[t] = 0;
      thread_returns[t] = 0;
      load_ready_rise[t] = 0;
    end
    streams.forget();
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "fairness": edge_limit = 60000;
      "workload", "fma64", "fma32", "divsqrt", "mix": edge_limit = 200000;
      default: edge_limit = 60000;
    endcase
    $display("jelep_fpu_tb: run %s, clk period %0.3f ns", test_name, period_ns);

    // Reset both domains
    #(0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_edges(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready_all("after the first reset");
    wait_edges(8);
    $display("jelep_fpu_tb: out of reset at edge %0d", edge_count);

    if (!(test_name inside {"fma64", "fma32", "divsqrt", "idiv", "mix", "workload", "depchain", "regs",
                            "reset_core", "reset_bus", "fairness", "wbdepth", "wakeup", "turn_hold"}))
      fail($sformatf("unknown run '%s', give +test=NAME", test_name));
    run_started = 1'b1;
    wait (run_finished);

    // Drain and stay quiet
    wait_streams_done({test_name, " drain"}, 5000);
    stream_driver_on = 1'b0;
    load_driver_on = 1'b0;
    idle_op();
    load_valid = 1'b0;
    wait_edges(50);
    if (!streams_done() || aw_held != 0 || w_held != 0 || writes_owed != 0 || reads_owed != 0)
      fail({"results or responses still owed at the end:", stream_state()});
    if (!failed) begin
      $display("jelep_fpu_tb: run %s done at edge %0d, %0d operations (%0d illegal), %0d load returns, %0d stores, %0d integer results, %0d flag checks",
               test_name, edge_count, ops_taken, illegal_taken, loads_returned, stores_seen, idiv_seen, flag_checks_done);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
