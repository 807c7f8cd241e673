module correction (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        start,
  input  logic [11:0] event_id,
  input  logic        event_overflow,
  input  logic        event_mismatch,
  input  logic [8:0]  event_count,
  output logic        done,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  output logic [6:0]  lookup_index,
  input  logic [13:0] lookup_density,

  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [9:0]  cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic        cout_valid,
  output logic [63:0] cout_data
);

  // area table
  logic [9:0]  area_q [64];
  logic        area_hit;
  logic        area_table_clk;
  logic [63:0] area_clk;

  assign area_hit = cfg_addr[15:6] == 10'd1;

  clock_gate u_area_gate (
    .clk         (clk),
    .enable      (cfg_write & area_hit),
    .test_enable (test_enable),
    .gated_clk   (area_table_clk)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_area_entry
    clock_gate u_gate (
      .clk         (area_table_clk),
      .enable      (cfg_write & area_hit & (cfg_addr[5:0] == 6'(entry))),
      .test_enable (test_enable),
      .gated_clk   (area_clk[entry])
    );

    logic [9:0] value_q;

    always_ff @(posedge area_clk[entry]) begin
      value_q <= cfg_wdata;
    end

    assign area_q[entry] = value_q;
  end

  assign cfg_rdata = area_hit ? {22'd0, area_q[cfg_addr[5:0]]} : 32'd0;

  // pipeline clock
  logic pipe_clk;
  logic busy_q;
  logic done_q;
  logic cout_valid_q;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (reset | start | busy_q | done_q | cout_valid_q),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // read sequencer
  logic       read_active_q;
  logic [7:0] read_index_q;
  logic [8:0] read_count_q;
  logic       read_last;

  assign read_last = {1'b0, read_index_q} == read_count_q - 9'd1;

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_active_q <= 1'b0;
    end else if (start) begin
      read_active_q <= event_count != 9'd0;
    end else if (read_last) begin
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (start) begin
      read_index_q <= 8'd0;
      read_count_q <= event_count;
    end else if (read_active_q) begin
      read_index_q <= read_index_q + 8'd1;
    end
  end

  assign read_enable = read_active_q;
  assign read_address = read_index_q;

  // valid flags
  logic read_valid_q;
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic s4_valid_q;
  logic pipe_empty;

  assign pipe_empty = ~(read_active_q | read_valid_q | s1_valid_q | s2_valid_q | s3_valid_q | s4_valid_q);

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
      cout_valid_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      read_valid_q <= read_active_q;
      s1_valid_q <= read_valid_q;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
      cout_valid_q <= s4_valid_q | start;
      done_q <= busy_q & ~start & pipe_empty;
      if (start) begin
        busy_q <= 1'b1;
      end else if (pipe_empty) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign done = done_q;

  // stage 1, cluster word from the ram
  logic [63:0] s1_data_q;

  always_ff @(posedge pipe_clk) begin
    s1_data_q <= read_data;
  end

  // stage 2, area and density lookup
  logic [63:0] s2_data_q;
  logic [9:0]  s2_area_q;
  logic [13:0] s2_density_q;

  assign lookup_index = s1_data_q[28:22];

  always_ff @(posedge pipe_clk) begin
    s2_data_q <= s1_data_q;
    s2_area_q <= area_q[s1_data_q[21:16]];
    s2_density_q <= lookup_density;
  end

  // stage 3, product
  logic [63:0] s3_data_q;
  logic [23:0] s3_product_q;

  always_ff @(posedge pipe_clk) begin
    s3_data_q <= s2_data_q;
    s3_product_q <= {14'd0, s2_area_q} * {10'd0, s2_density_q};
  end

  // stage 4, round half up
  logic [63:0] s4_data_q;
  logic [17:0] s4_subtrahend_q;
  logic [17:0] rounded;

  // cannot carry out of 24 bits, because 1023 * 16383 + 32 is below 2^24
  assign rounded = 18'((s3_product_q + 24'd32) >> 6);

  always_ff @(posedge pipe_clk) begin
    s4_data_q <= s3_data_q;
    s4_subtrahend_q <= rounded;
  end

  // output register, subtract and clamp
  logic [17:0] energy;
  logic [15:0] difference;
  logic [15:0] corrected;
  logic [63:0] cout_data_q;

  assign energy = {2'd0, s4_data_q[15:0]};
  assign difference = s4_data_q[15:0] - s4_subtrahend_q[15:0];
  assign corrected = energy >= s4_subtrahend_q ? difference : 16'd0;

  always_ff @(posedge pipe_clk) begin
    if (start) begin
      cout_data_q <= {1'b1, 49'd0, event_overflow, event_mismatch, event_id};
    end else begin
      cout_data_q <= {s4_data_q[63:16], corrected};
    end
  end

  // a cluster flit whose corrected energy is zero is not sent; headers always are
  assign cout_valid = cout_valid_q & (cout_data_q[63] | (|cout_data_q[15:0]));
  assign cout_data = cout_data_q;

endmodule
