// ---------------------------------------------------------------------------
// block_product.sv  Block times vector on the lanes
// ---------------------------------------------------------------------------

// Lane j takes output elements j*ROWS to j*ROWS+ROWS-1 and steps through
// them for each column, so an element's accumulate issues every ROWS cycles.
// An operation is fetched in cycle F, loaded into the operand registers in
// F+1 and issued in F+2, with its addend in F+4 and its result in F+6.
module block_product #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Next block
  input  logic                        desc_valid,
  input  logic                        desc_buffer,
  input  logic [6:0]                  desc_slot,
  input  logic                        desc_half,
  input  logic [4:0]                  desc_pose,
  input  logic                        desc_z,
  input  logic                        desc_complete,
  input  logic                        desc_new_vector,
  input  logic                        desc_engine,
  input  logic                        desc_peek,
  output logic                        desc_accept,
  output logic                        engine_free,

  input  logic                        product_start,
  input  logic [1:0]                  half_ready,
  input  logic                        done_hold,

  // Two staged vectors, filled and taken in order
  input  logic [2:0]                  stage_write,
  input  logic [2:0][63:0]            stage_write_data,
  input  logic                        stage_set,
  output logic [1:0]                  stage_space,

  // Block finished and written
  output logic                        done_valid,
  output logic [4:0]                  done_pose,
  output logic                        done_complete,
  output logic                        done_z,
  output logic                        release_valid,
  output logic                        release_half,
  output logic                        busy,

  // Vector unit and block banks, for blocks handed to the engine
  output logic                        engine_request,
  output logic [31:0]                 engine_a,
  output logic [31:0]                 engine_b,
  output logic [31:0]                 engine_c,
  output logic [2:0]                  engine_tag,
  input  logic                        engine_grant,
  input  logic                        engine_result_valid,
  input  logic [2:0]                  engine_result_tag,
  input  logic [31:0]                 vector_result,
  output logic                        engine_block_read,
  output logic [1:0]                  engine_block_bank,
  output logic [7:0]                  engine_block_address,
  output logic                        engine_capture,
  output logic [1:0]                  engine_capture_bank,
  output logic                        engine_capture_high,
  input  logic [63:0]                 engine_addend,

  // Lanes
  output logic [LANES-1:0][31:0]      lane_a,
  output logic [LANES-1:0][31:0]      lane_b,
  output logic [LANES-1:0][31:0]      lane_c,
  output logic                        lane_c_result_next,
  input  logic [LANES-1:0][31:0]      lane_result,

  // Block banks
  output logic [LANES-1:0]            block_read,
  output logic [LANES-1:0][1:0]       block_bank,
  output logic [LANES-1:0][7:0]       block_address,
  input  logic [3:0][127:0]           block_read_data,

  // Block buffer
  output logic                        buffer_half,
  output logic [LANES-1:0][4:0]       buffer_entry,
  input  logic [LANES-1:0][31:0]      buffer_data,

  // Pose banks, q and z in bank 4
  output logic [4:0]                  pose_request,
  output logic [4:0]                  pose_write,
  output logic [4:0][7:0]             pose_address,
  output logic [4:0][63:0]            pose_write_data,
  input  logic [4:0][63:0]            pose_read_data
);

  localparam int ROWS = 6 / LANES;
  localparam int CHAIN_DELAY = (ROWS >= 3) ? ROWS - 3 : 0;

  localparam logic [1:0] FROM_CHAIN = 2'd0;
  localparam logic [1:0] FROM_ZERO = 2'd1;
  localparam logic [1:0] FROM_READ = 2'd2;
  localparam logic [1:0] FROM_LAST = 2'd3;

  function automatic logic [4:0] upper(input int i, input int j);
    int low;
    int high;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    return 5'(low * 6 - (low * (low - 1)) / 2 + high - low);
  endfunction

  // ---------------------------------------------------------------------------
  // Staged vector and current vector
  // ---------------------------------------------------------------------------

  logic [1:0][2:0][63:0] stage;
  logic [1:0]            stage_full;
  logic                  stage_fill;
  logic                  stage_take;
  logic                  stage_valid;
  logic [5:0][31:0]      vector;

  always_comb begin
    stage_valid = stage_full[stage_take];
    stage_space = 2'd2 - {1'b0, stage_full[0]} - {1'b0, stage_full[1]};
  end

  // ---------------------------------------------------------------------------
  // Fetch stage
  // ---------------------------------------------------------------------------

  logic             fetch_active;
  logic [2:0]       fetch_row;
  logic [2:0]       fetch_column;
  logic             fetch_last;
  logic             current_buffer;
  logic [6:0]       current_slot;
  logic             current_half;
  logic [4:0]       current_pose;
  logic             current_z;
  logic             current_complete;
  logic [1:0]       current_first;
  logic             first_fetch;
  logic             first_new_vector;

  logic [31:0]      touched;
  logic             last_valid;
  logic [4:0]       last_pose;
  logic             last_z;

  logic [10:1]      end_shift;
  logic [4:0]       end_pose;
  logic             end_z;
  logic             end_complete;
  logic             end_buffer;
  logic             end_half;

  logic [4:1]       read_shift;
  logic [4:0]       read_pose;

  logic             contiguous;
  logic             engine_accept;
  logic             engine_holds;
  logic             engine_take;
  logic             same_pose;
  logic             need_read;
  logic             ready;
  logic [1:0]       first_kind;

  always_comb begin
    fetch_last = fetch_active && fetch_row == 3'(ROWS - 1) && fetch_column == 3'd5;
    contiguous = fetch_last;
    same_pose = last_valid && !last_z && !desc_z && last_pose == desc_pose;
    need_read = !desc_z && !same_pose && touched[desc_pose];

    ready = desc_valid && !desc_engine && !done_hold && !engine_holds
         && (!desc_buffer || half_ready[desc_half])
         && (!desc_new_vector || stage_valid)
         && (contiguous || (!fetch_active && !(need_read && |end_shift[9:5])));
    desc_accept = ready || engine_accept;

    if (desc_z) begin
      first_kind = FROM_ZERO;
    end else if (same_pose) begin
      first_kind = contiguous ? FROM_CHAIN : FROM_LAST;
    end else if (touched[desc_pose]) begin
      first_kind = FROM_READ;
    end else begin
      first_kind = FROM_ZERO;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_row <= '0;
      fetch_column <= '0;
      first_fetch <= 1'b0;
      touched <= '0;
      last_valid <= 1'b0;
      end_shift <= '0;
      read_shift <= '0;
      stage_full <= '0;
      stage_fill <= 1'b0;
      stage_take <= 1'b0;
    end else begin
      // Op counter
      if (ready) begin
        fetch_active <= 1'b1;
        fetch_row <= '0;
        fetch_column <= '0;
      end else if (fetch_active) begin
        if (fetch_last) begin
          fetch_active <= 1'b0;
        end else if (fetch_row == 3'(ROWS - 1)) begin
          fetch_row <= '0;
          fetch_column <= fetch_column + 3'd1;
        end else begin
          fetch_row <= fetch_row + 3'd1;
        end
      end
      first_fetch <= ready;

      // Walk history
      if (product_start) begin
        touched <= '0;
        last_valid <= 1'b0;
      end else if (ready) begin
        if (!desc_z) begin
          touched[desc_pose] <= 1'b1;
        end
        last_valid <= 1'b1;
      end else if (engine_accept) begin
        touched[desc_pose] <= 1'b1;
        if (last_pose == desc_pose) begin
          last_valid <= 1'b0;
        end
      end

      end_shift <= {end_shift[9:1], fetch_last};
      read_shift <= {read_shift[3:1], ready && need_read};

      // Staged vectors
      if ((first_fetch && first_new_vector) || engine_take) begin
        stage_full[stage_take] <= 1'b0;
        stage_take <= !stage_take;
      end
      if (stage_set) begin
        stage_full[stage_fill] <= 1'b1;
        stage_fill <= !stage_fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      current_buffer <= desc_buffer;
      current_slot <= desc_slot;
      current_half <= desc_half;
      current_pose <= desc_pose;
      current_z <= desc_z;
      current_complete <= desc_complete;
      current_first <= first_kind;
      first_new_vector <= desc_new_vector;
      last_pose <= desc_pose;
      last_z <= desc_z;
    end
    if (ready && need_read) begin
      read_pose <= desc_pose;
    end
    if (fetch_last) begin
      end_pose <= current_pose;
      end_z <= current_z;
      end_complete <= current_complete;
      end_buffer <= current_buffer;
      end_half <= current_half;
    end
  end

  // Vector registers on gated clocks
  for (genvar slot = 0; slot < 2; slot++) begin : stage_slots
    for (genvar k = 0; k < 3; k++) begin : words
      logic        gated_clk;
      logic [63:0] value;

      clock_gate gate (
        .clk         (clk),
        .enable      (stage_write[k] && stage_fill == 1'(slot)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= stage_write_data[k];
      end

      assign stage[slot][k] = value;
    end
  end

  logic vector_clk;

  clock_gate vector_gate (
    .clk         (clk),
    .enable      (first_fetch && first_new_vector),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector <= stage[stage_take];
  end

  // ---------------------------------------------------------------------------
  // Fetch addresses
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][2:0] element;
  logic [LANES-1:0][5:0] position;
  logic [LANES-1:0][3:0] word;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      element[j] = 3'(j * ROWS) + fetch_row;
      position[j] = 6'(6 * element[j] + fetch_column);
      word[j] = position[j][5:2];
      block_read[j] = fetch_active && !current_buffer;
      block_bank[j] = 2'(word[j] / 4'd3 + {2'd0, current_slot[1:0]});
      block_address[j] = 8'(9 * current_slot[6:2] + word[j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [2:0] row;
    logic [2:0] column;
    logic [1:0] kind;
  } op_t;

  op_t                    pipe [1:6];
  op_t                    fetched;
  logic                   load_buffer;
  logic                   load_half;
  logic [LANES-1:0][1:0]  load_bank;
  logic [LANES-1:0][1:0]  load_select;
  logic [LANES-1:0][4:0]  load_entry;

  always_comb begin
    fetched.valid = fetch_active;
    fetched.row = fetch_row;
    fetched.column = fetch_column;
    fetched.kind = fetch_column == 3'd0 ? current_first : FROM_CHAIN;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        pipe[s] <= '0;
      end
    end else begin
      pipe[1] <= fetched;
      for (int s = 2; s <= 6; s++) begin
        pipe[s] <= pipe[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    load_buffer <= current_buffer;
    load_half <= current_half;
    for (int j = 0; j < LANES; j++) begin
      load_bank[j] <= block_bank[j];
      load_select[j] <= position[j][1:0];
      load_entry[j] <= upper(int'(element[j]), int'(fetch_column));
    end
  end

  always_comb begin
    buffer_half = load_half;
    for (int j = 0; j < LANES; j++) begin
      buffer_entry[j] = load_entry[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (load_buffer) begin
        lane_a[j] <= buffer_data[j];
      end else begin
        lane_a[j] <= block_read_data[load_bank[j]][32 * load_select[j] +: 32];
      end
      lane_b[j] <= vector[pipe[1].column];
    end
  end

  // ---------------------------------------------------------------------------
  // Addends and results
  // ---------------------------------------------------------------------------

  logic [5:0][31:0] q_in;
  logic [5:0][31:0] q_in_next;
  logic [5:0][31:0] q_out;
  logic [5:0][31:0] q_out_next;
  logic [31:0]      delay [LANES][ROWS];

  always_comb begin
    q_in_next = q_in;
    for (int k = 0; k < 3; k++) begin
      if (read_shift[k + 2]) begin
        q_in_next[2 * k] = pose_read_data[4][31:0];
        q_in_next[2 * k + 1] = pose_read_data[4][63:32];
      end
    end
    q_out_next = q_out;
    for (int j = 0; j < LANES; j++) begin
      if (pipe[6].valid && pipe[6].column == 3'd5) begin
        q_out_next[j * ROWS + int'(pipe[6].row)] = lane_result[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    q_in <= q_in_next;
    q_out <= q_out_next;
    for (int j = 0; j < LANES; j++) begin
      delay[j][0] <= lane_result[j];
      for (int k = 1; k < ROWS; k++) begin
        delay[j][k] <= delay[j][k - 1];
      end
    end
  end

  // The first product of an element in a block adds to +0 (z, or a pose not
  // yet touched in this product), to q read ahead of the block, to the chain
  // when the block follows one of the same pose directly, or to the held
  // final q of that block after a gap.
  //
  // The addend is chosen from pipe[3] and registered for the lane input mux.
  // With two rows a lane the chain is the lane result of the same cycle,
  // which the lane input mux takes instead.
  always_comb begin
    lane_c_result_next = ROWS == 2 && pipe[3].kind == FROM_CHAIN;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      case (pipe[3].kind)
        FROM_ZERO: lane_c[j] <= 32'd0;
        FROM_READ: lane_c[j] <= q_in_next[j * ROWS + int'(pipe[3].row)];
        FROM_LAST: lane_c[j] <= q_out_next[j * ROWS + int'(pipe[3].row)];
        default: lane_c[j] <= (ROWS <= 3) ? lane_result[j] : delay[j][(CHAIN_DELAY > 0) ? CHAIN_DELAY - 1 : 0];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Blocks on the vector unit
  // ---------------------------------------------------------------------------

  // The walk can hand the engine the first block of a column when that block
  // does not complete its row. The engine applies it on the vector unit while
  // the lanes go on with later blocks. It reads q once every lane block of the
  // pose has been written, and a lane block of that pose waits until the new q
  // is written back. Operations go column by column over the six rows, so a
  // row's next operation issues at least six cycles after the last one and
  // finds its result in the q register.
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_WAIT,
    ENGINE_READ,
    ENGINE_RUN,
    ENGINE_DRAIN,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t    engine_state;
  logic [4:0]       engine_pose;
  logic [6:0]       engine_slot;
  logic             engine_read_q;
  logic [5:0][31:0] engine_p;
  logic [5:0][31:0] engine_q;
  logic [2:0]       engine_row;
  logic [2:0]       engine_column;
  logic [2:0]       next_row;
  logic [2:0]       next_column;
  logic [5:0]       next_position;
  logic [1:0]       engine_select;
  logic             engine_fetch;
  logic [1:0]       engine_word;
  logic [2:1]       engine_return;
  logic [1:0]       return_word [1:2];
  logic [2:0]       engine_outstanding;
  logic             lane_hazard;
  logic             bank_free;
  logic             engine_bank;

  // A block word is read in cycle R, its half is picked through the
  // contribution addend register in R+1 and its float lands in R+2.
  logic [2:1]       landing;
  logic [1:0]       landing_bank;
  logic [1:0]       landing_select [1:2];
  logic [2:0]       landing_row [1:2];
  logic [2:0]       landing_column [1:2];

  // Operands in a three-entry queue
  logic [1:0]       queue_count;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic             queue_pop;
  logic [2:0][37:0] queue_entry;
  logic [31:0]      operand_a;
  logic [2:0]       operand_row;
  logic [2:0]       operand_column;

  always_comb begin
    engine_accept = desc_valid && desc_engine && engine_state == ENGINE_IDLE
                 && stage_valid && !(first_fetch && first_new_vector);
    engine_take = engine_accept && !desc_peek;
    engine_holds = engine_state != ENGINE_IDLE && !desc_z && desc_pose == engine_pose;
    engine_free = engine_state == ENGINE_IDLE;

    lane_hazard = (fetch_active && !current_z && current_pose == engine_pose)
               || (end_shift[9:1] != '0 && !end_z && end_pose == engine_pose);

    // Cycles in which the lanes cannot touch bank 4
    bank_free = ((fetch_active && !fetch_last) || !desc_valid || desc_engine || engine_holds)
             && !read_shift[1] && !read_shift[2] && end_shift[9:7] == '0;
    engine_bank = bank_free && ((engine_state == ENGINE_READ && engine_word != 2'd3)
                                || engine_state == ENGINE_WRITE);

    // Operation after the next, whose block word is registered ahead
    next_row = (engine_state == ENGINE_WAIT || engine_row == 3'd5) ? 3'd0 : engine_row + 3'd1;
    next_column = (engine_state == ENGINE_WAIT) ? 3'd0 : engine_column + {2'd0, engine_row == 3'd5};
    next_position = 6'(6 * next_row + next_column);

    // The next operation's word, in a bank the lanes leave free
    engine_fetch = engine_state == ENGINE_RUN && engine_column != 3'd6
                && {1'b0, queue_count} + {2'd0, landing[1]} + {2'd0, landing[2]} < 3'd3;
    for (int j = 0; j < LANES; j++) begin
      if (block_read[j] && block_bank[j] == engine_block_bank) begin
        engine_fetch = 1'b0;
      end
    end
    engine_block_read = engine_fetch;
    engine_capture = landing[1];
    engine_capture_bank = landing_bank;
    engine_capture_high = landing_select[1][1];

    {operand_column, operand_row, operand_a} = queue_entry[queue_read];
    engine_request = queue_count != 2'd0;
    queue_pop = engine_request && engine_grant;
    engine_a = operand_a;
    engine_b = engine_p[operand_column];
    engine_c = (operand_column == 3'd0 && !engine_read_q) ? 32'd0 : engine_q[operand_row];
    engine_tag = operand_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      landing <= '0;
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
      engine_return <= '0;
      engine_outstanding <= '0;
    end else begin
      landing <= {landing[1], engine_fetch};
      engine_return <= {engine_return[1], engine_bank && engine_state == ENGINE_READ};
      engine_outstanding <= engine_outstanding + {2'd0, queue_pop} - {2'd0, engine_result_valid};
      queue_count <= queue_count + {1'b0, landing[2]} - {1'b0, queue_pop};
      if (landing[2]) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end

      case (engine_state)
        ENGINE_IDLE: begin
          if (engine_accept) begin
            engine_state <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (!lane_hazard) begin
            engine_state <= engine_read_q ? ENGINE_READ : ENGINE_RUN;
          end
        end
        ENGINE_READ: begin
          if (engine_word == 2'd3 && engine_return == '0) begin
            engine_state <= ENGINE_RUN;
          end
        end
        ENGINE_RUN: begin
          if (engine_column == 3'd6 && landing == '0 && queue_count == 2'd0) begin
            engine_state <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: begin
          if (engine_outstanding == '0) begin
            engine_state <= ENGINE_WRITE;
          end
        end
        default: begin
          if (engine_bank && engine_word == 2'd2) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_accept) begin
      engine_pose <= desc_pose;
      engine_slot <= desc_slot;
      engine_read_q <= touched[desc_pose];
    end

    // Words of q are read and written in order
    if (engine_accept || (engine_state == ENGINE_DRAIN && engine_outstanding == '0)) begin
      engine_word <= '0;
    end else if (engine_bank) begin
      engine_word <= engine_word + 2'd1;
    end
    return_word[1] <= engine_word;
    return_word[2] <= return_word[1];

    if (engine_state == ENGINE_WAIT || engine_fetch) begin
      engine_row <= next_row;
      engine_column <= next_column;
      engine_select <= next_position[1:0];
      engine_block_bank <= 2'(next_position[5:2] / 4'd3 + {2'd0, engine_slot[1:0]});
      engine_block_address <= 8'(9 * engine_slot[6:2] + next_position[5:2]);
    end
    landing_bank <= engine_block_bank;
    landing_select[1] <= engine_select;
    landing_row[1] <= engine_row;
    landing_column[1] <= engine_column;
    landing_select[2] <= landing_select[1];
    landing_row[2] <= landing_row[1];
    landing_column[2] <= landing_column[1];
  end

  // Registers on gated clocks: p at the accept, queue entries as they land,
  // q elements from the read of q and from the results
  logic engine_clk;

  clock_gate engine_gate (
    .clk         (clk),
    .enable      (engine_accept),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_p <= stage[stage_take];
  end

  for (genvar n = 0; n < 3; n++) begin : queue_entries
    logic        gated_clk;
    logic [37:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      (landing[2] && queue_write == 2'(n)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= {landing_column[2], landing_row[2],
                landing_select[2][0] ? engine_addend[63:32] : engine_addend[31:0]};
    end

    assign queue_entry[n] = value;
  end

  logic [1:0][31:0] q_bus;

  always_comb begin
    q_bus[0] = engine_result_valid ? vector_result : pose_read_data[4][31:0];
    q_bus[1] = engine_result_valid ? vector_result : pose_read_data[4][63:32];
  end

  for (genvar e = 0; e < 6; e++) begin : q_elements
    logic        gated_clk;
    logic [31:0] value;

    clock_gate gate (
      .clk         (clk),
      .enable      ((engine_result_valid && engine_result_tag == 3'(e))
                    || (engine_return[2] && return_word[2] == 2'(e / 2))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= q_bus[e % 2];
    end

    assign engine_q[e] = value;
  end

  // ---------------------------------------------------------------------------
  // Bank 4: q reads ahead of a block, q or z writes after it. The block is
  // reported done before its writes, because a dot product that reads it
  // cannot reach bank 4 ahead of them.
  // ---------------------------------------------------------------------------

  always_comb begin
    pose_request = '0;
    pose_write = '0;
    pose_address = '0;
    pose_write_data = '0;
    if (ready && need_read) begin
      pose_request[4] = 1'b1;
      pose_address[4] = 8'(desc_pose);
    end else if (read_shift[1]) begin
      pose_request[4] = 1'b1;
      pose_address[4] = 8'(8'd32 + read_pose);
    end else if (read_shift[2]) begin
      pose_request[4] = 1'b1;
      pose_address[4] = 8'(8'd64 + read_pose);
    end else if (engine_bank) begin
      pose_request[4] = 1'b1;
      pose_write[4] = engine_state == ENGINE_WRITE;
      pose_address[4] = 8'(8'd32 * engine_word + engine_pose);
      pose_write_data[4] = {engine_q[2 * engine_word + 1], engine_q[2 * engine_word]};
    end
    for (int k = 0; k < 3; k++) begin
      if (end_shift[7 + k]) begin
        pose_request[4] = 1'b1;
        pose_write[4] = 1'b1;
        pose_address[4] = 8'((end_z ? 8'd96 : 8'd0) + 8'd32 * k + end_pose);
        pose_write_data[4] = {q_out[2 * k + 1], q_out[2 * k]};
      end
    end
  end

  always_comb begin
    done_valid = end_shift[6];
    done_pose = end_pose;
    done_complete = end_complete;
    done_z = end_z;
    release_valid = end_shift[2] && end_buffer;
    release_half = end_half;
    busy = fetch_active || (|end_shift) || (|read_shift) || engine_state != ENGINE_IDLE
        || pipe[1].valid || pipe[2].valid
        || pipe[3].valid || pipe[4].valid || pipe[5].valid || pipe[6].valid;
  end

endmodule
