// ==========================================================================
// olt_tb_common.sv
// Failure reporting and answer functions of the testbench
// ==========================================================================

`timescale 1ns / 1ps

package olt_tb_common;

  int failures = 0;
  bit finished = 1'b0;
  int counts[string];

  // Numbers and hex values are masked, so repeats of one check count together
  function automatic string kind_of(input string text);
    string result;
    int    first;
    int    last;
    bit    digit;
    byte   character;
    result = "";
    first  = 0;
    while (first < text.len()) begin
      last  = first;
      digit = 1'b0;
      while (last < text.len()) begin
        character = text[last];
        if (character >= "0" && character <= "9")
          digit = 1'b1;
        else if (!(character >= "a" && character <= "f") && !(character >= "A" && character <= "F"))
          break;
        last++;
      end
      if (last > first && digit)
        result = {result, "#"};
      else if (last > first)
        result = {result, text.substr(first, last - 1)};
      else
        result = {result, text.substr(first, first)};
      first = (last > first) ? last : first + 1;
    end
    return result;
  endfunction

  function automatic void fail(input string source, input string text);
    string kind;
    kind = {source, ": ", kind_of(text)};
    failures++;
    if (!counts.exists(kind))
      counts[kind] = 0;
    counts[kind]++;
    if (!finished && counts[kind] <= 3)
      $display("BENCH FAIL %0t ns %s: %s", $realtime, source, text);
  endfunction

  // CRC-32/MPEG-2 over result, context and generation, most significant bit first
  function automatic logic [31:0] crc32(input logic [143:0] bits);
    logic [31:0] crc;
    logic        feedback;
    crc = 32'hFFFFFFFF;
    for (int i = 143; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [127:0] answer_of(input logic [159:0] key, input logic [1:0] coprocessor,
                                             input logic [3:0] local_table);
    return key[127:0] ^ {4{key[159:128]}} ^ {120'd0, coprocessor, 2'b00, local_table};
  endfunction

  function automatic logic [175:0] result_word(input logic [159:0] key, input logic [1:0] coprocessor,
                                               input logic [3:0] local_table, input logic [9:0] ctx,
                                               input logic [5:0] gen);
    logic [143:0] body;
    body = {answer_of(key, coprocessor, local_table), ctx, gen};
    return {body, crc32(body)};
  endfunction

  function automatic void summary();
    foreach (counts[kind])
      if (counts[kind] > 3)
        $display("BENCH FAIL %0d times: %s", counts[kind], kind);
  endfunction

endpackage
