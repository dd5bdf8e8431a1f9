// The chunk router takes the chunk stream through a two-entry register slice, so chunk_tready and every
// input are registers, and steers the head beat by its tdest to that partition's boundary register. A beat
// moves only while its partition holds a credit (eight after reset, one back per chk_credit), so a beat
// without credit waits at the head and blocks the stream. A beat for a partition with no outstanding
// request is taken off the stream, dropped and reported, and uses no credit.

module ppc_chunk_router (
  input  logic             clk,
  input  logic             rst_n,

  // Chunk stream
  input  logic             chunk_tvalid,
  output logic             chunk_tready,
  input  logic [63:0]      chunk_tdata,
  input  logic [1:0]       chunk_tdest,
  input  logic             chunk_tlast,

  // Requests that went out on creq
  input  logic             request_sent,
  input  logic [1:0]       request_dest,

  // Partitions
  output logic [3:0]       chk_valid,
  output logic [3:0]       chk_last,
  output logic [3:0][63:0] chk_data,
  input  logic [3:0]       chk_credit,

  output logic [3:0]       beat_dropped
);

  logic            head_valid;
  logic [63:0]     head_data;
  logic [1:0]      head_dest;
  logic            head_last;
  logic            skid_valid;
  logic [63:0]     skid_data;
  logic [1:0]      skid_dest;
  logic            skid_last;
  logic            skid_valid_next;
  logic            accept;
  logic            head_free;
  logic            send;
  logic            drop;
  logic [3:0]      credit_return;
  logic [3:0][3:0] credit;
  logic [3:0][1:0] outstanding;
  logic [3:0]      has_credit;
  logic [3:0]      has_request;
  logic [3:0]      send_to;
  logic [3:0]      request_to;
  logic [3:0]      last_to;

  // Head decision
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      has_credit[p] = credit[p] != 4'd0;
      has_request[p] = outstanding[p] != 2'd0;
      send_to[p] = send && head_dest == 2'(p);
      request_to[p] = request_sent && request_dest == 2'(p);
      last_to[p] = send_to[p] && head_last;
    end
  end

  assign drop = head_valid && !has_request[head_dest];
  assign send = head_valid && has_request[head_dest] && has_credit[head_dest];
  assign head_free = !head_valid || send || drop;

  // Input register slice
  assign accept = chunk_tvalid && chunk_tready;
  assign skid_valid_next = !head_free && (skid_valid || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      chunk_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      chunk_tready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : chunk_tdata;
      head_dest <= skid_valid ? skid_dest : chunk_tdest;
      head_last <= skid_valid ? skid_last : chunk_tlast;
    end
    if (!head_free && accept) begin
      skid_data <= chunk_tdata;
      skid_dest <= chunk_tdest;
      skid_last <= chunk_tlast;
    end
  end

  // Credits and outstanding requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= 4'd8;
        outstanding[p] <= 2'd0;
      end
    end else begin
      credit_return <= chk_credit;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= credit[p] + 4'(credit_return[p]) - 4'(send_to[p]);
        outstanding[p] <= outstanding[p] + 2'(request_to[p]) - 2'(last_to[p]);
      end
    end
  end

  // Partition boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid <= '0;
      beat_dropped <= '0;
    end else begin
      chk_valid <= send_to;
      for (int p = 0; p < 4; p++) begin
        beat_dropped[p] <= drop && head_dest == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (send_to[p]) begin
        chk_data[p] <= head_data;
        chk_last[p] <= head_last;
      end
    end
  end

  // Checks, held off while in reset because a random start state is only cleared by the first clock
  // edge of the reset. An unknown condition passes.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      assert ((rst_n && (send_to[p] && credit[p] == 4'd0)) !== 1'b1)
        else $error("chunk beat sent to partition %0d without a credit", p);
      assert ((rst_n && (credit[p] > 4'd8)) !== 1'b1)
        else $error("partition %0d returned more chunk credits than it was given", p);
      assert ((rst_n && (outstanding[p] > 2'd2)) !== 1'b1)
        else $error("partition %0d has more than two chunk requests outstanding", p);
    end
  end

endmodule
