// Cross-lane sum of the adaptation products
module xtc_xsum
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   clk_en,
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

  logic signed [5:0][30:0] pair_sum_next;
  logic signed [2:0][31:0] quad_sum_next;
  logic signed [33:0]      sum_next;
  logic [1:0]              valid_stage_next;
  logic [1:0][5:0]         channel_stage_next;
  logic [1:0]              final_stage_next;
  logic                    sum_valid_next;
  logic [5:0]              sum_channel_next;
  logic                    sum_last_next;

  // Add neighbouring lanes, then quads, then the three quads
  always_comb begin
    pair_sum_next = pair_sum;
    quad_sum_next = quad_sum;
    sum_next = sum;
    if (product_valid) begin
      for (int n = 0; n < LANES / 2; n++) begin
        pair_sum_next[n] = 31'(signed'(product[2 * n])) + 31'(signed'(product[2 * n + 1]));
      end
    end
    if (valid_stage[0]) begin
      for (int n = 0; n < LANES / 4; n++) begin
        quad_sum_next[n] = 32'(signed'(pair_sum[2 * n])) + 32'(signed'(pair_sum[2 * n + 1]));
      end
    end
    if (valid_stage[1]) begin
      sum_next = 34'(signed'(quad_sum[0])) + 34'(signed'(quad_sum[1])) + 34'(signed'(quad_sum[2]));
    end
  end

  // Carry the frame with its sum
  // The channel and final flag load only with their valid stage, so that
  // nothing here changes during an event that is not adapted.
  always_comb begin
    valid_stage_next = {valid_stage[0], product_valid};
    channel_stage_next = channel_stage;
    final_stage_next = final_stage;
    sum_channel_next = sum_channel;
    if (product_valid) begin
      channel_stage_next[0] = product_channel;
      final_stage_next[0] = product_final;
    end
    if (valid_stage[0]) begin
      channel_stage_next[1] = channel_stage[0];
      final_stage_next[1] = final_stage[0];
    end
    if (valid_stage[1]) begin
      sum_channel_next = channel_stage[1];
    end
    sum_valid_next = valid_stage[1];
    sum_last_next = valid_stage[1] && final_stage[1];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_sum <= '0;
      quad_sum <= '0;
      sum <= '0;
      valid_stage <= '0;
      channel_stage <= '0;
      final_stage <= '0;
      sum_valid <= 1'b0;
      sum_channel <= '0;
      sum_last <= 1'b0;
    end else begin
      pair_sum <= pair_sum_next;
      quad_sum <= quad_sum_next;
      sum <= sum_next;
      valid_stage <= valid_stage_next;
      channel_stage <= channel_stage_next;
      final_stage <= final_stage_next;
      sum_valid <= sum_valid_next;
      sum_channel <= sum_channel_next;
      sum_last <= sum_last_next;
    end
  end

  // Check that no register would change behind the closed gate
  xsum_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {pair_sum_next, quad_sum_next, sum_next, valid_stage_next, channel_stage_next,
                 final_stage_next, sum_valid_next, sum_channel_next, sum_last_next}
             == {pair_sum, quad_sum, sum, valid_stage, channel_stage,
                 final_stage, sum_valid, sum_channel, sum_last});

endmodule
