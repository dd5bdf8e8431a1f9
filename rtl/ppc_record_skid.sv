// Four-record skid FIFO for one partition's pulse port, without record bits 39:38

module ppc_record_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [61:0] push_data,
  input  logic        pop,
  output logic        filled,
  output logic [61:0] head
);

  logic [61:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;

  assign filled = count != 3'd0;
  assign head = entry[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(pop);
      count <= count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  // Checks, held off while in reset because a random start state is only cleared by the first clock
  // edge of the reset. An unknown condition passes.
  always_ff @(posedge clk) begin
    assert ((rst_n && (push && count == 3'd4 && !pop)) !== 1'b1)
      else $error("record arrived at a full skid FIFO and was lost");
    assert ((rst_n && (pop && !filled)) !== 1'b1)
      else $error("skid FIFO popped while empty");
  end

endmodule
