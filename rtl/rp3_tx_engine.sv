// TX engine: slot pacing, calendar and store reads, TX reset walk
module rp3_tx_engine (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         tx_reset,
  output logic [7:0]   slot_count,
  output logic [7:0]   query_slot,
  input  logic         query_occupied,
  input  logic         link_busy,
  output logic         calendar_request,
  output logic [7:0]   calendar_slot,
  input  logic         calendar_grant,
  input  logic         calendar_valid,
  input  logic [8:0]   calendar_pointer,
  output logic         read_request,
  output logic [8:0]   read_pointer,
  output logic [7:0]   read_slot,
  input  logic         read_grant,
  output logic         walk_request,
  output logic [8:0]   walk_pointer,
  output logic [7:0]   walk_slot,
  input  logic         walk_grant,
  output logic         walk_done,
  output logic         slot_push,
  output logic         slot_is_message,
  input  logic         framer_room
);

  typedef enum logic [3:0] {
    IDLE,
    CALENDAR_REQUEST,
    CALENDAR_WAIT,
    RESET_WAIT,
    WALK_SCAN,
    WALK_CALENDAR_REQUEST,
    WALK_CALENDAR_WAIT,
    WALK_RELEASE,
    WALK_DONE
  } engine_state_t;

  // Enter a slot at most every four cycles. Slot e + 2 of a message sampled at I0 is then checked no earlier than
  // the cycle after I3 sets its bit, and its calendar row is read after the I4 write.
  localparam logic [2:0] ENTRY_GAP = 3'd3;

  engine_state_t state;
  logic [7:0] scan_slot;
  logic [2:0] gap;
  logic [8:0] pointer;
  logic [7:0] pointer_slot;
  logic read_pending;
  logic answer_pending;
  logic [1:0] reset_age;
  logic in_walk;
  logic slot_occupied;
  logic work_done;
  logic enter;
  logic walk_start;

  // The engine looks at scan_slot: slot_count + 1 in operation, the walk position in TX reset.
  assign query_slot = scan_slot;
  assign slot_occupied = query_occupied;

  assign in_walk = (state == RESET_WAIT) || (state == WALK_SCAN) || (state == WALK_CALENDAR_REQUEST)
                || (state == WALK_CALENDAR_WAIT) || (state == WALK_RELEASE) || (state == WALK_DONE);

  // Enter the next slot as soon as the calendar answer is in and leave the store read waiting in read_pending. The
  // round robin grants it within 3 cycles, before the next answer can load the pointer register 4 cycles on.
  assign work_done = ((state == IDLE) && !answer_pending) || ((state == CALENDAR_WAIT) && calendar_valid);
  assign enter = !tx_reset && work_done && (gap == 3'd0) && framer_room;

  // Start the walk once I3 and I4 hold nothing for this link and no calendar answer is still due.
  assign walk_start = (reset_age == 2'd2) && !link_busy && !answer_pending;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      slot_count <= 8'hFF;
      scan_slot <= 8'h00;
      gap <= '0;
      answer_pending <= 1'b0;
      reset_age <= '0;
      slot_push <= 1'b0;
      slot_is_message <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      slot_push <= enter;

      // hold the store read request until its grant
      if (calendar_valid && (state == CALENDAR_WAIT) && !tx_reset) begin
        read_pending <= 1'b1;
      end else if (read_grant || tx_reset) begin
        read_pending <= 1'b0;
      end

      // track the calendar answer in flight
      if (calendar_grant) begin
        answer_pending <= 1'b1;
      end else if (calendar_valid) begin
        answer_pending <= 1'b0;
      end

      if (tx_reset) begin
        slot_count <= 8'hFF;
        gap <= '0;
        slot_is_message <= 1'b0;
        if (reset_age != 2'd2) begin
          reset_age <= reset_age + 2'd1;
        end
        case (state)
          RESET_WAIT: begin
            if (walk_start) begin
              state <= WALK_SCAN;
            end
          end
          WALK_SCAN: begin
            if (slot_occupied) begin
              state <= WALK_CALENDAR_REQUEST;
            end else if (scan_slot == 8'hFF) begin
              state <= WALK_DONE;
            end else begin
              scan_slot <= scan_slot + 8'd1;
            end
          end
          WALK_CALENDAR_REQUEST: begin
            if (calendar_grant) begin
              state <= WALK_CALENDAR_WAIT;
            end
          end
          WALK_CALENDAR_WAIT: begin
            if (calendar_valid) begin
              state <= WALK_RELEASE;
            end
          end
          WALK_RELEASE: begin
            if (walk_grant) begin
              if (scan_slot == 8'hFF) begin
                state <= WALK_DONE;
              end else begin
                state <= WALK_SCAN;
                scan_slot <= scan_slot + 8'd1;
              end
            end
          end
          WALK_DONE: begin
            state <= WALK_DONE;
          end
          default: begin
            state <= RESET_WAIT;
            scan_slot <= 8'h00;
          end
        endcase
      end else begin
        reset_age <= '0;
        if (gap != 3'd0) begin
          gap <= gap - 3'd1;
        end
        if (enter) begin
          slot_count <= scan_slot;
          scan_slot <= scan_slot + 8'd1;
          gap <= ENTRY_GAP;
          slot_is_message <= slot_occupied;
        end
        case (state)
          IDLE: begin
            if (enter && slot_occupied) begin
              state <= CALENDAR_REQUEST;
            end
          end
          CALENDAR_REQUEST: begin
            if (calendar_grant) begin
              state <= CALENDAR_WAIT;
            end
          end
          CALENDAR_WAIT: begin
            if (enter && slot_occupied) begin
              state <= CALENDAR_REQUEST;
            end else if (calendar_valid) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
            slot_count <= 8'hFF;
            scan_slot <= 8'h00;
          end
        endcase
      end
    end
  end

  // pointer and slot from the calendar answer
  always_ff @(posedge clock) begin
    if (calendar_valid && ((state == CALENDAR_WAIT) || (state == WALK_CALENDAR_WAIT))) begin
      pointer <= calendar_pointer;
      pointer_slot <= slot_count;
    end
  end

  // requests
  assign calendar_request = ((state == CALENDAR_REQUEST) && !tx_reset) || (state == WALK_CALENDAR_REQUEST);
  assign calendar_slot = in_walk ? scan_slot : slot_count;
  assign read_request = read_pending && !tx_reset;
  assign read_pointer = pointer;
  assign read_slot = pointer_slot;
  assign walk_request = state == WALK_RELEASE;
  assign walk_pointer = pointer;
  assign walk_slot = scan_slot;
  assign walk_done = state == WALK_DONE;

  // check that no answer overwrites a pointer whose store read still waits
  always_ff @(posedge clock) begin
    if (!tx_reset) begin
      assert (!(calendar_valid && (state == CALENDAR_WAIT) && read_pending && !read_grant))
        else $error("TX engine: calendar answer for slot %0d while the store read of slot %0d still waits", slot_count, pointer_slot);
    end
  end

endmodule
