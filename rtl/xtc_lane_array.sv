// Lane array
module xtc_lane_array
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   clk_en,
  input  logic                   rst_n,
  input  tag_t                   tag2,
  input  logic [13:0]            base_i,
  input  logic [13:0]            base_k,
  input  logic [15:0]            coef,
  input  logic [BANKS-1:0][31:0] trace,
  // corrected samples of a frame
  output logic [LANES-1:0][17:0] value,
  output logic                   value_ready,
  output logic [2:0]             value_group,
  output logic                   value_final,
  // adaptation products
  output logic [LANES-1:0][29:0] product,
  output logic                   product_valid,
  output logic [5:0]             product_channel,
  output logic                   product_final
);

  // Fields of the tag that the lanes read after the trace read
  typedef struct packed {
    logic       read;
    logic       first;
    logic       last;
    logic       slot_cycle;
    logic       adapt;
    logic       final_frame;
    logic [5:0] channel;
    logic [2:0] group;
  } lane_tag_t;

  lane_tag_t  tag3;
  lane_tag_t  tag4;
  lane_tag_t  tag5;
  lane_tag_t  tag6;
  logic       tag3_take_i;
  logic       tag3_take_k;
  logic       tag7_last;
  logic       tag7_final_frame;
  logic [2:0] tag7_group;

  logic [BANKS-1:0][15:0] broadcast;
  logic [BANKS-1:0][13:0] frame_base_i;
  logic [BANKS-1:0][13:0] frame_base_k;

  logic [BANKS-1:0][15:0] broadcast_next;
  logic [BANKS-1:0][13:0] frame_base_i_next;
  logic [BANKS-1:0][13:0] frame_base_k_next;

  logic operand_load;
  logic multiply;
  logic product_load;

  // Keep the tags on the free-running clock, so that no valid bit is held
  // behind a closed gate. Each stage carries only the fields read at or after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag3 <= '0;
      tag3_take_i <= 1'b0;
      tag3_take_k <= 1'b0;
      tag4 <= '0;
      tag5 <= '0;
      tag6 <= '0;
      tag7_last <= 1'b0;
      tag7_final_frame <= 1'b0;
      tag7_group <= '0;
      value_ready <= 1'b0;
      value_group <= '0;
      value_final <= 1'b0;
    end else begin
      tag3.read <= tag2.read;
      tag3.first <= tag2.first;
      tag3.last <= tag2.last;
      tag3.slot_cycle <= tag2.slot_cycle;
      tag3.adapt <= tag2.adapt;
      tag3.final_frame <= tag2.final_frame;
      tag3.channel <= tag2.channel;
      tag3.group <= tag2.group;
      tag3_take_i <= tag2.take_i;
      tag3_take_k <= tag2.take_k;
      tag4 <= tag3;
      tag5 <= tag4;
      tag6 <= tag5;
      tag7_last <= tag6.last;
      tag7_final_frame <= tag6.final_frame;
      tag7_group <= tag6.group;
      value_ready <= tag7_last;
      value_group <= tag7_group;
      value_final <= tag7_final_frame;
    end
  end

  // One broadcast register for each pair of lanes, next to its bank
  always_comb begin
    broadcast_next = broadcast;
    if (tag2.read) begin
      for (int b = 0; b < BANKS; b++) begin
        broadcast_next[b] = coef;
      end
    end
  end

  // Hold the baselines of the frame, one copy for each pair of lanes
  always_comb begin
    frame_base_i_next = frame_base_i;
    frame_base_k_next = frame_base_k;
    if (tag2.first) begin
      for (int b = 0; b < BANKS; b++) begin
        frame_base_i_next[b] = base_i;
        frame_base_k_next[b] = base_k;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
      frame_base_i <= '0;
      frame_base_k <= '0;
    end else begin
      broadcast <= broadcast_next;
      frame_base_i <= frame_base_i_next;
      frame_base_k <= frame_base_k_next;
    end
  end

  // Check that no broadcast or baseline copy would change behind the closed gate
  lane_array_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !clk_en |-> {broadcast_next, frame_base_i_next, frame_base_k_next}
                                            == {broadcast, frame_base_i, frame_base_k});

  assign operand_load = tag3.read || (tag3.slot_cycle && tag3.adapt);
  assign multiply = tag4.read || (tag4.slot_cycle && tag4.adapt);
  assign product_load = tag5.read || (tag5.slot_cycle && tag5.adapt);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    xtc_lane u_lane (
      .clk          (clk),
      .gclk         (gclk),
      .clk_en       (clk_en),
      .rst_n        (rst_n),
      .trace        (trace[l / 2][16 * (l % 2) +: 16]),
      .trace_load   (tag2.read),
      .coef         (broadcast[l / 2]),
      .base_i       (frame_base_i[l / 2]),
      .base_k       (frame_base_k[l / 2]),
      .operand_load (operand_load),
      .use_alpha    (tag3.slot_cycle),
      .take_i       (tag3_take_i && tag3.adapt),
      .take_k       (tag3_take_k && tag3.adapt),
      .multiply     (multiply),
      .product_load (product_load),
      .accumulate   (tag6.read),
      .restart      (tag6.first),
      .round        (tag7_last),
      .product      (product[l]),
      .value        (value[l])
    );
  end

  assign product_valid = tag6.slot_cycle && tag6.adapt;
  assign product_channel = tag6.channel;
  assign product_final = tag6.final_frame;

endmodule
