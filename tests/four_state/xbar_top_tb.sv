// Four-state check of the top: no control output or partition output is unknown once the resets have acted
`timescale 1ns/1ps
module four_state_tb;
  import xbar_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STEP_LAST = 12'h00C;
  localparam logic [11:0] ADDR_LOAD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_LOAD_DATA0 = 12'h020;
  localparam int LAST_STEP = 3;

  logic clk_step = 0;
  logic clk_ctrl = 0;
  logic rst_step_n = 0;
  logic rst_ctrl_n = 0;
  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_src = '0;
  logic [CLUSTERS*CLUSTER_BITS-1:0] cluster_dst;
  logic [TILE_WIDTH-1:0] tile_src = '0;
  logic [TILE_WIDTH-1:0] tile_dst;
  logic [TRACE_WIDTH-1:0] trace_in = '0;
  logic [TRACE_WIDTH-1:0] trace_out;
  logic step_run = 0;
  logic step_restart = 0;
  logic load_mode = 0;
  logic [STEP_BITS-1:0] step_index;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  xbar_top dut (.*);

  // clk_ctrl rises on every second rising edge of clk_step
  always begin
    #0.5;
    clk_step = 1;
    clk_ctrl = !clk_ctrl;
    #0.5;
    clk_step = 0;
  end

  // Known traffic on the source ports
  always @(negedge clk_step) begin
    for (int w = 0; w < CLUSTERS * CLUSTER_BITS / 32; w++) cluster_src[32*w +: 32] = $urandom();
    for (int w = 0; w < TRACE_WIDTH / 32; w++) trace_in[32*w +: 32] = $urandom();
    tile_src = $urandom();
  end

  // Checks, from the sixth clk_step or third clk_ctrl edge after a reset pin falls, by when the reset has
  // reached every register, until the end
  int errors = 0;
  int checked = 0;
  int step_reset_edges = 0;
  int ctrl_reset_edges = 0;
  bit step_live = 0;
  bit ctrl_live = 0;
  int trace_edges = 0;

  int unknown_cycles [string];

  // scan_out shows the last flop of each chain outside shift mode (tied low in the RTL), and a chain may
  // end on a flop without reset, so it is counted and not judged.
  int scan_out_unknown = 0;

  task automatic report(string name, logic unknown);
    checked++;
    if (unknown) begin
      errors++;
      unknown_cycles[name] = unknown_cycles.exists(name) ? unknown_cycles[name] + 1 : 1;
      if (errors <= 20) $error("%0t: %s is unknown", $time, name);
    end
  endtask

  // The run must step, or a known step_index would prove little
  logic [STEP_BITS-1:0] previous_index = '0;
  int index_changes = 0;

  always @(posedge clk_step) begin
    if (step_index !== previous_index && !$isunknown(step_index)) index_changes++;
    previous_index = step_index;
    step_reset_edges = rst_step_n ? step_reset_edges : step_reset_edges + 1;
    if (step_reset_edges >= 6) step_live = 1;
    if (trace_edges < 3) trace_edges++;
  end

  always @(posedge clk_ctrl) begin
    ctrl_reset_edges = rst_ctrl_n ? ctrl_reset_edges : ctrl_reset_edges + 1;
    if (ctrl_reset_edges >= 3) ctrl_live = 1;
  end

  always @(negedge clk_step) begin
    if (ctrl_live) begin
      report("s_axi_awready", $isunknown(s_axi_awready));
      report("s_axi_wready", $isunknown(s_axi_wready));
      report("s_axi_bvalid", $isunknown(s_axi_bvalid));
      report("s_axi_arready", $isunknown(s_axi_arready));
      report("s_axi_rvalid", $isunknown(s_axi_rvalid));
      if (s_axi_bvalid === 1'b1) report("s_axi_bresp", $isunknown(s_axi_bresp));
      if (s_axi_rvalid === 1'b1) report("s_axi_rresp and s_axi_rdata", $isunknown({s_axi_rresp, s_axi_rdata}));
    end
    if (step_live) begin
      report("step_index", $isunknown(step_index));
      report("cluster_dst", $isunknown(cluster_dst));
      report("tile_dst", $isunknown(tile_dst));
      if ($isunknown(scan_out)) scan_out_unknown++;
      report("u_quadrant0 outputs", $isunknown({dut.u_quadrant0.cluster_dst, dut.u_quadrant0.up_out}));
      report("u_quadrant1 outputs", $isunknown({dut.u_quadrant1.cluster_dst, dut.u_quadrant1.up_out}));
      report("u_quadrant2 outputs", $isunknown({dut.u_quadrant2.cluster_dst, dut.u_quadrant2.up_out}));
      report("u_quadrant3 outputs", $isunknown({dut.u_quadrant3.cluster_dst, dut.u_quadrant3.up_out}));
      report("u_global outputs", $isunknown({dut.u_global.tile_dst, dut.u_global.bcast_west,
                                             dut.u_global.bcast_east}));
    end
    if (trace_edges >= 3) report("trace_out", $isunknown(trace_out));
  end

  // AXI4-Lite master, one transfer at a time, driven after each clk_ctrl edge
  task automatic ctrl_cycle();
    @(posedge clk_ctrl);
    #0.1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int guard = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      ctrl_cycle();
      guard++;
    end while (!(s_axi_awready === 1'b1) && guard < 200);
    ctrl_cycle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    while (s_axi_bvalid !== 1'b1 && guard < 400) begin
      ctrl_cycle();
      guard++;
    end
    ctrl_cycle();
    s_axi_bready = 0;
    if (guard >= 400) $error("write to 0x%03h never finished", address);
  endtask

  task automatic axi_read(logic [11:0] address);
    int guard = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      ctrl_cycle();
      guard++;
    end while (!(s_axi_arready === 1'b1) && guard < 200);
    ctrl_cycle();
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    while (s_axi_rvalid !== 1'b1 && guard < 400) begin
      ctrl_cycle();
      guard++;
    end
    ctrl_cycle();
    s_axi_rready = 0;
    if (guard >= 400) $error("read of 0x%03h never finished", address);
  endtask

  task automatic step_cycles(int count);
    repeat (count) @(negedge clk_step);
  endtask

  initial begin
    step_cycles(12);
    rst_step_n = 1;
    rst_ctrl_n = 1;
    step_cycles(8);
    axi_read(ADDR_ID);
    axi_read(ADDR_STATUS);

    // A short schedule in every macro, then stepping
    load_mode = 1;
    for (int partition = 0; partition < LOAD_TARGETS; partition++) begin
      for (int macro = 0; macro < QUADRANT_MACROS; macro++) begin
        for (int step = 0; step <= LAST_STEP; step++) begin
          axi_write(ADDR_LOAD_TARGET, (partition << 12) | (macro << 8) | step);
          for (int beat = 0; beat < 4; beat++) axi_write(ADDR_LOAD_DATA0 + 12'(4 * beat), $urandom());
        end
      end
    end
    axi_write(ADDR_STEP_LAST, LAST_STEP);
    load_mode = 0;
    step_cycles(2);
    step_restart = 1;
    step_cycles(1);
    step_restart = 0;
    step_cycles(4);
    step_run = 1;
    step_cycles(60);

    // A step reset while running, then a control reset while running
    rst_step_n = 0;
    step_cycles(10);
    rst_step_n = 1;
    step_cycles(30);
    axi_read(ADDR_STEP_LAST);
    rst_ctrl_n = 0;
    step_cycles(10);
    rst_ctrl_n = 1;
    step_cycles(20);
    axi_read(ADDR_STATUS);
    step_run = 0;
    step_cycles(20);

    $display("%0d checks of outputs, %0d unknown, step_index changed %0d times, %0t", checked, errors,
             index_changes, $time);
    foreach (unknown_cycles[name]) $display("%s is unknown in %0d cycles", name, unknown_cycles[name]);
    $display("scan_out unknown in %0d cycles after reset", scan_out_unknown);
    if (index_changes < 20) $error("the exchange hardly stepped");
    if (errors == 0 && checked > 0 && index_changes >= 20) $display("FOUR STATE PASS");
    else $error("FOUR STATE FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $error("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
