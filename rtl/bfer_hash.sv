// =============================================================================
// bfer_hash.sv : H3 hash of one key for one way
// =============================================================================

module bfer_hash
  import bfer_pkg::*;
#(
  parameter int TABLE_NUMBER = TABLE_CONTEXT,
  parameter int WAY          = 0,
  parameter int KEY_WIDTH    = CONTEXT_KEY_WIDTH,
  parameter int HASH_WIDTH   = CONTEXT_HASH_WIDTH,
  parameter int FIRST_ROW    = 0
) (
  input  logic [KEY_WIDTH-1:0]  key,
  output logic [HASH_WIDTH-1:0] hash
);

  // Key bits whose row has this hash bit set
  function automatic logic [KEY_WIDTH-1:0] column_mask(input int hash_bit);
    logic [KEY_WIDTH-1:0] mask;
    logic [31:0]          row;
    for (int key_bit = 0; key_bit < KEY_WIDTH; key_bit++) begin
      row = h3_row(TABLE_NUMBER, WAY, FIRST_ROW + key_bit);
      mask[key_bit] = |(row & (32'd1 << hash_bit));
    end
    return mask;
  endfunction

  for (genvar hash_bit = 0; hash_bit < HASH_WIDTH; hash_bit++) begin : g_column
    localparam logic [KEY_WIDTH-1:0] MASK = column_mask(hash_bit);
    assign hash[hash_bit] = ^(key & MASK);
  end

endmodule
