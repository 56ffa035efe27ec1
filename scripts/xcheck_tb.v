// Unknown-state harness
`timescale 1ns / 1ps

module xcheck_tb;

  localparam integer RESET_CYCLES = 8;
  localparam integer CLOSE_CYCLES = 5;
  localparam integer IDLE_CYCLES = 20;
  localparam integer TAIL_CYCLES = 40;
  localparam integer TIMEOUT_CYCLES = 2000;
  localparam integer OPERATIONS = 5;

  localparam [63:0] ONE = 64'h3FF0000000000000;
  localparam [63:0] TWO = 64'h4000000000000000;
  localparam [63:0] THREE = 64'h4008000000000000;
  localparam [31:0] ID_VALUE = 32'h4A465055;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;
  reg axi_clk_en = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  reg op_valid = 1'b0;
  reg [2:0] op_thread = 3'd0;
  reg [3:0] op_code = 4'd0;
  reg op_fmt = 1'b0;
  reg [2:0] op_rm = 3'd0;
  reg [4:0] op_rd = 5'd0;
  reg [4:0] op_rs1 = 5'd0;
  reg [4:0] op_rs2 = 5'd0;
  reg [4:0] op_rs3 = 5'd0;
  reg [63:0] op_int_a = 64'd0;
  reg [63:0] op_int_b = 64'd0;
  wire [7:0] op_ready;

  reg load_valid = 1'b0;
  reg [2:0] load_thread = 3'd0;
  reg [63:0] load_data = 64'd0;
  wire [7:0] load_ready;

  wire store_valid;
  wire [2:0] store_thread;
  wire [63:0] store_data;
  reg store_ready = 1'b1;

  wire idiv_valid;
  wire [2:0] idiv_thread;
  wire [4:0] idiv_rd;
  wire [63:0] idiv_data;

  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'd0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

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

  // Operations of thread 0: two loads, an FMADD, a store of its result and a DIVU
  reg [3:0] codes [0:OPERATIONS-1];
  reg [4:0] destinations [0:OPERATIONS-1];
  reg [4:0] sources [0:OPERATIONS-1][0:2];

  integer operation;
  integer source;

  initial begin
    for (operation = 0; operation < OPERATIONS; operation = operation + 1) begin
      destinations[operation] = 5'd0;
      for (source = 0; source < 3; source = source + 1)
        sources[operation][source] = 5'd0;
    end
    codes[0] = 4'd13;
    destinations[0] = 5'd1;
    codes[1] = 4'd13;
    destinations[1] = 5'd2;
    codes[2] = 4'd0;
    destinations[2] = 5'd3;
    sources[2][0] = 5'd1;
    sources[2][1] = 5'd2;
    sources[2][2] = 5'd1;
    codes[3] = 4'd14;
    sources[3][1] = 5'd3;
    codes[4] = 4'd10;
    destinations[4] = 5'd7;
  end

  integer cycle = 0;
  integer checking = 0;
  integer traffic = 0;
  integer taken = 0;
  integer loads_returned = 0;
  integer stores_seen = 0;
  integer divides_seen = 0;
  integer bus_step = 0;
  integer checked = 0;
  reg address_taken = 1'b0;
  reg data_taken = 1'b0;
  reg read_taken = 1'b0;
  reg bus_edge = 1'b0;

  // Stop at the first failure
  task fail(input [8*80-1:0] message);
    begin
      $display("xcheck: FAIL, %0s at %0.1f ns (cycle %0d)", message, $realtime, cycle);
      $fatal(1);
    end
  endtask

  // Check that an output has no X or Z bit
  task known(input [8*16-1:0] name, input [63:0] value);
    begin
      if ((^value) === 1'bx) begin
        $display("xcheck: FAIL, %0s is %h at %0.1f ns (cycle %0d)", name, value, $realtime, cycle);
        $fatal(1);
      end
    end
  endtask

  // Check every control output and the data that goes with a high valid
  task check_outputs;
    begin
      checked = checked + 1;
      known("op_ready", op_ready);
      known("load_ready", load_ready);
      known("store_valid", store_valid);
      known("idiv_valid", idiv_valid);
      known("s_axi_awready", s_axi_awready);
      known("s_axi_wready", s_axi_wready);
      known("s_axi_bvalid", s_axi_bvalid);
      known("s_axi_arready", s_axi_arready);
      known("s_axi_rvalid", s_axi_rvalid);
      known("scan_out", scan_out);
      if (store_valid) begin
        known("store_thread", store_thread);
        known("store_data", store_data);
      end
      if (idiv_valid) begin
        known("idiv_thread", idiv_thread);
        known("idiv_rd", idiv_rd);
        known("idiv_data", idiv_data);
      end
      if (s_axi_bvalid)
        known("s_axi_bresp", s_axi_bresp);
      if (s_axi_rvalid) begin
        known("s_axi_rdata", s_axi_rdata);
        known("s_axi_rresp", s_axi_rresp);
      end
    end
  endtask

  // Record the transfers of the coming edge
  task sample;
    begin
      bus_edge = axi_clk_en;
      if (op_valid && op_ready[op_thread]) begin
        $display("xcheck: operation %0d (code %0d) taken at cycle %0d", taken, op_code, cycle);
        taken = taken + 1;
      end
      if (load_valid && load_ready[load_thread])
        loads_returned = loads_returned + 1;
      if (store_valid && store_ready) begin
        if (store_thread !== 3'd0 || store_data !== THREE)
          fail("store of thread 0 is not 3.0");
        $display("xcheck: store %h seen at cycle %0d", store_data, cycle);
        stores_seen = stores_seen + 1;
      end
      if (idiv_valid) begin
        if (idiv_thread !== 3'd0 || idiv_rd !== 5'd7 || idiv_data !== 64'd14)
          fail("DIVU 100 / 7 did not return 14 to thread 0, register 7");
        $display("xcheck: DIVU result %0d seen at cycle %0d", idiv_data, cycle);
        divides_seen = divides_seen + 1;
      end
      if (bus_edge) begin
        if (s_axi_awvalid && s_axi_awready)
          address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_taken = 1'b1;
        if (s_axi_arvalid && s_axi_arready)
          read_taken = 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          if (s_axi_bresp !== 2'b00)
            fail("write of THREAD_ENABLE did not return OKAY");
          $display("xcheck: write of THREAD_ENABLE done at cycle %0d", cycle);
          bus_step = bus_step + 1;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          if (bus_step == 1 && (s_axi_rdata !== ID_VALUE || s_axi_rresp !== 2'b00))
            fail("read of ID did not return 0x4A465055");
          if (bus_step == 2 && (s_axi_rdata !== 32'd0 || s_axi_rresp !== 2'b00))
            fail("read of FLAGS 0 did not return 0");
          $display("xcheck: read %h done at cycle %0d", s_axi_rdata, cycle);
          read_taken = 1'b0;
          bus_step = bus_step + 1;
        end
      end
    end
  endtask

  // Drive the inputs after the edge
  task drive;
    begin
      axi_clk_en = !axi_clk_en;
      op_valid = traffic && taken < OPERATIONS;
      op_code = 4'd0;
      op_fmt = 1'b1;
      op_rd = 5'd0;
      op_rs1 = 5'd0;
      op_rs2 = 5'd0;
      op_rs3 = 5'd0;
      op_int_a = 64'd0;
      op_int_b = 64'd0;
      if (op_valid) begin
        op_code = codes[taken];
        op_rd = destinations[taken];
        op_rs1 = sources[taken][0];
        op_rs2 = sources[taken][1];
        op_rs3 = sources[taken][2];
        if (op_code == 4'd10) begin
          op_int_a = 64'd100;
          op_int_b = 64'd7;
        end
      end
      load_valid = loads_returned < 2 && taken > loads_returned;
      load_data = loads_returned == 0 ? ONE : TWO;
      if (bus_edge) begin
        address_taken = address_taken && bus_step == 0;
        data_taken = data_taken && bus_step == 0;
        s_axi_awvalid = traffic && bus_step == 0 && !address_taken;
        s_axi_awaddr = 12'h004;
        s_axi_wvalid = traffic && bus_step == 0 && !data_taken;
        s_axi_wdata = 32'h000000FF;
        s_axi_wstrb = 4'hF;
        s_axi_arvalid = !read_taken && ((bus_step == 1 && traffic) || (bus_step == 2 && stores_seen == 1));
        s_axi_araddr = bus_step == 1 ? 12'h000 : 12'h020;
      end
    end
  endtask

  initial begin
    $display("xcheck: resets low for %0d cycles with clk and axi_clk_en running", RESET_CYCLES);
    forever begin
      #2.5;
      if (cycle == 1) begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
      end

      // Judge the outputs once the synchronized resets have closed every port
      if (cycle == 1 + CLOSE_CYCLES) begin
        checking = 1;
        $display("xcheck: checking outputs from cycle %0d", cycle);
      end
      if (cycle == 1 + RESET_CYCLES) begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("xcheck: resets released at cycle %0d", cycle);
      end
      if (cycle == 1 + RESET_CYCLES + IDLE_CYCLES) begin
        traffic = 1;
        $display("xcheck: operations and register-bus accesses from cycle %0d", cycle);
      end
      drive;
      #2.5;
      clk = 1'b0;
      #2.5;

      // Require unknown readies before the first reset, which shows that the registers start at X
      if (cycle == 0) begin
        $display("xcheck: before reset op_ready is %b", op_ready);
        if ((^op_ready) !== 1'bx)
          fail("op_ready is known before reset, so the simulation does not start at X");
      end

      if (checking)
        check_outputs;
      sample;
      #2.5;
      clk = 1'b1;
      cycle = cycle + 1;
    end
  end

  // End the run
  initial begin
    wait (taken == OPERATIONS && loads_returned == 2 && stores_seen == 1 && divides_seen == 1 && bus_step == 3);
    $display("xcheck: all operations and accesses done at cycle %0d", cycle);
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("xcheck: PASS, no unknown control output in %0d cycles from the closing of the ports", checked);
    $finish;
  end

  initial begin
    #(10.0 * TIMEOUT_CYCLES);
    $display("xcheck: FAIL, timeout at cycle %0d: %0d of %0d operations taken, %0d loads returned, %0d stores, %0d divides, bus step %0d",
             cycle, taken, OPERATIONS, loads_returned, stores_seen, divides_seen, bus_step);
    $fatal(1);
  end

endmodule
