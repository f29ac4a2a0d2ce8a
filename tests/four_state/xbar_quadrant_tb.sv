// Four-state check of a quadrant: no output is unknown once its reset has acted
`timescale 1ns/1ps
module four_state_tb;

  logic clk_step = 0;
  logic rst_step_n = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic [63:0] cluster_src = '0;
  logic [63:0] cluster_dst;
  logic [63:0] bcast_in = '0;
  logic [31:0] up_out;
  logic step_run = 0;
  logic step_restart = 0;
  logic [7:0] step_addr = '0;
  logic load_valid = 0;
  logic [1:0] load_beat = '0;
  logic [2:0] load_macro = '0;
  logic [7:0] load_step = '0;
  logic [31:0] load_data = '0;

  xbar_quadrant dut (.*);

  always @(negedge clk_step) begin
    cluster_src = {$urandom(), $urandom()};
    bcast_in = {$urandom(), $urandom()};
  end

  `include "partition_steps.svh"

  always @(negedge clk_step) begin
    if ({cluster_dst, up_out} !== previous_outputs) output_changes++;
    previous_outputs = {cluster_dst, up_out};
    if (live) begin
      report("cluster_dst", $isunknown(cluster_dst));
      report("up_out", $isunknown(up_out));
      if ($isunknown(scan_out)) scan_out_unknown++;
    end
  end

endmodule
