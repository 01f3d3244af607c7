module fde_inbuf_tb;

  localparam int MaxCycles = 1 << 17;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        smp_valid;
  logic        smp_sync;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        x_valid;
  logic        x_first;
  logic [11:0] x_i;
  logic [11:0] x_q;
  logic [7:0]  x_tag;
  logic        pkt_start;
  logic        pkt_bit;
  logic        overflow_set;
  logic        late_block_set;
  logic        mon_clear;
  logic [11:0] mon_block;

  logic [95:0] vectors [MaxCycles];
  logic [31:0] counts [1];
  logic [31:0] inputs;
  logic [63:0] expected;
  string       path;
  string       count_path;
  int          passed;
  int          failed;
  int          errors;
  int          bypass_reads;
  int          bypass_writes;
  int          collisions;

  fde_inbuf u_dut (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_sync      (smp_sync),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .x_valid       (x_valid),
    .x_first       (x_first),
    .x_i           (x_i),
    .x_q           (x_q),
    .x_tag         (x_tag),
    .pkt_start     (pkt_start),
    .pkt_bit       (pkt_bit),
    .overflow_set  (overflow_set),
    .late_block_set(late_block_set),
    .mon_clear     (mon_clear),
    .mon_block     (mon_block)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // the memory must never see a read and a write of one word in one cycle
  always @(posedge clk) begin
    if (u_dut.u_ram.macro_rd_en && u_dut.u_ram.macro_wr_en && u_dut.read_seq[8:2] == u_dut.pack_word) begin
      collisions++;
    end
    if (u_dut.read_need && u_dut.read_match && run) begin
      bypass_reads++;
      if (u_dut.write_pending) begin
        bypass_writes++;
      end
    end
  end

  task automatic check(input logic condition, input string message, input int cycle);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (errors < 20) begin
        $display("cycle %0d: %s", cycle, message);
      end
      errors++;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    bypass_reads = 0;
    bypass_writes = 0;
    collisions = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    run = 1'b1;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_i = '0;
    smp_q = '0;
    mon_clear = 1'b0;
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%s", count_path)) begin
      $fatal(1, "no vectors given");
    end
    $readmemh(path, vectors);
    $readmemh(count_path, counts);
    for (int cycle = 0; cycle < int'(counts[0]); cycle++) begin
      @(negedge clk);
      {expected, inputs} = vectors[cycle];
      if (inputs[21]) begin
        check(x_valid == expected[0] && x_first == expected[1], "x_valid or x_first", cycle);
        if (expected[0]) begin
          check(x_i == expected[13:2] && x_q == expected[25:14],
                $sformatf("x data %03x %03x, expected %03x %03x", x_i, x_q, expected[13:2], expected[25:14]),
                cycle);
        end
        if (expected[1]) begin
          check(x_tag == expected[33:26], $sformatf("x_tag %02x, expected %02x", x_tag, expected[33:26]), cycle);
        end
        check(pkt_start == expected[34], "pkt_start", cycle);
        if (expected[34]) begin
          check(pkt_bit == expected[35], "pkt_bit", cycle);
        end
        check(overflow_set == expected[36], "overflow_set", cycle);
        check(late_block_set == expected[37], "late_block_set", cycle);
        check(mon_block == expected[49:38], $sformatf("mon_block %0d, expected %0d", mon_block, expected[49:38]),
              cycle);
      end
      rst = inputs[0];
      run = inputs[1];
      smp_valid = inputs[2];
      smp_sync = inputs[3];
      smp_i = inputs[11:4];
      smp_q = inputs[19:12];
      mon_clear = inputs[20];
    end
    check(collisions == 0, "read and write of one word in one cycle", 0);
    $display("%s: %0d bypass reads, %0d of them in the write cycle", path, bypass_reads, bypass_writes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
