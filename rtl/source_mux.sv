// Select of one source bit for every destination.
// Each tree is an AND-OR tree of radix 4: every pair of select bits is decoded to four one-hot lines, and each
// level keeps one of four nodes. Source numbers at or above SOURCES have no leaf, so such a select drives 0.
// Each group of trees reads its own copy of the sources, which keeps the fan-out of a source bit local.
module source_mux
  import xbar_pkg::*;
#(
  parameter int SOURCES = QUADRANT_SOURCES,
  parameter int DESTS   = QUADRANT_DESTS,
  parameter int GROUPS  = QUADRANT_GROUPS
) (
  input  logic [GROUPS*SOURCES-1:0]    sources,
  input  logic [DESTS*SELECT_BITS-1:0] selects,
  output logic [DESTS-1:0]             bits
);

  localparam int RADIX_BITS = 2;
  localparam int RADIX = 1 << RADIX_BITS;
  localparam int LEVELS = SELECT_BITS / RADIX_BITS;
  localparam int SPAN = 1 << SELECT_BITS;

  function automatic logic pick(input logic [SOURCES-1:0] source, input logic [SELECT_BITS-1:0] select);
    logic [SPAN-1:0]  node;
    logic [RADIX-1:0] hot;
    node = SPAN'(source);
    for (int level = 0; level < LEVELS; level++) begin
      hot = RADIX'(1) << select[level*RADIX_BITS +: RADIX_BITS];
      // node n of this level overwrites a node that is already used
      for (int n = 0; n < SPAN >> ((level + 1) * RADIX_BITS); n++) begin
        node[n] = |(node[n*RADIX +: RADIX] & hot);
      end
    end
    return node[0];
  endfunction

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_tree
    localparam int GROUP = dest / GROUP_DESTS;

    assign bits[dest] = pick(sources[GROUP*SOURCES +: SOURCES], selects[dest*SELECT_BITS +: SELECT_BITS]);
  end

endmodule
