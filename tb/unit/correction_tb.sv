`timescale 1ns / 1ps

module correction_tb;

  localparam int RANDOM_EVENTS = 8;
  localparam int CORNER_MINIMUM = 3;
  localparam int DONE_TIMEOUT_CYCLES = 400;
  localparam int WATCHDOG_CYCLES = 50000;
  localparam int MAX_ERRORS = 10;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_LARGEST = 1;
  localparam int KIND_ZERO = 2;
  localparam int KIND_ROUNDING = 3;

  logic clk = 1'b0;

  always #0.4445 clk = ~clk;

  logic        reset = 1'b1;
  logic        start = 1'b0;
  logic [11:0] event_id = 12'd0;
  logic        event_overflow = 1'b0;
  logic        event_mismatch = 1'b0;
  logic [8:0]  event_count = 9'd0;
  wire         done;
  wire         read_enable;
  wire  [7:0]  read_address;
  logic [63:0] read_data = 64'd0;
  wire  [6:0]  lookup_index;
  wire  [13:0] lookup_density;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = 16'h0040;
  logic [9:0]  cfg_wdata = 10'd0;
  wire  [31:0] cfg_rdata;
  wire         cout_valid;
  wire  [63:0] cout_data;

  correction dut (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .start          (start),
    .event_id       (event_id),
    .event_overflow (event_overflow),
    .event_mismatch (event_mismatch),
    .event_count    (event_count),
    .done           (done),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .lookup_index   (lookup_index),
    .lookup_density (lookup_density),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .cout_valid     (cout_valid),
    .cout_data      (cout_data)
  );

  // tables and cluster words of the current event
  logic [9:0]  area [64];
  logic [13:0] density [128];
  logic [63:0] cluster_word [256];
  logic [63:0] expected_word [256];
  int          read_cycle [256];

  assign lookup_density = density[lookup_index];

  int seed = 1;
  int filler_seed = 7;
  int errors = 0;
  int latency_limit = 7;

  function automatic int unsigned draw(int unsigned range);
    return $unsigned($random(seed)) % range;
  endfunction

  task automatic report_error(string message);
    errors++;
    $display("error: %s", message);
    if (errors >= MAX_ERRORS) begin
      $display("FAIL correction_tb: stopped after %0d errors", errors);
      $fatal(1, "correction_tb failed");
    end
  endtask

  // reference arithmetic
  function automatic logic [17:0] subtrahend(logic [9:0] area_value, logic [13:0] density_value);
    int unsigned product;
    product = {22'd0, area_value} * {18'd0, density_value};
    // product in units of 1/64, so a remainder of 32 is exactly one half
    return 18'(product / 64 + (product % 64 >= 32 ? 1 : 0));
  endfunction

  function automatic logic [15:0] corrected_energy(logic [15:0] energy, logic [17:0] amount);
    int difference;
    difference = int'({16'd0, energy}) - int'({14'd0, amount});
    return difference < 0 ? 16'd0 : 16'(difference);
  endfunction

  // cluster ram, data one cycle after the read
  logic       read_pending = 1'b0;
  logic [7:0] pending_address = 8'd0;

  // a cycle without a read returns noise, so a late or early sample of read_data fails
  always @(negedge clk) begin
    read_data <= read_pending ? cluster_word[pending_address] : {$random(filler_seed), $random(filler_seed)};
    read_pending <= read_enable === 1'b1;
    pending_address <= read_address;
  end

  // event state read by the monitor
  int          cycle = 0;
  bit          checking = 1'b0;
  bit          event_open = 1'b0;
  int          event_number = 0;
  int          expected_count = 0;
  logic [63:0] expected_header = 64'd0;
  int          reads_seen = 0;
  bit          header_seen = 1'b0;
  int          outputs_seen = 0;
  int          done_seen = 0;
  int          clusters_checked = 0;
  int          clusters_suppressed = 0;
  int          worst_latency = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // a cluster whose corrected energy is zero is never sent
  task automatic pass_suppressed();
    while (outputs_seen < expected_count && expected_word[outputs_seen][15:0] == 16'd0) begin
      outputs_seen++;
      clusters_suppressed++;
    end
  endtask

  // the read, flit and done checks share one process to fix their order within a cycle
  always @(negedge clk) begin
    int latency;

    // read port
    if (checking && read_enable !== 1'b0) begin
      if (read_enable !== 1'b1) begin
        report_error($sformatf("read_enable unknown at cycle %0d", cycle));
      end else if (!event_open || reads_seen >= expected_count) begin
        report_error($sformatf("read of address %0d at cycle %0d beyond the %0d clusters of event %0d",
                               read_address, cycle, expected_count, event_number));
      end else begin
        if (read_address !== 8'(reads_seen)) begin
          report_error($sformatf("event %0d read %0d: address %0d", event_number, reads_seen, read_address));
        end
        if (reads_seen > 0 && cycle != read_cycle[reads_seen - 1] + 1) begin
          report_error($sformatf("event %0d read %0d: %0d cycles after the read before",
                                 event_number, reads_seen, cycle - read_cycle[reads_seen - 1]));
        end
        read_cycle[reads_seen] = cycle;
        reads_seen++;
      end
    end

    // output flits, in order, header first
    if (checking && cout_valid !== 1'b0) begin
      if (cout_valid !== 1'b1) begin
        report_error($sformatf("cout_valid unknown at cycle %0d", cycle));
      end else if (cout_data[63] === 1'b0 && cout_data[15:0] === 16'd0) begin
        report_error($sformatf("cluster flit %h with corrected energy zero sent at cycle %0d", cout_data, cycle));
      end else if (!event_open) begin
        report_error($sformatf("flit %h at cycle %0d outside an event", cout_data, cycle));
      end else if (!header_seen) begin
        header_seen = 1'b1;
        if (cout_data !== expected_header) begin
          report_error($sformatf("event %0d header: expected %h seen %h", event_number, expected_header, cout_data));
        end
      end else if (outputs_seen >= expected_count) begin
        report_error($sformatf("event %0d: flit %h beyond the %0d clusters", event_number, cout_data, expected_count));
      end else if (outputs_seen >= reads_seen) begin
        report_error($sformatf("event %0d cluster %0d: output before its read", event_number, outputs_seen));
        outputs_seen++;
      end else begin
        if (cout_data !== expected_word[outputs_seen]) begin
          report_error($sformatf("event %0d cluster %0d: expected %h seen %h",
                                 event_number, outputs_seen, expected_word[outputs_seen], cout_data));
        end
        latency = cycle - read_cycle[outputs_seen];
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        outputs_seen++;
        clusters_checked++;
      end
      if (header_seen) begin
        pass_suppressed();
      end
    end

    // done after the last flit
    if (checking && done !== 1'b0) begin
      if (done !== 1'b1) begin
        report_error($sformatf("done unknown at cycle %0d", cycle));
      end else if (!event_open || done_seen > 0) begin
        report_error($sformatf("done at cycle %0d outside an event", cycle));
      end else if (!header_seen) begin
        report_error($sformatf("event %0d: done without its header", event_number));
      end else if (outputs_seen != expected_count) begin
        report_error($sformatf("event %0d: done after %0d of %0d clusters", event_number, outputs_seen, expected_count));
      end
      done_seen++;
    end
  end

  // corner cases reached
  int corner_half = 0;
  int corner_below_half = 0;
  int corner_equal = 0;
  int corner_clamp_by_one = 0;
  int corner_above_by_one = 0;
  int corner_wide = 0;
  int corner_largest = 0;
  int corner_zero = 0;
  int corner_full_energy = 0;

  task automatic write_area(int code, logic [9:0] value);
    cfg_write = 1'b1;
    cfg_addr = 16'h0040 + 16'(code);
    cfg_wdata = value;
    @(negedge clk);
    cfg_write = 1'b0;
    cfg_wdata = 10'(draw(1024));
    area[code] = value;
    if (cfg_rdata !== {22'd0, value}) begin
      report_error($sformatf("AREA[%0d] reads %h after a write of %h", code, cfg_rdata, value));
    end
  endtask

  task automatic check_area_table();
    for (int code = 0; code < 64; code++) begin
      cfg_addr = 16'h0040 + 16'(code);
      @(negedge clk);
      if (cfg_rdata !== {22'd0, area[code]}) begin
        report_error($sformatf("AREA[%0d] reads %h, expected %h", code, cfg_rdata, area[code]));
      end
    end
  endtask

  // writes outside the area range must leave the table alone
  task automatic write_foreign(logic [15:0] address);
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = 10'(draw(1024));
    @(negedge clk);
    cfg_write = 1'b0;
    if (cfg_rdata !== 32'd0) begin
      report_error($sformatf("address %h reads %h from the correction", address, cfg_rdata));
    end
  endtask

  task automatic load_tables(int kind);
    case (kind)
      KIND_LARGEST: begin
        for (int code = 0; code < 64; code++) begin
          write_area(code, 10'd1023);
        end
        for (int index = 0; index < 128; index++) begin
          density[index] = 14'd16383;
        end
      end

      KIND_ZERO: begin
        for (int code = 0; code < 64; code++) begin
          write_area(code, code % 2 == 0 ? 10'd0 : 10'(draw(1024)));
        end
        for (int index = 0; index < 128; index++) begin
          density[index] = index % 2 == 0 ? 14'd0 : 14'(draw(16384));
        end
      end

      KIND_ROUNDING: begin
        for (int code = 0; code < 64; code++) begin
          write_area(code, 10'(1 + draw(15)));
        end
        for (int index = 0; index < 128; index++) begin
          density[index] = 14'(draw(256));
        end
      end

      default: begin
        for (int entry = 0; entry < 16; entry++) begin
          write_area(draw(64), 10'(draw(1024)));
        end
        write_area(63, 10'd1023);
        for (int index = 0; index < 128; index++) begin
          density[index] = 14'(draw(16384));
        end
        density[127] = 14'd16383;
      end
    endcase

    check_area_table();
  endtask

  // pick a density entry whose product with the area leaves the wanted remainder
  function automatic int rounding_index(int code, int remainder, int fallback);
    int first;
    int index;
    first = draw(128);
    for (int step = 0; step < 128; step++) begin
      index = (first + step) % 128;
      if (({22'd0, area[code]} * {18'd0, density[index]}) % 64 == remainder) begin
        return index;
      end
    end
    return fallback;
  endfunction

  task automatic make_cluster(int address, int kind);
    int code;
    int index;
    int unsigned product;
    logic [17:0] amount;
    logic [15:0] energy;

    code = draw(64);
    index = draw(128);
    if (kind == KIND_ROUNDING || draw(4) == 0) begin
      case (draw(5))
        0: index = rounding_index(code, 32, index);
        1: index = rounding_index(code, 31, index);
        2: index = rounding_index(code, 33, index);
        3: index = rounding_index(code, 0, index);
        default: index = rounding_index(code, 63, index);
      endcase
    end
    amount = subtrahend(area[code], density[index]);

    energy = 16'(draw(65536));
    case (draw(8))
      0: if (amount >= 18'd1 && amount <= 18'd65536) energy = 16'(amount - 18'd1);
      1: if (amount <= 18'd65535) energy = amount[15:0];
      2: if (amount <= 18'd65534) energy = 16'(amount + 18'd1);
      3: if (amount > 18'd65535 && amount[15:0] != 16'hffff) energy = amount[15:0] + 16'd1;
      4: energy = 16'd0;
      5: energy = 16'hffff;
      default: ;
    endcase

    cluster_word[address] = {1'b0, 18'(draw(262144)), 8'(event_number), 8'(address), 7'(index), 6'(code), energy};
    expected_word[address] = {cluster_word[address][63:16], corrected_energy(energy, amount)};

    product = {22'd0, area[code]} * {18'd0, density[index]};
    if (product % 64 == 32 && {2'd0, energy} >= amount) corner_half++;
    if (product % 64 == 31 && {2'd0, energy} >= amount) corner_below_half++;
    if ({2'd0, energy} == amount) corner_equal++;
    if ({2'd0, energy} + 18'd1 == amount) corner_clamp_by_one++;
    if ({2'd0, energy} == amount + 18'd1) corner_above_by_one++;
    if (amount > 18'd65535 && amount[15:0] < energy) corner_wide++;
    if (area[code] == 10'd1023 && density[index] == 14'd16383) corner_largest++;
    if (area[code] == 10'd0 || density[index] == 14'd0) corner_zero++;
    if (energy == 16'hffff) corner_full_energy++;
  endtask

  task automatic run_event(int count, int kind, bit zero_header = 1'b0);
    int waited;

    load_tables(kind);
    for (int address = 0; address < count; address++) begin
      make_cluster(address, kind);
    end

    // start
    event_id = 12'(draw(4096));
    event_overflow = 1'(draw(2));
    event_mismatch = 1'(draw(2));
    // bunch ID 0 without flags leaves the header's low 16 bits at zero
    if (zero_header) begin
      event_id = 12'd0;
      event_overflow = 1'b0;
      event_mismatch = 1'b0;
    end
    event_count = 9'(count);
    expected_header = {1'b1, 49'd0, event_overflow, event_mismatch, event_id};
    expected_count = count;
    reads_seen = 0;
    outputs_seen = 0;
    header_seen = 1'b0;
    done_seen = 0;
    event_open = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    waited = 0;
    while (done_seen == 0 && waited < DONE_TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (done_seen == 0) begin
      report_error($sformatf("event %0d: no done within %0d cycles, %0d reads and %0d of %0d clusters out",
                             event_number, DONE_TIMEOUT_CYCLES, reads_seen, outputs_seen, count));
    end
    if (reads_seen != count) begin
      report_error($sformatf("event %0d: %0d reads for %0d clusters", event_number, reads_seen, count));
    end

    // any flit or done in the gap is still checked against this event
    repeat (2 + draw(6)) @(negedge clk);
    event_open = 1'b0;
    event_number++;
  endtask

  task automatic check_corner(string name, int count);
    if (count < CORNER_MINIMUM) begin
      report_error($sformatf("corner %s reached %0d times, fewer than %0d", name, count, CORNER_MINIMUM));
    end
  endtask

  initial begin
    if ($value$plusargs("latency_limit=%d", latency_limit)) begin
      $display("latency limit %0d cycles", latency_limit);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end

    // reset
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    checking = 1'b1;

    // full area table before the first event
    for (int code = 0; code < 64; code++) begin
      write_area(code, 10'(draw(1024)));
    end
    write_foreign(16'h0000);
    write_foreign(16'h003f);
    write_foreign(16'h0080);
    write_foreign(16'h0140);
    check_area_table();

    run_event(1, KIND_RANDOM);
    run_event(0, KIND_RANDOM, 1'b1);
    run_event(256, KIND_RANDOM);
    run_event(48, KIND_LARGEST);
    run_event(64, KIND_ZERO, 1'b1);
    run_event(128, KIND_ROUNDING);
    for (int number = 0; number < RANDOM_EVENTS; number++) begin
      run_event(2 + draw(254), KIND_RANDOM);
    end
    run_event(256, KIND_RANDOM);

    // idle tail, nothing may come out
    repeat (40) @(negedge clk);

    $display("clusters %0d, suppressed %0d, corners: half %0d, below half %0d, equal %0d, clamp by one %0d, above by one %0d, wide %0d, largest %0d, zero %0d, full energy %0d",
             clusters_checked, clusters_suppressed, corner_half, corner_below_half, corner_equal, corner_clamp_by_one,
             corner_above_by_one, corner_wide, corner_largest, corner_zero, corner_full_energy);
    check_corner("half", corner_half);
    check_corner("below half", corner_below_half);
    check_corner("equal", corner_equal);
    check_corner("clamp by one", corner_clamp_by_one);
    check_corner("above by one", corner_above_by_one);
    check_corner("wide", corner_wide);
    check_corner("largest", corner_largest);
    check_corner("zero", corner_zero);
    check_corner("full energy", corner_full_energy);
    check_corner("suppressed", clusters_suppressed);
    if (clusters_checked == 0) begin
      report_error("no cluster reached the output");
    end

    $display("FIGURE correction_latency_cycles %0d", worst_latency);
    if (worst_latency > latency_limit) begin
      report_error($sformatf("worst latency %0d cycles is over the limit of %0d", worst_latency, latency_limit));
    end

    if (errors == 0) begin
      $display("PASS correction_tb");
      $finish;
    end else begin
      $display("FAIL correction_tb: %0d errors", errors);
      $fatal(1, "correction_tb failed");
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("error: watchdog after %0d cycles in event %0d", WATCHDOG_CYCLES, event_number);
    $display("FAIL correction_tb: watchdog");
    $fatal(1, "correction_tb failed");
  end

endmodule
