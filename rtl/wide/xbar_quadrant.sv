// Quadrant partition of the wide-macro derivative: as release 1.0's, on three schedule macros of 256 bits.
// Quadrant partition: eight clusters and half the broadcast in, the same clusters and an up bus out.
// Every destination takes one source bit in a single cycle, from the input registers (IN) to the output
// registers (OUT), under the select bytes that the schedule macros give two cycles ahead.
module xbar_quadrant
  import xbar_pkg::*;
(
  input  logic                        clk_step,
  input  logic                        rst_step_n,
  input  logic                        scan_en,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out,
  input  logic [LOCAL_WIDTH-1:0]      cluster_src,
  output logic [LOCAL_WIDTH-1:0]      cluster_dst,
  input  logic [BCAST_WIDTH-1:0]      bcast_in,
  output logic [UP_WIDTH-1:0]         up_out,
  input  logic                        step_run,
  input  logic                        step_restart,
  input  logic [STEP_BITS-1:0]        step_addr,
  input  logic                        load_valid,
  input  logic [LOAD_BEAT_BITS-1:0]   load_beat,
  input  logic [LOAD_MACRO_BITS-1:0]  load_macro,
  input  logic [STEP_BITS-1:0]        load_step,
  input  logic [LOAD_BITS-1:0]        load_data
);

  localparam int SOURCES = QUADRANT_SOURCES;
  localparam int DESTS = QUADRANT_DESTS;
  localparam int GROUPS = QUADRANT_GROUPS;

  logic                                 rst_q;
  logic                                 clear_q;
  logic [STEP_BITS-1:0]                 addr_q;
  logic                                 read_open;
  logic                                 shadow_open;
  logic                                 active_open;
  logic                                 datapath_open;
  logic [QUADRANT_MACROS*WORD_BITS-1:0] words;
  logic [QUADRANT_MACROS*WORD_BITS-1:0] shadow;
  logic [QUADRANT_MACROS/2-1:0]         keep_open;
  logic [DESTS*SELECT_BITS-1:0]         selects;
  logic [SOURCES-1:0]                   source_pins;
  logic [GROUPS*SOURCES-1:0]            in_q;
  logic [DESTS-1:0]                     mux_bits;
  logic [DESTS-1:0]                     out_q;

  // scan chains are stitched in layout
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  step_control u_step_control (
    .clk_step      (clk_step),
    .rst_step_n    (rst_step_n),
    .step_run      (step_run),
    .step_restart  (step_restart),
    .step_addr     (step_addr),
    .rst_q         (rst_q),
    .clear_q       (clear_q),
    .addr_q        (addr_q),
    .read_open     (read_open),
    .shadow_open   (shadow_open),
    .active_open   (active_open),
    .datapath_open (datapath_open)
  );

  schedule_store_wide #(
    .MACROS (QUADRANT_MACROS)
  ) u_schedule_store (
    .clk_step   (clk_step),
    .scan_en    (scan_en),
    .rst_q      (rst_q),
    .read_open  (read_open),
    .addr_q     (addr_q),
    .load_valid (load_valid),
    .load_beat  (load_beat),
    .load_macro (load_macro),
    .load_step  (load_step),
    .load_data  (load_data),
    .shadow     (shadow),
    .keep_open  (keep_open),
    .words      (words)
  );

  select_stage_wide #(
    .DESTS  (DESTS),
    .MACROS (QUADRANT_MACROS),
    .GROUPS (GROUPS)
  ) u_select_stage (
    .clk_step    (clk_step),
    .scan_en     (scan_en),
    .clear_q     (clear_q),
    .shadow_open (shadow_open),
    .keep_open   (keep_open),
    .active_open (active_open),
    .words       (words),
    .shadow      (shadow),
    .selects     (selects)
  );

  // IN and OUT per tree group
  assign source_pins = {bcast_in, cluster_src};

  for (genvar group = 0; group < GROUPS; group++) begin : g_datapath
    localparam int START = group * GROUP_DESTS;
    localparam int STOP = (group + 1) * GROUP_DESTS < DESTS ? (group + 1) * GROUP_DESTS : DESTS;

    logic                  datapath_clk;
    logic [SOURCES-1:0]    group_in;
    logic [STOP-START-1:0] group_out;

    clock_gate u_datapath_gate (
      .clk         (clk_step),
      .enable      (datapath_open),
      .test_enable (scan_en),
      .gated_clk   (datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
      if (rst_q) begin
        group_in <= '0;
        group_out <= '0;
      end else begin
        group_in <= source_pins;
        group_out <= mux_bits[STOP-1:START];
      end
    end

    assign in_q[group*SOURCES +: SOURCES] = group_in;
    assign out_q[STOP-1:START] = group_out;
  end

  source_mux #(
    .SOURCES (SOURCES),
    .DESTS   (DESTS),
    .GROUPS  (GROUPS)
  ) u_source_mux (
    .sources (in_q),
    .selects (selects),
    .bits    (mux_bits)
  );

  assign cluster_dst = out_q[LOCAL_WIDTH-1:0];
  assign up_out = out_q[DESTS-1:LOCAL_WIDTH];

endmodule
