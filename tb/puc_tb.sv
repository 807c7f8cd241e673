`timescale 1ns / 1ps

module puc_tb;

  localparam int MAX_DEPOSIT_FLITS = 8192;
  localparam int MAX_CLUSTER_FLITS = 8192;
  localparam int MAX_OUTPUT_FLITS = 8192;
  localparam int MAX_SCRIPT_LINES = 1024;
  localparam int GROUPS = 4;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_END = 4'hf;

  localparam logic [15:0] RECIPROCAL_BASE = 16'h0000;
  localparam logic [15:0] AREA_BASE = 16'h0040;
  localparam logic [15:0] STATUS_ADDR = 16'h0100;
  localparam logic [15:0] CLUSTER_PREHEADER_DROPS_ADDR = 16'h0116;

  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN = 4;
  localparam int CLEAR_CYCLES = 128;
  localparam int REG_TIMEOUT = 400;
  localparam int PROGRESS_TIMEOUT = 6000;
  localparam int QUIET_CYCLES = 700;
  localparam real WATCHDOG_NS = 900000.0;

  // clocks and resets
  real clk_period = 0.889;
  real clk_low_time = 0.445;
  real clk_high_time = 0.444;
  real cfg_period = 5.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    clk_low_time = $rtoi(clk_period * 500.0 + 0.5) / 1000.0;
    clk_high_time = clk_period - clk_low_time;
    forever begin
      #(clk_low_time) clk = 1'b1;
      #(clk_high_time) clk = 1'b0;
    end
  end

  // the configuration clock starts at an odd phase, so its edges walk across the core clock
  initial begin
    #(1.37);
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
    for (int group = 0; group < GROUPS; group++) begin
      dep_data[group] = 32'h0;
    end
  end

  puc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .dep0_valid (dep_valid[0]),
    .dep0_ready (dep_ready[0]),
    .dep0_data  (dep_data[0]),
    .dep1_valid (dep_valid[1]),
    .dep1_ready (dep_ready[1]),
    .dep1_data  (dep_data[1]),
    .dep2_valid (dep_valid[2]),
    .dep2_ready (dep_ready[2]),
    .dep2_data  (dep_data[2]),
    .dep3_valid (dep_valid[3]),
    .dep3_ready (dep_ready[3]),
    .dep3_data  (dep_data[3]),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_data   (cin_data),
    .cout_valid (cout_valid),
    .cout_data  (cout_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // run state
  string test_name = "";
  string run_dir = "";
  int phi_columns = 16;
  int error_count = 0;
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int unsigned random_state = 32'h2545f491;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic stop(input string message);
    fail(message);
    $display("BENCH FAIL %s run stopped", test_name);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog: the run did not finish");
  end

  // xorshift, so the stall pattern does not depend on the simulator's generator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // stimulus and expected results
  logic [39:0] deposit_memory [4 * MAX_DEPOSIT_FLITS];
  logic [71:0] cluster_memory [MAX_CLUSTER_FLITS];
  logic [63:0] output_memory [MAX_OUTPUT_FLITS];
  logic [63:0] script_memory [MAX_SCRIPT_LINES];
  logic [31:0] count_memory [8];

  int deposit_count [GROUPS];
  int deposit_index [GROUPS];
  int deposit_wait [GROUPS];
  bit deposit_loaded [GROUPS];
  bit deposit_fire [GROUPS];
  int cluster_count = 0;
  int cluster_index = 0;
  int cluster_wait = 0;
  bit cluster_loaded = 1'b0;
  bit cluster_fire = 1'b0;
  int output_count = 0;
  int output_index = 0;

  bit driving = 1'b0;
  bit random_stalls = 1'b0;
  bit counting_stalls = 1'b0;
  bit stalled = 1'b0;
  int stall_cycles = 0;
  bit checking = 1'b0;
  bit quiet = 1'b0;
  int current_phase = 0;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      deposit_count[group] = 0;
      deposit_index[group] = 0;
      deposit_wait[group] = 0;
      deposit_loaded[group] = 1'b0;
      deposit_fire[group] = 1'b0;
    end
  end

  function automatic int extra_stall();
    int unsigned draw;
    if (!random_stalls) begin
      return 0;
    end
    draw = next_random();
    if (draw[3:0] < 3) begin
      return int'(draw[9:8]) + 1;
    end
    return 0;
  endfunction

  // sources: every input changes at the falling edge, and a flit moves at the rising
  // edge when valid and ready were both high in the half cycle before it
  always @(negedge clk) begin
    stalled = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      if (deposit_fire[group]) begin
        deposit_index[group]++;
        deposit_loaded[group] = 1'b0;
        last_progress = cycle;
      end
      deposit_fire[group] = 1'b0;
      if (driving && deposit_index[group] < deposit_count[group]) begin
        if (!deposit_loaded[group]) begin
          deposit_wait[group] = int'(deposit_memory[group * MAX_DEPOSIT_FLITS + deposit_index[group]][39:32])
                                + extra_stall();
          deposit_loaded[group] = 1'b1;
        end
        if (deposit_wait[group] > 0) begin
          deposit_wait[group]--;
          dep_valid[group] = 1'b0;
        end else begin
          dep_valid[group] = 1'b1;
          dep_data[group] = deposit_memory[group * MAX_DEPOSIT_FLITS + deposit_index[group]][31:0];
        end
      end else begin
        dep_valid[group] = 1'b0;
      end
      deposit_fire[group] = dep_valid[group] && dep_ready[group] === 1'b1;
      if (dep_valid[group] && dep_ready[group] !== 1'b1) begin
        stalled = 1'b1;
      end
    end

    if (cluster_fire) begin
      cluster_index++;
      cluster_loaded = 1'b0;
      last_progress = cycle;
    end
    cluster_fire = 1'b0;
    if (driving && cluster_index < cluster_count) begin
      if (!cluster_loaded) begin
        cluster_wait = int'(cluster_memory[cluster_index][71:64]) + extra_stall();
        cluster_loaded = 1'b1;
      end
      if (cluster_wait > 0) begin
        cluster_wait--;
        cin_valid = 1'b0;
      end else begin
        cin_valid = 1'b1;
        cin_data = cluster_memory[cluster_index][63:0];
      end
    end else begin
      cin_valid = 1'b0;
    end
    cluster_fire = cin_valid && cin_ready === 1'b1;
    if (cin_valid && cin_ready !== 1'b1) begin
      stalled = 1'b1;
    end

    if (stalled && counting_stalls) begin
      stall_cycles++;
    end
  end

  // corrected-cluster sink
  always @(negedge clk) begin
    if (checking) begin
      if (cout_valid === 1'b1) begin
        if (output_index >= output_count) begin
          fail($sformatf("phase %0d cout flit %0d beyond the %0d expected: seen %016x",
                         current_phase, output_index, output_count, cout_data));
        end else if (cout_data !== output_memory[output_index]) begin
          fail($sformatf("phase %0d cout flit %0d: expected %016x seen %016x",
                         current_phase, output_index, output_memory[output_index], cout_data));
        end
        output_index++;
        last_progress = cycle;
      end else if (cout_valid !== 1'b0) begin
        fail($sformatf("phase %0d cout_valid is %b", current_phase, cout_valid));
      end
    end
    if (quiet && cout_valid !== 1'b0) begin
      fail($sformatf("cout_valid is %b while no output is due", cout_valid));
    end
  end

  // port checks around the core reset, armed once the first reset has acted
  bit armed = 1'b0;
  int core_low_cycles = 0;
  int core_release_cycles = 0;
  bit clearing_seen_done = 1'b1;
  int cfg_low_cycles = 0;
  int cfg_release_cycles = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_cycles++;
      core_release_cycles = 0;
      clearing_seen_done = 1'b0;
    end else begin
      if (core_low_cycles > 0) begin
        core_release_cycles = 1;
      end else if (core_release_cycles > 0 && core_release_cycles < 1000000) begin
        core_release_cycles++;
      end
      core_low_cycles = 0;
    end

    if (armed) begin
      if (core_low_cycles >= 3 || (core_release_cycles >= 1 && core_release_cycles <= 2)) begin
        if (dep_ready !== 4'b0 || cin_ready !== 1'b0) begin
          fail($sformatf("ready high during core reset: dep_ready %b cin_ready %b", dep_ready, cin_ready));
        end
      end

      // the output register is cleared one edge after the internal reset rises
      if ((core_low_cycles >= 4 || (core_release_cycles >= 1 && core_release_cycles <= 2)) &&
          cout_valid !== 1'b0) begin
        fail("cout_valid high during core reset");
      end
      if (core_release_cycles >= 1 && core_release_cycles <= CLEAR_CYCLES && dep_ready !== 4'b0) begin
        fail($sformatf("dep_ready %b high %0d cycles after reset, during bank clearing",
                       dep_ready, core_release_cycles));
      end
      if (core_release_cycles > CLEAR_CYCLES && dep_ready === 4'b1111) begin
        clearing_seen_done = 1'b1;
      end
      if (core_release_cycles == CLEAR_CYCLES + 300 && !clearing_seen_done) begin
        fail("dep_ready still low 300 cycles after bank clearing should have ended");
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_low_cycles++;
      cfg_release_cycles = 0;
    end else begin
      if (cfg_low_cycles > 0) begin
        cfg_release_cycles = 1;
      end else if (cfg_release_cycles > 0 && cfg_release_cycles < 1000000) begin
        cfg_release_cycles++;
      end
      cfg_low_cycles = 0;
    end
    if (armed && cfg_low_cycles >= 3 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b during configuration reset", reg_ack));
    end
  end

  // resets, each taken away from both edges of the core clock
  task automatic core_reset_begin();
    @(posedge clk);
    #(clk_period * 0.34);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end(input int length);
    repeat (length) @(posedge clk);
    #(clk_period * 0.34);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_begin();
    @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b0;
  endtask

  task automatic cfg_reset_end(input int length);
    repeat (length) @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int length);
    core_reset_begin();
    core_reset_end(length);
  endtask

  task automatic cfg_reset(input int length);
    cfg_reset_begin();
    cfg_reset_end(length);
  endtask

  bit host_holds = 1'b0;

  function automatic int host_hold_cycles(input logic [15:0] address);
    return host_holds ? int'(address[1:0]) : 0;
  endfunction

  // register port host on cfg_clk; a configuration reset abandons the transfer
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = 32'h0;
    @(negedge cfg_clk);
    waited = 0;
    while (reg_ack !== 1'b0 || cfg_rst_n !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        stop($sformatf("reg_ack is %b and never falls before an access to %04x", reg_ack, address));
      end
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (1) begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        stop($sformatf("no reg_ack for the %s of %04x", write ? "write" : "read", address));
      end
    end
    read_data = reg_rdata;

    // a host may hold the request after the acknowledge, and the block must hold its
    // acknowledge and read data until the request falls
    for (int held = 0; held < host_hold_cycles(address); held++) begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1) begin
        fail($sformatf("reg_ack fell to %b with the request to %04x still high", reg_ack, address));
      end
      if (!write && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata of %04x changed from %08x to %08x with reg_ack high",
                       address, read_data, reg_rdata));
      end
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        stop($sformatf("reg_ack stays high after the request to %04x fell", address));
      end
    end
    done = 1'b1;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'h0, data, done);
  endtask

  task automatic reg_read_check(input logic [15:0] address, input logic [31:0] expected,
                                input string context_name);
    logic [31:0] seen;
    reg_read_word(address, seen);
    if (seen !== expected) begin
      fail($sformatf("%s: register %04x expected %08x seen %08x", context_name, address, expected, seen));
    end
  endtask

  // kept_only replays just the reads of the tables and the density table, which a
  // core reset keeps
  task automatic run_script(input string path, input string context_name, input bit kept_only = 1'b0);
    logic [63:0] line;
    for (int index = 0; index < MAX_SCRIPT_LINES; index++) begin
      script_memory[index] = {OP_END, 60'h0};
    end
    $readmemh(path, script_memory);
    for (int index = 0; index < MAX_SCRIPT_LINES; index++) begin
      line = script_memory[index];
      if (line[63:60] == OP_END) begin
        break;
      end else if (kept_only && (line[63:60] != OP_READ || line[47:32] >= STATUS_ADDR)) begin
        continue;
      end else if (line[63:60] == OP_WRITE) begin
        reg_write_word(line[47:32], line[31:0]);
      end else if (line[63:60] == OP_READ) begin
        reg_read_check(line[47:32], line[31:0], $sformatf("%s line %0d", context_name, index + 1));
      end else begin
        stop($sformatf("%s line %0d: unknown operation %h", path, index + 1, line[63:60]));
      end
    end
  endtask

  // table contents as loaded by setup.hex, for checks outside the scripts
  logic [31:0] table_value [128];

  task automatic load_setup();
    string path;
    logic [63:0] line;
    path = {run_dir, "/setup.hex"};
    run_script(path, "setup");
    for (int index = 0; index < MAX_SCRIPT_LINES; index++) begin
      line = script_memory[index];
      if (line[63:60] == OP_END) begin
        break;
      end
      if (line[63:60] == OP_WRITE && line[47:32] < 16'h0080) begin
        table_value[line[38:32]] = line[47:32] < AREA_BASE ? {16'h0, line[15:0]} : {22'h0, line[9:0]};
      end
    end
  endtask

  // phases
  task automatic start_phase(input int phase);
    string path;
    string expected_path;
    path = $sformatf("%s/%0d", run_dir, phase);
    expected_path = $sformatf("%s/phi%0d", path, phi_columns);
    for (int index = 0; index < 8; index++) begin
      count_memory[index] = 32'h0;
    end
    $readmemh({expected_path, "/counts.hex"}, count_memory, 0, 6);
    for (int group = 0; group < GROUPS; group++) begin
      deposit_count[group] = int'(count_memory[group]);
      if (deposit_count[group] > MAX_DEPOSIT_FLITS) begin
        stop("deposit stimulus too long");
      end
      if (deposit_count[group] > 0) begin
        $readmemh($sformatf("%s/dep%0d.hex", path, group), deposit_memory, group * MAX_DEPOSIT_FLITS,
                  group * MAX_DEPOSIT_FLITS + deposit_count[group] - 1);
      end
      deposit_index[group] = 0;
      deposit_loaded[group] = 1'b0;
      deposit_fire[group] = 1'b0;
    end
    cluster_count = int'(count_memory[4]);
    output_count = int'(count_memory[5]);
    if (cluster_count > MAX_CLUSTER_FLITS || output_count > MAX_OUTPUT_FLITS) begin
      stop("stimulus or expected stream too long");
    end
    if (cluster_count > 0) begin
      $readmemh({path, "/cin.hex"}, cluster_memory, 0, cluster_count - 1);
    end
    if (output_count > 0) begin
      $readmemh({expected_path, "/cout.hex"}, output_memory, 0, output_count - 1);
    end
    cluster_index = 0;
    cluster_loaded = 1'b0;
    cluster_fire = 1'b0;
    output_index = 0;
    current_phase = phase;
    @(negedge clk);
    quiet = 1'b0;
    checking = 1'b1;
    driving = 1'b1;
    last_progress = cycle;
    $display("phase %0d: %0d %0d %0d %0d deposit flits, %0d cluster flits, %0d output flits expected",
             phase, deposit_count[0], deposit_count[1], deposit_count[2], deposit_count[3],
             cluster_count, output_count);
  endtask

  function automatic bit inputs_done();
    for (int group = 0; group < GROUPS; group++) begin
      if (deposit_index[group] < deposit_count[group]) begin
        return 1'b0;
      end
    end
    return cluster_index >= cluster_count;
  endfunction

  function automatic string progress_text();
    return $sformatf("deposits %0d/%0d %0d/%0d %0d/%0d %0d/%0d, clusters %0d/%0d, output %0d/%0d",
                     deposit_index[0], deposit_count[0], deposit_index[1], deposit_count[1],
                     deposit_index[2], deposit_count[2], deposit_index[3], deposit_count[3],
                     cluster_index, cluster_count, output_index, output_count);
  endfunction

  task automatic finish_phase();
    string path;
    while (!(inputs_done() && output_index >= output_count)) begin
      @(negedge clk);
      if (cycle - last_progress > PROGRESS_TIMEOUT) begin
        stop($sformatf("phase %0d makes no progress: %s", current_phase, progress_text()));
      end
    end
    driving = 1'b0;
    repeat (QUIET_CYCLES) @(negedge clk);
    checking = 1'b0;
    quiet = 1'b1;
    $display("phase %0d: all flits accepted and %0d output flits matched", current_phase, output_index);
    path = $sformatf("%s/%0d/phi%0d/check.hex", run_dir, current_phase, phi_columns);
    run_script(path, $sformatf("phase %0d check", current_phase));
  endtask

  // a core reset in mid-traffic; the output seen so far has been checked as a prefix.
  // rst_n is left low with three core edges taken.
  task automatic interrupt_phase();
    core_reset_begin();
    $display("phase %0d: core reset at %s", current_phase, progress_text());
    repeat (4) @(negedge clk);
    driving = 1'b0;
    checking = 1'b0;
    quiet = 1'b1;
  endtask

  // an access in the first configuration cycle after the core reset ends
  task automatic access_after_core_reset(input int remaining);
    fork
      core_reset_end(remaining);
      begin
        @(posedge rst_n);
        reg_read_check(RECIPROCAL_BASE + 3, table_value[3], "read right after core reset");
      end
    join
    reg_read_check(16'h0110, 32'h0, "DEPOSIT_EVENTS right after core reset");
  endtask

  // one cluster flit through the source, outside any phase
  task automatic send_cluster_flit(input logic [63:0] flit);
    for (int group = 0; group < GROUPS; group++) begin
      deposit_count[group] = 0;
    end
    cluster_memory[0] = {8'h0, flit};
    cluster_count = 1;
    cluster_index = 0;
    cluster_loaded = 1'b0;
    cluster_fire = 1'b0;
    @(negedge clk);
    driving = 1'b1;
    last_progress = cycle;
    while (cluster_index < 1) begin
      @(negedge clk);
      if (cycle - last_progress > PROGRESS_TIMEOUT) begin
        stop("a single cluster flit is never accepted");
      end
    end
    driving = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (dep_ready !== 4'b1111 || cin_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > CLEAR_CYCLES + 1000) begin
        stop($sformatf("inputs not ready after reset: dep_ready %b cin_ready %b", dep_ready, cin_ready));
      end
    end
  endtask

  task automatic read_phi_columns();
    logic [31:0] status;
    reg_read_word(STATUS_ADDR, status);
    phi_columns = int'(status[8:4]);
    if (phi_columns < 12 || phi_columns > 16) begin
      stop($sformatf("STATUS %08x gives PHI_COLUMNS %0d, outside 12 to 16", status, phi_columns));
    end
    $display("PHI_COLUMNS %0d", phi_columns);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_deposits(input int count);
    while (deposit_index[0] < count) begin
      @(negedge clk);
      if (cycle - last_progress > PROGRESS_TIMEOUT) begin
        stop($sformatf("phase %0d makes no progress: %s", current_phase, progress_text()));
      end
    end
  endtask

  task automatic wait_output(input int count);
    while (output_index < count) begin
      @(negedge clk);
      if (cycle - last_progress > PROGRESS_TIMEOUT) begin
        stop($sformatf("phase %0d makes no progress: %s", current_phase, progress_text()));
      end
    end
  endtask

  // both resets long enough to clear every start state
  task automatic power_on_reset(input int core_length, input int cfg_length);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      core_reset_end(core_length);
      cfg_reset_end(cfg_length);
    join
    armed = 1'b1;
    quiet = 1'b1;
  endtask

  // runs
  task automatic run_plain_phase();
    load_setup();
    wait_ready();
    start_phase(0);
    finish_phase();
  endtask

  task automatic run_workload();
    load_setup();
    wait_ready();
    stall_cycles = 0;
    counting_stalls = 1'b1;
    start_phase(0);
    finish_phase();
    counting_stalls = 1'b0;
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
  endtask

  task automatic run_random();
    int seed;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    random_stalls = 1'b1;
    run_plain_phase();
  endtask

  task automatic run_realign();
    load_setup();
    for (int phase = 0; phase < 5; phase++) begin
      if (phase > 0) begin
        core_reset(20);
        run_script($sformatf("%s/%0d/phi%0d/check.hex", run_dir, phase - 1, phi_columns),
                   $sformatf("tables kept after phase %0d", phase - 1), 1'b1);
      end
      wait_ready();
      start_phase(phase);
      finish_phase();
    end
  endtask

  task automatic run_orbit();
    load_setup();
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) begin
        core_reset(20);
        run_script($sformatf("%s/%0d/phi%0d/check.hex", run_dir, phase - 1, phi_columns),
                   $sformatf("tables kept after phase %0d", phase - 1), 1'b1);
      end
      wait_ready();
      start_phase(phase);
      finish_phase();
    end
  endtask

  task automatic run_registers();
    host_holds = 1'b1;
    load_setup();
    wait_ready();
    start_phase(0);
    finish_phase();
    core_reset(12);
    wait_ready();
    start_phase(1);
    finish_phase();
  endtask

  task automatic run_reset_core();
    load_setup();
    wait_ready();

    // during the deposits of the second event
    start_phase(0);
    wait_deposits(450);
    interrupt_phase();
    access_after_core_reset(13 - 3);

    // during the output of an event
    start_phase(1);
    wait_output(200);
    interrupt_phase();
    fork
      core_reset_end(9 - 3);
      begin
        @(posedge rst_n);
        reg_write_word(AREA_BASE + 10, table_value[64 + 10]);
      end
    join
    reg_read_check(AREA_BASE + 10, table_value[64 + 10], "write right after core reset");

    start_phase(2);
    finish_phase();
  endtask

  task automatic run_zero();
    load_setup();
    wait_ready();
    start_phase(0);
    finish_phase();
    core_reset(12);

    // during the output of an event whose pipeline holds zero clusters
    wait_ready();
    start_phase(1);
    wait_output(40);
    interrupt_phase();
    core_reset_end(12 - 3);

    wait_ready();
    start_phase(2);
    finish_phase();
  endtask

  // configuration resets during the transfers of a running phase
  task automatic run_reset_cfg();
    logic [31:0] known;
    logic [31:0] written;
    logic [31:0] seen;
    logic [31:0] ignored;
    bit done;
    load_setup();
    wait_ready();
    start_phase(0);
    known = table_value[64 + 63];
    for (int offset = 0; offset < 12; offset++) begin
      written = (known + 32'd37 * (offset + 1)) & 32'h3ff;
      fork
        reg_access(1'b1, AREA_BASE + 63, written, ignored, done);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge cfg_clk);
          cfg_reset(offset % 3 == 0 ? CFG_RESET_MIN : CFG_RESET_MIN + 2);
          reg_read_check(RECIPROCAL_BASE + 2, table_value[2], "read right after configuration reset");
        end
      join
      reg_read_word(AREA_BASE + 63, seen);
      if (seen !== known && seen !== written) begin
        fail($sformatf("AREA[63] after a configuration reset at cfg offset %0d: expected %03x or %03x seen %08x",
                       offset, known, written, seen));
      end
      if (seen === written) begin
        $display("configuration reset at cfg offset %0d: write taken", offset);
      end else begin
        $display("configuration reset at cfg offset %0d: write abandoned", offset);
      end
      known = seen;

      // a read cut short must leave the port usable
      fork
        reg_access(1'b0, RECIPROCAL_BASE + 31, 32'h0, ignored, done);
        begin
          @(posedge reg_req);
          repeat (offset / 2) @(posedge cfg_clk);
          cfg_reset(CFG_RESET_MIN);
        end
      join
      if (done && ignored !== table_value[31]) begin
        fail($sformatf("RECIPROCAL[31] read completed across a configuration reset with %08x", ignored));
      end
    end
    finish_phase();
  endtask

  task automatic reg_access_with_core_reset(input bit write, input logic [15:0] address,
                                           input logic [31:0] data, input int offset,
                                           output logic [31:0] read_data, output bit done);
    fork
      begin
        if (offset < 0) begin
          repeat (-offset) @(posedge clk);
        end
        reg_access(write, address, data, read_data, done);
      end
      begin
        if (offset >= 0) begin
          @(posedge reg_req);
          repeat (offset) @(posedge clk);
        end
        core_reset(CORE_RESET_MIN);
      end
    join
  endtask

  // minimum resets from a random start, and resets in each cycle of a transfer
  task automatic run_reset_min();
    logic [31:0] seen;
    logic [31:0] written;
    logic [31:0] known;
    logic [31:0] ignored;
    bit done;
    int transfer_cycles;
    int unsigned start_cycle;
    int entry;

    load_setup();
    wait_ready();

    // core reset alone in mid-traffic
    start_phase(0);
    wait_deposits(300);
    interrupt_phase();
    access_after_core_reset(CORE_RESET_MIN - 3);

    // both resets together in mid-traffic, with a table write in flight
    start_phase(1);
    wait_output(100);
    fork
      reg_access(1'b1, AREA_BASE + 7, table_value[64 + 7], ignored, done);
      begin
        @(posedge reg_req);
        repeat (3) @(posedge cfg_clk);
        fork
          begin
            interrupt_phase();
            core_reset_end(CORE_RESET_MIN - 3);
          end
          cfg_reset(CFG_RESET_MIN);
        join
      end
    join
    fork
      begin
        @(posedge cfg_clk);
        reg_read_check(AREA_BASE + 7, table_value[64 + 7], "read right after both resets");
      end
    join

    // length of one transfer in core cycles
    start_cycle = cycle;
    reg_read_word(RECIPROCAL_BASE, seen);
    transfer_cycles = int'(cycle - start_cycle);
    $display("one register transfer takes %0d core cycles", transfer_cycles);

    // core reset in each core cycle of a read, a write and a counter read; a negative
    // offset raises the request that many cycles after the reset, so it waits in reset
    for (int offset = -14; offset <= transfer_cycles + 4; offset++) begin
      entry = (offset + 64) % 32;
      reg_access_with_core_reset(1'b0, RECIPROCAL_BASE + entry, 32'h0, offset, seen, done);
      if (!done || seen !== table_value[entry]) begin
        fail($sformatf("read of RECIPROCAL[%0d] with a core reset at offset %0d: expected %08x seen %08x",
                       entry, offset, table_value[entry], seen));
      end

      entry = (offset + 64) % 64;
      written = (32'h155 + 32'd29 * (offset + 14)) & 32'h3ff;
      reg_access_with_core_reset(1'b1, AREA_BASE + entry, written, offset, ignored, done);
      table_value[64 + entry] = written;
      reg_read_check(AREA_BASE + entry, written, $sformatf("write with a core reset at offset %0d", offset));

      // one cluster flit before any header is counted as a preheader drop
      send_cluster_flit(64'h0000_0000_0001_0203);
      wait_core_cycles(10);
      reg_access_with_core_reset(1'b0, CLUSTER_PREHEADER_DROPS_ADDR, 32'h0, offset, seen, done);
      if (!done || (seen !== 32'h1 && seen !== 32'h0)) begin
        fail($sformatf("CLUSTER_PREHEADER_DROPS read with a core reset at offset %0d: expected 1 or 0 seen %08x",
                       offset, seen));
      end
    end

    // configuration reset alone, and both resets together, in each cfg cycle of a write
    for (int both = 0; both < 2; both++) begin
      for (int offset = 0; offset <= transfer_cycles / 5 + 3; offset++) begin
        known = table_value[64 + 20 + offset];
        written = ~known & 32'h3ff;
        fork
          reg_access(1'b1, AREA_BASE + 20 + offset, written, ignored, done);
          begin
            @(posedge reg_req);
            repeat (offset) @(posedge cfg_clk);
            if (both == 1) begin
              fork
                cfg_reset(CFG_RESET_MIN);
                core_reset(CORE_RESET_MIN);
              join
            end else begin
              cfg_reset(CFG_RESET_MIN);
            end
          end
        join
        fork
          begin
            @(posedge cfg_clk);
            reg_read_word(AREA_BASE + 20 + offset, seen);
          end
        join
        if (seen !== known && seen !== written) begin
          fail($sformatf("AREA[%0d] after %s at cfg offset %0d: expected %03x or %03x seen %08x",
                         20 + offset, both == 1 ? "both resets" : "a configuration reset", offset,
                         known, written, seen));
        end
        table_value[64 + 20 + offset] = seen;
      end
    end

    // the tables are loaded again, and events after all this must be exact
    core_reset(CORE_RESET_MIN);
    load_setup();
    wait_ready();
    start_phase(2);
    finish_phase();
  endtask

  // The cases are read from the tree that holds this file, two levels up, so that a
  // patched copy of the bench reads its own cases and not those of the project root.
  function automatic string case_root();
    string path;
    int cut;
    path = `__FILE__;
    cut = path.len();
    for (int level = 0; level < 2; level++) begin
      cut--;
      while (cut >= 0 && path[cut] != "/") begin
        cut--;
      end
      if (cut < 0) begin
        return "";
      end
    end
    return path.substr(0, cut);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    run_dir = {case_root(), "tests/cases/", test_name};
    $display("cases %s", run_dir);

    if (test_name == "reset_min") begin
      power_on_reset(CORE_RESET_MIN, CFG_RESET_MIN);
    end else begin
      power_on_reset(20, 6);
    end
    read_phi_columns();

    // an if chain, because Icarus cannot take a string case
    if (test_name == "single_bin" || test_name == "alternating" || test_name == "directed") begin
      run_plain_phase();
    end else if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "random") begin
      run_random();
    end else if (test_name == "realign") begin
      run_realign();
    end else if (test_name == "registers") begin
      run_registers();
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_cfg") begin
      run_reset_cfg();
    end else if (test_name == "reset_min") begin
      run_reset_min();
    end else if (test_name == "zero") begin
      run_zero();
    end else if (test_name == "orbit") begin
      run_orbit();
    end else begin
      stop($sformatf("unknown run '%s', give +test=NAME", test_name));
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
