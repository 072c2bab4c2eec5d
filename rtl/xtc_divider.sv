// Serial signed divider

module xtc_divider #(
  parameter int NUM_WIDTH = 58,
  parameter int DEN_WIDTH = 37,
  parameter int QUO_WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        gclk,
  input  logic                        clk_en,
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

  state_t                 state_next;
  logic                   negative_next;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [DEN_WIDTH-1:0]   minus_divisor_next;
  logic                   divisor_carry_next;
  logic                   increment_next;
  logic [HIGH_WIDTH-1:0]  remainder_next;
  logic [QUO_WIDTH-1:0]   low_bits_next;
  logic                   done_next;
  logic [QUO_WIDTH-1:0]   quotient_next;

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

  // Step the division
  always_comb begin
    state_next = state;
    negative_next = negative;
    count_next = count;
    minus_divisor_next = minus_divisor;
    divisor_carry_next = divisor_carry;
    increment_next = increment;
    remainder_next = remainder;
    low_bits_next = low_bits;
    done_next = 1'b0;
    quotient_next = quotient;
    unique case (state)
      // Avoid a wide negation in one cycle. A positive divisor is kept as its ones' complement and the
      // missing 1 enters every subtraction as a carry, while the numerator's carry into its high part is
      // added a cycle later.
      IDLE: begin
        if (start) begin
          negative_next = numerator[NUM_WIDTH-1] ^ denominator[DEN_WIDTH-1];
          minus_divisor_next = denominator ^ {DEN_WIDTH{!denominator[DEN_WIDTH-1]}};
          divisor_carry_next = !denominator[DEN_WIDTH-1];
          remainder_next = numerator[NUM_WIDTH-1:QUO_WIDTH] ^ {HIGH_WIDTH{numerator[NUM_WIDTH-1]}};
          low_bits_next = numerator[NUM_WIDTH-1] ? -numerator[QUO_WIDTH-1:0] : numerator[QUO_WIDTH-1:0];
          increment_next = numerator[NUM_WIDTH-1] && numerator[QUO_WIDTH-1:0] == '0;
          state_next = CARRY;
        end
      end

      CARRY: begin
        remainder_next = remainder + HIGH_WIDTH'(increment);
        state_next = CHECK;
      end

      // A quotient of 2^QUO_WIDTH or more skips the steps and saturates as all ones.
      CHECK: begin
        count_next = COUNT_WIDTH'(QUO_WIDTH - 1);
        if (!excess[HIGH_WIDTH]) begin
          low_bits_next = '1;
          state_next = FINISH;
        end else begin
          state_next = STEP;
        end
      end

      STEP: begin
        remainder_next = HIGH_WIDTH'(fits ? difference[DEN_WIDTH-1:0] : trial[DEN_WIDTH-1:0]);
        low_bits_next = {low_bits[QUO_WIDTH-2:0], fits};
        count_next = count - 1'b1;
        if (count == '0) begin
          state_next = FINISH;
        end
      end

      FINISH: begin
        if (negative) begin
          quotient_next = (low_bits > NEGATIVE_LIMIT) ? NEGATIVE_LIMIT : -low_bits;
        end else begin
          quotient_next = (low_bits > POSITIVE_LIMIT) ? POSITIVE_LIMIT : low_bits;
        end
        done_next = 1'b1;
        state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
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
      state <= state_next;
      negative <= negative_next;
      count <= count_next;
      minus_divisor <= minus_divisor_next;
      divisor_carry <= divisor_carry_next;
      increment <= increment_next;
      remainder <= remainder_next;
      low_bits <= low_bits_next;
      done <= done_next;
      quotient <= quotient_next;
    end
  end

  // Check that no register would change behind the closed gate
  divider_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {state_next, negative_next, count_next, minus_divisor_next, divisor_carry_next,
                 increment_next, remainder_next, low_bits_next, done_next, quotient_next}
             == {state, negative, count, minus_divisor, divisor_carry,
                 increment, remainder, low_bits, done, quotient});

endmodule
