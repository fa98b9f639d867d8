// Miss tracker of one bank, holding the slots whose tag write or vertex is still pending.
// A missing lookup allocates an entry with its slot and tag, and later lookups compare that
// way against the entry instead of the tag macro. Tag writes wait for cycles without a
// lookup and go out oldest first. An entry retires once its tag and its vertex are both
// written, at most one entry per cycle.
module vrc_bank_tracker #(
  parameter int ENTRIES = vrc_pkg::TRACKER_ENTRIES
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // probe by the lookup in the input register
  input  logic [5:0]  probe_set,
  input  logic [23:0] probe_tag,
  output logic        probe_hit,
  output logic [1:0]  probe_way,
  output logic [3:0]  probe_held,

  // allocation by the lookup in the compare cycle
  input  logic        compare_valid,
  input  logic        allocate,
  input  logic [5:0]  allocate_set,
  input  logic [1:0]  allocate_way,
  input  logic [23:0] allocate_tag,
  output logic        full,

  // deferred tag write
  output logic        tag_pending,
  output logic [5:0]  tag_pending_set,
  output logic [1:0]  tag_pending_way,
  output logic [23:0] tag_pending_tag,
  input  logic        tag_write_done,

  // vertex written to the data array
  input  logic        data_write,
  input  logic [7:0]  data_slot,

  output logic        lk_retire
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

  localparam int INDEX_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // entry state
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_tag_written;
  logic [ENTRIES-1:0]        entry_data_written;
  logic [ENTRIES-1:0][5:0]   entry_set;
  logic [ENTRIES-1:0][1:0]   entry_way;
  logic [ENTRIES-1:0][23:0]  entry_tag;

  // pending tag writes in allocation order
  logic [ENTRIES-1:0][INDEX_BITS-1:0] pending_index;
  logic [INDEX_BITS-1:0]              pending_head;
  logic [INDEX_BITS-1:0]              pending_tail;
  logic [COUNT_BITS-1:0]              pending_count;

  logic [INDEX_BITS-1:0] free_index;
  logic [ENTRIES-1:0]    entry_load;
  logic [ENTRIES-1:0]    entry_allocate;
  logic [ENTRIES-1:0]    entry_gated_clk;
  logic [ENTRIES-1:0]    slot_match;
  logic [ENTRIES-1:0]    retire_ready;
  logic [ENTRIES-1:0]    retire_select;
  logic                  retire_any;

  // probe
  always_comb begin
    probe_hit = 1'b0;
    probe_way = 2'd0;
    probe_held = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_set[i] == probe_set) begin
        probe_held[entry_way[i]] = 1'b1;
        if (entry_tag[i] == probe_tag) begin
          probe_hit = 1'b1;
          probe_way = probe_way | entry_way[i];
        end
      end
    end
  end

  // free entry
  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = INDEX_BITS'(i);
      end
    end
  end

  assign full = &entry_valid;

  // Every lookup in the compare cycle writes its slot and tag into the free entry, and
  // only the valid bit waits for the allocate decision. This keeps the late decision off
  // the clock gate enables.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_load[i] = compare_valid && !full && free_index == INDEX_BITS'(i);
      entry_allocate[i] = allocate && free_index == INDEX_BITS'(i);
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_gated_clk[i])
    );

    logic [5:0]  set_q;
    logic [1:0]  way_q;
    logic [23:0] tag_q;

    always_ff @(posedge entry_gated_clk[i]) begin
      set_q <= allocate_set;
      way_q <= allocate_way;
      tag_q <= allocate_tag;
    end

    assign entry_set[i] = set_q;
    assign entry_way[i] = way_q;
    assign entry_tag[i] = tag_q;
  end

  // vertex write match
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      slot_match[i] = entry_valid[i] && {entry_set[i], entry_way[i]} == data_slot;
    end
  end

  // retirement, lowest ready entry
  assign retire_ready = entry_valid & entry_tag_written & entry_data_written;
  assign retire_select = retire_ready & ~(retire_ready - 1'b1);
  assign retire_any = |retire_ready;

  // Entry flags. The free entry's written flags are cleared on every load, since they mean nothing
  // while it is free, and only the valid bit waits for the late allocate decision.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_tag_written <= '0;
      entry_data_written <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_allocate[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (retire_select[i]) begin
          entry_valid[i] <= 1'b0;
        end
        if (entry_load[i]) begin
          entry_tag_written[i] <= 1'b0;
          entry_data_written[i] <= 1'b0;
        end else begin
          if (tag_write_done && pending_index[pending_head] == INDEX_BITS'(i)) begin
            entry_tag_written[i] <= 1'b1;
          end
          if (data_write && slot_match[i]) begin
            entry_data_written[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_retire <= 1'b0;
    end else begin
      lk_retire <= retire_any;
    end
  end

  // tag write queue
  assign tag_pending = pending_count != '0;
  assign tag_pending_set = entry_set[pending_index[pending_head]];
  assign tag_pending_way = entry_way[pending_index[pending_head]];
  assign tag_pending_tag = entry_tag[pending_index[pending_head]];

  // the tail is written on every lookup and kept only on allocation
  always_ff @(posedge clk) begin
    if (compare_valid && !full) begin
      pending_index[pending_tail] <= free_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (allocate) begin
        pending_tail <= (pending_tail == INDEX_BITS'(ENTRIES - 1)) ? '0 : pending_tail + 1'b1;
      end
      if (tag_write_done) begin
        pending_head <= (pending_head == INDEX_BITS'(ENTRIES - 1)) ? '0 : pending_head + 1'b1;
      end
      if (allocate && !tag_write_done) begin
        pending_count <= pending_count + 1'b1;
      end else if (!allocate && tag_write_done) begin
        pending_count <= pending_count - 1'b1;
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert ((retire_select & (retire_select - 1'b1)) == '0);
      assert (!(data_write && (slot_match & ~entry_data_written) == '0));
      assert (!(tag_write_done && !tag_pending));
    end
  end

endmodule
