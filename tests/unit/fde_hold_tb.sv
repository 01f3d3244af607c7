module fde_hold_tb;

  localparam int Cycles = 60000;

  logic       clk;
  logic       rst_n;
  logic       rst_pin;
  logic       rst_s1;
  logic       rst;
  logic       scan_en;
  logic       soft_ready;
  logic       run;
  logic       out_valid;
  logic       out_first;
  logic [7:0] out_data;
  logic       soft_valid;
  logic       soft_first;
  logic [7:0] soft_data;

  // slicer output of every unfrozen cycle index
  logic [9:0] source [Cycles + 4];
  int         index;
  int         seed;
  int         start_seed;
  int         passed;
  int         failed;
  int         errors;
  int         presented;
  int         offered;
  int         lows;
  int         first_frozen;
  int         frozen;
  int         quiet;
  int         reset_low_ready;
  logic       run_previous;
  logic       ready_previous;
  logic       rst_s1_previous;
  logic       soft_valid_previous;

  fde_hold u_dut (
    .clk       (clk),
    .rst_s1    (rst_s1),
    .rst       (rst),
    .scan_en   (scan_en),
    .soft_ready(soft_ready),
    .run       (run),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_data (soft_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // reset stages of the top
  always_ff @(posedge clk) begin
    rst_pin <= rst_n;
    rst_s1  <= ~rst_pin;
    rst     <= rst_s1;
  end

  // the slicer's registered stream advances in unfrozen cycles and is
  // cleared by the units' reset
  always_ff @(posedge clk) begin
    if (run) begin
      index <= index + 1;
    end
  end

  always_comb begin
    out_valid = source[index][9];
    out_first = source[index][8];
    out_data  = source[index][7:0];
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

  function automatic int next_random();
    seed = seed * 1103515245 + 12345;
    return (seed >>> 8) & 32'h7fffff;
  endfunction

  initial begin
    int position;
    int low_left;
    int high_left;
    int reset_at;
    logic [9:0] expected;

    if (!$value$plusargs("seed=%d", start_seed)) begin
      start_seed = 1;
    end
    seed = start_seed;
    passed = 0;
    failed = 0;
    errors = 0;
    presented = 0;
    offered = 0;
    lows = 0;
    first_frozen = 0;
    frozen = 0;
    reset_low_ready = 0;
    quiet = 8;
    index = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    soft_ready = 1'b1;

    // blocks of 192 values with gaps
    position = 0;
    for (int n = 0; n < Cycles + 4; n++) begin
      if (position == 0 && next_random() % 4 != 0) begin
        source[n] = {2'b00, 8'(next_random())};
      end else begin
        source[n] = {1'b1, position == 0, 8'(next_random())};
        position = position == 191 ? 0 : position + 1;
      end
    end

    low_left = 0;
    high_left = 0;
    reset_at = 0;
    run_previous = 1'b1;
    ready_previous = 1'b1;
    rst_s1_previous = 1'b1;
    soft_valid_previous = 1'b0;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);

      // ready pin register and freeze
      check(run == (rst_s1_previous ? 1'b1 : ready_previous), "run is not the registered ready", cycle);
      if (rst) begin
        check(run, "frozen while reset", cycle);
        check(!soft_valid, "soft_valid during reset", cycle);
      end
      if (rst || rst_s1_previous) begin
        quiet = 3;
      end
      if (!run_previous) begin
        check(!soft_valid, "soft_valid after the first frozen cycle", cycle);
      end
      if (!run && run_previous && soft_valid) begin
        first_frozen++;
      end
      frozen += !run;

      // the value of the slicer two unfrozen cycles back, once, when both
      // stages have been loaded since the last reset
      if (quiet > 0) begin
        quiet -= run_previous;
      end else if (index >= 2) begin
        expected = source[index - 2];
        check(soft_valid == (run_previous && expected[9]), "soft_valid", cycle);
        if (soft_valid) begin
          check({soft_first, soft_data} == expected[8:0],
                $sformatf("soft value %0d %02x, expected %0d %02x", soft_first, soft_data, expected[8], expected[7:0]),
                cycle);
        end
        presented += soft_valid;
        offered += run_previous && expected[9];
      end

      run_previous = run;
      rst_s1_previous = rst_s1;

      // core resets, some of them with ready held low
      if (reset_at == 0 && next_random() % 6000 == 0) begin
        reset_at = cycle;
        rst_n = 1'b0;
        if (next_random() % 2 == 0) begin
          low_left = 300;
          reset_low_ready++;
        end
      end else if (reset_at != 0 && cycle > reset_at + 1 + next_random() % 8) begin
        rst_n = 1'b1;
        reset_at = 0;
      end

      // ready: inside the window mostly, with long lows now and then
      if (low_left > 0) begin
        low_left--;
        soft_ready = 1'b0;
        lows++;
      end else if (high_left > 0) begin
        high_left--;
        soft_ready = 1'b1;
      end else if (next_random() % 3 == 0) begin
        low_left = (next_random() % 8 == 0) ? next_random() % 200 : next_random() % 4;
        high_left = next_random() % 40;
        soft_ready = 1'b0;
      end else begin
        high_left = next_random() % 20;
        soft_ready = 1'b1;
      end
      if (cycle < 3) begin
        rst_n = 1'b0;
      end else if (cycle == 3) begin
        rst_n = 1'b1;
      end
      ready_previous = soft_ready;
    end
    check(reset_low_ready > 0, "no reset with ready low", 0);
    check(first_frozen > 0, "no value in a first frozen cycle", 0);
    check(presented == offered, "values lost or repeated", 0);
    $display("seed %0d: %0d values, %0d frozen cycles, %0d in a first frozen cycle, %0d resets with ready low",
             start_seed, presented, frozen, first_frozen, reset_low_ready);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
