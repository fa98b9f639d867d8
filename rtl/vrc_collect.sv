// Result collection (e7 and e8). Bank results are captured below each bank and matched with the context that
// travelled beside the lookups. Misses and retries go to their bank's queue at e8, and the lanes resolved in
// the cycle form one ordered-queue write, so a beat whose lookups resolve over several cycles is written in
// parts. The first write of a beat writes every lane, which marks the lanes still open.
module vrc_collect (
  input  logic             clk,
  input  logic             rst_n,

  // context from the crossbar (e2)
  input  logic             context_valid,
  input  logic [3:0]       context_banks,
  input  logic [7:0]       context_row,
  input  logic             context_first,
  input  logic             context_reissue,
  input  logic [3:0][1:0]  context_leader,
  input  logic [3:0]       context_lanes,
  input  logic [3:0][31:0] context_key,

  // bank results
  input  logic [3:0]       lr_valid,
  input  logic [3:0][1:0]  lr_lane,
  input  logic [3:0][1:0]  lr_kind,
  input  logic [3:0][7:0]  lr_slot,

  // queue writes (e8)
  output logic [3:0]       miss_write,
  output logic [3:0]       retry_write,
  output logic [3:0][31:0] queue_key,
  output logic [3:0][7:0]  queue_slot,
  output logic [3:0][3:0]  retry_lanes,
  output logic [7:0]       retry_row,
  output logic             reissue_done,
  output logic             reissue_failed,

  // registered results
  output logic [3:0]       result_credit,
  output logic             retry_arrival,
  output logic [3:0]       clear_valid,
  output logic [3:0][7:0]  clear_slot,

  // ordered-queue write
  output logic             order_write,
  output logic [7:0]       order_row,
  output logic             order_first,
  output logic [3:0]       order_written,
  output logic [3:0][9:0]  order_index,
  output logic [3:0]       order_lanes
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

  import vrc_pkg::*;

  // e3 to e7
  localparam int DELAY = 5;

  // row, first, reissue, leaders, lanes and keys
  localparam int CONTEXT_BITS = 150;

  logic [DELAY-1:0]                   delay_valid;
  logic [DELAY-1:0][3:0]              delay_banks;
  logic [DELAY-1:0][CONTEXT_BITS-1:0] delay;
  logic                               arrived_valid;
  logic [7:0]                         arrived_row;
  logic                               arrived_first;
  logic                               arrived_reissue;
  logic [3:0][1:0]                    arrived_leader;
  logic [3:0]                         arrived_lanes;
  logic [3:0][31:0]                   arrived_key;

  // result registers below each bank
  logic [3:0]           result_valid;
  logic [3:0][1:0]      result_lane;
  logic [3:0][1:0]      result_kind;
  logic [3:0][7:0]      result_slot;

  logic [3:0]           resolved;
  logic [3:0]           retried;
  logic [3:0]           written;
  logic [3:0][9:0]      index;

  // context delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], context_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_banks <= {delay_banks[DELAY-2:0], context_banks};
  end

  always_ff @(posedge clk) begin
    delay[0] <= {context_row, context_first, context_reissue, context_leader[3:2], 1'b0, context_leader[1][0], 2'd0, context_lanes, context_key};
    for (int s = 1; s < DELAY; s++) begin
      delay[s] <= delay[s-1];
    end
  end

  assign arrived_valid = delay_valid[DELAY-1];
  assign {arrived_row, arrived_first, arrived_reissue, arrived_leader, arrived_lanes, arrived_key} = delay[DELAY-1];

  // result capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 4'd0;
    end else begin
      result_valid <= lr_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_lane <= lr_lane;
    result_kind <= lr_kind;
    result_slot <= lr_slot;
  end

  // queue writes
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      resolved[b] = result_valid[b] && result_kind[b] != KIND_RETRY;
      retried[b] = result_valid[b] && result_kind[b] == KIND_RETRY;
      miss_write[b] = result_valid[b] && result_kind[b] == KIND_MISS;
      retry_write[b] = retried[b] && !arrived_reissue;
      queue_key[b] = arrived_key[b];
      queue_slot[b] = result_slot[b];
      retry_lanes[b] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        if (arrived_lanes[i] && arrived_leader[i] == result_lane[b]) begin
          retry_lanes[b] = retry_lanes[b] | 4'(1 << i);
        end
      end
    end
  end

  assign retry_row = arrived_row;
  assign reissue_done = arrived_valid && arrived_reissue && resolved != 4'd0;
  assign reissue_failed = arrived_valid && arrived_reissue && retried != 4'd0;

  // lanes resolved this cycle
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      written[i] = 1'b0;
      index[i] = 10'd0;
      for (int b = 0; b < 4; b++) begin
        if (resolved[b] && arrived_lanes[i] && arrived_leader[i] == result_lane[b]) begin
          written[i] = 1'b1;
          index[i] = {2'(b), result_slot[b]};
        end
      end
    end
  end

  // collect registers (e8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= 1'b0;
      result_credit <= 4'd0;
      retry_arrival <= 1'b0;
      clear_valid <= 4'd0;
    end else begin
      order_write <= arrived_valid && (arrived_first || written != 4'd0);
      for (int b = 0; b < 4; b++) begin
        result_credit[b] <= result_valid[b] && result_kind[b] != KIND_MISS;
      end
      retry_arrival <= retry_write != 4'd0;
      clear_valid <= miss_write;
    end
  end

  always_ff @(posedge clk) begin
    order_row <= arrived_row;
    order_first <= arrived_first;
    order_written <= written;
    order_index <= index;
    order_lanes <= arrived_lanes;
    clear_slot <= result_slot;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (result_valid == (delay_banks[DELAY-1] & {4{arrived_valid}}));
      assert (!(arrived_reissue && reissue_done && reissue_failed));
    end
  end

endmodule
