// ==========================================================================
// olt_tb_coprocessor.sv
// Search coprocessor endpoint for one issue and result link
// ==========================================================================

`timescale 1ns / 1ps

module olt_tb_coprocessor #(
  parameter int INDEX          = 0,
  parameter int RESULT_CREDITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  // Links
  input  logic         iss_valid,
  input  logic [179:0] iss_data,
  output logic         iss_credit,
  output logic         res_valid,
  output logic [175:0] res_data,
  input  logic         res_credit,

  // Behaviour
  input  int           buffer_entries,
  input  logic         accept_issues,
  input  logic         return_credits,
  input  logic         send_results,
  input  logic [3:0]   hold_banks,
  input  logic         release_held,
  input  logic         release_late,
  input  logic         discard_held,
  input  logic         early_credits,

  // Plans, one per accepted request
  input  logic         plan_valid,
  input  logic [159:0] plan_key,
  input  logic [63:0]  plan_word,

  // Results sent since the last core reset
  output int           sent_total,
  output int           sent_duplicate,
  output int           sent_bad,
  output int           sent_late,
  output int           sent_old,

  // State
  output int           answers_waiting,
  output int           answers_held,
  output int           answers_late,
  output int           issues_buffered
);

  // ------------------------------------------------------------------------
  // Plan word
  // ------------------------------------------------------------------------
  // [15:0]  delay from an issue to its answer
  // [19:16] answers lost, from the first issue on
  // [23:20] answers with a bad CRC, after the lost ones
  // [24]    good copy of one issue's answer
  // [25]    lost answers kept for release_late
  // [31:26] extra delay of the copy in units of 4 cycles
  // [47:32] delay of the copy from its issue, 0 for one cycle after the answer
  // [51:48] issue that is copied, 15 for the one answered good
  // [52]    copy sent at once when its context is issued again under its
  //         generation, which a correct tracker never allows within its age

  localparam int KIND_GOOD      = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_BAD       = 2;
  localparam int KIND_LATE      = 3;

  typedef struct packed {
    longint       due;
    logic [175:0] data;
    logic [1:0]   kind;
    logic [31:0]  epoch;
    logic         early;
  } answer_t;

  logic [63:0] plans       [logic [159:0]];
  int          plan_epochs [logic [159:0]];
  int          issue_counts[logic [159:0]];

  answer_t     scheduled[$];
  answer_t     ready[$];
  answer_t     held[$];
  answer_t     late[$];
  logic [179:0] buffer[$];

  longint      tick;
  int          epoch;
  int          reset_edges;
  int          edges;
  int          owed_credits;
  int          granted_credits;
  int          taken_issues;
  int          result_credits;
  int          withheld_credits;
  logic        credit_register;

  function automatic void fail(input string text);
    olt_tb_common::fail($sformatf("coprocessor %0d", INDEX), text);
  endfunction

  // ------------------------------------------------------------------------
  // Search start
  // ------------------------------------------------------------------------
  // The fate of each issue of a key follows its plan: the first answers are
  // lost, the next ones carry a bad CRC, then the good one, maybe twice.

  function automatic void schedule(input answer_t answer);
    int position;
    position = scheduled.size();
    while (position > 0 && scheduled[position - 1].due > answer.due)
      position--;
    scheduled.insert(position, answer);
  endfunction

  function automatic void start_search(input logic [179:0] issue);
    logic [159:0] key;
    logic [3:0]   local_table;
    logic [9:0]   ctx;
    logic [5:0]   gen;
    logic [63:0]  plan;
    int           count;
    int           copied;
    int           lose;
    int           bad;
    int           delay;
    int           position;
    answer_t      answer;
    answer_t      copy;

    key         = issue[179:20];
    local_table = issue[19:16];
    ctx         = issue[15:6];
    gen         = issue[5:0];

    // Issues for keys without a live plan are checked by the scoreboard
    if (!plans.exists(key) || plan_epochs[key] != epoch)
      return;

    plan  = plans[key];
    count = issue_counts[key];
    issue_counts[key] = count + 1;
    delay = (plan[15:0] == 16'd0) ? 1 : int'(plan[15:0]);
    lose  = int'(plan[19:16]);
    bad   = int'(plan[23:20]);

    answer.due   = tick + longint'(delay);
    answer.data  = olt_tb_common::result_word(key, 2'(INDEX), local_table, ctx, gen);
    answer.epoch = epoch;
    answer.early = 1'b0;
    copy         = answer;

    if (count < lose) begin
      if (plan[25]) begin
        answer.kind = 2'(KIND_LATE);
        late.push_back(answer);
      end
    end else if (count < lose + bad) begin
      // Corrupt the result or the CRC field, never the context or generation
      position = ($urandom_range(1, 0) == 0) ? int'($urandom_range(175, 48)) : int'($urandom_range(31, 0));
      answer.data[position] = ~answer.data[position];
      answer.kind = 2'(KIND_BAD);
      schedule(answer);
    end else begin
      // A reissue after the good answer, which was late, is answered again
      answer.kind = 2'(KIND_GOOD);
      schedule(answer);
    end

    copied = (plan[51:48] == 4'hF) ? lose + bad : int'(plan[51:48]);
    if (plan[24] && count == copied) begin
      copy.kind  = 2'(KIND_DUPLICATE);
      copy.due   = (plan[47:32] == 16'd0) ? copy.due + 1 + 4 * longint'(plan[31:26]) : tick + longint'(plan[47:32]);
      copy.early = plan[52];
      schedule(copy);
    end
  endfunction

  // Copies whose context is issued again under their generation leave now
  function automatic void release_copies(input logic [179:0] issue);
    for (int i = 0; i < scheduled.size(); i++) begin
      if (scheduled[i].early && scheduled[i].data[47:32] == issue[15:0]) begin
        ready.push_back(scheduled[i]);
        scheduled.delete(i);
        i--;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Link behaviour
  // ------------------------------------------------------------------------
  // Cycle numbers follow the start-up sequence: cycle 0 starts at the second
  // rising edge after rst_n rises, so the cycle that starts at edge e after
  // the release is e - 2, and the values sampled at edge e belong to e - 3.

  initial begin
    iss_credit = 1'b0;
    res_valid  = 1'b0;
    res_data   = '0;
    tick       = 0;
    epoch      = 0;
  end

  always @(posedge clk) begin
    int sampled_cycle;
    int current_cycle;
    answer_t answer;

    tick++;

    if (plan_valid) begin
      plans[plan_key]        = plan_word;
      plan_epochs[plan_key]  = epoch;
      issue_counts[plan_key] = 0;
    end

    if (!rst_n) begin
      reset_edges++;

      // The edge that meets the reset still ends the cycle before it
      if (reset_edges == 1 && edges > 0) begin
        if (iss_valid) begin
          if (granted_credits - taken_issues <= 0)
            fail("issue without a credit");
          buffer.push_back(iss_data);
        end
        while (buffer.size() > 0)
          start_search(buffer.pop_front());
        epoch++;
      end else begin
        if (iss_valid)
          fail("issue while the core is in reset");
      end

      // In-flight searches survive, the credit state does not
      edges           = 0;
      owed_credits    = 0;
      granted_credits = 0;
      taken_issues    = 0;
      result_credits  = 0;
      withheld_credits = 0;
      credit_register = 1'b0;
      sent_total      = 0;
      sent_duplicate  = 0;
      sent_bad        = 0;
      sent_late       = 0;
      sent_old        = 0;
      res_valid      <= 1'b0;
      iss_credit     <= early_credits ? 1'($urandom_range(1, 0)) : 1'b0;
    end else begin
      reset_edges = 0;
      edges++;
      sampled_cycle = edges - 3;
      current_cycle = edges - 2;

      // Issue credits
      if (iss_valid) begin
        if (sampled_cycle < 0)
          fail("issue before cycle 0");
        if (granted_credits - taken_issues <= 0)
          fail($sformatf("issue without a credit in cycle %0d", sampled_cycle));
        taken_issues++;
        buffer.push_back(iss_data);
        release_copies(iss_data);
      end
      if (iss_credit && sampled_cycle >= 8)
        granted_credits++;

      // Credits of taken issues wait while return_credits is low
      if (accept_issues && buffer.size() > 0) begin
        start_search(buffer.pop_front());
        withheld_credits++;
      end
      if (return_credits) begin
        owed_credits += withheld_credits;
        withheld_credits = 0;
      end

      if (current_cycle == 8)
        owed_credits += buffer_entries;
      if (current_cycle >= 8 && owed_credits > 0) begin
        iss_credit <= 1'b1;
        owed_credits--;
      end else if (current_cycle < 8 && early_credits) begin
        iss_credit <= 1'($urandom_range(1, 0));
      end else begin
        iss_credit <= 1'b0;
      end

      // Result credits, registered for one cycle before use
      result_credits += int'(credit_register);
      credit_register = 1'b0;
      if (sampled_cycle < 8) begin
        if (res_credit)
          fail($sformatf("result credit in cycle %0d, before cycle 8", sampled_cycle));
      end else begin
        if (sampled_cycle < 8 + RESULT_CREDITS && !res_credit)
          fail($sformatf("no initial result credit in cycle %0d", sampled_cycle));
        credit_register = res_credit;
      end
      if (result_credits + int'(credit_register) > RESULT_CREDITS)
        fail($sformatf("%0d result credits granted, more than the %0d of the receive unit",
                       result_credits + int'(credit_register), RESULT_CREDITS));

      // Answers fall due
      while (scheduled.size() > 0 && scheduled[0].due <= tick) begin
        answer = scheduled.pop_front();
        if (hold_banks[answer.data[47:46]])
          held.push_back(answer);
        else
          ready.push_back(answer);
      end
      // Held answers leave once their bank is no longer held
      if (release_held) begin
        for (int i = 0; i < held.size(); i++) begin
          if (!hold_banks[held[i].data[47:46]]) begin
            ready.push_back(held[i]);
            held.delete(i);
            i--;
          end
        end
      end
      if (discard_held)
        held.delete();
      if (release_late) begin
        while (late.size() > 0)
          ready.push_back(late.pop_front());
      end

      // One result a cycle while a credit is held
      if (send_results && result_credits > 0 && ready.size() > 0) begin
        answer = ready.pop_front();
        res_valid <= 1'b1;
        res_data  <= answer.data;
        result_credits--;
        sent_total++;
        if (answer.epoch != epoch)
          sent_old++;
        else if (answer.kind == 2'(KIND_DUPLICATE))
          sent_duplicate++;
        else if (answer.kind == 2'(KIND_LATE))
          sent_late++;
        if (answer.kind == 2'(KIND_BAD))
          sent_bad++;
      end else begin
        res_valid <= 1'b0;
      end
    end

    answers_waiting = scheduled.size() + ready.size();
    answers_held    = held.size();
    answers_late    = late.size();
    issues_buffered = buffer.size();
  end

endmodule
