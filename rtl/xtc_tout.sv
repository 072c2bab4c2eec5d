// Output packer, FIFO and link
module xtc_tout (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  // corrected samples in time order
  input  logic [15:0] sample,
  input  logic        sample_valid,
  input  logic        sample_last,
  // output link
  output logic        tout_valid,
  input  logic        tout_ready,
  output logic [63:0] tout_data,
  output logic        tout_last,
  // one beat of an event left
  output logic        beat_sent,
  output logic        tout_clk_en
);

  // Seven entries and the output register hold the eight beats of the FIFO
  localparam int DEPTH = 7;

  // The marker carries -32768 in every sample, a code that data never takes
  localparam logic [63:0] MARKER = {4{16'h8000}};

  // Open the gate for the first three cycles after a reset
  localparam logic [1:0] TOUT_SETTLE = 2'd3;

  logic [2:0][15:0]        held;
  logic [1:0]              position;
  logic                    push;
  logic [64:0]             push_beat;
  logic [DEPTH-1:0][64:0]  store;
  logic [2:0]              write_index;
  logic [2:0]              read_index;
  logic [2:0]              count;
  logic                    marker_pending;
  logic                    marker_out;
  logic                    move;
  logic                    load;
  logic                    pop;
  logic [1:0]              tout_settle;

  logic [2:0][15:0]        held_next;
  logic [1:0]              position_next;
  logic [DEPTH-1:0][64:0]  store_next;
  logic [2:0]              write_index_next;
  logic [2:0]              read_index_next;
  logic [2:0]              count_next;
  logic                    marker_pending_next;
  logic                    marker_out_next;
  logic                    tout_valid_next;
  logic [63:0]             tout_data_next;
  logic                    tout_last_next;
  logic                    beat_sent_next;

  // Pack four samples a beat
  always_comb begin
    held_next = held;
    position_next = position;
    if (sample_valid) begin
      position_next = position + 2'd1;
      if (position != 2'd3) begin
        held_next[position] = sample;
      end
    end
  end

  assign push = sample_valid && position == 2'd3;
  assign push_beat = {sample_last, sample, held[2], held[1], held[0]};

  // Output register takes the marker after reset, then beats in order
  assign move = tout_valid && tout_ready;
  assign load = !tout_valid || move;
  assign pop = load && !marker_pending && count != 3'd0;

  always_comb begin
    store_next = store;
    write_index_next = write_index;
    read_index_next = read_index;
    if (push) begin
      store_next[write_index] = push_beat;
      write_index_next = write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;
    end
    if (pop) begin
      read_index_next = read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;
    end
    count_next = count + {2'd0, push} - {2'd0, pop};
  end

  always_comb begin
    marker_pending_next = marker_pending;
    marker_out_next = marker_out;
    tout_valid_next = tout_valid;
    tout_data_next = tout_data;
    tout_last_next = tout_last;
    if (load) begin
      if (marker_pending) begin
        marker_pending_next = 1'b0;
        marker_out_next = 1'b1;
        tout_valid_next = 1'b1;
        tout_data_next = MARKER;
        tout_last_next = 1'b1;
      end else if (count != 3'd0) begin
        marker_out_next = 1'b0;
        tout_valid_next = 1'b1;
        for (int n = 0; n < DEPTH; n++) begin
          if (read_index == 3'(n)) begin
            tout_data_next = store[n][63:0];
            tout_last_next = store[n][64];
          end
        end
      end else begin
        marker_out_next = 1'b0;
        tout_valid_next = 1'b0;
      end
    end
  end

  // Return a beat's credits in the cycle after it left
  // The register keeps tout_ready off the sequencer's credit adder, which
  // would otherwise follow the 6.0 ns input budget in the same cycle.
  assign beat_sent_next = move && !marker_out;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      position <= '0;
      store <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      marker_pending <= 1'b1;
      marker_out <= 1'b0;
      tout_valid <= 1'b0;
      tout_data <= '0;
      tout_last <= 1'b0;
      beat_sent <= 1'b0;
    end else begin
      held <= held_next;
      position <= position_next;
      store <= store_next;
      write_index <= write_index_next;
      read_index <= read_index_next;
      count <= count_next;
      marker_pending <= marker_pending_next;
      marker_out <= marker_out_next;
      tout_valid <= tout_valid_next;
      tout_data <= tout_data_next;
      tout_last <= tout_last_next;
      beat_sent <= beat_sent_next;
    end
  end

  // Clock the packer while a sample arrives, a beat waits or a flag is set
  // A beat leaves only while tout_valid is high, so tout_ready needs no term.
  assign tout_clk_en = sample_valid || count != 3'd0 || tout_valid || marker_pending || marker_out
                    || beat_sent || tout_settle != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tout_settle <= TOUT_SETTLE;
    end else if (tout_settle != 2'd0) begin
      tout_settle <= tout_settle - 2'd1;
    end
  end

  // Check the packer's gate in both directions
  let tout_reset = !$past(rst_n);
  let tout_recent_reset = tout_reset || $past(tout_reset, 1) || $past(tout_reset, 2);

  tout_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 && !tout_clk_en |-> {held_next, position_next, store_next, write_index_next, read_index_next,
                      count_next, marker_pending_next, marker_out_next, tout_valid_next,
                      tout_data_next, tout_last_next, beat_sent_next}
                  == {held, position, store, write_index, read_index,
                      count, marker_pending, marker_out, tout_valid,
                      tout_data, tout_last, beat_sent});
  tout_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $past(rst_n, 2) === 1'b1 |-> tout_clk_en == (sample_valid || count != 3'd0 || tout_valid
                                                 || marker_pending || marker_out || beat_sent
                                                 || tout_recent_reset));

endmodule
