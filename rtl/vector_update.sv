// ---------------------------------------------------------------------------
// vector_update.sv  Element-wise vector updates and vector answers
// ---------------------------------------------------------------------------

// A job walks one pose (a request) or poses from job_pose to 31 (a
// command) two elements at a time. A read stage fetches the words of one
// step into the operand registers and an issue stage sends their
// operations to the vector unit. The job's writes are never refused,
// because no agent of higher priority writes banks 0 to 3 while it runs.
module vector_update (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            tile_id,

  input  logic                  job_start,
  input  logic [2:0]            job_kind,
  input  logic [4:0]            job_pose,
  input  logic                  job_all,
  input  logic [31:0]           alpha,
  input  logic [31:0]           beta,
  output logic                  busy,
  output logic [4:0]            busy_pose,

  // Staged vectors of the block product
  input  logic [1:0]            stage_space,
  output logic [2:0]            stage_write,
  output logic [2:0][63:0]      stage_write_data,
  output logic                  stage_set,

  // Answers
  output logic                  push,
  output logic [1:0]            push_kind,
  output logic [7:0]            push_index,
  output logic [63:0]           push_data,

  // Pose banks
  output logic [4:0]            pose_request,
  output logic [4:0]            pose_write,
  output logic [4:0][7:0]       pose_address,
  output logic [4:0][63:0]      pose_write_data,
  input  logic [4:0]            pose_grant,
  input  logic [4:0][63:0]      pose_read_data,

  // Vector unit
  output logic                  vector_request,
  output logic [31:0]           vector_a,
  output logic [31:0]           vector_b,
  output logic [31:0]           vector_c,
  output logic [9:0]            vector_tag,
  input  logic                  vector_grant,
  input  logic                  vector_result_valid,
  input  logic [9:0]            vector_result_tag,
  input  logic [31:0]           vector_result
);

  localparam logic [2:0] NEXT_P = 3'd0;
  localparam logic [2:0] FIRST_P = 3'd1;
  localparam logic [2:0] READ_X = 3'd2;
  localparam logic [2:0] UPDATE_R = 3'd3;
  localparam logic [2:0] START_R = 3'd4;
  localparam logic [2:0] ADVANCE_X = 3'd5;
  localparam logic [2:0] ADVANCE_P = 3'd6;

  localparam logic [31:0] SIGN = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------

  logic       reading;
  logic [2:0] kind;
  logic       all;
  logic [4:0] read_pose;
  logic [1:0] read_word;
  logic [2:0] op_count;
  logic [1:0] claimed;
  logic       forming;
  logic       emitting;

  always_comb begin
    forming = kind == NEXT_P || kind == ADVANCE_P;
    emitting = kind == FIRST_P || kind == READ_X;
    case (kind)
      NEXT_P, ADVANCE_P: op_count = 3'd4;
      UPDATE_R, ADVANCE_X: op_count = 3'd2;
      default: op_count = 3'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Read banks and addresses
  // ---------------------------------------------------------------------------

  logic [2:0] a_bank;
  logic [7:0] a_address;
  logic [2:0] b_bank;
  logic [7:0] b_address;
  logic       b_used;
  logic       c_used;

  always_comb begin
    b_bank = 3'd4;
    b_address = 8'(8'd96 + 8'd32 * read_word + read_pose);
    b_used = forming || kind == UPDATE_R;
    c_used = forming || kind == ADVANCE_X;
    case (kind)
      UPDATE_R: begin
        a_bank = 3'd4;
        a_address = 8'(8'd32 * read_word + read_pose);
        b_bank = 3'd3;
        b_address = 8'(8'd32 * read_word + read_pose);
      end
      START_R: begin
        a_bank = (read_word == 2'd2) ? 3'd4 : 3'd3;
        a_address = (read_word == 2'd2) ? 8'(8'd192 + read_pose) : 8'(8'd192 + 8'd32 * read_word + read_pose);
      end
      READ_X: begin
        a_bank = 3'(read_word);
        a_address = 8'(8'd224 + read_pose);
      end
      default: begin
        a_bank = 3'd3;
        a_address = 8'(8'd96 + 8'd32 * read_word + read_pose);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic        holding;
  logic [4:0]  issue_pose;
  logic [1:0]  issue_word;
  logic [1:0]  op;
  logic [1:0]  step;
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] operand_c;
  logic        emit;
  logic        issue_done;
  logic [2:0]  outstanding;

  // Next p issues its p operations ahead of its x operations, so the
  // answer leaves as early as possible.
  always_comb begin
    step = forming ? op ^ 2'd2 : op;
    emit = holding && op_count == 3'd0;
    vector_request = holding && op_count != 3'd0;
    issue_done = emit || (vector_request && vector_grant && 3'(op) == op_count - 3'd1);

    vector_tag = {1'b0, issue_pose, issue_word, step};
    vector_a = step[1] ? beta : alpha;
    if (kind == UPDATE_R) begin
      vector_a = alpha ^ SIGN;
    end
    vector_b = step[0] ? operand_a[63:32] : operand_a[31:0];
    if (kind == UPDATE_R || step[1]) begin
      vector_c = step[0] ? operand_b[63:32] : operand_b[31:0];
    end else begin
      vector_c = step[0] ? operand_c[63:32] : operand_c[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Results and writes
  // ---------------------------------------------------------------------------

  logic [31:0] hold;
  logic [1:0]  result_op;
  logic [1:0]  result_word;
  logic [4:0]  result_pose;

  logic [4:0]       write_bank;
  logic [4:0][7:0]  write_address;
  logic [4:0][63:0] write_data;

  always_comb begin
    result_op = vector_result_tag[1:0];
    result_word = vector_result_tag[3:2];
    result_pose = vector_result_tag[8:4];

    write_bank = '0;
    write_address = '0;
    write_data = '0;
    stage_write = '0;
    stage_write_data = '0;
    stage_set = 1'b0;
    push = 1'b0;
    push_kind = '0;
    push_index = '0;
    push_data = '0;

    // Updated x or r
    if (vector_result_valid && result_op == 2'd1) begin
      if (kind == UPDATE_R) begin
        write_bank[3] = 1'b1;
        write_address[3] = 8'(8'd32 * result_word + result_pose);
        write_data[3] = {vector_result, hold};
        stage_write[result_word] = 1'b1;
        stage_write_data[result_word] = {vector_result, hold};
        stage_set = result_word == 2'd2;
      end else begin
        write_bank[result_word] = 1'b1;
        write_address[result_word] = 8'(8'd224 + result_pose);
        write_data[result_word] = {vector_result, hold};
      end
    end

    // Next p, answered unless it is formed ahead of its request
    if (vector_result_valid && result_op == 2'd3) begin
      write_bank[3] = 1'b1;
      write_address[3] = 8'(8'd96 + 8'd32 * result_word + result_pose);
      write_data[3] = {vector_result, hold};
      push = kind == NEXT_P;
      push_kind = result_word;
      push_index = {result_pose, tile_id};
      push_data = {vector_result, hold};
    end

    // Copies and answers straight from the read
    if (emit) begin
      if (kind == START_R) begin
        write_bank[3] = 1'b1;
        write_address[3] = 8'(8'd32 * issue_word + issue_pose);
        write_data[3] = operand_a;
        write_bank[issue_word] = 1'b1;
        write_address[issue_word] = 8'(8'd224 + issue_pose);
        write_data[issue_word] = '0;
        stage_write[issue_word] = 1'b1;
        stage_write_data[issue_word] = operand_a;
        stage_set = issue_word == 2'd2;
      end else begin
        push = 1'b1;
        push_kind = issue_word;
        push_index = {issue_pose, tile_id};
        push_data = operand_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_result_valid && (result_op == 2'd0 || result_op == 2'd2)) begin
      hold <= vector_result;
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // A read lands when the issue stage has let go of its operands. Answers
  // that leave straight from the read have their reads back to back, because
  // each lands in the cycle in which the one before it is emitted. Other jobs
  // keep one read in flight. Operations of an UPDATE are never refused the
  // vector unit, so its next read may go while the last operation issues.
  // Next p reads ahead in the same way, but the loader can take the vector
  // unit from it, so a read that lands on busy operands is dropped and
  // repeated.
  logic [4:0] read_banks;
  logic       read_ready;
  logic       read_ahead;
  logic       read_go;
  logic [2:1] in_flight;
  logic       land;
  logic       miss;
  logic       stages;

  always_comb begin
    stages = kind == UPDATE_R || kind == START_R;
    read_banks = '0;
    read_banks[a_bank] = 1'b1;
    if (b_used) begin
      read_banks[b_bank] = 1'b1;
    end
    if (c_used) begin
      read_banks[read_word] = 1'b1;
    end
    read_ahead = vector_grant && ((kind == UPDATE_R && 3'(op) + 3'd2 >= op_count)
                                  || (forming && 3'(op) + 3'd3 >= op_count));
    land = in_flight[2] && (!holding || issue_done);
    miss = in_flight[2] && !land;
    read_ready = reading && (in_flight == 2'b00 || emitting)
              && (!holding || emit || read_ahead)
              && !(|(read_banks & write_bank))
              && !(stages && read_word == 2'd0 && {1'b0, claimed} >= {1'b0, stage_space});

    pose_request = write_bank;
    pose_write = write_bank;
    pose_address = write_address;
    pose_write_data = write_data;
    if (read_ready) begin
      pose_request = write_bank | read_banks;
      pose_address[a_bank] = a_address;
      if (b_used) begin
        pose_address[b_bank] = b_address;
      end
      if (c_used) begin
        pose_address[read_word] = 8'(8'd224 + read_pose);
      end
    end

    busy = reading || holding || in_flight != 2'b00 || outstanding != 3'd0;
    busy_pose = read_pose;
  end

  always_comb begin
    read_go = read_ready && ((pose_grant & read_banks) == read_banks);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [1:0] flight_word [1:2];
  logic [4:0] flight_pose [1:2];
  logic [2:0] flight_a [1:2];
  logic [2:0] flight_b [1:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      holding <= 1'b0;
      in_flight <= '0;
      outstanding <= '0;
      claimed <= '0;
    end else begin
      outstanding <= outstanding + {2'd0, vector_request && vector_grant} - {2'd0, vector_result_valid};
      claimed <= claimed + {1'b0, read_go && stages && read_word == 2'd0} - {1'b0, stage_set};
      in_flight <= {in_flight[1], read_go};

      if (job_start) begin
        reading <= 1'b1;
        kind <= job_kind;
        all <= job_all;
        read_pose <= job_pose;
        read_word <= '0;
      end else if (miss) begin
        reading <= 1'b1;
        read_pose <= flight_pose[2];
        read_word <= flight_word[2];
      end else if (read_go) begin
        if (read_word == 2'd2 && (!all || read_pose == 5'd31)) begin
          reading <= 1'b0;
        end else if (read_word == 2'd2) begin
          read_word <= '0;
          read_pose <= read_pose + 5'd1;
        end else begin
          read_word <= read_word + 2'd1;
        end
      end

      if (land) begin
        holding <= 1'b1;
        op <= '0;
      end else if (issue_done) begin
        holding <= 1'b0;
      end else if (vector_request && vector_grant) begin
        op <= op + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_word[1] <= read_word;
    flight_pose[1] <= read_pose;
    flight_a[1] <= a_bank;
    flight_b[1] <= b_bank;
    flight_word[2] <= flight_word[1];
    flight_pose[2] <= flight_pose[1];
    flight_a[2] <= flight_a[1];
    flight_b[2] <= flight_b[1];
    if (land) begin
      issue_word <= flight_word[2];
      issue_pose <= flight_pose[2];
      operand_a <= pose_read_data[flight_a[2]];
      operand_b <= pose_read_data[flight_b[2]];
      operand_c <= pose_read_data[flight_word[2]];
    end
  end

endmodule
