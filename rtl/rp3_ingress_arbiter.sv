// Ingress arbiter and I0 register
module rp3_ingress_arbiter (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       link_valid,
  input  logic [3:0][151:0] link_message,
  output logic [3:0]       link_taken,
  input  logic             local_valid,
  input  logic [151:0]     local_message,
  output logic             local_taken,
  input  logic             pointer_available,
  input  logic             hold_local,
  input  logic [9:0]       match_index,
  output logic             i0_valid,
  output logic [151:0]     i0_message,
  output logic             i0_index_match,
  output logic [2:0]       i0_source,
  output logic [3:0]       link_dropped
);

  import rp3_pkg::*;

  logic [1:0] next_link;
  logic link_grant;
  logic [1:0] granted_link;
  logic [3:0] link_grant_onehot;
  logic [151:0] granted_message;

  // round robin over the links, starting at next_link
  always_comb begin
    link_grant = 1'b0;
    granted_link = next_link;
    for (int offset = 3; offset >= 0; offset--) begin
      if (link_valid[2'(next_link + 2'(offset))]) begin
        link_grant = 1'b1;
        granted_link = 2'(next_link + 2'(offset));
      end
    end
  end

  always_comb begin
    link_grant_onehot = '0;
    link_grant_onehot[granted_link] = link_grant;
  end

  assign link_taken = link_grant_onehot;
  assign link_dropped = pointer_available ? 4'b0000 : link_grant_onehot;

  // local source only in a cycle without a link message
  assign local_taken = ~link_grant & local_valid & ~hold_local & pointer_available;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_link <= 2'd0;
    end else if (link_grant) begin
      next_link <= granted_link + 2'd1;
    end
  end

  // I0 register
  assign granted_message = link_grant ? link_message[granted_link] : local_message;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= (link_grant & pointer_available) | local_taken;
    end
  end

  always_ff @(posedge clock) begin
    i0_message <= granted_message;
    // the router's route table write compares its index with the I0 lookup index; compare here, one register stage
    // earlier, since match_index holds still from an aclk cycle before the write's request until the write is done
    i0_index_match <= (granted_message[151:142] == match_index);
    i0_source <= link_grant ? {1'b0, granted_link} : SOURCE_LOCAL;
  end

endmodule
