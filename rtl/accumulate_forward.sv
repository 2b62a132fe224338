// ---------------------------------------------------------------------------
// accumulate_forward.sv  Addend select for contribution read-modify-write
// ---------------------------------------------------------------------------

// The addend is selected a cycle ahead from the raw macro outputs and held
// in a register that feeds the lane input mux directly. An in-flight result
// is not known a cycle ahead. That case is flagged with take_result_next,
// and the lane input mux then takes the lane results. While the column walk
// runs, the block product engine uses the same path to pick half a block
// word.
module accumulate_forward (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [2:0]        select_next,
  input  logic [2:0]        pose_bank_next,

  input  logic [4:0][63:0]  pose_bank_data,

  input  logic              block_capture,
  input  logic [1:0]        block_capture_bank,
  input  logic [3:0][127:0] block_read_data,

  input  logic              engine_capture,
  input  logic [1:0]        engine_capture_bank,
  input  logic              engine_capture_high,

  input  logic              write_capture,
  input  logic [31:0]       low_result,
  input  logic [31:0]       high_result,

  output logic              take_result_next,
  output logic [31:0]       low_addend,
  output logic [31:0]       high_addend
);

  localparam logic [2:0] FROM_POSE = 3'd0;
  localparam logic [2:0] FROM_RESULT = 3'd1;
  localparam logic [2:0] FROM_LAST_WRITE = 3'd2;
  localparam logic [2:0] FROM_BLOCK_LOW = 3'd3;
  localparam logic [2:0] FROM_BLOCK_HIGH = 3'd4;

  logic [127:0] block_word;
  logic [127:0] block_word_next;
  logic [63:0]  last_write;
  logic [63:0]  last_write_next;
  logic [63:0]  addend_next;
  logic         capture;
  logic [1:0]   capture_bank;
  logic [2:0]   select;

  always_comb begin
    capture = block_capture || engine_capture;
    capture_bank = engine_capture ? engine_capture_bank : block_capture_bank;
    select = select_next;
    if (engine_capture) begin
      select = engine_capture_high ? FROM_BLOCK_HIGH : FROM_BLOCK_LOW;
    end

    block_word_next = capture ? block_read_data[capture_bank] : block_word;
    last_write_next = write_capture ? {high_result, low_result} : last_write;
    take_result_next = rst_n && select_next == FROM_RESULT;
    case (select)
      FROM_LAST_WRITE: addend_next = last_write_next;
      FROM_BLOCK_LOW: addend_next = block_word_next[63:0];
      FROM_BLOCK_HIGH: addend_next = block_word_next[127:64];
      default: addend_next = pose_bank_data[pose_bank_next];
    endcase
  end

  always_ff @(posedge clk) begin
    block_word <= block_word_next;
    last_write <= last_write_next;
    {high_addend, low_addend} <= addend_next;
  end

endmodule
