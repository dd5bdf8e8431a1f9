// Records wait in a four-entry queue, get their mean confidence from a two-bit-per-cycle divider and leave
// on pls_valid/pls_data while the partition holds a credit. The partition starts with four credits, spends
// one per record and gets one back per pls_credit pulse. The sequencer stops the backward unless three
// entries are free, which covers the most records the pulse former can push before it looks again.

module ppc_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [69:0]  push_record,
  input  logic         credit,
  output logic         room_next,
  output logic         pls_valid,
  output logic [63:0]  pls_data,
  output logic         evt_record,
  output logic         evt_chunk,
  output logic         busy
);

  // Queue
  logic [69:0] entry [4];
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic pop;
  logic [2:0] count_next;

  assign count_next = count + 3'(push) - 3'(pop);
  assign room_next = count_next <= 3'd1;

  always_ff @(posedge clk)
    if (push)
      entry[tail] <= push_record;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count_next;
    end

  // Credits
  logic [2:0] credits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      credits <= 3'd4;
    else
      credits <= credits + 3'(credit) - 3'(pop);

  // Divider: mean = floor(sum / width), two quotient bits a cycle
  logic dividing;
  logic [1:0] round;
  logic [69:16] record;
  logic [16:0] remainder;
  logic [5:0] quotient;

  assign pop = (count != 3'd0) && !dividing && (credits != 3'd0);

  logic [8:0] width;
  logic [3:0] shift_high;
  logic [3:0] shift_low;
  logic [16:0] trial_high;
  logic [16:0] remainder_mid;
  logic [16:0] trial_low;
  logic bit_high;
  logic bit_low;

  assign width = {1'b0, record[31:24]} + 9'd1;
  assign shift_high = 4'd7 - {1'b0, round, 1'b0};
  assign shift_low = shift_high - 4'd1;
  assign trial_high = 17'(width) << shift_high;
  assign bit_high = remainder >= trial_high;
  assign remainder_mid = bit_high ? remainder - trial_high : remainder;
  assign trial_low = 17'(width) << shift_low;
  assign bit_low = remainder_mid >= trial_low;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dividing <= 1'b0;
      round <= 2'd0;
    end else if (pop) begin
      dividing <= 1'b1;
      round <= 2'd0;
    end else if (dividing) begin
      round <= round + 2'd1;
      if (round == 2'd3)
        dividing <= 1'b0;
    end

  always_ff @(posedge clk)
    if (pop) begin
      record <= entry[head][69:16];
      remainder <= {1'b0, entry[head][15:0]};
    end else if (dividing) begin
      remainder <= bit_low ? remainder_mid - trial_low : remainder_mid;
      quotient <= {quotient[3:0], bit_high, bit_low};
    end

  // Output registers
  logic done;

  assign done = dividing && (round == 2'd3);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pls_valid <= 1'b0;
      evt_chunk <= 1'b0;
    end else begin
      pls_valid <= done;
      evt_chunk <= done && record[69];
    end

  // Bits 39:38 carry the partition number, which the top fills in
  logic [61:0] pls_fields;

  always_ff @(posedge clk)
    if (done)
      pls_fields <= {record, quotient, bit_high, bit_low};

  assign pls_data = {pls_fields[61:38], 2'b00, pls_fields[37:0]};

  assign evt_record = pls_valid;
  assign busy = (count != 3'd0) || dividing || pls_valid;

  always_ff @(posedge clk)
    assert ((rst_n && (push && count == 3'd4 && !pop)) !== 1'b1)
      else $error("record queue overflow");

endmodule
