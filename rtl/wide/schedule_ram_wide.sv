// One wide schedule macro of the derivative, 256 words of 256 bits: two logical macros side by side
module schedule_ram_wide
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [STEP_BITS-1:0]   addr,
  input  logic [2*WORD_BITS-1:0] write_word,
  output logic [2*WORD_BITS-1:0] read_word
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

endmodule
