package fde_gate_activity_pkg;

  bit counting = 1'b0;

  // one row a gate
  string names [$];
  bit is_memory [$];
  longint edges [$];
  longint unfrozen [$];
  longint open [$];
  longint busy [$];
  longint accesses [$];
  longint idle_open [$];
  longint missed [$];

  function automatic int add(input string name, input bit memory);
    names.push_back(name);
    is_memory.push_back(memory);
    edges.push_back(0);
    unfrozen.push_back(0);
    open.push_back(0);
    busy.push_back(0);
    accesses.push_back(0);
    idle_open.push_back(0);
    missed.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic string short_name(input string name);
    string prefix;
    prefix = "fde_lockstep_tb.u_gated.";
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      return name.substr(prefix.len(), name.len() - 1);
    return name;
  endfunction

  // the table; returns the number of memory gates over the limit
  function automatic int report(input longint idle_limit);
    int failures;
    failures = 0;
    $display("gate activity, rising edges of clk while counting");
    $display("%-56s %9s %9s %9s %6s %9s %9s %7s", "gate", "unfrozen", "open", "busy/acc", "open%", "idle open",
             "missed", "result");
    for (int i = 0; i < names.size(); i++) begin
      string result;
      result = "";
      if (is_memory[i]) begin
        result = "ok";
        if (idle_open[i] > idle_limit || missed[i] > 0) begin
          result = "FAIL";
          failures++;
        end
      end
      $display("%-56s %9d %9d %9d %5.1f%% %9s %9s %7s", short_name(names[i]), unfrozen[i], open[i],
               is_memory[i] ? accesses[i] : busy[i], edges[i] == 0 ? 0.0 : 100.0 * open[i] / edges[i],
               is_memory[i] ? $sformatf("%0d", idle_open[i]) : "", is_memory[i] ? $sformatf("%0d", missed[i]) : "",
               result);
    end
    $display("gate activity: %0d gates, %0d memory gates over the limit of %0d idle open edges or with a missed access",
             names.size(), failures, idle_limit);
    return failures;
  endfunction

endpackage

module fde_section_activity (
  input logic clk,
  input logic run,
  input logic busy,
  input logic enable
);

  int id;

  initial id = fde_gate_activity_pkg::add($sformatf("%m"), 1'b0);

  always @(posedge clk) begin
    if (fde_gate_activity_pkg::counting) begin
      fde_gate_activity_pkg::edges[id]++;
      if (run) fde_gate_activity_pkg::unfrozen[id]++;
      if (enable) fde_gate_activity_pkg::open[id]++;
      if (busy) fde_gate_activity_pkg::busy[id]++;
    end
  end

endmodule

// a macro clock pin: an access is the macro's own enable, which includes
// run, so a frozen cycle with the gate open is not counted as idle
module fde_memory_port_activity (
  input logic clk,
  input logic run,
  input logic enable,
  input logic test_enable,
  input logic access
);

  int id;

  initial id = fde_gate_activity_pkg::add($sformatf("%m"), 1'b1);

  always @(posedge clk) begin
    if (fde_gate_activity_pkg::counting) begin
      fde_gate_activity_pkg::edges[id]++;
      if (run) fde_gate_activity_pkg::unfrozen[id]++;
      if (enable || test_enable) fde_gate_activity_pkg::open[id]++;
      if (access) fde_gate_activity_pkg::accesses[id]++;
      if ((enable || test_enable) && !access && run) fde_gate_activity_pkg::idle_open[id]++;
      if (access && !(enable || test_enable)) fde_gate_activity_pkg::missed[id]++;
    end
  end

endmodule

// attached by module name, so only the release under test (release 1.1's
// modules carry a prefix) and only the names that the gating conventions fix
bind fde_section_gate fde_section_activity u_activity (
  .clk   (clk),
  .run   (run),
  .busy  (busy),
  .enable(u_clock_gate.enable)
);

bind fde_ram_rf128x64 fde_memory_port_activity u_read_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_rclk_gate.enable),
  .test_enable(u_rclk_gate.test_enable),
  .access     (u_macro.ren_in)
);

bind fde_ram_rf128x64 fde_memory_port_activity u_write_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_wclk_gate.enable),
  .test_enable(u_wclk_gate.test_enable),
  .access     (u_macro.wen_in)
);

bind fde_ram_rf64x64 fde_memory_port_activity u_read_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_rclk_gate.enable),
  .test_enable(u_rclk_gate.test_enable),
  .access     (u_macro.ren_in)
);

bind fde_ram_rf64x64 fde_memory_port_activity u_write_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_wclk_gate.enable),
  .test_enable(u_wclk_gate.test_enable),
  .access     (u_macro.wen_in)
);

bind fde_ram_sp256x32 fde_memory_port_activity u_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_clk_gate.enable),
  .test_enable(u_clk_gate.test_enable),
  .access     (u_macro.ce_in)
);

bind fde_ram_sp256x64 fde_memory_port_activity u_activity (
  .clk        (clk),
  .run        (fde_lockstep_tb.u_gated.run),
  .enable     (u_clk_gate.enable),
  .test_enable(u_clk_gate.test_enable),
  .access     (u_macro.ce_in)
);
