module bugloss_vd (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [15:0] sym_data,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [7:0]  dec_data
);

  logic        core_clk;
  logic        core_rst_n;
  logic [14:0] poly0;
  logic [14:0] poly1;
  logic [14:0] poly2;
  logic [14:0] poly3;
  logic        sym_signed;
  logic        halt_req;
  logic        halted;
  logic        decoding;
  logic        clk_reset_n;
  logic        isolation_enable;
  logic        status_enable;
  logic        handshake_enable_west;
  logic        handshake_enable_east;
  logic        core_sym_valid;
  logic        core_sym_ready;
  logic        core_halted;
  logic        core_decoding;
  logic [13:0] core_scan_out;
  logic        core_dec_valid;
  logic [7:0]  core_dec_data;

  vd_aon u_aon (
    .clk                   (clk),
    .pclk                  (pclk),
    .rst_n                 (rst_n),
    .presetn               (presetn),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[15:14]),
    .scan_out              (scan_out[15:14]),
    .psel                  (psel),
    .penable               (penable),
    .pwrite                (pwrite),
    .paddr                 (paddr),
    .pwdata                (pwdata),
    .prdata                (prdata),
    .pready                (pready),
    .pslverr               (pslverr),
    .pwr_req               (pwr_req),
    .pwr_ack               (pwr_ack),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .poly0                 (poly0),
    .poly1                 (poly1),
    .poly2                 (poly2),
    .poly3                 (poly3),
    .sym_signed            (sym_signed),
    .halt_req              (halt_req),
    .halted                (halted),
    .decoding              (decoding),
    .clk_reset_n           (clk_reset_n),
    .isolation_enable      (isolation_enable),
    .status_enable         (status_enable),
    .handshake_enable_west (handshake_enable_west),
    .handshake_enable_east (handshake_enable_east)
  );

  vd_clamp_west u_clamp_west (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .test_mode        (test_mode),
    .isolation_enable (isolation_enable),
    .status_enable    (status_enable),
    .handshake_enable (handshake_enable_west),
    .sym_valid        (sym_valid),
    .core_sym_ready   (core_sym_ready),
    .core_halted      (core_halted),
    .core_decoding    (core_decoding),
    .core_scan_out    (core_scan_out),
    .core_sym_valid   (core_sym_valid),
    .sym_ready        (sym_ready),
    .halted           (halted),
    .decoding         (decoding),
    .scan_out         (scan_out[13:0])
  );

  vd_clamp_east u_clamp_east (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .test_mode        (test_mode),
    .isolation_enable (isolation_enable),
    .handshake_enable (handshake_enable_east),
    .core_dec_valid   (core_dec_valid),
    .core_dec_data    (core_dec_data),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data)
  );

  vd_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[13:0]),
    .scan_out  (core_scan_out),
    .poly0     (poly0),
    .poly1     (poly1),
    .poly2     (poly2),
    .poly3     (poly3),
    .sym_signed (sym_signed),
    .halt_req  (halt_req),
    .halted    (core_halted),
    .decoding  (core_decoding),
    .sym_valid (core_sym_valid),
    .sym_ready (core_sym_ready),
    .sym_data  (sym_data),
    .dec_valid (core_dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (core_dec_data)
  );

endmodule
