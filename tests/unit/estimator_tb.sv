module estimator_tb;

  localparam int MaxBlocks = 160;
  localparam int MaxCycles = MaxBlocks * 700;
  localparam int Latency = 16;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        dd_valid;
  logic        dd_first;
  logic [11:0] dd_i;
  logic [11:0] dd_q;
  logic [7:0]  dd_tag;
  logic [28:0] cfg0;
  logic [28:0] cfg1;
  logic        ss_rd_en;
  logic [1:0]  ss_rd_slot;
  logic [6:0]  ss_rd_pair;
  logic [47:0] ss_rd_data;
  logic        h_valid;
  logic        h_first;
  logic [15:0] h_i;
  logic [15:0] h_q;
  logic [7:0]  h_tag;
  logic        ref_req;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic        ref_done;
  logic [31:0] ref_rdata;

  logic [15:0] blocks [MaxBlocks];
  logic [79:0] values [MaxBlocks * 256];
  logic [31:0] reference [256];
  logic [31:0] counts [1];

  // unfrozen cycle n presents value schedule[n] (block * 256 + position) or nothing (-1)
  int          schedule [MaxCycles];
  int          schedule_length;
  int          block_count;
  int          training_blocks;
  int          reading_blocks;

  string       dir;
  int          seed;
  int          freeze;
  int          access;
  int          passed;
  int          failed;
  int          unfrozen;
  int          frozen_left;
  int          frozen_total;
  logic [31:0] random_state;

  fde_estimator u_dut (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dd_valid  (dd_valid),
    .dd_first  (dd_first),
    .dd_i      (dd_i),
    .dd_q      (dd_q),
    .dd_tag    (dd_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .ss_rd_en  (ss_rd_en),
    .ss_rd_slot(ss_rd_slot),
    .ss_rd_pair(ss_rd_pair),
    .ss_rd_data(ss_rd_data),
    .h_valid   (h_valid),
    .h_first   (h_first),
    .h_i       (h_i),
    .h_q       (h_q),
    .h_tag     (h_tag),
    .ref_req   (ref_req),
    .ref_we    (ref_we),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .ref_done  (ref_done),
    .ref_rdata (ref_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at unfrozen cycle %0d: %s", unfrozen, message);
      end
    end
  endtask

  // spectrum store: Y of the four slots, read data valid for the one cycle two unfrozen cycles after the request
  logic [23:0] y_store [4][256];
  logic        ss_pending;
  logic [8:0]  ss_pending_addr;
  int          ss_reads;
  int          ss_last_read [2];

  always @(posedge clk) begin
    if (run) begin
      ss_pending      <= ss_rd_en;
      ss_pending_addr <= {ss_rd_slot, ss_rd_pair};
      if (ss_pending) begin
        ss_rd_data <= {y_store[ss_pending_addr[8:7]][{ss_pending_addr[6:0], 1'b1}],
                       y_store[ss_pending_addr[8:7]][{ss_pending_addr[6:0], 1'b0}]};
      end else begin
        ss_rd_data <= {next_random(), next_random()};
      end
    end
  end

  // schedule of the stream: blocks of 256 consecutive values, gaps of any parity
  task automatic build_schedule();
    int n;
    int gap;
    n = 0;
    for (int b = 0; b < block_count; b++) begin
      case (next_random() % 6)
        0, 1: gap = 0;
        2: gap = 1 + next_random() % 3;
        3: gap = 1 + next_random() % 40;
        default: gap = next_random() % 350;
      endcase
      for (int i = 0; i < gap; i++) begin
        schedule[n++] = -1;
      end
      for (int p = 0; p < 256; p++) begin
        schedule[n++] = b * 256 + p;
      end
    end
    for (int i = 0; i < 40; i++) begin
      schedule[n++] = -1;
    end
    schedule_length = n;
  endtask

  function automatic bit is_training(input int b);
    int k;
    int m;
    k = int'(blocks[b][6:2]);
    m = 1 << blocks[b][10:8];
    return k < m;
  endfunction

  function automatic bit reads_spectrum(input int b);
    int k;
    int m;
    k = int'(blocks[b][6:2]);
    m = 1 << blocks[b][10:8];
    return k < m || k >= m + 3;
  endfunction

  // inputs of unfrozen cycle n; the settings are right only when a first value is taken
  task automatic present(input int n, input bit loading);
    int entry;
    int b;
    logic [28:0] settings;
    entry = (loading || n >= schedule_length) ? -1 : schedule[n];
    cfg0 = 29'(next_random());
    cfg1 = 29'(next_random());
    if (entry < 0) begin
      dd_valid = 1'b0;
      dd_first = 1'(next_random());
      dd_i = 12'(next_random());
      dd_q = 12'(next_random());
      dd_tag = 8'(next_random());
      return;
    end
    b = entry / 256;
    dd_valid = 1'b1;
    dd_first = entry % 256 == 0;
    dd_i = values[entry][11:0];
    dd_q = values[entry][23:12];
    dd_tag = dd_first ? blocks[b][7:0] : 8'(next_random());
    if (dd_first) begin
      settings = {16'(next_random()), 6'(next_random()), blocks[b][14:11], blocks[b][10:8]};
      if (blocks[b][7]) begin
        cfg1 = settings;
      end else begin
        cfg0 = settings;
      end
      for (int p = 0; p < 256; p++) begin
        y_store[blocks[b][1:0]][p] = values[b * 256 + p][47:24];
      end
    end
  endtask

  // h of the value taken 16 unfrozen cycles ago
  task automatic check_output();
    int entry;
    int b;
    if (unfrozen < Latency + stream_start || unfrozen - Latency - stream_start >= schedule_length) begin
      entry = -1;
    end else begin
      entry = schedule[unfrozen - Latency - stream_start];
    end
    if (entry < 0) begin
      check(!h_valid, "h_valid without a value");
      return;
    end
    b = entry / 256;
    check(h_valid, "h_valid missing");
    check(h_first == (entry % 256 == 0), "h_first");
    if (entry % 256 == 0) begin
      check(h_tag == blocks[b][7:0], $sformatf("h_tag %h, expected %h", h_tag, blocks[b][7:0]));
    end
    check({h_q, h_i} == values[entry][79:48],
          $sformatf("block %0d position %0d: H (%0d, %0d), expected (%0d, %0d)", b, entry % 256,
                    $signed(h_i), $signed(h_q), $signed(values[entry][63:48]), $signed(values[entry][79:64])));
  endtask

  // ring side of reference accesses, as the core registers drive them
  typedef enum int {IdleAccess, Requesting, Dropping} access_state_t;
  access_state_t access_state;
  int          access_wait;
  int          access_age;
  int          drop_wait;
  int          accesses;
  int          writes;
  int          read_checks;
  logic [31:0] last_read;
  bit          loading_phase;
  int          load_bin;
  int          readback_bin;
  bit          readback_phase;
  int          stream_start;
  int          macro_accesses;
  int          macro_writes;
  bit          done_seen;
  bit          served;
  int          waited_frozen;
  int          waited_training;

  task automatic start_access(input bit write, input logic [7:0] address);
    ref_req = 1'b1;
    ref_we = write;
    ref_addr = address;
    ref_wdata = write ? reference[address] : 32'(next_random());
    access_state = Requesting;
    access_age = 0;
    served = 1'b0;
    accesses++;
    if (write) begin
      writes++;
    end
  endtask

  task automatic step_access();
    if (ref_done) begin
      check(access_state == Requesting && !done_seen, "ref_done without a pending request");
    end
    case (access_state)
      Requesting: begin
        if (run) begin
          access_age++;
        end
        check(access_age < 256 * 16 + 8, "reference access not served");
        if (ref_done) begin
          if (!ref_we) begin
            check(ref_rdata == reference[ref_addr], $sformatf("reference read of bin %0d: %h, expected %h",
                                                              ref_addr, ref_rdata, reference[ref_addr]));
            last_read = ref_rdata;
            read_checks++;
          end
          done_seen = 1'b1;
          drop_wait = next_random() % 4 == 0 ? next_random() % 5 : 0;
          access_state = Dropping;
        end
      end
      Dropping: begin
        check(!ref_done, "ref_done longer than one cycle");
        if (drop_wait == 0) begin
          ref_req = 1'b0;
          ref_we = 1'(next_random());
          ref_addr = 8'(next_random());
          done_seen = 1'b0;
          access_state = IdleAccess;
          access_wait = 1 + next_random() % 3;
        end else begin
          drop_wait--;
        end
      end
      default: begin
        if (access_wait > 0) begin
          access_wait--;
        end else if (loading_phase) begin
          if (load_bin < 256) begin
            start_access(1'b1, 8'(load_bin));
            load_bin++;
          end
        end else if (readback_phase) begin
          if (readback_bin < 256) begin
            start_access(1'b0, 8'(readback_bin));
            readback_bin++;
          end
        end else if (access > 0 && next_random() % 100 < access) begin
          start_access(next_random() % 3 == 0, 8'(next_random()));
        end else begin
          access_wait = next_random() % 40;
        end
      end
    endcase
    if (access_state != Requesting) begin
      check(ref_rdata == last_read, "ref_rdata changed without a read");
    end
  endtask

  // macro ports of this cycle
  task automatic check_macros();
    if (!run) begin
      check(!u_dut.u_est_ram.macro_rd_en && !u_dut.u_est_ram.macro_wr_en, "estimate memory enabled while frozen");
      check(!u_dut.u_ref_ram.macro_en, "reference memory enabled while frozen");
    end
    // an access waits only for frozen cycles and training reads
    if (access_state == Requesting && !served && !run) begin
      waited_frozen++;
    end
    if (access_state == Requesting && !served && run && u_dut.training_read) begin
      waited_training++;
    end
    if (access_state == Requesting && !served && run && !u_dut.training_read) begin
      check(u_dut.u_ref_ram.macro_en && u_dut.u_ref_ram.addr == ref_addr
            && u_dut.u_ref_ram.we == ref_we, "reference access not made in a free cycle");
      served = 1'b1;
    end
    if (u_dut.u_ref_ram.macro_en) begin
      macro_accesses++;
      if (u_dut.u_ref_ram.we) begin
        macro_writes++;
      end
    end
    if (run && ss_rd_en) begin
      ss_reads++;
      check(unfrozen - ss_last_read[ss_rd_pair[0]] >= 4, "spectrum store read of one store within four cycles");
      ss_last_read[ss_rd_pair[0]] = unfrozen;
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("freeze=%d", freeze)) begin
      freeze = 0;
    end
    if (!$value$plusargs("access=%d", access)) begin
      access = 0;
    end
    random_state = 32'h9e3779b9 ^ seed;
    $readmemh({dir, "/blocks.hex"}, blocks);
    $readmemh({dir, "/values.hex"}, values);
    $readmemh({dir, "/reference.hex"}, reference);
    $readmemh({dir, "/counts.hex"}, counts);
    block_count = int'(counts[0]);
    training_blocks = 0;
    reading_blocks = 0;
    for (int b = 0; b < block_count; b++) begin
      training_blocks += int'(is_training(b));
      reading_blocks += int'(reads_spectrum(b));
    end
    build_schedule();
    passed = 0;
    failed = 0;
    frozen_left = 0;
    frozen_total = 0;
    accesses = 0;
    writes = 0;
    read_checks = 0;
    macro_accesses = 0;
    macro_writes = 0;
    waited_frozen = 0;
    waited_training = 0;
    ss_reads = 0;
    ss_last_read[0] = -8;
    ss_last_read[1] = -8;
    last_read = 'x;
    done_seen = 1'b0;
    access_state = IdleAccess;
    access_wait = 0;
    loading_phase = 1'b1;
    readback_phase = 1'b0;
    load_bin = 0;
    readback_bin = 0;
    stream_start = 0;
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    ref_req = 1'b0;
    ref_we = 1'b0;
    ref_addr = 8'd0;
    ref_wdata = 32'd0;
    present(0, 1'b1);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    unfrozen = 0;
    forever begin
      // random freezes, short ones often and long ones now and then
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      if (loading_phase && load_bin == 256 && access_state == IdleAccess) begin
        loading_phase = 1'b0;
        stream_start = unfrozen;
        last_read = ref_rdata;
      end
      if (!loading_phase && !readback_phase && unfrozen - stream_start >= schedule_length) begin
        readback_phase = 1'b1;
      end
      if (readback_phase && readback_bin == 256 && access_state == IdleAccess) begin
        break;
      end
      present(unfrozen - stream_start, loading_phase);
      step_access();
      #1;
      check_macros();
      if (!loading_phase) begin
        check_output();
      end
      @(negedge clk);
      if (run) begin
        unfrozen++;
      end else begin
        frozen_total++;
      end
    end
    check(macro_accesses == 256 * training_blocks + accesses,
          $sformatf("%0d reference memory accesses, expected %0d", macro_accesses, 256 * training_blocks + accesses));
    check(macro_writes == writes, $sformatf("%0d reference writes, expected %0d", macro_writes, writes));
    check(ss_reads == 128 * reading_blocks, $sformatf("%0d spectrum reads, expected %0d", ss_reads, 128 * reading_blocks));
    $display("seed %0d: %0d blocks, %0d unfrozen and %0d frozen cycles", seed, block_count, unfrozen, frozen_total);
    $display("%0d reference accesses (%0d reads checked), %0d cycles waited for training reads, %0d frozen",
             accesses, read_checks, waited_training, waited_frozen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
