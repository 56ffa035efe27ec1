// Flip-flop cell model for bench builds

module DFFHQx4_ASAP7_75t_L (
  output logic Q,
  input logic D,
  input logic CLK
);

  always_ff @(posedge CLK)
    Q <= D;

endmodule
