// Lookup pipeline of one bank, from the input register to the result register.
// While the tag macros read, we collect everything that does not need their data (the
// set's reference counts, the tracker's matches) and register it beside the macro read.
// The compare cycle then checks the four ways, merges with the tracker, picks a victim
// and allocates a tracker entry, and the lookup after it sees that entry through a bypass.
module vrc_bank_lookup (
  input  logic             clk,
  input  logic             reset_n,

  // input register
  input  logic             lookup_valid,
  input  logic [1:0]       lookup_lane,
  input  logic [5:0]       lookup_set,
  input  logic [23:0]      lookup_tag,
  input  logic [2:0]       lookup_refs,
  input  logic             lookup_reissue,

  // sweep
  input  logic             sweep_write,
  input  logic [5:0]       sweep_set,

  // tag macros
  output logic [3:0]       tag_enable,
  output logic [3:0]       tag_write,
  output logic [5:0]       tag_address,
  output logic [27:0]      tag_write_data,
  input  logic [3:0][27:0] tag_read_data,

  // tracker
  input  logic             probe_hit,
  input  logic [1:0]       probe_way,
  input  logic [3:0]       probe_held,
  input  logic             tracker_full,
  output logic             compare_valid,
  output logic             allocate,
  output logic [5:0]       allocate_set,
  output logic [1:0]       allocate_way,
  output logic [23:0]      allocate_tag,
  input  logic             tag_pending,
  input  logic [5:0]       tag_pending_set,
  input  logic [1:0]       tag_pending_way,
  input  logic [23:0]      tag_pending_tag,
  output logic             tag_write_done,

  // reference counts, by quarter of the sets
  input  logic [3:0][3:0][5:0] set_counts,
  output logic             add_valid,
  output logic [7:0]       add_slot,
  output logic [2:0]       add_refs,

  // result register
  output logic             lr_valid,
  output logic [1:0]       lr_lane,
  output logic [1:0]       lr_kind,
  output logic [7:0]       lr_slot
);

  // The checks start once the reset has been low for four cycles in a row. Before that the
  // registers, and the units that feed this one, may hold any value.
  logic [2:0] reset_cycles;
  logic       checks_on;
  initial reset_cycles = 3'd0;
  always @(posedge clk) begin
    if (!reset_n && reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else if (reset_n && reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end
  end
  assign checks_on = reset_cycles == 3'd4;

  import vrc_pkg::*;

  // compare stage registers, loaded with the macro read
  logic [1:0]      compare_lane;
  logic [5:0]      compare_set;
  logic [23:0]     compare_tag;
  logic [2:0]      compare_refs;
  logic            compare_reissue;
  logic            compare_tracker_hit;
  logic [1:0]      compare_tracker_way;
  logic [3:0]      compare_held;
  logic [3:0][3:0][5:0] compare_counts;
  logic [3:0]      compare_zero;
  logic [3:0]      compare_earlier_way;
  logic [2:0]      compare_earlier_refs;
  logic [3:0]      compare_oldest_way;
  logic [2:0]      compare_oldest_refs;
  logic            compare_same_set;
  logic            compare_same_tag;

  // previous result, for the bypasses and the count update
  logic            result_took_ref;
  logic            result_allocate;
  logic [5:0]      result_set;
  logic [1:0]      result_way;
  logic [2:0]      result_refs;

  // the result before it, still on its way into the counters
  logic            older_took_ref;
  logic [5:0]      older_set;
  logic [1:0]      older_way;
  logic [2:0]      older_refs;

  logic            blocked;
  logic [1:0]      rotate;

  logic [3:0]      earlier_way;
  logic [3:0]      oldest_way;
  logic [3:0][2:0] earlier_refs;
  logic [3:0][2:0] oldest_refs;
  logic [3:0][2:0] previous_refs;
  logic            tag_write_now;

  logic [3:0]      held;
  logic [3:0][5:0] read_counts;
  logic [3:0]      zero;
  logic [3:0][5:0] counts;
  logic [3:0]      evictable;
  logic [3:0]      overflow;
  logic            tracker_hit;
  logic [1:0]      tracker_way;
  logic [3:0]      way_valid;
  logic [3:0]      way_hit;
  logic            hit;
  logic [1:0]      hit_way;
  logic [3:0]      empty;
  logic [1:0]      rotate_victim;
  logic [1:0]      victim;
  logic [1:0]      kind;
  logic [1:0]      way;

  // tag macro access: sweep, lookup read, deferred tag write
  assign tag_write_now = reset_n && !sweep_write && !lookup_valid && tag_pending;
  assign tag_write_done = tag_write_now;

  always_comb begin
    if (sweep_write) begin
      tag_address = sweep_set;
    end else if (lookup_valid) begin
      tag_address = lookup_set;
    end else begin
      tag_address = tag_pending_set;
    end
  end

  assign tag_write_data = sweep_write ? 28'd0 : {1'b1, tag_pending_tag, 3'b000};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_enable[w] = sweep_write || (reset_n && lookup_valid) || (tag_write_now && tag_pending_way == 2'(w));
      tag_write[w] = sweep_write || (tag_write_now && tag_pending_way == 2'(w));
    end
  end

  // The counters take a result's references two cycles after the result register, so
  // the counts read here miss the two results now on their way. We note their ways and
  // add them in the compare cycle, off the count read path. Releases that land after this
  // read are not seen by the compare. That is safe, because a count seen too high only
  // costs a retry or another victim.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      earlier_way[w] = result_took_ref && result_set == lookup_set && result_way == 2'(w);
      oldest_way[w] = older_took_ref && older_set == lookup_set && older_way == 2'(w);
    end
  end

  // compare stage registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_lane <= lookup_lane;
    compare_set <= lookup_set;
    compare_tag <= lookup_tag;
    compare_refs <= lookup_refs;
    compare_reissue <= lookup_reissue;
    compare_tracker_hit <= probe_hit;
    compare_tracker_way <= probe_way;
    compare_held <= probe_held;
    compare_counts <= set_counts;
    for (int w = 0; w < 4; w++) begin
      compare_zero[w] <= (set_counts[0][w] | set_counts[1][w] | set_counts[2][w] | set_counts[3][w]) == 6'd0;
    end
    compare_earlier_way <= earlier_way;
    compare_earlier_refs <= result_refs;
    compare_oldest_way <= oldest_way;
    compare_oldest_refs <= older_refs;
    compare_same_set <= compare_valid && lookup_set == compare_set;
    compare_same_tag <= lookup_tag == compare_tag;
  end

  // Bypasses. The lookup one cycle ahead allocated and took its references at the macro
  // read edge, after the tracker and the counters were read for this one, and the two
  // results before it are still on their way into the counters.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_counts[w] = compare_counts[0][w] | compare_counts[1][w] | compare_counts[2][w] | compare_counts[3][w];
      held[w] = compare_held[w] || (compare_same_set && result_allocate && result_way == 2'(w));
      oldest_refs[w] = compare_oldest_way[w] ? compare_oldest_refs : 3'd0;
      earlier_refs[w] = compare_earlier_way[w] ? compare_earlier_refs : 3'd0;
      previous_refs[w] = (compare_same_set && result_took_ref && result_way == 2'(w)) ? result_refs : 3'd0;
      counts[w] = read_counts[w] + 6'(oldest_refs[w]) + 6'(earlier_refs[w]) + 6'(previous_refs[w]);

      // The terms never wrap, so the count is zero exactly when every term is, which spares the
      // victim choice the adders.
      zero[w] = compare_zero[w] && oldest_refs[w] == 3'd0 && earlier_refs[w] == 3'd0 && previous_refs[w] == 3'd0;
      evictable[w] = !held[w] && zero[w];
      overflow[w] = 7'(counts[w]) + 7'(compare_refs) > 7'd63;
    end
    tracker_hit = compare_tracker_hit || (compare_same_set && compare_same_tag && result_allocate);
    tracker_way = compare_tracker_hit ? compare_tracker_way : result_way;
  end

  // rotating victim choice
  always_comb begin
    rotate_victim = rotate;
    for (int offset = 3; offset >= 0; offset--) begin
      if (evictable[2'(rotate + 2'(offset))]) begin
        rotate_victim = 2'(rotate + 2'(offset));
      end
    end
  end

  // way compare, held ways against the tracker only
  for (genvar w = 0; w < 4; w++) begin : gen_way
    logic [24:0] entry;

    assign entry = tag_read_data[w][27:3];
    assign way_valid[w] = entry[24];
    assign way_hit[w] = way_valid[w] && entry[23:0] == compare_tag && !held[w];
    assign empty[w] = evictable[w] && !way_valid[w];
  end

  always_comb begin
    hit = tracker_hit || (|way_hit);
    if (tracker_hit) begin
      hit_way = tracker_way;
    end else begin
      hit_way = 2'd0;
      for (int w = 3; w >= 0; w--) begin
        if (way_hit[w]) begin
          hit_way = 2'(w);
        end
      end
    end

    victim = rotate_victim;
    for (int w = 3; w >= 0; w--) begin
      if (empty[w]) begin
        victim = 2'(w);
      end
    end
  end

  // merge and allocate
  always_comb begin
    if (blocked && !compare_reissue) begin
      kind = KIND_RETRY;
    end else if (hit) begin
      kind = overflow[hit_way] ? KIND_RETRY : KIND_HIT;
    end else if (|evictable) begin
      kind = KIND_MISS;
    end else begin
      kind = KIND_RETRY;
    end
    way = hit ? hit_way : victim;
  end

  assign allocate = compare_valid && kind == KIND_MISS;
  assign allocate_set = compare_set;
  assign allocate_way = way;
  assign allocate_tag = compare_tag;

  // result register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lr_valid <= 1'b0;
      result_took_ref <= 1'b0;
      result_allocate <= 1'b0;
    end else begin
      lr_valid <= compare_valid;
      result_took_ref <= compare_valid && kind != KIND_RETRY;
      result_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    lr_lane <= compare_lane;
    lr_kind <= kind;
    lr_slot <= (kind == KIND_RETRY) ? 8'd0 : {compare_set, way};
    result_set <= compare_set;
    result_way <= way;
    result_refs <= compare_refs;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older_took_ref <= 1'b0;
    end else begin
      older_took_ref <= result_took_ref;
    end
  end

  always_ff @(posedge clk) begin
    older_set <= result_set;
    older_way <= result_way;
    older_refs <= result_refs;
  end

  // Retry block: after a retry every later lookup retries, until a reissued one succeeds.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      blocked <= 1'b0;
    end else if (compare_valid) begin
      blocked <= kind == KIND_RETRY;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotate <= 2'd0;
    end else if (allocate) begin
      rotate <= rotate + 2'd1;
    end
  end

  // references to the counters
  assign add_valid = result_took_ref;
  assign add_slot = {result_set, result_way};
  assign add_refs = result_refs;

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(compare_valid && tracker_full));
      assert (!(lookup_valid && sweep_write));
      assert (!compare_valid || zero == {counts[3] == 6'd0, counts[2] == 6'd0, counts[1] == 6'd0, counts[0] == 6'd0});
    end
  end

endmodule
