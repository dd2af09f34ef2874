// ----------------------------------------------------------------------------
// fakeregfile_64x64.v  -  simulation model of the 64x64 counter macro
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Bits written to the row being read at the same edge are unknown
  always @(posedge rclk) begin
    if (ren_in && wen_in && waddr_in == raddr_in) begin
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
