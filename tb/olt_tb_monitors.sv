// ==========================================================================
// olt_tb_monitors.sv
// Clock gate and macro write monitors
// ==========================================================================

`timescale 1ns / 1ps

package olt_tb_gates;

  localparam int UNIT_GATES  = 19;
  localparam int MACRO_GATES = 16;
  localparam int GATES       = UNIT_GATES + MACRO_GATES;

  // Unit gates first, then the macro gates, by gate_path under olt
  string names [GATES] = '{
    "u_request_in.u_clock_gate",
    "u_allocator.g_bank[0].u_clock_gate",
    "u_allocator.g_bank[1].u_clock_gate",
    "u_allocator.g_bank[2].u_clock_gate",
    "u_allocator.g_bank[3].u_clock_gate",
    "u_allocator.u_clock_gate",
    "g_issue[0].u_issue_queue.u_clock_gate",
    "g_issue[1].u_issue_queue.u_clock_gate",
    "g_issue[2].u_issue_queue.u_clock_gate",
    "g_issue[3].u_issue_queue.u_clock_gate",
    "g_receive[0].u_receive.u_clock_gate",
    "g_receive[1].u_receive.u_clock_gate",
    "g_receive[2].u_receive.u_clock_gate",
    "g_receive[3].u_receive.u_clock_gate",
    "u_result.u_clock_gate",
    "u_response_out.u_clock_gate",
    "u_reissue.u_clock_gate",
    "u_registers.u_clock_gate",
    "u_timeout_scanner.u_clock_gate",
    "g_bank[0].u_bank.u_clock_gate_a",
    "g_bank[0].u_bank.u_clock_gate_b",
    "g_bank[0].u_bank.u_clock_gate_c",
    "g_bank[0].u_bank.u_clock_gate_s",
    "g_bank[1].u_bank.u_clock_gate_a",
    "g_bank[1].u_bank.u_clock_gate_b",
    "g_bank[1].u_bank.u_clock_gate_c",
    "g_bank[1].u_bank.u_clock_gate_s",
    "g_bank[2].u_bank.u_clock_gate_a",
    "g_bank[2].u_bank.u_clock_gate_b",
    "g_bank[2].u_bank.u_clock_gate_c",
    "g_bank[2].u_bank.u_clock_gate_s",
    "g_bank[3].u_bank.u_clock_gate_a",
    "g_bank[3].u_bank.u_clock_gate_b",
    "g_bank[3].u_bank.u_clock_gate_c",
    "g_bank[3].u_bank.u_clock_gate_s"
  };

  localparam int SCANNER_GATE = 18;

  bit          found  [GATES] = '{default: 1'b0};
  int unsigned pulses [GATES] = '{default: 0};
  int          other_cells    = 0;

  // Window in which every unit and macro gate must stay closed
  bit    closed       = 1'b0;
  string closed_label = "";

  // Writes to the macros are judged once the bench has held the core reset
  bit    writes_judged = 1'b0;

  // Instance under dut, from a monitor's %m, in hierarchical RTL and in
  // flat netlists alike (escaped names print without their escapes)
  function automatic string instance_of(input string path, input string monitor);
    int    start;
    int    stop;
    string trimmed;
    start = -1;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    if (start < 0)
      return "";
    stop = path.len() - monitor.len() - 1;
    if (stop <= start || path.substr(stop, path.len() - 1) != {".", monitor})
      return "";
    trimmed = path.substr(start, stop - 1);
    if (trimmed.len() > 7 && trimmed.substr(trimmed.len() - 7, trimmed.len() - 1) == ".u_cell")
      trimmed = trimmed.substr(0, trimmed.len() - 8);
    return trimmed;
  endfunction

  function automatic int attach(input string gate_path);
    for (int i = 0; i < GATES; i++)
      if (names[i] == gate_path) begin
        found[i] = 1'b1;
        return i;
      end
    other_cells++;
    return -1;
  endfunction

  function automatic int found_count(input int first, input int count);
    int total;
    total = 0;
    for (int i = first; i < first + count; i++)
      total += int'(found[i]);
    return total;
  endfunction

  function automatic void report();
    int    units;
    int    macros;
    string missing;
    units  = found_count(0, UNIT_GATES);
    macros = found_count(UNIT_GATES, MACRO_GATES);
    if (units + macros == 0) begin
      $display("NOTE %0t ns gate monitor: no unit or macro clock gate cell found (%0d other gate cells), so the gate checks are not made in this run",
               $realtime, other_cells);
      return;
    end
    missing = "";
    for (int i = 0; i < GATES; i++)
      if (!found[i] && missing.len() == 0)
        missing = {", not found: ", names[i]};
      else if (!found[i])
        missing = {missing, " ", names[i]};
    $display("NOTE %0t ns gate monitor: %0d of %0d unit gates and %0d of %0d macro gates found%s", $realtime, units,
             UNIT_GATES, macros, MACRO_GATES, missing);
  endfunction

  function automatic void close_gates(input string label);
    closed       = 1'b1;
    closed_label = label;
  endfunction

  function automatic void open_gates();
    closed = 1'b0;
  endfunction

endpackage

// --------------------------------------------------------------------------
// Clock gate cell monitor
// --------------------------------------------------------------------------

module olt_tb_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string gate_path;
  int    index = -1;

  initial begin
    gate_path = olt_tb_gates::instance_of($sformatf("%m"), "u_gate_monitor");
    index    = olt_tb_gates::attach(gate_path);
  end

  always @(posedge GCLK) begin
    if (index >= 0) begin
      olt_tb_gates::pulses[index]++;
      if (olt_tb_gates::closed && SE !== 1'b1)
        olt_tb_common::fail("gate monitor", $sformatf("%s passed a clock edge in the %s, where it is closed",
                                                      gate_path, olt_tb_gates::closed_label));
    end
  end

endmodule

// --------------------------------------------------------------------------
// State word writes
// --------------------------------------------------------------------------

// Bits 5 to 0 of every S word are written 0
module olt_tb_state_word_monitor (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [31:0] wd_in
);

  string gate_path;

  initial
    gate_path = olt_tb_gates::instance_of($sformatf("%m"), "u_write_monitor");

  always @(posedge clk) begin
    if (olt_tb_gates::writes_judged && ce_in === 1'b1 && we_in === 1'b1 && wd_in[5:0] !== 6'd0)
      olt_tb_common::fail("write monitor", $sformatf("%s written with bits 5 to 0 at %b", gate_path, wd_in[5:0]));
  end

endmodule

// --------------------------------------------------------------------------
// Gate checks against the pins
// --------------------------------------------------------------------------

// The scanner's wake holds request busy, so the scanner gate passes the
// edges that end cycles 2 and 3 after a request transfer in cycle 0.
module olt_tb_gate_checks (
  input logic clk,
  input logic rst_n,
  input logic request_transfer
);

  longint      edge_number = 0;
  longint      due [$];
  int unsigned scanner_seen = 0;
  int          reset_edges = 0;

  initial begin
    @(posedge clk);
    olt_tb_gates::report();
  end

  always @(posedge clk) begin
    edge_number++;
    if (!rst_n) begin
      due.delete();
      reset_edges++;
      if (reset_edges >= 3)
        olt_tb_gates::writes_judged = 1'b1;
    end else begin
      reset_edges = 0;
      if (request_transfer && olt_tb_gates::found[olt_tb_gates::SCANNER_GATE]) begin
        if (due.size() == 0 || due[$] < edge_number + 2)
          due.push_back(edge_number + 2);
        due.push_back(edge_number + 3);
      end
    end
  end

  always @(negedge clk) begin
    bit passed;
    passed       = olt_tb_gates::pulses[olt_tb_gates::SCANNER_GATE] != scanner_seen;
    scanner_seen = olt_tb_gates::pulses[olt_tb_gates::SCANNER_GATE];
    while (due.size() > 0 && due[0] < edge_number)
      void'(due.pop_front());
    if (due.size() > 0 && due[0] == edge_number) begin
      void'(due.pop_front());
      if (!passed && rst_n)
        olt_tb_common::fail("gate monitor", $sformatf("%s did not pass the clock edge 2 or 3 cycles after a request transfer",
                                                      olt_tb_gates::names[olt_tb_gates::SCANNER_GATE]));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R olt_tb_gate_monitor u_gate_monitor (.*);
bind fakeram7_256x32 olt_tb_state_word_monitor u_write_monitor (.clk, .ce_in, .we_in, .wd_in);
