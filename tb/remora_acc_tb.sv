`timescale 1ns/1ps

module remora_acc_tb;

  localparam int SLICES = 4;
  localparam int LATENCY = 12;
  localparam int LATENCY_LIMIT = 16;
  localparam int RATE_LIMIT = 1000;
  localparam int CLOSE_EDGES = 4;
  localparam int REOPEN_EDGES = 4;
  localparam int ACK_GRACE_EDGES = 3;
  localparam int ACK_RELEASE_EDGES = 2;
  localparam int PORT_CLEAR_EDGES = 4;
  localparam int PORT_CLOSE_EDGES = 3;
  localparam int CLK_COPY_EDGES = 3;
  localparam int REFRESH_PERIOD = 256;
  localparam int COUNTER_AT_START = 64;
  localparam int START_TIMEOUT = 2000;
  localparam int PUNT_QUIET_CYCLES = 64;
  localparam int REG_TIMEOUT = 4000;
  localparam int LOOKUP_TIMEOUT = 2000;
  localparam int MAX_ERRORS = 12;
  localparam real EDGE_GUARD = 0.003;
  localparam real SETTLE = 0.002;
  localparam logic [31:0] ID_VALUE = 32'h5241_4343;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ADDR = 16'h0002;
  localparam logic [15:0] ADDR_MASK = 16'h0003;
  localparam logic [15:0] ADDR_CMD = 16'h0004;
  localparam logic [15:0] ADDR_ROW0 = 16'h0008;
  localparam logic [15:0] ADDR_RDATA0 = 16'h000C;
  localparam logic [15:0] ADDR_DROP0 = 16'h0010;

  localparam logic [31:0] CMD_WRITE = 32'd1;
  localparam logic [31:0] CMD_READ = 32'd2;
  localparam logic [31:0] CMD_CLEAR = 32'd3;
  localparam int TABLE_PORT_MODE = 5;
  localparam logic [7:0] POLY_WAY0 = 8'h07;
  localparam logic [7:0] POLY_WAY1 = 8'h1D;
  localparam logic [1:0] KEY_SINGLE = 2'd1;
  localparam logic [31:0] MISS_RESULT = 32'h0000_0004;
  localparam logic [5:0] CIRCUIT_PORT = 6'd21;

  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WAIT = 2;
  localparam int OP_MARK = 3;
  localparam int OP_READ_MARKED = 4;
  localparam int OP_SLOT = 5;
  localparam int OP_CALIBRATE = 6;

  localparam int PROGRAM_SETUP = 0;
  localparam int PROGRAM_PHASE = 1;
  localparam int PROGRAM_FINAL = 2;

  localparam int MODE_STREAM = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_IDLE = 2;
  localparam int MODE_PROBE = 3;
  localparam int MODE_METER = 4;

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_EARLY = 1;
  localparam int ACCESS_REPEATED = 2;
  localparam int ACCESS_ABORTED = 3;
  localparam int ACCESS_TIMEOUT = 4;

  localparam int TRIGGER_INIT = 0;
  localparam int TRIGGER_HELD = 1;
  localparam int TRIGGER_ACCEPT = 2;
  localparam int TRIGGER_AFTER = 3;
  localparam int TRIGGER_RANDOM = 4;

  localparam int SLOT_LATENCY_LIMIT = 200;
  localparam int STAGE_SWEEP = 10;

  typedef struct packed {
    logic [31:0] kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] step;
    logic [31:0] number;
    logic [31:0] line;
  } reg_op_t;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [SLICES-1:0] desc_valid = '0;
  logic [127:0] desc_data [SLICES];
  wire [SLICES-1:0] desc_ready;
  wire [SLICES-1:0] res_valid;
  wire [127:0] res_desc [SLICES];
  wire [31:0] res_result [SLICES];
  logic [SLICES-1:0] res_ready = '0;
  wire punt_valid;
  wire [127:0] punt_data;
  logic punt_ready = 1'b0;
  logic rp_req = 1'b0;
  logic rp_write = 1'b0;
  logic [15:0] rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  wire rp_ack;
  wire [31:0] rp_rdata;
  wire [35:0] scan_out;

  remora_acc dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .desc0_valid(desc_valid[0]),
    .desc0_data(desc_data[0]),
    .desc0_ready(desc_ready[0]),
    .desc1_valid(desc_valid[1]),
    .desc1_data(desc_data[1]),
    .desc1_ready(desc_ready[1]),
    .desc2_valid(desc_valid[2]),
    .desc2_data(desc_data[2]),
    .desc2_ready(desc_ready[2]),
    .desc3_valid(desc_valid[3]),
    .desc3_data(desc_data[3]),
    .desc3_ready(desc_ready[3]),
    .res0_valid(res_valid[0]),
    .res0_desc(res_desc[0]),
    .res0_result(res_result[0]),
    .res0_ready(res_ready[0]),
    .res1_valid(res_valid[1]),
    .res1_desc(res_desc[1]),
    .res1_result(res_result[1]),
    .res1_ready(res_ready[1]),
    .res2_valid(res_valid[2]),
    .res2_desc(res_desc[2]),
    .res2_result(res_result[2]),
    .res2_ready(res_ready[2]),
    .res3_valid(res_valid[3]),
    .res3_desc(res_desc[3]),
    .res3_result(res_result[3]),
    .res3_ready(res_ready[3]),
    .punt_valid(punt_valid),
    .punt_data(punt_data),
    .punt_ready(punt_ready),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_dir = "";
  real clk_period = 1.12;
  real clk_half = 0.56;
  real reg_period = 10.0;
  real reg_half = 5.0;
  real reg_origin = 0.013;
  real reset_length = 40.0;
  int res_ready_percent = 100;
  int punt_ready_percent = 100;
  int stall_from = -1;
  int stall_to = -1;
  int seed = 1;
  int max_cycles = 200000;
  int measure_from = -1;
  int measure_to = -1;
  bit storm = 1'b0;
  bit clocks_on = 1'b0;

  // expected data from the case folder
  int desc_gap [SLICES][$];
  logic [127:0] desc_word [SLICES][$];
  int desc_due [SLICES][$];
  logic [31:0] res_old [SLICES][$];
  logic [31:0] res_new [SLICES][$];
  logic [127:0] punt_record [SLICES][$];
  reg_op_t program_ops [3][$];

  // lookups of the reset_cmd run, built by the testbench
  logic [127:0] probe_word [SLICES][$];
  logic [31:0] probe_result [SLICES][$];
  string probe_where = "";

  // verdict
  int error_count = 0;
  int error_limit = MAX_ERRORS;
  bit finished = 1'b0;

  // episode state, written by the clk process
  int episode_mode = MODE_IDLE;
  int episode = 0;
  bit running = 1'b0;
  bit waiting_start = 1'b0;
  int start_wait_edges = 0;
  int release_edges = 0;
  int cycle = 0;
  bit stream_complete = 1'b0;
  bit phase_done = 1'b1;
  bit random_offers = 1'b0;
  int next_index [SLICES];
  int offer_from [SLICES];
  int accepted [SLICES];
  int results [SLICES];
  bit accepted_now [SLICES];
  bit due_checked [SLICES];
  logic [127:0] accepted_data [SLICES][$];
  int accept_at [SLICES][$];
  int present_at [SLICES][$];
  int transfer_at [SLICES][$];
  int last_transfer [SLICES];
  bit took_new [SLICES];
  bit res_was_valid [SLICES];
  bit res_was_taken [SLICES];
  logic [127:0] res_held_desc [SLICES];
  logic [31:0] res_held_result [SLICES];
  bit [SLICES-1:0] hold_results = '0;
  int punts_owed [SLICES];
  int punts_seen [SLICES];
  int punt_scan [SLICES];
  int punt_last_sequence [SLICES];
  bit punt_was_valid = 1'b0;
  bit punt_was_taken = 1'b0;
  logic [127:0] punt_held = '0;
  int punt_quiet = 0;
  bit mark_request [SLICES];
  bit mark_on [SLICES];
  bit mark_frozen [SLICES];
  int mark_count [SLICES];
  int table_from [$];
  int table_to [$];
  bit cycle_zero_accept = 1'b0;
  bit judging = 1'b0;

  // reset tracking
  bit core_in_reset = 1'b1;
  bit core_fall_seen = 1'b1;
  int core_fall_count = 0;
  int core_edges = 0;
  int core_reg_edges = 0;
  int core_release_reg_edges = 0;
  bit reg_in_reset = 1'b1;
  int reg_reset_edges = 0;
  int reg_release_edges = 0;
  bit ack_before = 1'b0;
  int port_clear_edges = PORT_CLEAR_EDGES;
  real last_fall = 0.0;

  // register port owner and random streams
  bit port_busy = 1'b0;
  bit host_holds = 1'b0;
  logic [31:0] traffic_state = 32'h1;
  logic [31:0] scenario_state = 32'h2;

  // table commands timed to an input slot
  int slot_latency = -1;
  int request_cycle = -1;
  int calibrated_at = -1;
  bit calibrating = 1'b0;
  logic [SLICES-1:0] mask_written = '1;
  int slot_due [$];
  logic [SLICES-1:0] slot_slices [$];
  int timed_commands = 0;

  // messages and verdict
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("run %s: %0d episodes, no errors", test_name, episode);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void report_error(string text);
    if (finished)
      return;
    error_count++;
    $display("error at %0.3f ns (cycle %0d, episode %0d): %s", $realtime, cycle, episode, text);
    if (error_count >= error_limit) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int traffic_draw(int limit);
    return int'(next_random(traffic_state) % limit);
  endfunction

  function automatic int scenario_draw(int limit);
    return int'(next_random(scenario_state) % limit);
  endfunction

  // case files
  string words [$];

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  function automatic void split_words(string text);
    int start = -1;
    words.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || is_space(text[i])) begin
        if (start >= 0)
          words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic int open_case(string name);
    int fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      report_error($sformatf("cannot open %s/%s", case_dir, name));
    return fd;
  endfunction

  function automatic bit next_entry(int fd, inout int line);
    string text;
    while (fd != 0 && $fgets(text, fd) != 0) begin
      line++;
      split_words(text);
      if (words.size() > 0 && words[0].getc(0) != "#")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int decimal(string word, string where);
    int value = 0;
    if ($sscanf(word, "%d", value) != 1)
      report_error($sformatf("%s: '%s' is not a decimal number", where, word));
    return value;
  endfunction

  function automatic logic [127:0] hex(string word, string where);
    logic [127:0] value = '0;
    if ($sscanf(word, "%h", value) != 1)
      report_error($sformatf("%s: '%s' is not a hexadecimal number", where, word));
    return value;
  endfunction

  function automatic void load_run_settings();
    int fd = open_case("run.txt");
    int line = 0;
    string where;
    while (next_entry(fd, line)) begin
      where = $sformatf("run.txt line %0d", line);
      if (words[0] == "reg_clk_ps" && words.size() == 2)
        reg_period = decimal(words[1], where) / 1000.0;
      else if (words[0] == "res_ready" && words.size() == 2)
        res_ready_percent = decimal(words[1], where);
      else if (words[0] == "punt_ready" && words.size() == 2)
        punt_ready_percent = decimal(words[1], where);
      else if (words[0] == "punt_stall" && words.size() == 3) begin
        stall_from = decimal(words[1], where);
        stall_to = decimal(words[2], where);
      end else if (words[0] == "seed" && words.size() == 2)
        seed = decimal(words[1], where);
      else if (words[0] == "max_cycles" && words.size() == 2)
        max_cycles = decimal(words[1], where);
      else if (words[0] == "measure" && words.size() == 3) begin
        measure_from = decimal(words[1], where);
        measure_to = decimal(words[2], where);
      end else if (words[0] == "storm" && words.size() == 2)
        storm = decimal(words[1], where) != 0;
      else
        report_error($sformatf("%s: unknown setting '%s'", where, words[0]));
    end
    if (fd != 0)
      $fclose(fd);
  endfunction

  function automatic void load_descriptors(int s);
    int fd = open_case($sformatf("desc%0d.txt", s));
    int line = 0;
    string where;
    while (next_entry(fd, line)) begin
      where = $sformatf("desc%0d.txt line %0d", s, line);
      if (words.size() < 2 || words.size() > 3) begin
        report_error($sformatf("%s: expected 'gap data [cycle]'", where));
        continue;
      end
      desc_gap[s].push_back(decimal(words[0], where));
      desc_word[s].push_back(hex(words[1], where));
      desc_due[s].push_back(words.size() == 3 ? decimal(words[2], where) : -1);
    end
    if (fd != 0)
      $fclose(fd);
  endfunction

  function automatic void load_results(int s);
    int fd = open_case($sformatf("res%0d.txt", s));
    int line = 0;
    int bar;
    string where;
    while (next_entry(fd, line)) begin
      where = $sformatf("res%0d.txt line %0d", s, line);
      bar = -1;
      for (int i = 0; i < words[0].len(); i++)
        if (words[0].getc(i) == "|")
          bar = i;
      if (words.size() != 1 || bar == 0 || bar == words[0].len() - 1) begin
        report_error($sformatf("%s: expected 'result' or 'old|new'", where));
        continue;
      end
      if (bar < 0) begin
        res_old[s].push_back(32'(hex(words[0], where)));
        res_new[s].push_back(32'(hex(words[0], where)));
      end else begin
        res_old[s].push_back(32'(hex(words[0].substr(0, bar - 1), where)));
        res_new[s].push_back(32'(hex(words[0].substr(bar + 1, words[0].len() - 1), where)));
      end
    end
    if (fd != 0)
      $fclose(fd);
    if (res_old[s].size() != desc_word[s].size())
      report_error($sformatf("res%0d.txt has %0d lines for %0d descriptors", s, res_old[s].size(), desc_word[s].size()));
  endfunction

  function automatic void load_punts();
    int fd = open_case("punt.txt");
    int line = 0;
    int s;
    string where;
    while (next_entry(fd, line)) begin
      where = $sformatf("punt.txt line %0d", line);
      if (words.size() != 2) begin
        report_error($sformatf("%s: expected 'slice record'", where));
        continue;
      end
      s = decimal(words[0], where);
      if (s < 0 || s >= SLICES) begin
        report_error($sformatf("%s: slice %0d out of range", where, s));
        continue;
      end
      punt_record[s].push_back(hex(words[1], where));
    end
    if (fd != 0)
      $fclose(fd);
  endfunction

  function automatic void load_program(int which, string name);
    int fd = open_case(name);
    int line = 0;
    string where;
    reg_op_t op;
    while (next_entry(fd, line)) begin
      where = $sformatf("%s line %0d", name, line);
      op = '0;
      op.line = line;
      if (words[0] == "W" && words.size() == 3) begin
        op.kind = OP_WRITE;
        op.addr = 16'(hex(words[1], where));
        op.data = 32'(hex(words[2], where));
      end else if (words[0] == "R" && words.size() == 4) begin
        op.kind = OP_READ;
        op.addr = 16'(hex(words[1], where));
        op.data = 32'(hex(words[2], where));
        op.mask = 32'(hex(words[3], where));
      end else if (words[0] == "WAIT" && words.size() == 2 && which == PROGRAM_PHASE) begin
        op.kind = OP_WAIT;
        op.number = decimal(words[1], where);
      end else if (words[0] == "MARK" && words.size() == 2 && which == PROGRAM_PHASE) begin
        op.kind = OP_MARK;
        op.number = decimal(words[1], where);
      end else if (words[0] == "SLOT" && words.size() == 2 && which == PROGRAM_PHASE) begin
        op.kind = OP_SLOT;
        op.number = decimal(words[1], where);
      end else if (words[0] == "CALIBRATE" && words.size() == 1 && which == PROGRAM_PHASE) begin
        op.kind = OP_CALIBRATE;
      end else if (words[0] == "RK" && words.size() == 6 && which == PROGRAM_PHASE) begin
        op.kind = OP_READ_MARKED;
        op.addr = 16'(hex(words[1], where));
        op.data = 32'(hex(words[2], where));
        op.step = 32'(hex(words[3], where));
        op.mask = 32'(hex(words[4], where));
        op.number = decimal(words[5], where);
      end else begin
        report_error($sformatf("%s: cannot read '%s'", where, words[0]));
        continue;
      end
      if ((op.kind == OP_MARK || op.kind == OP_READ_MARKED) && op.number >= SLICES)
        report_error($sformatf("%s: slice %0d out of range", where, op.number));
      program_ops[which].push_back(op);
    end
    if (fd != 0)
      $fclose(fd);
  endfunction

  // clocks
  initial begin
    wait (clocks_on);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(reg_origin);
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  function automatic real whole_ps(real t);
    return $rtoi(t * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic bit near_grid(real t, real origin, real step);
    real phase = t - origin - step * $floor((t - origin) / step);
    return phase < EDGE_GUARD || step - phase < EDGE_GUARD;
  endfunction

  // resets are moved off every clock edge so that the bench and the synchronizers agree on the first edge that sees them
  function automatic real clear_of_edges(real t, real length);
    real fall = whole_ps(t);
    while (near_grid(fall, 0.0, clk_half) || near_grid(fall, reg_origin, reg_half)
           || near_grid(fall + length, 0.0, clk_half) || near_grid(fall + length, reg_origin, reg_half))
      fall += 0.001;
    return fall;
  endfunction

  task automatic pulse_resets(real delay, bit core, bit port, int next_mode);
    real fall = clear_of_edges($realtime + delay, reset_length);
    #(fall - $realtime);
    last_fall = fall;
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_fall_seen = 1'b1;
      core_fall_count++;
      core_edges = 0;
      core_reg_edges = 0;
      core_release_reg_edges = 0;
    end
    if (port) begin
      reg_rst_n = 1'b0;
      reg_in_reset = 1'b1;
      reg_reset_edges = 0;
    end
    #(reset_length);
    if (core) begin
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      release_edges = 0;
      begin_episode(next_mode);
    end
    if (port) begin
      reg_rst_n = 1'b1;
      reg_in_reset = 1'b0;
      reg_release_edges = 0;
    end
  endtask

  // episodes
  function automatic void begin_episode(int mode);
    episode_mode = mode;
    running = 1'b0;
    waiting_start = 1'b1;
    start_wait_edges = 0;
    stream_complete = 1'b0;
    random_offers = mode == MODE_RANDOM;
    hold_results = '0;
    desc_valid = '0;
    cycle_zero_accept = 1'b0;
    punt_was_valid = 1'b0;
    punt_was_taken = 1'b0;
    punt_quiet = 0;
    table_from.delete();
    table_to.delete();
    for (int s = 0; s < SLICES; s++) begin
      next_index[s] = 0;
      offer_from[s] = mode == MODE_STREAM && desc_gap[s].size() > 0 ? desc_gap[s][0] : 0;
      accepted[s] = 0;
      results[s] = 0;
      accepted_now[s] = 1'b0;
      due_checked[s] = 1'b1;
      accepted_data[s].delete();
      accept_at[s].delete();
      present_at[s].delete();
      transfer_at[s].delete();
      last_transfer[s] = -1000;
      took_new[s] = 1'b0;
      res_was_valid[s] = 1'b0;
      res_was_taken[s] = 1'b0;
      punts_owed[s] = 0;
      punts_seen[s] = 0;
      punt_scan[s] = 0;
      punt_last_sequence[s] = -1;
      mark_request[s] = 1'b0;
      mark_on[s] = 1'b0;
      mark_frozen[s] = 1'b0;
      mark_count[s] = 0;
    end
  endfunction

  function automatic void close_episode();
    running = 1'b0;
    waiting_start = 1'b0;
    random_offers = 1'b0;
  endfunction

  // the edge counts sample the ports before each edge, so edge REOPEN_EDGES is the last one that must find them closed
  function automatic bit ports_closed();
    if (core_in_reset)
      return core_edges >= CLOSE_EDGES;
    return release_edges <= REOPEN_EDGES;
  endfunction

  function automatic bit offers_left(int s);
    if (episode_mode == MODE_RANDOM)
      return random_offers && desc_word[s].size() > 0;
    if (episode_mode == MODE_PROBE)
      return next_index[s] < probe_word[s].size();
    if (episode_mode == MODE_METER)
      return meter_due(s, cycle + 1);
    return episode_mode == MODE_STREAM && next_index[s] < desc_word[s].size();
  endfunction

  function automatic logic [127:0] offered_word(int s);
    if (episode_mode == MODE_PROBE)
      return probe_word[s][next_index[s]];
    if (episode_mode == MODE_METER)
      return meter_word(s, cycle + 1);
    return desc_word[s][next_index[s] % desc_word[s].size()];
  endfunction

  // clk domain
  always @(posedge clk) begin
    if (!finished)
      track_core_edges();
    if (!finished && judging) begin
      advance_cycle();
      for (int s = 0; s < SLICES; s++) begin
        watch_descriptors(s);
        watch_results(s);
      end
      watch_slots();
      watch_punts();
      check_closed_ports();
      update_completion();
      drive_clk_inputs();
    end
  end

  function automatic void track_core_edges();
    if (core_in_reset) begin
      core_edges++;
      if (core_edges == CLOSE_EDGES) begin
        close_episode();
        judging = 1'b1;
      end
    end else begin
      release_edges++;
    end
  endfunction

  function automatic void advance_cycle();
    for (int s = 0; s < SLICES; s++)
      accepted_now[s] = 1'b0;
    if (running) begin
      cycle++;
      if (cycle > max_cycles && episode_mode != MODE_RANDOM) begin
        report_error($sformatf("descriptor phase passed max_cycles (%0d)", max_cycles));
        finish_run();
      end
    end else if (waiting_start && !core_in_reset) begin
      start_wait_edges++;
      if (desc_ready[0]) begin
        running = 1'b1;
        waiting_start = 1'b0;
        cycle = 0;
        episode++;
        if (desc_ready != '1)
          report_error($sformatf("desc_ready is %b in the first ready cycle, all four must rise together", desc_ready));
        if (release_edges < COUNTER_AT_START)
          report_error($sformatf("desc0_ready rose %0d cycles after rst_n, before the 64 cycles of state writes", release_edges));
      end else if (start_wait_edges > START_TIMEOUT) begin
        report_error($sformatf("desc0_ready did not rise within %0d cycles of the reset", START_TIMEOUT));
        finish_run();
      end
    end
  endfunction

  function automatic void watch_descriptors(int s);
    int index;
    if (mark_request[s]) begin
      mark_request[s] = 1'b0;
      mark_on[s] = 1'b1;
      mark_frozen[s] = 1'b0;
      mark_count[s] = 0;
    end
    if (desc_valid[s] && desc_ready[s]) begin
      if (ports_closed()) begin
        report_error($sformatf("slice %0d accepted a descriptor while its ports were closed", s));
      end else if (!running) begin
        report_error($sformatf("slice %0d accepted a descriptor outside the descriptor phase", s));
      end else begin
        index = next_index[s];
        accepted_now[s] = 1'b1;
        accepted_data[s].push_back(desc_data[s]);
        accept_at[s].push_back(cycle);
        accepted[s]++;
        if (cycle == 0)
          cycle_zero_accept = 1'b1;
        if (episode_mode == MODE_STREAM && due_checked[s] && desc_due[s][index] >= 0 && desc_due[s][index] != cycle)
          report_error($sformatf("slice %0d accepted descriptor %0d in cycle %0d, expected cycle %0d",
                                 s, index, cycle, desc_due[s][index]));
        next_index[s]++;
        if (episode_mode == MODE_RANDOM)
          offer_from[s] = cycle + 1 + traffic_draw(4);
        else if (next_index[s] < desc_gap[s].size())
          offer_from[s] = cycle + (desc_gap[s][next_index[s]] < 1 ? 1 : desc_gap[s][next_index[s]]);
      end
    end
    if (mark_on[s] && !mark_frozen[s]) begin
      if (!desc_ready[s])
        mark_frozen[s] = 1'b1;
      else if (accepted_now[s])
        mark_count[s]++;
    end
  endfunction

  function automatic bit result_matches(int s, int index, logic [31:0] value);
    if (res_old[s][index] == res_new[s][index]) begin
      took_new[s] = 1'b0;
      return value == res_old[s][index];
    end
    if (value == res_new[s][index]) begin
      took_new[s] = 1'b1;
      return 1'b1;
    end
    return value == res_old[s][index] && !took_new[s];
  endfunction

  function automatic void watch_results(int s);
    int index = results[s];
    bit fresh = !res_was_valid[s] || res_was_taken[s];
    if (res_valid[s]) begin
      if (!fresh && (res_desc[s] != res_held_desc[s] || res_result[s] != res_held_result[s]))
        report_error($sformatf("res%0d changed while valid and not ready", s));
      if (fresh && !ports_closed()) begin
        if (!running || index >= accepted[s]) begin
          report_error($sformatf("res%0d presented a result with no accepted descriptor left (%0d results, %0d accepted)",
                                 s, index, accepted[s]));
        end else begin
          present_at[s].push_back(cycle);
          if (cycle < accept_at[s][index] + LATENCY)
            report_error($sformatf("res%0d presented result %0d in cycle %0d, accepted in %0d: earlier than stage %0d",
                                   s, index, cycle, accept_at[s][index], LATENCY));
          else if (last_transfer[s] < accept_at[s][index] + LATENCY && cycle != accept_at[s][index] + LATENCY)
            report_error($sformatf("res%0d presented result %0d in cycle %0d, accepted in %0d with forwarding idle: latency must be %0d",
                                   s, index, cycle, accept_at[s][index], LATENCY));
        end
      end
      if (res_ready[s] && running && index < accepted[s]) begin
        if (res_desc[s] != accepted_data[s][index])
          report_error($sformatf("res%0d_desc of result %0d is %h, accepted descriptor was %h",
                                 s, index, res_desc[s], accepted_data[s][index]));
        if (episode_mode == MODE_STREAM && !result_matches(s, index, res_result[s]))
          report_error($sformatf("res%0d_result of descriptor %0d is %h, expected %h%s", s, index, res_result[s],
                                 res_old[s][index], res_old[s][index] == res_new[s][index] ? "" :
                                 $sformatf(" or %h", res_new[s][index])));
        if (episode_mode == MODE_PROBE && res_result[s] != probe_result[s][index])
          report_error($sformatf("%s: res%0d_result of lookup %0d is %h, expected %h from the rows read back",
                                 probe_where, s, index, res_result[s], probe_result[s][index]));
        if (episode_mode == MODE_METER)
          meter_result(s, index, res_result[s]);
        if (res_result[s][2:1] == 2'd2)
          punts_owed[s]++;
        transfer_at[s].push_back(cycle);
        last_transfer[s] = cycle;
        results[s]++;
      end
    end else if (res_was_valid[s] && !res_was_taken[s] && !core_in_reset) begin
      report_error($sformatf("res%0d_valid fell before the result was taken", s));
    end
    res_was_valid[s] = res_valid[s];
    res_was_taken[s] = res_valid[s] && res_ready[s];
    res_held_desc[s] = res_desc[s];
    res_held_result[s] = res_result[s];
  endfunction

  function automatic void take_punt(logic [127:0] record);
    int s = int'(record[39:38]);
    int sequence_number = int'(record[111:96]);
    int found = -1;
    if (!running) begin
      report_error($sformatf("punt record %h outside the descriptor phase", record));
      return;
    end
    if (storm ? sequence_number >= punts_owed[s] : punts_seen[s] >= punts_owed[s]) begin
      report_error($sformatf("punt record %h of slice %0d came before its result was taken", record, s));
      return;
    end
    if (sequence_number <= punt_last_sequence[s])
      report_error($sformatf("punt record %h of slice %0d out of sequence order", record, s));
    punt_last_sequence[s] = sequence_number;
    if (episode_mode == MODE_STREAM && !storm) begin
      if (punts_seen[s] >= punt_record[s].size())
        report_error($sformatf("punt record %h of slice %0d is more than punt.txt lists", record, s));
      else if (record != punt_record[s][punts_seen[s]])
        report_error($sformatf("punt record of slice %0d number %0d is %h, expected %h",
                               s, punts_seen[s], record, punt_record[s][punts_seen[s]]));
    end else if (episode_mode == MODE_STREAM) begin
      for (int i = punt_scan[s]; i < punt_record[s].size() && found < 0; i++)
        if (int'(punt_record[s][i][111:96]) == sequence_number)
          found = i;
      if (found < 0)
        report_error($sformatf("punt record %h of slice %0d has no expected record with sequence %0d",
                               record, s, sequence_number));
      else if (record != punt_record[s][found])
        report_error($sformatf("punt record of slice %0d sequence %0d is %h, expected %h",
                               s, sequence_number, record, punt_record[s][found]));
      if (found >= 0)
        punt_scan[s] = found + 1;
    end
    punts_seen[s]++;
  endfunction

  // a timed operation finds desc_ready low in its slot, or in the refresh bubble that it yields to
  function automatic void watch_slots();
    if (!running)
      return;
    if (calibrating && calibrated_at < 0 && request_cycle >= 0 && cycle > request_cycle && desc_ready != '1) begin
      calibrated_at = cycle;
      if ((desc_ready & mask_written) != '0)
        report_error($sformatf("calibration: desc_ready is %b in the slot of an operation for slices %b", desc_ready, mask_written));
    end
    while (slot_due.size() > 0 && slot_due[0] <= cycle) begin
      if (slot_due[0] == cycle && (desc_ready & slot_slices[0]) != '0)
        report_error($sformatf("desc_ready is %b in cycle %0d, the slot of a timed table operation for slices %b",
                               desc_ready, cycle, slot_slices[0]));
      void'(slot_due.pop_front());
      void'(slot_slices.pop_front());
    end
  endfunction

  function automatic void watch_punts();
    bit fresh = !punt_was_valid || punt_was_taken;
    if (punt_valid) begin
      punt_quiet = 0;
      if (!fresh && punt_data != punt_held)
        report_error("punt_data changed while valid and not ready");
      if (punt_ready)
        take_punt(punt_data);
    end else begin
      punt_quiet++;
      if (punt_was_valid && !punt_was_taken && !core_in_reset)
        report_error("punt_valid fell before the record was taken");
    end
    punt_was_valid = punt_valid;
    punt_was_taken = punt_valid && punt_ready;
    punt_held = punt_data;
  endfunction

  function automatic void check_closed_ports();
    string when;
    if (!ports_closed())
      return;
    when = core_in_reset ? $sformatf("while rst_n is low, %0d cycles after it fell", core_edges)
                         : $sformatf("before clk edge %0d after rst_n rose, the ports open at edge %0d", release_edges, REOPEN_EDGES);
    if (desc_ready != '0)
      report_error($sformatf("desc_ready is %b %s", desc_ready, when));
    if (res_valid != '0)
      report_error($sformatf("res_valid is %b %s", res_valid, when));
    if (punt_valid)
      report_error($sformatf("punt_valid is high %s", when));
  endfunction

  function automatic void update_completion();
    bit done = running && episode_mode != MODE_RANDOM;
    for (int s = 0; s < SLICES; s++) begin
      if (episode_mode == MODE_STREAM && results[s] < desc_word[s].size())
        done = 1'b0;
      if (episode_mode == MODE_STREAM && !storm && punts_seen[s] < punt_record[s].size())
        done = 1'b0;
    end
    if (episode_mode == MODE_STREAM && storm && (punt_quiet < PUNT_QUIET_CYCLES || cycle < stall_to))
      done = 1'b0;
    stream_complete = done;
  endfunction

  function automatic void drive_clk_inputs();
    bit offer;
    int percent;
    for (int s = 0; s < SLICES; s++) begin
      if ((running || waiting_start) && !(desc_valid[s] && !accepted_now[s])) begin
        offer = offers_left(s) && (waiting_start ? offer_from[s] == 0 : cycle + 1 >= offer_from[s]);
        desc_valid[s] <= offer;
        if (offer)
          desc_data[s] <= offered_word(s);
      end
    end
    percent = episode_mode == MODE_RANDOM ? 75 : res_ready_percent;
    for (int s = 0; s < SLICES; s++)
      res_ready[s] <= !hold_results[s] && traffic_draw(100) < percent;
    percent = episode_mode == MODE_RANDOM ? 75 : punt_ready_percent;
    if (running && cycle + 1 >= stall_from && cycle + 1 < stall_to)
      punt_ready <= 1'b0;
    else
      punt_ready <= traffic_draw(100) < percent;
  endfunction

  // reg_clk domain
  always @(posedge reg_clk) begin
    if (core_fall_seen) begin
      core_reg_edges++;
      if (!core_in_reset)
        core_release_reg_edges++;
    end
    if (reg_in_reset)
      reg_reset_edges++;
    else
      reg_release_edges++;
  end

  // rp_ack is checked at the falling edge, where it already holds the value of the next rising edge
  bit req_before = 1'b0;
  int ack_rises = 0;
  int stray_rises = 0;

  always @(negedge reg_clk) begin
    if (!finished)
      watch_register_port();
  end

  function automatic void watch_register_port();
    int core_edge = core_reg_edges + 1;
    int core_release_edge = core_in_reset ? 0 : core_release_reg_edges + 1;
    int port_edge = reg_reset_edges + 1;
    int port_release_edge = reg_in_reset ? 0 : reg_release_edges + 1;
    bit core_window = core_fall_seen && (core_in_reset || core_release_edge <= ACK_RELEASE_EDGES);
    bit port_window = reg_in_reset || port_release_edge <= ACK_RELEASE_EDGES;
    bit core_forbidden = core_window && core_edge > ACK_GRACE_EDGES;
    bit port_forbidden = port_window && port_edge > port_clear_edges;
    bit quiet = !port_window && !core_window;
    if (rp_ack && core_forbidden)
      report_error($sformatf("rp_ack is high at reg_clk edge %0d after rst_n fell", core_edge));
    if (rp_ack && port_forbidden)
      report_error($sformatf("rp_ack is high at reg_clk edge %0d after reg_rst_n fell", port_edge));
    if (quiet && rp_ack && !ack_before && !req_before)
      report_error("rp_ack rose with rp_req low");
    if (quiet && !rp_ack && ack_before && req_before && rp_req)
      report_error("rp_ack fell while rp_req was still high");
    if (rp_ack && !ack_before) begin
      ack_rises++;
      if (!req_before)
        stray_rises++;
    end
    ack_before = rp_ack;
    req_before = rp_req;
  endfunction

  // register host
  task automatic acquire_port();
    while (port_busy)
      @(posedge reg_clk);
    port_busy = 1'b1;
  endtask

  task automatic release_port();
    port_busy = 1'b0;
  endtask

  // the host acts just after each reg_clk edge, so no reg_clk flop samples its inputs as they change
  task automatic reg_edge();
    @(posedge reg_clk);
    #(SETTLE);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome, input bit at_once = 1'b0);
    int falls;
    int waited = 0;
    rdata = '0;
    while (!reg_rst_n)
      reg_edge();
    falls = core_fall_count;
    rp_addr = addr;
    rp_write = write;
    rp_wdata = wdata;
    // at_once raises rp_req in the caller's time step, which the callers place on a reset release, clear of every edge
    if (!at_once)
      reg_edge();
    rp_req = 1'b1;
    request_cycle = cycle;
    forever begin
      reg_edge();
      if (!reg_rst_n && !host_holds) begin
        rp_req = 1'b0;
        outcome = ACCESS_ABORTED;
        return;
      end
      if (rp_ack)
        break;
      if (++waited > REG_TIMEOUT) begin
        report_error($sformatf("no rp_ack for %s of %h within %0d reg_clk cycles", write ? "write" : "read", addr, REG_TIMEOUT));
        rp_req = 1'b0;
        outcome = ACCESS_TIMEOUT;
        finish_run();
        return;
      end
    end
    rdata = rp_rdata;
    outcome = falls == core_fall_count ? ACCESS_DONE : core_in_reset ? ACCESS_EARLY : ACCESS_REPEATED;
    rp_req = 1'b0;
    waited = 0;
    forever begin
      reg_edge();
      if (!reg_rst_n && !host_holds) begin
        outcome = ACCESS_ABORTED;
        return;
      end
      if (!rp_ack)
        break;
      if (++waited > REG_TIMEOUT) begin
        report_error($sformatf("rp_ack stayed high for %0d reg_clk cycles after rp_req fell", REG_TIMEOUT));
        finish_run();
        return;
      end
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, string where);
    logic [31:0] unused;
    int outcome;
    reg_access(1'b1, addr, data, unused, outcome);
    if (outcome != ACCESS_DONE)
      report_error($sformatf("%s: write of %h to %h did not complete normally", where, data, addr));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input string where);
    int outcome;
    reg_access(1'b0, addr, '0, data, outcome);
    if (outcome != ACCESS_DONE)
      report_error($sformatf("%s: read of %h did not complete normally", where, addr));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string where);
    logic [31:0] data;
    int outcome;
    reg_access(1'b0, addr, '0, data, outcome);
    if (outcome != ACCESS_DONE)
      report_error($sformatf("%s: read of %h did not complete normally", where, addr));
    else if ((data & mask) != (expected & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", where, addr, data, expected, mask));
  endtask

  // the command is started so that its operation reaches the input stage in cycle slot. This needs reg_clk at the
  // clk period, so that every reg_clk edge follows a clk edge at the same distance and the latency stays fixed
  task automatic prepare_slot(int slot, string where);
    int raise = slot - slot_latency;
    if (slot_latency < 0) begin
      report_error($sformatf("%s: SLOT %0d before CALIBRATE has measured the latency", where, slot));
      return;
    end
    if (reg_half != clk_half) begin
      report_error($sformatf("%s: SLOT needs reg_clk_ps equal to the clk period", where));
      return;
    end
    while (!finished && running && cycle < raise - 1)
      @(posedge reg_clk);
    if (cycle != raise - 1)
      report_error($sformatf("%s: the command for slot %0d had to raise rp_req in cycle %0d, the program got there in cycle %0d",
                             where, slot, raise, cycle + 1));
    slot_due.push_back(slot);
    slot_slices.push_back(mask_written);
    timed_commands++;
  endtask

  function automatic void check_slot_request(int slot, string where);
    if (request_cycle != slot - slot_latency)
      report_error($sformatf("%s: rp_req rose in cycle %0d for slot %0d, expected cycle %0d", where, request_cycle, slot,
                             slot - slot_latency));
  endfunction

  function automatic void start_calibration();
    calibrating = 1'b1;
    calibrated_at = -1;
    request_cycle = -1;
  endfunction

  function automatic void finish_calibration(string where);
    calibrating = 1'b0;
    if (calibrated_at < 0 || calibrated_at - request_cycle > SLOT_LATENCY_LIMIT) begin
      report_error($sformatf("%s: CALIBRATE saw no table operation slot after rp_req rose in cycle %0d", where, request_cycle));
      return;
    end
    slot_latency = calibrated_at - request_cycle;
    $display("calibration: a table operation takes the input slot %0d cycles after rp_req rises (cycle %0d)",
             slot_latency, calibrated_at);
  endfunction

  task automatic run_program(int which, int generation);
    string name = which == PROGRAM_SETUP ? "setup.txt" : which == PROGRAM_PHASE ? "phase.txt" : "final.txt";
    string where;
    reg_op_t op;
    int from;
    longint expected;
    int slot_target = -1;
    bit calibrate_next = 1'b0;
    bit command;
    for (int i = 0; i < program_ops[which].size(); i++) begin
      op = program_ops[which][i];
      where = $sformatf("%s line %0d", name, op.line);
      if (which == PROGRAM_PHASE && generation != episode)
        return;
      case (int'(op.kind))
        OP_WAIT: begin
          while (!finished && generation == episode && cycle < int'(op.number))
            @(posedge reg_clk);
        end
        OP_MARK: begin
          mark_request[op.number] = 1'b1;
        end
        OP_SLOT: begin
          slot_target = int'(op.number);
        end
        OP_CALIBRATE: begin
          calibrate_next = 1'b1;
        end
        default: begin
          acquire_port();
          if (which == PROGRAM_PHASE && generation != episode) begin
            release_port();
            return;
          end
          command = op.kind == OP_WRITE && op.addr == ADDR_CMD;
          if (command && slot_target >= 0)
            prepare_slot(slot_target, where);
          if (command && calibrate_next)
            start_calibration();
          from = cycle;
          if (op.kind == OP_WRITE)
            reg_write(op.addr, op.data, where);
          else if (op.kind == OP_READ)
            reg_check(op.addr, op.data, op.mask, where);
          else begin
            expected = longint'(op.data) - longint'(mark_count[op.number]) * longint'(op.step);
            reg_check(op.addr, 32'(expected), op.mask, where);
          end
          if (op.kind == OP_WRITE && op.addr == ADDR_CMD && running) begin
            table_from.push_back(from);
            table_to.push_back(cycle);
          end
          if (op.kind == OP_WRITE && op.addr == ADDR_MASK)
            mask_written = op.data[SLICES-1:0];
          if (command && slot_target >= 0)
            check_slot_request(slot_target, where);
          if (command && calibrate_next)
            finish_calibration(where);
          if (command) begin
            slot_target = -1;
            calibrate_next = 1'b0;
          end
          release_port();
        end
      endcase
    end
  endtask

  task automatic start_phase_program();
    fork
      begin
        int generation = episode;
        phase_done = 1'b0;
        run_program(PROGRAM_PHASE, generation);
        if (generation == episode)
          phase_done = 1'b1;
      end
    join_none
  endtask

  task automatic wait_descriptor_phase();
    wait (running || finished);
    start_phase_program();
  endtask

  task automatic wait_stream_end();
    wait ((stream_complete && phase_done) || finished);
  endtask

  task automatic wait_clk(int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic int longest_slice();
    int best = 0;
    for (int s = 1; s < SLICES; s++)
      if (desc_word[s].size() > desc_word[best].size())
        best = s;
    return best;
  endfunction

  task automatic wait_progress(int s, int count);
    while (!finished && running && accepted[s] < count)
      @(posedge clk);
  endtask

  // closing checks
  function automatic bit refresh_cycle(int c);
    return (c + COUNTER_AT_START) % REFRESH_PERIOD == 0;
  endfunction

  function automatic bit policed(int s, int index);
    return res_old[s][index][27] && res_new[s][index][27];
  endfunction

  function automatic bit table_overlap(int from, int to);
    for (int i = 0; i < table_from.size(); i++)
      if (table_from[i] <= to && table_to[i] >= from)
        return 1'b1;
    return 1'b0;
  endfunction

  // a request raised while a policed lookup holds stage 5 stays pending, so from 256 cycles after the first such
  // request in the stretch every request meets a pending one and must take its cycle for a bubble
  function automatic int check_bubbles(int s, int first, int last, int window_from, int window_to, bit need_every);
    int checked = 0;
    int span_from = accept_at[s][first];
    int span_to = accept_at[s][last];
    int request = -1;
    int k = first;
    for (int c = span_from + 5; c <= span_to && request < 0; c++)
      if (refresh_cycle(c))
        request = c;
    for (int c = span_from + 1; c <= span_to; c++) begin
      bit low;
      while (accept_at[s][k] < c)
        k++;
      low = accept_at[s][k] != c;
      if (c < window_from || c >= window_to)
        continue;
      if (low && !refresh_cycle(c))
        report_error($sformatf("slice %0d: desc_ready low in cycle %0d of a policed stream, not a refresh request cycle", s, c));
      if (need_every && request >= 0 && refresh_cycle(c) && c >= request + REFRESH_PERIOD) begin
        checked++;
        if (!low)
          report_error($sformatf("slice %0d: no refresh bubble in cycle %0d, a refresh has been pending since cycle %0d",
                                 s, c, c - REFRESH_PERIOD));
      end
    end
    return checked;
  endfunction

  // a stretch is a run of lookups, each offered in the cycle after the one before it was accepted
  function automatic int check_full_rate(int window_from, int window_to, bit need_every, output int covered);
    int checked = 0;
    int first;
    covered = 0;
    for (int s = 0; s < SLICES; s++) begin
      first = 0;
      for (int i = 1; i <= accept_at[s].size(); i++) begin
        bit joins = i < accept_at[s].size() && desc_gap[s][i] == 1
                    && (!need_every || (policed(s, i) && policed(s, first)))
                    && !table_overlap(accept_at[s][i - 1], accept_at[s][i]);
        if (!joins) begin
          if (i - 1 > first) begin
            checked += check_bubbles(s, first, i - 1, window_from, window_to, need_every);
            covered += overlap_length(accept_at[s][first], accept_at[s][i - 1], window_from, window_to);
          end
          first = i;
        end
      end
    end
    return checked;
  endfunction

  function automatic int overlap_length(int from, int to, int window_from, int window_to);
    int low = from > window_from ? from : window_from;
    int high = to < window_to ? to : window_to;
    return high > low ? high - low : 0;
  endfunction

  task automatic check_refresh();
    int covered;
    int checked;
    if (res_ready_percent != 100) begin
      report_error("the refresh check needs res_ready 100 in run.txt");
      return;
    end
    checked = check_full_rate(0, max_cycles, 1'b1, covered);
    $display("refresh: %0d refresh request cycles checked over %0d cycles of policed streams", checked, covered);
    if (checked == 0)
      report_error("no policed stream in the refresh case is long enough to show a refresh bubble");
  endtask

  task automatic check_storm_rate();
    int covered;
    if (stall_from < 0 || stall_to <= stall_from || res_ready_percent != 100) begin
      report_error("the storm check needs punt_stall and res_ready 100 in run.txt");
      return;
    end
    for (int s = 0; s < SLICES; s++)
      $display("storm: slice %0d delivered %0d of %0d punt records", s, punts_seen[s], punt_record[s].size());
    void'(check_full_rate(stall_from, stall_to, 1'b0, covered));
    $display("storm: %0d cycles of back-to-back lookups inside the punt stall", covered);
    if (covered < (stall_to - stall_from) / 2)
      report_error("the storm case offers too few back-to-back lookups during the punt stall to show the rate");
  endtask

  task automatic report_figures();
    int rate = -1;
    int latency = 0;
    int count;
    if (measure_from < 0 || measure_to <= measure_from) begin
      report_error("the workload case has no measure window");
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      count = 0;
      foreach (transfer_at[s][i])
        if (transfer_at[s][i] >= measure_from && transfer_at[s][i] < measure_to)
          count++;
      count = count * 1000 / (measure_to - measure_from);
      if (rate < 0 || count < rate)
        rate = count;
      for (int i = 0; i < accept_at[s].size() && i < present_at[s].size(); i++)
        if (accept_at[s][i] >= measure_from && accept_at[s][i] < measure_to && present_at[s][i] - accept_at[s][i] > latency)
          latency = present_at[s][i] - accept_at[s][i];
    end
    $display("FIGURE lookups_per_kcycle %0d", rate);
    $display("FIGURE latency_max_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      report_error($sformatf("worst latency %0d cycles is over %0d", latency, LATENCY_LIMIT));
    if (rate < RATE_LIMIT)
      report_error($sformatf("%0d lookups per 1000 cycles is under %0d", rate, RATE_LIMIT));
  endtask

  task automatic check_drop_counters();
    acquire_port();
    for (int s = 0; s < SLICES; s++)
      reg_check(ADDR_DROP0 + 16'(s), 32'(punt_record[s].size() - punts_seen[s]), '1, $sformatf("DROP%0d", s));
    release_port();
  endtask

  task automatic finish_stream();
    wait_stream_end();
    run_program(PROGRAM_FINAL, -1);
    check_drop_counters();
    for (int s = 0; s < SLICES; s++) begin
      if (results[s] != desc_word[s].size())
        report_error($sformatf("slice %0d delivered %0d of %0d results", s, results[s], desc_word[s].size()));
      if (!storm && punts_seen[s] != punt_record[s].size())
        report_error($sformatf("slice %0d delivered %0d of %0d punt records", s, punts_seen[s], punt_record[s].size()));
    end
    if (test_name == "workload")
      report_figures();
    if (test_name == "refresh" || test_name == "wrap")
      check_refresh();
    if (timed_commands > 0)
      $display("slots: %0d table commands timed to their input slots", timed_commands);
    if (test_name == "storm")
      check_storm_rate();
  endtask

  task automatic core_reset(int next_mode);
    pulse_resets(scenario_draw(1000) / 100.0, 1'b1, 1'b0, next_mode);
  endtask

  // random point in one of count equal parts of a reg_clk cycle, clear of both ends
  function automatic real random_offset(int index, int count);
    int part = int'(reg_period * 1000) / count;
    return whole_ps((index * part + 100 + scenario_draw(part - 200)) / 1000.0);
  endfunction

  // register transfers crossed by a core reset
  int crossing_outcomes [3] = '{0, 0, 0};

  task automatic read_across_reset(logic [15:0] addr, logic [31:0] earlier, logic [31:0] later, int delay_edges,
                                   real offset, int next_mode, string where);
    logic [31:0] data;
    int outcome;
    fork
      reg_access(1'b0, addr, '0, data, outcome);
      begin
        wait (rp_req);
        repeat (delay_edges)
          @(posedge reg_clk);
        pulse_resets(offset, 1'b1, 1'b0, next_mode);
      end
    join
    if (outcome <= ACCESS_REPEATED)
      crossing_outcomes[outcome]++;
    if (outcome == ACCESS_REPEATED && data != later)
      report_error($sformatf("%s: read performed again after the core reset gave %h, expected %h", where, data, later));
    else if ((outcome == ACCESS_DONE || outcome == ACCESS_EARLY) && data != earlier)
      report_error($sformatf("%s: read acknowledged around the core reset gave %h, expected the earlier value %h",
                             where, data, earlier));
    else if (outcome > ACCESS_REPEATED)
      report_error($sformatf("%s: read across the core reset did not complete", where));
  endtask

  task automatic write_across_reset(logic [15:0] addr, logic [31:0] value, int delay_edges, real offset, string where);
    logic [31:0] unused;
    int outcome;
    fork
      reg_access(1'b1, addr, value, unused, outcome);
      begin
        wait (rp_req);
        repeat (delay_edges)
          @(posedge reg_clk);
        pulse_resets(offset, 1'b1, 1'b0, MODE_IDLE);
      end
    join
    if (outcome <= ACCESS_REPEATED)
      crossing_outcomes[outcome]++;
    if (outcome > ACCESS_REPEATED) begin
      report_error($sformatf("%s: write across the core reset did not complete", where));
      return;
    end
    wait (running || finished);
    reg_check(addr, outcome == ACCESS_REPEATED ? value : 32'h0, '1, $sformatf("%s, read back", where));
  endtask

  task automatic transfer_length(bit write, logic [15:0] addr, logic [31:0] data, output int edges);
    logic [31:0] unused;
    int outcome;
    realtime start;
    fork
      reg_access(write, addr, data, unused, outcome);
      begin
        wait (rp_req);
        start = $realtime;
        wait (!rp_req);
        wait (!rp_ack);
        edges = int'(($realtime - start) / reg_period) + 1;
      end
    join
  endtask

  // random traffic and register activity
  bit random_registers = 1'b0;
  bit random_registers_done = 1'b1;

  task automatic random_register_activity();
    logic [15:0] addr;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int outcome;
    int written;
    int falls;
    random_registers_done = 1'b0;
    while (random_registers && !finished) begin
      acquire_port();
      case (scenario_draw(3))
        0: begin
          addr = ADDR_ID;
          reg_access(1'b0, addr, '0, data, outcome);
          if (outcome <= ACCESS_REPEATED && data != ID_VALUE)
            report_error($sformatf("ID reads %h during random activity", data));
        end
        default: begin
          case (scenario_draw(3))
            0: begin addr = ADDR_ADDR; mask = 32'h0007_01FF; end
            1: begin addr = ADDR_MASK; mask = 32'h0000_000F; end
            default: begin addr = ADDR_ROW0 + 16'(scenario_draw(4)); mask = '1; end
          endcase
          value = next_random(scenario_state) & mask;
          falls = core_fall_count;
          reg_access(1'b1, addr, value, data, written);
          reg_access(1'b0, addr, '0, data, outcome);
          if (written == ACCESS_DONE && outcome == ACCESS_DONE && falls == core_fall_count && (data & mask) != value)
            report_error($sformatf("register %h reads %h after writing %h", addr, data & mask, value));
          else if (written <= ACCESS_REPEATED && outcome <= ACCESS_REPEATED && (data & mask) != value && (data & mask) != 0)
            report_error($sformatf("register %h reads %h around a core reset, expected %h or 0", addr, data & mask, value));
        end
      endcase
      release_port();
      repeat (scenario_draw(6))
        @(posedge reg_clk);
    end
    random_registers_done = 1'b1;
  endtask

  task automatic stop_random_offers();
    random_offers = 1'b0;
    while (!finished && (desc_valid != '0 || results[0] < accepted[0] || results[1] < accepted[1]
                         || results[2] < accepted[2] || results[3] < accepted[3]))
      @(posedge clk);
    wait_clk(PUNT_QUIET_CYCLES);
  endtask

  task automatic read_id_after_release(string where);
    logic [31:0] data;
    int outcome;
    acquire_port();
    reg_access(1'b0, ADDR_ID, '0, data, outcome);
    release_port();
    if (outcome != ACCESS_DONE || data != ID_VALUE)
      report_error($sformatf("%s: ID read started in the first reg_clk cycle gave %h", where, data));
  endtask

  task automatic check_first_cycle(string where);
    if (running && !cycle_zero_accept)
      report_error($sformatf("%s: no descriptor was accepted in the first ready cycle", where));
  endtask

  // run scenarios
  task automatic run_reset_mid();
    int s = longest_slice();
    logic [31:0] value = next_random(scenario_state) | 32'h1;

    core_reset(MODE_STREAM);
    wait_descriptor_phase();
    wait_progress(s, desc_word[s].size() / 2);

    // core reset alone, mid traffic and mid read
    acquire_port();
    reg_write(ADDR_ROW0, value, "reset_mid ROW0");
    read_across_reset(ADDR_ROW0, value, 32'h0, scenario_draw(4), random_offset(0, 1), MODE_STREAM, "reset_mid ROW0");
    reg_check(ADDR_ID, ID_VALUE, '1, "reset_mid ID after the core reset");
    release_port();
    wait_descriptor_phase();
    check_first_cycle("reset_mid core reset");

    // register port reset alone, mid traffic and mid read
    wait_progress(s, desc_word[s].size() / 2);
    acquire_port();
    fork
      begin
        logic [31:0] data;
        int outcome;
        reg_access(1'b0, ADDR_ID, '0, data, outcome);
        if (outcome != ACCESS_ABORTED && data != ID_VALUE)
          report_error($sformatf("reset_mid: ID read around the register port reset gave %h", data));
      end
      begin
        wait (rp_req);
        repeat (scenario_draw(3))
          @(posedge reg_clk);
        pulse_resets(random_offset(0, 1), 1'b0, 1'b1, MODE_STREAM);
      end
    join
    release_port();
    read_id_after_release("reset_mid register port reset");
    finish_stream();
  endtask

  task automatic random_state_then(bit core, bit port, string where);
    core_reset(MODE_RANDOM);
    wait (running || finished);
    random_registers = 1'b1;
    fork
      random_register_activity();
    join_none
    wait_clk(100 + scenario_draw(800));

    // the register activity stops after the transfer that the reset meets
    random_registers = 1'b0;
    pulse_resets(scenario_draw(int'(clk_period * 1000)) / 1000.0, core, port, MODE_STREAM);
    if (port)
      read_id_after_release(where);
    wait (random_registers_done || finished);
    if (!port)
      reg_check(ADDR_ID, ID_VALUE, '1, where);

    if (!core) begin
      stop_random_offers();
      core_reset(MODE_STREAM);
    end
    wait_descriptor_phase();
    check_first_cycle(where);
    wait_stream_end();
  endtask

  task automatic run_reset_min();
    int length;
    logic [31:0] value;
    string where;

    random_state_then(1'b1, 1'b0, "reset_min core reset");
    random_state_then(1'b0, 1'b1, "reset_min register port reset");
    random_state_then(1'b1, 1'b1, "reset_min both resets");

    // core reset in every quarter of every reg_clk cycle of a read
    core_reset(MODE_IDLE);
    wait (running || finished);
    acquire_port();
    transfer_length(1'b0, ADDR_ROW0, 32'h0, length);
    for (int k = 0; k < 4 * (length + 1) && !finished; k++) begin
      value = next_random(scenario_state) | 32'h1;
      where = $sformatf("reset_min read, reset in reg_clk cycle %0d quarter %0d", k / 4, k % 4);
      reg_write(ADDR_ROW0, value, where);
      read_across_reset(ADDR_ROW0, value, 32'h0, k / 4, random_offset(k % 4, 4), MODE_IDLE, where);
      wait (running || finished);
      reg_check(ADDR_ROW0, 32'h0, '1, {where, ", read back"});
      reg_check(ADDR_ID, ID_VALUE, '1, {where, ", ID"});
    end
    $display("reset_min read sweep: %0d resets, %0d reads acknowledged before, %0d early, %0d performed again",
             4 * (length + 1), crossing_outcomes[ACCESS_DONE], crossing_outcomes[ACCESS_EARLY], crossing_outcomes[ACCESS_REPEATED]);

    // and of a write
    crossing_outcomes = '{0, 0, 0};
    transfer_length(1'b1, ADDR_ROW0, 32'h0, length);
    for (int k = 0; k < 4 * (length + 1) && !finished; k++) begin
      value = next_random(scenario_state) | 32'h1;
      where = $sformatf("reset_min write, reset in reg_clk cycle %0d quarter %0d", k / 4, k % 4);
      write_across_reset(ADDR_ROW0, value, k / 4, random_offset(k % 4, 4), where);
    end
    $display("reset_min write sweep: %0d resets, %0d writes acknowledged before, %0d early, %0d performed again",
             4 * (length + 1), crossing_outcomes[ACCESS_DONE], crossing_outcomes[ACCESS_EARLY], crossing_outcomes[ACCESS_REPEATED]);
    release_port();

    core_reset(MODE_STREAM);
    wait_descriptor_phase();
    finish_stream();
  endtask

  task automatic trigger_reset(int kind);
    int s = longest_slice();
    int limit = 0;
    int offset;
    bit hit = 1'b0;
    case (kind)
      TRIGGER_INIT: begin
        wait_clk(4 + scenario_draw(40));
        hit = waiting_start && desc_valid != '0;
      end
      TRIGGER_HELD: begin
        wait_clk(4 + scenario_draw(40));
        hold_results[s] = 1'b1;
        due_checked[s] = 1'b0;
        while (!hit && limit < 400 && running) begin
          limit++;
          @(posedge clk);
          #(SETTLE);
          hit = desc_valid[s] && !desc_ready[s];
        end
      end
      TRIGGER_ACCEPT: begin
        wait_clk(4 + scenario_draw(200));
        while (!hit && limit < 400 && running) begin
          limit++;
          @(posedge clk);
          #(SETTLE);
          hit = (desc_valid & desc_ready) != '0;
        end
      end
      TRIGGER_AFTER: begin
        wait_clk(4 + scenario_draw(200));
        while (!hit && limit < 400 && running) begin
          limit++;
          @(posedge clk);
          #(SETTLE);
          hit = accepted_now[0] || accepted_now[1] || accepted_now[2] || accepted_now[3];
        end
      end
      default: begin
        wait_clk(4 + scenario_draw(300));
        hit = running;
      end
    endcase
    if (!hit) begin
      report_error($sformatf("reset_desc: the transfer phase for trigger %0d was not reached", kind));
      return;
    end
    offset = kind == TRIGGER_AFTER ? 2 + scenario_draw(int'(clk_period * 250))
                                   : 2 + scenario_draw(int'(clk_period * 1000) - 10);
    pulse_resets(offset / 1000.0, 1'b1, 1'b0, MODE_STREAM);
  endtask

  task automatic run_reset_desc();
    int kinds [$] = '{TRIGGER_ACCEPT, TRIGGER_HELD, TRIGGER_AFTER, TRIGGER_RANDOM, TRIGGER_INIT,
                      TRIGGER_ACCEPT, TRIGGER_AFTER, TRIGGER_RANDOM};

    core_reset(MODE_STREAM);
    foreach (kinds[i]) begin
      if (kinds[i] != TRIGGER_INIT) begin
        wait_descriptor_phase();
        check_first_cycle("reset_desc");
      end
      trigger_reset(kinds[i]);
      if (finished)
        return;
    end
    wait_descriptor_phase();
    check_first_cycle("reset_desc");
    finish_stream();
  endtask

  // table commands across a core reset
  logic [11:0] circuit_vid [2][3];
  logic [7:0] circuit_index [2];
  logic [127:0] old_row [2];
  logic [127:0] new_row [2];
  logic [127:0] row_now [2][SLICES];
  int repeated_kept [3] = '{0, 0, 0};

  function automatic logic [7:0] bucket_hash(logic [7:0] poly, logic [31:0] word);
    logic [7:0] c = '0;
    for (int i = 31; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ word[i]) ? poly : 8'h00);
    return c;
  endfunction

  function automatic logic [29:0] circuit_key(logic [11:0] vid);
    return {CIRCUIT_PORT, vid, 12'h000};
  endfunction

  function automatic logic [127:0] circuit_descriptor(logic [11:0] vid);
    logic [127:0] word = '0;
    word[5:0] = CIRCUIT_PORT;
    word[6] = 1'b1;
    word[29:16] = 14'd64;
    word[43:32] = vid;
    return word;
  endfunction

  function automatic logic [63:0] circuit_entry(logic [11:0] vid, logic [1:0] action, logic [12:0] service);
    logic [8:0] policer = 9'(scenario_draw(512));
    bit trust = scenario_draw(2) != 0;
    return {5'b0, trust, 1'b0, policer, service, action, circuit_key(vid), KEY_SINGLE, 1'b1};
  endfunction

  // police is never set, so every hit is green and the result follows from the entry alone
  function automatic logic [31:0] lookup_result(logic [127:0] row, logic [11:0] vid);
    logic [63:0] entry;
    for (int e = 0; e < 2; e++) begin
      entry = row[64 * e +: 64];
      if (entry[0] && entry[2:1] == KEY_SINGLE && entry[32:3] == circuit_key(vid))
        return {3'b000, entry[58:57], entry[56:48], 2'b00, entry[47:35], entry[34:33], 1'b1};
    end
    return MISS_RESULT;
  endfunction

  // entry 0 keeps its key and changes its result, entry 1 changes its key
  function automatic void choose_circuits();
    int vid = 0;
    logic [12:0] service;
    for (int t = 0; t < 2; t++) begin
      circuit_index[t] = 8'(scenario_draw(256));
      for (int k = 0; k < 3; k++) begin
        while (vid < 4096 && bucket_hash(t == 0 ? POLY_WAY0 : POLY_WAY1, {KEY_SINGLE, circuit_key(12'(vid))}) != circuit_index[t])
          vid++;
        if (vid >= 4096)
          report_error($sformatf("reset_cmd: no outer VLAN ID on port %0d hashes to row %0d of table %0d", CIRCUIT_PORT, circuit_index[t], t));
        circuit_vid[t][k] = 12'(vid);
        vid++;
      end

      service = 13'(scenario_draw(8192));
      old_row[t] = {circuit_entry(circuit_vid[t][1], 2'd1, 13'(scenario_draw(8192))),
                    circuit_entry(circuit_vid[t][0], 2'd0, service)};
      new_row[t] = {circuit_entry(circuit_vid[t][2], 2'd3, 13'(scenario_draw(8192))),
                    circuit_entry(circuit_vid[t][0], 2'd1, service ^ 13'(1 + scenario_draw(8191)))};
      $display("%s table %0d row %0d: old %h, new %h", test_name, t, circuit_index[t], old_row[t], new_row[t]);
    end
  endfunction

  function automatic logic [31:0] table_address(int t, int index);
    return (32'(t) << 16) | 32'(index);
  endfunction

  // bit 0 ADDR, bit 1 MASK, bits 2 to 5 ROW0 to ROW3
  task automatic write_row_registers(int t, logic [127:0] row, logic [5:0] which, string where);
    if (which[0])
      reg_write(ADDR_ADDR, table_address(t, circuit_index[t]), where);
    if (which[1])
      reg_write(ADDR_MASK, 32'hF, where);
    for (int w = 0; w < 4; w++)
      if (which[2 + w])
        reg_write(ADDR_ROW0 + 16'(w), row[32 * w +: 32], where);
  endtask

  task automatic restore_old_row(int t, string where);
    bit changed = 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (row_now[t][s] != old_row[t])
        changed = 1'b1;
    if (!changed)
      return;
    write_row_registers(t, old_row[t], 6'b111111, {where, ", old row"});
    reg_write(ADDR_CMD, CMD_WRITE, {where, ", old row"});
    for (int s = 0; s < SLICES; s++)
      row_now[t][s] = old_row[t];
  endtask

  task automatic read_back_rows(int t, string where);
    logic [31:0] data;
    reg_write(ADDR_ADDR, table_address(t, circuit_index[t]), where);
    for (int s = 0; s < SLICES; s++) begin
      reg_write(ADDR_MASK, 32'(1 << s), where);
      reg_write(ADDR_CMD, CMD_READ, where);
      for (int w = 0; w < 4; w++) begin
        reg_read(ADDR_RDATA0 + 16'(w), data, where);
        row_now[t][s][32 * w +: 32] = data;
      end
    end
  endtask

  function automatic void check_row(int t, int s, bit old_allowed, bit new_allowed, string where);
    logic [127:0] row = row_now[t][s];
    string allowed = "the old or the new row";
    if ((row == old_row[t] && old_allowed) || (row == new_row[t] && new_allowed))
      return;
    if (!new_allowed)
      allowed = "the old row";
    else if (!old_allowed)
      allowed = "the new row";
    report_error($sformatf("%s: slice %0d reads row %0d of table %0d as %h, expected %s", where, s, circuit_index[t], t, row, allowed));
  endfunction

  function automatic void check_status(logic [31:0] status, bit expected, string where);
    if (status[0] != expected)
      report_error($sformatf("%s: STATUS is %h, bit 0 must be %0d", where, status, expected));
  endfunction

  // lookups on every circuit of both rows, expected from the rows as last read back
  task automatic check_lookups(string where);
    for (int s = 0; s < SLICES; s++) begin
      probe_word[s].delete();
      probe_result[s].delete();
      for (int t = 0; t < 2; t++)
        for (int k = 0; k < 3; k++) begin
          probe_word[s].push_back(circuit_descriptor(circuit_vid[t][k]));
          probe_result[s].push_back(lookup_result(row_now[t][s], circuit_vid[t][k]));
        end
      next_index[s] = 0;
      offer_from[s] = 0;
    end
    wait_probes(where);
  endtask

  // lookups offered back to back on the circuits that the old rows hold. A miss would be punted, and so many punts
  // would overflow the punt queue. The counts start again, so every earlier lookup must have delivered its result.
  task automatic start_probe_stream(int count);
    int t;
    int k;
    for (int s = 0; s < SLICES; s++) begin
      probe_word[s].delete();
      probe_result[s].delete();
      for (int i = 0; i < count; i++) begin
        t = scenario_draw(2);
        k = scenario_draw(2);
        probe_word[s].push_back(circuit_descriptor(circuit_vid[t][k]));
        probe_result[s].push_back(lookup_result(row_now[t][s], circuit_vid[t][k]));
      end
      next_index[s] = 0;
      offer_from[s] = 0;
      accepted[s] = 0;
      results[s] = 0;
      accepted_data[s].delete();
      accept_at[s].delete();
    end
    episode_mode = MODE_PROBE;
  endtask

  task automatic wait_probes(string where);
    int waited = 0;
    bit done = 1'b0;
    probe_where = where;
    episode_mode = MODE_PROBE;

    while (!finished && !done) begin
      @(posedge clk);
      done = running;
      for (int s = 0; s < SLICES; s++)
        if (results[s] < probe_word[s].size() || punts_seen[s] < punts_owed[s])
          done = 1'b0;
      waited++;
      if (!done && waited > LOOKUP_TIMEOUT) begin
        report_error($sformatf("%s: the lookups did not complete within %0d cycles", where, LOOKUP_TIMEOUT));
        finish_run();
      end
    end
    episode_mode = MODE_IDLE;
  endtask

  task automatic command_across_reset(int t, int delay_edges, real offset, string where);
    logic [31:0] unused;
    logic [31:0] status;
    int outcome;
    int new_slices = 0;

    restore_old_row(t, where);
    write_row_registers(t, new_row[t], 6'b111111, where);
    fork
      reg_access(1'b1, ADDR_CMD, CMD_WRITE, unused, outcome);
      begin
        wait (rp_req);
        repeat (delay_edges)
          @(posedge reg_clk);
        pulse_resets(offset, 1'b1, 1'b0, MODE_IDLE);
      end
    join
    if (outcome > ACCESS_REPEATED) begin
      report_error($sformatf("%s: write command across the core reset did not complete", where));
      return;
    end
    crossing_outcomes[outcome]++;
    wait (running || finished);

    // the flag shows whether the command was performed again
    reg_read(ADDR_STATUS, status, where);
    check_status(status, outcome == ACCESS_REPEATED, where);
    reg_write(ADDR_STATUS, status, where);

    // a command acknowledged before or around the reset has been performed
    read_back_rows(t, where);
    for (int s = 0; s < SLICES; s++) begin
      check_row(t, s, outcome == ACCESS_REPEATED, 1'b1, where);
      if (row_now[t][s] == new_row[t])
        new_slices++;
    end
    if (outcome == ACCESS_REPEATED)
      repeated_kept[new_slices == 0 ? 0 : new_slices == SLICES ? 1 : 2]++;
    check_lookups(where);
  endtask

  task automatic reset_between_writes(int t, logic [5:0] first_writes, logic [5:0] second_writes, string where);
    logic [31:0] status;

    restore_old_row(t, where);
    write_row_registers(t, new_row[t], first_writes, where);
    core_reset(MODE_IDLE);
    wait (running || finished);
    write_row_registers(t, new_row[t], second_writes, where);
    reg_write(ADDR_CMD, CMD_WRITE, where);

    reg_read(ADDR_STATUS, status, where);
    check_status(status, 1'b1, where);
    reg_write(ADDR_STATUS, status, where);
    read_back_rows(t, where);
    for (int s = 0; s < SLICES; s++)
      check_row(t, s, 1'b1, 1'b0, where);
    check_lookups(where);
  endtask

  // rst_n falls in the given cycle after the operation's input slot, the cycle in which the selected slices show
  // descN_ready low. The slices meet the reset two cycles after their ports close, with the operation in stage 5 or
  // later, so a row write has already been made in stage 2 and no answer may reach RDATA after the reset.
  task automatic operation_across_reset(bit read, int after_slot);
    int t = after_slot % 2;
    logic [3:0] mask = read ? 4'(1 << (after_slot % SLICES)) : 4'hF;
    string where = $sformatf("reset_cmd table %0d %s, rst_n falling %0d cycles after the input slot", t,
                             read ? $sformatf("read from slice %0d", after_slot % SLICES) : "write", after_slot);
    logic [31:0] unused;
    logic [31:0] status;
    int outcome;
    int waited = 0;

    restore_old_row(t, where);
    if (read) begin
      reg_write(ADDR_ADDR, table_address(t, circuit_index[t]), where);
      reg_write(ADDR_MASK, 32'(mask), where);
    end else begin
      write_row_registers(t, new_row[t], 6'b111111, where);
    end
    fork
      reg_access(1'b1, ADDR_CMD, read ? CMD_READ : CMD_WRITE, unused, outcome);
      begin
        wait (rp_req);
        do begin
          @(posedge clk);
          #(SETTLE);
          waited++;
        end while ((desc_ready & mask) == mask && waited < SLOT_LATENCY_LIMIT);
        if ((desc_ready & mask) == mask)
          report_error($sformatf("%s: no input slot within %0d cycles of rp_req", where, SLOT_LATENCY_LIMIT));
        else if ((desc_ready & mask) != 4'h0)
          report_error($sformatf("%s: desc_ready is %b in the input slot, every selected slice must be low", where, desc_ready));
        pulse_resets(after_slot * clk_period + whole_ps((100 + scenario_draw(int'(clk_period * 1000) - 200)) / 1000.0),
                     1'b1, 1'b0, MODE_IDLE);
      end
    join
    if (outcome > ACCESS_REPEATED) begin
      report_error($sformatf("%s: command across the core reset did not complete", where));
      return;
    end
    crossing_outcomes[outcome]++;
    wait (running || finished);

    reg_read(ADDR_STATUS, status, where);
    check_status(status, outcome == ACCESS_REPEATED, where);
    reg_write(ADDR_STATUS, status, where);
    for (int w = 0; w < 4; w++)
      reg_check(ADDR_RDATA0 + 16'(w), 32'h0, '1, {where, ", read data"});

    read_back_rows(t, where);
    for (int s = 0; s < SLICES; s++)
      check_row(t, s, read, !read, where);
  endtask

  // empty tables, the circuits' port in single-tag mode and the old rows
  task automatic load_old_rows();
    reg_write(ADDR_MASK, 32'hF, {test_name, " clear"});
    reg_write(ADDR_CMD, CMD_CLEAR, {test_name, " clear"});
    reg_write(ADDR_ADDR, table_address(TABLE_PORT_MODE, CIRCUIT_PORT), {test_name, " port mode"});
    reg_write(ADDR_ROW0, 32'h1, {test_name, " port mode"});
    reg_write(ADDR_CMD, CMD_WRITE, {test_name, " port mode"});
    for (int t = 0; t < 2; t++) begin
      write_row_registers(t, old_row[t], 6'b111111, {test_name, " old rows"});
      reg_write(ADDR_CMD, CMD_WRITE, {test_name, " old rows"});
      read_back_rows(t, {test_name, " old rows"});
      for (int s = 0; s < SLICES; s++)
        check_row(t, s, 1'b1, 1'b0, {test_name, " old rows"});
    end
    reg_check(ADDR_STATUS, 32'h0, 32'h7, {test_name, " old rows"});
    check_lookups({test_name, " old rows"});
  endtask

  task automatic run_reset_cmd();
    string names [6] = '{"ADDR", "MASK", "ROW0", "ROW1", "ROW2", "ROW3"};
    int length;
    string where;

    // write command held over a core reset in every quarter of every reg_clk cycle, the two tables taking turns
    crossing_outcomes = '{0, 0, 0};
    write_row_registers(0, old_row[0], 6'b111111, "reset_cmd transfer length");
    transfer_length(1'b1, ADDR_CMD, CMD_WRITE, length);
    for (int k = 0; k < 4 * (length + 1) && !finished; k++) begin
      where = $sformatf("reset_cmd table %0d write, reset in reg_clk cycle %0d quarter %0d", k % 2, k / 4, k % 4);
      command_across_reset(k % 2, k / 4, random_offset(k % 4, 4), where);
    end
    $display("reset_cmd write sweep: %0d resets, %0d commands acknowledged before, %0d early, %0d performed again",
             4 * (length + 1), crossing_outcomes[ACCESS_DONE], crossing_outcomes[ACCESS_EARLY], crossing_outcomes[ACCESS_REPEATED]);
    $display("reset_cmd write sweep: after a repeated command the row was old in %0d, new in %0d, split between slices in %0d",
             repeated_kept[0], repeated_kept[1], repeated_kept[2]);

    // core reset between register writes, then the command
    for (int r = 0; r < 6 && !finished; r++)
      reset_between_writes(r % 2, 6'b111111, ~(6'b1 << r), $sformatf("reset_cmd %s written only before the core reset", names[r]));
    reset_between_writes(0, 6'b001111, 6'b110000, "reset_cmd core reset after ROW1, before ROW2");

    // core reset met by a write to every slice and by a read, in each cycle of their way through the slices
    crossing_outcomes = '{0, 0, 0};
    for (int k = 0; k < 2 * STAGE_SWEEP && !finished; k++)
      operation_across_reset(k >= STAGE_SWEEP, k % STAGE_SWEEP);
    $display("reset_cmd operation sweep: %0d resets, %0d commands acknowledged before, %0d early, %0d performed again",
             2 * STAGE_SWEEP, crossing_outcomes[ACCESS_DONE], crossing_outcomes[ACCESS_EARLY], crossing_outcomes[ACCESS_REPEATED]);
  endtask

  // access in the first cycle after a reset
  localparam int PROBE_STREAM = 300;

  // raised after the first reg_clk edge of a reset and dropped after the third, so the request lies wholly inside it
  task automatic offer_during_reset(logic [15:0] addr, logic [31:0] value);
    reg_edge();
    rp_addr = addr;
    rp_write = 1'b1;
    rp_wdata = value;
    rp_req = 1'b1;
    repeat (2)
      reg_edge();
    rp_req = 1'b0;
  endtask

  string access_names [2] = '{"read", "write"};

  task automatic first_access_after(bit core, bit port, int part, int parts, bit write, string where);
    logic [15:0] addresses [6] = '{ADDR_ADDR, ADDR_MASK, ADDR_ROW0, ADDR_ROW0 + 16'd1, ADDR_ROW0 + 16'd2,
                                   ADDR_ROW0 + 16'd3};
    logic [31:0] kept [6];
    logic [31:0] value = next_random(scenario_state) | 32'h1;
    logic [31:0] offered = next_random(scenario_state) | 32'h1;
    logic [31:0] data;
    int outcome;

    // known register contents, and read data other than ID
    write_row_registers(0, old_row[0], 6'b111111, where);
    reg_check(ADDR_ROW0, old_row[0][31:0], '1, where);
    kept = '{table_address(0, circuit_index[0]), 32'hF, old_row[0][31:0], old_row[0][63:32], old_row[0][95:64],
             old_row[0][127:96]};
    start_probe_stream(PROBE_STREAM);
    wait_clk(10 + scenario_draw(200));

    // the release falls in the given part of a reg_clk period, and the access is raised with it
    @(posedge reg_clk);
    fork
      pulse_resets(random_offset(part, parts), core, port, MODE_PROBE);
      begin
        wait (!rst_n || !reg_rst_n);
        offer_during_reset(ADDR_ROW0 + 16'd2, offered);
        wait (rst_n && reg_rst_n);
        reg_access(write, write ? ADDR_ROW0 + 16'd1 : ADDR_ID, value, data, outcome, 1'b1);
      end
    join
    if (outcome != ACCESS_DONE)
      report_error($sformatf("%s: the %s raised with the release did not complete", where, access_names[write]));
    else if (!write && data != ID_VALUE)
      report_error($sformatf("%s: the ID read raised with the release gave %h", where, data));

    // a core reset clears the register map, a register port reset alone keeps it
    for (int i = 0; i < 6; i++) begin
      if (addresses[i] == ADDR_ROW0 + 16'd1 && write)
        reg_check(addresses[i], value, '1, {where, ", written with the release"});
      else
        reg_check(addresses[i], core ? 32'h0 : kept[i], '1, {where, core ? ", cleared" : ", kept"});
    end
    reg_check(ADDR_STATUS, 32'h0, 32'h7, where);

    // the written flags survive a register port reset, so the command needs no register written again
    if (!core) begin
      if (write)
        reg_write(ADDR_ROW0 + 16'd1, old_row[0][63:32], where);
      reg_write(ADDR_CMD, CMD_WRITE, where);
      reg_check(ADDR_STATUS, 32'h0, 32'h7, {where, ", command after the reset"});
    end

    wait_probes(where);
    if (core)
      check_first_cycle(where);
  endtask

  task automatic run_reset_first();
    string names [3] = '{"core reset", "register port reset", "both resets"};
    int parts = int'($ceil(reg_period / clk_period));

    for (int kind = 0; kind < 3 && !finished; kind++)
      for (int part = 0; part < parts && !finished; part++)
        for (int write = 0; write < 2 && !finished; write++)
          first_access_after(kind != 1, kind != 0, part, parts, write != 0,
                             $sformatf("reset_first %s, release in part %0d of %0d of reg_clk, %s", names[kind], part,
                                       parts, access_names[write]));
  endtask

  // register transfers crossed by a reset in each clk cycle
  localparam int TRANSFER_READ = 0;
  localparam int TRANSFER_WRITE = 1;
  localparam int TRANSFER_COMMAND = 2;

  logic [31:0] row0_now = '0;
  logic [31:0] rdata0_now = '0;
  int sweep_outcomes [5];
  int sweep_performed = 0;

  function automatic real next_reg_edge(real t);
    real first = reg_origin + reg_half;
    return first + 2.0 * reg_half * $ceil((t - first) / (2.0 * reg_half));
  endfunction

  function automatic void check_value(logic [31:0] value, logic [31:0] allowed, logic [31:0] other, bit other_allowed,
                                      string what, string where);
    if (value == allowed || (other_allowed && value == other))
      return;
    report_error($sformatf("%s: %s is %h, expected %h%s", where, what, value, allowed,
                           other_allowed ? $sformatf(" or %h", other) : ""));
  endfunction

  task automatic cross_transfer(int kind, bit core, bit port, real offset, string where);
    logic [15:0] addr = ADDR_ROW0;
    logic [31:0] value = '0;
    logic [31:0] old_value;
    logic [31:0] new_value = '0;
    logic [31:0] data;
    logic [31:0] id_data = ID_VALUE;
    logic [31:0] status;
    int outcome = ACCESS_TIMEOUT;
    int id_outcome = ACCESS_DONE;
    bit crossed_done = 1'b0;
    bit unperformed;
    realtime raised = 0;

    case (kind)
      TRANSFER_READ: begin
        if (row0_now == 0) begin
          row0_now = next_random(scenario_state) | 32'h1;
          reg_write(ADDR_ROW0, row0_now, where);
        end
        old_value = row0_now;
      end
      TRANSFER_WRITE: begin
        old_value = row0_now;
        value = next_random(scenario_state) | 32'h1;
        if (value == old_value)
          value ^= 32'h2;
      end
      default: begin
        // the row read differs from RDATA0 as it stands, so the read data shows whether the command was performed
        int t = rdata0_now == old_row[0][31:0] ? 1 : 0;
        reg_write(ADDR_ADDR, table_address(t, circuit_index[t]), where);
        reg_write(ADDR_MASK, 32'(1 << scenario_draw(SLICES)), where);
        addr = ADDR_CMD;
        value = CMD_READ;
        old_value = rdata0_now;
        new_value = old_row[t][31:0];
      end
    endcase

    fork
      begin
        reg_access(kind != TRANSFER_READ, addr, value, data, outcome);
        crossed_done = 1'b1;
      end
      begin
        wait (rp_req);
        raised = $realtime;
        pulse_resets(offset, core, port, MODE_IDLE);
        if (crossed_done)
          reg_access(1'b0, ADDR_ID, '0, id_data, id_outcome, 1'b1);
      end
    join
    if (outcome == ACCESS_TIMEOUT)
      return;
    sweep_outcomes[outcome]++;
    if (outcome == ACCESS_ABORTED && (!port || host_holds))
      report_error($sformatf("%s: the transfer was dropped without a register port reset", where));
    if (id_outcome != ACCESS_DONE || id_data != ID_VALUE)
      report_error($sformatf("%s: the ID read raised with the release gave %h", where, id_data));

    // a transfer that reaches the core only after the clk copy of reg_rst_n has asserted must not be performed
    unperformed = outcome == ACCESS_ABORTED && last_fall + CLK_COPY_EDGES * clk_period < next_reg_edge(raised);

    case (kind)
      TRANSFER_READ: begin
        if (outcome == ACCESS_REPEATED)
          check_value(data, 32'h0, '0, 1'b0, "ROW0 read again after the core reset", where);
        else if (outcome != ACCESS_ABORTED)
          check_value(data, old_value, '0, 1'b0, "ROW0 read across the reset", where);
        row0_now = core ? 32'h0 : old_value;
        reg_check(ADDR_ROW0, row0_now, '1, {where, ", read back"});
      end
      TRANSFER_WRITE: begin
        reg_read(ADDR_ROW0, data, {where, ", read back"});
        if (core)
          check_value(data, outcome == ACCESS_REPEATED ? value : 32'h0, '0, 1'b0, "ROW0", where);
        else if (outcome != ACCESS_ABORTED)
          check_value(data, value, '0, 1'b0, "ROW0", where);
        else
          check_value(data, old_value, value, !unperformed, "ROW0 after the dropped write", where);
        if (outcome == ACCESS_ABORTED && data == value)
          sweep_performed++;
        row0_now = data;
      end
      default: begin
        reg_read(ADDR_RDATA0, data, {where, ", read back"});
        reg_read(ADDR_STATUS, status, {where, ", read back"});
        if (core) begin
          check_value(data, 32'h0, '0, 1'b0, "RDATA0", where);
          check_value(status & 32'h7, outcome == ACCESS_REPEATED ? 32'h3 : 32'h0, '0, 1'b0, "STATUS", where);
        end else begin
          check_value(status & 32'h7, 32'h0, '0, 1'b0, "STATUS", where);
          if (outcome != ACCESS_ABORTED)
            check_value(data, new_value, '0, 1'b0, "RDATA0", where);
          else
            check_value(data, old_value, new_value, !unperformed, "RDATA0 after the dropped command", where);
        end
        if (outcome == ACCESS_ABORTED && data == new_value)
          sweep_performed++;
        if ((status & 32'h7) != 0)
          reg_write(ADDR_STATUS, status, where);
        rdata0_now = data;
      end
    endcase
    if (core)
      wait (running || finished);
  endtask

  task automatic sweep_transfers(bit core, bit port, bit hold, string name);
    string kinds [3] = '{"read", "write", "command"};
    int length;
    int steps;
    int t;
    real offset;

    host_holds = hold;
    for (int kind = 0; kind < 3 && !finished; kind++) begin
      sweep_outcomes = '{0, 0, 0, 0, 0};
      sweep_performed = 0;
      if (kind == TRANSFER_COMMAND) begin
        t = rdata0_now == old_row[0][31:0] ? 1 : 0;
        reg_write(ADDR_ADDR, table_address(t, circuit_index[t]), name);
        reg_write(ADDR_MASK, 32'h1, name);
        transfer_length(1'b1, ADDR_CMD, CMD_READ, length);
        rdata0_now = old_row[t][31:0];
      end else begin
        transfer_length(kind == TRANSFER_WRITE, ADDR_ROW0, row0_now, length);
      end

      // from the rise of rp_req to one reg_clk period after the acknowledge has fallen
      steps = int'($ceil((length + 1) * reg_period / clk_period));
      for (int k = 0; k < steps && !finished; k++) begin
        offset = k * clk_period + whole_ps((100 + scenario_draw(int'(clk_period * 1000) - 200)) / 1000.0);
        cross_transfer(kind, core, port, offset, $sformatf("%s, %s, reset in clk cycle %0d", name, kinds[kind], k));
      end
      $display("%s, %s: %0d resets, %0d completed, %0d acknowledged in the core reset, %0d performed again after it, %s",
               name, kinds[kind], steps, sweep_outcomes[ACCESS_DONE], sweep_outcomes[ACCESS_EARLY],
               sweep_outcomes[ACCESS_REPEATED], kind == TRANSFER_READ ?
               $sformatf("%0d dropped", sweep_outcomes[ACCESS_ABORTED]) :
               $sformatf("%0d dropped (%0d of them performed)", sweep_outcomes[ACCESS_ABORTED], sweep_performed));
    end
    host_holds = 1'b0;
  endtask

  // a clear lasts longer than a register port reset, so the core may still be busy with it when the next access arrives
  task automatic clear_across_port_reset(string where);
    logic [31:0] unused;
    logic [31:0] data = ID_VALUE;
    int outcome;
    int id_outcome = ACCESS_DONE;
    bit crossed_done = 1'b0;

    reg_write(ADDR_MASK, 32'hF, where);
    fork
      begin
        reg_access(1'b1, ADDR_CMD, CMD_CLEAR, unused, outcome);
        crossed_done = 1'b1;
      end
      begin
        wait (rp_req);
        pulse_resets(whole_ps(scenario_draw(int'(30.0 * reg_period * 1000)) / 1000.0), 1'b0, 1'b1, MODE_IDLE);
        wait (crossed_done);
        reg_access(1'b0, ADDR_ID, '0, data, id_outcome, 1'b1);
      end
    join
    if (id_outcome != ACCESS_DONE || data != ID_VALUE)
      report_error($sformatf("%s: the ID read raised with the release gave %h", where, data));
    reg_check(ADDR_STATUS, 32'h0, 32'h7, where);

    // the tables go back to the old rows, whether or not the clear was performed
    for (int t = 0; t < 2; t++) begin
      write_row_registers(t, old_row[t], 6'b111111, where);
      reg_write(ADDR_CMD, CMD_WRITE, where);
    end
  endtask

  // reset_sweep takes a core reset and then both resets, reset_port a register port reset with rp_req dropped and
  // then held
  task automatic run_sweeps();
    string names [2][2] = '{'{"core reset", "both resets"}, '{"rp_req dropped", "rp_req held"}};
    bit port_alone = test_name == "reset_port";

    for (int round = 0; round < 2 && !finished; round++)
      sweep_transfers(!port_alone, port_alone || round == 1, port_alone && round == 1,
                      {test_name, " ", names[port_alone][round]});
    if (port_alone)
      for (int i = 0; i < 8 && !finished; i++)
        clear_across_port_reset($sformatf("reset_port clear %0d", i));
  endtask

  // held transfers met by a core reset
  localparam int HELD_RESET_CYCLES = 9;
  localparam int HELD_LOWER_EDGES = 9;
  localparam int HELD_QUIET_EDGES = 32;
  localparam logic [31:0] STRAY_VALUE = 32'hBAD0_0001;

  string held_names [3] = '{"read", "write", "command"};
  int held_trials [3] = '{0, 0, 0};
  int held_failures [3] = '{0, 0, 0};

  // no transfer of the run names these, so none of them may ever hold STRAY_VALUE
  function automatic logic [15:0] stray_address(int trial, logic [15:0] held_addr);
    logic [15:0] targets [5] = '{ADDR_ROW0 + 16'd3, ADDR_ADDR, ADDR_MASK, ADDR_CMD, ADDR_ROW0 + 16'd2};
    logic [15:0] addr = targets[trial % 5];
    if (addr == held_addr)
      addr = targets[(trial + 1) % 5];
    return addr;
  endfunction

  // The host keeps rp_req high after rp_ack and lowers it in the given reg_clk cycle after rst_n falls, turning the
  // lines into a write of STRAY_VALUE as it does. It raises a read of ID as soon as it sees rp_ack low.
  task automatic held_across_reset(int kind, int after_ack, int lowered_at, int trial, string where);
    logic [15:0] cleared [11] = '{ADDR_ADDR, ADDR_MASK, ADDR_ROW0, ADDR_ROW0 + 16'd1, ADDR_ROW0 + 16'd2,
                                  ADDR_ROW0 + 16'd3, ADDR_STATUS, ADDR_RDATA0, ADDR_RDATA0 + 16'd1,
                                  ADDR_RDATA0 + 16'd2, ADDR_RDATA0 + 16'd3};
    logic [15:0] addr;
    logic [15:0] stray;
    logic [31:0] value = next_random(scenario_state) | 32'h1;
    logic [31:0] data;
    int t = trial % 2;
    int errors_before = error_count;
    int strays_before;
    int rises_before;
    int rises_at_read;
    int outcome = ACCESS_TIMEOUT;
    int waited = 0;

    // known contents before the held transfer
    case (kind)
      TRANSFER_READ: begin
        addr = ADDR_ROW0;
        reg_write(addr, value, where);
      end
      TRANSFER_WRITE: begin
        addr = trial % 2 == 0 ? ADDR_ROW0 + 16'd1 : ADDR_MASK;
        if (addr == ADDR_MASK)
          value &= 32'hF;
      end
      default: begin
        addr = ADDR_CMD;
        value = CMD_WRITE;
        restore_old_row(t, where);
        write_row_registers(t, new_row[t], 6'b111111, where);
      end
    endcase
    stray = stray_address(trial, addr);

    // the held transfer
    rp_addr = addr;
    rp_write = kind != TRANSFER_READ;
    rp_wdata = kind == TRANSFER_READ ? 32'h0 : value;
    reg_edge();
    strays_before = stray_rises;
    rises_before = ack_rises;
    rp_req = 1'b1;
    do begin
      reg_edge();
      waited++;
    end while (!rp_ack && waited < REG_TIMEOUT);
    if (!rp_ack) begin
      report_error($sformatf("%s: no rp_ack for the held %s", where, held_names[kind]));
      rp_req = 1'b0;
      finish_run();
      return;
    end
    if (kind == TRANSFER_READ && rp_rdata != value)
      report_error($sformatf("%s: the held read of ROW0 gave %h, expected %h", where, rp_rdata, value));

    fork
      begin
        @(posedge clk);
        repeat (after_ack)
          @(posedge clk);
        pulse_resets(whole_ps((100 + scenario_draw(int'(clk_period * 1000) - 200)) / 1000.0), 1'b1, 1'b0, MODE_IDLE);
      end
      begin
        wait (!rst_n);
        repeat (lowered_at)
          reg_edge();
        rp_req = 1'b0;
        rp_write = 1'b1;
        rp_addr = stray;
        rp_wdata = STRAY_VALUE;
        waited = 0;
        do begin
          reg_edge();
          waited++;
        end while (rp_ack && waited < REG_TIMEOUT);
        rises_at_read = ack_rises;
        reg_access(1'b0, ADDR_ID, '0, data, outcome, 1'b1);
      end
    join

    // one acknowledge for each transfer and none without a request
    repeat (HELD_QUIET_EDGES)
      reg_edge();
    if (outcome != ACCESS_DONE || data != ID_VALUE)
      report_error($sformatf("%s: the ID read after the held %s gave %h", where, held_names[kind], data));
    if (rises_at_read - rises_before != 1)
      report_error($sformatf("%s: rp_ack rose %0d times for the held %s", where, rises_at_read - rises_before,
                             held_names[kind]));
    if (ack_rises - rises_at_read != 1)
      report_error($sformatf("%s: rp_ack rose %0d times for the ID read", where, ack_rises - rises_at_read));
    if (stray_rises != strays_before)
      report_error($sformatf("%s: rp_ack rose %0d times with rp_req low", where, stray_rises - strays_before));

    // the reset left every register clear, and the changed lines wrote nothing
    wait (running || finished);
    foreach (cleared[i])
      reg_check(cleared[i], 32'h0, cleared[i] == ADDR_STATUS ? 32'h7 : '1,
                $sformatf("%s, lines changed to %h", where, stray));
    if (kind == TRANSFER_COMMAND) begin
      read_back_rows(t, where);
      for (int s = 0; s < SLICES; s++)
        check_row(t, s, 1'b0, 1'b1, where);
    end
    reg_write(ADDR_STATUS, 32'h7, where);

    held_trials[kind]++;
    if (error_count != errors_before)
      held_failures[kind]++;
  endtask

  task automatic run_reset_held();
    int trial = 0;
    for (int kind = 0; kind < 3 && !finished; kind++) begin
      for (int after_ack = 0; after_ack < HELD_RESET_CYCLES && !finished; after_ack++)
        for (int lowered_at = 0; lowered_at < HELD_LOWER_EDGES && !finished; lowered_at++) begin
          held_across_reset(kind, after_ack, lowered_at, trial,
                            $sformatf("reset_held %s, rst_n falling %0d clk cycles after rp_ack, rp_req lowered at %s",
                                      held_names[kind], after_ack, lowered_at == 0 ? "the fall"
                                      : $sformatf("reg_clk edge %0d", lowered_at)));
          trial++;
        end
      $display("reset_held %s: %0d trials, %0d failed", held_names[kind], held_trials[kind], held_failures[kind]);
    end
  endtask

  // power-up from random flip-flop and memory contents, each reset at its minimum length
  task automatic power_up();
    string minimum = "both";
    real core_release;
    real port_release;

    port_clear_edges = PORT_CLOSE_EDGES;
    void'($value$plusargs("minimum=%s", minimum));
    if (minimum != "both" && minimum != "core" && minimum != "port")
      report_error($sformatf("reset_power: +minimum=%s, expected both, core or port", minimum));
    core_release = clear_of_edges(minimum == "port" ? 3.0 * reset_length : reset_length, 0.0);
    port_release = clear_of_edges(minimum == "core" ? 3.0 * reset_length : reset_length, 0.0);
    $display("reset_power: rst_n released at %0.3f ns, reg_rst_n at %0.3f ns", core_release, port_release);

    // a start of zeros would hide a flip-flop without reset, so the run needs Verilator's random start
    #(SETTLE);
    if (rp_rdata == '0 && punt_data == '0 && res_desc[0] == '0 && res_result[0] == '0)
      report_error("reset_power: the outputs read 0 before the first clock edge, run with +verilator+rand+reset+2");

    fork
      begin
        #(core_release - $realtime);
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        release_edges = 0;
        begin_episode(MODE_IDLE);
      end
      begin
        logic [31:0] data;
        int outcome;
        #(port_release - $realtime);
        reg_rst_n = 1'b1;
        reg_in_reset = 1'b0;
        reg_release_edges = 0;
        acquire_port();
        reg_access(1'b0, ADDR_ID, '0, data, outcome, 1'b1);
        release_port();
        if (outcome != ACCESS_DONE || data != ID_VALUE)
          report_error($sformatf("reset_power: the ID read raised with the release of reg_rst_n gave %h", data));
      end
    join
  endtask

  task automatic check_power_up();
    logic [15:0] cleared [$] = '{ADDR_STATUS, ADDR_ADDR, ADDR_MASK, ADDR_CMD, ADDR_ROW0, ADDR_ROW0 + 16'd1,
                                 ADDR_ROW0 + 16'd2, ADDR_ROW0 + 16'd3, ADDR_RDATA0, ADDR_RDATA0 + 16'd1,
                                 ADDR_RDATA0 + 16'd2, ADDR_RDATA0 + 16'd3, ADDR_DROP0, ADDR_DROP0 + 16'd1,
                                 ADDR_DROP0 + 16'd2, ADDR_DROP0 + 16'd3};

    foreach (cleared[i])
      reg_check(cleared[i], 32'h0, '1, $sformatf("reset_power register %h after the power-up", cleared[i]));

    // the written flags start cleared, and MASK reads as empty
    reg_write(ADDR_CMD, CMD_WRITE, "reset_power command after the power-up");
    reg_check(ADDR_STATUS, 32'h3, 32'h7, "reset_power command after the power-up");
    reg_write(ADDR_STATUS, 32'h7, "reset_power command after the power-up");
  endtask

  // the runs on the bucket rows of table 0 and table 1 share their start and end. Verilator inlines every task at
  // each call, into one coroutine for each process, and the build time grows much faster than the coroutine. So each
  // task here is called from one place only, and these runs have a process of their own.
  bit rows_start = 1'b0;
  bit rows_done = 1'b0;

  initial begin
    wait (rows_start);
    run_with_rows();
    rows_done = 1'b1;
  end

  task automatic run_with_rows();
    choose_circuits();
    if (test_name != "reset_power")
      core_reset(MODE_IDLE);
    wait (running || finished);
    acquire_port();
    if (test_name == "reset_power")
      check_power_up();
    load_old_rows();
    if (test_name != "reset_cmd")
      port_clear_edges = PORT_CLOSE_EDGES;

    case (test_name)
      "reset_cmd": run_reset_cmd();
      "reset_first": run_reset_first();
      "reset_sweep", "reset_port": run_sweeps();
      "reset_held": run_reset_held();
      default: ;
    endcase
    release_port();
    run_program(PROGRAM_FINAL, -1);
  endtask

  // policer meter against exact RFC 4115 arithmetic
  localparam int METER_PHASES = 3;
  localparam int METER_PHASE_CYCLES = 1000000;
  localparam int METER_GREEN_GAP = 512;
  localparam int METER_RED_GAP = 4;
  localparam int METER_FRAME = 64;
  localparam int METER_SLICE = 0;
  localparam int BLIND_SLICE = 1;
  localparam int TABLE_CONFIG = 3;
  localparam int TABLE_STATE = 4;
  localparam int STAGE_STATE = 5;
  localparam longint TOKEN_ONE = 16384;
  localparam longint TOKEN_SLACK = 64;
  localparam logic [31:0] COLOR_MASK = 32'h0003_0000;

  // entry A trusted, entry B and the color-blind circuit C untrusted
  logic [11:0] meter_vid [3];
  logic [63:0] meter_entry [3];
  logic [8:0] meter_policer [2] = '{9'd77, 9'd300};
  logic [15:0] meter_cir [2] = '{16'h007F, 16'h0028};
  logic [15:0] meter_cbs [2] = '{16'd64, 16'd128};
  string meter_names [2] = '{"policer 77 on slice 0", "policer 300 on slice 1"};

  int meter_phase = 0;
  int meter_from = 0;
  int meter_to = 0;
  bit meter_started [2];
  longint meter_time [2];
  longint tracked [2][2];
  longint exact [2][2];
  int meter_frames [2];
  int meter_green [2];
  int exact_green [2];
  int meter_within [2];

  function automatic logic [127:0] meter_descriptor(logic [11:0] vid, logic [1:0] color);
    logic [127:0] word = circuit_descriptor(vid);
    word[10:9] = color;
    word[29:16] = 14'(METER_FRAME);
    return word;
  endfunction

  function automatic bit meter_due(int s, int c);
    int p = c - meter_from;
    if (meter_phase == 0 || c < meter_from || c >= meter_to)
      return 1'b0;
    if (s == BLIND_SLICE)
      return 1'b1;
    if (s != METER_SLICE)
      return 1'b0;
    if (meter_phase == 3)
      return p % METER_RED_GAP == 0;
    return p % METER_GREEN_GAP == 0 || (meter_phase == 2 && p % METER_RED_GAP == 2);
  endfunction

  function automatic logic [127:0] meter_word(int s, int c);
    int p = c - meter_from;
    if (s == BLIND_SLICE)
      return meter_descriptor(meter_vid[2], 2'd0);
    if (meter_phase == 3)
      return meter_descriptor(meter_vid[1], 2'd0);
    return meter_descriptor(meter_vid[0], p % METER_GREEN_GAP == 0 ? 2'd0 : 2'd2);
  endfunction

  function automatic longint clipped(longint tokens, longint limit);
    return tokens > limit ? limit : tokens;
  endfunction

  // 0 green, 1 yellow, 2 red, with both buckets in 1/16384 byte
  function automatic int meter_color(int input_color, longint committed, longint excess, longint need);
    if (input_color == 0 && committed >= need)
      return 0;
    if (input_color != 2 && excess >= need)
      return 1;
    return 2;
  endfunction

  // The hardware's count before the burst limit lies within TOKEN_SLACK of the exact one, so the burst limits both
  // ends of its range. A full bucket therefore has no slack. 0 too few tokens, 1 either, 2 enough.
  function automatic int enough(longint unlimited, longint limit, longint need);
    if (clipped(unlimited - TOKEN_SLACK + 1, limit) >= need)
      return 2;
    if (clipped(unlimited + TOKEN_SLACK - 1, limit) < need)
      return 0;
    return 1;
  endfunction

  function automatic bit color_allowed(int color, int input_color, longint unlimited [2], longint limit [2], longint need);
    bit green_may = input_color == 0 && enough(unlimited[0], limit[0], need) > 0;
    bit green_must = input_color == 0 && enough(unlimited[0], limit[0], need) == 2;
    bit yellow_may = input_color != 2 && enough(unlimited[1], limit[1], need) > 0;
    bit yellow_must = input_color != 2 && enough(unlimited[1], limit[1], need) == 2;
    case (color)
      0: return green_may;
      1: return !green_must && yellow_may;
      2: return !green_must && !yellow_must;
      default: return 1'b0;
    endcase
  endfunction

  // The exact meter decides every frame on its own. The tracked meter takes the hardware's color where the bound
  // allows it, so that one frame decided the other way near the limit does not shift every later comparison.
  function automatic void meter_result(int s, int index, logic [31:0] result);
    int m = s == METER_SLICE ? 0 : 1;
    logic [127:0] word = accepted_data[s][index];
    int e = word[43:32] == meter_vid[0] ? 0 : word[43:32] == meter_vid[1] ? 1 : 2;
    logic [63:0] entry = meter_entry[e];
    longint now = (longint'(accept_at[s][index]) + STAGE_STATE + COUNTER_AT_START) >>> 3;
    longint need = longint'(word[29:16]) * TOKEN_ONE;
    int input_color = !entry[58] ? 0 : word[10:9] == 2'd0 ? 0 : word[10:9] == 2'd1 ? 1 : 2;
    int color = int'(result[17:16]);
    int own;
    longint unlimited [2];
    longint limit [2];
    logic [31:0] expected = {3'b000, entry[58:57], entry[56:48], 2'b00, entry[47:35], entry[34:33], 1'b1};

    if ((result & ~COLOR_MASK) != expected)
      report_error($sformatf("meter: res%0d_result of lookup %0d is %h, expected %h apart from the color", s, index,
                             result, expected));
    if (!meter_started[m]) begin
      meter_started[m] = 1'b1;
      meter_time[m] = now;
    end
    for (int b = 0; b < 2; b++) begin
      logic [15:0] rate = b == 0 ? meter_cir[m] : 16'h0000;
      longint fill = (now - meter_time[m]) * (longint'(rate[11:0]) << rate[15:12]);
      limit[b] = b == 0 ? longint'(meter_cbs[m]) * TOKEN_ONE : 0;
      exact[m][b] = clipped(exact[m][b] + fill, limit[b]);
      unlimited[b] = tracked[m][b] + fill;
      tracked[m][b] = clipped(unlimited[b], limit[b]);
    end
    meter_time[m] = now;

    own = meter_color(input_color, exact[m][0], exact[m][1], need);
    if (own < 2)
      exact[m][own] -= need;
    exact_green[m] += own == 0;

    own = meter_color(input_color, tracked[m][0], tracked[m][1], need);
    if (color != own && color_allowed(color, input_color, unlimited, limit, need)) begin
      meter_within[m]++;
      own = color;
    end else if (color != own) begin
      report_error($sformatf("meter phase %0d: %s, lookup %0d at time %0d is color %0d, the meter gives %0d with %0d and %0d tokens",
                             meter_phase, meter_names[m], index, now, color, own, tracked[m][0], tracked[m][1]));
    end
    if (own < 2)
      tracked[m][own] -= need;
    meter_frames[m]++;
    meter_green[m] += color == 0;
  endfunction

  task automatic write_table(int table_number, int index, logic [3:0] mask, logic [31:0] row0, logic [31:0] row1,
                             string where);
    reg_write(ADDR_ADDR, table_address(table_number, index), where);
    reg_write(ADDR_MASK, 32'(mask), where);
    reg_write(ADDR_ROW0, row0, where);
    reg_write(ADDR_ROW0 + 16'd1, row1, where);
    reg_write(ADDR_CMD, CMD_WRITE, where);
  endtask

  // circuits A and B share a bucket row of way 0, C has a row of its own
  task automatic load_meter_tables();
    logic [7:0] row [3];
    int vid = 100;
    for (int e = 0; e < 3; e++) begin
      while (e > 0 && (bucket_hash(POLY_WAY0, {KEY_SINGLE, circuit_key(12'(vid))}) == row[0]) != (e == 1))
        vid++;
      meter_vid[e] = 12'(vid);
      row[e] = bucket_hash(POLY_WAY0, {KEY_SINGLE, circuit_key(12'(vid))});
      meter_entry[e] = {5'b0, e == 0, 1'b1, meter_policer[e / 2], 13'(e + 1), 2'd0, circuit_key(12'(vid)),
                        KEY_SINGLE, 1'b1};
      vid++;
    end

    reg_write(ADDR_MASK, 32'hF, "meter clear");
    reg_write(ADDR_CMD, CMD_CLEAR, "meter clear");
    write_table(TABLE_PORT_MODE, CIRCUIT_PORT, 4'hF, 32'h1, 32'h0, "meter port mode");
    write_row_registers(0, {meter_entry[1], meter_entry[0]}, 6'b111100, "meter row of A and B");
    reg_write(ADDR_ADDR, table_address(0, row[0]), "meter row of A and B");
    reg_write(ADDR_CMD, CMD_WRITE, "meter row of A and B");
    write_row_registers(0, {64'h0, meter_entry[2]}, 6'b111100, "meter row of C");
    reg_write(ADDR_ADDR, table_address(0, row[2]), "meter row of C");
    reg_write(ADDR_CMD, CMD_WRITE, "meter row of C");
    for (int m = 0; m < 2; m++)
      write_table(TABLE_CONFIG, meter_policer[m], 4'(1 << (m == 0 ? METER_SLICE : BLIND_SLICE)),
                  {16'h0000, meter_cir[m]}, {16'h0000, meter_cbs[m]}, "meter configuration");
    reg_check(ADDR_STATUS, 32'h0, 32'h7, "meter tables");
    $display("meter: A %h and B %h in row %0d, C %h in row %0d", meter_entry[0], meter_entry[1], row[0],
             meter_entry[2], row[2]);
  endtask

  task automatic meter_phase_run(int phase);
    // both buckets full, and the counts start again with empty pipelines
    for (int m = 0; m < 2; m++)
      write_table(TABLE_STATE, meter_policer[m], 4'(1 << (m == 0 ? METER_SLICE : BLIND_SLICE)),
                  32'(meter_cbs[m]) << 8, 32'h0, $sformatf("meter phase %0d state", phase));
    for (int s = 0; s < SLICES; s++) begin
      accepted[s] = 0;
      results[s] = 0;
      accepted_data[s].delete();
      accept_at[s].delete();
      present_at[s].delete();
      transfer_at[s].delete();
    end
    for (int m = 0; m < 2; m++) begin
      meter_started[m] = 1'b0;
      exact[m][0] = longint'(meter_cbs[m]) * TOKEN_ONE;
      exact[m][1] = 0;
      tracked[m][0] = exact[m][0];
      tracked[m][1] = 0;
      meter_frames[m] = 0;
      meter_green[m] = 0;
      exact_green[m] = 0;
      meter_within[m] = 0;
    end
    // A frame due in cycle p of the phase is updated in time unit p / 8, so a green frame on A never shares its unit
    // with the red frame before it and finds a fill that a full bucket cannot hide
    meter_from = cycle + 16;
    while ((meter_from + STAGE_STATE + COUNTER_AT_START) % 8 != 0)
      meter_from++;
    meter_to = meter_from + METER_PHASE_CYCLES;
    meter_phase = phase;
    episode_mode = MODE_METER;

    #((METER_PHASE_CYCLES + 16) * clk_period);
    while (!finished && (cycle < meter_to || desc_valid != '0 || results[METER_SLICE] < accepted[METER_SLICE]
                         || results[BLIND_SLICE] < accepted[BLIND_SLICE]))
      @(posedge clk);
    meter_phase = 0;

    for (int m = 0; m < 2; m++) begin
      $display("meter phase %0d: %s, %0d frames, %0d green, exact RFC 4115 meter %0d green, %0d taken within the bound",
               phase, meter_names[m], meter_frames[m], meter_green[m], exact_green[m], meter_within[m]);
      if (meter_green[m] != exact_green[m])
        report_error($sformatf("meter phase %0d: %s gave %0d green frames, the exact meter %0d", phase, meter_names[m],
                               meter_green[m], exact_green[m]));
    end
  endtask

  bit meter_start = 1'b0;
  bit meter_done = 1'b0;

  initial begin
    wait (meter_start);
    core_reset(MODE_IDLE);
    wait (running || finished);
    acquire_port();
    load_meter_tables();
    for (int phase = 1; phase <= METER_PHASES && !finished; phase++)
      meter_phase_run(phase);
    episode_mode = MODE_IDLE;
    release_port();
    run_program(PROGRAM_FINAL, -1);
    meter_done = 1'b1;
  end

  // main sequence
  initial begin
    real limit;
    for (int s = 0; s < SLICES; s++)
      desc_data[s] = '0;
    begin_episode(MODE_IDLE);
    waiting_start = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_errors=%d", error_limit));
    case_dir = {case_root, "/", test_name};
    load_run_settings();
    for (int s = 0; s < SLICES; s++) begin
      load_descriptors(s);
      load_results(s);
    end
    load_punts();
    load_program(PROGRAM_SETUP, "setup.txt");
    load_program(PROGRAM_PHASE, "phase.txt");
    load_program(PROGRAM_FINAL, "final.txt");
    if (error_count != 0)
      finish_run();

    clk_half = whole_ps(clk_period / 2.0);
    reg_half = whole_ps(reg_period / 2.0);
    reset_length = 4.0 * reg_period < 40.0 ? 40.0 : 4.0 * reg_period;
    traffic_state = 32'(seed) ^ 32'h9E37_79B9;
    scenario_state = 32'(seed) ^ 32'h7F4A_7C15;
    if (traffic_state == 0)
      traffic_state = 32'h1;
    if (scenario_state == 0)
      scenario_state = 32'h1;
    $display("run %s from %s: clk %0.3f ns, reg_clk %0.3f ns, %0d/%0d/%0d/%0d descriptors, seed %0d", test_name, case_dir,
             2.0 * clk_half, 2.0 * reg_half, desc_word[0].size(), desc_word[1].size(), desc_word[2].size(),
             desc_word[3].size(), seed);

    // watchdog on the whole run
    limit = 20.0 * (max_cycles + 20000) * clk_period + 200.0 * reg_period * (program_ops[0].size() + program_ops[2].size() + 400);
    fork
      begin
        #(limit);
        report_error($sformatf("watchdog: run still going after %0.0f ns", limit));
        finish_run();
      end
    join_none

    // both resets from time 0
    clocks_on = 1'b1;
    if (test_name == "reset_power") begin
      power_up();
    end else begin
      #(clear_of_edges(reset_length + 10.0, 0.0));
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      reg_rst_n = 1'b1;
      reg_in_reset = 1'b0;
      release_edges = 0;
      reg_release_edges = 0;
    end
    wait_clk(8);

    run_program(PROGRAM_SETUP, -1);

    case (test_name)
      "reset_mid": run_reset_mid();
      "reset_min": run_reset_min();
      "reset_desc": run_reset_desc();
      "reset_cmd", "reset_first", "reset_sweep", "reset_port", "reset_power", "reset_held": begin
        rows_start = 1'b1;
        wait (rows_done || finished);
      end
      "meter": begin
        meter_start = 1'b1;
        wait (meter_done || finished);
      end
      default: begin
        core_reset(MODE_STREAM);
        wait_descriptor_phase();
        finish_stream();
      end
    endcase
    finish_run();
  end

endmodule
