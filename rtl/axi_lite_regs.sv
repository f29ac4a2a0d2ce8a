// AXI4-Lite register slave of the exchange.
// A write is taken when AWVALID and WVALID are both high, with AWREADY and WREADY raised together for one cycle.
// A read is taken with ARREADY for one cycle, and each response is held until its ready. A write to LOAD_DATA3
// hands the word to the schedule loader, holds off other writes and returns the loader's response. The readies
// and response valids are low, and nothing is taken, from the moment the control reset's pin falls
// (ports_rst_n) until the registers' own synchronous reset (rst_n) is released.
module axi_lite_regs
  import xbar_pkg::*;
(
  input  logic                       clk_ctrl,
  input  logic                       rst_n,
  input  logic                       ports_rst_n,

  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  input  logic [STEP_BITS-1:0]       step_last_used,
  input  logic                       running,
  input  logic                       step_rst_n,
  input  logic                       load_mode,
  output logic [STEP_BITS-1:0]       step_last,
  output logic                       step_last_write,

  output logic [STEP_BITS-1:0]       target_step,
  output logic [LOAD_MACRO_BITS-1:0] target_macro,
  output logic [2:0]                 target_part,
  output logic [WORD_BITS-1:0]       load_word,
  output logic                       load_start,
  input  logic                       load_busy,
  input  logic                       load_done,
  input  logic                       load_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONFIG = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_STEP_LAST = 10'h003;
  localparam logic [9:0] REG_LOAD_TARGET = 10'h004;
  localparam logic [9:0] REG_LOAD_DATA0 = 10'h008;
  localparam logic [9:0] REG_LOAD_DATA1 = 10'h009;
  localparam logic [9:0] REG_LOAD_DATA2 = 10'h00A;
  localparam logic [9:0] REG_LOAD_DATA3 = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h5842_0100;
  localparam logic [31:0] CONFIG_VALUE = {8'(LOAD_TARGETS), 8'(QUADRANT_MACROS), 8'(STEPS - 1), 8'(BCAST_WIDTH)};

  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_ready;
  logic        write_response;
  logic        write_fire;
  logic        write_mapped;
  logic        read_ready;
  logic        read_response;
  logic        read_fire;
  logic        read_mapped;
  logic [31:0] read_value;

  assign write_word = s_axi_awaddr[11:2];
  assign read_word = s_axi_araddr[11:2];

  // write handshake
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_response && !load_busy;
    end
  end

  assign s_axi_awready = write_ready && ports_rst_n;
  assign s_axi_wready = write_ready && ports_rst_n;
  assign write_fire = write_ready && ports_rst_n && s_axi_awvalid && s_axi_wvalid;

  assign write_mapped = write_word <= REG_LOAD_TARGET || (write_word >= REG_LOAD_DATA0 && write_word <= REG_LOAD_DATA3);
  assign load_start = write_fire && write_word == REG_LOAD_DATA3;

  // STEP_LAST
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      step_last <= '1;
      step_last_write <= 1'b0;
    end else begin
      step_last_write <= write_fire && write_word == REG_STEP_LAST && s_axi_wstrb[0];
      if (write_fire && write_word == REG_STEP_LAST && s_axi_wstrb[0]) begin
        step_last <= s_axi_wdata[STEP_BITS-1:0];
      end
    end
  end

  // LOAD_TARGET
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      target_step <= '0;
      target_macro <= '0;
      target_part <= '0;
    end else if (write_fire && write_word == REG_LOAD_TARGET) begin
      if (s_axi_wstrb[0]) begin
        target_step <= s_axi_wdata[7:0];
      end
      if (s_axi_wstrb[1]) begin
        target_macro <= s_axi_wdata[10:8];
        target_part <= s_axi_wdata[14:12];
      end
    end
  end

  // LOAD_DATA0 to LOAD_DATA3
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      load_word <= '0;
    end else if (write_fire) begin
      for (int beat = 0; beat < LOAD_BEATS; beat++) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (write_word == REG_LOAD_DATA0 + 10'(beat) && s_axi_wstrb[byte_index]) begin
            load_word[beat*LOAD_BITS + byte_index*8 +: 8] <= s_axi_wdata[byte_index*8 +: 8];
          end
        end
      end
    end
  end

  // write response
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      write_response <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_fire && !load_start) begin
      write_response <= 1'b1;
      s_axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (load_done) begin
      write_response <= 1'b1;
      s_axi_bresp <= load_error ? RESP_SLVERR : RESP_OKAY;
    end else if (s_axi_bready) begin
      write_response <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response && ports_rst_n;

  // read handshake
  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axi_arvalid && !read_response;
    end
  end

  assign s_axi_arready = read_ready && ports_rst_n;
  assign read_fire = read_ready && ports_rst_n && s_axi_arvalid;

  // read data
  // running, step_rst_n and step_last_used are clk_step registers timed into this clock, so a read that meets
  // a change returns the value before or after it.
  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_word)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = CONFIG_VALUE;
      REG_STATUS: read_value = {28'b0, load_busy, !step_rst_n, load_mode, running};
      REG_STEP_LAST: read_value = {24'b0, step_last_used};
      REG_LOAD_TARGET: read_value = {17'b0, target_part, 1'b0, target_macro, target_step};
      REG_LOAD_DATA0: read_value = load_word[31:0];
      REG_LOAD_DATA1: read_value = load_word[63:32];
      REG_LOAD_DATA2: read_value = load_word[95:64];
      REG_LOAD_DATA3: read_value = load_word[127:96];
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      read_response <= 1'b0;
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      read_response <= 1'b1;
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign s_axi_rvalid = read_response && ports_rst_n;

endmodule
