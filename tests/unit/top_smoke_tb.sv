module top_smoke_tb;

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

  localparam int Samples = 2000;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        smp_valid;
  logic        smp_sync;
  logic [7:0]  soft_data;
  logic        soft_valid;
  logic        soft_first;
  logic        soft_ready;
  logic [7:0]  ring_in;
  logic        ring_in_frame;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int seed;
  int passed;
  int failed;
  int soft_values;
  int soft_blocks;

  fde u_dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_sync      (smp_sync),
    .soft_data     (soft_data),
    .soft_valid    (soft_valid),
    .soft_first    (soft_first),
    .soft_ready    (soft_ready),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .ring_out      (ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  function automatic int next_random();
    seed = seed * 1103515245 + 12345;
    return (seed >>> 8) & 32'h7fffff;
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t: %s", $time, message);
    end
  endtask

  always @(posedge clk) begin
    if (soft_valid) begin
      soft_values++;
      soft_blocks += soft_first;
    end
  end

  task automatic ring_access(input logic read, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    logic [7:0] bytes [6];
    logic [7:0] seen [6];
    bytes[0] = {read, 7'd0};
    bytes[1] = address;
    {bytes[5], bytes[4], bytes[3], bytes[2]} = data;
    for (int n = 0; n < 6; n++) begin
      @(negedge ring_clk);
      ring_in = bytes[n];
      ring_in_frame = 1'b1;
      @(posedge ring_clk);
      #1;
      seen[n] = ring_out;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in = '0;
    check(seen[0] == {read, 1'b1, 6'd0}, "ring header not marked done");
    value = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(1'b0, address, data, value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(1'b1, address, 32'd0, value);
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(ADDR_REF_CTRL, value);
      tries++;
    end while (value[8] && tries < 100);
    check(!value[8], "reference access never made");
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] reference [4];
    int low_left;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    passed = 0;
    failed = 0;
    soft_values = 0;
    soft_blocks = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    smp_i = '0;
    smp_q = '0;
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    soft_ready = 1'b1;
    ring_in = '0;
    ring_in_frame = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // ring access and the reference memory through the estimator
    ring_read(ADDR_ID, value);
    check(value == 32'h46444501, $sformatf("ID reads %08x", value));
    ring_read(ADDR_CTRL, value);
    check(value == 32'h42, $sformatf("CTRL reads %08x", value));
    ring_write(ADDR_N0, 32'h0000_0100);
    ring_read(ADDR_N0, value);
    check(value == 32'h100, $sformatf("N0 reads %08x", value));
    ring_write(ADDR_REF_ADDR, 32'd40);
    for (int n = 0; n < 4; n++) begin
      reference[n] = 32'(next_random()) ^ (32'(next_random()) << 9);
      ring_write(ADDR_REF_WDATA, reference[n]);
      wait_not_busy();
    end
    ring_read(ADDR_REF_ADDR, value);
    check(value == 32'd44, $sformatf("REF_ADDR reads %0d after four writes", value));
    for (int n = 0; n < 4; n++) begin
      ring_write(ADDR_REF_ADDR, 32'd40 + n);
      ring_write(ADDR_REF_CTRL, 32'd1);
      wait_not_busy();
      ring_read(ADDR_REF_RDATA, value);
      check(value == reference[n], $sformatf("reference bin %0d reads %08x, expected %08x", 40 + n, value,
                                             reference[n]));
    end

    // one packet at about line rate, with short stalls of the demodulator
    low_left = 0;
    for (int n = 0; n < Samples; n++) begin
      do begin
        @(negedge clk);
        smp_valid = next_random() % 1000 < 443;
        smp_sync = smp_valid && n == 0;
        smp_i = 8'(next_random());
        smp_q = 8'(next_random());
        if (low_left > 0) begin
          low_left--;
          soft_ready = 1'b0;
        end else begin
          soft_ready = 1'b1;
          if (next_random() % 50 == 0) begin
            low_left = next_random() % 6;
          end
        end
      end while (!smp_valid);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    soft_ready = 1'b1;
    repeat (3000) @(negedge clk);

    // train_log2 2: blocks 6 to 9 of the ten complete ones give soft values
    check(soft_blocks == 4 && soft_values == 4 * 192,
          $sformatf("%0d soft values in %0d blocks, expected 768 in 4", soft_values, soft_blocks));
    ring_read(ADDR_STATUS, value);
    check(value == 32'd0, $sformatf("STATUS reads %08x", value));
    ring_read(ADDR_MON_TRACK, value);
    check(value == 32'd1142, $sformatf("MON_TRACK reads %0d", value));
    ring_read(ADDR_MON_BLOCK, value);
    $display("MON_BLOCK %0d, %0d soft values", value, soft_values);
    check(scan_out == '0, "scan_out not tied low");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
