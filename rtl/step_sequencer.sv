// Step counter and the run, address and restart stages toward the partitions.
// Only the counter follows step_run. Its address, run and restart flags pass stage A and a stage B copy per
// partition on the free clock, so every partition sees them with the same delay. A sixth stage B copy feeds the
// top's own e0/e1/e2 chain, which freezes the retiming registers and tracks the step applied at the ports.
module step_sequencer
  import xbar_pkg::*;
(
  input  logic                                   clk_step,
  input  logic                                   rst_n,
  input  logic                                   step_run,
  input  logic                                   step_restart,
  input  logic                                   load_mode,
  input  logic                                   ctrl_rst_n,
  input  logic [STEP_BITS-1:0]                   step_last,
  input  logic                                   step_last_write,
  output logic [STEP_BITS-1:0]                   step_last_used,
  output logic                                   halted,
  output logic                                   run_e2,
  output logic [STEP_BITS-1:0]                   step_index,
  output logic [LOAD_TARGETS-1:0]                part_rst_n,
  output logic [LOAD_TARGETS-1:0]                part_run,
  output logic [LOAD_TARGETS-1:0]                part_restart,
  output logic [LOAD_TARGETS-1:0][STEP_BITS-1:0] part_addr
);

  logic                 run_q;
  logic                 restart_q;
  logic [STEP_BITS-1:0] step_count;
  logic                 at_last;
  logic                 restart_accept;
  logic                 last_pending;
  logic                 adopt_at_wrap;
  logic                 adopt_halted;
  logic [STEP_BITS-1:0] addr_a;
  logic                 run_a;
  logic                 restart_a;
  logic [STEP_BITS-1:0] addr_b;
  logic                 run_b;
  logic                 restart_b;
  logic [STEP_BITS-1:0] addr_e0;
  logic                 run_e0;
  logic                 restart_e0;
  logic                 run_e1;
  logic [STEP_BITS-1:0] index_read;
  logic [STEP_BITS-1:0] index_shadow;

  // input registers
  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      run_q <= step_run && !load_mode;
      restart_q <= step_restart;
    end
  end

  assign halted = !(run_q || run_a || run_b || run_e0 || run_e1 || run_e2);
  assign restart_accept = restart_q && halted;

  // step counter
  // The wrap compares with >= so that a period shortened while halted ends at the current step.
  assign at_last = step_count >= step_last_used;

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (run_q) begin
      step_count <= at_last ? '0 : step_count + 1'b1;
    end else if (restart_accept) begin
      step_count <= '0;
    end
  end

  // period in use
  // step_last and step_last_write are clk_ctrl registers, each stable for a whole clk_ctrl period.
  // ctrl_rst_n is the clk_ctrl reset synchronizer output, stable for a whole clk_ctrl period.
  // A control reset drops a write not yet taken, so the exchange keeps its period through that reset.
  assign adopt_at_wrap = run_q && at_last && last_pending && ctrl_rst_n;
  assign adopt_halted = halted && ctrl_rst_n;

  always_ff @(posedge clk_step) begin
    if (!rst_n || !ctrl_rst_n) begin
      last_pending <= 1'b0;
    end else if (step_last_write) begin
      last_pending <= 1'b1;
    end else if (adopt_at_wrap || adopt_halted) begin
      last_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      step_last_used <= '1;
    end else if (adopt_at_wrap || adopt_halted) begin
      step_last_used <= step_last;
    end
  end

  // stage A
  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      addr_a <= '0;
      run_a <= 1'b0;
      restart_a <= 1'b0;
    end else begin
      addr_a <= step_count;
      run_a <= run_q;
      restart_a <= restart_accept;
    end
  end

  // stage B, one copy per partition and one for the top
  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      part_addr <= '0;
      part_run <= '0;
      part_restart <= '0;
      addr_b <= '0;
      run_b <= 1'b0;
      restart_b <= 1'b0;
    end else begin
      for (int target = 0; target < LOAD_TARGETS; target++) begin
        part_addr[target] <= addr_a;
        part_run[target] <= run_a;
        part_restart[target] <= restart_a;
      end
      addr_b <= addr_a;
      run_b <= run_a;
      restart_b <= restart_a;
    end
  end

  // partition reset retiming
  always_ff @(posedge clk_step) begin
    for (int target = 0; target < LOAD_TARGETS; target++) begin
      part_rst_n[target] <= rst_n;
    end
  end

  // top enable chain
  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      addr_e0 <= '0;
      run_e0 <= 1'b0;
      restart_e0 <= 1'b0;
      run_e1 <= 1'b0;
      run_e2 <= 1'b0;
    end else begin
      addr_e0 <= addr_b;
      run_e0 <= run_b;
      restart_e0 <= restart_b;
      run_e1 <= run_e0;
      run_e2 <= run_e1;
    end
  end

  // step index, staged like the selects
  always_ff @(posedge clk_step) begin
    if (!rst_n) begin
      index_read <= '0;
    end else if (run_e0) begin
      index_read <= addr_e0;
    end
  end

  always_ff @(posedge clk_step) begin
    if (!rst_n || restart_e0) begin
      index_shadow <= '1;
      step_index <= '1;
    end else begin
      if (run_e1) begin
        index_shadow <= index_read;
      end
      if (run_e2) begin
        step_index <= index_shadow;
      end
    end
  end

endmodule
