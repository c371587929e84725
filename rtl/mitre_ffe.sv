// Mitre-FFE top: focus-fusion units, their SRAMs and the register ring.
module mitre_ffe #(
  parameter int LANES = 4               // level 0 lanes, 2 or 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL INPUT
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic        in_tile_start,
  input  logic        in_last_frame,

  // FUSED OUTPUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic        out_tile_start,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic            core_rst_n;
  logic            node_rst_n;
  logic            gauss_phase;

  // Input unit
  logic            quad_valid;
  logic [47:0]     quad_data;
  logic [7:0]      quad_index;
  logic            quad_set;
  logic            tile_begin;
  logic            tile_last;
  logic            tile_done;
  logic            tile_truncated;
  logic            beat_dropped;
  logic            stack_open;
  logic            stack_accept;
  logic [1:0][4:0] row_limit;
  logic [1:0]      ib_wr_en;
  logic [8:0]      ib_wr_addr;
  logic [31:0]     ib_wr_data;

  // Pyramid
  logic            gauss_wr_en;
  logic [7:0]      gauss_wr_addr;
  logic [31:0]     gauss_wr_data;
  logic            pass1_done;
  logic            pass1_set;
  logic            g2_rd_set;
  logic [2:0]      g2_rd_row;
  logic [95:0]     g2_rd_data;
  logic [191:0]    g3_bank0;
  logic [191:0]    g3_bank1;

  // Sequencer
  logic            l12_start;
  logic            l0_start;
  logic            pass_set;
  logic [3:0]      pass_frame;
  logic            pass_first;
  logic            pass_last;
  logic            l12_busy;
  logic [4:0]      l12_rows_done;
  logic            l0_busy;
  logic [4:0]      l0_fed_rows;
  logic [4:0]      l0_row_allow;
  logic            res_add;
  logic            res_set;
  logic            res_first;
  logic            res_last;
  logic [4:0]      res_count;
  logic            res_ready;
  logic            cfg_valid;
  logic            cfg_enable;
  logic [3:0]      cfg_depth;
  logic            status_valid;
  logic [3:0]      status_flags;
  logic [4:0]      status_depth;

  // select_l12
  logic            l12_gauss_rd_en;
  logic [7:0]      l12_gauss_rd_addr;
  logic            l12_fused_rd_en;
  logic [8:0]      l12_fused_rd_addr;
  logic [31:0]     l12_fused_rd_data;
  logic            l12_fused_wr_en;
  logic [8:0]      l12_fused_wr_addr;
  logic [31:0]     l12_fused_wr_data;
  logic            l12_final_valid;
  logic            l12_final_ready;
  logic            l12_final_level;
  logic            l12_final_first;
  logic [13:0]     l12_final_coef;

  // select_l0
  logic            l0_set;
  logic            ib_rd1_en;
  logic [8:0]      ib_rd1_addr;
  logic [31:0]     ib_rd1_data;
  logic            ib_rd0_en;
  logic [8:0]      ib_rd0_addr;
  logic [31:0]     ib_rd0_data;
  logic            ib_wr_busy;
  logic            l0_gauss_rd_en;
  logic [7:0]      l0_gauss_rd_addr;
  logic [3:0]      bank_rd_en;
  logic [31:0]     bank_rd_addr;
  logic [127:0]    bank_rd_data;
  logic [3:0]      bank_wr_en;
  logic [31:0]     bank_wr_addr;
  logic [127:0]    bank_wr_data;
  logic            l0_final_valid;
  logic            l0_final_ready;
  logic            l0_final_first;
  logic [55:0]     l0_final_coef;

  // Residual
  logic            mean_valid;
  logic [191:0]    mean_data;
  logic            mean_take;

  // Ring handshakes
  logic            cfg_req;
  logic            cfg_ack;
  logic [4:0]      cfg_word;
  logic            core_ready;
  logic            status_req;
  logic            status_ack;
  logic [8:0]      status_word;

  // SRAM ports
  logic [1:0]      ib_en0;
  logic [1:0][8:0] ib_addr0;
  logic [1:0]      ib_en1;
  logic [31:0]     ib_rdata0 [2];
  logic [31:0]     ib_rdata1 [2];
  logic            gauss_en1;
  logic [7:0]      gauss_addr1;
  logic [31:0]     gauss_rd_data;

  // RESETS
  ffe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ffe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (node_rst_n)
  );

  // GAUSS PORT PHASE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gauss_phase <= 1'b0;
    end else begin
      gauss_phase <= !gauss_phase;
    end
  end

  // INPUT AND PASS 1
  ffe_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_tile_start  (in_tile_start),
    .in_last_frame  (in_last_frame),
    .quad_valid     (quad_valid),
    .quad_data      (quad_data),
    .quad_index     (quad_index),
    .quad_set       (quad_set),
    .tile_begin     (tile_begin),
    .tile_last      (tile_last),
    .tile_done      (tile_done),
    .tile_truncated (tile_truncated),
    .beat_dropped   (beat_dropped),
    .stack_open     (stack_open),
    .stack_accept   (stack_accept),
    .row_limit      (row_limit),
    .ib_wr_en       (ib_wr_en),
    .ib_wr_addr     (ib_wr_addr),
    .ib_wr_data     (ib_wr_data)
  );

  ffe_pyramid u_pyramid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .quad_valid    (quad_valid),
    .quad_data     (quad_data),
    .quad_index    (quad_index),
    .quad_set      (quad_set),
    .gauss_wr_en   (gauss_wr_en),
    .gauss_wr_addr (gauss_wr_addr),
    .gauss_wr_data (gauss_wr_data),
    .pass1_done    (pass1_done),
    .pass1_set     (pass1_set),
    .g2_rd_set     (g2_rd_set),
    .g2_rd_row     (g2_rd_row),
    .g2_rd_data    (g2_rd_data),
    .g3_bank0      (g3_bank0),
    .g3_bank1      (g3_bank1)
  );

  // SEQUENCER
  ffe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .quad_set       (quad_set),
    .tile_begin     (tile_begin),
    .tile_last      (tile_last),
    .tile_done      (tile_done),
    .tile_truncated (tile_truncated),
    .beat_dropped   (beat_dropped),
    .stack_open     (stack_open),
    .stack_accept   (stack_accept),
    .row_limit      (row_limit),
    .pass1_done     (pass1_done),
    .pass1_set      (pass1_set),
    .l12_start      (l12_start),
    .l0_start       (l0_start),
    .pass_set       (pass_set),
    .pass_frame     (pass_frame),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .l12_busy       (l12_busy),
    .l12_rows_done  (l12_rows_done),
    .l0_busy        (l0_busy),
    .l0_fed_rows    (l0_fed_rows),
    .l0_row_allow   (l0_row_allow),
    .res_add        (res_add),
    .res_set        (res_set),
    .res_first      (res_first),
    .res_last       (res_last),
    .res_count      (res_count),
    .res_ready      (res_ready),
    .mean_valid     (mean_valid),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_depth      (cfg_depth),
    .status_valid   (status_valid),
    .status_flags   (status_flags),
    .status_depth   (status_depth)
  );

  // PASS 2
  ffe_select_l12 u_select_l12 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .l12_start      (l12_start),
    .pass_set       (pass_set),
    .pass_frame     (pass_frame),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .l12_busy       (l12_busy),
    .l12_rows_done  (l12_rows_done),
    .gauss_phase    (gauss_phase),
    .gauss_rd_en    (l12_gauss_rd_en),
    .gauss_rd_addr  (l12_gauss_rd_addr),
    .gauss_rd_data  (gauss_rd_data),
    .g2_rd_set      (g2_rd_set),
    .g2_rd_row      (g2_rd_row),
    .g2_rd_data     (g2_rd_data),
    .g3_bank0       (g3_bank0),
    .g3_bank1       (g3_bank1),
    .fused_rd_en    (l12_fused_rd_en),
    .fused_rd_addr  (l12_fused_rd_addr),
    .fused_rd_data  (l12_fused_rd_data),
    .fused_wr_en    (l12_fused_wr_en),
    .fused_wr_addr  (l12_fused_wr_addr),
    .fused_wr_data  (l12_fused_wr_data),
    .final_valid    (l12_final_valid),
    .final_ready    (l12_final_ready),
    .final_level    (l12_final_level),
    .final_first    (l12_final_first),
    .final_coef     (l12_final_coef)
  );

  ffe_select_l0 #(
    .LANES (LANES)
  ) u_select_l0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .l0_start       (l0_start),
    .pass_set       (pass_set),
    .pass_frame     (pass_frame),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .l0_row_allow   (l0_row_allow),
    .l0_busy        (l0_busy),
    .l0_fed_rows    (l0_fed_rows),
    .l0_set         (l0_set),
    .ib_rd1_en      (ib_rd1_en),
    .ib_rd1_addr    (ib_rd1_addr),
    .ib_rd1_data    (ib_rd1_data),
    .ib_rd0_en      (ib_rd0_en),
    .ib_rd0_addr    (ib_rd0_addr),
    .ib_rd0_data    (ib_rd0_data),
    .ib_wr_busy     (ib_wr_busy),
    .gauss_phase    (gauss_phase),
    .gauss_rd_en    (l0_gauss_rd_en),
    .gauss_rd_addr  (l0_gauss_rd_addr),
    .gauss_rd_data  (gauss_rd_data),
    .bank_rd_en     (bank_rd_en),
    .bank_rd_addr   (bank_rd_addr),
    .bank_rd_data   (bank_rd_data),
    .bank_wr_en     (bank_wr_en),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .final_valid    (l0_final_valid),
    .final_ready    (l0_final_ready),
    .final_first    (l0_final_first),
    .final_coef     (l0_final_coef)
  );

  ffe_residual u_residual (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .res_add    (res_add),
    .res_set    (res_set),
    .res_first  (res_first),
    .res_last   (res_last),
    .res_count  (res_count),
    .g3_bank0   (g3_bank0),
    .g3_bank1   (g3_bank1),
    .res_ready  (res_ready),
    .mean_valid (mean_valid),
    .mean_data  (mean_data),
    .mean_take  (mean_take)
  );

  // COLLAPSE
  ffe_collapse u_collapse (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .l12_final_valid (l12_final_valid),
    .l12_final_ready (l12_final_ready),
    .l12_final_level (l12_final_level),
    .l12_final_first (l12_final_first),
    .l12_final_coef  (l12_final_coef),
    .l0_final_valid  (l0_final_valid),
    .l0_final_ready  (l0_final_ready),
    .l0_final_first  (l0_final_first),
    .l0_final_coef   (l0_final_coef),
    .mean_valid      (mean_valid),
    .mean_data       (mean_data),
    .mean_take       (mean_take),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_tile_start  (out_tile_start)
  );

  // REGISTER RING
  ffe_ring_bridge u_ring_bridge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_req      (cfg_req),
    .cfg_ack      (cfg_ack),
    .cfg_word     (cfg_word),
    .core_ready   (core_ready),
    .status_req   (status_req),
    .status_ack   (status_ack),
    .status_word  (status_word),
    .cfg_valid    (cfg_valid),
    .cfg_enable   (cfg_enable),
    .cfg_depth    (cfg_depth),
    .status_valid (status_valid),
    .status_flags (status_flags),
    .status_depth (status_depth)
  );

  ffe_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_word       (cfg_word),
    .core_ready     (core_ready),
    .status_req     (status_req),
    .status_ack     (status_ack),
    .status_word    (status_word)
  );

  // INPUT BUFFERS
  // Port 0 writes for the input unit, and reads for select_l0 in cycles without a write. Port 1
  // and both read data buses follow the set that select_l0 reads.
  assign ib_wr_busy = ib_wr_en[l0_set];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ib_en0[b] = ib_wr_en[b] || (ib_rd0_en && l0_set == b[0]);
      ib_addr0[b] = ib_wr_en[b] ? ib_wr_addr : ib_rd0_addr;
      ib_en1[b] = ib_rd1_en && l0_set == b[0];
    end
  end

  ffe_sram_512x32 u_in_buf0 (
    .clk    (clk),
    .en0    (ib_en0[0]),
    .we0    (ib_wr_en[0]),
    .addr0  (ib_addr0[0]),
    .wdata0 (ib_wr_data),
    .rdata0 (ib_rdata0[0]),
    .en1    (ib_en1[0]),
    .addr1  (ib_rd1_addr),
    .rdata1 (ib_rdata1[0])
  );

  ffe_sram_512x32 u_in_buf1 (
    .clk    (clk),
    .en0    (ib_en0[1]),
    .we0    (ib_wr_en[1]),
    .addr0  (ib_addr0[1]),
    .wdata0 (ib_wr_data),
    .rdata0 (ib_rdata0[1]),
    .en1    (ib_en1[1]),
    .addr1  (ib_rd1_addr),
    .rdata1 (ib_rdata1[1])
  );

  assign ib_rd0_data = l0_set ? ib_rdata0[1] : ib_rdata0[0];
  assign ib_rd1_data = l0_set ? ib_rdata1[1] : ib_rdata1[0];

  // GAUSS BUFFER
  // Port 1 belongs to select_l12 in the cycles with gauss_phase 0 and to select_l0 in the others.
  assign gauss_en1 = gauss_phase ? l0_gauss_rd_en : l12_gauss_rd_en;
  assign gauss_addr1 = gauss_phase ? l0_gauss_rd_addr : l12_gauss_rd_addr;

  ffe_sram_256x32 u_gauss_buf (
    .clk    (clk),
    .en0    (gauss_wr_en),
    .we0    (gauss_wr_en),
    .addr0  (gauss_wr_addr),
    .wdata0 (gauss_wr_data),
    .rdata0 (),
    .en1    (gauss_en1),
    .addr1  (gauss_addr1),
    .rdata1 (gauss_rd_data)
  );

  // FUSED STORE
  ffe_sram_512x32 u_fused_l12 (
    .clk    (clk),
    .en0    (l12_fused_wr_en),
    .we0    (l12_fused_wr_en),
    .addr0  (l12_fused_wr_addr),
    .wdata0 (l12_fused_wr_data),
    .rdata0 (),
    .en1    (l12_fused_rd_en),
    .addr1  (l12_fused_rd_addr),
    .rdata1 (l12_fused_rd_data)
  );

  ffe_sram_256x32 u_fused_l0_0 (
    .clk    (clk),
    .en0    (bank_wr_en[0]),
    .we0    (bank_wr_en[0]),
    .addr0  (bank_wr_addr[7:0]),
    .wdata0 (bank_wr_data[31:0]),
    .rdata0 (),
    .en1    (bank_rd_en[0]),
    .addr1  (bank_rd_addr[7:0]),
    .rdata1 (bank_rd_data[31:0])
  );

  ffe_sram_256x32 u_fused_l0_1 (
    .clk    (clk),
    .en0    (bank_wr_en[1]),
    .we0    (bank_wr_en[1]),
    .addr0  (bank_wr_addr[15:8]),
    .wdata0 (bank_wr_data[63:32]),
    .rdata0 (),
    .en1    (bank_rd_en[1]),
    .addr1  (bank_rd_addr[15:8]),
    .rdata1 (bank_rd_data[63:32])
  );

  ffe_sram_256x32 u_fused_l0_2 (
    .clk    (clk),
    .en0    (bank_wr_en[2]),
    .we0    (bank_wr_en[2]),
    .addr0  (bank_wr_addr[23:16]),
    .wdata0 (bank_wr_data[95:64]),
    .rdata0 (),
    .en1    (bank_rd_en[2]),
    .addr1  (bank_rd_addr[23:16]),
    .rdata1 (bank_rd_data[95:64])
  );

  ffe_sram_256x32 u_fused_l0_3 (
    .clk    (clk),
    .en0    (bank_wr_en[3]),
    .we0    (bank_wr_en[3]),
    .addr0  (bank_wr_addr[31:24]),
    .wdata0 (bank_wr_data[127:96]),
    .rdata0 (),
    .en1    (bank_rd_en[3]),
    .addr1  (bank_rd_addr[31:24]),
    .rdata1 (bank_rd_data[127:96])
  );

  // SCAN
  // The chains are stitched after synthesis, so scan_in is left open here.
  assign scan_out = 8'd0;

endmodule
