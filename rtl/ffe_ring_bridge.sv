// Core side of the ring handshakes: configuration in, stack status out.
module ffe_ring_bridge (
  input  logic       clk,
  input  logic       rst_n,

  // CONFIGURATION HANDSHAKE
  input  logic       cfg_req,
  output logic       cfg_ack,
  input  logic [4:0] cfg_word,
  output logic       core_ready,

  // STATUS HANDSHAKE
  output logic       status_req,
  input  logic       status_ack,
  output logic [8:0] status_word,

  // SEQUENCER
  output logic       cfg_valid,
  output logic       cfg_enable,
  output logic [3:0] cfg_depth,
  input  logic       status_valid,
  input  logic [3:0] status_flags,
  input  logic [4:0] status_depth
);

  logic       cfg_req_synced;
  logic       cfg_take;
  logic       status_ack_synced;
  logic       status_pending;
  logic [3:0] pending_flags;
  logic [4:0] pending_depth;
  logic       status_send;

  // CORE READY
  // Low in reset, so the ring node sees a rise after every core reset and resends its registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // CONFIGURATION SINK
  // The acknowledge follows the synchronized request, and cfg_word is taken on its rise. A ring
  // reset drops the request and the acknowledge follows within three edges, well inside the
  // minimum reset length, so the node never sees a stale acknowledge.
  ffe_sync u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_synced)
  );

  assign cfg_take = cfg_req_synced && !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_depth <= 4'd0;
    end else begin
      cfg_ack <= cfg_req_synced;
      if (cfg_take) begin
        cfg_valid <= 1'b1;
        cfg_enable <= cfg_word[4];
        cfg_depth <= cfg_word[3:0];
      end
    end
  end

  // STATUS COLLECTION
  // Flags are merged while a transfer is in flight and go with the next one. A flags-only status
  // (frames 0) keeps the frame count of a stack that is still waiting.
  ffe_sync u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_synced)
  );

  assign status_send = status_pending && !status_req && !status_ack_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      pending_flags <= 4'd0;
      pending_depth <= 5'd0;
    end else begin
      if (status_valid) begin
        status_pending <= 1'b1;
        pending_flags <= (status_send ? 4'd0 : pending_flags) | status_flags;
        if (status_depth != 5'd0) begin
          pending_depth <= status_depth;
        end else if (status_send) begin
          pending_depth <= 5'd0;
        end
      end else if (status_send) begin
        status_pending <= 1'b0;
        pending_flags <= 4'd0;
        pending_depth <= 5'd0;
      end
    end
  end

  // STATUS SOURCE
  // A new transfer starts only with status_req and the synchronized acknowledge both low.
  //
  // Core reset in any phase: status_req falls and the pending flags are cleared with the stacks
  // they belong to. The node takes status_word (unchanged) once or not at all, and its acknowledge
  // is low again before this side leaves the minimum-length reset.
  //
  // Ring reset in any phase: the acknowledge falls. A request still high is taken again after the
  // ring reset, which the interface asks for; a request already low ends the transfer here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req <= 1'b0;
    end else begin
      if (status_send) begin
        status_req <= 1'b1;
      end else if (status_ack_synced) begin
        status_req <= 1'b0;
      end
    end
  end

  // Crossing data register, no reset
  always_ff @(posedge clk) begin
    if (status_send) begin
      status_word <= {pending_flags, pending_depth};
    end
  end

  // CHECKS
  // cfg_word must hold from the rise of cfg_req until cfg_ack has fallen, resets of either side
  // included. It changes at most once between two clk edges, while the request as the first
  // synchronizer stage took it, the synchronized request and the acknowledge stay as sampled.
  cfg_word_held: assert property (@(posedge clk) $changed(cfg_word) |-> !$past(cfg_req) && !cfg_req_synced && !cfg_ack);

endmodule
