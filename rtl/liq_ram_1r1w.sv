// One-read one-write register file, mapped to the kit macro of the same size
module liq_ram_1r1w #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic [WIDTH-1:0]         wr_mask,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

  // The kit has a macro for these two sizes only, so any other size elaborates without one and fails lint.
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_addr),
      .rdata_out (rd_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .ren_in    (rd_en),
      .raddr_in  (rd_addr),
      .rdata_out (rd_data),
      .wclk      (clk),
      .wen_in    (wr_en),
      .waddr_in  (wr_addr),
      .wdata_in  (wr_data),
      .wmask_in  (wr_mask)
    );
  end

endmodule
