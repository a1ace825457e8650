module vd_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic functional_value,
  output logic selected
);

  logic functional_mode;

  // kept cells: synthesis would otherwise add the consensus term of the two inputs, which
  // lets the test input through whatever test_mode holds and hides the bypass from case analysis
  (* keep *)
  INVx1_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  (* keep *)
  AO22x1_ASAP7_75t_R u_ao (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (functional_mode),
    .B2 (functional_value),
    .Y  (selected)
  );

endmodule
