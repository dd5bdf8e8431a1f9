// The log-sum-exp array computes out(k) = sat12(LSE5_m(v(m) + W(m,k)) - max(v)) for one role per cycle.
// The forward, recompute and backward take it in turn in phases 0, 1 and 2, and each role's loop
// v -> +W -> tree -> -n -> v closes through the three pipeline registers, so those registers hold the
// roles' vectors and no other storage is needed. W and n are formed outside the loop, W one cycle ahead
// in its own register, and an initial vector is loaded through a mux at the input of the third register.

module ppc_lse_array (
  input  logic         clk,
  input  logic         advance,
  input  logic [1:0]   phase,
  input  logic [299:0] trans,
  input  logic [59:0]  init,
  input  logic [59:0]  frame_ll,
  input  logic [59:0]  read_ll,
  input  logic [59:0]  checkpoint,
  input  logic         load_init,
  input  logic         load_checkpoint,
  input  logic         load_zero,
  output logic [59:0]  result,
  output logic [59:0]  vector
);

  logic signed [11:0] v [5];
  logic signed [11:0] weight [5][5];

  logic signed [13:0] y01 [5];
  logic signed [13:0] y23 [5];
  logic signed [12:0] x4_1 [5];
  logic signed [11:0] n_1;

  logic signed [14:0] z_2 [5];
  logic signed [12:0] x4_2 [5];
  logic signed [13:0] x4n_2 [5];
  logic signed [11:0] n_2;

  logic [59:0] vector_q;

  // Weights for the role of the next cycle. Every role forms sat12(A(i,j) + e(j)), and the backward
  // takes the transpose, which saves the operand muxes in front of the 25 adders.
  logic [59:0] ll_next;
  logic signed [11:0] sum_saturated [5][5];

  assign ll_next = (phase == 2'd2) ? frame_ll : read_ll;

  for (genvar i = 0; i < 5; i++) begin : g_weight_row
    for (genvar j = 0; j < 5; j++) begin : g_weight
      logic signed [12:0] sum;

      assign sum = 13'($signed(trans[12*(5*i+j) +: 12])) + 13'($signed(ll_next[12*j +: 12]));
      assign sum_saturated[i][j] = (sum > 13'sd2047) ? 12'sh7ff : (sum < -13'sd2048) ? 12'sh800 : sum[11:0];

      always_ff @(posedge clk)
        if (advance)
          weight[i][j] <= (phase == 2'd1) ? sum_saturated[j][i] : sum_saturated[i][j];
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_vector
    assign v[m] = vector_q[12*m +: 12];
  end

  // Stage 1: v + W, level 1 of the tree, and n beside it
  logic signed [11:0] max01;
  logic signed [11:0] max23;
  logic signed [11:0] n_0;

  assign max01 = (v[0] >= v[1]) ? v[0] : v[1];
  assign max23 = (v[2] >= v[3]) ? v[2] : v[3];
  assign n_0 = (max01 >= max23) ? ((max01 >= v[4]) ? max01 : v[4]) : ((max23 >= v[4]) ? max23 : v[4]);

  always_ff @(posedge clk)
    if (advance)
      n_1 <= n_0;

  // The level-1 differences are summed from the four operands in one adder, not from the x terms, to keep
  // one carry chain out of the loop.
  for (genvar k = 0; k < 5; k++) begin : g_stage1
    logic signed [12:0] x [5];
    logic signed [13:0] d01;
    logic signed [13:0] d23;
    logic [3:0] t01;
    logic [3:0] t23;

    for (genvar m = 0; m < 5; m++) begin : g_term
      assign x[m] = 13'(v[m]) + 13'(weight[m][k]);
    end

    assign d01 = 14'(v[0]) + 14'(weight[0][k]) - 14'(v[1]) - 14'(weight[1][k]);
    assign d23 = 14'(v[2]) + 14'(weight[2][k]) - 14'(v[3]) - 14'(weight[3][k]);

    ppc_lse_correction #(.WIDTH(14)) u_t01 (.difference(d01), .value(t01));
    ppc_lse_correction #(.WIDTH(14)) u_t23 (.difference(d23), .value(t23));

    always_ff @(posedge clk)
      if (advance) begin
        y01[k] <= (d01[13] ? 14'(x[1]) : 14'(x[0])) + 14'(t01);
        y23[k] <= (d23[13] ? 14'(x[3]) : 14'(x[2])) + 14'(t23);
        x4_1[k] <= x[4];
      end
  end

  // Stage 2: level 2, and x4 - n ahead of level 3
  always_ff @(posedge clk)
    if (advance)
      n_2 <= n_1;

  for (genvar k = 0; k < 5; k++) begin : g_stage2
    logic signed [14:0] d;
    logic [3:0] t;

    assign d = 15'(y01[k]) - 15'(y23[k]);

    ppc_lse_correction #(.WIDTH(15)) u_t (.difference(d), .value(t));

    always_ff @(posedge clk)
      if (advance) begin
        z_2[k] <= (d[14] ? 15'(y23[k]) : 15'(y01[k])) + 15'(t);
        x4_2[k] <= x4_1[k];
        x4n_2[k] <= 14'(x4_1[k]) - 14'(n_1);
      end
  end

  // Stage 3: level 3 with n taken off both sides, then saturate
  for (genvar k = 0; k < 5; k++) begin : g_stage3
    logic signed [15:0] d;
    logic signed [15:0] zn;
    logic [3:0] t;
    logic signed [15:0] sum;

    assign d = 16'(z_2[k]) - 16'(x4_2[k]);
    assign zn = 16'(z_2[k]) - 16'(n_2);

    ppc_lse_correction #(.WIDTH(16)) u_t (.difference(d), .value(t));

    assign sum = (d[15] ? 16'(x4n_2[k]) : zn) + 16'(t);
    assign result[12*k +: 12] = (sum > 16'sd2047) ? 12'h7ff : (sum < -16'sd2048) ? 12'h800 : sum[11:0];
  end

  // Loop register and its load mux
  always_ff @(posedge clk)
    if (advance)
      vector_q <= load_init ? init : load_checkpoint ? checkpoint : load_zero ? 60'd0 : result;

  assign vector = vector_q;

endmodule
