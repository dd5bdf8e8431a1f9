// Every chk_req pulse adds one pending request for its partition, and pending requests leave on the creq
// port one at a time, round-robin over the partitions that have one. The output register is reloaded in
// the cycle it transfers, so a request can leave every cycle. The router learns of each transfer a cycle
// later, which is still before the first beat of the answering chunk can reach its head register.

module ppc_chunk_requests (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] chk_req,

  // Request port
  output logic       creq_valid,
  input  logic       creq_ready,
  output logic [1:0] creq_dest,

  // To the router
  output logic       request_sent,
  output logic [1:0] request_dest
);

  logic [3:0]      request_seen;
  logic [3:0][1:0] pending;
  logic [3:0]      waiting;
  logic [3:0]      take;
  logic [1:0]      last_grant;
  logic [1:0]      grant;
  logic            grant_valid;
  logic            load;

  // Round-robin choice
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      waiting[p] = pending[p] != 2'd0;
    end
    grant = last_grant;
    grant_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_grant + 2'(step))]) begin
        grant = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
  end

  assign load = !creq_valid || creq_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p] = load && grant_valid && grant == 2'(p);
    end
  end

  // Pending counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= '0;
      pending <= '0;
    end else begin
      request_seen <= chk_req;
      for (int p = 0; p < 4; p++) begin
        pending[p] <= pending[p] + 2'(request_seen[p]) - 2'(take[p]);
      end
    end
  end

  // Request port and transfer report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creq_valid <= 1'b0;
      creq_dest <= 2'd0;
      last_grant <= 2'd3;
      request_sent <= 1'b0;
      request_dest <= 2'd0;
    end else begin
      if (load) begin
        creq_valid <= grant_valid;
      end
      if (load && grant_valid) begin
        creq_dest <= grant;
        last_grant <= grant;
      end
      request_sent <= creq_valid && creq_ready;
      request_dest <= creq_dest;
    end
  end

  // Checks, held off while in reset because a random start state is only cleared by the first clock
  // edge of the reset. An unknown condition passes.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      assert ((rst_n && (pending[p] > 2'd2)) !== 1'b1)
        else $error("partition %0d has more than two chunk requests pending", p);
    end
  end

endmodule
