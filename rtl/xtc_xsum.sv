// Cross-lane sum of the adaptation products
module xtc_xsum
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0][29:0] product,
  input  logic                   product_valid,
  input  logic [5:0]             product_channel,
  input  logic                   product_final,
  output logic signed [33:0]     sum,
  output logic                   sum_valid,
  output logic [5:0]             sum_channel,
  output logic                   sum_last
);

  logic signed [5:0][30:0] pair_sum;
  logic signed [2:0][31:0] quad_sum;
  logic [1:0]              valid_stage;
  logic [1:0][5:0]         channel_stage;
  logic [1:0]              final_stage;

  // Add neighbouring lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
    end else if (product_valid) begin
      for (int n = 0; n < LANES / 2; n++) begin
        pair_sum[n] <= 31'(signed'(product[2 * n])) + 31'(signed'(product[2 * n + 1]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_sum <= '0;
    end else if (valid_stage[0]) begin
      for (int n = 0; n < LANES / 4; n++) begin
        quad_sum[n] <= 32'(signed'(pair_sum[2 * n])) + 32'(signed'(pair_sum[2 * n + 1]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (valid_stage[1]) begin
      sum <= 34'(signed'(quad_sum[0])) + 34'(signed'(quad_sum[1])) + 34'(signed'(quad_sum[2]));
    end
  end

  // Carry the frame with its sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      channel_stage <= '0;
      final_stage <= '0;
      sum_valid <= 1'b0;
      sum_channel <= '0;
      sum_last <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[0], product_valid};
      channel_stage <= {channel_stage[0], product_channel};
      final_stage <= {final_stage[0], product_final};
      sum_valid <= valid_stage[1];
      sum_channel <= channel_stage[1];
      sum_last <= valid_stage[1] && final_stage[1];
    end
  end

endmodule
