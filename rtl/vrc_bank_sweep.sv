// Tag valid clear of all 64 sets, after reset and after each flush
module vrc_bank_sweep (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       flush,
  output logic       sweep_write,
  output logic [5:0] sweep_set,
  output logic       lk_sweep
);

  logic active;
  logic active_next;

  // A sweep is pending throughout reset, so the first sweep starts in the first cycle after it.
  always_comb begin
    if (active) begin
      active_next = sweep_set != 6'd63;
    end else begin
      active_next = flush;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b1;
      sweep_set <= 6'd0;
      lk_sweep <= 1'b1;
    end else begin
      active <= active_next;
      lk_sweep <= active_next;
      if (active) begin
        sweep_set <= sweep_set + 6'd1;
      end
    end
  end

  assign sweep_write = reset_n && active;

endmodule
