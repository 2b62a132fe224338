// ---------------------------------------------------------------------------
// vector_unit.sv  Shared FMA lane for element-wise work
// ---------------------------------------------------------------------------

// A granted request in cycle g issues from registers in g+1, takes its
// addend in g+3 and returns its result in g+5. User 0 (contributions) takes
// its addend from the forwarding register or the lane result, the last user
// (dot products) from its running sum or the lane result, and the others
// give it with the request.
module vector_unit #(
  parameter int USERS = 4,
  parameter int TAG   = 10,
  parameter int CHAIN = USERS - 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [USERS-1:0]           request,
  input  logic [USERS-1:0][31:0]     request_a,
  input  logic [USERS-1:0][31:0]     request_b,
  input  logic [USERS-1:0][31:0]     request_c,
  input  logic [USERS-1:0][TAG-1:0]  request_tag,
  output logic [USERS-1:0]           grant,

  input  logic [31:0]                forward_c,
  input  logic                       forward_result_next,
  input  logic [31:0]                chain_c,

  output logic [31:0]                result,
  output logic [USERS-1:0]           result_valid,
  output logic [TAG-1:0]             result_tag
);

  localparam int FORWARD_USER = 0;
  localparam int CHAIN_USER = CHAIN;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  logic [USERS-1:0] winner;

  always_comb begin
    winner = '0;
    for (int n = USERS - 1; n >= 0; n--) begin
      if (request[n]) begin
        winner = '0;
        winner[n] = 1'b1;
      end
    end
    grant = winner;
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [31:0]      issue_a;
  logic [31:0]      issue_b;
  logic [31:0]      chosen_a;
  logic [31:0]      chosen_b;
  logic [31:0]      chosen_c;
  logic [TAG-1:0]   chosen_tag;

  always_comb begin
    chosen_a = '0;
    chosen_b = '0;
    chosen_c = '0;
    chosen_tag = '0;
    for (int n = 0; n < USERS; n++) begin
      if (winner[n]) begin
        chosen_a = request_a[n];
        chosen_b = request_b[n];
        chosen_c = request_c[n];
        chosen_tag = request_tag[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_a <= chosen_a;
    issue_b <= chosen_b;
  end

  // ---------------------------------------------------------------------------
  // Owner, tag and addend pipelines
  // ---------------------------------------------------------------------------

  logic [USERS-1:0] owner [1:5];
  logic [TAG-1:0]   tag [1:5];
  logic [31:0]      addend [1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        owner[s] <= '0;
      end
    end else begin
      owner[1] <= winner;
      for (int s = 2; s <= 5; s++) begin
        owner[s] <= owner[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= chosen_tag;
    addend[1] <= chosen_c;
    for (int s = 2; s <= 5; s++) begin
      tag[s] <= tag[s - 1];
    end
    for (int s = 2; s <= 3; s++) begin
      addend[s] <= addend[s - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------

  localparam logic [1:0] ADDEND_OWN = 2'd0;
  localparam logic [1:0] ADDEND_FORWARD = 2'd1;
  localparam logic [1:0] ADDEND_CHAIN = 2'd2;
  localparam logic [1:0] ADDEND_RESULT = 2'd3;

  // Addend source for the next cycle, registered so that the addend passes
  // one mux level between flops and the lane
  logic [1:0]  addend_source;
  logic [1:0]  addend_source_next;
  logic [31:0] lane_c;

  always_comb begin
    if (owner[2][FORWARD_USER]) begin
      addend_source_next = forward_result_next ? ADDEND_RESULT : ADDEND_FORWARD;
    end else if (owner[2][CHAIN_USER]) begin
      addend_source_next = owner[4][CHAIN_USER] ? ADDEND_RESULT : ADDEND_CHAIN;
    end else begin
      addend_source_next = ADDEND_OWN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addend_source <= ADDEND_OWN;
    end else begin
      addend_source <= addend_source_next;
    end
  end

  always_comb begin
    case (addend_source)
      ADDEND_FORWARD: lane_c = forward_c;
      ADDEND_CHAIN: lane_c = chain_c;
      ADDEND_RESULT: lane_c = result;
      default: lane_c = addend[3];
    endcase
  end

  fma_lane lane (
    .clk    (clk),
    .a      (issue_a),
    .b      (issue_b),
    .c      (lane_c),
    .result (result)
  );

  always_comb begin
    result_valid = owner[5];
    result_tag = tag[5];
  end

endmodule
