// Shadow and active select registers of a partition in the wide-macro derivative.
// As release 1.0's select stage, with two more duties for the shadow bytes. Each half of a physical macro has
// its own shadow gate, which also opens at the edge after a load read of that macro (keep_open), so the shadow
// bytes hold the read word while the schedule write keeps one half of it; and the shadow bytes go to the
// schedule store as the kept half. The active bytes take the shadow bytes only in the cycle after a step read
// has reloaded them (e1 before e2), so a word kept for a schedule write never reaches the selects unless a step
// read met the load read, a case of load_mode lowered while a write is pending, where the interface leaves the
// selects unspecified.
module select_stage_wide
  import xbar_pkg::*;
#(
  parameter int DESTS  = QUADRANT_DESTS,
  parameter int MACROS = QUADRANT_MACROS,
  parameter int GROUPS = QUADRANT_GROUPS
) (
  input  logic                          clk_step,
  input  logic                          scan_en,
  input  logic                          clear_q,
  input  logic                          shadow_open,
  input  logic [MACROS/2-1:0]           keep_open,
  input  logic                          active_open,
  input  logic [MACROS*WORD_BITS-1:0]   words,
  output logic [MACROS*WORD_BITS-1:0]   shadow,
  output logic [DESTS*SELECT_BITS-1:0]  selects
);

  // the physical macros hold exactly the destinations' bytes
  if (MACROS * WORD_BITS != DESTS * SELECT_BITS) begin : g_size_check
    $error("select_stage_wide: the macros must hold exactly one byte per destination");
  end

  // shadow bytes per logical macro, the half of a physical macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_shadow
    localparam int START = macro * WORD_BITS;

    logic                 shadow_enable;
    logic                 shadow_clk;
    logic [WORD_BITS-1:0] shadow_bytes;

    assign shadow_enable = shadow_open || keep_open[macro / 2];

    clock_gate u_shadow_gate (
      .clk         (clk_step),
      .enable      (shadow_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_bytes <= words[START +: WORD_BITS];
    end

    assign shadow[START +: WORD_BITS] = shadow_bytes;
  end

  // active bytes per tree group
  for (genvar group = 0; group < GROUPS; group++) begin : g_active
    localparam int START = group * GROUP_DESTS * SELECT_BITS;
    localparam int STOP = (group + 1) * GROUP_DESTS < DESTS ? (group + 1) * GROUP_DESTS * SELECT_BITS
                                                            : DESTS * SELECT_BITS;

    logic                  active_clk;
    logic [STOP-START-1:0] active_bytes;

    clock_gate u_active_gate (
      .clk         (clk_step),
      .enable      (active_open),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (clear_q) begin
        active_bytes <= '1;
      end else begin
        active_bytes <= shadow[STOP-1:START];
      end
    end

    assign selects[STOP-1:START] = active_bytes;
  end

endmodule
