// Port partition: one x4 endpoint's inbound address translation, hardened once and placed eight times.
module atu_port
  import atu_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  // LINK CLOCKS AND RATE
  input  logic         lclk5,
  input  logic         lclk4,
  input  logic         lrst_n,
  input  logic         rate_sel,        // asynchronous, 1 selects lclk5
  output logic         rate_ack,

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_np_ready,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [127:0] rx_data,

  // TRANSMIT STREAM
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [127:0] tx_data,

  // AXI MANAGER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // FABRIC CLOCK
  input  logic         fclk,
  input  logic         frst_n,

  // REGISTER PORT
  input  logic         cclk,
  input  logic         crst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         sclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
