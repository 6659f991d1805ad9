// RX framer
module rp3_rx_framer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         link_reset,
  input  logic         rate_r4,
  input  logic [12:0]  frame_groups,
  input  logic [35:0]  fifo_word,
  input  logic         fifo_empty,
  output logic         fifo_pop,
  output logic         message_valid,
  output logic [151:0] message,
  input  logic         message_taken,
  output logic         group_lock,
  output logic         frame_lock,
  output logic         lock_loss,
  output logic         message_received
);

  import rp3_pkg::*;

  localparam logic [6:0] LAST_WORD = 7'(GROUP_WORDS - 1);

  logic advance;

  // raw word stage
  logic        raw_valid;
  logic [31:0] raw_data;
  logic [3:0]  raw_k;
  logic [3:0]  lane_idle;
  logic [3:0]  lane_marker;
  logic        any_idle;
  logic [1:0]  first_idle_lane;
  logic        expected_idle;
  logic        expected_marker;
  logic        group_end;
  logic        candidate;

  // alignment, lock and frame state
  logic [1:0]  idle_lane;
  logic [6:0]  word_count;
  logic [1:0]  hunt_count;
  logic [1:0]  miss_count;
  logic [12:0] group_count;
  logic [12:0] frame_length;
  logic [12:0] frame_last;

  // message cutting
  logic [4:0]   fill;
  logic         complete;
  logic [1:0]   tail;
  logic [143:0] history;
  logic [175:0] history_next;
  logic [151:0] cut_message;
  logic         cut_nonempty;
  logic         offer;
  logic         stall;
  logic         offer_free;
  logic         spare_valid;
  logic [151:0] spare_message;

  // A cut that completes while the offer register holds a message waits in the spare register, so that the stall
  // depends on registers of the framer alone. With the arbiter's answer in it, the stall reached every enable of the
  // framer and its FIFO's read side from the arbiter, across the die and back (global route of grt-7). Hold on any
  // completed cut while the spare register is full, empty messages too: the type compare is too deep to sit ahead of
  // the enables of the whole history.
  assign stall = raw_valid && complete && spare_valid;
  assign offer_free = !message_valid || message_taken;
  assign advance = !stall;
  assign fifo_pop = !fifo_empty && advance && !link_reset;

  // raw word register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      raw_valid <= 1'b0;
    end else if (link_reset) begin
      raw_valid <= 1'b0;
    end else if (advance) begin
      raw_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_pop) begin
      raw_data <= fifo_word[31:0];
      raw_k <= fifo_word[35:32];
    end
  end

  // idle characters by lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_marker[lane] = raw_k[lane] && (raw_data[8*lane +: 8] == K28_7);
    assign lane_idle[lane] = lane_marker[lane] || (raw_k[lane] && (raw_data[8*lane +: 8] == K28_5));
  end

  assign any_idle = |lane_idle;

  always_comb begin
    first_idle_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        first_idle_lane = 2'(lane);
      end
    end
  end

  assign expected_idle = lane_idle[idle_lane];
  assign expected_marker = lane_marker[idle_lane];
  assign group_end = word_count == LAST_WORD;

  // Take a new idle candidate when hunting from scratch, after a failed hunt check and after the fourth miss.
  always_comb begin
    candidate = 1'b0;
    if (!group_lock && (hunt_count == 2'd0)) begin
      candidate = any_idle;
    end else if (group_end && !expected_idle) begin
      candidate = any_idle && (!group_lock || (miss_count == 2'd3));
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

  // hunt, group lock and frame lock
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_lane <= 2'd3;
      word_count <= '0;
      hunt_count <= '0;
      miss_count <= '0;
      group_lock <= 1'b0;
      frame_lock <= 1'b0;
      group_count <= '0;
      lock_loss <= 1'b0;
    end else if (link_reset) begin
      idle_lane <= 2'd3;
      word_count <= '0;
      hunt_count <= '0;
      miss_count <= '0;
      group_lock <= 1'b0;
      frame_lock <= 1'b0;
      group_count <= '0;
      lock_loss <= 1'b0;
    end else begin
      lock_loss <= 1'b0;
      if (raw_valid && advance) begin
        // word position in the group, restarted at a new candidate
        if (group_end || candidate) begin
          word_count <= '0;
        end else begin
          word_count <= word_count + 7'd1;
        end
        if (candidate) begin
          idle_lane <= first_idle_lane;
          hunt_count <= 2'd1;
        end

        // next idle byte 400 bytes on while hunting
        if (!group_lock && group_end && (hunt_count != 2'd0)) begin
          if (expected_idle && (hunt_count == 2'd2)) begin
            group_lock <= 1'b1;
            hunt_count <= '0;
            miss_count <= '0;
          end else if (expected_idle) begin
            hunt_count <= hunt_count + 2'd1;
          end else if (!any_idle) begin
            hunt_count <= '0;
          end
        end

        // check the idle byte in lock
        if (group_lock && group_end) begin
          if (expected_idle) begin
            miss_count <= '0;
          end else if (miss_count != 2'd3) begin
            miss_count <= miss_count + 2'd1;
          end

          if (!expected_idle && (miss_count == 2'd3)) begin
            group_lock <= 1'b0;
            frame_lock <= 1'b0;
            lock_loss <= 1'b1;
            miss_count <= '0;
          end else if (frame_lock) begin
            // K28.7 exactly at the frame end, else lose frame lock until the next one
            if (expected_marker != (group_count >= frame_last)) begin
              frame_lock <= 1'b0;
            end
            if (expected_marker) begin
              group_count <= '0;
            end else begin
              group_count <= group_count + 13'd1;
            end
          end else if (expected_marker) begin
            frame_lock <= 1'b1;
            group_count <= '0;
          end
        end
      end
    end
  end

  // Count the bytes of the message in progress before each raw word. The word with the idle byte ends slot 20 just
  // below the idle lane and starts the next group above it.
  assign complete = group_lock && (group_end ? (idle_lane != 2'd0) : (fill >= 5'd15));
  assign tail = group_end ? 2'(3'd4 - {1'b0, idle_lane}) : 2'(fill - 5'd15);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill <= '0;
    end else if (link_reset) begin
      fill <= '0;
    end else if (raw_valid && advance) begin
      if (candidate) begin
        fill <= 5'(2'd3 - first_idle_lane);
      end else if (group_end) begin
        fill <= 5'(2'd3 - idle_lane);
      end else if (fill >= 5'd15) begin
        fill <= fill - 5'd15;
      end else begin
        fill <= fill + 5'd4;
      end
    end
  end

  // Shift every raw word into the history with lane 0 oldest. A message ends tail bytes before the newest byte.
  assign history_next = {history, raw_data[7:0], raw_data[15:8], raw_data[23:16], raw_data[31:24]};
  assign cut_message = history_next[8*tail +: 152];
  assign cut_nonempty = cut_message[138:134] != EMPTY_TYPE;
  assign offer = raw_valid && complete && cut_nonempty && advance;

  always_ff @(posedge clock) begin
    if (raw_valid && advance) begin
      history <= history_next[143:0];
    end
    if (offer_free && (spare_valid || offer)) begin
      message <= spare_valid ? spare_message : cut_message;
    end
    if (offer) begin
      spare_message <= cut_message;
    end
  end

  // offer register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      message_valid <= 1'b0;
      spare_valid <= 1'b0;
      message_received <= 1'b0;
    end else if (link_reset) begin
      message_valid <= 1'b0;
      spare_valid <= 1'b0;
      message_received <= 1'b0;
    end else begin
      message_received <= offer;
      if (spare_valid) begin
        if (offer_free) begin
          message_valid <= 1'b1;
          spare_valid <= 1'b0;
        end
      end else if (offer) begin
        if (offer_free) begin
          message_valid <= 1'b1;
        end else begin
          spare_valid <= 1'b1;
        end
      end else if (message_taken) begin
        message_valid <= 1'b0;
      end
    end
  end

endmodule
