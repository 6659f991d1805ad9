// Local egress queue and AXI4-Stream master
module rp3_local_egress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         push,
  input  logic [8:0]   push_pointer,
  input  logic [2:0]   push_source,
  output logic         queue_full,
  output logic         queue_high_next,
  output logic         read_request,
  output logic [8:0]   read_pointer,
  input  logic         read_grant,
  input  logic         read_data_valid,
  input  logic [151:0] read_data,
  input  logic [2:0]   read_data_source,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         message_delivered
);

  import rp3_pkg::*;

  // Lower s_axis_tready at 28 pointers. At most four local messages are then still on their way to the queue (I0 to I2 and the ingress slice, whose skid entry fills only while I0 holds no local message), so s_axis traffic alone never overflows it.
  localparam int READY_LEVEL = LOCAL_QUEUE_DEPTH - 4;
  localparam int QUEUE_INDEX_BITS = $clog2(LOCAL_QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = QUEUE_INDEX_BITS + 1;

  // Give the output side one message per cycle of store read latency plus two, so that reads run back to back.
  localparam int OUTPUT_DEPTH = 6;
  localparam int SPARE_DEPTH = OUTPUT_DEPTH - 1;
  localparam int SPARE_INDEX_BITS = $clog2(SPARE_DEPTH);
  localparam int SPARE_COUNT_BITS = $clog2(SPARE_DEPTH + 1);
  localparam int RESERVED_BITS = $clog2(OUTPUT_DEPTH + 1);

  // queue: head register in front of a circular buffer
  logic [LOCAL_QUEUE_DEPTH-1:0][8:0] queue_pointer;
  logic [QUEUE_INDEX_BITS-1:0] queue_write_index;
  logic [QUEUE_INDEX_BITS-1:0] queue_read_index;
  logic [QUEUE_COUNT_BITS-1:0] buffer_count;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic head_valid;
  logic [8:0] head_pointer;
  logic head_free;
  logic head_from_buffer;
  logic head_from_push;
  logic buffer_push;

  // output side: credits, m_axis register and spare entries
  logic [RESERVED_BITS-1:0] reserved_count;
  logic read_issue;
  logic output_pop;
  logic [154:0] incoming_beat;
  logic [SPARE_DEPTH-1:0][154:0] spare_beat;
  logic [SPARE_INDEX_BITS-1:0] spare_write_index;
  logic [SPARE_INDEX_BITS-1:0] spare_read_index;
  logic [SPARE_COUNT_BITS-1:0] spare_count;
  logic output_free;
  logic output_from_spare;
  logic output_from_read;
  logic spare_push;
  logic [154:0] output_beat;

  // request store reads while output credits remain
  assign output_pop = m_axis_tvalid & m_axis_tready;
  assign read_request = head_valid & (reserved_count < RESERVED_BITS'(OUTPUT_DEPTH));
  assign read_pointer = head_pointer;
  assign read_issue = read_request & read_grant;

  // refill the head from the buffer, or from a push into an empty buffer
  assign head_free = ~head_valid | read_issue;
  assign head_from_buffer = head_free & (buffer_count != '0);
  assign head_from_push = head_free & (buffer_count == '0) & push;
  assign buffer_push = push & ~head_from_push;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      buffer_count <= '0;
      queue_count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_from_buffer | head_from_push;
      end
      if (buffer_push) begin
        queue_write_index <= queue_write_index + 1'b1;
      end
      if (head_from_buffer) begin
        queue_read_index <= queue_read_index + 1'b1;
      end
      buffer_count <= buffer_count + QUEUE_COUNT_BITS'(buffer_push) - QUEUE_COUNT_BITS'(head_from_buffer);
      queue_count <= queue_count + QUEUE_COUNT_BITS'(push) - QUEUE_COUNT_BITS'(read_issue);
    end
  end

  // The queue keeps pointers only, because the entry source comes back with the read data.
  always_ff @(posedge clock) begin
    if (head_from_buffer) begin
      head_pointer <= queue_pointer[queue_read_index];
    end else if (head_from_push) begin
      head_pointer <= push_pointer;
    end
    if (buffer_push) begin
      queue_pointer[queue_write_index] <= push_pointer;
    end
  end

  assign queue_full = (queue_count == QUEUE_COUNT_BITS'(LOCAL_QUEUE_DEPTH));

  // Give the level that the count takes at this edge, so that the registered tready has no cycle of lag. The present count is decoded instead of the sum to keep the adder off this path.
  assign queue_high_next = (queue_count > QUEUE_COUNT_BITS'(READY_LEVEL))
                         | ((queue_count == QUEUE_COUNT_BITS'(READY_LEVEL)) & (push | ~read_issue))
                         | ((queue_count == QUEUE_COUNT_BITS'(READY_LEVEL - 1)) & push & ~read_issue);

  // count reads granted and not yet sent on m_axis
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reserved_count <= '0;
    end else begin
      reserved_count <= reserved_count + RESERVED_BITS'(read_issue) - RESERVED_BITS'(output_pop);

      // check the queue and the output credits
      assert (!(push & queue_full))
        else $error("local queue pushed while full");
      assert (!(spare_push & (spare_count == SPARE_COUNT_BITS'(SPARE_DEPTH)) & ~output_from_spare))
        else $error("local egress output buffer overflow");
      assert (!(read_data_valid & (reserved_count == (RESERVED_BITS'(spare_count) + RESERVED_BITS'(m_axis_tvalid)))))
        else $error("local egress read data without a read in flight");
    end
  end

  // format the read data for m_axis
  assign incoming_beat[154:152] = read_data_source;
  assign incoming_beat[151:128] = read_data[151:128];

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_payload
    assign incoming_beat[8 * byte_index +: 8] = read_data[127 - 8 * byte_index -: 8];
  end

  // spare entries behind the m_axis register
  assign output_free = ~m_axis_tvalid | m_axis_tready;
  assign output_from_spare = output_free & (spare_count != '0);
  assign output_from_read = output_free & (spare_count == '0) & read_data_valid;
  assign spare_push = read_data_valid & ~output_from_read;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      spare_write_index <= '0;
      spare_read_index <= '0;
      spare_count <= '0;
    end else begin
      if (output_free) begin
        m_axis_tvalid <= output_from_spare | output_from_read;
      end
      if (spare_push) begin
        spare_write_index <= (spare_write_index == SPARE_INDEX_BITS'(SPARE_DEPTH - 1)) ? '0 : spare_write_index + 1'b1;
      end
      if (output_from_spare) begin
        spare_read_index <= (spare_read_index == SPARE_INDEX_BITS'(SPARE_DEPTH - 1)) ? '0 : spare_read_index + 1'b1;
      end
      spare_count <= spare_count + SPARE_COUNT_BITS'(spare_push) - SPARE_COUNT_BITS'(output_from_spare);
    end
  end

  always_ff @(posedge clock) begin
    if (output_from_spare) begin
      output_beat <= spare_beat[spare_read_index];
    end else if (output_from_read) begin
      output_beat <= incoming_beat;
    end
    if (spare_push) begin
      spare_beat[spare_write_index] <= incoming_beat;
    end
  end

  assign m_axis_tdata = output_beat[127:0];
  assign m_axis_tuser = {5'b00000, output_beat[154:128]};
  assign message_delivered = output_pop;

endmodule
