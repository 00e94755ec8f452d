// Store return merge

module mxe_store_merge
  import mxe_pkg::*;
#(
  parameter int TILE_INDEX = 0
) (
  input  logic [SLICE_BITS-1:0]        upstream,
  input  logic [TILE_PAYLOAD_BITS-1:0] tile_out,
  output logic [SLICE_BITS-1:0]        merged
);

  // place word c of the tile at position 2k xor c
  always_comb begin
    merged = upstream;
    for (int position = 0; position < SLICE_WORDS; position++) begin
      if ((position ^ (2 * TILE_INDEX)) < COLS_PER_TILE) begin
        merged[ACC_BITS*position +: ACC_BITS] = upstream[ACC_BITS*position +: ACC_BITS] | tile_out[ACC_BITS*(position ^ (2 * TILE_INDEX)) +: ACC_BITS];
      end
    end
  end

endmodule
