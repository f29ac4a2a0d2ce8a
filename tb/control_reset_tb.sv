// Directed tests of the AXI4-Lite slave at a control reset, and of its acceptance of a write
module control_reset_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STEP_LAST = 12'h00C;
  localparam logic [11:0] ADDR_LOAD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_LOAD_DATA0 = 12'h020;
  localparam logic [11:0] ADDR_LOAD_DATA1 = 12'h024;
  localparam logic [11:0] ADDR_LOAD_DATA2 = 12'h028;
  localparam logic [11:0] ADDR_LOAD_DATA3 = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
  localparam logic [1:0] OKAY = 2'b00;

  localparam int CLUSTER_PORT_BITS = 256;
  localparam int TILE_WIDTH = 32;
  localparam int TRACE_WIDTH = 256;
  localparam int SCAN_CHAINS = 58;

  // Control reset length, and how late after the release the waiting requests may be taken
  localparam int RESET_CYCLES = 6;
  localparam int FIRST_TAKEN = 3;
  localparam int LAST_TAKEN = 4;
  localparam int AXI_TIMEOUT = 40;

  // Schedule writes cut by a control reset: the pin falls 0 to ABORT_DELAYS-1 clk_step cycles after the
  // write is taken. The exchange runs until load mode is raised half a cycle ahead of the edge that takes the
  // write, so the step side of the loader waits about six cycles for the halt and the synchronized reset can
  // meet any of its beats.
  localparam int ABORT_DELAYS = 12;
  localparam int SOURCE_BITS = 6;
  localparam int WORD_DESTS = 16;

  logic clk_step = 0;
  logic clk_ctrl = 0;
  logic rst_step_n = 0;
  logic rst_ctrl_n = 0;

  logic [CLUSTER_PORT_BITS-1:0] cluster_src = '0;
  logic [CLUSTER_PORT_BITS-1:0] cluster_dst;
  logic step_run = 0;
  logic step_restart = 0;
  logic load_mode = 0;
  logic [TILE_WIDTH-1:0] tile_dst;
  logic [TRACE_WIDTH-1:0] trace_out;
  logic [7:0] step_index;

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

  logic [SCAN_CHAINS-1:0] scan_out;

  xbar_top dut (
    .clk_step      (clk_step),
    .clk_ctrl      (clk_ctrl),
    .rst_step_n    (rst_step_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .cluster_src   (cluster_src),
    .cluster_dst   (cluster_dst),
    .tile_src      ('0),
    .tile_dst      (tile_dst),
    .trace_in      ('0),
    .trace_out     (trace_out),
    .step_run      (step_run),
    .step_restart  (step_restart),
    .load_mode     (load_mode),
    .step_index    (step_index),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int unsigned errors = 0;
  int unsigned closed_checks = 0;
  string test = "power-up";

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s", test, message);
  endfunction

  // Clocks: clk_ctrl rises on every second rising edge of clk_step
  function automatic real period_from_plusargs();
    real period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  real period_ns = period_from_plusargs();

  initial begin
    forever begin
      #(period_ns / 2.0 * 1.0ns);
      clk_step = 1;
      clk_ctrl = !clk_ctrl;
      #(period_ns / 2.0 * 1.0ns);
      clk_step = 0;
    end
  end

  // Closed ports
  // While rst_ctrl_n is low, no ready and no response valid may be high: checked right after the pin falls
  // and at each falling clk_step edge, so also just ahead of every clk_ctrl edge that samples the pin low.
  function automatic void check_closed(string when);
    closed_checks++;
    if (s_axi_awready !== 1'b0) fail($sformatf("s_axi_awready is %b %s", s_axi_awready, when));
    if (s_axi_wready !== 1'b0) fail($sformatf("s_axi_wready is %b %s", s_axi_wready, when));
    if (s_axi_arready !== 1'b0) fail($sformatf("s_axi_arready is %b %s", s_axi_arready, when));
    if (s_axi_bvalid !== 1'b0) fail($sformatf("s_axi_bvalid is %b %s", s_axi_bvalid, when));
    if (s_axi_rvalid !== 1'b0) fail($sformatf("s_axi_rvalid is %b %s", s_axi_rvalid, when));
  endfunction

  bit watching = 0;

  always @(negedge rst_ctrl_n) begin
    #1ps;
    if (watching) check_closed("as rst_ctrl_n falls");
  end

  always @(negedge clk_step) begin
    if (watching && rst_ctrl_n === 1'b0) check_closed("while rst_ctrl_n is low");
  end

  // Cycle steps
  // Inputs change a tenth of a step period after a clk_ctrl edge. before_edge waits for the falling
  // clk_step edge just ahead of the next clk_ctrl edge, where that edge's inputs are settled.
  task automatic after_edge();
    @(posedge clk_ctrl);
    #(period_ns / 10.0 * 1.0ns);
  endtask

  task automatic before_edge();
    @(negedge clk_step);
    while (clk_ctrl) @(negedge clk_step);
  endtask

  // Plain transfers outside resets
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int cycles = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    do begin
      before_edge();
      cycles++;
    end while (!(s_axi_awready && s_axi_wready) && cycles < AXI_TIMEOUT);
    after_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (s_axi_bvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      before_edge();
      cycles++;
      if (s_axi_bvalid !== 1'b1) after_edge();
    end
    if (cycles >= AXI_TIMEOUT) begin
      fail($sformatf("write of %h timed out", address));
    end else if (s_axi_bresp !== OKAY) begin
      fail($sformatf("write of %h answered %b", address, s_axi_bresp));
    end
    after_edge();
    s_axi_bready = 0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    do begin
      before_edge();
      cycles++;
    end while (!s_axi_arready && cycles < AXI_TIMEOUT);
    after_edge();
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1 && cycles < AXI_TIMEOUT) begin
      before_edge();
      cycles++;
      if (s_axi_rvalid !== 1'b1) after_edge();
    end
    data = s_axi_rdata;
    if (cycles >= AXI_TIMEOUT) begin
      fail($sformatf("read of %h timed out", address));
    end else if (s_axi_rresp !== OKAY) begin
      fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    end
    after_edge();
    s_axi_rready = 0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // A write and a read that meet a control reset
  // With meet 0 both requests are presented in the cycle in which rst_ctrl_n falls and held through the
  // reset: they must be taken in cycle r+3 (r+4 at the latest) of the release and answered OKAY, the read
  // with expected_read. With meet 1 they are presented earlier, and rst_ctrl_n falls right after the edge
  // that takes the last of them: their responses must drop in the reset and never come after it. ready
  // gives BREADY and RREADY until the requests are taken; they rise afterwards in any case.
  task automatic meet_reset(logic [11:0] write_address, logic [31:0] write_data, logic [11:0] read_address,
                            logic [31:0] expected_read, bit ready, int meet);
    int write_taken = -1;
    int read_taken = -1;
    int cycles = 0;
    bit write_waiting;
    bit read_waiting;
    bit write_due = 0;
    bit read_due = 0;
    bit write_answered = 0;
    bit read_answered = 0;
    bit write_held = 0;
    bit read_held = 0;

    s_axi_awaddr = write_address;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = read_address;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_arvalid = 1;
    s_axi_bready = ready;
    s_axi_rready = ready;
    if (meet == 1) begin
      while ((s_axi_awvalid || s_axi_arvalid) && cycles < AXI_TIMEOUT) begin
        before_edge();
        cycles++;
        write_taken = s_axi_awvalid && s_axi_awready && s_axi_wready ? 0 : -1;
        read_taken = s_axi_arvalid && s_axi_arready ? 0 : -1;
        after_edge();
        if (write_taken == 0) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
        end
        if (read_taken == 0) s_axi_arvalid = 0;
      end
      write_taken = -1;
      read_taken = -1;
      if (cycles >= AXI_TIMEOUT) fail("the requests ahead of the reset were not taken");
    end
    rst_ctrl_n = 0;

    // Reset: nothing is taken or answered
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      before_edge();
      check_closed($sformatf("at edge %0d of the reset", cycle));
      after_edge();
    end
    rst_ctrl_n = 1;

    // Release: requests still presented are taken from cycle r+3, and only they are answered
    write_waiting = s_axi_awvalid;
    read_waiting = s_axi_arvalid;
    for (int cycle = 0; cycle <= LAST_TAKEN + 4; cycle++) begin
      before_edge();
      if (s_axi_bvalid === 1'b1) begin
        if (!write_due) fail($sformatf("s_axi_bvalid in cycle r+%0d with no write taken since the reset", cycle));
        else if (s_axi_bresp !== OKAY) fail($sformatf("write answered %b", s_axi_bresp));
        write_held = !s_axi_bready;
        if (s_axi_bready) begin
          write_due = 0;
          write_answered = 1;
        end
      end else if (write_held) begin
        fail($sformatf("s_axi_bvalid dropped in cycle r+%0d with s_axi_bready low", cycle));
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!read_due) begin
          fail($sformatf("s_axi_rvalid in cycle r+%0d with no read taken since the reset", cycle));
        end else if (s_axi_rresp !== OKAY || s_axi_rdata !== expected_read) begin
          fail($sformatf("read answered %b with %h, expected %h", s_axi_rresp, s_axi_rdata, expected_read));
        end
        read_held = !s_axi_rready;
        if (s_axi_rready) begin
          read_due = 0;
          read_answered = 1;
        end
      end else if (read_held) begin
        fail($sformatf("s_axi_rvalid dropped in cycle r+%0d with s_axi_rready low", cycle));
      end
      if (s_axi_awready !== s_axi_wready) fail($sformatf("s_axi_awready and s_axi_wready differ in cycle r+%0d", cycle));
      if (s_axi_awready === 1'b1 && !write_waiting) fail($sformatf("s_axi_awready in cycle r+%0d with no write", cycle));
      if (write_waiting && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        if (cycle < FIRST_TAKEN) fail($sformatf("write taken in cycle r+%0d, before r+%0d", cycle, FIRST_TAKEN));
        write_taken = cycle;
        write_due = 1;
      end
      if (read_waiting && s_axi_arready === 1'b1) begin
        if (cycle < FIRST_TAKEN) fail($sformatf("read taken in cycle r+%0d, before r+%0d", cycle, FIRST_TAKEN));
        read_taken = cycle;
        read_due = 1;
      end
      after_edge();
      if (write_waiting && write_taken == cycle) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        write_waiting = 0;
      end
      if (read_waiting && read_taken == cycle) begin
        s_axi_arvalid = 0;
        read_waiting = 0;
      end
      if (cycle == LAST_TAKEN + 1) begin
        s_axi_bready = 1;
        s_axi_rready = 1;
      end
      if (write_answered) s_axi_bready = 0;
      if (read_answered) s_axi_rready = 0;
    end

    if (meet == 0) begin
      if (write_taken < 0) fail("the waiting write was not taken");
      else if (!write_answered) fail("the waiting write had no answer");
      if (read_taken < 0) fail("the waiting read was not taken");
      else if (!read_answered) fail("the waiting read had no answer");
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    repeat (2) after_edge();
  endtask

  // Write whose AWVALID or WVALID is withdrawn in the cycle its readies are high: it must not be taken
  task automatic withdrawn_write(logic [11:0] address, logic [31:0] data, bit keep_address);
    int cycles = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    do begin
      before_edge();
      cycles++;
    end while (!s_axi_awready && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT) fail("no ready for the withdrawn write");
    s_axi_awvalid = keep_address;
    s_axi_wvalid = !keep_address;
    repeat (4) begin
      after_edge();
      before_edge();
      if (s_axi_bvalid !== 1'b0) fail($sformatf("a write with %s withdrawn was answered", keep_address ? "WVALID" : "AWVALID"));
    end
    after_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    repeat (2) after_edge();
  endtask

  // Schedule words of macro 0 of u_quadrant0, step 0: select byte b picks a local source for destination b
  function automatic logic [127:0] schedule_word(int seed);
    logic [127:0] word = '0;
    for (int b = 0; b < WORD_DESTS; b++) word[8*b +: 8] = 8'((37 * b + 5 * seed + 11) % 64);
    return word;
  endfunction

  task automatic step_cycles(int count);
    repeat (count) @(posedge clk_step);
    #(period_ns / 10.0 * 1.0ns);
  endtask

  task automatic write_schedule_registers(logic [127:0] word, bit with_last);
    write_register(ADDR_LOAD_TARGET, 32'h0000_0000);
    write_register(ADDR_LOAD_DATA0, word[31:0]);
    write_register(ADDR_LOAD_DATA1, word[63:32]);
    write_register(ADDR_LOAD_DATA2, word[95:64]);
    if (with_last) write_register(ADDR_LOAD_DATA3, word[127:96]);
  endtask

  // Run word 0 alone and read back the source that each of its destinations takes: cluster_src carries bit k
  // of each local source's own number, so SOURCE_BITS patterns spell out the selected source at cluster_dst.
  task automatic check_schedule(logic [127:0] word);
    logic [7:0] seen [WORD_DESTS];
    foreach (seen[b]) seen[b] = '0;
    write_register(ADDR_STEP_LAST, 32'h0000_0000);
    load_mode = 0;
    step_cycles(8);
    step_restart = 1;
    step_cycles(1);
    step_restart = 0;
    step_run = 1;
    for (int k = 0; k < SOURCE_BITS; k++) begin
      for (int source = 0; source < 64; source++) cluster_src[source] = 1'((source >> k) & 1);
      step_cycles(12);
      for (int b = 0; b < WORD_DESTS; b++) begin
        if (cluster_dst[b] === 1'b1) seen[b][k] = 1'b1;
        else if (cluster_dst[b] !== 1'b0) fail($sformatf("cluster_dst[%0d] is %b", b, cluster_dst[b]));
      end
    end
    for (int b = 0; b < WORD_DESTS; b++) begin
      if (seen[b] !== word[8*b +: 8]) fail($sformatf("destination %0d takes source %0d, scheduled %0d", b, seen[b], word[8*b +: 8]));
    end
    step_run = 0;
    cluster_src = '0;
    step_cycles(8);
  endtask

  // A schedule write cut by a control reset, then a whole one to the same word, which must be the word in use
  task automatic aborted_schedule_write(int delay);
    int cycles = 0;
    logic [127:0] cut = ~schedule_word(delay + 40) & {16{8'h3F}};
    logic [127:0] whole = schedule_word(delay);

    // Running, with the cut word in the registers
    load_mode = 0;
    step_cycles(8);
    step_restart = 1;
    step_cycles(1);
    step_restart = 0;
    step_run = 1;
    write_schedule_registers(cut, 0);
    after_edge();
    s_axi_awaddr = ADDR_LOAD_DATA3;
    s_axi_wdata = cut[127:96];
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    do begin
      before_edge();
      cycles++;
    end while (!(s_axi_awready && s_axi_wready) && cycles < AXI_TIMEOUT);
    if (cycles >= AXI_TIMEOUT) fail("the cut schedule write was not taken");
    load_mode = 1;
    step_run = 0;
    after_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    if (delay > 0) step_cycles(delay);
    rst_ctrl_n = 0;
    repeat (RESET_CYCLES) after_edge();
    rst_ctrl_n = 1;
    repeat (6) after_edge();
    s_axi_bready = 0;

    write_schedule_registers(whole, 1);
    check_schedule(whole);
  endtask

  initial begin
    repeat (4) after_edge();
    rst_step_n = 1;
    rst_ctrl_n = 1;
    repeat (6) after_edge();
    watching = 1;

    test = "idle";
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_LOAD_DATA1, 32'hA5A5_0F0F);
    expect_register(ADDR_LOAD_DATA1, 32'hA5A5_0F0F);

    // The requests wait through the reset with their readies low, and are taken after it
    test = "ready_low";
    meet_reset(ADDR_LOAD_DATA0, 32'h1234_5678, ADDR_LOAD_DATA1, 32'h0000_0000, 0, 0);
    expect_register(ADDR_LOAD_DATA0, 32'h1234_5678);

    // The same with the readies high
    test = "ready_high";
    write_register(ADDR_LOAD_DATA1, 32'h0BAD_F00D);
    meet_reset(ADDR_LOAD_DATA2, 32'h8765_4321, ADDR_LOAD_DATA1, 32'h0000_0000, 1, 0);
    expect_register(ADDR_LOAD_DATA2, 32'h8765_4321);

    // Taken at the edge before the pin falls: the responses drop in the reset and the write is lost
    test = "taken_before";
    write_register(ADDR_LOAD_DATA0, 32'h1111_2222);
    meet_reset(ADDR_LOAD_DATA0, 32'hDEAD_BEEF, ADDR_ID, ID_VALUE, 0, 1);
    expect_register(ADDR_LOAD_DATA0, 32'h0000_0000);
    write_register(ADDR_LOAD_TARGET, 32'h0000_2105);
    expect_register(ADDR_LOAD_TARGET, 32'h0000_2105);

    // A write is taken only with both valids high
    test = "withdrawn";
    write_register(ADDR_LOAD_DATA2, 32'h0000_0000);
    withdrawn_write(ADDR_LOAD_DATA2, 32'h5555_AAAA, 0);
    withdrawn_write(ADDR_LOAD_DATA2, 32'h3333_CCCC, 1);
    expect_register(ADDR_LOAD_DATA2, 32'h0000_0000);

    // Schedule writes cut by a control reset at each delay, each followed by a whole write
    for (int delay = 0; delay < ABORT_DELAYS; delay++) begin
      test = $sformatf("schedule_cut_%0d", delay);
      aborted_schedule_write(delay);
    end

    if (closed_checks == 0) fail("no check ran inside a reset");
    if (errors == 0) begin
      $display("control reset: %0d checks inside resets", closed_checks);
      $display("BENCH PASS");
    end else begin
      $display("control reset: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $display("FAIL %s: watchdog", test);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
