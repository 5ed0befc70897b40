// ==========================================================================
// olt_tb_report.sv
// Failure reporting shared by the testbench modules
// ==========================================================================

`timescale 1ns / 1ps

package olt_tb_report;

  int failures;
  bit finished;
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

  function automatic void summary();
    foreach (counts[kind])
      if (counts[kind] > 3)
        $display("BENCH FAIL %0d times: %s", counts[kind], kind);
  endfunction

endpackage
