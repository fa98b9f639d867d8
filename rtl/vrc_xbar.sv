// Crossbar grant (e2) and the lookup spine registers (e3). Each bank is granted the lowest pending merged lane
// of the held beat that maps to it, one per cycle, and only while the top holds one of the bank's tracker
// credits. A grant takes a credit, and a hit or retry result or a retired tracker entry gives one back.
// The beat's context is registered with the grant and travels beside the lookup to the collect stage.
module vrc_xbar #(
  parameter int TRACKER_ENTRIES = vrc_pkg::TRACKER_ENTRIES
) (
  input  logic             clk,
  input  logic             rst_n,

  // held beat
  input  logic [3:0]       beat_pending,
  input  logic [3:0][1:0]  beat_bank,
  input  logic [3:0][5:0]  beat_set,
  input  logic [3:0][23:0] beat_tag,
  input  logic [3:0][31:0] beat_key,
  input  logic [3:0][2:0]  beat_refs,
  input  logic [3:0][1:0]  beat_leader,
  input  logic [3:0]       beat_lanes,
  input  logic [7:0]       beat_row,
  input  logic             beat_reissue,
  input  logic             beat_first,
  output logic [3:0]       lane_granted,

  // control
  input  logic             flush_request,
  input  logic [3:0]       result_credit,
  output logic             sweep_active,
  output logic             credits_home,
  output logic             pipeline_idle,

  // context of the granted lookups
  output logic             context_valid,
  output logic [3:0]       context_banks,
  output logic [7:0]       context_row,
  output logic             context_first,
  output logic             context_reissue,
  output logic [3:0][1:0]  context_leader,
  output logic [3:0]       context_lanes,
  output logic [3:0][31:0] context_key,

  // bank lookup ports
  output logic [3:0]       lk_valid,
  output logic [3:0][1:0]  lk_lane,
  output logic [3:0][5:0]  lk_set,
  output logic [3:0][23:0] lk_tag,
  output logic [3:0][2:0]  lk_refs,
  output logic [3:0]       lk_reissue,
  output logic [3:0]       lk_flush,
  input  logic [3:0]       lk_retire,
  input  logic [3:0]       lk_sweep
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

  localparam int CREDIT_BITS = $clog2(TRACKER_ENTRIES + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(TRACKER_ENTRIES);

  // grant cycles still in flight, up to the credit return after the collect stage
  localparam int HISTORY = 8;

  logic [3:0]                  grant;
  logic [3:0][1:0]             grant_lane;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [3:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0]                  credit_available;
  logic [3:0]                  retire_q;
  logic [HISTORY-1:0]          history;

  // grant registers
  logic [3:0]                  grant_valid;
  logic [3:0][1:0]             grant_lane_q;
  logic [3:0][5:0]             grant_set;
  logic [3:0][23:0]            grant_tag;
  logic [3:0][2:0]             grant_refs;
  logic                        grant_reissue;

  // bank arbitration
  always_comb begin
    lane_granted = 4'd0;
    for (int b = 0; b < 4; b++) begin
      grant[b] = 1'b0;
      grant_lane[b] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (beat_pending[i] && beat_bank[i] == 2'(b)) begin
          grant[b] = 1'b1;
          grant_lane[b] = 2'(i);
        end
      end
      grant[b] = grant[b] && credit_available[b] && !sweep_active;
      if (grant[b]) begin
        lane_granted[grant_lane[b]] = 1'b1;
      end
    end
  end

  // grant registers and context
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 4'd0;
      context_valid <= 1'b0;
    end else begin
      grant_valid <= grant;
      context_valid <= grant != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      grant_lane_q[b] <= grant_lane[b];
      grant_set[b] <= beat_set[grant_lane[b]];
      grant_tag[b] <= beat_tag[grant_lane[b]];
      grant_refs[b] <= beat_refs[grant_lane[b]];
      context_key[b] <= beat_key[grant_lane[b]];
    end
    grant_reissue <= beat_reissue;
    context_row <= beat_row;
    context_first <= beat_first;
    context_reissue <= beat_reissue;
    context_leader <= {beat_leader[3:2], 1'b0, beat_leader[1][0], 2'd0};
    context_lanes <= beat_lanes;
  end

  assign context_banks = grant_valid;

  // Spine registers below each bank. The four flush copies look alike and are kept apart in synthesis.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 4'd0;
    end else begin
      lk_valid <= grant_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_flush <= 4'd0;
    end else begin
      lk_flush <= {4{flush_request}};
    end
  end

  always_ff @(posedge clk) begin
    lk_lane <= grant_lane_q;
    lk_set <= grant_set;
    lk_tag <= grant_tag;
    lk_refs <= grant_refs;
    lk_reissue <= {4{grant_reissue}} & grant_valid;
  end

  // Retire and sweep from the banks. The four sweep flags are merged before the register, because the
  // grant needs them early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 4'd0;
      sweep_active <= 1'b0;
    end else begin
      retire_q <= lk_retire;
      sweep_active <= lk_sweep != 4'd0;
    end
  end

  // tracker credits, with a registered flag of a credit in hand
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_next[b] = credit[b] - CREDIT_BITS'(grant[b]) + CREDIT_BITS'(result_credit[b]) + CREDIT_BITS'(retire_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= CREDIT_FULL;
      end
      credit_available <= 4'hf;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit_next[b];
        credit_available[b] <= credit_next[b] != '0;
      end
    end
  end

  always_comb begin
    credits_home = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (credit[b] != CREDIT_FULL) begin
        credits_home = 1'b0;
      end
    end
  end

  // lookups in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[HISTORY-2:0], grant != 4'd0};
    end
  end

  assign pipeline_idle = history == '0;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int b = 0; b < 4; b++) begin
        assert (!grant[b] || credit[b] != '0);
        assert (credit_available[b] == (credit[b] != '0));
        assert (credit[b] <= CREDIT_FULL);
      end
    end
  end

endmodule
