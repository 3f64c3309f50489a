module nzt_revision (
  output logic [7:0] revision
);

  // one tie cell a bit, so that a metal-only change can set a new revision;
  // revision 0x02 (specification, Revision 0x02)
  TIELOx1_ASAP7_75t_L u_bit0 (.L(revision[0]));
  TIEHIx1_ASAP7_75t_L u_bit1 (.H(revision[1]));
  TIELOx1_ASAP7_75t_L u_bit2 (.L(revision[2]));
  TIELOx1_ASAP7_75t_L u_bit3 (.L(revision[3]));
  TIELOx1_ASAP7_75t_L u_bit4 (.L(revision[4]));
  TIELOx1_ASAP7_75t_L u_bit5 (.L(revision[5]));
  TIELOx1_ASAP7_75t_L u_bit6 (.L(revision[6]));
  TIELOx1_ASAP7_75t_L u_bit7 (.L(revision[7]));

endmodule
