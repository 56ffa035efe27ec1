// Jelep-FPU writeback queues and bank arbiters
module jelep_writeback
  import jelep_pkg::*;
#(
  parameter int WB_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [THREADS-1:0]                reserve,
  input  logic                              fma_valid,
  input  logic [7:0]                        fma_tag,
  input  logic [63:0]                       fma_result,
  input  logic [4:0]                        fma_flags,
  input  logic                              div_valid,
  input  logic                              div_int,
  input  logic [7:0]                        div_tag,
  input  logic [63:0]                       div_result,
  input  logic [4:0]                        div_flags,
  output logic                              div_ready,
  input  logic [THREADS-1:0]                load_claim,
  input  logic                              load_write,
  input  logic [2:0]                        load_thread,
  input  logic [4:0]                        load_dest,
  input  logic [63:0]                       load_data,
  input  logic [THREADS-1:0]                load_ready,
  output logic [THREADS-1:0]                grant,
  output logic [THREADS-1:0][REGISTERS-1:0] wb_dest,
  output logic [THREADS-1:0]                entry_ok,
  output logic [THREADS-1:0]                room_next,
  output logic [THREADS-1:0]                entry_ok_now,
  output logic [THREADS-1:0][4:0]           head_dest,
  output logic [THREADS-1:0][63:0]          head_data,
  output logic [5*THREADS-1:0]              flag_set
);

  logic [THREADS-1:0] head_valid;
  logic [THREADS-1:0][4:0] head_flags;
  logic div_fp;

  // Hold the divider's result while the FMA writes the same thread
  assign div_fp = div_valid && !div_int;
  assign div_ready = div_int || !(fma_valid && fma_tag[7:5] == div_tag[7:5]);

  for (genvar t = 0; t < THREADS; t++) begin : thread
    jelep_wb_queue #(
      .DEPTH(WB_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .reserve   (reserve[t]),
      .fma_write (fma_valid && fma_tag[7:5] == 3'(t)),
      .fma_dest  (fma_tag[4:0]),
      .fma_result(fma_result),
      .fma_flags (fma_flags),
      .div_write (div_fp && div_ready && div_tag[7:5] == 3'(t)),
      .div_dest  (div_tag[4:0]),
      .div_result(div_result),
      .div_flags (div_flags),
      .load_claim(load_claim[t]),
      .load_write(load_write && load_thread == 3'(t)),
      .load_dest (load_dest),
      .load_data (load_data),
      .grant     (grant[t]),
      .load_ready(load_ready[t]),
      .head_valid(head_valid[t]),
      .head_mask (wb_dest[t]),
      .head_dest (head_dest[t]),
      .entry_ok_now(entry_ok_now[t]),
      .head_data (head_data[t]),
      .head_flags(head_flags[t]),
      .entry_ok  (entry_ok[t]),
      .room_next (room_next[t])
    );

    assign flag_set[5*t +: 5] = grant[t] ? head_flags[t] : 5'd0;
  end

  // Grant one write per bank
  for (genvar b = 0; b < BANKS; b++) begin : bank
    jelep_bank_arbiter u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(head_valid[2*b +: 2]),
      .grant  (grant[2*b +: 2])
    );
  end

endmodule
