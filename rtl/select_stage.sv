// Shadow and active select registers of a partition.
// The shadow bytes sit at the macro pins and take the word read in the previous cycle; the active bytes sit at
// the mux trees and take the shadow bytes one cycle later. Reset and an accepted restart (clear_q) set the active
// bytes to 8'hFF, which drives every destination to 0. The shadow bytes need no clear, because e1 always reloads
// them in the cycle before e2 copies them.
module select_stage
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
  input  logic                          active_open,
  input  logic [MACROS*WORD_BITS-1:0]   words,
  output logic [DESTS*SELECT_BITS-1:0]  selects
);

  logic [DESTS*SELECT_BITS-1:0] shadow;

  // bytes of the last macro beyond DESTS
  if (MACROS * WORD_BITS > DESTS * SELECT_BITS) begin : g_spare
    logic unused_bytes;
    assign unused_bytes = ^words[MACROS*WORD_BITS-1:DESTS*SELECT_BITS];
  end

  // shadow bytes per macro
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_shadow
    localparam int START = macro * DESTS_PER_MACRO * SELECT_BITS;
    localparam int STOP = (macro + 1) * DESTS_PER_MACRO < DESTS ? (macro + 1) * DESTS_PER_MACRO * SELECT_BITS
                                                                : DESTS * SELECT_BITS;

    logic                  shadow_clk;
    logic [STOP-START-1:0] shadow_bytes;

    clock_gate u_shadow_gate (
      .clk         (clk_step),
      .enable      (shadow_open),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_bytes <= words[STOP-1:START];
    end

    assign shadow[STOP-1:START] = shadow_bytes;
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
