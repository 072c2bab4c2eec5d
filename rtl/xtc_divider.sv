// Serial signed divider

module xtc_divider #(
  parameter int NUM_WIDTH = 58,
  parameter int DEN_WIDTH = 37,
  parameter int QUO_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic signed [NUM_WIDTH-1:0] numerator,
  input  logic signed [DEN_WIDTH-1:0] denominator,
  output logic                        done,
  output logic signed [QUO_WIDTH-1:0] quotient
);

  localparam int HIGH_WIDTH = NUM_WIDTH - QUO_WIDTH;
  localparam int COUNT_WIDTH = $clog2(QUO_WIDTH);
  localparam logic [QUO_WIDTH-1:0] POSITIVE_LIMIT = {1'b0, {(QUO_WIDTH-1){1'b1}}};
  localparam logic [QUO_WIDTH-1:0] NEGATIVE_LIMIT = {1'b1, {(QUO_WIDTH-1){1'b0}}};

  typedef enum logic [2:0] {
    IDLE,
    CARRY,
    CHECK,
    STEP,
    FINISH
  } state_t;

  state_t                 state;
  logic                   negative;
  logic [COUNT_WIDTH-1:0] count;
  logic [DEN_WIDTH-1:0]   minus_divisor;
  logic                   divisor_carry;
  logic                   increment;
  logic [HIGH_WIDTH-1:0]  remainder;
  logic [QUO_WIDTH-1:0]   low_bits;

  logic [DEN_WIDTH:0]     trial;
  logic [DEN_WIDTH+1:0]   difference;
  logic [HIGH_WIDTH:0]    excess;
  logic                   fits;

  // Try one subtraction
  assign trial = {remainder[DEN_WIDTH-1:0], low_bits[QUO_WIDTH-1]};
  assign difference = {1'b0, trial} + (DEN_WIDTH+2)'($signed(minus_divisor)) + (DEN_WIDTH+2)'(divisor_carry);
  assign fits = !difference[DEN_WIDTH+1];

  // Compare the high part with the divisor
  assign excess = {1'b0, remainder} + (HIGH_WIDTH+1)'($signed(minus_divisor)) + (HIGH_WIDTH+1)'(divisor_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      negative <= 1'b0;
      count <= '0;
      minus_divisor <= '0;
      divisor_carry <= 1'b0;
      increment <= 1'b0;
      remainder <= '0;
      low_bits <= '0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      unique case (state)
        // Avoid a wide negation in one cycle. A positive divisor is kept as its ones' complement and the
        // missing 1 enters every subtraction as a carry, while the numerator's carry into its high part is
        // added a cycle later.
        IDLE: begin
          if (start) begin
            negative <= numerator[NUM_WIDTH-1] ^ denominator[DEN_WIDTH-1];
            minus_divisor <= denominator ^ {DEN_WIDTH{!denominator[DEN_WIDTH-1]}};
            divisor_carry <= !denominator[DEN_WIDTH-1];
            remainder <= numerator[NUM_WIDTH-1:QUO_WIDTH] ^ {HIGH_WIDTH{numerator[NUM_WIDTH-1]}};
            low_bits <= numerator[NUM_WIDTH-1] ? -numerator[QUO_WIDTH-1:0] : numerator[QUO_WIDTH-1:0];
            increment <= numerator[NUM_WIDTH-1] && numerator[QUO_WIDTH-1:0] == '0;
            state <= CARRY;
          end
        end

        CARRY: begin
          remainder <= remainder + HIGH_WIDTH'(increment);
          state <= CHECK;
        end

        // A quotient of 2^QUO_WIDTH or more skips the steps and saturates as all ones.
        CHECK: begin
          count <= COUNT_WIDTH'(QUO_WIDTH - 1);
          if (!excess[HIGH_WIDTH]) begin
            low_bits <= '1;
            state <= FINISH;
          end else begin
            state <= STEP;
          end
        end

        STEP: begin
          remainder <= HIGH_WIDTH'(fits ? difference[DEN_WIDTH-1:0] : trial[DEN_WIDTH-1:0]);
          low_bits <= {low_bits[QUO_WIDTH-2:0], fits};
          count <= count - 1'b1;
          if (count == '0) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (negative) begin
            quotient <= (low_bits > NEGATIVE_LIMIT) ? NEGATIVE_LIMIT : -low_bits;
          end else begin
            quotient <= (low_bits > POSITIVE_LIMIT) ? POSITIVE_LIMIT : low_bits;
          end
          done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
