// Releases from primitive assembly, routed to the bank named by each index
module vrc_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ports_open,

  // release port
  input  logic [3:0]      rel_valid,
  input  logic [39:0]     rel_index,

  // bank release ports
  output logic [3:0][3:0]  rl_valid,
  output logic [3:0][31:0] rl_slot
);

  logic [3:0]      rel_valid_q;
  logic [39:0]     rel_index_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q <= 4'd0;
    end else begin
      rel_valid_q <= rel_valid;
    end
  end

  always_ff @(posedge clk) begin
    rel_index_q <= rel_index;
  end

  // Spine registers below each bank, kept apart in synthesis. Releases are dropped until the first
  // sweep ends.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rl_valid[b] <= 4'd0;
      end else begin
        for (int i = 0; i < 4; i++) begin
          rl_valid[b][i] <= ports_open && rel_valid_q[i] && rel_index_q[10*i + 8 +: 2] == 2'(b);
        end
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        rl_slot[b][8*i +: 8] <= rel_index_q[10*i +: 8];
      end
    end
  end

endmodule
