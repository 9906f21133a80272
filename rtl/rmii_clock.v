// RMII reference clock

module rmii_clock (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire ref_out,
  output wire rx_clk,
  output reg  phase
);

  reg divider;

  // Divide the core clock by two
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Mark the cycle before each rising reference edge
  // The phase register toggles on its own, so the divider output stays a
  // clock net. Synthesis must keep both registers although they are
  // complementary.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  // Delay the reference ahead of its pad
  // The delay centres the falling-edge transmit data in the PHY's window.
  clock_delay u_delay (
    .clk_in  (divider),
    .clk_out (ref_out)
  );

  // Delay the capture clock behind the reference
  // The capture registers take the reference from the core side of its pad, so the output pad's delay lies in
  // the data path only. The second delay moves the capture edge by about the first one's length, which puts
  // the receive window's setup and hold margins near each other at the slow and fast corners.
  wire capture_ref;

  clock_delay u_rx_delay (
    .clk_in  (ref_out),
    .clk_out (capture_ref)
  );

  // Select the receive capture clock
  clock_mux u_rx_clock (
    .clk0    (capture_ref),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (rx_clk)
  );

  // Check the phase against the divider
  assert property (@(posedge clk) disable iff (!rst_n) phase == !divider);

endmodule
