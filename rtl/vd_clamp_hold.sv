module vd_clamp_hold (
  input  logic enable_in,
  input  logic hold,
  output logic enable_out
);

  (* keep *)
  OR2x2_ASAP7_75t_R u_or (
    .A (enable_in),
    .B (hold),
    .Y (enable_out)
  );

endmodule
