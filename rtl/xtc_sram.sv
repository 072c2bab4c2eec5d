// SRAM macro with read-data registers
module xtc_sram #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // port 0, read and write
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  // port 1, read only
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_select;
  logic        p1_select;
  logic        p1_read_issued;
  logic [31:0] p1_dout;
  logic [31:0] p1_rdata_next;

  // Clock gates
  logic reset_window;
  logic p0_accessed;
  logic p0_clk_en;
  logic p1_clk_en;
  logic p1_data_clk_en;
  logic p0_clk;
  logic p1_clk;
  logic p1_data_clk;

  // A bank whose port 0 is only written leaves the port's read data unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] p0_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold both chip selects inactive in test
  assign p0_select = p0_en & ~scan_mode;
  assign p1_select = p1_en & ~scan_mode;

  // Keep the gates open in reset and in the first cycle after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_window <= 1'b1;
    end else begin
      reset_window <= 1'b0;
    end
  end

  // Track the accesses of port 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_accessed <= 1'b0;
    end else begin
      p0_accessed <= p0_select;
    end
  end

  // Open each port in the cycles in which it is selected and in the cycle
  // after the last one. The macro registers its chip select on the clock and
  // keeps the word line and the sense or write enable of a selected port on
  // while its clock is low, so a port stopped right after an access would
  // rest selected on that row. The extra edge registers the deselect.
  assign p0_clk_en = p0_en | p0_accessed | reset_window;
  assign p1_clk_en = p1_en | p1_read_issued | reset_window;

  xtc_clk_gate u_p0_clk_gate (
    .clk     (clk),
    .en      (p0_clk_en),
    .test_en (scan_en),
    .gclk    (p0_clk)
  );

  xtc_clk_gate u_p1_clk_gate (
    .clk     (clk),
    .en      (p1_clk_en),
    .test_en (scan_en),
    .gclk    (p1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_select),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (p1_clk),
    .csb1   (~p1_select),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Track the reads that the macro has taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_read_issued <= 1'b0;
    end else begin
      p1_read_issued <= p1_select;
    end
  end

  // Gate the read-data register like the macro pin, so that the clock tree
  // sees one gate on each side of the read path and balances the two.
  assign p1_data_clk_en = p1_read_issued | reset_window;

  xtc_clk_gate u_p1_data_gate (
    .clk     (clk),
    .en      (p1_data_clk_en),
    .test_en (scan_en),
    .gclk    (p1_data_clk)
  );

  // Capture read data on the edge after the read, because the macro drives
  // dout only from the falling edge until just after its next rising edge
  always_comb begin
    p1_rdata_next = p1_rdata;
    if (p1_read_issued) begin
      p1_rdata_next = p1_dout;
    end
  end

  always_ff @(posedge p1_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_rdata <= '0;
    end else begin
      p1_rdata <= p1_rdata_next;
    end
  end

  // Check the port 1 gates
  // The first edge after power-up is skipped, because the simulators start the
  // sampled history of rst_n at 0 or X, and only a known history can be judged.
  let history_known = $past(rst_n) === 1'b1 || $past(!rst_n) === 1'b1;
  let after_reset = $past(rst_n) !== 1'b1;

  p1_select_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !p1_clk_en |-> !p1_select);
  p1_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    history_known |-> p1_clk_en == (p1_en || $past(p1_select) || after_reset));
  p1_data_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !p1_data_clk_en |-> p1_rdata_next == p1_rdata);
  p1_data_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    history_known |-> p1_data_clk_en == ($past(p1_select) || after_reset));

  // Check the port 0 gate
  p0_select_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !p0_clk_en |-> !p0_select);
  p0_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    history_known |-> p0_clk_en == (p0_en || $past(p0_select) || after_reset));

  // Register port 0 read data only where port 0 is read
  if (PORT0_READ) begin : g_port0_read
    logic        p0_read_issued;
    logic        p0_data_clk_en;
    logic        p0_data_clk;
    logic [31:0] p0_rdata_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p0_read_issued <= 1'b0;
      end else begin
        p0_read_issued <= p0_select & ~p0_we;
      end
    end

    assign p0_data_clk_en = p0_read_issued | reset_window;

    xtc_clk_gate u_p0_data_gate (
      .clk     (clk),
      .en      (p0_data_clk_en),
      .test_en (scan_en),
      .gclk    (p0_data_clk)
    );

    always_comb begin
      p0_rdata_next = p0_rdata;
      if (p0_read_issued) begin
        p0_rdata_next = p0_dout;
      end
    end

    always_ff @(posedge p0_data_clk or negedge rst_n) begin
      if (!rst_n) begin
        p0_rdata <= '0;
      end else begin
        p0_rdata <= p0_rdata_next;
      end
    end

    p0_data_hold_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !p0_data_clk_en |-> p0_rdata_next == p0_rdata);
    p0_data_gate_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      history_known |-> p0_data_clk_en == ($past(p0_select && !p0_we) || after_reset));
  end else begin : g_port0_write
    assign p0_rdata = '0;
  end

endmodule
