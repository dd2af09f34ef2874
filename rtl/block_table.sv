// ----------------------------------------------------------------------------
// block_table.sv  -  four descriptor macros of one table copy
// ----------------------------------------------------------------------------

module block_table (
  input  logic        clk,

  // Lookup from the other copy, late in the cycle
  input  logic        request_valid,
  input  logic [8:0]  request_set,

  // Accesses prepared from registers
  input  logic        start_valid,
  input  logic [8:0]  start_set,
  input  logic        write_valid,
  input  logic        write_way,
  input  logic [8:0]  write_set,
  input  logic [63:0] write_data,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,

  // Read data of both ways in the lookup cycle
  input  logic        read_half,
  output logic [63:0] way0_data,
  output logic [63:0] way1_data
);

  logic [7:0]       local_row;
  logic [1:0][1:0]  local_enable;
  logic             local_write;
  logic [63:0]      local_data;
  logic [7:0]       address;
  logic [1:0][1:0]  enable;
  logic             write;
  logic [1:0][63:0] way_data_half0;
  logic [1:0][63:0] way_data_half1;

  // -- Local access: sweep, then table write, then start lookup ---------------

  assign local_row   = sweep_active ? sweep_row : write_valid ? write_set[7:0] : start_set[7:0];
  assign local_write = sweep_active | write_valid;
  assign local_data  = sweep_active ? 64'b0 : write_data;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int half = 0; half < 2; half++) begin
        local_enable[way][half] = sweep_active
                                | (write_valid & (write_way == way[0]) & (write_set[8] == half[0]))
                                | (start_valid & (start_set[8] == half[0]));
      end
    end
  end

  // -- Final select in front of the macro pins --------------------------------

  // The request arrives at the end of the loop between the copies, so it only
  // meets this one select. Everything on the local side comes from registers.
  assign address = request_valid ? request_set[7:0] : local_row;
  assign write   = request_valid ? 1'b0 : local_write;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      for (int half = 0; half < 2; half++) begin
        enable[way][half] = request_valid ? (request_set[8] == half[0]) : local_enable[way][half];
      end
    end
  end

  // -- Macros -----------------------------------------------------------------

  table_ram way0_half0 (
    .clk        (clk),
    .enable     (enable[0][0]),
    .write      (write),
    .address    (address),
    .write_data (local_data),
    .read_data  (way_data_half0[0])
  );

  table_ram way0_half1 (
    .clk        (clk),
    .enable     (enable[0][1]),
    .write      (write),
    .address    (address),
    .write_data (local_data),
    .read_data  (way_data_half1[0])
  );

  table_ram way1_half0 (
    .clk        (clk),
    .enable     (enable[1][0]),
    .write      (write),
    .address    (address),
    .write_data (local_data),
    .read_data  (way_data_half0[1])
  );

  table_ram way1_half1 (
    .clk        (clk),
    .enable     (enable[1][1]),
    .write      (write),
    .address    (address),
    .write_data (local_data),
    .read_data  (way_data_half1[1])
  );

  // -- Read data of the looked-up half ----------------------------------------

  assign way0_data = read_half ? way_data_half1[0] : way_data_half0[0];
  assign way1_data = read_half ? way_data_half1[1] : way_data_half0[1];

endmodule
