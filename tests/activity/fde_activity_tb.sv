`timescale 1ns/1ps

package fde_activity_pkg;

  // sections in data-flow order: forward, inverse (stage 8 first), tracking, then the others
  localparam int SECTIONS = 29;
  localparam int UPSTREAM_INBUF = -1;
  localparam int UPSTREAM_RING = -2;

  string section_key [SECTIONS];
  int section_depth [SECTIONS];
  int section_upstream [SECTIONS];

  function automatic int stage_index(input string unit, input int stage);
    case (unit)
      "u_fwd_fft": return stage - 1;
      "u_inv_fft": return 8 + (8 - stage);
      "u_trk_fft": return 16 + stage - 1;
      default: return -1;
    endcase
  endfunction

  // depths derived from the transform: span + 2, or span + 5 where a
  // twiddle multiplier follows the stage, and 2 for span 1
  function automatic void build_table();
    string units [3] = '{"u_fwd_fft", "u_inv_fft", "u_trk_fft"};
    foreach (units[u]) begin
      for (int stage = 1; stage <= 8; stage++) begin
        int span;
        bit twiddle;
        int index;
        span = 1 << (8 - stage);
        twiddle = (units[u] == "u_inv_fft") ? (stage == 7 || stage == 5 || stage == 3) : (stage == 2 || stage == 4 || stage == 6);
        index = stage_index(units[u], stage);
        section_key[index] = $sformatf("%s.u_stage%0d_gate", units[u], stage);
        section_depth[index] = span == 1 ? 2 : span + (twiddle ? 5 : 2);
      end
    end
    section_key[24] = "u_weighting.u_section_gate";
    section_depth[24] = 8;
    section_key[25] = "u_slicer.u_section_gate";
    section_depth[25] = 2;
    section_key[26] = "u_estimator.u_section_gate";
    section_depth[26] = 16;
    section_key[27] = "u_weight_calc.u_section_gate";
    section_depth[27] = 24;
    section_key[28] = "u_spec_store.u_section_gate";
    section_depth[28] = 1;

    // whose output starts each section
    section_upstream[0] = UPSTREAM_INBUF;
    for (int index = 1; index < 8; index++) section_upstream[index] = index - 1;
    section_upstream[8] = 24;
    for (int index = 9; index < 16; index++) section_upstream[index] = index - 1;
    section_upstream[16] = 25;
    for (int index = 17; index < 24; index++) section_upstream[index] = index - 1;
    section_upstream[24] = 7;
    section_upstream[25] = 15;
    section_upstream[26] = 23;
    section_upstream[27] = 26;
    section_upstream[28] = 7;
  endfunction

  function automatic int section_of(input string key);
    for (int index = 0; index < SECTIONS; index++) if (section_key[index] == key) return index;
    return -1;
  endfunction

  // the part of an instance path below dut, without escapes, so that the
  // RTL's hierarchy and a flattened netlist's escaped names compare alike
  function automatic string design_path(input string path);
    string cleaned;
    int start;
    cleaned = "";
    for (int i = 0; i < path.len(); i++) if (path[i] != "\\" && path[i] != " ") cleaned = {cleaned, path.substr(i, i)};
    start = -1;
    for (int i = 0; i + 4 <= cleaned.len(); i++) begin
      if (cleaned.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    if (start < 0) return cleaned;
    return cleaned.substr(start, cleaned.len() - 1);
  endfunction

  function automatic string parent(input string path);
    for (int i = path.len() - 1; i >= 0; i--) if (path[i] == ".") return path.substr(0, i - 1);
    return "";
  endfunction

  // clock gates, sampled at each rising edge of clk
  localparam int KIND_OTHER = 0;
  localparam int KIND_SECTION = 1;
  localparam int KIND_ENTRY = 2;
  localparam int KIND_MEMORY = 3;
  localparam int KIND_RUN = 4;

  string gate_name [$];
  int gate_kind [$];
  int gate_section [$];
  string gate_ring [$];
  bit gate_open [$];

  function automatic int add_gate(input string path);
    gate_name.push_back(parent(design_path(path)));
    gate_kind.push_back(KIND_OTHER);
    gate_section.push_back(-1);
    gate_ring.push_back("");
    gate_open.push_back(1'b0);
    return gate_name.size() - 1;
  endfunction

  // by name, once the section table stands
  function automatic void classify_gates();
    foreach (gate_name[g]) begin
      string name;
      string owner;
      name = gate_name[g];
      owner = parent(name);
      if (section_of(owner) >= 0) begin
        gate_kind[g] = KIND_SECTION;
        gate_section[g] = section_of(owner);
      end else if (name == "u_hold.u_clock_gate") begin
        gate_kind[g] = KIND_RUN;
      end else if (owner.len() > 9 && owner.substr(owner.len() - 1, owner.len() - 1) == "]") begin
        // unit.u_delaySPAN.g_entry[INDEX]
        string ring_path;
        string unit;
        int span;
        ring_path = parent(owner);
        unit = parent(ring_path);
        span = ring_path.substr(unit.len() + 8, ring_path.len() - 1).atoi();
        gate_kind[g] = KIND_ENTRY;
        gate_ring[g] = ring_path;
        gate_section[g] = stage_index(unit, 8 - $clog2(span));
      end else begin
        string leaf;
        leaf = name.substr(owner.len() + 1, name.len() - 1);
        if (leaf == "u_rclk_gate" || leaf == "u_wclk_gate" || leaf == "u_clk_gate") gate_kind[g] = KIND_MEMORY;
      end
    end
  endfunction

  // macro ports: an edge at the clock pin, whether the macro's own enable
  // was high, and the access's kind, word and write mask
  string port_name [$];
  bit port_edge [$];
  bit port_access [$];
  bit port_write [$];
  logic [7:0] port_address [$];
  logic [63:0] port_mask [$];
  logic [63:0] port_word_mask [$];
  logic [63:0] port_data [$];
  logic [63:0] port_ones [$];
  logic [63:0] port_zeros [$];
  longint port_edges [$];
  longint port_accesses [$];
  longint port_idle [$];
  int port_longest [$];

  // last word, its time in unfrozen cycles and its run of accesses, per port and kind (read, write)
  logic [7:0] port_last [$];
  longint port_last_time [$];
  int port_run [$];

  function automatic int add_port(input string path, input logic [63:0] word_mask);
    port_name.push_back(design_path(path));
    port_edge.push_back(1'b0);
    port_access.push_back(1'b0);
    port_write.push_back(1'b0);
    port_address.push_back('0);
    port_mask.push_back('0);
    port_word_mask.push_back(word_mask);
    port_data.push_back('0);
    port_ones.push_back('0);
    port_zeros.push_back('0);
    port_edges.push_back(0);
    port_accesses.push_back(0);
    port_idle.push_back(0);
    port_longest.push_back(0);
    repeat (2) begin
      port_last.push_back('0);
      port_last_time.push_back(0);
      port_run.push_back(0);
    end
    return port_name.size() - 1;
  endfunction

  // what only the RTL shows: each section's start, busy and depth, and each ring's busy
  string rtl_section [$];
  int rtl_depth [$];
  bit rtl_start [$];
  bit rtl_busy [$];
  bit rtl_open [$];
  bit rtl_reset [$];
  bit rtl_run [$];

  function automatic int add_rtl_section(input string path, input int depth);
    rtl_section.push_back(parent(design_path(path)));
    rtl_depth.push_back(depth);
    rtl_start.push_back(1'b0);
    rtl_busy.push_back(1'b0);
    rtl_open.push_back(1'b0);
    rtl_reset.push_back(1'b0);
    rtl_run.push_back(1'b0);
    return rtl_section.size() - 1;
  endfunction

  string ring_name [$];
  bit ring_busy [$];

  function automatic int add_ring(input string path);
    ring_name.push_back(parent(design_path(path)));
    ring_busy.push_back(1'b0);
    return ring_name.size() - 1;
  endfunction

endpackage

module fde_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  int id;

  initial id = fde_activity_pkg::add_gate($sformatf("%m"));

  always @(posedge clk) fde_activity_pkg::gate_open[id] = enable | test_enable;

endmodule

module fde_macro_port_probe #(
  parameter int ADDRESS_BITS = 8,
  parameter logic [63:0] WORD_MASK = '0
) (
  input logic clock,
  input logic access,
  input logic write,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [63:0] mask,
  input logic [63:0] data
);

  int id;

  initial id = fde_activity_pkg::add_port($sformatf("%m"), WORD_MASK);

  always @(posedge clock) begin
    fde_activity_pkg::port_edge[id] = 1'b1;
    fde_activity_pkg::port_access[id] = access;
    fde_activity_pkg::port_write[id] = write;
    fde_activity_pkg::port_address[id] = 8'(address);
    fde_activity_pkg::port_mask[id] = mask;
    fde_activity_pkg::port_data[id] = data;
  end

endmodule

module fde_section_probe #(
  parameter int DEPTH = 0
) (
  input logic clk,
  input logic run,
  input logic rst,
  input logic start,
  input logic busy,
  input logic enable
);

  int id;

  initial id = fde_activity_pkg::add_rtl_section($sformatf("%m"), DEPTH);

  always @(posedge clk) begin
    fde_activity_pkg::rtl_start[id] = start;
    fde_activity_pkg::rtl_busy[id] = busy;
    fde_activity_pkg::rtl_open[id] = enable;
    fde_activity_pkg::rtl_reset[id] = rst;
    fde_activity_pkg::rtl_run[id] = run;
  end

endmodule

module fde_ring_probe (
  input logic clk,
  input logic busy
);

  int id;

  initial id = fde_activity_pkg::add_ring($sformatf("%m"));

  always @(posedge clk) fde_activity_pkg::ring_busy[id] = busy;

endmodule

// Clock gates and macros keep their instances when the design is
// flattened, so these probes see the same gates in a netlist. The section
// and ring probes find nothing there and the checks that need them stay idle.
bind fde_clock_gate fde_gate_probe u_probe (.clk(clk), .enable(enable), .test_enable(test_enable));
bind fde_section_gate fde_section_probe #(.DEPTH(DEPTH)) u_probe (
  .clk(clk), .run(run), .rst(rst), .start(start), .busy(busy), .enable(u_clock_gate.enable)
);
bind fde_fft_delay_ring fde_ring_probe u_probe (.clk(clk), .busy(busy));

// macro ports, with the used bits of each write port's word
bind fakeregfile_128x64 fde_macro_port_probe #(.ADDRESS_BITS(7)) u_read_probe (
  .clock(rclk), .access(ren_in), .write(1'b0), .address(raddr_in), .mask(64'd0), .data(64'd0)
);
bind fakeregfile_128x64 fde_macro_port_probe #(.ADDRESS_BITS(7), .WORD_MASK({64{1'b1}})) u_write_probe (
  .clock(wclk), .access(wen_in), .write(1'b1), .address(waddr_in), .mask(wmask_in), .data(wdata_in)
);
bind fakeregfile_64x64 fde_macro_port_probe #(.ADDRESS_BITS(6)) u_read_probe (
  .clock(rclk), .access(ren_in), .write(1'b0), .address(raddr_in), .mask(64'd0), .data(64'd0)
);
bind fakeregfile_64x64 fde_macro_port_probe #(.ADDRESS_BITS(6), .WORD_MASK({16'd0, {48{1'b1}}})) u_write_probe (
  .clock(wclk), .access(wen_in), .write(1'b1), .address(waddr_in), .mask(wmask_in), .data(wdata_in)
);
bind fakeram7_256x32 fde_macro_port_probe u_port_probe (
  .clock(clk), .access(ce_in), .write(we_in), .address(addr_in), .mask(64'd0), .data(64'(wd_in))
);
bind fakeram_256x64 fde_macro_port_probe u_port_probe (
  .clock(clk), .access(ce_in), .write(we_in), .address(addr_in), .mask(64'd0), .data(wd_in)
);

module fde_activity_tb;

  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_N0 = 8'h08;
  localparam logic [7:0] REG_REF_ADDR = 8'h10;
  localparam logic [7:0] REG_REF_WDATA = 8'h14;
  localparam logic [7:0] REG_REF_RDATA = 8'h18;
  localparam logic [7:0] REG_REF_CTRL = 8'h1c;

  // line rate (499.2 MS/s) against the 1.126 GHz clock
  localparam int RATE_NUM = 4432896;
  localparam int RATE_DEN = 10000000;

  // one unfrozen cycle from an upstream section's last edge to the
  // downstream start, and the input buffer's word read four samples ahead
  localparam int UPSTREAM_SLACK = 6;

  // with +words the input buffer no longer reads a word that the packing
  // register still holds, so a block's last read may come a word earlier
  localparam int WORD_SLACK = 4;

  // a delay memory writes and reads a word again a lap of its pointer later
  // (128 steps, so 128 or more unfrozen cycles) when a block starts a lap
  // after the last one's end, so only a repeat within this many unfrozen
  // cycles counts
  localparam int REPEAT_WINDOW = 64;

  // a reference access ends a few cycles before the ring read that sees busy low
  localparam int RING_SLACK = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] smp_i = 8'h00;
  logic [7:0] smp_q = 8'h00;
  logic smp_valid = 1'b0;
  logic smp_sync = 1'b0;
  logic soft_ready = 1'b1;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  wire [7:0] soft_data;
  wire soft_valid;
  wire soft_first;
  wire [7:0] ring_out;
  wire ring_out_frame;
  wire [15:0] scan_out;

  fde dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_valid(smp_valid),
    .smp_sync(smp_sync),
    .soft_data(soft_data),
    .soft_valid(soft_valid),
    .soft_first(soft_first),
    .soft_ready(soft_ready),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.888;
  int unsigned seed = 1;
  bit random_ready = 1'b0;
  bit stalls = 1'b0;
  int stall_phase = 300;
  bit words = 1'b0;

  initial begin
    words = $test$plusargs("words");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_ready = $test$plusargs("ready=random");
    stalls = $test$plusargs("ready=stalls");
    void'($value$plusargs("stall_phase=%d", stall_phase));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.217;
    forever #5.0 ring_clk = ~ring_clk;
  end

  int unsigned random_state;

  function automatic int unsigned rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // results
  int errors = 0;
  longint cycle = 0;
  longint unfrozen_cycles = 0;
  longint soft_transfers = 0;
  int ring_packets = 0;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // the core's run and reset, modelled from the pins: pin register, two
  // reset stages, and the ready register that reset holds at 1
  logic model_rst_pin = 1'b0;
  logic model_rst_s1 = 1'b0;
  logic model_rst_s2 = 1'b0;
  logic model_ready_q = 1'b0;
  logic run_at_edge = 1'b0;
  logic reset_at_edge = 1'b0;
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    run_at_edge <= model_ready_q;
    reset_at_edge <= model_rst_s2;
    model_ready_q <= model_rst_s1 ? 1'b1 : soft_ready;
    model_rst_pin <= rst_n;
    model_rst_s1 <= ~model_rst_pin;
    model_rst_s2 <= model_rst_s1;
    edge_seen <= 1'b1;
  end

  // reference access over the ring, as evidence of estimator work
  bit ring_access = 1'b0;
  logic [7:0] ring_bin = 8'h00;

  // checks, at the falling edge after each rising one
  longint since_open [fde_activity_pkg::SECTIONS];
  longint since_inbuf_read = 1000000;
  longint since_ring_access = 1000000;
  int rtl_window [$];
  int rtl_section_index [$];
  int entry_ring [$];
  longint section_open_edges [fde_activity_pkg::SECTIONS];
  longint entry_open_edges = 0;
  longint rtl_checks = 0;
  longint window_checks = 0;
  bit checking = 1'b0;
  bit names_checked = 1'b0;
  int inbuf_read_port = -1;
  int reference_port = -1;
  longint repeat_checks = 0;
  longint lap_repeats = 0;
  longint ring_skips = 0;
  longint mask_checks = 0;
  int data_checks = 0;

  function automatic void check_names();
    int found [fde_activity_pkg::SECTIONS];
    int run_gates;
    int entries;
    names_checked = 1'b1;
    fde_activity_pkg::classify_gates();
    run_gates = 0;
    entries = 0;
    foreach (found[i]) found[i] = 0;
    foreach (fde_activity_pkg::gate_name[g]) begin
      case (fde_activity_pkg::gate_kind[g])
        fde_activity_pkg::KIND_SECTION: found[fde_activity_pkg::gate_section[g]]++;
        fde_activity_pkg::KIND_RUN: run_gates++;
        fde_activity_pkg::KIND_ENTRY: begin
          entries++;
          if (fde_activity_pkg::gate_section[g] < 0) fail($sformatf("entry gate %s has no section", fde_activity_pkg::gate_name[g]));
        end
        default: ;
      endcase
      entry_ring.push_back(-1);
      foreach (fde_activity_pkg::ring_name[r])
        if (fde_activity_pkg::ring_name[r] == fde_activity_pkg::gate_ring[g]) entry_ring[g] = r;
    end
    if ($test$plusargs("list_gates")) foreach (fde_activity_pkg::gate_name[g]) $display("gate %s kind %0d", fde_activity_pkg::gate_name[g], fde_activity_pkg::gate_kind[g]);
    foreach (found[i]) if (found[i] != 1) fail($sformatf("%0d clock gates for section %s", found[i], fde_activity_pkg::section_key[i]));
    if (run_gates != 1) fail("the output stage's run gate was not found");
    if (entries == 0) fail("no delay-ring entry gate was found");
    // the input buffer packs whole words of its own, so no mask check there
    foreach (fde_activity_pkg::port_name[p]) begin
      case (fde_activity_pkg::port_name[p])
        "u_inbuf.u_ram.u_macro.u_read_probe": inbuf_read_port = p;
        "u_inbuf.u_ram.u_macro.u_write_probe": fde_activity_pkg::port_word_mask[p] = '0;
        "u_estimator.u_ref_ram.u_macro.u_port_probe": reference_port = p;
        default: ;
      endcase
    end
    if (inbuf_read_port < 0) fail("the input buffer's read port was not found");
    if (fde_activity_pkg::port_name.size() != 15) fail($sformatf("%0d macro ports found, 15 expected", fde_activity_pkg::port_name.size()));
    if (words) begin
      int masked;
      masked = 0;
      foreach (fde_activity_pkg::port_word_mask[p]) if (fde_activity_pkg::port_word_mask[p] != '0) masked++;
      if (masked != 5) fail($sformatf("%0d write ports held to whole words, 5 expected", masked));
      if (reference_port < 0) fail("the reference memory's port was not found");
    end

    // where the RTL's hierarchy stands, its depths must be those derived here
    foreach (fde_activity_pkg::rtl_section[s]) begin
      int index;
      index = fde_activity_pkg::section_of(fde_activity_pkg::rtl_section[s]);
      rtl_section_index.push_back(index);
      rtl_window.push_back(-1);
      if (index < 0) fail($sformatf("unknown section %s", fde_activity_pkg::rtl_section[s]));
      else if (fde_activity_pkg::rtl_depth[s] != fde_activity_pkg::section_depth[index])
        fail($sformatf("%s: DEPTH %0d, derived %0d", fde_activity_pkg::rtl_section[s], fde_activity_pkg::rtl_depth[s],
                       fde_activity_pkg::section_depth[index]));
    end
    $display("activity: %0d clock gates (%0d delay-ring entries), %0d macro ports, %0d sections seen with their starts, %0d rings",
             fde_activity_pkg::gate_name.size(), entries, fde_activity_pkg::port_name.size(), fde_activity_pkg::rtl_section.size(),
             fde_activity_pkg::ring_name.size());
  endfunction

  function automatic void data_check(input int p, input logic [63:0] ones, input logic [63:0] zeros, input logic [63:0] needed);
    data_checks++;
    if ((ones & zeros & needed) != needed)
      fail($sformatf("memory port %s: data bits %016h never written as 1, %016h never as 0", fde_activity_pkg::port_name[p],
                     needed & ~ones, needed & ~zeros));
  endfunction

  // accesses per word: no kind of access repeats its last word, and writes cover the used bits
  function automatic void check_word(input int p);
    int slot;
    string kind;
    logic [7:0] address;
    logic [63:0] needed;
    if (fde_activity_pkg::port_write[p]) kind = "writes";
    else kind = "reads";
    address = fde_activity_pkg::port_address[p];
    slot = 2 * p + (fde_activity_pkg::port_write[p] ? 1 : 0);

    // a ring access to the reference memory may use the bin of the last
    // access of its kind, so its bin is skipped while the access is pending,
    // a training read of that bin in the same window included
    if (p == reference_port && ring_access && address === ring_bin) begin
      ring_skips++;
      return;
    end

    repeat_checks++;
    if (fde_activity_pkg::port_run[slot] > 0 && address === fde_activity_pkg::port_last[slot]) begin
      if (unfrozen_cycles - fde_activity_pkg::port_last_time[slot] < REPEAT_WINDOW) begin
        fde_activity_pkg::port_run[slot]++;
      end else begin
        fde_activity_pkg::port_run[slot] = 1;
        lap_repeats++;
      end
    end else begin
      fde_activity_pkg::port_run[slot] = 1;
    end
    fde_activity_pkg::port_last[slot] = address;
    fde_activity_pkg::port_last_time[slot] = unfrozen_cycles;
    if (fde_activity_pkg::port_run[slot] > fde_activity_pkg::port_longest[p])
      fde_activity_pkg::port_longest[p] = fde_activity_pkg::port_run[slot];
    if (words && fde_activity_pkg::port_run[slot] > 1)
      fail($sformatf("memory port %s: %0d %s in a row of word %0d", fde_activity_pkg::port_name[p], fde_activity_pkg::port_run[slot],
                     kind, address));

    needed = fde_activity_pkg::port_word_mask[p];
    if (words && fde_activity_pkg::port_write[p] && needed != '0) begin
      mask_checks++;
      fde_activity_pkg::port_ones[p] |= fde_activity_pkg::port_data[p] & needed;
      fde_activity_pkg::port_zeros[p] |= ~fde_activity_pkg::port_data[p] & needed;
      if ((fde_activity_pkg::port_mask[p] & needed) !== needed)
        fail($sformatf("memory port %s: write of word %0d with mask %016h, %016h needed", fde_activity_pkg::port_name[p], address,
                       fde_activity_pkg::port_mask[p], needed));
    end
  endfunction

  always @(negedge clk) begin
    bit run;
    bit reset;
    if (edge_seen && checking) begin
      if (!names_checked) check_names();
      run = run_at_edge;
      reset = reset_at_edge;
      if (run) unfrozen_cycles++;

      // the output stage's gate is enabled by run alone
      foreach (fde_activity_pkg::gate_kind[g])
        if (fde_activity_pkg::gate_kind[g] == fde_activity_pkg::KIND_RUN && fde_activity_pkg::gate_open[g] !== run)
          fail($sformatf("run from the pins is %0b, the output stage's gate %0b", run, fde_activity_pkg::gate_open[g]));

      // memory ports: an edge needs an access, in unfrozen cycles, or with +words in every cycle
      foreach (fde_activity_pkg::port_edge[p]) begin
        if (fde_activity_pkg::port_edge[p]) begin
          fde_activity_pkg::port_edges[p]++;
          if (fde_activity_pkg::port_access[p]) begin
            fde_activity_pkg::port_accesses[p]++;
            check_word(p);
          end else if (run || words) begin
            fde_activity_pkg::port_idle[p]++;
          end
        end
      end
      if (run) begin
        if (inbuf_read_port >= 0 && fde_activity_pkg::port_edge[inbuf_read_port]) since_inbuf_read = 0;
        else since_inbuf_read++;
        if (ring_access) since_ring_access = 0;
        else since_ring_access++;
      end

      // sections, from the gates alone: open only within depth and slack
      // of an open upstream section (or input buffer read, or reference access)
      if (run) foreach (since_open[i]) since_open[i]++;
      foreach (fde_activity_pkg::gate_kind[g]) begin
        int index;
        if (fde_activity_pkg::gate_kind[g] != fde_activity_pkg::KIND_SECTION) continue;
        index = fde_activity_pkg::gate_section[g];
        if (fde_activity_pkg::gate_open[g] && run) begin
          int upstream;
          longint since;
          int limit;
          section_open_edges[index]++;
          upstream = fde_activity_pkg::section_upstream[index];
          limit = fde_activity_pkg::section_depth[index] + UPSTREAM_SLACK;
          if (words && upstream == fde_activity_pkg::UPSTREAM_INBUF) limit += WORD_SLACK;
          since = upstream == fde_activity_pkg::UPSTREAM_INBUF ? since_inbuf_read : since_open[upstream];
          if (index == 26 && since_ring_access <= limit + RING_SLACK) since = 0;
          window_checks++;
          if (!reset && since > limit)
            fail($sformatf("section %s open with no upstream work for %0d unfrozen cycles (limit %0d)",
                           fde_activity_pkg::section_key[index], since, limit));
        end
      end
      foreach (fde_activity_pkg::gate_kind[g])
        if (fde_activity_pkg::gate_kind[g] == fde_activity_pkg::KIND_SECTION && fde_activity_pkg::gate_open[g] && run)
          since_open[fde_activity_pkg::gate_section[g]] = 0;

      // entries: open only with their section's gate, and in the RTL only while the ring's section is busy
      foreach (fde_activity_pkg::gate_kind[g]) begin
        int owner;
        if (fde_activity_pkg::gate_kind[g] != fde_activity_pkg::KIND_ENTRY || !fde_activity_pkg::gate_open[g]) continue;
        entry_open_edges++;
        owner = fde_activity_pkg::gate_section[g];
        if (since_open[owner] != 0)
          fail($sformatf("entry gate %s open while section %s is closed", fde_activity_pkg::gate_name[g],
                         fde_activity_pkg::section_key[owner]));
        if (entry_ring[g] >= 0 && !fde_activity_pkg::ring_busy[entry_ring[g]])
          fail($sformatf("entry gate %s open while its section is not busy", fde_activity_pkg::gate_name[g]));
      end

      // sections, where the RTL shows their starts: open only within DEPTH
      // unfrozen cycles of a start, or in core reset
      foreach (fde_activity_pkg::rtl_section[s]) begin
        int index;
        index = rtl_section_index[s];
        if (index < 0) continue;
        if (reset) rtl_window[s] = -1;
        if (run && !reset && fde_activity_pkg::rtl_start[s]) rtl_window[s] = fde_activity_pkg::section_depth[index];
        if (fde_activity_pkg::rtl_open[s] && run && !reset) begin
          rtl_checks++;
          if (rtl_window[s] <= 0)
            fail($sformatf("section %s open with no start in the last %0d unfrozen cycles", fde_activity_pkg::rtl_section[s],
                           fde_activity_pkg::section_depth[index]));
        end
        if (fde_activity_pkg::rtl_reset[s] !== reset || fde_activity_pkg::rtl_run[s] !== run)
          fail($sformatf("section %s: run %0b reset %0b, the pins give %0b %0b", fde_activity_pkg::rtl_section[s],
                         fde_activity_pkg::rtl_run[s], fde_activity_pkg::rtl_reset[s], run, reset));
        if (run && !reset && !fde_activity_pkg::rtl_start[s] && rtl_window[s] >= 0) rtl_window[s]--;
      end
    end
    foreach (fde_activity_pkg::port_edge[p]) fde_activity_pkg::port_edge[p] = 1'b0;
  end

  // stimulus
  int unsigned feed_queue [$];
  int feed_accumulator = 0;
  int idle_left = 0;
  int ready_low_left = 0;
  int core_reset_left = 0;
  bit powered = 1'b0;

  function automatic void push_packet(input int samples);
    for (int i = 0; i < samples; i++) feed_queue.push_back((rand32() & 32'hffff) | ((i == 0) ? 32'h1_0000 : 0));
  endfunction

  function automatic void push_idle(input int cycles);
    feed_queue.push_back(32'h8000_0000 | cycles);
  endfunction

  // ready: mostly high, with short low runs well inside the interface's window
  function automatic bit next_ready();
    // stalls of 200 cycles in every 1,000, the most the interface allows,
    // so that blocks queue in the input buffer and leave it back to back
    if (stalls) return !(checking && (cycle % 1000) >= stall_phase && (cycle % 1000) < stall_phase + 200);
    if (!random_ready) return 1'b1;
    if (ready_low_left > 0) begin
      ready_low_left--;
      return 1'b0;
    end
    if (rand32() % 64 == 0) ready_low_left = int'(rand32() % 24);
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    int unsigned word;
    cycle++;
    if (soft_valid && soft_ready) soft_transfers++;
    rst_n = powered && core_reset_left == 0;
    if (core_reset_left > 0) core_reset_left--;
    soft_ready = next_ready();
    smp_valid = 1'b0;
    smp_sync = 1'b0;
    smp_i = 8'(rand32());
    smp_q = 8'(rand32());
    if (idle_left > 0) begin
      idle_left--;
    end else if (feed_queue.size() > 0) begin
      word = feed_queue[0];
      if (word[31]) begin
        void'(feed_queue.pop_front());
        idle_left = int'(word[23:0]);
        feed_accumulator = 0;
      end else begin
        feed_accumulator += RATE_NUM;
        if (feed_accumulator >= RATE_DEN) begin
          feed_accumulator -= RATE_DEN;
          void'(feed_queue.pop_front());
          smp_valid = 1'b1;
          smp_sync = word[16];
          smp_q = word[15:8];
          smp_i = word[7:0];
        end
      end
    end
  end

  // ring master
  task automatic ring_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] returned);
    logic [55:0] sent;
    logic [55:0] echoed;
    sent = {8'h5a, data, address, header};
    echoed = '0;
    for (int i = 0; i <= 6; i++) begin
      @(negedge ring_clk);
      if (i > 0) echoed[8*(i-1) +: 8] = ring_out;
      ring_in = (i < 6) ? sent[8*i +: 8] : 8'(rand32());
      ring_in_frame = i < 6;
    end
    repeat (2) @(negedge ring_clk);
    returned = echoed[47:16];
    ring_packets++;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] returned;
    ring_packet(8'h00, address, data, returned);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    ring_packet(8'h80, address, rand32(), data);
  endtask

  task automatic busy_wait();
    logic [31:0] value;
    for (int polls = 0; polls < 200; polls++) begin
      ring_read(REG_REF_CTRL, value);
      if (!value[8]) return;
    end
    fail("REF_CTRL.busy still set after 200 polls");
  endtask

  task automatic reference_write(input logic [7:0] bin, input logic [31:0] value);
    ring_bin = bin;
    ring_access = 1'b1;
    ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_WDATA, value);
    busy_wait();
    ring_access = 1'b0;
  endtask

  task automatic reference_read(input logic [7:0] bin, output logic [31:0] value);
    ring_bin = bin;
    ring_access = 1'b1;
    ring_write(REG_REF_ADDR, {24'h0, bin});
    ring_write(REG_REF_CTRL, 32'h1);
    busy_wait();
    ring_access = 1'b0;
    ring_read(REG_REF_RDATA, value);
  endtask

  task automatic wait_feed();
    while (feed_queue.size() > 0 || idle_left > 0) @(posedge clk);
  endtask

  // watchdog
  initial begin
    #4_000_000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] written;
    int packet;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    fde_activity_pkg::build_table();
    foreach (since_open[i]) begin
      since_open[i] = 1000000;
      section_open_edges[i] = 0;
    end
    packet = 192 * 6 + 64;

    repeat (16) @(posedge clk);
    powered = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (24) @(negedge ring_clk);
    checking = 1'b1;

    // training of two blocks, and a reference write and read while idle
    ring_write(REG_CTRL, 32'h0000_0011);
    ring_write(REG_N0, 32'h0000_0100);
    written = rand32();
    reference_write(8'(seed * 37), written);
    reference_read(8'(seed * 37), value);
    if (value !== written) fail($sformatf("reference bin read 0x%08h, written 0x%08h", value, written));

    // two packets with a gap, and a reference read in mid-traffic
    push_packet(packet);
    push_idle(1500);
    push_packet(packet);
    repeat (3000) @(posedge clk);
    reference_read(8'(seed * 37), value);
    if (value !== written) fail($sformatf("reference bin read 0x%08h in traffic, written 0x%08h", value, written));
    wait_feed();

    // a core reset in mid-traffic, then a packet that drains
    push_packet(packet);
    repeat (1200 + seed * 100) @(posedge clk);
    @(negedge clk);
    core_reset_left = 4;
    feed_queue.delete();
    idle_left = 0;
    repeat (20) @(posedge clk);
    push_packet(packet);
    wait_feed();
    repeat (2500) @(posedge clk);

    checking = 1'b0;
    @(negedge clk);
    report();
  end

  function automatic void report();
    $display("activity: %0d cycles, %0d unfrozen, %0d soft transfers, %0d ring packets", cycle, unfrozen_cycles, soft_transfers,
             ring_packets);
    $display("activity: %0d section edges checked against upstream work, %0d against their starts, %0d entry edges",
             window_checks, rtl_checks, entry_open_edges);
    if (words)
      $display("activity: %0d accesses checked for a repeated word, %0d writes for a whole word, %0d repeats after a lap, %0d ring accesses skipped",
               repeat_checks, mask_checks, lap_repeats, ring_skips);
    $display("%-40s %8s %8s %6s %6s", "macro port", "edges", "access", "idle", "repeat");
    foreach (fde_activity_pkg::port_name[p]) begin
      $display("%-40s %8d %8d %6d %6d", fde_activity_pkg::port_name[p], fde_activity_pkg::port_edges[p],
               fde_activity_pkg::port_accesses[p], fde_activity_pkg::port_idle[p], fde_activity_pkg::port_longest[p]);
    end
    foreach (fde_activity_pkg::port_name[p]) begin
      longint allowed;
      allowed = 0;
      // the input buffer requests its word even when the packing register
      // still holds it, so a block of 64 word reads may see one idle edge
      if (p == inbuf_read_port && !words) allowed = (fde_activity_pkg::port_edges[p] + 63) / 64;
      if (words && fde_activity_pkg::port_idle[p] > 0)
        fail($sformatf("memory port %s clocked in %0d cycles without an access", fde_activity_pkg::port_name[p],
                       fde_activity_pkg::port_idle[p]));
      else if (fde_activity_pkg::port_idle[p] > allowed)
        fail($sformatf("memory port %s clocked in %0d unfrozen cycles without an access (allowed %0d)", fde_activity_pkg::port_name[p],
                       fde_activity_pkg::port_idle[p], allowed));
      if (fde_activity_pkg::port_accesses[p] == 0) fail($sformatf("memory port %s never accessed", fde_activity_pkg::port_name[p]));
    end
    if (words && (repeat_checks == 0 || mask_checks == 0)) fail("no access was checked per word");

    // every data bit that the design drives is written as 0 and as 1 over
    // the run, so a bit stuck on its way to a memory fails; the forward
    // delay's values are four times a sample, so their two low bits stay 0,
    // and the short run writes some weight bits to one bank only
    if (words) begin
      logic [63:0] ones;
      logic [63:0] zeros;
      ones = '0;
      zeros = '0;
      foreach (fde_activity_pkg::port_name[p]) begin
        case (fde_activity_pkg::port_name[p])
          "u_fwd_fft.u_delay128.u_ram.u_macro.u_write_probe":
            data_check(p, fde_activity_pkg::port_ones[p], fde_activity_pkg::port_zeros[p],
                       fde_activity_pkg::port_word_mask[p] & ~64'h0000_0030_0300_3003);
          "u_inv_fft.u_delay128.u_ram.u_macro.u_write_probe", "u_estimator.u_est_ram.u_macro.u_write_probe":
            data_check(p, fde_activity_pkg::port_ones[p], fde_activity_pkg::port_zeros[p], fde_activity_pkg::port_word_mask[p]);
          "u_weight_banks.u_bank0.u_macro.u_write_probe", "u_weight_banks.u_bank1.u_macro.u_write_probe": begin
            ones |= fde_activity_pkg::port_ones[p];
            zeros |= fde_activity_pkg::port_zeros[p];
            if (fde_activity_pkg::port_name[p] == "u_weight_banks.u_bank1.u_macro.u_write_probe")
              data_check(p, ones, zeros, {64{1'b1}});
          end
          default: ;
        endcase
      end
    end
    if (words && data_checks != 4) fail($sformatf("%0d write ports checked for stuck data bits, 4 expected", data_checks));
    if (soft_transfers == 0) fail("no soft transfer");
    if (window_checks == 0) fail("no section gate opened");
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
