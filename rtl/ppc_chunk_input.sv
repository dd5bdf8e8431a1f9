// The chunk input keeps an eight-beat FIFO on the partition's chunk port, returns one credit per beat it
// pops and requests chunks so that two are outstanding while the partition is enabled. The beat at the
// FIFO head is either a header beat, written into the parameter bank the next chunk will use, or a frame
// beat, which the unpacker splits into two frames. Unmarked chunks and chunks cut inside their header are
// dropped, short chunks are padded with neutral frames up to frame 255, and beats past the 128th frame
// beat are dropped, each with its error pulse.

module ppc_chunk_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // Chunk port, after the partition's input register
  input  logic        chk_valid,
  input  logic [63:0] chk_data,
  input  logic        chk_last,
  output logic        chk_credit,
  output logic        chk_req,

  // Header beats to the emission unit
  output logic        hdr_write,
  output logic        hdr_bank,
  output logic [2:0]  hdr_beat,
  output logic [63:0] hdr_data,
  input  logic [1:0]  bank_busy,

  // Frames to the emission unit
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [11:0] frm_x0,
  output logic [11:0] frm_x1,
  output logic [7:0]  frm_index,
  output logic        frm_neutral,
  output logic        frm_bank,
  output logic        input_idle,

  // Framing errors
  output logic        evt_err_mark,
  output logic        evt_err_short,
  output logic        evt_err_long
);

  localparam logic [15:0] MARK = 16'hC3A5;
  localparam int DEPTH = 8;

  // Chunk requests. A chunk counts as ended when its chk_last arrives.
  logic [1:0] outstanding;
  logic       chunk_end;

  assign chunk_end = chk_valid && chk_last;
  assign chk_req = enable && outstanding < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(chk_req) - 2'(chunk_end);
    end
  end

  // Beat FIFO
  logic [63:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        fifo_empty;
  logic        pop;
  logic [63:0] head_data;
  logic        head_last;

  assign fifo_empty = fifo_count == '0;
  assign head_data = fifo_data[fifo_read];
  assign head_last = fifo_last[fifo_read];
  assign chk_credit = pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(chk_valid);
      fifo_read  <= fifo_read + 3'(pop);
      fifo_count <= fifo_count + 4'(chk_valid) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (chk_valid) begin
      fifo_data[fifo_write] <= chk_data;
      fifo_last[fifo_write] <= chk_last;
    end
  end

  // Framing state at the FIFO head
  typedef enum logic [1:0] {
    HEADER,
    FRAMES,
    EXCESS,
    DROP
  } mode_t;

  mode_t      mode;
  logic [2:0] header_beat;
  logic [6:0] frame_beat;
  logic       write_bank;
  logic       unpack_free;
  logic       marked;

  assign marked = head_data[63:48] == MARK;

  always_comb begin
    pop = 1'b0;
    if (!fifo_empty) begin
      case (mode)
        HEADER:  pop = header_beat != 3'd0 || !bank_busy[write_bank];
        FRAMES:  pop = unpack_free;
        default: pop = 1'b1;
      endcase
    end
  end

  assign hdr_write = pop && mode == HEADER && (marked || header_beat != 3'd0);
  assign hdr_bank  = write_bank;
  assign hdr_beat  = header_beat;
  assign hdr_data  = head_data;

  assign evt_err_mark  = pop && mode == HEADER && header_beat == 3'd0 && !marked;
  assign evt_err_short = pop && head_last
                      && ((mode == HEADER && (marked || header_beat != 3'd0)) || (mode == FRAMES && frame_beat != 7'd127));
  assign evt_err_long  = pop && mode == EXCESS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= HEADER;
      header_beat <= '0;
      frame_beat  <= '0;
      write_bank  <= 1'b0;
    end else if (pop) begin
      case (mode)
        HEADER: begin
          if (header_beat == 3'd0 && !marked) begin
            mode <= head_last ? HEADER : DROP;
          end else if (head_last) begin
            header_beat <= '0;
          end else if (header_beat == 3'd4) begin
            mode        <= FRAMES;
            header_beat <= '0;
            frame_beat  <= '0;
            write_bank  <= !write_bank;
          end else begin
            header_beat <= header_beat + 1'b1;
          end
        end
        FRAMES: begin
          frame_beat <= frame_beat + 1'b1;
          if (head_last) begin
            mode <= HEADER;
          end else if (frame_beat == 7'd127) begin
            mode <= EXCESS;
          end
        end
        default: begin
          mode <= head_last ? HEADER : DROP;
        end
      endcase
    end
  end

  // Unpacker. Neutral frames follow a short chunk's last beat up to frame 255.
  logic [47:0] unpack_samples;
  logic [1:0]  unpack_left;
  logic [7:0]  unpack_index;
  logic        unpack_bank;
  logic        padding;
  logic        load;
  logic        frame_taken;

  assign unpack_free = unpack_left == '0 && !padding;
  assign load = pop && mode == FRAMES;
  assign frame_taken = frm_valid && frm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_left  <= '0;
      unpack_index <= '0;
      padding      <= 1'b0;
    end else if (load) begin
      unpack_left  <= 2'd2;
      unpack_index <= {frame_beat, 1'b0};
      padding      <= head_last && frame_beat != 7'd127;
    end else if (frame_taken) begin
      unpack_index <= unpack_index + 1'b1;
      if (unpack_left != '0) begin
        unpack_left <= unpack_left - 1'b1;
      end else if (unpack_index == 8'd255) begin
        padding <= 1'b0;
      end
    end
  end

  // The bank has already toggled when the header completed, so the chunk's frames use the other one
  always_ff @(posedge clk) begin
    if (load) begin
      unpack_samples <= head_data[47:0];
      unpack_bank    <= !write_bank;
    end
  end

  assign frm_valid   = unpack_left != '0 || padding;
  assign frm_x0      = (unpack_left == 2'd2) ? unpack_samples[11:0] : unpack_samples[35:24];
  assign frm_x1      = (unpack_left == 2'd2) ? unpack_samples[23:12] : unpack_samples[47:36];
  assign frm_index   = unpack_index;
  assign frm_neutral = unpack_left == '0;
  assign frm_bank    = unpack_bank;

  assign input_idle = fifo_empty && outstanding == '0 && unpack_free;

  // Checks. A condition that is unknown before the first reset passes.
  assert property (@(posedge clk) (rst_n && (chk_valid && fifo_count == 4'(DEPTH))) !== 1'b1)
    else $error("chunk beat without a credit");

  assert property (@(posedge clk) (rst_n && (chunk_end && outstanding == '0)) !== 1'b1)
    else $error("chunk end without an outstanding request");

endmodule
