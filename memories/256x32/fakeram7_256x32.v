// ----------------------------------------------------------------------------
// fakeram7_256x32.v  -  simulation model of the 256x32 table macro
// ----------------------------------------------------------------------------
// The 256x32 derivative's table macro (Specification, section 16), in the
// manner of the 256x64 model: one port, a read or a write in each enabled
// cycle, the read data registered at the clock.

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] memory [0:255];

  // A write replaces the row and leaves the read data unknown
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
