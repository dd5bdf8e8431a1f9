// Address, write and read registers of the two emission banks and the checkpoint store

module ppc_sram_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance_next,

  // Requests for the next cycle
  input  logic         emission_write_req,
  input  logic         emission_write_bank,
  input  logic [7:0]   emission_write_addr,
  input  logic [59:0]  emission_write_data,
  input  logic         recompute_emission_read_req,
  input  logic         recompute_emission_read_bank,
  input  logic [7:0]   recompute_emission_read_addr,
  input  logic         backward_emission_read_req,
  input  logic         backward_emission_read_bank,
  input  logic [7:0]   backward_emission_read_addr,
  input  logic         forward_checkpoint_write_req,
  input  logic         recompute_checkpoint_write_req,
  input  logic         recompute_checkpoint_read_req,
  input  logic         backward_checkpoint_read_req,
  input  logic [5:0]   forward_checkpoint_addr,
  input  logic [5:0]   recompute_checkpoint_write_addr,
  input  logic [5:0]   recompute_checkpoint_read_addr,
  input  logic [5:0]   backward_checkpoint_addr,
  input  logic [59:0]  checkpoint_write_data,
  input  logic         checkpoint_take,

  // Read data
  output logic [59:0]  read_ll,
  output logic [59:0]  checkpoint_read,
  output logic [59:0]  checkpoint,

  // Macros
  output logic         bank0_en,
  output logic         bank1_en,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  // The macros are 64 bits wide and a vector takes 60, so the top four read bits go unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,
  output logic         checkpoint_en,
  output logic         checkpoint_we,
  output logic [5:0]   checkpoint_addr,
  output logic [63:0]  checkpoint_wdata,
  input  logic [63:0]  checkpoint_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Emission banks
  logic emission_req;
  logic emission_bank;

  assign emission_req = emission_write_req || recompute_emission_read_req || backward_emission_read_req;
  assign emission_bank = emission_write_req ? emission_write_bank
                       : recompute_emission_read_req ? recompute_emission_read_bank
                       : backward_emission_read_bank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank0_en <= 1'b0;
      bank1_en <= 1'b0;
    end else begin
      bank0_en <= advance_next && emission_req && !emission_bank;
      bank1_en <= advance_next && emission_req && emission_bank;
    end

  always_ff @(posedge clk)
    if (emission_req) begin
      bank_we <= emission_write_req;
      bank_addr <= emission_write_req ? emission_write_addr
                 : recompute_emission_read_req ? recompute_emission_read_addr
                 : backward_emission_read_addr;
    end

  always_ff @(posedge clk)
    if (emission_write_req)
      bank_wdata <= {4'd0, emission_write_data};

  // Checkpoint store
  logic checkpoint_req;
  logic checkpoint_write;

  assign checkpoint_write = forward_checkpoint_write_req || recompute_checkpoint_write_req;
  assign checkpoint_req = checkpoint_write || recompute_checkpoint_read_req || backward_checkpoint_read_req;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      checkpoint_en <= 1'b0;
    else
      checkpoint_en <= advance_next && checkpoint_req;

  always_ff @(posedge clk)
    if (checkpoint_req) begin
      checkpoint_we <= checkpoint_write;
      checkpoint_addr <= forward_checkpoint_write_req ? forward_checkpoint_addr
                       : recompute_checkpoint_write_req ? recompute_checkpoint_write_addr
                       : recompute_checkpoint_read_req ? recompute_checkpoint_read_addr
                       : backward_checkpoint_addr;
    end

  always_ff @(posedge clk)
    if (checkpoint_write)
      checkpoint_wdata <= {4'd0, checkpoint_write_data};

  // Read registers capture the cycle after every read, stall or not
  logic emission_read_pending;
  logic emission_read_bank;
  logic checkpoint_read_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      emission_read_pending <= 1'b0;
      checkpoint_read_pending <= 1'b0;
    end else begin
      emission_read_pending <= (bank0_en || bank1_en) && !bank_we;
      checkpoint_read_pending <= checkpoint_en && !checkpoint_we;
    end

  always_ff @(posedge clk)
    if (bank0_en || bank1_en)
      emission_read_bank <= bank1_en;

  always_ff @(posedge clk)
    if (emission_read_pending)
      read_ll <= emission_read_bank ? bank1_rdata[59:0] : bank0_rdata[59:0];

  always_ff @(posedge clk)
    if (checkpoint_read_pending)
      checkpoint_read <= checkpoint_rdata[59:0];

  always_ff @(posedge clk)
    if (checkpoint_take)
      checkpoint <= checkpoint_read;

  // One access per macro per cycle, compared with !== so that the state before reset passes
  always_ff @(posedge clk)
    assert ((rst_n && ($countones({emission_write_req, recompute_emission_read_req, backward_emission_read_req}) > 1)) !== 1'b1)
      else $error("two accesses to the emission banks in one cycle");

  always_ff @(posedge clk)
    assert ((rst_n && ($countones({forward_checkpoint_write_req, recompute_checkpoint_write_req, recompute_checkpoint_read_req,
                         backward_checkpoint_read_req}) > 1)) !== 1'b1)
      else $error("two accesses to the checkpoint store in one cycle");

endmodule
