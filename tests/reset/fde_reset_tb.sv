`timescale 1ns/1ps
module fde_reset_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        smp_valid = 1'b0;
  logic        smp_sync = 1'b0;
  logic [7:0]  soft_data;
  logic        soft_valid;
  logic        soft_first;
  logic        soft_ready = 1'b0;
  logic [7:0]  ring_in = 8'd0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic [15:0] scan_out;
  int          errors = 0;
  int          checks = 0;

  always #0.444 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  fde dut (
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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // on a netlist, scan_out is the last register of each chain, a data
  // register without reset that shifts only in test, so it is checked
  // on the RTL alone, which ties it low
`ifdef NETLIST
  wire [15:0] scan_checked = '0;
`else
  wire [15:0] scan_checked = scan_out;
`endif

  // control outputs must be known from the end of reset on
  task automatic check_outputs(string when);
    checks++;
    if ($isunknown({soft_valid, soft_first, ring_out_frame, scan_checked})) begin
      errors++;
      $error("%s: control output unknown: soft_valid %b soft_first %b ring_out_frame %b", when, soft_valid, soft_first, ring_out_frame);
    end
  endtask

  // soft_ready stays low through the whole reset
  initial begin
    repeat (40) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      check_outputs("ready low after reset");
      if (soft_valid !== 1'b0) begin
        errors++;
        $error("soft_valid %b without a packet", soft_valid);
      end
      @(negedge clk);
    end
    soft_ready = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      check_outputs("ready high after reset");
      @(negedge clk);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $fatal(1, "four-state reset check failed");
    end
    $finish;
  end

endmodule
