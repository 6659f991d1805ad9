// TX framer and TX word FIFO
module rp3_tx_framer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         tx_reset,
  input  logic         rate_r4,
  input  logic [12:0]  frame_groups,
  input  logic         frame_sync,
  input  logic         slot_push,
  input  logic         slot_is_message,
  output logic         room,
  input  logic         read_data_valid,
  input  logic [151:0] read_data,
  output logic         message_sent,
  input  logic         tx_clock,
  input  logic         tx_reset_n,
  input  logic         fifo_pop,
  output logic [35:0]  fifo_word,
  output logic         fifo_empty
);

  import rp3_pkg::*;

  localparam logic [151:0] EMPTY_MESSAGE = {13'd0, EMPTY_TYPE, 6'd0, 128'd0};
  localparam logic [6:0] LAST_WORD = 7'(GROUP_WORDS - 1);

  // Hold four slots. The engine then enters a slot when the framer ends the slot four places before it, at least 16
  // core cycles at R4 before the framer needs its first byte, and the fetch takes 11 cycles plus its waits at the
  // calendar and store read ports. Three slots left 10 cycles.
  localparam int ENTRIES = 4;

  // Slot entries: entry 0 is being sent, the others are queued. Valid entries are always packed from entry 0.
  logic                        delivery_valid;
  logic [151:0]                delivery_data;
  logic [ENTRIES-1:0]          entry_valid;
  logic [ENTRIES-1:0]          entry_message;
  logic [ENTRIES-1:0]          entry_ready;
  logic [ENTRIES-1:0][151:0]   entry_data;
  logic [ENTRIES-1:0]          next_valid;
  logic [ENTRIES-1:0]          next_message;
  logic [ENTRIES-1:0]          next_ready;
  logic [ENTRIES-1:0][151:0]   next_data;

  logic [6:0]  word_count;
  logic [4:0]  offset;
  logic [12:0] group_count;
  logic [12:0] frame_length;
  logic [12:0] frame_last;
  logic        sync_pending;

  logic         group_end;
  logic         needs_next;
  logic         ends_entry;
  logic         word_ready;
  logic         fifo_full;
  logic         write;
  logic         port_start;
  logic         port_start_at_tx;
  logic         fifo_read_empty;
  logic         advance;
  logic         frame_end;
  logic [7:0]   idle_character;
  logic [151:0] current_message;
  logic [23:0]  next_head;
  logic [21:0][7:0] window;
  logic [3:0][7:0]  lane_byte;
  logic [3:0]   lane_k;

  // word position
  assign group_end = word_count == LAST_WORD;
  assign needs_next = (offset > 5'd15) && !group_end;
  assign ends_entry = offset >= 5'd15;
  assign word_ready = entry_valid[0] && entry_ready[0] && (!needs_next || (entry_valid[1] && entry_ready[1]));
  assign write = word_ready && !fifo_full && !tx_reset;
  assign advance = write && ends_entry;

  // Offer room in the cycle that entry 0 finishes, so that the engine's fetch has the most time before the framer needs it.
  assign room = !entry_valid[ENTRIES-1] || advance;

  // byte window over the current entry and the head of the next one
  assign current_message = entry_message[0] ? entry_data[0] : EMPTY_MESSAGE;
  assign next_head = entry_message[1] ? entry_data[1][151:128] : EMPTY_MESSAGE[151:128];

  always_comb begin
    for (int index = 0; index < 19; index++) begin
      window[index] = current_message[151 - 8*index -: 8];
    end
    for (int index = 0; index < 3; index++) begin
      window[19 + index] = next_head[23 - 8*index -: 8];
    end
  end

  // frame length at the link rate, at least one group
  assign frame_length = rate_r4 ? frame_groups : {1'b0, frame_groups[12:1]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_last <= '0;
    end else if (frame_length == 13'd0) begin
      frame_last <= '0;
    end else begin
      frame_last <= frame_length - 13'd1;
    end
  end

  // end the frame at its last group or at the next group end after frame_sync
  assign frame_end = sync_pending || frame_sync || (group_count >= frame_last);
  assign idle_character = frame_end ? K28_7 : K28_5;

  // select the word lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte[lane] = window[offset + 5'(lane)];
      lane_k[lane] = 1'b0;
    end
    if (group_end) begin
      lane_byte[3] = idle_character;
      lane_k[3] = 1'b1;
    end
  end

  // Register the store's read data at the framer before the queue takes it. The read data comes from five
  // slices along the die, and without this stage the placer spread each framer's entry registers towards them,
  // so that the queue's control reached its entries over 1 to 2 mm (global routes of grt-5 and grt-6). The
  // register loads only this link's reads, which also keeps synthesis from merging the four links' copies into one.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delivery_valid <= 1'b0;
    end else begin
      delivery_valid <= read_data_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (read_data_valid) begin
      delivery_data <= read_data;
    end
  end

  // queue update: shift, push, then data arrival
  always_comb begin
    logic placed;
    logic delivered;

    next_valid = entry_valid;
    next_message = entry_message;
    next_ready = entry_ready;
    next_data = entry_data;

    if (advance) begin
      for (int index = 0; index < ENTRIES - 1; index++) begin
        next_valid[index] = entry_valid[index + 1];
        next_message[index] = entry_message[index + 1];
        next_ready[index] = entry_ready[index + 1];
        next_data[index] = entry_data[index + 1];
      end
      next_valid[ENTRIES-1] = 1'b0;
    end

    placed = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (slot_push && !placed && !next_valid[index]) begin
        placed = 1'b1;
        next_valid[index] = 1'b1;
        next_message[index] = slot_is_message;
        next_ready[index] = !slot_is_message;
      end
    end

    delivered = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (delivery_valid && !delivered && next_valid[index] && next_message[index] && !next_ready[index]) begin
        delivered = 1'b1;
        next_ready[index] = 1'b1;
        next_data[index] = delivery_data;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_message <= '0;
      entry_ready <= '0;
    end else if (tx_reset) begin
      entry_valid <= '0;
      entry_message <= '0;
      entry_ready <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_message <= next_message;
      entry_ready <= next_ready;
    end
  end

  always_ff @(posedge clock) begin
    entry_data <= next_data;
  end

  // group and frame position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_count <= '0;
      offset <= '0;
      group_count <= '0;
      sync_pending <= 1'b0;
      message_sent <= 1'b0;
    end else if (tx_reset) begin
      word_count <= '0;
      offset <= '0;
      group_count <= '0;
      sync_pending <= 1'b0;
      message_sent <= 1'b0;
    end else begin
      message_sent <= advance && entry_message[0];
      if (frame_sync) begin
        sync_pending <= 1'b1;
      end
      if (write) begin
        if (group_end) begin
          word_count <= '0;
          offset <= '0;
          sync_pending <= 1'b0;
          if (frame_end) begin
            group_count <= '0;
          end else begin
            group_count <= group_count + 13'd1;
          end
        end else begin
          word_count <= word_count + 7'd1;
          if (ends_entry) begin
            offset <= offset - 5'd15;
          end else begin
            offset <= offset + 5'd4;
          end
        end
      end
    end
  end

  // Clear the write side while tx_reset holds, because the read side sits in the TX domain reset at the same time.
  rp3_async_fifo u_fifo (
    .write_clock   (clock),
    .write_reset_n (reset_n),
    .write_clear   (tx_reset),
    .write_enable  (write),
    .write_data    ({lane_k, lane_byte[3], lane_byte[2], lane_byte[1], lane_byte[0]}),
    .full          (fifo_full),
    .read_clock    (tx_clock),
    .read_reset_n  (tx_reset_n),
    .read_clear    (1'b0),
    .read_enable   (fifo_pop),
    .read_data     (fifo_word),
    .empty         (fifo_read_empty)
  );

  // Keep the TX port idle after a reset until the FIFO has filled once. The engine's fetch loop refills the framer
  // only slowly, and a FIFO that starts near empty would run dry and break the group alignment.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_start <= 1'b0;
    end else if (tx_reset) begin
      port_start <= 1'b0;
    end else if (fifo_full) begin
      port_start <= 1'b1;
    end
  end

  rp3_sync u_port_start_sync (
    .clock    (tx_clock),
    .reset_n  (tx_reset_n),
    .async_in (port_start),
    .sync_out (port_start_at_tx)
  );

  assign fifo_empty = fifo_read_empty || !port_start_at_tx;

  // queue checks
  always_ff @(posedge clock) begin
    if (!tx_reset) begin
      assert (!(slot_push && (&entry_valid) && !advance)) else $error("slot pushed into a full framer queue");
      assert (!(delivery_valid && ((entry_valid & entry_message & ~entry_ready) == '0))) else $error("read data without a waiting message slot");
    end
  end

endmodule
