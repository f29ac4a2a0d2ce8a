// Schedule macros of a partition and the staging of their load words.
// Load beats 0 to 2 are held in a staging register, and the registered beat 3 writes the whole word into the
// addressed macro in the cycle it arrives. Each macro has its own clock gate, open for a read step or reset
// (read_open) or a write to that macro, and its chip enable equals that gate's enable.
module schedule_store
  import xbar_pkg::*;
#(
  parameter int MACROS = QUADRANT_MACROS
) (
  input  logic                        clk_step,
  input  logic                        scan_en,
  input  logic                        rst_q,
  input  logic                        read_open,
  input  logic [STEP_BITS-1:0]        addr_q,
  input  logic                        load_valid,
  input  logic [LOAD_BEAT_BITS-1:0]   load_beat,
  input  logic [LOAD_MACRO_BITS-1:0]  load_macro,
  input  logic [STEP_BITS-1:0]        load_step,
  input  logic [LOAD_BITS-1:0]        load_data,
  output logic [MACROS*WORD_BITS-1:0] words
);

  localparam int STAGED_BEATS = LOAD_BEATS - 1;

  logic                              valid_q;
  logic [LOAD_BEAT_BITS-1:0]         beat_q;
  logic [LOAD_MACRO_BITS-1:0]        macro_q;
  logic [STEP_BITS-1:0]              step_q;
  logic [LOAD_BITS-1:0]              data_q;
  logic [STAGED_BEATS*LOAD_BITS-1:0] staging;
  logic [WORD_BITS-1:0]              write_word;

  // load bus input registers
  always_ff @(posedge clk_step) begin
    if (rst_q) begin
      valid_q <= 1'b0;
      beat_q <= '0;
      macro_q <= '0;
      step_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= load_valid;
      beat_q <= load_beat;
      macro_q <= load_macro;
      step_q <= load_step;
      data_q <= load_data;
    end
  end

  // staging of beats 0 to 2
  // Reset holds these gates open for many cycles and data_q is already zero from its second cycle, so
  // staging is cleared without a reset term of its own.
  for (genvar beat = 0; beat < STAGED_BEATS; beat++) begin : g_stage
    logic                 stage_enable;
    logic                 stage_clk;
    logic [LOAD_BITS-1:0] stage_data;

    assign stage_enable = (valid_q && beat_q == LOAD_BEAT_BITS'(beat)) || rst_q;

    clock_gate u_stage_gate (
      .clk         (clk_step),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_data <= data_q;
    end

    assign staging[beat*LOAD_BITS +: LOAD_BITS] = stage_data;
  end

  assign write_word = {data_q, staging};

  // macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic                 write;
    logic                 enable;
    logic                 macro_clk;
    logic [STEP_BITS-1:0] addr;

    assign write = valid_q && beat_q == LOAD_BEAT_BITS'(STAGED_BEATS) && macro_q == LOAD_MACRO_BITS'(macro);
    assign enable = read_open || write;
    assign addr = write ? step_q : addr_q;

    clock_gate u_macro_gate (
      .clk         (clk_step),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    schedule_ram u_ram (
      .clk        (macro_clk),
      .enable     (enable),
      .write      (write && !scan_en),
      .addr       (addr),
      .write_word (write_word),
      .read_word  (words[macro*WORD_BITS +: WORD_BITS])
    );
  end

endmodule
