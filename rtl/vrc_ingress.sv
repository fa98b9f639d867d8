// Point and configuration input. Accepted beats are written from the pins straight into a three-entry
// queue, and the head entry feeds the hash and the duplicate merge in the next cycle. A configuration
// word that flushes or changes the hash waits at the head until every lookup has returned and every
// tracker entry has retired, then sweeps the banks and switches the select. While retried lookups are
// outstanding, new beats wait and the reissues take the head's place.
module vrc_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             scan_en,
  input  logic             ports_open,

  // points and configuration
  input  logic             pt_valid,
  input  logic [3:0]       pt_lane,
  input  logic             pt_cfg,
  input  logic [127:0]     pt_key,
  output logic             pt_ready,

  // beat offered to the hash and merge
  output logic             head_valid,
  output logic [3:0][31:0] head_key,
  output logic [3:0]       head_lanes,
  output logic [3:0][1:0]  head_leader,
  output logic             head_reissue,
  output logic [7:0]       head_row,
  input  logic             head_take,
  output logic             select,

  // reissue of a retried lookup
  input  logic             retry_mode,
  input  logic             reissue_valid,
  input  logic [31:0]      reissue_key,
  input  logic [3:0]       reissue_lanes,
  input  logic [7:0]       reissue_row,

  // flush
  input  logic             beat_busy,
  input  logic             pipeline_idle,
  input  logic             credits_home,
  input  logic             sweep_active,
  output logic             flush_request,

  // rows
  input  logic             row_release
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

  localparam int DEPTH = 3;

  // 128 rows, less the three queue entries, the beat that may arrive next and the take that the count
  // sees a cycle late
  localparam logic [7:0] ROW_LIMIT = 8'd122;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_START,
    FLUSH_SWEEP
  } flush_state_t;

  // queue
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_cfg;
  logic [DEPTH-1:0][3:0]   entry_lane;
  logic [DEPTH-1:0][127:0] entry_key;
  logic [DEPTH-1:0][3:0][1:0] entry_leader;
  logic [3:0][1:0]         reissue_leader;
  logic [3:0][1:0]         pin_leader;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0]              count;
  logic                    accept;
  logic                    pop;

  // head entry
  logic                    head_present;
  logic                    head_cfg;
  logic [3:0]              head_lane;
  logic [127:0]            head_bits;
  logic [3:0][1:0]         head_entry_leader;
  logic [31:0]             head_word;
  logic                    head_flush;
  logic                    head_point;
  logic                    head_drop;

  // flush
  flush_state_t            flush_state;
  logic                    flush_done;
  logic                    flush_hold;
  logic                    flush_accept;
  logic                    drain_idle;

  // rows
  logic [7:0]              next_row;
  logic [7:0]              next_row_added;
  logic [7:0]              rows_used;
  logic                    row_take;
  logic                    row_take_q;

  logic                    ready_next;

  // queue entries, loaded from the pins
  assign accept = pt_valid && pt_ready;

  // Duplicate compare at the pins, the lowest equal valid lane leading. The result is stored with the
  // keys, so that only these few bits, not the keys, pass the queue's read mux on the way to the merge.
  for (genvar j = 0; j < 4; j++) begin : gen_compare
    always_comb begin
      pin_leader[j] = 2'(j);
      for (int i = j - 1; i >= 0; i--) begin
        if (pt_lane[i] && pt_key[32*i +: 32] == pt_key[32*j +: 32]) begin
          pin_leader[j] = 2'(i);
        end
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    assign entry_load[e] = accept && write_pointer == 2'(e);

    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic         cfg_q;
    logic [3:0]   lane_q;
    logic [127:0] key_q;
    logic [3:0][1:0] leader_q;

    always_ff @(posedge entry_clk[e]) begin
      cfg_q <= pt_cfg;
      lane_q <= pt_lane;
      key_q <= pt_key;
      leader_q <= pin_leader;
    end

    assign entry_cfg[e] = cfg_q;
    assign entry_lane[e] = lane_q;
    assign entry_key[e] = key_q;
    assign entry_leader[e] = leader_q;
  end

  // head entry
  always_comb begin
    head_cfg = entry_cfg[0];
    head_lane = entry_lane[0];
    head_bits = entry_key[0];
    head_entry_leader = entry_leader[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == 2'(e)) begin
        head_cfg = entry_cfg[e];
        head_lane = entry_lane[e];
        head_bits = entry_key[e];
        head_entry_leader = entry_leader[e];
      end
    end
  end

  assign head_present = count != 2'd0;
  assign head_word = head_bits[31:0];
  assign head_flush = head_cfg && (head_word[CFG_FLUSH] || head_word[CFG_HASH_SELECT] != select);
  assign head_point = !head_cfg && head_lane != 4'd0;
  assign head_drop = !head_cfg && head_lane == 4'd0;

  // beat offered to the lookup pipeline, a reissue first
  assign head_valid = reissue_valid || (head_present && head_point && !retry_mode);
  assign head_reissue = reissue_valid;
  assign head_key = reissue_valid ? {4{reissue_key}} : head_bits;
  assign head_lanes = reissue_valid ? reissue_lanes : head_lane;
  assign head_leader = reissue_valid ? reissue_leader : head_entry_leader;

  // A reissue carries one key in all its lanes, so its lowest lane leads.
  for (genvar j = 0; j < 4; j++) begin : gen_reissue
    always_comb begin
      reissue_leader[j] = 2'(j);
      for (int i = j - 1; i >= 0; i--) begin
        if (reissue_lanes[i]) begin
          reissue_leader[j] = 2'(i);
        end
      end
    end
  end

  assign head_row = reissue_valid ? reissue_row : next_row;

  assign row_take = head_take && !reissue_valid;

  // Empty beats and plain configuration words leave the queue at once.
  assign pop = head_present && (head_drop || (head_cfg && !head_flush) || flush_done || row_take);

  // flush and hash change
  assign drain_idle = !beat_busy && pipeline_idle && credits_home && !retry_mode;
  assign flush_done = flush_state == FLUSH_SWEEP && !sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_request <= 1'b0;
      select <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (head_present && head_flush && drain_idle) begin
            flush_request <= 1'b1;
            flush_state <= FLUSH_START;
          end
        end
        FLUSH_START: begin
          if (sweep_active) begin
            flush_state <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          if (!sweep_active) begin
            select <= head_word[CFG_HASH_SELECT];
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  // A flushing word closes the input in the cycle after its acceptance, so it is decoded at the pins.
  assign flush_accept = accept && pt_cfg && (pt_key[CFG_FLUSH] || pt_key[CFG_HASH_SELECT] != select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hold <= 1'b0;
    end else if (flush_accept) begin
      flush_hold <= 1'b1;
    end else if (flush_done) begin
      flush_hold <= 1'b0;
    end
  end

  // Ready counts a beat as arriving whenever ready was high, which keeps pins out of the count.
  assign ready_next = early_rst_n
                   && ports_open
                   && !flush_accept
                   && !(flush_hold && !flush_done)
                   && {1'b0, count} + {2'b00, pt_ready} <= 3'(DEPTH - 1)
                   && rows_used <= ROW_LIMIT;

  // pointers and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      pt_ready <= 1'b0;
      rows_used <= 8'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(accept) - 2'(pop);
      pt_ready <= ready_next;
      rows_used <= rows_used + 8'(row_take_q) - 8'(row_release);
    end
  end

  // The take comes late in the cycle, so the next row number is kept ready beside the current one, and the
  // row count takes the take a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= 8'd0;
      next_row_added <= 8'd1;
      row_take_q <= 1'b0;
    end else begin
      if (row_take) begin
        next_row <= next_row_added;
        next_row_added <= next_row_added + 8'd1;
      end
      row_take_q <= row_take;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(accept && count == 2'(DEPTH)));
      assert (!(row_release && rows_used == 8'd0 && !row_take_q));
      assert (next_row_added == next_row + 8'd1);
    end
  end

endmodule
