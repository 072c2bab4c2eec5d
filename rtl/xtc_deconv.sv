// Deconvolution and gain
module xtc_deconv
  import xtc_pkg::*;
(
  input  logic                   clk,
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
  logic [15:0] pole_next;
  logic [15:0] gain_next;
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

  // Keep the next channel's pole and gain until its first group starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_next <= '0;
      gain_next <= '0;
    end else if (param_valid) begin
      pole_next <= param_data[15:0];
      gain_next <= param_data[31:16];
    end
  end

  // Walk the twelve values in time order, after summing v[0] to v[7] in group 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      base_phase <= 1'b0;
      first_group <= 1'b0;
      final_group <= 1'b0;
      index <= '0;
      pole <= '0;
      gain <= '0;
    end else if (value_ready) begin
      busy <= 1'b1;
      base_phase <= value_group == 3'd0;
      first_group <= value_group == 3'd0;
      final_group <= value_final;
      index <= '0;
      if (value_group == 3'd0) begin
        pole <= pole_next;
        gain <= gain_next;
      end
    end else if (busy) begin
      if (base_phase && index == BASE_LAST) begin
        base_phase <= 1'b0;
        index <= '0;
      end else if (!base_phase && index == LANE_LAST) begin
        busy <= 1'b0;
      end else begin
        index <= index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picked <= '0;
      picked_valid <= 1'b0;
      picked_base <= 1'b0;
      picked_start <= 1'b0;
      picked_first <= 1'b0;
      picked_last <= 1'b0;
    end else begin
      picked_valid <= busy;
      picked_base <= base_phase;
      picked_start <= index == 4'd0;
      picked_first <= !base_phase && first_group && index == 4'd0;
      picked_last <= !base_phase && final_group && index == LANE_LAST;
      for (int l = 0; l < LANES; l++) begin
        if (busy && index == 4'(l)) begin
          picked <= value[l];
        end
      end
    end
  end

  // Baseline of the channel, then u = v - bv with u[-1] = u[0]
  assign base_value = base_sum[20:3];
  assign u_new = 19'(picked) - 19'(base_value);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_sum <= '0;
      u_now <= '0;
      u_prev <= '0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      valid_1 <= picked_valid && !picked_base;
      first_1 <= picked_first;
      last_1 <= picked_last;
      if (picked_valid && picked_base) begin
        base_sum <= (picked_start ? 21'sd0 : base_sum) + 21'(picked);
      end
      if (picked_valid && !picked_base) begin
        u_now <= u_new;
        u_prev <= picked_first ? u_new : u_now;
      end
    end
  end

  // Pole term, multiplier split at its pipeline register
  // The low byte of the low partial product is not registered, because it
  // cannot carry into the kept bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_low <= '0;
      pole_high <= '0;
      u_2 <= '0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      last_2 <= last_1;
      if (valid_1) begin
        pole_low <= 19'((27'(u_prev) * $signed({19'd0, pole[7:0]})) >>> 8);
        pole_high <= 27'(u_prev) * $signed({19'd0, pole[15:8]});
        u_2 <= u_now;
      end
    end
  end

  assign pole_product = pole_high + 27'(pole_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pole_term <= '0;
      u_3 <= '0;
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      last_3 <= last_2;
      if (valid_2) begin
        pole_term <= pole_product[26:8];
        u_3 <= u_2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
      valid_4 <= 1'b0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      first_4 <= first_3;
      last_4 <= last_3;
      if (valid_3) begin
        p <= 20'(u_3) - 20'(pole_term);
      end
    end
  end

  // Gain term, split the same way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_low <= '0;
      gain_high <= '0;
      valid_5 <= 1'b0;
      first_5 <= 1'b0;
      last_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      first_5 <= first_4;
      last_5 <= last_4;
      if (valid_4) begin
        gain_low <= 20'((28'(p) * $signed({20'd0, gain[7:0]})) >>> 8);
        gain_high <= 28'(p) * 28'(signed'(gain[15:8]));
      end
    end
  end

  assign gain_product = gain_high + 28'(gain_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_term <= '0;
      valid_6 <= 1'b0;
      first_6 <= 1'b0;
      last_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      first_6 <= first_5;
      last_6 <= last_5;
      if (valid_5) begin
        gain_term <= gain_product[27:6];
      end
    end
  end

  // Integrate and saturate, starting from y[-1] = 0 on each channel
  // The lower limit is -32767 because -32768 is reserved for the reset marker.
  assign y_sum = (first_6 ? 23'sd0 : 23'(signed'(sample))) + 23'(gain_term);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= valid_6;
      sample_last <= valid_6 && last_6;
      if (valid_6) begin
        if (y_sum > SAMPLE_MAX) begin
          sample <= 16'h7FFF;
        end else if (y_sum < SAMPLE_MIN) begin
          sample <= 16'h8001;
        end else begin
          sample <= y_sum[15:0];
        end
      end
    end
  end

endmodule
