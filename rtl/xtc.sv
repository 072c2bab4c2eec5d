// Suining-XTC top level
module xtc
  import xtc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tin_valid,
  output logic        tin_ready,
  input  logic [63:0] tin_data,
  input  logic        tin_last,
  output logic        tout_valid,
  input  logic        tout_ready,
  output logic [63:0] tout_data,
  output logic        tout_last,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic rst_n;
  logic fab_rst_n;

  // Core copies of the registers
  logic        run;
  logic        adapt_en;
  logic [3:0]  rate;
  logic [14:0] thresh;

  // Fabric side
  logic [20:0] cfg;
  logic        cfg_load;
  logic        cfg_busy;
  logic        acc_req;
  logic        acc_we;
  logic [10:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_err;
  logic [31:0] acc_rdata;
  logic        core_reset_h;
  logic        idle_h;
  logic        frame_err_evt;
  logic        adapt_done_evt;

  // Slots and trace banks
  logic [1:0]             slot_full;
  logic [1:0]             slot_single;
  logic [1:0][5:0]        slot_segment;
  logic [1:0][13:0]       slot_base_k;
  logic [1:0][13:0]       slot_base_head;
  logic                   ring_clk_en;
  logic                   ring_clk;
  logic                   slot_release;
  logic                   release_slot;
  logic                   base_rotate;
  logic                   rotate_slot;
  logic [5:0]             bank_write;
  logic [8:0]             bank_addr;
  logic [31:0]            bank_data_even;
  logic [31:0]            bank_data_odd;
  logic                   trace_read;
  logic [8:0]             trace_addr;
  logic [BANKS-1:0][31:0] trace_data;

  // Coefficients
  logic [1:0]  coef_read;
  logic [8:0]  coef_addr;
  logic [15:0] coef;
  logic        param_req;
  logic [9:0]  param_addr;
  logic        param_rvalid;
  logic [31:0] cm_rdata;
  logic        adapt_cm_req;
  logic        adapt_cm_we;
  logic [9:0]  adapt_cm_addr;
  logic [31:0] adapt_cm_wdata;
  logic [3:0]  adapt_cm_wmask;
  logic        adapt_cm_gnt;
  logic        adapt_cm_rvalid;
  logic        host_cm_req;
  logic        host_cm_we;
  logic [9:0]  host_cm_addr;
  logic [31:0] host_cm_wdata;
  logic [3:0]  host_cm_wmask;
  logic        host_cm_gnt;
  logic        host_cm_rvalid;

  // Lanes
  tag_t                   tag2;
  logic [13:0]            base_i;
  logic [13:0]            base_k;
  logic                   lane_clk_en;
  logic                   lane_clk;
  logic [LANES-1:0][17:0] value;
  logic                   value_ready;
  logic [2:0]             value_group;
  logic                   value_final;
  logic [LANES-1:0][29:0] product;
  logic                   product_valid;
  logic [5:0]             product_channel;
  logic                   product_final;

  // Adaptation
  logic               adapt_clk_en;
  logic               adapt_clk;
  logic               select;
  logic [5:0]         hit_segment;
  logic               adapt_busy;
  logic               write_pending;
  logic               write_allow;
  logic               adapt_skip;
  logic               update_done;
  logic signed [33:0] sum;
  logic               sum_valid;
  logic [5:0]         sum_channel;
  logic               sum_last;

  // Output
  logic        deconv_clk_en;
  logic        deconv_clk;
  logic [15:0] sample;
  logic        sample_valid;
  logic        sample_last;
  logic        beat_sent;
  logic        tout_clk_en;
  logic        tout_clk;

  // Status
  logic idle;
  logic event_done;
  logic frame_err;

  assign scan_out = '0;

  xtc_rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  xtc_rst_sync u_rst_fab (
    .clk       (clk_core),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  xtc_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hwdata         (hwdata),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .cfg            (cfg),
    .cfg_load       (cfg_load),
    .cfg_busy       (cfg_busy),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_err        (acc_err),
    .acc_rdata      (acc_rdata),
    .core_reset     (core_reset_h),
    .idle           (idle_h),
    .frame_err_evt  (frame_err_evt),
    .adapt_done_evt (adapt_done_evt)
  );

  xtc_cdc u_cdc (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .cfg_h            (cfg),
    .cfg_load_h       (cfg_load),
    .cfg_busy_h       (cfg_busy),
    .acc_req_h        (acc_req),
    .acc_we_h         (acc_we),
    .acc_addr_h       (acc_addr),
    .acc_wdata_h      (acc_wdata),
    .acc_done_h       (acc_done),
    .acc_err_h        (acc_err),
    .acc_rdata_h      (acc_rdata),
    .core_reset_h     (core_reset_h),
    .idle_h           (idle_h),
    .frame_err_evt_h  (frame_err_evt),
    .adapt_done_evt_h (adapt_done_evt),
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .fab_rst_n        (fab_rst_n),
    .run              (run),
    .adapt_en         (adapt_en),
    .rate             (rate),
    .thresh           (thresh),
    .idle             (idle),
    .event_done       (event_done),
    .frame_err        (frame_err),
    .adapt_done       (update_done),
    .adapt_skip       (adapt_skip),
    .cm_req           (host_cm_req),
    .cm_we            (host_cm_we),
    .cm_addr          (host_cm_addr),
    .cm_wdata         (host_cm_wdata),
    .cm_wmask         (host_cm_wmask),
    .cm_gnt           (host_cm_gnt),
    .cm_rvalid        (host_cm_rvalid),
    .cm_rdata         (cm_rdata)
  );

  xtc_tin u_tin (
    .clk            (clk_core),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .run            (run),
    .thresh         (thresh),
    .tin_valid      (tin_valid),
    .tin_ready      (tin_ready),
    .tin_data       (tin_data),
    .tin_last       (tin_last),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_data_even (bank_data_even),
    .bank_data_odd  (bank_data_odd),
    .slot_full      (slot_full),
    .slot_single    (slot_single),
    .slot_segment   (slot_segment),
    .slot_base_k    (slot_base_k),
    .slot_base_head (slot_base_head),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .base_rotate    (base_rotate),
    .rotate_slot    (rotate_slot),
    .frame_err      (frame_err),
    .ring_clk_en    (ring_clk_en)
  );

  xtc_clk_gate u_ring_clk_gate (
    .clk     (clk_core),
    .en      (ring_clk_en),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb0 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[0]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_even),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[0])
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[1]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_odd),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[1])
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb2 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[2]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_even),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[2])
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb3 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[3]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_odd),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[3])
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb4 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[4]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_even),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[4])
  );

  xtc_sram #(.PORT0_READ(1'b0)) u_tb5 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (bank_write[5]),
    .p0_we     (1'b1),
    .p0_wmask  (4'hF),
    .p0_addr   (bank_addr),
    .p0_wdata  (bank_data_odd),
    .p0_rdata  (),
    .p1_en     (trace_read),
    .p1_addr   (trace_addr),
    .p1_rdata  (trace_data[5])
  );

  xtc_seq u_seq (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .run            (run),
    .adapt_en       (adapt_en),
    .slot_full      (slot_full),
    .slot_single    (slot_single),
    .slot_segment   (slot_segment),
    .slot_base_k    (slot_base_k),
    .slot_base_head (slot_base_head),
    .slot_release   (slot_release),
    .release_slot   (release_slot),
    .base_rotate    (base_rotate),
    .rotate_slot    (rotate_slot),
    .trace_read     (trace_read),
    .trace_addr     (trace_addr),
    .coef_read      (coef_read),
    .coef_addr      (coef_addr),
    .param_req      (param_req),
    .param_addr     (param_addr),
    .tag2           (tag2),
    .base_i         (base_i),
    .base_k         (base_k),
    .beat_sent      (beat_sent),
    .adapt_busy     (adapt_busy),
    .write_pending  (write_pending),
    .select         (select),
    .hit_segment    (hit_segment),
    .adapt_skip     (adapt_skip),
    .write_allow    (write_allow),
    .idle           (idle),
    .event_done     (event_done),
    .lane_clk_en    (lane_clk_en),
    .deconv_clk_en  (deconv_clk_en),
    .adapt_clk_en   (adapt_clk_en)
  );

  xtc_coef u_coef (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .coef_read    (coef_read),
    .coef_addr    (coef_addr),
    .bcast_macro  (tag2.macro),
    .bcast_half   (tag2.half),
    .coef         (coef),
    .param_req    (param_req),
    .param_addr   (param_addr),
    .param_rvalid (param_rvalid),
    .adapt_req    (adapt_cm_req),
    .adapt_we     (adapt_cm_we),
    .adapt_addr   (adapt_cm_addr),
    .adapt_wdata  (adapt_cm_wdata),
    .adapt_wmask  (adapt_cm_wmask),
    .adapt_gnt    (adapt_cm_gnt),
    .adapt_rvalid (adapt_cm_rvalid),
    .write_allow  (write_allow),
    .host_req     (host_cm_req),
    .host_we      (host_cm_we),
    .host_addr    (host_cm_addr),
    .host_wdata   (host_cm_wdata),
    .host_wmask   (host_cm_wmask),
    .host_gnt     (host_cm_gnt),
    .host_rvalid  (host_cm_rvalid),
    .rdata        (cm_rdata)
  );

  xtc_clk_gate u_lane_clk_gate (
    .clk     (clk_core),
    .en      (lane_clk_en),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  xtc_lane_array u_lanes (
    .clk             (clk_core),
    .gclk            (lane_clk),
    .clk_en          (lane_clk_en),
    .rst_n           (rst_n),
    .tag2            (tag2),
    .base_i          (base_i),
    .base_k          (base_k),
    .coef            (coef),
    .trace           (trace_data),
    .value           (value),
    .value_ready     (value_ready),
    .value_group     (value_group),
    .value_final     (value_final),
    .product         (product),
    .product_valid   (product_valid),
    .product_channel (product_channel),
    .product_final   (product_final)
  );

  xtc_clk_gate u_adapt_clk_gate (
    .clk     (clk_core),
    .en      (adapt_clk_en),
    .test_en (scan_en),
    .gclk    (adapt_clk)
  );

  xtc_xsum u_xsum (
    .clk             (clk_core),
    .gclk            (adapt_clk),
    .clk_en          (adapt_clk_en),
    .rst_n           (rst_n),
    .product         (product),
    .product_valid   (product_valid),
    .product_channel (product_channel),
    .product_final   (product_final),
    .sum             (sum),
    .sum_valid       (sum_valid),
    .sum_channel     (sum_channel),
    .sum_last        (sum_last)
  );

  xtc_adapt u_adapt (
    .clk           (clk_core),
    .gclk          (adapt_clk),
    .clk_en        (adapt_clk_en),
    .rst_n         (rst_n),
    .select        (select),
    .hit_segment   (hit_segment),
    .rate          (rate),
    .busy          (adapt_busy),
    .write_pending (write_pending),
    .write_allow   (write_allow),
    .sum_valid     (sum_valid),
    .sum_channel   (sum_channel),
    .sum_last      (sum_last),
    .sum           (sum),
    .cm_req        (adapt_cm_req),
    .cm_we         (adapt_cm_we),
    .cm_addr       (adapt_cm_addr),
    .cm_wdata      (adapt_cm_wdata),
    .cm_wmask      (adapt_cm_wmask),
    .cm_gnt        (adapt_cm_gnt),
    .cm_rvalid     (adapt_cm_rvalid),
    .cm_rdata      (cm_rdata),
    .update_done   (update_done)
  );

  xtc_clk_gate u_deconv_clk_gate (
    .clk     (clk_core),
    .en      (deconv_clk_en),
    .test_en (scan_en),
    .gclk    (deconv_clk)
  );

  xtc_deconv u_deconv (
    .clk          (clk_core),
    .gclk         (deconv_clk),
    .clk_en       (deconv_clk_en),
    .rst_n        (rst_n),
    .value        (value),
    .value_ready  (value_ready),
    .value_group  (value_group),
    .value_final  (value_final),
    .param_valid  (param_rvalid),
    .param_data   (cm_rdata),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_last  (sample_last)
  );

  xtc_clk_gate u_tout_clk_gate (
    .clk     (clk_core),
    .en      (tout_clk_en),
    .test_en (scan_en),
    .gclk    (tout_clk)
  );

  xtc_tout u_tout (
    .clk          (clk_core),
    .gclk         (tout_clk),
    .rst_n        (rst_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_last  (sample_last),
    .tout_valid   (tout_valid),
    .tout_ready   (tout_ready),
    .tout_data    (tout_data),
    .tout_last    (tout_last),
    .beat_sent    (beat_sent),
    .tout_clk_en  (tout_clk_en)
  );

endmodule
