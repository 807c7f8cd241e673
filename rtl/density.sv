module density #(
  parameter int PHI_COLUMNS = 16
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              sort_valid,
  input  logic [1:0]        sort_group,
  input  logic [4:0]        sort_ring,
  input  logic              sort_last,
  input  logic [15:0][15:0] sort_values,
  output logic              event_done,
  input  logic [6:0]        lookup_index,
  output logic [13:0]       lookup_density,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       cfg_rdata
);

  // an odd count takes the middle value twice
  localparam int LOWER_MIDDLE = (PHI_COLUMNS - 1) / 2;
  localparam int UPPER_MIDDLE = PHI_COLUMNS / 2;

  logic         pipe_clk;
  logic         pipe_enable;
  logic         reciprocal_write;
  logic         table_clk;
  logic         reciprocal_table_clk;
  logic [127:0] density_clk;
  logic [31:0]  reciprocal_clk;

  logic [15:0] reciprocal_q [32];
  logic [13:0] density_q [128];

  logic        median_valid_q;
  logic [6:0]  median_index_q;
  logic        median_last_q;
  logic [15:0] median_q;
  logic [15:0] reciprocal_value_q;

  logic        partial_valid_q;
  logic [6:0]  partial_index_q;
  logic        partial_last_q;
  logic [23:0] partial_low_q;
  logic [23:0] partial_high_q;

  logic        product_valid_q;
  logic [6:0]  product_index_q;
  logic        product_last_q;
  logic [17:0] product_q;

  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] middle_sum;
  logic [31:0] product_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0] density_value;

  // pipeline clock
  assign pipe_enable = sort_valid | median_valid_q | partial_valid_q | product_valid_q | reset;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      median_valid_q <= 1'b0;
      partial_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      median_valid_q <= sort_valid;
      partial_valid_q <= median_valid_q;
      product_valid_q <= partial_valid_q;
    end
  end

  // median and reciprocal lookup
  assign middle_sum = {1'b0, sort_values[LOWER_MIDDLE]} + {1'b0, sort_values[UPPER_MIDDLE]};

  always_ff @(posedge pipe_clk) begin
    median_index_q <= {sort_group, sort_ring};
    median_last_q <= sort_last;
    median_q <= middle_sum[16:1];
    reciprocal_value_q <= reciprocal_q[sort_ring];
  end

  // multiply in two halves of the reciprocal
  always_ff @(posedge pipe_clk) begin
    partial_index_q <= median_index_q;
    partial_last_q <= median_last_q;
    partial_low_q <= median_q * reciprocal_value_q[7:0];
    partial_high_q <= median_q * reciprocal_value_q[15:8];
  end

  assign product_sum = {8'd0, partial_low_q} + {partial_high_q, 8'd0};

  always_ff @(posedge pipe_clk) begin
    product_index_q <= partial_index_q;
    product_last_q <= partial_last_q;
    product_q <= product_sum[31:14];
  end

  // saturate and write
  assign density_value = (|product_q[17:14]) ? 14'h3fff : product_q[13:0];

  // density table, a table gate above one gate per entry
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  for (genvar entry = 0; entry < 128; entry++) begin : g_density_entry
    clock_gate u_gate (
      .clk         (table_clk),
      .enable      (product_valid_q & (product_index_q == 7'(entry))),
      .test_enable (test_enable),
      .gated_clk   (density_clk[entry])
    );

    logic [13:0] value_q;

    always_ff @(posedge density_clk[entry]) begin
      value_q <= density_value;
    end

    assign density_q[entry] = value_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_done <= 1'b0;
    end else begin
      event_done <= product_valid_q & product_last_q;
    end
  end

  assign lookup_density = density_q[lookup_index];

  // reciprocal table
  assign reciprocal_write = cfg_write & (cfg_addr[15:5] == 11'd0);

  clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (reciprocal_write),
    .test_enable (test_enable),
    .gated_clk   (reciprocal_table_clk)
  );

  for (genvar entry = 0; entry < 32; entry++) begin : g_reciprocal_entry
    clock_gate u_gate (
      .clk         (reciprocal_table_clk),
      .enable      (reciprocal_write & (cfg_addr[4:0] == 5'(entry))),
      .test_enable (test_enable),
      .gated_clk   (reciprocal_clk[entry])
    );

    logic [15:0] value_q;

    always_ff @(posedge reciprocal_clk[entry]) begin
      value_q <= cfg_wdata[15:0];
    end

    assign reciprocal_q[entry] = value_q;
  end

  // register readback
  always_comb begin
    cfg_rdata = '0;
    if (cfg_addr[15:5] == 11'd0) begin
      cfg_rdata[15:0] = reciprocal_q[cfg_addr[4:0]];
    end else if (cfg_addr[15:7] == 9'd1) begin
      cfg_rdata[13:0] = density_q[cfg_addr[6:0]];
    end
  end

endmodule
