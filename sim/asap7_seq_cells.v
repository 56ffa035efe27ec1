// Four-state models of the kit's sequential cells

// Scan flop with inverted output
`define JELEP_SDFH(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) \
    QN <= SE ? !SI : !D; \
endmodule

// Flop with true output
`define JELEP_DFFHQ(name) \
module name (output reg Q, input D, input CLK); \
  always @(posedge CLK) \
    Q <= D; \
endmodule

// Integrated clock gate, latch open while CLK is low
`define JELEP_ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @* \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

// Scan flops
`JELEP_SDFH(SDFHx1_ASAP7_75t_L)
`JELEP_SDFH(SDFHx2_ASAP7_75t_L)
`JELEP_SDFH(SDFHx3_ASAP7_75t_L)
`JELEP_SDFH(SDFHx4_ASAP7_75t_L)
`JELEP_SDFH(SDFHx1_ASAP7_75t_R)
`JELEP_SDFH(SDFHx2_ASAP7_75t_R)
`JELEP_SDFH(SDFHx3_ASAP7_75t_R)
`JELEP_SDFH(SDFHx4_ASAP7_75t_R)
`JELEP_SDFH(SDFHx1_ASAP7_75t_SL)
`JELEP_SDFH(SDFHx2_ASAP7_75t_SL)
`JELEP_SDFH(SDFHx3_ASAP7_75t_SL)
`JELEP_SDFH(SDFHx4_ASAP7_75t_SL)

// Reset synchronizer flops
`JELEP_DFFHQ(DFFHQx4_ASAP7_75t_L)
`JELEP_DFFHQ(DFFHQx4_ASAP7_75t_R)
`JELEP_DFFHQ(DFFHQx4_ASAP7_75t_SL)

// Clock gates
`JELEP_ICG(ICGx1_ASAP7_75t_L)
`JELEP_ICG(ICGx2_ASAP7_75t_L)
`JELEP_ICG(ICGx2p67DC_ASAP7_75t_L)
`JELEP_ICG(ICGx3_ASAP7_75t_L)
`JELEP_ICG(ICGx4_ASAP7_75t_L)
`JELEP_ICG(ICGx4DC_ASAP7_75t_L)
`JELEP_ICG(ICGx5_ASAP7_75t_L)
`JELEP_ICG(ICGx5p33DC_ASAP7_75t_L)
`JELEP_ICG(ICGx6p67DC_ASAP7_75t_L)
`JELEP_ICG(ICGx8DC_ASAP7_75t_L)
`JELEP_ICG(ICGx1_ASAP7_75t_R)
`JELEP_ICG(ICGx2_ASAP7_75t_R)
`JELEP_ICG(ICGx2p67DC_ASAP7_75t_R)
`JELEP_ICG(ICGx3_ASAP7_75t_R)
`JELEP_ICG(ICGx4_ASAP7_75t_R)
`JELEP_ICG(ICGx4DC_ASAP7_75t_R)
`JELEP_ICG(ICGx5_ASAP7_75t_R)
`JELEP_ICG(ICGx5p33DC_ASAP7_75t_R)
`JELEP_ICG(ICGx6p67DC_ASAP7_75t_R)
`JELEP_ICG(ICGx8DC_ASAP7_75t_R)
`JELEP_ICG(ICGx1_ASAP7_75t_SL)
`JELEP_ICG(ICGx2_ASAP7_75t_SL)
`JELEP_ICG(ICGx2p67DC_ASAP7_75t_SL)
`JELEP_ICG(ICGx3_ASAP7_75t_SL)
`JELEP_ICG(ICGx4_ASAP7_75t_SL)
`JELEP_ICG(ICGx4DC_ASAP7_75t_SL)
`JELEP_ICG(ICGx5_ASAP7_75t_SL)
`JELEP_ICG(ICGx5p33DC_ASAP7_75t_SL)
`JELEP_ICG(ICGx6p67DC_ASAP7_75t_SL)
`JELEP_ICG(ICGx8DC_ASAP7_75t_SL)
