`timescale 1ns / 1ps

module correction_compare_tb;

  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        reset = 1'b1;
  logic        test_enable = 1'b0;
  logic        start = 1'b0;
  logic [11:0] event_id = '0;
  logic        event_overflow = 1'b0;
  logic        event_mismatch = 1'b0;
  logic [8:0]  event_count = '0;
  logic [63:0] read_data = '0;
  logic [13:0] lookup_density = '0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [9:0]  cfg_wdata = '0;

  wire         old_done;
  wire         new_done;
  wire         old_read_enable;
  wire         new_read_enable;
  wire  [7:0]  old_read_address;
  wire  [7:0]  new_read_address;
  wire  [6:0]  old_lookup_index;
  wire  [6:0]  new_lookup_index;
  wire  [31:0] old_cfg_rdata;
  wire  [31:0] new_cfg_rdata;
  wire         old_cout_valid;
  wire         new_cout_valid;
  wire  [63:0] old_cout_data;
  wire  [63:0] new_cout_data;

  // from release 1.4 the unit carries ECO 1: a cluster flit (bit 63 low) whose corrected
  // energy ([15:0]) is zero is not sent, so the older release's valid is expected with that
  // test applied; the data output is unchanged
  wire         expected_cout_valid = old_cout_valid & (old_cout_data[63] | (|old_cout_data[15:0]));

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

  // run settings
  int cycles_wanted = 120000;
  int seed = 1;
  bit test_enable_writes = 1'b0;
  string old_release = "old";

  // counts
  int cycle = 0;
  int compares = 0;
  int mismatches = 0;
  int unknowns = 0;
  int area_writes = 0;
  int area_writes_test_enable = 0;
  int area_write_reads = 0;
  int starts = 0;
  int clusters_out = 0;
  int zero_clusters = 0;
  int zero_headers = 0;
  int resets = 0;
  int sweeps = 0;
  bit checking = 1'b0;
  bit [63:0] area_read_seen = '0;

  // every output of both copies, once a cycle
  task automatic report(string kind);
    $display("%s cycle %0d reset %b test_enable %b cfg_write %b cfg_addr %h footprint %0d: done %b/%b read %b %h/%b %h lookup_index %h/%h cfg_rdata %h/%h cout %b %h/%b %h (%s/rtl)",
             kind, cycle, reset, test_enable, cfg_write, cfg_addr, u_old.s1_data_q[21:16],
             old_done, new_done, old_read_enable, old_read_address, new_read_enable, new_read_address,
             old_lookup_index, new_lookup_index, old_cfg_rdata, new_cfg_rdata,
             old_cout_valid, old_cout_data, new_cout_valid, new_cout_data, old_release);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compares += 7;
      if (old_done !== new_done
          || old_read_enable !== new_read_enable
          || old_read_address !== new_read_address
          || old_lookup_index !== new_lookup_index
          || old_cfg_rdata !== new_cfg_rdata
          || expected_cout_valid !== new_cout_valid
          || old_cout_data !== new_cout_data) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS) begin
          report("MISMATCH");
        end
      end else if ((^{old_done, old_read_enable, old_cfg_rdata, old_cout_valid}) === 1'bx
                   || (old_read_enable && (^old_read_address) === 1'bx)
                   || (old_cout_valid && (^old_cout_data) === 1'bx)) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          report("UNKNOWN");
        end
      end
    end
  end

  // writes and reads at each table edge
  always @(posedge clk) begin
    if (checking) begin
      if (cfg_write && cfg_addr[15:6] == 10'd1) begin
        area_writes++;
        if (test_enable) begin
          area_writes_test_enable++;
        end
        if (u_old.busy_q && cfg_addr[5:0] == u_old.s1_data_q[21:16]) begin
          area_write_reads++;
        end
      end
      if (cfg_addr[15:6] == 10'd1) begin
        area_read_seen[cfg_addr[5:0]] = 1'b1;
      end
      if (u_old.busy_q) begin
        area_read_seen[u_old.s1_data_q[21:16]] = 1'b1;
      end
      if (start) begin
        starts++;
      end
      if (old_cout_valid) begin
        clusters_out++;
        if (old_cout_data[15:0] == 16'd0) begin
          if (old_cout_data[63]) begin
            zero_headers++;
          end else begin
            zero_clusters++;
          end
        end
      end
      cycle++;
    end
  end

  // stimulus helpers
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [63:0] random_cluster(logic [5:0] footprint);
    logic [63:0] cluster;
    cluster = {$urandom, $urandom};
    cluster[63] = 1'b0;
    cluster[21:16] = footprint;
    if ($urandom % 8 == 0) begin
      cluster[15:0] = 16'hffff;
    end
    return cluster;
  endfunction

  // read every entry through the port and through the pipeline
  task automatic sweep();
    cfg_write = 1'b0;
    start = 1'b1;
    event_count = 9'd64;
    next_cycle();
    start = 1'b0;
    for (int entry = 0; entry < 64; entry++) begin
      cfg_addr = {10'd1, 6'(entry)};
      read_data = random_cluster(6'(entry));
      lookup_density = 14'($urandom);
      next_cycle();
    end
    while (u_old.busy_q) begin
      next_cycle();
    end
    sweeps++;
  endtask

  int reset_left = 0;
  int test_enable_left = 0;
  logic [5:0] hot_entry = '0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($value$plusargs("seed=%d", seed));
    test_enable_writes = $test$plusargs("test_enable_writes");
    void'($value$plusargs("old_release=%s", old_release));
    void'($urandom(seed));

    // reset, then write every entry
    repeat (4) next_cycle();
    reset = 1'b0;
    next_cycle();
    for (int entry = 0; entry < 64; entry++) begin
      cfg_write = 1'b1;
      cfg_addr = {10'd1, 6'(entry)};
      cfg_wdata = 10'($urandom);
      next_cycle();
    end
    cfg_write = 1'b0;
    next_cycle();

    checking = 1'b1;
    sweep();

    while (cycle < cycles_wanted) begin
      // reset in the middle of traffic
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom % 4000 == 0) begin
        reset_left = 1 + $urandom % 4;
        resets++;
      end
      reset = reset_left > 0;

      // test enable windows, with writes going on
      if (test_enable_left > 0) begin
        test_enable_left--;
      end else if (test_enable_writes && $urandom % 2000 == 0) begin
        test_enable_left = 1 + $urandom % 16;
      end
      test_enable = test_enable_left > 0;

      if ($urandom % 64 == 0) begin
        hot_entry = 6'($urandom);
      end

      // events, mostly while idle
      start = u_old.busy_q ? $urandom % 256 == 0 : $urandom % 8 == 0;
      // bunch ID 0 in one event of 16, so that headers whose low 16 bits are zero (ID 0 and
      // no flags) reach the zero test
      event_id = $urandom % 16 == 0 ? 12'd0 : 12'($urandom);
      event_overflow = $urandom % 2;
      event_mismatch = $urandom % 2;
      event_count = $urandom % 16 == 0 ? 9'($urandom) : 9'($urandom % 40);

      // cluster words and densities
      read_data = random_cluster($urandom % 2 ? hot_entry : 6'($urandom));
      lookup_density = $urandom % 8 == 0 ? 14'h3fff : 14'($urandom);

      // register port, often on the entry looked up at the coming edge
      cfg_write = $urandom % 4 == 0;
      cfg_wdata = $urandom % 8 == 0 ? 10'h3ff : 10'($urandom);
      case ($urandom % 6)
        0: cfg_addr = {10'd1, u_old.s1_data_q[21:16]};
        1: cfg_addr = {10'd1, hot_entry};
        2: cfg_addr = {10'd1, 6'($urandom)};
        3: cfg_addr = 16'($urandom % 256);
        default: cfg_addr = 16'($urandom);
      endcase

      next_cycle();

      if (cycle % 20000 < 1) begin
        sweep();
      end
    end

    reset = 1'b0;
    test_enable = 1'b0;
    sweep();
    checking = 1'b0;

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE area_writes %0d", area_writes);
    $display("FIGURE area_writes_test_enable %0d", area_writes_test_enable);
    $display("FIGURE area_write_lookup_same_entry %0d", area_write_reads);
    $display("FIGURE starts %0d", starts);
    $display("FIGURE clusters_out %0d", clusters_out);
    $display("FIGURE zero_clusters_suppressed %0d", zero_clusters);
    $display("FIGURE zero_headers_sent %0d", zero_headers);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE sweeps %0d", sweeps);
    $display("FIGURE area_entries_read %0d", $countones(area_read_seen));
    $display("FIGURE compares %0d", compares);
    $display("FIGURE mismatches %0d", mismatches);
    $display("FIGURE unknowns %0d", unknowns);
    if (mismatches == 0 && unknowns == 0 && cycle >= cycles_wanted
        && $countones(area_read_seen) == 64 && zero_clusters > 0 && zero_headers > 0) begin
      $display("PASS correction_compare");
    end else begin
      $display("FAIL correction_compare");
    end
    $finish;
  end

endmodule
