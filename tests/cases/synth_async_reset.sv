// Bad input for synthesis: an asynchronous reset, which no scan flop of the kit has
module synth_async_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic data,
  output logic data_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 1'b0;
    end else begin
      data_q <= data;
    end
  end

endmodule
