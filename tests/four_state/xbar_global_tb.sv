// Four-state check of the global partition: no output is unknown once its reset has acted
`timescale 1ns/1ps
module four_state_tb;

  logic clk_step = 0;
  logic rst_step_n = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;
  logic [127:0] up_in = '0;
  logic [31:0] tile_src = '0;
  logic [31:0] tile_dst;
  logic [63:0] bcast_west;
  logic [63:0] bcast_east;
  logic step_run = 0;
  logic step_restart = 0;
  logic [7:0] step_addr = '0;
  logic load_valid = 0;
  logic [1:0] load_beat = '0;
  logic [2:0] load_macro = '0;
  logic [7:0] load_step = '0;
  logic [31:0] load_data = '0;

  xbar_global dut (.*);

  always @(negedge clk_step) begin
    up_in = {$urandom(), $urandom(), $urandom(), $urandom()};
    tile_src = $urandom();
  end

  `include "partition_steps.svh"

  always @(negedge clk_step) begin
    if ({tile_dst, bcast_west, bcast_east} !== previous_outputs) output_changes++;
    previous_outputs = {tile_dst, bcast_west, bcast_east};
    if (live) begin
      report("tile_dst", $isunknown(tile_dst));
      report("bcast_west", $isunknown(bcast_west));
      report("bcast_east", $isunknown(bcast_east));
      if ($isunknown(scan_out)) scan_out_unknown++;
    end
  end

endmodule
