`timescale 1ns/1ps

module fde_mends_tb;

  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_N0 = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0c;
  localparam logic [7:0] REG_REF_ADDR = 8'h10;
  localparam logic [7:0] REG_REF_WDATA = 8'h14;
  localparam logic [7:0] REG_REF_CTRL = 8'h1c;
  localparam logic [7:0] REG_MON_BLOCK = 8'h20;
  localparam logic [7:0] REG_MON_TRACK = 8'h24;

  localparam int TRACK_LATENCY = 1142;
  localparam int BLOCK_INTERVAL = 256;
  localparam int SOFT_TOLERANCE = 4;
  localparam int PLAY_MAX = 4096;

  // line rate (499.2 MS/s) against the nominal 1.126 GHz clock, in samples per cycle
  localparam longint RATE_NUM = 4432896;
  localparam longint RATE_DEN = 10000000;

  localparam int READY_HIGH = 0;
  localparam int READY_WINDOW = 1;
  localparam int READY_STALL = 2;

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
  logic soft_ready = 1'b1;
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

  real period_ns = 0.888;
  string case_name = "";
  bit finished = 1'b0;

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

  function automatic void fail(input string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL: %s (%s, %0.3f ns)", reason, case_name, $realtime);
    $finish;
  endfunction

  function automatic void note(input string message);
    if (!finished) $display("%s", message);
  endfunction

  // watchdog
  initial begin
    real limit_us;
    #0.001;
    limit_us = 100.0 + 0.12 * period_ns * 1000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog, no end after %0.0f us", limit_us));
  end

  // samples of one play
  logic [7:0] play_i [0:PLAY_MAX-1];
  logic [7:0] play_q [0:PLAY_MAX-1];
  bit play_sync [0:PLAY_MAX-1];
  bit play_fast [0:PLAY_MAX-1];
  int play_length = 0;
  int play_main_delay = 0;
  int packet_start [0:3];
  int packet_count = 0;

  // preamble period, a chirp of 256 samples with a flat spectrum
  logic [7:0] chirp_i [0:255];
  logic [7:0] chirp_q [0:255];
  logic [31:0] reference [0:255];
  int unsigned chip_state = 32'h2545_f491;

  function automatic bit next_chip();
    chip_state ^= chip_state << 13;
    chip_state ^= chip_state >> 17;
    chip_state ^= chip_state << 5;
    return chip_state[7];
  endfunction

  function automatic void make_chirp();
    real angle;
    real spectrum_i;
    real spectrum_q;
    real power;
    real cosine [0:255];
    real sine [0:255];
    int value_i;
    int value_q;
    for (int n = 0; n < 256; n++) begin
      cosine[n] = $cos(2.0 * 3.141592653589793 * n / 256.0);
      sine[n] = $sin(2.0 * 3.141592653589793 * n / 256.0);
      angle = -3.141592653589793 * ((n * n) % 512) / 256.0;
      chirp_i[n] = 8'(int'(64.0 * $cos(angle)));
      chirp_q[n] = 8'(int'(64.0 * $sin(angle)));
    end

    // reference R = 2^25 / conj(C), C the spectrum of 4 s over one period
    for (int bin = 0; bin < 256; bin++) begin
      spectrum_i = 0.0;
      spectrum_q = 0.0;
      for (int n = 0; n < 256; n++) begin
        spectrum_i += 4.0 * ($signed(chirp_i[n]) * cosine[(n * bin) % 256] + $signed(chirp_q[n]) * sine[(n * bin) % 256]);
        spectrum_q += 4.0 * ($signed(chirp_q[n]) * cosine[(n * bin) % 256] - $signed(chirp_i[n]) * sine[(n * bin) % 256]);
      end
      power = spectrum_i * spectrum_i + spectrum_q * spectrum_q;
      value_i = int'($floor(33554432.0 * spectrum_i / power + 0.5));
      value_q = int'($floor(33554432.0 * spectrum_q / power + 0.5));
      if (value_i > 32767 || value_i < -32768 || value_q > 32767 || value_q < -32768)
        fail($sformatf("bench: reference of bin %0d out of range", bin));
      reference[bin] = {16'(value_q), 16'(value_i)};
    end
  endfunction

  // chirp preamble, then BPSK chips on I
  function automatic void add_packet(input int length, input int preamble, input bit fast, input bit sync_fast);
    int index;
    packet_start[packet_count] = play_length;
    packet_count++;
    for (int n = 0; n < length; n++) begin
      index = play_length;
      if (n < preamble) begin
        play_i[index] = chirp_i[n % 256];
        play_q[index] = chirp_q[n % 256];
      end else begin
        play_i[index] = next_chip() ? 8'sd64 : -8'sd64;
        play_q[index] = 8'h00;
      end
      play_sync[index] = (n == 0);
      play_fast[index] = fast || (n == 0 && sync_fast);
      play_length++;
    end
  endfunction

  // core side, driven and sampled at the falling edge
  int cycle = 0;
  int ready_mode = READY_HIGH;
  int window_origin = 0;
  int stall_anchor = -1;
  int stall_from = 0;
  int stall_length = 0;
  bit low_history [0:999];
  int lows_recent = 0;
  int low_run = 0;

  bit feed_on = 1'b0;
  int feed_index = 0;
  longint feed_accumulator = 0;
  int sample_cycle [0:PLAY_MAX-1];

  bit capture_on = 1'b0;
  logic [8:0] stream [$];
  logic [8:0] reference_stream [$];

  // watched block, with the cycles of its first soft value and of its last weight write
  // (1,148 unfrozen cycles after its start)
  int watch_index = -1;
  int watch_countdown = 0;
  int watch_soft_cycle = 0;
  int watch_weight_cycle = 0;

  function automatic bit next_ready();
    int position;
    case (ready_mode)
      READY_WINDOW: begin
        // 200 low, 1 high, 100 low, 699 high
        position = (cycle - window_origin) % 1000;
        return !(cycle >= window_origin && (position < 200 || (position > 200 && position < 301)));
      end
      READY_STALL: return !(stall_length > 0 && cycle >= stall_from && cycle < stall_from + stall_length);
      default: return 1'b1;
    endcase
  endfunction

  function automatic void window_check(input bit ready);
    int slot;
    slot = cycle % 1000;
    lows_recent -= low_history[slot] ? 1 : 0;
    low_history[slot] = !ready;
    lows_recent += ready ? 0 : 1;
    low_run = ready ? 0 : low_run + 1;
    if (lows_recent > 300 || low_run > 200) fail("bench: soft_ready left the interface window");
  endfunction

  function automatic void drive_samples();
    bit give;
    give = 1'b0;
    if (feed_on) begin
      if (play_fast[feed_index]) begin
        give = 1'b1;
      end else begin
        feed_accumulator += RATE_NUM;
        if (feed_accumulator >= RATE_DEN) begin
          feed_accumulator -= RATE_DEN;
          give = 1'b1;
        end
      end
    end
    if (give) begin
      smp_valid = 1'b1;
      smp_sync = play_sync[feed_index];
      smp_i = play_i[feed_index];
      smp_q = play_q[feed_index];
      sample_cycle[feed_index] = cycle;
      // the stall starts 20 cycles after the block of this last sample can start
      if (feed_index == stall_anchor) stall_from = cycle + 2 + 20;
      feed_index++;
      if (feed_index == play_length) feed_on = 1'b0;
    end else begin
      smp_valid = 1'b0;
      smp_sync = 1'b0;
      smp_i = 8'h00;
      smp_q = 8'h00;
    end
  endfunction

  always @(negedge clk) begin
    bit run;
    cycle = cycle + 1;
    run = soft_ready;
    if (capture_on && soft_valid) begin
      if (stream.size() == watch_index) begin
        watch_soft_cycle = cycle;
        watch_countdown = 1148 - 640 + play_main_delay;
      end
      stream.push_back({soft_first, soft_data});
    end
    if (run && watch_countdown > 0) begin
      watch_countdown--;
      if (watch_countdown == 0) watch_weight_cycle = cycle;
    end
    soft_ready = next_ready();
    window_check(soft_ready);
    drive_samples();
  end

  // ring master
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             output logic [47:0] returned);
    logic [47:0] sent;
    logic [5:0] frame;
    sent = {data, address, header};
    returned = '0;
    frame = '0;
    for (int i = 0; i <= 6; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        returned[8*(i-1) +: 8] = ring_out;
        frame[i-1] = ring_out_frame;
      end
      if (i < 6) begin
        ring_in = sent[8*i +: 8];
        ring_in_frame = 1'b1;
      end else begin
        ring_in = 8'h00;
        ring_in_frame = 1'b0;
      end
    end
    if (frame !== 6'h3f || returned[7:0] !== {header[7], 7'h40} || returned[15:8] !== address)
      fail($sformatf("ring packet to 0x%02h came back as 0x%012h, frame 0b%06b", address, returned, frame));
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [47:0] returned;
    ring_packet(8'h00, address, data, returned);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [47:0] returned;
    ring_packet(8'h80, address, 32'h0, returned);
    data = returned[47:16];
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %0d (0x%08h), expected %0d", what, address, value & mask,
                     value, expected & mask));
  endtask

  // both resets
  task automatic reset_both();
    capture_on = 1'b0;
    ready_mode = READY_HIGH;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(4);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(2);
    capture_on = 1'b1;
  endtask

  // reference memory through the ring. With the estimator idle, the first poll four ring
  // cycles after a write finds busy clear.
  task automatic program_reference();
    logic [31:0] value;
    int polls;
    ring_write(REG_REF_ADDR, 32'h0);
    for (int bin = 0; bin < 256 && !finished; bin++) begin
      ring_write(REG_REF_WDATA, reference[bin]);
      ring_wait(4);
      polls = 0;
      do begin
        ring_read(REG_REF_CTRL, value);
        polls++;
        if (polls > 50) fail($sformatf("REF_CTRL.busy still set after a write of bin %0d", bin));
      end while (value[8] && !finished);
    end
    ring_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after the reference writes");
  endtask

  task automatic configure(input logic [31:0] control, input logic [31:0] noise);
    ring_write(REG_CTRL, control);
    ring_write(REG_N0, noise);
  endtask

  task automatic feed_start();
    wait (!feed_on);
    @(posedge clk);
    feed_index = 0;
    feed_accumulator = RATE_DEN - RATE_NUM;
    stream.delete();
    watch_countdown = 0;
    watch_soft_cycle = 0;
    watch_weight_cycle = 0;
    window_origin = cycle + 1;
    feed_on = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a configuration written while a packet arrives must reach the core before the next sync
  task automatic configure_during(input int packet, input int offset, input logic [31:0] control,
                                  input logic [31:0] noise);
    int next_sync;
    wait (feed_index > packet_start[packet] + offset);
    configure(control, noise);
    ring_wait(14);
    next_sync = packet_start[packet + 1];
    if (feed_index > next_sync) fail($sformatf("bench: configuration of packet %0d written after its sync", packet + 1));
  endtask

  // MON_BLOCK is 0 or 256, since a waiting block starts 256 unfrozen cycles after the one
  // before. A negative block_expected accepts either.
  task automatic monitors_after(input string what, input int block_expected);
    logic [31:0] value;
    ring_expect(REG_MON_TRACK, 32'hfff, TRACK_LATENCY, {"MON_TRACK after ", what});
    ring_expect(REG_STATUS, 32'h7, 32'h0, {"STATUS after ", what});
    ring_read(REG_MON_BLOCK, value);
    if (block_expected >= 0 ? value[11:0] != block_expected : value[11:0] != 0 && value[11:0] != BLOCK_INTERVAL)
      fail($sformatf("MON_BLOCK after %s reads %0d", what, value[11:0]));
    note($sformatf("%s: MON_TRACK %0d, MON_BLOCK %0d", what, TRACK_LATENCY, value[11:0]));
  endtask

  // soft values of the play against the chips, and against the play with soft_ready high
  function automatic void check_stream(input string what, input int first_block, input int blocks,
                                       input int main_delay, input bit against_reference);
    int block;
    int position;
    int chip;
    int difference;
    int worst;
    if (stream.size() != 192 * blocks) begin
      fail($sformatf("%s: %0d soft values, expected %0d (%0d blocks)", what, stream.size(), 192 * blocks, blocks));
      return;
    end
    if (against_reference) begin
      if (reference_stream.size() != stream.size()) begin
        fail($sformatf("%s: %0d soft values against %0d with soft_ready high", what, stream.size(),
                       reference_stream.size()));
        return;
      end
      for (int index = 0; index < stream.size(); index++)
        if (stream[index] !== reference_stream[index]) begin
          fail($sformatf("%s: soft value %0d of block %0d is first=%0d data=%0d, with soft_ready high first=%0d data=%0d",
                         what, index % 192, first_block + index / 192, stream[index][8], $signed(stream[index][7:0]),
                         reference_stream[index][8], $signed(reference_stream[index][7:0])));
          return;
        end
    end

    // with an identity channel, soft value n of block k is the I value of chip 192 k + 64 - p + n
    worst = 0;
    for (int index = 0; index < stream.size(); index++) begin
      block = first_block + index / 192;
      position = index % 192;
      chip = 192 * block + 64 - main_delay + position;
      difference = $signed(stream[index][7:0]) - $signed(play_i[chip]);
      if (difference < 0) difference = -difference;
      if (difference > worst) worst = difference;
      if (stream[index][8] !== (position == 0)) begin
        fail($sformatf("%s: soft_first is %0d on soft value %0d of block %0d", what, stream[index][8], position, block));
        return;
      end
      if (difference > SOFT_TOLERANCE) begin
        fail($sformatf("%s: soft value %0d of block %0d is %0d, but chip %0d of the packet has I = %0d", what,
                       position, block, $signed(stream[index][7:0]), chip, $signed(play_i[chip])));
        return;
      end
    end
    note($sformatf("%s: %0d soft values, at most %0d from the chips", what, stream.size(), worst));
  endfunction

  // monitor registers cleared one at a time
  task automatic case_monitor_clear();
    logic [31:0] value;
    play_length = 0;
    packet_count = 0;
    add_packet(1024, 640, 1'b1, 1'b1);

    for (int round = 0; round < 2; round++) begin
      feed_start();
      wait (!feed_on);
      wait_cycles(1800);
      ring_expect(REG_MON_BLOCK, 32'hfff, BLOCK_INTERVAL, "MON_BLOCK after a packet at one sample a cycle");
      ring_expect(REG_MON_TRACK, 32'hfff, TRACK_LATENCY, "MON_TRACK after a packet at one sample a cycle");
      if (round == 0) begin
        ring_write(REG_MON_BLOCK, 32'h0);
        ring_wait(40);
        ring_expect(REG_MON_TRACK, 32'hfff, TRACK_LATENCY, "MON_TRACK after a write to MON_BLOCK");
        ring_expect(REG_MON_BLOCK, 32'hfff, 0, "MON_BLOCK after its own write");
        ring_wait(40);
        ring_expect(REG_MON_TRACK, 32'hfff, TRACK_LATENCY, "MON_TRACK 80 ring cycles after a write to MON_BLOCK");
      end else begin
        ring_write(REG_MON_TRACK, 32'h0);
        ring_wait(40);
        ring_expect(REG_MON_BLOCK, 32'hfff, BLOCK_INTERVAL, "MON_BLOCK after a write to MON_TRACK");
        ring_expect(REG_MON_TRACK, 32'hfff, 0, "MON_TRACK after its own write");
        ring_wait(40);
        ring_expect(REG_MON_BLOCK, 32'hfff, BLOCK_INTERVAL, "MON_BLOCK 80 ring cycles after a write to MON_TRACK");
      end
    end
    ring_read(REG_STATUS, value);
    if (value[2:0] != 0) fail($sformatf("STATUS reads 0x%08h", value));
  endtask

  // three packets at line rate, the middle one of the least length, the ready window at its worst
  localparam logic [31:0] LINE_CTRL_P = 32'h0000_0c40;
  localparam logic [31:0] LINE_N0_P = 32'h0000_0100;
  localparam logic [31:0] LINE_CTRL_Q = 32'h0000_1430;
  localparam logic [31:0] LINE_N0_Q = 32'h0000_0800;
  localparam logic [31:0] LINE_CTRL_R = 32'h0000_2824;
  localparam logic [31:0] LINE_N0_R = 32'h0000_4000;

  int outlived = 0;

  task automatic play_line_rate(input int mode, input int phase);
    string what;
    int sync_cycle;
    what = (mode == READY_HIGH) ? "line rate with soft_ready high" :
           $sformatf("line rate with the ready window at phase %0d", phase);
    reset_both();
    configure(LINE_CTRL_P, LINE_N0_P);
    ring_wait(20);
    feed_start();
    if (mode == READY_WINDOW) begin
      window_origin = cycle + 1 - phase;
      ready_mode = READY_WINDOW;
    end
    configure_during(0, 300, LINE_CTRL_Q, LINE_N0_Q);
    configure_during(1, 100, LINE_CTRL_R, LINE_N0_R);
    wait (!feed_on);
    wait_cycles(1200);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    check_stream(what, 3, 2, int'(LINE_CTRL_P[13:8]), mode != READY_HIGH);
    if (mode == READY_HIGH) reference_stream = stream;
    monitors_after(what, mode == READY_HIGH ? 0 : -1);
    sync_cycle = sample_cycle[packet_start[2]];
    if (watch_weight_cycle > sync_cycle) outlived++;
    note($sformatf("%s: P's last block writes its last weight %0d cycles after R's sync", what,
                   watch_weight_cycle - sync_cycle));
  endtask

  task automatic case_line_rate();
    play_length = 0;
    packet_count = 0;
    add_packet(1024, 640, 1'b0, 1'b0);
    add_packet(640, 640, 1'b0, 1'b0);
    add_packet(640, 640, 1'b0, 1'b0);
    play_main_delay = int'(LINE_CTRL_P[13:8]);
    watch_index = 192;
    play_line_rate(READY_HIGH, 0);
    outlived = 0;
    play_line_rate(READY_WINDOW, 250);
    for (int phase = 560; phase <= 720 && !finished; phase += 80) play_line_rate(READY_WINDOW, phase);
    if (outlived < 3) fail($sformatf("bench: P's last block outlived R's sync in only %0d plays", outlived));
  endtask

  // a packet of the least length at one sample a cycle between two at line rate
  localparam logic [31:0] SHORT_CTRL_P = 32'h0000_1f40;
  localparam logic [31:0] SHORT_CTRL_Q = 32'h0000_0840;
  localparam logic [31:0] SHORT_CTRL_R = 32'h0000_2040;
  localparam logic [31:0] SHORT_N0 = 32'h0000_0100;

  task automatic play_short_packet(input int length);
    string what;
    int sync_cycle;
    what = (length == 0) ? "short packet with soft_ready high" :
           $sformatf("short packet with a stall of %0d cycles", length);
    reset_both();
    configure(SHORT_CTRL_P, SHORT_N0);
    ring_wait(20);
    stall_length = length;
    stall_from = 32'h7fff_ffff;
    stall_anchor = packet_start[1] - 1;
    ready_mode = READY_STALL;
    feed_start();
    configure_during(0, 300, SHORT_CTRL_Q, SHORT_N0);
    configure_during(1, 64, SHORT_CTRL_R, SHORT_N0);
    wait (!feed_on);
    wait_cycles(1800);
    ready_mode = READY_HIGH;
    stall_anchor = -1;
    check_stream(what, 3, 5, int'(SHORT_CTRL_P[13:8]), length != 0);
    if (length == 0) reference_stream = stream;
    monitors_after(what, BLOCK_INTERVAL);
    sync_cycle = sample_cycle[packet_start[2]];
    note($sformatf("%s: P's last block sends its first soft value %0d cycles after R's sync", what,
                   watch_soft_cycle - sync_cycle));
    if (length != 0 && watch_soft_cycle <= sync_cycle) fail("bench: P's last block sent before R's sync");
  endtask

  task automatic case_short_packet();
    play_length = 0;
    packet_count = 0;
    add_packet(1600, 640, 1'b0, 1'b0);
    add_packet(640, 640, 1'b1, 1'b1);
    add_packet(640, 640, 1'b0, 1'b1);
    play_main_delay = int'(SHORT_CTRL_P[13:8]);
    watch_index = 4 * 192;
    play_short_packet(0);
    for (int length = 120; length <= 200 && !finished; length += 40) play_short_packet(length);
  endtask

  initial begin
    for (int i = 0; i < 1000; i++) low_history[i] = 1'b0;
    for (int i = 0; i < PLAY_MAX; i++) sample_cycle[i] = 0;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("case %s, clk period %0.3f ns", case_name, period_ns);
    if (case_name != "monitor_clear" && case_name != "line_rate" && case_name != "short_packet")
      fail("unknown case, give +case=monitor_clear, +case=line_rate or +case=short_packet");
    make_chirp();

    // both resets from any start state, then the reference memory
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    ring_wait(4);
    ring_rst_n = 1'b1;
    ring_wait(2);
    capture_on = 1'b1;
    program_reference();
    reset_both();
    ring_wait(20);

    case (case_name)
      "monitor_clear": case_monitor_clear();
      "line_rate": case_line_rate();
      default: case_short_packet();
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
