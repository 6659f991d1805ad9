// AXI4-Lite registers and counters
module rp3_regs (
  input  logic             aclk,
  input  logic             aclk_reset_n,
  input  logic             core_clock,
  input  logic             core_reset_n,
  input  logic             scan_enable,
  input  logic [12:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [12:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,
  output logic             forward_enable,
  output logic [3:0]       link_rate,
  output logic [3:0]       tx_reset,
  output logic [12:0]      frame_groups,
  output logic             route_request,
  output logic             route_write,
  output logic [9:0]       route_index,
  output logic [7:0]       route_write_data,
  input  logic             route_done,
  input  logic [7:0]       route_read_data,
  output logic             delay_write,
  output logic [4:0]       delay_index,
  output logic [7:0]       delay_value,
  input  logic [31:0][6:0] delay_table,
  input  logic [3:0]       tx_reset_done,
  input  logic [3:0]       group_lock,
  input  logic [3:0]       frame_lock,
  input  logic             burst_seen,
  input  logic [3:0][19:0] round_trip,
  input  logic [3:0]       round_trip_valid,
  input  logic [3:0]       round_trip_update,
  input  logic [15:0]      through_delay_r4,
  input  logic [15:0]      through_delay_r2,
  input  logic [9:0]       free_count,
  input  logic [3:0]       count_rx_message,
  input  logic [3:0]       count_rx_drop,
  input  logic [3:0]       count_tx_message,
  input  logic [3:0]       count_lock_loss,
  input  logic             count_local_in,
  input  logic             count_local_out,
  input  logic             count_route_discard,
  input  logic             count_window_full,
  input  logic             count_tx_reset_discard,
  input  logic             count_local_full,
  input  logic             frame_sync
);

  import rp3_pkg::*;

  localparam int COUNTERS = 22;

  // track the access, one flop per step
  logic access_pending;
  logic access_write;
  logic route_release;
  logic idle;
  logic write_accept;
  logic read_accept;
  logic [12:2] address;
  logic [12:0] write_data;
  logic        write_data_high;
  logic slave_error;

  assign idle = ~(access_pending | route_request | route_release | s_axil_bvalid | s_axil_rvalid);

  logic write_ready;
  logic read_ready;

  // Drive the readies from flops, one cycle after the valids are seen, because 9.8 ns in and 9.8 ns out leave no room for a path through the block.
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= idle & s_axil_awvalid & s_axil_wvalid & ~write_ready & ~read_ready;
      read_ready <= idle & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid) & ~write_ready & ~read_ready;
    end
  end

  assign write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept = read_ready & s_axil_arvalid;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bresp = {slave_error, 1'b0};
  assign s_axil_rresp = {slave_error, 1'b0};

  // decode the word address
  logic [4:0] region;
  logic [4:0] entry;
  logic route_access;
  logic mapped;

  assign region = address[11:7];
  assign entry = address[6:2];
  assign route_access = address[12];

  always_comb begin
    mapped = 1'b0;
    if (route_access) begin
      mapped = 1'b1;
    end else begin
      case (region)
        5'd0: mapped = entry <= 5'd11;
        5'd1: mapped = 1'b1;
        5'd2: mapped = entry < 5'd4;
        5'd4: mapped = entry < 5'(COUNTERS);
        default: mapped = 1'b0;
      endcase
    end
  end

  // write the control registers
  logic write_now;
  logic [8:0] irq_enable;
  logic irq_clear;

  assign write_now = access_pending & access_write & ~route_access;

  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      forward_enable <= 1'b0;
      link_rate <= 4'hF;
      tx_reset <= 4'h0;
      frame_groups <= FRAME_GROUPS_R4;
      irq_enable <= '0;
    end else if (write_now && region == 5'd0) begin
      case (entry)
        5'd1: forward_enable <= write_data[0];
        5'd2: link_rate <= write_data[3:0];
        5'd3: tx_reset <= write_data[3:0];
        5'd5: frame_groups <= (write_data[12:1] == '0) ? 13'd2 : write_data[12:0];
        5'd7: irq_enable <= write_data[8:0];
        default: ;
      endcase
    end
  end

  // pulse the delay write and the interrupt clear
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      delay_write <= 1'b0;
      irq_clear <= 1'b0;
    end else begin
      delay_write <= write_now & (region == 5'd1);
      irq_clear <= write_now & (region == 5'd0) & (entry == 5'd6);
    end
  end

  assign delay_index = entry;
  // Pass 8'hFF for any write above bit 7, so that the router saturates it like the 8-bit values.
  assign delay_value = (write_data_high || (write_data[12:8] != '0)) ? 8'hFF : write_data[7:0];
  assign route_write = access_write;
  assign route_index = address[11:2];
  assign route_write_data = write_data[7:0];

  // collect interrupt events
  logic [8:0] irq_status;
  logic [8:0] irq_event;
  logic irq_clear_seen;
  logic [8:0] irq_clear_mask;

  assign irq_event = {frame_sync, round_trip_update, count_lock_loss};

  // Clear on the first core cycle of the two-cycle aclk strobe only, because an event in the second cycle would otherwise be lost.
  assign irq_clear_mask = write_data[8:0] & {9{irq_clear & ~irq_clear_seen}};

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      irq_clear_seen <= 1'b0;
      irq_status <= '0;
    end else begin
      irq_clear_seen <= irq_clear;
      irq_status <= (irq_status & ~irq_clear_mask) | irq_event;
    end
  end

  // register the interrupt line
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // count events
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_event_q;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_event = {count_local_full, count_tx_reset_discard, count_window_full, count_route_discard, count_local_out, count_local_in, count_lock_loss, count_tx_message, count_rx_drop, count_rx_message};

  // Register every event before its counter's clock gate, so that no enable is a same-cycle function of a port (LOCAL_IN and LOCAL_OUT count s_axis and m_axis handshakes); a counter counts each event one core cycle later.
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_event_q <= '0;
    end else begin
      count_event_q <= count_event;
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clock;
    logic [31:0] count;
    logic [6:0] group_full;
    logic [7:0] group_carry;
    logic [31:0] counter_next;

    // Clock the counter while reset is asserted, as the scheduler's bitmap groups are, so that simulation from any start state resets it.
    rp3_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (count_event_q[index] | ~core_reset_n),
      .scan_enable (scan_enable),
      .gated_clock (counter_clock)
    );

    // Build the increment from 4-bit groups with a lookahead carry, to keep it to a few gate levels at the slow corner.
    for (genvar group = 0; group < 8; group++) begin : g_group
      if (group < 7) begin : g_full
        assign group_full[group] = &count[4*group+3:4*group];
      end

      if (group == 0) begin : g_first
        assign group_carry[group] = 1'b1;
      end else begin : g_next
        assign group_carry[group] = &group_full[group-1:0];
      end

      for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
        if (bit_index == 0) begin : g_low
          assign counter_next[4*group] = count[4*group] ^ group_carry[group];
        end else begin : g_high
          assign counter_next[4*group+bit_index] = count[4*group+bit_index] ^ (group_carry[group] & (&count[4*group+bit_index-1:4*group]));
        end
      end
    end

    always_ff @(posedge counter_clock or negedge core_reset_n) begin
      if (!core_reset_n) begin
        count <= '0;
      end else begin
        count <= counter_next;
      end
    end

    assign counter[index] = count;
  end

  // select read data, zero for unmapped words
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (region)
      5'd0: begin
        case (entry)
          5'd0: read_value = 32'h5250_3301;
          5'd1: read_value = {31'b0, forward_enable};
          5'd2: read_value = {28'b0, link_rate};
          5'd3: read_value = {28'b0, tx_reset};
          5'd4: read_value = {19'b0, burst_seen, frame_lock, group_lock, tx_reset_done};
          5'd5: read_value = {19'b0, frame_groups};
          5'd6: read_value = {23'b0, irq_status};
          5'd7: read_value = {23'b0, irq_enable};
          5'd8: read_value = 32'(WINDOW);
          5'd9: read_value = {16'b0, through_delay_r4};
          5'd10: read_value = {16'b0, through_delay_r2};
          5'd11: read_value = {22'b0, free_count};
          default: read_value = '0;
        endcase
      end
      5'd1: read_value = {25'b0, delay_table[entry]};
      5'd2: begin
        if (entry < 5'd4) begin
          read_value = {round_trip_valid[entry[1:0]], 11'b0, round_trip[entry[1:0]]};
        end
      end
      5'd4: begin
        if (entry < 5'(COUNTERS)) begin
          read_value = counter[entry];
        end
      end
      default: read_value = '0;
    endcase
  end

  // sequence the access
  always_ff @(posedge aclk or negedge aclk_reset_n) begin
    if (!aclk_reset_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      address <= '0;
      write_data <= '0;
      write_data_high <= 1'b0;
      route_request <= 1'b0;
      route_release <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      slave_error <= 1'b0;
    end else begin
      // take a write before a read
      if (write_accept) begin
        access_pending <= 1'b1;
        access_write <= 1'b1;
        address <= s_axil_awaddr[12:2];
        write_data <= s_axil_wdata[12:0];
        write_data_high <= |s_axil_wdata[31:13];
      end else if (read_accept) begin
        access_pending <= 1'b1;
        access_write <= 1'b0;
        address <= s_axil_araddr[12:2];
      end

      // access a register or start a route table handshake
      if (access_pending) begin
        access_pending <= 1'b0;
        slave_error <= ~mapped;
        if (route_access) begin
          route_request <= 1'b1;
        end else begin
          s_axil_bvalid <= access_write;
          s_axil_rvalid <= ~access_write;
          if (!access_write) begin
            s_axil_rdata <= read_value;
          end
        end
      end

      // drop the request once the router has served it
      if (route_request && route_done) begin
        route_request <= 1'b0;
        route_release <= 1'b1;
        if (!access_write) begin
          s_axil_rdata <= {24'b0, route_read_data};
        end
      end

      // answer once the router has seen the request fall
      if (route_release && !route_done) begin
        route_release <= 1'b0;
        s_axil_bvalid <= access_write;
        s_axil_rvalid <= ~access_write;
      end

      // complete the response
      if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
