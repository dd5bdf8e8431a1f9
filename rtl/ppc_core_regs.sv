// Register file in the clk domain. When req arrives through its synchronizer we do the access in one
// cycle, from the address and data that the APB side holds stable, latch the read data and error into
// hold registers and raise ack until req falls. Table and threshold writes are taken only while every
// partition is disabled and idle, and each taken write, like every CTRL write, goes to the partitions
// over a registered configuration bus. The per-partition counters and error flags count the partitions'
// event pulses and the router's dropped beats.

module ppc_core_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Crossing from the APB side
  input  logic             req,
  output logic             ack,
  input  logic [9:0]       hold_addr,
  input  logic             hold_write,
  input  logic [31:0]      hold_wdata,
  output logic [31:0]      read_hold,
  output logic             error_hold,

  // Partition events
  input  logic [3:0]       evt_chunk,
  input  logic [3:0]       evt_record,
  input  logic [3:0]       evt_err_mark,
  input  logic [3:0]       evt_err_short,
  input  logic [3:0]       evt_err_long,
  input  logic [3:0]       evt_idle,
  input  logic [3:0]       beat_dropped,

  // Configuration bus
  output logic [3:0]       cfg_wr,
  output logic [3:0][5:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata
);

  localparam int COUNT_CHUNK = 0;
  localparam int COUNT_RECORD = 1;
  localparam int COUNT_MARK = 2;
  localparam int COUNT_SHORT = 3;
  localparam int COUNT_LONG = 4;
  localparam int COUNT_DROPPED = 5;

  logic                 req_seen;
  logic                 access;
  logic [3:0]           enable;
  logic [15:0]          thresholds;
  logic [11:0]          transition [25];
  logic [11:0]          initial_vector [5];
  logic [15:0]          error_flags;
  logic [15:0]          error_clear;
  logic [3:0]           chunk_seen;
  logic [3:0]           record_seen;
  logic [3:0]           mark_seen;
  logic [3:0]           short_seen;
  logic [3:0]           long_seen;
  logic [3:0][5:0]      count_event;
  logic [31:0]          counter [4][6];
  logic [3:0]           idle;
  logic [2:0]           settle;
  logic                 writable;
  logic                 is_ctrl;
  logic                 is_status;
  logic                 is_error;
  logic                 is_thresholds;
  logic                 is_transition;
  logic                 is_initial;
  logic                 is_counter;
  logic                 is_table;
  logic                 known;
  logic [4:0]           transition_index;
  logic [2:0]           initial_index;
  logic [1:0]           counter_part;
  logic [2:0]           counter_select;
  logic                 ctrl_write;
  logic                 table_write;
  logic                 refused;
  logic [5:0]           table_address;
  logic [11:0]          transition_read;
  logic [11:0]          initial_read;
  logic [31:0]          counter_read;
  logic [31:0]          read_value;

  // Handshake
  ppc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign access = req_seen && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= read_value;
      error_hold <= refused;
    end
  end

  // Address decode
  assign is_ctrl = hold_addr == 10'd0;
  assign is_status = hold_addr == 10'd1;
  assign is_error = hold_addr == 10'd2;
  assign is_thresholds = hold_addr == 10'd4;
  assign is_transition = hold_addr >= 10'd16 && hold_addr <= 10'd40;
  assign is_initial = hold_addr >= 10'd48 && hold_addr <= 10'd52;
  assign is_counter = hold_addr[9:5] == 5'b00010 && hold_addr[2:0] <= 3'd5;
  assign is_table = is_thresholds || is_transition || is_initial;
  assign known = is_ctrl || is_status || is_error || is_table || is_counter;

  assign transition_index = 5'(hold_addr - 10'd16);
  assign initial_index = hold_addr[2:0];
  assign counter_part = hold_addr[4:3];
  assign counter_select = hold_addr[2:0];

  assign ctrl_write = access && hold_write && is_ctrl;
  assign table_write = access && hold_write && is_table && writable;
  assign refused = !known || (hold_write && is_table && !writable);

  // Write permission. STATUS[4] stays low for seven cycles after a CTRL write because the partitions'
  // idle flags reach us through several register stages and would otherwise still show the old state.
  assign writable = enable == 4'd0 && idle == 4'hf && settle == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '0;
      settle <= 3'd0;
    end else begin
      idle <= evt_idle;
      if (ctrl_write) begin
        settle <= 3'd7;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
    end
  end

  // Control and tables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 4'd0;
    end else if (ctrl_write) begin
      enable <= hold_wdata[3:0];
    end
  end

  // The table copies load only on an accepted table write, so their clock runs only then. The gate
  // also opens in reset, because a simulation whose reset starts low sees no reset edge and clears
  // these registers only on a clock edge.
  logic table_clk;

  ppc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= 16'd0;
      for (int i = 0; i < 25; i++) begin
        transition[i] <= 12'd0;
      end
      for (int i = 0; i < 5; i++) begin
        initial_vector[i] <= 12'd0;
      end
    end else begin
      if (is_thresholds) begin
        thresholds <= hold_wdata[15:0];
      end
      if (is_transition) begin
        transition[transition_index] <= hold_wdata[11:0];
      end
      if (is_initial) begin
        initial_vector[initial_index] <= hold_wdata[11:0];
      end
    end
  end

  // Configuration bus
  always_comb begin
    table_address = 6'(transition_index);
    if (is_initial) begin
      table_address = 6'd25 + 6'(initial_index);
    end
    if (is_thresholds) begin
      table_address = 6'd30;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr <= '0;
    end else begin
      cfg_wr <= {4{ctrl_write || table_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (ctrl_write) begin
        cfg_addr[p] <= 6'd31;
        cfg_wdata[p] <= {15'd0, hold_wdata[p]};
      end else if (table_write) begin
        cfg_addr[p] <= table_address;
        cfg_wdata[p] <= hold_wdata[15:0];
      end
    end
  end

  // Event capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_seen <= '0;
      record_seen <= '0;
      mark_seen <= '0;
      short_seen <= '0;
      long_seen <= '0;
    end else begin
      chunk_seen <= evt_chunk;
      record_seen <= evt_record;
      mark_seen <= evt_err_mark;
      short_seen <= evt_err_short;
      long_seen <= evt_err_long;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      count_event[p][COUNT_CHUNK] = chunk_seen[p];
      count_event[p][COUNT_RECORD] = record_seen[p];
      count_event[p][COUNT_MARK] = mark_seen[p];
      count_event[p][COUNT_SHORT] = short_seen[p];
      count_event[p][COUNT_LONG] = long_seen[p];
      count_event[p][COUNT_DROPPED] = beat_dropped[p];
    end
  end

  // Counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 6; j++) begin
          counter[p][j] <= 32'd0;
        end
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 6; j++) begin
          if (count_event[p][j]) begin
            counter[p][j] <= counter[p][j] + 32'd1;
          end
        end
      end
    end
  end

  // Error flags. A flag set in the same cycle as its clear stays set, so no event is lost.
  assign error_clear = (access && hold_write && is_error) ? hold_wdata[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= 16'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {beat_dropped, long_seen, short_seen, mark_seen};
    end
  end

  // Read data
  always_comb begin
    transition_read = 12'd0;
    for (int i = 0; i < 25; i++) begin
      if (transition_index == 5'(i)) begin
        transition_read = transition[i];
      end
    end
    initial_read = 12'd0;
    for (int k = 0; k < 5; k++) begin
      if (initial_index == 3'(k)) begin
        initial_read = initial_vector[k];
      end
    end
    counter_read = 32'd0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 6; j++) begin
        if (counter_part == 2'(p) && counter_select == 3'(j)) begin
          counter_read = counter[p][j];
        end
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_ctrl) begin
      read_value = {28'd0, enable};
    end
    if (is_status) begin
      read_value = {27'd0, writable, idle};
    end
    if (is_error) begin
      read_value = {16'd0, error_flags};
    end
    if (is_thresholds) begin
      read_value = {16'd0, thresholds};
    end
    if (is_transition) begin
      read_value = 32'(signed'(transition_read));
    end
    if (is_initial) begin
      read_value = 32'(signed'(initial_read));
    end
    if (is_counter) begin
      read_value = counter_read;
    end
  end

endmodule
