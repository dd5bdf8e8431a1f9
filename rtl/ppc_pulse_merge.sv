// Records from each partition are captured at the boundary into a four-entry skid FIFO, which returns one
// pls_credit for every record it hands on. A round-robin arbiter moves records into a 512-entry FIFO kept
// in two 256x64 macros, entry i in bank i[0] at word i[8:1]. The write stage puts the partition number
// into record bits 39:38, which the partition leaves at 0, so it travels in the FIFO word. A read that meets a write on the same bank goes first and the write waits a cycle. Two
// prefetch registers, the first of which drives the pulse port, keep the stream at one record a cycle.

module ppc_pulse_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Partitions
  input  logic [3:0]       pls_valid,
  input  logic [3:0][63:0] pls_data,
  output logic [3:0]       pls_credit,

  // Pulse stream
  output logic             pulse_tvalid,
  input  logic             pulse_tready,
  output logic [63:0]      pulse_tdata,
  output logic [1:0]       pulse_tid,
  output logic             pulse_tlast
);

  logic [3:0]       record_valid;
  logic [3:0][61:0] record_data;
  logic [3:0]       skid_filled;
  logic [3:0][61:0] skid_head;
  logic [3:0]       take;
  logic [1:0]       last_grant;
  logic [1:0]       grant;
  logic             grant_valid;
  logic             stage_valid;
  logic [63:0]      stage_data;
  logic             stage_load;
  logic             stage_written;
  logic [9:0]       write_pointer;
  logic [9:0]       read_pointer;
  logic             stored;
  logic             full;
  logic             pop;
  logic [1:0]       occupancy;
  logic             read_issue;
  logic [1:0]       read_bank;
  logic [1:0]       write_bank;
  logic [1:0]       bank_enable;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_rdata;
  logic             in_flight;
  logic             flight_bank;
  logic [63:0]      arrive_data;
  logic             head_load;
  logic             spare_valid;
  logic [63:0]      spare_data;

  // Boundary capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= pls_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pls_valid[p]) begin
        record_data[p] <= {pls_data[p][63:40], pls_data[p][37:0]};
      end
    end
  end

  // Skid FIFOs
  for (genvar p = 0; p < 4; p++) begin : g_skid
    ppc_record_skid u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (record_valid[p]),
      .push_data (record_data[p]),
      .pop       (take[p]),
      .filled    (skid_filled[p]),
      .head      (skid_head[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pls_credit <= '0;
    end else begin
      pls_credit <= take;
    end
  end

  // Round-robin into the write stage
  always_comb begin
    grant = last_grant;
    grant_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (skid_filled[2'(last_grant + 2'(step))]) begin
        grant = 2'(last_grant + 2'(step));
        grant_valid = 1'b1;
      end
    end
  end

  assign stage_load = !stage_valid || stage_written;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      take[p] = stage_load && grant_valid && grant == 2'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      if (stage_load) begin
        stage_valid <= grant_valid;
      end
      if (stage_load && grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data <= {skid_head[grant][61:38], grant, skid_head[grant][37:0]};
    end
  end

  // FIFO pointers
  assign stored = write_pointer != read_pointer;
  assign full = write_pointer == {~read_pointer[9], read_pointer[8:0]};

  // Output prefetch. A read is issued when the two prefetch registers and the read in flight leave room,
  // counting the record that leaves the port in this cycle, so the stream can move every cycle.
  assign pop = pulse_tvalid && pulse_tready;
  assign occupancy = 2'(pulse_tvalid) + 2'(spare_valid) + 2'(in_flight);
  assign read_issue = stored && (occupancy < 2'd2 || (occupancy == 2'd2 && pop));

  // Bank access
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_bank[b] = read_issue && read_pointer[0] == 1'(b);
      write_bank[b] = stage_valid && !full && write_pointer[0] == 1'(b) && !read_bank[b];
      bank_enable[b] = read_bank[b] || write_bank[b];
      bank_address[b] = read_bank[b] ? read_pointer[8:1] : write_pointer[8:1];
    end
  end

  assign stage_written = write_bank != 2'b00;

  ppc_sram_256x64 u_fifo_bank0 (
    .clk   (clk),
    .en    (bank_enable[0]),
    .we    (write_bank[0]),
    .addr  (bank_address[0]),
    .wdata (stage_data),
    .rdata (bank_rdata[0])
  );

  ppc_sram_256x64 u_fifo_bank1 (
    .clk   (clk),
    .en    (bank_enable[1]),
    .we    (write_bank[1]),
    .addr  (bank_address[1]),
    .wdata (stage_data),
    .rdata (bank_rdata[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 10'(stage_written);
      read_pointer <= read_pointer + 10'(read_issue);
      in_flight <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= read_pointer[0];
  end

  // Prefetch registers
  assign arrive_data = flight_bank ? bank_rdata[1] : bank_rdata[0];
  assign head_load = !pulse_tvalid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_tvalid <= 1'b0;
      pulse_tdata <= 64'd0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        pulse_tvalid <= spare_valid || in_flight;
      end
      if (head_load && (spare_valid || in_flight)) begin
        pulse_tdata <= spare_valid ? spare_data : arrive_data;
      end
      spare_valid <= head_load ? spare_valid && in_flight : spare_valid || in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight && (spare_valid || !head_load)) begin
      spare_data <= arrive_data;
    end
  end

  assign pulse_tid = pulse_tdata[39:38];
  assign pulse_tlast = pulse_tdata[63];

  // Checks, held off while in reset because a random start state is only cleared by the first clock
  // edge of the reset. An unknown condition passes.
  always_ff @(posedge clk) begin
    assert ((rst_n && (stage_written && full)) !== 1'b1)
      else $error("pulse FIFO written while full");
    assert ((rst_n && (read_issue && !stored)) !== 1'b1)
      else $error("pulse FIFO read while empty");
    assert ((rst_n && (in_flight && !head_load && spare_valid)) !== 1'b1)
      else $error("pulse prefetch overrun");
  end

endmodule
