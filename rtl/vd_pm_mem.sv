module vd_pm_mem (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [8:0]             step_cycle,
  input  logic                   step_first,
  input  logic                   read_copy_b,
  output logic                   pm_valid,
  output logic [7:0]             pm_row,
  output logic [63:0][15:0]      pm_data,
  input  logic                   row_valid,
  input  logic [7:0]             row,
  input  logic [63:0][15:0]      new_metric
);

  // read port, cycle r. step_cycle parks at 272 between steps, which has bit 8 set.
  logic       read_enable;
  logic [7:0] read_row;

  assign read_enable = ~step_cycle[8];
  assign read_row = step_cycle[7:0];

  // read tags, cycle r+1
  logic       data_valid;
  logic [7:0] data_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      pm_valid <= 1'b0;
    end else begin
      data_valid <= read_enable;
      pm_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_row <= read_row;
    pm_row <= data_row;
  end

  // read register after the copy select, zeros in the first step
  logic [3:0][255:0] read_data_a;
  logic [3:0][255:0] read_data_b;

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (step_first) begin
        pm_data <= '0;
      end else if (read_copy_b) begin
        pm_data <= read_data_b;
      end else begin
        pm_data <= read_data_a;
      end
    end
  end

  // the high half of every row waits here one cycle for its pair
  logic [31:0][15:0] high_hold;
  logic              high_valid;
  logic              high_odd;
  logic [6:0]        high_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      high_hold <= new_metric[63:32];
      high_odd <= row[0];
      high_row <= row[7:1];
    end
  end

  // write registers. pair 0 (macros 0 and 1) takes the even reads and pair 1 the odd
  // reads, and a pair writes row q from the low half at E5 and row 128+q from the high half at E6.
  logic [1:0]             write_enable;
  logic [1:0][7:0]        write_address;
  logic [1:0][511:0]      write_data;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic take_low;
    logic take_high;

    assign take_low = row_valid & (row[0] == 1'(pair));
    assign take_high = high_valid & (high_odd == 1'(pair));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[pair] <= 1'b0;
      end else begin
        write_enable[pair] <= take_low | take_high;
      end
    end

    always_ff @(posedge clk) begin
      if (take_low) begin
        write_address[pair] <= {1'b0, row[7:1]};
        write_data[pair] <= new_metric[31:0];
      end else if (take_high) begin
        write_address[pair] <= {1'b1, high_row};
        write_data[pair] <= high_hold;
      end
    end
  end

  // macro pins, copy A is read in even steps and written in odd steps
  logic [1:0]      ce_a;
  logic [1:0]      ce_b;
  logic [1:0]      we_a;
  logic [1:0]      we_b;
  logic [1:0][7:0] address_a;
  logic [1:0][7:0] address_b;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      ce_a[pair] = read_copy_b ? write_enable[pair] : read_enable;
      we_a[pair] = read_copy_b & write_enable[pair];
      address_a[pair] = read_copy_b ? write_address[pair] : read_row;
      ce_b[pair] = read_copy_b ? read_enable : write_enable[pair];
      we_b[pair] = ~read_copy_b & write_enable[pair];
      address_b[pair] = read_copy_b ? read_row : write_address[pair];
    end
  end

  vd_sram_256x256 u_pm_a0 (
    .clk   (clk),
    .ce    (ce_a[0]),
    .we    (we_a[0]),
    .addr  (address_a[0]),
    .wdata (write_data[0][255:0]),
    .rdata (read_data_a[0])
  );

  vd_sram_256x256 u_pm_a1 (
    .clk   (clk),
    .ce    (ce_a[0]),
    .we    (we_a[0]),
    .addr  (address_a[0]),
    .wdata (write_data[0][511:256]),
    .rdata (read_data_a[1])
  );

  vd_sram_256x256 u_pm_a2 (
    .clk   (clk),
    .ce    (ce_a[1]),
    .we    (we_a[1]),
    .addr  (address_a[1]),
    .wdata (write_data[1][255:0]),
    .rdata (read_data_a[2])
  );

  vd_sram_256x256 u_pm_a3 (
    .clk   (clk),
    .ce    (ce_a[1]),
    .we    (we_a[1]),
    .addr  (address_a[1]),
    .wdata (write_data[1][511:256]),
    .rdata (read_data_a[3])
  );

  vd_sram_256x256 u_pm_b0 (
    .clk   (clk),
    .ce    (ce_b[0]),
    .we    (we_b[0]),
    .addr  (address_b[0]),
    .wdata (write_data[0][255:0]),
    .rdata (read_data_b[0])
  );

  vd_sram_256x256 u_pm_b1 (
    .clk   (clk),
    .ce    (ce_b[0]),
    .we    (we_b[0]),
    .addr  (address_b[0]),
    .wdata (write_data[0][511:256]),
    .rdata (read_data_b[1])
  );

  vd_sram_256x256 u_pm_b2 (
    .clk   (clk),
    .ce    (ce_b[1]),
    .we    (we_b[1]),
    .addr  (address_b[1]),
    .wdata (write_data[1][255:0]),
    .rdata (read_data_b[2])
  );

  vd_sram_256x256 u_pm_b3 (
    .clk   (clk),
    .ce    (ce_b[1]),
    .we    (we_b[1]),
    .addr  (address_b[1]),
    .wdata (write_data[1][511:256]),
    .rdata (read_data_b[3])
  );

endmodule
