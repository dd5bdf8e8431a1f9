// One emission lane computes L = K - ((x0 - mu0)^2 * iv0 + (x1 - mu1)^2 * iv1) >> 12 in four register stages.
// The weights arrive one cycle and K two cycles after the samples and means.
module ppc_emission_lane (
  input  logic               clk,
  input  logic [11:0]        x0,
  input  logic [11:0]        x1,
  input  logic [11:0]        mu0,
  input  logic [11:0]        mu1,
  input  logic [7:0]         iv0,
  input  logic [7:0]         iv1,
  input  logic signed [11:0] k,
  output logic signed [21:0] level
);

  // Distance to the mean
  logic [11:0] dist0;
  logic [11:0] dist1;

  always_ff @(posedge clk) begin
    dist0 <= (x0 >= mu0) ? x0 - mu0 : mu0 - x0;
    dist1 <= (x1 >= mu1) ? x1 - mu1 : mu1 - x1;
  end

  // Squares. Each cross product a[i] a[j] (i < j) appears once, doubled, which roughly halves the
  // partial products of a general 12x12 multiplier. Bit 1 of a square is always 0 and bit 0 equals
  // a[0], so only bits 23:2 come from the sum.
  function automatic logic [23:2] square_high(input logic [11:0] a);
    logic [23:0] sum;
    sum = '0;
    for (int i = 0; i < 12; i++) begin
      sum = sum + (a[i] ? ((24'(a) >> (i + 1)) << (2 * i + 2)) | (24'd1 << (2 * i)) : 24'd0);
    end
    return sum[23:2];
  endfunction

  logic [23:2] square0_high;
  logic [23:2] square1_high;
  logic        square0_low;
  logic        square1_low;
  logic [7:0]  square_iv0;
  logic [7:0]  square_iv1;
  logic [23:0] square0;
  logic [23:0] square1;

  always_ff @(posedge clk) begin
    square0_high <= square_high(dist0);
    square1_high <= square_high(dist1);
    square0_low  <= dist0[0];
    square1_low  <= dist1[0];
    square_iv0   <= iv0;
    square_iv1   <= iv1;
  end

  assign square0 = {square0_high, 1'b0, square0_low};
  assign square1 = {square1_high, 1'b0, square1_low};

  // Weighted squares
  logic [31:0]        product0;
  logic [31:0]        product1;
  logic signed [11:0] product_k;

  always_ff @(posedge clk) begin
    product0  <= square0 * square_iv0;
    product1  <= square1 * square_iv1;
    product_k <= k;
  end

  // K minus the shifted sum. Filling the low bits of K with ones turns the floor of the
  // sum into an arithmetic shift of one difference:
  // K - floor(P / 4096) = floor((4096 K + 4095 - P) / 4096).
  logic signed [34:0] difference;

  assign difference = 35'(signed'({product_k, 12'hfff})) - 35'(product0) - 35'(product1);

  // The level lies between -2048 - 2088125 and 2047, so 22 bits hold it
  always_ff @(posedge clk) begin
    level <= 22'(difference >>> 12);
  end

endmodule
