// AHB-Lite slave and register file

module xtc_ahb (
  input         hclk,
  input         hresetn,
  input         hsel,
  input  [15:0] haddr,
  input  [1:0]  htrans,
  input         hwrite,
  input  [2:0]  hsize,
  input         hready,
  input  [31:0] hwdata,
  output [31:0] hrdata,
  output        hreadyout,
  output        hresp,
  output        irq,
  output [20:0] cfg,
  output        cfg_load,
  input         cfg_busy,
  output        acc_req,
  output        acc_we,
  output [10:0] acc_addr,
  output [31:0] acc_wdata,
  input         acc_done,
  input         acc_err,
  input  [31:0] acc_rdata,
  input         core_reset,
  input         idle,
  input         frame_err_evt,
  input         adapt_done_evt
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // "XTC1"
  localparam logic [31:0] ID_VALUE = 32'h5854_4331;

  // Revision A0
  localparam logic [7:0] REVISION_VALUE = 8'hA0;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_THRESH = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd4;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] REG_REVISION = 3'd7;

  typedef enum logic [2:0] {
    PHASE_OKAY,
    PHASE_CHECK,
    PHASE_WAIT,
    PHASE_DONE,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t      phase;
  logic        phase_fabric;
  logic        phase_write;
  logic        phase_window;
  logic [9:0]  phase_word;

  logic        ctrl_run;
  logic        ctrl_adapt_en;
  logic [3:0]  ctrl_rate;
  logic [14:0] thresh_value;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        load_started;
  logic        irq_level;

  logic        take;
  logic        word_access;
  logic        fabric_hit;
  logic        counter_hit;
  logic        window_hit;
  logic        address_error;
  logic        phase_ready;
  logic        load_busy;
  logic        idle_seen;
  logic        write_allowed;
  logic        check_error;
  logic        register_write;
  logic        write_ctrl;
  logic        write_thresh;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic [1:0]  irq_clear;
  logic [31:0] register_data;
  logic [7:0]  revision;

  // Decode the address phase
  assign take = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign fabric_hit = haddr[15:5] == 11'd0 && (haddr[4:2] <= REG_IRQ_ENABLE || haddr[4:2] == REG_REVISION);
  assign counter_hit = haddr[15:4] == 12'h002 && haddr[3:2] != 2'b11;
  assign window_hit = haddr[15:12] == 4'h1;
  assign address_error = !word_access || !(fabric_hit || counter_hit || window_hit) || (counter_hit && hwrite);

  // Judge core access permission in the first data phase cycle, so that a
  // CTRL write just before is already in the register and its load counts
  assign load_busy = cfg_busy | load_started;
  assign idle_seen = idle & ~core_reset;
  assign write_allowed = ~ctrl_run & ~load_busy & idle_seen;
  assign check_error = core_reset | (phase_write & ~write_allowed);

  assign phase_ready = phase == PHASE_OKAY || phase == PHASE_DONE || phase == PHASE_ERROR_END;

  // Sequence the transfer
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase <= PHASE_OKAY;
      phase_fabric <= 1'b0;
      phase_write <= 1'b0;
      phase_window <= 1'b0;
      phase_word <= '0;
    end else begin
      case (phase)
        PHASE_CHECK: begin
          if (check_error) begin
            phase <= PHASE_ERROR;
          end else begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (acc_done && acc_err) begin
            phase <= PHASE_ERROR;
          end else if (acc_done) begin
            phase <= PHASE_DONE;
          end
        end
        PHASE_ERROR: begin
          phase <= PHASE_ERROR_END;
        end
        default: begin
          if (hready) begin
            phase_fabric <= take & ~address_error & fabric_hit;
            if (take) begin
              phase_write <= hwrite;
              phase_window <= window_hit;
              phase_word <= window_hit ? haddr[11:2] : {7'd0, haddr[4:2]};
            end
            if (take && address_error) begin
              phase <= PHASE_ERROR;
            end else if (take && !fabric_hit) begin
              phase <= PHASE_CHECK;
            end else begin
              phase <= PHASE_OKAY;
            end
          end
        end
      endcase
    end
  end

  assign hreadyout = phase_ready;
  assign hresp = phase == PHASE_ERROR || phase == PHASE_ERROR_END;

  // Request core accesses
  assign acc_req = phase == PHASE_CHECK && !check_error;
  assign acc_we = phase_write;
  assign acc_addr = {phase_window, phase_word};
  assign acc_wdata = hwdata;

  // Write the fabric registers
  assign register_write = phase == PHASE_OKAY && phase_fabric && phase_write && hready;
  assign write_ctrl = register_write && phase_word[2:0] == REG_CTRL;
  assign write_thresh = register_write && phase_word[2:0] == REG_THRESH;
  assign write_irq_status = register_write && phase_word[2:0] == REG_IRQ_STATUS;
  assign write_irq_enable = register_write && phase_word[2:0] == REG_IRQ_ENABLE;
  assign irq_clear = write_irq_status ? hwdata[1:0] : 2'b00;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_run <= 1'b0;
      ctrl_adapt_en <= 1'b0;
      ctrl_rate <= 4'd8;
      thresh_value <= 15'h0200;
      irq_enable <= 2'b00;
      load_started <= 1'b0;
    end else begin
      load_started <= write_ctrl | write_thresh;
      if (write_ctrl) begin
        ctrl_run <= hwdata[0];
        ctrl_adapt_en <= hwdata[1];
        ctrl_rate <= hwdata[7:4];
      end
      if (write_thresh) begin
        thresh_value <= hwdata[14:0];
      end
      if (write_irq_enable) begin
        irq_enable <= hwdata[1:0];
      end
    end
  end

  assign cfg = {thresh_value, ctrl_rate, ctrl_adapt_en, ctrl_run};
  assign cfg_load = load_started;

  // Collect interrupts. An event in the cycle of its clear stays set.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 2'b00;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {adapt_done_evt, frame_err_evt};
      irq_level <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_level;

  // Revision bits, one tie cell each
  for (genvar n = 0; n < 8; n++) begin : g_revision
    xtc_tie #(.VALUE(REVISION_VALUE[n])) u_revision_tie (
      .tie (revision[n])
    );
  end

  // Select the read data
  always_comb begin
    case (phase_word[2:0])
      REG_ID:         register_data = ID_VALUE;
      REG_CTRL:       register_data = {24'd0, ctrl_rate, 2'b00, ctrl_adapt_en, ctrl_run};
      REG_THRESH:     register_data = {17'd0, thresh_value};
      REG_STATUS:     register_data = {29'd0, load_busy, core_reset, idle_seen};
      REG_IRQ_STATUS: register_data = {30'd0, irq_status};
      REG_IRQ_ENABLE: register_data = {30'd0, irq_enable};
      REG_REVISION:   register_data = {24'd0, revision};
      default:        register_data = '0;
    endcase
  end

  assign hrdata = phase == PHASE_DONE ? acc_rdata : register_data;

endmodule
