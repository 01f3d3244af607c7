module fde_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        start,
  input  logic        wgt_last,
  input  logic        clear,
  output logic [11:0] mon_track
);

  logic gclk;

  fde_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clock(gclk)
  );

  // unfrozen cycle count and the start times of the blocks in flight
  logic [11:0] now;
  logic [11:0] stamp [8];
  logic [3:0]  head;
  logic [3:0]  tail;
  logic        empty;
  logic        full;

  assign empty = head == tail;
  assign full  = head == {~tail[3], tail[2:0]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      now  <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      now <= now + 12'd1;
      if (start && !full) begin
        tail <= tail + 4'd1;
      end
      if (wgt_last && !empty) begin
        head <= head + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start && !full) begin
      stamp[tail[2:0]] <= now;
    end
  end

  // the largest latency, kept on the free clock so that a clear is never missed
  logic        latency_valid;
  logic [11:0] latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_valid <= 1'b0;
      mon_track     <= '0;
    end else begin
      latency_valid <= wgt_last & run & ~empty;
      if (clear) begin
        mon_track <= '0;
      end else if (latency_valid && latency > mon_track) begin
        mon_track <= latency;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wgt_last && run) begin
      latency <= now - stamp[head[2:0]];
    end
  end

endmodule
