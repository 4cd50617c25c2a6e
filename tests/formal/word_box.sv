// Boxes of the table proof
module proof_word_21 (
  output logic [20:0] value
);
endmodule

module proof_word_46 (
  output logic [45:0] value
);
endmodule

module proof_product (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] p
);
endmodule
