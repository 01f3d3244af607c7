module fde_slicer_tb;

  localparam int MaxCycles = 1 << 16;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        z_valid;
  logic        z_first;
  logic [11:0] z_i;
  logic [11:0] z_q;
  logic [7:0]  z_tag;
  logic [28:0] cfg0;
  logic [28:0] cfg1;
  logic        soft_valid;
  logic        soft_first;
  logic [7:0]  soft_data;
  logic        d_valid;
  logic        d_first;
  logic        d_dec;
  logic [7:0]  d_tag;

  logic [127:0] vectors [MaxCycles];
  logic [31:0]  counts [1];
  logic [127:0] vector;
  logic [20:0]  held;
  logic         held_run;
  string        dir;
  int           seed;
  int           freeze;
  int           passed;
  int           failed;
  int           cycle;
  int           frozen_left;
  int           frozen_total;
  int           soft_count;
  int           decision_count;
  logic [31:0]  random_state;

  fde_slicer u_dut (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .z_valid   (z_valid),
    .z_first   (z_first),
    .z_i       (z_i),
    .z_q       (z_q),
    .z_tag     (z_tag),
    .cfg0      (cfg0),
    .cfg1      (cfg1),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_data (soft_data),
    .d_valid   (d_valid),
    .d_first   (d_first),
    .d_dec     (d_dec),
    .d_tag     (d_tag)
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
        $display("FAIL at unfrozen cycle %0d: %s", cycle, message);
      end
    end
  endtask

  task automatic apply(input logic [127:0] vector);
    z_valid = vector[127];
    z_first = vector[126];
    z_i     = vector[125:114];
    z_q     = vector[113:102];
    z_tag   = vector[101:94];
    cfg0    = vector[93:65];
    cfg1    = vector[64:36];
  endtask

  task automatic check_outputs(input logic [127:0] vector);
    check(soft_valid == vector[35], $sformatf("soft_valid %0d, expected %0d", soft_valid, vector[35]));
    if (soft_valid && vector[35]) begin
      soft_count++;
      check(soft_first == vector[34], "soft_first");
      check(soft_data == vector[33:26], $sformatf("soft value %0d, expected %0d", $signed(soft_data),
            $signed(vector[33:26])));
    end
    check(d_valid == vector[25], "d_valid");
    if (d_valid && vector[25]) begin
      decision_count++;
      check(d_first == vector[24], "d_first");
      check(d_dec == vector[23], $sformatf("decision %0d, expected %0d", d_dec, vector[23]));
      if (vector[24]) begin
        check(d_tag == vector[22:15], "d_tag");
      end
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
    random_state = 32'h9e3779b9 ^ seed;
    $readmemh({dir, "/vectors.hex"}, vectors);
    $readmemh({dir, "/counts.hex"}, counts);
    passed = 0;
    failed = 0;
    frozen_left = 0;
    frozen_total = 0;
    soft_count = 0;
    decision_count = 0;
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    apply('0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    held_run = 1'b1;
    cycle = 0;
    while (cycle < counts[0]) begin
      // random freezes, short ones often and long ones now and then
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      vector = vectors[cycle];
      apply(vector);
      #1;
      if (run) begin
        check_outputs(vector);
      end else if (!held_run) begin
        check({soft_valid, soft_first, soft_data, d_valid, d_first, d_dec, d_tag} == held,
              "output changed in a frozen cycle");
      end
      held = {soft_valid, soft_first, soft_data, d_valid, d_first, d_dec, d_tag};
      held_run = run;
      @(negedge clk);
      if (run) begin
        cycle++;
      end else begin
        frozen_total++;
      end
    end
    $display("seed %0d, %0d frozen cycles, %0d soft values, %0d decisions", seed, frozen_total, soft_count,
             decision_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
