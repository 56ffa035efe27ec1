// Reset synchronizer
module jelep_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic in_reset
);

  logic stage1_q;
  logic stage2_q;

  // Sample the pin on both its edges, so in_reset changes only at a clock
  // edge. The stages carry the pin's own polarity, so a stage that starts
  // at 0 reads as in reset. DFFHQx4 is the kit's only flop with a true
  // output, and it has no scan twin.
  DFFHQx4_ASAP7_75t_L u_stage1 (
    .CLK(clk),
    .D  (rst_n),
    .Q  (stage1_q)
  );

  DFFHQx4_ASAP7_75t_L u_stage2 (
    .CLK(clk),
    .D  (stage1_q),
    .Q  (stage2_q)
  );

  assign in_reset = ~stage2_q;

endmodule
