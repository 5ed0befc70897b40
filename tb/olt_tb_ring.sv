// ==========================================================================
// olt_tb_ring.sv
// Register ring master and the ring's other nodes
// ==========================================================================

`timescale 1ns / 1ps

module olt_tb_ring #(
  parameter int ANSWER_CYCLES   = 8,
  parameter int FORWARD_CYCLES  = 2,
  parameter int SEND_GAP_CYCLES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Node under test
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data,

  // Transactions
  input  int          other_nodes,
  input  logic        command_valid,
  input  logic [47:0] command_word,
  input  int          command_limit,
  output logic        answer_valid,
  output logic [47:0] answer_word,
  output logic        answer_lost,
  output int          answer_cycles,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  // Cycle n runs from rising edge n to rising edge n + 1. A word driven at
  // edge n is on ring_in in cycle n, and a word sampled at edge n was on
  // ring_out in cycle n - 1.

  typedef struct packed {
    logic [47:0] word;
    longint      due;
  } travel_t;

  travel_t     travelling[$];
  longint      tick;
  logic        inflight;
  logic        node_done;
  logic [47:0] sent_word;
  longint      sent_cycle;
  longint      out_cycle;
  longint      last_answer_cycle;
  int          ring_reset_edges;
  int          ring_release_edges;
  logic        pending_command;
  logic [47:0] pending_word;
  int          pending_limit;
  int          limit;

  function automatic void fail(input string text);
    olt_tb_common::fail("ring", text);
  endfunction

  // Words after the node under test pass the other nodes, and node h takes
  // a word that still carries hop 0 when it reaches it.
  function automatic logic [47:0] pass_other_nodes(input logic [47:0] word);
    logic [47:0] result;
    result = word;
    for (int node = 1; node <= other_nodes; node++) begin
      if (!result[43]) begin
        if (result[47:45] == 3'd0) begin
          result[43] = 1'b1;
          result[42] = 1'b0;
          if (!result[44])
            result[31:0] = {4'hB, 4'(node), 14'd0, result[41:32]};
        end else begin
          result[47:45] = result[47:45] - 3'd1;
        end
      end
    end
    return result;
  endfunction

  initial begin
    ring_in_valid     = 1'b0;
    ring_in_data      = '0;
    answer_valid      = 1'b0;
    answer_word       = '0;
    answer_lost       = 1'b0;
    answer_cycles     = 0;
    busy              = 1'b0;
    tick              = 0;
    inflight          = 1'b0;
    pending_command   = 1'b0;
    last_answer_cycle = -100;
  end

  // ------------------------------------------------------------------------
  // Master and node checks
  // ------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    logic [47:0] expected;
    logic [47:0] word;
    longint      cycle;

    tick++;
    cycle = tick - 1;
    answer_valid  <= 1'b0;
    ring_in_valid <= 1'b0;

    // Quiet output during a ring reset and the two synchronizer edges
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_release_edges++;
      if (ring_release_edges > 3)
        ring_reset_edges = 0;
    end
    if (ring_out_valid && ring_reset_edges >= 2)
      fail("ring_out_valid high during a ring reset");

    // Words leaving the node under test
    if (ring_out_valid) begin
      word = ring_out_data;
      if (!inflight || node_done) begin
        fail($sformatf("ring word %h with no transaction waiting for it", word));
      end else begin
        node_done = 1'b1;
        out_cycle = cycle;
        if (sent_word[43] || sent_word[47:45] != 3'd0) begin
          expected = sent_word;
          if (!sent_word[43])
            expected[47:45] = sent_word[47:45] - 3'd1;
          if (word != expected)
            fail($sformatf("forwarded word %h, expected %h", word, expected));
          if (cycle - sent_cycle != FORWARD_CYCLES)
            fail($sformatf("word forwarded after %0d ring cycles, not %0d", cycle - sent_cycle, FORWARD_CYCLES));
        end else begin
          if (word[47:45] != 3'd0 || word[44] != sent_word[44] || !word[43] || word[41:32] != sent_word[41:32])
            fail($sformatf("answer %h to word %h changes hop, write, done or address", word, sent_word));
          if (word[44] && word[31:0] != sent_word[31:0])
            fail($sformatf("write answer %h changes the data of %h", word, sent_word));
          if (cycle - sent_cycle > ANSWER_CYCLES)
            fail($sformatf("answer after %0d ring cycles, more than %0d", cycle - sent_cycle, ANSWER_CYCLES));
          last_answer_cycle = cycle;
        end
        travelling.push_back('{word: pass_other_nodes(word), due: tick + longint'(other_nodes)});
      end
    end

    // Words back at the master
    if (travelling.size() > 0 && travelling[0].due <= tick) begin
      answer_word   <= travelling[0].word;
      answer_lost   <= 1'b0;
      answer_cycles <= int'(out_cycle - sent_cycle);
      answer_valid  <= 1'b1;
      void'(travelling.pop_front());
      inflight = 1'b0;
    end else if (inflight && cycle - sent_cycle > longint'(limit)) begin
      answer_word   <= sent_word;
      answer_lost   <= 1'b1;
      answer_cycles <= limit;
      answer_valid  <= 1'b1;
      inflight = 1'b0;
    end

    // One transaction at a time, and a gap after an answer of this node
    if (command_valid && !pending_command) begin
      pending_command = 1'b1;
      pending_word    = command_word;
      pending_limit   = command_limit;
    end
    if (pending_command && !inflight) begin
      if (pending_word[43] || pending_word[47:45] != 3'd0 || tick >= last_answer_cycle + SEND_GAP_CYCLES) begin
        ring_in_valid <= 1'b1;
        ring_in_data  <= pending_word;
        sent_word  = pending_word;
        sent_cycle = tick;
        limit      = pending_limit;
        inflight   = 1'b1;
        node_done  = 1'b0;
        pending_command = 1'b0;
      end
    end

    busy <= pending_command || inflight;
  end

endmodule
