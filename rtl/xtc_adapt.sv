// Adaptation unit

module xtc_adapt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               select,
  input  logic [5:0]         hit_segment,
  input  logic [3:0]         rate,
  output logic               busy,
  output logic               write_pending,
  input  logic               write_allow,
  input  logic               sum_valid,
  input  logic [5:0]         sum_channel,
  input  logic               sum_last,
  input  logic signed [33:0] sum,
  output logic               cm_req,
  output logic               cm_we,
  output logic [9:0]         cm_addr,
  output logic [31:0]        cm_wdata,
  output logic [3:0]         cm_wmask,
  input  logic               cm_gnt,
  input  logic               cm_rvalid,
  input  logic [31:0]        cm_rdata,
  output logic               update_done
);

  localparam int CHANNELS = 37;
  localparam int ENTRIES = 35;
  localparam int ROW_WORDS = 19;

  // Six 34-bit frame sums per channel need 37 bits, and 36 products of 16 by 37 bits need 58.
  localparam int SUM_WIDTH = 37;
  localparam int PARTIAL_WIDTH = SUM_WIDTH + 8;
  localparam int PRODUCT_WIDTH = SUM_WIDTH + 16;
  localparam int NUM_WIDTH = PRODUCT_WIDTH + 5;
  localparam logic [5:0] LAST_CHANNEL = 6'd36;
  localparam logic [5:0] END_ROW = 6'd36;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic signed [15:0] MOST_NEGATIVE = 16'sh8000;
  localparam logic signed [15:0] MOST_POSITIVE = 16'sh7FFF;

  typedef enum logic [3:0] {
    IDLE,
    SUM,
    PICK,
    CHECK,
    FETCH,
    DIVIDE,
    DITHER,
    STORE,
    WRITE
  } state_t;

  state_t state;
  state_t state_next;

  // Event copies
  logic [5:0] segment;
  logic [3:0] step_rate;

  // Least-squares sums
  logic signed [SUM_WIDTH-1:0] sums [CHANNELS];
  logic [CHANNELS-1:0]         accumulated;
  logic [5:0]                  channel;
  logic signed [33:0]          frame_sum;
  logic                        accumulate_read;
  logic                        accumulate_write;
  logic                        last_read;
  logic                        last_write;
  logic signed [SUM_WIDTH-1:0] selected_sum;
  logic signed [SUM_WIDTH-1:0] channel_sum;
  logic signed [SUM_WIDTH-1:0] divisor;

  // Row fetch
  logic [5:0]  row;
  logic [5:0]  row_after;
  logic [5:0]  first_row;
  logic [5:0]  row_plus_one;
  logic [5:0]  next_row;
  logic        last_row;
  logic [8:0]  row_base;
  logic        request;
  logic [4:0]  words_requested;
  logic [31:0] read_word;
  logic        take_low;
  logic        take_high;
  logic        take;
  logic [15:0] half;

  // Numerator pipeline
  logic signed [15:0]              coefficient;
  logic signed [15:0]              old_entry;
  logic                            operand_valid;
  logic                            operand_last;
  logic signed [PARTIAL_WIDTH-1:0] product_high;
  logic signed [PARTIAL_WIDTH-1:0] product_low;
  logic                            partial_valid;
  logic                            partial_last;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic                            product_valid;
  logic                            product_last;
  logic signed [NUM_WIDTH-1:0]     numerator;

  // Division and step
  logic               divide_start;
  logic               divide_done;
  logic signed [15:0] quotient;
  logic signed [15:0] target;
  logic signed [16:0] difference;
  logic signed [17:0] dithered;
  logic [14:0]        dither;
  logic signed [15:0] step;
  logic signed [15:0] updated;
  logic [15:0]        lfsr;
  logic [15:0]        entries [ENTRIES];

  // Sequence the update
  always_comb begin
    unique case (state)
      IDLE:    state_next = select ? SUM : IDLE;
      SUM:     state_next = (accumulate_write && last_write) ? PICK : SUM;
      PICK:    state_next = CHECK;
      CHECK:   state_next = (channel_sum == '0) ? IDLE : FETCH;
      FETCH:   state_next = (product_valid && product_last) ? DIVIDE : FETCH;
      DIVIDE:  state_next = divide_done ? DITHER : DIVIDE;
      DITHER:  state_next = STORE;
      STORE:   state_next = last_row ? WRITE : FETCH;
      WRITE:   state_next = (cm_gnt && last_row) ? IDLE : WRITE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      write_pending <= 1'b0;
      update_done <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      write_pending <= state_next == WRITE;
      update_done <= state == WRITE && state_next == IDLE;
    end
  end

  // Copy the event's segment and rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      step_rate <= '0;
    end else if (state == IDLE && select) begin
      segment <= hit_segment;
      step_rate <= rate;
    end
  end

  // Select one sum, zero until its channel has been accumulated
  always_comb begin
    selected_sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      selected_sum = selected_sum | (sums[c] & {SUM_WIDTH{accumulated[c] && channel == 6'(c)}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_sum <= '0;
    end else begin
      channel_sum <= selected_sum;
    end
  end

  // Capture each frame sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum <= '0;
      accumulate_read <= 1'b0;
      accumulate_write <= 1'b0;
      last_read <= 1'b0;
      last_write <= 1'b0;
    end else begin
      if (state == SUM && sum_valid) begin
        frame_sum <= sum;
      end
      accumulate_read <= state == SUM && sum_valid;
      accumulate_write <= accumulate_read;
      last_read <= sum_last;
      last_write <= last_read;
    end
  end

  // Frame sums arrive 38 cycles apart, so the read and the write back of one sum never meet the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulated <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        sums[c] <= '0;
      end
    end else if (state == IDLE && select) begin
      accumulated <= '0;
    end else if (accumulate_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 6'(c)) begin
          sums[c] <= channel_sum + SUM_WIDTH'(frame_sum);
          accumulated[c] <= 1'b1;
        end
      end
    end
  end

  // Keep the denominator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else if (state == CHECK) begin
      divisor <= channel_sum;
    end
  end

  // Step through the rows
  assign first_row = (segment == 6'd0) ? 6'd1 : 6'd0;
  assign row_plus_one = row + 6'd1;
  assign next_row = (row_plus_one == segment) ? row + 6'd2 : row_plus_one;
  assign last_row = next_row == END_ROW;

  always_comb begin
    row_after = row;
    if (state == CHECK || (state == STORE && last_row)) begin
      row_after = first_row;
    end else if (state == STORE || (state == WRITE && cm_gnt)) begin
      row_after = next_row;
    end
  end

  assign row_base = 9'(ROW_WORDS) * {4'd0, row_after[5:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= row_after;
    end
  end

  // An event can start while a write waits for its grant, so write_allow masks the request in the same cycle.
  assign cm_req = request && (!cm_we || write_allow);
  assign cm_wdata = {entries[ENTRIES-1], entries[ENTRIES-1]};

  // Drive port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      words_requested <= '0;
      cm_we <= 1'b0;
      cm_addr <= '0;
      cm_wmask <= '0;
    end else begin
      cm_we <= state_next == WRITE;
      cm_wmask <= (state_next == WRITE) ? {{2{segment[0]}}, {2{!segment[0]}}} : 4'b0000;
      if (state_next == FETCH && state != FETCH) begin
        request <= 1'b1;
        words_requested <= '0;
        cm_addr <= {row_after[0], row_base};
      end else if (state == FETCH) begin
        if (cm_gnt) begin
          request <= 1'b0;
          words_requested <= words_requested + 5'd1;
          cm_addr[8:0] <= cm_addr[8:0] + 9'd1;
        end else if (!request && words_requested != 5'(ROW_WORDS)) begin
          request <= 1'b1;
        end
      end else if (state_next == WRITE) begin
        request <= 1'b1;
        cm_addr <= {row_after[0], row_base + {4'd0, segment[5:1]}};
      end else begin
        request <= 1'b0;
      end
    end
  end

  // Split each row word into two coefficients
  assign take = take_low || take_high;
  assign half = take_high ? read_word[31:16] : read_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      take_low <= 1'b0;
      take_high <= 1'b0;
    end else begin
      if (cm_rvalid) begin
        read_word <= cm_rdata;
      end
      take_low <= cm_rvalid;
      take_high <= take_low && channel != LAST_CHANNEL;
    end
  end

  // Leave column k out of the numerator through a zero coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      coefficient <= '0;
      old_entry <= '0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      if (state == SUM && sum_valid) begin
        channel <= sum_channel;
      end else if (state == SUM && accumulate_write && last_write) begin
        channel <= segment;
      end else if (state_next == FETCH && state != FETCH) begin
        channel <= '0;
      end else if (take) begin
        channel <= channel + 6'd1;
      end
      if (take) begin
        coefficient <= (channel == segment) ? 16'sd0 : half;
      end
      if (take && channel == segment) begin
        old_entry <= half;
      end
      operand_valid <= take;
      operand_last <= take && channel == LAST_CHANNEL;
    end
  end

  // Multiply in two byte slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      product <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_high <= PARTIAL_WIDTH'($signed(coefficient[15:8])) * PARTIAL_WIDTH'(channel_sum);
      product_low <= PARTIAL_WIDTH'($signed({1'b0, coefficient[7:0]})) * PARTIAL_WIDTH'(channel_sum);
      partial_valid <= operand_valid;
      partial_last <= operand_last;
      product <= (PRODUCT_WIDTH'(product_high) <<< 8) + PRODUCT_WIDTH'(product_low);
      product_valid <= partial_valid;
      product_last <= partial_last;
    end
  end

  // Accumulate the numerator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
      divide_start <= 1'b0;
    end else begin
      if (state_next == FETCH && state != FETCH) begin
        numerator <= '0;
      end else if (product_valid) begin
        numerator <= numerator + NUM_WIDTH'(product);
      end
      divide_start <= state == FETCH && product_valid && product_last;
    end
  end

  xtc_divider #(
    .NUM_WIDTH(NUM_WIDTH),
    .DEN_WIDTH(SUM_WIDTH),
    .QUO_WIDTH(16)
  ) u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(numerator),
    .denominator(divisor),
    .done(divide_done),
    .quotient(quotient)
  );

  // Form the dithered step
  assign target = (quotient == MOST_NEGATIVE) ? MOST_POSITIVE : -quotient;
  assign dither = lfsr[14:0] & ~(15'h7FFF << step_rate);
  assign step = 16'(dithered >>> step_rate);
  assign updated = old_entry + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      dithered <= '0;
    end else begin
      if (state == DIVIDE && divide_done) begin
        difference <= 17'(target) - 17'(old_entry);
      end
      if (state == DITHER) begin
        dithered <= 18'(difference) + 18'(dither);
      end
    end
  end

  // Advance the random generator once an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (state == STORE) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Queue the new entries in row order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entries[e] <= '0;
      end
    end else if (state == STORE || (state == WRITE && cm_gnt)) begin
      entries[0] <= updated;
      for (int e = 1; e < ENTRIES; e++) begin
        entries[e] <= entries[e-1];
      end
    end
  end

endmodule
