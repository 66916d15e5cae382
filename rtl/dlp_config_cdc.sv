// Four-phase handshake that carries the committed set to the core and the error counters back.
module dlp_config_cdc
  import dlp_pkg::*;
(
  // Ring side
  input  logic                       ring_clk,
  input  logic                       ring_rst,
  input  dlp_cfg_t                   cfg_committed,
  output logic                       set_loaded,        // hold register took the committed set
  output logic                       set_taken,         // core acknowledge seen, ring_error_count stable
  output logic [NUM_ERRORS-1:0][7:0] ring_error_count,

  // Core side
  input  logic                       clk,
  input  logic                       rst,
  input  logic [NUM_ERRORS-1:0][7:0] error_count,
  output dlp_cfg_t                   cfg_latest,
  output logic                       cfg_valid
);

  logic     request;
  logic     acknowledge;
  logic     request_synced;
  logic     acknowledge_synced;
  logic     take;
  logic     counts_taken;          // the counters went into the hold in this handshake
  dlp_cfg_t cfg_clamped;
  dlp_cfg_t cfg_hold;
  logic [NUM_ERRORS-1:0][7:0] count_hold;

  // RING SIDE
  // Request low waits for the acknowledge to fall, request high waits for it to rise. The set is held
  // from one request to the next, so the core always copies a stable word.
  dlp_sync acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign set_loaded = !ring_rst && !request && !acknowledge_synced;
  assign set_taken = !ring_rst && request && acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (set_loaded || set_taken) begin
      request <= set_loaded;
    end
  end

  // PRB count clamp
  always_comb begin
    cfg_clamped = cfg_committed;
    if (cfg_committed.prb_count == 8'd0) begin
      cfg_clamped.prb_count = 8'd1;
    end else if (cfg_committed.prb_count > 8'(MAX_PRB_COUNT)) begin
      cfg_clamped.prb_count = 8'(MAX_PRB_COUNT);
    end
  end

  // The hold register has no reset: clearing it in a ring reset could change it under a core copy. A ring
  // reset drops the request, and the hold reloads only after the acknowledge has been seen low for two ring
  // edges, by which time a copy that the core started has long finished.
  always_ff @(posedge ring_clk) begin
    if (set_loaded) begin
      cfg_hold <= cfg_clamped;
    end
  end

  assign ring_error_count = count_hold;

  // CORE SIDE
  dlp_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  assign take = !rst && request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_latest <= cfg_hold;
    end
  end

  // The counters are held only at the first take of a handshake. A core reset clears the acknowledge while
  // the request is still high, and the take that follows falls where the ring may be copying the hold.
  // Neither register is reset for that reason, and counts_taken is cleared by the request's low phase.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      counts_taken <= 1'b0;
    end else if (take) begin
      counts_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !counts_taken) begin
      count_hold <= error_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (take) begin
      cfg_valid <= 1'b1;
    end
  end

  // CHECKS
  // The ring node copies the counter hold at the edge that ends a cycle with set_taken high.
  counts_stable_while_taken: assert property (@(posedge ring_clk) disable iff (ring_rst) set_taken |-> $stable(count_hold));

endmodule
