// ----------------------------------------------------------------------------
// index_hash.sv  -  set, tag and counter indices of a block
// ----------------------------------------------------------------------------

module index_hash (
  input  logic [45:0]      address,
  input  logic [15:0]      history,
  input  logic [31:0]      seed,
  output logic [8:0]       set,
  output logic [15:0]      tag,
  output logic [2:0][10:0] index
);

  logic [10:0] folded;

  assign set = address[8:0] ^ address[17:9] ^ address[26:18] ^ seed[8:0];
  assign tag = address[24:9] ^ address[40:25] ^ {11'b0, address[45:41]} ^ seed[31:16];

  // Skewed counter indices
  assign folded   = address[10:0] ^ address[21:11] ^ seed[19:9];
  assign index[0] = folded ^ history[10:0];
  assign index[1] = folded ^ {history[5:0], history[15:11]};
  assign index[2] = {folded[5:0], folded[10:6]} ^ history[15:5];

endmodule
