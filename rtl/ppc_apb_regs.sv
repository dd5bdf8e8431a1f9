// On the APB side of the register file (pclk) we take a transfer by latching its address, direction and
// write data into hold registers and raising req. The clk side does the access and raises ack, and the
// transfer completes when ack has come through the synchronizer. While the core is in reset every access
// completes in its next cycle with pslverr and zero data, so the bus never waits on the core.

module ppc_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  // A transfer starts in its setup cycle and pready is registered, so it can't rise before the access
  // cycle and penable is not needed. Word addresses ignore paddr[1:0].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the clk side
  output logic        req,
  input  logic        ack,
  output logic [9:0]  hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic [31:0] read_hold,
  input  logic        error_hold
);

  logic core_rst_n_pclk;
  logic core_in_reset;
  logic ack_seen;
  logic busy;
  logic start;
  logic accept;
  logic refuse;
  logic finish;
  logic abort;

  // Core-in-reset flag
  ppc_reset_sync u_core_reset_sync (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .scan_en   (scan_en),
    .rst_n_out (core_rst_n_pclk)
  );

  // The flag's own two flops are reset by presetn to 1, never by rst_n, so after an APB reset accesses
  // are refused until the core has been seen out of reset.
  ppc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_flag (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (~core_rst_n_pclk),
    .q     (core_in_reset)
  );

  // The ack synchronizer starts at 1 so that no transfer starts before a transfer cut by presetn has
  // finished on the clk side.
  ppc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Transfer control
  assign start = apb_psel && !busy && !apb_pready;
  assign accept = start && !core_in_reset && !ack_seen;
  assign refuse = start && core_in_reset;
  assign finish = busy && ack_seen;
  assign abort = busy && !ack_seen && core_in_reset;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (accept) begin
        req <= 1'b1;
        busy <= 1'b1;
      end else if (finish || abort) begin
        req <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // The hold registers have no reset, so a transfer cut by presetn completes to its own address or not
  // at all.
  always_ff @(posedge pclk) begin
    if (accept) begin
      hold_addr <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // Response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= refuse || finish || abort;
      apb_pslverr <= refuse || abort || (finish && error_hold);
      apb_prdata <= finish ? read_hold : 32'd0;
    end
  end

endmodule
