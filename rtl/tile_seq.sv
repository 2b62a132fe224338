// ---------------------------------------------------------------------------
// tile_seq.sv  Tile phase control and column walk
// ---------------------------------------------------------------------------

// Broadcast words are taken in order from the FIFO head. A command waits
// until every unit is idle and then runs alone, except PRODUCT, which sets
// up the column walk and answers at once so that the walk can run on the
// VECTOR words that follow it.
module tile_seq (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            tile_id,

  // Broadcast FIFO head
  input  logic                  head_valid,
  input  logic [1:0]            head_kind,
  input  logic [7:0]            head_index,
  input  logic [191:0]          head_data,
  output logic                  pop,

  // Contributions
  output logic                  contrib_enable,
  input  logic                  contrib_idle,
  input  logic [31:0]           row_later,

  // Answers
  output logic                  push,
  output logic [1:0]            push_kind,
  output logic [7:0]            push_index,
  output logic [63:0]           push_data,
  input  logic [2:0]            result_free,

  // Scalars
  output logic [31:0]           lambda,
  output logic [31:0]           delta,
  output logic [31:0]           alpha,
  output logic [31:0]           beta,

  // Clearing
  output logic                  block_clear,
  output logic [7:0]            clear_address,

  // Block loader and inversion
  output logic                  loader_start,
  output logic                  loader_inverse,
  input  logic                  loader_busy,
  output logic                  invert_begin,
  output logic                  invert_lanes,
  output logic                  invert_lanes_next,
  input  logic                  invert_busy,
  input  logic [5:0]            fixed_count,

  // Element-wise jobs
  output logic                  job_start,
  output logic [2:0]            job_kind,
  output logic [4:0]            job_pose,
  output logic                  job_all,
  input  logic                  update_busy,

  // Dot products
  output logic                  dot_clear,
  output logic [1:0]            dot_mode,
  output logic                  dot_copy,
  output logic                  dot_push,
  output logic [4:0]            dot_pose,
  input  logic                  dot_busy,
  input  logic                  dot_hold,
  input  logic [31:0]           dot_sum,

  // Block product
  output logic                  desc_valid,
  output logic                  desc_buffer,
  output logic [6:0]            desc_slot,
  output logic                  desc_half,
  output logic [4:0]            desc_pose,
  output logic                  desc_z,
  output logic                  desc_complete,
  output logic                  desc_new_vector,
  output logic                  desc_engine,
  output logic                  desc_peek,
  input  logic                  desc_accept,
  input  logic                  engine_free,
  output logic                  product_start,
  input  logic                  block_busy,
  input  logic                  done_valid,
  input  logic [4:0]            done_pose,
  input  logic                  done_complete,
  input  logic                  done_z,
  output logic [2:0]            stage_write,
  output logic [2:0][63:0]      stage_write_data,
  output logic                  stage_set,
  input  logic [1:0]            stage_space,

  // Pose banks: clearing and index reads
  output logic [4:0]            clear_request,
  output logic [4:0][7:0]       clear_bank_address,
  output logic [4:0]            index_request,
  output logic [4:0][7:0]       index_address,
  input  logic [4:0]            index_grant,
  input  logic [4:0][63:0]      pose_read_data
);

  localparam logic [1:0] KIND_VECTOR = 2'd0;
  localparam logic [1:0] KIND_SCALAR = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_REQUEST = 2'd3;

  localparam logic [2:0] CLEAR = 3'd0;
  localparam logic [2:0] INVERT = 3'd1;
  localparam logic [2:0] START = 3'd2;
  localparam logic [2:0] PRODUCT = 3'd3;
  localparam logic [2:0] DOT_PQ = 3'd4;
  localparam logic [2:0] UPDATE = 3'd5;
  localparam logic [2:0] FINAL_X = 3'd6;
  localparam logic [2:0] DOT_XG = 3'd7;

  localparam logic [2:0] NEXT_P = 3'd0;
  localparam logic [2:0] FIRST_P = 3'd1;
  localparam logic [2:0] READ_X = 3'd2;
  localparam logic [2:0] UPDATE_R = 3'd3;
  localparam logic [2:0] START_R = 3'd4;
  localparam logic [2:0] ADVANCE_X = 3'd5;
  localparam logic [2:0] ADVANCE_P = 3'd6;

  // Blocks of the last columns stay on the lanes, so that the engine does not
  // lengthen the end of the product
  localparam logic [7:0] LAST_OFFLOAD = 8'd240;

  localparam logic [1:0] MODE_PQ = 2'd0;
  localparam logic [1:0] MODE_RZ = 2'd1;
  localparam logic [1:0] MODE_XG = 2'd2;

  typedef enum logic [2:0] {
    RESET_CLEAR,
    IDLE,
    CLEARING,
    INVERTING,
    PRECONDITION,
    WAITING,
    SUMMING,
    ANSWER
  } state_t;

  state_t      state;
  logic [2:0]  command;
  logic [31:0] answer;
  logic [31:0] advanced;
  logic        ahead_pending;
  logic [4:0]  ahead_pose;
  logic        ahead_start;
  logic [8:0]  clear_count;
  logic [5:0]  pose_count;
  logic        quiet;

  // ---------------------------------------------------------------------------
  // Column walk state
  // ---------------------------------------------------------------------------

  logic        walk_active;
  logic [8:0]  column;
  logic        emitting;
  logic [7:0]  emit_column;
  logic        diag_pending;
  logic        first_block;

  logic [63:0] index_word [2];
  logic        index_head;
  logic [1:0]  index_count;
  logic [4:0]  fetch_word;
  logic [2:1]  fetch_shift;
  logic [6:0]  entry;
  logic        entry_ready;
  logic [15:0] entry_bits;
  logic        entry_valid;
  logic [7:0]  entry_column;
  logic [4:0]  entry_row;
  logic        entry_last;
  logic        entry_take;
  logic        fetch_go;
  logic        row_near;
  logic        next_in_column;
  logic        view_whole;

  always_comb begin
    entry_ready = entry == 7'd112 || index_count != 2'd0;
    entry_bits = (entry == 7'd112) ? 16'd0 : index_word[index_head][16 * entry[1:0] +: 16];
    entry_valid = entry_bits[15];
    entry_column = entry_bits[7:0];
    entry_row = entry_bits[12:8];
    entry_last = entry_bits[13];

    // Of the eight entries in view, the next five must not hold the row of a
    // block handed to the engine
    row_near = 1'b0;
    next_in_column = 1'b0;
    for (int n = 0; n < 8; n++) begin
      logic [15:0] seen;
      logic        ahead;
      seen = index_word[index_head ^ (n >= 4)][16 * (n % 4) +: 16];
      ahead = seen[15] && (n < 4 || index_count == 2'd2);
      if (ahead && n > int'(entry[1:0]) && n <= int'(entry[1:0]) + 5 && seen[12:8] == entry_row) begin
        row_near = 1'b1;
      end
      if (ahead && n == int'(entry[1:0]) + 1 && seen[7:0] == emit_column) begin
        next_in_column = 1'b1;
      end
    end
    view_whole = index_count == 2'd2 || (fetch_word == 5'd28 && fetch_shift == '0);

    fetch_go = walk_active && fetch_word != 5'd28
            && {1'b0, index_count} + {2'd0, fetch_shift[1]} + {2'd0, fetch_shift[2]} < 3'd2;
    index_request = '0;
    index_address = '0;
    index_request[4] = fetch_go;
    index_address[4] = 8'(8'd224 + fetch_word);
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  logic own_pose;
  logic start_command;
  logic vector_used;
  logic desc_free;
  logic pose_loop;
  logic walk_done;

  always_comb begin
    quiet = contrib_idle && !update_busy && !ahead_pending && !dot_busy && !block_busy && !desc_valid
         && !loader_busy && !invert_busy;
    own_pose = head_index[2:0] == tile_id;
    vector_used = own_pose || (entry_valid && entry_column == head_index);
    desc_free = !desc_valid || desc_accept;
    walk_done = column == 9'd256 && !emitting;
    contrib_enable = state == IDLE && !walk_active && !update_busy;
  end

  always_comb begin
    pop = 1'b0;
    job_start = 1'b0;
    job_kind = NEXT_P;
    job_pose = head_index[7:3];
    job_all = 1'b0;
    stage_write = '0;
    stage_write_data = {head_data[191:128], head_data[127:64], head_data[63:0]};
    stage_set = 1'b0;
    if (state == IDLE && head_valid) begin
      case (head_kind)
        KIND_SCALAR: begin
          pop = !update_busy && !ahead_pending;
        end
        KIND_REQUEST: begin
          if (!own_pose) begin
            pop = 1'b1;
          end else if (!update_busy && result_free >= 3'd3) begin
            pop = 1'b1;
            job_start = 1'b1;
            job_kind = head_data[0] ? READ_X : (advanced[head_index[7:3]] ? FIRST_P : NEXT_P);
          end
        end
        KIND_VECTOR: begin
          if (!walk_active) begin
            pop = 1'b1;
          end else if (!emitting && entry_ready) begin
            if (!vector_used) begin
              pop = 1'b1;
            end else if (stage_space != 2'd0) begin
              pop = 1'b1;
              stage_write = '1;
              stage_set = 1'b1;
            end
          end
        end
        default: begin
          if (quiet && (head_index[2:0] != DOT_PQ || (walk_active && walk_done))) begin
            pop = 1'b1;
          end
        end
      endcase
    end

    // Command jobs
    if (state == IDLE && head_valid && head_kind == KIND_COMMAND && pop) begin
      case (head_index[2:0])
        START: begin
          job_start = 1'b1;
          job_kind = START_R;
          job_pose = '0;
          job_all = 1'b1;
        end
        UPDATE: begin
          job_start = 1'b1;
          job_kind = UPDATE_R;
          job_pose = '0;
          job_all = 1'b1;
        end
        FINAL_X: begin
          job_start = 1'b1;
          job_kind = ADVANCE_X;
          job_pose = '0;
          job_all = 1'b1;
        end
        default: begin
        end
      endcase
    end

    // Next p of the following pose, formed while the product runs
    ahead_start = ahead_pending && !job_start && !update_busy && !advanced[ahead_pose];
    if (ahead_start) begin
      job_start = 1'b1;
      job_kind = ADVANCE_P;
      job_pose = ahead_pose;
    end
  end

  // A pose's p is advanced once between UPDATE and the next UPDATE, either
  // when it is requested or ahead of its request. START marks every pose
  // as advanced, so p = z is returned unchanged in the first product.
  logic request_next_p;

  always_comb begin
    start_command = state == IDLE && head_valid && head_kind == KIND_COMMAND && pop;
    request_next_p = state == IDLE && head_valid && head_kind == KIND_REQUEST && own_pose && pop
                  && !head_data[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= '0;
      ahead_pending <= 1'b0;
      ahead_pose <= '0;
    end else if (start_command && (head_index[2:0] == START || head_index[2:0] == UPDATE)) begin
      advanced <= {32{head_index[2:0] == START}};
      ahead_pending <= 1'b0;
    end else begin
      if (request_next_p) begin
        advanced[head_index[7:3]] <= 1'b1;
        ahead_pending <= head_index[7:3] != 5'd31;
        ahead_pose <= head_index[7:3] + 5'd1;
      end else if (ahead_start || (ahead_pending && advanced[ahead_pose])) begin
        ahead_pending <= 1'b0;
      end
      if (ahead_start) begin
        advanced[ahead_pose] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptors
  // ---------------------------------------------------------------------------

  logic       load_desc;
  logic       offload;
  logic       desc_next_buffer;
  logic [6:0] desc_next_slot;
  logic [4:0] desc_next_pose;
  logic       desc_next_z;
  logic       desc_next_complete;

  always_comb begin
    load_desc = 1'b0;
    entry_take = 1'b0;
    desc_next_buffer = 1'b1;
    desc_next_slot = entry;
    desc_next_pose = emit_column[7:3];
    desc_next_z = 1'b0;
    desc_next_complete = !row_later[emit_column[7:3]];
    offload = 1'b0;
    pose_loop = state == PRECONDITION && pose_count != 6'd32;
    if (pose_loop) begin
      load_desc = desc_free;
      desc_next_pose = pose_count[4:0];
      desc_next_z = 1'b1;
      desc_next_complete = 1'b1;
    end else if (emitting && desc_free) begin
      if (diag_pending) begin
        load_desc = 1'b1;
      end else if (entry_ready && entry_valid && entry_column == emit_column) begin
        load_desc = 1'b1;
        entry_take = 1'b1;
        desc_next_buffer = 1'b0;
        desc_next_pose = entry_row;
        desc_next_complete = entry_last && emit_column > {entry_row, tile_id};
        offload = first_block && engine_free && !(desc_valid && desc_engine) && !desc_next_complete
               && view_whole && !row_near && desc_pose != entry_row && emit_column < LAST_OFFLOAD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else if (load_desc) begin
      desc_valid <= 1'b1;
    end else if (desc_accept) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_desc) begin
      desc_buffer <= desc_next_buffer;
      desc_slot <= desc_next_slot;
      desc_half <= desc_next_pose[0];
      desc_pose <= desc_next_pose;
      desc_z <= desc_next_z;
      desc_complete <= desc_next_complete;
      desc_new_vector <= pose_loop || first_block;
      desc_engine <= offload;
      desc_peek <= offload && next_in_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk and index window
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      emitting <= 1'b0;
      column <= '0;
      entry <= '0;
      index_count <= '0;
      index_head <= 1'b0;
      fetch_word <= '0;
      fetch_shift <= '0;
    end else begin
      if (product_start) begin
        walk_active <= 1'b1;
        emitting <= 1'b0;
        column <= '0;
        entry <= '0;
        index_count <= '0;
        index_head <= 1'b0;
        fetch_word <= '0;
        fetch_shift <= '0;
      end else begin
        fetch_shift <= {fetch_shift[1], fetch_go && index_grant[4]};
        if (fetch_go && index_grant[4]) begin
          fetch_word <= fetch_word + 5'd1;
        end
        index_count <= index_count + {1'b0, fetch_shift[2]}
                     - {1'b0, entry_take && entry[1:0] == 2'd3};
        if (entry_take) begin
          entry <= entry + 7'd1;
          if (entry[1:0] == 2'd3) begin
            index_head <= !index_head;
          end
        end

        if (pop && head_kind == KIND_VECTOR && walk_active) begin
          column <= column + 9'd1;
        end
        if (stage_set) begin
          emitting <= 1'b1;
          emit_column <= head_index;
          diag_pending <= own_pose;
          first_block <= 1'b1;
        end else if (load_desc && !pose_loop) begin
          if (diag_pending) begin
            diag_pending <= 1'b0;
          end
          first_block <= offload && next_in_column;
        end else if (emitting && !diag_pending && entry_ready
                     && !(entry_valid && entry_column == emit_column)) begin
          emitting <= 1'b0;
        end
        if (state == IDLE && pop && head_kind == KIND_COMMAND && head_index[2:0] == DOT_PQ) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_shift[2]) begin
      index_word[index_head ^ (index_count == 2'd1)] <= pose_read_data[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  always_comb begin
    product_start = start_command && head_index[2:0] == PRODUCT;
    loader_start = start_command && (head_index[2:0] == INVERT || head_index[2:0] == PRODUCT
                                     || head_index[2:0] == START || head_index[2:0] == UPDATE);
    loader_inverse = head_index[2:0] == START || head_index[2:0] == UPDATE;
    invert_begin = start_command && head_index[2:0] == INVERT;
    dot_clear = start_command;

    dot_push = 1'b0;
    dot_pose = done_pose;
    if (done_valid && (done_z || done_complete)) begin
      dot_push = 1'b1;
    end else if (state == SUMMING && pose_count != 6'd32 && !dot_hold) begin
      dot_push = 1'b1;
      dot_pose = pose_count[4:0];
    end

    block_clear = state == CLEARING || state == RESET_CLEAR;
    clear_address = clear_count[7:0];
    clear_request = '1;
    if (state != CLEARING && state != RESET_CLEAR) begin
      clear_request = '0;
    end
    if (state == CLEARING && clear_count[7:0] >= 8'd224 && clear_count[7:0] < 8'd252) begin
      clear_request[4] = 1'b0;
    end
    for (int b = 0; b < 5; b++) begin
      clear_bank_address[b] = clear_count[7:0];
    end

    push = state == ANSWER && result_free != 3'd0;
    push_kind = 2'd3;
    push_index = {5'd0, command};
    push_data = {32'd0, answer};
  end

  // Lane owner, registered with the state
  always_comb begin
    invert_lanes_next = (start_command && head_index[2:0] == INVERT)
                     || (state == INVERTING && (invert_busy || loader_busy));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invert_lanes <= 1'b0;
    end else begin
      invert_lanes <= invert_lanes_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RESET_CLEAR;
      clear_count <= '0;
      lambda <= '0;
      delta <= '0;
      alpha <= '0;
      beta <= '0;
      dot_mode <= MODE_PQ;
      dot_copy <= 1'b0;
    end else begin
      // Scalars
      if (state == IDLE && pop && head_kind == KIND_SCALAR) begin
        case (head_index[1:0])
          2'd0: lambda <= head_data[31:0];
          2'd1: delta <= head_data[31:0];
          2'd2: alpha <= head_data[31:0];
          default: beta <= head_data[31:0];
        endcase
      end

      case (state)
        RESET_CLEAR, CLEARING: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'd255) begin
            state <= (state == RESET_CLEAR) ? IDLE : ANSWER;
            answer <= '0;
          end
        end

        IDLE: begin
          if (start_command) begin
            command <= head_index[2:0];
            answer <= '0;
            pose_count <= '0;
            case (head_index[2:0])
              CLEAR: begin
                state <= CLEARING;
                clear_count <= '0;
              end
              INVERT: state <= INVERTING;
              START: begin
                state <= PRECONDITION;
                dot_mode <= MODE_RZ;
                dot_copy <= 1'b1;
              end
              UPDATE: begin
                state <= PRECONDITION;
                dot_mode <= MODE_RZ;
                dot_copy <= 1'b0;
              end
              PRODUCT: begin
                state <= ANSWER;
                dot_mode <= MODE_PQ;
                dot_copy <= 1'b0;
              end
              DOT_PQ: begin
                state <= ANSWER;
                answer <= dot_sum;
              end
              FINAL_X: state <= WAITING;
              default: begin
                state <= SUMMING;
                dot_mode <= MODE_XG;
                dot_copy <= 1'b0;
              end
            endcase
          end
        end

        INVERTING: begin
          if (!invert_busy && !loader_busy) begin
            state <= ANSWER;
            answer <= {26'd0, fixed_count};
          end
        end

        PRECONDITION: begin
          if (load_desc) begin
            pose_count <= pose_count + 6'd1;
          end
          if (pose_count == 6'd32 && !desc_valid && !block_busy && !update_busy && !dot_busy
              && !loader_busy) begin
            state <= ANSWER;
            answer <= dot_sum;
          end
        end

        SUMMING: begin
          if (dot_push) begin
            pose_count <= pose_count + 6'd1;
          end
          if (pose_count == 6'd32 && !dot_busy) begin
            state <= ANSWER;
            answer <= dot_sum;
          end
        end

        WAITING: begin
          if (!update_busy) begin
            state <= ANSWER;
          end
        end

        default: begin
          if (push) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
