// Output packer, FIFO and link
module xtc_tout (
  input  logic        clk,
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
  output logic        beat_sent
);

  // Seven entries and the output register hold the eight beats of the FIFO
  localparam int DEPTH = 7;

  // The marker carries -32768 in every sample, a code that data never takes
  localparam logic [63:0] MARKER = {4{16'h8000}};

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

  // Pack four samples a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      position <= '0;
    end else if (sample_valid) begin
      position <= position + 2'd1;
      if (position != 2'd3) begin
        held[position] <= sample;
      end
    end
  end

  assign push = sample_valid && position == 2'd3;
  assign push_beat = {sample_last, sample, held[2], held[1], held[0]};

  // Output register takes the marker after reset, then beats in order
  assign move = tout_valid && tout_ready;
  assign load = !tout_valid || move;
  assign pop = load && !marker_pending && count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        store[write_index] <= push_beat;
        write_index <= write_index == 3'(DEPTH - 1) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index == 3'(DEPTH - 1) ? 3'd0 : read_index + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
      marker_out <= 1'b0;
      tout_valid <= 1'b0;
      tout_data <= '0;
      tout_last <= 1'b0;
    end else if (load) begin
      if (marker_pending) begin
        marker_pending <= 1'b0;
        marker_out <= 1'b1;
        tout_valid <= 1'b1;
        tout_data <= MARKER;
        tout_last <= 1'b1;
      end else if (count != 3'd0) begin
        marker_out <= 1'b0;
        tout_valid <= 1'b1;
        for (int n = 0; n < DEPTH; n++) begin
          if (read_index == 3'(n)) begin
            tout_data <= store[n][63:0];
            tout_last <= store[n][64];
          end
        end
      end else begin
        marker_out <= 1'b0;
        tout_valid <= 1'b0;
      end
    end
  end

  // Return a beat's credits in the cycle after it left
  // The register keeps tout_ready off the sequencer's credit adder, which
  // would otherwise follow the 6.0 ns input budget in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= move && !marker_out;
    end
  end

endmodule
