// Register port of the top: forwards each access to one partition or answers the top's own registers.
module atu_reg_port (
  input  logic             clk,
  input  logic             rst_n,

  // REGISTER PORT
  input  logic             reg_req,
  output logic             reg_ack,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  // PARTITION REGISTER PORTS
  output logic [7:0]       port_req,
  input  logic [7:0]       port_ack,
  output logic             port_we,
  output logic [11:0]      port_addr,
  output logic [31:0]      port_wdata,
  input  logic [7:0][31:0] port_rdata
);

  localparam logic [31:0] TOP_ID = 32'h4154_5508;   // "ATU", eight ports

  logic        busy;
  logic        ack_q;
  logic [2:0]  select;
  logic        start;
  logic        top_access;
  logic        port_start;
  logic        port_done;
  logic        ack_d;
  logic [31:0] top_rdata;
  logic [31:0] rdata_d;

  // The request is still high in the acknowledge cycle, so a new access starts
  // only in the cycle after it.
  assign start = rst_n & reg_req & ~busy & ~ack_q;
  assign top_access = start & reg_addr[15];
  assign port_start = start & ~reg_addr[15];
  assign port_done = busy & port_ack[select];
  assign ack_d = top_access | port_done;
  assign top_rdata = (!reg_we && reg_addr[14:2] == 13'd0) ? TOP_ID : 32'd0;

  always_comb begin
    rdata_d = '0;
    if (top_access)
      rdata_d = top_rdata;
    else if (port_done && !port_we)
      rdata_d = port_rdata[select];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      ack_q <= 1'b0;
      port_req <= '0;
    end else begin
      busy <= port_start | (busy & ~port_done);
      ack_q <= ack_d;
      if (port_start)
        port_req[reg_addr[14:12]] <= 1'b1;
      if (port_done)
        port_req <= '0;
    end
  end

  // Loaded every cycle, so it reads 0 outside the acknowledge cycle.
  always_ff @(posedge clk) begin
    reg_rdata <= rdata_d;
    if (start) begin
      select <= reg_addr[14:12];
      port_we <= reg_we;
      port_addr <= reg_addr[11:0];
      port_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack_q;

endmodule
