// Models of the kit's clock gates (ICG) and scan flops (SDFH), written from their Liberty functions

// The statetable on (CLK ENA SE) is a latch open while CLK is low that holds IQ = ENA | SE, and GCLK = CLK & IQ.
`define ASAP7_ICG_MODEL(NAME) \
module NAME (input wire CLK, input wire ENA, input wire SE, output wire GCLK); \
  reg iq; \
  always_latch if (!CLK) iq = ENA | SE; \
  assign GCLK = CLK & iq; \
endmodule

// IQN takes (!D * !SE) + (!D * !SI) + (SE * !SI) at the rising CLK and QN is IQN, so the flop keeps the
// complement of SE ? SI : D.
`define ASAP7_SDFH_MODEL(NAME) \
module NAME (input wire CLK, input wire D, input wire SE, input wire SI, output reg QN); \
  always @(posedge CLK) QN <= (!D & !SE) | (!D & !SI) | (SE & !SI); \
endmodule

`define ASAP7_ICG_FLAVOUR(VT) \
`ASAP7_ICG_MODEL(ICGx1_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx2_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx2p67DC_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx3_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx4DC_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx4_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx5_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx5p33DC_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx6p67DC_ASAP7_75t_``VT) \
`ASAP7_ICG_MODEL(ICGx8DC_ASAP7_75t_``VT)

`define ASAP7_SDFH_FLAVOUR(VT) \
`ASAP7_SDFH_MODEL(SDFHx1_ASAP7_75t_``VT) \
`ASAP7_SDFH_MODEL(SDFHx2_ASAP7_75t_``VT) \
`ASAP7_SDFH_MODEL(SDFHx3_ASAP7_75t_``VT) \
`ASAP7_SDFH_MODEL(SDFHx4_ASAP7_75t_``VT)

`ASAP7_ICG_FLAVOUR(R)
`ASAP7_ICG_FLAVOUR(L)
`ASAP7_ICG_FLAVOUR(SL)
`ASAP7_SDFH_FLAVOUR(R)
`ASAP7_SDFH_FLAVOUR(L)
`ASAP7_SDFH_FLAVOUR(SL)
