// Glitch-free TX word clock mux
module rp3_clock_mux (
  input  logic clock_fast,
  input  logic clock_slow,
  input  logic reset_fast_n,
  input  logic reset_slow_n,
  input  logic select_fast,
  input  logic scan_clock,
  input  logic test_mode,
  output logic clock_out
);

  logic fast_select;
  logic fast_other;
  logic fast_enable;
  logic slow_select;
  logic slow_other;
  logic slow_enable;
  logic gated_fast;
  logic gated_slow;
  logic muxed;

  // Synchronize each side's own select, so that both read 0 out of reset and neither side starts before the select has crossed.
  rp3_sync u_fast_select_sync (.clock(clock_fast), .reset_n(reset_fast_n), .async_in(select_fast), .sync_out(fast_select));
  rp3_sync u_fast_other_sync (.clock(clock_fast), .reset_n(reset_fast_n), .async_in(slow_enable), .sync_out(fast_other));
  rp3_sync u_slow_select_sync (.clock(clock_slow), .reset_n(reset_slow_n), .async_in(~select_fast), .sync_out(slow_select));
  rp3_sync u_slow_other_sync (.clock(clock_slow), .reset_n(reset_slow_n), .async_in(fast_enable), .sync_out(slow_other));

  // Change each enable on its own clock's falling edge, while that clock is low, so that the AND output never gets a short
  // pulse. The reset is taken on that edge too, because a clear at any other time would cut a high phase short, so a side
  // stops on its low phase at the first falling edge after its reset asserts. The clear pin acts only in test mode,
  // where rst_n clears every register, and it keeps the enables on falling-edge cells with a clear for the scan flow.
  logic fast_clear_n;
  logic slow_clear_n;

  assign fast_clear_n = reset_fast_n | ~test_mode;
  assign slow_clear_n = reset_slow_n | ~test_mode;

  always_ff @(negedge clock_fast or negedge fast_clear_n) begin
    if (!fast_clear_n) begin
      fast_enable <= 1'b0;
    end else if (!reset_fast_n) begin
      fast_enable <= 1'b0;
    end else begin
      fast_enable <= fast_select & ~fast_other;
    end
  end

  always_ff @(negedge clock_slow or negedge slow_clear_n) begin
    if (!slow_clear_n) begin
      slow_enable <= 1'b0;
    end else if (!reset_slow_n) begin
      slow_enable <= 1'b0;
    end else begin
      slow_enable <= slow_select & ~slow_other;
    end
  end

  // gate and combine
  sky130_fd_sc_hd__and2_4 u_gate_fast (
    .A (clock_fast),
    .B (fast_enable),
    .X (gated_fast)
  );

  sky130_fd_sc_hd__and2_4 u_gate_slow (
    .A (clock_slow),
    .B (slow_enable),
    .X (gated_slow)
  );

  sky130_fd_sc_hd__or2_4 u_combine (
    .A (gated_fast),
    .B (gated_slow),
    .X (muxed)
  );

  rp3_clock_root u_root (
    .clock_in   (muxed),
    .scan_clock (scan_clock),
    .test_mode  (test_mode),
    .clock_out  (clock_out)
  );

endmodule
