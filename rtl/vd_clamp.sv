module vd_clamp (
  input  logic data_in,
  input  logic enable,
  output logic data_out
);

  (* keep *)
  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (enable),
    .Y (data_out)
  );

endmodule
