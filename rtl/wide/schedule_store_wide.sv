// Schedule macros of a partition in the wide-macro derivative, and the read-modify-write of their words.
// Logical macro m of LOAD_TARGET is half m mod 2 (the low half for even m) of physical macro m / 2, so the
// bytes of destination d lie in physical macro d / 32, bits 8(d mod 32)+7..8(d mod 32), and the words bus
// is bit for bit release 1.0's. The macro has no bit mask, so a schedule word is written as a
// read-modify-write. Beats 0 to 2 are staged as in release 1.0. When beat 1 is registered, the addressed
// physical word is read (the load read). At the next edge, with beat 2, that macro's own shadow select
// registers take the read word (keep_open), and they hold it while beat 3 is registered, so the registered
// beat 3 writes the new half merged with the kept half from the shadow registers. The load read and the write
// take the macro's address from the load bus even when a step read meets them. Outside the write cycle both
// halves of the write data carry the new word, which changes only with the load bus.
module schedule_store_wide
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
  input  logic [MACROS*WORD_BITS-1:0] shadow,
  output logic [MACROS/2-1:0]         keep_open,
  output logic [MACROS*WORD_BITS-1:0] words
);

  localparam int PHYSICAL = MACROS / 2;
  localparam int PHYSICAL_BITS = 2 * WORD_BITS;
  localparam int STAGED_BEATS = LOAD_BEATS - 1;
  localparam int READ_BEAT = 1;

  logic                              valid_q;
  logic [LOAD_BEAT_BITS-1:0]         beat_q;
  logic [LOAD_MACRO_BITS-1:0]        macro_q;
  logic [STEP_BITS-1:0]              step_q;
  logic [LOAD_BITS-1:0]              data_q;
  logic [STAGED_BEATS*LOAD_BITS-1:0] staging;
  logic [WORD_BITS-1:0]              new_word;
  logic                              read_beat;
  logic                              write_beat;
  logic [PHYSICAL-1:0]               load_read;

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

  assign new_word = {data_q, staging};
  assign read_beat = valid_q && beat_q == LOAD_BEAT_BITS'(READ_BEAT);
  assign write_beat = valid_q && beat_q == LOAD_BEAT_BITS'(STAGED_BEATS);

  // kept half: the shadow registers of the macro read by the load take its word at the next edge
  always_ff @(posedge clk_step) begin
    keep_open <= load_read;
  end

  // macros
  for (genvar macro = 0; macro < PHYSICAL; macro++) begin : g_macro
    localparam int LOW = 2 * macro;
    localparam int HIGH = 2 * macro + 1;

    logic                     write;
    logic                     keep_low;
    logic                     keep_high;
    logic                     enable;
    logic                     macro_clk;
    logic [STEP_BITS-1:0]     addr;
    logic [WORD_BITS-1:0]     low_word;
    logic [WORD_BITS-1:0]     high_word;

    assign load_read[macro] = read_beat && macro_q[LOAD_MACRO_BITS-1:1] == (LOAD_MACRO_BITS-1)'(macro);
    assign keep_low = write_beat && macro_q == LOAD_MACRO_BITS'(HIGH);
    assign keep_high = write_beat && macro_q == LOAD_MACRO_BITS'(LOW);
    assign write = keep_low || keep_high;
    assign enable = read_open || write || load_read[macro];
    assign addr = (write || load_read[macro]) ? step_q : addr_q;

    assign low_word = keep_low ? shadow[LOW*WORD_BITS +: WORD_BITS] : new_word;
    assign high_word = keep_high ? shadow[HIGH*WORD_BITS +: WORD_BITS] : new_word;

    clock_gate u_macro_gate (
      .clk         (clk_step),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    schedule_ram_wide u_ram (
      .clk        (macro_clk),
      .enable     (enable),
      .write      (write && !scan_en),
      .addr       (addr),
      .write_word ({high_word, low_word}),
      .read_word  (words[macro*PHYSICAL_BITS +: PHYSICAL_BITS])
    );
  end

endmodule
