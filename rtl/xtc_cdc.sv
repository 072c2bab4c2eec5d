// Crossings between hclk and clk_core

module xtc_cdc (
  input         hclk,
  input         hresetn,
  input  [20:0] cfg_h,
  input         cfg_load_h,
  output        cfg_busy_h,
  input         acc_req_h,
  input         acc_we_h,
  input  [10:0] acc_addr_h,
  input  [31:0] acc_wdata_h,
  output        acc_done_h,
  output        acc_err_h,
  output [31:0] acc_rdata_h,
  output        core_reset_h,
  output        idle_h,
  output        frame_err_evt_h,
  output        adapt_done_evt_h,
  input         clk_core,
  input         rst_n,
  input         fab_rst_n,
  output        run,
  output        adapt_en,
  output [3:0]  rate,
  output [14:0] thresh,
  input         idle,
  input         event_done,
  input         frame_err,
  input         adapt_done,
  input         adapt_skip,
  output        cm_req,
  output        cm_we,
  output [9:0]  cm_addr,
  output [31:0] cm_wdata,
  output [3:0]  cm_wmask,
  input         cm_gnt,
  input         cm_rvalid,
  input  [31:0] cm_rdata
);

  // {thresh, rate, adapt_en, run} after reset
  localparam logic [20:0] CONFIG_RESET = {15'h0200, 4'd8, 1'b0, 1'b0};

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_REQUEST,
    ACCESS_READ
  } access_state_t;

  logic [20:0] config_hold;
  logic        load_request;
  logic        load_pending;
  logic        core_up_seen;
  logic        access_request;
  logic        access_waiting;
  logic        access_write;
  logic [10:0] access_address;
  logic [31:0] access_wdata;
  logic        answer_done_h;
  logic        answer_error_h;
  logic [31:0] answer_data_h;
  logic [1:0]  event_ack;

  logic        core_up_h;
  logic        load_ack_h;
  logic        access_ack_h;
  logic [1:0]  event_toggle_h;

  logic [20:0] config_copy;
  logic        load_ack;
  logic        access_ack;
  logic        answer_error;
  logic [31:0] answer_data;
  access_state_t access_state;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_wdata;
  logic [1:0]  event_toggle;
  logic [1:0]  event_pending;
  logic        core_up;
  logic        idle_core;
  logic [31:0] event_count;
  logic [15:0] frame_error_count;
  logic [15:0] update_count;
  logic [15:0] skip_count;

  logic        load_request_c;
  logic        access_request_c;
  logic [1:0]  event_ack_c;

  logic        copy_rst_n;
  logic        load_busy;
  logic        core_started;
  logic        load_wanted;
  logic        load_start;
  logic        load_seen;
  logic        access_seen;
  logic        access_finish;
  logic [31:0] counter_data;
  logic [1:0]  event_raise;
  logic [1:0]  event_send;

  // Synchronize the core status
  xtc_sync u_sync_core_up (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_up_h)
  );

  xtc_sync u_sync_idle (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (idle_core),
    .q     (idle_h)
  );

  assign core_reset_h = ~core_up_h;

  // Request loads of the register copies
  xtc_sync u_sync_load_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (load_ack),
    .q     (load_ack_h)
  );

  assign load_busy = load_request != load_ack_h;
  assign core_started = core_up_h & ~core_up_seen;
  assign load_wanted = load_pending | cfg_load_h | core_started;
  assign load_start = load_wanted & ~load_busy;

  // Hold the bus while a load is in flight, and start a second load for a write that came meanwhile
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_hold <= CONFIG_RESET;
      load_request <= 1'b0;
      load_pending <= 1'b0;
      core_up_seen <= 1'b0;
    end else begin
      core_up_seen <= core_up_h;
      load_pending <= load_wanted & load_busy;
      if (load_start) begin
        config_hold <= cfg_h;
        load_request <= ~load_request;
      end
    end
  end

  assign cfg_busy_h = load_busy | load_pending;

  // Pass core accesses and take their answers
  xtc_sync u_sync_access_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (access_ack),
    .q     (access_ack_h)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      access_request <= 1'b0;
      access_waiting <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      answer_done_h <= 1'b0;
      answer_error_h <= 1'b0;
      answer_data_h <= '0;
    end else begin
      answer_done_h <= 1'b0;

      if (acc_req_h) begin
        access_request <= ~access_request;
        access_waiting <= 1'b1;
        access_write <= acc_we_h;
        access_address <= acc_addr_h;
        access_wdata <= acc_wdata_h;
      end

      // Take the held answer once the acknowledge is back
      if (access_waiting && access_ack_h == access_request) begin
        access_waiting <= 1'b0;
        answer_done_h <= 1'b1;
        answer_error_h <= answer_error;
        answer_data_h <= answer_data;
      end
    end
  end

  // Keep the answer until the next one
  assign acc_done_h = answer_done_h;
  assign acc_err_h = answer_error_h;
  assign acc_rdata_h = answer_data_h;

  // Acknowledge interrupt events
  xtc_sync #(.WIDTH(2)) u_sync_event (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_toggle),
    .q     (event_toggle_h)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      event_ack <= '0;
    end else begin
      event_ack <= event_toggle_h;
    end
  end

  assign frame_err_evt_h = event_toggle_h[0] ^ event_ack[0];
  assign adapt_done_evt_h = event_toggle_h[1] ^ event_ack[1];

  // Clear the copies and the access sequence with either reset. The toggles
  // and the answer follow fab_rst_n alone, so they stay aligned with the
  // fabric side through a core reset.
  assign copy_rst_n = rst_n & fab_rst_n;

  // Load the register copies
  xtc_sync u_sync_load_request (
    .clk   (clk_core),
    .rst_n (fab_rst_n),
    .d     (load_request),
    .q     (load_request_c)
  );

  assign load_seen = load_request_c != load_ack;

  always_ff @(posedge clk_core or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      load_ack <= 1'b0;
    end else if (load_seen) begin
      load_ack <= ~load_ack;
    end
  end

  // A load seen during a core reset is only acknowledged, because the copies
  // are held clear. The fabric side loads again when the core comes up.
  always_ff @(posedge clk_core or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      config_copy <= CONFIG_RESET;
    end else if (load_seen) begin
      config_copy <= config_hold;
    end
  end

  assign run = config_copy[0];
  assign adapt_en = config_copy[1];
  assign rate = config_copy[5:2];
  assign thresh = config_copy[20:6];

  // Report the core status
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      idle_core <= 1'b0;
    end else begin
      core_up <= 1'b1;
      idle_core <= idle & ~config_copy[0];
    end
  end

  // Count core events
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
      frame_error_count <= '0;
      update_count <= '0;
      skip_count <= '0;
    end else begin
      if (event_done) begin
        event_count <= event_count + 32'd1;
      end
      if (frame_err && frame_error_count != 16'hFFFF) begin
        frame_error_count <= frame_error_count + 16'd1;
      end
      if (adapt_done) begin
        update_count <= update_count + 16'd1;
      end
      if (adapt_skip) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // Select a counter for reading
  always_comb begin
    case (request_address[1:0])
      2'd0:    counter_data = event_count;
      2'd1:    counter_data = {16'd0, frame_error_count};
      2'd2:    counter_data = {skip_count, update_count};
      default: counter_data = '0;
    endcase
  end

  // Run core accesses through port 0
  xtc_sync u_sync_access_request (
    .clk   (clk_core),
    .rst_n (fab_rst_n),
    .d     (access_request),
    .q     (access_request_c)
  );

  assign access_seen = access_request_c != access_ack;

  always_ff @(posedge clk_core or negedge copy_rst_n) begin
    if (!copy_rst_n) begin
      access_state <= ACCESS_IDLE;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_seen && core_up) begin
            request_write <= access_write;
            request_address <= access_address;
            request_wdata <= access_wdata;
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (request_address[10]) begin
            access_state <= ACCESS_REQUEST;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_REQUEST: begin
          if (cm_gnt && request_write) begin
            access_state <= ACCESS_IDLE;
          end else if (cm_gnt) begin
            access_state <= ACCESS_READ;
          end
        end
        default: begin
          if (cm_rvalid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign access_finish = (access_state == ACCESS_DECODE && !request_address[10])
                       || (access_state == ACCESS_REQUEST && cm_gnt && request_write)
                       || (access_state == ACCESS_READ && cm_rvalid);

  assign cm_req = access_state == ACCESS_REQUEST;
  assign cm_we = request_write;
  assign cm_addr = request_address[9:0];
  assign cm_wdata = request_wdata;
  assign cm_wmask = 4'b1111;

  // Answer a request met during a core reset at once with an error. core_up
  // also holds the sequence idle, so exactly one of the two answers.
  always_ff @(posedge clk_core or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      access_ack <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
    end else if (!core_up) begin
      if (access_seen) begin
        access_ack <= ~access_ack;
        answer_error <= 1'b1;
      end
    end else if (access_finish) begin
      access_ack <= ~access_ack;
      answer_error <= 1'b0;
      if (access_state == ACCESS_READ) begin
        answer_data <= cm_rdata;
      end else if (!request_address[10]) begin
        answer_data <= counter_data;
      end
    end
  end

  // Send interrupt events. One raised while another is in flight merges with it.
  xtc_sync #(.WIDTH(2)) u_sync_event_ack (
    .clk   (clk_core),
    .rst_n (fab_rst_n),
    .d     (event_ack),
    .q     (event_ack_c)
  );

  assign event_raise = {adapt_done, frame_err};
  assign event_send = ~(event_toggle ^ event_ack_c) & (event_pending | event_raise);

  always_ff @(posedge clk_core or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      event_toggle <= '0;
      event_pending <= '0;
    end else begin
      event_toggle <= event_toggle ^ event_send;
      event_pending <= (event_pending | event_raise) & ~event_send;
    end
  end

endmodule
