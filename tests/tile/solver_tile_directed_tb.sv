// ---------------------------------------------------------------------------
// solver_tile_directed_tb.sv  Directed tile runs on the broadcast and result ports
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module solver_tile_directed_tb;

  localparam logic [1:0] KIND_VECTOR  = 2'd0;
  localparam logic [1:0] KIND_SCALAR  = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_ANSWER  = 2'd3;
  localparam logic [1:0] KIND_REQUEST = 2'd3;

  localparam logic [7:0] CLEAR   = 8'd0;
  localparam logic [7:0] INVERT  = 8'd1;
  localparam logic [7:0] START   = 8'd2;
  localparam logic [7:0] UPDATE  = 8'd5;
  localparam logic [7:0] FINAL_X = 8'd6;

  localparam logic [7:0] SCALAR_LAMBDA = 8'd0;
  localparam logic [7:0] SCALAR_DELTA  = 8'd1;
  localparam logic [7:0] SCALAR_ALPHA  = 8'd2;
  localparam logic [7:0] SCALAR_BETA   = 8'd3;

  localparam logic [3:0] TYPE_DIAG = 4'd3;

  localparam logic [31:0] LAMBDA_RESET         = 32'h3A83_126F;
  localparam logic [31:0] DELTA_RESET          = 32'h3586_37BD;
  localparam logic [31:0] ONE                  = 32'h3F80_0000;
  localparam logic [31:0] THREE_QUARTERS       = 32'h3F40_0000;
  localparam logic [31:0] MINUS_THREE_QUARTERS = 32'hBF40_0000;
  localparam logic [31:0] TINY                 = 32'h15F7_9688;
  localparam logic [31:0] DAMPS_TO_ONE         = 32'h3F7F_BE88;

  localparam int TILE          = 5;
  localparam int RESET_CYCLES  = 16;
  localparam int CREDITS       = 8;
  localparam int HOLD_COMMANDS = 7;
  localparam int HOLD_CYCLES   = 4000;
  localparam int STRAY_VECTORS = 3;
  localparam int QUIET_CYCLES  = 200;
  localparam int ZERO_POSES    = 2;
  localparam int WATCHDOG      = 20000;

  // Model answers of run zero_rows, printed by tests/tile/zero_rows.py
  localparam logic [31:0] ZERO_ROWS_RHS [ZERO_POSES][6] = '{
    '{32'h3F80_0000, 32'hC000_0000, 32'h3F00_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000},
    '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h3FC0_0000, 32'hBE80_0000, 32'h4040_0000}
  };
  localparam logic [31:0] ZERO_ROWS_RZ = 32'h4184_8000;
  localparam logic [73:0] ZERO_ROWS_P [ZERO_POSES][3] = '{
    '{{2'd0, 8'd5,  64'hC000_0000_3F80_0000},
      {2'd1, 8'd5,  64'h0000_0000_3F00_0000},
      {2'd2, 8'd5,  64'h0000_0000_0000_0000}},
    '{{2'd0, 8'd13, 64'h0000_0000_0000_0000},
      {2'd1, 8'd13, 64'h3FC0_0000_0000_0000},
      {2'd2, 8'd13, 64'h4040_0000_BE80_0000}}
  };

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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

  // The mutant builds of sign-off replace solver_tile by a copy without
  // parameters, so the lane count is left at its default
  solver_tile dut (
    .clk_core      (clk),
    .rst_n         (rst_n),
    .tile_id       (3'(TILE)),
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

  // ---------------------------------------------------------------------------
  // Options and clock
  // ---------------------------------------------------------------------------

  string  test_name;
  string  run_name;
  int     corrupt;
  real    period_ns;
  longint cycle;
  longint progress_cycle;
  logic   failed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "answer_hold";
    if (!$value$plusargs("corrupt=%d", corrupt))
      corrupt = -1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    run_name = $sformatf("test=%s", test_name);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s", run_name, message);
    failed = 1'b1;
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!failed && cycle - progress_cycle > WATCHDOG)
      fail($sformatf("no credit or result beat for %0d cycles", WATCHDOG));
  end

  // ---------------------------------------------------------------------------
  // Credits and result checker
  // ---------------------------------------------------------------------------

  logic [73:0] expected [$];
  logic [73:0] expected_mask [$];
  int          answer_number;
  int          received;
  int          credits;
  int          words_sent;
  logic        offered;
  logic [73:0] offered_beat;

  always @(posedge clk) begin
    if (rst_n && bcast_credit) begin
      credits++;
      progress_cycle = cycle;
      if (credits > CREDITS)
        fail("more credits returned than words sent");
    end
  end

  // An offered beat stays until the top takes it
  always @(posedge clk) begin
    if (rst_n && !failed) begin
      if (offered && !(result_valid && {result_kind, result_index, result_data} == offered_beat))
        fail($sformatf("result beat kind %0d index %0d data %016h changed before result_ready took it",
                       offered_beat[73:72], offered_beat[71:64], offered_beat[63:0]));
      if (result_valid && result_ready) begin
        progress_cycle = cycle;
        if (expected.size() == 0)
          fail($sformatf("unexpected result beat kind %0d index %0d data %016h",
                         result_kind, result_index, result_data));
        else if ((({result_kind, result_index, result_data} ^ expected[0]) & expected_mask[0]) != '0)
          fail($sformatf("result beat %0d is kind %0d index %0d data %016h, expected kind %0d index %0d data %016h",
                         received, result_kind, result_index, result_data,
                         expected[0][73:72], expected[0][71:64], expected[0][63:0]));
        else begin
          void'(expected.pop_front());
          void'(expected_mask.pop_front());
        end
        received++;
      end
    end
    offered = rst_n && result_valid && !result_ready;
    offered_beat = {result_kind, result_index, result_data};
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Inputs change a tenth of a period after the rising edge, and every
  // task returns at that point.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 10.0);
  endtask

  task automatic send_word(input logic [1:0] kind, input logic [7:0] index, input logic [191:0] data);
    while (credits == 0)
      next_cycle();
    credits--;
    words_sent++;
    bcast_valid = 1'b1;
    bcast_kind = kind;
    bcast_index = index;
    bcast_data = data;
    next_cycle();
    bcast_valid = 1'b0;
  endtask

  // Every command is answered with one beat of kind 3 whose index is the
  // command code and whose bits 31:0 carry the answer. CLEAR and FINAL_X
  // answer 0.
  task automatic send_command(input logic [7:0] code, input logic [31:0] answer = '0);
    logic [63:0] data;
    data = {32'd0, answer};
    if (answer_number == corrupt)
      data[0] = !data[0];
    expected.push_back({KIND_ANSWER, code, data});
    expected_mask.push_back({2'b11, 8'hFF, 32'd0, 32'hFFFF_FFFF});
    answer_number++;
    send_word(KIND_COMMAND, code, '0);
  endtask

  task automatic send_beat(input logic last, input logic [127:0] data);
    logic taken;
    contrib_valid = 1'b1;
    contrib_last = last;
    contrib_data = data;
    do begin
      taken = contrib_ready;
      next_cycle();
    end while (!taken);
    progress_cycle = cycle;
    contrib_valid = 1'b0;
    contrib_last = 1'b0;
  endtask

  // Words 0 to 20 of a DIAG packet are the upper triangle and words 21 to 26
  // the right-hand side
  task automatic send_diag(input logic [7:0] pose, input logic [31:0] words [28]);
    send_beat(1'b0, {96'd0, 8'd0, 8'd0, pose, 4'd0, TYPE_DIAG});
    for (int beat = 0; beat < 7; beat++)
      send_beat(beat == 6, {words[4 * beat + 3], words[4 * beat + 2], words[4 * beat + 1], words[4 * beat]});
  endtask

  function automatic void unit_block(output logic [31:0] words [28], input logic [31:0] diagonal = ONE);
    int position;
    position = 0;
    for (int i = 0; i < 6; i++)
      for (int j = i; j < 6; j++) begin
        words[position] = (i == j) ? diagonal : 32'd0;
        position++;
      end
    for (int n = 21; n < 28; n++)
      words[n] = '0;
  endfunction

  task automatic wait_answers();
    while (expected.size() != 0 && !failed)
      next_cycle();
  endtask

  task automatic wait_quiet();
    repeat (QUIET_CYCLES) next_cycle();
    if (credits != CREDITS)
      fail($sformatf("%0d of %0d words were never popped", CREDITS - credits, words_sent));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // result_ready stays low while seven commands are sent, for longer than
  // they take to run, so the answers back up through the result port into
  // the command sequence. After the release every answer must follow in
  // order.
  task automatic run_answer_hold();
    int popped;
    result_ready = 1'b0;
    for (int n = 0; n < HOLD_COMMANDS; n++)
      send_command((n % 2 == 0) ? CLEAR : FINAL_X);
    repeat (HOLD_CYCLES) begin
      next_cycle();
      progress_cycle = cycle;
    end
    popped = credits - (CREDITS - words_sent);
    $display("answer_hold: %0d of %0d commands popped and %0d answered during a hold of %0d cycles",
             popped, words_sent, received, HOLD_CYCLES);
    if (popped >= HOLD_COMMANDS)
      fail("every command was popped during the hold, so the answers did not back up");
    if (!result_valid)
      fail("no answer offered during the hold");
    result_ready = 1'b1;
    wait_answers();
    wait_quiet();
  endtask

  // VECTOR words outside a product are not used. Each is popped with its
  // credit and gives no result, and the next command is answered as usual.
  task automatic run_stray_vector();
    logic [191:0] data;
    result_ready = 1'b1;
    for (int n = 0; n < STRAY_VECTORS; n++) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      send_word(KIND_VECTOR, 8'(TILE + 8 * n), data);
    end
    send_command(CLEAR);
    wait_answers();
    wait_quiet();
  endtask

  // Local poses 0 and 1 hold the unit block with element 0 replaced by
  // -0.75 and 0.75. Damped, the first pivot of local pose 0 is negative and
  // below DELTA, so the pose is fixed. Local pose 1 passes, and the other 30
  // local poses have zero blocks whose pivots lambda delta are below DELTA,
  // so INVERT answers 31 fixed poses. The right-hand sides are so small that
  // every product r z is below 2^-126 and flushes to +0, so START answers
  // a partial r.z of +0.
  task automatic run_pivots();
    logic [31:0] words [28];
    result_ready = 1'b1;

    unit_block(words);
    words[0] = MINUS_THREE_QUARTERS;
    words[21] = TINY;
    send_diag(8'(TILE), words);
    words[0] = THREE_QUARTERS;
    send_diag(8'(8 + TILE), words);

    send_word(KIND_SCALAR, SCALAR_LAMBDA, {160'd0, LAMBDA_RESET});
    send_word(KIND_SCALAR, SCALAR_DELTA, {160'd0, DELTA_RESET});
    send_command(INVERT, 32'd31);
    send_command(START, 32'd0);
    wait_answers();
    wait_quiet();
  endtask

  // Cycles from a REQUEST to the first beat of its answer. The vector data
  // is not checked.
  task automatic request_vector(input int local_pose, input logic read_x, output longint latency);
    longint sent;
    for (int b = 0; b < 3; b++) begin
      expected.push_back({2'(b), 8'(8 * local_pose + TILE), 64'd0});
      expected_mask.push_back({2'b11, 8'hFF, 64'd0});
    end
    send_word(KIND_REQUEST, 8'(8 * local_pose + TILE), {191'd0, read_x});
    sent = cycle;
    while (expected.size() == 3 && !failed)
      next_cycle();
    latency = cycle - sent;
    wait_answers();
  endtask

  // Local poses 0 and 1 hold blocks that damp to exactly the identity, so
  // START leaves z = M r = g, and next p returns it unchanged. Lane 0 forms
  // rows 0 to 2 of z and lane 1 rows 3 to 5, and each right-hand side is
  // zero in the rows of one lane, so both lanes return exact zeros. Every
  // bit of the six vector beats is compared with the model.
  task automatic run_zero_rows();
    logic [31:0] words [28];
    result_ready = 1'b1;

    for (int pose = 0; pose < ZERO_POSES; pose++) begin
      unit_block(words, DAMPS_TO_ONE);
      for (int e = 0; e < 6; e++)
        words[21 + e] = ZERO_ROWS_RHS[pose][e];
      send_diag(8'(8 * pose + TILE), words);
    end

    send_word(KIND_SCALAR, SCALAR_LAMBDA, {160'd0, LAMBDA_RESET});
    send_word(KIND_SCALAR, SCALAR_DELTA, {160'd0, DELTA_RESET});
    send_command(INVERT, 32'(32 - ZERO_POSES));
    send_command(START, ZERO_ROWS_RZ);
    wait_answers();

    for (int pose = 0; pose < ZERO_POSES; pose++) begin
      for (int b = 0; b < 3; b++) begin
        expected.push_back(ZERO_ROWS_P[pose][b]);
        expected_mask.push_back('1);
      end
      send_word(KIND_REQUEST, 8'(8 * pose + TILE), {191'd0, 1'b0});
    end
    wait_answers();
    wait_quiet();
  endtask

  // result_ready stays low while x of local poses 0 and 1 is requested. The
  // first answer fills the output register and two FIFO entries, so the
  // second request must wait for room for all three of its beats. Both
  // answers must then arrive whole and in order, x = +0 after START.
  task automatic run_request_hold();
    result_ready = 1'b1;
    send_word(KIND_SCALAR, SCALAR_LAMBDA, {160'd0, LAMBDA_RESET});
    send_word(KIND_SCALAR, SCALAR_DELTA, {160'd0, DELTA_RESET});
    send_command(INVERT, 32'd32);
    send_command(START, 32'd0);
    wait_answers();

    result_ready = 1'b0;
    for (int pose = 0; pose < 2; pose++) begin
      for (int b = 0; b < 3; b++) begin
        expected.push_back({2'(b), 8'(8 * pose + TILE), 64'd0});
        expected_mask.push_back('1);
      end
      send_word(KIND_REQUEST, 8'(8 * pose + TILE), {191'd0, 1'b1});
    end
    repeat (QUIET_CYCLES) begin
      next_cycle();
      progress_cycle = cycle;
    end
    if (!result_valid)
      fail("no answer offered during the hold");
    result_ready = 1'b1;
    wait_answers();
    wait_quiet();
  endtask

  // Once next p of local pose 0 has been answered, the tile forms next p of
  // local pose 1 before it is asked for, so that request is answered as
  // fast as a request for x, which only reads.
  task automatic run_next_p_ahead();
    longint first_latency;
    longint ahead_latency;
    longint x_latency;
    result_ready = 1'b1;

    send_word(KIND_SCALAR, SCALAR_LAMBDA, {160'd0, LAMBDA_RESET});
    send_word(KIND_SCALAR, SCALAR_DELTA, {160'd0, DELTA_RESET});
    send_command(INVERT, 32'd32);
    send_command(START, 32'd0);
    send_word(KIND_SCALAR, SCALAR_ALPHA, {160'd0, ONE});
    send_command(UPDATE, 32'd0);
    send_word(KIND_SCALAR, SCALAR_BETA, {160'd0, ONE});
    wait_answers();

    request_vector(1, 1'b1, x_latency);
    repeat (QUIET_CYCLES) next_cycle();
    request_vector(0, 1'b0, first_latency);
    repeat (QUIET_CYCLES) next_cycle();
    request_vector(1, 1'b0, ahead_latency);
    $display("next_p_ahead: first answer after %0d cycles, formed ahead %0d, x %0d",
             first_latency, ahead_latency, x_latency);
    if (ahead_latency > x_latency)
      fail($sformatf("next p of local pose 1 took %0d cycles against %0d for x, so it was not formed ahead",
                     ahead_latency, x_latency));
    wait_quiet();
  endtask

  initial begin
    failed = 1'b0;
    cycle = 0;
    progress_cycle = 0;
    credits = CREDITS;
    words_sent = 0;
    answer_number = 0;
    received = 0;
    offered = 1'b0;

    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    next_cycle();

    case (test_name)
      "answer_hold":  run_answer_hold();
      "stray_vector": run_stray_vector();
      "pivots":       run_pivots();
      "next_p_ahead": run_next_p_ahead();
      "zero_rows":    run_zero_rows();
      "request_hold": run_request_hold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("run %s: %0d words sent, %0d result beats received in %0d cycles", run_name, words_sent, received, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
