// Slot scheduler: occupancy bitmaps, window search, calendars
module rp3_scheduler (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              i2_to_link,
  input  logic              i2_discard,
  input  logic [1:0]        i2_link,
  input  logic [7:0]        i2_target,
  input  logic [8:0]        i2_pointer,
  output logic              release_a_valid,
  output logic [8:0]        release_a_pointer,
  output logic              window_full,
  input  logic [1:0]        clear_valid,
  input  logic [1:0][1:0]   clear_link,
  input  logic [1:0][7:0]   clear_slot,
  input  logic [3:0][7:0]   query_slot,
  output logic [3:0]        query_occupied,
  output logic [3:0]        link_busy,
  input  logic [3:0]        calendar_request,
  input  logic [3:0][7:0]   calendar_slot,
  output logic [3:0]        calendar_grant,
  output logic [3:0]        calendar_valid,
  output logic [3:0][8:0]   calendar_pointer
);

  localparam int WINDOW = rp3_pkg::WINDOW;
  localparam int GROUP_SLOTS = 16;
  localparam int GROUPS = 16;

  // Size the span for any window start: the groups that WINDOW slots from any offset can reach.
  localparam int SPAN_GROUPS = (WINDOW + 2 * GROUP_SLOTS - 2) / GROUP_SLOTS;
  localparam int SPAN = SPAN_GROUPS * GROUP_SLOTS;
  localparam int SPAN_BITS = (SPAN > 32) ? 6 : 5;

  // I2: predecode the link and the groups the window can touch
  logic [3:0] i2_link_select;
  logic [GROUPS-1:0] i2_first_group;
  logic [SPAN_GROUPS-1:0][GROUPS-1:0] i2_group_select;
  logic [SPAN-1:0] i2_window;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      i2_link_select[link] = i2_to_link && (i2_link == 2'(link));
    end
    for (int group = 0; group < GROUPS; group++) begin
      i2_first_group[group] = i2_target[7:4] == 4'(group);
    end
  end

  always_comb begin
    for (int span_group = 0; span_group < SPAN_GROUPS; span_group++) begin
      for (int group = 0; group < GROUPS; group++) begin
        i2_group_select[span_group][group] = i2_first_group[(group - span_group + GROUPS) % GROUPS];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < SPAN; position++) begin
      i2_window[position] = ({2'b00, i2_target[3:0]} <= 6'(position)) && (6'(position) < {2'b00, i2_target[3:0]} + 6'(WINDOW));
    end
  end

  // I3 registers
  logic i3_to_link;
  logic i3_discard;
  logic [3:0] i3_link_select;
  logic [1:0] i3_link;
  logic [3:0] i3_group;
  logic [8:0] i3_pointer;
  logic [SPAN_GROUPS-1:0][GROUPS-1:0] i3_group_select;
  logic [SPAN-1:0] i3_window;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i3_to_link <= 1'b0;
      i3_discard <= 1'b0;
      i3_link_select <= '0;
    end else begin
      i3_to_link <= i2_to_link;
      i3_discard <= i2_discard;
      i3_link_select <= i2_link_select;
    end
  end

  always_ff @(posedge clock) begin
    i3_link <= i2_link;
    i3_group <= i2_target[7:4];
    i3_pointer <= i2_pointer;
    i3_group_select <= i2_group_select;
    i3_window <= i2_window;
  end

  // occupancy groups, 16 slots each
  logic [3:0][GROUPS-1:0][GROUP_SLOTS-1:0] group_bits;

  // I3: select the link, then the groups the window can touch
  logic [GROUPS-1:0][GROUP_SLOTS-1:0] link_bits;
  logic [SPAN-1:0] span_busy;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int bit_index = 0; bit_index < GROUP_SLOTS; bit_index++) begin
        link_bits[group][bit_index] = (i3_link_select[0] & group_bits[0][group][bit_index])
                                    | (i3_link_select[1] & group_bits[1][group][bit_index])
                                    | (i3_link_select[2] & group_bits[2][group][bit_index])
                                    | (i3_link_select[3] & group_bits[3][group][bit_index]);
      end
    end
  end

  always_comb begin
    logic [GROUPS-1:0] terms;
    for (int span_group = 0; span_group < SPAN_GROUPS; span_group++) begin
      for (int bit_index = 0; bit_index < GROUP_SLOTS; bit_index++) begin
        for (int group = 0; group < GROUPS; group++) begin
          terms[group] = i3_group_select[span_group][group] & link_bits[group][bit_index];
        end
        span_busy[span_group * GROUP_SLOTS + bit_index] = |terms;
      end
    end
  end

  // find the first free slot from the target
  logic [SPAN-1:0] span_free;
  logic [SPAN-1:0] span_reach;
  logic [SPAN-1:0] span_first;
  logic span_found;

  assign span_free = ~span_busy & i3_window;

  always_comb begin
    span_reach = span_free;
    for (int step = 1; step < SPAN; step = step * 2) begin
      span_reach = span_reach | (span_reach << step);
    end
  end

  assign span_first = span_free & ~(span_reach << 1);
  assign span_found = |span_free;

  // fold the found bit back onto the groups
  logic [GROUPS-1:0][GROUP_SLOTS-1:0] group_found;
  logic [GROUPS-1:0] group_in_span;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_found[group] = '0;
      group_in_span[group] = 1'b0;
      for (int span_group = 0; span_group < SPAN_GROUPS; span_group++) begin
        group_found[group] = group_found[group] | ({GROUP_SLOTS{i3_group_select[span_group][group]}} & span_first[span_group * GROUP_SLOTS +: GROUP_SLOTS]);
        group_in_span[group] = group_in_span[group] | i3_group_select[span_group][group];
      end
    end
  end

  // decode the clears
  logic [1:0][GROUP_SLOTS-1:0] clear_bit;
  logic [1:0][3:0][GROUPS-1:0] clear_group;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      for (int bit_index = 0; bit_index < GROUP_SLOTS; bit_index++) begin
        clear_bit[channel][bit_index] = clear_slot[channel][3:0] == 4'(bit_index);
      end
      for (int link = 0; link < 4; link++) begin
        for (int group = 0; group < GROUPS; group++) begin
          clear_group[channel][link][group] = clear_valid[channel] && (clear_link[channel] == 2'(link)) && (clear_slot[channel][7:4] == 4'(group));
        end
      end
    end
  end

  // Clock each group only when the registered window or a clear can touch it.
  logic [3:0][255:0] occupancy;
  logic [3:0][GROUPS-1:0][GROUP_SLOTS-1:0] group_set;
  logic [3:0][GROUPS-1:0][GROUP_SLOTS-1:0] group_clear;

  for (genvar link = 0; link < 4; link++) begin : g_link
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_enable;
      logic group_clock;
      logic [GROUP_SLOTS-1:0] group_state;

      // Open the gate while reset is asserted, so that the group's flops see a clock edge then. A simulator applies an asynchronous reset that is low from time zero only at a clock edge, and a group left unclocked would keep its start state.
      assign group_enable = (i3_link_select[link] & group_in_span[group]) | clear_group[0][link][group] | clear_group[1][link][group] | ~reset_n;
      assign group_set[link][group] = {GROUP_SLOTS{i3_link_select[link]}} & group_found[group];
      assign group_clear[link][group] = ({GROUP_SLOTS{clear_group[0][link][group]}} & clear_bit[0])
                                      | ({GROUP_SLOTS{clear_group[1][link][group]}} & clear_bit[1]);

      rp3_clock_gate u_group_gate (
        .clock       (clock),
        .enable      (group_enable),
        .scan_enable (scan_enable),
        .gated_clock (group_clock)
      );

      always_ff @(posedge group_clock or negedge reset_n) begin
        if (!reset_n) begin
          group_state <= '0;
        end else begin
          group_state <= (group_state | group_set[link][group]) & ~group_clear[link][group];
        end
      end

      assign group_bits[link][group] = group_state;
      assign occupancy[link][group * GROUP_SLOTS +: GROUP_SLOTS] = group_state;
    end
  end

  // Answer each TX engine's slot query here, beside the bitmap, so that nine wires a link cross the die instead of 256.
  for (genvar link = 0; link < 4; link++) begin : g_query
    assign query_occupied[link] = occupancy[link][query_slot[link]];
  end

  // encode the found slot for I4
  logic [SPAN_BITS-1:0] span_position;
  logic [7:0] found_slot;

  always_comb begin
    logic [SPAN-1:0] terms;
    for (int bit_index = 0; bit_index < SPAN_BITS; bit_index++) begin
      for (int position = 0; position < SPAN; position++) begin
        terms[position] = span_first[position] && (((position >> bit_index) % 2) == 1);
      end
      span_position[bit_index] = |terms;
    end
  end

  assign found_slot = {i3_group + 4'(span_position[SPAN_BITS-1:4]), span_position[3:0]};

  // I4 registers
  logic i4_valid;
  logic [1:0] i4_link;
  logic [7:0] i4_slot;
  logic [8:0] i4_pointer;
  logic [1:0] i4_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i4_valid <= 1'b0;
      i4_write <= '0;
      release_a_valid <= 1'b0;
      window_full <= 1'b0;
    end else begin
      i4_valid <= i3_to_link & span_found;
      i4_write[0] <= i3_to_link & span_found & ~i3_link[1];
      i4_write[1] <= i3_to_link & span_found & i3_link[1];
      release_a_valid <= i3_discard | (i3_to_link & ~span_found);
      window_full <= i3_to_link & ~span_found;
    end
  end

  always_ff @(posedge clock) begin
    i4_link <= i3_link;
    i4_slot <= found_slot;
    i4_pointer <= i3_pointer;
    release_a_pointer <= i3_pointer;
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_busy[link] = (i3_to_link && (i3_link == 2'(link))) || (i4_valid && (i4_link == 2'(link)));
    end
  end

  // calendar port 0, from the I4 registers
  logic [3:0] write_mask;
  logic [31:0] write_data;

  assign write_mask = i4_link[0] ? 4'b1100 : 4'b0011;
  assign write_data = {7'b0, i4_pointer, 7'b0, i4_pointer};

  // calendar port 1 state
  logic [1:0] read_valid;
  logic [1:0] read_owner;
  logic [1:0][7:0] read_row;
  logic [1:0] read_conflict;
  logic [1:0] read_fire;
  logic [1:0] port_free;
  logic [1:0] read_turn;
  logic [1:0] latched_valid;
  logic [1:0] latched_owner;
  logic [1:0] capture_valid;
  logic [1:0] capture_owner;
  logic [1:0][8:0] capture_low;
  logic [1:0][8:0] capture_high;
  logic [1:0][31:0] macro_data;
  logic [1:0] pick_owner;
  logic [1:0] pick_valid;

  // Hold a read whose row port 0 writes at this edge, because the macro leaves that case undefined.
  always_comb begin
    for (int calendar = 0; calendar < 2; calendar++) begin
      read_conflict[calendar] = read_valid[calendar] && i4_write[calendar] && (read_row[calendar] == i4_slot);
      read_fire[calendar] = read_valid[calendar] && !read_conflict[calendar];
      port_free[calendar] = !read_valid[calendar] || read_fire[calendar];
    end
  end

  // arbitrate each calendar between its two links
  always_comb begin
    calendar_grant = '0;
    for (int calendar = 0; calendar < 2; calendar++) begin
      pick_valid[calendar] = port_free[calendar] && (calendar_request[2 * calendar] || calendar_request[2 * calendar + 1]);
      if (calendar_request[2 * calendar] && calendar_request[2 * calendar + 1]) begin
        pick_owner[calendar] = read_turn[calendar];
      end else begin
        pick_owner[calendar] = calendar_request[2 * calendar + 1];
      end
      calendar_grant[2 * calendar + pick_owner[calendar]] = pick_valid[calendar];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= '0;
      read_owner <= '0;
      read_turn <= '0;
      latched_valid <= '0;
      latched_owner <= '0;
      capture_valid <= '0;
      capture_owner <= '0;
    end else begin
      for (int calendar = 0; calendar < 2; calendar++) begin
        if (pick_valid[calendar]) begin
          read_valid[calendar] <= 1'b1;
          read_owner[calendar] <= pick_owner[calendar];
        end else if (read_fire[calendar]) begin
          read_valid[calendar] <= 1'b0;
        end
      end
      // Give the next meeting to the link that lost this one. Turning on every grant would let one link lose every
      // meeting, because the loser is granted alone in the next cycle.
      for (int calendar = 0; calendar < 2; calendar++) begin
        if (pick_valid[calendar] && calendar_request[2 * calendar] && calendar_request[2 * calendar + 1]) begin
          read_turn[calendar] <= ~pick_owner[calendar];
        end
      end
      latched_valid <= read_fire;
      latched_owner <= read_owner;
      capture_valid <= latched_valid;
      capture_owner <= latched_owner;
    end
  end

  always_ff @(posedge clock) begin
    for (int calendar = 0; calendar < 2; calendar++) begin
      if (pick_valid[calendar]) begin
        read_row[calendar] <= calendar_slot[2 * calendar + pick_owner[calendar]];
      end
    end
  end

  // calendar macros
  rp3_sram_calendar u_calendar0 (
    .clock         (clock),
    .write_enable  (i4_write[0]),
    .write_mask    (write_mask),
    .write_address (i4_slot),
    .write_data    (write_data),
    .read_enable   (read_fire[0]),
    .read_address  (read_row[0]),
    .read_data     (macro_data[0])
  );

  rp3_sram_calendar u_calendar1 (
    .clock         (clock),
    .write_enable  (i4_write[1]),
    .write_mask    (write_mask),
    .write_address (i4_slot),
    .write_data    (write_data),
    .read_enable   (read_fire[1]),
    .read_address  (read_row[1]),
    .read_data     (macro_data[1])
  );

  // capture the read data at the macro pins
  for (genvar calendar = 0; calendar < 2; calendar++) begin : g_capture
    logic capture_clock;

    rp3_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (latched_valid[calendar]),
      .scan_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    logic [8:0] low_half;
    logic [8:0] high_half;

    always_ff @(posedge capture_clock) begin
      low_half <= macro_data[calendar][8:0];
      high_half <= macro_data[calendar][24:16];
    end

    assign capture_low[calendar] = low_half;
    assign capture_high[calendar] = high_half;
  end

  always_comb begin
    for (int calendar = 0; calendar < 2; calendar++) begin
      calendar_valid[2 * calendar] = capture_valid[calendar] & ~capture_owner[calendar];
      calendar_valid[2 * calendar + 1] = capture_valid[calendar] & capture_owner[calendar];
      calendar_pointer[2 * calendar] = capture_low[calendar];
      calendar_pointer[2 * calendar + 1] = capture_high[calendar];
    end
  end

  // count the held reads
  logic [15:0] hold_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_count <= '0;
    end else if (|read_conflict) begin
      hold_count <= hold_count + 16'(read_conflict[0]) + 16'(read_conflict[1]);
    end
  end

  // check the calendar ports and the bitmaps
  always_ff @(posedge clock) begin
    for (int calendar = 0; calendar < 2; calendar++) begin
      assert (!(read_fire[calendar] && i4_write[calendar] && (read_row[calendar] == i4_slot)))
        else $error("calendar %0d: port 1 reads and port 0 writes row %0d at one edge", calendar, i4_slot);
    end
    for (int link = 0; link < 4; link++) begin
      for (int group = 0; group < GROUPS; group++) begin
        assert ((group_set[link][group] & group_clear[link][group]) == '0)
          else $error("occupancy link %0d group %0d: set and clear of one bit in one cycle", link, group);
      end
    end
  end

endmodule
