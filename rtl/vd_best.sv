module vd_best (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   row_valid,
  input  logic [7:0]             row,
  input  logic [63:0][15:0]      new_metric,
  output logic [13:0]            best_state
);

  localparam int LEVELS = 6;

  // modulo compare, the sign of the 16-bit difference
  function automatic logic less(input logic [15:0] a, input logic [15:0] b);
    return 1'((a - b) >> 15);
  endfunction

  // compare tree, one level a cycle, where the lower lane (the lower state
  // of the row) wins a tie
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = 64 >> level;

    logic [NODES-1:0][15:0]      metric;
    logic [NODES-1:0][level-1:0] lane;
    logic                        valid;
    logic [7:0]                  node_row;
    logic [2*NODES-1:0][15:0]    metric_in;
    logic [2*NODES-1:0][5:0]     lane_in;
    logic                        valid_in;
    logic [7:0]                  row_in;

    if (level == 1) begin : g_input
      assign metric_in = new_metric;
      assign lane_in = '0;
      assign valid_in = row_valid;
      assign row_in = row;
    end else begin : g_input
      assign metric_in = g_level[level-1].metric;
      for (genvar node = 0; node < 2 * NODES; node++) begin : g_lane
        assign lane_in[node] = 6'(g_level[level-1].lane[node]);
      end
      assign valid_in = g_level[level-1].valid;
      assign row_in = g_level[level-1].node_row;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in) begin
        node_row <= row_in;
        for (int node = 0; node < NODES; node++) begin
          if (less(metric_in[2*node+1], metric_in[2*node])) begin
            metric[node] <= metric_in[2*node+1];
            lane[node] <= level'(lane_in[2*node+1] | (6'd1 << (level - 1)));
          end else begin
            metric[node] <= metric_in[2*node];
            lane[node] <= level'(lane_in[2*node]);
          end
        end
      end
    end
  end

  // running minimum over the rows of a step, restarted by row 0's result.
  // rows arrive out of state order, and equal metrics compare state numbers.
  logic [15:0] row_metric;
  logic [13:0] row_state;
  logic        row_done;
  logic [7:0]  done_row;
  logic [15:0] run_metric;
  logic [13:0] run_state;
  logic        take_row;

  assign row_metric = g_level[LEVELS].metric[0];
  assign row_done = g_level[LEVELS].valid;
  assign done_row = g_level[LEVELS].node_row;
  assign row_state = {g_level[LEVELS].lane[0][5], done_row, g_level[LEVELS].lane[0][4:0]};

  assign take_row = (done_row == 8'd0)
                  | less(row_metric, run_metric)
                  | ((row_metric == run_metric) & (row_state < run_state));

  always_ff @(posedge clk) begin
    if (row_done && take_row) begin
      run_metric <= row_metric;
      run_state <= row_state;
    end
  end

  // result of the last row, held until the last row of the next step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_state <= '0;
    end else if (row_done && done_row == 8'hff) begin
      best_state <= take_row ? row_state : run_state;
    end
  end

endmodule
