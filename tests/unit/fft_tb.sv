module fft_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  string       dir;
  int          seed;
  int          freeze;
  int          cycles;
  int          passed;
  int          failed;
  int          blocks [3];
  string       names [3] = '{"fwd", "inv", "trk"};
  int          position;
  logic [33:0] fwd_in [MAX_CYCLES];
  logic [33:0] inv_in [MAX_CYCLES];
  logic [33:0] trk_in [MAX_CYCLES];
  logic [33:0] fwd_out [MAX_CYCLES];
  logic [33:0] inv_out [MAX_CYCLES];
  logic [33:0] trk_out [MAX_CYCLES];
  logic [31:0] counts [1];

  logic        in_valid [3];
  logic        in_first [3];
  logic [11:0] in_i [3];
  logic [11:0] in_q [3];
  logic [7:0]  in_tag [3];
  logic        out_valid [3];
  logic        out_first [3];
  logic [11:0] out_i [3];
  logic [11:0] out_q [3];
  logic [7:0]  out_tag [3];

  fde_fft_fwd u_fwd (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (in_valid[0]),
    .in_first (in_first[0]),
    .in_i     (in_i[0]),
    .in_q     (in_q[0]),
    .in_tag   (in_tag[0]),
    .out_valid(out_valid[0]),
    .out_first(out_first[0]),
    .out_i    (out_i[0]),
    .out_q    (out_q[0]),
    .out_tag  (out_tag[0])
  );

  fde_fft_inv u_inv (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (in_valid[1]),
    .in_first (in_first[1]),
    .in_i     (in_i[1]),
    .in_q     (in_q[1]),
    .in_tag   (in_tag[1]),
    .out_valid(out_valid[1]),
    .out_first(out_first[1]),
    .out_i    (out_i[1]),
    .out_q    (out_q[1]),
    .out_tag  (out_tag[1])
  );

  fde_fft_trk u_trk (
    .clk      (clk),
    .rst      (rst),
    .run      (run),
    .scan_en  (scan_en),
    .in_valid (in_valid[2]),
    .in_first (in_first[2]),
    .in_dec   (in_i[2][0]),
    .in_tag   (in_tag[2]),
    .out_valid(out_valid[2]),
    .out_first(out_first[2]),
    .out_i    (out_i[2]),
    .out_q    (out_q[2]),
    .out_tag  (out_tag[2])
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  task automatic drive(input int index);
    {in_valid[0], in_first[0], in_tag[0], in_i[0], in_q[0]} = fwd_in[index];
    {in_valid[1], in_first[1], in_tag[1], in_i[1], in_q[1]} = inv_in[index];
    {in_valid[2], in_first[2], in_tag[2], in_i[2], in_q[2]} = trk_in[index];
  endtask

  task automatic check(input int index);
    logic [33:0] want;
    logic        good;
    for (int unit = 0; unit < 3; unit++) begin
      case (unit)
        0: want = fwd_out[index];
        1: want = inv_out[index];
        default: want = trk_out[index];
      endcase
      good = out_valid[unit] == want[33];
      if (want[33]) begin
        good &= out_first[unit] == want[32];
        good &= out_i[unit] == want[23:12];
        good &= out_q[unit] == want[11:0];
        if (want[32]) begin
          good &= out_tag[unit] == want[31:24];
          blocks[unit]++;
        end
      end
      if (want[33] || !good) begin
        if (good) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 20) begin
            $display("%s cycle %0d: got valid %0d first %0d tag %02x %03x %03x, want %09x", names[unit],
                     index, out_valid[unit], out_first[unit], out_tag[unit], out_i[unit], out_q[unit], want);
          end
        end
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
    $readmemh({dir, "/counts.hex"}, counts);
    cycles = counts[0];
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d cycles of vectors, the bench holds %0d", cycles, MAX_CYCLES);
    end
    $readmemh({dir, "/fwd_in.hex"}, fwd_in, 0, cycles - 1);
    $readmemh({dir, "/inv_in.hex"}, inv_in, 0, cycles - 1);
    $readmemh({dir, "/trk_in.hex"}, trk_in, 0, cycles - 1);
    $readmemh({dir, "/fwd_out.hex"}, fwd_out, 0, cycles - 1);
    $readmemh({dir, "/inv_out.hex"}, inv_out, 0, cycles - 1);
    $readmemh({dir, "/trk_out.hex"}, trk_out, 0, cycles - 1);
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    blocks = '{0, 0, 0};
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    for (int unit = 0; unit < 3; unit++) begin
      in_valid[unit] = 1'b0;
      in_first[unit] = 1'b0;
      in_i[unit] = '0;
      in_q[unit] = '0;
      in_tag[unit] = '0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // random stalls, some of them long
    position = 0;
    while (position < cycles) begin
      @(negedge clk);
      if (freeze > 0 && $urandom_range(999) < 5) begin
        run = 1'b0;
        repeat ($urandom_range(200, 1)) @(negedge clk);
      end
      run = $urandom_range(99) >= freeze;
      drive(position);
      if (run) begin
        check(position);
        position++;
      end
    end

    $display("fwd %0d blocks, inv %0d blocks, trk %0d blocks, freeze %0d%%", blocks[0], blocks[1], blocks[2],
             freeze);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && blocks[0] > 0 && blocks[1] > 0 && blocks[2] > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
