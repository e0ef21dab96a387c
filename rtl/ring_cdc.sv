// ==== ring_cdc.sv : mailbox crossing between ring and core ====

module ring_cdc (
  input  logic        test_mode,

  // Ring side
  input  logic        ring_clk,
  // Each raw reset also enters the other domain as data through a plain
  // synchronizer, which is intended.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        ring_sync_rst_n,
  output logic        core_running,
  input  logic        post_valid,
  input  logic        post_read,
  input  logic [15:0] post_addr,
  input  logic [31:0] post_wdata,
  output logic        in_flight,
  output logic [31:0] read_data,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  output logic        xfer_valid,
  output logic        xfer_read,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic [31:0] xfer_rdata
);

  logic request_toggle;
  logic request_seen;
  logic acknowledge_toggle;
  logic acknowledge_seen;
  logic ring_running;
  logic [1:0] ring_reset_held;
  logic [1:0] core_started;
  logic       core_release;

  // ===========================================================================
  // Ring side
  // ===========================================================================

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // Core reset as seen by the ring
  // The synchronizer has no reset of its own, so a ring reset does not make
  // the core look reset and clear the request toggle early.
  sync_cell #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Ring edges for which the ring reset has been held
  always_ff @(posedge ring_clk) begin
    ring_reset_held <= {ring_reset_held[0], ~ring_sync_rst_n};
  end

  // Request toggle
  // A ring reset clears the toggle at its third edge, at least 80 ns after
  // it falls, when the core has long since cleared its half and masked the
  // request, so the core never sees the toggle fall first.
  always_ff @(posedge ring_clk) begin
    if (ring_reset_held[1]) begin
      request_toggle <= 1'b0;
    end else if (!core_running) begin
      request_toggle <= 1'b0;
    end else if (post_valid) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Mailbox
  // The payload has no reset. It is loaded only when no transfer is in
  // flight, so it is stable whenever the core samples it.
  always_ff @(posedge ring_clk) begin
    if (post_valid) begin
      xfer_read  <= post_read;
      xfer_addr  <= post_addr;
      xfer_wdata <= post_wdata;
    end
  end

  // Acknowledge synchronizer
  // Three stages, one more than the reset synchronizer, so that a toggle
  // cleared by a core reset never arrives ahead of the reset itself.
  sync_cell #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .clear (~core_running),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  assign in_flight = request_toggle ^ acknowledge_seen;

  // ===========================================================================
  // Core side
  // ===========================================================================

  // Ring reset as seen by the core
  // The synchronizer has no reset of its own, so a core reset does not make
  // the ring look reset and clear the acknowledge toggle early.
  sync_cell #(
    .STAGES (2)
  ) u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  // Request synchronizer
  sync_cell #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .clear (~ring_running),
    .d     (request_toggle),
    .q     (request_seen)
  );

  // First two cycles after the core reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_started <= 2'b00;
    end else begin
      core_started <= {core_started[0], 1'b1};
    end
  end

  assign core_release = core_started[0] & ~core_started[1];

  // Acknowledge toggle
  // The toggle copies the request rather than inverting itself, so a
  // completion that arrives after a clear cannot open a new transfer. A core
  // reset holds it and clears it in the second cycle after the reset ends,
  // when the ring has long since seen the reset, cleared the request toggle
  // and stopped listening, so the ring never sees the toggle fall first.
  always_ff @(posedge core_clk) begin
    if (core_release || !ring_running) begin
      acknowledge_toggle <= 1'b0;
    end else if (xfer_done) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // No transfer starts while the ring is seen in reset or before the
  // acknowledge toggle has been cleared after a core reset.
  assign xfer_valid = core_started[1] & ring_running & (request_seen ^ acknowledge_toggle);

  // Read data
  always_ff @(posedge core_clk) begin
    if (xfer_done && xfer_read) begin
      read_data <= xfer_rdata;
    end
  end

endmodule
