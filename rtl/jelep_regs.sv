// Register bus slave
module jelep_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst,
  input  logic        axi_rst,
  input  logic        core_rst_axi,
  input  logic        axi_clk_en,
  input  logic [39:0] flag_set,
  input  logic        illegal_valid,
  input  logic [2:0]  illegal_thread,
  output logic [7:0]  thread_enable,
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

  localparam logic [31:0] ID_VALUE = 32'h4A465055;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_THREAD_ENABLE = 10'h001;
  localparam logic [9:0] WORD_ERROR_STATUS = 10'h002;
  localparam logic [6:0] FLAGS_PAGE = 7'h01;

  logic write_address_held;
  logic write_data_held;
  logic write_response_valid;
  logic read_response_valid;

  // Close the bus while the core registers are in reset. Both reset inputs
  // change at axi_clk edges only, so the state machine and the bus master
  // see every handshake alike. The core reset arrives as its own axi_clk
  // register, because the core-clock copy changes mid bus cycle.
  assign s_axi_awready = ~write_address_held & ~write_response_valid & ~axi_rst & ~core_rst_axi;
  assign s_axi_wready = ~write_data_held & ~write_response_valid & ~axi_rst & ~core_rst_axi;
  assign s_axi_bvalid = write_response_valid & ~axi_rst;
  assign s_axi_arready = ~read_response_valid & ~axi_rst & ~core_rst_axi;
  assign s_axi_rvalid = read_response_valid & ~axi_rst;

  logic address_fire;
  logic data_fire;
  logic write_fire;
  logic read_fire;

  assign address_fire = s_axi_awvalid & s_axi_awready;
  assign data_fire = s_axi_wvalid & s_axi_wready;
  assign write_fire = (write_address_held | address_fire) & (write_data_held | data_fire);
  assign read_fire = s_axi_arvalid & s_axi_arready;

  // Hold a write address or data that arrives alone
  logic [11:2] write_address;
  logic [7:0]  write_data;
  logic        write_strobe;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= (write_address_held | address_fire) & ~write_fire;
      write_data_held <= (write_data_held | data_fire) & ~write_fire;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_fire) begin
      write_address <= s_axi_awaddr[11:2];
    end
    if (data_fire) begin
      write_data <= s_axi_wdata[7:0];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // Select held or incoming write fields
  logic [11:2] write_word;
  logic [7:0]  write_byte;
  logic        write_byte_enable;

  assign write_word = write_address_held ? write_address : s_axi_awaddr[11:2];
  assign write_byte = write_data_held ? write_data : s_axi_wdata[7:0];
  assign write_byte_enable = write_data_held ? write_strobe : s_axi_wstrb[0];

  // Decode the write address
  logic write_is_thread_enable;
  logic write_is_error_status;
  logic write_is_flags;
  logic write_mapped;
  logic write_apply;

  assign write_is_thread_enable = write_word == WORD_THREAD_ENABLE;
  assign write_is_error_status = write_word == WORD_ERROR_STATUS;
  assign write_is_flags = write_word[11:5] == FLAGS_PAGE;
  assign write_mapped = (write_word == WORD_ID) | write_is_thread_enable | write_is_error_status | write_is_flags;
  assign write_apply = write_fire & write_byte_enable;

  // Write response
  logic write_error;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      write_response_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_fire) begin
      write_response_valid <= 1'b1;
      write_error <= ~write_mapped;
    end else if (s_axi_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // Thread enables
  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      thread_enable <= 8'hFF;
    end else if (write_apply & write_is_thread_enable) begin
      thread_enable <= write_byte;
    end
  end

  // Register the clears for the core domain
  logic       clear_flags;
  logic       clear_error;
  logic [2:0] clear_thread;
  logic [4:0] clear_bits;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      clear_flags <= 1'b0;
      clear_error <= 1'b0;
    end else begin
      clear_flags <= write_apply & write_is_flags;
      clear_error <= write_apply & write_is_error_status & write_byte[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    clear_thread <= write_word[4:2];
    clear_bits <= write_byte[4:0];
  end

  // Read the addressed register
  logic [39:0] flags;
  logic        error_illegal;
  logic [2:0]  error_thread;
  logic [11:2] read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_word = s_axi_araddr[11:2];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == WORD_THREAD_ENABLE) begin
      read_value[7:0] = thread_enable;
    end else if (read_word == WORD_ERROR_STATUS) begin
      read_value[3:0] = {error_thread, error_illegal};
    end else if (read_word[11:5] == FLAGS_PAGE) begin
      read_value[4:0] = flags[5*read_word[4:2] +: 5];
    end else begin
      read_mapped = 1'b0;
    end
  end

  // Read response
  logic        read_error;
  logic [31:0] read_data;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      read_response_valid <= 1'b0;
      read_error <= 1'b0;
    end else if (read_fire) begin
      read_response_valid <= 1'b1;
      read_error <= ~read_mapped;
    end else if (s_axi_rready) begin
      read_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_fire) begin
      read_data <= read_value;
    end
  end

  assign s_axi_rdata = read_data;
  assign s_axi_rresp = {read_error, 1'b0};

  // Mark the first core cycle of each bus cycle
  logic first_core_cycle;

  always_ff @(posedge clk) begin
    first_core_cycle <= axi_clk_en;
  end

  // Apply clears in the first core cycle only. A set in that cycle wins, and a
  // set in the second cycle follows the clear, so no event is lost.
  logic [39:0] flags_clear_now;
  logic        error_clear_now;

  always_comb begin
    flags_clear_now = '0;
    for (int thread = 0; thread < 8; thread++) begin
      if (clear_flags & first_core_cycle & (clear_thread == thread[2:0])) begin
        flags_clear_now[5*thread +: 5] = clear_bits;
      end
    end
  end

  assign error_clear_now = clear_error & first_core_cycle;

  // Sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear_now) | flag_set;
    end
  end

  // Error status
  logic error_capture;

  assign error_capture = illegal_valid & (~error_illegal | error_clear_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_illegal <= 1'b0;
      error_thread <= 3'd0;
    end else begin
      error_illegal <= (error_illegal & ~error_clear_now) | illegal_valid;
      if (error_capture) begin
        error_thread <= illegal_thread;
      end else if (error_clear_now) begin
        error_thread <= 3'd0;
      end
    end
  end

endmodule
