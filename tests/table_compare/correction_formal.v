module correction_formal #(
  parameter FUNCTIONAL = 0
) (
  input         reset,
  input         test_enable,
  input         start,
  input  [11:0] event_id,
  input         event_overflow,
  input         event_mismatch,
  input  [8:0]  event_count,
  input  [63:0] read_data,
  input  [13:0] lookup_density,
  input         cfg_write,
  input  [15:0] cfg_addr,
  input  [9:0]  cfg_wdata
);

  // free-running clock, one phase per solver step
  reg clk = 1'b0;
  reg first_step = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first_step <= 1'b0;
  end

  correction_miter miter (
    .clk            (clk),
    .first_step     (first_step),
    .reset          (reset),
    .test_enable    (FUNCTIONAL ? 1'b0 : test_enable),
    .start          (start),
    .event_id       (event_id),
    .event_overflow (event_overflow),
    .event_mismatch (event_mismatch),
    .event_count    (event_count),
    .read_data      (read_data),
    .lookup_density (lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata)
  );

endmodule
