// Version field of the TAP's IDCODE, one tie cell a bit.
module idcode_version (
  output [3:0] version
);

  // Each bit keeps its own driver, and the layout puts a cell of the other value beside it, so
  // that a revision made in the metal layers alone can change the bit by moving its connection.
  sg13g2_tielo u_tie0 (.L_LO(version[0]));
  sg13g2_tiehi u_tie1 (.L_HI(version[1]));
  sg13g2_tielo u_tie2 (.L_LO(version[2]));
  sg13g2_tielo u_tie3 (.L_LO(version[3]));

endmodule
