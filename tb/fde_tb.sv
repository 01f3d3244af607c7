`timescale 1ns/1ps

module fde_tb;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_N0 = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0c;
  localparam logic [7:0] REG_REF_ADDR = 8'h10;
  localparam logic [7:0] REG_REF_WDATA = 8'h14;
  localparam logic [7:0] REG_REF_RDATA = 8'h18;
  localparam logic [7:0] REG_REF_CTRL = 8'h1c;
  localparam logic [7:0] REG_MON_BLOCK = 8'h20;
  localparam logic [7:0] REG_MON_TRACK = 8'h24;

  localparam logic [31:0] ID_VALUE = 32'h4644_4501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0042;
  localparam logic [31:0] N0_RESET = 32'h0000_1000;
  localparam int BUSY_BIT = 8;

  localparam int SAMPLE_MAX = 65536;
  localparam int SOFT_MAX = 65536;
  localparam int FEED_MAX = 131072;
  localparam int BLOCK_MAX = 1024;
  localparam int HISTORY = 8192;
  localparam logic [31:0] EMPTY = 32'hffff_ffff;

  // line rate (499.2 MS/s) against the nominal 1.126 GHz clock, so that a run at
  // another period keeps the same timing in cycles
  localparam longint RATE_NUM = 4432896;
  localparam longint RATE_DEN = 10000000;

  // block timing in unfrozen cycles: start to first sample at the forward FFT (6),
  // to soft value of position n (570 + n), first position 64 - main_delay
  localparam int START_TO_SOFT = 6 + 570 + 64;
  localparam int BLOCK_INTERVAL = 256;

  // a block counts as waiting when its last sample was given at least this many
  // cycles before the earliest start: pin register, packing register, start decision
  // and one cycle of margin
  localparam int WAIT_MARGIN = 4;
  localparam int MON_BLOCK_TOLERANCE = 2;
  localparam int TRACK_LATENCY = 1142;
  localparam int TRACK_LIMIT = 1200;
  localparam int BLOCK_LIMIT = 256;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_GREEDY = 3;
  localparam int READY_BEYOND = 4;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] smp_i = 8'h00;
  logic [7:0] smp_q = 8'h00;
  logic smp_valid = 1'b0;
  logic smp_sync = 1'b0;
  wire [7:0] soft_data;
  wire soft_valid;
  wire soft_first;
  logic soft_ready = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_frame;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  fde dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .smp_sync(smp_sync),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_ready(soft_ready),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.888;
  bit verbose = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts 3.217 ns late so that its edges never meet those of clk
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // bench state
  int errors = 0;
  bit finished = 1'b0;
  int cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 30) $display("ERROR %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (errors == 30) begin
      $display("too many errors, stopping");
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // figures
  int block_cycles_max = 0;
  int block_pairs_total = 0;
  int epoch_block_max = 0;
  int epoch_pairs = 0;
  int track_max = 0;
  bit track_seen = 1'b0;
  int soft_total = 0;

  function automatic void finish_run();
    if (finished) return;
    if (block_pairs_total > 0) $display("FIGURE block_cycles %0d", block_cycles_max);
    if (track_seen) $display("FIGURE track_latency_cycles %0d", track_max);
    $display("%s: %0d cycles, %0d soft values, %0d waiting block pairs, %0d errors",
             test_name, cycle, soft_total, block_pairs_total, errors);
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // test case
  string case_name = "";
  logic [31:0] case_config [0:3];
  logic [31:0] case_ref [0:255];
  logic [31:0] case_samples [0:SAMPLE_MAX-1];
  logic [31:0] case_soft [0:SOFT_MAX-1];
  int case_sample_count = 0;
  int case_soft_count = 0;
  int case_main_delay = 0;
  int case_train_blocks = 1;
  int case_first_sync = 0;
  logic [31:0] programmed_ref [0:255];
  bit programmed_valid [0:255];

  // expected output of the current phase
  int expect_count = 0;
  bit soft_check = 1'b0;
  bit timing_check = 1'b0;
  int soft_received = 0;
  int phase_main_delay = 0;
  int out_block_count = 0;
  int out_last_sample [0:BLOCK_MAX-1];
  bit out_follows [0:BLOCK_MAX-1];
  int block_start [0:BLOCK_MAX-1];

  // soft output monitor
  bit block_open = 1'b0;
  int block_values = 0;
  bit run_previous = 1'b1;
  int unfrozen_count = 0;
  int unfrozen_cycle [0:HISTORY-1];
  logic [4:1] reset_history = 4'b0000;
  bit ready_previous = 1'b0;

  // sample feed
  bit feed_armed = 1'b0;
  bit feed_active = 1'b0;
  bit filler_active = 1'b0;
  int feed_start_cycle = 0;
  int feed_index = 0;
  int feed_total = 0;
  int feed_pause_index = -1;
  int feed_pause_left = 0;
  longint feed_accumulator = 0;
  longint feed_rate = RATE_NUM;
  int feed_gap [int];
  int sample_cycle [0:FEED_MAX-1];

  // sequence numbers of the input buffer, counted from the first sync after a core reset
  bit sequence_on = 1'b0;
  int sequence_count = 0;

  // core reset
  bit rst_n_command = 1'b0;
  int core_reset_low_cycle = 1;
  int core_reset_high_cycle = 0;

  // ready generator
  int ready_mode = READY_LOW;
  bit ready_legal_required = 1'b1;
  bit low_history [0:999];
  int lows_recent = 0;
  int low_run = 0;
  bit random_in_low = 1'b0;
  int random_left = 0;
  int beyond_position = 0;
  bit window_reported = 1'b0;

  function automatic bit next_ready();
    bit legal_low;
    bit ready;
    int lows_window;
    legal_low = (low_run < 200) && (lows_recent < 300);
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      READY_GREEDY: ready = !legal_low;
      READY_BEYOND: begin
        ready = !(beyond_position < 200 || (beyond_position > 200 && beyond_position < 401) ||
                  (beyond_position > 401 && beyond_position < 602));
        beyond_position = (beyond_position + 1) % 902;
      end
      default: begin
        if (random_left == 0) begin
          random_in_low = !random_in_low;
          if (random_in_low) random_left = (rand32() % 2 == 0) ? 200 : 1 + int'(rand32() % 200);
          else random_left = 1 + int'(rand32() % 400);
        end
        if (random_in_low && !legal_low) begin
          random_in_low = 1'b0;
          random_left = 1 + int'(rand32() % 400);
        end
        ready = !random_in_low;
        random_left--;
      end
    endcase

    // window: at least 700 high in every 1,000 cycles, low runs of 200 at most
    lows_window = lows_recent + (ready ? 0 : 1);
    if (ready_legal_required && !window_reported && (lows_window > 300 || (!ready && low_run >= 200))) begin
      fail("bench: soft_ready pattern left the interface window");
      window_reported = 1'b1;
    end
    low_run = ready ? 0 : low_run + 1;
    lows_recent = lows_window - (low_history[(cycle + 1) % 1000] ? 1 : 0);
    low_history[cycle % 1000] = !ready;
    return ready;
  endfunction

  // block timing, from the first soft value of each block
  function automatic void block_timing(input int block);
    int start;
    int start_cycle;
    int last;
    int given;
    int interval;
    int earliest;
    if (block >= out_block_count || block >= BLOCK_MAX) return;
    start = unfrozen_count - (START_TO_SOFT - phase_main_delay);
    block_start[block] = start;
    last = out_last_sample[block];
    if (last >= feed_index) begin
      fail($sformatf("output block %0d began before its last sample (%0d) was given", block, last));
      return;
    end
    given = sample_cycle[last];
    if (start < 0 || start <= unfrozen_count - HISTORY) begin
      fail($sformatf("output block %0d: first soft value too early for any block start", block));
      return;
    end
    start_cycle = unfrozen_cycle[start % HISTORY];
    if (start_cycle < given + 2)
      fail($sformatf("output block %0d: start derived from soft_first is cycle %0d, but its last sample was given in cycle %0d",
                     block, start_cycle, given));
    if (block == 0 || !out_follows[block]) return;
    interval = start - block_start[block - 1];
    if (interval < BLOCK_INTERVAL)
      fail($sformatf("output blocks %0d and %0d start %0d unfrozen cycles apart, fewer than 256", block - 1, block, interval));
    if (interval >= 607 && interval <= 609)
      fail($sformatf("output blocks %0d and %0d start %0d unfrozen cycles apart", block - 1, block, interval));
    earliest = unfrozen_cycle[(block_start[block - 1] + BLOCK_INTERVAL) % HISTORY];
    if (given + WAIT_MARGIN <= earliest) begin
      block_pairs_total++;
      epoch_pairs++;
      if (interval > block_cycles_max) block_cycles_max = interval;
      if (interval > epoch_block_max) epoch_block_max = interval;
      if (interval > BLOCK_LIMIT)
        fail($sformatf("output block %0d waited but started %0d unfrozen cycles after block %0d", block, interval, block - 1));
    end
  endfunction

  function automatic void soft_value();
    logic [8:0] got;
    logic [8:0] expected;
    int index;
    if ($isunknown({soft_first, soft_data})) fail("soft_data or soft_first unknown with soft_valid");
    got = {soft_first, soft_data};
    if (soft_first) begin
      if (block_open) fail($sformatf("soft_first after only %0d values of a block", block_values));
      block_open = 1'b1;
      block_values = 0;
      if (timing_check && soft_check && soft_received % 192 == 0) block_timing(soft_received / 192);
    end else if (!block_open) begin
      fail("soft value without soft_first where a block begins");
    end
    block_values++;
    if (block_values == 192) block_open = 1'b0;
    if (soft_check) begin
      index = soft_received;
      if (index >= expect_count) begin
        fail($sformatf("soft value %0d (0x%03h) beyond the %0d expected", index, got, expect_count));
      end else begin
        expected = case_soft[index % case_soft_count][8:0];
        if (got !== expected)
          fail($sformatf("soft value %0d (block %0d, position %0d): expected first=%0d data=%0d, got first=%0d data=%0d",
                         index, index / 192, index % 192, expected[8], $signed(expected[7:0]), got[8], $signed(got[7:0])));
      end
    end
    soft_received++;
    soft_total++;
  endfunction

  function automatic void observe_soft();
    if (cycle < 5) return;
    if ($isunknown(soft_valid)) begin
      fail("soft_valid unknown after reset");
      return;
    end
    if (reset_history[4] == 1'b0) begin
      if (soft_valid) fail("soft_valid high during a core reset");
      block_open = 1'b0;
      block_values = 0;
      return;
    end
    if (soft_valid && !run_previous) fail("soft_valid high in the cycle after a frozen cycle");
    if (block_open && run_previous && !soft_valid)
      fail($sformatf("gap after soft value %0d of a block in an unfrozen cycle", block_values));
    if (soft_valid) soft_value();
  endfunction

  function automatic void drive_samples();
    bit valid;
    logic [31:0] word;
    valid = 1'b0;
    if (feed_armed && cycle >= feed_start_cycle) begin
      if (cycle > feed_start_cycle) fail("bench: sample feed started late");
      feed_armed = 1'b0;
      feed_active = 1'b1;
      filler_active = 1'b0;
      feed_accumulator = 0;
      valid = 1'b1;
    end else if (feed_active || filler_active) begin
      if (feed_active && feed_gap.exists(feed_index) && feed_index > 0) begin
        // a gap gives the sample exactly that many cycles after the one before
        if (cycle - sample_cycle[feed_index - 1] >= feed_gap[feed_index]) begin
          feed_accumulator = 0;
          valid = 1'b1;
        end
      end else if (feed_active && feed_pause_left > 0 && feed_index == feed_pause_index) begin
        feed_pause_left--;
      end else begin
        feed_accumulator += feed_rate;
        if (feed_accumulator >= RATE_DEN) begin
          feed_accumulator -= RATE_DEN;
          valid = 1'b1;
        end
      end
    end
    if (valid && feed_active && case_sample_count > 0) begin
      word = case_samples[feed_index % case_sample_count];
      smp_valid = 1'b1;
      smp_sync = word[16];
      smp_q = word[15:8];
      smp_i = word[7:0];
      if (feed_index < FEED_MAX) sample_cycle[feed_index] = cycle;
      feed_index++;
      if (feed_index >= feed_total) feed_active = 1'b0;
    end else if (valid) begin
      smp_valid = 1'b1;
      smp_sync = 1'b0;
      smp_q = 8'(rand32());
      smp_i = 8'(rand32());
    end else begin
      smp_valid = 1'b0;
      smp_sync = 1'b0;
      smp_q = 8'(rand32());
      smp_i = 8'(rand32());
    end
    if (!rst_n_command) begin
      sequence_on = 1'b0;
      sequence_count = 0;
    end else if (smp_valid) begin
      sequence_on = sequence_on | smp_sync;
      if (sequence_on) sequence_count++;
    end
  endfunction

  // core side: inputs change and outputs are read at the falling edge
  always @(negedge clk) begin
    bit run_now;
    cycle = cycle + 1;

    // the freeze enable is soft_ready of the cycle before, forced on while the
    // reset passes its second stage
    run_now = (reset_history[3] == 1'b0) ? 1'b1 : ready_previous;
    observe_soft();
    if (run_now) begin
      unfrozen_cycle[unfrozen_count % HISTORY] = cycle;
      unfrozen_count++;
    end

    if (rst_n_command && !rst_n) core_reset_high_cycle = cycle;
    if (!rst_n_command && rst_n) core_reset_low_cycle = cycle;
    rst_n = rst_n_command;
    soft_ready = next_ready();
    drive_samples();

    reset_history = {reset_history[3:1], rst_n};
    ready_previous = soft_ready;
    run_previous = run_now;
  end

  // ring master
  real ring_read_time = 0.0;

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             input int length, output logic [55:0] returned, output logic [6:0] returned_frame);
    logic [55:0] sent;
    sent = {8'h5a, data, address, header};
    returned = '0;
    returned_frame = '0;
    for (int i = 0; i <= length; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        if (ring_out_frame !== 1'b0) fail("ring_out_frame high between packets");
      end else begin
        returned[8*(i-1) +: 8] = ring_out;
        returned_frame[i-1] = ring_out_frame;
      end
      if (i == 1) ring_read_time = $realtime + 5.0;
      if (i < length) begin
        ring_in = sent[8*i +: 8];
        ring_in_frame = 1'b1;
      end else begin
        ring_in = 8'h00;
        ring_in_frame = 1'b0;
      end
    end
  endtask

  function automatic void check_returned(input string what, input logic [7:0] header, input logic [7:0] address,
                                         input logic [55:0] returned, input logic [6:0] returned_frame);
    if (returned_frame[5:0] !== 6'h3f) fail($sformatf("%s: returned frame 0b%06b", what, returned_frame[5:0]));
    if (returned[7:0] !== header) fail($sformatf("%s: returned header 0x%02h, expected 0x%02h", what, returned[7:0], header));
    if (returned[15:8] !== address) fail($sformatf("%s: returned address 0x%02h", what, returned[15:8]));
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] returned;
    logic [6:0] returned_frame;
    string what;
    what = $sformatf("ring write 0x%02h", address);
    ring_packet(8'h00, address, data, 6, returned, returned_frame);
    check_returned(what, 8'h40, address, returned, returned_frame);
    if (returned[47:16] !== data) fail($sformatf("%s: returned data 0x%08h", what, returned[47:16]));
    if (verbose) $display("ring write 0x%02h 0x%08h", address, data);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] returned;
    logic [6:0] returned_frame;
    ring_packet(8'h80, address, 32'hdead_beef, 6, returned, returned_frame);
    check_returned($sformatf("ring read 0x%02h", address), 8'hc0, address, returned, returned_frame);
    data = returned[47:16];
    if ($isunknown(data)) fail($sformatf("ring read 0x%02h: data unknown", address));
    if (verbose) $display("ring read 0x%02h 0x%08h", address, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value & mask, expected & mask));
  endtask

  // a poll that finds busy clear before busy_until fails; the node reads the register
  // at byte 1 or one ring cycle later, so the later time is compared
  real busy_until = 0.0;

  task automatic ref_wait(input string what, output int polls);
    logic [31:0] value;
    polls = 0;
    forever begin
      ring_read(REG_REF_CTRL, value);
      if (!value[BUSY_BIT]) begin
        if (ring_read_time + 10.0 < busy_until)
          fail($sformatf("%s: REF_CTRL.busy clear at %0.3f ns, before the access could be made (%0.3f ns)",
                         what, ring_read_time, busy_until));
        break;
      end
      polls++;
      if (polls >= 100) begin
        fail($sformatf("%s: REF_CTRL.busy still set after %0d polls", what, polls));
        break;
      end
    end
  endtask

  // ring cycles before the first busy poll, learnt while the reference is programmed
  int poll_delay = 0;

  task automatic ref_write(input logic [7:0] bin, input logic [31:0] value, input bit set_address, output int polls);
    if (set_address) ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_WDATA, value);
    repeat (poll_delay) @(negedge ring_clk);
    ref_wait($sformatf("reference write of bin %0d", bin), polls);
    programmed_ref[bin] = value;
    programmed_valid[bin] = 1'b1;
  endtask

  task automatic ref_read(input logic [7:0] bin, output logic [31:0] value, output int polls);
    ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_CTRL, 32'h1);
    ref_wait($sformatf("reference read of bin %0d", bin), polls);
    ring_read(REG_REF_RDATA, value);
  endtask

  task automatic ref_check(input logic [7:0] bin, input string what);
    logic [31:0] value;
    int polls;
    ref_read(bin, value, polls);
    if (value !== programmed_ref[bin])
      fail($sformatf("%s: reference bin %0d reads 0x%08h, expected 0x%08h", what, bin, value, programmed_ref[bin]));
  endtask

  // case files
  function automatic bit file_present(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("missing case file %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    int train_log2;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    case_sample_count = 0;
    case_soft_count = 0;
    if (!file_present({directory, "config.hex"}) || !file_present({directory, "ref.hex"}) ||
        !file_present({directory, "samples.hex"}) || !file_present({directory, "soft.hex"})) begin
      finish_run();
      return;
    end
    for (int i = 0; i < 4; i++) case_config[i] = EMPTY;
    for (int i = 0; i < 256; i++) case_ref[i] = EMPTY;
    for (int i = 0; i < SAMPLE_MAX; i++) case_samples[i] = EMPTY;
    for (int i = 0; i < SOFT_MAX; i++) case_soft[i] = EMPTY;
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "ref.hex"}, case_ref);
    $readmemh({directory, "samples.hex"}, case_samples);
    $readmemh({directory, "soft.hex"}, case_soft);

    if (case_config[3] === EMPTY || $isunknown(case_config[3])) begin
      fail($sformatf("case %s: config.hex has fewer than 4 lines", name));
      finish_run();
      return;
    end
    if (case_ref[255] === EMPTY) fail($sformatf("case %s: ref.hex has fewer than 256 lines", name));
    if (case_config[2] == 0 || case_config[2] > SAMPLE_MAX || case_config[3] > SOFT_MAX) begin
      fail($sformatf("case %s: %0d samples and %0d soft values do not fit the bench", name, case_config[2], case_config[3]));
      finish_run();
      return;
    end
    case_sample_count = int'(case_config[2]);
    case_soft_count = int'(case_config[3]);
    if (case_samples[case_sample_count - 1] === EMPTY ||
        (case_sample_count < SAMPLE_MAX && case_samples[case_sample_count] !== EMPTY))
      fail($sformatf("case %s: samples.hex does not hold %0d samples", name, case_sample_count));
    if (case_soft_count > 0 && (case_soft[case_soft_count - 1] === EMPTY ||
        (case_soft_count < SOFT_MAX && case_soft[case_soft_count] !== EMPTY)))
      fail($sformatf("case %s: soft.hex does not hold %0d values", name, case_soft_count));
    train_log2 = int'(case_config[0][2:0]);
    if (train_log2 > 4) train_log2 = 4;
    case_train_blocks = 1 << train_log2;
    case_main_delay = int'(case_config[0][13:8]);
    case_first_sync = 0;
    while (case_first_sync < case_sample_count && !case_samples[case_first_sync][16]) case_first_sync++;
    $display("case %s: CTRL 0x%08h, N0 0x%08h, %0d samples, %0d soft values", name, case_config[0], case_config[1],
             case_sample_count, case_soft_count);
  endtask

  // output blocks of the samples fed repeats times: block k of a packet holds
  // samples 192k to 192k + 255 and gives soft values from k = M + 2 on
  function automatic int output_blocks(input int repeats);
    int total;
    int sync_start;
    int length;
    int blocks;
    int count;
    total = case_sample_count * repeats;
    count = 0;
    sync_start = -1;
    for (int i = 0; i <= total; i++) begin
      if (i == total || case_samples[i % case_sample_count][16]) begin
        if (sync_start >= 0) begin
          length = i - sync_start;
          blocks = length >= 256 ? (length - 256) / 192 + 1 : 0;
          for (int k = case_train_blocks + 2; k < blocks; k++) begin
            if (count < BLOCK_MAX) begin
              out_last_sample[count] = sync_start + 192 * k + 255;
              out_follows[count] = (k > case_train_blocks + 2);
            end
            count++;
          end
        end
        sync_start = i;
      end
    end
    return count;
  endfunction

  task automatic phase_begin(input int repeats, input bit check_values);
    expect_count = case_soft_count * repeats;
    soft_received = 0;
    phase_main_delay = case_main_delay;
    out_block_count = output_blocks(repeats);
    soft_check = check_values;
    timing_check = check_values;
    if (check_values && out_block_count * 192 != expect_count)
      fail($sformatf("case %s: the samples make %0d output blocks, but soft.hex holds %0d values",
                     case_name, out_block_count, case_soft_count));
    if (out_block_count > BLOCK_MAX) timing_check = 1'b0;
  endtask

  task automatic feed_begin(input int repeats);
    @(posedge clk);
    feed_active = 1'b0;
    feed_index = 0;
    feed_pause_left = 0;
    feed_total = case_sample_count * repeats;
    if (feed_total > FEED_MAX) fail("bench: feed longer than its history");
    feed_start_cycle = cycle + 2;
    feed_armed = 1'b1;
    @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // holds soft_ready high until a stall of the given length fits the window
  task automatic stall_room(input int length);
    @(posedge clk);
    ready_mode = READY_HIGH;
    while (lows_recent + length > 300) @(posedge clk);
  endtask

  task automatic wait_soft(input int count);
    int waited;
    waited = 0;
    while (soft_received < count && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (soft_received < count) fail($sformatf("%0d of %0d soft values arrived", soft_received, count));
  endtask

  function automatic void block_closed(input string what);
    if (block_open) fail($sformatf("%s: the last block ended after %0d soft values", what, block_values));
  endfunction

  // waits for the feed to end and every expected value to arrive, then watches for extras
  task automatic phase_wait(input string what);
    int limit;
    int waited;
    limit = int'((longint'(feed_total) * RATE_DEN) / RATE_NUM) * 2 + 20000;
    waited = 0;
    while ((feed_active || feed_armed || (soft_check && soft_received < expect_count)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      if (feed_active || feed_armed) fail($sformatf("%s: sample feed did not finish (%0d of %0d)", what, feed_index, feed_total));
      else fail($sformatf("%s: %0d of %0d soft values arrived", what, soft_received, expect_count));
    end
    wait_cycles(1500);
    if (soft_check) block_closed(what);
    $display("%s: case %s, %0d soft values in %0d blocks by cycle %0d, %0d waiting block pairs so far",
             what, case_name, soft_received, out_block_count, cycle, block_pairs_total);
  endtask

  task automatic program_case();
    int polls;
    bit address_known;
    logic [7:0] address;
    ring_write(REG_CTRL, case_config[0]);
    ring_write(REG_N0, case_config[1]);
    ring_expect(REG_CTRL, 32'h0000_3ff7, case_config[0], "CTRL after write");
    ring_expect(REG_N0, 32'h0000_ffff, case_config[1], "N0 after write");
    address_known = 1'b0;
    address = 8'h00;
    for (int bin = 0; bin < 256; bin++) begin
      if (programmed_valid[bin] && programmed_ref[bin] === case_ref[bin]) continue;
      ref_write(8'(bin), case_ref[bin], !address_known || address != 8'(bin), polls);
      if (polls > 0 && poll_delay < 7) poll_delay++;
      address_known = 1'b1;
      address = 8'(bin + 1);
    end
    if (address_known) ring_expect(REG_REF_ADDR, 32'hffff_ffff, {24'h0, address}, "REF_ADDR after reference writes");
    ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after programming");
    // the core takes the ring's configuration within 10 ring cycles
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic monitor_checks(input bit need_pairs);
    logic [31:0] value;
    int track;
    int block;
    ring_read(REG_MON_TRACK, value);
    track = int'(value[11:0]);
    if (track == 0) fail("MON_TRACK is 0 after traffic");
    else if (track != TRACK_LATENCY) fail($sformatf("MON_TRACK is %0d, the specification gives %0d", track, TRACK_LATENCY));
    if (track > TRACK_LIMIT) fail($sformatf("tracking latency %0d above %0d", track, TRACK_LIMIT));
    if (track > track_max) track_max = track;
    track_seen = 1'b1;
    ring_read(REG_MON_BLOCK, value);
    block = int'(value[11:0]);
    if (epoch_pairs > 0) begin
      if (block > epoch_block_max + MON_BLOCK_TOLERANCE || block + MON_BLOCK_TOLERANCE < epoch_block_max)
        fail($sformatf("MON_BLOCK is %0d, the bench measured %0d", block, epoch_block_max));
    end else if (block > BLOCK_LIMIT) begin
      fail($sformatf("MON_BLOCK is %0d", block));
    end
    $display("MON_TRACK %0d, MON_BLOCK %0d, bench block interval %0d over %0d waiting pairs",
             track, block, epoch_block_max, epoch_pairs);
    if (need_pairs && block_pairs_total == 0) fail("no output block waited for its start, so block_cycles was not measured");
    if (block_cycles_max > BLOCK_LIMIT) fail($sformatf("block_cycles %0d above %0d", block_cycles_max, BLOCK_LIMIT));
  endtask

  task automatic end_checks(input bit need_pairs);
    ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after traffic");
    monitor_checks(need_pairs);
  endtask

  task automatic clear_epoch();
    epoch_pairs = 0;
    epoch_block_max = 0;
  endtask

  task automatic bench_start();
    wait_cycles(16);
    rst_n_command = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ready_mode = READY_HIGH;
    ring_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
  endtask

  task automatic run_case(input string name, input int mode, input bit need_pairs);
    load_case(name);
    program_case();
    ready_mode = mode;
    phase_begin(1, 1'b1);
    feed_begin(1);
    phase_wait(name);
    end_checks(need_pairs);
  endtask

  // train1 at line rate, then at two thirds of it with a gap of 255 to 259 cycles after
  // the last sample of each of blocks 3 to 7, so that the block reads its last word from
  // the packing register while the sample after the gap arrives
  task automatic test_train1();
    run_case("train1", READY_HIGH, 1'b0);

    // filler samples join the old packet and give the sync a sequence number divisible
    // by four, so that the last sample of each block ends a word
    if (!sequence_on) fail("bench: no packet before the gaps");
    filler_active = 1'b1;
    while ((sequence_count + case_first_sync) % 4 != 0) @(posedge clk);
    filler_active = 1'b0;

    feed_rate = RATE_DEN * 2 / 3;
    for (int block = 3; block <= 7; block++) feed_gap[case_first_sync + 192 * block + 256] = 252 + block;
    phase_begin(1, 1'b1);
    feed_begin(1);
    phase_wait("train1 with gaps after blocks 3 to 7");
    feed_rate = RATE_NUM;
    feed_gap.delete();
    end_checks(1'b0);
  endtask

  bit read_sent = 1'b0;

  // core reset inside a ready-low run, with a reference read held over it
  task automatic test_core_reset();
    int low_cycle;
    int high_cycle;
    int stall_cycle;
    int polls;

    load_case("short");
    program_case();
    ready_mode = READY_RANDOM;
    phase_begin(1, 1'b1);
    feed_begin(1);
    wait_soft(192 + 60);
    monitor_checks(1'b0);

    // bin 4 has the address of CTRL as its number, and its read stays the ring's command
    // from before the reset until after the next sync, with the last REF_WDATA (whose
    // mu_shift field differs from this case's) as data
    ring_write(REG_REF_ADDR, 32'h04);
    stall_room(200);
    ready_mode = READY_LOW;
    stall_cycle = cycle + 1;
    busy_until = 1.0e30;
    low_cycle = 0;
    high_cycle = 0;
    read_sent = 1'b0;
    fork
      begin
        wait_cycles(200);
        ready_mode = READY_HIGH;
      end
      begin
        wait (read_sent);
        rst_n_command = 1'b0;
        low_cycle = cycle + 1;
        wait_cycles(300);
        // a core reset keeps the configuration copy, so the packet synced
        // in the first cycle after it runs with the ring's settings
        load_case("short");
        phase_begin(1, 1'b1);
        clear_epoch();
        feed_active = 1'b0;
        filler_active = 1'b1;
        feed_index = case_first_sync;
        feed_total = case_sample_count;
        rst_n_command = 1'b1;
        high_cycle = cycle + 1;
        feed_start_cycle = high_cycle + 2;
        feed_armed = 1'b1;
        // units leave reset at the end of high_cycle + 2
        busy_until = (high_cycle + 3 + 0.5) * period_ns;
        @(posedge clk);
        ready_mode = READY_RANDOM;
      end
      begin
        // the frozen core cannot make the read, and the ring issues it within one
        // handshake of five ring cycles
        ring_write(REG_REF_CTRL, 32'h1);
        repeat (10) @(negedge ring_clk);
        read_sent = 1'b1;
        ring_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID during core reset");
        ref_wait("reference read held over a core reset", polls);
        ring_expect(REG_REF_RDATA, 32'hffff_ffff, programmed_ref[8'h04], "reference read held over a core reset");
        ring_expect(REG_MON_TRACK, 32'hfff, 32'h0, "MON_TRACK after core reset");
        ring_expect(REG_MON_BLOCK, 32'hfff, 32'h0, "MON_BLOCK after core reset");
        ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after core reset");
      end
    join
    busy_until = 0.0;
    $display("core reset from cycle %0d to %0d, soft_ready low from cycle %0d", core_reset_low_cycle, core_reset_high_cycle, stall_cycle);
    if (core_reset_low_cycle != low_cycle || core_reset_high_cycle != high_cycle)
      fail("bench: core reset not where it was placed");
    if (low_cycle + 2 > stall_cycle + 200) fail("bench: core reset after the end of the stall");

    // ring access in traffic after the reset
    wait_cycles(700);
    ref_write(8'h44, programmed_ref[8'h44], 1'b1, polls);
    ref_check(8'h44, "reference write after core reset");
    phase_wait("short synced right after the core reset");
    end_checks(1'b0);

    // and again from a later sync
    load_case("short");
    program_case();
    phase_begin(1, 1'b1);
    feed_begin(1);
    phase_wait("short after core reset");
    end_checks(1'b0);
  endtask

  // ring reset in traffic, then an access in the first ring cycle taken
  task automatic test_ring_reset();
    logic [55:0] cut_packet;
    int ring_cycle;
    int reset_low;
    int reset_high;

    load_case("short");
    program_case();
    ready_mode = READY_RANDOM;
    phase_begin(1, 1'b1);
    feed_begin(1);
    wait_soft(100);
    ref_check(8'h5a, "reference read before ring reset");
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h5a, "REF_ADDR after a reference read");

    // a write to CTRL cut by the reset, and a whole one during it
    cut_packet = {8'h00, 32'h0000_0f77, REG_CTRL, 8'h00};
    ring_cycle = 0;
    reset_low = 2;
    reset_high = 14;
    while (ring_cycle <= reset_high + 1) begin
      @(negedge ring_clk);
      if (ring_cycle >= reset_low + 3) begin
        if (ring_out !== 8'h00 || ring_out_frame !== 1'b0)
          fail($sformatf("ring_out 0x%02h frame %0b during ring reset (ring cycle %0d)", ring_out, ring_out_frame, ring_cycle - reset_low));
      end
      if (ring_cycle == reset_low) ring_rst_n = 1'b0;
      if (ring_cycle == reset_high) ring_rst_n = 1'b1;
      if (ring_cycle < 6) begin
        ring_in = cut_packet[8*ring_cycle +: 8];
        ring_in_frame = 1'b1;
      end else if (ring_cycle >= 7 && ring_cycle < 13) begin
        ring_in = cut_packet[8*(ring_cycle - 7) +: 8];
        ring_in_frame = 1'b1;
      end else begin
        ring_in = 8'h00;
        ring_in_frame = 1'b0;
      end
      ring_cycle++;
    end

    // reset values, the first packet in the first ring cycle taken
    ring_expect(REG_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL after ring reset");
    ring_expect(REG_N0, 32'hffff_ffff, N0_RESET, "N0 after ring reset");
    ring_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after ring reset");
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h0, "REF_ADDR after ring reset");
    ring_expect(REG_REF_WDATA, 32'hffff_ffff, 32'h0, "REF_WDATA after ring reset");
    ring_expect(REG_REF_RDATA, 32'hffff_ffff, 32'h0, "REF_RDATA after ring reset");
    ring_expect(REG_REF_CTRL, 32'hffff_ffff, 32'h0, "REF_CTRL after ring reset");
    ring_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after ring reset");
    phase_wait("short over a ring reset");
    end_checks(1'b0);

    load_case("short");
    program_case();
    ref_check(8'h5a, "reference after ring reset");
    phase_begin(1, 1'b1);
    feed_begin(1);
    phase_wait("short after ring reset");
    end_checks(1'b0);
  endtask

  // worst legal ready pattern, then patterns beyond the window
  task automatic test_window();
    load_case("short");
    program_case();
    ready_mode = READY_GREEDY;
    phase_begin(2, 1'b1);
    feed_begin(2);
    phase_wait("short twice at the worst legal ready pattern");
    end_checks(1'b0);

    // three 200-cycle stalls one cycle apart, repeated
    ready_legal_required = 1'b0;
    ready_mode = READY_BEYOND;
    phase_begin(1, 1'b0);
    feed_begin(1);
    phase_wait("short beyond the ready window");
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    block_closed("short beyond the ready window");
    ring_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.overflow after stalls beyond the window");
    ring_write(REG_STATUS, 32'h0);
    ring_expect(REG_STATUS, 32'h1, 32'h1, "STATUS.overflow after writing 0");
    ring_write(REG_STATUS, 32'h1);
    status_cleared(32'h1, "STATUS.overflow after writing 1");

    // a pause of 800 cycles inside a packet makes a late block
    wait_cycles(1200);
    ready_legal_required = 1'b1;
    phase_begin(1, 1'b0);
    feed_begin(1);
    feed_pause_index = 3 * 192 + 256;
    feed_pause_left = 800;
    phase_wait("short with a pause of 800 cycles");
    wait_cycles(3000);
    block_closed("short with a pause of 800 cycles");
    ring_expect(REG_STATUS, 32'h3, 32'h2, "STATUS.late_block after a pause in a packet");
    ring_write(REG_STATUS, 32'h2);
    status_cleared(32'h2, "STATUS.late_block after writing 1");
  endtask

  // a sticky bit cleared through the handshake shows in the ring's copy within a few ring cycles
  task automatic status_cleared(input logic [31:0] mask, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_read(REG_STATUS, value);
      if ((value & mask) == 0) return;
    end
    fail($sformatf("%s: STATUS reads 0x%08h", what, value));
  endtask

  task automatic raw_packet_check(input string what, input logic [7:0] header, input logic [7:0] address,
                                  input logic [31:0] data, input int length, input logic [7:0] returned_header,
                                  input bit check_header);
    logic [55:0] returned;
    logic [6:0] returned_frame;
    logic [55:0] sent;
    logic [6:0] frame_mask;
    sent = {8'h5a, data, address, header};
    frame_mask = 7'((1 << length) - 1);
    ring_packet(header, address, data, length, returned, returned_frame);
    if (returned_frame !== frame_mask) fail($sformatf("%s: returned frame 0b%07b", what, returned_frame));
    if (check_header && returned[7:0] !== returned_header)
      fail($sformatf("%s: returned header 0x%02h, expected 0x%02h", what, returned[7:0], returned_header));
    for (int i = 1; i < length; i++)
      if (returned[8*i +: 8] !== sent[8*i +: 8])
        fail($sformatf("%s: returned byte %0d is 0x%02h, sent 0x%02h", what, i, returned[8*i +: 8], sent[8*i +: 8]));
  endtask

  // reference access in a 200-cycle stall; the second access is made while busy
  task automatic stalled_access(input logic [7:0] bin, input logic [31:0] value, input bit second_is_read);
    int stall_cycle;
    int polls;
    logic [31:0] rdata_before;
    ring_read(REG_REF_RDATA, rdata_before);
    ring_write(REG_REF_ADDR, {24'h0, bin});
    stall_room(200);
    ready_mode = READY_LOW;
    stall_cycle = cycle + 1;
    // the last frozen cycle is stall_cycle + 200, so the access is made at its end at the earliest
    busy_until = (stall_cycle + 201 + 0.5) * period_ns;
    fork
      begin
        wait_cycles(200);
        ready_mode = READY_HIGH;
      end
      begin
        ring_write(REG_REF_WDATA, value);
        if (second_is_read) ring_write(REG_REF_CTRL, 32'h1);
        else ring_write(REG_REF_WDATA, ~value);
        ref_wait("reference write in a stall", polls);
      end
    join
    busy_until = 0.0;
    programmed_ref[bin] = value;
    programmed_valid[bin] = 1'b1;
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, {24'h0, bin + 8'h1}, "REF_ADDR after a write in a stall");
    ring_expect(REG_REF_WDATA, 32'hffff_ffff, value, "REF_WDATA after an ignored write");
    ring_expect(REG_REF_RDATA, 32'hffff_ffff, rdata_before, "REF_RDATA after an ignored read");
    ring_expect(REG_STATUS, 32'h7, 32'h4, "STATUS.ref_overrun after an access while busy");
    ring_write(REG_STATUS, 32'h3);
    ring_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.ref_overrun after writing 1 to the other bits");
    ring_write(REG_STATUS, 32'h4);
    ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS.ref_overrun after writing 1");
    ref_check(bin, "reference write in a stall");
    wait_cycles(1000);
  endtask

  // a reference access timed into the estimator's reads of training block k, which
  // run from t0 + 847 to t0 + 1102 with t0 six cycles after the start; the start is
  // no earlier than two cycles after the block's last sample is given
  task automatic training_access(input int block, input logic [7:0] bin, input bit is_read);
    int last;
    int start_bound;
    int polls;
    int waited;
    string what;
    what = $sformatf("reference %s during training block %0d", is_read ? "read" : "write", block);
    if (block >= case_train_blocks) fail($sformatf("bench: block %0d is not a training block", block));
    last = case_first_sync + 192 * block + 255;
    ring_write(REG_REF_ADDR, {24'h0, bin});
    waited = 0;
    while (feed_index <= last && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    start_bound = sample_cycle[last] + 2;
    while (cycle < start_bound + 900) @(posedge clk);
    busy_until = (start_bound + 6 + 847 + 247 + 0.5) * period_ns;
    if (is_read) ring_write(REG_REF_CTRL, 32'h1);
    else ring_write(REG_REF_WDATA, programmed_ref[bin]);
    ref_wait(what, polls);
    busy_until = 0.0;
    $display("%s: busy for %0d polls, clear at cycle %0d, block start no earlier than cycle %0d",
             what, polls, cycle, start_bound);
    if (is_read) ring_expect(REG_REF_RDATA, 32'hffff_ffff, programmed_ref[bin], what);
    else ref_check(bin, what);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int polls;
    logic [7:0] bin;

    // reset values
    ring_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID reset value");
    ring_expect(REG_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL reset value");
    ring_expect(REG_N0, 32'hffff_ffff, N0_RESET, "N0 reset value");
    ring_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS reset value");
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h0, "REF_ADDR reset value");
    ring_expect(REG_REF_WDATA, 32'hffff_ffff, 32'h0, "REF_WDATA reset value");
    ring_expect(REG_REF_RDATA, 32'hffff_ffff, 32'h0, "REF_RDATA reset value");
    ring_expect(REG_REF_CTRL, 32'hffff_ffff, 32'h0, "REF_CTRL reset value");
    ring_expect(REG_MON_BLOCK, 32'hffff_ffff, 32'h0, "MON_BLOCK reset value");
    ring_expect(REG_MON_TRACK, 32'hffff_ffff, 32'h0, "MON_TRACK reset value");
    ring_expect(8'h28, 32'hffff_ffff, 32'h0, "unused address 0x28");
    ring_expect(8'hfc, 32'hffff_ffff, 32'h0, "unused address 0xfc");

    // read and write
    ring_write(REG_CTRL, 32'h0000_3ff7);
    ring_expect(REG_CTRL, 32'h0000_3ff7, 32'h0000_3ff7, "CTRL fields");
    ring_write(REG_CTRL, 32'h0000_2a53);
    ring_expect(REG_CTRL, 32'h0000_3ff7, 32'h0000_2a53, "CTRL fields");
    ring_write(REG_N0, 32'h0000_a5c3);
    ring_expect(REG_N0, 32'h0000_ffff, 32'h0000_a5c3, "N0");
    ring_write(REG_N0, 32'h0000_5a3c);
    ring_expect(REG_N0, 32'h0000_ffff, 32'h0000_5a3c, "N0");
    ring_write(REG_REF_ADDR, 32'h0000_00a5);
    ring_expect(REG_REF_ADDR, 32'h0000_00ff, 32'h0000_00a5, "REF_ADDR");
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
    ring_write(REG_REF_RDATA, 32'h1234_5678);
    ring_expect(REG_REF_RDATA, 32'hffff_ffff, 32'h0, "REF_RDATA after a write");
    ring_write(8'h28, 32'hffff_ffff);
    ring_expect(8'h28, 32'hffff_ffff, 32'h0, "unused address 0x28 after a write");
    ring_write(REG_STATUS, 32'h7);
    ring_expect(REG_STATUS, 32'hffff_ffff, 32'h0, "STATUS after writing ones");

    // packets not for this node, and frames of other lengths
    ring_write(REG_CTRL, CTRL_RESET);
    raw_packet_check("write with hop count 3", 8'h03, REG_CTRL, 32'h0000_0f77, 6, 8'h02, 1'b1);
    raw_packet_check("read with hop count 1", 8'h81, REG_ID, 32'h0bad_cafe, 6, 8'h80, 1'b1);
    raw_packet_check("write with done set", 8'h40, REG_CTRL, 32'h0000_0f77, 6, 8'h40, 1'b1);
    raw_packet_check("read with done set", 8'hc0, REG_ID, 32'h0bad_cafe, 6, 8'hc0, 1'b1);
    raw_packet_check("write of five bytes", 8'h00, REG_CTRL, 32'h0000_0f77, 5, 8'h00, 1'b0);
    raw_packet_check("write of seven bytes", 8'h00, REG_CTRL, 32'h0000_0f77, 7, 8'h00, 1'b0);
    ring_expect(REG_CTRL, 32'hffff_ffff, CTRL_RESET, "CTRL after packets that must not act");

    // reference writes and reads with the core idle
    ring_write(REG_REF_ADDR, 32'h10);
    for (int i = 0; i < 4; i++) begin
      bin = 8'(16 + i);
      ring_write(REG_REF_WDATA, 32'h1357_9bdf ^ (i * 32'h1111_0101));
      ref_wait("reference write", polls);
      programmed_ref[bin] = 32'h1357_9bdf ^ (i * 32'h1111_0101);
      programmed_valid[bin] = 1'b1;
      ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h11 + i, "REF_ADDR steps after a reference write");
    end
    ring_expect(REG_REF_WDATA, 32'hffff_ffff, programmed_ref[8'h13], "REF_WDATA");
    for (int i = 0; i < 4; i++) ref_check(8'(16 + i), "reference read");
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h13, "REF_ADDR after a reference read");
    ring_write(REG_REF_ADDR, 32'hff);
    ring_write(REG_REF_WDATA, 32'h8001_7ffe);
    ref_wait("reference write of bin 255", polls);
    programmed_ref[255] = 32'h8001_7ffe;
    programmed_valid[255] = 1'b1;
    ring_expect(REG_REF_ADDR, 32'hffff_ffff, 32'h0, "REF_ADDR wraps after bin 255");
    ref_check(8'hff, "reference read of bin 255");

    // accesses while the pipeline is frozen
    stalled_access(8'h20, 32'h2468_ace0, 1'b1);
    stalled_access(8'h21, 32'h7531_fdb9, 1'b0);

    // accesses during training blocks, which must wait for the estimator
    load_case("train8");
    program_case();
    ready_mode = READY_HIGH;
    phase_begin(1, 1'b1);
    feed_begin(1);
    training_access(2, 8'h5c, 1'b0);
    training_access(4, 8'hc3, 1'b1);
    phase_wait("train8 with reference accesses");
    end_checks(1'b0);

    // monitors are cleared by a write
    ring_write(REG_MON_TRACK, 32'h0);
    ring_write(REG_MON_BLOCK, 32'h0);
    clear_epoch();
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring_read(REG_MON_TRACK, value);
      if (value[11:0] == 0) break;
    end
    if (value[11:0] != 0) fail($sformatf("MON_TRACK reads %0d after a write", value[11:0]));
    ring_expect(REG_MON_BLOCK, 32'hfff, 32'h0, "MON_BLOCK after a write");
    ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS at the end");
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no end after %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'h1);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 1000; i++) low_history[i] = 1'b0;
    for (int i = 0; i < 256; i++) begin
      programmed_ref[i] = 32'h0;
      programmed_valid[i] = 1'b0;
    end
    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    bench_start();
    case (test_name)
      "workload": run_case("workload", READY_RANDOM, 1'b1);
      "train1": test_train1();
      "train2": run_case("train2", READY_RANDOM, 1'b0);
      "train8": run_case("train8", READY_GREEDY, 1'b0);
      "train16": run_case("train16", READY_RANDOM, 1'b0);
      "sync": run_case("sync", READY_RANDOM, 1'b0);
      "corereset": test_core_reset();
      "ringreset": test_ring_reset();
      "window": test_window();
      "ring": test_ring();
      "maindelay": run_case("maindelay", READY_RANDOM, 1'b0);
      "decisions": begin
        run_case("decisions", READY_RANDOM, 1'b0);
        run_case("saturation", READY_RANDOM, 1'b0);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
