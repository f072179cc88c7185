module ege_hash
  import ege_pkg::*;
(
  input  logic [61:0] upper,
  input  logic [1:0]  shard,
  output logic [61:0] hash
);

  assign hash = hash_finish(upper, shard);

endmodule
