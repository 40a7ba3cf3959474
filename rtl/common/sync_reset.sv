// Reset synchronizer and controller

module sync_reset (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic peer_pin_n,
  input  logic peer_in_reset,
  input  logic peer_ack,
  output logic in_reset,
  output logic ack,
  output logic peer_reset,
  output logic peer_seen,
  output logic reset_n,
  output logic link_reset_n
);

  typedef enum logic [2:0] {
    HOLD    = 3'd0,
    CLEAR   = 3'd1,
    SETTLE  = 3'd2,
    RUN     = 3'd3,
    RESTART = 3'd4
  } state_t;

  logic   pin_n;
  logic   peer_pin_seen;
  logic   ack_seen;
  logic   settle_count;
  state_t state;
  state_t state_next;

  // Synchronize the pin and the peer's flags
  sync_bit u_pin_sync (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (pin_n)
  );

  sync_bit u_peer_pin_sync (
    .clk      (clk),
    .data_in  (peer_pin_n),
    .data_out (peer_pin_seen)
  );

  sync_bit u_peer_sync (
    .clk      (clk),
    .data_in  (peer_in_reset),
    .data_out (peer_seen)
  );

  sync_bit u_ack_sync (
    .clk      (clk),
    .data_in  (peer_ack),
    .data_out (ack_seen)
  );

  // Step through hold, clear and settle
  always_comb begin
    state_next = state;
    case (state)
      HOLD: begin
        if (ack_seen)
          state_next = CLEAR;
      end
      CLEAR: begin
        if (!ack_seen)
          state_next = SETTLE;
      end
      RESTART: begin
        if (!ack_seen)
          state_next = HOLD;
      end
      SETTLE: begin
        if (settle_count)
          state_next = RUN;
      end
      default: begin
        state_next = RUN;
      end
    endcase

    // Restart on the pin. While the acknowledge of the last flag is still high, the flag stays low
    // until that acknowledge falls, so that the next one is fresh and the sequence cannot end early.
    // Only a raised flag keeps its acknowledge, so that a pin held low from power-up settles the
    // state from the acknowledge alone.
    if (!pin_n) begin
      state_next = HOLD;
      if (ack_seen && state != HOLD)
        state_next = RESTART;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    in_reset <= (state_next == HOLD);
    reset_n <= (state_next == RUN);
    link_reset_n <= (state_next == RUN) && !peer_seen;
  end

  // Count two local cycles before release
  always_ff @(posedge clk) begin
    if (state != SETTLE)
      settle_count <= 1'b0;
    else
      settle_count <= 1'b1;
  end

  // Return the peer's flag once its handshake ends are idle
  // While both pins are low the acknowledge stays low. This breaks the loop through both controllers,
  // which would otherwise keep an unknown power-up state, and a domain held in reset alone still
  // acknowledges the other.
  always_ff @(posedge clk) begin
    peer_reset <= peer_seen && (pin_n || peer_pin_seen);
    ack <= peer_reset && (pin_n || peer_pin_seen);
  end

endmodule
