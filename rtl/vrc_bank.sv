// Bank partition with the tag ways, vertex array, miss tracker and reference counts of one bank
module vrc_bank #(
  parameter int TRACKER_ENTRIES = vrc_pkg::TRACKER_ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,

  // lookup
  input  logic         lk_valid,
  input  logic [1:0]   lk_lane,
  input  logic [5:0]   lk_set,
  input  logic [23:0]  lk_tag,
  input  logic [2:0]   lk_refs,
  input  logic         lk_reissue,
  input  logic         lk_flush,
  output logic         lk_retire,
  output logic         lk_sweep,

  // result
  output logic         lr_valid,
  output logic [1:0]   lr_lane,
  output logic [1:0]   lr_kind,
  output logic [7:0]   lr_slot,

  // vertex write
  input  logic         vw_valid,
  input  logic [7:0]   vw_slot,
  input  logic [255:0] vw_data,
  output logic         vd_valid,
  output logic [7:0]   vd_slot,

  // vertex read
  input  logic         vr_valid,
  input  logic [7:0]   vr_slot,
  input  logic         vr_turn,
  output logic         rr_valid,
  output logic [7:0]   rr_slot,
  output logic [255:0] rr_data,

  // release
  input  logic [3:0]   rl_valid,
  input  logic [31:0]  rl_slot,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic reset_n;

  // input registers
  logic         lk_valid_q;
  logic [1:0]   lk_lane_q;
  logic [5:0]   lk_set_q;
  logic [3:0]   count_quarter_q;
  logic [3:0][3:0] count_set_q;
  logic [23:0]  lk_tag_q;
  logic [2:0]   lk_refs_q;
  logic         lk_reissue_q;
  logic         lk_flush_q;
  logic         vw_valid_q;
  logic [7:0]   vw_slot_q;
  logic [255:0] vw_data_q;
  logic         vr_valid_q;
  logic [7:0]   vr_slot_q;
  logic         vr_turn_q;
  logic [3:0]   rl_valid_q;
  logic [31:0]  rl_slot_q;

  // tag macros
  logic [3:0]       tag_enable;
  logic [3:0]       tag_write;
  logic [5:0]       tag_address;
  logic [27:0]      tag_write_data;
  logic [3:0][27:0] tag_read_data;

  // tracker
  logic        probe_hit;
  logic [1:0]  probe_way;
  logic [3:0]  probe_held;
  logic        tracker_full;
  logic        compare_valid;
  logic        allocate;
  logic [5:0]  allocate_set;
  logic [1:0]  allocate_way;
  logic [23:0] allocate_tag;
  logic        tag_pending;
  logic [5:0]  tag_pending_set;
  logic [1:0]  tag_pending_way;
  logic [23:0] tag_pending_tag;
  logic        tag_write_done;
  logic        data_write;
  logic [7:0]  data_slot;

  // reference counts
  logic [3:0][3:0][5:0] set_counts;
  logic            add_valid;
  logic [7:0]      add_slot;
  logic [2:0]      add_refs;

  // sweep
  logic       sweep_write;
  logic [5:0] sweep_set;

  // reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lk_valid_q <= 1'b0;
      lk_flush_q <= 1'b0;
      vw_valid_q <= 1'b0;
      vr_valid_q <= 1'b0;
      vr_turn_q <= 1'b0;
      rl_valid_q <= 4'd0;
    end else begin
      lk_valid_q <= lk_valid;
      lk_flush_q <= lk_flush;
      vw_valid_q <= vw_valid;
      vr_valid_q <= vr_valid;
      vr_turn_q <= vr_turn;
      rl_valid_q <= rl_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_lane_q <= lk_lane;
    lk_set_q <= lk_set;
    lk_tag_q <= lk_tag;
    lk_refs_q <= lk_refs;
    lk_reissue_q <= lk_reissue;
    vw_slot_q <= vw_slot;
    vw_data_q <= vw_data;
    vr_slot_q <= vr_slot;
    rl_slot_q <= rl_slot;
  end

  // Copies of the set register for the reference-count read, one per quarter of the sets. Each loads only
  // for lookups in its own quarter, so synthesis keeps four of them, and each drives only its quarter's
  // decoders.
  for (genvar q = 0; q < 4; q++) begin : gen_count_set
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_quarter_q[q] <= 1'b0;
      end else begin
        count_quarter_q[q] <= lk_valid && lk_set[5:4] == 2'(q);
      end
    end

    always_ff @(posedge clk) begin
      if (lk_valid && lk_set[5:4] == 2'(q)) begin
        count_set_q[q] <= lk_set[3:0];
      end
    end
  end

  // tag ways
  for (genvar w = 0; w < 4; w++) begin : gen_tag
    vrc_tag_ram u_tag (
      .clk(clk),
      .enable(tag_enable[w]),
      .write(tag_write[w]),
      .address(tag_address),
      .write_data(tag_write_data),
      .read_data(tag_read_data[w])
    );
  end

  vrc_bank_lookup u_lookup (
    .clk(clk),
    .reset_n(reset_n),
    .lookup_valid(lk_valid_q),
    .lookup_lane(lk_lane_q),
    .lookup_set(lk_set_q),
    .lookup_tag(lk_tag_q),
    .lookup_refs(lk_refs_q),
    .lookup_reissue(lk_reissue_q),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .tag_enable(tag_enable),
    .tag_write(tag_write),
    .tag_address(tag_address),
    .tag_write_data(tag_write_data),
    .tag_read_data(tag_read_data),
    .probe_hit(probe_hit),
    .probe_way(probe_way),
    .probe_held(probe_held),
    .tracker_full(tracker_full),
    .compare_valid(compare_valid),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_tag(allocate_tag),
    .tag_pending(tag_pending),
    .tag_pending_set(tag_pending_set),
    .tag_pending_way(tag_pending_way),
    .tag_pending_tag(tag_pending_tag),
    .tag_write_done(tag_write_done),
    .set_counts(set_counts),
    .add_valid(add_valid),
    .add_slot(add_slot),
    .add_refs(add_refs),
    .lr_valid(lr_valid),
    .lr_lane(lr_lane),
    .lr_kind(lr_kind),
    .lr_slot(lr_slot)
  );

  vrc_bank_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .probe_set(lk_set_q),
    .probe_tag(lk_tag_q),
    .probe_hit(probe_hit),
    .probe_way(probe_way),
    .probe_held(probe_held),
    .compare_valid(compare_valid),
    .allocate(allocate),
    .allocate_set(allocate_set),
    .allocate_way(allocate_way),
    .allocate_tag(allocate_tag),
    .full(tracker_full),
    .tag_pending(tag_pending),
    .tag_pending_set(tag_pending_set),
    .tag_pending_way(tag_pending_way),
    .tag_pending_tag(tag_pending_tag),
    .tag_write_done(tag_write_done),
    .data_write(data_write),
    .data_slot(data_slot),
    .lk_retire(lk_retire)
  );

  vrc_bank_refcount u_refcount (
    .clk(clk),
    .reset_n(reset_n),
    .read_quarter(count_quarter_q),
    .read_set(count_set_q),
    .read_counts(set_counts),
    .add_valid(add_valid),
    .add_slot(add_slot),
    .add_refs(add_refs),
    .release_valid(rl_valid_q),
    .release_slot(rl_slot_q)
  );

  vrc_bank_data u_data (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(vw_valid_q),
    .write_slot(vw_slot_q),
    .write_vertex(vw_data_q),
    .read_valid(vr_valid_q),
    .read_slot(vr_slot_q),
    .read_turn(vr_turn_q),
    .data_write(data_write),
    .data_slot(data_slot),
    .vd_valid(vd_valid),
    .vd_slot(vd_slot),
    .rr_valid(rr_valid),
    .rr_slot(rr_slot),
    .rr_data(rr_data)
  );

  vrc_bank_sweep u_sweep (
    .clk(clk),
    .reset_n(reset_n),
    .flush(lk_flush_q),
    .sweep_write(sweep_write),
    .sweep_set(sweep_set),
    .lk_sweep(lk_sweep)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 4'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

endmodule
