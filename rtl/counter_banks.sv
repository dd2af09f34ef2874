// ----------------------------------------------------------------------------
// counter_banks.sv  -  three direction counter banks of one copy
// ----------------------------------------------------------------------------

module counter_banks (
  input  logic            clk,

  // Read rows: lookup from the other copy, or start lookup from registers
  input  logic            request_valid,
  input  logic [2:0][5:0] request_rows,
  input  logic            start_valid,
  input  logic [2:0][5:0] start_rows,

  // Training write and sweep
  input  logic [2:0]       train_write,
  input  logic [2:0][10:0] train_index,
  input  logic [2:0][1:0]  train_value,
  input  logic             sweep_active,
  input  logic [5:0]       sweep_row,

  // Counters of the looked-up block
  input  logic [2:0][10:0] lookup_index,
  output logic [2:0][1:0]  counters
);

  logic                  read_enable;
  logic [2:0][5:0]       read_rows;
  logic [2:0]            write_enable;
  logic [2:0][5:0]       write_rows;
  logic [2:0][63:0]      write_data;
  logic [2:0][63:0]      write_mask;
  logic [2:0][63:0]      read_data;
  logic [2:0]            written;
  logic [2:0][10:0]      written_index;
  logic [2:0][1:0]       written_value;
  logic [2:0][1:0]       stored;

  // -- Read port --------------------------------------------------------------

  assign read_enable = request_valid | start_valid;
  assign read_rows   = request_valid ? request_rows : start_rows;

  // -- Write port: the sweep sets every counter to 1 --------------------------

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_enable[bank] = sweep_active | train_write[bank];
      write_rows[bank]   = sweep_active ? sweep_row : train_index[bank][10:5];
      write_data[bank]   = sweep_active ? {32{2'b01}} : {32{train_value[bank]}};
      for (int column = 0; column < 32; column++) begin
        write_mask[bank][2*column +: 2] = {2{sweep_active | (train_index[bank][4:0] == column[4:0])}};
      end
    end
  end

  // -- Macros -----------------------------------------------------------------

  counter_ram bank0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_rows[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_rows[0]),
    .write_data    (write_data[0]),
    .write_mask    (write_mask[0])
  );

  counter_ram bank1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_rows[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_rows[1]),
    .write_data    (write_data[1]),
    .write_mask    (write_mask[1])
  );

  counter_ram bank2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_rows[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_rows[2]),
    .write_data    (write_data[2]),
    .write_mask    (write_mask[2])
  );

  // -- Same-row bypass --------------------------------------------------------

  // A training write and a lookup of the same row at one edge leave the read
  // data unknown on the written counter, so the counter is taken from a copy of
  // the write. The write is registered beside the macro write, and the select
  // compares it with the lookup index, which is also hashed from registers.
  always_ff @(posedge clk) begin
    written       <= train_write;
    written_index <= train_index;
    written_value <= train_value;
  end

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      stored[bank]   = read_data[bank][2*lookup_index[bank][4:0] +: 2];
      counters[bank] = (written[bank] && written_index[bank] == lookup_index[bank]) ? written_value[bank] : stored[bank];
    end
  end

endmodule
