// Jelep-FPU top level
module jelep_fpu
  import jelep_pkg::*;
#(
  parameter int WB_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        axi_clk_en,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        op_valid,
  input  logic [2:0]  op_thread,
  input  logic [3:0]  op_code,
  input  logic        op_fmt,
  input  logic [2:0]  op_rm,
  input  logic [4:0]  op_rd,
  input  logic [4:0]  op_rs1,
  input  logic [4:0]  op_rs2,
  input  logic [4:0]  op_rs3,
  input  logic [63:0] op_int_a,
  input  logic [63:0] op_int_b,
  output logic [7:0]  op_ready,

  input  logic        load_valid,
  input  logic [2:0]  load_thread,
  input  logic [63:0] load_data,
  output logic [7:0]  load_ready,

  output logic        store_valid,
  output logic [2:0]  store_thread,
  output logic [63:0] store_data,
  input  logic        store_ready,

  output logic        idiv_valid,
  output logic [2:0]  idiv_thread,
  output logic [4:0]  idiv_rd,
  output logic [63:0] idiv_data,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  logic core_reset_request;
  logic core_run_delayed;
  logic core_run;
  logic bus_core_run;
  logic rst;
  logic axi_clk;
  logic axi_rst;
  logic core_rst_axi;

  // Tie scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  jelep_clock_gate u_axi_clock_gate (
    .clk        (clk),
    .enable     (axi_clk_en),
    .test_enable(scan_en),
    .gated_clk  (axi_clk)
  );

  jelep_reset_sync u_core_reset (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_reset(core_reset_request)
  );

  jelep_reset_sync u_bus_reset (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .in_reset(axi_rst)
  );

  // Delay the core reset by two cycles behind the bus's view of it. The bus
  // view changes at the next axi_clk edge, one or two core cycles after the
  // request, so the bus closes before the core registers reset and opens only
  // after they leave reset. The chain is held active low, so that a flop that
  // starts at 0 reads as in reset.
  always_ff @(posedge clk) begin
    core_run_delayed <= ~core_reset_request;
    core_run <= core_run_delayed;
  end

  assign rst = ~core_run;

  always_ff @(posedge axi_clk) begin
    bus_core_run <= ~core_reset_request;
  end

  assign core_rst_axi = ~bus_core_run;

  // Op port
  op_t push_op;
  logic op_accept;
  logic op_illegal;
  logic illegal_valid;
  logic [2:0] illegal_thread;

  assign push_op = '{code: op_code, fmt: op_fmt, rm: op_rm, rd: op_rd, rs1: op_rs1, rs2: op_rs2, rs3: op_rs3};
  assign op_accept = op_valid && op_ready[op_thread];
  assign op_illegal = is_illegal(op_code, op_rm);

  // Record an illegal op and drop it
  always_ff @(posedge clk) begin
    if (rst)
      illegal_valid <= 1'b0;
    else
      illegal_valid <= op_accept && op_illegal;
  end

  always_ff @(posedge clk) begin
    illegal_thread <= op_thread;
  end

  // Op queues
  logic [THREADS-1:0] issue;
  logic [THREADS-1:0] slot_free_next;
  logic [THREADS-1:0] head_valid;
  op_t [THREADS-1:0] head;
  op_class_t [THREADS-1:0] head_class;
  logic [THREADS-1:0][REGISTERS-1:0] head_need;
  logic [THREADS-1:0][REGISTERS-1:0] head_dest;
  logic [THREADS-1:0][4:0] head_rd;
  logic [THREADS-1:0] head_fma;
  logic [THREADS-1:0] head_fdiv;
  logic [THREADS-1:0] head_load;
  logic [THREADS-1:0] head_store;

  for (genvar t = 0; t < THREADS; t++) begin : thread
    jelep_op_queue u_op_queue (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (op_accept && !op_illegal && op_thread == 3'(t)),
      .push_op       (push_op),
      .pop           (issue[t]),
      .slot_free_next(slot_free_next[t]),
      .op_ready      (op_ready[t]),
      .head_valid    (head_valid[t]),
      .head          (head[t]),
      .head_class    (head_class[t]),
      .head_need     (head_need[t]),
      .head_dest     (head_dest[t])
    );

    assign head_rd[t] = head[t].rd;
    assign head_fma[t] = head_class[t].fma;
    assign head_fdiv[t] = head_class[t].fdiv;
    assign head_load[t] = head_class[t].load;
    assign head_store[t] = head_class[t].store;
  end

  // Integer operand slots
  logic read_valid;
  logic [2:0] read_thread;
  op_t read_op;
  op_class_t read_class;
  logic [THREADS-1:0] slot_select;
  logic [63:0] slot_a;
  logic [63:0] slot_b;

  jelep_int_slot u_int_slot (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write         (op_accept && !op_illegal && class_of(op_code).idiv),
    .write_thread  (op_thread),
    .write_a       (op_int_a),
    .write_b       (op_int_b),
    .release_valid (read_valid && read_class.idiv),
    .release_thread(read_thread),
    .read_select   (slot_select),
    .read_a        (slot_a),
    .read_b        (slot_b),
    .free_next     (slot_free_next)
  );

  // Scoreboard and select
  logic [THREADS-1:0] bus_thread_enable;
  logic [THREADS-1:0] thread_enable;
  logic [THREADS-1:0] grant;
  logic [THREADS-1:0][REGISTERS-1:0] wb_dest;
  logic [THREADS-1:0] entry_ok;
  logic [THREADS-1:0] entry_ok_now;
  logic [THREADS-1:0] load_ok;
  logic store_credit;
  logic div_idle;
  logic div_out_valid;
  logic div_out_ready;

  // Copy the thread enables into the core domain
  // The bus register launches on an axi_clk edge, so a direct feed would add
  // its clock-to-output and wire to the single-cycle select loop.
  always_ff @(posedge clk) begin
    thread_enable <= bus_thread_enable;
  end

  jelep_select u_select (
    .clk          (clk),
    .rst          (rst),
    .head_valid   (head_valid),
    .head         (head),
    .head_class   (head_class),
    .head_need    (head_need),
    .head_dest    (head_dest),
    .thread_enable(thread_enable),
    .grant        (grant),
    .wb_dest      (wb_dest),
    .entry_ok     (entry_ok),
    .entry_ok_now (entry_ok_now),
    .load_ok      (load_ok),
    .store_credit (store_credit),
    .div_idle     (div_idle),
    .div_done     (div_out_valid && div_out_ready),
    .issue        (issue),
    .read_valid   (read_valid),
    .read_thread  (read_thread),
    .read_op      (read_op),
    .read_class   (read_class)
  );

  // Register file
  logic [THREADS-1:0][4:0] wb_head_dest;
  logic [THREADS-1:0][63:0] wb_head_data;
  logic [BANKS-1:0][COPIES-1:0][63:0] read_data;

  jelep_regfile u_regfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_valid (read_valid),
    .read_thread(read_thread),
    .read_op    (read_op),
    .read_class (read_class),
    .grant      (grant),
    .head_dest  (wb_head_dest),
    .head_data  (wb_head_data),
    .read_data  (read_data)
  );

  // Operand stage
  logic fma_in_valid;
  logic div_in_valid;
  logic [2:0] exec_op;
  logic exec_fmt;
  logic [2:0] exec_rm;
  logic [7:0] exec_tag;
  logic [63:0] exec_a;
  logic [63:0] exec_b;
  logic [63:0] exec_c;
  logic store_write;
  logic [2:0] store_write_thread;
  logic [63:0] store_write_data;

  jelep_operand u_operand (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_thread (read_thread),
    .read_op     (read_op),
    .read_class  (read_class),
    .read_data   (read_data),
    .slot_select (slot_select),
    .slot_a      (slot_a),
    .slot_b      (slot_b),
    .fma_valid   (fma_in_valid),
    .div_valid   (div_in_valid),
    .exec_op     (exec_op),
    .exec_fmt    (exec_fmt),
    .exec_rm     (exec_rm),
    .exec_tag    (exec_tag),
    .exec_a      (exec_a),
    .exec_b      (exec_b),
    .exec_c      (exec_c),
    .store_write (store_write),
    .store_thread(store_write_thread),
    .store_data  (store_write_data)
  );

  // Execution units
  logic fma_out_valid;
  logic [63:0] fma_out_result;
  logic [4:0] fma_out_flags;
  logic [7:0] fma_out_tag;
  logic div_out_int;
  logic [63:0] div_out_result;
  logic [4:0] div_out_flags;
  logic [7:0] div_out_tag;

  jelep_fma u_fma (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (fma_in_valid),
    .in_op     (exec_op),
    .in_fmt    (exec_fmt),
    .in_rm     (exec_rm),
    .in_a      (exec_a),
    .in_b      (exec_b),
    .in_c      (exec_c),
    .in_tag    (exec_tag),
    .out_valid (fma_out_valid),
    .out_result(fma_out_result),
    .out_flags (fma_out_flags),
    .out_tag   (fma_out_tag)
  );

  jelep_div u_div (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (div_in_valid),
    .in_op     (exec_op),
    .in_fmt    (exec_fmt),
    .in_rm     (exec_rm),
    .in_a      (exec_a),
    .in_b      (exec_b),
    .in_tag    (exec_tag),
    .idle      (div_idle),
    .out_valid (div_out_valid),
    .out_int   (div_out_int),
    .out_result(div_out_result),
    .out_flags (div_out_flags),
    .out_tag   (div_out_tag),
    .out_ready (div_out_ready)
  );

  // Writeback queues
  logic [THREADS-1:0] load_claim;
  logic load_write;
  logic [2:0] load_write_thread;
  logic [4:0] load_dest;
  logic [63:0] load_write_data;
  logic [THREADS-1:0] room_next;
  logic [5*THREADS-1:0] flag_set;

  jelep_writeback #(
    .WB_DEPTH(WB_DEPTH)
  ) u_writeback (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .reserve    (issue & (head_fma | head_fdiv)),
    .fma_valid  (fma_out_valid),
    .fma_tag    (fma_out_tag),
    .fma_result (fma_out_result),
    .fma_flags  (fma_out_flags),
    .div_valid  (div_out_valid),
    .div_int    (div_out_int),
    .div_tag    (div_out_tag),
    .div_result (div_out_result),
    .div_flags  (div_out_flags),
    .div_ready  (div_out_ready),
    .load_claim (load_claim),
    .load_write (load_write),
    .load_thread(load_write_thread),
    .load_dest  (load_dest),
    .load_data  (load_write_data),
    .load_ready (load_ready),
    .grant      (grant),
    .wb_dest    (wb_dest),
    .entry_ok   (entry_ok),
    .room_next  (room_next),
    .entry_ok_now(entry_ok_now),
    .head_dest  (wb_head_dest),
    .head_data  (wb_head_data),
    .flag_set   (flag_set)
  );

  // Loads, stores and integer results
  jelep_load_list u_load_list (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_load       (issue & head_load),
    .head_rd          (head_rd),
    .room_next        (room_next),
    .load_valid       (load_valid),
    .load_thread      (load_thread),
    .load_data        (load_data),
    .load_ready       (load_ready),
    .load_ok          (load_ok),
    .load_claim       (load_claim),
    .load_write       (load_write),
    .load_write_thread(load_write_thread),
    .load_dest        (load_dest),
    .load_write_data  (load_write_data)
  );

  jelep_store_fifo u_store_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .issue       ((issue & head_store) != '0),
    .write       (store_write),
    .write_thread(store_write_thread),
    .write_data  (store_write_data),
    .credit      (store_credit),
    .store_valid (store_valid),
    .store_thread(store_thread),
    .store_data  (store_data),
    .store_ready (store_ready)
  );

  jelep_idiv_result u_idiv_result (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .result_valid(div_out_valid && div_out_int),
    .result_tag  (div_out_tag),
    .result_data (div_out_result),
    .idiv_valid  (idiv_valid),
    .idiv_thread (idiv_thread),
    .idiv_rd     (idiv_rd),
    .idiv_data   (idiv_data)
  );

  // Register bus
  jelep_regs u_regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst           (rst),
    .axi_rst       (axi_rst),
    .core_rst_axi  (core_rst_axi),
    .axi_clk_en    (axi_clk_en),
    .flag_set      (flag_set),
    .illegal_valid (illegal_valid),
    .illegal_thread(illegal_thread),
    .thread_enable (bus_thread_enable),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

endmodule
