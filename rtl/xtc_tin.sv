// Trace input, slots and classification
module xtc_tin
  import xtc_pkg::*;
(
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic [14:0]      thresh,
  // trace link
  input  logic             tin_valid,
  output logic             tin_ready,
  input  logic [63:0]      tin_data,
  input  logic             tin_last,
  // trace banks, port 0
  output logic [5:0]       bank_write,
  output logic [8:0]       bank_addr,
  output logic [31:0]      bank_data_even,
  output logic [31:0]      bank_data_odd,
  // slots
  output logic [1:0]       slot_full,
  output logic [1:0]       slot_single,
  output logic [1:0][5:0]  slot_segment,
  output logic [1:0][13:0] slot_base_k,
  output logic [1:0][13:0] slot_base_head,
  input  logic             slot_release,
  input  logic             release_slot,
  input  logic             base_rotate,
  input  logic             rotate_slot,
  // status and clock enable
  output logic             frame_err,
  output logic             ring_clk_en
);

  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
  localparam logic [4:0] LAST_BEAT = 5'(SAMPLES / 4 - 1);
  localparam logic [5:0] CORE = LAST_CHANNEL;

  // Open the ring's gate for the first three cycles after a reset
  localparam logic [1:0] RING_SETTLE = 2'd3;

  // Link and framing state
  logic       fill_slot;
  logic       dropping;
  logic [5:0] channel;
  logic [4:0] beat;
  logic [1:0] pair;
  logic [2:0] word;
  logic [7:0] word_base;

  logic       accept;
  logic       final_beat;
  logic       take;
  logic       good_end;
  logic       early_end;
  logic       missing_end;
  logic       restart;
  logic       dropping_next;
  logic       fill_slot_next;
  logic [1:0] full_next;

  // Classification pipeline
  logic        take_b;
  logic        end_b;
  logic        slot_b;
  logic [5:0]  channel_b;
  logic [4:0]  beat_b;
  logic        take_c;
  logic        end_c;
  logic        slot_c;
  logic [5:0]  channel_c;
  logic [4:0]  beat_c;
  logic        take_d;
  logic        end_d;
  logic        slot_d;
  logic [5:0]  channel_d;
  logic [4:0]  beat_d;
  logic signed [15:0] beat_sum;
  logic signed [15:0] part_sum;
  logic signed [16:0] mean_sum;
  logic signed [13:0] mean;
  logic signed [13:0] base_cur;
  logic signed [13:0] late_mean;
  logic signed [14:0] amplitude;
  logic        hit;
  logic [1:0]  hits;
  logic [5:0]  hit_channel;
  logic [13:0] hit_base;
  logic [1:0][36:0][13:0] base_ring;
  logic [1:0][36:0][13:0] base_ring_next;
  logic                   ring_load;
  logic [1:0]             ring_settle;

  assign accept = tin_valid && tin_ready;
  assign final_beat = channel == LAST_CHANNEL && beat == LAST_BEAT;
  assign take = accept && !dropping;
  assign good_end = take && tin_last && final_beat;
  assign early_end = take && tin_last && !final_beat;
  assign missing_end = take && !tin_last && final_beat;
  assign restart = (accept && tin_last) || missing_end;

  // Framing rule
  always_comb begin
    dropping_next = dropping;
    if (accept && dropping && tin_last) begin
      dropping_next = 1'b0;
    end else if (missing_end) begin
      dropping_next = 1'b1;
    end
  end

  assign fill_slot_next = good_end ? ~fill_slot : fill_slot;

  always_comb begin
    full_next = slot_full;
    if (slot_release) begin
      full_next[release_slot] = 1'b0;
    end
    if (end_d && channel_d == CORE) begin
      full_next[slot_d] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      fill_slot <= 1'b0;
      slot_full <= '0;
      tin_ready <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      dropping <= dropping_next;
      fill_slot <= fill_slot_next;
      slot_full <= full_next;
      tin_ready <= run && (dropping_next || !full_next[fill_slot_next]);
      frame_err <= early_end || missing_end;
    end
  end

  // Beat position within the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      beat <= '0;
      pair <= '0;
      word <= '0;
      word_base <= '0;
    end else if (restart) begin
      channel <= '0;
      beat <= '0;
      pair <= '0;
      word <= '0;
      word_base <= '0;
    end else if (take) begin
      if (beat == LAST_BEAT) begin
        channel <= channel + 6'd1;
        beat <= '0;
        pair <= '0;
        word <= '0;
        word_base <= word_base + 8'd6;
      end else begin
        beat <= beat + 5'd1;
        if (pair == 2'd2) begin
          pair <= '0;
          word <= word + 3'd1;
        end else begin
          pair <= pair + 2'd1;
        end
      end
    end
  end

  // Write two banks for each beat, samples sign-extended to 16 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      bank_addr <= '0;
      bank_data_even <= '0;
      bank_data_odd <= '0;
    end else begin
      bank_write <= '0;
      if (take) begin
        bank_write[2 * pair] <= 1'b1;
        bank_write[2 * pair + 1] <= 1'b1;
        bank_addr <= {fill_slot, word_base + {5'd0, word}};
        bank_data_even <= {{2{tin_data[29]}}, tin_data[29:16], {2{tin_data[13]}}, tin_data[13:0]};
        bank_data_odd <= {{2{tin_data[61]}}, tin_data[61:48], {2{tin_data[45]}}, tin_data[45:32]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_b <= 1'b0;
      end_b <= 1'b0;
      slot_b <= 1'b0;
      channel_b <= '0;
      beat_b <= '0;
    end else begin
      take_b <= take;
      end_b <= good_end;
      if (take) begin
        slot_b <= fill_slot;
        channel_b <= channel;
        beat_b <= beat;
      end
    end
  end

  // Add the four samples of a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sum <= '0;
      take_c <= 1'b0;
      end_c <= 1'b0;
      slot_c <= 1'b0;
      channel_c <= '0;
      beat_c <= '0;
    end else begin
      take_c <= take_b;
      end_c <= end_b;
      if (take_b) begin
        beat_sum <= 16'(signed'(bank_data_even[15:0])) + 16'(signed'(bank_data_even[31:16]))
                  + 16'(signed'(bank_data_odd[15:0])) + 16'(signed'(bank_data_odd[31:16]));
        slot_c <= slot_b;
        channel_c <= channel_b;
        beat_c <= beat_b;
      end
    end
  end

  // Means of the first and the last eight samples
  assign mean_sum = 17'(part_sum) + 17'(beat_sum);
  assign mean = mean_sum[16:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_sum <= '0;
      base_cur <= '0;
      late_mean <= '0;
      take_d <= 1'b0;
      end_d <= 1'b0;
      slot_d <= 1'b0;
      channel_d <= '0;
      beat_d <= '0;
    end else begin
      take_d <= take_c;
      end_d <= end_c;
      if (take_c) begin
        slot_d <= slot_c;
        channel_d <= channel_c;
        beat_d <= beat_c;
        if (beat_c == 5'd0 || beat_c == 5'd16) begin
          part_sum <= beat_sum;
        end
        if (beat_c == 5'd1) begin
          base_cur <= mean;
        end
        if (beat_c == LAST_BEAT) begin
          late_mean <= mean;
        end
      end
    end
  end

  // Keep the baselines of each slot in arrival order with the oldest at the head.
  // The input shifts them in and the sequencer rotates them out.
  always_comb begin
    base_ring_next = base_ring;
    for (int s = 0; s < 2; s++) begin
      if (take_c && beat_c == 5'd1 && slot_c == 1'(s)) begin
        base_ring_next[s] = {mean, base_ring[s][36:1]};
      end else if (base_rotate && rotate_slot == 1'(s)) begin
        base_ring_next[s] = {base_ring[s][0], base_ring[s][36:1]};
      end
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_ring <= '0;
    end else begin
      base_ring <= base_ring_next;
    end
  end

  // Clock the ring only when a baseline enters or rotates
  assign ring_load = (take_c && beat_c == 5'd1) || base_rotate;
  assign ring_clk_en = ring_load || ring_settle != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_settle <= RING_SETTLE;
    end else if (ring_settle != 2'd0) begin
      ring_settle <= ring_settle - 2'd1;
    end
  end

  // Check the ring's gate in both directions
  let ring_reset = !$past(rst_n);
  let ring_recent_reset = ring_reset || $past(ring_reset, 1) || $past(ring_reset, 2);

  ring_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !ring_clk_en |-> base_ring_next == base_ring);
  ring_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 |-> ring_clk_en == ((take_c && beat_c == 5'd1) || base_rotate || ring_recent_reset));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_base_head[s] = base_ring[s][0];
    end
  end

  // Compare each amplitude with the threshold
  assign amplitude = 15'(late_mean) - 15'(base_cur);
  assign hit = take_d && beat_d == LAST_BEAT && $signed({amplitude[14], amplitude}) >= $signed({1'b0, thresh});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits <= '0;
      hit_channel <= '0;
      hit_base <= '0;
    end else if (take_d && beat_d == LAST_BEAT && channel_d != CORE) begin
      if (channel_d == 6'd0) begin
        hits <= {1'b0, hit};
      end else if (hit && hits != 2'd2) begin
        hits <= hits + 2'd1;
      end
      if (hit) begin
        hit_channel <= channel_d;
        hit_base <= base_cur;
      end
    end
  end

  // Store the class of a complete event with its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_single <= '0;
      slot_segment <= '0;
      slot_base_k <= '0;
    end else if (end_d && channel_d == CORE) begin
      slot_single[slot_d] <= hits == 2'd1 && hit;
      slot_segment[slot_d] <= hit_channel;
      slot_base_k[slot_d] <= hit_base;
    end
  end

endmodule
