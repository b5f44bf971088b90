module cru_pad_in (
  inout  wire  pad,
  output logic core
);

  (* keep *)
  sg13g2_IOPadIn u_pad (
    .pad(pad),
    .p2c(core)
  );

endmodule
