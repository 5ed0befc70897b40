// ==========================================================================
// olt_ring_split_tb.sv
// Core reset against ring and clk edges, split flop by flop
// ==========================================================================

`timescale 1ns / 1ps

module olt_ring_split_tb;

  // ------------------------------------------------------------------------
  // Case
  // ------------------------------------------------------------------------

  // Answer bound: twice the 8 ring_clk cycles of the handshake with clk running
  localparam int          ANSWER_LIMIT    = 16;
  localparam int          SEND_GAP        = 4;
  localparam int          START_CYCLE     = 8;
  localparam int          RESET_SETTLE    = 8;
  localparam int          READS           = 5;
  localparam int          WORDS           = READS + 2;
  localparam real         RING_PERIOD     = 10.0;
  localparam real         CLK_PERIOD      = 1.111;
  localparam int          RESET_CYCLES    = 8;
  localparam logic [9:0]  ADDRESS_ID      = 10'h000;
  localparam logic [9:0]  ADDRESS_TIMEOUT = 10'h001;
  localparam logic [31:0] WRITE_DATA      = 32'h0000_0055;
  localparam logic [31:0] TIMEOUT_RESET   = 32'h0000_0400;
  localparam int          WIDTH_MAX       = 256;

  // Core-edge cases: a write and a read, the swept read of TIMEOUT, then
  // reads of TIMEOUT and ID after the reset
  localparam int          CORE_START      = 500;
  localparam int          CORE_WORDS      = 9;
  localparam int          CORE_SWEPT      = 2;
  localparam logic [31:0] CORE_WRITE_DATA = 32'h0000_1234;
  localparam logic [31:0] SWEPT_DATA      = 32'hA5A5_A5A5;
  localparam real         CORE_LIMIT      = 10000.0;

  // Late registers take the reference's values whole, and the partial one
  // only in its partial_bits. For a memory the partial bits pick words.
  logic [31:0]          block_id;
  logic                 write_case;
  logic                 core_case;
  int                   edge_offset;
  string                late;
  int                   partial;
  logic [WIDTH_MAX-1:0] partial_bits;
  string                word_kind;
  int                   swept;
  int                   words;
  int                   first_cycle;

  initial begin
    if (!$value$plusargs("id=%h", block_id))
      block_id = 32'h4F4C5401;
    if (!$value$plusargs("word=%s", word_kind))
      word_kind = "write";
    write_case  = (word_kind == "write");
    core_case   = (word_kind == "core");
    swept       = core_case ? CORE_SWEPT : 0;
    words       = core_case ? CORE_WORDS : WORDS;
    first_cycle = core_case ? CORE_START : START_CYCLE;
    if (!$value$plusargs("edge=%d", edge_offset))
      edge_offset = -1;
    if (!$value$plusargs("late=%s", late))
      late = "";
    if (!$value$plusargs("partial=%d", partial))
      partial = -1;
    if (!$value$plusargs("partial_bits=%h", partial_bits))
      partial_bits = '0;
  end

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // Ring edges fall 200 ps after a clk rise and drift by 1 ps a ring cycle,
  // so no clk edge comes near a split ring edge, nor a ring edge near a
  // split clk edge, in the length of a case.
  logic    clk;
  logic    ring_clk;
  realtime last_clk_edge;
  realtime last_ring_edge;
  int      clk_edges;

  initial begin
    clk = 1'b0;
    forever begin
      #0.556;
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
    end
  end

  always @(posedge clk or negedge clk)
    last_clk_edge = $realtime;

  // Rising clk edge n is the nth since time 0
  initial
    clk_edges = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge ring_clk or negedge ring_clk)
    last_ring_edge = $realtime;

  initial begin
    ring_clk = 1'b0;
    #0.2;
    forever begin
      #(RING_PERIOD / 2);
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------------
  // Two runs of the block
  // ------------------------------------------------------------------------

  // Both see the same stimulus. The reference takes rst_n just after the
  // split edge and the other just before it.
  logic        ring_rst_n;
  logic        rst_n_reference;
  logic        rst_n_split;
  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        reference_out_valid;
  logic [47:0] reference_out_data;
  logic        split_out_valid;
  logic [47:0] split_out_data;

`define QUIET_PORTS \
    .clk (clk), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), \
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (), \
    .req_valid (1'b0), .req_ready (), .req_key (160'd0), .req_table (8'd0), .req_tag (16'd0), \
    .rsp_valid (), .rsp_ready (1'b1), .rsp_result (), .rsp_tag (), .rsp_status (), \
    .iss0_valid (), .iss0_data (), .iss0_credit (1'b0), \
    .iss1_valid (), .iss1_data (), .iss1_credit (1'b0), \
    .iss2_valid (), .iss2_data (), .iss2_credit (1'b0), \
    .iss3_valid (), .iss3_data (), .iss3_credit (1'b0), \
    .res0_valid (1'b0), .res0_data (176'd0), .res0_credit (), \
    .res1_valid (1'b0), .res1_data (176'd0), .res1_credit (), \
    .res2_valid (1'b0), .res2_data (176'd0), .res2_credit (), \
    .res3_valid (1'b0), .res3_data (176'd0), .res3_credit (), \
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data)

  olt reference (
    `QUIET_PORTS,
    .rst_n          (rst_n_reference),
    .ring_out_valid (reference_out_valid),
    .ring_out_data  (reference_out_data)
  );

  olt split (
    `QUIET_PORTS,
    .rst_n          (rst_n_split),
    .ring_out_valid (split_out_valid),
    .ring_out_data  (split_out_data)
  );

  // ------------------------------------------------------------------------
  // Ring registers
  // ------------------------------------------------------------------------

`define RING_REGISTER(index, path)
`include "ring_registers.svh"
`undef RING_REGISTER

  localparam int REGISTER_COUNT = `RING_REGISTER_COUNT;

  // ------------------------------------------------------------------------
  // Core registers
  // ------------------------------------------------------------------------

`define CORE_GATE(index, path)
`define CORE_REGISTER(index, path, gates)
`define CORE_MEMORY(index, path, size, gates)
`include "core_registers.svh"
`undef CORE_MEMORY
`undef CORE_REGISTER

  localparam int CORE_REGISTER_COUNT = `CORE_REGISTER_COUNT;

  // ------------------------------------------------------------------------
  // Faults
  // ------------------------------------------------------------------------

  string faults[$];

  function automatic void fault(input string text);
    faults.push_back(text);
    $display("FAULT %0t ps %s", $time, text);
  endfunction

  // ------------------------------------------------------------------------
  // Core writes
  // ------------------------------------------------------------------------

  // A write of TIMEOUT performed before the reset asserts is cleared by it,
  // so TIMEOUT holds the write data at the end only after a later one.
  logic        reset_asserted;
  int          performed_before;
  int          performed_after;
  logic [15:0] timeout_previous;

  initial begin
    reset_asserted   = 1'b0;
    performed_before = 0;
    performed_after  = 0;
    timeout_previous = '0;
  end

  always @(posedge clk) begin
    if (split.cfg_timeout == WRITE_DATA[15:0] && timeout_previous != WRITE_DATA[15:0]) begin
      if (reset_asserted)
        performed_after++;
      else
        performed_before++;
    end
    timeout_previous = split.cfg_timeout;
  end

  function automatic logic [31:0] timeout_expected();
    if ((reset_asserted ? performed_after : performed_before) > 0)
      return WRITE_DATA;
    return TIMEOUT_RESET;
  endfunction

  // ------------------------------------------------------------------------
  // Core split
  // ------------------------------------------------------------------------

  // Bits of register index that take the reference's values
  function automatic logic [WIDTH_MAX-1:0] late_bits(input int index, input string mask, input int part,
                                                     input logic [WIDTH_MAX-1:0] part_bits);
    /* verilator no_inline_task */
    if (mask.len() > index && mask[index] == "1")
      return '1;
    return index == part ? part_bits : '0;
  endfunction

  // The late core registers and bits take the reference's values. A memory
  // is compared word by word, and its partial bits pick words. This runs in
  // a block without delays, since the simulator makes a process with delays
  // one function, and the whole list in it is slow to build and to run.
  logic  split_core;
  string core_differ;
  int    core_changed;
  bit    core_any_late;

  initial
    split_core = 1'b0;

  always @(posedge split_core) begin
    logic [WIDTH_MAX-1:0] difference;
    logic [WIDTH_MAX-1:0] take;

    core_differ   = "";
    core_changed  = 0;
    core_any_late = partial >= 0;
    for (int index = 0; index < late.len(); index++)
      if (late[index] == "1")
        core_any_late = 1'b1;

`define CORE_REGISTER(index, path, gates) \
    if ($bits(split.path) > WIDTH_MAX) \
      fault($sformatf("%s is wider than %0d bits", `"path`", WIDTH_MAX)); \
    difference = WIDTH_MAX'(split.path ^ reference.path); \
    take       = difference & late_bits(index, late, partial, partial_bits); \
    if (difference != 0) \
      core_differ = {core_differ, $sformatf(" %s:%0h", `"path`", difference)}; \
    if (take != 0) begin \
      split.path <= type(split.path)'(split.path ^ take); \
      core_changed++; \
    end
`define CORE_MEMORY(index, path, size, gates) \
    if (size > WIDTH_MAX) \
      fault($sformatf("%s has more than %0d words", `"path`", WIDTH_MAX)); \
    difference = '0; \
    for (int word = 0; word < size; word++) \
      difference[word] = split.path[word] != reference.path[word]; \
    take = difference & late_bits(index, late, partial, partial_bits); \
    if (difference != 0) \
      core_differ = {core_differ, $sformatf(" %s:%0h", `"path`", difference)}; \
    if (take != 0) begin \
      for (int word = 0; word < size; word++) \
        if (take[word]) \
          split.path[word] <= reference.path[word]; \
      core_changed++; \
    end
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off WIDTHTRUNC */
`include "core_registers.svh"
    /* verilator lint_on WIDTHTRUNC */
    /* verilator lint_on WIDTHEXPAND */
`undef CORE_MEMORY
`undef CORE_REGISTER
  end

  // ------------------------------------------------------------------------
  // Reset against edge E
  // ------------------------------------------------------------------------

  logic    released;
  realtime split_edge;

  // rst_n falls 1 ps before the split edge in the split run and 1 ps after
  // it in the reference
  task automatic reset_around_edge();
    rst_n_split    = 1'b0;
    reset_asserted = 1'b1;
    #0.001;
    split_edge = $realtime;
    #0.001;
    rst_n_reference = 1'b0;
  endtask

  initial begin
    string                differ;
    int                   changed;
    bit                   any_late;
    logic [WIDTH_MAX-1:0] difference;
    logic [WIDTH_MAX-1:0] take;

    released        = 1'b0;
    ring_rst_n      = 1'b0;
    rst_n_reference = 1'b0;
    rst_n_split     = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n      = 1'b1;
    rst_n_reference = 1'b1;
    rst_n_split     = 1'b1;

    if (edge_offset >= 0 && !core_case) begin
      // Edge E is ring cycle START_CYCLE + edge_offset
      repeat (START_CYCLE + edge_offset - 1) @(posedge ring_clk);
      #(RING_PERIOD - 0.001);
      reset_around_edge();
      #0.001;

      // The late registers and bits take the reference's values. Each
      // register is widened to WIDTH_MAX bits for the masks.
      differ   = "";
      changed  = 0;
      any_late = 1'b0;
`define RING_REGISTER(index, path) \
      if ($bits(split.path) > WIDTH_MAX) \
        fault($sformatf("%s is wider than %0d bits", `"path`", WIDTH_MAX)); \
      difference = split.path ^ reference.path; \
      take       = late.len() > index && late[index] == "1" ? '1 : \
                   index == partial ? partial_bits : '0; \
      if (difference != 0) \
        differ = {differ, $sformatf(" %s:%0h", `"path`", difference)}; \
      if ((difference & take) != 0) begin \
        split.path <= type(split.path)'((split.path & ~take) | (reference.path & take)); \
        changed++; \
      end \
      if (take != 0) \
        any_late = 1'b1;
      /* verilator lint_off WIDTHEXPAND */
      /* verilator lint_off INITIALDLY */
`include "ring_registers.svh"
      /* verilator lint_on INITIALDLY */
      /* verilator lint_on WIDTHEXPAND */
`undef RING_REGISTER
      if (late.len() != REGISTER_COUNT)
        fault($sformatf("split mask of %0d registers, the RTL has %0d", late.len(), REGISTER_COUNT));
      $display("DIFFER%s", differ == "" ? " none" : differ);

      #0.003;
      if (last_clk_edge > split_edge - 0.005)
        fault($sformatf("clk edge at %.3f ns, within 5 ps of E", last_clk_edge));
      if (any_late && changed == 0 && faults.size() == 0) begin
        $display("RESULT SAME");
        $finish;
      end

      #(RESET_CYCLES * CLK_PERIOD - 0.005);
      rst_n_reference = 1'b1;
      rst_n_split     = 1'b1;
      released        = 1'b1;

    end else if (edge_offset >= 0) begin
      // Core edge k is clk edge edge_offset. The fall comes 1 ps before it
      // in the split run and 1 ps after it in the reference.
      wait (clk_edges == edge_offset - 1);
      @(negedge clk);
      #0.555;
      reset_around_edge();
      if (clk_edges != edge_offset || last_clk_edge != split_edge)
        fault($sformatf("clk edge %0d not at %.3f ns", edge_offset, split_edge));
      #0.001;

      split_core = 1'b1;
      #0.001;
      differ   = core_differ;
      changed  = core_changed;
      any_late = core_any_late;
      if (late.len() != CORE_REGISTER_COUNT)
        fault($sformatf("split mask of %0d core registers, the RTL has %0d", late.len(), CORE_REGISTER_COUNT));
      $display("DIFFER%s", differ == "" ? " none" : differ);

      // The ring flops must see the same rst_n in both runs
      #0.003;
      if (last_ring_edge > split_edge - 0.005)
        fault($sformatf("ring_clk edge at %.3f ns, within 5 ps of clk edge %0d", last_ring_edge, edge_offset));
      if (any_late && changed == 0 && faults.size() == 0) begin
        $display("RESULT SAME");
        $finish;
      end

      // Release between clk edges, after 8 cycles of the reference's reset
      wait (clk_edges == edge_offset + RESET_CYCLES);
      @(negedge clk);
      rst_n_reference = 1'b1;
      rst_n_split     = 1'b1;
      released        = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------------

  // In a ring-edge case word 0 is the swept word, then READS reads of ID and
  // one of TIMEOUT
  int          cycle;
  int          next_word;
  logic        inflight;
  logic        answered;
  int          word_index;
  logic [47:0] sent_word;
  int          sent_cycle;
  int          free_cycle;
  int          release_cycle;
  logic        write_answered;
  logic        write_error;

  // How the swept core access was performed, and its edges without a reset
  typedef enum {SERVED_NONE, SERVED_BEFORE, SERVED_AFTER} served_t;

  served_t     served;
  int          request_edge;
  int          acknowledge_edge;

  initial begin
    ring_in_valid    = 1'b0;
    ring_in_data     = '0;
    cycle            = 0;
    next_word        = 0;
    inflight         = 1'b0;
    answered         = 1'b0;
    free_cycle       = 0;
    release_cycle    = -1;
    write_answered   = 1'b0;
    write_error      = 1'b0;
    served           = SERVED_NONE;
    request_edge     = -1;
    acknowledge_edge = -1;
  end

  function automatic string word_name(input int index);
    if (core_case)
      case (index)
        0:       return "TIMEOUT write";
        1:       return "first ID read";
        2:       return "swept read";
        3:       return "TIMEOUT read";
        default: return $sformatf("ID read %0d", index - 3);
      endcase
    if (index == 0)
      return write_case ? "write" : "read";
    else if (index <= READS)
      return $sformatf("ID read %0d", index);
    else
      return "TIMEOUT read";
  endfunction

  function automatic logic [47:0] make_word(input int index);
    logic [47:0] word;
    word = '0;
    if (core_case) begin
      word[44]    = index == 0;
      word[41:32] = index == 1 || index > 3 ? ADDRESS_ID : ADDRESS_TIMEOUT;
      word[31:0]  = index == 0 ? CORE_WRITE_DATA : index == CORE_SWEPT ? SWEPT_DATA : 32'd0;
    end else if (index == 0) begin
      word[44]    = write_case;
      word[41:32] = write_case ? ADDRESS_TIMEOUT : ADDRESS_ID;
      word[31:0]  = write_case ? WRITE_DATA : 32'd0;
    end else begin
      word[41:32] = index <= READS ? ADDRESS_ID : ADDRESS_TIMEOUT;
    end
    return word;
  endfunction

  // A word that must be answered without an error and with this data
  function automatic void check_read(input string name, input logic error, input logic [31:0] data,
                                     input logic [31:0] expected);
    if (error)
      fault($sformatf("%s: refused", name));
    else if (data != expected)
      fault($sformatf("%s: data %h, expected %h", name, data, expected));
  endfunction

  // An error-free answer of the swept read carries TIMEOUT as it was at the
  // access: the write's value before the reset, its reset value after it.
  function automatic void check_core_answer(input string name, input logic error, input logic [31:0] data);
    logic [31:0] expected;
    if (word_index == CORE_SWEPT) begin
      if (error && data != SWEPT_DATA)
        fault($sformatf("%s: refused with data %h", name, data));
      if (!error && served == SERVED_NONE)
        fault($sformatf("%s: answered without error, not performed (data %h)", name, data));
      else if (!error && data != (served == SERVED_AFTER ? TIMEOUT_RESET : CORE_WRITE_DATA))
        fault($sformatf("%s: answered without error, data %h, performed %s the reset", name, data,
                        served == SERVED_AFTER ? "after" : "before"));
    end else begin
      expected = word_index == 0 ? CORE_WRITE_DATA :
                 word_index != 3 ? block_id :
                 edge_offset >= 0 ? TIMEOUT_RESET : CORE_WRITE_DATA;
      check_read(name, error, data, expected);
    end
  endfunction

  function automatic void check_answer(input logic [47:0] word, input int cycles);
    string       name;
    logic        error;
    logic [31:0] data;
    logic [31:0] expected;

    name  = word_name(word_index);
    error = word[42];
    data  = word[31:0];
    $display("cycle %0d: %s answered %h after %0d ring cycles", cycle, name, word, cycles);
    if (word_index == swept)
      $display("SWEPT_ANSWER %h", word);
    if (word_index == swept && edge_offset < 0)
      $display("ANSWER_CYCLES %0d", cycles);

    if (!word[43])
      fault($sformatf("%s: leaves with done 0 (%h)", name, word));
    if (word[47:45] != 3'd0 || word[44] != sent_word[44] || word[41:32] != sent_word[41:32])
      fault($sformatf("%s: answer %h changes hop, write or address", name, word));
    if (word_index == swept && edge_offset < 0 && error)
      fault($sformatf("%s: refused without a reset", name));

    if (core_case) begin
      check_core_answer(name, error, data);
    end else if (word_index == 0 && write_case) begin
      write_answered = word[43];
      write_error    = error;
      if (data != sent_word[31:0])
        fault($sformatf("%s: answer changes the data to %h", name, data));
    end else if (word_index == 0) begin
      if (error && data != sent_word[31:0])
        fault($sformatf("%s: refused with data %h", name, data));
      if (!error && data != block_id)
        fault($sformatf("%s: answered without error, data %h", name, data));
    end else begin
      expected = word_index <= READS ? block_id : timeout_expected();
      check_read(name, error, data, expected);
    end
  endfunction

  // An error answer rules out a write after the reset, and an error-free
  // one needs the write. The one before the reset may or may not be made.
  task automatic finish_case();
    string line;
    if (write_case) begin
      if (performed_before + performed_after > 1)
        fault("write: performed twice");
      if (write_answered && !write_error && performed_before + performed_after == 0)
        fault("write: answered without error, not performed");
      if (write_answered && write_error && performed_after > 0)
        fault("write: answered with an error, performed after the reset");
    end
    if (faults.size() == 0) begin
      $display("RESULT PASS");
    end else begin
      line = faults[0];
      for (int index = 1; index < faults.size(); index++)
        line = {line, " | ", faults[index]};
      $display("RESULT FAIL %s", line);
    end
    $finish;
  endtask

  function automatic logic may_send();
    if (next_word == 0)
      return cycle == first_cycle;
    if (cycle < free_cycle + SEND_GAP)
      return 1'b0;
    if (edge_offset < 0 || next_word <= swept)
      return 1'b1;
    return release_cycle >= 0 && cycle >= release_cycle + RESET_SETTLE;
  endfunction

  // Cycle n runs from ring edge n to edge n + 1. A word driven at edge n is
  // on ring_in in cycle n, and a word sampled at edge n left in cycle n - 1.
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      cycle++;
      ring_in_valid <= 1'b0;
      if (released && release_cycle < 0)
        release_cycle = cycle;

      // Words leaving the split run
      if (split_out_valid) begin
        if (inflight && !answered) begin
          answered = 1'b1;
          check_answer(split_out_data, cycle - 1 - sent_cycle);
        end else begin
          fault($sformatf("%s: second answer or stray word %h in cycle %0d",
                          word_name(word_index), split_out_data, cycle - 1));
        end
      end

      // End of the word in flight
      if (inflight && answered) begin
        inflight   = 1'b0;
        free_cycle = cycle;
      end else if (inflight && cycle - 1 - sent_cycle > ANSWER_LIMIT) begin
        fault($sformatf("%s: never answered", word_name(word_index)));
        inflight   = 1'b0;
        free_cycle = cycle;
      end

      // Next word, then a quiet wait for late words
      if (!inflight && next_word < words && may_send()) begin
        if (core_case && next_word == 0 && !(split.u_timeout_scanner.run && reference.u_timeout_scanner.run))
          fault("start-up not over when the first word is sent");
        word_index = next_word;
        sent_word  = make_word(next_word);
        sent_cycle = cycle;
        inflight   = 1'b1;
        answered   = 1'b0;
        next_word++;
        ring_in_valid <= 1'b1;
        ring_in_data  <= sent_word;
        $display("cycle %0d: %s sent %h", cycle, word_name(word_index), sent_word);
      end else if (next_word == 0 && cycle > first_cycle) begin
        fault("swept word not sent");
        finish_case();
      end
      if (!inflight && next_word == words && cycle >= free_cycle + ANSWER_LIMIT)
        finish_case();
    end
  end

  initial begin
    #1;
    if (core_case)
      #(CORE_LIMIT - 1.0);
    else
      #4999;
    fault("case did not end");
    finish_case();
  end

  // ------------------------------------------------------------------------
  // Swept core access
  // ------------------------------------------------------------------------

  // The register file performs an access at the clk edge that ends a busy
  // cycle, and one whose busy cycle has the reset high is refused.
  always @(negedge clk) begin
    if (core_case && inflight && word_index == CORE_SWEPT && split.u_registers.busy && !split.reset)
      served = reset_asserted ? SERVED_AFTER : SERVED_BEFORE;
  end

  // Edges of the swept access in a run without a reset
  always @(posedge split.ring_request) begin
    if (core_case && edge_offset < 0 && inflight && word_index == CORE_SWEPT && request_edge < 0) begin
      request_edge = clk_edges + 1;
      $display("REQUEST_EDGE %0d", request_edge);
    end
  end

  always @(posedge split.u_registers.ring_acknowledge) begin
    if (core_case && request_edge >= 0 && acknowledge_edge < 0) begin
      acknowledge_edge = clk_edges;
      if (last_clk_edge != $realtime)
        fault("acknowledge rises off a clk edge");
      $display("ACKNOWLEDGE_EDGE %0d", acknowledge_edge);
    end
  end

endmodule
