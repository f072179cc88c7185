module ege_top
  import ege_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [3:0]             id_valid,
  input  logic [255:0]           id_data,
  output logic [3:0]             id_ready,
  output logic [3:0]             res_valid,
  output logic [47:0]            res_data,

  input  logic [3:0]             grad_valid,
  input  logic [299:0]           grad_data,
  output logic                   grad_ready,

  output logic [3:0]             fetch_valid,
  output logic [299:0]           fetch_data,
  input  logic [3:0]             fetch_credit,

  input  logic [BUS_WIDTH-1:0]   bus_in,
  output logic [BUS_WIDTH-1:0]   bus_out,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
