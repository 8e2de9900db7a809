`timescale 1ns/1ps

interface rds_tb_if;
  logic core_clk;
  logic ahb_hclk;

  logic cmd_ready;

  logic sub_valid;
  logic [95:0] sub_data;

  logic pdu_tready;

  logic hw_valid;
  logic [63:0] hw_addr;
  logic [255:0] hw_data;
  logic [31:0] hw_strb;

  logic cpl_valid;
  logic [31:0] cpl_data;

  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;

  logic [15:0] scan_out;
endinterface
