// Falling-edge sampler
module msc_sync_falling (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // Sample on the falling edge, so that the value has half a cycle to settle before the rising edge that uses it.
  always_ff @(negedge clk) begin
    sync_out <= async_in;
  end

endmodule
