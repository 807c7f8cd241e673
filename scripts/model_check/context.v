module puc_context (
  clk, rst_n, cfg_clk, cfg_rst_n,
  dep0_valid, dep0_ready, dep0_data,
  dep1_valid, dep1_ready, dep1_data,
  dep2_valid, dep2_ready, dep2_data,
  dep3_valid, dep3_ready, dep3_data,
  cin_valid, cin_ready, cin_data,
  cout_valid, cout_data,
  reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
  scan_en, scan_mode, scan_in, scan_out
);
  input clk;
  input rst_n;
  input cfg_clk;
  input cfg_rst_n;

  input dep0_valid;
  output dep0_ready;
  input [31:0] dep0_data;
  input dep1_valid;
  output dep1_ready;
  input [31:0] dep1_data;
  input dep2_valid;
  output dep2_ready;
  input [31:0] dep2_data;
  input dep3_valid;
  output dep3_ready;
  input [31:0] dep3_data;

  input cin_valid;
  output cin_ready;
  input [63:0] cin_data;
  output cout_valid;
  output [63:0] cout_data;

  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output [31:0] reg_rdata;

  input scan_en;
  input scan_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;

  puc u_puc (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .dep0_valid(dep0_valid),
    .dep0_ready(dep0_ready),
    .dep0_data(dep0_data),
    .dep1_valid(dep1_valid),
    .dep1_ready(dep1_ready),
    .dep1_data(dep1_data),
    .dep2_valid(dep2_valid),
    .dep2_ready(dep2_ready),
    .dep2_data(dep2_data),
    .dep3_valid(dep3_valid),
    .dep3_ready(dep3_ready),
    .dep3_data(dep3_data),
    .cin_valid(cin_valid),
    .cin_ready(cin_ready),
    .cin_data(cin_data),
    .cout_valid(cout_valid),
    .cout_data(cout_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
