module ege_hash
  import ege_pkg::*;
(
  input  logic [63:0] fold,
  output logic [61:0] hash
);

  assign hash = 62'(hash_finish(fold) >> 2);

endmodule
