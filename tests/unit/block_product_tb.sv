// ---------------------------------------------------------------------------
// block_product_tb.sv  block_product against model walks
// ---------------------------------------------------------------------------

module block_product_tb;

  parameter int LANES = 2;

  localparam int MAX_ITEMS = 1 << 14;
  localparam int MAX_CHECKS = 16;
  localparam int TIMEOUT = 20000;
  localparam int REPORT_LIMIT = 10;

  localparam logic [3:0] ITEM_PRODUCT = 4'h1;
  localparam logic [3:0] ITEM_BLOCK = 4'h2;
  localparam logic [3:0] ITEM_VECTOR = 4'h3;
  localparam logic [3:0] ITEM_CHECK = 4'h4;
  localparam logic [3:0] ITEM_END = 4'hF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                   desc_valid = 1'b0;
  logic                   desc_buffer = 1'b0;
  logic [6:0]             desc_slot = '0;
  logic                   desc_half = 1'b0;
  logic [4:0]             desc_pose = '0;
  logic                   desc_z = 1'b0;
  logic                   desc_complete = 1'b0;
  logic                   desc_new_vector = 1'b0;
  logic                   desc_engine = 1'b0;
  logic                   desc_peek = 1'b0;
  logic                   desc_accept;
  logic                   engine_free;
  logic                   product_start = 1'b0;
  logic [1:0]             half_ready = 2'b11;
  logic                   done_hold = 1'b0;
  logic [2:0]             stage_write;
  logic [2:0][63:0]       stage_write_data;
  logic                   stage_set = 1'b0;
  logic [1:0]             stage_space;
  logic                   done_valid;
  logic [4:0]             done_pose;
  logic                   done_complete;
  logic                   done_z;
  logic                   release_valid;
  logic                   release_half;
  logic                   busy;
  logic                   engine_request;
  logic [31:0]            engine_a;
  logic [31:0]            engine_b;
  logic [31:0]            engine_c;
  logic [2:0]             engine_tag;
  logic                   engine_grant;
  logic                   engine_result_valid;
  logic [2:0]             engine_result_tag;
  logic [31:0]            vector_result;
  logic                   engine_block_read;
  logic [1:0]             engine_block_bank;
  logic [7:0]             engine_block_address;
  logic                   engine_capture;
  logic [1:0]             engine_capture_bank;
  logic                   engine_capture_high;
  logic [63:0]            engine_addend;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_c;
  logic                   lane_c_result_next;
  logic [LANES-1:0][31:0] lane_result;
  logic [LANES-1:0]       block_read;
  logic [LANES-1:0][1:0]  block_bank;
  logic [LANES-1:0][7:0]  block_address;
  logic [3:0][127:0]      block_read_data;
  logic                   buffer_half;
  logic [LANES-1:0][4:0]  buffer_entry;
  logic [LANES-1:0][31:0] buffer_data;
  logic [4:0]             pose_request;
  logic [4:0]             pose_write;
  logic [4:0][7:0]        pose_address;
  logic [4:0][63:0]       pose_write_data;
  logic [4:0][63:0]       pose_read_data;

  block_product #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .done_hold            (done_hold),
    .stage_write          (stage_write),
    .stage_write_data     (stage_write_data),
    .stage_set            (stage_set),
    .stage_space          (stage_space),
    .done_valid           (done_valid),
    .done_pose            (done_pose),
    .done_complete        (done_complete),
    .done_z               (done_z),
    .release_valid        (release_valid),
    .release_half         (release_half),
    .busy                 (busy),
    .engine_request       (engine_request),
    .engine_a             (engine_a),
    .engine_b             (engine_b),
    .engine_c             (engine_c),
    .engine_tag           (engine_tag),
    .engine_grant         (engine_grant),
    .engine_result_valid  (engine_result_valid),
    .engine_result_tag    (engine_result_tag),
    .vector_result        (vector_result),
    .engine_block_read    (engine_block_read),
    .engine_block_bank    (engine_block_bank),
    .engine_block_address (engine_block_address),
    .engine_capture       (engine_capture),
    .engine_capture_bank  (engine_capture_bank),
    .engine_capture_high  (engine_capture_high),
    .engine_addend        (engine_addend),
    .lane_a               (lane_a),
    .lane_b               (lane_b),
    .lane_c               (lane_c),
    .lane_c_result_next   (lane_c_result_next),
    .lane_result          (lane_result),
    .block_read           (block_read),
    .block_bank           (block_bank),
    .block_address        (block_address),
    .block_read_data      (block_read_data),
    .buffer_half          (buffer_half),
    .buffer_entry         (buffer_entry),
    .buffer_data          (buffer_data),
    .pose_request         (pose_request),
    .pose_write           (pose_write),
    .pose_address         (pose_address),
    .pose_write_data      (pose_write_data),
    .pose_read_data       (pose_read_data)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // The lane input mux takes the lane result as addend in the cycle after
  // lane_c_result_next, as in the tile.
  logic                   addend_result = 1'b0;
  logic [LANES-1:0][31:0] lane_c_in;

  always_ff @(posedge clk) begin
    addend_result <= rst_n && lane_c_result_next;
  end

  for (genvar j = 0; j < LANES; j++) begin : lanes
    assign lane_c_in[j] = addend_result ? lane_result[j] : lane_c[j];

    fma_lane lane (
      .clk    (clk),
      .a      (lane_a[j]),
      .b      (lane_b[j]),
      .c      (lane_c_in[j]),
      .result (lane_result[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Vector unit, with a second user that takes random slots ahead of the engine
  // ---------------------------------------------------------------------------

  logic [3:0]           vector_request;
  logic [3:0][31:0]     vector_a;
  logic [3:0][31:0]     vector_b;
  logic [3:0][31:0]     vector_c;
  logic [3:0][2:0]      vector_tag;
  logic [3:0]           vector_grant;
  logic [3:0]           vector_result_valid;
  logic [2:0]           vector_result_tag;
  logic                 other_request = 1'b0;
  logic [31:0]          other_a = '0;
  int                   other_percent;

  always_comb begin
    vector_request = {1'b0, engine_request, other_request, 1'b0};
    vector_a = {32'd0, engine_a, other_a, 32'd0};
    vector_b = {32'd0, engine_b, other_a, 32'd0};
    vector_c = {32'd0, engine_c, other_a, 32'd0};
    vector_tag = {3'd0, engine_tag, 3'd7, 3'd0};
    engine_grant = vector_grant[2];
    engine_result_valid = vector_result_valid[2];
    engine_result_tag = vector_result_tag;
  end

  vector_unit #(
    .USERS (4),
    .TAG   (3),
    .CHAIN (3)
  ) elementwise_lane (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request             (vector_request),
    .request_a           (vector_a),
    .request_b           (vector_b),
    .request_c           (vector_c),
    .request_tag         (vector_tag),
    .grant               (vector_grant),
    .forward_c           (32'd0),
    .forward_result_next (1'b0),
    .chain_c             (32'd0),
    .result              (vector_result),
    .result_valid        (vector_result_valid),
    .result_tag          (vector_result_tag)
  );

  // ---------------------------------------------------------------------------
  // Block banks, block buffer and pose bank 4
  // ---------------------------------------------------------------------------

  // Each block bank is single-port, so two reads of one bank in a cycle at
  // different addresses fail the run. Read data appears the cycle after the
  // read and holds until the next one, as at a macro output.
  logic [127:0] block_words [4 * 256];
  logic [31:0]  buffer_words [2 * 21];
  logic [63:0]  bank4 [256];
  logic [63:0]  bank4_read = '0;

  always_ff @(posedge clk) begin
    logic [3:0]      reading;
    logic [3:0][7:0] address;
    reading = '0;
    address = '0;
    for (int j = 0; j < LANES; j++) begin
      if (block_read[j]) begin
        if (reading[block_bank[j]] && address[block_bank[j]] != block_address[j]) begin
          fail($sformatf("two reads of block bank %0d", block_bank[j]));
        end
        reading[block_bank[j]] = 1'b1;
        address[block_bank[j]] = block_address[j];
      end
    end
    if (engine_block_read) begin
      if (reading[engine_block_bank] && address[engine_block_bank] != engine_block_address) begin
        fail($sformatf("engine read meets a lane read in block bank %0d", engine_block_bank));
      end
      reading[engine_block_bank] = 1'b1;
      address[engine_block_bank] = engine_block_address;
    end
    for (int b = 0; b < 4; b++) begin
      if (reading[b]) begin
        block_read_data[b] <= block_words[256 * b + int'(address[b])];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      buffer_data[j] = buffer_words[21 * int'(buffer_half) + int'(buffer_entry[j])];
    end
  end

  // Engine operands through the addend register, as accumulate_forward does
  logic [127:0] captured = '0;

  always_ff @(posedge clk) begin
    logic [127:0] word;
    word = engine_capture ? block_read_data[engine_capture_bank] : captured;
    captured <= word;
    engine_addend <= engine_capture_high ? word[127:64] : word[63:0];
  end

  // Bank 4 is read in cycle 0 and its data registered, so it arrives in cycle 2.
  always_ff @(posedge clk) begin
    if (pose_request[3:0] != '0 || pose_write[3:0] != '0) begin
      fail("request to a pose bank other than 4");
    end
    if (pose_request[4] && pose_write[4]) begin
      bank4[pose_address[4]] <= pose_write_data[4];
    end else if (pose_request[4]) begin
      bank4_read <= bank4[pose_address[4]];
    end
    if (pose_write[4] && !pose_request[4]) begin
      fail("bank 4 write without a request");
    end
    pose_read_data <= '0;
    pose_read_data[4] <= bank4_read;
  end

  // ---------------------------------------------------------------------------
  // Staged vectors, filled in program order as room appears
  // ---------------------------------------------------------------------------

  // Driven at the falling edge, because the stage registers sit on gated
  // clocks. stage_space then already counts every earlier fill.
  logic [191:0] vectors [$];
  logic [191:0] next_vector = '0;

  assign stage_write = {3{stage_set}};
  assign stage_write_data = next_vector;

  always @(negedge clk) begin
    if (rst_n && vectors.size() != 0 && stage_space != 2'd0) begin
      next_vector <= vectors.pop_front();
      stage_set <= 1'b1;
    end else begin
      stage_set <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Block done and buffer release
  // ---------------------------------------------------------------------------

  logic [6:0] expected_done [$];
  int         expected_releases = 0;
  int         releases = 0;
  int         dones = 0;

  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      if (expected_done.size() == 0) begin
        fail($sformatf("unexpected done for pose %0d", done_pose));
      end else begin
        if ({done_pose, done_complete, done_z} != expected_done[0]) begin
          fail($sformatf("done pose %0d complete %0d z %0d, expected pose %0d complete %0d z %0d",
                         done_pose, done_complete, done_z, expected_done[0][6:2],
                         expected_done[0][1], expected_done[0][0]));
        end
        void'(expected_done.pop_front());
      end
      dones++;
    end
    if (rst_n && release_valid) begin
      releases++;
    end
  end

  // ---------------------------------------------------------------------------
  // Random stalls
  // ---------------------------------------------------------------------------

  int stall_percent;

  always @(negedge clk) begin
    if (rst_n) begin
      half_ready <= {$urandom_range(99) >= stall_percent, $urandom_range(99) >= stall_percent};
      done_hold <= $urandom_range(99) < stall_percent / 2;
      other_request <= $urandom_range(99) < other_percent;
      other_a <= $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // Program
  // ---------------------------------------------------------------------------

  logic [255:0] items [MAX_ITEMS];
  logic [63:0]  expected [MAX_CHECKS * 256];
  int           checks = 0;
  int           mismatches = 0;
  int           blocks = 0;
  int           offloaded = 0;
  int           first_kinds [4] = '{0, 0, 0, 0};
  bit           vector_pending = 1'b0;

  task automatic wait_idle();
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 16) begin
      @(negedge clk);
      quiet = (!busy && engine_free && !desc_valid && vectors.size() == 0) ? quiet + 1 : 0;
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "block_product stayed busy");
      end
    end
  endtask

  task automatic send_block(input logic [255:0] item);
    logic buffer;
    logic [6:0] slot;
    logic [4:0] pose;
    logic z;
    logic complete;
    logic candidate;
    logic more;
    logic engine;
    int   waited;

    {more, candidate, complete, z, pose, slot, buffer} = item[16:0];

    // a gap lets the next block start away from the end of the last one
    repeat ($urandom_range(99) < 50 ? 0 : $urandom_range(1, 8)) @(negedge clk);

    engine = candidate && engine_free;
    desc_valid = 1'b1;
    desc_buffer = buffer;
    desc_slot = slot;
    desc_half = pose[0];
    desc_pose = pose;
    desc_z = z;
    desc_complete = complete;
    desc_new_vector = vector_pending;
    desc_engine = engine;
    desc_peek = engine && more;
    #1;
    waited = 0;
    while (!desc_accept) begin
      @(negedge clk);
      #1;
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "block for pose %0d never accepted", pose);
      end
    end
    // addend of the first column: chain, zero, q read ahead, or held q
    if (!engine) begin
      first_kinds[dut.first_kind]++;
    end
    @(posedge clk);
    if (!engine || !more) begin
      vector_pending = 1'b0;
    end
    if (engine) begin
      offloaded++;
    end else begin
      expected_done.push_back({pose, complete, z});
      if (buffer) begin
        expected_releases++;
      end
    end
    blocks++;
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic check_bank4();
    wait_idle();
    for (int address = 0; address < 256; address++) begin
      if (bank4[address] !== expected[256 * checks + address]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH check %0d bank 4 word %0d: got %016h, expected %016h",
                   checks, address, bank4[address], expected[256 * checks + address]);
        end
      end
    end
    checks++;
  endtask

  initial begin
    string folder;
    int    corrupt;
    int    seed;
    int    count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("other=%d", other_percent)) begin
      other_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int n = 0; n < MAX_ITEMS; n++) begin
      items[n] = {ITEM_END, 252'd0};
    end
    for (int n = 0; n < MAX_CHECKS * 256; n++) begin
      expected[n] = 'x;
    end
    $readmemh({folder, "/blocks.hex"}, block_words);
    $readmemh({folder, "/buffer.hex"}, buffer_words);
    $readmemh({folder, "/bank4.hex"}, bank4);
    $readmemh({folder, "/program.hex"}, items);
    $readmemh({folder, "/expected.hex"}, expected);

    // A wrong expectation on purpose, to see the check fail
    if ($value$plusargs("corrupt=%d", corrupt)) begin
      expected[corrupt] = expected[corrupt] ^ 64'd1;
      $display("expected word %0d corrupted", corrupt);
    end

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    count = 0;
    for (int n = 0; n < MAX_ITEMS; n++) begin
      if (items[n][255:252] == ITEM_END) begin
        break;
      end
      case (items[n][255:252])
        ITEM_PRODUCT: begin
          wait_idle();
          product_start = 1'b1;
          @(negedge clk);
          product_start = 1'b0;
        end
        ITEM_VECTOR: begin
          vectors.push_back(items[n][191:0]);
          vector_pending = 1'b1;
        end
        ITEM_BLOCK: begin
          send_block(items[n]);
        end
        ITEM_CHECK: begin
          check_bank4();
        end
        default: begin
          $fatal(1, "bad program item %0d", n);
        end
      endcase
      count++;
    end
    wait_idle();

    if (expected_done.size() != 0) begin
      fail($sformatf("%0d blocks never reported done", expected_done.size()));
    end
    if (releases != expected_releases) begin
      fail($sformatf("%0d buffer releases, expected %0d", releases, expected_releases));
    end
    $display("block_product LANES %0d: %0d items, %0d blocks, %0d on the vector unit, %0d dones, %0d checks, %0d mismatches, %0d cycles",
             LANES, count, blocks, offloaded, dones, checks, mismatches, cycle);
    $display("block_product LANES %0d: first addend from chain %0d, zero %0d, read %0d, held %0d",
             LANES, first_kinds[0], first_kinds[1], first_kinds[2], first_kinds[3]);
    if (count == 0 || checks == 0 || offloaded == 0 || first_kinds[0] == 0 || first_kinds[1] == 0
        || first_kinds[2] == 0 || first_kinds[3] == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "program empty or cases not reached");
    end
    if (errors != 0 || mismatches != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "block_product mismatch");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
