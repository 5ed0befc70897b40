// ==========================================================================
// olt_bank.sv
// One context bank with its slot arbitration
// ==========================================================================

module olt_bank (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        init_write,
  input  logic [7:0]  init_index,

  input  logic        result_claim,
  input  logic [7:0]  result_index,

  input  logic        reissue_claim,
  input  logic        reissue_read,
  input  logic        reissue_write,
  input  logic [7:0]  reissue_index,
  input  logic [31:0] reissue_word_s,

  input  logic        scanner_claim,
  input  logic        scanner_request,
  input  logic [7:0]  scanner_index,

  input  logic        alloc_write,
  input  logic [7:0]  alloc_index,
  input  logic [63:0] alloc_word_a,
  input  logic [63:0] alloc_word_b,
  input  logic [63:0] alloc_word_c,
  input  logic [31:0] alloc_word_s,

  input  logic        prefetch_read,
  input  logic [7:0]  prefetch_index,

  input  logic        stage_valid,
  input  logic        alloc_choice,
  input  logic        refill,

  output logic [63:0] word_a,
  output logic [63:0] word_b,
  output logic [63:0] word_c,
  output logic [31:0] word_s,
  output logic        result_data,
  output logic        reissue_data,
  output logic        scanner_data,
  output logic        prefetch_data,
  output logic        scanner_taken
);

  // ------------------------------------------------------------------------
  // Slot owner, fixed priority
  // ------------------------------------------------------------------------

  logic select_init;
  logic select_result;
  logic select_reissue;
  logic select_scanner;
  logic select_alloc;
  logic select_prefetch;
  logic select_idle_scan;

  // Claims are exclusive by construction; the priority only backs that up.
  // The scanner's unclaimed read takes the slot only when it is idle.
  assign select_init      = init_write;
  assign select_result    = ~init_write & result_claim;
  assign select_reissue   = ~init_write & ~result_claim & reissue_claim;
  assign select_scanner   = ~init_write & ~result_claim & ~reissue_claim & scanner_claim;
  assign select_alloc     = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & alloc_write;
  assign select_prefetch  = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & ~alloc_write & prefetch_read;
  assign select_idle_scan = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & ~alloc_write & ~prefetch_read
                          & scanner_request;

  assign scanner_taken = select_idle_scan;

  // ------------------------------------------------------------------------
  // Macro controls
  // ------------------------------------------------------------------------

  logic [7:0]  address;
  logic        enable_key;
  logic        enable_c;
  logic        enable_s;
  logic        write_s;
  logic [31:0] write_data_s;

  assign address = ({8{select_init}}     & init_index)
                 | ({8{select_result}}   & result_index)
                 | ({8{select_reissue}}  & reissue_index)
                 | ({8{select_scanner | select_idle_scan}} & scanner_index)
                 | ({8{select_alloc}}    & alloc_index)
                 | ({8{select_prefetch}} & prefetch_index);

  assign enable_key = select_alloc | (select_reissue & reissue_read);
  assign enable_c   = enable_key | select_result;
  assign enable_s   = select_init | select_result | (select_reissue & (reissue_read | reissue_write))
                    | select_scanner | select_alloc | select_prefetch | select_idle_scan;
  assign write_s    = select_init | select_alloc | (select_reissue & reissue_write);

  // Init writes zero
  assign write_data_s = ({32{select_alloc}} & alloc_word_s)
                      | ({32{select_reissue}} & reissue_word_s);

  // ------------------------------------------------------------------------
  // Macro clock gates
  // ------------------------------------------------------------------------

  // Enabled from registered state in the cycle of the access. The
  // allocator's choice stands in for its late grant, a waiting staged slot
  // for the prefetch read, and the scanner's request for its idle-slot read.
  logic gate_key;
  logic gate_c;
  logic gate_s;
  logic clock_a;
  logic clock_b;
  logic clock_c;
  logic clock_s;

  assign gate_key = alloc_choice | (reissue_claim & reissue_read);
  assign gate_c   = gate_key | result_claim;
  assign gate_s   = init_write | result_claim | reissue_claim | scanner_claim | scanner_request | alloc_choice | refill;

  olt_clock_gate u_clock_gate_a (
    .clk         (clk),
    .enable      (gate_key),
    .test_enable (test_enable),
    .gated_clk   (clock_a)
  );

  olt_clock_gate u_clock_gate_b (
    .clk         (clk),
    .enable      (gate_key),
    .test_enable (test_enable),
    .gated_clk   (clock_b)
  );

  olt_clock_gate u_clock_gate_c (
    .clk         (clk),
    .enable      (gate_c),
    .test_enable (test_enable),
    .gated_clk   (clock_c)
  );

  olt_clock_gate u_clock_gate_s (
    .clk         (clk),
    .enable      (gate_s),
    .test_enable (test_enable),
    .gated_clk   (clock_s)
  );

  // Gate checks. A gate passes the edge that ends every cycle in which its
  // macro is enabled, and no edge that ends a cycle in which the bank is
  // idle: no init, claim, waiting request, waiting prefetch or scanner read.
  logic bank_idle;

  assign bank_idle = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & ~scanner_request & ~stage_valid & ~refill;

  clock_a_runs_when_enabled: assert property (@(negedge clk) disable iff (reset) $past(enable_key) |-> clock_a);
  clock_b_runs_when_enabled: assert property (@(negedge clk) disable iff (reset) $past(enable_key) |-> clock_b);
  clock_c_runs_when_enabled: assert property (@(negedge clk) disable iff (reset) $past(enable_c) |-> clock_c);
  clock_s_runs_when_enabled: assert property (@(negedge clk) disable iff (reset) $past(enable_s) |-> clock_s);

  clock_a_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset & bank_idle) |-> ~clock_a);
  clock_b_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset & bank_idle) |-> ~clock_b);
  clock_c_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset & bank_idle) |-> ~clock_c);
  clock_s_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset & bank_idle) |-> ~clock_s);

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  olt_sram_256x64 u_sram_a (
    .clk        (clock_a),
    .enable     (enable_key),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_a),
    .read_data  (word_a)
  );

  olt_sram_256x64 u_sram_b (
    .clk        (clock_b),
    .enable     (enable_key),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_b),
    .read_data  (word_b)
  );

  olt_sram_256x64 u_sram_c (
    .clk        (clock_c),
    .enable     (enable_c),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_c),
    .read_data  (word_c)
  );

  olt_sram_256x32 u_sram_s (
    .clk        (clock_s),
    .enable     (enable_s),
    .write      (write_s),
    .address    (address),
    .write_data (write_data_s),
    .read_data  (word_s)
  );

  // ------------------------------------------------------------------------
  // Read data owner
  // ------------------------------------------------------------------------

  // On the allocator's gate for this bank, which is open for every claim
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      result_data   <= 1'b0;
      reissue_data  <= 1'b0;
      scanner_data  <= 1'b0;
      prefetch_data <= 1'b0;
    end else begin
      result_data   <= select_result;
      reissue_data  <= select_reissue & reissue_read;
      scanner_data  <= select_scanner | select_idle_scan;
      prefetch_data <= select_prefetch;
    end
  end

endmodule
