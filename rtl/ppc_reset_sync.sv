// Reset synchronizer, asserted at once and released after two clock edges
module ppc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_en,
  output logic rst_n_out
);

  logic meta;
  logic rst_n_sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta       <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      meta       <= 1'b1;
      rst_n_sync <= meta;
    end
  end

  // Held released during scan shift so a shifted 0 never resets the flops behind it.
  assign rst_n_out = rst_n_sync | scan_en;

endmodule
