module correction_miter (
  input logic        clk,
  input logic        first_step,
  input logic        reset,
  input logic        test_enable,
  input logic        start,
  input logic [11:0] event_id,
  input logic        event_overflow,
  input logic        event_mismatch,
  input logic [8:0]  event_count,
  input logic [63:0] read_data,
  input logic [13:0] lookup_density,
  input logic        cfg_write,
  input logic [15:0] cfg_addr,
  input logic [9:0]  cfg_wdata
);

  logic        old_done;
  logic        new_done;
  logic        old_read_enable;
  logic        new_read_enable;
  logic [7:0]  old_read_address;
  logic [7:0]  new_read_address;
  logic [6:0]  old_lookup_index;
  logic [6:0]  new_lookup_index;
  logic [31:0] old_cfg_rdata;
  logic [31:0] new_cfg_rdata;
  logic        old_cout_valid;
  logic        new_cout_valid;
  logic [63:0] old_cout_data;
  logic [63:0] new_cout_data;

  correction_old u_old (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .start          (start),
    .event_id       (event_id),
    .event_overflow (event_overflow),
    .event_mismatch (event_mismatch),
    .event_count    (event_count),
    .done           (old_done),
    .read_enable    (old_read_enable),
    .read_address   (old_read_address),
    .read_data      (read_data),
    .lookup_index   (old_lookup_index),
    .lookup_density (lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (old_cfg_rdata),
    .cout_valid     (old_cout_valid),
    .cout_data      (old_cout_data)
  );

  correction u_new (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .start          (start),
    .event_id       (event_id),
    .event_overflow (event_overflow),
    .event_mismatch (event_mismatch),
    .event_count    (event_count),
    .done           (new_done),
    .read_enable    (new_read_enable),
    .read_address   (new_read_address),
    .read_data      (read_data),
    .lookup_index   (new_lookup_index),
    .lookup_density (lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (new_cfg_rdata),
    .cout_valid     (new_cout_valid),
    .cout_data      (new_cout_data)
  );

  // pipeline state of both copies
  logic pipe_equal;

  assign pipe_equal =
      u_old.read_active_q == u_new.read_active_q
    && u_old.read_index_q == u_new.read_index_q
    && u_old.read_count_q == u_new.read_count_q
    && u_old.read_valid_q == u_new.read_valid_q
    && u_old.s1_valid_q == u_new.s1_valid_q
    && u_old.s2_valid_q == u_new.s2_valid_q
    && u_old.s3_valid_q == u_new.s3_valid_q
    && u_old.s4_valid_q == u_new.s4_valid_q
    && u_old.cout_valid_q == u_new.cout_valid_q
    && u_old.busy_q == u_new.busy_q
    && u_old.done_q == u_new.done_q
    && u_old.s1_data_q == u_new.s1_data_q
    && u_old.s2_data_q == u_new.s2_data_q
    && u_old.s2_area_q == u_new.s2_area_q
    && u_old.s2_density_q == u_new.s2_density_q
    && u_old.s3_data_q == u_new.s3_data_q
    && u_old.s3_product_q == u_new.s3_product_q
    && u_old.s4_data_q == u_new.s4_data_q
    && u_old.s4_subtrahend_q == u_new.s4_subtrahend_q
    && u_old.cout_data_q == u_new.cout_data_q;

  // both copies start from one state, because the table has no reset
  for (genvar entry = 0; entry < 64; entry++) begin : g_area_start
    always_comb begin
      if (first_step) begin
        assume (u_old.area_q[entry] == u_new.area_q[entry]);
      end
    end
  end

  always_comb begin
    if (first_step) begin
      assume (pipe_equal);
    end
  end

  // from release 1.4 the unit carries ECO 1: a cluster flit (bit 63 low) whose corrected
  // energy ([15:0]) is zero is not sent, so the older release's valid is expected with that
  // test applied; the data output is unchanged
  logic expected_cout_valid;
  assign expected_cout_valid = old_cout_valid & (old_cout_data[63] | (|old_cout_data[15:0]));

  // outputs
  always_comb begin
    done_equal: assert (old_done == new_done);
    read_enable_equal: assert (old_read_enable == new_read_enable);
    read_address_equal: assert (old_read_address == new_read_address);
    lookup_index_equal: assert (old_lookup_index == new_lookup_index);
    cfg_rdata_equal: assert (old_cfg_rdata == new_cfg_rdata);
    cout_valid_equal: assert (expected_cout_valid == new_cout_valid);
    cout_data_equal: assert (old_cout_data == new_cout_data);
  end

  // state, for the induction
  for (genvar entry = 0; entry < 64; entry++) begin : g_area_state
    always_comb begin
      area_q_equal: assert (u_old.area_q[entry] == u_new.area_q[entry]);
    end
  end

  always_comb begin
    pipeline_equal: assert (pipe_equal);
  end

endmodule
