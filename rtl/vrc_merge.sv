// Duplicate merge and the crossbar's holding register (e1). Valid lanes with equal raw keys are merged onto
// the lowest of them, which the ingress compare names, and the leader carries the number of merged lanes as
// its reference count. The register keeps a beat until the crossbar has granted every merged lane, and takes
// the next beat in that same cycle.
module vrc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // offered beat and its hashes
  input  logic             head_valid,
  input  logic [3:0][31:0] head_key,
  input  logic [3:0]       head_lanes,
  input  logic [3:0][1:0]  head_leader,
  input  logic             head_reissue,
  input  logic [7:0]       head_row,
  output logic             head_take,
  input  logic [3:0][1:0]  hash_bank,
  input  logic [3:0][5:0]  hash_set,
  input  logic [3:0][23:0] hash_tag,

  // held beat
  output logic [3:0]       beat_pending,
  output logic [3:0][1:0]  beat_bank,
  output logic [3:0][5:0]  beat_set,
  output logic [3:0][23:0] beat_tag,
  output logic [3:0][31:0] beat_key,
  output logic [3:0][2:0]  beat_refs,
  output logic [3:0][1:0]  beat_leader,
  output logic [3:0]       beat_lanes,
  output logic [7:0]       beat_row,
  output logic             beat_reissue,
  output logic             beat_first,
  output logic             beat_busy,
  input  logic [3:0]       lane_granted
);

  // The checks start once the reset has been low for four cycles in a row. Before that the
  // registers, and the units that feed this one, may hold any value.
  logic [2:0] reset_cycles;
  logic       checks_on;
  initial reset_cycles = 3'd0;
  always @(posedge clk) begin
    if (!rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else if (rst_n && reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end
  end
  assign checks_on = reset_cycles == 3'd4;

  logic [3:0][1:0] leader;
  logic [3:0]      request;
  logic [3:0][2:0] refs;
  logic            done;
  logic            beat_clk;

  // leaders from the ingress compare
  // Lane 0 leads itself and lane 1 is led by lane 0 or 1. Those three leader bits are constant,
  // and are written so here and at the crossbar and collect registers, so that the RTL holds them
  // in no register, as the netlist holds them in none.
  assign leader = {head_leader[3:2], 1'b0, head_leader[1][0], 2'd0};

  // merged lanes and their counts
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      request[i] = head_lanes[i] && leader[i] == 2'(i);
      refs[i] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        if (head_lanes[j] && leader[j] == 2'(i)) begin
          refs[i] = refs[i] + 3'd1;
        end
      end
    end
  end

  // holding register
  assign done = (beat_pending & ~lane_granted) == 4'd0;
  assign head_take = head_valid && done;
  assign beat_busy = beat_pending != 4'd0;

  vrc_clock_gate u_gate (
    .clk(clk),
    .enable(head_take),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_bank <= hash_bank;
    beat_set <= hash_set;
    beat_tag <= hash_tag;
    beat_key <= head_key;
    // Only lane 0 can lead all four lanes
    beat_refs <= {1'b0, refs[3][1:0], 1'b0, refs[2][1:0], 1'b0, refs[1][1:0], refs[0]};
    beat_leader <= leader;
    beat_lanes <= head_lanes;
    beat_row <= head_row;
    beat_reissue <= head_reissue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pending <= 4'd0;
      beat_first <= 1'b0;
    end else if (head_take) begin
      beat_pending <= request;
      beat_first <= !head_reissue;
    end else begin
      beat_pending <= beat_pending & ~lane_granted;
      if (lane_granted != 4'd0) begin
        beat_first <= 1'b0;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && head_valid) begin
      for (int j = 0; j < 4; j++) begin
        assert (leader[j] <= 2'(j) && head_key[leader[j]] == head_key[j]);
        assert (leader[j] == 2'(j) || head_lanes[leader[j]]);
        for (int i = 0; i < j; i++) begin
          assert (!(2'(i) < leader[j] && head_lanes[i] && head_key[i] == head_key[j]));
        end
      end
    end
  end

endmodule
