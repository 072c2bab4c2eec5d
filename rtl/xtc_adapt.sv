// Adaptation unit

module xtc_adapt (
  input  logic               clk,
  input  logic               gclk,
  input  logic               clk_en,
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
  logic [CHANNELS-1:0][SUM_WIDTH-1:0] sums;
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
  logic [5:0]  first_row;
  logic [5:0]  row_plus_one;
  logic [5:0]  following_row;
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
  logic [ENTRIES-1:0][15:0] entries;

  // Next values of the registers
  logic                                busy_next;
  logic                                write_pending_next;
  logic                                update_done_next;
  logic [5:0]                          segment_next;
  logic [3:0]                          step_rate_next;
  logic signed [SUM_WIDTH-1:0]         channel_sum_next;
  logic signed [33:0]                  frame_sum_next;
  logic                                accumulate_read_next;
  logic                                accumulate_write_next;
  logic                                last_read_next;
  logic                                last_write_next;
  logic [CHANNELS-1:0]                 accumulated_next;
  logic [CHANNELS-1:0][SUM_WIDTH-1:0]  sums_next;
  logic signed [SUM_WIDTH-1:0]         divisor_next;
  logic [5:0]                          row_next;
  logic                                request_next;
  logic [4:0]                          words_requested_next;
  logic                                cm_we_next;
  logic [9:0]                          cm_addr_next;
  logic [3:0]                          cm_wmask_next;
  logic [31:0]                         read_word_next;
  logic                                take_low_next;
  logic                                take_high_next;
  logic [5:0]                          channel_next;
  logic signed [15:0]                  coefficient_next;
  logic signed [15:0]                  old_entry_next;
  logic                                operand_valid_next;
  logic                                operand_last_next;
  logic signed [PARTIAL_WIDTH-1:0]     product_high_next;
  logic signed [PARTIAL_WIDTH-1:0]     product_low_next;
  logic                                partial_valid_next;
  logic                                partial_last_next;
  logic signed [PRODUCT_WIDTH-1:0]     product_next;
  logic                                product_valid_next;
  logic                                product_last_next;
  logic signed [NUM_WIDTH-1:0]         numerator_next;
  logic                                divide_start_next;
  logic signed [16:0]                  difference_next;
  logic signed [17:0]                  dithered_next;
  logic [15:0]                         lfsr_next;
  logic [ENTRIES-1:0][15:0]            entries_next;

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

  assign busy_next = state_next != IDLE;
  assign write_pending_next = state_next == WRITE;
  assign update_done_next = state == WRITE && state_next == IDLE;

  // Copy the event's segment and rate
  always_comb begin
    segment_next = segment;
    step_rate_next = step_rate;
    if (state == IDLE && select) begin
      segment_next = hit_segment;
      step_rate_next = rate;
    end
  end

  // Select one sum, zero until its channel has been accumulated
  always_comb begin
    selected_sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      selected_sum = selected_sum | (sums[c] & {SUM_WIDTH{accumulated[c] && channel == 6'(c)}});
    end
  end

  assign channel_sum_next = selected_sum;

  // Capture each frame sum
  always_comb begin
    frame_sum_next = frame_sum;
    if (state == SUM && sum_valid) begin
      frame_sum_next = sum;
    end
  end

  assign accumulate_read_next = state == SUM && sum_valid;
  assign accumulate_write_next = accumulate_read;
  assign last_read_next = sum_last;
  assign last_write_next = last_read;

  // Frame sums arrive 38 cycles apart, so the read and the write back of one sum never meet the next.
  always_comb begin
    accumulated_next = accumulated;
    sums_next = sums;
    if (state == IDLE && select) begin
      accumulated_next = '0;
    end else if (accumulate_write) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel == 6'(c)) begin
          sums_next[c] = channel_sum + SUM_WIDTH'(frame_sum);
          accumulated_next[c] = 1'b1;
        end
      end
    end
  end

  // Keep the denominator
  assign divisor_next = (state == CHECK) ? channel_sum : divisor;

  // Step through the rows
  assign first_row = (segment == 6'd0) ? 6'd1 : 6'd0;
  assign row_plus_one = row + 6'd1;
  assign following_row = (row_plus_one == segment) ? row + 6'd2 : row_plus_one;
  assign last_row = following_row == END_ROW;

  always_comb begin
    row_next = row;
    if (state == CHECK || (state == STORE && last_row)) begin
      row_next = first_row;
    end else if (state == STORE || (state == WRITE && cm_gnt)) begin
      row_next = following_row;
    end
  end

  assign row_base = 9'(ROW_WORDS) * {4'd0, row_next[5:1]};

  // An event can start while a write waits for its grant, so write_allow masks the request in the same cycle.
  assign cm_req = request && (!cm_we || write_allow);
  assign cm_wdata = {entries[ENTRIES-1], entries[ENTRIES-1]};

  // Drive port 0
  always_comb begin
    request_next = request;
    words_requested_next = words_requested;
    cm_addr_next = cm_addr;
    cm_we_next = state_next == WRITE;
    cm_wmask_next = (state_next == WRITE) ? {{2{segment[0]}}, {2{!segment[0]}}} : 4'b0000;
    if (state_next == FETCH && state != FETCH) begin
      request_next = 1'b1;
      words_requested_next = '0;
      cm_addr_next = {row_next[0], row_base};
    end else if (state == FETCH) begin
      if (cm_gnt) begin
        request_next = 1'b0;
        words_requested_next = words_requested + 5'd1;
        cm_addr_next[8:0] = cm_addr[8:0] + 9'd1;
      end else if (!request && words_requested != 5'(ROW_WORDS)) begin
        request_next = 1'b1;
      end
    end else if (state_next == WRITE) begin
      request_next = 1'b1;
      cm_addr_next = {row_next[0], row_base + {4'd0, segment[5:1]}};
    end else begin
      request_next = 1'b0;
    end
  end

  // Split each row word into two coefficients
  assign take = take_low || take_high;
  assign half = take_high ? read_word[31:16] : read_word[15:0];

  assign read_word_next = cm_rvalid ? cm_rdata : read_word;
  assign take_low_next = cm_rvalid;
  assign take_high_next = take_low && channel != LAST_CHANNEL;

  // Leave column k out of the numerator through a zero coefficient
  always_comb begin
    channel_next = channel;
    coefficient_next = coefficient;
    old_entry_next = old_entry;
    if (state == SUM && sum_valid) begin
      channel_next = sum_channel;
    end else if (state == SUM && accumulate_write && last_write) begin
      channel_next = segment;
    end else if (state_next == FETCH && state != FETCH) begin
      channel_next = '0;
    end else if (take) begin
      channel_next = channel + 6'd1;
    end
    if (take) begin
      coefficient_next = (channel == segment) ? 16'sd0 : half;
    end
    if (take && channel == segment) begin
      old_entry_next = half;
    end
  end

  assign operand_valid_next = take;
  assign operand_last_next = take && channel == LAST_CHANNEL;

  // Multiply in two byte slices
  assign product_high_next = PARTIAL_WIDTH'($signed(coefficient[15:8])) * PARTIAL_WIDTH'(channel_sum);
  assign product_low_next = PARTIAL_WIDTH'($signed({1'b0, coefficient[7:0]})) * PARTIAL_WIDTH'(channel_sum);
  assign partial_valid_next = operand_valid;
  assign partial_last_next = operand_last;
  assign product_next = (PRODUCT_WIDTH'(product_high) <<< 8) + PRODUCT_WIDTH'(product_low);
  assign product_valid_next = partial_valid;
  assign product_last_next = partial_last;

  // Accumulate the numerator
  always_comb begin
    numerator_next = numerator;
    if (state_next == FETCH && state != FETCH) begin
      numerator_next = '0;
    end else if (product_valid) begin
      numerator_next = numerator + NUM_WIDTH'(product);
    end
  end

  assign divide_start_next = state == FETCH && product_valid && product_last;

  xtc_divider #(
    .NUM_WIDTH(NUM_WIDTH),
    .DEN_WIDTH(SUM_WIDTH),
    .QUO_WIDTH(16)
  ) u_divider (
    .clk(clk),
    .gclk(gclk),
    .clk_en(clk_en),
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

  assign difference_next = (state == DIVIDE && divide_done) ? 17'(target) - 17'(old_entry) : difference;
  assign dithered_next = (state == DITHER) ? 18'(difference) + 18'(dither) : dithered;

  // Advance the random generator once an entry
  assign lfsr_next = (state == STORE) ? {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]} : lfsr;

  // Queue the new entries in row order
  always_comb begin
    entries_next = entries;
    if (state == STORE || (state == WRITE && cm_gnt)) begin
      entries_next[0] = updated;
      for (int e = 1; e < ENTRIES; e++) begin
        entries_next[e] = entries[e-1];
      end
    end
  end

  // Load every register on the gated clock
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      write_pending <= 1'b0;
      update_done <= 1'b0;
      segment <= '0;
      step_rate <= '0;
      channel_sum <= '0;
      frame_sum <= '0;
      accumulate_read <= 1'b0;
      accumulate_write <= 1'b0;
      last_read <= 1'b0;
      last_write <= 1'b0;
      accumulated <= '0;
      sums <= '0;
      divisor <= '0;
      row <= '0;
      request <= 1'b0;
      words_requested <= '0;
      cm_we <= 1'b0;
      cm_addr <= '0;
      cm_wmask <= '0;
      read_word <= '0;
      take_low <= 1'b0;
      take_high <= 1'b0;
      channel <= '0;
      coefficient <= '0;
      old_entry <= '0;
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      product_high <= '0;
      product_low <= '0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      product <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      numerator <= '0;
      divide_start <= 1'b0;
      difference <= '0;
      dithered <= '0;
      lfsr <= LFSR_SEED;
      entries <= '0;
    end else begin
      state <= state_next;
      busy <= busy_next;
      write_pending <= write_pending_next;
      update_done <= update_done_next;
      segment <= segment_next;
      step_rate <= step_rate_next;
      channel_sum <= channel_sum_next;
      frame_sum <= frame_sum_next;
      accumulate_read <= accumulate_read_next;
      accumulate_write <= accumulate_write_next;
      last_read <= last_read_next;
      last_write <= last_write_next;
      accumulated <= accumulated_next;
      sums <= sums_next;
      divisor <= divisor_next;
      row <= row_next;
      request <= request_next;
      words_requested <= words_requested_next;
      cm_we <= cm_we_next;
      cm_addr <= cm_addr_next;
      cm_wmask <= cm_wmask_next;
      read_word <= read_word_next;
      take_low <= take_low_next;
      take_high <= take_high_next;
      channel <= channel_next;
      coefficient <= coefficient_next;
      old_entry <= old_entry_next;
      operand_valid <= operand_valid_next;
      operand_last <= operand_last_next;
      product_high <= product_high_next;
      product_low <= product_low_next;
      partial_valid <= partial_valid_next;
      partial_last <= partial_last_next;
      product <= product_next;
      product_valid <= product_valid_next;
      product_last <= product_last_next;
      numerator <= numerator_next;
      divide_start <= divide_start_next;
      difference <= difference_next;
      dithered <= dithered_next;
      lfsr <= lfsr_next;
      entries <= entries_next;
    end
  end

  // Check that no register would change behind the closed gate
  adapt_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {state_next, busy_next, write_pending_next, update_done_next, segment_next,
                 step_rate_next, channel_sum_next, frame_sum_next, accumulate_read_next,
                 accumulate_write_next, last_read_next, last_write_next, accumulated_next,
                 sums_next, divisor_next, row_next, request_next, words_requested_next,
                 cm_we_next, cm_addr_next, cm_wmask_next, read_word_next, take_low_next,
                 take_high_next, channel_next, coefficient_next, old_entry_next,
                 operand_valid_next, operand_last_next, product_high_next, product_low_next,
                 partial_valid_next, partial_last_next, product_next, product_valid_next,
                 product_last_next, numerator_next, divide_start_next, difference_next,
                 dithered_next, lfsr_next, entries_next}
             == {state, busy, write_pending, update_done, segment,
                 step_rate, channel_sum, frame_sum, accumulate_read,
                 accumulate_write, last_read, last_write, accumulated,
                 sums, divisor, row, request, words_requested,
                 cm_we, cm_addr, cm_wmask, read_word, take_low,
                 take_high, channel, coefficient, old_entry,
                 operand_valid, operand_last, product_high, product_low,
                 partial_valid, partial_last, product, product_valid,
                 product_last, numerator, divide_start, difference,
                 dithered, lfsr, entries});

endmodule
