// Bad input for synthesis: a latch, which the register rules must refuse
module synth_latch (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic held
);

  always_latch begin
    if (enable) begin
      held = data;
    end
  end

endmodule
