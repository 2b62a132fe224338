// ---------------------------------------------------------------------------
// bcast_monitor.sv  Broadcast launch to tile input register latency
// ---------------------------------------------------------------------------

module bcast_monitor (
  input  logic               clk,
  input  logic               rst_n,

  // word taken by the launch register
  input  logic               word_taken,
  input  logic [1:0]         word_kind,
  input  logic [7:0]         word_index,
  input  logic [31:0]        word_value,
  input  logic [191:0]       vector_data,

  // input register of every tile
  input  logic [7:0]         tile_valid,
  input  logic [7:0][201:0]  tile_word
);

  localparam logic [1:0] KIND_VECTOR = 2'd0;

  int     limit;
  int     worst;
  int     words;
  int     errors;
  longint cycle;

  logic [201:0] sent_word  [8][$];
  longint       sent_cycle [8][$];

  initial begin
    if (!$value$plusargs("bcast_limit=%d", limit)) begin
      limit = 4;
    end
    worst = 0;
    words = 0;
    errors = 0;
    cycle = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("bound bcast_cycles max %0d limit %0d FAIL: %s at cycle %0d", worst, limit, message, cycle);
    $fatal(1, "broadcast latency bound exceeded");
  endtask

  // Cycles count from the one in which the launch takes the word to the one
  // in which a tile's input register holds it.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int t = 0; t < 8; t++) begin
        sent_word[t].delete();
        sent_cycle[t].delete();
      end
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (tile_valid[t]) begin
          longint distance;
          if (sent_word[t].size() == 0) begin
            fail($sformatf("tile %0d took a word that was not launched", t));
          end else begin
            distance = cycle - sent_cycle[t].pop_front();
            if (tile_word[t] !== sent_word[t].pop_front()) begin
              fail($sformatf("tile %0d took a word other than the next one launched", t));
            end
            words++;
            if (distance > worst) begin
              worst = int'(distance);
            end
            if (distance > limit) begin
              fail($sformatf("tile %0d took a word %0d cycles after its launch", t, distance));
            end
          end
        end
        if (sent_cycle[t].size() != 0 && cycle - sent_cycle[t][0] > limit) begin
          fail($sformatf("tile %0d holds no word %0d cycles after a launch", t, limit));
        end
      end
      if (word_taken) begin
        for (int t = 0; t < 8; t++) begin
          sent_word[t].push_back({word_kind, word_index,
                                  word_kind == KIND_VECTOR ? vector_data : {160'd0, word_value}});
          sent_cycle[t].push_back(cycle);
        end
      end
    end
  end

  final begin
    if (errors == 0) begin
      if (words == 0) begin
        $display("bound bcast_cycles max 0 limit %0d FAIL: no broadcast word seen", limit);
      end else begin
        $display("bound bcast_cycles max %0d limit %0d PASS (%0d words at 8 tiles)", worst, limit, words);
      end
    end
  end

endmodule

bind solver_top bcast_monitor bcast_bound (
  .clk         (clk_core),
  .rst_n       (core_reset_n),
  .word_taken  (u_bcast_launch.word_taken),
  .word_kind   (word_kind),
  .word_index  (word_index),
  .word_value  (word_value),
  .vector_data (drain_data),
  .tile_valid  ({u_tile_7.broadcast.input_valid, u_tile_6.broadcast.input_valid,
                 u_tile_5.broadcast.input_valid, u_tile_4.broadcast.input_valid,
                 u_tile_3.broadcast.input_valid, u_tile_2.broadcast.input_valid,
                 u_tile_1.broadcast.input_valid, u_tile_0.broadcast.input_valid}),
  .tile_word   ({u_tile_7.broadcast.input_word, u_tile_6.broadcast.input_word,
                 u_tile_5.broadcast.input_word, u_tile_4.broadcast.input_word,
                 u_tile_3.broadcast.input_word, u_tile_2.broadcast.input_word,
                 u_tile_1.broadcast.input_word, u_tile_0.broadcast.input_word})
);
