// Net-exchange crossbar top level.
// Four quadrant partitions and the global partition do the switching. The top holds the reset synchronizers, the
// step sequencer, the register slave and schedule loader on clk_ctrl, the retiming registers on the global buses
// and the trace pipeline. Clusters and the tile network connect straight to the partition pins.
module xbar_top
  import xbar_pkg::*;
(
  input  logic                   clk_step,
  input  logic                   clk_ctrl,
  input  logic                   rst_step_n,
  input  logic                   rst_ctrl_n,

  input  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_src,
  output logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_dst,
  input  logic [TILE_WIDTH-1:0]  tile_src,
  output logic [TILE_WIDTH-1:0]  tile_dst,
  input  logic [TRACE_WIDTH-1:0] trace_in,
  output logic [TRACE_WIDTH-1:0] trace_out,

  input  logic                   step_run,
  input  logic                   step_restart,
  input  logic                   load_mode,
  output logic [STEP_BITS-1:0]   step_index,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GLOBAL = QUADRANTS;
  localparam int GLOBAL_CHAIN = QUADRANTS * PARTITION_CHAINS;
  localparam int TOP_CHAIN = GLOBAL_CHAIN + PARTITION_CHAINS;

  logic                                         step_rst_n;
  logic                                         ctrl_rst_n;
  logic                                         ctrl_ports_rst_n;

  logic [STEP_BITS-1:0]                         step_last;
  logic                                         step_last_write;
  logic [STEP_BITS-1:0]                         step_last_used;
  logic                                         halted;
  logic                                         run_e2;
  logic [LOAD_TARGETS-1:0]                      part_rst_n;
  logic [LOAD_TARGETS-1:0]                      part_run;
  logic [LOAD_TARGETS-1:0]                      part_restart;
  logic [LOAD_TARGETS-1:0][STEP_BITS-1:0]       part_addr;

  logic [STEP_BITS-1:0]                         target_step;
  logic [LOAD_MACRO_BITS-1:0]                   target_macro;
  logic [2:0]                                   target_part;
  logic [WORD_BITS-1:0]                         load_word;
  logic                                         load_start;
  logic                                         load_busy;
  logic                                         load_done;
  logic                                         load_error;
  logic [LOAD_TARGETS-1:0]                      part_load_valid;
  logic [LOAD_TARGETS-1:0][LOAD_BEAT_BITS-1:0]  part_load_beat;
  logic [LOAD_TARGETS-1:0][LOAD_MACRO_BITS-1:0] part_load_macro;
  logic [LOAD_TARGETS-1:0][STEP_BITS-1:0]       part_load_step;
  logic [LOAD_TARGETS-1:0][LOAD_BITS-1:0]       part_load_data;

  logic [QUADRANTS-1:0][LOCAL_WIDTH-1:0]        local_src;
  logic [QUADRANTS-1:0][LOCAL_WIDTH-1:0]        local_dst;
  logic [QUADRANTS-1:0][UP_WIDTH-1:0]           up_quadrant;
  logic [QUADRANTS-1:0][UP_WIDTH-1:0]           up_global;
  logic [QUADRANTS-1:0][BCAST_WIDTH-1:0]        bcast_quadrant;
  logic [BCAST_WIDTH-1:0]                       bcast_west;
  logic [BCAST_WIDTH-1:0]                       bcast_east;

  // reset synchronizers
  sync_cell u_rst_step_sync (
    .clk (clk_step),
    .d   (rst_step_n),
    .q   (step_rst_n)
  );

  sync_cell u_rst_ctrl_sync (
    .clk (clk_ctrl),
    .d   (rst_ctrl_n),
    .q   (ctrl_rst_n)
  );

  // The register slave's handshakes must close as soon as rst_ctrl_n falls, before ctrl_rst_n has passed its two
  // flops, so they take this copy, which asserts with the pin and releases on the same edge as ctrl_rst_n.
  reset_sync u_rst_ctrl_ports (
    .clk        (clk_ctrl),
    .rst_n      (rst_ctrl_n),
    .rst_sync_n (ctrl_ports_rst_n)
  );

  // step sequencing
  step_sequencer u_step_sequencer (
    .clk_step        (clk_step),
    .rst_n           (step_rst_n),
    .step_run        (step_run),
    .step_restart    (step_restart),
    .load_mode       (load_mode),
    .ctrl_rst_n      (ctrl_rst_n),
    .step_last       (step_last),
    .step_last_write (step_last_write),
    .step_last_used  (step_last_used),
    .halted          (halted),
    .run_e2          (run_e2),
    .step_index      (step_index),
    .part_rst_n      (part_rst_n),
    .part_run        (part_run),
    .part_restart    (part_restart),
    .part_addr       (part_addr)
  );

  // registers
  axi_lite_regs u_axi_lite_regs (
    .clk_ctrl        (clk_ctrl),
    .rst_n           (ctrl_rst_n),
    .ports_rst_n     (ctrl_ports_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .step_last_used  (step_last_used),
    .running         (!halted),
    .step_rst_n      (step_rst_n),
    .load_mode       (load_mode),
    .step_last       (step_last),
    .step_last_write (step_last_write),
    .target_step     (target_step),
    .target_macro    (target_macro),
    .target_part     (target_part),
    .load_word       (load_word),
    .load_start      (load_start),
    .load_busy       (load_busy),
    .load_done       (load_done),
    .load_error      (load_error)
  );

  // schedule loader
  schedule_loader u_schedule_loader (
    .clk_ctrl     (clk_ctrl),
    .clk_step     (clk_step),
    .ctrl_rst_n   (ctrl_rst_n),
    .step_rst_n   (step_rst_n),
    .load_mode    (load_mode),
    .load_start   (load_start),
    .target_step  (target_step),
    .target_macro (target_macro),
    .target_part  (target_part),
    .load_word    (load_word),
    .load_busy    (load_busy),
    .load_done    (load_done),
    .load_error   (load_error),
    .halted       (halted),
    .part_valid   (part_load_valid),
    .part_beat    (part_load_beat),
    .part_macro   (part_load_macro),
    .part_step    (part_load_step),
    .part_data    (part_load_data)
  );

  // cluster map
  // The mirrored quadrants (MY, R180) serve their clusters in reverse order, so no wires cross at their edges.
  for (genvar k = 0; k < QUADRANT_CLUSTERS; k++) begin : g_cluster
    localparam int NORTH_WEST = k;
    localparam int NORTH_EAST = 2 * QUADRANT_CLUSTERS - 1 - k;
    localparam int SOUTH_WEST = 2 * QUADRANT_CLUSTERS + k;
    localparam int SOUTH_EAST = 4 * QUADRANT_CLUSTERS - 1 - k;

    assign local_src[0][k*CLUSTER_BITS +: CLUSTER_BITS] = cluster_src[NORTH_WEST*CLUSTER_BITS +: CLUSTER_BITS];
    assign local_src[1][k*CLUSTER_BITS +: CLUSTER_BITS] = cluster_src[NORTH_EAST*CLUSTER_BITS +: CLUSTER_BITS];
    assign local_src[2][k*CLUSTER_BITS +: CLUSTER_BITS] = cluster_src[SOUTH_WEST*CLUSTER_BITS +: CLUSTER_BITS];
    assign local_src[3][k*CLUSTER_BITS +: CLUSTER_BITS] = cluster_src[SOUTH_EAST*CLUSTER_BITS +: CLUSTER_BITS];

    assign cluster_dst[NORTH_WEST*CLUSTER_BITS +: CLUSTER_BITS] = local_dst[0][k*CLUSTER_BITS +: CLUSTER_BITS];
    assign cluster_dst[NORTH_EAST*CLUSTER_BITS +: CLUSTER_BITS] = local_dst[1][k*CLUSTER_BITS +: CLUSTER_BITS];
    assign cluster_dst[SOUTH_WEST*CLUSTER_BITS +: CLUSTER_BITS] = local_dst[2][k*CLUSTER_BITS +: CLUSTER_BITS];
    assign cluster_dst[SOUTH_EAST*CLUSTER_BITS +: CLUSTER_BITS] = local_dst[3][k*CLUSTER_BITS +: CLUSTER_BITS];
  end

  // quadrants
  xbar_quadrant u_quadrant0 (
    .clk_step     (clk_step),
    .rst_step_n   (part_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cluster_src  (local_src[0]),
    .cluster_dst  (local_dst[0]),
    .bcast_in     (bcast_quadrant[0]),
    .up_out       (up_quadrant[0]),
    .step_run     (part_run[0]),
    .step_restart (part_restart[0]),
    .step_addr    (part_addr[0]),
    .load_valid   (part_load_valid[0]),
    .load_beat    (part_load_beat[0]),
    .load_macro   (part_load_macro[0]),
    .load_step    (part_load_step[0]),
    .load_data    (part_load_data[0])
  );

  xbar_quadrant u_quadrant1 (
    .clk_step     (clk_step),
    .rst_step_n   (part_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cluster_src  (local_src[1]),
    .cluster_dst  (local_dst[1]),
    .bcast_in     (bcast_quadrant[1]),
    .up_out       (up_quadrant[1]),
    .step_run     (part_run[1]),
    .step_restart (part_restart[1]),
    .step_addr    (part_addr[1]),
    .load_valid   (part_load_valid[1]),
    .load_beat    (part_load_beat[1]),
    .load_macro   (part_load_macro[1]),
    .load_step    (part_load_step[1]),
    .load_data    (part_load_data[1])
  );

  xbar_quadrant u_quadrant2 (
    .clk_step     (clk_step),
    .rst_step_n   (part_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cluster_src  (local_src[2]),
    .cluster_dst  (local_dst[2]),
    .bcast_in     (bcast_quadrant[2]),
    .up_out       (up_quadrant[2]),
    .step_run     (part_run[2]),
    .step_restart (part_restart[2]),
    .step_addr    (part_addr[2]),
    .load_valid   (part_load_valid[2]),
    .load_beat    (part_load_beat[2]),
    .load_macro   (part_load_macro[2]),
    .load_step    (part_load_step[2]),
    .load_data    (part_load_data[2])
  );

  xbar_quadrant u_quadrant3 (
    .clk_step     (clk_step),
    .rst_step_n   (part_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cluster_src  (local_src[3]),
    .cluster_dst  (local_dst[3]),
    .bcast_in     (bcast_quadrant[3]),
    .up_out       (up_quadrant[3]),
    .step_run     (part_run[3]),
    .step_restart (part_restart[3]),
    .step_addr    (part_addr[3]),
    .load_valid   (part_load_valid[3]),
    .load_beat    (part_load_beat[3]),
    .load_macro   (part_load_macro[3]),
    .load_step    (part_load_step[3]),
    .load_data    (part_load_data[3])
  );

  // global
  xbar_global u_global (
    .clk_step     (clk_step),
    .rst_step_n   (part_rst_n[GLOBAL]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[GLOBAL_CHAIN +: PARTITION_CHAINS]),
    .scan_out     (scan_out[GLOBAL_CHAIN +: PARTITION_CHAINS]),
    .up_in        (up_global),
    .tile_src     (tile_src),
    .tile_dst     (tile_dst),
    .bcast_west   (bcast_west),
    .bcast_east   (bcast_east),
    .step_run     (part_run[GLOBAL]),
    .step_restart (part_restart[GLOBAL]),
    .step_addr    (part_addr[GLOBAL]),
    .load_valid   (part_load_valid[GLOBAL]),
    .load_beat    (part_load_beat[GLOBAL]),
    .load_macro   (part_load_macro[GLOBAL]),
    .load_step    (part_load_step[GLOBAL]),
    .load_data    (part_load_data[GLOBAL])
  );

  // bus retiming, west copy of the broadcast to quadrants 0 and 2, east copy to 1 and 3
  bus_retime u_retime0 (
    .clk_step          (clk_step),
    .rst_n             (step_rst_n),
    .scan_en           (scan_en),
    .run_e2            (run_e2),
    .up_from_quadrant  (up_quadrant[0]),
    .up_to_global      (up_global[0]),
    .bcast_from_global (bcast_west),
    .bcast_to_quadrant (bcast_quadrant[0])
  );

  bus_retime u_retime1 (
    .clk_step          (clk_step),
    .rst_n             (step_rst_n),
    .scan_en           (scan_en),
    .run_e2            (run_e2),
    .up_from_quadrant  (up_quadrant[1]),
    .up_to_global      (up_global[1]),
    .bcast_from_global (bcast_east),
    .bcast_to_quadrant (bcast_quadrant[1])
  );

  bus_retime u_retime2 (
    .clk_step          (clk_step),
    .rst_n             (step_rst_n),
    .scan_en           (scan_en),
    .run_e2            (run_e2),
    .up_from_quadrant  (up_quadrant[2]),
    .up_to_global      (up_global[2]),
    .bcast_from_global (bcast_west),
    .bcast_to_quadrant (bcast_quadrant[2])
  );

  bus_retime u_retime3 (
    .clk_step          (clk_step),
    .rst_n             (step_rst_n),
    .scan_en           (scan_en),
    .run_e2            (run_e2),
    .up_from_quadrant  (up_quadrant[3]),
    .up_to_global      (up_global[3]),
    .bcast_from_global (bcast_east),
    .bcast_to_quadrant (bcast_quadrant[3])
  );

  // trace
  trace_pipe u_trace_pipe (
    .clk_step  (clk_step),
    .trace_in  (trace_in),
    .trace_out (trace_out)
  );

  // top scan chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

endmodule
