// Multiply-accumulate lane
module xtc_lane (
  input  logic        clk,
  input  logic        gclk,
  input  logic        clk_en,
  input  logic        rst_n,
  input  logic [15:0] trace,
  input  logic        trace_load,
  input  logic [15:0] coef,
  input  logic [13:0] base_i,
  input  logic [13:0] base_k,
  input  logic        operand_load,
  input  logic        use_alpha,
  input  logic        take_i,
  input  logic        take_k,
  input  logic        multiply,
  input  logic        product_load,
  input  logic        accumulate,
  input  logic        restart,
  input  logic        round,
  output logic [29:0] product,
  output logic [17:0] value
);

  localparam logic signed [25:0] VALUE_MAX = 26'sd131071;
  localparam logic signed [25:0] VALUE_MIN = -26'sd131072;

  logic signed [15:0] trace_stage;
  logic signed [15:0] coef_operand;
  logic signed [15:0] trace_operand;
  logic signed [14:0] alpha_i;
  logic signed [14:0] alpha_k;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product_full;
  logic signed [39:0] accumulator;

  logic signed [15:0] trace_stage_next;
  logic signed [15:0] coef_operand_next;
  logic signed [15:0] trace_operand_next;
  logic signed [14:0] alpha_i_next;
  logic signed [14:0] alpha_k_next;
  logic signed [23:0] partial_low_next;
  logic signed [23:0] partial_high_next;
  logic signed [31:0] product_full_next;
  logic signed [39:0] accumulator_next;
  logic [17:0]        value_next;

  logic signed [23:0] coef_wide;
  logic signed [23:0] low_byte;
  logic signed [23:0] high_byte;
  logic signed [39:0] rounded;
  logic signed [25:0] scaled;

  // Trace sample beside the lane
  assign trace_stage_next = trace_load ? trace : trace_stage;

  // Adaptation operands, baseline removed
  assign alpha_i_next = take_i ? trace_stage[14:0] - {base_i[13], base_i} : alpha_i;
  assign alpha_k_next = take_k ? trace_stage[14:0] - {base_k[13], base_k} : alpha_k;

  // Operands, or the adaptation pair in the slot cycle
  always_comb begin
    coef_operand_next = coef_operand;
    trace_operand_next = trace_operand;
    if (operand_load) begin
      coef_operand_next = use_alpha ? 16'(alpha_i) : coef;
      trace_operand_next = use_alpha ? 16'(alpha_k) : trace_stage;
    end
  end

  // Split the multiplier at its pipeline register, one byte of the trace operand each
  assign coef_wide = 24'(coef_operand);
  assign low_byte = {16'd0, trace_operand[7:0]};
  assign high_byte = {{16{trace_operand[15]}}, trace_operand[15:8]};

  always_comb begin
    partial_low_next = partial_low;
    partial_high_next = partial_high;
    if (multiply) begin
      partial_low_next = coef_wide * low_byte;
      partial_high_next = coef_wide * high_byte;
    end
  end

  assign product_full_next = product_load ? (32'(partial_high) <<< 8) + 32'(partial_low) : product_full;

  assign product = product_full[29:0];

  // One 40-bit addition a cycle
  assign accumulator_next = accumulate ? (restart ? 40'sd0 : accumulator) + 40'(product_full) : accumulator;

  // Round and saturate the corrected sample to 18 bits
  assign rounded = accumulator + 40'sd8192;
  assign scaled = rounded[39:14];

  always_comb begin
    value_next = value;
    if (round) begin
      if (scaled > VALUE_MAX) begin
        value_next = 18'h1FFFF;
      end else if (scaled < VALUE_MIN) begin
        value_next = 18'h20000;
      end else begin
        value_next = scaled[17:0];
      end
    end
  end

  // Load every register on the gated clock
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      trace_stage <= '0;
      alpha_i <= '0;
      alpha_k <= '0;
      coef_operand <= '0;
      trace_operand <= '0;
      partial_low <= '0;
      partial_high <= '0;
      product_full <= '0;
      accumulator <= '0;
      value <= '0;
    end else begin
      trace_stage <= trace_stage_next;
      alpha_i <= alpha_i_next;
      alpha_k <= alpha_k_next;
      coef_operand <= coef_operand_next;
      trace_operand <= trace_operand_next;
      partial_low <= partial_low_next;
      partial_high <= partial_high_next;
      product_full <= product_full_next;
      accumulator <= accumulator_next;
      value <= value_next;
    end
  end

  // Check that no register would change behind the closed gate
  lane_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {trace_stage_next, alpha_i_next, alpha_k_next, coef_operand_next,
                 trace_operand_next, partial_low_next, partial_high_next, product_full_next,
                 accumulator_next, value_next}
             == {trace_stage, alpha_i, alpha_k, coef_operand,
                 trace_operand, partial_low, partial_high, product_full,
                 accumulator, value});

endmodule
