// One schedule macro, 256 words of 128 bits
module schedule_ram
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [STEP_BITS-1:0] addr,
  input  logic [WORD_BITS-1:0] write_word,
  output logic [WORD_BITS-1:0] read_word
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

endmodule
