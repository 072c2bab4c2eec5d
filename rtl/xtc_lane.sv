// Multiply-accumulate lane
module xtc_lane (
  input  logic        clk,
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

  logic signed [23:0] coef_wide;
  logic signed [23:0] low_byte;
  logic signed [23:0] high_byte;
  logic signed [39:0] rounded;
  logic signed [25:0] scaled;

  // Trace sample beside the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_stage <= '0;
    end else if (trace_load) begin
      trace_stage <= trace;
    end
  end

  // Adaptation operands, baseline removed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_i <= '0;
      alpha_k <= '0;
    end else begin
      if (take_i) begin
        alpha_i <= trace_stage[14:0] - {base_i[13], base_i};
      end
      if (take_k) begin
        alpha_k <= trace_stage[14:0] - {base_k[13], base_k};
      end
    end
  end

  // Operands, or the adaptation pair in the slot cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_operand <= '0;
      trace_operand <= '0;
    end else if (operand_load) begin
      coef_operand <= use_alpha ? 16'(alpha_i) : coef;
      trace_operand <= use_alpha ? 16'(alpha_k) : trace_stage;
    end
  end

  // Split the multiplier at its pipeline register, one byte of the trace operand each
  assign coef_wide = 24'(coef_operand);
  assign low_byte = {16'd0, trace_operand[7:0]};
  assign high_byte = {{16{trace_operand[15]}}, trace_operand[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else if (multiply) begin
      partial_low <= coef_wide * low_byte;
      partial_high <= coef_wide * high_byte;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_full <= '0;
    end else if (product_load) begin
      product_full <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end
  end

  assign product = product_full[29:0];

  // One 40-bit addition a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (accumulate) begin
      accumulator <= (restart ? 40'sd0 : accumulator) + 40'(product_full);
    end
  end

  // Round and saturate the corrected sample to 18 bits
  assign rounded = accumulator + 40'sd8192;
  assign scaled = rounded[39:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (round) begin
      if (scaled > VALUE_MAX) begin
        value <= 18'h1FFFF;
      end else if (scaled < VALUE_MIN) begin
        value <= 18'h20000;
      end else begin
        value <= scaled[17:0];
      end
    end
  end

endmodule
