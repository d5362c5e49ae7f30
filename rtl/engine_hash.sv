// H3 key hash
module engine_hash
  import flow_pkg::*;
  import flow_h3_pkg::h3_mask;
(
  input  logic [KEY_BITS-1:0]  key,
  output logic [HASH_BITS-1:0] hash
);

  // XOR the masked key into each hash bit
  always_comb begin
    for (int bit_index = 0; bit_index < HASH_BITS; bit_index++) begin
      hash[bit_index] = ^(key & h3_mask(bit_index));
    end
  end

endmodule
