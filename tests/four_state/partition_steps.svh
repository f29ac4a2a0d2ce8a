// Clock, checks and stimulus shared by the partition benches

  localparam int LAST_STEP = 3;
  localparam int MACROS = 6;

  always begin
    #0.5;
    clk_step = 1;
    #0.5;
    clk_step = 0;
  end

  // The partition's registers are cleared from the second edge that samples rst_step_n low.
  int reset_edges = 0;
  bit live = 0;
  int errors = 0;
  int checked = 0;

  always @(posedge clk_step) begin
    if (!rst_step_n) reset_edges++;
    if (reset_edges >= 2) live = 1;
  end

  // scan_out shows the state of the last flop of each chain outside shift mode, and a chain may end on a
  // flop that has no reset (a shadow select byte), so it is counted and not judged.
  int scan_out_unknown = 0;

  int unknown_cycles [string];

  task automatic report(string name, logic unknown);
    checked++;
    if (unknown) begin
      errors++;
      unknown_cycles[name] = unknown_cycles.exists(name) ? unknown_cycles[name] + 1 : 1;
      if (errors <= 20) $error("%0t: %s is unknown", $time, name);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_step);
  endtask

  // One schedule word: beats 0 to 3 in consecutive cycles
  task automatic load_word(int macro, int step);
    for (int beat = 0; beat < 4; beat++) begin
      load_valid = 1;
      load_beat = 2'(beat);
      load_macro = 3'(macro);
      load_step = 8'(step);
      load_data = $urandom();
      cycles(1);
    end
    load_valid = 0;
    cycles(1);
  endtask

  // Steps through words 0 to LAST_STEP, the address following the step count as the top drives it
  task automatic run_steps(int count);
    step_run = 1;
    for (int n = 0; n < count; n++) begin
      cycles(1);
      step_addr = (step_addr >= LAST_STEP) ? 8'd0 : step_addr + 8'd1;
    end
    step_run = 0;
    cycles(6);
  endtask

  // The outputs must move while stepping, or knowing them would prove little
  int output_changes = 0;
  logic [159:0] previous_outputs = '0;

  initial begin
    cycles(10);
    rst_step_n = 1;
    cycles(4);
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int step = 0; step <= LAST_STEP; step++) load_word(macro, step);
    end
    step_addr = 0;
    step_restart = 1;
    cycles(1);
    step_restart = 0;
    cycles(2);
    run_steps(40);
    rst_step_n = 0;
    cycles(8);
    rst_step_n = 1;
    cycles(2);
    step_addr = 0;
    run_steps(30);
    $display("%0d checks of outputs, %0d unknown, outputs changed %0d times", checked, errors, output_changes);
    foreach (unknown_cycles[name]) $display("%s is unknown in %0d cycles", name, unknown_cycles[name]);
    $display("scan_out unknown in %0d cycles after reset", scan_out_unknown);
    if (output_changes < 10) $error("the outputs hardly moved");
    if (errors == 0 && checked > 0 && output_changes >= 10) $display("FOUR STATE PASS");
    else $error("FOUR STATE FAIL");
    $finish;
  end
