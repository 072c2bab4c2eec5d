// Scan capture bench

`timescale 1ns/1ps

module scan_capture_tb;

  localparam realtime PERIOD = 40.0;
  localparam realtime SAMPLE_AHEAD = 1.0;
  localparam int MAX_LOADS = 1 << 20;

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

  logic [7:0] load [MAX_LOADS];
  int shifts;
  int patterns;
  int results;
  string load_file;
  string result_file;

  // Both resets stay inactive. In scan mode they reach the clears directly,
  // so a capture cycle loads every register from its D pin or keeps it.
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

  // gate and register pins, written by the check for this netlist
  scan_capture_probes probes ();

  // Pulse both clocks once, and read scan_out a quarter period after the rising edge
  task automatic pulse(input bit record);
    #(PERIOD / 2);
    clk_core = 1'b1;
    hclk = 1'b1;
    #(PERIOD / 4);
    if (record)
      $fdisplay(results, "out %b", scan_out);
    #(PERIOD / 4);
    clk_core = 1'b0;
    hclk = 1'b0;
  endtask

  task automatic shift_load(input int index, input bit record);
    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = load[index * shifts + shift];
      pulse(record);
    end
  endtask

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("patterns=%d", patterns)
        || !$value$plusargs("load=%s", load_file) || !$value$plusargs("result=%s", result_file)) begin
      $fatal(1, "scan_capture_tb: +shifts, +patterns, +load and +result are needed");
    end
    if (shifts < 1 || patterns < 1 || (patterns + 1) * shifts > MAX_LOADS) begin
      $fatal(1, "scan_capture_tb: %0d patterns of %0d shifts do not fit", patterns, shifts);
    end
    $readmemh(load_file, load, 0, (patterns + 1) * shifts - 1);
    results = $fopen(result_file, "w");
    if (results == 0) begin
      $fatal(1, "scan_capture_tb: cannot write %s", result_file);
    end

    // Load the first pattern
    shift_load(0, 1'b0);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      // Drop scan_en in the low phase, so that each gate's latch takes its functional enable
      $fdisplay(results, "pattern %0d", pattern);
      scan_en = 1'b0;
      #(PERIOD / 2 - SAMPLE_AHEAD);
      probes.record(results);
      #(SAMPLE_AHEAD);
      clk_core = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 4);
      $fdisplay(results, "out %b", scan_out);
      #(PERIOD / 4);
      clk_core = 1'b0;
      hclk = 1'b0;
      scan_en = 1'b1;

      // Unload the capture while the next pattern goes in
      shift_load(pattern + 1, 1'b1);
      $display("scan_capture_tb: pattern %0d captured and shifted out", pattern);
    end
    $fclose(results);
    $display("scan_capture_tb: done, %0d patterns of %0d shifts", patterns, shifts);
    $finish;
  end

endmodule
