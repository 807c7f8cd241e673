`timescale 1ns / 1ps

module density_compare_tb #(
  parameter int PHI_COLUMNS = 16
);

  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                reset = 1'b1;
  logic                test_enable = 1'b0;
  logic                sort_valid = 1'b0;
  logic [1:0]          sort_group = '0;
  logic [4:0]          sort_ring = '0;
  logic                sort_last = 1'b0;
  logic [15:0][15:0]   sort_values = '0;
  logic [6:0]          lookup_index = '0;
  logic                cfg_write = 1'b0;
  logic [15:0]         cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;

  wire         old_event_done;
  wire         new_event_done;
  wire  [13:0] old_lookup_density;
  wire  [13:0] new_lookup_density;
  wire  [31:0] old_cfg_rdata;
  wire  [31:0] new_cfg_rdata;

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
  int density_writes = 0;
  int reciprocal_writes = 0;
  int density_writes_test_enable = 0;
  int reciprocal_writes_test_enable = 0;
  int density_write_reads = 0;
  int reciprocal_write_reads = 0;
  int resets = 0;
  int sweeps = 0;
  bit checking = 1'b0;
  bit [127:0] density_read_seen = '0;
  bit [31:0] reciprocal_read_seen = '0;

  // every output of both copies, once a cycle
  task automatic report(string kind);
    $display("%s cycle %0d reset %b test_enable %b cfg_write %b cfg_addr %h lookup_index %0d product_valid %b product_index %0d: event_done %b/%b lookup_density %h/%h cfg_rdata %h/%h (%s/rtl)",
             kind, cycle, reset, test_enable, cfg_write, cfg_addr, lookup_index,
             u_old.product_valid_q, u_old.product_index_q,
             old_event_done, new_event_done, old_lookup_density, new_lookup_density,
             old_cfg_rdata, new_cfg_rdata, old_release);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      compares += 3;
      if (old_event_done !== new_event_done
          || old_lookup_density !== new_lookup_density
          || old_cfg_rdata !== new_cfg_rdata) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS) begin
          report("MISMATCH");
        end
      end else if ((^{old_event_done, old_lookup_density, old_cfg_rdata}) === 1'bx) begin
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
      if (u_old.product_valid_q) begin
        density_writes++;
        if (test_enable) begin
          density_writes_test_enable++;
        end
        if (lookup_index == u_old.product_index_q
            || cfg_addr == {9'd1, u_old.product_index_q}) begin
          density_write_reads++;
        end
      end
      if (cfg_write && cfg_addr[15:5] == 11'd0) begin
        reciprocal_writes++;
        reciprocal_write_reads++;
        if (test_enable) begin
          reciprocal_writes_test_enable++;
        end
      end
      density_read_seen[lookup_index] = 1'b1;
      if (cfg_addr[15:7] == 9'd1) begin
        density_read_seen[cfg_addr[6:0]] = 1'b1;
      end
      if (cfg_addr[15:5] == 11'd0) begin
        reciprocal_read_seen[cfg_addr[4:0]] = 1'b1;
      end
      cycle++;
    end
  end

  // stimulus helpers
  function automatic logic [15:0][15:0] random_values();
    logic [15:0][15:0] values;
    int kind;
    kind = $urandom % 8;
    for (int lane = 0; lane < 16; lane++) begin
      case (kind)
        0: values[lane] = 16'hffff;
        1: values[lane] = 16'($urandom % 16);
        default: values[lane] = 16'($urandom);
      endcase
    end
    return values;
  endfunction

  task automatic idle_inputs();
    sort_valid = 1'b0;
    sort_last = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // read every entry through every read port
  task automatic sweep();
    idle_inputs();
    for (int entry = 0; entry < 128; entry++) begin
      lookup_index = 7'(entry);
      cfg_addr = {9'd1, 7'(entry)};
      sort_valid = 1'b1;
      {sort_group, sort_ring} = 7'(entry);
      sort_values = random_values();
      next_cycle();
    end
    sort_valid = 1'b0;
    for (int entry = 0; entry < 32; entry++) begin
      cfg_addr = 16'(entry);
      next_cycle();
    end
    sweeps++;
  endtask

  int reset_left = 0;
  int test_enable_left = 0;
  logic [6:0] hot_index = '0;
  logic [4:0] hot_ring = '0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles_wanted));
    void'($value$plusargs("seed=%d", seed));
    test_enable_writes = $test$plusargs("test_enable_writes");
    void'($value$plusargs("old_release=%s", old_release));
    void'($urandom(seed));

    // reset, then write every entry of both tables
    repeat (4) next_cycle();
    reset = 1'b0;
    next_cycle();
    for (int entry = 0; entry < 32; entry++) begin
      cfg_write = 1'b1;
      cfg_addr = 16'(entry);
      cfg_wdata = $urandom;
      next_cycle();
    end
    cfg_write = 1'b0;
    for (int entry = 0; entry < 128; entry++) begin
      sort_valid = 1'b1;
      {sort_group, sort_ring} = 7'(entry);
      sort_values = random_values();
      next_cycle();
    end
    sort_valid = 1'b0;
    repeat (8) next_cycle();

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
        hot_index = 7'($urandom);
        hot_ring = 5'($urandom);
      end

      // sort results into the table
      sort_valid = $urandom % 2;
      if ($urandom % 2) begin
        {sort_group, sort_ring} = hot_index;
      end else begin
        {sort_group, sort_ring} = 7'($urandom);
      end
      if ($urandom % 4 == 0) begin
        sort_ring = hot_ring;
      end
      sort_last = $urandom % 16 == 0;
      sort_values = random_values();

      // lookups, often on the entry written at the coming edge
      case ($urandom % 4)
        0: lookup_index = u_old.product_index_q;
        1: lookup_index = hot_index;
        default: lookup_index = 7'($urandom);
      endcase

      // register port
      cfg_write = $urandom % 4 == 0;
      cfg_wdata = $urandom;
      case ($urandom % 8)
        0, 1: cfg_addr = {11'd0, hot_ring};
        2: cfg_addr = 16'($urandom % 32);
        3: cfg_addr = {9'd1, u_old.product_index_q};
        4: cfg_addr = {9'd1, 7'($urandom)};
        5: cfg_addr = 16'($urandom % 512);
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
    $display("FIGURE density_writes %0d", density_writes);
    $display("FIGURE reciprocal_writes %0d", reciprocal_writes);
    $display("FIGURE density_writes_test_enable %0d", density_writes_test_enable);
    $display("FIGURE reciprocal_writes_test_enable %0d", reciprocal_writes_test_enable);
    $display("FIGURE density_write_read_same_entry %0d", density_write_reads);
    $display("FIGURE reciprocal_write_read_same_entry %0d", reciprocal_write_reads);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE sweeps %0d", sweeps);
    $display("FIGURE density_entries_read %0d", $countones(density_read_seen));
    $display("FIGURE reciprocal_entries_read %0d", $countones(reciprocal_read_seen));
    $display("FIGURE compares %0d", compares);
    $display("FIGURE mismatches %0d", mismatches);
    $display("FIGURE unknowns %0d", unknowns);
    if (mismatches == 0 && unknowns == 0 && cycle >= cycles_wanted
        && $countones(density_read_seen) == 128 && $countones(reciprocal_read_seen) == 32) begin
      $display("PASS density_compare");
    end else begin
      $display("FAIL density_compare");
    end
    $finish;
  end

endmodule
