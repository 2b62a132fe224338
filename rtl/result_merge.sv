// ---------------------------------------------------------------------------
// result_merge.sv  Result half-chains, reorder buffer and answer ports
// ---------------------------------------------------------------------------

module result_merge #(
  parameter int SLOT_BITS = 2
) (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,

  // tile results
  input  logic [7:0]        result_valid,
  input  logic [7:0][1:0]   result_kind,
  input  logic [7:0][7:0]   result_index,
  input  logic [7:0][63:0]  result_data,
  output logic [7:0]        result_ready,

  // reorder buffer, drained in pose order
  input  logic [SLOT_BITS-1:0] drain_slot,
  output logic              drain_ready,
  output logic [191:0]      drain_data,
  input  logic              drain_release,

  // command answers, one port for each half-chain
  input  logic [2:0]        answer_command,
  output logic [1:0]        answer_valid,
  output logic [1:0][2:0]   answer_tile,
  output logic [1:0][31:0]  answer_data
);

  localparam int         SLOTS       = 1 << SLOT_BITS;
  localparam logic [1:0] KIND_ANSWER = 2'd3;

  // Half-chains, head first: west 0, 4, 5, 1 and east 3, 7, 6, 2
  localparam int         UPSTREAM [8] = '{0, 5, 6, 3, 0, 4, 7, 3};
  localparam logic [7:0] HEAD         = 8'b0000_1001;
  localparam int         TAIL     [2] = '{1, 2};

  // ---------------------------------------------------------------------------
  // Merge half-chains
  // ---------------------------------------------------------------------------

  // Stage t passes the beat of its upstream stage and otherwise takes tile
  // t's beat. The sink never stalls, so a tile waits only while a beat from
  // further up its half-chain goes past.
  logic        stage_valid [8];
  logic [2:0]  stage_tile  [8];
  logic [1:0]  stage_kind  [8];
  logic [7:0]  stage_index [8];
  logic [63:0] stage_data  [8];
  logic [7:0]  upstream_valid;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      upstream_valid[t] = !HEAD[t] && stage_valid[UPSTREAM[t]];
      result_ready[t] = !upstream_valid[t];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 8; t++) begin
      if (!rst_n) begin
        stage_valid[t] <= 1'b0;
      end else begin
        stage_valid[t] <= upstream_valid[t] || result_valid[t];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 8; t++) begin
      if (upstream_valid[t]) begin
        stage_tile[t] <= stage_tile[UPSTREAM[t]];
        stage_kind[t] <= stage_kind[UPSTREAM[t]];
        stage_index[t] <= stage_index[UPSTREAM[t]];
        stage_data[t] <= stage_data[UPSTREAM[t]];
      end else begin
        stage_tile[t] <= 3'(t);
        stage_kind[t] <= result_kind[t];
        stage_index[t] <= result_index[t];
        stage_data[t] <= result_data[t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sink
  // ---------------------------------------------------------------------------

  // Index 0 is the west half-chain, 1 the east
  logic         sink_valid  [2];
  logic [2:0]   sink_tile   [2];
  logic [1:0]   sink_kind   [2];
  logic [7:0]   sink_index  [2];
  logic [63:0]  sink_data   [2];
  logic [1:0]   sink_vector;
  logic [1:0]   sink_answer;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      sink_valid[h] = stage_valid[TAIL[h]];
      sink_tile[h] = stage_tile[TAIL[h]];
      sink_kind[h] = stage_kind[TAIL[h]];
      sink_index[h] = stage_index[TAIL[h]];
      sink_data[h] = stage_data[TAIL[h]];
      sink_vector[h] = sink_valid[h] && sink_kind[h] != KIND_ANSWER;
      sink_answer[h] = sink_valid[h] && sink_kind[h] == KIND_ANSWER && sink_index[h] == {5'd0, answer_command};
    end
  end

  // Pose j comes from tile j mod 8 and lands in slot j mod SLOTS. With four
  // or more slots the west tiles (0, 1, 4, 5) therefore fill only slots 0
  // and 1 modulo 4 and the east tiles only slots 2 and 3, so the two halves
  // never write the same slot in one cycle.
  assert property (@(posedge clk_core) disable iff (!rst_n)
    !(sink_vector[0] && sink_vector[1] && sink_kind[0] == sink_kind[1]
      && sink_index[0][SLOT_BITS-1:0] == sink_index[1][SLOT_BITS-1:0]));

  // ---------------------------------------------------------------------------
  // Reorder buffer
  // ---------------------------------------------------------------------------

  // Slot j mod SLOTS collects the three beats of pose j. Beat kind b holds
  // elements 2b and 2b+1, which is the element order of a VECTOR word.
  logic [191:0] slot_data  [SLOTS];
  logic [2:0]   slot_beats [SLOTS];
  logic [2:0]   slot_fill  [SLOTS];

  // Each beat of each slot has its own clock gate, so the data flops need
  // no hold multiplexer.
  for (genvar s = 0; s < SLOTS; s++) begin : slot
    for (genvar b = 0; b < 3; b++) begin : beat
      logic [1:0]  write_hit;
      logic        write_clock;
      logic [63:0] data;

      always_comb begin
        for (int h = 0; h < 2; h++) begin
          write_hit[h] = sink_vector[h] && int'(sink_index[h][SLOT_BITS-1:0]) == s && sink_kind[h] == 2'(b);
        end
      end

      clock_gate u_clock_gate (
        .clk         (clk_core),
        .enable      (|write_hit),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
      );

      always_ff @(posedge write_clock) begin
        data <= write_hit[0] ? sink_data[0] : sink_data[1];
      end

      assign slot_fill[s][b] = |write_hit;
    end

    assign slot_data[s] = {beat[2].data, beat[1].data, beat[0].data};
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        slot_beats[s] <= 3'd0;
      end else if (drain_release && int'(drain_slot) == s) begin
        slot_beats[s] <= 3'd0;
      end else begin
        slot_beats[s] <= slot_beats[s] | slot_fill[s];
      end
    end
  end

  always_comb begin
    drain_ready = slot_beats[drain_slot] == 3'b111;
    drain_data = slot_data[drain_slot];
  end

  // ---------------------------------------------------------------------------
  // Command answers
  // ---------------------------------------------------------------------------

  // The answer registers stand in the scalar unit. Answers to other
  // commands (PRODUCT, FINAL_X) pass unused.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      answer_valid[h] = sink_answer[h];
      answer_tile[h] = sink_tile[h];
      answer_data[h] = sink_data[h][31:0];
    end
  end

endmodule
