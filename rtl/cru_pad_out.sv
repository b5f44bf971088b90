module cru_pad_out (
  inout  wire  pad,
  input  logic core
);

  (* keep *)
  sg13g2_IOPadOut30mA u_pad (
    .pad(pad),
    .c2p(core)
  );

endmodule
