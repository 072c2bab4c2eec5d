// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 40.0;
  localparam int MAX_SHIFTS = 65536;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire tin_ready;
  wire tout_valid;
  wire [63:0] tout_data;
  wire tout_last;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;

  logic [7:0] pattern [MAX_SHIFTS];
  int shifts;
  int results;
  string pattern_file;
  string result_file;

  // Both clocks shift at 25 MHz. The resets stay inactive, because in scan
  // mode both of them reach the clears directly.
  xtc dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .tin_valid(1'b0),
    .tin_ready(tin_ready),
    .tin_data(64'd0),
    .tin_last(1'b0),
    .tout_valid(tout_valid),
    .tout_ready(1'b0),
    .tout_data(tout_data),
    .tout_last(tout_last),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(16'd0),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hready(1'b1),
    .hwdata(32'd0),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan_shift_tb: +shifts, +pattern and +result are needed");
    end
    if (shifts < 1 || shifts > MAX_SHIFTS) begin
      $fatal(1, "scan_shift_tb: +shifts=%0d out of range", shifts);
    end
    $readmemh(pattern_file, pattern, 0, shifts - 1);
    results = $fopen(result_file, "w");
    if (results == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", result_file);
    end

    // Change scan_in in the low phase and read scan_out a quarter period after each rising edge
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = pattern[shift];
      #(PERIOD / 2);
      clk_core = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 4);
      $fdisplay(results, "%b", scan_out);
      #(PERIOD / 4);
      clk_core = 1'b0;
      hclk = 1'b0;
      if (shift % 256 == 255) begin
        $display("scan_shift_tb: %0d of %0d shifts", shift + 1, shifts);
      end
    end
    $fclose(results);
    $display("scan_shift_tb: done, %0d shifts", shifts);
    $finish;
  end

endmodule
