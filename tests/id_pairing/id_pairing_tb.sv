`timescale 1ns / 1ps

module id_pairing_tb;

  localparam int GROUPS = 4;
  localparam int ROWS = 14;
  localparam int CLUSTER_EVENTS = 13;
  localparam int CORRECTIONS = 10;
  localparam int MAX_FLITS = 1024;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int REG_TIMEOUT = 64;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 400;
  localparam real WATCHDOG_NS = 100000.0;

  localparam logic [15:0] RECIPROCAL_BASE = 16'h0000;
  localparam logic [15:0] AREA_BASE = 16'h0040;
  localparam logic [15:0] STATUS_ADDR = 16'h0100;
  localparam logic [15:0] RECIPROCAL_QUARTER = 16'h4000;
  localparam logic [9:0] AREA_ONE = 10'd16;
  localparam logic [15:0] CLUSTER_ENERGY = 16'd1000;

  // clocks
  real clk_period = 0.889;
  real clk_low_time;
  real cfg_period = 5.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    clk_low_time = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_low_time) clk = 1'b1;
      #(clk_period - clk_low_time) clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // design
  logic [3:0] dep_valid = 4'b0;
  wire [3:0] dep_ready;
  logic [31:0] dep_data [GROUPS];
  logic cin_valid = 1'b0;
  wire cin_ready;
  logic [63:0] cin_data = 64'h0;
  wire cout_valid;
  wire [63:0] cout_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      dep_data[g] = 32'h0;
    end
  end

  puc dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .dep0_valid(dep_valid[0]),
    .dep0_ready(dep_ready[0]),
    .dep0_data(dep_data[0]),
    .dep1_valid(dep_valid[1]),
    .dep1_ready(dep_ready[1]),
    .dep1_data(dep_data[1]),
    .dep2_valid(dep_valid[2]),
    .dep2_ready(dep_ready[2]),
    .dep2_data(dep_data[2]),
    .dep3_valid(dep_valid[3]),
    .dep3_ready(dep_ready[3]),
    .dep3_data(dep_data[3]),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // deposit swaps, one row per opened event
  // a stream whose ID at the first compare differs from its opening ID drops that header
  int compare_id [ROWS][GROUPS] = '{
    '{100, 100, 100, 100},      // aligned
    '{4090, 4090, 4090, 4090},  // released at pairing
    '{4090, 12, 12, 12},        // stream 0 behind across 4096
    '{4090, 4072, 12, 4054},    // three streams behind across 4096
    '{4060, 4060, 4060, 4060},  // released at pairing
    '{18, 18, 18, 18},          // aligned
    '{24, 24, 24, 24},          // aligned
    '{3570, 3570, 3570, 3570},  // aligned
    '{24, 3570, 24, 24},        // stream 1 not behind under 4096
    '{3556, 3556, 3556, 3556},  // released at pairing
    '{10, 10, 3556, 10},        // stream 2 behind across the orbit wrap
    '{10, 10, 10, 10},          // aligned
    '{3570, 24, 24, 24},        // no drop, opens 3570 with mismatch
    '{200, 200, 200, 200}       // closes the last event
  };

  int open_id [ROWS][GROUPS] = '{
    '{100, 100, 100, 100},
    '{4090, 4090, 4090, 4090},
    '{12, 12, 12, 12},
    '{12, 12, 12, 12},
    '{4060, 4060, 4060, 4060},
    '{18, 18, 18, 18},
    '{24, 24, 24, 24},
    '{3570, 3570, 3570, 3570},
    '{24, 3570, 24, 24},
    '{3556, 3556, 3556, 3556},
    '{10, 10, 10, 10},
    '{10, 10, 10, 10},
    '{3570, 24, 24, 24},
    '{200, 200, 200, 200}
  };

  int cluster_id [CLUSTER_EVENTS] = '{100, 12, 4090, 12, 18, 3570, 24, 24, 10, 3556, 10, 3570, 200};

  // corrections in output order
  int correction_cluster [CORRECTIONS] = '{0, 1, 3, 4, 5, 6, 7, 8, 10, 11};
  int correction_row [CORRECTIONS] = '{0, 2, 3, 5, 6, 7, 8, 10, 11, 12};
  logic [63:0] correction_header [CORRECTIONS] = '{
    64'h8000_0000_0000_0064,  // density 100, cluster 100
    64'h8000_0000_0000_000c,  // density 12 after 4090 released
    64'h8000_0000_0000_000c,  // density 12 after cluster 4090 dropped
    64'h8000_0000_0000_0012,  // density 18 after 4060 released
    64'h8000_0000_0000_1df2,  // density 24, cluster 3570
    64'h8000_0000_0000_1018,  // density 3570, cluster 24
    64'h8000_0000_0000_1018,  // density 24 with mismatch
    64'h8000_0000_0000_000a,  // density 10 after 3556 released
    64'h8000_0000_0000_000a,  // density 10 after cluster 3556 dropped
    64'h8000_0000_0000_1df2   // density 3570 with mismatch
  };

  // status counters after the last correction
  localparam int COUNTER_READS = 19;
  logic [15:0] counter_address [COUNTER_READS] = '{
    16'h0110, 16'h0111, 16'h0112, 16'h0113, 16'h0114, 16'h0115, 16'h0116,
    16'h0118, 16'h0119, 16'h011a, 16'h011b,
    16'h011c, 16'h011d, 16'h011e, 16'h011f,
    16'h0120, 16'h0121, 16'h0122, 16'h0123
  };
  int counter_expected [COUNTER_READS] = '{
    14, 10, 4, 2, 3, 0, 0,
    0, 0, 0, 0,
    0, 0, 0, 0,
    2, 1, 1, 1
  };
  string counter_name [COUNTER_READS] = '{
    "DEPOSIT_EVENTS", "CORRECTED_EVENTS", "BUNCH_ID_MISMATCH", "CLUSTER_EVENT_DROPS",
    "DENSITY_EVENT_RELEASES", "CLUSTER_OVERFLOW_DROPS", "CLUSTER_PREHEADER_DROPS",
    "DEPOSIT_BIN_DROPS[0]", "DEPOSIT_BIN_DROPS[1]", "DEPOSIT_BIN_DROPS[2]", "DEPOSIT_BIN_DROPS[3]",
    "DEPOSIT_PREHEADER_DROPS[0]", "DEPOSIT_PREHEADER_DROPS[1]", "DEPOSIT_PREHEADER_DROPS[2]",
    "DEPOSIT_PREHEADER_DROPS[3]",
    "DEPOSIT_EVENT_DROPS[0]", "DEPOSIT_EVENT_DROPS[1]", "DEPOSIT_EVENT_DROPS[2]",
    "DEPOSIT_EVENT_DROPS[3]"
  };

  // failures
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

  // stimulus and expected output
  // each header of stream g carries a marker m, and its deposits fill ring 0 of group g with
  // 4 m; at a reciprocal of 0.25 and an area of 1.0 a cluster of energy 1000 on that ring is
  // corrected to 1000 - m, which names the header whose densities it was paired with
  int phi_columns;
  logic [31:0] dep_flits [GROUPS][MAX_FLITS];
  int dep_count [GROUPS];
  logic [63:0] cin_flits [MAX_FLITS];
  int cin_count;
  logic [63:0] expected_flits [MAX_FLITS];
  int expected_count;

  function automatic int marker(int row, int group, bit dropped);
    return 1 + 8 * row + 2 * group + int'(dropped);
  endfunction

  function automatic logic [63:0] cluster_flit(int cluster_event, int group);
    return (64'(cluster_event) << 33) | (64'(group) << 27) | (64'd1 << 16) | 64'(CLUSTER_ENERGY);
  endfunction

  function automatic void add_deposit_event(int group, int id, int mark);
    dep_flits[group][dep_count[group]] = 32'h8000_0000 | 32'(id);
    dep_count[group]++;
    for (int phi = 0; phi < phi_columns; phi++) begin
      dep_flits[group][dep_count[group]] = (32'(phi) << 16) | 32'(4 * mark);
      dep_count[group]++;
    end
  endfunction

  function automatic void build_stimulus();
    for (int g = 0; g < GROUPS; g++) begin
      dep_count[g] = 0;
      for (int r = 0; r < ROWS; r++) begin
        if (compare_id[r][g] != open_id[r][g]) begin
          add_deposit_event(g, compare_id[r][g], marker(r, g, 1'b1));
        end
        add_deposit_event(g, open_id[r][g], marker(r, g, 1'b0));
      end
    end

    cin_count = 0;
    for (int c = 0; c < CLUSTER_EVENTS; c++) begin
      cin_flits[cin_count] = 64'h8000_0000_0000_0000 | 64'(cluster_id[c]);
      cin_count++;
      for (int g = 0; g < GROUPS; g++) begin
        cin_flits[cin_count] = cluster_flit(c, g);
        cin_count++;
      end
    end

    expected_count = 0;
    for (int e = 0; e < CORRECTIONS; e++) begin
      expected_flits[expected_count] = correction_header[e];
      expected_count++;
      for (int g = 0; g < GROUPS; g++) begin
        expected_flits[expected_count] = cluster_flit(correction_cluster[e], g);
        expected_flits[expected_count][15:0] =
            CLUSTER_ENERGY - 16'(marker(correction_row[e], g, 1'b0));
        expected_count++;
      end
    end
  endfunction

  // sources
  // inputs change at the falling edge; ready does not depend on valid, so a flit shown with
  // ready high at the falling edge is taken at the next rising edge
  logic traffic_on = 1'b0;
  int dep_index [GROUPS] = '{0, 0, 0, 0};
  logic [3:0] dep_take = 4'b0;
  int cin_index = 0;
  logic cin_take = 1'b0;

  always @(negedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (dep_take[g]) begin
        dep_index[g]++;
      end
      dep_valid[g] = traffic_on && dep_index[g] < dep_count[g];
      dep_data[g] = dep_valid[g] ? dep_flits[g][dep_index[g]] : 32'h0;
      dep_take[g] = dep_valid[g] && dep_ready[g];
    end

    if (cin_take) begin
      cin_index++;
    end
    cin_valid = traffic_on && cin_index < cin_count;
    cin_data = cin_valid ? cin_flits[cin_index] : 64'h0;
    cin_take = cin_valid && cin_ready;
  end

  // output check, every flit exactly and in order
  int output_index = 0;

  always @(negedge clk) begin
    if (rst_n && cout_valid) begin
      if (output_index >= expected_count) begin
        fail($sformatf("cout flit %0d beyond the %0d expected: %h", output_index, expected_count,
                       cout_data));
      end else if (cout_data !== expected_flits[output_index]) begin
        fail($sformatf("cout flit %0d: expected %h seen %h", output_index,
                       expected_flits[output_index], cout_data));
      end
      output_index++;
    end
  end

  // register host
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    int waited;
    value = 32'h0;

    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(negedge cfg_clk);
      waited++;
    end

    @(negedge cfg_clk);
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    if (!reg_ack) begin
      fail($sformatf("register %h: no acknowledge", address));
    end
    value = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
    if (reg_ack) begin
      fail($sformatf("register %h: acknowledge stays high", address));
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(1'b0, address, 32'h0, value);
  endtask

  // sequence
  logic [31:0] read_value;
  int waited;
  string progress;

  initial begin
    // power-up reset of both domains
    fork
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    join
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    register_read(STATUS_ADDR, read_value);
    phi_columns = int'(read_value[8:4]);
    if (phi_columns < 12 || phi_columns > 16) begin
      fail($sformatf("STATUS %h gives PHI_COLUMNS %0d", read_value, phi_columns));
      phi_columns = 12;
    end
    build_stimulus();

    // tables
    for (int ring = 0; ring < 32; ring++) begin
      register_write(RECIPROCAL_BASE + 16'(ring), 32'(RECIPROCAL_QUARTER));
    end
    for (int code = 0; code < 64; code++) begin
      register_write(AREA_BASE + 16'(code), 32'(AREA_ONE));
    end

    // traffic
    @(negedge clk);
    traffic_on = 1'b1;

    waited = 0;
    while (waited < DRAIN_TIMEOUT &&
           (output_index < expected_count || cin_index < cin_count ||
            dep_index[0] < dep_count[0] || dep_index[1] < dep_count[1] ||
            dep_index[2] < dep_count[2] || dep_index[3] < dep_count[3])) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      progress = "";
      for (int g = 0; g < GROUPS; g++) begin
        progress = {progress, $sformatf(", dep%0d %0d of %0d", g, dep_index[g], dep_count[g])};
      end
      fail($sformatf("no progress: cout %0d of %0d, cin %0d of %0d%s", output_index, expected_count,
                     cin_index, cin_count, progress));
    end
    repeat (QUIET_CYCLES) @(negedge clk);

    // counters
    for (int i = 0; i < COUNTER_READS; i++) begin
      register_read(counter_address[i], read_value);
      if (read_value !== 32'(counter_expected[i])) begin
        fail($sformatf("register %h %s expected %0d seen %0d", counter_address[i], counter_name[i],
                       counter_expected[i], read_value));
      end
    end

    // the trailing event 200 stays open and owns no table
    register_read(STATUS_ADDR, read_value);
    if (read_value[3:0] !== 4'b0010) begin
      fail($sformatf("STATUS expected [3:0] = 0010 seen %h", read_value));
    end

    if (output_index != expected_count) begin
      fail($sformatf("%0d cout flits seen, %0d expected", output_index, expected_count));
    end

    if (error_count == 0) begin
      $display("id_pairing: %0d cout flits, %0d corrections, PHI_COLUMNS %0d", output_index,
               CORRECTIONS, phi_columns);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
