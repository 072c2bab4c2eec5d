// REVISION read bench

`timescale 1ns/1ps

module revision_tb;

  localparam realtime CORE_PERIOD = 12.12;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime DRIVE = 1.0;
  localparam int TRANSFER_LIMIT = 100;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_REVISION = 16'h001C;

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

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // Sample the slave's outputs just before each rising edge of hclk
  initial begin
    forever begin
      #(HCLK_PERIOD / 2.0);
      hreadyout_seen = hreadyout;
      hresp_seen = hresp;
      hrdata_seen = hrdata;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  // One AHB-Lite transfer, address phase then data phase, printed for the check
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data);
    int cycles;
    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    @(posedge hclk);
    #(DRIVE);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout_seen !== 1'b1 && cycles < TRANSFER_LIMIT);
    $display("revision_tb: %s 0x%04h: %s, hrdata %h", write ? "write" : "read", address,
             cycles >= TRANSFER_LIMIT ? "no answer" : hresp_seen === 1'b0 ? "OKAY" : hresp_seen === 1'b1 ? "ERROR" : "unknown",
             write ? data : hrdata_seen);
  endtask

  initial begin
    // Hold both resets for the minimum length and release hresetn just after an hclk edge
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    $display("revision_tb: both resets released at %0.3f ns", $realtime);

    // Read ID and REVISION, write REVISION's complement, and read it again
    transfer(1'b0, ADDR_ID, 32'h0);
    transfer(1'b0, ADDR_REVISION, 32'h0);
    transfer(1'b1, ADDR_REVISION, 32'hFFFF_FF5F);
    transfer(1'b0, ADDR_REVISION, 32'h0);
    $display("revision_tb: done");
    $finish;
  end

endmodule
