module density_formal #(
  parameter FUNCTIONAL = 0
) (
  input          reset,
  input          test_enable,
  input          sort_valid,
  input  [1:0]   sort_group,
  input  [4:0]   sort_ring,
  input          sort_last,
  input  [255:0] sort_values,
  input  [6:0]   lookup_index,
  input          cfg_write,
  input  [15:0]  cfg_addr,
  input  [31:0]  cfg_wdata
);

  // free-running clock, one phase per solver step
  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  density_miter miter (
    .clk          (clk),
    .first_step   (first_step),
    .reset        (reset),
    .test_enable  (FUNCTIONAL ? 1'b0 : test_enable),
    .sort_valid   (sort_valid),
    .sort_group   (sort_group),
    .sort_ring    (sort_ring),
    .sort_last    (sort_last),
    .sort_values  (sort_values),
    .lookup_index (lookup_index),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata)
  );

endmodule
