// Metal revision field of the ID register, one tie cell a bit.
module id_revision (
  output [7:0] revision
);

  // Each bit keeps its own driver, and the layout puts a cell of the other value beside it, so
  // that a revision made in the metal layers alone can change the bit by moving its connection.
  sg13g2_tiehi u_tie0 (.L_HI(revision[0]));
  sg13g2_tielo u_tie1 (.L_LO(revision[1]));
  sg13g2_tielo u_tie2 (.L_LO(revision[2]));
  sg13g2_tielo u_tie3 (.L_LO(revision[3]));
  sg13g2_tielo u_tie4 (.L_LO(revision[4]));
  sg13g2_tielo u_tie5 (.L_LO(revision[5]));
  sg13g2_tielo u_tie6 (.L_LO(revision[6]));
  sg13g2_tielo u_tie7 (.L_LO(revision[7]));

endmodule
