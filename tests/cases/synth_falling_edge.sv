// Bad input for synthesis: a falling-edge flop, for which the kit has no scan twin
module synth_falling_edge (
  input  logic clk,
  input  logic data,
  output logic data_q
);

  always_ff @(negedge clk) begin
    data_q <= data;
  end

endmodule
