// Router: route table, delay table, I1 and I2
module rp3_router (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            i0_valid,
  input  logic [151:0]    i0_message,
  input  logic            i0_index_match,
  input  logic [2:0]      i0_source,
  input  logic [8:0]      i0_pointer,
  input  logic [3:0][7:0] engine_slot,
  input  logic            route_request,
  input  logic            route_write,
  input  logic [9:0]      route_index,
  input  logic [7:0]      route_write_data,
  output logic            route_done,
  output logic [7:0]      route_read_data,
  output logic            route_write_waiting,
  input  logic            delay_write,
  input  logic [4:0]      delay_index,
  input  logic [7:0]      delay_value,
  output logic [31:0][6:0] delay_table,
  input  logic            forward_enable,
  input  logic [3:0]      tx_reset,
  input  logic            local_queue_full,
  output logic            i2_to_link,
  output logic            i2_discard,
  output logic [1:0]      i2_link,
  output logic [7:0]      i2_target,
  output logic [8:0]      i2_pointer,
  output logic            local_push,
  output logic [8:0]      local_push_pointer,
  output logic [2:0]      local_push_source,
  output logic            route_discard,
  output logic            tx_reset_discard,
  output logic            local_full_discard
);

  import rp3_pkg::*;

  // delay table
  logic [DELAY_BITS-1:0] delay_saturated;

  assign delay_saturated = (delay_value > 8'(DELAY_MAX)) ? DELAY_BITS'(DELAY_MAX) : delay_value[DELAY_BITS-1:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_table <= '0;
    end else if (delay_write) begin
      delay_table[delay_index] <= delay_saturated;
    end
  end

  // route table access state
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic lookup_enable;
  logic [9:0] lookup_index;
  logic [7:0] lookup_data;
  logic access_pending;
  logic access_conflict;
  logic access_enable;
  logic access_write;
  logic [7:0] access_read_data;

  // port 1 looks up the I0 message
  assign lookup_enable = i0_valid;
  assign lookup_index = i0_message[151:142];

  // Hold a register write while port 1 looks up the same row, because the macro does not define a write and a read of one row at one edge.
  assign access_pending = route_request & (access_state == ACCESS_IDLE);
  assign access_conflict = lookup_enable & i0_index_match;
  assign route_write_waiting = access_pending & route_write & access_conflict;

  assign access_enable = access_pending & ~(route_write & access_conflict);
  assign access_write = route_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_enable & route_write) begin
            access_state <= ACCESS_DONE;
          end else if (access_enable) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          if (!route_request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase

      // check that the arbiter's registered compare equals the I0 lookup index compare whenever a route table access
      // is pending, which holds because the registers keep route_index still from an aclk cycle before route_request
      assert (!(access_pending & lookup_enable & (i0_index_match != (lookup_index == route_index))))
        else $error("route index compare of the I0 register differs from the lookup index compare");

      // check that port 0 never writes the row port 1 reads
      assert (!(access_enable & access_write & lookup_enable & (route_index == lookup_index)))
        else $error("route table written and looked up at one row in one cycle");
    end
  end

  assign route_done = (access_state == ACCESS_DONE);

  // capture port 0 read data at the macro pins
  always_ff @(posedge clock) begin
    if (access_state == ACCESS_READ) begin
      route_read_data <= access_read_data;
    end
  end

  rp3_sram_route u_route_table (
    .clock             (clock),
    .access_enable     (access_enable),
    .access_write      (access_write),
    .access_address    (route_index),
    .access_write_data (route_write_data),
    .access_read_data  (access_read_data),
    .lookup_enable     (lookup_enable),
    .lookup_address    (lookup_index),
    .lookup_data       (lookup_data)
  );

  // I1 register
  logic i1_valid;
  logic [8:0] i1_pointer;
  logic [2:0] i1_source;
  logic [3:0][7:0] i1_arrival_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
    end
  end

  // sample the arrival slots, two slots after the engines' slots
  always_ff @(posedge clock) begin
    i1_pointer <= i0_pointer;
    i1_source <= i0_source;
    for (int link = 0; link < LINKS; link++) begin
      i1_arrival_slot[link] <= engine_slot[link] + 8'd2;
    end
  end

  // I2 register, route entry captured at the macro pins
  logic i2_valid;
  logic [7:0] i2_entry;
  logic [2:0] i2_source;
  logic [3:0][7:0] i2_arrival_slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i2_valid <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
    end
  end

  always_ff @(posedge clock) begin
    i2_entry <= lookup_data;
    i2_pointer <= i1_pointer;
    i2_source <= i1_source;
    i2_arrival_slot <= i1_arrival_slot;
  end

  // I2 decode
  logic [2:0] destination;
  logic [4:0] delay_select;
  logic destination_link;
  logic destination_local;
  logic route_drop;
  logic tx_reset_drop;
  logic local_full_drop;

  assign destination = i2_entry[7:5];
  assign delay_select = i2_entry[4:0];
  assign destination_link = ~destination[2];
  assign destination_local = (destination == DEST_LOCAL);

  assign route_drop = ~forward_enable | (~destination_link & ~destination_local);
  assign tx_reset_drop = ~route_drop & destination_link & tx_reset[destination[1:0]];
  assign local_full_drop = ~route_drop & destination_local & local_queue_full;

  assign route_discard = i2_valid & route_drop;
  assign tx_reset_discard = i2_valid & tx_reset_drop;
  assign local_full_discard = i2_valid & local_full_drop;
  assign i2_discard = route_discard | tx_reset_discard | local_full_discard;

  // link destination and target slot
  assign i2_to_link = i2_valid & ~route_drop & destination_link & ~tx_reset_drop;
  assign i2_link = destination[1:0];
  assign i2_target = i2_arrival_slot[destination[1:0]] + 8'(delay_table[delay_select]);

  // local destination
  assign local_push = i2_valid & ~route_drop & destination_local & ~local_queue_full;
  assign local_push_pointer = i2_pointer;
  assign local_push_source = i2_source;

endmodule
