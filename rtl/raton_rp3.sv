// raton-rp3 top level
module raton_rp3 (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         txref_r4,
  input  logic         txref_r2,
  input  logic [3:0]   rx_clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic [3:0]   rx_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // SerDes links
  input  logic [31:0]  rx0_data,
  input  logic [3:0]   rx0_k,
  input  logic [31:0]  rx1_data,
  input  logic [3:0]   rx1_k,
  input  logic [31:0]  rx2_data,
  input  logic [3:0]   rx2_k,
  input  logic [31:0]  rx3_data,
  input  logic [3:0]   rx3_k,
  output logic [31:0]  tx0_data,
  output logic [3:0]   tx0_k,
  output logic [31:0]  tx1_data,
  output logic [3:0]   tx1_k,
  output logic [31:0]  tx2_data,
  output logic [3:0]   tx2_k,
  output logic [31:0]  tx3_data,
  output logic [3:0]   tx3_k,
  output logic [3:0]   tx_clk,

  // local AXI4-Stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,

  // AXI4-Lite control
  output logic         aclk,
  input  logic [12:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [12:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  // RP1 frame-clock burst
  input  logic         rp1_fcb
);

  // clock roots
  logic core_clock;
  logic aclk_clock;
  logic txref_r4_clock;
  logic txref_r2_clock;
  logic [3:0] rx_clock;
  logic [3:0] tx_clock;

  rp3_clock_root u_core_clock_root (.clock_in(core_clk), .scan_clock(scan_clk), .test_mode(test_mode), .clock_out(core_clock));
  rp3_clock_root u_txref_r4_root (.clock_in(txref_r4), .scan_clock(scan_clk), .test_mode(test_mode), .clock_out(txref_r4_clock));
  rp3_clock_root u_txref_r2_root (.clock_in(txref_r2), .scan_clock(scan_clk), .test_mode(test_mode), .clock_out(txref_r2_clock));

  // resets
  logic core_reset_n;
  logic aclk_reset_n;
  logic txref_r4_reset_n;
  logic txref_r2_reset_n;

  rp3_reset_sync u_core_reset (.clock(core_clock), .reset_in_n(rst_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(core_reset_n));
  rp3_reset_sync u_aclk_reset (.clock(aclk_clock), .reset_in_n(rst_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(aclk_reset_n));
  rp3_reset_sync u_txref_r4_reset (.clock(txref_r4_clock), .reset_in_n(rst_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(txref_r4_reset_n));
  rp3_reset_sync u_txref_r2_reset (.clock(txref_r2_clock), .reset_in_n(rst_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(txref_r2_reset_n));

  // aclk divider, forwarded on port aclk
  rp3_clock_divider u_aclk_divider (.clock(core_clock), .reset_n(core_reset_n), .scan_clock(scan_clk), .test_mode(test_mode), .divided_clock(aclk_clock));

  assign aclk = aclk_clock;

  // scan ports, stitched after synthesis
  assign scan_out = 8'h00;

  // register outputs
  logic forward_enable;
  logic [3:0] link_rate;
  logic [3:0] tx_reset;
  logic [12:0] frame_groups;
  logic route_request;
  logic route_write;
  logic [9:0] route_index;
  logic [7:0] route_write_data;
  logic route_done;
  logic [7:0] route_read_data;
  logic delay_write;
  logic [4:0] delay_index;
  logic [7:0] delay_value;
  logic [31:0][6:0] delay_table;

  // link side
  logic [3:0][31:0] rx_data;
  logic [3:0][3:0] rx_k;
  logic [3:0][31:0] tx_data;
  logic [3:0][3:0] tx_k;
  logic [3:0] rx_reset_n;
  logic [3:0] tx_reset_n;
  logic [3:0] rx_link_up;
  logic [3:0] link_reset;
  logic [3:0] rx_marker_toggle;
  logic [3:0] tx_marker;
  logic [3:0] rx_fifo_pop;
  logic [3:0][35:0] rx_fifo_word;
  logic [3:0] rx_fifo_empty;
  logic [3:0] tx_fifo_pop;
  logic [3:0][35:0] tx_fifo_word;
  logic [3:0] tx_fifo_empty;
  logic [3:0] framer_message_valid;
  logic [3:0][151:0] framer_message;
  logic [3:0] framer_message_taken;
  logic [3:0] group_lock;
  logic [3:0] frame_lock;
  logic [3:0] lock_loss;
  logic [3:0] rx_message_received;
  logic [3:0] tx_message_sent;
  logic frame_sync;
  logic burst_seen;

  assign rx_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign rx_k = {rx3_k, rx2_k, rx1_k, rx0_k};
  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx0_k = tx_k[0];
  assign tx1_k = tx_k[1];
  assign tx2_k = tx_k[2];
  assign tx3_k = tx_k[3];
  assign tx_clk = tx_clock;

  // core pipeline
  logic local_valid;
  logic [151:0] local_message;
  logic local_taken;
  logic local_accepted;
  logic pointer_available;
  logic hold_local;
  logic route_write_waiting;
  logic local_queue_high;
  logic i0_valid;
  logic [151:0] i0_message;
  logic i0_index_match;
  logic [2:0] i0_source;
  logic [8:0] i0_pointer;
  logic [3:0] link_dropped;
  logic [3:0][7:0] engine_slot;
  logic i2_to_link;
  logic i2_discard;
  logic [1:0] i2_link;
  logic [7:0] i2_target;
  logic [8:0] i2_pointer;
  logic local_push;
  logic [8:0] local_push_pointer;
  logic [2:0] local_push_source;
  logic local_queue_full;
  logic route_discard;
  logic tx_reset_discard;
  logic local_full_discard;
  logic release_a_valid;
  logic [8:0] release_a_pointer;
  logic window_full;
  logic [1:0] clear_valid;
  logic [1:0][1:0] clear_link;
  logic [1:0][7:0] clear_slot;
  logic [3:0][7:0] query_slot;
  logic [3:0] query_occupied;
  logic [3:0] link_busy;
  logic [3:0] calendar_request;
  logic [3:0][7:0] calendar_slot;
  logic [3:0] calendar_grant;
  logic [3:0] calendar_valid;
  logic [3:0][8:0] calendar_pointer;
  logic [4:0] read_request;
  logic [4:0][8:0] read_pointer;
  logic [3:0][7:0] read_slot;
  logic [4:0] read_grant;
  logic [3:0] walk_request;
  logic [3:0][8:0] walk_pointer;
  logic [3:0][7:0] walk_slot;
  logic [3:0] walk_grant;
  logic [3:0] walk_done;
  logic [4:0] read_data_valid;
  logic [151:0] read_data;
  logic [2:0] read_data_source;
  logic [9:0] free_count;
  logic [3:0] slot_push;
  logic [3:0] slot_is_message;
  logic [3:0] framer_room;
  logic local_delivered;

  // timing unit outputs
  logic [3:0][19:0] round_trip;
  logic [3:0] round_trip_valid;
  logic [3:0] round_trip_update;
  logic [15:0] through_delay_r4;
  logic [15:0] through_delay_r2;

  // link slices
  for (genvar link = 0; link < 4; link++) begin : g_link
    logic rx_reset_source_n;
    logic tx_reset_source_n;

    rp3_clock_root u_rx_clock_root (.clock_in(rx_clk[link]), .scan_clock(scan_clk), .test_mode(test_mode), .clock_out(rx_clock[link]));

    rp3_clock_mux u_tx_clock_mux (
      .clock_fast   (txref_r4_clock),
      .clock_slow   (txref_r2_clock),
      .reset_fast_n (txref_r4_reset_n),
      .reset_slow_n (txref_r2_reset_n),
      .select_fast  (link_rate[link]),
      .scan_clock   (scan_clk),
      .test_mode    (test_mode),
      .clock_out    (tx_clock[link])
    );

    // RX domain reset: the block reset or the PCS link reset
    assign rx_reset_source_n = rst_n & rx_rst_n[link];

    rp3_reset_sync u_rx_reset (.clock(rx_clock[link]), .reset_in_n(rx_reset_source_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(rx_reset_n[link]));

    // Reset the core side of the link synchronously, from both edges of the synchronized PCS reset, so that losing lock never upsets the arbiter.
    rp3_sync u_link_reset_sync (.clock(core_clock), .reset_n(core_reset_n), .async_in(rx_rst_n[link]), .sync_out(rx_link_up[link]));

    assign link_reset[link] = ~rx_link_up[link];

    // TX domain reset: the block reset or the link's TX reset bit
    assign tx_reset_source_n = rst_n & ~tx_reset[link];

    rp3_reset_sync u_tx_reset (.clock(tx_clock[link]), .reset_in_n(tx_reset_source_n), .test_mode(test_mode), .test_reset_n(rst_n), .reset_out_n(tx_reset_n[link]));

    rp3_rx_port u_rx_port (
      .rx_clock         (rx_clock[link]),
      .rx_reset_n       (rx_reset_n[link]),
      .rx_data          (rx_data[link]),
      .rx_k             (rx_k[link]),
      .rx_marker_toggle (rx_marker_toggle[link]),
      .core_clock       (core_clock),
      .core_reset_n     (core_reset_n),
      .link_reset       (link_reset[link]),
      .fifo_pop         (rx_fifo_pop[link]),
      .fifo_word        (rx_fifo_word[link]),
      .fifo_empty       (rx_fifo_empty[link])
    );

    rp3_rx_framer u_rx_framer (
      .clock            (core_clock),
      .reset_n          (core_reset_n),
      .link_reset       (link_reset[link]),
      .rate_r4          (link_rate[link]),
      .frame_groups     (frame_groups),
      .fifo_word        (rx_fifo_word[link]),
      .fifo_empty       (rx_fifo_empty[link]),
      .fifo_pop         (rx_fifo_pop[link]),
      .message_valid    (framer_message_valid[link]),
      .message          (framer_message[link]),
      .message_taken    (framer_message_taken[link]),
      .group_lock       (group_lock[link]),
      .frame_lock       (frame_lock[link]),
      .lock_loss        (lock_loss[link]),
      .message_received (rx_message_received[link])
    );

    rp3_tx_engine u_tx_engine (
      .clock            (core_clock),
      .reset_n          (core_reset_n),
      .tx_reset         (tx_reset[link]),
      .slot_count       (engine_slot[link]),
      .query_slot       (query_slot[link]),
      .query_occupied   (query_occupied[link]),
      .link_busy        (link_busy[link]),
      .calendar_request (calendar_request[link]),
      .calendar_slot    (calendar_slot[link]),
      .calendar_grant   (calendar_grant[link]),
      .calendar_valid   (calendar_valid[link]),
      .calendar_pointer (calendar_pointer[link]),
      .read_request     (read_request[link]),
      .read_pointer     (read_pointer[link]),
      .read_slot        (read_slot[link]),
      .read_grant       (read_grant[link]),
      .walk_request     (walk_request[link]),
      .walk_pointer     (walk_pointer[link]),
      .walk_slot        (walk_slot[link]),
      .walk_grant       (walk_grant[link]),
      .walk_done        (walk_done[link]),
      .slot_push        (slot_push[link]),
      .slot_is_message  (slot_is_message[link]),
      .framer_room      (framer_room[link])
    );

    rp3_tx_framer u_tx_framer (
      .clock           (core_clock),
      .reset_n         (core_reset_n),
      .tx_reset        (tx_reset[link]),
      .rate_r4         (link_rate[link]),
      .frame_groups    (frame_groups),
      .frame_sync      (frame_sync),
      .slot_push       (slot_push[link]),
      .slot_is_message (slot_is_message[link]),
      .room            (framer_room[link]),
      .read_data_valid (read_data_valid[link]),
      .read_data       (read_data),
      .message_sent    (tx_message_sent[link]),
      .tx_clock        (tx_clock[link]),
      .tx_reset_n      (tx_reset_n[link]),
      .fifo_pop        (tx_fifo_pop[link]),
      .fifo_word       (tx_fifo_word[link]),
      .fifo_empty      (tx_fifo_empty[link])
    );

    rp3_tx_port u_tx_port (
      .tx_clock   (tx_clock[link]),
      .tx_reset_n (tx_reset_n[link]),
      .fifo_pop   (tx_fifo_pop[link]),
      .fifo_word  (tx_fifo_word[link]),
      .fifo_empty (tx_fifo_empty[link]),
      .tx_data    (tx_data[link]),
      .tx_k       (tx_k[link]),
      .tx_marker  (tx_marker[link])
    );
  end

  // local ingress
  rp3_local_ingress u_local_ingress (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .message_valid    (local_valid),
    .message          (local_message),
    .message_taken    (local_taken),
    .queue_high_next  (local_queue_high),
    .message_accepted (local_accepted)
  );

  // Hold local grants while a route table write waits for a lookup-free cycle. A full local queue lowers s_axis_tready instead, because a held message may be bound for a TX link.
  assign hold_local = route_write_waiting;

  rp3_ingress_arbiter u_ingress_arbiter (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .link_valid        (framer_message_valid),
    .link_message      (framer_message),
    .link_taken        (framer_message_taken),
    .local_valid       (local_valid),
    .local_message     (local_message),
    .local_taken       (local_taken),
    .pointer_available (pointer_available),
    .hold_local        (hold_local),
    .match_index       (route_index),
    .i0_valid          (i0_valid),
    .i0_message        (i0_message),
    .i0_index_match    (i0_index_match),
    .i0_source         (i0_source),
    .link_dropped      (link_dropped)
  );

  rp3_router u_router (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .i0_valid            (i0_valid),
    .i0_message          (i0_message),
    .i0_index_match      (i0_index_match),
    .i0_source           (i0_source),
    .i0_pointer          (i0_pointer),
    .engine_slot         (engine_slot),
    .route_request       (route_request),
    .route_write         (route_write),
    .route_index         (route_index),
    .route_write_data    (route_write_data),
    .route_done          (route_done),
    .route_read_data     (route_read_data),
    .route_write_waiting (route_write_waiting),
    .delay_write         (delay_write),
    .delay_index         (delay_index),
    .delay_value         (delay_value),
    .delay_table         (delay_table),
    .forward_enable      (forward_enable),
    .tx_reset            (tx_reset),
    .local_queue_full    (local_queue_full),
    .i2_to_link          (i2_to_link),
    .i2_discard          (i2_discard),
    .i2_link             (i2_link),
    .i2_target           (i2_target),
    .i2_pointer          (i2_pointer),
    .local_push          (local_push),
    .local_push_pointer  (local_push_pointer),
    .local_push_source   (local_push_source),
    .route_discard       (route_discard),
    .tx_reset_discard    (tx_reset_discard),
    .local_full_discard  (local_full_discard)
  );

  rp3_scheduler u_scheduler (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .i2_to_link        (i2_to_link),
    .i2_discard        (i2_discard),
    .i2_link           (i2_link),
    .i2_target         (i2_target),
    .i2_pointer        (i2_pointer),
    .release_a_valid   (release_a_valid),
    .release_a_pointer (release_a_pointer),
    .window_full       (window_full),
    .clear_valid       (clear_valid),
    .clear_link        (clear_link),
    .clear_slot        (clear_slot),
    .query_slot        (query_slot),
    .query_occupied    (query_occupied),
    .link_busy         (link_busy),
    .calendar_request  (calendar_request),
    .calendar_slot     (calendar_slot),
    .calendar_grant    (calendar_grant),
    .calendar_valid    (calendar_valid),
    .calendar_pointer  (calendar_pointer)
  );

  rp3_store u_store (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .allocate          (i0_valid),
    .allocate_pointer  (i0_pointer),
    .pointer_available (pointer_available),
    .i0_message        (i0_message),
    .i0_source         (i0_source),
    .release_a_valid   (release_a_valid),
    .release_a_pointer (release_a_pointer),
    .read_request      (read_request),
    .read_pointer      (read_pointer),
    .read_slot         (read_slot),
    .read_grant        (read_grant),
    .walk_request      (walk_request),
    .walk_pointer      (walk_pointer),
    .walk_slot         (walk_slot),
    .walk_grant        (walk_grant),
    .tx_reset          (tx_reset),
    .clear_valid       (clear_valid),
    .clear_link        (clear_link),
    .clear_slot        (clear_slot),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .read_data_source  (read_data_source),
    .free_count        (free_count)
  );

  rp3_local_egress u_local_egress (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .push              (local_push),
    .push_pointer      (local_push_pointer),
    .push_source       (local_push_source),
    .queue_full        (local_queue_full),
    .queue_high_next   (local_queue_high),
    .read_request      (read_request[4]),
    .read_pointer      (read_pointer[4]),
    .read_grant        (read_grant[4]),
    .read_data_valid   (read_data_valid[4]),
    .read_data         (read_data),
    .read_data_source  (read_data_source),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .message_delivered (local_delivered)
  );

  rp3_timing u_timing (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .rp1_fcb           (rp1_fcb),
    .frame_sync        (frame_sync),
    .burst_seen        (burst_seen),
    .tx_clock          (tx_clock),
    .tx_reset_n        (tx_reset_n),
    .tx_marker         (tx_marker),
    .rx_marker_toggle  (rx_marker_toggle),
    .rx_rst_n          (rx_rst_n),
    .link_rate         (link_rate),
    .round_trip        (round_trip),
    .round_trip_valid  (round_trip_valid),
    .round_trip_update (round_trip_update),
    .through_delay_r4  (through_delay_r4),
    .through_delay_r2  (through_delay_r2)
  );

  rp3_regs u_regs (
    .aclk                   (aclk_clock),
    .aclk_reset_n           (aclk_reset_n),
    .core_clock             (core_clock),
    .core_reset_n           (core_reset_n),
    .scan_enable            (scan_en),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_wstrb           (s_axil_wstrb),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_bresp           (s_axil_bresp),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bready          (s_axil_bready),
    .s_axil_araddr          (s_axil_araddr),
    .s_axil_arvalid         (s_axil_arvalid),
    .s_axil_arready         (s_axil_arready),
    .s_axil_rdata           (s_axil_rdata),
    .s_axil_rresp           (s_axil_rresp),
    .s_axil_rvalid          (s_axil_rvalid),
    .s_axil_rready          (s_axil_rready),
    .irq                    (irq),
    .forward_enable         (forward_enable),
    .link_rate              (link_rate),
    .tx_reset               (tx_reset),
    .frame_groups           (frame_groups),
    .route_request          (route_request),
    .route_write            (route_write),
    .route_index            (route_index),
    .route_write_data       (route_write_data),
    .route_done             (route_done),
    .route_read_data        (route_read_data),
    .delay_write            (delay_write),
    .delay_index            (delay_index),
    .delay_value            (delay_value),
    .delay_table            (delay_table),
    .tx_reset_done          (walk_done),
    .group_lock             (group_lock),
    .frame_lock             (frame_lock),
    .burst_seen             (burst_seen),
    .round_trip             (round_trip),
    .round_trip_valid       (round_trip_valid),
    .round_trip_update      (round_trip_update),
    .through_delay_r4       (through_delay_r4),
    .through_delay_r2       (through_delay_r2),
    .free_count             (free_count),
    .count_rx_message       (rx_message_received),
    .count_rx_drop          (link_dropped),
    .count_tx_message       (tx_message_sent),
    .count_lock_loss        (lock_loss),
    .count_local_in         (local_accepted),
    .count_local_out        (local_delivered),
    .count_route_discard    (route_discard),
    .count_window_full      (window_full),
    .count_tx_reset_discard (tx_reset_discard),
    .count_local_full       (local_full_discard),
    .frame_sync             (frame_sync)
  );

endmodule
