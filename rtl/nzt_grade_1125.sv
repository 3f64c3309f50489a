package nzt_grade;

  // 1.125 GHz grade
  localparam bit GATHER_VALID_COPY = 1'b0;

endpackage
