// SRAM macro with read-data registers
module xtc_sram #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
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

  // A bank whose port 0 is only written leaves the port's read data unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] p0_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hold both chip selects inactive in test
  assign p0_select = p0_en & ~scan_mode;
  assign p1_select = p1_en & ~scan_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_select),
    .web0   (~p0_we),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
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

  // Capture read data on the edge after the read, because the macro drives
  // dout only from the falling edge until just after the next rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_rdata <= '0;
    end else if (p1_read_issued) begin
      p1_rdata <= p1_dout;
    end
  end

  // Register port 0 read data only where port 0 is read
  if (PORT0_READ) begin : g_port0_read
    logic p0_read_issued;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p0_read_issued <= 1'b0;
      end else begin
        p0_read_issued <= p0_select & ~p0_we;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p0_rdata <= '0;
      end else if (p0_read_issued) begin
        p0_rdata <= p0_dout;
      end
    end
  end else begin : g_port0_write
    assign p0_rdata = '0;
  end

endmodule
