// Jelep-FPU round-robin unit turn
module jelep_turn
  import jelep_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [THREADS-1:0] want,
  input  logic [THREADS-1:0] want_now,
  input  logic [THREADS-1:0] taken,
  output logic [THREADS-1:0] allowed
);

  logic [THREADS-1:0] turn;
  logic [THREADS-1:0] above;
  logic [THREADS-1:0] others;
  logic [THREADS-1:0] later;
  logic [THREADS-1:0] earlier;
  logic [THREADS-1:0] candidate;
  logic move;

  // Let the holder or a sole requester use the unit
  for (genvar t = 0; t < THREADS; t++) begin : thread
    assign allowed[t] = turn[t] || (want & ~(THREADS'(1) << t)) == '0;
  end

  // Find the next requester after the holder
  assign others = want_now & ~turn;
  assign above[0] = 1'b0;
  assign later[0] = 1'b0;
  assign earlier[0] = 1'b0;

  for (genvar t = 1; t < THREADS; t++) begin : prefix
    assign above[t] = |turn[t-1:0];
    assign later[t] = |(others[t-1:0] & above[t-1:0]);
    assign earlier[t] = |others[t-1:0];
  end

  assign candidate = (others & above) != '0 ? others & above & ~later : others & ~earlier;

  // Pass the turn once the holder has used it or does not want it
  assign move = ((taken & turn) != '0 || (want_now & turn) == '0) && others != '0;

  always_ff @(posedge clk) begin
    if (rst)
      turn <= THREADS'(1);
    else if (move)
      turn <= candidate;
  end

  assert property (@(posedge clk) disable iff (rst) turn != '0 && (turn & (turn - THREADS'(1))) == '0);

endmodule
