// Retiming registers on one quadrant's global buses, frozen with the datapath
module bus_retime
  import xbar_pkg::*;
(
  input  logic                   clk_step,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   run_e2,
  input  logic [UP_WIDTH-1:0]    up_from_quadrant,
  output logic [UP_WIDTH-1:0]    up_to_global,
  input  logic [BCAST_WIDTH-1:0] bcast_from_global,
  output logic [BCAST_WIDTH-1:0] bcast_to_quadrant
);

  logic retime_clk;

  // open while in reset so that the clear reaches these registers
  clock_gate u_clock_gate (
    .clk         (clk_step),
    .enable      (run_e2 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (retime_clk)
  );

  always_ff @(posedge retime_clk) begin
    if (!rst_n) begin
      up_to_global <= '0;
      bcast_to_quadrant <= '0;
    end else begin
      up_to_global <= up_from_quadrant;
      bcast_to_quadrant <= bcast_from_global;
    end
  end

endmodule
