// Schedule writes of the wide-macro derivative at resets, on both halves of one word and under step reads
module wide_hazards_tb;
  import xbar_pkg::*;

  // registers
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_LOAD_TARGET = 12'h010;
  localparam logic [11:0] ADDR_LOAD_DATA0 = 12'h020;
  localparam logic [11:0] ADDR_LOAD_DATA3 = 12'h02C;
  localparam logic [31:0] CONFIG_VALUE = 32'h0506_FF40;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // macros
  localparam int PARTITIONS = QUADRANTS + 1;
  localparam int LOGICAL = QUADRANT_MACROS;
  localparam int PHYSICAL = LOGICAL / 2;
  localparam int PHYSICAL_BITS = 2 * WORD_BITS;

  // The tests write steps from 64 up, so the step reads after a restart (words 0, 1, 2 and so on) never meet
  // the written word.
  localparam int FIRST_STEP = 64;

  localparam int AXI_LIMIT = 200;
  localparam int STEP_RESET_CYCLES = 12;
  localparam int CONTROL_RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 16;

  // ports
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

  // At the falling edge in cycle n, cycle is n, and a register output seen there acts at edge n + 1.
  longint cycle = 0;

  always @(posedge clk_step) begin
    cycle++;
  end

  // results
  string test_name = "";
  string point = "";
  int checks = 0;
  int failures = 0;
  int test_checks = 0;
  int test_failures = 0;
  int test_points = 0;
  int total_checks = 0;
  int total_failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 200) $display("FAIL %s: %s: %s", test_name, point, message);
    end
  endfunction

  // Faults of the bench's own sequence count as failures and not as checks.
  function automatic void bench_fault(string message);
    failures++;
    $display("FAIL %s: %s: bench fault: %s", test_name, point, message);
  endfunction

  task automatic start_test(string name);
    test_name = name;
    point = "start";
    checks = 0;
    failures = 0;
    test_points = 0;
  endtask

  task automatic end_test();
    $display("test %s: %0d points, %0d checks, %0d failed", test_name, test_points, checks, failures);
    total_checks += checks;
    total_failures += failures;
  endtask

  // macro contents
  `define SCHEDULE_MEM(PART, INDEX) dut.PART.u_schedule_store.g_macro[INDEX].u_ram.u_macro.mem

  function automatic logic [PHYSICAL_BITS-1:0] peek(int partition, int macro, int step);
    case (partition * PHYSICAL + macro)
      0: return `SCHEDULE_MEM(u_quadrant0, 0)[step];
      1: return `SCHEDULE_MEM(u_quadrant0, 1)[step];
      2: return `SCHEDULE_MEM(u_quadrant0, 2)[step];
      3: return `SCHEDULE_MEM(u_quadrant1, 0)[step];
      4: return `SCHEDULE_MEM(u_quadrant1, 1)[step];
      5: return `SCHEDULE_MEM(u_quadrant1, 2)[step];
      6: return `SCHEDULE_MEM(u_quadrant2, 0)[step];
      7: return `SCHEDULE_MEM(u_quadrant2, 1)[step];
      8: return `SCHEDULE_MEM(u_quadrant2, 2)[step];
      9: return `SCHEDULE_MEM(u_quadrant3, 0)[step];
      10: return `SCHEDULE_MEM(u_quadrant3, 1)[step];
      11: return `SCHEDULE_MEM(u_quadrant3, 2)[step];
      12: return `SCHEDULE_MEM(u_global, 0)[step];
      13: return `SCHEDULE_MEM(u_global, 1)[step];
      14: return `SCHEDULE_MEM(u_global, 2)[step];
      default: return 'x;
    endcase
  endfunction

  // The bench fills the macros directly at time 0, so the simulator warns of a second writer of mem.
  function automatic void poke(int partition, int macro, int step, logic [PHYSICAL_BITS-1:0] word);
    case (partition * PHYSICAL + macro)
      0: `SCHEDULE_MEM(u_quadrant0, 0)[step] = word;
      1: `SCHEDULE_MEM(u_quadrant0, 1)[step] = word;
      2: `SCHEDULE_MEM(u_quadrant0, 2)[step] = word;
      3: `SCHEDULE_MEM(u_quadrant1, 0)[step] = word;
      4: `SCHEDULE_MEM(u_quadrant1, 1)[step] = word;
      5: `SCHEDULE_MEM(u_quadrant1, 2)[step] = word;
      6: `SCHEDULE_MEM(u_quadrant2, 0)[step] = word;
      7: `SCHEDULE_MEM(u_quadrant2, 1)[step] = word;
      8: `SCHEDULE_MEM(u_quadrant2, 2)[step] = word;
      9: `SCHEDULE_MEM(u_quadrant3, 0)[step] = word;
      10: `SCHEDULE_MEM(u_quadrant3, 1)[step] = word;
      11: `SCHEDULE_MEM(u_quadrant3, 2)[step] = word;
      12: `SCHEDULE_MEM(u_global, 0)[step] = word;
      13: `SCHEDULE_MEM(u_global, 1)[step] = word;
      14: `SCHEDULE_MEM(u_global, 2)[step] = word;
      default: ;
    endcase
  endfunction

  // Expected contents of every physical word
  logic [PHYSICAL_BITS-1:0] image [PARTITIONS][PHYSICAL][STEPS];

  function automatic logic [WORD_BITS-1:0] random_half();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void fill_macros();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int macro = 0; macro < PHYSICAL; macro++) begin
        for (int step = 0; step < STEPS; step++) begin
          image[partition][macro][step] = {random_half(), random_half()};
          poke(partition, macro, step, image[partition][macro][step]);
        end
      end
    end
  endfunction

  function automatic string partition_name(int partition);
    return partition < QUADRANTS ? $sformatf("u_quadrant%0d", partition) : "u_global";
  endfunction

  function automatic string target_name(int partition, int macro, int step);
    return $sformatf("%s macro %0d step %0d", partition_name(partition), macro, step);
  endfunction

  // A new half that differs from both halves of the word it goes into
  function automatic logic [WORD_BITS-1:0] new_half(int partition, int macro, int step);
    logic [PHYSICAL_BITS-1:0] old = image[partition][macro / 2][step];
    logic [WORD_BITS-1:0] half;
    do begin
      half = random_half();
    end while (half == old[WORD_BITS-1:0] || half == old[PHYSICAL_BITS-1:WORD_BITS]);
    return half;
  endfunction

  // Steps for the tests' writes, each used once before any is used again
  int next_step = FIRST_STEP;

  function automatic int fresh_step();
    int step = next_step;
    next_step = next_step == STEPS - 1 ? FIRST_STEP : next_step + 1;
    return step;
  endfunction

  // One written word: the kept half must hold its old contents, the written half its new contents, or with
  // may_stay_old its old ones. The image follows the macro, so a failure is reported once. Returns 1 if the
  // written half took the new contents.
  function automatic bit check_word(int partition, int macro, int step, logic [WORD_BITS-1:0] half,
                                    bit may_stay_old);
    int physical = macro / 2;
    int written = macro % 2;
    int kept = 1 - written;
    logic [PHYSICAL_BITS-1:0] old = image[partition][physical][step];
    logic [PHYSICAL_BITS-1:0] seen = peek(partition, physical, step);
    logic [WORD_BITS-1:0] seen_written = seen[written*WORD_BITS +: WORD_BITS];
    logic [WORD_BITS-1:0] old_written = old[written*WORD_BITS +: WORD_BITS];
    logic [WORD_BITS-1:0] seen_kept = seen[kept*WORD_BITS +: WORD_BITS];
    logic [WORD_BITS-1:0] old_kept = old[kept*WORD_BITS +: WORD_BITS];

    check(seen_kept === old_kept, $sformatf("kept half (macro %0d) holds %h, old %h", 2 * physical + kept,
                                            seen_kept, old_kept));
    if (may_stay_old) begin
      check(seen_written === half || seen_written === old_written,
            $sformatf("written half (macro %0d) holds %h, neither old %h nor new %h", macro, seen_written,
                      old_written, half));
    end else begin
      check(seen_written === half, $sformatf("written half (macro %0d) holds %h, new %h, old %h", macro,
                                             seen_written, half, old_written));
    end
    image[partition][physical][step] = seen;
    return seen_written === half;
  endfunction

  // Every other word must be as the image holds it.
  function automatic void check_untouched();
    int changed = 0;
    logic [PHYSICAL_BITS-1:0] seen;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int macro = 0; macro < PHYSICAL; macro++) begin
        for (int step = 0; step < STEPS; step++) begin
          seen = peek(partition, macro, step);
          if (seen !== image[partition][macro][step]) begin
            changed++;
            if (changed <= 4) begin
              $display("  %s physical macro %0d step %0d: holds %h, expected %h", partition_name(partition), macro,
                       step, seen, image[partition][macro][step]);
            end
            image[partition][macro][step] = seen;
          end
        end
      end
    end
    check(changed == 0, $sformatf("%0d untouched words changed", changed));
  endfunction

  // AXI4-Lite master
  // The master drives just after a clk_ctrl rising edge and samples just before the next one.
  task automatic wait_drive_point();
    @(negedge clk_step);
    while (clk_ctrl !== 1'b1) @(negedge clk_step);
  endtask

  task automatic wait_sample_point();
    @(negedge clk_step);
    while (clk_ctrl !== 1'b0) @(negedge clk_step);
  endtask

  longint drive_cycle;
  longint accept_edge;
  longint response_edge;

  task automatic present_write(logic [11:0] address, logic [31:0] data);
    wait_drive_point();
    drive_cycle = cycle;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
  endtask

  // Returns at the sample point before the edge that takes the write.
  task automatic await_accept(output bit accepted);
    accepted = 0;
    for (int n = 0; n < AXI_LIMIT && !accepted; n++) begin
      wait_sample_point();
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    end
    accept_edge = cycle + 1;
  endtask

  // Called from the sample point of the handshake: drops the valid signals in the next cycle.
  task automatic release_write(bit take_response);
    @(negedge clk_step);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = take_response;
  endtask

  task automatic await_response(output bit answered, output logic [1:0] response);
    answered = 0;
    response = 2'bxx;
    if (!s_axi_bready) begin
      wait_drive_point();
      s_axi_bready = 1;
    end
    for (int n = 0; n < 2 * AXI_LIMIT && !answered; n++) begin
      @(negedge clk_step);
      if (s_axi_bvalid === 1'b1) begin
        answered = 1;
        response = s_axi_bresp;
        response_edge = cycle;
      end
    end
    if (answered) wait_sample_point();
    wait_drive_point();
    s_axi_bready = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output bit answered,
                                output logic [1:0] response);
    bit accepted;
    present_write(address, data);
    await_accept(accepted);
    release_write(1);
    if (!accepted) begin
      bench_fault($sformatf("write to 0x%03h not accepted", address));
      answered = 0;
      return;
    end
    await_response(answered, response);
  endtask

  task automatic set_register(logic [11:0] address, logic [31:0] data);
    bit answered;
    logic [1:0] response;
    write_register(address, data, answered, response);
    if (!answered || response !== OKAY) bench_fault($sformatf("write to 0x%03h answered %b", address, response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken = 0;
    bit answered = 0;
    wait_drive_point();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    for (int n = 0; n < AXI_LIMIT && !taken; n++) begin
      wait_sample_point();
      taken = s_axi_arready === 1'b1;
    end
    @(negedge clk_step);
    s_axi_arvalid = 0;
    for (int n = 0; n < 2 * AXI_LIMIT && !answered; n++) begin
      @(negedge clk_step);
      answered = s_axi_rvalid === 1'b1;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (!answered) bench_fault($sformatf("read of 0x%03h not answered", address));
    wait_sample_point();
    wait_drive_point();
    s_axi_rready = 0;
  endtask

  // schedule writes
  function automatic logic [31:0] target_value(int partition, int macro, int step);
    return 32'((partition << 12) | (macro << 8) | step);
  endfunction

  task automatic stage_word(int partition, int macro, int step, logic [WORD_BITS-1:0] word);
    set_register(ADDR_LOAD_TARGET, target_value(partition, macro, step));
    for (int beat = 0; beat < 3; beat++) set_register(ADDR_LOAD_DATA0 + 12'(4 * beat), word[32*beat +: 32]);
  endtask

  task automatic schedule_write(int partition, int macro, int step, logic [WORD_BITS-1:0] word,
                                output bit answered, output logic [1:0] response);
    stage_word(partition, macro, step, word);
    write_register(ADDR_LOAD_DATA3, word[127:96], answered, response);
  endtask

  // Cycles from presenting LOAD_DATA3 to its acceptance, and from the acceptance to the response, of an
  // undisturbed schedule write
  int accept_delay = 0;
  int response_delay = 0;

  // steps and resets
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_step);
  endtask

  task automatic pulse_step_reset(int delay);
    wait_cycles(delay);
    rst_step_n = 0;
    wait_cycles(STEP_RESET_CYCLES);
    rst_step_n = 1;
  endtask

  bit control_pulse_done = 0;

  task automatic pulse_control_reset(int delay);
    wait_cycles(delay);
    rst_ctrl_n = 0;
    wait_cycles(CONTROL_RESET_CYCLES);
    rst_ctrl_n = 1;
    control_pulse_done = 1;
  endtask

  task automatic restart();
    step_restart = 1;
    wait_cycles(1);
    step_restart = 0;
    wait_cycles(6);
  endtask

  task automatic bring_up();
    wait_cycles(16);
    wait_drive_point();
    rst_ctrl_n = 1;
    rst_step_n = 1;
    wait_cycles(16);
    load_mode = 1;
    wait_cycles(4);
  endtask

  // Load beats at the watched partition's pins, and at any partition's
  int watched_partition = 0;
  int beats_seen = 0;
  bit last_beat_seen = 0;
  int any_beats = 0;

  always @(negedge clk_step) begin
    if (dut.part_load_valid !== '0) any_beats++;
    if (dut.part_load_valid[watched_partition] === 1'b1) begin
      beats_seen++;
      if (dut.part_load_beat[watched_partition] === 2'd3) last_beat_seen = 1;
    end
  end

  // Edges at which the watched partition's macros read for a step, read for a load and write
  bit watching = 0;
  longint first_step_read;
  longint load_read_edge;
  longint write_edge;

  function automatic logic [2:0] store_activity(int partition);
    case (partition)
      0: return {dut.u_quadrant0.u_schedule_store.read_open, dut.u_quadrant0.u_schedule_store.read_beat,
                 dut.u_quadrant0.u_schedule_store.write_beat};
      1: return {dut.u_quadrant1.u_schedule_store.read_open, dut.u_quadrant1.u_schedule_store.read_beat,
                 dut.u_quadrant1.u_schedule_store.write_beat};
      2: return {dut.u_quadrant2.u_schedule_store.read_open, dut.u_quadrant2.u_schedule_store.read_beat,
                 dut.u_quadrant2.u_schedule_store.write_beat};
      3: return {dut.u_quadrant3.u_schedule_store.read_open, dut.u_quadrant3.u_schedule_store.read_beat,
                 dut.u_quadrant3.u_schedule_store.write_beat};
      default: return {dut.u_global.u_schedule_store.read_open, dut.u_global.u_schedule_store.read_beat,
                       dut.u_global.u_schedule_store.write_beat};
    endcase
  endfunction

  always @(negedge clk_step) begin
    logic [2:0] activity;
    if (watching) begin
      activity = store_activity(watched_partition);
      if (activity[2] === 1'b1 && first_step_read == 0) first_step_read = cycle + 1;
      if (activity[1] === 1'b1) load_read_edge = cycle + 1;
      if (activity[0] === 1'b1) write_edge = cycle + 1;
    end
  end

  // Calibration: one undisturbed schedule write per partition kind
  task automatic calibrate();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [WORD_BITS-1:0] half;
    int step;
    start_test("calibration");
    for (int partition = QUADRANTS - 1; partition < PARTITIONS; partition++) begin
      step = fresh_step();
      half = new_half(partition, 1, step);
      point = target_name(partition, 1, step);
      stage_word(partition, 1, step, half);
      present_write(ADDR_LOAD_DATA3, half[127:96]);
      await_accept(accepted);
      release_write(1);
      await_response(answered, response);
      check(accepted && answered && response === OKAY, $sformatf("response %b", response));
      accept_delay = int'(accept_edge - drive_cycle);
      response_delay = int'(response_edge - accept_edge);
      void'(check_word(partition, 1, step, half, 0));
      check_untouched();
      test_points++;
    end
    $display("calibration: LOAD_DATA3 taken %0d cycles after it was presented, answered %0d cycles later",
             accept_delay, response_delay);
    if (response_delay < 8) bench_fault("the response came too early to sweep a reset across the write");
    end_test();
  endtask

  // Register checks of design review W5: six logical macros per partition, macros 6 and 7 refused
  task automatic test_targets();
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    logic [WORD_BITS-1:0] half;
    int step;
    start_test("targets");

    point = "CONFIG";
    read_register(ADDR_CONFIG, data, response);
    check(data === CONFIG_VALUE && response === OKAY, $sformatf("CONFIG reads %h (%b), expected %h", data,
                                                               response, CONFIG_VALUE));
    test_points++;

    // refused: SLVERR at once, and no beat sent, so no macro is read or written
    for (int partition = 0; partition < 8; partition++) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (partition < PARTITIONS && macro < LOGICAL) continue;
        if (partition >= PARTITIONS && macro > 0) continue;
        step = fresh_step();
        point = $sformatf("partition %0d macro %0d step %0d", partition, macro, step);
        any_beats = 0;
        schedule_write(partition, macro, step, {random_half()}, answered, response);
        check(answered && response === SLVERR, $sformatf("response %b, expected SLVERR", response));
        check(any_beats == 0, $sformatf("%0d load beats sent for a refused write", any_beats));
        check(response_edge - accept_edge <= 2, $sformatf("answered %0d cycles after the acceptance, not at once",
                                                          response_edge - accept_edge));
        check_untouched();
        test_points++;
      end
    end

    // accepted: every logical macro of every partition
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int macro = 0; macro < LOGICAL; macro++) begin
        step = fresh_step();
        half = new_half(partition, macro, step);
        point = target_name(partition, macro, step);
        schedule_write(partition, macro, step, half, answered, response);
        check(answered && response === OKAY, $sformatf("response %b, expected OKAY", response));
        void'(check_word(partition, macro, step, half, 0));
        check_untouched();
        test_points++;
      end
    end
    end_test();
  endtask

  // Targets of the reset sweeps: every partition, both halves, physical macros in turn
  function automatic int sweep_macro(int partition, int half);
    return 2 * ((partition + half) % PHYSICAL) + half;
  endfunction

  // A step reset asserted k cycles after the edge that takes LOAD_DATA3, from before the first beat leaves the
  // loader to after the macro write. The sweep ends 3 cycles before an undisturbed write answers, so that the
  // synchronized reset is seen while the write is pending.
  task automatic test_step_reset();
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [WORD_BITS-1:0] half;
    int step;
    int macro;
    bit is_new;
    int kept_old = 0;
    int written_new = 0;
    int beat_points [5] = '{default: 0};
    string outcomes;
    start_test("step_reset");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      watched_partition = partition;
      for (int written = 0; written < 2; written++) begin
        macro = sweep_macro(partition, written);
        outcomes = "";
        for (int k = 0; k <= response_delay - 3; k++) begin
          step = fresh_step();
          half = new_half(partition, macro, step);
          point = $sformatf("%s, step reset %0d cycles after the acceptance", target_name(partition, macro, step), k);
          stage_word(partition, macro, step, half);
          beats_seen = 0;
          present_write(ADDR_LOAD_DATA3, half[127:96]);
          fork
            pulse_step_reset(accept_delay + k);
            begin
              await_accept(accepted);
              release_write(1);
              if (accepted) await_response(answered, response);
            end
          join
          wait_cycles(10);
          if (!accepted || accept_edge != drive_cycle + accept_delay) begin
            bench_fault("LOAD_DATA3 not taken at the calibrated cycle");
          end
          check(answered && response === SLVERR, $sformatf("response %b, expected SLVERR", response));
          is_new = check_word(partition, macro, step, half, 1);
          if (is_new) written_new++;
          else kept_old++;
          beat_points[beats_seen > 4 ? 4 : beats_seen]++;
          outcomes = {outcomes, $sformatf(" %0d%s", beats_seen, is_new ? "new" : "old")};
          check_untouched();
          test_points++;
        end
        $display("step_reset: %s macro %0d, beats and word for k = 0 on:%s", partition_name(partition), macro,
                 outcomes);
      end
    end
    point = "sweep";
    $display("step_reset: %0d words kept their old contents, %0d took the new ones", kept_old, written_new);
    check(kept_old > 0 && written_new > 0, "the sweep did not span the macro write");
    for (int beats = 0; beats <= 4; beats++) begin
      check(beat_points[beats] > 0, $sformatf("no point let exactly %0d beats reach the partition", beats));
    end
    end_test();
  endtask

  // A control reset asserted k cycles after the edge that takes LOAD_DATA3. It takes 2 clk_ctrl cycles to reach
  // the loader and 2 more to clear the registers, so the sweep ends 5 cycles before an undisturbed write
  // answers. The word must be new exactly when load beat 3 reached the partition, and no response may follow.
  task automatic test_control_reset();
    bit accepted;
    bit responded;
    logic [WORD_BITS-1:0] half;
    int step;
    int macro;
    bit is_new;
    int kept_old = 0;
    int written_new = 0;
    int no_beats = 0;
    int some_beats = 0;
    int all_beats = 0;
    string outcomes;
    start_test("control_reset");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      watched_partition = partition;
      for (int written = 0; written < 2; written++) begin
        macro = sweep_macro(partition, written);
        outcomes = "";
        for (int k = -1; k <= response_delay - 5; k++) begin
          step = fresh_step();
          half = new_half(partition, macro, step);
          point = $sformatf("%s, control reset %0d cycles after the acceptance", target_name(partition, macro, step),
                            k);
          stage_word(partition, macro, step, half);
          beats_seen = 0;
          last_beat_seen = 0;
          responded = 0;
          control_pulse_done = 0;
          present_write(ADDR_LOAD_DATA3, half[127:96]);
          fork
            pulse_control_reset(accept_delay + k);
            begin
              await_accept(accepted);
              release_write(1);
              while (!control_pulse_done) begin
                @(negedge clk_step);
                responded |= s_axi_bvalid === 1'b1;
              end
            end
          join
          for (int n = 0; n < 40; n++) begin
            @(negedge clk_step);
            responded |= s_axi_bvalid === 1'b1;
          end
          wait_drive_point();
          s_axi_bready = 0;
          if (!accepted || accept_edge != drive_cycle + accept_delay) begin
            bench_fault("LOAD_DATA3 not taken at the calibrated cycle");
          end
          check(!responded, "a response came after the control reset");
          is_new = check_word(partition, macro, step, half, 1);
          check(is_new == last_beat_seen,
                $sformatf("the word is %s but load beat 3 %s the partition", is_new ? "new" : "old",
                          last_beat_seen ? "reached" : "never reached"));
          if (is_new) written_new++;
          else kept_old++;
          if (beats_seen == 0) no_beats++;
          else if (beats_seen < 4) some_beats++;
          else all_beats++;
          outcomes = {outcomes, $sformatf(" %0d%s", beats_seen, is_new ? "new" : "old")};
          check_untouched();
          test_points++;
        end
        $display("control_reset: %s macro %0d, beats and word for k = -1 on:%s", partition_name(partition), macro,
                 outcomes);
      end
    end
    point = "sweep";
    $display("control_reset: %0d words kept their old contents, %0d took the new ones", kept_old, written_new);
    check(kept_old > 0 && written_new > 0, "the sweep did not span the macro write");
    check(no_beats > 0 && some_beats > 0 && all_beats > 0,
          $sformatf("points with no, some and all beats at the partition: %0d, %0d, %0d", no_beats, some_beats,
                    all_beats));
    end_test();
  endtask

  // Both halves of one physical word, one write after the other, in both orders. The quick form rewrites only
  // LOAD_TARGET and LOAD_DATA3 between the two, so the second write follows the first as closely as the
  // registers allow.
  task automatic test_both_halves();
    bit answered;
    logic [1:0] response;
    logic [WORD_BITS-1:0] first;
    logic [WORD_BITS-1:0] second;
    logic [PHYSICAL_BITS-1:0] seen;
    int step;
    int first_macro;
    int second_macro;
    start_test("both_halves");
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int physical = 0; physical < PHYSICAL; physical++) begin
        for (int order = 0; order < 2; order++) begin
          for (int quick = 0; quick < 2; quick++) begin
            step = fresh_step();
            first_macro = 2 * physical + order;
            second_macro = 2 * physical + 1 - order;
            first = new_half(partition, first_macro, step);
            second = new_half(partition, second_macro, step);
            if (quick) second[95:0] = first[95:0];
            point = $sformatf("%s physical macro %0d step %0d, macro %0d then %0d%s", partition_name(partition),
                              physical, step, first_macro, second_macro, quick ? ", quick" : "");

            schedule_write(partition, first_macro, step, first, answered, response);
            check(answered && response === OKAY, $sformatf("first response %b, expected OKAY", response));
            void'(check_word(partition, first_macro, step, first, 0));
            if (quick) begin
              set_register(ADDR_LOAD_TARGET, target_value(partition, second_macro, step));
              write_register(ADDR_LOAD_DATA3, second[127:96], answered, response);
            end else begin
              schedule_write(partition, second_macro, step, second, answered, response);
            end
            check(answered && response === OKAY, $sformatf("second response %b, expected OKAY", response));

            seen = peek(partition, physical, step);
            check(seen[(first_macro % 2)*WORD_BITS +: WORD_BITS] === first,
                  $sformatf("first written half (macro %0d) holds %h, new %h", first_macro,
                            seen[(first_macro % 2)*WORD_BITS +: WORD_BITS], first));
            check(seen[(second_macro % 2)*WORD_BITS +: WORD_BITS] === second,
                  $sformatf("second written half (macro %0d) holds %h, new %h", second_macro,
                            seen[(second_macro % 2)*WORD_BITS +: WORD_BITS], second));
            image[partition][physical][step] = seen;
            check_untouched();
            test_points++;
          end
        end
      end
    end
    end_test();
  endtask

  // Design review W4: load_mode lowered in the cycle after LOAD_DATA3 is taken, and step_run raised j cycles
  // later, so that the step reads start before, at, between or after the load read and the write.
  function automatic int read_place(longint first, longint load, longint write);
    if (first < load) return 0;
    if (first == load) return 1;
    if (first < write) return 2;
    if (first == write) return 3;
    return 4;
  endfunction

  task automatic test_load_mode_low();
    string place_names [5] = '{"before the load read", "at the load read", "between the load read and the write",
                               "at the write", "after the write"};
    int place_count [5] = '{default: 0};
    bit accepted;
    bit answered;
    logic [1:0] response;
    logic [WORD_BITS-1:0] half;
    int step;
    int macro;
    int place;
    start_test("load_mode_low");
    restart();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      watched_partition = partition;
      for (int written = 0; written < 2; written++) begin
        macro = sweep_macro(partition, written);
        for (int j = 0; j <= 4; j++) begin
          step = fresh_step();
          half = new_half(partition, macro, step);
          point = $sformatf("%s, step_run raised %0d cycles after the acceptance", target_name(partition, macro, step),
                            j);
          stage_word(partition, macro, step, half);
          first_step_read = 0;
          load_read_edge = 0;
          write_edge = 0;
          watching = 1;
          present_write(ADDR_LOAD_DATA3, half[127:96]);
          await_accept(accepted);
          release_write(0);
          load_mode = 0;
          if (j > 0) wait_cycles(j);
          step_run = 1;
          wait_cycles(RUN_CYCLES);
          step_run = 0;
          wait_cycles(8);
          watching = 0;
          if (accepted) begin
            await_response(answered, response);
          end else begin
            bench_fault("LOAD_DATA3 not accepted");
          end
          check(answered && response === OKAY, $sformatf("response %b, expected OKAY", response));

          place = read_place(first_step_read, load_read_edge, write_edge);
          check(first_step_read != 0 && load_read_edge != 0 && write_edge > load_read_edge,
                $sformatf("step read at edge %0d, load read at edge %0d, write at edge %0d", first_step_read,
                          load_read_edge, write_edge));
          $display("load_mode_low: %s: first step read %s", point, place_names[place]);
          place_count[place]++;
          void'(check_word(partition, macro, step, half, 0));
          check_untouched();
          test_points++;

          load_mode = 1;
          wait_cycles(2);
          restart();
        end
      end
    end
    point = "sweep";
    for (int place = 1; place <= 3; place++) begin
      check(place_count[place] > 0, $sformatf("no point put the first step read %s", place_names[place]));
    end
    end_test();
  endtask

  // Watchdog
  initial begin
    #2_000_000;
    $display("FAIL %s: %s: watchdog: the run did not finish", test_name, point);
    $display("WIDE HAZARDS FAIL");
    $fatal(1, "watchdog");
  end

  // Main sequence
  initial begin
    string only;
    if (!$value$plusargs("test=%s", only)) only = "";
    fill_macros();
    bring_up();
    calibrate();
    if (only == "" || only == "targets") test_targets();
    if (only == "" || only == "step_reset") test_step_reset();
    if (only == "" || only == "control_reset") test_control_reset();
    if (only == "" || only == "both_halves") test_both_halves();
    if (only == "" || only == "load_mode_low") test_load_mode_low();
    $display("wide hazards: %0d checks, %0d failed, %0d cycles", total_checks, total_failures, cycle);
    if (total_failures == 0 && total_checks > 0) begin
      $display("WIDE HAZARDS PASS");
      $finish;
    end
    $display("WIDE HAZARDS FAIL");
    $fatal(1, "%0d checks failed", total_failures);
  end

endmodule
