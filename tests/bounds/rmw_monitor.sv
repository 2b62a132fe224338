// ---------------------------------------------------------------------------
// rmw_monitor.sv  Contribution read-modify-write cycles on the pose banks
// ---------------------------------------------------------------------------

module rmw_monitor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [4:0]      request,
  input  logic [4:0]      write,
  input  logic [4:0][7:0] address,
  input  logic [4:0]      grant
);

  int     limit;
  int     worst;
  int     pairs;
  int     errors;
  longint cycle;

  // Open reads, oldest first
  typedef struct {
    int     bank;
    int     address;
    longint cycle;
  } read_t;

  read_t open_read [$];

  initial begin
    if (!$value$plusargs("rmw_limit=%d", limit)) begin
      limit = 7;
    end
    worst = 0;
    pairs = 0;
    errors = 0;
    cycle = 0;
  end

  task automatic fail(input string message);
    errors++;
    $display("bound rmw_cycles max %0d limit %0d FAIL: %s at cycle %0d in %m", worst, limit, message, cycle);
    $fatal(1, "read-modify-write bound exceeded");
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      open_read.delete();
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (request[b] && !grant[b]) begin
          fail($sformatf("contribution access to bank %0d refused", b));
        end

        // Index writes have no read before them and are not counted.
        if (request[b] && grant[b] && write[b]) begin
          for (int n = 0; n < open_read.size(); n++) begin
            if (open_read[n].bank == b && open_read[n].address == int'(address[b])) begin
              longint distance;
              distance = cycle - open_read[n].cycle;
              open_read.delete(n);
              pairs++;
              if (distance > worst) begin
                worst = int'(distance);
              end
              if (distance > limit) begin
                fail($sformatf("bank %0d address %0d written %0d cycles after its read", b, address[b], distance));
              end
              break;
            end
          end
        end
      end

      for (int b = 0; b < 5; b++) begin
        if (request[b] && grant[b] && !write[b]) begin
          open_read.push_back('{b, int'(address[b]), cycle});
        end
      end

      // A read whose write is overdue fails at once.
      if (open_read.size() != 0 && cycle - open_read[0].cycle > limit) begin
        fail($sformatf("bank %0d address %0d not written within %0d cycles of its read",
                       open_read[0].bank, open_read[0].address, limit));
      end
    end
  end

  final begin
    if (errors == 0) begin
      if (pairs == 0) begin
        $display("bound rmw_cycles max 0 limit %0d FAIL: no read-modify-write seen in %m", limit);
      end else begin
        $display("bound rmw_cycles max %0d limit %0d PASS (%0d updates)", worst, limit, pairs);
      end
    end
  end

endmodule

bind solver_tile rmw_monitor rmw_bound (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (pose_request[AGENT_CONTRIB]),
  .write   (pose_write[AGENT_CONTRIB]),
  .address (pose_address[AGENT_CONTRIB]),
  .grant   (pose_grant[AGENT_CONTRIB])
);
