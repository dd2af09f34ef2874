// ----------------------------------------------------------------------------
// table_ram.sv  -  descriptor wrapper on two 256x32 single-port macros
// ----------------------------------------------------------------------------
// The 256x32 derivative's table wrapper (Specification, section 16), with the
// released module name and ports. Its build copies this file over the
// patched copy's rtl/table_ram.sv. Word 0 holds descriptor bits 31..0 and
// word 1 bits 63..32 of the same row; both macros take the wrapper's
// address, chip enable, write enable and clock, and the read data is the
// two words side by side, so no multiplexer and no cycle is added.

module table_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  if (1) begin : word0
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[31:0]),
      .rd_out  (read_data[31:0])
    );
  end

  if (1) begin : word1
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[63:32]),
      .rd_out  (read_data[63:32])
    );
  end

endmodule
