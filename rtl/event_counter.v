// Saturating event counter

module event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        count,
  input  wire        clear,
  output reg  [15:0] value
);

  // A clear leaves 0, or 1 when it meets a count, so that no event is lost; then stop at the top
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      value <= 16'd0;
    else if (clear)
      value <= {15'd0, count};
    else if (count && (value != 16'hFFFF))
      value <= value + 16'd1;
  end

endmodule
