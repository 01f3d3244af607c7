`timescale 1ns/1ps

module fde_lockstep_tb;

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
  localparam int BUSY_BIT = 8;

  // line rate (499.2 MS/s) against the 1.126 GHz clock
  localparam int RATE_NUM = 4432896;
  localparam int RATE_DEN = 10000000;

  localparam int SAMPLE_MAX = 16384;
  localparam int MISMATCH_LIMIT = 20;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_GREEDY = 2;
  localparam int READY_BEYOND = 3;

  // inputs shared by both releases
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] smp_i = 8'h00;
  logic [7:0] smp_q = 8'h00;
  logic smp_valid = 1'b0;
  logic smp_sync = 1'b0;
  logic soft_ready = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;

  // outputs of release 1.1 (base) and release 1.2 (gated)
  wire [7:0] base_soft_data;
  wire base_soft_valid;
  wire base_soft_first;
  wire [7:0] base_ring_out;
  wire base_ring_out_frame;
  wire [15:0] base_scan_out;
  wire [7:0] gated_soft_data;
  wire gated_soft_valid;
  wire gated_soft_first;
  wire [7:0] gated_ring_out;
  wire gated_ring_out_frame;
  wire [15:0] gated_scan_out;

  base_fde u_base (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .smp_sync(smp_sync),
    .soft_data(base_soft_data),
    .soft_valid(base_soft_valid),
    .soft_first(base_soft_first),
    .soft_ready(soft_ready),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(base_ring_out),
    .ring_out_frame(base_ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(base_scan_out)
  );

  fde u_gated (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .smp_sync(smp_sync),
    .soft_data(gated_soft_data),
    .soft_valid(gated_soft_valid),
    .soft_first(gated_soft_first),
    .soft_ready(soft_ready),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(gated_ring_out),
    .ring_out_frame(gated_ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(gated_scan_out)
  );

  // run options
  string scenario = "";
  int unsigned seed = 1;
  real period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock starts 3.217 ns late so that its edges never meet those of clk
  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // results
  int mismatches = 0;
  int bench_errors = 0;
  bit finished = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint soft_compared = 0;
  longint ring_bytes_compared = 0;
  int ring_packets = 0;
  int soft_required = 1;
  int ring_required = 1;

  function automatic void bench_error(input string message);
    if (finished) return;
    bench_errors++;
    $display("ERROR %s core cycle %0d ring cycle %0d: %s", scenario, core_cycle, ring_cycle, message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
`ifdef GATE_ACTIVITY
    if ($test$plusargs("activity")) begin
      longint idle_limit;
      idle_limit = 16;
      void'($value$plusargs("activity_idle_limit=%d", idle_limit));
      fde_gate_activity_pkg::counting = 1'b0;
      if (fde_gate_activity_pkg::report(idle_limit) > 0) bench_error("gate activity over the limit");
    end
`endif
    if (soft_compared < soft_required)
      bench_error($sformatf("%0d soft transfers compared, the scenario needs %0d", soft_compared, soft_required));
    if (ring_packets < ring_required)
      bench_error($sformatf("%0d ring packets sent, the scenario needs %0d", ring_packets, ring_required));
    $display("%s: %0d core cycles, %0d ring cycles, %0d soft transfers and %0d ring bytes compared (%0d ring packets), %0d mismatches, %0d bench errors",
             scenario, core_cycle, ring_cycle, soft_compared, ring_bytes_compared, ring_packets, mismatches, bench_errors);
    finished = 1'b1;
    if (mismatches == 0 && bench_errors == 0) $display("LOCKSTEP PASS");
    else $display("LOCKSTEP FAIL");
    $finish;
  endfunction

  function automatic void mismatch(input string domain, input longint cycle, input string port, input logic [7:0] base_value,
                                   input logic [7:0] gated_value);
    if (finished) return;
    mismatches++;
    $display("MISMATCH %s %s cycle %0d (%0.3f ns): %s release 1.1 0x%02h, release 1.2 0x%02h",
             scenario, domain, cycle, $realtime, port, base_value, gated_value);
    if (mismatches >= MISMATCH_LIMIT) begin
      $display("%0d mismatches, stopping", mismatches);
      finish_run();
    end
  endfunction

  // comparison at the falling edge of each clock; the core side's also
  // counts the cycles and drives the inputs, so that every step sees one count
  function automatic void compare_core();
    if (base_soft_valid !== gated_soft_valid)
      mismatch("core", core_cycle, "soft_valid", {7'd0, base_soft_valid}, {7'd0, gated_soft_valid});
    if (base_soft_valid || gated_soft_valid) begin
      soft_compared++;
      if (base_soft_data !== gated_soft_data) mismatch("core", core_cycle, "soft_data", base_soft_data, gated_soft_data);
      if (base_soft_first !== gated_soft_first)
        mismatch("core", core_cycle, "soft_first", {7'd0, base_soft_first}, {7'd0, gated_soft_first});
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (base_ring_out_frame !== gated_ring_out_frame)
      mismatch("ring", ring_cycle, "ring_out_frame", {7'd0, base_ring_out_frame}, {7'd0, gated_ring_out_frame});
    if (base_ring_out !== gated_ring_out) mismatch("ring", ring_cycle, "ring_out", base_ring_out, gated_ring_out);
    if (base_ring_out_frame) ring_bytes_compared++;
  end

  // case data: configuration, reference and samples from the model
  logic [31:0] case_config [0:3];
  logic [31:0] case_ref [0:255];
  logic [31:0] case_samples [0:SAMPLE_MAX-1];
  int case_sample_count = 0;
  int case_first_sync = 0;
  string case_name = "";

  task automatic load_case(input string name);
    string directory;
    int descriptor;
    directory = {"tests/cases/", name, "/"};
    descriptor = $fopen({directory, "samples.hex"}, "r");
    if (descriptor == 0) begin
      bench_error($sformatf("missing case %s", name));
      finish_run();
      return;
    end
    $fclose(descriptor);
    for (int i = 0; i < 4; i++) case_config[i] = 32'hffff_ffff;
    for (int i = 0; i < 256; i++) case_ref[i] = 32'hffff_ffff;
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "ref.hex"}, case_ref);
    $readmemh({directory, "samples.hex"}, case_samples);
    case_sample_count = int'(case_config[2]);
    if (case_config[3] === 32'hffff_ffff || case_ref[255] === 32'hffff_ffff || case_sample_count == 0 ||
        case_sample_count > SAMPLE_MAX) begin
      bench_error($sformatf("case %s: incomplete files", name));
      finish_run();
      return;
    end
    case_first_sync = 0;
    while (case_first_sync < case_sample_count && !case_samples[case_first_sync][16]) case_first_sync++;
    case_name = name;
  endtask

  // sample feed: a queue of samples (sync in bit 16, Q, I) and of idle
  // runs (bit 31 set, cycles in bits 23 to 0)
  int unsigned feed_queue [$];
  int feed_rate = RATE_NUM;
  int feed_accumulator = 0;
  int idle_left = 0;
  longint feed_start_cycle = 0;
  longint last_sample_cycle = 0;

  // the packet as the bench sees it, to time accesses against training
  int packet_samples = 0;
  int packet_train_blocks = 1;
  int bench_train_blocks = 4;
  longint training_end_cycle = -1;
  int packets_started = 0;
  int samples_after_reset = 0;

  function automatic void push_case(input int first, input int count, input bit sync_first);
    int unsigned word;
    for (int i = 0; i < count; i++) begin
      word = case_samples[(first + i) % case_sample_count] & 32'h1_ffff;
      if (i == 0 && sync_first) word |= 32'h1_0000;
      feed_queue.push_back(word);
    end
  endfunction

  function automatic void push_packet();
    push_case(case_first_sync, case_sample_count - case_first_sync, 1'b1);
  endfunction

  function automatic void push_random(input int count, input bit sync_first);
    for (int i = 0; i < count; i++) feed_queue.push_back((rand32() & 32'hffff) | ((i == 0 && sync_first) ? 32'h1_0000 : 0));
  endfunction

  function automatic void push_idle(input int cycles);
    if (cycles > 0) feed_queue.push_back(32'h8000_0000 | cycles);
  endfunction

  function automatic void drive_samples();
    int unsigned word;
    bit give;
    give = 1'b0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_i = 8'(rand32());
    smp_q = 8'(rand32());
    if (core_cycle < feed_start_cycle) return;
    if (core_cycle == feed_start_cycle) feed_accumulator = RATE_DEN;
    if (idle_left > 0) begin
      idle_left--;
      if (idle_left == 0) feed_accumulator = RATE_DEN;
      return;
    end
    if (feed_queue.size() == 0) return;
    word = feed_queue[0];
    if (word[31]) begin
      void'(feed_queue.pop_front());
      idle_left = int'(word[23:0]) - 1;
      if (idle_left == 0) feed_accumulator = RATE_DEN;
      return;
    end
    feed_accumulator += feed_rate;
    if (feed_accumulator >= RATE_DEN) begin
      feed_accumulator -= RATE_DEN;
      give = 1'b1;
    end
    if (!give) return;
    void'(feed_queue.pop_front());
    smp_valid = 1'b1;
    smp_sync = word[16];
    smp_q = word[15:8];
    smp_i = word[7:0];
    last_sample_cycle = core_cycle;
    if (core_resets > 0 && core_cycle == core_reset_high_cycle + 2) samples_after_reset++;
    if (word[16]) begin
      packet_samples = 0;
      packet_train_blocks = bench_train_blocks;
      packets_started++;
    end
    packet_samples++;
    if (packet_samples == 192 * (packet_train_blocks - 1) + 256) training_end_cycle = core_cycle;
  endfunction

  // soft_ready: the interface asks for at least 700 high cycles in every
  // 1,000 and low runs of 200 at most
  int ready_mode = READY_HIGH;
  bit low_history [0:999];
  int lows_recent = 0;
  int low_run = 0;
  bit random_low = 1'b0;
  int random_left = 0;
  int beyond_position = 0;

  function automatic bit next_ready();
    bit legal_low;
    bit ready;
    legal_low = (low_run < 200) && (lows_recent < 300);
    case (ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_GREEDY: ready = !legal_low;
      READY_BEYOND: begin
        // three stalls of 200 cycles, one cycle apart
        ready = (beyond_position == 200 || beyond_position == 401 || beyond_position >= 602);
        beyond_position = (beyond_position + 1) % 1400;
      end
      default: begin
        if (random_left <= 0) begin
          random_low = !random_low;
          case (rand32() % 4)
            0: random_left = random_low ? 200 : 1;
            1: random_left = 1 + int'(rand32() % 4);
            default: random_left = random_low ? 1 + int'(rand32() % 200) : 1 + int'(rand32() % 300);
          endcase
        end
        if (random_low && !legal_low) begin
          random_low = 1'b0;
          random_left = 1 + int'(rand32() % 50);
        end
        ready = !random_low;
        random_left--;
      end
    endcase
    if (ready_mode != READY_BEYOND && !ready && !legal_low) bench_error("soft_ready pattern left the interface window");
    low_run = ready ? 0 : low_run + 1;
    lows_recent = lows_recent + (ready ? 0 : 1) - (low_history[int'(core_cycle % 1000)] ? 1 : 0);
    low_history[int'(core_cycle % 1000)] = !ready;
    return ready;
  endfunction

  // core reset: held low for core_reset_left cycles
  bit powered = 1'b0;
  int core_reset_left = 0;
  longint core_reset_high_cycle = 0;
  int core_resets = 0;

  always @(negedge clk) begin
    bit high;
    core_cycle++;
    compare_core();
    high = powered && core_reset_left == 0;
    if (core_reset_left > 0) core_reset_left--;
    if (high && !rst_n) core_reset_high_cycle = core_cycle;
    rst_n = high;
    soft_ready = next_ready();
    drive_samples();
  end

  // a core reset of the given length from the next cycle on; the first
  // cycle that can take a sample is returned
  task automatic core_reset(input int length, output longint first_taken);
    @(posedge clk);
    core_reset_left = length;
    first_taken = core_cycle + length + 3;
    core_resets++;
    feed_queue.delete();
    idle_left = 0;
  endtask

  // where a reference request reached release 1.1's core after a core
  // reset, to show that the scenario put it into the first cycles
  bit request_report = 1'b0;
  bit request_previous = 1'b0;

  always @(negedge clk) begin
    if (request_report && u_base.u_core_regs.ref_req && !request_previous && core_resets > 0)
      $display("reference request at core cycle %0d, %0d cycles after the core reset ended", core_cycle,
               core_cycle - core_reset_high_cycle);
    request_previous = u_base.u_core_regs.ref_req;
  end

  // ring master: every packet goes through one lock, and the master reads
  // what release 1.1 returns
  semaphore ring_lock = new(1);
  real ring_read_time = 0.0;

  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             input int length, output logic [55:0] returned);
    logic [55:0] sent;
    sent = {8'h5a, data, address, header};
    returned = '0;
    ring_lock.get(1);
    for (int i = 0; i <= length; i++) begin
      @(negedge ring_clk);
      if (i == 0 && ring_cycle == ring_reset_high_cycle + 2) packets_after_ring_reset++;
      if (i > 0 && i <= 7) returned[8*(i-1) +: 8] = base_ring_out;
      if (i < length) begin
        ring_in = (i < 7) ? sent[8*i +: 8] : 8'(rand32());
        ring_in_frame = 1'b1;
      end else begin
        ring_in = 8'(rand32());
        ring_in_frame = 1'b0;
      end
    end
    ring_packets++;
    ring_lock.put(1);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] returned;
    ring_packet(8'h00, address, data, 6, returned);
  endtask

  // what release 1.1 returned, so that a scenario can show that its
  // stimulus set the sticky bits and monitors
  logic [31:0] status_seen = '0;
  bit mon_block_seen = 1'b0;
  bit mon_track_seen = 1'b0;

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] returned;
    ring_packet(8'h80, address, rand32(), 6, returned);
    data = returned[47:16];
    if (address == REG_STATUS) status_seen |= data;
    if (address == REG_MON_BLOCK && data[11:0] != 0) mon_block_seen = 1'b1;
    if (address == REG_MON_TRACK && data[11:0] != 0) mon_track_seen = 1'b1;
  endtask

  int last_polls = 0;

  task automatic busy_wait(input string what);
    logic [31:0] value;
    for (int polls = 0; polls < 400; polls++) begin
      ring_read(REG_REF_CTRL, value);
      last_polls = polls;
      if (!value[BUSY_BIT]) return;
    end
    bench_error($sformatf("%s: REF_CTRL.busy still set in release 1.1 after 400 polls", what));
  endtask

  task automatic ref_write(input logic [7:0] bin, input logic [31:0] value);
    ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_WDATA, value);
    busy_wait("reference write");
  endtask

  task automatic ref_read(input logic [7:0] bin);
    logic [31:0] value;
    ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_CTRL, 32'h1);
    busy_wait("reference read");
    ring_read(REG_REF_RDATA, value);
  endtask

  // every bin of the reference is in both macros from time zero (all cases
  // share it), so a scenario writes only a few bins over the ring unless
  // +ring_reference asks for all of them
  function automatic void preload_reference();
    for (int bin = 0; bin < 256; bin++) begin
      u_base.u_estimator.u_ref_ram.u_macro.mem[bin] = case_ref[bin];
      u_gated.u_estimator.u_ref_ram.u_macro.mem[bin] = case_ref[bin];
    end
  endfunction

  task automatic program_case(input logic [31:0] ctrl);
    int first;
    int count;
    first = 0;
    count = 256;
    if (!$test$plusargs("ring_reference")) begin
      first = random_range(0, 255);
      count = 6;
    end
    ring_write(REG_REF_ADDR, first);
    for (int i = 0; i < count; i++) begin
      ring_write(REG_REF_WDATA, case_ref[(first + i) % 256]);
      busy_wait("reference programming");
    end
    configure(ctrl, case_config[1]);
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] n0);
    ring_write(REG_CTRL, ctrl);
    ring_write(REG_N0, n0);
    bench_train_blocks = 1 << ((ctrl[2:0] > 3'd4) ? 4 : int'(ctrl[2:0]));
    // the core's copy follows within 10 ring cycles
    repeat (12) @(negedge ring_clk);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    logic [7:0] addresses [12] = '{REG_ID, REG_CTRL, REG_N0, REG_STATUS, REG_REF_ADDR, REG_REF_WDATA, REG_REF_RDATA,
                                   REG_REF_CTRL, REG_MON_BLOCK, REG_MON_TRACK, 8'h28, 8'hfc};
    foreach (addresses[i]) ring_read(addresses[i], value);
  endtask

  task automatic read_status_registers();
    logic [31:0] value;
    logic [7:0] addresses [5] = '{REG_STATUS, REG_MON_BLOCK, REG_MON_TRACK, REG_REF_CTRL, REG_REF_RDATA};
    ring_read(addresses[rand32() % 5], value);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_feed(input int limit);
    int waited;
    waited = 0;
    while ((feed_queue.size() > 0 || idle_left > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) bench_error($sformatf("sample feed still running after %0d cycles", limit));
  endtask

  // the last block leaves about 1,500 unfrozen cycles after its last sample
  task automatic wait_drain();
    wait_feed(200000);
    wait_cycles(ready_mode == READY_HIGH ? 1700 : 3000);
  endtask

  task automatic bench_start();
    wait_cycles(16);
    powered = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the first packet waits 20 ring cycles after both resets
    repeat (24) @(negedge ring_clk);
  endtask

  // scenarios

  // training at each train_log2 with the model's packets at line rate,
  // then further packets after idle gaps
  task automatic scenario_training();
    string cases [4] = '{"train1", "train2", "train8", "train16"};
    load_case("short");
    program_case(case_config[0]);
    foreach (cases[i]) begin
      load_case(cases[i]);
      configure(case_config[0], case_config[1]);
      push_packet();
      push_idle(random_range(1, 3000));
      push_packet();
      wait_feed(100000);
      read_all_registers();
    end
    load_case("short");
    for (int train_log2 = 0; train_log2 <= 7; train_log2 += 5) begin
      configure({18'd0, 6'(random_range(0, 63)), 4'(random_range(2, 15)), 1'b0, 3'(train_log2)}, rand32() & 32'hffff);
      push_random(192 * ((1 << (train_log2 > 4 ? 4 : train_log2)) + 4) + 64, 1'b1);
      push_idle(random_range(1, 200));
    end
    wait_drain();
    read_all_registers();
  endtask

  // new packets that cut the current one at random points, from inside the
  // first block to the soft values
  task automatic scenario_sync();
    load_case("sync");
    program_case(case_config[0]);
    push_packet();
    wait_feed(100000);
    load_case("train2");
    configure(case_config[0], case_config[1]);
    for (int i = 0; i < 12; i++) begin
      int cut;
      case (i % 4)
        0: cut = random_range(1, 255);
        1: cut = random_range(256, 192 * 3 + 256);
        2: cut = random_range(192 * 4 + 256, case_sample_count - case_first_sync - 1);
        default: cut = 192 * random_range(1, 6) + 256 + random_range(-2, 2);
      endcase
      push_case(case_first_sync, cut, 1'b1);
    end
    push_packet();
    wait_drain();
    read_all_registers();
  endtask

  // the worst legal ready pattern and random ones at the limits
  task automatic scenario_ready();
    load_case("workload");
    program_case(case_config[0]);
    ready_mode = READY_GREEDY;
    push_packet();
    wait_feed(100000);
    ready_mode = READY_RANDOM;
    load_case("maindelay");
    configure(case_config[0], case_config[1]);
    push_packet();
    push_packet();
    wait_drain();
    read_all_registers();
  endtask

  // core resets at random points of traffic, each with a sync sample and a
  // reference access in the first cycles after it
  task automatic scenario_core_reset();
    longint first_taken;
    load_case("short");
    program_case(case_config[0]);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 6; i++) begin
      push_packet();
      wait_cycles(random_range(300, 3000));
      fork
        begin
          core_reset(random_range(1, 40), first_taken);
          feed_start_cycle = first_taken;
          push_packet();
        end
        begin
          // the access reaches the core around the end of the reset
          wait_cycles(random_range(0, 60));
          if (i % 2 == 0) ring_write(REG_REF_CTRL, 32'h1);
          else ring_write(REG_REF_WDATA, case_ref[rand32() % 256]);
          busy_wait("reference access over a core reset");
        end
      join
      wait_feed(100000);
    end
    wait_drain();
    read_all_registers();
    $display("%0d core resets, %0d with a sync sample in the first cycle taken", core_resets, samples_after_reset);
    if (samples_after_reset != core_resets) bench_error("a sync sample missed the first cycle after a core reset");
  endtask

  // ring resets inside packets, the next packet in the first ring cycle taken
  longint ring_reset_high_cycle = -10;
  int packets_after_ring_reset = 0;

  task automatic ring_reset(input int position, input int length);
    logic [55:0] sent;
    ring_lock.get(1);
    sent = {8'h5a, 32'h0000_0f77, REG_CTRL, 8'h00};
    for (int i = 0; i < position + length + 2; i++) begin
      @(negedge ring_clk);
      if (i == position) ring_rst_n = 1'b0;
      if (i == position + length) begin
        ring_rst_n = 1'b1;
        ring_reset_high_cycle = ring_cycle;
      end
      ring_in = sent[8*(i % 7) +: 8];
      ring_in_frame = (i % 7) != 6;
    end
    ring_lock.put(1);
  endtask

  task automatic scenario_ring_reset();
    load_case("short");
    program_case(case_config[0]);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 6; i++) begin
      push_packet();
      wait_cycles(random_range(300, 2500));
      if (i % 3 == 2) begin
        // a reference access abandoned by the reset
        ring_write(REG_REF_CTRL, 32'h1);
        repeat (random_range(0, 8)) @(negedge ring_clk);
      end
      ring_reset(random_range(0, 12), random_range(1, 6));
      // ring cycle c + 2 after the reset: a read, then the configuration again
      read_all_registers();
      configure(case_config[0], case_config[1]);
      wait_feed(100000);
    end
    wait_drain();
    read_all_registers();
    $display("6 ring resets, %0d with a packet in the first ring cycle taken", packets_after_ring_reset);
    if (packets_after_ring_reset != 6) bench_error("a packet missed the first ring cycle after a ring reset");
  endtask

  // status and monitor registers read at random times, cleared now and then,
  // with stalls beyond the window and a pause that make them set
  task automatic scenario_status();
    bit traffic_done;
    load_case("workload");
    program_case(case_config[0]);
    ready_mode = READY_RANDOM;
    push_packet();
    push_idle(random_range(1, 500));
    load_case("train1");
    push_case(case_first_sync, 3 * 192 + 256, 1'b1);
    push_idle(800);
    push_case(case_first_sync + 3 * 192 + 256, case_sample_count - case_first_sync - 3 * 192 - 256, 1'b0);
    traffic_done = 1'b0;
    fork
      begin
        wait_feed(200000);
        // late_block cleared first, so that overflow is seen alone
        wait_cycles(1500);
        ring_write(REG_STATUS, 32'h7);
        ready_mode = READY_BEYOND;
        push_packet();
        wait_feed(100000);
        ready_mode = READY_HIGH;
        wait_drain();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          read_status_registers();
          case (rand32() % 16)
            // a clear before both bits were seen could hide one of them
            0: if (status_seen[1:0] == 2'b11) ring_write(REG_STATUS, rand32() & 32'h7);
            1: ring_write(REG_MON_BLOCK, rand32());
            2: ring_write(REG_MON_TRACK, rand32());
            3: repeat (random_range(1, 300)) @(negedge ring_clk);
            default: repeat (random_range(0, 3)) @(negedge ring_clk);
          endcase
        end
      end
    join
    read_all_registers();
    $display("STATUS bits seen 0b%03b, MON_BLOCK seen nonzero %0d, MON_TRACK seen nonzero %0d", status_seen[2:0],
             mon_block_seen, mon_track_seen);
    if (status_seen[1:0] != 2'b11 || !mon_block_seen || !mon_track_seen)
      bench_error("the traffic did not set overflow, late_block and both monitors");
  endtask

  // reference accesses between packets, at the end of training and right
  // after core resets
  task automatic scenario_reference();
    longint first_taken;
    longint target;
    int training_waits;
    training_waits = 0;
    load_case("short");
    program_case(case_config[0]);
    ready_mode = READY_HIGH;

    // estimator idle
    for (int i = 0; i < 8; i++) begin
      if (rand32() % 2 == 0) ref_write(8'(rand32()), case_ref[rand32() % 256]);
      else ref_read(8'(rand32()));
    end

    // at the end of training: the last training block's reads end about
    // 1,110 cycles after its last sample
    for (int i = 0; i < 8; i++) begin
      load_case((i % 2 == 0) ? "train2" : "train8");
      configure(case_config[0], case_config[1]);
      training_end_cycle = -1;
      push_packet();
      while (training_end_cycle < 0) @(posedge clk);
      target = training_end_cycle + 1110 - 110 + random_range(-150, 150);
      while (core_cycle < target) @(posedge clk);
      if (i % 3 == 0) ring_write(REG_REF_WDATA, case_ref[rand32() % 256]);
      else ring_write(REG_REF_CTRL, 32'h1);
      busy_wait("reference access at the end of training");
      if (last_polls > 0) training_waits++;
      ring_write(REG_REF_ADDR, rand32());
      wait_feed(100000);
      wait_cycles(random_range(0, 1800));
      ref_read(8'(rand32()));
    end

    $display("%0d of 8 accesses at the end of training found busy set", training_waits);
    if (training_waits == 0) bench_error("no access at the end of training had to wait");

    // right after a core reset: a request takes about 165 core cycles from
    // the start of its ring packet to the core's request
    ready_mode = READY_RANDOM;
    request_report = 1'b1;
    for (int i = 0; i < 6; i++) begin
      int length;
      push_packet();
      wait_cycles(random_range(500, 3000));
      length = random_range(60, 200);
      core_reset(length, first_taken);
      feed_start_cycle = first_taken + random_range(0, 400);
      push_packet();
      while (core_cycle < first_taken - 165 + random_range(-20, 40)) @(posedge clk);
      if (i % 2 == 0) ring_write(REG_REF_WDATA, case_ref[rand32() % 256]);
      else ring_write(REG_REF_CTRL, 32'h1);
      busy_wait("reference access after a core reset");
      ref_read(8'(rand32()));
      wait_feed(100000);
    end
    wait_drain();
    read_all_registers();
  endtask

  // everything at random
  task automatic scenario_mix();
    string cases [6] = '{"short", "train1", "train2", "maindelay", "decisions", "saturation"};
    int events;
    bit traffic_done;
    longint first_taken;
    events = 40;
    void'($value$plusargs("events=%d", events));
    load_case("short");
    program_case(case_config[0]);
    traffic_done = 1'b0;
    fork
      begin
        for (int i = 0; i < events; i++) begin
          int choice;
          choice = random_range(0, 99);
          load_case(cases[rand32() % 6]);
          feed_rate = (choice < 80) ? RATE_NUM : random_range(RATE_NUM / 2, 7500000);
          case (random_range(0, 9))
            0: ready_mode = READY_GREEDY;
            1, 2: ready_mode = READY_HIGH;
            default: ready_mode = READY_RANDOM;
          endcase
          if (choice < 50) begin
            push_packet();
          end else if (choice < 75) begin
            push_case(case_first_sync, random_range(1, case_sample_count - case_first_sync), 1'b1);
          end else if (choice < 85) begin
            push_random(random_range(64, 2000), rand32() % 4 != 0);
          end else begin
            push_packet();
            wait_cycles(random_range(100, 4000));
            core_reset(random_range(1, 50), first_taken);
            feed_start_cycle = first_taken + ((rand32() % 2 == 0) ? 0 : random_range(1, 300));
            push_packet();
          end
          push_idle(random_range(1, 2000));
          wait_feed(200000);
        end
        feed_rate = RATE_NUM;
        ready_mode = READY_HIGH;
        wait_drain();
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          logic [31:0] value;
          case (random_range(0, 19))
            0, 1: ref_write(8'(rand32()), case_ref[rand32() % 256]);
            2, 3: ref_read(8'(rand32()));
            4: configure({18'd0, 6'(random_range(0, 63)), 4'(random_range(2, 15)), 1'b0, 3'(random_range(0, 7))},
                         rand32() & 32'hffff);
            5: ring_write(REG_STATUS, rand32() & 32'h7);
            6: ring_write(8'(4 * random_range(8, 9)), rand32());
            7: begin
              logic [55:0] returned;
              // packets for other nodes, done packets and frames of other lengths
              ring_packet(8'(rand32()), 8'(4 * random_range(0, 10)), rand32(), random_range(1, 9), returned);
            end
            8: if (random_range(0, 9) == 0) begin
              ring_reset(random_range(0, 12), random_range(1, 6));
              configure(case_config[0], case_config[1]);
            end
            9: repeat (random_range(1, 200)) @(negedge ring_clk);
            default: ring_read(8'(4 * random_range(0, 10)), value);
          endcase
        end
      end
    join
    read_all_registers();
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error($sformatf("watchdog: no end after %0.0f us", limit_us));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 32'h1);
    if (random_state == 0) random_state = 32'h1;
    for (int i = 0; i < 1000; i++) low_history[i] = 1'b0;
    $display("%s: seed %0d", scenario, seed);
    load_case("short");
    preload_reference();
    bench_start();
`ifdef GATE_ACTIVITY
    fde_gate_activity_pkg::counting = $test$plusargs("activity");
`else
    if ($test$plusargs("activity")) bench_error("+activity needs a bench built with the gate activity check");
`endif
    case (scenario)
      "training": scenario_training();
      "sync": scenario_sync();
      "ready": scenario_ready();
      "corereset": scenario_core_reset();
      "ringreset": scenario_ring_reset();
      "status": scenario_status();
      "reference": scenario_reference();
      "mix": scenario_mix();
      default: bench_error($sformatf("unknown scenario '%s'", scenario));
    endcase
    finish_run();
  end

endmodule
