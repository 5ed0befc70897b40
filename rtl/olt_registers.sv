// ==========================================================================
// olt_registers.sv
// Register file, table map, counters and ring handshake
// ==========================================================================

module olt_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        wake,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [9:0]  ring_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ring_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ring_acknowledge,
  output logic [31:0] ring_read_data,
  output logic        ring_error,
  output logic        ring_refused,
  input  logic [7:0]  map_index,
  output logic [5:0]  map_entry,
  output logic [15:0] cfg_timeout,
  output logic [3:0]  cfg_retry_limit,
  output logic [2:0]  cfg_time_prescale,
  output logic [8:0]  cfg_max_result_age,
  input  logic        count_request,
  input  logic        count_done,
  input  logic        count_abandon,
  input  logic        count_timeout,
  input  logic        count_crc_error,
  input  logic        count_stale,
  input  logic        count_crc_drop,
  input  logic [10:0] outstanding
);

  // Register map
  localparam logic [9:0]  ADDRESS_ID             = 10'h000;
  localparam logic [9:0]  ADDRESS_TIMEOUT        = 10'h001;
  localparam logic [9:0]  ADDRESS_RETRY_LIMIT    = 10'h002;
  localparam logic [9:0]  ADDRESS_TIME_PRESCALE  = 10'h003;
  localparam logic [9:0]  ADDRESS_MAX_RESULT_AGE = 10'h004;
  localparam logic [9:0]  ADDRESS_OUTSTANDING    = 10'h017;
  localparam logic [5:0]  COUNTER_PAGE           = 6'h01;
  localparam logic [1:0]  TABLE_MAP_PAGE         = 2'b01;

  localparam logic [31:0] BLOCK_ID               = 32'h4F4C5401;
  localparam int          COUNTERS               = 7;

  logic        request_seen;
  logic [1:0]  settle;
  logic        request_low;
  logic        start;
  logic        busy;

  logic        access_write;
  logic [9:0]  access_address;
  logic [15:0] access_data;

  logic        table_map_hit;
  logic        counter_hit;
  logic        mapped;
  logic        writable;
  logic        access_error;
  logic        write_strobe;
  logic [31:0] read_value;

  logic [15:0] timeout;
  logic [3:0]  retry_limit;
  logic [2:0]  time_prescale;
  logic [8:0]  max_result_age;
  logic [5:0]  table_map [256];

  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter [COUNTERS];

  // Ring handshake
  // Acknowledge is high during a core reset and falls only once the request
  // is seen low. An access therefore starts only on a request raised after
  // the reset, so a request that the ring node gave up on during the reset
  // is never served late. The synchronizer clears with the core reset, so
  // its output is trusted from the second cycle after reset.
  olt_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (ring_request),
    .q     (request_seen)
  );

  assign request_low = settle[1] & !request_seen;
  assign start       = request_seen & !busy & !ring_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle           <= 2'b00;
      busy             <= 1'b0;
      ring_acknowledge <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      busy   <= start;
      if (busy)
        ring_acknowledge <= 1'b1;
      else if (request_low)
        ring_acknowledge <= 1'b0;
    end
  end

  // Access sample
  // No writable field is wider than 16 bits
  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= ring_write;
      access_address <= ring_address;
      access_data    <= ring_write_data[15:0];
    end
  end

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------

  // The handshake and the access sample above stay on the root clock. The
  // gate opens from start for the access, and from wake for the counters.
  logic idle;
  logic gate_open;
  logic unit_clk;

  assign idle = ~start & ~wake;

  always_ff @(posedge clk) begin
    if (reset)
      gate_open <= 1'b1;
    else
      gate_open <= ~idle;
  end

  olt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open | reset),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Gate checks. An idle cycle closes the gate for the edge that ends the
  // next cycle, whose pulse would show at the falling edge after that.
  clock_runs_in_shift: assert property (@(negedge clk) test_enable & $past(test_enable) |-> unit_clk);
  clock_stops_when_idle: assert property (@(negedge clk) disable iff (reset)
    ~test_enable & $past(~test_enable & ~reset) & $past(~reset & idle, 2) |-> ~unit_clk);

  // ------------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------------

  // Address decode and read
  assign table_map_hit = access_address[9:8] == TABLE_MAP_PAGE;
  assign counter_hit   = (access_address[9:4] == COUNTER_PAGE) & (access_address[3:0] < 4'(COUNTERS));

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    if (table_map_hit) begin
      read_value[5:0] = table_map[access_address[7:0]];
      writable        = 1'b1;
    end else if (counter_hit) begin
      read_value = counter[access_address[2:0]];
    end else begin
      case (access_address)
        ADDRESS_ID: begin
          read_value = BLOCK_ID;
        end
        ADDRESS_TIMEOUT: begin
          read_value[15:0] = timeout;
          writable         = 1'b1;
        end
        ADDRESS_RETRY_LIMIT: begin
          read_value[3:0] = retry_limit;
          writable        = 1'b1;
        end
        ADDRESS_TIME_PRESCALE: begin
          read_value[2:0] = time_prescale;
          writable        = 1'b1;
        end
        ADDRESS_MAX_RESULT_AGE: begin
          read_value[8:0] = max_result_age;
          writable        = 1'b1;
        end
        ADDRESS_OUTSTANDING: begin
          read_value[10:0] = outstanding;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign access_error = !mapped | (access_write & !writable);
  assign write_strobe = busy & access_write & !access_error;

  // Read data and error change only with a rising acknowledge, so a core
  // reset never changes them while the ring node may sample them.
  always_ff @(posedge unit_clk) begin
    if (busy) begin
      ring_read_data <= access_error ? '0 : read_value;
      ring_error     <= access_error;
    end
  end

  // Refusal
  // An acknowledge that no access raised is a refusal, which the node
  // answers with an error. The flag has no reset: it is set while
  // acknowledge is low and cleared by an access outside the reset, at the
  // edge that raises acknowledge. The reset's assertion then reaches no
  // decision that this flop shares with another, since acknowledge rises
  // at that edge either way.
  always_ff @(posedge clk) begin
    if (busy & !reset)
      ring_refused <= 1'b0;
    else if (!ring_acknowledge)
      ring_refused <= 1'b1;
  end

  // Configuration registers
  always_ff @(posedge unit_clk) begin
    if (reset)
      timeout <= 16'h0400;
    else if (write_strobe & (access_address == ADDRESS_TIMEOUT))
      timeout <= access_data[15:0];
  end

  always_ff @(posedge unit_clk) begin
    if (reset)
      retry_limit <= 4'd3;
    else if (write_strobe & (access_address == ADDRESS_RETRY_LIMIT))
      retry_limit <= access_data[3:0];
  end

  always_ff @(posedge unit_clk) begin
    if (reset)
      time_prescale <= 3'd0;
    else if (write_strobe & (access_address == ADDRESS_TIME_PRESCALE))
      time_prescale <= access_data[2:0];
  end

  always_ff @(posedge unit_clk) begin
    if (reset)
      max_result_age <= 9'h100;
    else if (write_strobe & (access_address == ADDRESS_MAX_RESULT_AGE))
      max_result_age <= access_data[8:0];
  end

  // A threshold of 0x8000 or more acts as 0x7FFF
  assign cfg_timeout        = timeout[15] ? 16'h7FFF : timeout;
  assign cfg_retry_limit    = retry_limit;
  assign cfg_time_prescale  = time_prescale;
  assign cfg_max_result_age = max_result_age;

  // Table map
  for (genvar i = 0; i < 256; i++) begin : g_table_map
    localparam logic [7:0] INDEX = 8'(i);
    always_ff @(posedge unit_clk) begin
      if (reset)
        table_map[i] <= {INDEX[1:0], INDEX[5:2]};
      else if (write_strobe & table_map_hit & (access_address[7:0] == INDEX))
        table_map[i] <= access_data[5:0];
    end
  end

  assign map_entry = table_map[map_index];

  // Event counters
  assign count_pulse = {count_crc_drop, count_stale, count_crc_error, count_timeout, count_abandon, count_done, count_request};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge unit_clk) begin
      if (reset)
        counter[i] <= '0;
      else if (count_pulse[i])
        counter[i] <= counter[i] + 1'b1;
    end
  end

endmodule
