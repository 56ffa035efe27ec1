// Jelep-FPU writeback queue of one thread
module jelep_wb_queue
  import jelep_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 reserve,
  input  logic                 fma_write,
  input  logic [4:0]           fma_dest,
  input  logic [63:0]          fma_result,
  input  logic [4:0]           fma_flags,
  input  logic                 div_write,
  input  logic [4:0]           div_dest,
  input  logic [63:0]          div_result,
  input  logic [4:0]           div_flags,
  input  logic                 load_claim,
  input  logic                 load_write,
  input  logic [4:0]           load_dest,
  input  logic [63:0]          load_data,
  input  logic                 grant,
  input  logic                 load_ready,
  output logic                 head_valid,
  output logic [REGISTERS-1:0] head_mask,
  output logic [4:0]           head_dest,
  output logic                 entry_ok_now,
  output logic [63:0]          head_data,
  output logic [4:0]           head_flags,
  output logic                 entry_ok,
  output logic                 room_next
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SUM_BITS = COUNT_BITS + 2;

  typedef struct packed {
    logic [63:0] data;
    logic [4:0] dest;
    logic [4:0] flags;
  } result_t;

  result_t [DEPTH-1:0] entry;
  result_t [DEPTH-1:0] entry_next;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][4:0] dest_next;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] load_select;
  logic [DEPTH-1:0] head_select_next;
  logic [4:0] head_dest_next;
  logic [COUNT_BITS-1:0] occupied;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] occupied_next;
  logic [SUM_BITS-1:0] claims;
  logic [SUM_BITS-1:0] claims_next;
  logic exec_write;

  function automatic logic [DEPTH-1:0] step(input logic [DEPTH-1:0] select);
    return {select[DEPTH-2:0], select[DEPTH-1]};
  endfunction

  // Place the execution result first and the load return after it
  assign exec_write = fma_write || div_write;
  assign load_select = exec_write ? step(write_select) : write_select;

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic take_fma;
    logic take_div;
    logic take_load;
    logic slot_clk;
    result_t value;

    assign take_fma = fma_write && write_select[i];
    assign take_div = div_write && write_select[i];
    assign take_load = load_write && load_select[i];
    assign written[i] = take_fma || take_div || take_load;

    assign entry_next[i] = (take_fma ? {fma_result, fma_dest, fma_flags} : '0)
                         | (take_div ? {div_result, div_dest, div_flags} : '0)
                         | (take_load ? {load_data, load_dest, 5'd0} : '0);

    assign dest_next[i] = written[i] ? entry_next[i].dest : entry[i].dest;

    jelep_clock_gate u_gate (
      .clk        (clk),
      .enable     (written[i] || rst),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= entry_next[i];
    end

    assign entry[i] = value;
  end

  // Count occupied and reserved entries
  assign occupied_next = occupied + COUNT_BITS'(exec_write) + COUNT_BITS'(load_write) - COUNT_BITS'(grant);
  assign head_select_next = grant ? step(read_select) : read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      reserved <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load_write)
        write_select <= step(load_select);
      else if (exec_write)
        write_select <= step(write_select);
      read_select <= head_select_next;
      occupied <= occupied_next;
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(exec_write);
      head_valid <= occupied_next != '0;
    end
  end

  // Register the next head's destination as a one-hot mask
  always_comb begin
    head_dest_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_dest_next = head_dest_next | (head_select_next[i] ? dest_next[i] : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    head_mask <= REGISTERS'(1) << head_dest_next;
  end

  // Read the head entry
  always_comb begin
    head_data = '0;
    head_dest = '0;
    head_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (read_select[i] ? entry[i].data : '0);
      head_dest = head_dest | (read_select[i] ? entry[i].dest : '0);
      head_flags = head_flags | (read_select[i] ? entry[i].flags : '0);
    end
  end

  // Leave one entry free for a load return that load_ready has promised
  // A return taken at the port is written a cycle later, so it counts as a
  // claim from the transfer (load_claim) until it is written (load_write).
  assign claims = SUM_BITS'(occupied) + SUM_BITS'(reserved) + SUM_BITS'(load_write);
  assign entry_ok = claims + SUM_BITS'(load_ready) < SUM_BITS'(DEPTH);

  // Count the entry that this cycle's grant frees, for the unit turns alone
  assign entry_ok_now = entry_ok || (grant && claims + SUM_BITS'(load_ready) == SUM_BITS'(DEPTH));

  assign claims_next = claims + SUM_BITS'(load_claim) + SUM_BITS'(reserve);
  assign room_next = claims_next < SUM_BITS'(DEPTH) + SUM_BITS'(grant);

  assert property (@(posedge clk) disable iff (rst) claims <= SUM_BITS'(DEPTH));
  assert property (@(posedge clk) disable iff (rst) !exec_write || reserved != '0);
  assert property (@(posedge clk) disable iff (rst) !(fma_write && div_write));
  assert property (@(posedge clk) disable iff (rst) !grant || head_valid);

endmodule
