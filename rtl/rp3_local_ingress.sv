// Local AXI4-Stream ingress slice
module rp3_local_ingress (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  output logic         message_valid,
  output logic [151:0] message,
  input  logic         message_taken,
  input  logic         queue_high_next,
  output logic         message_accepted
);

  import rp3_pkg::*;

  logic [151:0] incoming_message;
  logic incoming_empty;
  logic incoming_write;
  logic head_valid;
  logic [151:0] head_message;
  logic skid_valid;
  logic [151:0] skid_message;
  logic head_pop;
  logic head_load;
  logic head_from_skid;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;

  // build the message vector
  assign incoming_message[151:128] = s_axis_tuser[23:0];

  for (genvar byte_index = 0; byte_index < 16; byte_index++) begin : g_payload
    assign incoming_message[127 - 8 * byte_index -: 8] = s_axis_tdata[8 * byte_index +: 8];
  end

  assign incoming_empty = (s_axis_tuser[10:6] == EMPTY_TYPE);

  // accept, and drop empty messages
  assign message_accepted = s_axis_tvalid & s_axis_tready;
  assign incoming_write = message_accepted & ~incoming_empty;

  // A registered tready is low whenever the skid entry is full, so a transfer always finds the skid entry empty.
  assign head_pop = head_valid & message_taken;
  assign head_from_skid = skid_valid & (~head_valid | head_pop);
  assign head_load = head_from_skid | (incoming_write & (~head_valid | head_pop));
  assign skid_load = incoming_write & ~head_load;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;

    if (head_load) begin
      head_valid_next = 1'b1;
    end else if (head_pop) begin
      head_valid_next = 1'b0;
    end

    if (head_from_skid) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      s_axis_tready <= ~(head_valid_next & skid_valid_next) & ~queue_high_next;
      assert (!(incoming_write & skid_valid))
        else $error("local ingress written while full");
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      head_message <= head_from_skid ? skid_message : incoming_message;
    end
    if (skid_load) begin
      skid_message <= incoming_message;
    end
  end

  // outputs toward the arbiter
  assign message_valid = head_valid;
  assign message = head_message;

endmodule
