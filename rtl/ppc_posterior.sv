// Posterior of one frame: s = a_t + b_t, Z = LSE5(s), called state argmax s and its confidence

module ppc_posterior (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         capture,
  input  logic         pair,
  input  logic [59:0]  vector,
  input  logic [59:0]  alpha,
  input  logic [7:0]   frame,
  output logic         out_valid,
  output logic [2:0]   out_state,
  output logic [7:0]   out_confidence,
  output logic [7:0]   out_frame,
  output logic         busy
);

  logic [4:0] valid;
  logic [7:0] tag [5];

  // b_t waits for a_t
  logic [59:0] beta;

  always_ff @(posedge clk)
    if (advance && capture) begin
      beta <= vector;
      tag[0] <= frame;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid <= 5'd0;
    else if (advance) begin
      if (capture)
        valid[0] <= 1'b1;
      else if (pair)
        valid[0] <= 1'b0;
      valid[1] <= pair && valid[0];
      valid[2] <= valid[1];
      valid[3] <= valid[2];
      valid[4] <= valid[3];
    end

  // Sum
  logic signed [12:0] s [5];

  for (genvar k = 0; k < 5; k++) begin : g_sum
    always_ff @(posedge clk)
      if (advance && pair)
        s[k] <= 13'($signed(alpha[12*k +: 12])) + 13'($signed(beta[12*k +: 12]));
  end

  always_ff @(posedge clk)
    if (advance && pair)
      tag[1] <= tag[0];

  // Level 1
  logic signed [13:0] y01;
  logic signed [13:0] y23;
  logic signed [12:0] max01;
  logic signed [12:0] max23;
  logic signed [12:0] s4_2;
  logic [1:0] state01;
  logic [1:0] state23;

  logic signed [13:0] d01;
  logic signed [13:0] d23;
  logic [3:0] t01;
  logic [3:0] t23;

  assign d01 = 14'(s[0]) - 14'(s[1]);
  assign d23 = 14'(s[2]) - 14'(s[3]);

  ppc_lse_correction #(.WIDTH(14)) u_t01 (.difference(d01), .value(t01));
  ppc_lse_correction #(.WIDTH(14)) u_t23 (.difference(d23), .value(t23));

  always_ff @(posedge clk)
    if (advance) begin
      y01 <= (d01[13] ? 14'(s[1]) : 14'(s[0])) + 14'(t01);
      y23 <= (d23[13] ? 14'(s[3]) : 14'(s[2])) + 14'(t23);
      max01 <= d01[13] ? s[1] : s[0];
      max23 <= d23[13] ? s[3] : s[2];
      state01 <= d01[13] ? 2'd1 : 2'd0;
      state23 <= d23[13] ? 2'd3 : 2'd2;
      s4_2 <= s[4];
      tag[2] <= tag[1];
    end

  // Level 2
  logic signed [14:0] y;
  logic signed [12:0] max03;
  logic signed [12:0] s4_3;
  logic [1:0] state03;

  logic signed [14:0] d2;
  logic [3:0] t2;

  assign d2 = 15'(y01) - 15'(y23);

  ppc_lse_correction #(.WIDTH(15)) u_t2 (.difference(d2), .value(t2));

  always_ff @(posedge clk)
    if (advance) begin
      y <= (d2[14] ? 15'(y23) : 15'(y01)) + 15'(t2);
      max03 <= (max01 >= max23) ? max01 : max23;
      state03 <= (max01 >= max23) ? state01 : state23;
      s4_3 <= s4_2;
      tag[3] <= tag[2];
    end

  // Level 3, ties to the lowest state
  // Z - s(c) lies between 0 and 26, so only the low five bits of Z and s(c) are kept.
  logic signed [15:0] z_next;
  logic signed [12:0] smax_next;
  logic [4:0] z;
  logic [4:0] smax;
  logic [2:0] state;

  logic signed [15:0] d3;
  logic [3:0] t3;

  assign d3 = 16'(y) - 16'(s4_3);

  ppc_lse_correction #(.WIDTH(16)) u_t3 (.difference(d3), .value(t3));

  assign z_next = (d3[15] ? 16'(s4_3) : 16'(y)) + 16'(t3);
  assign smax_next = (s4_3 > max03) ? s4_3 : max03;

  always_ff @(posedge clk)
    if (advance) begin
      z <= z_next[4:0];
      smax <= smax_next[4:0];
      state <= (s4_3 > max03) ? 3'd4 : {1'b0, state03};
      tag[4] <= tag[3];
    end

  // Confidence C[Z - s(c)]
  // The default serves a gap of 26, the largest there is.
  logic [4:0] gap;
  logic [7:0] confidence;

  assign gap = z - smax;

  always_comb
    case (gap)
      5'd0: confidence = 8'd255;
      5'd1: confidence = 8'd240;
      5'd2: confidence = 8'd226;
      5'd3: confidence = 8'd212;
      5'd4: confidence = 8'd199;
      5'd5: confidence = 8'd187;
      5'd6: confidence = 8'd176;
      5'd7: confidence = 8'd165;
      5'd8: confidence = 8'd155;
      5'd9: confidence = 8'd146;
      5'd10: confidence = 8'd137;
      5'd11: confidence = 8'd129;
      5'd12: confidence = 8'd121;
      5'd13: confidence = 8'd114;
      5'd14: confidence = 8'd107;
      5'd15: confidence = 8'd100;
      5'd16: confidence = 8'd94;
      5'd17: confidence = 8'd88;
      5'd18: confidence = 8'd83;
      5'd19: confidence = 8'd78;
      5'd20: confidence = 8'd73;
      5'd21: confidence = 8'd69;
      5'd22: confidence = 8'd65;
      5'd23: confidence = 8'd61;
      5'd24: confidence = 8'd57;
      5'd25: confidence = 8'd54;
      default: confidence = 8'd50;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= valid[4];

  always_ff @(posedge clk)
    if (advance) begin
      out_state <= state;
      out_confidence <= confidence;
      out_frame <= tag[4];
    end

  assign busy = (valid != 5'd0) || out_valid;

  // The pairwise operator never decreases when an input grows, so Z is at most s(c) + 26
  always_ff @(posedge clk)
    assert ((rst_n && advance && valid[3] && (16'(z_next) - 16'(smax_next) > 16'd26)) !== 1'b1)
      else $error("posterior gap above 26");

endmodule
