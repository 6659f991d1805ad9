// AXI4-Lite clock divider
module rp3_clock_divider (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_clock,
  input  logic test_mode,
  output logic divided_clock
);

  logic       toggle;
  logic       clear_n;
  logic [1:0] reset_stages;

  // The clear pins act only in test mode, where rst_n clears every register.
  assign clear_n = reset_n | ~test_mode;

  // Retime the reset's assertion, which is asynchronous, so that it never reaches the toggle inside its setup window
  // and leaves aclk with a short pulse.
  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      reset_stages <= 2'b00;
    end else begin
      reset_stages <= {reset_stages[0], reset_n};
    end
  end

  // Take the reset on the clock edge, so that a reset never cuts aclk's high phase short. A high phase ends at the next
  // edge as usual and aclk stays low until the reset is released.
  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      toggle <= 1'b0;
    end else if (!reset_stages[1]) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Drive the divided clock from the root mux, never from the flop's own pin, so that the generated clock sits on a cell output after the register.
  rp3_clock_root u_root (
    .clock_in   (toggle),
    .scan_clock (scan_clock),
    .test_mode  (test_mode),
    .clock_out  (divided_clock)
  );

endmodule
