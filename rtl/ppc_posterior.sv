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
  logic signed [15:0] z;
  logic signed [12:0] smax;
  logic [2:0] state;

  logic signed [15:0] d3;
  logic [3:0] t3;

  assign d3 = 16'(y) - 16'(s4_3);

  ppc_lse_correction #(.WIDTH(16)) u_t3 (.difference(d3), .value(t3));

  always_ff @(posedge clk)
    if (advance) begin
      z <= (d3[15] ? 16'(s4_3) : 16'(y)) + 16'(t3);
      smax <= (s4_3 > max03) ? s4_3 : max03;
      state <= (s4_3 > max03) ? 3'd4 : {1'b0, state03};
      tag[4] <= tag[3];
    end

  // Confidence C[min(Z - s(c), 127)]
  logic [15:0] gap;
  logic [6:0] index;
  logic [7:0] confidence;

  assign gap = 16'(z) - 16'(smax);
  assign index = (gap > 16'd127) ? 7'd127 : gap[6:0];

  always_comb
    case (index)
      7'd0: confidence = 8'd255;
      7'd1: confidence = 8'd240;
      7'd2: confidence = 8'd226;
      7'd3: confidence = 8'd212;
      7'd4: confidence = 8'd199;
      7'd5: confidence = 8'd187;
      7'd6: confidence = 8'd176;
      7'd7: confidence = 8'd165;
      7'd8: confidence = 8'd155;
      7'd9: confidence = 8'd146;
      7'd10: confidence = 8'd137;
      7'd11: confidence = 8'd129;
      7'd12: confidence = 8'd121;
      7'd13: confidence = 8'd114;
      7'd14: confidence = 8'd107;
      7'd15: confidence = 8'd100;
      7'd16: confidence = 8'd94;
      7'd17: confidence = 8'd88;
      7'd18: confidence = 8'd83;
      7'd19: confidence = 8'd78;
      7'd20: confidence = 8'd73;
      7'd21: confidence = 8'd69;
      7'd22: confidence = 8'd65;
      7'd23: confidence = 8'd61;
      7'd24: confidence = 8'd57;
      7'd25: confidence = 8'd54;
      7'd26: confidence = 8'd50;
      7'd27: confidence = 8'd47;
      7'd28: confidence = 8'd44;
      7'd29: confidence = 8'd42;
      7'd30: confidence = 8'd39;
      7'd31: confidence = 8'd37;
      7'd32: confidence = 8'd35;
      7'd33: confidence = 8'd33;
      7'd34: confidence = 8'd31;
      7'd35: confidence = 8'd29;
      7'd36: confidence = 8'd27;
      7'd37: confidence = 8'd25;
      7'd38: confidence = 8'd24;
      7'd39: confidence = 8'd22;
      7'd40: confidence = 8'd21;
      7'd41: confidence = 8'd20;
      7'd42: confidence = 8'd19;
      7'd43: confidence = 8'd17;
      7'd44: confidence = 8'd16;
      7'd45: confidence = 8'd15;
      7'd46: confidence = 8'd14;
      7'd47: confidence = 8'd14;
      7'd48: confidence = 8'd13;
      7'd49: confidence = 8'd12;
      7'd50: confidence = 8'd11;
      7'd51: confidence = 8'd11;
      7'd52: confidence = 8'd10;
      7'd53: confidence = 8'd9;
      7'd54: confidence = 8'd9;
      7'd55: confidence = 8'd8;
      7'd56: confidence = 8'd8;
      7'd57: confidence = 8'd7;
      7'd58: confidence = 8'd7;
      7'd59: confidence = 8'd6;
      7'd60: confidence = 8'd6;
      7'd61: confidence = 8'd6;
      7'd62: confidence = 8'd5;
      7'd63: confidence = 8'd5;
      7'd64: confidence = 8'd5;
      7'd65: confidence = 8'd4;
      7'd66: confidence = 8'd4;
      7'd67: confidence = 8'd4;
      7'd68: confidence = 8'd4;
      7'd69: confidence = 8'd3;
      7'd70: confidence = 8'd3;
      7'd71: confidence = 8'd3;
      7'd72: confidence = 8'd3;
      7'd73: confidence = 8'd3;
      7'd74: confidence = 8'd3;
      7'd75: confidence = 8'd2;
      7'd76: confidence = 8'd2;
      7'd77: confidence = 8'd2;
      7'd78: confidence = 8'd2;
      7'd79: confidence = 8'd2;
      7'd80: confidence = 8'd2;
      7'd81: confidence = 8'd2;
      7'd82: confidence = 8'd2;
      7'd83: confidence = 8'd1;
      7'd84: confidence = 8'd1;
      7'd85: confidence = 8'd1;
      7'd86: confidence = 8'd1;
      7'd87: confidence = 8'd1;
      7'd88: confidence = 8'd1;
      7'd89: confidence = 8'd1;
      7'd90: confidence = 8'd1;
      7'd91: confidence = 8'd1;
      7'd92: confidence = 8'd1;
      7'd93: confidence = 8'd1;
      7'd94: confidence = 8'd1;
      7'd95: confidence = 8'd1;
      7'd96: confidence = 8'd1;
      7'd97: confidence = 8'd1;
      7'd98: confidence = 8'd1;
      7'd99: confidence = 8'd1;
      default: confidence = 8'd0;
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

endmodule
