// Reset registers and the wait for the banks' first sweep
module vrc_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sweep_active,
  output logic       early_rst_n,
  output logic       core_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       ports_open
);

  logic sweep_seen;

  // Two stages for the top, and one copy per bank taken from the first stage so that
  // all four banks leave reset in the same cycle. The copies must stay separate flops.
  always_ff @(posedge clk) begin
    early_rst_n <= rst_n;
    core_rst_n <= early_rst_n;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic copy_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      copy_rst_n <= early_rst_n;
    end

    assign bank_rst_n[b] = copy_rst_n;
  end

  // Ports open once the sweep has been seen to run and end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sweep_seen <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_seen <= 1'b1;
      end
      if (sweep_seen && !sweep_active) begin
        ports_open <= 1'b1;
      end
    end
  end

endmodule
