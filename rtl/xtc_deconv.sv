// Deconvolution and gain
module xtc_deconv
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   clk_en,
  input  logic                   rst_n,
  // corrected samples of a frame
  input  logic [LANES-1:0][17:0] value,
  input  logic                   value_ready,
  input  logic [2:0]             value_group,
  input  logic                   value_final,
  // pole and gain of the next channel
  input  logic                   param_valid,
  input  logic [31:0]            param_data,
  // output samples
  output logic [15:0]            sample,
  output logic                   sample_valid,
  output logic                   sample_last
);

  localparam logic [3:0] BASE_LAST = 4'd7;
  localparam logic [3:0] LANE_LAST = 4'(LANES - 1);
  localparam logic signed [22:0] SAMPLE_MAX = 23'sd32767;
  localparam logic signed [22:0] SAMPLE_MIN = -23'sd32767;

  // Sample walk
  logic        busy;
  logic        base_phase;
  logic        first_group;
  logic        final_group;
  logic [3:0]  index;
  logic [15:0] pole_pending;
  logic [15:0] gain_pending;
  logic [15:0] pole;
  logic [15:0] gain;

  // Pipeline
  logic signed [17:0] picked;
  logic               picked_valid;
  logic               picked_base;
  logic               picked_start;
  logic               picked_first;
  logic               picked_last;
  logic signed [20:0] base_sum;
  logic signed [17:0] base_value;
  logic signed [18:0] u_new;
  logic signed [18:0] u_now;
  logic signed [18:0] u_prev;
  logic               valid_1;
  logic               first_1;
  logic               last_1;
  logic signed [18:0] pole_low;
  logic signed [26:0] pole_high;
  logic signed [18:0] u_2;
  logic               valid_2;
  logic               first_2;
  logic               last_2;
  logic signed [26:0] pole_product;
  logic signed [18:0] pole_term;
  logic signed [18:0] u_3;
  logic               valid_3;
  logic               first_3;
  logic               last_3;
  logic signed [19:0] p;
  logic               valid_4;
  logic               first_4;
  logic               last_4;
  logic signed [19:0] gain_low;
  logic signed [27:0] gain_high;
  logic               valid_5;
  logic               first_5;
  logic               last_5;
  logic signed [27:0] gain_product;
  logic signed [21:0] gain_term;
  logic               valid_6;
  logic               first_6;
  logic               last_6;
  logic signed [22:0] y_sum;

  // Next values
  logic        busy_next;
  logic        base_phase_next;
  logic        first_group_next;
  logic        final_group_next;
  logic [3:0]  index_next;
  logic [15:0] pole_pending_next;
  logic [15:0] gain_pending_next;
  logic [15:0] pole_next;
  logic [15:0] gain_next;

  logic signed [17:0] picked_next;
  logic               picked_valid_next;
  logic               picked_base_next;
  logic               picked_start_next;
  logic               picked_first_next;
  logic               picked_last_next;
  logic signed [20:0] base_sum_next;
  logic signed [18:0] u_now_next;
  logic signed [18:0] u_prev_next;
  logic               valid_1_next;
  logic               first_1_next;
  logic               last_1_next;
  logic signed [18:0] pole_low_next;
  logic signed [26:0] pole_high_next;
  logic signed [18:0] u_2_next;
  logic               valid_2_next;
  logic               first_2_next;
  logic               last_2_next;
  logic signed [18:0] pole_term_next;
  logic signed [18:0] u_3_next;
  logic               valid_3_next;
  logic               first_3_next;
  logic               last_3_next;
  logic signed [19:0] p_next;
  logic               valid_4_next;
  logic               first_4_next;
  logic               last_4_next;
  logic signed [19:0] gain_low_next;
  logic signed [27:0] gain_high_next;
  logic               valid_5_next;
  logic               first_5_next;
  logic               last_5_next;
  logic signed [21:0] gain_term_next;
  logic               valid_6_next;
  logic               first_6_next;
  logic               last_6_next;
  logic [15:0]        sample_next;
  logic               sample_valid_next;
  logic               sample_last_next;

  // Keep the next channel's pole and gain until its first group starts
  always_comb begin
    pole_pending_next = pole_pending;
    gain_pending_next = gain_pending;
    if (param_valid) begin
      pole_pending_next = param_data[15:0];
      gain_pending_next = param_data[31:16];
    end
  end

  // Walk the twelve values in time order, after summing v[0] to v[7] in group 0
  always_comb begin
    busy_next = busy;
    base_phase_next = base_phase;
    first_group_next = first_group;
    final_group_next = final_group;
    index_next = index;
    pole_next = pole;
    gain_next = gain;
    if (value_ready) begin
      busy_next = 1'b1;
      base_phase_next = value_group == 3'd0;
      first_group_next = value_group == 3'd0;
      final_group_next = value_final;
      index_next = '0;
      if (value_group == 3'd0) begin
        pole_next = pole_pending;
        gain_next = gain_pending;
      end
    end else if (busy) begin
      if (base_phase && index == BASE_LAST) begin
        base_phase_next = 1'b0;
        index_next = '0;
      end else if (!base_phase && index == LANE_LAST) begin
        busy_next = 1'b0;
      end else begin
        index_next = index + 4'd1;
      end
    end
  end

  always_comb begin
    picked_next = picked;
    for (int l = 0; l < LANES; l++) begin
      if (busy && index == 4'(l)) begin
        picked_next = value[l];
      end
    end
  end

  assign picked_valid_next = busy;
  assign picked_base_next = base_phase;
  assign picked_start_next = index == 4'd0;
  assign picked_first_next = !base_phase && first_group && index == 4'd0;
  assign picked_last_next = !base_phase && final_group && index == LANE_LAST;

  // Baseline of the channel, then u = v - bv with u[-1] = u[0]
  assign base_value = base_sum[20:3];
  assign u_new = 19'(picked) - 19'(base_value);

  always_comb begin
    base_sum_next = base_sum;
    u_now_next = u_now;
    u_prev_next = u_prev;
    if (picked_valid && picked_base) begin
      base_sum_next = (picked_start ? 21'sd0 : base_sum) + 21'(picked);
    end
    if (picked_valid && !picked_base) begin
      u_now_next = u_new;
      u_prev_next = picked_first ? u_new : u_now;
    end
  end

  assign valid_1_next = picked_valid && !picked_base;
  assign first_1_next = picked_first;
  assign last_1_next = picked_last;

  // Pole term, multiplier split at its pipeline register
  // The low byte of the low partial product is not registered, because it
  // cannot carry into the kept bits.
  always_comb begin
    pole_low_next = pole_low;
    pole_high_next = pole_high;
    u_2_next = u_2;
    if (valid_1) begin
      pole_low_next = 19'((27'(u_prev) * $signed({19'd0, pole[7:0]})) >>> 8);
      pole_high_next = 27'(u_prev) * $signed({19'd0, pole[15:8]});
      u_2_next = u_now;
    end
  end

  assign valid_2_next = valid_1;
  assign first_2_next = first_1;
  assign last_2_next = last_1;

  assign pole_product = pole_high + 27'(pole_low);

  always_comb begin
    pole_term_next = pole_term;
    u_3_next = u_3;
    if (valid_2) begin
      pole_term_next = pole_product[26:8];
      u_3_next = u_2;
    end
  end

  assign valid_3_next = valid_2;
  assign first_3_next = first_2;
  assign last_3_next = last_2;

  always_comb begin
    p_next = p;
    if (valid_3) begin
      p_next = 20'(u_3) - 20'(pole_term);
    end
  end

  assign valid_4_next = valid_3;
  assign first_4_next = first_3;
  assign last_4_next = last_3;

  // Gain term, split the same way
  always_comb begin
    gain_low_next = gain_low;
    gain_high_next = gain_high;
    if (valid_4) begin
      gain_low_next = 20'((28'(p) * $signed({20'd0, gain[7:0]})) >>> 8);
      gain_high_next = 28'(p) * 28'(signed'(gain[15:8]));
    end
  end

  assign valid_5_next = valid_4;
  assign first_5_next = first_4;
  assign last_5_next = last_4;

  assign gain_product = gain_high + 28'(gain_low);

  always_comb begin
    gain_term_next = gain_term;
    if (valid_5) begin
      gain_term_next = gain_product[27:6];
    end
  end

  assign valid_6_next = valid_5;
  assign first_6_next = first_5;
  assign last_6_next = last_5;

  // Integrate and saturate, starting from y[-1] = 0 on each channel
  // The lower limit is -32767 because -32768 is reserved for the reset marker.
  assign y_sum = (first_6 ? 23'sd0 : 23'(signed'(sample))) + 23'(gain_term);

  always_comb begin
    sample_next = sample;
    if (valid_6) begin
      if (y_sum > SAMPLE_MAX) begin
        sample_next = 16'h7FFF;
      end else if (y_sum < SAMPLE_MIN) begin
        sample_next = 16'h8001;
      end else begin
        sample_next = y_sum[15:0];
      end
    end
  end

  assign sample_valid_next = valid_6;
  assign sample_last_next = valid_6 && last_6;

  // Load every register on the gated clock
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pole_pending <= '0;
      gain_pending <= '0;
      busy <= 1'b0;
      base_phase <= 1'b0;
      first_group <= 1'b0;
      final_group <= 1'b0;
      index <= '0;
      pole <= '0;
      gain <= '0;
      picked <= '0;
      picked_valid <= 1'b0;
      picked_base <= 1'b0;
      picked_start <= 1'b0;
      picked_first <= 1'b0;
      picked_last <= 1'b0;
      base_sum <= '0;
      u_now <= '0;
      u_prev <= '0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      pole_low <= '0;
      pole_high <= '0;
      u_2 <= '0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      pole_term <= '0;
      u_3 <= '0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      p <= '0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
      gain_low <= '0;
      gain_high <= '0;
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      last_5 <= 1'b0;
      gain_term <= '0;
      valid_6 <= 1'b0;
      first_6 <= 1'b0;
      last_6 <= 1'b0;
      sample <= '0;
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      pole_pending <= pole_pending_next;
      gain_pending <= gain_pending_next;
      busy <= busy_next;
      base_phase <= base_phase_next;
      first_group <= first_group_next;
      final_group <= final_group_next;
      index <= index_next;
      pole <= pole_next;
      gain <= gain_next;
      picked <= picked_next;
      picked_valid <= picked_valid_next;
      picked_base <= picked_base_next;
      picked_start <= picked_start_next;
      picked_first <= picked_first_next;
      picked_last <= picked_last_next;
      base_sum <= base_sum_next;
      u_now <= u_now_next;
      u_prev <= u_prev_next;
      valid_1 <= valid_1_next;
      first_1 <= first_1_next;
      last_1 <= last_1_next;
      pole_low <= pole_low_next;
      pole_high <= pole_high_next;
      u_2 <= u_2_next;
      valid_2 <= valid_2_next;
      first_2 <= first_2_next;
      last_2 <= last_2_next;
      pole_term <= pole_term_next;
      u_3 <= u_3_next;
      valid_3 <= valid_3_next;
      first_3 <= first_3_next;
      last_3 <= last_3_next;
      p <= p_next;
      valid_4 <= valid_4_next;
      first_4 <= first_4_next;
      last_4 <= last_4_next;
      gain_low <= gain_low_next;
      gain_high <= gain_high_next;
      valid_5 <= valid_5_next;
      first_5 <= first_5_next;
      last_5 <= last_5_next;
      gain_term <= gain_term_next;
      valid_6 <= valid_6_next;
      first_6 <= first_6_next;
      last_6 <= last_6_next;
      sample <= sample_next;
      sample_valid <= sample_valid_next;
      sample_last <= sample_last_next;
    end
  end

  // Check that no register would change behind the closed gate
  deconv_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {pole_pending_next, gain_pending_next, busy_next, base_phase_next,
                 first_group_next, final_group_next, index_next, pole_next, gain_next,
                 picked_next, picked_valid_next, picked_base_next, picked_start_next,
                 picked_first_next, picked_last_next, base_sum_next, u_now_next, u_prev_next,
                 valid_1_next, first_1_next, last_1_next, pole_low_next, pole_high_next,
                 u_2_next, valid_2_next, first_2_next, last_2_next, pole_term_next, u_3_next,
                 valid_3_next, first_3_next, last_3_next, p_next, valid_4_next, first_4_next,
                 last_4_next, gain_low_next, gain_high_next, valid_5_next, first_5_next,
                 last_5_next, gain_term_next, valid_6_next, first_6_next, last_6_next,
                 sample_next, sample_valid_next, sample_last_next}
             == {pole_pending, gain_pending, busy, base_phase,
                 first_group, final_group, index, pole, gain,
                 picked, picked_valid, picked_base, picked_start,
                 picked_first, picked_last, base_sum, u_now, u_prev,
                 valid_1, first_1, last_1, pole_low, pole_high,
                 u_2, valid_2, first_2, last_2, pole_term, u_3,
                 valid_3, first_3, last_3, p, valid_4, first_4,
                 last_4, gain_low, gain_high, valid_5, first_5,
                 last_5, gain_term, valid_6, first_6, last_6,
                 sample, sample_valid, sample_last});

endmodule
