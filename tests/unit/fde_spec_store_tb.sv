module fde_spec_store_tb;

  localparam int MaxCycles = 1 << 16;
  localparam int MaxWrites = 1 << 14;

  logic        clk;
  logic        rst;
  logic        run;
  logic        scan_en;
  logic        y_valid;
  logic        y_first;
  logic [11:0] y_i;
  logic [11:0] y_q;
  logic [7:0]  y_tag;
  logic        rd_en;
  logic [1:0]  rd_slot;
  logic [6:0]  rd_pair;
  logic [47:0] rd_data;

  logic [95:0] vectors [MaxCycles];
  logic [95:0] writes [MaxWrites];
  logic [31:0] counts [2];
  string       dir;
  int          seed;
  int          freeze;
  int          passed;
  int          failed;
  int          cycle;
  int          write_index;
  int          frozen_left;
  int          frozen_total;
  logic [31:0] random_state;

  fde_spec_store u_dut (
    .clk    (clk),
    .rst    (rst),
    .run    (run),
    .scan_en(scan_en),
    .y_valid(y_valid),
    .y_first(y_first),
    .y_i    (y_i),
    .y_q    (y_q),
    .y_tag  (y_tag),
    .rd_en  (rd_en),
    .rd_slot(rd_slot),
    .rd_pair(rd_pair),
    .rd_data(rd_data)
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

  task automatic apply(input logic [95:0] vector);
    y_valid = vector[95];
    y_first = vector[94];
    y_i     = vector[93:82];
    y_q     = vector[81:70];
    y_tag   = vector[69:62];
    rd_en   = vector[61];
    rd_slot = vector[60:59];
    rd_pair = vector[58:52];
  endtask

  // store port activity of this cycle against the expected write list
  task automatic check_ports();
    logic [1:0]  write_now;
    logic [7:0]  address [2];
    logic [63:0] word [2];
    write_now[0] = u_dut.u_ram0.macro_en & u_dut.u_ram0.we;
    write_now[1] = u_dut.u_ram1.macro_en & u_dut.u_ram1.we;
    address[0] = u_dut.u_ram0.addr;
    address[1] = u_dut.u_ram1.addr;
    word[0] = u_dut.u_ram0.wr_data;
    word[1] = u_dut.u_ram1.wr_data;
    if (!run) begin
      check(!u_dut.u_ram0.macro_en && !u_dut.u_ram1.macro_en, "store enabled in a frozen cycle");
      return;
    end
    if (write_index < counts[1] && writes[write_index][95:64] == cycle) begin
      logic store;
      store = writes[write_index][56];
      check(write_now[store] && !write_now[!store], $sformatf("write %0d not made in store %0d",
            write_index, store));
      check(address[store] == writes[write_index][55:48] && word[store] == {16'd0, writes[write_index][47:0]},
            $sformatf("write %0d: address %h data %h, expected %h %h", write_index, address[store],
                      word[store][47:0], writes[write_index][55:48], writes[write_index][47:0]));
      write_index++;
    end else begin
      check(write_now == 2'b00, "unexpected write");
    end
    if (rd_en) begin
      check(rd_pair[0] ? !u_dut.u_ram1.we && u_dut.u_ram1.macro_en : !u_dut.u_ram0.we && u_dut.u_ram0.macro_en,
            "read not made in its cycle");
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
    $readmemh({dir, "/writes.hex"}, writes);
    $readmemh({dir, "/counts.hex"}, counts);
    passed = 0;
    failed = 0;
    write_index = 0;
    frozen_left = 0;
    frozen_total = 0;
    scan_en = 1'b0;
    run = 1'b1;
    rst = 1'b1;
    apply('0);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    cycle = 0;
    while (cycle < counts[0]) begin
      // random freezes, short ones often and long ones now and then
      if (frozen_left > 0) begin
        frozen_left--;
      end else if (freeze > 0 && next_random() % 100 < freeze) begin
        frozen_left = (next_random() % 16 == 0) ? next_random() % 200 : next_random() % 4;
      end
      run = frozen_left == 0;
      apply(vectors[cycle]);
      #1;
      check_ports();
      if (run && vectors[cycle][48]) begin
        check(rd_data == vectors[cycle][47:0], $sformatf("read data %h, expected %h", rd_data,
              vectors[cycle][47:0]));
      end
      @(negedge clk);
      if (run) begin
        cycle++;
      end else begin
        frozen_total++;
      end
    end
    check(write_index == counts[1], $sformatf("%0d of %0d writes made", write_index, counts[1]));
    $display("seed %0d, %0d frozen cycles", seed, frozen_total);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
