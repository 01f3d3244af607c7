module fde_fft_delay_ring #(
  parameter int WIDTH   = 24,
  parameter int ENTRIES = 6
) (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst,
  input  logic             run,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [POINTER_BITS-1:0] pointer_q;
  logic [ENTRIES-1:0]      selected;
  logic [ENTRIES-1:0]      entry_clock;
  logic [WIDTH-1:0]        entry [ENTRIES];
  logic [WIDTH-1:0]        read_value;

  always_ff @(posedge gclk) begin
    if (rst) begin
      pointer_q <= '0;
    end else if (pointer_q == POINTER_BITS'(ENTRIES - 1)) begin
      pointer_q <= '0;
    end else begin
      pointer_q <= pointer_q + 1'b1;
    end
  end

  // only the entry being written sees a clock edge
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign selected[index] = pointer_q == POINTER_BITS'(index);

    fde_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (run & selected[index]),
      .test_enable(scan_en),
      .gated_clock(entry_clock[index])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clock[index]) begin
      entry_q <= data_in;
    end

    assign entry[index] = entry_q;
  end

  // the entry is read in the cycle that overwrites it
  always_comb begin
    read_value = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      read_value = read_value | (entry[index] & {WIDTH{selected[index]}});
    end
  end

  always_ff @(posedge gclk) begin
    data_out <= read_value;
  end

endmodule
