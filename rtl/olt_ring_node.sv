// ==========================================================================
// olt_ring_node.sv
// Register ring node and ring side of handshake
// ==========================================================================

module olt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        core_in_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        ring_request,
  output logic        ring_write,
  output logic [9:0]  ring_address,
  output logic [31:0] ring_write_data,
  input  logic        ring_acknowledge,
  input  logic [31:0] ring_read_data,
  input  logic        ring_error,
  input  logic        ring_refused
);

  logic valid_register;

  // Ring word fields
  localparam int HOP_TOP   = 47;
  localparam int HOP_LOW   = 45;
  localparam int WRITE_BIT = 44;
  localparam int DONE_BIT  = 43;
  localparam int ERROR_BIT = 42;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    REQUEST,
    ANSWER
  } node_state_t;

  node_state_t state;

  logic        input_valid;
  logic [47:0] input_word;
  logic        acknowledge_seen;

  logic        for_node;
  logic        take;
  logic        refuse;
  logic        forward;
  logic        input_out;
  logic [47:0] input_out_word;
  logic        answer_out;
  logic        abort;
  logic        complete;

  logic [47:0] held;

  // Input register
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      input_valid <= 1'b0;
    else
      input_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      input_word <= ring_in_data;
  end

  // Acknowledge synchronizer
  olt_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (ring_acknowledge),
    .q     (acknowledge_seen)
  );

  // Word routing
  // A word for this node that cannot be taken (core in reset, or a word
  // already held) is answered at once with done and error, so the ring
  // never waits on the core.
  assign for_node  = input_valid & !input_word[DONE_BIT] & (input_word[HOP_TOP:HOP_LOW] == 3'd0);
  assign take      = for_node & (state == IDLE) & !core_in_reset;
  assign refuse    = for_node & !take;
  assign forward   = input_valid & !for_node;
  assign input_out = forward | refuse;

  always_comb begin
    input_out_word = input_word;
    if (refuse) begin
      input_out_word[DONE_BIT]  = 1'b1;
      input_out_word[ERROR_BIT] = 1'b1;
    end else if (!input_word[DONE_BIT]) begin
      input_out_word[HOP_TOP:HOP_LOW] = input_word[HOP_TOP:HOP_LOW] - 3'd1;
    end
  end

  // Handshake
  // A raised request is never withdrawn. The core may have served it after
  // a short reset that the node saw late, and a request that the reset
  // caught is answered by the register file as refused.
  assign abort      = (state == WAIT_LOW) & core_in_reset;
  assign complete   = (state == REQUEST) & acknowledge_seen;
  assign answer_out = (state == ANSWER) & !input_out;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state        <= IDLE;
      ring_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take)
            state <= WAIT_LOW;
        end
        WAIT_LOW: begin
          if (abort) begin
            state <= ANSWER;
          end else if (!acknowledge_seen) begin
            state        <= REQUEST;
            ring_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (complete) begin
            state        <= ANSWER;
            ring_request <= 1'b0;
          end
        end
        default: begin
          if (answer_out)
            state <= IDLE;
        end
      endcase
    end
  end

  // Held word
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held <= input_word;
    end else if (abort) begin
      held[DONE_BIT]  <= 1'b1;
      held[ERROR_BIT] <= 1'b1;
    end else if (complete) begin
      held[DONE_BIT]  <= 1'b1;
      held[ERROR_BIT] <= ring_error | ring_refused;
      if (!held[WRITE_BIT] & !ring_refused)
        held[31:0] <= ring_read_data;
    end
  end

  assign ring_write      = held[WRITE_BIT];
  assign ring_address    = held[41:32];
  assign ring_write_data = held[31:0];

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      valid_register <= 1'b0;
    else
      valid_register <= input_out | answer_out;
  end

  always_ff @(posedge ring_clk) begin
    if (input_out)
      ring_out_data <= input_out_word;
    else if (answer_out)
      ring_out_data <= held;
  end

  // Port held off while in reset
  // The reset is asserted asynchronously, so masking it here keeps a
  // transfer from completing at the first edge of a reset.
  assign ring_out_valid = valid_register & !ring_reset;

endmodule
