// Known control outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 12.12;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime DRIVE = 1.0;
  localparam int TRANSFER_LIMIT = 100;
  localparam int OUTPUTS = 6;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire tin_ready;
  wire tout_valid;
  wire [63:0] tout_data;
  wire tout_last;
  wire [7:0] scan_out;

  logic hreadyout_seen;
  logic hresp_seen;
  logic [31:0] hrdata_seen;

  bit checking = 1'b0;
  int idle_cycles = 400;
  int errors = 0;
  longint samples = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string names [OUTPUTS] = '{"tin_ready", "tout_valid", "tout_last", "hreadyout", "hresp", "irq"};

  // One slave on the bus, so hready is its own hreadyout
  assign hready = hreadyout;

  xtc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tin_valid(1'b0),
    .tin_ready(tin_ready),
    .tin_data(64'd0),
    .tin_last(1'b0),
    .tout_valid(tout_valid),
    .tout_ready(1'b1),
    .tout_data(tout_data),
    .tout_last(tout_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  function automatic void fail(input string message);
    errors++;
    $error("xprop_tb: %0.3f ns: %s", $realtime, message);
  endfunction

  // Look at every control output, once checking has started
  function automatic void sample();
    logic [OUTPUTS-1:0] values;
    if (!checking)
      return;
    values = {irq, hresp, hreadyout, tout_last, tout_valid, tin_ready};
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown[index] == 0)
          first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endfunction

  // Sample just before each rising edge and at each falling edge
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      sample();
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
      sample();
      clk_core = 1'b1;
    end
  end

  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      sample();
      hreadyout_seen = hreadyout;
      hresp_seen = hresp;
      hrdata_seen = hrdata;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      sample();
      hclk = 1'b0;
    end
  end

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // One AHB-Lite transfer, address phase then data phase
  task automatic transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic response, output logic [31:0] read_data);
    int cycles;
    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout_seen !== 1'b1 && cycles < TRANSFER_LIMIT);
    #(DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout_seen !== 1'b1 && cycles < TRANSFER_LIMIT);
    response = hresp_seen;
    read_data = hrdata_seen;
    if (cycles >= TRANSFER_LIMIT)
      fail($sformatf("%s of 0x%04h did not end within %0d hclk cycles", write ? "write" : "read", address, TRANSFER_LIMIT));
    $display("xprop_tb: %0.3f ns: %s 0x%04h size %0d: %s, hrdata %h", $realtime, write ? "write" : "read ",
             address, size, response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "unknown", read_data);
  endtask

  task automatic expect_response(input logic response, input logic expected, input string what);
    if (response !== expected)
      fail($sformatf("%s answered %b, %b expected", what, response, expected));
  endtask

  initial begin
    logic response;
    logic [31:0] read_data;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    for (int index = 0; index < OUTPUTS; index++)
      unknown[index] = 0;

    // Hold both resets from time 0 for the minimum length. hresetn rises just
    // after an hclk edge, as AHB-Lite releases it.
    $display("xprop_tb: both resets asserted for %0.0f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    checking = 1'b1;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    $display("xprop_tb: %0.3f ns: both resets released", $realtime);

    // Leave the inputs idle
    wait_hclk(idle_cycles);
    $display("xprop_tb: %0.3f ns: %0d hclk cycles idle", $realtime, idle_cycles);

    // Make a few accesses, the core ones through the crossing
    transfer(1'b0, 16'h0000, 3'b010, 32'h0, response, read_data);
    expect_response(response, 1'b0, "read of ID");
    if (read_data !== 32'h58544331)
      fail($sformatf("ID reads %h", read_data));
    transfer(1'b0, 16'h000C, 3'b010, 32'h0, response, read_data);
    transfer(1'b1, 16'h0014, 3'b010, 32'h3, response, read_data);
    transfer(1'b1, 16'h0008, 3'b010, 32'h100, response, read_data);
    wait_hclk(16);
    transfer(1'b0, 16'h0020, 3'b010, 32'h0, response, read_data);
    transfer(1'b1, 16'h1014, 3'b010, 32'h12345678, response, read_data);
    transfer(1'b0, 16'h1014, 3'b010, 32'h0, response, read_data);
    transfer(1'b0, 16'h0000, 3'b000, 32'h0, response, read_data);
    expect_response(response, 1'b1, "byte read");
    transfer(1'b1, 16'h0004, 3'b010, 32'h81, response, read_data);
    transfer(1'b0, 16'h000C, 3'b010, 32'h0, response, read_data);

    // Idle again while running
    wait_hclk(idle_cycles);
    if (tin_ready !== 1'b1)
      fail($sformatf("tin_ready is %b while running with a free slot", tin_ready));

    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xprop_tb: %-10s unknown in %0d of %0d samples%s", names[index], unknown[index], samples,
               unknown[index] ? $sformatf(", first at %0.3f ns", first_unknown[index]) : "");
      if (unknown[index])
        fail($sformatf("%s unknown after reset", names[index]));
    end
    $display("xprop_tb: %0.3f ns: %0d samples, %0d errors", $realtime, samples, errors);
    if (errors == 0)
      $display("xprop_tb: no unknown control output");
    $finish;
  end

endmodule
