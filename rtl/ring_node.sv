// ==== ring_node.sv : register ring node 5, frame forwarding ====

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_sync_rst_n,
  input  logic        core_running,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,

  // Mailbox
  output logic        post_valid,
  output logic        post_read,
  output logic [15:0] post_addr,
  output logic [31:0] post_wdata,
  input  logic        in_flight,
  input  logic [31:0] read_data
);

  localparam logic [3:0] NODE = 4'd5;

  localparam logic [1:0] STATUS_DONE    = 2'b01;
  localparam logic [1:0] STATUS_RETRY   = 2'b10;
  localparam logic [1:0] STATUS_REFUSED = 2'b11;

  typedef struct packed {
    logic        valid;
    logic        sof;
    logic [15:0] data;
  } word_t;

  // ===========================================================================
  // Frame check
  // ===========================================================================

  // The check runs while the last word is on the input. The header, the
  // address and the high data word are then in stages 2, 1 and 0, so all
  // four can still be changed before the header leaves.
  word_t [3:0] stage;
  word_t arriving;
  logic  frame_complete;
  logic  frame_read;

  assign arriving = {ring_in_valid, ring_in_sof, ring_in_data};

  assign frame_complete = stage[2].valid & stage[2].sof & (stage[2].data[15:12] == NODE)
                        & stage[1].valid & ~stage[1].sof
                        & stage[0].valid & ~stage[0].sof
                        & arriving.valid & ~arriving.sof;

  assign frame_read = stage[2].data[11];

  // ===========================================================================
  // Status
  // ===========================================================================

  logic        read_posted;
  logic        read_complete;
  logic [15:0] read_address;
  logic        read_ready;
  logic        read_done;
  logic [1:0]  status;

  // The posted read has completed once nothing is in flight after its post,
  // and stays complete while later transfers are in flight.
  assign read_ready = read_posted & (read_complete | ~in_flight) & (read_address == stage[1].data);

  always_comb begin
    status     = STATUS_RETRY;
    post_valid = 1'b0;
    read_done  = 1'b0;
    if (!core_running) begin
      status = STATUS_REFUSED;
    end else if (frame_read && read_ready) begin
      status    = STATUS_DONE;
      read_done = 1'b1;
    end else if (!in_flight) begin
      status     = frame_read ? STATUS_RETRY : STATUS_DONE;
      post_valid = frame_complete;
    end
  end

  assign post_read  = frame_read;
  assign post_addr  = stage[1].data;
  assign post_wdata = {stage[0].data, arriving.data};

  // Read hold
  // A core reset clears the hold, so the first read after it returns a
  // value read after the reset.
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      read_posted <= 1'b0;
    end else if (!core_running) begin
      read_posted <= 1'b0;
    end else if (frame_complete && read_done) begin
      read_posted <= 1'b0;
    end else if (post_valid && post_read) begin
      read_posted <= 1'b1;
    end
  end

  // A transfer posted after the read waits for the read to complete, so
  // the first cycle with nothing in flight after the post marks it complete.
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      read_complete <= 1'b0;
    end else if (!core_running) begin
      read_complete <= 1'b0;
    end else if (post_valid && post_read) begin
      read_complete <= 1'b0;
    end else if (read_posted && !in_flight) begin
      read_complete <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (post_valid && post_read) begin
      read_address <= post_addr;
    end
  end

  // ===========================================================================
  // Forwarding
  // ===========================================================================

  // Every word takes four stages. A complete frame for this node gets its
  // status, and a read answered DONE gets the held data.
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= arriving;
      stage[1] <= stage[0];
      stage[2] <= stage[1];
      stage[3] <= stage[2];
      if (frame_complete) begin
        stage[3].data[9:8] <= status;
        if (read_done) begin
          stage[1].data <= read_data[31:16];
          stage[0].data <= read_data[15:0];
        end
      end
    end
  end

  assign ring_out_valid = stage[3].valid;
  assign ring_out_sof   = stage[3].sof;
  assign ring_out_data  = stage[3].data;

endmodule
