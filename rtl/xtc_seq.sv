// Correction sequencer
module xtc_seq
  import xtc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             adapt_en,
  // slots of the input
  input  logic [1:0]       slot_full,
  input  logic [1:0]       slot_single,
  input  logic [1:0][5:0]  slot_segment,
  input  logic [1:0][13:0] slot_base_k,
  input  logic [1:0][13:0] slot_base_head,
  output logic             slot_release,
  output logic             release_slot,
  output logic             base_rotate,
  output logic             rotate_slot,
  // trace banks, port 1
  output logic             trace_read,
  output logic [8:0]       trace_addr,
  // coefficient macros, port 1
  output logic [1:0]       coef_read,
  output logic [8:0]       coef_addr,
  // pole and gain read
  output logic             param_req,
  output logic [9:0]       param_addr,
  // lane control
  output tag_t             tag2,
  output logic [13:0]      base_i,
  output logic [13:0]      base_k,
  // output credits
  input  logic             beat_sent,
  // adaptation
  input  logic             adapt_busy,
  input  logic             write_pending,
  output logic             select,
  output logic [5:0]       hit_segment,
  output logic             adapt_skip,
  output logic             write_allow,
  // status and clock enables
  output logic             idle,
  output logic             event_done,
  output logic             lane_clk_en,
  output logic             deconv_clk_en,
  output logic             adapt_clk_en
);

  localparam logic [5:0] LAST_CYCLE = 6'(FRAME_CYCLES - 1);
  localparam logic [5:0] LAST_READ = 6'(CHANNELS - 1);
  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
  localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);
  localparam logic [8:0] ROW_WORDS = 9'((CHANNELS + 1) / 2);
  localparam logic [6:0] CREDITS_FULL = 7'(CREDITS);

  // Run the lanes 15 cycles and the deconvolution stage 63 cycles past the last
  // frame, so that both pipelines drain before their gates close
  localparam logic [3:0] LANE_DRAIN = 4'd15;
  localparam logic [5:0] DECONV_DRAIN = 6'd63;

  // Run the adaptation unit 3 cycles past its busy flag, so that update_done
  // and the multiplier's last stage settle before the gate closes
  localparam logic [1:0] ADAPT_DRAIN = 2'd3;

  logic       frame_on;
  logic [5:0] cycle;
  logic [5:0] channel;
  logic [2:0] group;
  logic       event_on;
  logic       event_slot;
  logic       next_slot;
  logic       adapt_on;
  logic [5:0] segment;
  logic [6:0] credits;
  logic [8:0] row_base;
  logic [3:0] lane_hold;
  logic [5:0] deconv_hold;
  logic [1:0] adapt_hold;
  tag_t       tag0;
  tag_t       tag1;
  logic       tag1_slot;

  logic       frame_end;
  logic       last_frame;
  logic       frame_free;
  logic       event_more;
  logic       credit_ok;
  logic       start_event;
  logic       start_next;
  logic       start_frame;
  logic       frame_on_next;
  logic       frame_slot;
  logic [5:0] channel_next;
  logic [2:0] group_next;
  logic [8:0] row_next;
  logic       read_next;
  logic       read_macro;
  logic       chosen_single;
  logic       select_next;
  logic       adapt_demand;

  // Start a frame when the output has room for it. A new event also needs RUN,
  // a complete slot and no column write waiting.
  assign frame_end = frame_on && cycle == LAST_CYCLE;
  assign last_frame = channel == LAST_CHANNEL && group == LAST_GROUP;
  assign frame_free = !frame_on || frame_end;
  assign event_more = event_on && !(frame_end && last_frame);
  assign credit_ok = credits >= 7'(FRAME_CREDITS);
  assign start_event = frame_free && !event_more && slot_full[next_slot] && run && !write_pending && credit_ok;
  assign start_next = frame_free && event_more && credit_ok;
  assign start_frame = start_event || start_next;
  assign frame_on_next = start_frame || (frame_on && !frame_end);
  assign frame_slot = start_event ? next_slot : event_slot;
  assign chosen_single = slot_single[next_slot];

  // Step to the next frame, and to the next row pair after an odd channel
  always_comb begin
    if (start_event) begin
      channel_next = '0;
      group_next = '0;
      row_next = '0;
    end else if (group == LAST_GROUP) begin
      channel_next = channel + 6'd1;
      group_next = '0;
      row_next = channel[0] ? row_base + ROW_WORDS : row_base;
    end else begin
      channel_next = channel;
      group_next = group + 3'd1;
      row_next = row_base;
    end
  end

  assign read_next = start_frame || (frame_on && cycle < LAST_READ);
  assign read_macro = start_frame ? channel_next[0] : channel[0];

  // Frame and cycle counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_on <= 1'b0;
      cycle <= '0;
      channel <= '0;
      group <= '0;
      row_base <= '0;
    end else if (start_frame) begin
      frame_on <= 1'b1;
      cycle <= '0;
      channel <= channel_next;
      group <= group_next;
      row_base <= row_next;
    end else if (frame_end) begin
      frame_on <= 1'b0;
    end else if (frame_on) begin
      cycle <= cycle + 6'd1;
    end
  end

  // Event state and the choice of slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_on <= 1'b0;
      event_slot <= 1'b0;
      next_slot <= 1'b0;
      adapt_on <= 1'b0;
      segment <= '0;
      base_k <= '0;
    end else if (start_event) begin
      event_on <= 1'b1;
      event_slot <= next_slot;
      next_slot <= ~next_slot;
      adapt_on <= adapt_en && chosen_single && !adapt_busy;
      segment <= slot_segment[next_slot];
      base_k <= slot_base_k[next_slot];
    end else if (!event_more) begin
      event_on <= 1'b0;
    end
  end

  // Read addresses of the trace banks and coefficient macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_read <= 1'b0;
      trace_addr <= '0;
      coef_read <= '0;
      coef_addr <= '0;
    end else begin
      trace_read <= read_next;
      coef_read[0] <= read_next && !read_macro;
      coef_read[1] <= read_next && read_macro;
      if (start_frame) begin
        trace_addr <= {frame_slot, 5'd0, group_next};
        coef_addr <= row_next;
      end else if (frame_on) begin
        trace_addr[7:0] <= trace_addr[7:0] + 8'd6;
        coef_addr <= coef_addr + {8'd0, cycle[0]};
      end
    end
  end

  // Tag of the read in this cycle
  always_comb begin
    tag0.read = frame_on && cycle < LAST_CYCLE;
    tag0.first = frame_on && cycle == 6'd0;
    tag0.last = frame_on && cycle == LAST_READ;
    tag0.slot_cycle = frame_end;
    tag0.take_i = frame_on && cycle == channel;
    tag0.take_k = frame_on && cycle == segment;
    tag0.half = cycle[0];
    tag0.macro = channel[0];
    tag0.adapt = adapt_on;
    tag0.final_frame = last_frame;
    tag0.channel = channel;
    tag0.group = group;
  end

  // Carry the tag to the read-data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag1_slot <= 1'b0;
      tag2 <= '0;
    end else begin
      tag1 <= tag0;
      tag1_slot <= event_slot;
      tag2 <= tag1;
    end
  end

  // Take the baseline of each channel and rotate the next one to the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_i <= '0;
      base_rotate <= 1'b0;
      rotate_slot <= 1'b0;
    end else begin
      base_rotate <= start_frame && group_next == 3'd0;
      rotate_slot <= frame_slot;
      if (start_frame && group_next == 3'd0) begin
        base_i <= slot_base_head[frame_slot];
      end
    end
  end

  // Pole and gain of a channel ahead of its first frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_req <= 1'b0;
      param_addr <= '0;
    end else begin
      param_req <= start_frame && group_next == 3'd0;
      param_addr <= {1'b1, 9'(PARAM_BASE) + {3'd0, channel_next}};
    end
  end

  // Release the slot once its last read is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_release <= 1'b0;
      release_slot <= 1'b0;
      event_done <= 1'b0;
    end else begin
      slot_release <= tag1.read && tag1.last && tag1.final_frame;
      release_slot <= tag1_slot;
      event_done <= tag1.read && tag1.last && tag1.final_frame;
    end
  end

  // Count free output samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDITS_FULL;
    end else begin
      credits <= credits - (start_frame ? 7'(FRAME_CREDITS) : 7'd0) + (beat_sent ? 7'(BEAT_CREDITS) : 7'd0);
    end
  end

  // Choose events for adaptation
  assign select_next = start_event && adapt_en && chosen_single && !adapt_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= 1'b0;
      adapt_skip <= 1'b0;
      hit_segment <= '0;
      write_allow <= 1'b0;
    end else begin
      select <= select_next;
      adapt_skip <= start_event && adapt_en && chosen_single && adapt_busy;
      if (start_event) begin
        hit_segment <= slot_segment[next_slot];
      end
      write_allow <= !(start_event || event_more);
    end
  end

  // Keep the gated clocks running until the pipelines drain
  // The gates stay open in reset and for a drain time after it, so that every
  // register behind them sees clock edges while its clear is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_hold <= LANE_DRAIN;
      deconv_hold <= DECONV_DRAIN;
      lane_clk_en <= 1'b1;
      deconv_clk_en <= 1'b1;
    end else begin
      lane_clk_en <= frame_on_next || lane_hold != 4'd0;
      deconv_clk_en <= frame_on_next || deconv_hold != 6'd0;
      if (frame_on_next) begin
        lane_hold <= LANE_DRAIN;
        deconv_hold <= DECONV_DRAIN;
      end else begin
        if (lane_hold != 4'd0) begin
          lane_hold <= lane_hold - 4'd1;
        end
        if (deconv_hold != 6'd0) begin
          deconv_hold <= deconv_hold - 6'd1;
        end
      end
    end
  end

  // Keep the adaptation clock running from the choice of an event until the unit drains
  // The hold counts from one below the drain time, because the enable register
  // already covers the first cycle after the last busy one.
  assign adapt_demand = select || adapt_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_hold <= ADAPT_DRAIN;
      adapt_clk_en <= 1'b1;
    end else begin
      adapt_clk_en <= select_next || adapt_demand || adapt_hold != 2'd0;
      if (adapt_demand) begin
        adapt_hold <= ADAPT_DRAIN - 2'd1;
      end else if (adapt_hold != 2'd0) begin
        adapt_hold <= adapt_hold - 2'd1;
      end
    end
  end

  // Check the clock enables against the frames
  // An enable must be high exactly when a frame cycle, or the first cycle after a
  // reset, lies in the last LANE_DRAIN + 1 or DECONV_DRAIN + 1 cycles. The windows
  // use sampled values only, so the checks leave no register in the netlist. They
  // wait two edges after each reset, because the synchronizer is unknown at power-up.
  let active = frame_on || !$past(rst_n);
  let active_2 = active || $past(active, 1);
  let active_4 = active_2 || $past(active_2, 2);
  let active_8 = active_4 || $past(active_4, 4);
  let active_16 = active_8 || $past(active_8, 8);
  let active_32 = active_16 || $past(active_16, 16);
  let active_64 = active_32 || $past(active_32, 32);

  lane_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 |-> lane_clk_en == active_16);
  deconv_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 |-> deconv_clk_en == active_64);

  // Check the adaptation enable against select and the busy flag
  // It must be high exactly when that cycle or one of the ADAPT_DRAIN cycles
  // before it has select or adapt_busy high, or is the first after a reset.
  let adapt_active = select || adapt_busy || !$past(rst_n);
  let adapt_active_2 = adapt_active || $past(adapt_active, 1);
  let adapt_active_4 = adapt_active_2 || $past(adapt_active_2, 2);

  adapt_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 |-> adapt_clk_en == adapt_active_4);

  // Report idle when stopped with nothing in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && !event_on && !frame_on && credits == CREDITS_FULL && !adapt_busy;
    end
  end

endmodule
