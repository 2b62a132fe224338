// ---------------------------------------------------------------------------
// solver_tile_tb.sv  Tile testbench driven by model traces
// ---------------------------------------------------------------------------

module solver_tile_tb;

  parameter int LANES = 2;

  localparam int MAX_ITEMS = 1 << 20;
  localparam int TIMEOUT = 200000;
  localparam int REPORT_LIMIT = 10;
  localparam int HOLD_SHARE = 10;

  localparam logic [3:0] ITEM_CONTRIBUTION = 4'h1;
  localparam logic [3:0] ITEM_BROADCAST = 4'h2;
  localparam logic [3:0] ITEM_RESULT = 4'h3;
  localparam logic [3:0] ITEM_GAP = 4'h4;
  localparam logic [3:0] ITEM_RESET = 4'h5;
  localparam logic [3:0] ITEM_END = 4'hF;

  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_REQUEST = 2'd3;
  localparam string COMMAND_NAMES [8] = '{"clear", "invert", "start", "product", "dot_pq",
                                          "update", "final_x", "dot_xg"};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [2:0]   tile_id;
  logic         bcast_valid = 1'b0;
  logic [1:0]   bcast_kind = '0;
  logic [7:0]   bcast_index = '0;
  logic [191:0] bcast_data = '0;
  logic         bcast_credit;
  logic         contrib_valid = 1'b0;
  logic         contrib_last = 1'b0;
  logic [127:0] contrib_data = '0;
  logic         contrib_ready;
  logic         result_valid;
  logic [1:0]   result_kind;
  logic [7:0]   result_index;
  logic [63:0]  result_data;
  logic         result_ready = 1'b0;
  logic [3:0]   scan_out;

  solver_tile #(
    .LANES (LANES)
  ) dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .tile_id       (tile_id),
    .bcast_valid   (bcast_valid),
    .bcast_kind    (bcast_kind),
    .bcast_index   (bcast_index),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit),
    .contrib_valid (contrib_valid),
    .contrib_last  (contrib_last),
    .contrib_data  (contrib_data),
    .contrib_ready (contrib_ready),
    .result_valid  (result_valid),
    .result_kind   (result_kind),
    .result_index  (result_index),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Trace and options
  // ---------------------------------------------------------------------------

  logic [255:0] items [MAX_ITEMS];
  string        trace;
  int           tile_number;
  int           stall_percent;
  int           seed;
  int           gap_cycles;
  string        cover_name;
  longint       cycle;

  logic [73:0]  expected [$];
  int           sent_results;
  int           received;
  int           mismatches;
  int           credits;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Result checker
  // ---------------------------------------------------------------------------

  // With +hold=N, one offered beat in ten starts a hold of result_ready for
  // N cycles. No random number is drawn for it without +hold, so the other
  // runs keep their stalls.
  int hold_cycles;
  int hold_left;
  int holds;
  int hold_requests;
  int held_requests;

  always @(posedge clk) begin
    if (rst_n) begin
      if (hold_left != 0 && bcast_valid && bcast_kind == KIND_REQUEST && bcast_index[2:0] == tile_id) begin
        hold_requests++;
        if (hold_requests > 1) begin
          held_requests++;
        end
      end

      if (hold_left != 0) begin
        hold_left--;
        result_ready <= 1'b0;
      end else if (hold_cycles != 0 && result_valid && $urandom_range(99) < HOLD_SHARE) begin
        hold_left = hold_cycles - 1;
        hold_requests = 0;
        holds++;
        result_ready <= 1'b0;
      end else begin
        result_ready <= ($urandom_range(99) >= stall_percent);
      end
    end
    if (result_valid && result_ready) begin
      if (expected.size() == 0) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH cycle %0d: unexpected result kind %0d index %0d data %016h",
                   cycle, result_kind, result_index, result_data);
        end
      end else begin
        if ({result_kind, result_index, result_data} !== expected[0]) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH cycle %0d result %0d: got kind %0d index %0d data %016h, expected kind %0d index %0d data %016h",
                     cycle, received, result_kind, result_index, result_data,
                     expected[0][73:72], expected[0][71:64], expected[0][63:0]);
          end
        end
        void'(expected.pop_front());
      end
      received++;
    end
  end

  // Credits
  always @(posedge clk) begin
    if (bcast_credit) begin
      credits++;
    end
  end

  // ---------------------------------------------------------------------------
  // Performance figures
  // ---------------------------------------------------------------------------

  // A command is timed from its launch, or from the answer before it when
  // that comes later, to its own answer. A walk runs from the answer to
  // PRODUCT to the answer to DOT_PQ.
  longint launches [$];
  longint last_answer;
  longint command_cycles [8];
  int     command_count [8];
  longint product_answer;
  longint walk_cycles;
  int     walks;

  always @(posedge clk) begin
    longint begin_cycle;
    if (bcast_valid && bcast_kind == KIND_COMMAND) begin
      launches.push_back(cycle);
    end
    if (result_valid && result_ready && result_kind == 2'd3 && launches.size() != 0) begin
      begin_cycle = launches.pop_front();
      if (last_answer > begin_cycle) begin
        begin_cycle = last_answer;
      end
      command_cycles[result_index[2:0]] += cycle - begin_cycle;
      if (result_index[2:0] == 3'd3) begin
        product_answer = cycle;
      end
      if (result_index[2:0] == 3'd4) begin
        walk_cycles += cycle - product_answer;
        walks++;
      end
      command_count[result_index[2:0]]++;
      last_answer = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // History coverage
  // ---------------------------------------------------------------------------

  // Counted inside contrib_rx, so that a directed trace shows it reaches
  // its cases: a first update with every history entry empty, and an empty
  // entry 1 whose bank and address match a valid entry 3 or 4.
  int resets;
  int empty_history_starts;
  int stale_result_matches;
  int stale_write_matches;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.contributions.issuing.valid && dut.contributions.issuing.bank == 3'd0
          && dut.contributions.issuing.address == 8'd0
          && !dut.contributions.history[1].valid && !dut.contributions.history[2].valid
          && !dut.contributions.history[3].valid && !dut.contributions.history[4].valid) begin
        empty_history_starts++;
      end
      if (!dut.contributions.history[1].valid && dut.contributions.history[3].valid
          && dut.contributions.history[3].bank == dut.contributions.history[1].bank
          && dut.contributions.history[3].address == dut.contributions.history[1].address) begin
        stale_result_matches++;
      end
      if (!dut.contributions.history[1].valid && dut.contributions.history[4].valid
          && dut.contributions.history[4].bank == dut.contributions.history[1].bank
          && dut.contributions.history[4].address == dut.contributions.history[1].address) begin
        stale_write_matches++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic wait_results();
    int waited;
    waited = 0;
    while (received != sent_results) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("TIMEOUT cycle %0d: %0d of %0d results received", cycle, received, sent_results);
        $fatal(1, "tile bench timed out");
      end
    end
  endtask

  task automatic send_beat(input logic last, input logic [127:0] data);
    int waited;
    repeat (gap_cycles) @(posedge clk);
    gap_cycles = 0;
    while ($urandom_range(99) < stall_percent) begin
      @(posedge clk);
    end
    contrib_valid <= 1'b1;
    contrib_last <= last;
    contrib_data <= data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "contribution beat not taken");
      end
    end while (!contrib_ready);
    contrib_valid <= 1'b0;
  endtask

  task automatic send_word(input logic [1:0] kind, input logic [7:0] index, input logic [191:0] data);
    int waited;
    waited = 0;
    while (credits == 0 || $urandom_range(99) < stall_percent) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("TIMEOUT cycle %0d: no broadcast credit, %0d of %0d results received",
                 cycle, received, sent_results);
        $fatal(1, "tile bench timed out");
      end
    end
    credits--;
    bcast_valid <= 1'b1;
    bcast_kind <= kind;
    bcast_index <= index;
    bcast_data <= data;
    @(posedge clk);
    bcast_valid <= 1'b0;
  endtask

  // Every earlier word is popped and answered before the reset, so the
  // bench holds all eight credits again after it.
  task automatic hold_reset(input int cycles);
    int waited;
    wait_results();
    waited = 0;
    while (credits != 8) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $fatal(1, "credits not returned before a reset");
      end
    end
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    resets++;
  endtask

  initial begin
    int         count;
    logic [3:0] previous;
    logic [3:0] item_type;

    if (!$value$plusargs("trace=%s", trace)) begin
      $fatal(1, "no +trace= given");
    end
    if (!$value$plusargs("tile=%d", tile_number)) begin
      tile_number = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("cover=%s", cover_name)) begin
      cover_name = "";
    end
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
    gap_cycles = 0;
    resets = 0;
    tile_id = 3'(tile_number);
    cycle = 0;
    credits = 8;
    sent_results = 0;
    received = 0;
    mismatches = 0;
    last_answer = 0;
    walk_cycles = 0;
    walks = 0;
    hold_left = 0;
    holds = 0;
    hold_requests = 0;
    held_requests = 0;

    for (int n = 0; n < MAX_ITEMS; n++) begin
      items[n] = {ITEM_END, 252'd0};
    end
    $readmemh(trace, items);

    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    count = 0;
    previous = ITEM_END;
    for (int n = 0; n < MAX_ITEMS; n++) begin
      item_type = items[n][255:252];
      if (item_type == ITEM_END) begin
        break;
      end
      case (item_type)
        ITEM_CONTRIBUTION: begin
          // Contributions follow the answers of every earlier word, as the top waits for them.
          if (previous != ITEM_CONTRIBUTION) begin
            wait_results();
          end
          send_beat(items[n][128], items[n][127:0]);
        end
        ITEM_BROADCAST: begin
          send_word(items[n][201:200], items[n][199:192], items[n][191:0]);
        end
        ITEM_RESULT: begin
          expected.push_back(items[n][73:0]);
          sent_results++;
        end
        ITEM_GAP: begin
          gap_cycles = int'(items[n][15:0]);
        end
        ITEM_RESET: begin
          hold_reset(int'(items[n][15:0]));
        end
        default: begin
          $fatal(1, "bad trace item %0d", n);
        end
      endcase
      if (item_type != ITEM_GAP) begin
        previous = item_type;
      end
      count++;
    end

    if (count == 0) begin
      $fatal(1, "empty trace %s", trace);
    end
    wait_results();
    repeat (200) @(posedge clk);

    $display("FIGURE lanes %0d", LANES);
    if (walks != 0) begin
      $display("FIGURE walk_cycles %0d", walk_cycles / walks);
    end
    for (int code = 0; code < 8; code++) begin
      if (command_count[code] != 0) begin
        $display("FIGURE %s_cycles %0d", COMMAND_NAMES[code], command_cycles[code] / command_count[code]);
      end
    end
    $display("tile %0d: %0d items, %0d results, %0d mismatches, %0d cycles",
             tile_number, count, received, mismatches, cycle);
    if (cover_name == "history") begin
      $display("COVER resets %0d, first updates on an empty history %0d", resets, empty_history_starts);
      $display("COVER empty entry 1 beside a match in entry 3 %0d, in entry 4 %0d",
               stale_result_matches, stale_write_matches);
      if (resets == 0 || empty_history_starts == 0 || stale_result_matches == 0 || stale_write_matches == 0) begin
        $display("0 passed, 1 failed");
        $fatal(1, "history cases not reached");
      end
    end else if (cover_name != "") begin
      $fatal(1, "unknown +cover=%s", cover_name);
    end
    if (hold_cycles != 0) begin
      $display("COVER holds %0d, own requests sent behind another in one hold %0d", holds, held_requests);
      if (held_requests == 0) begin
        $display("0 passed, 1 failed");
        $fatal(1, "no hold saw two own requests");
      end
    end
    if (mismatches != 0 || received != sent_results) begin
      $display("0 passed, 1 failed");
      $fatal(1, "tile trace mismatch");
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
