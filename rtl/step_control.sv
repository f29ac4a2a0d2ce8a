// Step and reset input registers of a partition, and its enable chain.
// The run enable is delayed once per stage (e0 reads the macros, e1 loads the shadow selects, e2 the active
// selects and the datapath), so each word travels with its own step through a halt. Each gate enable is
// registered one cycle ahead, so a clock gate sees a flop and not the reset's wide fan-out. All of it runs on
// the free clock, because a gated enable register could close its own gate.
module step_control
  import xbar_pkg::*;
(
  input  logic                 clk_step,
  input  logic                 rst_step_n,
  input  logic                 step_run,
  input  logic                 step_restart,
  input  logic [STEP_BITS-1:0] step_addr,
  output logic                 rst_q,
  output logic                 clear_q,
  output logic [STEP_BITS-1:0] addr_q,
  output logic                 read_open,
  output logic                 shadow_open,
  output logic                 active_open,
  output logic                 datapath_open
);

  logic rst_next;
  logic e0;
  logic e1;

  assign rst_next = !rst_step_n;

  always_ff @(posedge clk_step) begin
    rst_q <= rst_next;
  end

  // run enable chain
  always_ff @(posedge clk_step) begin
    if (rst_q) begin
      addr_q <= '0;
      e0 <= 1'b0;
      e1 <= 1'b0;
    end else begin
      addr_q <= step_addr;
      e0 <= step_run;
      e1 <= e0;
    end
  end

  // gate enables and select clear
  // In every cycle these hold e0 | rst_q, e1 & !rst_q, e2 | rst_q | restart_q, e2 | rst_q and rst_q | restart_q, in
  // that order, where restart_q and e2 stand for step_restart and e1 a cycle late.
  always_ff @(posedge clk_step) begin
    if (rst_next) begin
      read_open <= 1'b1;
      shadow_open <= 1'b0;
      active_open <= 1'b1;
      datapath_open <= 1'b1;
      clear_q <= 1'b1;
    end else if (rst_q) begin
      read_open <= 1'b0;
      shadow_open <= 1'b0;
      active_open <= 1'b0;
      datapath_open <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      read_open <= step_run;
      shadow_open <= e0;
      active_open <= e1 || step_restart;
      datapath_open <= e1;
      clear_q <= step_restart;
    end
  end

endmodule
