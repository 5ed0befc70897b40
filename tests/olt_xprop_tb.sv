// ==========================================================================
// olt_xprop_tb.sv
// Four-state run from X: control outputs known after reset
// ==========================================================================

`timescale 1ns / 1ps

module olt_xprop_tb;

  localparam real CLK_NS         = 1.111;
  localparam real RING_NS        = 10.0;
  localparam int  LINKS          = 4;
  localparam int  START_CYCLES   = 4352;
  localparam int  TRAFFIC_CYCLES = 3000;
  localparam int  ISSUE_CREDITS  = 4;
  localparam int  CREDIT_CYCLE   = 16;
  localparam int  TIMEOUT_TICKS  = 96;

  // ------------------------------------------------------------------------
  // Clocks, resets and ports
  // ------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_NS / 2) clk = !clk;
  always #(RING_NS / 2) ring_clk = !ring_clk;

  logic             req_valid;
  wire              req_ready;
  logic [159:0]     req_key;
  logic [7:0]       req_table;
  logic [15:0]      req_tag;
  wire              rsp_valid;
  logic             rsp_ready;
  wire  [127:0]     rsp_result;
  wire  [15:0]      rsp_tag;
  wire  [7:0]       rsp_status;
  wire  [LINKS-1:0] iss_valid;
  wire  [179:0]     iss_data [LINKS];
  logic [LINKS-1:0] iss_credit;
  logic [LINKS-1:0] res_valid;
  logic [175:0]     res_data [LINKS];
  wire  [LINKS-1:0] res_credit;
  logic             ring_in_valid;
  logic [47:0]      ring_in_data;
  wire              ring_out_valid;
  wire  [47:0]      ring_out_data;
  wire  [15:0]      scan_out;

  olt dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out),
    .req_valid (req_valid), .req_ready (req_ready), .req_key (req_key), .req_table (req_table), .req_tag (req_tag),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_result (rsp_result), .rsp_tag (rsp_tag), .rsp_status (rsp_status),
    .iss0_valid (iss_valid[0]), .iss0_data (iss_data[0]), .iss0_credit (iss_credit[0]),
    .iss1_valid (iss_valid[1]), .iss1_data (iss_data[1]), .iss1_credit (iss_credit[1]),
    .iss2_valid (iss_valid[2]), .iss2_data (iss_data[2]), .iss2_credit (iss_credit[2]),
    .iss3_valid (iss_valid[3]), .iss3_data (iss_data[3]), .iss3_credit (iss_credit[3]),
    .res0_valid (res_valid[0]), .res0_data (res_data[0]), .res0_credit (res_credit[0]),
    .res1_valid (res_valid[1]), .res1_data (res_data[1]), .res1_credit (res_credit[1]),
    .res2_valid (res_valid[2]), .res2_data (res_data[2]), .res2_credit (res_credit[2]),
    .res3_valid (res_valid[3]), .res3_data (res_data[3]), .res3_credit (res_credit[3]),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data)
  );

  // ------------------------------------------------------------------------
  // Unknown control outputs
  // ------------------------------------------------------------------------

  bit out_of_reset;
  int unknown_core;
  int unknown_ring;

  wire [2 * LINKS + 1:0] core_controls = {req_ready, rsp_valid, iss_valid, res_credit};

  // Sampled in mid-cycle, from the first edge after both resets end
  always @(negedge clk)
    if (out_of_reset && $isunknown(core_controls)) begin
      if (unknown_core < 10)
        $error("xprop: unknown control output {req_ready, rsp_valid, iss_valid, res_credit} = %b", core_controls);
      unknown_core++;
    end

  always @(negedge ring_clk)
    if (out_of_reset && $isunknown(ring_out_valid)) begin
      if (unknown_ring < 10)
        $error("xprop: ring_out_valid unknown");
      unknown_ring++;
    end

  // ------------------------------------------------------------------------
  // Request and response links
  // ------------------------------------------------------------------------

  int          cycle;
  int          requests;
  int          responses;
  logic [15:0] next_tag;

  // Data inputs are unknown while their valid is low.
  always @(posedge clk) begin
    cycle <= out_of_reset ? cycle + 1 : 0;
    if (req_valid && req_ready)
      requests <= requests + 1;
    if (rsp_valid && rsp_ready)
      responses <= responses + 1;
    rsp_ready <= out_of_reset && $urandom_range(3) != 0;

    if (!req_valid || req_ready) begin
      req_valid <= 1'b0;
      req_key   <= 'x;
      req_table <= 'x;
      req_tag   <= 'x;
      if (out_of_reset && cycle > 64 && $urandom_range(1) == 1) begin
        req_valid <= 1'b1;
        req_key   <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        req_table <= 8'($urandom);
        req_tag   <= next_tag;
        next_tag  <= next_tag + 16'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Coprocessors
  // ------------------------------------------------------------------------

  // CRC-32 over result, context and generation, MSB first, no reflection
  function automatic logic [31:0] crc32(logic [143:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFFFFFF;
    for (int index = 143; index >= 0; index--) begin
      feedback = crc[31] ^ bits[index];
      crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  typedef struct {
    logic [15:0] context_generation;
    int          due;
    bit          bad_crc;
  } answer_t;

  answer_t answers [LINKS][$];
  int      result_credits [LINKS];
  int      owed_credits [LINKS];
  int      issues;
  int      results;

  // Of every eight issues one goes unanswered and one comes back with a
  // bad CRC, so that timeouts, reissues and abandons occur.
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (iss_valid[link] === 1'b1) begin
        issues++;
        owed_credits[link]++;
        if ($urandom_range(7) != 0)
          answers[link].push_back('{iss_data[link][15:0], cycle + $urandom_range(40, 4), $urandom_range(7) == 0});
      end
      if (res_credit[link] === 1'b1)
        result_credits[link]++;

      iss_credit[link] <= 1'b0;
      if (cycle >= CREDIT_CYCLE && owed_credits[link] > 0) begin
        iss_credit[link] <= 1'b1;
        owed_credits[link]--;
      end

      res_valid[link] <= 1'b0;
      res_data[link]  <= 'x;
      if (answers[link].size() > 0 && answers[link][0].due <= cycle && result_credits[link] > 0) begin
        logic [143:0] payload;
        answer_t      answer;
        answer  = answers[link].pop_front();
        payload = {{$urandom, $urandom, $urandom, $urandom}, answer.context_generation};
        res_valid[link] <= 1'b1;
        res_data[link]  <= {payload, crc32(payload) ^ {31'd0, answer.bad_crc}};
        result_credits[link]--;
        results++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------

  // Word: hop, write, done, error, address, data
  function automatic logic [47:0] ring_word(bit write, logic [9:0] address, logic [31:0] data);
    return {3'd0, write, 1'b0, 1'b0, address, data};
  endfunction

  logic [47:0] ring_script [6];
  int          ring_step;
  int          ring_answers;
  bit          ring_waiting;

  initial begin
    ring_script[0] = ring_word(1'b1, 10'h001, TIMEOUT_TICKS);
    ring_script[1] = ring_word(1'b0, 10'h000, '0);
    ring_script[2] = ring_word(1'b1, 10'h002, 32'd1);
    ring_script[3] = ring_word(1'b0, 10'h010, '0);
    ring_script[4] = ring_word(1'b0, 10'h017, '0);
    ring_script[5] = ring_word(1'b0, 10'h3FF, '0);
  end

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    ring_in_data  <= 'x;
    if (ring_out_valid === 1'b1 && ring_out_data[43]) begin
      ring_answers++;
      ring_waiting = 1'b0;
    end
    if (out_of_reset && cycle > 200 && !ring_waiting) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= ring_script[ring_step % 6];
      ring_step++;
      ring_waiting = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    req_valid     = 1'b0;
    next_tag      = '0;
    rsp_ready     = 1'b0;
    iss_credit    = '0;
    res_valid     = '0;
    ring_in_valid = 1'b0;
    for (int link = 0; link < LINKS; link++)
      owed_credits[link] = ISSUE_CREDITS;
    process::self().srandom(1);

    // Both resets from power-up, the ring's released first
    #(6 * RING_NS);
    ring_rst_n = 1'b1;
    #(2 * RING_NS);
    @(negedge clk);
    rst_n        = 1'b1;
    out_of_reset = 1'b1;

    repeat (START_CYCLES + TRAFFIC_CYCLES) @(posedge clk);

    $display("FIGURE xprop_requests %0d", requests);
    $display("FIGURE xprop_issues %0d", issues);
    $display("FIGURE xprop_results %0d", results);
    $display("FIGURE xprop_responses %0d", responses);
    $display("FIGURE xprop_ring_answers %0d", ring_answers);
    $display("FIGURE xprop_unknown_cycles %0d", unknown_core + unknown_ring);
    if (requests < 100 || responses < 50 || ring_answers < 3)
      $error("xprop: too little traffic to judge");
    if (unknown_core + unknown_ring == 0 && requests >= 100 && responses >= 50 && ring_answers >= 3)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
