`timescale 1ns/1ps

interface rds_tb_if;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hclk = 1'b0;
  logic ahb_hresetn = 1'b1;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;

  logic sub_valid;
  logic sub_ready = 1'b0;
  logic [95:0] sub_data;

  logic pdu_tvalid = 1'b0;
  logic pdu_tready;
  logic [255:0] pdu_tdata = '0;
  logic [31:0] pdu_tkeep = '0;
  logic pdu_tlast = 1'b0;
  logic [6:0] pdu_tuser = '0;

  logic hw_valid;
  logic hw_ready = 1'b0;
  logic [63:0] hw_addr;
  logic [255:0] hw_data;
  logic [31:0] hw_strb;

  logic cpl_valid;
  logic cpl_ready = 1'b0;
  logic [31:0] cpl_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
endinterface
