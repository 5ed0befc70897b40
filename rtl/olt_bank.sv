// ==========================================================================
// olt_bank.sv
// One context bank with its slot arbitration
// ==========================================================================

module olt_bank (
  input  logic        clk,
  input  logic        unit_clk,
  input  logic        reset,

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
  input  logic [7:0]  scanner_index,

  input  logic        alloc_write,
  input  logic [7:0]  alloc_index,
  input  logic [63:0] alloc_word_a,
  input  logic [63:0] alloc_word_b,
  input  logic [63:0] alloc_word_c,
  input  logic [31:0] alloc_word_s,

  input  logic        prefetch_read,
  input  logic [7:0]  prefetch_index,

  output logic [63:0] word_a,
  output logic [63:0] word_b,
  output logic [63:0] word_c,
  output logic [31:0] word_s,
  output logic        result_data,
  output logic        reissue_data,
  output logic        scanner_data,
  output logic        prefetch_data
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

  // Claims are exclusive by construction; the priority only backs that up.
  assign select_init     = init_write;
  assign select_result   = ~init_write & result_claim;
  assign select_reissue  = ~init_write & ~result_claim & reissue_claim;
  assign select_scanner  = ~init_write & ~result_claim & ~reissue_claim & scanner_claim;
  assign select_alloc    = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & alloc_write;
  assign select_prefetch = ~init_write & ~result_claim & ~reissue_claim & ~scanner_claim & ~alloc_write & prefetch_read;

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
                 | ({8{select_scanner}}  & scanner_index)
                 | ({8{select_alloc}}    & alloc_index)
                 | ({8{select_prefetch}} & prefetch_index);

  assign enable_key = select_alloc | (select_reissue & reissue_read);
  assign enable_c   = enable_key | select_result;
  assign enable_s   = select_init | select_result | (select_reissue & (reissue_read | reissue_write))
                    | select_scanner | select_alloc | select_prefetch;
  assign write_s    = select_init | select_alloc | (select_reissue & reissue_write);

  // Init writes zero
  assign write_data_s = ({32{select_alloc}} & alloc_word_s)
                      | ({32{select_reissue}} & reissue_word_s);

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  olt_sram_256x64 u_sram_a (
    .clk        (clk),
    .enable     (enable_key),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_a),
    .read_data  (word_a)
  );

  olt_sram_256x64 u_sram_b (
    .clk        (clk),
    .enable     (enable_key),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_b),
    .read_data  (word_b)
  );

  olt_sram_256x64 u_sram_c (
    .clk        (clk),
    .enable     (enable_c),
    .write      (select_alloc),
    .address    (address),
    .write_data (alloc_word_c),
    .read_data  (word_c)
  );

  olt_sram_256x32 u_sram_s (
    .clk        (clk),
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
      scanner_data  <= select_scanner;
      prefetch_data <= select_prefetch;
    end
  end

endmodule
