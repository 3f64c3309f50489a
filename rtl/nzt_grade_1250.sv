package nzt_grade;

  // 1.25 GHz grade: stage G takes its valid from its own copy of the tiles' valid bits,
  // because the AND of the eight tiles' out_valid does not fit the period
  localparam bit GATHER_VALID_COPY = 1'b1;

endpackage
