// Sums G3 over a stack and divides the sums into the rounded mean.
module ffe_residual (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         res_add,
  input  logic         res_set,
  input  logic         res_first,
  input  logic         res_last,
  input  logic [4:0]   res_count,
  input  logic [191:0] g3_bank0,
  input  logic [191:0] g3_bank1,
  output logic         res_ready,
  output logic         mean_valid,
  output logic [191:0] mean_data,
  input  logic         mean_take
);

  localparam int PIXELS = 16;
  localparam int SUM_BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    ADD,
    ROUND,
    DIVIDE,
    HOLD
  } state_t;

  // CONTROL
  state_t     state;
  logic [3:0] step;
  logic [4:0] divisor;
  logic       add_set;
  logic       add_first;
  logic       add_last;
  logic       add_accept;
  logic       mean_load;
  logic       gate_enable;
  logic       gated_clk;

  // DATAPATH
  logic [SUM_BITS-1:0] sum [PIXELS];
  logic [3:0]          remainder [PIXELS];
  logic [191:0]        g3_selected;

  assign add_accept = res_add & res_ready;
  assign mean_load = (state == HOLD) & (~mean_valid | mean_take);
  // The G3 bank is read in the cycle after the accept, from the request
  // registers. The pyramid writes that set again only two frames later.
  assign g3_selected = add_set ? g3_bank1 : g3_bank0;

  // STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
      divisor <= 5'd1;
      add_set <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          res_ready <= 1'b1;
          if (add_accept) begin
            state <= ADD;
            add_set <= res_set;
            add_first <= res_first;
            add_last <= res_last;
            res_ready <= 1'b0;
          end
          if (add_accept & res_last) begin
            divisor <= res_count;
          end
        end
        ADD: begin
          if (add_last) begin
            state <= ROUND;
          end else begin
            state <= IDLE;
            res_ready <= 1'b1;
          end
        end
        ROUND: begin
          state <= DIVIDE;
          step <= 4'd0;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (mean_load) begin
            state <= IDLE;
            res_ready <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COUNT CHECK
  always_ff @(posedge clk) begin
    if (add_accept & res_last) begin
      assert (res_count >= 5'd1 && res_count <= 5'd16);
    end
  end

  // MEAN HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
    end else if (mean_load) begin
      mean_valid <= 1'b1;
    end else if (mean_take) begin
      mean_valid <= 1'b0;
    end
  end

  // CLOCK GATE
  assign gate_enable = add_accept | (state != IDLE);

  ffe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SUMS, ROUNDING AND RESTORING DIVISION
  // The dividend is shifted out of the top of each sum while the quotient bits
  // enter at the bottom, so after 16 steps the sum register holds the quotient.
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    logic [SUM_BITS-1:0] base;
    logic [SUM_BITS-1:0] operand;
    logic [4:0]          trial;
    logic                fits;
    logic [3:0]          difference;

    assign base = add_first & (state == ADD) ? '0 : sum[p];
    assign operand = (state == ROUND) ? SUM_BITS'(divisor[4:1]) : SUM_BITS'(g3_selected[12*p +: 12]);
    assign trial = {remainder[p], sum[p][SUM_BITS-1]};
    assign fits = trial >= divisor;
    assign difference = 4'(trial - divisor);

    always_ff @(posedge gated_clk) begin
      case (state)
        ADD: begin
          sum[p] <= base + operand;
        end
        ROUND: begin
          sum[p] <= base + operand;
          remainder[p] <= 4'd0;
        end
        DIVIDE: begin
          sum[p] <= {sum[p][SUM_BITS-2:0], fits};
          remainder[p] <= fits ? difference : trial[3:0];
        end
        HOLD: begin
          if (mean_load) begin
            mean_data[12*p +: 12] <= sum[p][11:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
