// ---------------------------------------------------------------------------
// solver_tile.sv  Solver tile top level
// ---------------------------------------------------------------------------

module solver_tile #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,

  input  logic         bcast_valid,
  input  logic [1:0]   bcast_kind,
  input  logic [7:0]   bcast_index,
  input  logic [191:0] bcast_data,
  output logic         bcast_credit,

  input  logic         contrib_valid,
  input  logic         contrib_last,
  input  logic [127:0] contrib_data,
  output logic         contrib_ready,

  output logic         result_valid,
  output logic [1:0]   result_kind,
  output logic [7:0]   result_index,
  output logic [63:0]  result_data,
  input  logic         result_ready,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [31:0] ONE = 32'h3F80_0000;

  // Pose bank agents, highest priority first
  localparam int AGENT_PRODUCT = 0;
  localparam int AGENT_CONTRIB = 1;
  localparam int AGENT_CLEAR = 2;
  localparam int AGENT_INVERSE = 3;
  localparam int AGENT_UPDATE = 4;
  localparam int AGENT_DOT = 5;
  localparam int AGENT_LOADER = 6;
  localparam int AGENT_INDEX = 7;
  localparam int AGENTS = 8;

  // Vector unit users, highest priority first
  localparam int USER_CONTRIB = 0;
  localparam int USER_LOADER = 1;
  localparam int USER_UPDATE = 2;
  localparam int USER_DOT = 3;
  localparam int USER_ENGINE = 4;
  localparam int USERS = 5;

  logic       clk;
  logic [2:0] tile_number;

  assign clk = clk_core;

  // The tile number is tied at the top and registered at the edge like
  // every other port.
  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Broadcast and result ports
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [1:0]   head_kind;
  logic [7:0]   head_index;
  logic [191:0] head_data;
  logic         head_pop;

  bcast_rx broadcast (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .bcast_valid  (bcast_valid),
    .bcast_kind   (bcast_kind),
    .bcast_index  (bcast_index),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit),
    .head_valid   (head_valid),
    .head_kind    (head_kind),
    .head_index   (head_index),
    .head_data    (head_data),
    .pop          (head_pop)
  );

  logic        seq_push;
  logic [1:0]  seq_push_kind;
  logic [7:0]  seq_push_index;
  logic [63:0] seq_push_data;
  logic        update_push;
  logic [1:0]  update_push_kind;
  logic [7:0]  update_push_index;
  logic [63:0] update_push_data;
  logic [2:0]  result_free;

  result_tx results (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (seq_push || update_push),
    .push_kind    (update_push ? update_push_kind : seq_push_kind),
    .push_index   (update_push ? update_push_index : seq_push_index),
    .push_data    (update_push ? update_push_data : seq_push_data),
    .free         (result_free),
    .result_valid (result_valid),
    .result_kind  (result_kind),
    .result_index (result_index),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  // Pose banks, word k (0 to 2) of a vector holding elements 2k and 2k+1:
  //
  //   bank  address    content
  //   0-2   0-111      diagonal pair p word n: bank n mod 3, 7p + n div 3
  //   0-2   112-223    inverse pair p word n: bank n mod 3, 112 + 7p + n div 3
  //   0-2   224-255    x of pose l word k: bank k, 224 + l
  //   3     0-95       r, 32k + l
  //   3     96-191     p, 96 + 32k + l
  //   3     192-255    g words 0 and 1, 192 + 32k + l
  //   4     0-95       q, 32k + l
  //   4     96-191     z, 96 + 32k + l
  //   4     192-223    g word 2, 192 + l
  //   4     224-251    block index, four entries a word
  //
  // Block banks: word w (0 to 8) of slot s in bank (w div 3 + s) mod 4 at
  // address 9 (s div 4) + w, so the lanes of a block product never read one
  // bank in the same cycle.

  logic [AGENTS-1:0][4:0]       pose_request;
  logic [AGENTS-1:0][4:0]       pose_write;
  logic [AGENTS-1:0][4:0][7:0]  pose_address;
  logic [AGENTS-1:0][4:0][63:0] pose_write_data;
  logic [AGENTS-1:0][4:0]       pose_grant;
  logic [4:0][63:0]             pose_bank_data;
  logic [4:0][63:0]             pose_read_data;

  pose_memory #(
    .AGENTS (AGENTS)
  ) poses (
    .clk        (clk),
    .request    (pose_request),
    .write      (pose_write),
    .address    (pose_address),
    .write_data (pose_write_data),
    .grant      (pose_grant),
    .bank_data  (pose_bank_data),
    .read_data  (pose_read_data)
  );

  logic                   block_clear;
  logic [7:0]             clear_address;
  logic                   contrib_block_read;
  logic [1:0]             contrib_block_read_bank;
  logic [7:0]             contrib_block_read_address;
  logic                   contrib_block_write;
  logic [1:0]             contrib_block_write_bank;
  logic [7:0]             contrib_block_write_address;
  logic [127:0]           contrib_block_write_data;
  logic [LANES-1:0]       product_block_read;
  logic [LANES-1:0][1:0]  product_block_bank;
  logic [LANES-1:0][7:0]  product_block_address;
  logic [3:0][127:0]      block_read_data;
  logic                   engine_block_read;
  logic [1:0]             engine_block_bank;
  logic [7:0]             engine_block_address;
  logic                   engine_capture;
  logic [1:0]             engine_capture_bank;
  logic                   engine_capture_high;

  block_memory #(
    .LANES                 (LANES)
  ) blocks (
    .clk                   (clk),
    .clear_enable          (block_clear),
    .clear_address         (clear_address),
    .contrib_read          (contrib_block_read || engine_block_read),
    .contrib_read_bank     (engine_block_read ? engine_block_bank : contrib_block_read_bank),
    .contrib_read_address  (engine_block_read ? engine_block_address : contrib_block_read_address),
    .contrib_write         (contrib_block_write),
    .contrib_write_bank    (contrib_block_write_bank),
    .contrib_write_address (contrib_block_write_address),
    .contrib_write_data    (contrib_block_write_data),
    .lane_read             (product_block_read),
    .lane_bank             (product_block_bank),
    .lane_address          (product_block_address),
    .read_data             (block_read_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic [LANES-1:0][31:0] lane_result;

  logic [LANES-1:0][31:0] product_a;
  logic [LANES-1:0][31:0] product_b;
  logic [LANES-1:0][31:0] product_c;
  logic                   product_c_result_next;
  logic [LANES*32-1:0]    invert_a;
  logic [LANES*32-1:0]    invert_b;
  logic [LANES*32-1:0]    invert_c;
  logic [31:0]            contrib_a;
  logic [31:0]            low_addend;
  logic [31:0]            high_addend;
  logic                   forward_result_next;
  logic                   contrib_idle;
  logic                   contrib_idle_next;
  logic                   invert_lanes;
  logic                   invert_lanes_next;

  // Operand owner: inversion, contributions on lane 0, or block products.
  // The owner and the addend source are decoded a cycle ahead into one-hot
  // registers. Every lane operand is then a flop behind one AND-OR level.
  logic [LANES-1:0] take_invert;
  logic [LANES-1:0] take_contrib;
  logic [LANES-1:0] take_product;
  logic [LANES-1:0] addend_invert;
  logic [LANES-1:0] addend_contrib;
  logic [LANES-1:0] addend_product;
  logic [LANES-1:0] addend_result;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      if (!rst_n) begin
        take_invert[j] <= 1'b0;
        take_contrib[j] <= 1'b0;
        take_product[j] <= 1'b1;
        addend_invert[j] <= 1'b0;
        addend_contrib[j] <= 1'b0;
        addend_product[j] <= 1'b1;
        addend_result[j] <= 1'b0;
      end else if (invert_lanes_next) begin
        take_invert[j] <= 1'b1;
        take_contrib[j] <= 1'b0;
        take_product[j] <= 1'b0;
        addend_invert[j] <= 1'b1;
        addend_contrib[j] <= 1'b0;
        addend_product[j] <= 1'b0;
        addend_result[j] <= 1'b0;
      end else if (!contrib_idle_next && j == 0) begin
        take_invert[j] <= 1'b0;
        take_contrib[j] <= 1'b1;
        take_product[j] <= 1'b0;
        addend_invert[j] <= 1'b0;
        addend_contrib[j] <= !forward_result_next;
        addend_product[j] <= 1'b0;
        addend_result[j] <= forward_result_next;
      end else begin
        take_invert[j] <= 1'b0;
        take_contrib[j] <= 1'b0;
        take_product[j] <= 1'b1;
        addend_invert[j] <= 1'b0;
        addend_contrib[j] <= 1'b0;
        addend_product[j] <= !product_c_result_next;
        addend_result[j] <= product_c_result_next;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_a[j] = (invert_a[32 * j +: 32] & {32{take_invert[j]}})
                | (product_a[j] & {32{take_product[j]}});
      lane_b[j] = (invert_b[32 * j +: 32] & {32{take_invert[j]}})
                | (product_b[j] & {32{take_product[j]}});
      lane_c[j] = (invert_c[32 * j +: 32] & {32{addend_invert[j]}})
                | (product_c[j] & {32{addend_product[j]}})
                | (lane_result[j] & {32{addend_result[j]}});
      if (j == 0) begin
        lane_a[j] = lane_a[j] | (contrib_a & {32{take_contrib[j]}});
        lane_b[j] = lane_b[j] | (ONE & {32{take_contrib[j]}});
        lane_c[j] = lane_c[j] | (low_addend & {32{addend_contrib[j]}});
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : lanes
    fma_lane lane (
      .clk    (clk),
      .a      (lane_a[j]),
      .b      (lane_b[j]),
      .c      (lane_c[j]),
      .result (lane_result[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Vector unit
  // ---------------------------------------------------------------------------

  logic [USERS-1:0]          vector_request;
  logic [USERS-1:0][31:0]    vector_a;
  logic [USERS-1:0][31:0]    vector_b;
  logic [USERS-1:0][31:0]    vector_c;
  logic [USERS-1:0][9:0]     vector_tag;
  logic [USERS-1:0]          vector_grant;
  logic [31:0]               vector_result;
  logic [31:0]               dot_sum;
  logic [USERS-1:0]          vector_result_valid;
  logic [9:0]                vector_result_tag;

  vector_unit #(
    .USERS (USERS),
    .TAG   (10),
    .CHAIN (USER_DOT)
  ) elementwise_lane (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (vector_request),
    .request_a           (vector_a),
    .request_b           (vector_b),
    .request_c           (vector_c),
    .request_tag         (vector_tag),
    .grant               (vector_grant),
    .forward_c           (high_addend),
    .forward_result_next (forward_result_next),
    .chain_c             (dot_sum),
    .result              (vector_result),
    .result_valid        (vector_result_valid),
    .result_tag          (vector_result_tag)
  );

  // ---------------------------------------------------------------------------
  // Contributions
  // ---------------------------------------------------------------------------

  logic        contrib_enable;
  logic [31:0] row_later;
  logic [2:0]  forward_select;
  logic [2:0]  forward_bank;
  logic        block_capture;
  logic [1:0]  block_capture_bank;
  logic        write_capture;

  contrib_rx contributions (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tile_id             (tile_number),
    .contrib_valid       (contrib_valid),
    .contrib_last        (contrib_last),
    .contrib_data        (contrib_data),
    .contrib_ready       (contrib_ready),
    .enable              (contrib_enable),
    .idle                (contrib_idle),
    .idle_next           (contrib_idle_next),
    .lane_a              (contrib_a),
    .vector_request      (vector_request[USER_CONTRIB]),
    .vector_a            (vector_a[USER_CONTRIB]),
    .lane_result         (lane_result[0]),
    .vector_result       (vector_result),
    .forward_select      (forward_select),
    .forward_bank        (forward_bank),
    .block_capture       (block_capture),
    .block_capture_bank  (block_capture_bank),
    .write_capture       (write_capture),
    .pose_request        (pose_request[AGENT_CONTRIB]),
    .pose_write          (pose_write[AGENT_CONTRIB]),
    .pose_address        (pose_address[AGENT_CONTRIB]),
    .pose_write_data     (pose_write_data[AGENT_CONTRIB]),
    .block_read          (contrib_block_read),
    .block_read_bank     (contrib_block_read_bank),
    .block_read_address  (contrib_block_read_address),
    .block_write         (contrib_block_write),
    .block_write_bank    (contrib_block_write_bank),
    .block_write_address (contrib_block_write_address),
    .block_write_data    (contrib_block_write_data),
    .row_later           (row_later)
  );

  assign vector_b[USER_CONTRIB] = ONE;
  assign vector_c[USER_CONTRIB] = '0;
  assign vector_tag[USER_CONTRIB] = '0;

  accumulate_forward forward (
    .clk                 (clk),
    .rst_n               (rst_n),
    .select_next         (forward_select),
    .pose_bank_next      (forward_bank),
    .pose_bank_data      (pose_bank_data),
    .block_capture       (block_capture),
    .block_capture_bank  (block_capture_bank),
    .block_read_data     (block_read_data),
    .engine_capture      (engine_capture),
    .engine_capture_bank (engine_capture_bank),
    .engine_capture_high (engine_capture_high),
    .write_capture       (write_capture),
    .low_result          (lane_result[0]),
    .high_result         (vector_result),
    .take_result_next    (forward_result_next),
    .low_addend          (low_addend),
    .high_addend         (high_addend)
  );

  // ---------------------------------------------------------------------------
  // Block buffer, loader and inversion
  // ---------------------------------------------------------------------------

  logic [31:0]             lambda;
  logic [31:0]             delta;
  logic [31:0]             alpha;
  logic [31:0]             beta;
  logic                    even_write;
  logic [4:0]              even_entry;
  logic [31:0]             even_data;
  logic                    odd_write;
  logic [4:0]              odd_entry;
  logic [31:0]             odd_data;
  logic                    diagonal_write;
  logic [4:0]              diagonal_entry;
  logic [31:0]             diagonal_data;
  logic                    write_half;
  logic                    product_half;
  logic [LANES-1:0][4:0]   buffer_read_entry;
  logic [LANES-1:0][31:0]  buffer_read_data;
  logic                    invert_half;
  logic [21*32-1:0]        invert_block;

  block_buffer #(
    .LANES (LANES)
  ) buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .even_write     (even_write),
    .even_entry     (even_entry),
    .even_data      (even_data),
    .odd_write      (odd_write),
    .odd_entry      (odd_entry),
    .odd_data       (odd_data),
    .diagonal_write (diagonal_write),
    .diagonal_entry (diagonal_entry),
    .diagonal_data  (diagonal_data),
    .write_half     (write_half),
    .read_half      (invert_lanes ? invert_half : product_half),
    .read_entry     (buffer_read_entry),
    .read_data      (buffer_read_data),
    .block          (invert_block)
  );

  logic       loader_start;
  logic       loader_inverse;
  logic       loader_busy;
  logic [1:0] half_ready;
  logic [1:0] release_half;
  logic [1:0] invert_release;
  logic       product_release;
  logic       product_release_half;

  always_comb begin
    release_half = invert_release;
    if (product_release) begin
      release_half[product_release_half] = 1'b1;
    end
  end

  block_loader loader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .start               (loader_start),
    .inverse_mode        (loader_inverse),
    .lambda              (lambda),
    .delta               (delta),
    .release_half        (release_half),
    .half_ready          (half_ready),
    .busy                (loader_busy),
    .pose_request        (pose_request[AGENT_LOADER]),
    .pose_address        (pose_address[AGENT_LOADER]),
    .pose_grant          (pose_grant[AGENT_LOADER]),
    .pose_bank_data      (pose_bank_data),
    .vector_request      (vector_request[USER_LOADER]),
    .vector_a            (vector_a[USER_LOADER]),
    .vector_b            (vector_b[USER_LOADER]),
    .vector_c            (vector_c[USER_LOADER]),
    .vector_tag          (vector_tag[USER_LOADER][5:0]),
    .vector_result_valid (vector_result_valid[USER_LOADER]),
    .vector_result_tag   (vector_result_tag[5:0]),
    .vector_result       (vector_result),
    .even_write          (even_write),
    .even_entry          (even_entry),
    .even_data           (even_data),
    .odd_write           (odd_write),
    .odd_entry           (odd_entry),
    .odd_data            (odd_data),
    .diagonal_write      (diagonal_write),
    .diagonal_entry      (diagonal_entry),
    .diagonal_data       (diagonal_data),
    .write_half          (write_half)
  );

  assign vector_tag[USER_LOADER][9:6] = '0;
  assign pose_write[AGENT_LOADER] = '0;
  assign pose_write_data[AGENT_LOADER] = '0;

  logic             invert_begin;
  logic             invert_busy;
  logic [5:0]       fixed_count;
  logic             invert_start;
  logic             invert_done;
  logic             invert_fixed;
  logic             invert_running;
  logic [21*32-1:0] inverse;

  inverse_store inversion (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (invert_begin),
    .busy            (invert_busy),
    .fixed_count     (fixed_count),
    .half_ready      (half_ready),
    .release_half    (invert_release),
    .block_half      (invert_half),
    .invert_start    (invert_start),
    .invert_done     (invert_done),
    .invert_fixed    (invert_fixed),
    .inverse         (inverse),
    .pose_request    (pose_request[AGENT_INVERSE]),
    .pose_write      (pose_write[AGENT_INVERSE]),
    .pose_address    (pose_address[AGENT_INVERSE]),
    .pose_write_data (pose_write_data[AGENT_INVERSE]),
    .pose_grant      (pose_grant[AGENT_INVERSE])
  );

  invert_seq #(
    .LANES (LANES)
  ) inverter (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (invert_start),
    .delta       (delta),
    .block       (invert_block),
    .lane_a      (invert_a),
    .lane_b      (invert_b),
    .lane_c      (invert_c),
    .lane_result (lane_result),
    .busy        (invert_running),
    .done        (invert_done),
    .fixed       (invert_fixed),
    .inverse     (inverse)
  );

  // ---------------------------------------------------------------------------
  // Block product
  // ---------------------------------------------------------------------------

  logic             desc_valid;
  logic             desc_buffer;
  logic [6:0]       desc_slot;
  logic             desc_half;
  logic [4:0]       desc_pose;
  logic             desc_z;
  logic             desc_complete;
  logic             desc_new_vector;
  logic             desc_engine;
  logic             desc_peek;
  logic             desc_accept;
  logic             engine_free;
  logic             product_start;
  logic             dot_hold;
  logic [2:0]       seq_stage_write;
  logic [2:0][63:0] seq_stage_data;
  logic             seq_stage_set;
  logic [2:0]       update_stage_write;
  logic [2:0][63:0] update_stage_data;
  logic             update_stage_set;
  logic [2:0]       stage_write;
  logic [2:0][63:0] stage_data;
  logic [1:0]       stage_space;
  logic             done_valid;
  logic [4:0]       done_pose;
  logic             done_complete;
  logic             done_z;
  logic             block_busy;

  always_comb begin
    stage_write = seq_stage_write | update_stage_write;
    for (int k = 0; k < 3; k++) begin
      stage_data[k] = seq_stage_write[k] ? seq_stage_data[k] : update_stage_data[k];
    end
  end

  block_product #(
    .LANES (LANES)
  ) product (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .desc_valid           (desc_valid),
    .desc_buffer          (desc_buffer),
    .desc_slot            (desc_slot),
    .desc_half            (desc_half),
    .desc_pose            (desc_pose),
    .desc_z               (desc_z),
    .desc_complete        (desc_complete),
    .desc_new_vector      (desc_new_vector),
    .desc_engine          (desc_engine),
    .desc_peek            (desc_peek),
    .desc_accept          (desc_accept),
    .engine_free          (engine_free),
    .product_start        (product_start),
    .half_ready           (half_ready),
    .done_hold            (dot_hold),
    .stage_write          (stage_write),
    .stage_write_data     (stage_data),
    .stage_set            (seq_stage_set || update_stage_set),
    .stage_space          (stage_space),
    .done_valid           (done_valid),
    .done_pose            (done_pose),
    .done_complete        (done_complete),
    .done_z               (done_z),
    .release_valid        (product_release),
    .release_half         (product_release_half),
    .busy                 (block_busy),
    .engine_request       (vector_request[USER_ENGINE]),
    .engine_a             (vector_a[USER_ENGINE]),
    .engine_b             (vector_b[USER_ENGINE]),
    .engine_c             (vector_c[USER_ENGINE]),
    .engine_tag           (vector_tag[USER_ENGINE][2:0]),
    .engine_grant         (vector_grant[USER_ENGINE]),
    .engine_result_valid  (vector_result_valid[USER_ENGINE]),
    .engine_result_tag    (vector_result_tag[2:0]),
    .vector_result        (vector_result),
    .engine_block_read    (engine_block_read),
    .engine_block_bank    (engine_block_bank),
    .engine_block_address (engine_block_address),
    .engine_capture       (engine_capture),
    .engine_capture_bank  (engine_capture_bank),
    .engine_capture_high  (engine_capture_high),
    .engine_addend        ({high_addend, low_addend}),
    .lane_a               (product_a),
    .lane_b               (product_b),
    .lane_c               (product_c),
    .lane_c_result_next   (product_c_result_next),
    .lane_result          (lane_result),
    .block_read           (product_block_read),
    .block_bank           (product_block_bank),
    .block_address        (product_block_address),
    .block_read_data      (block_read_data),
    .buffer_half          (product_half),
    .buffer_entry         (buffer_read_entry),
    .buffer_data          (buffer_read_data),
    .pose_request         (pose_request[AGENT_PRODUCT]),
    .pose_write           (pose_write[AGENT_PRODUCT]),
    .pose_address         (pose_address[AGENT_PRODUCT]),
    .pose_write_data      (pose_write_data[AGENT_PRODUCT]),
    .pose_read_data       (pose_read_data)
  );

  // ---------------------------------------------------------------------------
  // Element-wise updates and dot products
  // ---------------------------------------------------------------------------

  logic       job_start;
  logic [2:0] job_kind;
  logic [4:0] job_pose;
  logic       job_all;
  logic       update_busy;
  logic [4:0] update_pose;

  vector_update updates (
    .clk                 (clk),
    .rst_n               (rst_n),
    .tile_id             (tile_number),
    .job_start           (job_start),
    .job_kind            (job_kind),
    .job_pose            (job_pose),
    .job_all             (job_all),
    .alpha               (alpha),
    .beta                (beta),
    .busy                (update_busy),
    .busy_pose           (update_pose),
    .stage_space         (stage_space),
    .stage_write         (update_stage_write),
    .stage_write_data    (update_stage_data),
    .stage_set           (update_stage_set),
    .push                (update_push),
    .push_kind           (update_push_kind),
    .push_index          (update_push_index),
    .push_data           (update_push_data),
    .pose_request        (pose_request[AGENT_UPDATE]),
    .pose_write          (pose_write[AGENT_UPDATE]),
    .pose_address        (pose_address[AGENT_UPDATE]),
    .pose_write_data     (pose_write_data[AGENT_UPDATE]),
    .pose_grant          (pose_grant[AGENT_UPDATE]),
    .pose_read_data      (pose_read_data),
    .vector_request      (vector_request[USER_UPDATE]),
    .vector_a            (vector_a[USER_UPDATE]),
    .vector_b            (vector_b[USER_UPDATE]),
    .vector_c            (vector_c[USER_UPDATE]),
    .vector_tag          (vector_tag[USER_UPDATE]),
    .vector_grant        (vector_grant[USER_UPDATE]),
    .vector_result_valid (vector_result_valid[USER_UPDATE]),
    .vector_result_tag   (vector_result_tag),
    .vector_result       (vector_result)
  );

  logic        dot_clear;
  logic [1:0]  dot_mode;
  logic        dot_copy;
  logic        dot_push;
  logic [4:0]  dot_pose;
  logic        dot_busy;

  dot_product dots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (dot_clear),
    .mode                (dot_mode),
    .copy                (dot_copy),
    .sum                 (dot_sum),
    .busy                (dot_busy),
    .queue_push          (dot_push),
    .queue_pose          (dot_pose),
    .queue_hold          (dot_hold),
    .update_busy         (update_busy),
    .update_pose         (update_pose),
    .pose_request        (pose_request[AGENT_DOT]),
    .pose_write          (pose_write[AGENT_DOT]),
    .pose_address        (pose_address[AGENT_DOT]),
    .pose_write_data     (pose_write_data[AGENT_DOT]),
    .pose_grant          (pose_grant[AGENT_DOT]),
    .pose_read_data      (pose_read_data),
    .vector_request      (vector_request[USER_DOT]),
    .vector_a            (vector_a[USER_DOT]),
    .vector_b            (vector_b[USER_DOT]),
    .vector_grant        (vector_grant[USER_DOT]),
    .vector_result_valid (vector_result_valid[USER_DOT]),
    .vector_result       (vector_result)
  );

  assign vector_c[USER_DOT] = '0;
  assign vector_tag[USER_DOT] = '0;
  assign vector_tag[USER_ENGINE][9:3] = '0;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [4:0]      clear_request;
  logic [4:0][7:0] clear_bank_address;

  tile_seq sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_id            (tile_number),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_index         (head_index),
    .head_data          (head_data),
    .pop                (head_pop),
    .contrib_enable     (contrib_enable),
    .contrib_idle       (contrib_idle),
    .row_later          (row_later),
    .push               (seq_push),
    .push_kind          (seq_push_kind),
    .push_index         (seq_push_index),
    .push_data          (seq_push_data),
    .result_free        (result_free),
    .lambda             (lambda),
    .delta              (delta),
    .alpha              (alpha),
    .beta               (beta),
    .block_clear        (block_clear),
    .clear_address      (clear_address),
    .loader_start       (loader_start),
    .loader_inverse     (loader_inverse),
    .loader_busy        (loader_busy),
    .invert_begin       (invert_begin),
    .invert_lanes       (invert_lanes),
    .invert_lanes_next  (invert_lanes_next),
    .invert_busy        (invert_busy),
    .fixed_count        (fixed_count),
    .job_start          (job_start),
    .job_kind           (job_kind),
    .job_pose           (job_pose),
    .job_all            (job_all),
    .update_busy        (update_busy),
    .dot_clear          (dot_clear),
    .dot_mode           (dot_mode),
    .dot_copy           (dot_copy),
    .dot_push           (dot_push),
    .dot_pose           (dot_pose),
    .dot_busy           (dot_busy),
    .dot_hold           (dot_hold),
    .dot_sum            (dot_sum),
    .desc_valid         (desc_valid),
    .desc_buffer        (desc_buffer),
    .desc_slot          (desc_slot),
    .desc_half          (desc_half),
    .desc_pose          (desc_pose),
    .desc_z             (desc_z),
    .desc_complete      (desc_complete),
    .desc_new_vector    (desc_new_vector),
    .desc_engine        (desc_engine),
    .desc_peek          (desc_peek),
    .desc_accept        (desc_accept),
    .engine_free        (engine_free),
    .product_start      (product_start),
    .block_busy         (block_busy),
    .done_valid         (done_valid),
    .done_pose          (done_pose),
    .done_complete      (done_complete),
    .done_z             (done_z),
    .stage_write        (seq_stage_write),
    .stage_write_data   (seq_stage_data),
    .stage_set          (seq_stage_set),
    .stage_space        (stage_space),
    .clear_request      (clear_request),
    .clear_bank_address (clear_bank_address),
    .index_request      (pose_request[AGENT_INDEX]),
    .index_address      (pose_address[AGENT_INDEX]),
    .index_grant        (pose_grant[AGENT_INDEX]),
    .pose_read_data     (pose_read_data)
  );

  assign pose_request[AGENT_CLEAR] = clear_request;
  assign pose_write[AGENT_CLEAR] = clear_request;
  assign pose_address[AGENT_CLEAR] = clear_bank_address;
  assign pose_write_data[AGENT_CLEAR] = '0;
  assign pose_write[AGENT_INDEX] = '0;
  assign pose_write_data[AGENT_INDEX] = '0;

endmodule
