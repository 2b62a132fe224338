// ---------------------------------------------------------------------------
// sequencer.sv  Levenberg-Marquardt step and PCG control
// ---------------------------------------------------------------------------

module sequencer #(
  parameter int SLOT_BITS = 2
) (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic [7:0]        lanes,

  // reset and link
  input  logic              tiles_released,
  output logic              clear_done,
  input  logic              router_idle,

  // decoder
  input  logic              solve_request,
  input  logic              cost_request,
  output logic              enter_accumulate,
  output logic              enter_wait_cost,
  output logic              drop_count_clear,
  input  logic [15:0]       drop_count,
  input  logic [7:0]        iteration_limit,

  // broadcast words
  output logic              word_valid,
  output logic [1:0]        word_kind,
  output logic [7:0]        word_index,
  output logic [31:0]       word_value,
  input  logic              word_taken,

  // reorder buffer and answers
  output logic [SLOT_BITS-1:0] drain_slot,
  input  logic              drain_ready,
  input  logic [191:0]      drain_data,
  output logic              drain_release,
  output logic              answer_clear,
  output logic [2:0]        answer_command,

  // scalar unit
  output logic              program_start,
  output logic [2:0]        program_select,
  input  logic              scalar_busy,
  input  logic              beta_ready,
  output logic              lambda_write,
  input  logic              answers_complete,
  input  logic [8:0]        fixed_sum,
  output logic [2:0]        read_select,
  input  logic [31:0]       read_value,
  output logic              lambda_select,
  input  logic [31:0]       lambda_value,
  input  logic              total_nan,
  input  logic              total_zero,
  input  logic              total_not_positive,
  input  logic              total_converged,
  input  logic              predicted_positive,
  input  logic              predicted_nan,
  input  logic              actual_positive,
  input  logic              actual_nan,
  input  logic              lambda_decrease,
  input  logic              lambda_increase,

  // output packets
  output logic              packet_valid,
  output logic [3:0]        packet_type,
  output logic [7:0]        packet_pose,
  output logic [15:0]       packet_step,
  output logic [191:0]      packet_words,
  input  logic              packet_done
);

  // Broadcast kinds, scalar indices and commands
  localparam logic [1:0] KIND_VECTOR  = 2'd0;
  localparam logic [1:0] KIND_SCALAR  = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_REQUEST = 2'd3;

  localparam logic [7:0] SCALAR_LAMBDA = 8'd0;
  localparam logic [7:0] SCALAR_DELTA  = 8'd1;
  localparam logic [7:0] SCALAR_ALPHA  = 8'd2;
  localparam logic [7:0] SCALAR_BETA   = 8'd3;

  localparam logic [2:0] COMMAND_CLEAR   = 3'd0;
  localparam logic [2:0] COMMAND_INVERT  = 3'd1;
  localparam logic [2:0] COMMAND_START   = 3'd2;
  localparam logic [2:0] COMMAND_PRODUCT = 3'd3;
  localparam logic [2:0] COMMAND_DOT_PQ  = 3'd4;
  localparam logic [2:0] COMMAND_UPDATE  = 3'd5;
  localparam logic [2:0] COMMAND_FINAL_X = 3'd6;
  localparam logic [2:0] COMMAND_DOT_XG  = 3'd7;

  localparam logic [31:0] REQUEST_NEXT_P = 32'd0;
  localparam logic [31:0] REQUEST_X      = 32'd1;

  // Scalar programs
  localparam logic [2:0] PROGRAM_SUM     = 3'd0;
  localparam logic [2:0] PROGRAM_START   = 3'd1;
  localparam logic [2:0] PROGRAM_ALPHA   = 3'd2;
  localparam logic [2:0] PROGRAM_UPDATE  = 3'd3;
  localparam logic [2:0] PROGRAM_PREDICT = 3'd4;
  localparam logic [2:0] PROGRAM_DECIDE  = 3'd5;

  // Values of the scalar unit's read port
  localparam logic [2:0] READ_TOTAL     = 3'd0;
  localparam logic [2:0] READ_RZ        = 3'd1;
  localparam logic [2:0] READ_ALPHA     = 3'd2;
  localparam logic [2:0] READ_BETA      = 3'd3;
  localparam logic [2:0] READ_PREDICTED = 3'd4;
  localparam logic [2:0] READ_ACTUAL    = 3'd5;
  localparam logic [2:0] READ_LAMBDA    = 3'd6;
  localparam logic [2:0] READ_DELTA     = 3'd7;

  // Output packets and termination causes
  localparam logic [3:0] PACKET_INCREMENT = 4'd1;
  localparam logic [3:0] PACKET_SOLVED    = 4'd2;
  localparam logic [3:0] PACKET_DECISION  = 4'd3;

  localparam logic [3:0] CAUSE_CONVERGED = 4'd0;
  localparam logic [3:0] CAUSE_ZERO      = 4'd1;
  localparam logic [3:0] CAUSE_LIMIT     = 4'd2;
  localparam logic [3:0] CAUSE_CURVATURE = 4'd3;
  localparam logic [3:0] CAUSE_NAN       = 4'd4;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef enum logic [5:0] {
    STATE_RESET_WAIT,
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_IDLE,
    STATE_ROUTER_WAIT,
    STATE_LAMBDA,
    STATE_DELTA,
    STATE_INVERT,
    STATE_INVERT_WAIT,
    STATE_START,
    STATE_START_SUM,
    STATE_START_SUM_WAIT,
    STATE_START_CHECK,
    STATE_BETA,
    STATE_PRODUCT,
    STATE_PRODUCT_LOOP,
    STATE_DOT_PQ,
    STATE_PQ_SUM,
    STATE_PQ_SUM_WAIT,
    STATE_PQ_CHECK,
    STATE_ALPHA_WAIT,
    STATE_ALPHA,
    STATE_UPDATE,
    STATE_RZ_SUM,
    STATE_RZ_SUM_WAIT,
    STATE_RZ_CHECK,
    STATE_FINAL_X,
    STATE_DOT_XG,
    STATE_XG_SUM,
    STATE_XG_SUM_WAIT,
    STATE_PREDICT_WAIT,
    STATE_X_LOOP,
    STATE_SOLVED,
    STATE_COST_WAIT,
    STATE_DECIDE_WAIT,
    STATE_DECISION
  } sequencer_state;

  sequencer_state state;

  // ---------------------------------------------------------------------------
  // Solve registers
  // ---------------------------------------------------------------------------

  logic [7:0]  iteration;
  logic [7:0]  iteration_next;
  logic [7:0]  limit;
  logic [3:0]  cause;
  logic [8:0]  fixed_poses;
  logic [31:0] final_rz;
  logic [15:0] step_number;
  logic        clear_for_decision;
  logic        decision_accept;
  logic        decision_nan;
  logic        decision_no_cost;
  logic [31:0] decision_lambda;
  logic [31:0] decision_decrease;
  logic [31:0] pcg_cycles;
  logic [31:0] product_cycles;
  logic        pcg_counting;
  logic        product_counting;

  always_comb begin
    iteration_next = iteration + 8'd1;
    limit = iteration_limit == 8'd0 ? 8'd1 : iteration_limit;
  end

  // ---------------------------------------------------------------------------
  // Pose loops
  // ---------------------------------------------------------------------------

  // Requests run ahead of the drain by at most the reorder slots.
  logic [8:0] request_pose;
  logic [8:0] drain_pose;
  logic [8:0] requests_ahead;
  logic       request_open;
  logic       drain_pending;

  always_comb begin
    requests_ahead = request_pose - drain_pose;
    request_open = !request_pose[8] && requests_ahead < 9'(1 << SLOT_BITS);
    drain_pending = !drain_pose[8] && drain_ready;
    drain_slot = drain_pose[SLOT_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Scalar reads
  // ---------------------------------------------------------------------------

  // The totals of START_CHECK and RZ_CHECK take the default
  always_comb begin
    case (state)
      STATE_LAMBDA      : read_select = READ_LAMBDA;
      STATE_DELTA       : read_select = READ_DELTA;
      STATE_BETA        : read_select = READ_BETA;
      STATE_PQ_CHECK    : read_select = READ_RZ;
      STATE_ALPHA       : read_select = READ_ALPHA;
      STATE_SOLVED      : read_select = READ_PREDICTED;
      STATE_DECIDE_WAIT : read_select = READ_ACTUAL;
      default           : read_select = READ_TOTAL;
    endcase
    lambda_select = state == STATE_DECIDE_WAIT;
  end

  // Outside DECIDE_WAIT the scalar unit's decrease and increase flags can be
  // left from an earlier decision or unknown, so the lambda port must give
  // lambda there.
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !lambda_select || state == STATE_DECIDE_WAIT);

  // ---------------------------------------------------------------------------
  // Broadcast word
  // ---------------------------------------------------------------------------

  always_comb begin
    word_valid = 1'b0;
    word_kind = KIND_COMMAND;
    word_index = 8'd0;
    word_value = 32'd0;
    case (state)
      STATE_CLEAR: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_CLEAR};
      end
      STATE_LAMBDA: begin
        word_valid = 1'b1;
        word_kind = KIND_SCALAR;
        word_index = SCALAR_LAMBDA;
        word_value = read_value;
      end
      STATE_DELTA: begin
        word_valid = 1'b1;
        word_kind = KIND_SCALAR;
        word_index = SCALAR_DELTA;
        word_value = read_value;
      end
      STATE_INVERT: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_INVERT};
      end
      STATE_START: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_START};
      end
      STATE_BETA: begin
        word_valid = beta_ready;
        word_kind = KIND_SCALAR;
        word_index = SCALAR_BETA;
        word_value = read_value;
      end
      STATE_PRODUCT: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_PRODUCT};
      end
      STATE_PRODUCT_LOOP: begin
        word_valid = drain_pending || request_open;
        word_kind = drain_pending ? KIND_VECTOR : KIND_REQUEST;
        word_index = drain_pending ? drain_pose[7:0] : request_pose[7:0];
        word_value = REQUEST_NEXT_P;
      end
      STATE_DOT_PQ: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_DOT_PQ};
      end
      STATE_ALPHA: begin
        word_valid = 1'b1;
        word_kind = KIND_SCALAR;
        word_index = SCALAR_ALPHA;
        word_value = read_value;
      end
      STATE_UPDATE: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_UPDATE};
      end
      STATE_FINAL_X: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_FINAL_X};
      end
      STATE_DOT_XG: begin
        word_valid = 1'b1;
        word_index = {5'd0, COMMAND_DOT_XG};
      end
      STATE_X_LOOP: begin
        word_valid = request_open;
        word_kind = KIND_REQUEST;
        word_index = request_pose[7:0];
        word_value = REQUEST_X;
      end
      default: begin
        word_valid = 1'b0;
      end
    endcase
  end

  // Commands whose eight answers are awaited
  logic awaited_launch;

  always_comb begin
    awaited_launch = word_taken && word_kind == KIND_COMMAND && word_index[2:0] != COMMAND_PRODUCT && word_index[2:0] != COMMAND_FINAL_X;
    answer_clear = awaited_launch;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      answer_command <= COMMAND_CLEAR;
    end else if (awaited_launch) begin
      answer_command <= word_index[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Scalar programs
  // ---------------------------------------------------------------------------

  always_comb begin
    program_start = 1'b0;
    program_select = PROGRAM_SUM;
    case (state)
      STATE_START_SUM, STATE_PQ_SUM, STATE_RZ_SUM, STATE_XG_SUM: begin
        program_start = !scalar_busy;
      end
      STATE_START_CHECK: begin
        program_start = !total_nan && !total_zero;
        program_select = PROGRAM_START;
      end
      STATE_PQ_CHECK: begin
        program_start = !total_nan && !total_not_positive;
        program_select = PROGRAM_ALPHA;
      end
      STATE_RZ_CHECK: begin
        program_start = !total_nan && !total_zero && !total_converged && iteration_next != limit;
        program_select = PROGRAM_UPDATE;
      end
      STATE_XG_SUM_WAIT: begin
        program_start = !scalar_busy;
        program_select = PROGRAM_PREDICT;
      end
      STATE_COST_WAIT: begin
        program_start = cost_request;
        program_select = PROGRAM_DECIDE;
      end
      default: begin
        program_start = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Output packets
  // ---------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] decision_word;
  logic        solved_nan;

  always_comb begin
    solved_nan = cause == CAUSE_NAN;
    status_word = {7'd0, fixed_poses, 4'd0, cause, iteration};
    decision_word = {drop_count, 13'd0, decision_no_cost, decision_nan, decision_accept};

    packet_valid = 1'b0;
    packet_type = PACKET_INCREMENT;
    packet_pose = 8'd0;
    packet_words = drain_data;
    case (state)
      STATE_X_LOOP: begin
        packet_valid = drain_pending;
        packet_pose = drain_pose[7:0];
      end
      STATE_SOLVED: begin
        packet_valid = 1'b1;
        packet_type = PACKET_SOLVED;
        packet_words = {{24'd0, lanes}, product_cycles, pcg_cycles, status_word,
                        solved_nan ? CANONICAL_NAN : final_rz,
                        solved_nan ? CANONICAL_NAN : read_value};
      end
      STATE_DECISION: begin
        packet_valid = 1'b1;
        packet_type = PACKET_DECISION;
        packet_words = {96'd0, decision_word, decision_decrease, decision_lambda};
      end
      default: begin
        packet_valid = 1'b0;
      end
    endcase
    packet_step = step_number;
  end

  // ---------------------------------------------------------------------------
  // Decoder controls
  // ---------------------------------------------------------------------------

  logic solved_done;
  logic decision_done;
  logic cost_needed;

  always_comb begin
    solved_done = state == STATE_SOLVED && packet_done;
    decision_done = state == STATE_DECISION && packet_done;
    cost_needed = !solved_nan && predicted_positive;
    enter_wait_cost = solved_done && cost_needed;
    enter_accumulate = decision_done && (decision_accept || decision_no_cost);
    drop_count_clear = decision_done;
    lambda_write = state == STATE_DECIDE_WAIT && !scalar_busy && (lambda_decrease || lambda_increase);
  end

  // ---------------------------------------------------------------------------
  // Pose loop control
  // ---------------------------------------------------------------------------

  logic loop_start;

  always_comb begin
    loop_start = (state == STATE_PRODUCT && word_taken) || (state == STATE_PREDICT_WAIT && !scalar_busy);
    drain_release = 1'b0;
    if (state == STATE_PRODUCT_LOOP) begin
      drain_release = word_taken && drain_pending;
    end else if (state == STATE_X_LOOP) begin
      drain_release = packet_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_pose <= 9'd0;
      drain_pose <= 9'd0;
    end else if (loop_start) begin
      request_pose <= 9'd0;
      drain_pose <= 9'd0;
    end else begin
      if (drain_release) begin
        drain_pose <= drain_pose + 9'd1;
      end
      if (state == STATE_PRODUCT_LOOP && word_taken && !drain_pending) begin
        request_pose <= request_pose + 9'd1;
      end
      if (state == STATE_X_LOOP && word_taken) begin
        request_pose <= request_pose + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle counters
  // ---------------------------------------------------------------------------

  logic product_launch;
  logic pcg_stop;

  always_comb begin
    product_launch = state == STATE_PRODUCT && word_taken;
    pcg_stop = (state == STATE_PQ_CHECK && (total_nan || total_not_positive)) || (state == STATE_RZ_CHECK && !program_start);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pcg_cycles <= 32'd0;
      product_cycles <= 32'd0;
      pcg_counting <= 1'b0;
      product_counting <= 1'b0;
    end else begin
      if (state == STATE_ROUTER_WAIT) begin
        pcg_cycles <= 32'd0;
        product_cycles <= 32'd0;
        pcg_counting <= 1'b0;
        product_counting <= 1'b0;
      end else begin
        if (product_launch && iteration == 8'd0) begin
          pcg_counting <= 1'b1;
        end else if (pcg_stop) begin
          pcg_counting <= 1'b0;
        end
        if (pcg_counting || (product_launch && iteration == 8'd0)) begin
          pcg_cycles <= pcg_cycles + 32'd1;
        end

        if (product_launch) begin
          product_counting <= 1'b1;
          product_cycles <= 32'd1;
        end else if ((state == STATE_PQ_SUM || state == STATE_PQ_SUM_WAIT) && answers_complete) begin
          product_counting <= 1'b0;
        end else if (product_counting) begin
          product_cycles <= product_cycles + 32'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_RESET_WAIT;
      clear_done <= 1'b0;
      clear_for_decision <= 1'b0;
      iteration <= 8'd0;
      cause <= CAUSE_CONVERGED;
      fixed_poses <= 9'd0;
      final_rz <= 32'd0;
      step_number <= 16'd0;
      decision_accept <= 1'b0;
      decision_nan <= 1'b0;
      decision_no_cost <= 1'b0;
      decision_lambda <= 32'd0;
      decision_decrease <= 32'd0;
    end else begin
      case (state)

        // reset and clear
        STATE_RESET_WAIT: begin
          clear_for_decision <= 1'b0;
          if (tiles_released) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (word_taken) begin
            state <= STATE_CLEAR_WAIT;
          end
        end
        STATE_CLEAR_WAIT: begin
          if (answers_complete) begin
            clear_done <= 1'b1;
            if (clear_for_decision) begin
              state <= STATE_DECISION;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_IDLE: begin
          if (solve_request) begin
            state <= STATE_ROUTER_WAIT;
          end
        end

        // damping, inversion and start
        STATE_ROUTER_WAIT: begin
          iteration <= 8'd0;
          cause <= CAUSE_CONVERGED;
          if (router_idle) begin
            state <= STATE_LAMBDA;
          end
        end
        STATE_LAMBDA: begin
          if (word_taken) begin
            state <= STATE_DELTA;
          end
        end
        STATE_DELTA: begin
          if (word_taken) begin
            state <= STATE_INVERT;
          end
        end
        STATE_INVERT: begin
          if (word_taken) begin
            state <= STATE_INVERT_WAIT;
          end
        end
        STATE_INVERT_WAIT: begin
          if (answers_complete) begin
            fixed_poses <= fixed_sum;
            state <= STATE_START;
          end
        end
        STATE_START: begin
          if (word_taken) begin
            state <= STATE_START_SUM;
          end
        end
        STATE_START_SUM: begin
          if (!scalar_busy) begin
            state <= STATE_START_SUM_WAIT;
          end
        end
        STATE_START_SUM_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_START_CHECK;
          end
        end
        STATE_START_CHECK: begin
          final_rz <= read_value;
          if (total_nan) begin
            cause <= CAUSE_NAN;
            state <= STATE_SOLVED;
          end else if (total_zero) begin
            cause <= CAUSE_ZERO;
            state <= STATE_DOT_XG;
          end else begin
            state <= STATE_PRODUCT;
          end
        end

        // product
        STATE_BETA: begin
          if (word_taken) begin
            state <= STATE_PRODUCT;
          end
        end
        STATE_PRODUCT: begin
          if (word_taken) begin
            state <= STATE_PRODUCT_LOOP;
          end
        end
        STATE_PRODUCT_LOOP: begin
          if (drain_pose[8]) begin
            state <= STATE_DOT_PQ;
          end
        end
        STATE_DOT_PQ: begin
          if (word_taken) begin
            state <= STATE_PQ_SUM;
          end
        end
        STATE_PQ_SUM: begin
          if (!scalar_busy) begin
            state <= STATE_PQ_SUM_WAIT;
          end
        end
        STATE_PQ_SUM_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_PQ_CHECK;
          end
        end
        STATE_PQ_CHECK: begin
          final_rz <= read_value;
          if (total_nan) begin
            cause <= CAUSE_NAN;
            state <= STATE_SOLVED;
          end else if (total_not_positive) begin
            cause <= CAUSE_CURVATURE;
            state <= STATE_DOT_XG;
          end else begin
            state <= STATE_ALPHA_WAIT;
          end
        end

        // residual update
        STATE_ALPHA_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_ALPHA;
          end
        end
        STATE_ALPHA: begin
          if (word_taken) begin
            state <= STATE_UPDATE;
          end
        end
        STATE_UPDATE: begin
          if (word_taken) begin
            state <= STATE_RZ_SUM;
          end
        end
        STATE_RZ_SUM: begin
          if (!scalar_busy) begin
            state <= STATE_RZ_SUM_WAIT;
          end
        end
        STATE_RZ_SUM_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_RZ_CHECK;
          end
        end
        STATE_RZ_CHECK: begin
          iteration <= iteration_next;
          final_rz <= read_value;
          if (total_nan) begin
            cause <= CAUSE_NAN;
            state <= STATE_SOLVED;
          end else if (total_zero) begin
            cause <= CAUSE_ZERO;
            state <= STATE_FINAL_X;
          end else if (total_converged) begin
            cause <= CAUSE_CONVERGED;
            state <= STATE_FINAL_X;
          end else if (iteration_next == limit) begin
            cause <= CAUSE_LIMIT;
            state <= STATE_FINAL_X;
          end else begin
            state <= STATE_BETA;
          end
        end

        // increments
        STATE_FINAL_X: begin
          if (word_taken) begin
            state <= STATE_DOT_XG;
          end
        end
        STATE_DOT_XG: begin
          if (word_taken) begin
            state <= STATE_XG_SUM;
          end
        end
        STATE_XG_SUM: begin
          if (!scalar_busy) begin
            state <= STATE_XG_SUM_WAIT;
          end
        end
        STATE_XG_SUM_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_PREDICT_WAIT;
          end
        end
        STATE_PREDICT_WAIT: begin
          if (!scalar_busy) begin
            state <= STATE_X_LOOP;
          end
        end
        STATE_X_LOOP: begin
          if (drain_pose[8]) begin
            state <= STATE_SOLVED;
          end
        end

        // decision
        STATE_SOLVED: begin
          if (packet_done) begin
            if (cost_needed) begin
              state <= STATE_COST_WAIT;
            end else begin
              decision_accept <= 1'b0;
              decision_nan <= solved_nan || predicted_nan;
              decision_no_cost <= 1'b1;
              decision_lambda <= lambda_value;
              decision_decrease <= 32'd0;
              clear_for_decision <= 1'b1;
              state <= STATE_CLEAR;
            end
          end
        end
        STATE_COST_WAIT: begin
          if (cost_request) begin
            state <= STATE_DECIDE_WAIT;
          end
        end
        STATE_DECIDE_WAIT: begin
          if (!scalar_busy) begin
            decision_accept <= actual_positive;
            decision_nan <= actual_nan;
            decision_no_cost <= 1'b0;
            decision_lambda <= lambda_value;
            decision_decrease <= read_value;
            if (actual_positive) begin
              clear_for_decision <= 1'b1;
              state <= STATE_CLEAR;
            end else begin
              state <= STATE_DECISION;
            end
          end
        end
        STATE_DECISION: begin
          if (packet_done) begin
            step_number <= step_number + 16'd1;
            clear_for_decision <= 1'b0;
            if (decision_accept || decision_no_cost) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_ROUTER_WAIT;
            end
          end
        end

        default: begin
          state <= STATE_RESET_WAIT;
        end
      endcase
    end
  end

endmodule
