// Free 64-bit word, new at every step.
module free_word (
  output [63:0] word
);

  assign word = $anyseq;

endmodule
