// timeline of a run under the locked testbench for scripts/power_window.py;
// it reads ports and the input buffer's outputs and drives nothing
module fde_window_probe (
  input logic clk,
  input logic ring_clk,
  input logic run,
  input logic smp_valid,
  input logic smp_sync,
  input logic x_valid,
  input logic x_first,
  input logic [7:0] x_tag,
  input logic soft_valid,
  input logic soft_first,
  input logic ring_in_frame
);
  longint cycle = 0;
  longint samples = 0;
  longint softs = 0;
  bit     ring_seen = 1'b0;
  realtime ring_last = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid) begin
      if (samples == 0) $display("WINDOW first_sample_ns %0.3f cycle %0d", $realtime, cycle);
      if (smp_sync) $display("WINDOW sync_ns %0.3f cycle %0d", $realtime, cycle);
      samples <= samples + 1;
      $display("WINDOW sample_ns %0.3f", $realtime);
    end
    if (run && x_valid && x_first) $display("WINDOW block_start_ns %0.3f cycle %0d tag %0d", $realtime, cycle, x_tag);
    if (soft_valid) begin
      if (softs == 0) $display("WINDOW first_soft_ns %0.3f cycle %0d", $realtime, cycle);
      if (soft_first) $display("WINDOW soft_first_ns %0.3f cycle %0d", $realtime, cycle);
      softs <= softs + 1;
      $display("WINDOW soft_ns %0.3f", $realtime);
    end
  end

  always @(posedge ring_clk) if (ring_in_frame) $display("WINDOW ring_frame_ns %0.3f", $realtime);

  final $display("WINDOW end_ns %0.3f cycle %0d samples %0d soft_values %0d", $realtime, cycle, samples, softs);
endmodule

bind fde fde_window_probe u_window_probe (
  .clk          (clk),
  .ring_clk     (ring_clk),
  .run          (run),
  .smp_valid    (smp_valid),
  .smp_sync     (smp_sync),
  .x_valid      (x_valid),
  .x_first      (x_first),
  .x_tag        (x_tag),
  .soft_valid   (soft_valid),
  .soft_first   (soft_first),
  .ring_in_frame(ring_in_frame)
);
