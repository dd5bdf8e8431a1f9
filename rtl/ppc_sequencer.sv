// The sequencer runs the global step counter (three cycles a step, sixteen steps a segment) and the three
// roles: the forward of the newest chunk, the recompute one segment order behind it and the backward one
// segment behind the recompute. Each role carries its own chunk context (slot, direction, well, start),
// loaded by the forward at frame 0 and handed on at segment boundaries, and every SRAM address is formed
// from those contexts. All roles wait together, before phase 2, when the forward has no frame or the
// record queue has no room.

module ppc_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // Frames from the front
  input  logic         emi_valid,
  output logic         emi_ready,
  input  logic [59:0]  emi_ll,
  input  logic [7:0]   emi_frame,
  input  logic [20:0]  emi_well,
  input  logic [13:0]  emi_start,

  // Record side
  input  logic         room_next,
  input  logic         posterior_busy,

  // Step control
  output logic         advance,
  output logic         advance_next,
  output logic [1:0]   phase,
  output logic [59:0]  frame_ll,

  // Array loads
  output logic         load_init,
  output logic         load_checkpoint,
  output logic         load_zero,

  // SRAM requests for the next cycle
  output logic         emission_write_req,
  output logic         emission_write_bank,
  output logic [7:0]   emission_write_addr,
  output logic         recompute_emission_read_req,
  output logic         recompute_emission_read_bank,
  output logic [7:0]   recompute_emission_read_addr,
  output logic         backward_emission_read_req,
  output logic         backward_emission_read_bank,
  output logic [7:0]   backward_emission_read_addr,
  output logic         forward_checkpoint_write_req,
  output logic         recompute_checkpoint_write_req,
  output logic         recompute_checkpoint_read_req,
  output logic         backward_checkpoint_read_req,
  output logic [5:0]   forward_checkpoint_addr,
  output logic [5:0]   recompute_checkpoint_write_addr,
  output logic [5:0]   recompute_checkpoint_read_addr,
  output logic [5:0]   backward_checkpoint_addr,
  output logic         checkpoint_take,

  // Posterior
  output logic         posterior_capture,
  output logic         posterior_pair,
  output logic [7:0]   posterior_frame,
  output logic [20:0]  backward_well,
  output logic [13:0]  backward_start,

  output logic         idle
);

  // Step counter
  logic hold;
  logic [3:0] step;
  logic half;

  assign advance = !hold;

  // Frame register
  logic frame_valid;
  logic [7:0] frame_number;
  logic [20:0] frame_well;
  logic [13:0] frame_start;
  logic frame_take;

  // Role state
  logic forward_active;
  logic [3:0] forward_segment;
  logic forward_slot;
  logic forward_direction;
  logic [20:0] forward_well;
  logic [13:0] forward_start;

  logic recompute_active;
  logic [3:0] recompute_segment;
  logic recompute_slot;
  logic recompute_direction;
  logic [20:0] recompute_well;
  logic [13:0] recompute_start;

  logic backward_active;
  logic [3:0] backward_segment;
  logic backward_slot;
  logic backward_direction;

  logic slot_next;
  logic [1:0] slot_direction;

  // Forward continues or starts
  logic last_step;
  logic forward_continue;
  logic forward_begin;
  logic segment_end;

  assign last_step = (step == 4'd15);
  assign forward_continue = forward_active && !(last_step && forward_segment == 4'd15);
  assign forward_begin = last_step && !forward_continue && frame_valid && (frame_number == 8'd0);
  assign frame_take = advance && (phase == 2'd2) && (forward_continue || forward_begin);
  assign segment_end = advance && (phase == 2'd2) && last_step;

  // Roles of the next segment
  logic forward_finishing;
  logic recompute_handing_on;
  logic recompute_next_active;
  logic [3:0] recompute_next_segment;
  logic recompute_next_slot;
  logic recompute_next_direction;
  logic backward_next_active;
  logic [3:0] backward_next_segment;
  logic backward_next_slot;
  logic backward_next_direction;

  assign forward_finishing = forward_active && (forward_segment == 4'd15);
  assign recompute_handing_on = recompute_active && (recompute_segment == 4'd15);
  assign recompute_next_active = forward_finishing || (recompute_active && recompute_segment != 4'd0);
  assign recompute_next_segment = forward_finishing ? 4'd15 : recompute_segment - 4'd1;
  assign recompute_next_slot = forward_finishing ? forward_slot : recompute_slot;
  assign recompute_next_direction = forward_finishing ? forward_direction : recompute_direction;
  assign backward_next_active = recompute_handing_on || (backward_active && backward_segment != 4'd0);
  assign backward_next_segment = recompute_handing_on ? 4'd15 : backward_segment - 4'd1;
  assign backward_next_slot = recompute_handing_on ? recompute_slot : backward_slot;
  assign backward_next_direction = recompute_handing_on ? recompute_direction : backward_direction;

  // Wait before phase 2. The only read in flight there is the recompute's emission read, whose data is
  // not used before phase 0, so each read register can capture the cycle after its read and a wait of
  // any length loses nothing. A wait before phase 0 or 1 would let a second read overwrite the first.
  logic need_frame;
  logic need_room;
  logic go;
  logic hold_next;

  assign need_frame = forward_continue && !(frame_valid || emi_valid);
  assign need_room = (backward_active || posterior_busy) && !room_next;
  assign go = !need_frame && !need_room;
  assign hold_next = ((phase == 2'd1) || (phase == 2'd2 && hold)) && !go;
  assign advance_next = !hold_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold <= 1'b0;
      phase <= 2'd0;
      step <= 4'd0;
      half <= 1'b0;
    end else begin
      hold <= hold_next;
      if (advance) begin
        phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2)
          step <= step + 4'd1;
        if (segment_end)
          half <= !half;
      end
    end

  // Frame register
  assign emi_ready = !frame_valid || frame_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      frame_valid <= 1'b0;
    else if (emi_valid && emi_ready)
      frame_valid <= 1'b1;
    else if (frame_take)
      frame_valid <= 1'b0;

  always_ff @(posedge clk)
    if (emi_valid && emi_ready) begin
      frame_ll <= emi_ll;
      frame_number <= emi_frame;
      frame_well <= emi_well;
      frame_start <= emi_start;
    end

  // Roles advance at the segment boundary
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_segment <= 4'd0;
      recompute_active <= 1'b0;
      recompute_segment <= 4'd0;
      backward_active <= 1'b0;
      backward_segment <= 4'd0;
      slot_next <= 1'b0;
      slot_direction <= 2'b00;
    end else if (segment_end) begin
      forward_active <= forward_continue || forward_begin;
      forward_segment <= forward_continue ? forward_segment + 4'd1 : 4'd0;
      recompute_active <= recompute_next_active;
      recompute_segment <= recompute_next_segment;
      backward_active <= backward_next_active;
      backward_segment <= backward_next_segment;
      if (forward_begin) begin
        slot_next <= !slot_next;
        slot_direction[slot_next] <= !slot_direction[slot_next];
      end
    end

  always_ff @(posedge clk)
    if (segment_end) begin
      if (forward_begin) begin
        forward_slot <= slot_next;
        forward_direction <= !slot_direction[slot_next];
        forward_well <= frame_well;
        forward_start <= frame_start;
      end
      if (forward_finishing) begin
        recompute_slot <= forward_slot;
        recompute_direction <= forward_direction;
        recompute_well <= forward_well;
        recompute_start <= forward_start;
      end
      if (recompute_handing_on) begin
        backward_slot <= recompute_slot;
        backward_direction <= recompute_direction;
        backward_well <= recompute_well;
        backward_start <= recompute_start;
      end
    end

  // Phase of the access each request is for
  logic for_phase0;
  logic for_phase1;
  logic for_phase2;

  assign for_phase0 = (phase == 2'd2) && !hold;
  assign for_phase1 = (phase == 2'd0);
  assign for_phase2 = (phase == 2'd1) || (phase == 2'd2 && hold);

  // Forward writes its frame and checkpoints
  logic write_slot;
  logic write_direction;

  assign write_slot = forward_begin ? slot_next : forward_slot;
  assign write_direction = forward_begin ? !slot_direction[slot_next] : forward_direction;

  assign emission_write_req = frame_take;
  assign emission_write_bank = write_slot;
  assign emission_write_addr = write_direction ? ~frame_number : frame_number;

  assign forward_checkpoint_write_req = for_phase0 && last_step && forward_active && !forward_finishing;
  assign forward_checkpoint_addr = {1'b0, forward_slot, forward_segment};

  // Recompute reads one frame ahead and its next checkpoint at step 8
  logic recompute_read_active;
  logic [7:0] recompute_read_frame;
  logic recompute_read_slot;
  logic recompute_read_direction;

  assign recompute_read_active = last_step ? recompute_next_active : recompute_active;
  assign recompute_read_frame = last_step ? {recompute_next_segment, 4'd0} : {recompute_segment, step + 4'd1};
  assign recompute_read_slot = last_step ? recompute_next_slot : recompute_slot;
  assign recompute_read_direction = last_step ? recompute_next_direction : recompute_direction;

  assign recompute_emission_read_req = for_phase1 && recompute_read_active;
  assign recompute_emission_read_bank = recompute_read_slot;
  assign recompute_emission_read_addr = recompute_read_direction ? ~recompute_read_frame : recompute_read_frame;

  assign recompute_checkpoint_read_req = for_phase0 && (step == 4'd7) && recompute_next_active
                                      && (recompute_next_segment != 4'd0);
  assign recompute_checkpoint_read_addr = {1'b0, recompute_next_slot, recompute_next_segment - 4'd1};
  assign checkpoint_take = advance && (phase == 2'd2) && (step == 4'd8);

  // Recompute writes each vector into the segment half one cycle after stage 3
  logic recompute_tag_valid;
  logic recompute_tag_half;
  logic [3:0] recompute_tag_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      recompute_tag_valid <= 1'b0;
    else if (advance && phase == 2'd1)
      recompute_tag_valid <= recompute_active;

  always_ff @(posedge clk)
    if (advance && phase == 2'd1) begin
      recompute_tag_half <= half;
      recompute_tag_index <= step;
    end

  assign recompute_checkpoint_write_req = for_phase1 && recompute_tag_valid;
  assign recompute_checkpoint_write_addr = {1'b1, recompute_tag_half, recompute_tag_index};

  // Backward reads one frame ahead, and the vector of its own frame from the other half
  logic backward_read_active;
  logic [7:0] backward_read_frame;
  logic backward_read_slot;
  logic backward_read_direction;

  assign backward_read_active = last_step ? backward_next_active : backward_active;
  assign backward_read_frame = last_step ? {backward_next_segment, 4'd15} : {backward_segment, 4'd14 - step};
  assign backward_read_slot = last_step ? backward_next_slot : backward_slot;
  assign backward_read_direction = last_step ? backward_next_direction : backward_direction;

  assign backward_emission_read_req = for_phase2 && backward_read_active;
  assign backward_emission_read_bank = backward_read_slot;
  assign backward_emission_read_addr = backward_read_direction ? ~backward_read_frame : backward_read_frame;

  assign backward_checkpoint_read_req = for_phase2 && backward_active;
  assign backward_checkpoint_addr = {1'b1, !half, 4'd15 - step};

  // Array loads: pi for a new forward, a checkpoint for each recompute segment, zero for a new backward
  assign load_init = (phase == 2'd2 && forward_begin)
                  || (phase == 2'd0 && step == 4'd0 && recompute_active && recompute_segment == 4'd0);
  assign load_checkpoint = phase == 2'd0 && step == 4'd0 && recompute_active && recompute_segment != 4'd0;
  assign load_zero = phase == 2'd1 && step == 4'd0 && backward_active && backward_segment == 4'd15;

  // Posterior takes b_t in phase 2 and pairs it with a_t in phase 1
  assign posterior_capture = advance && (phase == 2'd2) && backward_active;
  assign posterior_pair = advance && (phase == 2'd1);
  assign posterior_frame = {backward_segment, 4'd15 - step};

  assign idle = !forward_active && !recompute_active && !backward_active && !frame_valid;

  // The checks compare with !== so that the unknown state before the first reset does not trip them.

  // Frames arrive in order
  logic [7:0] expected_frame;

  assign expected_frame = last_step ? {forward_segment + 4'd1, 4'd0} : {forward_segment, step + 4'd1};

  always_ff @(posedge clk)
    assert ((rst_n && (frame_take && forward_continue && frame_number != expected_frame)) !== 1'b1)
      else $error("forward expected frame %0d and got %0d", expected_frame, frame_number);

  always_ff @(posedge clk)
    assert ((rst_n && (segment_end && !forward_continue && frame_valid && frame_number != 8'd0)) !== 1'b1)
      else $error("frame %0d offered to an idle forward", frame_number);

  // A role is handed on only to a role that has finished
  always_ff @(posedge clk)
    assert ((rst_n && (segment_end && forward_finishing && recompute_active && recompute_segment != 4'd0)) !== 1'b1)
      else $error("forward finished while the recompute was still busy");

  always_ff @(posedge clk)
    assert ((rst_n && (segment_end && recompute_handing_on && backward_active && backward_segment != 4'd0)) !== 1'b1)
      else $error("recompute handed on while the backward was still busy");

  // No write may hit a word that a live role has still to read
  logic [7:0] recompute_frame_written;
  logic [7:0] backward_frame_written;
  logic recompute_pending;
  logic backward_pending;

  assign recompute_frame_written = recompute_direction ? ~emission_write_addr : emission_write_addr;
  assign backward_frame_written = backward_direction ? ~emission_write_addr : emission_write_addr;
  assign recompute_pending = (recompute_frame_written < {recompute_segment, 4'd0})
                          || (recompute_frame_written[7:4] == recompute_segment
                              && 5'(recompute_frame_written[3:0]) > 5'(step) + 5'd1);
  assign backward_pending = (backward_frame_written < {backward_segment, 4'd0})
                         || (backward_frame_written[7:4] == backward_segment
                             && 5'(backward_frame_written[3:0]) + 5'd1 < 5'd15 - 5'(step));

  always_ff @(posedge clk)
    assert ((rst_n && (emission_write_req && recompute_active && recompute_slot == emission_write_bank
             && recompute_pending)) !== 1'b1)
      else $error("emission bank %0d word %0d written before the recompute read it",
                  emission_write_bank, emission_write_addr);

  always_ff @(posedge clk)
    assert ((rst_n && (emission_write_req && backward_active && backward_slot == emission_write_bank
             && backward_pending)) !== 1'b1)
      else $error("emission bank %0d word %0d written before the backward read it",
                  emission_write_bank, emission_write_addr);

  always_ff @(posedge clk)
    assert ((rst_n && (forward_checkpoint_write_req && recompute_next_active && recompute_next_slot == forward_slot
             && forward_segment + 4'd1 < recompute_next_segment)) !== 1'b1)
      else $error("checkpoint %0d of slot %0d written before the recompute read it",
                  forward_segment + 4'd1, forward_slot);

  // The one write into the half being read is its last word, just before the backward needs it
  always_ff @(posedge clk)
    assert ((rst_n && (recompute_checkpoint_write_req && backward_active && recompute_tag_half == !half
             && !(step == 4'd0 && recompute_tag_index == 4'd15))) !== 1'b1)
      else $error("segment half word %0d written while the backward reads it", recompute_tag_index);

endmodule
