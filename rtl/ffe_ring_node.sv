// Register ring node on ring_clk, with the ring side of both core handshakes.
module ffe_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_en,

  // RING
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // CONFIGURATION HANDSHAKE
  output logic       cfg_req,
  input  logic       cfg_ack,
  output logic [4:0] cfg_word,      // {ENABLE, DEPTH}
  input  logic       core_ready,

  // STATUS HANDSHAKE
  input  logic       status_req,
  output logic       status_ack,
  input  logic [8:0] status_word    // {flags, frames}
);

  localparam logic [3:0] ADDR_IDENT = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_DEPTH = 4'd2;
  localparam logic [3:0] ADDR_STATUS = 4'd3;
  localparam logic [3:0] ADDR_LAST_DEPTH = 4'd4;
  localparam logic [7:0] IDENT_VALUE = 8'hF1;

  logic       data_beat;
  logic       execute_here;
  logic       execute_write;
  logic [3:0] execute_address;
  logic [1:0] command_hop;
  logic       command_done;
  logic [7:0] command_forward;
  logic [7:0] read_value;
  logic [7:0] forward_data;
  logic       data_execute;
  logic       register_write;

  logic       ctrl_enable;
  logic [3:0] depth;
  logic [3:0] status_flags;
  logic [4:0] last_depth;
  logic       register_update;
  logic       registers_live;
  logic       register_clk;

  logic       cfg_ack_synced;
  logic       core_ready_synced;
  logic       core_ready_seen;
  logic       cfg_pending;
  logic       cfg_send;
  logic       config_write;

  logic       status_req_synced;
  logic       status_take;
  logic [3:0] status_set;
  logic [3:0] status_clear;

  // PACKET FRAMING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      data_beat <= 1'b0;
      execute_here <= 1'b0;
      execute_write <= 1'b0;
      execute_address <= 4'd0;
    end else if (ring_in_valid) begin
      data_beat <= !data_beat;
      if (!data_beat) begin
        execute_here <= !command_done && command_hop == 2'd0;
        execute_write <= ring_in_data[7];
        execute_address <= ring_in_data[3:0];
      end
    end
  end

  assign command_done = ring_in_data[6];
  assign command_hop = ring_in_data[5:4];
  assign data_execute = ring_in_valid && data_beat && execute_here;
  assign register_write = data_execute && execute_write;

  // COMMAND REWRITE
  always_comb begin
    command_forward = ring_in_data;
    if (!command_done) begin
      if (command_hop != 2'd0) begin
        command_forward[5:4] = command_hop - 2'd1;
      end else begin
        command_forward[6] = 1'b1;
      end
    end
  end

  // READ MUX
  always_comb begin
    case (execute_address)
      ADDR_IDENT: read_value = IDENT_VALUE;
      ADDR_CTRL: read_value = {7'd0, ctrl_enable};
      ADDR_DEPTH: read_value = {4'd0, depth};
      ADDR_STATUS: read_value = {4'd0, status_flags};
      ADDR_LAST_DEPTH: read_value = {3'd0, last_depth};
      default: read_value = 8'd0;
    endcase
  end

  always_comb begin
    if (!data_beat) begin
      forward_data = command_forward;
    end else if (execute_here && !execute_write) begin
      forward_data = read_value;
    end else begin
      forward_data = ring_in_data;
    end
  end

  // FORWARDING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_data <= forward_data;
      end
    end
  end

  // REGISTERS
  assign status_clear = (register_write && execute_address == ADDR_STATUS) ? ring_in_data[3:0] : 4'd0;
  assign status_set = status_take ? status_word[8:5] : 4'd0;
  assign register_update = register_write || status_take;

  // The gate stays open in reset, so the registers see clock edges with their reset asserted even
  // where a simulator starts the reset net low and never sees its falling edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      registers_live <= 1'b0;
    end else begin
      registers_live <= 1'b1;
    end
  end

  ffe_clock_gate u_register_gate (
    .clk         (ring_clk),
    .enable      (register_update || !registers_live),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b1;
      depth <= 4'hF;
      status_flags <= 4'd0;
      last_depth <= 5'd0;
    end else begin
      if (register_write && execute_address == ADDR_CTRL) begin
        ctrl_enable <= ring_in_data[0];
      end
      if (register_write && execute_address == ADDR_DEPTH) begin
        depth <= ring_in_data[3:0];
      end

      // A flag set by the core wins over a write of 1 in the same cycle
      status_flags <= (status_flags & ~status_clear) | status_set;

      // Flags sent outside a stack carry no frame count
      if (status_take && status_word[4:0] != 5'd0) begin
        last_depth <= status_word[4:0];
      end
    end
  end

  // CONFIGURATION SOURCE
  // The set is sent after this reset (cfg_pending resets to 1), after each write of CTRL or DEPTH
  // and on each rise of the core-ready level. A new transfer starts only out of reset, with cfg_req
  // and the synchronized acknowledge both low, and cfg_word is loaded only then. It holds through a
  // ring reset, since the bridge may still be taking it.
  //
  // Ring reset in any phase: cfg_req falls. The bridge finishes or never starts its capture of
  // cfg_word, which is still unchanged, and lowers its acknowledge within three clk edges. The
  // minimum reset length is four clk cycles, so the acknowledge is low again when this side leaves
  // reset, and the synchronizer here, reset to 0, shows the true level. The registers are then
  // sent again from their defaults, so nothing is lost and the core ends with the defaults.
  //
  // Core reset in any phase: the acknowledge falls. With cfg_req still high the bridge captures
  // cfg_word again after its reset, and with cfg_req already low the transfer ends here. The rise
  // of core_ready that follows the core reset sends the set once more in either case.
  ffe_sync #(.WIDTH(2)) u_cfg_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({cfg_ack, core_ready}),
    .q     ({cfg_ack_synced, core_ready_synced})
  );

  assign config_write = register_write && (execute_address == ADDR_CTRL || execute_address == ADDR_DEPTH);
  assign cfg_send = cfg_pending && !cfg_req && !cfg_ack_synced && registers_live;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      core_ready_seen <= 1'b0;
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      core_ready_seen <= core_ready_synced;
      if (config_write || (core_ready_synced && !core_ready_seen)) begin
        cfg_pending <= 1'b1;
      end else if (cfg_send) begin
        cfg_pending <= 1'b0;
      end
      if (cfg_send) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_synced) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Crossing data register, no reset
  always_ff @(posedge ring_clk) begin
    if (cfg_send) begin
      cfg_word <= {ctrl_enable, depth};
    end
  end

  // STATUS SINK
  // The acknowledge follows the synchronized request, and status_word is taken on its rise.
  // A ring reset with the request high takes the status again after the reset, so status sent
  // during the reset is delivered after it. The core side keeps status_word until the
  // acknowledge has been seen low.
  ffe_sync u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_synced)
  );

  assign status_take = status_req_synced && !status_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_synced;
    end
  end

  // CHECKS
  // status_word must hold from the rise of status_req until status_ack has fallen, as cfg_word
  // must in the bridge.
  status_word_held: assert property (@(posedge ring_clk) $changed(status_word) |-> !$past(status_req) && !status_req_synced && !status_ack);

endmodule
