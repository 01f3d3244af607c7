module fde_ring_node_tb;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h04;
  localparam logic [7:0] ADDR_N0        = 8'h08;
  localparam logic [7:0] ADDR_STATUS    = 8'h0c;
  localparam logic [7:0] ADDR_REF_ADDR  = 8'h10;
  localparam logic [7:0] ADDR_REF_WDATA = 8'h14;
  localparam logic [7:0] ADDR_REF_RDATA = 8'h18;
  localparam logic [7:0] ADDR_REF_CTRL  = 8'h1c;
  localparam logic [7:0] ADDR_MON_BLOCK = 8'h20;
  localparam logic [7:0] ADDR_MON_TRACK = 8'h24;

  localparam int Timeout = 3000;

  // clocks
  real core_period;
  real ring_period;
  logic clk;
  logic ring_clk;

  // core side
  logic        rst;
  logic        req;
  logic        ack;
  logic [41:0] cmd;
  logic [63:0] resp;
  logic        pkt_start;
  logic        pkt_bit;
  logic [28:0] cfg0;
  logic [28:0] cfg1;
  logic        overflow_set;
  logic        late_block_set;
  logic [11:0] mon_block;
  logic [11:0] mon_track;
  logic        mon_clear;
  logic        ref_req;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;

  // ring side
  logic       ring_rst_n;
  logic [7:0] ring_in;
  logic       ring_in_frame;
  logic [7:0] ring_out;
  logic       ring_out_frame;

  int seed;
  int start_seed;
  int passed;
  int failed;
  int errors;

  fde_core_regs u_core (
    .clk           (clk),
    .rst           (rst),
    .run           (1'b1),
    .scan_en       (1'b0),
    .req           (req),
    .ack           (ack),
    .cmd           (cmd),
    .resp          (resp),
    .pkt_start     (pkt_start),
    .pkt_bit       (pkt_bit),
    .cfg0          (cfg0),
    .cfg1          (cfg1),
    .overflow_set  (overflow_set),
    .late_block_set(late_block_set),
    .mon_block     (mon_block),
    .mon_track     (mon_track),
    .mon_clear     (mon_clear),
    .ref_req       (ref_req),
    .ref_we        (ref_we),
    .ref_addr      (ref_addr),
    .ref_wdata     (ref_wdata),
    .ref_done      (ref_done),
    .ref_rdata     (ref_rdata)
  );

  fde_ring_node u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .req           (req),
    .cmd           (cmd),
    .ack           (ack),
    .resp          (resp)
  );

  function automatic int next_random();
    seed = seed * 1103515245 + 12345;
    return (seed >>> 8) & 32'h7fffff;
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (errors < 30) begin
        $display("%0t: %s", $time, message);
      end
      errors++;
    end
  endtask

  initial begin
    clk = 1'b0;
    #0.1;
    forever #(core_period / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // reference memory of the estimator: an access waits a random number of
  // cycles, as it does behind training reads and freezes
  logic [31:0] memory [256];
  int          access_delay;
  logic        access_wait_drop;
  logic        slow_access;
  int          writes_done;
  int          reads_done;

  always @(posedge clk) begin
    ref_done <= 1'b0;
    if (rst) begin
      access_delay = -1;
      access_wait_drop = 1'b0;
    end else if (access_wait_drop) begin
      if (!ref_req) begin
        access_wait_drop = 1'b0;
      end
    end else if (ref_req) begin
      if (access_delay < 0) begin
        access_delay = (next_random() % 4 == 0 || slow_access) ? next_random() % 300 : next_random() % 4;
        if (slow_access) begin
          access_delay = 300;
          slow_access = 1'b0;
        end
      end else if (access_delay == 0) begin
        if (ref_we) begin
          memory[ref_addr] <= ref_wdata;
          writes_done++;
        end else begin
          ref_rdata <= memory[ref_addr];
          reads_done++;
        end
        ref_done <= 1'b1;
        access_delay = -1;
        access_wait_drop = 1'b1;
      end else begin
        access_delay--;
      end
    end
  end

  // monitors of the core, cleared by the clear pulse
  logic [11:0] mon_block_next;
  logic [11:0] mon_track_next;
  int          mon_clears;

  always @(posedge clk) begin
    if (rst) begin
      mon_block <= '0;
      mon_track <= '0;
    end else if (mon_clear) begin
      mon_block <= '0;
      mon_track <= '0;
      mon_clears++;
    end else begin
      if (mon_block_next > mon_block) begin
        mon_block <= mon_block_next;
      end
      if (mon_track_next > mon_track) begin
        mon_track <= mon_track_next;
      end
    end
  end

  // model of the ring registers
  logic [31:0] ctrl_model;
  logic [15:0] n0_model;
  logic [7:0]  ref_addr_model;
  logic [31:0] ref_wdata_model;
  logic [31:0] ref_rdata_model;
  logic        overrun_model;

  task automatic reset_model();
    ctrl_model = 32'h42;
    n0_model = 16'h1000;
    ref_addr_model = '0;
    ref_wdata_model = '0;
    ref_rdata_model = '0;
    overrun_model = 1'b0;
  endtask

  function automatic logic [28:0] cfg_model();
    logic [2:0] train;
    train = ctrl_model[2] ? 3'd4 : ctrl_model[2:0];
    return {n0_model, ctrl_model[13:8], ctrl_model[7:4], train};
  endfunction

  // one frame through the node, with the bytes that leave it
  task automatic transfer(input logic [7:0] bytes [8], input int length, output logic [7:0] seen [8]);
    for (int n = 0; n < length; n++) begin
      @(negedge ring_clk);
      ring_in = bytes[n];
      ring_in_frame = 1'b1;
      @(posedge ring_clk);
      #(ring_period / 8);
      seen[n] = ring_out;
      check(ring_out_frame, "frame not passed on");
    end
    for (int n = 0; n < 1 + next_random() % 3; n++) begin
      @(negedge ring_clk);
      ring_in = 8'(next_random());
      ring_in_frame = 1'b0;
      @(posedge ring_clk);
      #(ring_period / 8);
      check(!ring_out_frame, "frame longer than sent");
    end
  endtask

  task automatic ring_access(input logic read, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [7:0] bytes [8];
    logic [7:0] seen [8];
    bytes[0] = {read, 1'b0, 6'd0};
    bytes[1] = address;
    {bytes[5], bytes[4], bytes[3], bytes[2]} = read ? 32'(next_random()) : data;
    transfer(bytes, 6, seen);
    check(seen[0] == {read, 1'b1, 6'd0}, $sformatf("header %02x not marked done", seen[0]));
    check(seen[1] == address, "address byte changed");
    value = {seen[5], seen[4], seen[3], seen[2]};
    if (!read) begin
      check(value == data, "write data changed");
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b0, address, data, value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b1, address, 32'd0, value);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    check(value == expected, $sformatf("read of %02x gave %08x, expected %08x", address, value, expected));
  endtask

  // polls a register until its masked value matches
  task automatic poll(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                      input string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(address, value);
      tries++;
    end while ((value & mask) != expected && tries < Timeout / 8);
    check((value & mask) == expected, $sformatf("%s: %02x stays %08x", what, address, value));
  endtask

  task automatic wait_not_busy();
    poll(ADDR_REF_CTRL, 32'h100, 32'h0, "busy");
  endtask

  // operations
  task automatic op_config();
    if (next_random() % 2 == 0) begin
      ctrl_model = 32'(next_random()) & 32'h3ff7;
      ring_write(ADDR_CTRL, 32'(next_random()) & ~32'h3ff7 | ctrl_model);
    end else begin
      n0_model = 16'(next_random());
      ring_write(ADDR_N0, {16'(next_random()), n0_model});
    end
    expect_read(ADDR_CTRL, ctrl_model);
    expect_read(ADDR_N0, {16'd0, n0_model});
  endtask

  task automatic op_reads();
    logic [7:0] address;
    expect_read(ADDR_ID, 32'h46444501);
    expect_read(ADDR_REF_ADDR, {24'd0, ref_addr_model});
    expect_read(ADDR_REF_WDATA, ref_wdata_model);
    expect_read(ADDR_REF_RDATA, ref_rdata_model);
    address = 8'(next_random());
    if (address > 8'h24 || address[1:0] != 2'd0) begin
      expect_read(address, 32'd0);
    end
  endtask

  task automatic op_reference_write(input logic overrun);
    logic [7:0]  address;
    logic [31:0] data;
    address = 8'(next_random());
    data = 32'(next_random()) ^ 32'(next_random()) << 9;
    wait_not_busy();
    ring_write(ADDR_REF_ADDR, {24'(next_random()), address});
    ref_addr_model = address;
    // a slow access keeps busy set for the writes that must be refused
    slow_access = overrun;
    ring_write(ADDR_REF_WDATA, data);
    ref_wdata_model = data;
    if (overrun) begin
      ring_write(ADDR_REF_WDATA, ~data);
      ring_write(ADDR_REF_CTRL, 32'd1);
      overrun_model = 1'b1;
    end
    wait_not_busy();
    ref_addr_model = address + 8'd1;
    expect_read(ADDR_REF_ADDR, {24'd0, ref_addr_model});
    expect_read(ADDR_REF_WDATA, ref_wdata_model);
    check(memory[address] == data, $sformatf("reference bin %0d holds %08x, expected %08x",
                                             address, memory[address], data));
    if (overrun) begin
      poll(ADDR_STATUS, 32'h4, 32'h4, "ref_overrun set");
      ring_write(ADDR_STATUS, 32'h4);
      overrun_model = 1'b0;
      poll(ADDR_STATUS, 32'h4, 32'h0, "ref_overrun clear");
    end
  endtask

  task automatic op_reference_read();
    logic [7:0] address;
    address = 8'(next_random());
    wait_not_busy();
    ring_write(ADDR_REF_ADDR, {24'd0, address});
    ref_addr_model = address;
    ring_write(ADDR_REF_CTRL, 32'd1);
    wait_not_busy();
    ref_rdata_model = memory[address];
    expect_read(ADDR_REF_RDATA, ref_rdata_model);
    expect_read(ADDR_REF_ADDR, {24'd0, ref_addr_model});
  endtask

  task automatic pulse_core(input int which);
    @(negedge clk);
    if (which == 0) begin
      overflow_set = 1'b1;
    end else begin
      late_block_set = 1'b1;
    end
    @(negedge clk);
    overflow_set = 1'b0;
    late_block_set = 1'b0;
  endtask

  task automatic op_status();
    int which;
    which = next_random() % 2;
    pulse_core(which);
    poll(ADDR_STATUS, 32'h1 << which, 32'h1 << which, "sticky status set");
    ring_write(ADDR_STATUS, 32'h1 << which);
    poll(ADDR_STATUS, 32'h1 << which, 32'h0, "sticky status cleared");
  endtask

  task automatic op_monitors();
    int clears;
    mon_block_next = 12'(next_random()) | 12'h1;
    mon_track_next = 12'(next_random()) | 12'h1;
    poll(ADDR_MON_BLOCK, 32'hfff, {20'd0, mon_block_next}, "MON_BLOCK copy");
    poll(ADDR_MON_TRACK, 32'hfff, {20'd0, mon_track_next}, "MON_TRACK copy");
    clears = mon_clears;
    mon_block_next = '0;
    mon_track_next = '0;
    ring_write(next_random() % 2 ? ADDR_MON_BLOCK : ADDR_MON_TRACK, 32'(next_random()));
    poll(ADDR_MON_BLOCK, 32'hfff, 32'h0, "MON_BLOCK cleared");
    poll(ADDR_MON_TRACK, 32'hfff, 32'h0, "MON_TRACK cleared");
    check(mon_clears > clears, "no clear pulse");
  endtask

  // the configuration sets load the core's copy at a sync
  task automatic op_packet();
    logic bit_value;
    int   cycles;
    cycles = 0;
    while (u_core.copy_cfg != cfg_model() && cycles < Timeout) begin
      @(posedge ring_clk);
      cycles++;
    end
    bit_value = 1'(next_random());
    @(negedge clk);
    pkt_start = 1'b1;
    pkt_bit = bit_value;
    @(negedge clk);
    pkt_start = 1'b0;
    pkt_bit = 1'(next_random());
    @(negedge clk);
    check((bit_value ? cfg1 : cfg0) == cfg_model(),
          $sformatf("configuration set %0d %07x, expected %07x", bit_value, bit_value ? cfg1 : cfg0, cfg_model()));
  endtask

  // packets for other nodes and frames of other lengths pass through
  task automatic op_foreign();
    logic [7:0] bytes [8];
    logic [7:0] seen [8];
    int         length;
    int         kind;
    kind = next_random() % 3;
    for (int n = 0; n < 8; n++) begin
      bytes[n] = 8'(next_random());
    end
    length = 6;
    if (kind == 0) begin
      bytes[0][6] = 1'b0;
      if (bytes[0][5:0] == 6'd0) begin
        bytes[0][5:0] = 6'd1;
      end
    end else if (kind == 1) begin
      bytes[0][6] = 1'b1;
    end else begin
      // a write of CTRL for this node in a frame of the wrong length
      bytes[0] = 8'h00;
      bytes[1] = ADDR_CTRL;
      length = next_random() % 2 ? 5 : 7;
    end
    transfer(bytes, length, seen);
    if (kind == 0) begin
      check(seen[0] == {bytes[0][7:6], bytes[0][5:0] - 6'd1}, "hop count not lowered");
    end else if (kind == 1) begin
      check(seen[0] == bytes[0], "done packet changed");
    end
    for (int n = 1; n < length; n++) begin
      check(seen[n] == bytes[n], "byte of a passing packet changed");
    end
    expect_read(ADDR_CTRL, ctrl_model);
  endtask

  // a core reset in the middle of the traffic; the copy follows the ring again
  int   refresh_worst;
  logic strict_refresh;

  task automatic op_core_reset(input logic with_access);
    int ring_cycles;
    logic [7:0]  address;
    logic [31:0] data;
    if (with_access) begin
      address = 8'(next_random());
      data = 32'(next_random());
      wait_not_busy();
      ring_write(ADDR_REF_ADDR, {24'd0, address});
      ring_write(ADDR_REF_WDATA, data);
      ref_addr_model = address;
      ref_wdata_model = data;
    end
    repeat (next_random() % 40) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (1 + next_random() % 30) @(negedge clk);
    rst = 1'b0;
    ring_cycles = 0;
    while (u_core.copy_cfg != cfg_model() && ring_cycles < Timeout) begin
      @(posedge ring_clk);
      ring_cycles++;
    end
    check(u_core.copy_cfg == cfg_model(), "configuration copy not refreshed after a core reset");
    if (!with_access && ring_cycles > refresh_worst) begin
      refresh_worst = ring_cycles;
    end
    if (with_access) begin
      wait_not_busy();
      ref_addr_model = address + 8'd1;
      check(memory[address] == data, "reference write lost in a core reset");
      expect_read(ADDR_REF_ADDR, {24'd0, ref_addr_model});
    end
  endtask

  // a ring reset in the middle of a request; the registers return to their
  // reset values and the request may or may not have been made
  task automatic op_ring_reset();
    int cycles;
    logic [7:0] address;
    address = 8'(next_random());
    wait_not_busy();
    ring_write(ADDR_REF_ADDR, {24'd0, address});
    ring_write(ADDR_REF_CTRL, 32'd1);
    repeat (next_random() % 12) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    cycles = 1 + next_random() % 4;
    for (int n = 0; n < cycles + 2; n++) begin
      @(negedge ring_clk);
      ring_in = 8'(next_random());
      ring_in_frame = 1'(next_random());
      if (n >= cycles) begin
        ring_rst_n = 1'b1;
      end
      if (n >= 2) begin
        check(ring_out == 8'd0 && !ring_out_frame, "ring output during a ring reset");
      end
    end
    ring_in_frame = 1'b0;
    repeat (3) @(negedge ring_clk);
    reset_model();
    expect_read(ADDR_CTRL, ctrl_model);
    expect_read(ADDR_N0, {16'd0, n0_model});
    expect_read(ADDR_REF_ADDR, 32'd0);
    expect_read(ADDR_REF_RDATA, 32'd0);
    expect_read(ADDR_REF_CTRL, 32'd0);
    cycles = 0;
    while (u_core.copy_cfg != cfg_model() && cycles < Timeout) begin
      @(posedge ring_clk);
      cycles++;
    end
    check(u_core.copy_cfg == cfg_model(), "core copy does not take the ring's reset values");
  endtask

  initial begin
    int operations;
    int kind;
    int verbose;
    int ratio;
    logic [31:0] value;
    if (!$value$plusargs("seed=%d", start_seed)) begin
      start_seed = 1;
    end
    if (!$value$plusargs("ratio=%d", ratio)) begin
      ratio = 0;
    end
    seed = start_seed;
    // ring period against the 0.888 ns core clock
    core_period = 0.888;
    case (ratio)
      0: ring_period = 10.0;
      1: ring_period = 3.1;
      2: ring_period = 1.7;
      3: ring_period = 0.888;
      default: ring_period = 0.61;
    endcase
    strict_refresh = ratio == 0;
    passed = 0;
    failed = 0;
    errors = 0;
    refresh_worst = 0;
    writes_done = 0;
    reads_done = 0;
    slow_access = 1'b0;
    mon_clears = 0;
    for (int n = 0; n < 256; n++) begin
      memory[n] = 32'(next_random());
    end
    rst = 1'b1;
    ring_rst_n = 1'b0;
    ring_in = '0;
    ring_in_frame = 1'b0;
    pkt_start = 1'b0;
    pkt_bit = 1'b0;
    overflow_set = 1'b0;
    late_block_set = 1'b0;
    mon_block_next = '0;
    mon_track_next = '0;
    ref_rdata = '0;
    reset_model();
    repeat (4) @(negedge ring_clk);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    expect_read(ADDR_ID, 32'h46444501);
    expect_read(ADDR_CTRL, 32'h42);
    expect_read(ADDR_N0, 32'h1000);
    expect_read(ADDR_STATUS, 32'h0);

    if (!$value$plusargs("verbose=%d", verbose)) begin
      verbose = 0;
    end
    if (!$value$plusargs("operations=%d", operations)) begin
      operations = 300;
    end
    for (int n = 0; n < operations; n++) begin
      kind = next_random() % 14;
      if (verbose) begin
        $display("- %0t: operation %0d", $time, kind);
      end
      case (kind)
        0, 1: op_config();
        2: op_reads();
        3: op_reference_write(1'b0);
        4: op_reference_write(1'b1);
        5: op_reference_read();
        6: op_status();
        7: op_monitors();
        8: op_packet();
        9: op_foreign();
        10: op_core_reset(1'b0);
        11: op_core_reset(1'b1);
        12: op_ring_reset();
        default: op_reads();
      endcase
    end
    ring_read(ADDR_STATUS, value);
    check(value == 32'd0, "status left set");
    if (strict_refresh) begin
      check(refresh_worst <= 10, $sformatf("copy refreshed %0d ring cycles after a core reset", refresh_worst));
    end
    $display("seed %0d, ring period %0.3f ns: %0d reference writes, %0d reads, %0d monitor clears, refresh after core reset within %0d ring cycles",
             start_seed, ring_period, writes_done, reads_done, mon_clears, refresh_worst);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
