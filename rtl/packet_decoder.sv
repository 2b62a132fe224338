// ---------------------------------------------------------------------------
// packet_decoder.sv  Input packet parser and configuration writes
// ---------------------------------------------------------------------------

module packet_decoder (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,

  // linearizer link
  input  logic         link_open,
  input  logic         lin_valid,
  input  logic [127:0] lin_data,
  output logic         lin_ready_register,

  // contribution beats to the router
  output logic         route_valid,
  output logic [127:0] route_data,
  output logic         route_last,
  output logic [2:0]   route_tile,
  input  logic         route_ready,

  // solve control
  output logic         solve_request,
  output logic         cost_request,
  input  logic         enter_accumulate,
  input  logic         enter_wait_cost,
  input  logic         drop_count_clear,
  output logic [15:0]  drop_count,
  output logic [7:0]   iteration_limit,

  // configuration and cost writes to the scalar unit
  output logic         config_valid,
  output logic [2:0]   config_address,
  output logic [31:0]  config_value
);

  localparam logic [3:0] TYPE_CONFIG  = 4'd1;
  localparam logic [3:0] TYPE_INDEX   = 4'd2;
  localparam logic [3:0] TYPE_DIAG    = 4'd3;
  localparam logic [3:0] TYPE_OFFDIAG = 4'd4;
  localparam logic [3:0] TYPE_SOLVE   = 4'd5;
  localparam logic [3:0] TYPE_COST    = 4'd6;

  localparam logic [1:0] PHASE_ACCUMULATE = 2'd0;
  localparam logic [1:0] PHASE_SOLVE      = 2'd1;
  localparam logic [1:0] PHASE_WAIT_COST  = 2'd2;

  localparam logic [7:0] RESET_ITERATIONS = 8'd32;

  // Scalar unit addresses of the costs, which CONFIG leaves free
  localparam logic [2:0] CONFIG_SOLVE_COST = 3'd0;
  localparam logic [2:0] CONFIG_TRIAL_COST = 3'd7;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  // Two entries behind a registered ready, so a beat offered in the cycle
  // after the buffer fills still has a place.
  logic [127:0] entry_data [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_count;
  logic [1:0]   entry_count_next;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic [127:0] head;

  always_comb begin
    push = lin_valid && lin_ready_register;
    head_valid = entry_count != 2'd0;
    head = entry_data[read_pointer];
    entry_count_next = entry_count + {1'b0, push} - {1'b0, pop};
  end

  for (genvar e = 0; e < 2; e++) begin : entry
    logic         write_enable;
    logic         write_clock;
    logic [127:0] data;

    always_comb begin
      write_enable = push && write_pointer == 1'(e);
    end

    clock_gate u_clock_gate (
      .clk         (clk_core),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      data <= lin_data;
    end

    assign entry_data[e] = data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_count <= 2'd0;
      lin_ready_register <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      entry_count <= entry_count_next;
      lin_ready_register <= link_open && entry_count_next != 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Header decode
  // ---------------------------------------------------------------------------

  logic [1:0]  phase;
  logic [3:0]  payload_remaining;
  logic        payload_forward;
  logic [2:0]  payload_tile;

  logic        header_beat;
  logic [3:0]  header_type;
  logic [7:0]  header_address;
  logic [31:0] header_value;
  logic        accumulating;
  logic        slot_invalid;
  logic        address_invalid;
  logic        is_contribution;
  logic        header_forward;
  logic        header_config;
  logic        header_solve;
  logic        header_cost;
  logic        header_drop;
  logic [3:0]  header_payload;

  always_comb begin
    header_beat = payload_remaining == 4'd0;
    header_type = head[3:0];
    header_address = head[31:24];
    header_value = head[63:32];
    accumulating = phase == PHASE_ACCUMULATE;
    slot_invalid = head[22:16] >= 7'd112;
    address_invalid = header_address == 8'd0 || header_address > 8'd6;
    is_contribution = header_type == TYPE_INDEX || header_type == TYPE_DIAG || header_type == TYPE_OFFDIAG;

    header_forward = accumulating && is_contribution && !(header_type == TYPE_OFFDIAG && slot_invalid);
    header_config = accumulating && header_type == TYPE_CONFIG && !address_invalid;
    header_solve = accumulating && header_type == TYPE_SOLVE;
    header_cost = phase == PHASE_WAIT_COST && header_type == TYPE_COST;
    header_drop = !(header_forward || header_config || header_solve || header_cost);

    // Payload beats of a dropped contribution are still taken.
    case (header_type)
      TYPE_INDEX   : header_payload = 4'd14;
      TYPE_DIAG    : header_payload = 4'd7;
      TYPE_OFFDIAG : header_payload = 4'd9;
      default      : header_payload = 4'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Beat routing
  // ---------------------------------------------------------------------------

  logic beat_forward;
  logic header_taken;

  always_comb begin
    beat_forward = header_beat ? header_forward : payload_forward;
    route_valid = head_valid && beat_forward;
    route_data = head;
    route_last = !header_beat && payload_remaining == 4'd1;
    route_tile = header_beat ? head[10:8] : payload_tile;
    pop = head_valid && (!beat_forward || route_ready);
    header_taken = pop && header_beat;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      payload_remaining <= 4'd0;
      payload_forward <= 1'b0;
      payload_tile <= 3'd0;
    end else if (header_taken) begin
      payload_remaining <= header_payload;
      payload_forward <= header_forward;
      payload_tile <= head[10:8];
    end else if (pop) begin
      payload_remaining <= payload_remaining - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase and solve requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= PHASE_ACCUMULATE;
    end else if (header_taken && (header_solve || header_cost)) begin
      phase <= PHASE_SOLVE;
    end else if (enter_wait_cost) begin
      phase <= PHASE_WAIT_COST;
    end else if (enter_accumulate) begin
      phase <= PHASE_ACCUMULATE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      solve_request <= 1'b0;
      cost_request <= 1'b0;
    end else begin
      solve_request <= header_taken && header_solve;
      cost_request <= header_taken && header_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Dropped-packet count
  // ---------------------------------------------------------------------------

  logic drop_now;

  always_comb begin
    drop_now = header_taken && header_drop;
  end

  // A drop in the cycle of the clear belongs to the next report.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else if (drop_count_clear) begin
      drop_count <= {15'd0, drop_now};
    end else if (drop_now && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and cost writes
  // ---------------------------------------------------------------------------

  // The registers stand in the scalar unit, which takes each write from the
  // register stage below one cycle after its header. An iteration limit is
  // sent too, to address 4, which the scalar unit ignores.
  logic       config_write;
  logic       value_write;
  logic [2:0] value_address;

  always_comb begin
    config_write = header_taken && header_config;
    value_write = header_taken && (header_config || header_solve || header_cost);
    if (header_solve) begin
      value_address = CONFIG_SOLVE_COST;
    end else if (header_cost) begin
      value_address = CONFIG_TRIAL_COST;
    end else begin
      value_address = header_address[2:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      iteration_limit <= RESET_ITERATIONS;
      config_valid <= 1'b0;
    end else begin
      if (config_write && header_address == 8'd4) begin
        iteration_limit <= header_value[7:0];
      end
      config_valid <= value_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (value_write) begin
      config_address <= value_address;
      config_value <= header_value;
    end
  end

endmodule
