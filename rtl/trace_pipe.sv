// Trace bus, two register stages on the free clock
module trace_pipe
  import xbar_pkg::*;
(
  input  logic                   clk_step,
  input  logic [TRACE_WIDTH-1:0] trace_in,
  output logic [TRACE_WIDTH-1:0] trace_out
);

  logic [TRACE_WIDTH-1:0] trace_mid;

  always_ff @(posedge clk_step) begin
    trace_mid <= trace_in;
    trace_out <= trace_mid;
  end

endmodule
