// RP3 testbench package

package rp3_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCAL = 4;
  localparam bit [4:0] EMPTY_TYPE = 5'b01111;
  localparam bit [7:0] K28_5 = 8'hBC;
  localparam bit [7:0] K28_7 = 8'hFC;
  localparam int GROUP_BYTES = 400;
  localparam int GROUP_WORDS = 100;
  localparam int MESSAGE_BYTES = 19;
  localparam real SLOT_WORDS = 4.75;
  // Delay-zero latency lies within this many words below THROUGH_DELAY
  localparam real LATENCY_RANGE_WORDS = 13.0;
  localparam int STORE_POINTERS = 512;

  // register map
  localparam bit [12:0] REG_ID               = 13'h000;
  localparam bit [12:0] REG_CTRL             = 13'h004;
  localparam bit [12:0] REG_LINK_RATE        = 13'h008;
  localparam bit [12:0] REG_TX_RESET         = 13'h00C;
  localparam bit [12:0] REG_STATUS           = 13'h010;
  localparam bit [12:0] REG_FRAME_GROUPS     = 13'h014;
  localparam bit [12:0] REG_IRQ_STATUS       = 13'h018;
  localparam bit [12:0] REG_IRQ_ENABLE       = 13'h01C;
  localparam bit [12:0] REG_WINDOW           = 13'h020;
  localparam bit [12:0] REG_THROUGH_DELAY_R4 = 13'h024;
  localparam bit [12:0] REG_THROUGH_DELAY_R2 = 13'h028;
  localparam bit [12:0] REG_FREE_POINTERS    = 13'h02C;
  localparam bit [12:0] REG_DELAY            = 13'h080;
  localparam bit [12:0] REG_RTT              = 13'h100;
  localparam bit [12:0] REG_RX_MESSAGES      = 13'h200;
  localparam bit [12:0] REG_RX_DROP          = 13'h210;
  localparam bit [12:0] REG_TX_MESSAGES      = 13'h220;
  localparam bit [12:0] REG_LOCK_LOSS        = 13'h230;
  localparam bit [12:0] REG_LOCAL_IN         = 13'h240;
  localparam bit [12:0] REG_LOCAL_OUT        = 13'h244;
  localparam bit [12:0] REG_ROUTE_DISCARD    = 13'h248;
  localparam bit [12:0] REG_WINDOW_FULL      = 13'h24C;
  localparam bit [12:0] REG_TX_RESET_DISCARD = 13'h250;
  localparam bit [12:0] REG_LOCAL_QUEUE_FULL = 13'h254;
  localparam bit [12:0] REG_ROUTE            = 13'h1000;

  // drop reasons
  localparam int DROP_ROUTE = 0;
  localparam int DROP_TX_RESET = 1;
  localparam int DROP_WINDOW = 2;
  localparam int DROP_QUEUE = 3;
  localparam int DROP_OTHER = 4;
  localparam int DROP_REASONS = 5;

  int unsigned error_count = 0;
  int unsigned note_count = 0;
  int unsigned next_tag = 1;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (error_count == 40) $display("[%0.3f ns] further errors are counted only", $realtime);
  endfunction

  function automatic void note(string text);
    note_count++;
    if (note_count <= 20) $display("[%0.3f ns] note: %s", $realtime, text);
  endfunction

  class rp3_message;
    bit [12:0]   address = 0;
    bit [4:0]    kind = 0;
    bit [5:0]    timestamp = 0;
    bit [127:0]  payload = 0;        // payload byte k in bits 127-8k:120-8k
    int unsigned tag = 0;
    int          source = -1;
    int          order_number = 0;
    int          cut = 0;            // 0 not cut, 1 cut, 2 either
    realtime     first_time = 0;     // first byte at the input port
    realtime     entry_time = 0;     // last byte at the input port, or the s_axis transfer

    function bit [151:0] bits();
      return {address, kind, timestamp, payload};
    endfunction

    function void from_bits(bit [151:0] value);
      {address, kind, timestamp, payload} = value;
      tag = payload[127:96];
    endfunction

    function bit [7:0] wire_byte(int index);
      bit [151:0] value = bits();
      return value[151 - 8*index -: 8];
    endfunction

    function bit is_empty();
      return kind == EMPTY_TYPE;
    endfunction

    function bit [127:0] tdata();
      bit [127:0] value = 0;
      for (int k = 0; k < 16; k++) value[8*k +: 8] = payload[127 - 8*k -: 8];
      return value;
    endfunction

    function void from_axis(bit [127:0] data, bit [23:0] header);
      {address, kind, timestamp} = header;
      for (int k = 0; k < 16; k++) payload[127 - 8*k -: 8] = data[8*k +: 8];
      tag = payload[127:96];
    endfunction

    function string describe();
      return $sformatf("tag %0d (source %0d, address 0x%04h, route index %0d)", tag, source, address, address[12:3]);
    endfunction
  endclass

  // Make a non-empty message with a unique tag in payload bytes 0 to 3
  function automatic rp3_message make_message(bit [12:0] address);
    rp3_message message = new;
    message.address = address;
    do message.kind = 5'($urandom); while (message.kind == EMPTY_TYPE || message.kind == 0);
    message.timestamp = 6'($urandom);
    message.tag = next_tag++;
    message.payload = {message.tag, $urandom, $urandom, $urandom};
    return message;
  endfunction

  function automatic rp3_message make_empty();
    rp3_message message = new;
    message.kind = EMPTY_TYPE;
    return message;
  endfunction

  class rp3_config;
    bit [7:0] route [1024] = '{default: 0};
    bit       route_known [1024] = '{default: 0};
    bit [6:0] delay [32] = '{default: 0};
    bit       forward_enable = 0;
    bit [3:0] tx_reset = 0;
    bit [3:0] link_rate = 4'hF;
    int       frame_groups = 7680;

    function rp3_config copy();
      rp3_config other = new;
      other.route = route;
      other.route_known = route_known;
      other.delay = delay;
      other.forward_enable = forward_enable;
      other.tx_reset = tx_reset;
      other.link_rate = link_rate;
      other.frame_groups = frame_groups;
      return other;
    endfunction

    function void block_reset();
      delay = '{default: 0};
      forward_enable = 0;
      tx_reset = 0;
      link_rate = 4'hF;
      frame_groups = 7680;
    endfunction
  endclass

  class rp3_expectation;
    rp3_message message;
    bit [4:0]   ports = 0;           // output ports where it may leave
    bit [DROP_REASONS-1:0] drops = 0; // reasons for which it may be dropped
    bit         ordered = 1;
    int         delay_min = 1000;
    int         delay_max = -1;
    int         epoch = 0;
    bit         delivered = 0;
    int         out_port = 0;
    realtime    out_time = 0;
    real        latency_words = 0;
    longint     out_slot = 0;
  endclass

  // Reference model: predicts each message's port, order and discard
  class rp3_model;
    rp3_config      now_config = new;
    rp3_config      old_config;
    realtime        settle_until = 0;
    realtime        settle_margin = 400.0;
    realtime        disturbed_until [5] = '{default: 0};
    realtime        foreign_until = 0;
    bit             lossy [5] = '{default: 0};
    rp3_expectation entries [int unsigned];
    int             last_sequence [string];
    int             source_sequence [5] = '{default: 0};
    int             epoch = 0;
    int unsigned    through_delay [2] = '{default: 0};   // indexed by the rate bit
    bit             through_known = 0;
    int             window = 0;                          // read from WINDOW
    int             delay_cap = 0;                       // 116 - window
    realtime        word_ns [2] = '{default: 0};
    int unsigned    delivered_count [5] = '{default: 0};
    int unsigned    timing_checked = 0;
    real            margin_low = 1.0e6;     // latency less 4.75 d less THROUGH_DELAY, over the run
    real            margin_high = -1.0e6;
    bit             check_timing = 1;

    function new();
      word_ns[0] = 26.0417;
      word_ns[1] = 13.0208;
    endfunction

    // Add the outcome that one configuration gives
    function void predict(rp3_config config_used, rp3_expectation expectation);
      int index = expectation.message.address[12:3];
      bit [2:0] destination = 0;
      int delay = 0;
      if (!config_used.forward_enable) begin
        expectation.drops |= DROP_REASONS'(1) << (DROP_ROUTE);
        return;
      end
      if (!config_used.route_known[index]) begin
        expectation.ports = 5'h1F;
        expectation.drops = '1;
        expectation.ordered = 0;
        expectation.delay_min = 0;
        expectation.delay_max = delay_cap;
        return;
      end
      destination = config_used.route[index][7:5];
      if (destination >= 5) begin
        expectation.drops |= DROP_REASONS'(1) << (DROP_ROUTE);
      end else if (destination == 4) begin
        expectation.ports |= 5'(1) << (LOCAL);
      end else if (config_used.tx_reset[destination]) begin
        expectation.drops |= DROP_REASONS'(1) << (DROP_TX_RESET);
      end else begin
        delay = config_used.delay[config_used.route[index][4:0]];
        expectation.ports |= 5'(1) << (destination);
        if (delay < expectation.delay_min) expectation.delay_min = delay;
        if (delay > expectation.delay_max) expectation.delay_max = delay;
      end
    endfunction

    // Take a message that enters the block
    function void route_in(rp3_message message, int source);
      rp3_expectation expectation = new;
      message.source = source;
      message.order_number = source_sequence[source]++;
      expectation.message = message;
      expectation.epoch = epoch;
      predict(now_config, expectation);
      if ($realtime < settle_until && old_config != null) begin
        rp3_expectation other = new;
        other.message = message;
        predict(old_config, other);
        merge(expectation, other);
      end
      if (message.cut == 2) expectation.drops |= DROP_REASONS'(1) << (DROP_OTHER);
      for (int port = 0; port < 5; port++)
        if (expectation.ports[port] && (lossy[port] || $realtime < disturbed_until[port]))
          expectation.drops |= DROP_REASONS'(1) << (port == LOCAL ? DROP_QUEUE : DROP_WINDOW);
      if (expectation.delay_min != expectation.delay_max && expectation.delay_max >= 0) expectation.ordered = 0;
      if (entries.exists(message.tag)) fail($sformatf("bench: tag %0d used twice", message.tag));
      entries[message.tag] = expectation;
    endfunction

    function void merge(rp3_expectation into, rp3_expectation other);
      bit differs = (into.ports != other.ports) || (into.drops != other.drops) ||
                    (into.delay_min != other.delay_min);
      into.ports |= other.ports;
      into.drops |= other.drops;
      if (other.delay_min < into.delay_min) into.delay_min = other.delay_min;
      if (other.delay_max > into.delay_max) into.delay_max = other.delay_max;
      if (differs) into.ordered = 0;
    endfunction

    // Start a configuration change
    function void change_begin();
      old_config = now_config.copy();
    endfunction

    // End a change: recent and coming messages may see either setting
    function void change_end();
      settle_until = $realtime + settle_margin;
      foreach (entries[tag]) begin
        rp3_expectation expectation = entries[tag];
        if (!expectation.delivered && expectation.epoch == epoch &&
            expectation.message.entry_time > $realtime - settle_margin) begin
          rp3_expectation other = new;
          other.message = expectation.message;
          predict(now_config, other);
          merge(expectation, other);
        end
      end
    endfunction

    // Let every message held for a port be lost from now end_time a time
    function void disturb_port(int port, realtime end_time, int reason);
      if (end_time > disturbed_until[port]) disturbed_until[port] = end_time;
      foreach (entries[tag])
        if (!entries[tag].delivered && entries[tag].ports[port]) entries[tag].drops |= DROP_REASONS'(1) << (reason);
    endfunction

    // Let recent messages of one source be lost
    function void disturb_source(int source, realtime since);
      foreach (entries[tag])
        if (!entries[tag].delivered && entries[tag].message.source == source &&
            entries[tag].message.entry_time >= since)
          entries[tag].drops |= DROP_REASONS'(1) << (DROP_OTHER);
    endfunction

    function void block_reset();
      foreach (entries[tag])
        if (!entries[tag].delivered) entries[tag].drops |= DROP_REASONS'(1) << (DROP_OTHER);
      epoch++;
      now_config.block_reset();
      old_config = null;
      settle_until = 0;
      delivered_count = '{default: 0};
      last_sequence.delete();
    endfunction

    function string order_key(int port, rp3_expectation expectation);
      if (port == LOCAL) return $sformatf("%0d/%0d", port, expectation.message.source);
      return $sformatf("%0d/%0d/%0d", port, expectation.message.source, expectation.delay_min);
    endfunction

    // Take a message seen at an output port
    function void route_out(int port, rp3_message message, realtime out_time, longint out_slot = 0, bit lenient = 0);
      rp3_expectation expectation;
      string key;
      bit tolerant = lenient || $realtime < foreign_until;
      if (!entries.exists(message.tag)) begin
        if (tolerant)
          note($sformatf("port %0d: unknown message tag %0d ignored while the link is disturbed", port, message.tag));
        else fail($sformatf("port %0d: message tag %0d (address 0x%04h) was never sent", port, message.tag, message.address));
        return;
      end
      expectation = entries[message.tag];
      if (expectation.message.bits() != message.bits()) begin
        if (tolerant) note($sformatf("port %0d: garbled message ignored while the link is disturbed", port));
        else fail($sformatf("port %0d: %s arrived changed: expected %h, got %h", port,
                            expectation.message.describe(), expectation.message.bits(), message.bits()));
        return;
      end
      if (expectation.delivered) begin
        fail($sformatf("port %0d: %s delivered twice (first on port %0d)", port, expectation.message.describe(), expectation.out_port));
        return;
      end
      expectation.delivered = 1;
      expectation.out_port = port;
      expectation.out_time = out_time;
      expectation.out_slot = out_slot;
      delivered_count[port]++;
      if (expectation.epoch != epoch) begin
        fail($sformatf("port %0d: %s left after a block reset that should have cleared it", port, expectation.message.describe()));
        return;
      end
      if (!expectation.ports[port]) begin
        fail($sformatf("port %0d: %s should have gone to ports 'b%05b (or be dropped for reasons 'b%05b)", port,
                       expectation.message.describe(), expectation.ports, expectation.drops));
        return;
      end
      if (expectation.ordered) begin
        key = order_key(port, expectation);
        if (last_sequence.exists(key) && last_sequence[key] >= expectation.message.order_number)
          fail($sformatf("port %0d: %s left out of order (order_number %0d after %0d, order class %s)", port,
                         expectation.message.describe(), expectation.message.order_number, last_sequence[key], key));
        last_sequence[key] = expectation.message.order_number;
      end
      if (port < LOCAL) check_latency(port, expectation);
    endfunction

    // Latency bounds from the first byte at rxN_data to the first byte at txM_data
    function void check_latency(int port, rp3_expectation expectation);
      int source = expectation.message.source;
      bit rate = 0;
      real lower, upper;
      if (source >= LOCAL || !through_known || !check_timing) return;
      if (now_config.link_rate[source] != now_config.link_rate[port]) return;
      if (!expectation.ordered || expectation.drops[DROP_OTHER]) return;
      rate = now_config.link_rate[port];
      expectation.latency_words = (expectation.out_time - expectation.message.first_time) / word_ns[rate];
      lower = real'(through_delay[rate]) - LATENCY_RANGE_WORDS + SLOT_WORDS * expectation.delay_min - 1.0;
      upper = real'(through_delay[rate]) + SLOT_WORDS * (expectation.delay_max + window - 1) + 1.0;
      timing_checked++;
      if (expectation.delay_min == expectation.delay_max) begin
        real margin = expectation.latency_words - SLOT_WORDS * expectation.delay_min - real'(through_delay[rate]);
        if (margin < margin_low) margin_low = margin;
        if (margin > margin_high) margin_high = margin;
      end
      if (expectation.latency_words < lower || expectation.latency_words > upper)
        fail($sformatf("port %0d: %s latency %0.2f words at delay %0d, allowed %0.2f to %0.2f (first byte in at %0.1f ns)", port,
                       expectation.message.describe(), expectation.latency_words, expectation.delay_min, lower, upper,
                       expectation.message.first_time));
    endfunction

    // Count the messages of this epoch that may be dropped for a reason
    function void drop_range(int reason, output int unsigned low, output int unsigned high);
      low = 0;
      high = 0;
      foreach (entries[tag]) begin
        rp3_expectation expectation = entries[tag];
        if (expectation.epoch != epoch || expectation.delivered || !expectation.drops[reason]) continue;
        high++;
        if (expectation.ports == 0 && $countones(expectation.drops) == 1) low++;
      end
    endfunction

    // Every message that must leave has left
    function void finish(string where);
      int missing = 0;
      foreach (entries[tag]) begin
        rp3_expectation expectation = entries[tag];
        if (expectation.delivered || expectation.drops != 0 || expectation.ports == 0) continue;
        missing++;
        if (missing <= 8)
          fail($sformatf("%s: %s expected on ports 'b%05b never left", where, expectation.message.describe(), expectation.ports));
      end
      if (missing > 8) fail($sformatf("%s: %0d messages in all never left", where, missing));
    endfunction

  endclass

  // RP3 transmitter feeding one RX port, with a model of the block's RX framer
  class rp3_link_source;
    int          link = 0;
    rp3_model    model;
    rp3_message  queue [$];
    bit [12:0]   addresses [$];
    int          load_percent = 0;
    int          position = 0;
    int          group_in_frame = 0;
    int          frame_groups = 7680;
    int          missed_idles = 0;
    bit          extra_k28_7 = 0;
    bit          skip_k28_7 = 0;
    rp3_message  current;
    rp3_message  empty;
    rp3_message  started [$];
    rp3_message  finished [$];
    // framer model
    bit          in_reset = 1;
    int          words_since_release = 0;
    int          run_low = 0;
    int          run_high = 0;
    int          misses = 0;
    int unsigned cut_low = 0;
    int unsigned cut_high = 0;
    int unsigned lock_losses = 0;
    int unsigned idle_count = 0;
    int unsigned k28_7_count = 0;
    int unsigned sent_count = 0;
    int          current_cut = 0;
    longint      word_number = 0;
    longint      recent_cuts [$];

    function new(int link_index, rp3_model model_handle);
      link = link_index;
      model = model_handle;
      empty = make_empty();
      position = $urandom_range(GROUP_BYTES - 1);
      current = empty;
    endfunction

    function bit locked_low();
      return run_low >= 3;
    endfunction

    function bit locked_high();
      return run_high >= 3;
    endfunction

    function void framer_reset(bit asserted);
      // A message cut just before the reset may still be in the crossing and go uncounted
      if (asserted)
        foreach (recent_cuts[index])
          if (word_number - recent_cuts[index] < 16 && cut_low > 0) cut_low--;
      recent_cuts.delete();
      in_reset = asserted;
      run_low = 0;
      run_high = 0;
      misses = 0;
      words_since_release = 0;
      current_cut = 0;
    endfunction

    function void clear_counts();
      cut_low = 0;
      cut_high = 0;
      lock_losses = 0;
    endfunction

    // Update the framer model at an idle byte position
    function void framer_idle(bit proper);
      bit unsure = words_since_release < 8;
      if (in_reset) return;
      if (locked_low()) begin
        if (proper) misses = 0;
        else if (++misses == 4) begin
          run_low = 0;
          run_high = 0;
          misses = 0;
          lock_losses++;
        end
      end else if (proper) begin
        if (!unsure) run_low++;
        run_high++;
      end else begin
        run_low = 0;
        run_high = 0;
      end
    endfunction

    function void next_byte(output bit [7:0] value, output bit k);
      int index = 0;
      if (position == GROUP_BYTES - 1) begin
        bit last = group_in_frame >= frame_groups - 1;
        if (extra_k28_7) begin
          last = 1;
          extra_k28_7 = 0;
        end else if (skip_k28_7 && last) begin
          last = 0;
          skip_k28_7 = 0;
        end
        value = last ? K28_7 : K28_5;
        k = 1;
        if (missed_idles > 0) begin
          value = 8'h00;
          k = 0;
          missed_idles--;
        end else begin
          idle_count++;
          if (last) k28_7_count++;
        end
        framer_idle(k);
        group_in_frame = (group_in_frame >= frame_groups - 1) ? 0 : group_in_frame + 1;
        position = 0;
        return;
      end
      index = position % MESSAGE_BYTES;
      if (index == 0) begin
        if (queue.size() > 0) current = queue.pop_front();
        else if (addresses.size() > 0 && $urandom_range(99) < load_percent)
          current = make_message(addresses[$urandom_range(addresses.size() - 1)]);
        else current = empty;
        current_cut = in_reset ? 0 : locked_low() ? 1 : locked_high() ? 2 : 0;
        if (!current.is_empty()) begin
          current.cut = current_cut;
          started.push_back(current);
        end
      end
      value = current.wire_byte(index);
      k = 0;
      if (index == MESSAGE_BYTES - 1 && !current.is_empty()) begin
        if (in_reset) current.cut = 0;
        sent_count++;
        if (current.cut == 1) begin
          cut_low++;
          recent_cuts.push_back(word_number);
          if (recent_cuts.size() > 8) void'(recent_cuts.pop_front());
        end
        if (current.cut != 0) begin
          cut_high++;
          finished.push_back(current);
        end
      end
      position++;
    endfunction

    function void next_word(output bit [31:0] data, output bit [3:0] k);
      for (int lane = 0; lane < 4; lane++) next_byte(data[8*lane +: 8], k[lane]);
      if (!in_reset) words_since_release++;
      word_number++;
    endfunction
  endclass

  // Receiver of one TX port: frames the words and checks the idle bytes and frame markers
  class rp3_link_sink;
    int          link = 0;
    rp3_model    model;
    // 0 off, 1 after a reset (first non-zero word starts group 0), 2 hunt for an idle byte,
    // 3 in step, 4 reset coming (a cut group is dropped), 5 in reset (words must be 0)
    int          state = 0;
    int          word_in_group = 0;
    bit [151:0]  message_bits = 0;
    realtime     message_time = 0;
    rp3_message  group_messages [$];
    realtime     group_times [$];
    longint      group_slots [$];
    longint      slot_count = 0;
    realtime     start_times [$];      // launch of the first word of recent groups
    longint      start_slots [$];      // slots sent before each of them
    bit          lenient = 0;
    bit          frame_check = 0;
    bit          frame_armed = 0;
    int          groups_since_k28_7 = 0;
    bit          burst_pending = 0;
    realtime     burst_time_min = 0;
    realtime     burst_time_max = 0;
    realtime     last_k28_7_time = 0;
    int unsigned k28_7_count = 0;
    int unsigned sent_count = 0;
    int unsigned window_count = 0;
    realtime     window_start = 0;
    realtime     window_end = 0;

    function new(int link_index, rp3_model model_handle);
      link = link_index;
      model = model_handle;
    endfunction

    function int frame_length();
      int groups = model.now_config.frame_groups;
      if (groups < 2) groups = 2;
      return model.now_config.link_rate[link] ? groups : groups / 2;
    endfunction

    function void restart(int new_state);
      state = new_state;
      word_in_group = 0;
      group_messages.delete();
      group_times.delete();
      group_slots.delete();
    endfunction

    function void push_word(bit [31:0] data, bit [3:0] k, realtime launch_time);
      case (state)
        0: return;
        5: begin
          if (data != 0 || k != 0) fail($sformatf("tx%0d: word %h/%h while in reset, expected 0", link, data, k));
          return;
        end
        1: begin
          if (data == 0 && k == 0) return;
          restart(3);
          groups_since_k28_7 = 0;
          frame_armed = frame_check;
        end
        2: begin
          if (k == 4'b1000 && (data[31:24] == K28_5 || data[31:24] == K28_7)) restart(3);
          return;
        end
        default: ;
      endcase
      if (word_in_group == 0) begin
        start_times.push_back(launch_time);
        start_slots.push_back(slot_count);
        if (start_times.size() > 64) begin
          void'(start_times.pop_front());
          void'(start_slots.pop_front());
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        int position = 4*word_in_group + lane;
        int index = position % MESSAGE_BYTES;
        if (position == GROUP_BYTES - 1) break;
        if (k[lane]) begin
          if (state == 3 && !lenient)
            fail($sformatf("tx%0d: K character %h in message byte %0d of the group", link, data[8*lane +: 8], position));
        end
        if (index == 0) message_time = launch_time;
        message_bits[151 - 8*index -: 8] = data[8*lane +: 8];
        if (index == MESSAGE_BYTES - 1) take_message();
      end
      if (word_in_group == GROUP_WORDS - 1) begin
        take_idle(data, k, launch_time);
        word_in_group = 0;
      end else begin
        word_in_group++;
      end
    endfunction

    function void take_message();
      rp3_message message = new;
      message.from_bits(message_bits);
      slot_count++;
      if (message.is_empty()) begin
        if (message.address != 0 || message.timestamp != 0 || message.payload != 0)
          if (state == 3 && !lenient) fail($sformatf("tx%0d: empty message with fields %h", link, message_bits));
        return;
      end
      group_messages.push_back(message);
      group_times.push_back(message_time);
      group_slots.push_back(slot_count);
    endfunction

    function void take_idle(bit [31:0] data, bit [3:0] k, realtime launch_time);
      bit proper = (k == 4'b1000) && (data[31:24] == K28_5 || data[31:24] == K28_7);
      bit marker = proper && data[31:24] == K28_7;
      if (!proper) begin
        if (state == 4) begin
          restart(5);
          return;
        end
        if (!lenient) fail($sformatf("tx%0d: no idle byte at the end of the group (word %h, k %b)", link, data, k));
        restart(2);
        return;
      end
      foreach (group_messages[index]) begin
        sent_count++;
        if (group_times[index] >= window_start && group_times[index] < window_end) window_count++;
        model.route_out(link, group_messages[index], group_times[index], group_slots[index], lenient);
      end
      group_messages.delete();
      group_times.delete();
      group_slots.delete();
      groups_since_k28_7++;
      if (burst_pending && launch_time >= burst_time_min) begin
        if (marker) begin
          burst_pending = 0;
          groups_since_k28_7 = 0;
          frame_armed = frame_check;
          k28_7_count++;
          last_k28_7_time = launch_time;
          return;
        end
        if (launch_time > burst_time_max) begin
          fail($sformatf("tx%0d: the group in progress at the accepted burst did not end with K28.7", link));
          burst_pending = 0;
        end
      end
      if (marker) begin
        k28_7_count++;
        last_k28_7_time = launch_time;
        if (frame_armed && groups_since_k28_7 != frame_length() && !lenient)
          fail($sformatf("tx%0d: K28.7 after %0d groups, expected every %0d", link, groups_since_k28_7, frame_length()));
        groups_since_k28_7 = 0;
        frame_armed = frame_check;
      end else if (frame_armed && groups_since_k28_7 >= frame_length() && !lenient) begin
        fail($sformatf("tx%0d: no K28.7 after %0d groups, expected every %0d", link, groups_since_k28_7, frame_length()));
        frame_armed = 0;
      end
    endfunction
  endclass

endpackage
