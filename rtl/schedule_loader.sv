// Schedule writes from the register side to the partitions' load ports.
// The clk_ctrl side checks a LOAD_DATA3 write and raises a request level. The clk_step side waits until the
// exchange is halted, sends the word as four beats through stage A and the addressed partition's stage B, waits
// for the partition to write its macro and raises done. Request and done form a four-phase handshake between the
// two synchronous clocks, and the response follows done, so a step reset in between is reported.
module schedule_loader
  import xbar_pkg::*;
(
  input  logic                                         clk_ctrl,
  input  logic                                         clk_step,
  input  logic                                         ctrl_rst_n,
  input  logic                                         step_rst_n,
  input  logic                                         load_mode,

  input  logic                                         load_start,
  input  logic [STEP_BITS-1:0]                         target_step,
  input  logic [LOAD_MACRO_BITS-1:0]                   target_macro,
  input  logic [2:0]                                   target_part,
  input  logic [WORD_BITS-1:0]                         load_word,
  output logic                                         load_busy,
  output logic                                         load_done,
  output logic                                         load_error,

  input  logic                                         halted,
  output logic [LOAD_TARGETS-1:0]                      part_valid,
  output logic [LOAD_TARGETS-1:0][LOAD_BEAT_BITS-1:0]  part_beat,
  output logic [LOAD_TARGETS-1:0][LOAD_MACRO_BITS-1:0] part_macro,
  output logic [LOAD_TARGETS-1:0][STEP_BITS-1:0]       part_step,
  output logic [LOAD_TARGETS-1:0][LOAD_BITS-1:0]       part_data
);

  // Edges from stage A to the macro write: stage B, partition input register, macro.
  localparam int WRITE_DELAY = 3;

  typedef enum logic [1:0] {
    CTRL_IDLE,
    CTRL_REQUEST,
    CTRL_RELEASE
  } ctrl_state_t;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SEND,
    STEP_WAIT,
    STEP_DONE
  } step_state_t;

  ctrl_state_t                ctrl_state;
  logic                       request;
  logic                       error_seen;
  logic                       target_valid;
  logic                       reject;

  step_state_t                step_state;
  logic                       done;
  logic                       abort;
  logic [LOAD_BEAT_BITS-1:0]  beat;
  logic [1:0]                 wait_count;
  logic [LOAD_TARGETS-1:0]    valid_a;
  logic [LOAD_BEAT_BITS-1:0]  beat_a;
  logic [LOAD_MACRO_BITS-1:0] macro_a;
  logic [STEP_BITS-1:0]       step_a;
  logic [LOAD_BITS-1:0]       data_a;

  // target check
  always_comb begin
    if (target_part < 3'(QUADRANTS)) begin
      target_valid = target_macro < LOAD_MACRO_BITS'(QUADRANT_MACROS);
    end else if (target_part == 3'(QUADRANTS)) begin
      target_valid = target_macro < LOAD_MACRO_BITS'(GLOBAL_MACROS);
    end else begin
      target_valid = 1'b0;
    end
  end

  // load_mode is static while a write can be pending.
  // step_rst_n is a clk_step synchronizer output that lasts at least 8 clk_step cycles, so clk_ctrl always sees it.
  assign reject = !load_mode || !target_valid || !step_rst_n;

  // register side
  // done is a clk_step register that holds until request drops, so it is stable for whole clk_ctrl periods.
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_rst_n) begin
      ctrl_state <= CTRL_IDLE;
      request <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      case (ctrl_state)
        CTRL_IDLE: begin
          if (load_start && !reject) begin
            ctrl_state <= CTRL_REQUEST;
            request <= 1'b1;
            error_seen <= 1'b0;
          end
        end
        CTRL_REQUEST: begin
          error_seen <= error_seen || !step_rst_n;
          if (done || !step_rst_n) begin
            ctrl_state <= CTRL_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          error_seen <= error_seen || !step_rst_n;
          if (!done) begin
            ctrl_state <= CTRL_IDLE;
          end
        end
      endcase
    end
  end

  assign load_busy = ctrl_state != CTRL_IDLE;

  // response
  always_comb begin
    if (ctrl_state == CTRL_IDLE) begin
      load_done = load_start && reject;
      load_error = 1'b1;
    end else begin
      load_done = ctrl_state == CTRL_RELEASE && !done;
      load_error = error_seen || !step_rst_n;
    end
  end

  // step side
  // request and ctrl_rst_n are clk_ctrl registers, stable for a whole clk_ctrl period.
  // target_step, target_macro, target_part and load_word are clk_ctrl registers that no write changes while
  // request is high, and a control reset aborts the sequence before it clears them.
  assign abort = !request || !ctrl_rst_n;

  always_ff @(posedge clk_step) begin
    if (!step_rst_n) begin
      step_state <= STEP_IDLE;
      beat <= '0;
      wait_count <= '0;
      done <= 1'b0;
    end else begin
      case (step_state)
        STEP_IDLE: begin
          beat <= '0;
          if (request && ctrl_rst_n && halted) begin
            step_state <= STEP_SEND;
          end
        end
        STEP_SEND: begin
          beat <= beat + 1'b1;
          wait_count <= 2'(WRITE_DELAY - 1);
          if (abort) begin
            step_state <= STEP_IDLE;
          end else if (beat == LOAD_BEAT_BITS'(LOAD_BEATS - 1)) begin
            step_state <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            step_state <= STEP_DONE;
            done <= 1'b1;
          end
        end
        default: begin
          if (!request) begin
            step_state <= STEP_IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  // stage A
  always_ff @(posedge clk_step) begin
    if (!step_rst_n) begin
      valid_a <= '0;
      beat_a <= '0;
      macro_a <= '0;
      step_a <= '0;
      data_a <= '0;
    end else begin
      for (int target = 0; target < LOAD_TARGETS; target++) begin
        valid_a[target] <= step_state == STEP_SEND && !abort && target_part == 3'(target);
      end
      beat_a <= beat;
      macro_a <= target_macro;
      step_a <= target_step;
      data_a <= load_word[beat*LOAD_BITS +: LOAD_BITS];
    end
  end

  // stage B, one copy per partition
  // A control reset drops beats still in flight, so a word whose last beat has not reached the partition is
  // never written.
  always_ff @(posedge clk_step) begin
    if (!step_rst_n) begin
      part_valid <= '0;
      part_beat <= '0;
      part_macro <= '0;
      part_step <= '0;
      part_data <= '0;
    end else begin
      for (int target = 0; target < LOAD_TARGETS; target++) begin
        part_valid[target] <= valid_a[target] && ctrl_rst_n;
        part_beat[target] <= beat_a;
        part_macro[target] <= macro_a;
        part_step[target] <= step_a;
        part_data[target] <= data_a;
      end
    end
  end

endmodule
