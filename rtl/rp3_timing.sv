// Timing unit: RP1 burst, round trip, through-delay
module rp3_timing (
  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             rp1_fcb,
  output logic             frame_sync,
  output logic             burst_seen,
  input  logic [3:0]       tx_clock,
  input  logic [3:0]       tx_reset_n,
  input  logic [3:0]       tx_marker,
  input  logic [3:0]       rx_marker_toggle,
  input  logic [3:0]       rx_rst_n,
  input  logic [3:0]       link_rate,
  output logic [3:0][19:0] round_trip,
  output logic [3:0]       round_trip_valid,
  output logic [3:0]       round_trip_update,
  output logic [15:0]      through_delay_r4,
  output logic [15:0]      through_delay_r2
);

  import rp3_pkg::*;

  // RP1 burst pattern, first bit in bit 7
  localparam logic [7:0] BURST_PATTERN = 8'b1011_0101;

  // Start the count this many TX words after tx_marker, which is the returned marker's own path through the block (the
  // RX input and toggle registers, two synchronizer stages and the edge register) plus one word. Counting from 1 then
  // gives the loop delay rounded up, and a marker that arrives before the next tx_marker always closes the measurement
  // that it belongs to.
  localparam int START_DELAY = 5;

  // Hold each published figure for eight TX words, so that the core has sampled it before it changes.
  localparam logic [2:0] PUBLISH_HOLD = 3'd7;

  // Through-delay in word periods T and core cycles C, from the rx word with the first byte (word 0):
  // - The last byte is in rx word 5 at most. The input register and FIFO write take 2 T, the pointer crossing and
  //   empty flag 3 C, the raw word and offer registers 2 C and the arbiter 3 C at most, so I0 is loaded by 7 T + 9 C.
  // - The framer queue holds four slots, so the engine can have entered slot e at that edge, in the cycle in which
  //   the framer wrote the last word of slot e - 4. Slot e + 2 starts 96 or 97 bytes after the end of slot e - 4, at
  //   most 25 words later, and the full FIFO puts a word on the pins at most 16 T - 3 C after the framer writes it,
  //   so the first byte leaves by 41 T - 3 C after I0.
  // The sum is 48 T + 6 C, 53.0 words at R4 and 50.5 at R2, rounded up. With no other traffic for the link the least
  // latency is 41 T + 2 C, since the engine enters a slot at most every four cycles and keeps pace with four-word
  // slots at R4 too.
  localparam logic [15:0] THROUGH_DELAY_R4 = 16'd53;
  localparam logic [15:0] THROUGH_DELAY_R2 = 16'd51;

  assign through_delay_r4 = THROUGH_DELAY_R4;
  assign through_delay_r2 = THROUGH_DELAY_R2;

  // frame-clock burst decoder
  logic       fcb_sync;
  logic       fcb_last;
  logic       burst_active;
  logic [7:0] burst_count;
  logic       sample_point;
  logic       expected_bit;

  rp3_sync u_fcb_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .async_in (rp1_fcb),
    .sync_out (fcb_sync)
  );

  // Count from the rising edge that starts bit 0. Bit i is sampled at count 16i + 8, and the count runs on to 255 to
  // ignore the line for eight bit times after the burst.
  assign sample_point = !burst_count[7] && (burst_count[3:0] == 4'd8);
  assign expected_bit = BURST_PATTERN[3'd7 - burst_count[6:4]];

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fcb_last <= 1'b0;
      burst_active <= 1'b0;
      burst_count <= '0;
      frame_sync <= 1'b0;
      burst_seen <= 1'b0;
    end else begin
      fcb_last <= fcb_sync;
      frame_sync <= 1'b0;
      if (!burst_active) begin
        if (fcb_sync && !fcb_last) begin
          burst_active <= 1'b1;
          burst_count <= 8'd1;
        end
      end else begin
        burst_count <= burst_count + 8'd1;
        if (sample_point && (fcb_sync != expected_bit)) begin
          burst_active <= 1'b0;
        end else if (sample_point && (burst_count[6:4] == 3'd7)) begin
          frame_sync <= 1'b1;
          burst_seen <= 1'b1;
        end
        if (burst_count == 8'hFF) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  // round trip per link
  for (genvar link = 0; link < 4; link++) begin : g_link
    logic        rx_up;
    logic        rx_toggle_sync;
    logic        rx_toggle_delayed;
    logic        rx_toggle_last;
    logic        rx_edge;
    logic        rate_sync;
    logic        rate_last;
    logic        abort;
    logic        measuring;
    logic [START_DELAY-1:0] start_delay;
    logic [19:0] count;
    logic [19:0] figure;
    logic        figure_valid;
    logic        publish_pending;
    logic [2:0]  publish_wait;
    logic [19:0] held_figure;
    logic        held_valid;
    logic        publish_toggle;
    logic        tx_up;
    logic        publish_sync;
    logic        publish_delayed;
    logic        publish_last;

    // crossings into the TX word domain
    rp3_sync u_rx_up_sync (
      .clock    (tx_clock[link]),
      .reset_n  (tx_reset_n[link]),
      .async_in (rx_rst_n[link]),
      .sync_out (rx_up)
    );

    rp3_sync u_rx_marker_sync (
      .clock    (tx_clock[link]),
      .reset_n  (tx_reset_n[link]),
      .async_in (rx_marker_toggle[link]),
      .sync_out (rx_toggle_sync)
    );

    rp3_sync #(.RESET_VALUE(1'b1)) u_rate_sync (
      .clock    (tx_clock[link]),
      .reset_n  (tx_reset_n[link]),
      .async_in (link_rate[link]),
      .sync_out (rate_sync)
    );

    // Take the marker edge one register after the synchronizer. The RX reset resets the toggle at the same moment as
    // it falls, and this way rx_up always falls no later than the edge that the reset causes.
    assign rx_edge = rx_toggle_delayed != rx_toggle_last;
    assign abort = !rx_up || (rate_sync != rate_last);

    always_ff @(posedge tx_clock[link] or negedge tx_reset_n[link]) begin
      if (!tx_reset_n[link]) begin
        rx_toggle_delayed <= 1'b0;
        rx_toggle_last <= 1'b0;
        rate_last <= 1'b1;
        measuring <= 1'b0;
        start_delay <= '0;
        count <= '0;
        figure <= '0;
        figure_valid <= 1'b0;
        publish_pending <= 1'b0;
        publish_wait <= '0;
        held_figure <= '0;
        held_valid <= 1'b0;
        publish_toggle <= 1'b0;
      end else begin
        rx_toggle_delayed <= rx_toggle_sync;
        rx_toggle_last <= rx_toggle_delayed;
        rate_last <= rate_sync;

        // publish the figure towards the core
        if (publish_wait != 3'd0) begin
          publish_wait <= publish_wait - 3'd1;
        end else if (publish_pending) begin
          held_figure <= figure;
          held_valid <= figure_valid;
          publish_toggle <= ~publish_toggle;
          publish_pending <= 1'b0;
          publish_wait <= PUBLISH_HOLD;
        end

        // measure from tx_marker to the next returned marker
        if (abort) begin
          measuring <= 1'b0;
          start_delay <= '0;
          if (figure_valid) begin
            figure_valid <= 1'b0;
            publish_pending <= 1'b1;
          end
        end else begin
          start_delay <= {start_delay[START_DELAY-2:0], tx_marker[link]};
          if (measuring && rx_edge) begin
            measuring <= 1'b0;
            figure <= count;
            figure_valid <= 1'b1;
            publish_pending <= 1'b1;
          end else if (measuring && (count != 20'hFFFFF)) begin
            count <= count + 20'd1;
          end
          if (start_delay[START_DELAY-1]) begin
            measuring <= 1'b1;
            count <= 20'd1;
          end
        end
      end
    end

    // crossings into the core
    rp3_sync u_publish_sync (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .async_in (publish_toggle),
      .sync_out (publish_sync)
    );

    rp3_sync u_tx_up_sync (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .async_in (tx_reset_n[link]),
      .sync_out (tx_up)
    );

    // Take the publish edge one register late for the same reason as the marker edge, so that a TX reset, which also
    // resets the toggle, is always seen first.
    always_ff @(posedge core_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        publish_delayed <= 1'b0;
        publish_last <= 1'b0;
        round_trip[link] <= '0;
        round_trip_valid[link] <= 1'b0;
        round_trip_update[link] <= 1'b0;
      end else begin
        publish_delayed <= publish_sync;
        publish_last <= publish_delayed;
        round_trip_update[link] <= 1'b0;
        if (!tx_up) begin
          if (round_trip_valid[link]) begin
            round_trip_valid[link] <= 1'b0;
            round_trip_update[link] <= 1'b1;
          end
        end else if (publish_delayed != publish_last) begin
          round_trip_valid[link] <= held_valid;
          round_trip_update[link] <= 1'b1;
          if (held_valid) begin
            round_trip[link] <= held_figure;
          end
        end
      end
    end
  end

endmodule
