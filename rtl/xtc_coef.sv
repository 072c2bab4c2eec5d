// Coefficient store and port 0 arbiter
module xtc_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // broadcast reads on port 1
  input  logic [1:0]  coef_read,
  input  logic [8:0]  coef_addr,
  input  logic        bcast_macro,
  input  logic        bcast_half,
  output logic [15:0] coef,
  // pole and gain reads, never refused
  input  logic        param_req,
  input  logic [9:0]  param_addr,
  output logic        param_rvalid,
  // adaptation unit
  input  logic        adapt_req,
  input  logic        adapt_we,
  input  logic [9:0]  adapt_addr,
  input  logic [31:0] adapt_wdata,
  input  logic [3:0]  adapt_wmask,
  output logic        adapt_gnt,
  output logic        adapt_rvalid,
  input  logic        write_allow,
  // host access
  input  logic        host_req,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic [3:0]  host_wmask,
  output logic        host_gnt,
  output logic        host_rvalid,
  // read data of port 0
  output logic [31:0] rdata
);

  logic        port_en;
  logic        port_we;
  logic [9:0]  port_addr;
  logic [31:0] port_wdata;
  logic [3:0]  port_wmask;
  logic        read_macro;
  logic [2:0]  read_client;
  logic [2:0]  data_client;
  logic        data_macro;
  logic [31:0] cm0_p0_rdata;
  logic [31:0] cm1_p0_rdata;
  logic [31:0] cm0_p1_rdata;
  logic [31:0] cm1_p1_rdata;
  logic [15:0] cm0_half;
  logic [15:0] cm1_half;

  // Fixed priority: parameter reads, adaptation, host. An adaptation write
  // waits for write_allow so that it never lands inside an event.
  assign adapt_gnt = adapt_req && !param_req && (!adapt_we || write_allow);
  assign host_gnt = host_req && !param_req && !(adapt_req && (!adapt_we || write_allow));

  always_comb begin
    port_en = 1'b1;
    port_we = 1'b0;
    port_addr = param_addr;
    port_wdata = adapt_wdata;
    port_wmask = adapt_wmask;
    if (param_req) begin
      port_addr = param_addr;
    end else if (adapt_gnt) begin
      port_we = adapt_we;
      port_addr = adapt_addr;
    end else if (host_gnt) begin
      port_we = host_we;
      port_addr = host_addr;
      port_wdata = host_wdata;
      port_wmask = host_wmask;
    end else begin
      port_en = 1'b0;
    end
  end

  // Route each read answer to its client two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_client <= '0;
      read_macro <= 1'b0;
      data_client <= '0;
      data_macro <= 1'b0;
    end else begin
      read_client[0] <= param_req;
      read_client[1] <= adapt_gnt && !adapt_we;
      read_client[2] <= host_gnt && !host_we;
      read_macro <= port_addr[9];
      data_client <= read_client;
      data_macro <= read_macro;
    end
  end

  assign param_rvalid = data_client[0];
  assign adapt_rvalid = data_client[1];
  assign host_rvalid = data_client[2];
  assign rdata = data_macro ? cm1_p0_rdata : cm0_p0_rdata;

  xtc_sram u_cm0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (port_en && !port_addr[9]),
    .p0_we     (port_we),
    .p0_wmask  (port_wmask),
    .p0_addr   (port_addr[8:0]),
    .p0_wdata  (port_wdata),
    .p0_rdata  (cm0_p0_rdata),
    .p1_en     (coef_read[0]),
    .p1_addr   (coef_addr),
    .p1_rdata  (cm0_p1_rdata)
  );

  xtc_sram u_cm1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .p0_en     (port_en && port_addr[9]),
    .p0_we     (port_we),
    .p0_wmask  (port_wmask),
    .p0_addr   (port_addr[8:0]),
    .p0_wdata  (port_wdata),
    .p0_rdata  (cm1_p0_rdata),
    .p1_en     (coef_read[1]),
    .p1_addr   (coef_addr),
    .p1_rdata  (cm1_p1_rdata)
  );

  // Select the coefficient for the broadcast register
  assign cm0_half = bcast_half ? cm0_p1_rdata[31:16] : cm0_p1_rdata[15:0];
  assign cm1_half = bcast_half ? cm1_p1_rdata[31:16] : cm1_p1_rdata[15:0];
  assign coef = bcast_macro ? cm1_half : cm0_half;

endmodule
