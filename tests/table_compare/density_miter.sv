module density_miter #(
  parameter int PHI_COLUMNS = 16
) (
  input logic              clk,
  input logic              first_step,
  input logic              reset,
  input logic              test_enable,
  input logic              sort_valid,
  input logic [1:0]        sort_group,
  input logic [4:0]        sort_ring,
  input logic              sort_last,
  input logic [15:0][15:0] sort_values,
  input logic [6:0]        lookup_index,
  input logic              cfg_write,
  input logic [15:0]       cfg_addr,
  input logic [31:0]       cfg_wdata
);

  logic        old_event_done;
  logic        new_event_done;
  logic [13:0] old_lookup_density;
  logic [13:0] new_lookup_density;
  logic [31:0] old_cfg_rdata;
  logic [31:0] new_cfg_rdata;

  density_old #(.PHI_COLUMNS(PHI_COLUMNS)) u_old (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .sort_valid     (sort_valid),
    .sort_group     (sort_group),
    .sort_ring      (sort_ring),
    .sort_last      (sort_last),
    .sort_values    (sort_values),
    .event_done     (old_event_done),
    .lookup_index   (lookup_index),
    .lookup_density (old_lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (old_cfg_rdata)
  );

  density #(.PHI_COLUMNS(PHI_COLUMNS)) u_new (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .sort_valid     (sort_valid),
    .sort_group     (sort_group),
    .sort_ring      (sort_ring),
    .sort_last      (sort_last),
    .sort_values    (sort_values),
    .event_done     (new_event_done),
    .lookup_index   (lookup_index),
    .lookup_density (new_lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (new_cfg_rdata)
  );

  // pipeline state of both copies
  logic pipe_equal;

  assign pipe_equal =
      u_old.median_valid_q == u_new.median_valid_q
    && u_old.median_index_q == u_new.median_index_q
    && u_old.median_last_q == u_new.median_last_q
    && u_old.median_q == u_new.median_q
    && u_old.reciprocal_value_q == u_new.reciprocal_value_q
    && u_old.partial_valid_q == u_new.partial_valid_q
    && u_old.partial_index_q == u_new.partial_index_q
    && u_old.partial_last_q == u_new.partial_last_q
    && u_old.partial_low_q == u_new.partial_low_q
    && u_old.partial_high_q == u_new.partial_high_q
    && u_old.product_valid_q == u_new.product_valid_q
    && u_old.product_index_q == u_new.product_index_q
    && u_old.product_last_q == u_new.product_last_q
    && u_old.product_q == u_new.product_q
    && u_old.event_done == u_new.event_done;

  // both copies start from one state, because neither table has a reset
  for (genvar entry = 0; entry < 128; entry++) begin : g_density_start
    always_comb begin
      if (first_step) begin
        assume (u_old.density_q[entry] == u_new.density_q[entry]);
      end
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_reciprocal_start
    always_comb begin
      if (first_step) begin
        assume (u_old.reciprocal_q[entry] == u_new.reciprocal_q[entry]);
      end
    end
  end

  always_comb begin
    if (first_step) begin
      assume (pipe_equal);
    end
  end

  // outputs
  always_comb begin
    event_done_equal: assert (old_event_done == new_event_done);
    lookup_density_equal: assert (old_lookup_density == new_lookup_density);
    cfg_rdata_equal: assert (old_cfg_rdata == new_cfg_rdata);
  end

  // state, for the induction
  for (genvar entry = 0; entry < 128; entry++) begin : g_density_state
    always_comb begin
      density_q_equal: assert (u_old.density_q[entry] == u_new.density_q[entry]);
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_reciprocal_state
    always_comb begin
      reciprocal_q_equal: assert (u_old.reciprocal_q[entry] == u_new.reciprocal_q[entry]);
    end
  end

  always_comb begin
    pipeline_equal: assert (pipe_equal);
  end

endmodule
