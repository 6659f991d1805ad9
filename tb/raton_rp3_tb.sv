// raton_rp3 top-level testbench

module raton_rp3_tb;

  import rp3_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  string   test_name;
  int      seed = 0;
  int      trace_link = -1;
  realtime core_period = 0;
  realtime watchdog_ns = 0;

  // clocks
  logic       core_clk = 0;
  logic       txref_r4 = 0;
  logic       txref_r2 = 0;
  logic       scan_clk = 0;
  logic       rx_clock [4] = '{default: 0};
  wire  [3:0] rx_clk = {rx_clock[3], rx_clock[2], rx_clock[1], rx_clock[0]};
  realtime    rx_half [4] = '{default: 0};
  int         rx_mode [4] = '{default: 0};      // 0 own clock, 1 looped back from tx_clk
  bit         scan_clock_on = 0;

  localparam realtime R4_HALF = 13.0208 / 2.0;
  localparam realtime R2_HALF = 26.0417 / 2.0;
  realtime    txref_half [2] = '{R2_HALF, R4_HALF};

  // resets and test
  logic       rst_n = 0;
  logic [3:0] rx_rst_n = 0;
  logic       test_mode = 0;
  logic       scan_en = 0;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  // links
  logic [31:0] rx_data [4] = '{default: 0};
  logic [3:0]  rx_k [4] = '{default: 0};
  wire  [31:0] tx_data [4];
  wire  [3:0]  tx_k [4];
  wire  [3:0]  tx_clk;

  // local stream
  logic         s_axis_tvalid = 0;
  wire          s_axis_tready;
  logic [127:0] s_axis_tdata = 0;
  logic [31:0]  s_axis_tuser = 0;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 0;
  wire  [127:0] m_axis_tdata;
  wire  [31:0]  m_axis_tuser;

  // control
  wire         aclk;
  logic [12:0] s_axil_awaddr = 0;
  logic        s_axil_awvalid = 0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0]  s_axil_wstrb = 0;
  logic        s_axil_wvalid = 0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [12:0] s_axil_araddr = 0;
  logic        s_axil_arvalid = 0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 0;
  wire         irq;
  logic        rp1_fcb = 0;

  raton_rp3 dut (
    .core_clk, .txref_r4, .txref_r2, .rx_clk, .scan_clk, .rst_n, .rx_rst_n, .test_mode, .scan_en, .scan_in, .scan_out,
    .rx0_data(rx_data[0]), .rx0_k(rx_k[0]), .rx1_data(rx_data[1]), .rx1_k(rx_k[1]),
    .rx2_data(rx_data[2]), .rx2_k(rx_k[2]), .rx3_data(rx_data[3]), .rx3_k(rx_k[3]),
    .tx0_data(tx_data[0]), .tx0_k(tx_k[0]), .tx1_data(tx_data[1]), .tx1_k(tx_k[1]),
    .tx2_data(tx_data[2]), .tx2_k(tx_k[2]), .tx3_data(tx_data[3]), .tx3_k(tx_k[3]), .tx_clk,
    .s_axis_tvalid, .s_axis_tready, .s_axis_tdata, .s_axis_tuser,
    .m_axis_tvalid, .m_axis_tready, .m_axis_tdata, .m_axis_tuser,
    .aclk, .s_axil_awaddr, .s_axil_awvalid, .s_axil_awready, .s_axil_wdata, .s_axil_wstrb, .s_axil_wvalid,
    .s_axil_wready, .s_axil_bresp, .s_axil_bvalid, .s_axil_bready, .s_axil_araddr, .s_axil_arvalid,
    .s_axil_arready, .s_axil_rdata, .s_axil_rresp, .s_axil_rvalid, .s_axil_rready, .irq, .rp1_fcb
  );

  // bench state
  rp3_model       model;
  rp3_link_source sources [4];
  rp3_link_sink   sinks [4];
  bit             bench_ready = 0;
  bit             driving [4] = '{default: 0};
  realtime        tx_launch [4] = '{default: 0};
  realtime        last_tx_edge [4] = '{default: 0};
  realtime        last_reset_fall = 0;
  bit             pulse_check = 0;
  realtime        pulse_min [4] = '{default: 0};
  int unsigned    tx_edges [4] = '{default: 0};
  bit             reset_done = 0;
  int             loop_delay [4] = '{default: 0};
  bit [35:0]      loop_pipe [4][$];

  // local stream state
  bit          local_enable = 0;
  int          local_load = 0;
  bit [12:0]   local_addresses [$];
  rp3_message  local_queue [$];
  rp3_message  local_message;
  bit          local_valid = 0;
  bit          local_taken = 0;
  int          m_ready_percent = 100;
  int unsigned local_in_count = 0;
  int unsigned local_out_count = 0;
  int unsigned local_in_window = 0;
  int unsigned local_out_window = 0;
  int unsigned cut_window = 0;
  realtime     window_start = 1.0e12;
  realtime     window_end = 1.0e12;

  // control bus state
  int          axil_timeouts = 0;
  realtime     last_write_ns = 0;
  realtime     write_accept_ns = 0;
  realtime     aclk_period = 0;
  int          reset_aclk_cycles = 0;

  // Read the run's options
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.8507;
    void'($value$plusargs("trace=%d", trace_link));
    void'($urandom(seed));
  end

  // Drive the reference clocks
  initial begin
    core_clk = 0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    txref_r4 = 0;
    #1.7;
    forever #(txref_half[1]) txref_r4 = ~txref_r4;
  end

  initial begin
    txref_r2 = 0;
    #4.3;
    forever #(txref_half[0]) txref_r2 = ~txref_r2;
  end

  initial begin
    scan_clk = 0;
    forever begin
      #20.0;
      if (scan_clock_on) scan_clk = ~scan_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : link

    // Drive the recovered clock of the link
    initial begin
      rx_clock[n] = 0;
      rx_half[n] = R4_HALF;
      #(0.9 + 2.3 * n);
      forever begin
        if (rx_mode[n] == 0) begin
          #(rx_half[n]);
          rx_clock[n] = ~rx_clock[n];
        end else begin
          @(tx_clk[n]);
          #0.5;
          rx_clock[n] = tx_clk[n];
        end
      end
    end

    // Send the link's word stream
    always @(negedge rx_clock[n]) begin
      bit [31:0] data = 0;
      bit [3:0] k = 0;
      realtime sample_time = 0;
      if (bench_ready && rx_mode[n] == 0) begin
        sample_time = $realtime + rx_half[n];
        if (!rst_n || !rx_rst_n[n]) begin
          if (!sources[n].in_reset) sources[n].framer_reset(1);
        end else if (sources[n].in_reset) begin
          sources[n].framer_reset(0);
        end
        if (driving[n]) begin
          sources[n].next_word(data, k);
          rx_data[n] <= data;
          rx_k[n] <= k;
          while (sources[n].started.size() > 0) sources[n].started.pop_front().first_time = sample_time;
          while (sources[n].finished.size() > 0) begin
            rp3_message message;
            message = sources[n].finished.pop_front();
            message.entry_time = sample_time;
            if (sample_time >= window_start && sample_time < window_end) cut_window++;
            model.route_in(message, n);
          end
        end
      end
    end

    // Record the launch edge of each TX word
    always @(posedge tx_clk[n]) tx_launch[n] = $realtime;

    // Frame and check the TX words, and loop them back when asked
    always @(negedge tx_clk[n]) begin
      bit [35:0] word = 0;
      if (trace_link == n)
        $display("[%0.3f ns] tx%0d %h %b state %0d word %0d", tx_launch[n], n, tx_data[n], tx_k[n],
                 sinks[n].state, sinks[n].word_in_group);
      if (bench_ready) sinks[n].push_word(tx_data[n], tx_k[n], tx_launch[n]);
      if (rx_mode[n] == 1) begin
        loop_pipe[n].push_back({tx_k[n], tx_data[n]});
        while (loop_pipe[n].size() > loop_delay[n]) void'(loop_pipe[n].pop_front());
        word = loop_pipe[n].size() == loop_delay[n] ? loop_pipe[n][0] : '0;
        rx_data[n] <= word[31:0];
        rx_k[n] <= word[35:32];
      end
    end

    // Measure every pulse of tx_clk
    always @(tx_clk[n]) begin
      realtime width = 0;
      width = $realtime - last_tx_edge[n];
      tx_edges[n]++;
      if (pulse_check && last_reset_fall < last_tx_edge[n] && last_tx_edge[n] > 0) begin
        if (width < pulse_min[n]) pulse_min[n] = width;
        if (width < 6.505 && tx_clk[n])
          fail($sformatf("tx_clk[%0d]: low pulse of %0.3f ns, the least allowed is 6.51 ns", n, width));
        if (width < 6.505 && !tx_clk[n])
          fail($sformatf("tx_clk[%0d]: high pulse of %0.3f ns, the least allowed is 6.51 ns", n, width));
      end
      last_tx_edge[n] = $realtime;
    end
  end

  // Drop a handshake that a reset assertion cut off
  always @(negedge rst_n) begin
    last_reset_fall = $realtime;
    reset_aclk_cycles = 0;
    local_taken = 0;
    m_taken = 0;
  end

  // Drive s_axis, one message per transfer
  always @(negedge core_clk) begin
    if (bench_ready) begin
      if (local_taken) begin
        local_message.entry_time = $realtime - core_period / 2.0;
        local_message.first_time = local_message.entry_time;
        local_in_count++;
        if (local_message.entry_time >= window_start && local_message.entry_time < window_end) local_in_window++;
        model.route_in(local_message, LOCAL);
        local_valid = 0;
      end
      if (!local_valid) begin
        if (local_queue.size() > 0) begin
          local_message = local_queue.pop_front();
          local_valid = 1;
        end else if (local_enable && local_addresses.size() > 0 && $urandom_range(99) < local_load) begin
          local_message = make_message(local_addresses[$urandom_range(local_addresses.size() - 1)]);
          local_valid = 1;
        end
      end
      s_axis_tvalid = local_valid;
      if (local_valid) begin
        s_axis_tdata = local_message.tdata();
        s_axis_tuser = {8'($urandom), local_message.address, local_message.kind, local_message.timestamp};
      end
      #0.001;
      local_taken = local_valid && s_axis_tready === 1'b1;
    end
  end

  // Take m_axis transfers
  bit         m_taken = 0;
  bit [151:0] m_bits = 0;
  bit [31:0]  m_user = 0;
  always @(negedge core_clk) begin
    if (bench_ready && reset_done) begin
      if (m_taken) begin
        rp3_message message;
        realtime taken = 0;
        message = new;
        taken = $realtime - core_period / 2.0;
        message.from_axis(m_bits[127:0], m_user[23:0]);
        if (m_user[31:27] != 0 || m_user[26:24] > 4)
          fail($sformatf("m_axis: tuser %h has a bad source field", m_user));
        else if (model.entries.exists(message.tag) && model.entries[message.tag].message.source != int'(m_user[26:24]))
          fail($sformatf("m_axis: tag %0d has source %0d, sent from %0d", message.tag, m_user[26:24],
                         model.entries[message.tag].message.source));
        local_out_count++;
        if (taken >= window_start && taken < window_end) local_out_window++;
        model.route_out(LOCAL, message, taken);
      end
      m_axis_tready = $urandom_range(99) < m_ready_percent;
      m_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
      m_bits = {24'b0, m_axis_tdata};
      m_user = m_axis_tuser;
    end
  end

  // Outputs held while the block is in reset
  int reset_core_cycles = 0;
  always @(negedge core_clk) begin
    if (!rst_n) reset_core_cycles = 0;
    else if (reset_core_cycles < 1000) reset_core_cycles++;
    if (bench_ready && reset_done && reset_core_cycles < 3) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not 0 in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not 0 in reset");
      if (irq !== 1'b0) fail("irq is not 0 in reset");
      for (int n = 0; n < 4; n++)
        if (!rst_n && (tx_data[n] !== 0 || tx_k[n] !== 0)) fail($sformatf("tx%0d_data is not 0 in reset", n));
    end
    if (bench_ready && reset_done && rst_n && !test_mode) begin
      if (scan_out !== 8'h00) fail($sformatf("scan_out is %h in functional use", scan_out));
      if ($isunknown({s_axis_tready, m_axis_tvalid, irq, tx_clk})) fail("a control output is unknown after reset");
    end
  end

  // Count aclk edges since rst_n rose
  realtime last_aclk_rise = 0;
  always @(posedge aclk) begin
    if (last_aclk_rise > 0) aclk_period = $realtime - last_aclk_rise;
    last_aclk_rise = $realtime;
    if (!rst_n) reset_aclk_cycles = 0;
    else if (reset_aclk_cycles < 1000) reset_aclk_cycles++;
  end

  // Readies and valids held low in reset and until the third aclk edge after it
  always @(negedge aclk) begin
    if (bench_ready && reset_done && (!rst_n || reset_aclk_cycles < 3)) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready and valid bits %b %0s", {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid},
                       rst_n ? $sformatf("%0d aclk cycles after reset", reset_aclk_cycles) : "in reset"));
    end
    if (bench_ready && reset_done && rst_n && s_axil_awready !== s_axil_wready)
      fail("s_axil_awready and s_axil_wready differ");
  end

  always @(negedge core_clk) begin
    if (bench_ready && reset_done && !rst_n && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
      fail("an AXI4-Lite ready is high in reset");
  end

  // Check the slave's handshakes at each aclk edge
  int axil_pending = 0;        // 0 idle, 1 write taken, 2 read taken
  bit axil_write_seen = 0;
  bit axil_read_seen = 0;
  always @(posedge aclk) begin
    bit write_ready, read_ready;
    if (!bench_ready || !reset_done || !rst_n) begin
      axil_pending = 0;
      axil_write_seen = 0;
      axil_read_seen = 0;
    end else begin
      write_ready = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
      read_ready = s_axil_arready === 1'b1;
      if (write_ready && !axil_write_seen) fail("AXI4-Lite: AWREADY and WREADY high with no write presented in the cycle before");
      if (read_ready && !axil_read_seen) fail("AXI4-Lite: ARREADY high with no read presented in the cycle before");
      if (read_ready && axil_write_seen) fail("AXI4-Lite: read taken while a write was presented");
      if ((write_ready || read_ready) && axil_pending != 0) fail("AXI4-Lite: a ready rose while a response was outstanding");
      if (s_axil_bvalid === 1'b1 && axil_pending != 1) fail("AXI4-Lite: BVALID with no write outstanding");
      if (s_axil_rvalid === 1'b1 && axil_pending != 2) fail("AXI4-Lite: RVALID with no read outstanding");
      if ((s_axil_bvalid === 1'b1 && s_axil_bready) || (s_axil_rvalid === 1'b1 && s_axil_rready)) axil_pending = 0;
      if (write_ready && s_axil_awvalid && s_axil_wvalid) axil_pending = 1;
      else if (read_ready && s_axil_arvalid) axil_pending = 2;
      axil_write_seen = s_axil_awvalid && s_axil_wvalid;
      axil_read_seen = s_axil_arvalid;
    end
  end

  // Control bus, one access at a time
  task automatic axil_access(input bit write, input bit [12:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit [1:0] response);
    int cycles = 0;
    bit ready = 0;
    bit prompt = 0;
    string kind_name = "read";
    read_data = 0;
    response = 2'b11;
    if (axil_timeouts >= 3) return;
    if (write) kind_name = "write";
    @(negedge aclk);
    // The slave is idle here, so the readies must follow in the next cycle
    prompt = rst_n && reset_aclk_cycles > 8 && !(write && address >= REG_ROUTE);
    if (write) begin
      s_axil_awaddr = address;
      s_axil_wdata = data;
      s_axil_wstrb = $urandom;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
      s_axil_bready = 1;
    end else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1;
      s_axil_rready = 1;
    end
    forever begin
      #0.001;
      ready = write ? (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) : s_axil_arready === 1'b1;
      if (ready || cycles >= 200) break;
      @(negedge aclk);
      cycles++;
    end
    if (ready && cycles == 0) fail($sformatf("AXI4-Lite %0s of 0x%03h: ready high in the cycle the valids rose", kind_name, address));
    if (ready && prompt && cycles > 1)
      fail($sformatf("AXI4-Lite %0s of 0x%03h: ready %0d cycles after the valids, expected 1", kind_name, address, cycles));
    if (write) write_accept_ns = $realtime + 0.5 * aclk_period;
    @(negedge aclk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_arvalid = 0;
    if (!ready) begin
      fail($sformatf("AXI4-Lite %0s of 0x%03h not accepted", kind_name, address));
      axil_timeouts++;
      return;
    end
    cycles = 0;
    while ((write ? s_axil_bvalid : s_axil_rvalid) !== 1'b1 && cycles < 200) begin
      @(negedge aclk);
      cycles++;
    end
    if (cycles >= 200) begin
      fail($sformatf("AXI4-Lite %0s of 0x%03h got no response", kind_name, address));
      axil_timeouts++;
      return;
    end
    response = write ? s_axil_bresp : s_axil_rresp;
    read_data = s_axil_rdata;
    @(negedge aclk);
    s_axil_bready = 0;
    s_axil_rready = 0;
    if (write) last_write_ns = $realtime;
  endtask

  task automatic write_reg(input bit [12:0] address, input bit [31:0] data, input bit [1:0] expect_response = 2'b00);
    bit [31:0] unused = 0;
    bit [1:0] response = 0;
    axil_access(1, address, data, unused, response);
    if (response != expect_response && axil_timeouts < 3)
      fail($sformatf("write of 0x%03h: response %b, expected %b", address, response, expect_response));
  endtask

  task automatic read_reg(input bit [12:0] address, output bit [31:0] data, input bit [1:0] expect_response = 2'b00);
    bit [1:0] response = 0;
    axil_access(0, address, 0, data, response);
    if (response != expect_response && axil_timeouts < 3)
      fail($sformatf("read of 0x%03h: response %b, expected %b", address, response, expect_response));
  endtask

  task automatic expect_reg(input bit [12:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data = 0;
    read_reg(address, data);
    if (data !== expected) fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, data, expected));
  endtask

  // Configuration, kept in step with the model
  task automatic set_route(input int index, input int destination, input int select);
    model.change_begin();
    write_reg(REG_ROUTE + 13'(4 * index), {destination[2:0], select[4:0]});
    model.now_config.route[index] = {destination[2:0], select[4:0]};
    model.now_config.route_known[index] = 1;
    model.change_end();
  endtask

  task automatic set_delay(input int select, input int value);
    model.change_begin();
    write_reg(REG_DELAY + 13'(4 * select), value);
    model.now_config.delay[select] = value > model.delay_cap ? model.delay_cap : value;
    model.change_end();
  endtask

  task automatic set_forward(input bit enable);
    model.change_begin();
    write_reg(REG_CTRL, {31'b0, enable});
    model.now_config.forward_enable = enable;
    model.change_end();
  endtask

  task automatic set_frame_groups(input int groups);
    write_reg(REG_FRAME_GROUPS, groups);
    model.now_config.frame_groups = groups < 2 ? 2 : groups;
    for (int n = 0; n < 4; n++) begin
      sinks[n].frame_armed = 0;
      sources[n].frame_groups = model.now_config.link_rate[n] ? groups : groups / 2;
    end
  endtask

  // Change link rates: the link models follow with rx_clk and frame length
  task automatic set_link_rate(input bit [3:0] rate);
    bit [3:0] changed = rate ^ model.now_config.link_rate;
    model.change_begin();
    write_reg(REG_LINK_RATE, {28'b0, rate});
    model.now_config.link_rate = rate;
    model.change_end();
    for (int n = 0; n < 4; n++) begin
      rx_half[n] = rate[n] ? R4_HALF : R2_HALF;
      sources[n].frame_groups = rate[n] ? model.now_config.frame_groups : model.now_config.frame_groups / 2;
      if (changed[n]) sinks[n].frame_armed = 0;
    end
  endtask

  // Read the search window and the through-delays, and derive the delay cap
  task automatic read_design_constants();
    bit [31:0] data = 0;
    read_reg(REG_WINDOW, data);
    model.window = data;
    model.delay_cap = 116 - int'(data);
    if (data == 0 || data > 32) fail($sformatf("WINDOW reads %0d", data));
    read_reg(REG_THROUGH_DELAY_R4, data);
    model.through_delay[1] = data[15:0];
    read_reg(REG_THROUGH_DELAY_R2, data);
    model.through_delay[0] = data[15:0];
    model.through_known = model.through_delay[1] != 0 && model.through_delay[0] != 0;
    if (!model.through_known) fail("THROUGH_DELAY_R4 or THROUGH_DELAY_R2 reads 0");
    $display("[%0.3f ns] WINDOW %0d slots, delay cap %0d slots, THROUGH_DELAY_R4 %0d words, THROUGH_DELAY_R2 %0d words",
             $realtime, model.window, model.delay_cap, model.through_delay[1], model.through_delay[0]);
  endtask

  // Block reset of a given length, asserted at once
  task automatic block_reset(input realtime length);
    rst_n = 0;
    reset_done = 1;
    model.block_reset();
    local_in_count = 0;
    local_out_count = 0;
    for (int n = 0; n < 4; n++) begin
      sinks[n].restart(1);
      sinks[n].sent_count = 0;
      sinks[n].frame_check = 0;
      sources[n].clear_counts();
      sources[n].frame_groups = 7680;
      rx_half[n] = R4_HALF;
    end
    #(length);
    rst_n = 1;
    repeat (8) @(negedge core_clk);
  endtask

  task automatic wait_groups(input real groups);
    #(groups * GROUP_WORDS * 13.0208);
  endtask

  // Poll STATUS end_time the group lock bits are set
  task automatic wait_lock(input bit [3:0] links, input string where);
    bit [31:0] status = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      read_reg(REG_STATUS, status);
      if ((status[7:4] & links) == links) return;
      #500;
    end
    fail($sformatf("%s: group lock %b, expected %b", where, status[7:4], links));
  endtask

  task automatic set_traffic(input int link, input int load, input bit [12:0] addresses [$]);
    sources[link].addresses = addresses;
    sources[link].load_percent = load;
  endtask

  task automatic stop_traffic();
    for (int n = 0; n < 4; n++) sources[n].load_percent = 0;
    local_enable = 0;
  endtask

  // Wait end_time the sources are quiet and every message can have left
  task automatic drain(input realtime length);
    stop_traffic();
    #(length);
  endtask

  // The store is empty once the block is idle
  task automatic expect_free_pointers(input int expected, input string where);
    bit [31:0] data = 0;
    read_reg(REG_FREE_POINTERS, data);
    if (data != expected) fail($sformatf("%s: FREE_POINTERS reads %0d, expected %0d", where, data, expected));
  endtask

  // Compare the counters with the bench's own counts
  task automatic check_counters(input string where, input bit exact_tx = 1);
    bit [31:0] data = 0;
    int unsigned low, high;
    for (int n = 0; n < 4; n++) begin
      read_reg(REG_RX_MESSAGES + 13'(4 * n), data);
      if (data < sources[n].cut_low || data > sources[n].cut_high)
        fail($sformatf("%s: RX_MESSAGES[%0d] is %0d, expected %0d to %0d", where, n, data, sources[n].cut_low, sources[n].cut_high));
      read_reg(REG_RX_DROP + 13'(4 * n), data);
      if (data != 0) fail($sformatf("%s: RX_DROP[%0d] is %0d", where, n, data));
      read_reg(REG_TX_MESSAGES + 13'(4 * n), data);
      if (exact_tx && data != sinks[n].sent_count)
        fail($sformatf("%s: TX_MESSAGES[%0d] is %0d, the port carried %0d", where, n, data, sinks[n].sent_count));
      read_reg(REG_LOCK_LOSS + 13'(4 * n), data);
      if (data != sources[n].lock_losses)
        fail($sformatf("%s: LOCK_LOSS[%0d] is %0d, expected %0d", where, n, data, sources[n].lock_losses));
    end
    read_reg(REG_LOCAL_IN, data);
    if (data != local_in_count) fail($sformatf("%s: LOCAL_IN is %0d, s_axis took %0d", where, data, local_in_count));
    read_reg(REG_LOCAL_OUT, data);
    if (data != local_out_count) fail($sformatf("%s: LOCAL_OUT is %0d, m_axis sent %0d", where, data, local_out_count));
    check_drop(REG_ROUTE_DISCARD, DROP_ROUTE, "ROUTE_DISCARD", where);
    check_drop(REG_WINDOW_FULL, DROP_WINDOW, "WINDOW_FULL", where);
    check_drop(REG_TX_RESET_DISCARD, DROP_TX_RESET, "TX_RESET_DISCARD", where);
    check_drop(REG_LOCAL_QUEUE_FULL, DROP_QUEUE, "LOCAL_QUEUE_FULL", where);
    expect_free_pointers(STORE_POINTERS, where);
  endtask

  task automatic check_drop(input bit [12:0] address, input int reason, input string name, input string where);
    bit [31:0] data = 0;
    int unsigned low, high;
    model.drop_range(reason, low, high);
    read_reg(address, data);
    if (data < low || data > high) fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, name, data, low, high));
  endtask

  // Read every drop counter at once
  task automatic read_drops(output bit [31:0] values [9]);
    for (int n = 0; n < 4; n++) read_reg(REG_RX_DROP + 13'(4 * n), values[n]);
    read_reg(REG_ROUTE_DISCARD, values[4]);
    read_reg(REG_WINDOW_FULL, values[5]);
    read_reg(REG_TX_RESET_DISCARD, values[6]);
    read_reg(REG_LOCAL_QUEUE_FULL, values[7]);
    values[8] = 0;
  endtask

  function automatic bit [12:0] address_of(int index);
    return {index[9:0], 3'($urandom)};
  endfunction

  // Addresses that look up one route index
  function automatic void addresses_for(input int index, ref bit [12:0] list [$]);
    list.delete();
    for (int low = 0; low < 8; low++) list.push_back({index[9:0], low[2:0]});
  endfunction

  // Start-up common to every run
  task automatic power_up();
    rst_n = 0;
    rx_rst_n = 4'hF;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    rp1_fcb = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
    m_axis_tready = 1;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    for (int n = 0; n < 4; n++) begin
      rx_data[n] = 0;
      rx_k[n] = 0;
      driving[n] = 1;
      rx_mode[n] = 0;
      pulse_min[n] = 1.0e9;
    end
    #50;
    bench_ready = 1;
    block_reset(300.0);
    pulse_check = 1;
  endtask

  // Program a one-to-one route: link N to TX link N through route index 16N, delay select N
  task automatic route_one_to_one(input int delays [4]);
    for (int n = 0; n < 4; n++) begin
      set_route(16 * n, n, n);
      set_delay(n, delays[n]);
    end
    set_route(64, 4, 31);
  endtask

  task automatic line_rate_all(input int load);
    bit [12:0] list [$];
    for (int n = 0; n < 4; n++) begin
      addresses_for(16 * n, list);
      set_traffic(n, load, list);
    end
  endtask

  task automatic local_to_egress(input int load);
    addresses_for(64, local_addresses);
    local_load = load;
    local_enable = 1;
  endtask

  // workload: four R4 links at line rate and a local stream on every cycle
  task automatic test_workload();
    bit [31:0] drops_before [9] = '{default: 0};
    bit [31:0] drops_after [9] = '{default: 0};
    realtime   window = 0;
    realtime   period_start = 0;
    int unsigned tx_window = 0;
    int unsigned discarded = 0;
    real link_out, store_in, store_out;
    power_up();
    read_design_constants();
    route_one_to_one('{0, 3, 17, 40});
    set_frame_groups(8);
    set_forward(1);
    for (int n = 0; n < 4; n++) sinks[n].frame_check = 1;
    wait_lock(4'hF, "workload");
    line_rate_all(100);
    local_to_egress(100);
    #4000;
    read_drops(drops_before);

    // Measure the TX word period so that the window holds exactly 10 groups
    @(negedge tx_clk[0]);
    period_start = tx_launch[0];
    repeat (100) @(negedge tx_clk[0]);
    window = 10 * (tx_launch[0] - period_start);
    window_start = $realtime;
    window_end = window_start + window;
    for (int n = 0; n < 4; n++) begin
      sinks[n].window_start = window_start;
      sinks[n].window_end = window_end;
    end
    $display("[%0.3f ns] workload: steady-state window of %0.1f ns starts", $realtime, window);
    #(window + 10.0);
    read_drops(drops_after);
    for (int index = 0; index < 8; index++)
      if (drops_before[index] != drops_after[index])
        fail($sformatf("workload: drop counter %0d moved from %0d to %0d in the window", index, drops_before[index], drops_after[index]));
    read_counters_counting();
    drain(3000);
    #(8000);
    model.finish("workload");
    check_counters("workload");
    for (int n = 0; n < 4; n++) tx_window += sinks[n].window_count;
    foreach (model.entries[tag])
      if (model.entries[tag].message.entry_time >= window_start && model.entries[tag].message.entry_time < window_end &&
          !model.entries[tag].delivered)
        discarded++;
    link_out = tx_window * 1000.0 / window;
    store_in = (cut_window + local_in_window - discarded) * 1000.0 / window;
    store_out = (tx_window + local_out_window) * 1000.0 / window;
    $display("workload: %0d TX messages, %0d link messages cut, %0d s_axis and %0d m_axis transfers, %0d lost, in the window",
             tx_window, cut_window, local_in_window, local_out_window, discarded);
    $display("FIGURE link_out_msgs_per_us %0.3f", link_out);
    $display("FIGURE store_in_msgs_per_us %0.3f", store_in);
    $display("FIGURE store_out_msgs_per_us %0.3f", store_out);
    if (link_out < 64.5) fail($sformatf("workload: link_out %0.3f messages per us, below 64.5", link_out));
    if (store_in < 90.0) fail($sformatf("workload: store_in %0.3f messages per us, below 90", store_in));
    if (store_out < 90.0) fail($sformatf("workload: store_out %0.3f messages per us, below 90", store_out));
  endtask

  // Read LOCAL_IN and LOCAL_OUT while they count
  task automatic read_counters_counting();
    bit [31:0] data = 0;
    int unsigned low = 0;
    int unsigned previous [2] = '{default: 0};
    for (int step = 0; step < 24; step++) begin
      int which = step % 2;
      low = which ? local_out_count : local_in_count;
      read_reg(which ? REG_LOCAL_OUT : REG_LOCAL_IN, data);
      if (data < low || data > (which ? local_out_count : local_in_count) || data < previous[which])
        fail($sformatf("workload: %0s reads %0d during the access, the port counted %0d before and %0d after",
                       which ? "LOCAL_OUT" : "LOCAL_IN", data, low, which ? local_out_count : local_in_count));
      previous[which] = data;
    end
    $display("[%0.3f ns] workload: LOCAL_IN and LOCAL_OUT read 24 times while counting", $realtime);
  endtask

  // rate_switch: one link changes rate while the others carry traffic
  task automatic test_rate_switch();
    int switched = $urandom_range(3);
    bit [3:0] rate = 4'hF;
    power_up();
    read_design_constants();
    route_one_to_one('{2, 2, 2, 2});
    set_frame_groups(8);
    set_forward(1);
    wait_lock(4'hF, "rate_switch");
    line_rate_all(100);
    #2000;
    for (int step = 0; step < 4; step++) begin
      #($urandom_range(300, 1500) + $urandom_range(999) / 1000.0);
      rate[switched] = ~rate[switched];
      $display("[%0.3f ns] rate_switch: link %0d to R%0d", $realtime, switched, rate[switched] ? 4 : 2);
      sinks[switched].lenient = 1;
      model.disturb_port(switched, $realtime + 3000, DROP_OTHER);
      model.disturb_source(switched, $realtime - 500);
      set_link_rate(rate);
      model.disturb_port(switched, $realtime + 3000, DROP_OTHER);
      wait_groups(5);
      sinks[switched].lenient = 0;
      if (sinks[switched].state != 3) fail($sformatf("rate_switch: TX link %0d is not in group step after the switch", switched));
    end
    drain(3000);
    #6000;
    model.finish("rate_switch");
    for (int n = 0; n < 4; n++)
      $display("rate_switch: tx_clk[%0d] shortest pulse %0.3f ns, %0d messages", n, pulse_min[n], sinks[n].sent_count);
    for (int n = 0; n < 4; n++)
      if (n != switched && sinks[n].sent_count < 500) fail($sformatf("rate_switch: link %0d carried only %0d messages", n, sinks[n].sent_count));
  endtask

  // loopback: round trip of a looped link at R4 and at R2
  task automatic wait_rtt(input int link, input int expected, input string where);
    bit [31:0] data = 0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_RTT + 13'(4 * link), data);
      if (data[31]) break;
      #1000;
    end
    if (!data[31]) begin
      fail($sformatf("%s: RTT[%0d] never valid", where, link));
      return;
    end
    $display("[%0.3f ns] %s: RTT[%0d] reads %0d words for a loop of %0d", $realtime, where, link, data[19:0], expected);
    if (data[30:20] != 0) fail($sformatf("%s: RTT[%0d] reserved bits set (%h)", where, link, data));
    if (int'(data[19:0]) < expected - 1 || int'(data[19:0]) > expected + 1)
      fail($sformatf("%s: RTT[%0d] is %0d, loop delay %0d words", where, link, data[19:0], expected));
  endtask

  // RTT VALID must read 0 within 1 us of the event
  task automatic expect_rtt_cleared(input int link, input realtime event_time, input string where);
    bit [31:0] data = 0;
    realtime polled = 0;
    do begin
      polled = $realtime;
      read_reg(REG_RTT + 13'(4 * link), data);
    end while (data[31] && polled < event_time + 1000.0);
    if (data[31]) fail($sformatf("%s: RTT[%0d] VALID still set %0.1f ns after the event", where, link, polled - event_time));
    else $display("[%0.3f ns] %s: RTT[%0d] VALID read 0 %0.1f ns after the event", $realtime, where, link, $realtime - event_time);
  endtask

  task automatic wait_tx_marker(input int link);
    int unsigned count = sinks[link].k28_7_count;
    for (int step = 0; step < 2000 && sinks[link].k28_7_count == count; step++) @(negedge tx_clk[link]);
  endtask

  task automatic test_loopback();
    int looped = 0;
    int delay_words = 37;
    bit [31:0] data = 0;
    bit [3:0] rate = 4'hF;
    power_up();
    rx_mode[looped] = 1;
    driving[looped] = 0;
    loop_delay[looped] = delay_words;
    read_design_constants();
    route_one_to_one('{1, 1, 1, 1});
    set_route(16 * looped, 6, 0);
    // A looped link in TX reset returns zero words, which its framer cuts as address-0 messages, and empty messages
    // cut one or two bytes late (indices 15 and 768). Discard all three, because the route table powers up with
    // arbitrary entries that could send them into another link's window.
    set_route(0, 6, 0);
    set_route(15, 6, 0);
    set_route(768, 6, 0);
    set_frame_groups(4);
    set_forward(1);
    write_reg(REG_IRQ_ENABLE, 32'h0F0);
    for (int n = 0; n < 4; n++) sinks[n].frame_check = 1;
    wait_lock(4'hF, "loopback");
    line_rate_all(50);
    wait_rtt(looped, delay_words, "loopback R4");
    read_reg(REG_IRQ_STATUS, data);
    if (!data[4 + looped]) fail("loopback: IRQ_STATUS does not record the round-trip figure");
    if (irq !== 1'b1) fail("loopback: irq low with a new round-trip figure enabled");
    write_reg(REG_IRQ_ENABLE, 32'h000);
    #30;
    if (irq !== 1'b0) fail("loopback: irq high with every source disabled");
    write_reg(REG_IRQ_STATUS, 32'h1FF);
    #8000;
    wait_rtt(looped, delay_words, "loopback R4 again");

    // Reset the RX side while a marker is in the loop
    wait_tx_marker(looped);
    fork
      begin
        rx_rst_n[looped] = 0;
        model.disturb_source(looped, $realtime - 300);
        #((delay_words + 12) * 13.0208);
        rx_rst_n[looped] = 1;
      end
      expect_rtt_cleared(looped, $realtime, "loopback rx_rst_n");
    join
    wait_rtt(looped, delay_words, "loopback after rx_rst_n");

    // Reset the TX side while a marker is in the loop
    wait_tx_marker(looped);
    tx_reset_set(4'(1 << looped));
    expect_rtt_cleared(looped, tx_reset_written, "loopback TX_RESET");
    tx_reset_wait(4'(1 << looped), "loopback");
    tx_reset_clear(4'(1 << looped));

    // The looped RX framer keeps its old group phase until it misses four idle bytes, and the interface specification
    // forwards every message that it cuts in lock, so messages cut across the restarted groups are accepted until then
    model.foreign_until = $realtime + 20000;
    wait_rtt(looped, delay_words, "loopback after TX_RESET");

    // Change the rate while a marker is in the loop
    wait_tx_marker(looped);
    rate[looped] = 0;
    set_link_rate(rate);
    expect_rtt_cleared(looped, write_accept_ns, "loopback change to R2");
    wait_rtt(looped, delay_words, "loopback R2");
    #12000;
    wait_rtt(looped, delay_words, "loopback R2 again");
    wait_tx_marker(looped);
    rate[looped] = 1;
    set_link_rate(rate);
    expect_rtt_cleared(looped, write_accept_ns, "loopback change back to R4");
    wait_rtt(looped, delay_words, "loopback back at R4");
    drain(2000);
    #4000;
    model.finish("loopback");
    loop_other_links('{delay_words, 23, 52, 64});
    loop_near_frame();
  endtask

  // Loop back links 1 to 3 as well, each with its own delay, and check every figure
  task automatic loop_other_links(input int delays [4]);
    bit [31:0] data = 0;
    $display("[%0.3f ns] loopback: links 1 to 3 looped back with delays of %0d, %0d and %0d words", $realtime,
             delays[1], delays[2], delays[3]);

    // Discard what the loops return, then switch each RX side while it is held in reset
    for (int n = 1; n < 4; n++) set_route(16 * n, 6, 0);
    rx_rst_n[3:1] = 3'b000;
    #(10 * 13.0208);
    for (int n = 1; n < 4; n++) begin
      driving[n] = 0;
      loop_pipe[n].delete();
      loop_delay[n] = delays[n];
      rx_mode[n] = 1;
    end
    #(10 * 13.0208);
    write_reg(REG_IRQ_STATUS, 32'h1FF);
    rx_rst_n[3:1] = 3'b111;
    wait_lock(4'hF, "loopback on every link");

    // Every link reports its own loop
    for (int n = 0; n < 4; n++) wait_rtt(n, delays[n], $sformatf("loopback link %0d", n));
    read_reg(REG_IRQ_STATUS, data);
    if (data[7:5] != 3'b111) fail($sformatf("loopback: IRQ_STATUS %h does not record a figure on each of links 1 to 3", data));
  endtask

  // Round trips of loops just shorter than a frame of 800 words
  task automatic loop_near_frame();
    int delays [4] = '{799, 798, 797, 795};
    int bad_reads [4] = '{default: 0};
    int reads = 0;
    realtime middle = 0;
    realtime word_time = 2.0 * R4_HALF;
    bit [31:0] data = 0;
    $display("[%0.3f ns] loopback: frames of 800 words, loops of %0d, %0d, %0d and %0d words", $realtime,
             delays[0], delays[1], delays[2], delays[3]);
    set_frame_groups(8);

    // Refill every loop while its RX side is held in reset
    rx_rst_n = 4'h0;
    for (int n = 0; n < 4; n++) begin
      loop_pipe[n].delete();
      loop_delay[n] = delays[n];
    end
    // Align the frames with one RP1 burst before the loops refill, because the burst shortens the frame in progress
    // and the figure that starts at its K28.7 would then end at the return of the marker before it
    send_burst(8'b1011_0101, 8, middle);
    for (int n = 0; n < 4; n++) begin
      sinks[n].burst_pending = 1;
      sinks[n].burst_time_min = middle;
      sinks[n].burst_time_max = middle + 8 * core_period + 16 * R4_HALF;
    end
    $display("[%0.3f ns] loopback near a frame: RP1 burst accepted", $realtime);
    #((GROUP_WORDS * 8 + 30) * word_time);
    write_reg(REG_IRQ_STATUS, 32'h1FF);
    rx_rst_n = 4'hF;
    for (int n = 0; n < 4; n++) wait_rtt(n, delays[n], $sformatf("loopback near a frame, link %0d", n));
    read_reg(REG_IRQ_STATUS, data);
    if (data[7:4] != 4'hF) fail($sformatf("loopback near a frame: IRQ_STATUS %h does not record a figure on every link", data));

    // Poll every figure over two frames
    begin
      realtime poll_end = $realtime + GROUP_WORDS * 8 * word_time * 2.2;
      while ($realtime < poll_end) begin
        for (int n = 0; n < 4; n++) begin
          read_reg(REG_RTT + 13'(4 * n), data);
          reads++;
          if (data[31] && (int'(data[19:0]) < delays[n] - 1 || int'(data[19:0]) > delays[n] + 1)) begin
            if (bad_reads[n] == 0)
              fail($sformatf("loopback near a frame: RTT[%0d] reads %h, valid with %0d words for a loop of %0d",
                             n, data, data[19:0], delays[n]));
            bad_reads[n]++;
          end
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (bad_reads[n] > 0) fail($sformatf("loopback near a frame: %0d wrong valid reads of RTT[%0d]", bad_reads[n], n));
      if (sinks[n].burst_pending) fail($sformatf("loopback near a frame: no K28.7 on TX link %0d after the burst", n));
    end
    $display("[%0.3f ns] loopback near a frame: %0d reads of RTT polled over two frames", $realtime, reads);
    lone_markers_before_frame(0);
  endtask

  // Drive one RX K28.7 a few words ahead of the next TX K28.7, with no loop
  task automatic lone_markers_before_frame(input int link);
    bit [31:0] data = 0;
    int expected = 0;
    rx_rst_n[link] = 0;
    rx_mode[link] = 2;
    for (int lead = 1; lead <= 3; lead++) begin
      expected = GROUP_WORDS * 8 - lead;
      rx_rst_n[link] = 0;
      expect_rtt_cleared(link, $realtime, "loopback lone marker");
      rx_data[link] = '0;
      rx_k[link] = '0;
      rx_rst_n[link] = 1;

      // Count TX words from a TX K28.7, then send the RX marker
      do @(negedge tx_clk[link]); while (!(tx_k[link][3] && tx_data[link][31:24] == K28_7));
      repeat (expected - 1) @(negedge tx_clk[link]);
      rx_data[link] = {K28_7, 24'h0};
      rx_k[link] = 4'b1000;
      @(negedge tx_clk[link]);
      rx_data[link] = '0;
      rx_k[link] = '0;

      // Wait for the figure
      for (int attempt = 0; attempt < 20; attempt++) begin
        read_reg(REG_RTT + 13'(4 * link), data);
        if (data[31]) break;
        #200;
      end
      $display("[%0.3f ns] loopback lone marker %0d words ahead of the TX K28.7: RTT[%0d] reads %h", $realtime, lead, link, data);
      if (!data[31])
        fail($sformatf("loopback lone marker: RTT[%0d] not valid after an RX K28.7 %0d words ahead of the TX K28.7", link, lead));
      else if (int'(data[19:0]) < expected - 1 || int'(data[19:0]) > expected + 1)
        fail($sformatf("loopback lone marker: RTT[%0d] valid with %0d words for an RX K28.7 %0d words after the TX K28.7",
                       link, data[19:0], expected));
    end
  endtask

  // Every pulse of tx_clk and aclk around a block reset
  bit      clock_runt_check = 0;
  realtime runt_check_start = 0;
  realtime aclk_edge = 0;
  realtime tx_clk_edge [4] = '{default: 0};

  for (genvar n = 0; n < 4; n++) begin : runt
    always @(tx_clk[n]) begin
      realtime width = 0;
      width = $realtime - tx_clk_edge[n];
      if (clock_runt_check && tx_clk_edge[n] > runt_check_start && width < 6.505)
        fail($sformatf("tx_clk[%0d]: %0s pulse of %0.3f ns around rst_n, the least allowed is 6.51 ns", n,
                       tx_clk[n] ? "low" : "high", width));
      tx_clk_edge[n] = $realtime;
    end
  end

  always @(aclk) begin
    realtime width = 0;
    width = $realtime - aclk_edge;
    if (clock_runt_check && aclk_edge > runt_check_start && width < core_period - 0.05)
      fail($sformatf("aclk: %0s phase of %0.3f ns around rst_n, expected %0.4f ns", aclk ? "low" : "high", width, core_period));
    aclk_edge = $realtime;
  end

  // Assert rst_n a given time after a rising clock edge, and check that a stopped clock is low
  task automatic reset_after_edge(input int clock, input realtime offset);
    realtime length = 8 * 26.0417 + 0.1;
    realtime start = 0;
    if (clock < 4) @(posedge tx_clk[clock]);
    else @(posedge aclk);
    #(offset);
    start = $realtime;
    fork
      block_reset(length);
      begin
        #(length - 0.5);
        for (int n = 0; n < 4; n++) begin
          if (tx_clk[n] === 1'b1 && $realtime - tx_clk_edge[n] > 30.0)
            fail($sformatf("tx_clk[%0d] stopped high in reset", n));

          // Stop within one period of the slower reference
          if (tx_clk_edge[n] > start + 26.0417 + 1.0)
            fail($sformatf("tx_clk[%0d] ran %0.3f ns into rst_n", n, tx_clk_edge[n] - start));
        end
        if (aclk === 1'b1 && $realtime - aclk_edge > 30.0) fail("aclk stopped high in reset");
        if (aclk_edge > start + 3 * core_period + 1.0) fail($sformatf("aclk ran %0.3f ns into rst_n", aclk_edge - start));
      end
    join
    #600;
  endtask

  task automatic reset_clock_pulses();
    runt_check_start = $realtime;
    clock_runt_check = 1;
    $display("[%0.3f ns] resets: rst_n swept against tx_clk and aclk", $realtime);
    for (int step = 0; step < 12; step++) reset_after_edge(step % 4, 0.5 * (step + 1));
    for (int step = 0; step < 10; step++) reset_after_edge(4, 1.0 * (step + 1));

    // Links 2 and 3 at R2
    sinks[2].lenient = 1;
    sinks[3].lenient = 1;
    for (int step = 0; step < 4; step++) begin
      set_link_rate(4'b0011);
      #1500;
      reset_after_edge(2 + step % 2, 0.5 + 3.8 * step);
    end
    sinks[2].lenient = 0;
    sinks[3].lenient = 0;
    clock_runt_check = 0;
    $display("[%0.3f ns] resets: 26 resets at swept offsets, tx_clk and aclk pulses checked", $realtime);
    start_traffic_setup('{1, 4, 9, 0}, 70, "resets after the sweep");
    #3000;
    drain(2000);
    #5000;
    model.finish("resets after the sweep");
    check_counters("resets after the sweep", 0);
  endtask

  // DELAY writes above the cap, up to the whole word
  task automatic delay_writes_above_cap();
    bit [31:0] values [$] = '{32'h100, 32'h12C, 32'h1000, 32'h1_0000, 32'h8000_0000};
    bit [31:0] data = 0;
    int cap = 0;
    read_reg(REG_WINDOW, data);
    cap = 116 - int'(data);
    repeat (4) values.push_back($urandom_range(32'hFFFF_FFFF, cap + 1));
    foreach (values[index]) begin
      write_reg(REG_DELAY + 13'(4 * (12 + index)), values[index]);
      expect_reg(REG_DELAY + 13'(4 * (12 + index)), cap, $sformatf("slots: DELAY write of 0x%08h", values[index]));
    end
    $display("[%0.3f ns] slots: %0d DELAY writes above the cap read back %0d", $realtime, values.size(), cap);
  endtask

  // resets: rst_n and rx_rst_n alone and together in mid-traffic
  task automatic start_traffic_setup(input int delays [4], input int load, input string where);
    read_design_constants();
    route_one_to_one(delays);
    set_frame_groups(8);
    set_forward(1);
    wait_lock(4'hF, where);
    line_rate_all(load);
    local_to_egress(50);
  endtask

  task automatic test_resets();
    bit [31:0] data = 0;
    bit [1:0] response = 0;
    power_up();
    start_traffic_setup('{1, 4, 9, 0}, 70, "resets");
    #2000;

    // Sweep the rx_rst_n edge across a word period, one link at a time
    for (int step = 0; step < 8; step++) begin
      int n = step % 4;
      @(posedge rx_clock[n]);
      #(step * 13.0208 / 8.0);
      $display("[%0.3f ns] resets: rx_rst_n[%0d] low for 8 words", $realtime, n);
      rx_rst_n[n] = 0;
      model.disturb_source(n, $realtime - 400);
      #(8 * 13.0208 + 0.5);
      rx_rst_n[n] = 1;
      #2500;
    end
    wait_lock(4'hF, "resets after rx_rst_n");
    drain(2000);
    #5000;
    model.finish("resets rx_rst_n");
    check_counters("resets rx_rst_n");

    // Block reset in mid-traffic at the least length, swept against core_clk
    for (int step = 0; step < 3; step++) begin
      line_rate_all(70);
      local_to_egress(50);
      #($urandom_range(1500, 3000));
      @(posedge core_clk);
      #(step * core_period / 3.0 + 0.2);
      $display("[%0.3f ns] resets: rst_n low for 208.4 ns", $realtime);
      fork
        block_reset(8 * 26.0417 + 0.1);
        begin
          // Hold a write and a transfer through the reset
          #100;
          local_enable = 0;
          local_queue.push_back(make_message(address_of(5)));
          write_reg(REG_IRQ_ENABLE, 32'h100);
          if (last_write_ns - last_reset_fall > 208.4 + 12 * 21.7014)
            fail($sformatf("resets: write held through reset completed %0.1f ns after the reset ended",
                           last_write_ns - last_reset_fall - 208.4));
        end
      join
      expect_reg(REG_IRQ_ENABLE, 32'h100, "resets: write in the first cycle after reset");
      expect_reg(REG_CTRL, 0, "resets: CTRL after rst_n");
      expect_reg(REG_LINK_RATE, 32'hF, "resets: LINK_RATE after rst_n");
      if (local_in_count == 0) fail("resets: s_axis transfer held through reset was not taken");
      expect_reg(REG_LOCAL_IN, local_in_count, "resets: s_axis transfers held through reset");
      expect_reg(REG_ROUTE_DISCARD, local_in_count, "resets: ROUTE_DISCARD with FORWARD_ENABLE 0");
      expect_reg(REG_ROUTE + 13'(4 * 16), {3'd1, 5'd1}, "resets: route table kept through rst_n");
      write_reg(REG_IRQ_ENABLE, 0);
      stop_traffic();
      start_traffic_setup('{1, 4, 9, 0}, 70, "resets after rst_n");
      #3000;
      drain(2000);
      #5000;
      model.finish("resets after rst_n");
      check_counters("resets after rst_n", 0);
    end

    // Every reset together, with links 0 and 2 at R2
    for (int n = 0; n < 4; n += 2) begin
      sinks[n].lenient = 1;
      model.disturb_port(n, $realtime + 5000, DROP_OTHER);
      model.disturb_source(n, $realtime - 500);
    end
    set_link_rate(4'b1010);
    for (int n = 0; n < 4; n += 2) model.disturb_port(n, $realtime + 5000, DROP_OTHER);
    line_rate_all(70);
    local_to_egress(50);
    #3000;
    write_reg(REG_TX_RESET, 32'h5);
    rx_rst_n = 4'h0;
    block_reset(8 * 26.0417 + 0.1);
    rx_rst_n = 4'hF;
    for (int n = 0; n < 4; n++) sinks[n].lenient = 0;
    expect_reg(REG_TX_RESET, 0, "resets: TX_RESET after rst_n");
    expect_reg(REG_LINK_RATE, 32'hF, "resets: LINK_RATE after every reset together");
    stop_traffic();
    start_traffic_setup('{1, 4, 9, 0}, 70, "resets together");
    #3000;
    drain(2000);
    #5000;
    model.finish("resets together");
    check_counters("resets together", 0);
    reset_clock_pulses();
  endtask

  // tx_resets: TX_RESET alone, two links at once, and a sweep against the slot
  realtime tx_reset_written = 0;

  // Set TX_RESET bits, with the sinks and the model in step
  task automatic tx_reset_set(input bit [3:0] links);
    $display("[%0.3f ns] TX_RESET %b set", $realtime, links);
    for (int n = 0; n < 4; n++) if (links[n]) sinks[n].state = 4;
    model.change_begin();
    write_reg(REG_TX_RESET, {28'b0, links | model.now_config.tx_reset});
    model.now_config.tx_reset |= links;
    model.change_end();
    tx_reset_written = write_accept_ns;
    for (int n = 0; n < 4; n++) if (links[n]) model.disturb_port(n, $realtime, DROP_TX_RESET);
  endtask

  // Poll TX_RESET_DONE, which must be set within 1,300 core cycles
  task automatic tx_reset_wait(input bit [3:0] links, input string where);
    bit [31:0] status = 0;
    realtime limit = tx_reset_written + 1300 * core_period;
    realtime polled = 0;
    bit late = 0;
    int unsigned edges [4];
    for (int attempt = 0; attempt < 1000; attempt++) begin
      polled = $realtime;
      read_reg(REG_STATUS, status);
      if ((status[3:0] & links) == links) break;
      if (polled > limit && !late) begin
        late = 1;
        fail($sformatf("%s: TX_RESET_DONE %b reads %b %0.1f ns after TX_RESET was written, the limit is %0.1f ns",
                       where, links, status[3:0], polled - tx_reset_written, limit - tx_reset_written));
      end
    end
    if ((status[3:0] & links) != links) fail($sformatf("%s: TX_RESET_DONE %b never set", where, links));
    $display("[%0.3f ns] %s: TX_RESET_DONE %b read 1 after %0.1f ns (%0.0f core cycles)", $realtime, where, links,
             $realtime - tx_reset_written, ($realtime - tx_reset_written) / core_period);
    for (int n = 0; n < 4; n++) begin
      edges[n] = tx_edges[n];
      if (links[n]) sinks[n].restart(5);
    end
    // Count the edges over 300 ns, which are 46 at R4 and 23 at R2
    #300;
    for (int n = 0; n < 4; n++)
      if (links[n] && tx_edges[n] - edges[n] < 16) fail($sformatf("%s: tx_clk[%0d] stopped in TX reset", where, n));
  endtask

  task automatic tx_reset_clear(input bit [3:0] links);
    for (int n = 0; n < 4; n++) if (links[n]) sinks[n].restart(1);
    model.change_begin();
    write_reg(REG_TX_RESET, {28'b0, model.now_config.tx_reset & ~links});
    model.now_config.tx_reset &= ~links;
    model.change_end();
  endtask

  task automatic tx_reset_links(input bit [3:0] links, input string where);
    tx_reset_set(links);
    tx_reset_wait(links, where);
    tx_reset_clear(links);
  endtask

  // Wait for the first word of a group on a TX link
  task automatic wait_group_start(input int link);
    do @(negedge tx_clk[link]); while (sinks[link].word_in_group != 0 || sinks[link].state != 3);
  endtask

  task automatic full_load_quiet(input string where);
    bit [31:0] drops_before [9] = '{default: 0};
    bit [31:0] drops_after [9] = '{default: 0};
    line_rate_all(100);
    local_to_egress(100);
    #6000;
    read_drops(drops_before);
    #10000;
    read_drops(drops_after);
    for (int index = 0; index < 8; index++)
      if (drops_before[index] != drops_after[index])
        fail($sformatf("%s: drop counter %0d moved from %0d to %0d under full load", where, index,
                       drops_before[index], drops_after[index]));
  endtask

  task automatic test_tx_resets();
    int cap = 0;
    power_up();
    start_traffic_setup('{0, 5, 2, 11}, 60, "tx_resets");
    for (int n = 0; n < 4; n++) sinks[n].frame_check = 1;
    #2000;

    // One link at a time, drained while the bit is still set
    for (int n = 0; n < 4; n++) begin
      tx_reset_set(4'(1 << n));
      tx_reset_wait(4'(1 << n), "tx_resets single");
      drain(3000);
      expect_free_pointers(STORE_POINTERS, $sformatf("tx_resets after the walk of link %0d", n));
      tx_reset_clear(4'(1 << n));
      line_rate_all(60);
      local_to_egress(50);
      #3000;
    end
    drain(2000);
    #5000;
    model.finish("tx_resets single");
    check_counters("tx_resets single", 0);

    // Sweep the reset of link 2 across a slot under full load at the largest delay
    cap = model.delay_cap;
    for (int n = 0; n < 4; n++) set_delay(n, cap);
    line_rate_all(100);
    local_to_egress(100);
    #8000;
    for (int step = 0; step < 8; step++) begin
      wait_group_start(2);
      repeat (7 * step) @(negedge aclk);
      tx_reset_links(4'b0100, $sformatf("tx_resets sweep %0d", step));
      #($urandom_range(200, 900));
    end

    // Links 0 and 1 at once, with link 0 messages discarded during the walks
    #6000;
    sources[1].load_percent = 0;
    tx_reset_set(4'b0011);
    tx_reset_wait(4'b0011, "tx_resets links 0 and 1");
    drain(9000);
    model.finish("tx_resets walks");
    expect_free_pointers(STORE_POINTERS, "tx_resets after the walks of links 0 and 1");
    tx_reset_clear(4'b0011);
    full_load_quiet("tx_resets after the walks");
    drain(2000);
    #10000;
    model.finish("tx_resets full load");
    check_counters("tx_resets full load", 0);
    expect_free_pointers(STORE_POINTERS, "tx_resets drained");
  endtask

  // slots: departure slot against arrival phase and delay
  task automatic test_slots();
    int cap = 0;
    bit [31:0] data = 0;
    bit [12:0] list [$];
    rp3_message probes [$];
    real lower, upper;
    int unsigned drops_low, drops_high;
    power_up();
    read_design_constants();
    route_one_to_one('{0, 1, 0, 1});
    set_route(80, 2, 0);
    set_frame_groups(8);
    set_forward(1);
    // Let the arrival phase drift against the TX slots on links 0 and 1
    rx_half[0] = R4_HALF * 1.013;
    rx_half[1] = R4_HALF * 0.987;
    wait_lock(4'hF, "slots");

    // Single messages on idle links 0 and 1, and on link 2 loaded from s_axis
    addresses_for(80, local_addresses);
    local_load = 12;
    local_enable = 1;
    for (int group = 0; group < 14; group++) begin
      for (int n = 0; n < 3; n++) begin
        rp3_message message = make_message(address_of(16 * n));
        sources[n].queue.push_back(message);
        probes.push_back(message);
      end
      wait_groups(1);
    end
    local_enable = 0;
    #3000;
    foreach (probes[index]) begin
      rp3_expectation expectation = model.entries[probes[index].tag];
      int n = probes[index].source;
      int delay = n == 1 ? 1 : 0;
      if (!expectation.delivered) continue;
      lower = model.through_delay[1] - LATENCY_RANGE_WORDS + SLOT_WORDS * delay - 1.0;
      upper = model.through_delay[1] + SLOT_WORDS * (delay + (n == 2 ? model.window - 1 : 0)) + 1.0;
      if (expectation.latency_words < lower || expectation.latency_words > upper)
        fail($sformatf("slots: link %0d message at delay %0d took %0.2f words, allowed %0.2f to %0.2f",
                       n, delay, expectation.latency_words, lower, upper));
    end
    $display("[%0.3f ns] slots: %0d single messages checked against THROUGH_DELAY", $realtime, probes.size());
    rx_half[0] = R4_HALF;
    rx_half[1] = R4_HALF;

    // Back-to-back messages for one link leave in consecutive slots
    probes.delete();
    for (int index = 0; index < 6; index++) begin
      rp3_message message = make_message(address_of(16 * 3));
      sources[3].queue.push_back(message);
      probes.push_back(message);
    end
    #4000;
    for (int index = 1; index < probes.size(); index++) begin
      rp3_expectation first = model.entries[probes[index - 1].tag];
      rp3_expectation second = model.entries[probes[index].tag];
      // Entry jitter can give the second message the next slot but one
      if (first.delivered && second.delivered && (second.out_slot <= first.out_slot || second.out_slot > first.out_slot + 2))
        fail($sformatf("slots: back-to-back messages left in slots %0d and %0d", first.out_slot, second.out_slot));
    end

    // Messages held at the largest delay keep their pointers
    set_delay(24, model.delay_cap);
    set_route(96, 3, 24);
    probes.delete();
    for (int index = 0; index < 6; index++) begin
      rp3_message message = make_message(address_of(96));
      sources[3].queue.push_back(message);
      probes.push_back(message);
    end
    #2500;
    expect_free_pointers(STORE_POINTERS - 6, "slots: six messages held at the largest delay");
    #7000;
    expect_free_pointers(STORE_POINTERS, "slots: after the six messages left");
    slot_phase_sweep();
    shared_calendar_triples();

    // Four links into one TX link fill its window
    for (int n = 0; n < 4; n++) set_route(16 * n, 0, 0);
    model.lossy[0] = 1;
    line_rate_all(100);
    wait_groups(3);
    stop_traffic();
    #4000;
    model.lossy[0] = 0;
    model.drop_range(DROP_WINDOW, drops_low, drops_high);
    read_reg(REG_WINDOW_FULL, data);
    $display("[%0.3f ns] slots: WINDOW_FULL %0d with %0d messages lost", $realtime, data, drops_high);
    if (data == 0 || data != drops_high)
      fail($sformatf("slots: WINDOW_FULL is %0d, %0d messages were lost", data, drops_high));

    // Largest delay on four links at line rate, and DELAY saturation
    cap = model.delay_cap;
    route_one_to_one('{cap, cap, cap, cap});
    set_delay(7, cap + 1);
    expect_reg(REG_DELAY + 13'(4 * 7), cap, "slots: DELAY write of the cap plus 1");
    set_delay(8, 32'h7F);
    expect_reg(REG_DELAY + 13'(4 * 8), cap, "slots: DELAY write of 127");
    set_delay(9, 32'hFFFF_FFFF);
    expect_reg(REG_DELAY + 13'(4 * 9), cap, "slots: DELAY write of all ones");
    set_delay(10, cap);
    expect_reg(REG_DELAY + 13'(4 * 10), cap, "slots: DELAY write of the cap");
    set_delay(11, cap - 1);
    expect_reg(REG_DELAY + 13'(4 * 11), cap - 1, "slots: DELAY write of the cap less 1");
    line_rate_all(100);
    wait_groups(10);
    drain(1000);
    #9000;
    model.finish("slots");
    check_counters("slots");
    delay_writes_above_cap();
  endtask

  // Departure slot less the TX slot in progress at the port when the message entered
  function automatic real slot_lead(int link, rp3_expectation expectation);
    realtime entry = expectation.message.entry_time;
    int found = -1;
    real position = 0;
    realtime word_time = 0;
    for (int index = 0; index + 1 < sinks[link].start_times.size(); index++)
      if (sinks[link].start_times[index] <= entry) found = index;
    if (found < 0) return -1000.0;
    word_time = (sinks[link].start_times[found + 1] - sinks[link].start_times[found]) / GROUP_WORDS;
    position = (entry - sinks[link].start_times[found]) / word_time * 4.0 / MESSAGE_BYTES;
    if (position > 21.0) position = 21.0;
    return real'(expectation.out_slot - 1) - (real'(sinks[link].start_slots[found]) + position);
  endfunction

  // The lead of delay-zero messages on link 2, found by the phase sweep
  real lead_min = 0;
  real lead_max = 0;
  real lead_spread = 0;

  // Delay-zero messages from s_axis at every core cycle of a TX group
  task automatic slot_phase_sweep();
    rp3_message probes [$];
    real lead = 0;
    lead_min = 1.0e6;
    lead_max = -1.0e6;
    for (int index = 0; index < 120; index++) begin
      rp3_message message = make_message(address_of(80));
      @(posedge core_clk);
      local_queue.push_back(message);
      probes.push_back(message);
      repeat (12) @(posedge core_clk);
    end
    #3000;
    foreach (probes[index]) begin
      rp3_expectation expectation = model.entries[probes[index].tag];
      if (!expectation.delivered) begin
        fail($sformatf("slots: delay-zero message %0d of the phase sweep never left", index));
        continue;
      end
      lead = slot_lead(2, expectation);
      if (lead < lead_min) lead_min = lead;
      if (lead > lead_max) lead_max = lead;
    end
    // One slot of arrival phase and one core cycle of crossing
    lead_spread = 1.0 + core_period / (SLOT_WORDS * 13.0208) + 0.02;
    $display("[%0.3f ns] slots: phase sweep of %0d messages, departure slot leads entry by %0.3f to %0.3f slots",
             $realtime, probes.size(), lead_min, lead_max);
    if (lead_max - lead_min > lead_spread)
      fail($sformatf("slots: delay-zero departures spread over %0.3f slots, more than %0.3f",
                     lead_max - lead_min, lead_spread));
  endtask

  // Send messages for links 0 and 1, which share a calendar, aimed at one slot in consecutive cycles
  task automatic shared_calendar_triples();
    rp3_message sent [$];
    real lead = 0;
    set_delay(20, 5);
    for (int offset = 0; offset < 3; offset++) begin
      set_delay(21 + offset, 4 + offset);
      set_route(100 + offset, 0, 21 + offset);
      set_route(104 + offset, 1, 21 + offset);
    end
    for (int trial = 0; trial < 24; trial++) begin
      int pair_link = (trial / 3) % 2 ? 0 : 1;
      int offset = trial % 3;
      rp3_message triple [3];
      triple[0] = make_message(address_of(pair_link == 0 ? 101 : 105));
      triple[1] = make_message(address_of(pair_link == 0 ? 104 + offset : 100 + offset));
      triple[2] = make_message(address_of(pair_link == 0 ? 101 : 105));
      @(posedge core_clk);
      for (int index = 0; index < 3; index++) begin
        local_queue.push_back(triple[index]);
        sent.push_back(triple[index]);
      end
      repeat (18 + trial % 2) @(posedge core_clk);
    end
    #3000;
    for (int trial = 0; trial < sent.size() / 3; trial++) begin
      rp3_expectation first = model.entries[sent[3 * trial].tag];
      rp3_expectation middle = model.entries[sent[3 * trial + 1].tag];
      rp3_expectation last = model.entries[sent[3 * trial + 2].tag];
      if (!first.delivered || !middle.delivered || !last.delivered) begin
        fail($sformatf("slots: shared-calendar trial %0d lost a message", trial));
        continue;
      end
      if (last.out_slot != first.out_slot + 1)
        fail($sformatf("slots: shared-calendar trial %0d: messages for one slot left in slots %0d and %0d",
                       trial, first.out_slot, last.out_slot));
      lead = slot_lead(first.out_port, first) - first.delay_min;
      if (lead < lead_min - 0.2 || lead > lead_max + 0.2)
        fail($sformatf("slots: shared-calendar trial %0d: link %0d message left %0.3f slots after entry, the sweep gave %0.3f to %0.3f",
                       trial, first.out_port, lead, lead_min, lead_max));
      lead = slot_lead(middle.out_port, middle) - middle.delay_min;
      if (lead < lead_min - 0.2 || lead > lead_max + 0.2)
        fail($sformatf("slots: shared-calendar trial %0d: link %0d message left %0.3f slots after entry, the sweep gave %0.3f to %0.3f",
                       trial, middle.out_port, lead, lead_min, lead_max));
    end
    $display("[%0.3f ns] slots: %0d shared-calendar trials checked", $realtime, sent.size() / 3);
  endtask

  // route: table writes while messages flow, enable and discard destinations
  task automatic test_route();
    bit [12:0] list [$];
    int indices [$];
    realtime started, normal, slow;
    bit [31:0] data = 0;
    power_up();
    read_design_constants();

    // Nothing is forwarded before FORWARD_ENABLE, whatever the table holds
    for (int n = 0; n < 4; n++) begin
      list.delete();
      repeat (8) list.push_back(13'($urandom));
      set_traffic(n, 30, list);
    end
    repeat (8) local_addresses.push_back(13'($urandom));
    local_load = 30;
    local_enable = 1;
    #8000;
    for (int index = 0; index < 48; index++) set_route($urandom_range(1023), $urandom_range(7), $urandom_range(31));
    #2000;
    stop_traffic();
    #1000;
    check_counters("route before FORWARD_ENABLE");

    // Random routes, destinations 5 to 7 discard
    for (int index = 0; index < 24; index++) begin
      int chosen = $urandom_range(1023);
      int destination = index < 8 ? index : $urandom_range(7);
      if (chosen == 64 || chosen == 65) chosen = 66;
      set_route(chosen, destination, $urandom_range(7));
      indices.push_back(chosen);
    end
    for (int select = 0; select < 8; select++) set_delay(select, $urandom_range(20));
    set_forward(1);
    for (int n = 0; n < 4; n++) begin
      list.delete();
      foreach (indices[index]) list.push_back(address_of(indices[index]));
      set_traffic(n, 15, list);
    end
    local_addresses.delete();
    foreach (indices[index]) local_addresses.push_back(address_of(indices[index]));
    local_load = 10;
    local_enable = 1;
    #10000;
    drain(2000);
    #6000;
    model.finish("route random");
    check_counters("route random");

    // Time a write with no lookups for reference
    set_route(64, 4, 0);
    set_route(65, 4, 0);
    started = $realtime;
    set_route(65, 4, 1);
    normal = $realtime - started;

    // A lookup of the written index on every cycle
    addresses_for(64, list);
    for (int n = 0; n < 4; n++) set_traffic(n, 100, list);
    local_addresses = list;
    local_load = 100;
    local_enable = 1;
    #3000;
    for (int step = 0; step < 4; step++) begin
      started = $realtime;
      set_route(64, step % 2 ? 4 : 6, step);
      slow = $realtime - started;
      $display("[%0.3f ns] route: write under lookups took %0.1f ns, %0.1f ns when idle", $realtime, slow, normal);
      if (slow > normal + 6 * core_period + 2 * 21.7014)
        fail($sformatf("route: table write under lookups took %0.1f ns, idle %0.1f ns", slow, normal));
      expect_reg(REG_ROUTE + 13'(4 * 64), {step % 2 ? 3'd4 : 3'd6, 5'(step)}, "route: read under lookups of the same index");
      #1500;
    end
    stop_traffic();

    // Links idle and s_axis sending one address every cycle
    local_addresses = list;
    local_enable = 1;
    #1500;
    for (int step = 0; step < 2; step++) begin
      started = $realtime;
      set_route(64, 4, step + 7);
      slow = $realtime - started;
      if (slow > normal + 6 * core_period + 2 * 21.7014)
        fail($sformatf("route: table write under a local stream took %0.1f ns, idle %0.1f ns", slow, normal));
      #1000;
    end
    drain(2000);
    #4000;
    model.finish("route under writes");
    check_counters("route under writes");
  endtask

  // registers: reset values, access rules, SLVERR, IRQ and counters
  task automatic test_registers();
    bit [31:0] data = 0;
    bit [31:0] read_data = 0;
    bit [1:0] response = 0;
    bit [12:0] unmapped [6] = '{13'h030, 13'h07C, 13'h110, 13'h260, 13'h0FFC, 13'h300};
    power_up();
    rx_rst_n = 4'h0;

    // Reset values
    expect_reg(REG_ID, 32'h5250_3301, "ID");
    expect_reg(REG_ID + 13'h1, 32'h5250_3301, "ID with address bit 0 set");
    expect_reg(REG_CTRL, 0, "CTRL reset");
    expect_reg(REG_LINK_RATE, 32'hF, "LINK_RATE reset");
    expect_reg(REG_TX_RESET, 0, "TX_RESET reset");
    expect_reg(REG_STATUS, 0, "STATUS reset");
    expect_reg(REG_FRAME_GROUPS, 32'h1E00, "FRAME_GROUPS reset");
    expect_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS reset");
    expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE reset");
    expect_reg(REG_WINDOW, 32'h8, "WINDOW reset");
    expect_reg(REG_FREE_POINTERS, 32'h200, "FREE_POINTERS reset");
    read_design_constants();
    for (int select = 0; select < 32; select += 7) expect_reg(REG_DELAY + 13'(4 * select), 0, "DELAY reset");
    for (int n = 0; n < 4; n++) begin
      expect_reg(REG_RTT + 13'(4 * n), 0, "RTT reset");
      expect_reg(REG_RX_MESSAGES + 13'(4 * n), 0, "RX_MESSAGES reset");
      expect_reg(REG_TX_MESSAGES + 13'(4 * n), 0, "TX_MESSAGES reset");
      expect_reg(REG_LOCK_LOSS + 13'(4 * n), 0, "LOCK_LOSS reset");
    end
    for (int address = REG_LOCAL_IN; address <= REG_LOCAL_QUEUE_FULL; address += 4) expect_reg(13'(address), 0, "counter reset");

    // Read-write fields
    write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h1, "CTRL all ones");
    write_reg(REG_CTRL, 0);
    write_reg(REG_LINK_RATE, 32'hFFFF_FFF5);
    expect_reg(REG_LINK_RATE, 32'h5, "LINK_RATE");
    write_reg(REG_LINK_RATE, 32'hF);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h1FF, "IRQ_ENABLE all ones");
    write_reg(REG_IRQ_ENABLE, 0);
    write_reg(REG_FRAME_GROUPS, 32'hFFFF_FFFF);
    expect_reg(REG_FRAME_GROUPS, 32'h1FFF, "FRAME_GROUPS all ones");
    write_reg(REG_FRAME_GROUPS, 0);
    expect_reg(REG_FRAME_GROUPS, 2, "FRAME_GROUPS write of 0");
    write_reg(REG_FRAME_GROUPS, 1);
    expect_reg(REG_FRAME_GROUPS, 2, "FRAME_GROUPS write of 1");
    write_reg(REG_FRAME_GROUPS, 3);
    expect_reg(REG_FRAME_GROUPS, 3, "FRAME_GROUPS write of 3");
    for (int select = 0; select < 32; select += 5) begin
      write_reg(REG_DELAY + 13'(4 * select), select * 3);
      expect_reg(REG_DELAY + 13'(4 * select), select * 3, "DELAY");
    end
    for (int index = 0; index < 1024; index += 97) begin
      data = $urandom;
      write_reg(REG_ROUTE + 13'(4 * index), data);
      expect_reg(REG_ROUTE + 13'(4 * index), {24'b0, data[7:0]}, "ROUTE");
    end

    // Read-only registers ignore writes
    write_reg(REG_ID, 0);
    expect_reg(REG_ID, 32'h5250_3301, "ID after a write");
    write_reg(REG_WINDOW, 0);
    expect_reg(REG_WINDOW, model.window, "WINDOW after a write");
    write_reg(REG_FREE_POINTERS, 32'h1);
    expect_reg(REG_FREE_POINTERS, STORE_POINTERS, "FREE_POINTERS after a write");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_STATUS, 0, "STATUS after a write");
    write_reg(REG_RTT, 32'hFFFF_FFFF);
    expect_reg(REG_RTT, 0, "RTT after a write");
    write_reg(REG_LOCAL_IN, 32'h1234);
    expect_reg(REG_LOCAL_IN, 0, "LOCAL_IN after a write");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      write_reg(unmapped[index], 32'hDEAD_BEEF, 2'b10);
      read_reg(unmapped[index], data, 2'b10);
      if (data != 0) fail($sformatf("unmapped 0x%03h reads %h", unmapped[index], data));
    end

    // A read and a write in one cycle: the write is taken first
    @(negedge aclk);
    s_axil_awaddr = REG_DELAY + 13'(4 * 3);
    s_axil_wdata = 77;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    s_axil_araddr = REG_DELAY + 13'(4 * 3);
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    begin
      bit write_done, read_done, got_b, got_r;
      for (int cycle = 0; cycle < 60 && !(got_b && got_r); cycle++) begin
        #0.001;
        if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) write_done = 1;
        if (s_axil_arready === 1'b1) begin
          read_done = 1;
          if (!write_done) fail("registers: read taken before a write presented in the same cycle");
        end
        if (s_axil_bvalid === 1'b1) got_b = 1;
        if (s_axil_rvalid === 1'b1 && !got_r) begin
          got_r = 1;
          if (s_axil_rdata != 77) fail($sformatf("registers: read beside a write returned %0d, not the written 77", s_axil_rdata));
        end
        @(negedge aclk);
        if (write_done) begin
          s_axil_awvalid = 0;
          s_axil_wvalid = 0;
        end
        if (read_done) s_axil_arvalid = 0;
      end
      if (!(got_b && got_r)) fail("registers: simultaneous read and write did not both complete");
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      @(negedge aclk);
      s_axil_bready = 0;
      s_axil_rready = 0;
    end

    // Group lock, loss after four misses, and the interrupt
    rx_rst_n = 4'hF;
    write_reg(REG_FRAME_GROUPS, 8);
    model.now_config.frame_groups = 8;
    for (int n = 0; n < 4; n++) sources[n].frame_groups = 8;
    // Group lock comes with the third idle byte after the reset, not the second
    while (sources[0].run_high < 2) @(negedge rx_clock[0]);
    #(15 * 13.0208);
    read_reg(REG_STATUS, data);
    if (data[4] != 0 && sources[0].run_high < 3) fail("registers: group lock on link 0 after two idle bytes");
    while (sources[0].run_low < 3) @(negedge rx_clock[0]);
    #(25 * 13.0208);
    read_reg(REG_STATUS, data);
    if (data[4] != 1) fail("registers: no group lock on link 0 after three idle bytes");
    wait_lock(4'hF, "registers");
    write_reg(REG_IRQ_ENABLE, 32'h00F);
    sources[2].missed_idles = 3;
    wait_groups(5);
    read_reg(REG_STATUS, data);
    if (data[6] != 1) fail("registers: link 2 lost group lock after three missed idle bytes");
    expect_reg(REG_LOCK_LOSS + 13'(4 * 2), 0, "registers: LOCK_LOSS after three misses");
    if (irq !== 1'b0) fail("registers: irq set without a lock loss");
    sources[1].missed_idles = 4;
    wait_groups(4.5);
    expect_reg(REG_LOCK_LOSS + 13'(4 * 1), 1, "registers: LOCK_LOSS after four misses");
    // Round-trip bits 7:4 count any marker pair, so they are masked here
    read_reg(REG_IRQ_STATUS, data);
    if ((data & 32'h10F) != 32'h2) fail($sformatf("registers: IRQ_STATUS %h after a lock loss on link 1", data));
    if (irq !== 1'b1) fail("registers: irq low after an enabled lock loss");
    write_reg(REG_IRQ_STATUS, 32'h0);
    read_reg(REG_IRQ_STATUS, data);
    if ((data & 32'h10F) != 32'h2) fail($sformatf("registers: IRQ_STATUS %h after writing 0", data));
    write_reg(REG_IRQ_STATUS, 32'h2);
    read_reg(REG_IRQ_STATUS, data);
    if ((data & 32'h10F) != 32'h0) fail($sformatf("registers: IRQ_STATUS %h after writing 1 to bit 1", data));
    #20;
    if (irq !== 1'b0) fail("registers: irq still high after the status was cleared");
    wait_lock(4'hF, "registers relock");

    // Counters against traffic, with an empty message on s_axis
    route_one_to_one('{0, 2, 0, 2});
    set_forward(1);
    line_rate_all(40);
    local_queue.push_back(make_empty());
    local_to_egress(30);
    #6000;
    drain(1000);
    #3000;
    model.finish("registers");
    check_counters("registers");

    // A blocked m_axis fills the local queue to between 28 and 32 pointers
    m_ready_percent = 0;
    data = local_in_count;
    repeat (60) local_queue.push_back(make_message(address_of(64)));
    #2000;
    $display("[%0.3f ns] registers: s_axis took %0d messages with m_axis blocked", $realtime, local_in_count - data);
    if (local_queue.size() == 0 || s_axis_tready !== 1'b0)
      fail("registers: s_axis_tready still high with m_axis blocked");
    read_reg(REG_FREE_POINTERS, data);
    if (data < STORE_POINTERS - 32 || data > STORE_POINTERS - 28)
      fail($sformatf("registers: FREE_POINTERS reads %0d with the local queue full, expected %0d to %0d", data,
                     STORE_POINTERS - 32, STORE_POINTERS - 28));
    m_ready_percent = 100;
    #3000;
    model.finish("registers local queue");
    check_counters("registers local queue");
    local_cases();
  endtask

  // sustain: every RX slot full for milliseconds, links 0 and 3 at R4, 1 and 2 at R2 unless +rates says otherwise,
  // unlocked TX references
  function automatic real sustain_length_ms();
    real length = 3.0;
    void'($value$plusargs("ms=%f", length));
    return length;
  endfunction

  function automatic logic [3:0] sustain_rates();
    logic [3:0] rates = 4'b1001;
    void'($value$plusargs("rates=%h", rates));
    return rates;
  endfunction

  bit sustain_local_on = 0;

  // Offer an s_axis message in every other core cycle
  task automatic sustain_local_stream();
    forever begin
      repeat (2) @(posedge core_clk);
      if (sustain_local_on && local_queue.size() == 0) local_queue.push_back(make_message(address_of($urandom_range(31))));
    end
  endtask

  // Forget messages that left long ago, to bound the model's memory
  function automatic void sustain_prune(realtime cutoff);
    int unsigned tags [$];
    foreach (model.entries[tag])
      if (model.entries[tag].delivered && model.entries[tag].out_time < cutoff) tags.push_back(tag);
    foreach (tags[index]) model.entries.delete(tags[index]);
  endfunction

  function automatic int unsigned sustain_sent();
    return sinks[0].sent_count + sinks[1].sent_count + sinks[2].sent_count + sinks[3].sent_count;
  endfunction

  task automatic sustain_traffic(input bit on);
    bit [12:0] list [$];
    bit [12:0] every [$];
    for (int index = 0; index < 32; index++) begin
      addresses_for(index, list);
      foreach (list[position]) every.push_back(list[position]);
    end
    for (int n = 0; n < 4; n++) set_traffic(n, on ? 100 : 0, every);
    sustain_local_on = on;
  endtask

  // Every link message that did not leave must be counted in WINDOW_FULL
  task automatic sustain_check_window(input string where);
    bit [31:0] data = 0;
    int unsigned low = 0;
    int unsigned high = 0;
    foreach (model.entries[tag]) begin
      rp3_expectation expectation = model.entries[tag];
      if (expectation.delivered || expectation.epoch != model.epoch || expectation.ports[3:0] == 0) continue;
      if (expectation.drops[DROP_WINDOW]) high++;
      if (expectation.drops == DROP_REASONS'(1) << DROP_WINDOW) low++;
    end
    read_reg(REG_WINDOW_FULL, data);
    $display("[%0.3f ns] %s: WINDOW_FULL %0d, %0d to %0d link messages did not leave", $realtime, where, data, low, high);
    if (data < low || data > high)
      fail($sformatf("%s: WINDOW_FULL is %0d, but %0d to %0d link messages did not leave", where, data, low, high));
  endtask

  task automatic test_sustain();
    real length_ms = sustain_length_ms();
    int steps = int'(length_ms * 10.0 + 0.5);
    realtime start = 0;
    realtime r4_half = (6508 + $urandom_range(1, 2)) / 1000.0;
    int r2_offset = $urandom_range(1, 3) * ($urandom_range(1) ? 1 : -1);

    // Free-running references, txref_r2 a few ps off twice txref_r4
    txref_half[1] = r4_half;
    txref_half[0] = 2.0 * r4_half + r2_offset / 1000.0;
    $display("[%0.3f ns] sustain: txref_r4 %0.3f ns, txref_r2 %0.3f ns, %0.2f ms, LINK_RATE %b", $realtime,
             2.0 * txref_half[1], 2.0 * txref_half[0], length_ms, sustain_rates());
    power_up();
    read_design_constants();

    // Entry i to link i mod 4 with delay select i / 4, and every other entry of the 4 by 8 grid discarded
    for (int index = 0; index < 32; index++)
      set_route(index, (index % 4 + index / 4) % 2 ? 5 : index % 4, index / 4);
    set_delay(0, 0);
    for (int select = 1; select < 7; select++) set_delay(select, $urandom_range(1, 107));
    set_delay(7, 108);
    set_link_rate(sustain_rates());
    set_forward(1);
    wait_lock(4'hF, "sustain");
    for (int n = 0; n < 4; n++) begin
      model.lossy[n] = 1;
      sinks[n].frame_check = 1;
    end
    fork
      sustain_local_stream();
    join_none

    // Full load with no register write, progress every 100 us
    sustain_traffic(1);
    start = $realtime;
    for (int step = 1; step <= steps && error_count == 0; step++) begin
      #100_000;
      sustain_prune($realtime - 50_000);
      $display("[%0.3f ns] sustain: %0.1f ms, %0d TX messages, latency less delay against THROUGH_DELAY %0.2f to %0.2f words",
               $realtime, ($realtime - start) / 1.0e6, sustain_sent(), model.margin_low, model.margin_high);
      $fflush();
    end
    sustain_traffic(0);
    drain(20_000);
    model.finish("sustain");
    sustain_check_window("sustain");
    check_counters("sustain");
    if (error_count > 0) return;

    // TX reset walks on link 1 while link 0, which shares its calendar, stays loaded
    sustain_traffic(1);
    #50_000;
    for (int walk = 0; walk < 6 && error_count == 0; walk++) begin
      wait_group_start(1);
      repeat (11 * walk) @(negedge aclk);
      tx_reset_links(4'b0010, $sformatf("sustain walk %0d", walk));
      #($urandom_range(8000, 15000));
    end
    #20_000;
    $display("[%0.3f ns] sustain: walks done, %0d TX messages, latency less delay against THROUGH_DELAY %0.2f to %0.2f words",
             $realtime, sustain_sent(), model.margin_low, model.margin_high);
    sustain_traffic(0);
    drain(20_000);
    model.finish("sustain walks");
    check_counters("sustain walks", 0);
  endtask

  // local: s_axis messages for a TX link pass a stalled m_axis, and s_axis_tready follows the local queue
  realtime local_stall_start = 0;
  real     local_latency_max = 0;

  // Every s_axis message for a TX link taken during the stall leaves within the limit
  task automatic local_check_links(input real limit_words, input string where);
    int late = 0;
    foreach (model.entries[tag]) begin
      rp3_expectation expectation = model.entries[tag];
      realtime entry = expectation.message.entry_time;
      real words = 0;
      if (expectation.message.source != LOCAL || expectation.ports[3:0] == 0 || entry < local_stall_start) continue;
      words = ((expectation.delivered ? expectation.out_time : $realtime) - entry) / 13.0208;
      if (expectation.delivered && words > local_latency_max) local_latency_max = words;
      if (words <= limit_words) continue;
      late++;
      if (late <= 4)
        fail($sformatf("%s: %s taken on s_axis at %0.1f ns %0s after %0.1f words, the limit is %0.1f, m_axis stalled", where,
                       expectation.message.describe(), entry, expectation.delivered ? "left tx0" : "still held", words,
                       limit_words));
    end
    $display("[%0.3f ns] %s: s_axis to tx0 latency up to %0.1f words with m_axis stalled", $realtime, where,
             local_latency_max);
  endtask

  // A transfer is waiting and the local queue is full, so s_axis_tready must stay low
  task automatic local_expect_throttled(input string where);
    int high = 0;
    int unsigned count = local_in_count;
    bit [31:0] data = 0;
    repeat (40) begin
      @(posedge core_clk);
      #0.01;
      if (s_axis_tready !== 1'b0) high++;
    end
    if (high > 0 || local_in_count != count)
      fail($sformatf("%s: s_axis_tready high in %0d of 40 cycles, %0d transfers taken, with the local queue full",
                     where, high, local_in_count - count));
    read_reg(REG_FREE_POINTERS, data);
    $display("[%0.3f ns] %s: s_axis_tready low, FREE_POINTERS %0d", $realtime, where, data);
  endtask

  task automatic local_stall();
    m_ready_percent = 0;
    #200;
    local_stall_start = $realtime;
  endtask

  task automatic test_local();
    power_up();
    local_cases();
  endtask

  // Local messages against a stalled m_axis, after a run or from power-up
  task automatic local_cases();
    rp3_message probe;
    bit [12:0] list [$];
    bit [31:0] data = 0;
    bit [31:0] free = 0;
    bit [31:0] earlier = 0;
    int unsigned taken = 0;
    rx_rst_n = 4'hF;
    read_design_constants();
    set_route(0, 4, 0);
    set_route(1, 0, 0);
    set_delay(0, 0);
    set_forward(1);
    wait_lock(4'h1, "local");

    // 34 messages for m_axis and then one for TX link 0, m_axis stalled
    local_stall();
    taken = local_in_count;
    repeat (34) local_queue.push_back(make_message(13'h0000));
    probe = make_message(13'h0008);
    local_queue.push_back(probe);
    #4000;
    $display("[%0.3f ns] local: s_axis took %0d of 35 messages with m_axis stalled", $realtime, local_in_count - taken);
    local_check_links(model.through_delay[1], "local 35 messages");
    if (local_valid) begin
      local_expect_throttled("local 35 messages");
      read_reg(REG_FREE_POINTERS, free);
      if (free < STORE_POINTERS - 32 || free > STORE_POINTERS - 28)
        fail($sformatf("local 35 messages: FREE_POINTERS reads %0d with s_axis_tready low, expected %0d to %0d", free,
                       STORE_POINTERS - 32, STORE_POINTERS - 28));
    end
    expect_reg(REG_LOCAL_QUEUE_FULL, 0, "local 35 messages: LOCAL_QUEUE_FULL");
    m_ready_percent = 100;
    #4000;
    model.finish("local 35 messages");
    check_counters("local 35 messages");

    // Link messages fill the local queue with s_axis idle
    local_stall();
    model.lossy[LOCAL] = 1;
    addresses_for(0, list);
    set_traffic(0, 100, list);
    for (int attempt = 0; attempt < 40; attempt++) begin
      read_reg(REG_LOCAL_QUEUE_FULL, data);
      read_reg(REG_FREE_POINTERS, free);
      if (data > 0 && free == STORE_POINTERS - 32) break;
      #200;
    end
    sources[0].load_percent = 0;
    $display("[%0.3f ns] local queue full: LOCAL_QUEUE_FULL %0d, FREE_POINTERS %0d", $realtime, data, free);
    if (data == 0 || free != STORE_POINTERS - 32)
      fail($sformatf("local queue full: LOCAL_QUEUE_FULL %0d and FREE_POINTERS %0d, the queue never held 32 pointers",
                     data, free));
    #300;
    repeat (2) local_queue.push_back(make_message(13'h0008));
    local_expect_throttled("local queue full");
    m_ready_percent = 100;
    #4000;
    model.finish("local queue full");
    check_counters("local queue full");
    model.lossy[LOCAL] = 0;

    // A steady stream into a stalled m_axis, one message in 16 for TX link 0
    local_stall();
    read_reg(REG_LOCAL_QUEUE_FULL, earlier);
    local_addresses.delete();
    repeat (15) local_addresses.push_back(address_of(0));
    local_addresses.push_back(address_of(1));
    local_load = 100;
    local_enable = 1;
    #6000;
    local_check_links(model.through_delay[1] + SLOT_WORDS * (model.window - 1), "local steady stream");
    local_expect_throttled("local steady stream");
    read_reg(REG_LOCAL_QUEUE_FULL, data);
    if (data != earlier) fail($sformatf("local steady stream: LOCAL_QUEUE_FULL moved from %0d to %0d", earlier, data));
    local_enable = 0;
    m_ready_percent = 100;
    #4000;
    model.finish("local steady stream");
    check_counters("local steady stream");
  endtask

  // frames: frame lock at both rates, RP1 bursts and TX frame markers
  task automatic send_burst_now(input bit [7:0] pattern, input int length, output realtime last_middle);
    realtime bit_time = 16 * core_period;
    for (int index = 7; index >= 8 - length; index--) begin
      rp1_fcb = pattern[index];
      last_middle = $realtime + bit_time / 2.0;
      #(bit_time);
    end
    rp1_fcb = 0;
  endtask

  task automatic send_burst(input bit [7:0] pattern, input int length, output realtime last_middle);
    #($urandom_range(999) / 100.0);
    send_burst_now(pattern, length, last_middle);
  endtask

  // Count rising edges of irq
  int unsigned irq_rises = 0;
  always @(posedge irq) if (bench_ready && rst_n) irq_rises++;

  // An accepted burst is followed by 8 bit times in which the line is ignored
  task automatic burst_ignore_window();
    realtime middle = 0;
    realtime bit_time = 16 * core_period;
    bit [31:0] data = 0;
    for (int n = 0; n < 4; n++) begin
      sinks[n].frame_check = 0;
      sinks[n].frame_armed = 0;
    end
    write_reg(REG_IRQ_STATUS, 32'h100);

    // A second burst straight after the first falls in the ignore time
    send_burst(8'b1011_0101, 8, middle);
    fork
      send_burst_now(8'b1011_0101, 8, middle);
      begin
        #(2 * bit_time);
        write_reg(REG_IRQ_STATUS, 32'h100);
      end
    join
    #(4 * bit_time);
    read_reg(REG_IRQ_STATUS, data);
    if (data[8]) fail("frames: a burst inside the 8 bit times after an accepted burst was accepted");

    // A burst that starts after the ignore time is accepted
    #(12 * bit_time);
    send_burst(8'b1011_0101, 8, middle);
    #(2 * bit_time);
    write_reg(REG_IRQ_STATUS, 32'h100);
    #(8.5 * bit_time - ($realtime - middle - bit_time / 2.0));
    send_burst_now(8'b1011_0101, 8, middle);
    #(2 * bit_time);
    read_reg(REG_IRQ_STATUS, data);
    if (!data[8]) fail("frames: a burst starting 8.5 bit times after an accepted burst was ignored");
    write_reg(REG_IRQ_STATUS, 32'h100);
    #(10 * bit_time);
  endtask

  // A burst event and a write of 1 to clear its IRQ_STATUS bit swept across each other
  task automatic irq_event_against_clear();
    realtime bit_time = 16 * core_period;
    realtime middle = 0;
    realtime started = 0;
    realtime rise_delay = 0;
    realtime fall_delay = 0;
    realtime clear_at = 0;
    realtime burst_at = 0;
    int unsigned rises = 0;
    bit [31:0] data = 0;
    write_reg(REG_IRQ_ENABLE, 32'h100);
    write_reg(REG_IRQ_STATUS, 32'h1FF);

    // Measure the burst-to-irq and the clear-to-irq delays
    @(posedge core_clk);
    #3.0;
    started = $realtime;
    fork
      send_burst_now(8'b1011_0101, 8, middle);
    join_none
    wait (irq === 1'b1);
    rise_delay = $realtime - started;
    #(10 * bit_time);
    @(negedge aclk);
    #(aclk_period - 1.0);
    started = $realtime + 1.0;
    fork
      write_reg(REG_IRQ_STATUS, 32'h100);
      begin
        wait (irq === 1'b0);
        fall_delay = $realtime - started;
      end
    join
    $display("[%0.3f ns] frames: irq rises %0.1f ns after a burst starts and falls %0.1f ns after a clear starts",
             $realtime, rise_delay, fall_delay);

    // Step the burst by one core cycle against a fixed clear
    for (int offset = -3; offset <= 3; offset++) begin
      #(4 * bit_time);
      @(negedge aclk);
      clear_at = $realtime + 80 * aclk_period;
      burst_at = clear_at + fall_delay - rise_delay + offset * core_period;
      rises = irq_rises;
      #(burst_at - $realtime);
      fork
        send_burst_now(8'b1011_0101, 8, middle);
      join_none
      #(clear_at - 1.0 - $realtime);
      write_reg(REG_IRQ_STATUS, 32'h100);
      #(8 * bit_time);
      read_reg(REG_IRQ_STATUS, data);
      $display("[%0.3f ns] frames: burst event %0d core cycles after the clear: irq rose %0d times, IRQ_STATUS[8] %0d",
               $realtime, offset, irq_rises - rises, data[8]);
      if (irq_rises == rises) fail($sformatf("frames: a burst event %0d core cycles after a clear was lost", offset));
      if (data[8] !== irq) fail($sformatf("frames: IRQ_STATUS[8] %0d with irq %0d", data[8], irq));
      write_reg(REG_IRQ_STATUS, 32'h100);
    end
  endtask

  task automatic check_frame_lock(input bit [3:0] expected, input string where);
    bit [31:0] data = 0;
    read_reg(REG_STATUS, data);
    if (data[11:8] != expected) fail($sformatf("%s: frame lock %b, expected %b", where, data[11:8], expected));
  endtask

  // Send one marker too many or one too few and read the frame lock before the next
  task automatic frame_marker_case(input int link, input bit extra);
    bit [31:0] data = 0;
    int unsigned idles = 0;
    while (sources[link].group_in_frame != (extra ? 0 : sources[link].frame_groups - 1)) @(negedge rx_clock[link]);
    idles = sources[link].idle_count;
    if (extra) sources[link].extra_k28_7 = 1;
    else sources[link].skip_k28_7 = 1;
    while (sources[link].idle_count == idles) @(negedge rx_clock[link]);
    #(20 * 13.0208);
    read_reg(REG_STATUS, data);
    if (data[8 + link] && extra) fail($sformatf("frames: frame lock on link %0d kept after an unexpected K28.7", link));
    if (data[8 + link] && !extra) fail($sformatf("frames: frame lock on link %0d kept after a missing K28.7", link));
  endtask

  // Miss the idle byte after the first one of the hunt, which restarts the count
  task automatic miss_during_hunt(input int link, input int unsigned losses);
    int unsigned idles = 0;
    while (sources[link].lock_losses == losses) @(negedge rx_clock[link]);
    idles = sources[link].idle_count;
    while (sources[link].idle_count == idles) @(negedge rx_clock[link]);
    sources[link].missed_idles = 1;
  endtask

  // Four missed idle bytes on every link at once, then lock again
  task automatic lock_loss_every_link();
    bit [31:0] data = 0;
    int unsigned losses [4];
    bit [3:0] unlocked = 0;
    bit [3:0] relocked = 0;
    realtime started = $realtime;
    write_reg(REG_IRQ_STATUS, 32'h00F);
    for (int n = 0; n < 4; n++) begin
      losses[n] = sources[n].lock_losses;
      sources[n].missed_idles = 4;
    end
    fork
      miss_during_hunt(1, losses[1]);
      miss_during_hunt(3, losses[3]);
    join_none

    // Poll STATUS until each link has been seen out of lock and back in it
    while (relocked != 4'hF && $realtime < started + 40000.0) begin
      read_reg(REG_STATUS, data);
      for (int n = 0; n < 4; n++) begin
        if (sources[n].lock_losses == losses[n]) continue;
        if (!data[4 + n]) begin
          unlocked[n] = 1;
        end else if (unlocked[n]) begin
          relocked[n] = 1;
          if (sources[n].run_high < 3)
            fail($sformatf("frames: link %0d locked again after %0d idle bytes in a row", n, sources[n].run_high));
        end
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (sources[n].lock_losses != losses[n] + 1)
        fail($sformatf("frames: the link %0d model counted %0d lock losses, expected 1", n, sources[n].lock_losses - losses[n]));
      if (!unlocked[n]) fail($sformatf("frames: STATUS never showed link %0d out of group lock after four missed idle bytes", n));
      else if (!relocked[n]) fail($sformatf("frames: link %0d did not lock again after losing group lock", n));
      expect_reg(REG_LOCK_LOSS + 13'(4 * n), sources[n].lock_losses, $sformatf("frames: LOCK_LOSS[%0d] after four misses", n));
    end
    read_reg(REG_IRQ_STATUS, data);
    if (data[3:0] != 4'hF) fail($sformatf("frames: IRQ_STATUS %h after a lock loss on every link", data));
    write_reg(REG_IRQ_STATUS, 32'h00F);
    $display("[%0.3f ns] frames: every link lost group lock and locked again in %0.1f ns", $realtime, $realtime - started);
  endtask

  task automatic test_frames();
    bit [31:0] data = 0;
    realtime middle = 0;
    int unsigned markers [4] = '{default: 0};
    power_up();
    read_design_constants();
    route_one_to_one('{0, 0, 0, 0});
    set_link_rate(4'b0011);
    set_frame_groups(4);
    set_forward(1);
    write_reg(REG_IRQ_ENABLE, 32'h100);
    for (int n = 0; n < 4; n++) sinks[n].frame_check = 1;
    line_rate_all(20);
    wait_lock(4'hF, "frames");
    #(2 * 4 * 1302.08);
    check_frame_lock(4'hF, "frames");

    // A marker where none is expected, then one missing
    for (int n = 0; n < 4; n++) frame_marker_case(n, 1);
    #(2 * 4 * 1302.08);
    check_frame_lock(4'hF, "frames after the next K28.7");
    for (int n = 0; n < 4; n++) frame_marker_case(n, 0);
    #(2 * 4 * 1302.08);
    check_frame_lock(4'hF, "frames after a missing K28.7");
    lock_loss_every_link();
    #(2 * 4 * 1302.08);
    check_frame_lock(4'hF, "frames after the lock losses");

    // A wrong burst is ignored
    for (int n = 0; n < 4; n++) markers[n] = sinks[n].k28_7_count;
    send_burst(8'b1011_0100, 8, middle);
    #3000;
    read_reg(REG_STATUS, data);
    if (data[12]) fail("frames: BURST_SEEN after a wrong pattern");
    read_reg(REG_IRQ_STATUS, data);
    if (data[8]) fail("frames: IRQ_STATUS records a wrong pattern");
    send_burst(8'b1011_0101, 5, middle);
    #3000;
    read_reg(REG_STATUS, data);
    if (data[12]) fail("frames: BURST_SEEN after a partial pattern");

    // An accepted burst ends every TX group in progress with K28.7
    #($urandom_range(2000));
    send_burst(8'b1011_0101, 8, middle);
    for (int n = 0; n < 4; n++) begin
      sinks[n].burst_pending = 1;
      sinks[n].burst_time_min = middle;
      sinks[n].burst_time_max = middle + 8 * core_period + 8 * 2.0 * (model.now_config.link_rate[n] ? R4_HALF : R2_HALF);
    end
    #200;
    read_reg(REG_STATUS, data);
    if (!data[12]) fail("frames: BURST_SEEN not set by a burst");
    read_reg(REG_IRQ_STATUS, data);
    if (!data[8]) fail("frames: IRQ_STATUS does not record the burst");
    if (irq !== 1'b1) fail("frames: irq low after an enabled burst");
    #3500;
    for (int n = 0; n < 4; n++)
      if (sinks[n].burst_pending) fail($sformatf("frames: no K28.7 on TX link %0d after the burst", n));
    write_reg(REG_IRQ_STATUS, 32'h100);
    #(3 * 4 * 1302.08);
    burst_ignore_window();
    irq_event_against_clear();
    drain(1000);
    #3000;
    model.finish("frames");
    check_counters("frames");
  endtask

  // scan: test_mode and back to normal function
  task automatic test_scan();
    scan_clock_on = 1;
    power_up();
    read_design_constants();
    route_one_to_one('{0, 1, 2, 3});
    set_forward(1);
    wait_lock(4'hF, "scan");
    line_rate_all(30);
    #2000;
    stop_traffic();
    #3000;
    model.finish("scan before test_mode");

    // Shift through the chains with scan_clk
    pulse_check = 0;
    bench_ready = 0;
    @(negedge scan_clk);
    test_mode = 1;
    scan_en = 1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = $urandom;
    end
    scan_en = 0;
    repeat (2) @(negedge scan_clk);
    scan_en = 1;
    repeat (10) @(negedge scan_clk);
    scan_en = 0;

    // Leave test mode with rst_n low, as the interface specification asks, because the chains leave shifted data in
    // every register and the roots switch from scan_clk back to the functional clocks
    rst_n = 0;
    @(negedge scan_clk);
    test_mode = 0;
    scan_in = 0;
    #200;
    bench_ready = 1;
    block_reset(300.0);
    #200;
    pulse_check = 1;
    for (int n = 0; n < 4; n++) tx_edges[n] = 0;
    expect_reg(REG_ID, 32'h5250_3301, "scan: ID after test_mode");
    expect_reg(REG_CTRL, 0, "scan: CTRL after test_mode and reset");
    read_design_constants();
    route_one_to_one('{0, 1, 2, 3});
    set_forward(1);
    wait_lock(4'hF, "scan after test_mode");
    line_rate_all(40);
    local_to_egress(40);
    #3000;
    drain(1000);
    #3000;
    model.finish("scan after test_mode");
    check_counters("scan after test_mode", 0);
  endtask

  // random: random routes, delays, rates and loads
  task automatic test_random();
    bit [12:0] list [$];
    int indices [$];
    bit [3:0] rate = 4'($urandom);
    int unsigned low, high;
    bit [31:0] data = 0;
    power_up();
    read_design_constants();
    for (int index = 0; index < 12; index++) begin
      int chosen = $urandom_range(1023);
      indices.push_back(chosen);
      set_route(chosen, $urandom_range(7), $urandom_range(31));
    end
    for (int select = 0; select < 32; select++) set_delay(select, $urandom_range(model.delay_cap + 8));
    set_link_rate(rate);
    set_frame_groups(2 * $urandom_range(2, 6));
    set_forward(1);
    for (int port = 0; port < 5; port++) model.lossy[port] = 1;
    for (int n = 0; n < 4; n++) sinks[n].frame_check = 1;
    wait_lock(4'hF, "random");
    for (int n = 0; n < 4; n++) begin
      list.delete();
      foreach (indices[index]) list.push_back(address_of(indices[index]));
      set_traffic(n, $urandom_range(10, 60), list);
    end
    local_addresses.delete();
    foreach (indices[index]) local_addresses.push_back(address_of(indices[index]));
    local_load = $urandom_range(10, 90);
    local_enable = 1;
    m_ready_percent = $urandom_range(30, 100);
    $display("[%0.3f ns] random: rates %b, local load %0d%%, m_axis ready %0d%%", $realtime, rate, local_load, m_ready_percent);
    #12000;
    set_route(indices[0], $urandom_range(4), $urandom_range(31));
    #6000;
    drain(2000);
    m_ready_percent = 100;
    #16000;
    model.finish("random");
    check_counters("random");
  endtask

  // Watchdog
  initial begin
    #1;
    case (test_name)
      "workload": watchdog_ns = 80_000;
      "loopback": watchdog_ns = 300_000;
      "resets": watchdog_ns = 200_000;
      "sustain": watchdog_ns = 400_000 + 1.0e6 * sustain_length_ms();
      "tx_resets": watchdog_ns = 250_000;
      "frames": watchdog_ns = 250_000;
      "registers": watchdog_ns = 200_000;
      default: watchdog_ns = 120_000;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Build the models and announce the run
  task automatic start_run();
    model = new;
    for (int n = 0; n < 4; n++) begin
      sources[n] = new(n, model);
      sinks[n] = new(n, model);
    end
    $display("[%0.3f ns] run %s, seed %0d, core_clk period %0.4f ns", $realtime, test_name, seed, core_period);
  endtask

  // Report the run and stop
  task automatic end_run();
    $display("[%0.3f ns] run %s done: %0d TX messages on the links, %0d on m_axis, %0d latencies checked, %0d errors",
             $realtime, test_name, model.delivered_count[0] + model.delivered_count[1] + model.delivered_count[2] +
             model.delivered_count[3], model.delivered_count[4], model.timing_checked, error_count);
    if (model.timing_checked > 0)
      $display("link latency less 4.75 words a slot of delay, against THROUGH_DELAY: %0.2f to %0.2f words",
               model.margin_low, model.margin_high);
    if (model.delivered_count[0] + model.delivered_count[1] + model.delivered_count[2] + model.delivered_count[3] +
        model.delivered_count[4] == 0)
      fail("no message left the block");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Run the chosen test. Each test has a process of its own, because Verilator compiles one process with every task
  // that it calls into one C++ function, and one function for all the tests took most of an hour to compile.
  initial begin
    #0.002;
    if (test_name == "workload") begin
      start_run();
      test_workload();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "rate_switch") begin
      start_run();
      test_rate_switch();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "loopback") begin
      start_run();
      test_loopback();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "resets") begin
      start_run();
      test_resets();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "tx_resets") begin
      start_run();
      test_tx_resets();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "slots") begin
      start_run();
      test_slots();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "route") begin
      start_run();
      test_route();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "registers") begin
      start_run();
      test_registers();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "local") begin
      start_run();
      test_local();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "sustain") begin
      start_run();
      test_sustain();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "frames") begin
      start_run();
      test_frames();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "scan") begin
      start_run();
      test_scan();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (test_name == "random") begin
      start_run();
      test_random();
      end_run();
    end
  end

  initial begin
    #0.002;
    if (!(test_name inside {"workload", "rate_switch", "loopback", "resets", "tx_resets", "slots", "route", "registers", "local", "sustain", "frames", "scan", "random"})) begin
      start_run();
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
  end

endmodule
