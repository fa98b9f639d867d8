// Batna-VRC shared top. Points are hashed, merged and granted to the four bank partitions in lockstep beats.
// The results fill the ordered queue, misses go to the domain shaders, and rows leave for primitive assembly
// in arrival order once their vertices are written back. The top also routes fetches, read returns and
// releases, and every functional bank port meets only a spine register on the top side.
module batna_vrc (
  input  logic         clk,
  input  logic         rst_n,

  // points and configuration
  input  logic         pt_valid,
  input  logic [3:0]   pt_lane,
  input  logic         pt_cfg,
  input  logic [127:0] pt_key,
  output logic         pt_ready,

  // shader dispatch
  output logic [1:0]   ds_valid,
  output logic [63:0]  ds_key,
  output logic [19:0]  ds_index,
  input  logic [1:0]   ds_ready,

  // shader write-back
  input  logic [1:0]   wb_valid,
  input  logic [19:0]  wb_index,
  input  logic [511:0] wb_data,
  output logic [1:0]   wb_ready,

  // indices to primitive assembly
  output logic         pa_valid,
  output logic [3:0]   pa_lane,
  output logic [39:0]  pa_index,
  input  logic         pa_ready,

  // fetch requests and data
  input  logic [1:0]   fr_valid,
  input  logic [19:0]  fr_index,
  output logic [1:0]   fr_ready,
  output logic [1:0]   fd_valid,
  output logic [19:0]  fd_index,
  output logic [511:0] fd_data,

  // releases
  input  logic [3:0]   rel_valid,
  input  logic [39:0]  rel_index,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic                early_rst_n;
  logic                core_rst_n;
  logic [3:0]          bank_rst_n;
  logic                ports_open;

  // ingress
  logic                head_valid;
  logic [3:0][31:0]    head_key;
  logic [3:0]          head_lanes;
  logic [3:0][1:0]     head_leader;
  logic                head_reissue;
  logic [7:0]          head_row;
  logic                head_take;
  logic                select;
  logic                flush_request;
  logic                row_release;

  // hash
  logic [3:0][1:0]     hash_bank;
  logic [3:0][5:0]     hash_set;
  logic [3:0][23:0]    hash_tag;

  // held beat
  logic [3:0]          beat_pending;
  logic [3:0][1:0]     beat_bank;
  logic [3:0][5:0]     beat_set;
  logic [3:0][23:0]    beat_tag;
  logic [3:0][31:0]    beat_key;
  logic [3:0][2:0]     beat_refs;
  logic [3:0][1:0]     beat_leader;
  logic [3:0]          beat_lanes;
  logic [7:0]          beat_row;
  logic                beat_reissue;
  logic                beat_first;
  logic                beat_busy;
  logic [3:0]          lane_granted;

  // crossbar
  logic                sweep_active;
  logic                credits_home;
  logic                pipeline_idle;
  logic                context_valid;
  logic [3:0]          context_banks;
  logic [7:0]          context_row;
  logic                context_first;
  logic                context_reissue;
  logic [3:0][1:0]     context_leader;
  logic [3:0]          context_lanes;
  logic [3:0][31:0]    context_key;

  // collect
  logic [3:0]          miss_write;
  logic [3:0]          retry_write;
  logic [3:0][31:0]    queue_key;
  logic [3:0][7:0]     queue_slot;
  logic [3:0][3:0]     retry_lanes;
  logic [7:0]          retry_row;
  logic                reissue_done;
  logic                reissue_failed;
  logic [3:0]          result_credit;
  logic                retry_arrival;
  logic [3:0]          clear_valid;
  logic [3:0][7:0]     clear_slot;
  logic                order_write;
  logic [7:0]          order_row;
  logic                order_first;
  logic [3:0]          order_written;
  logic [3:0][9:0]     order_index;
  logic [3:0]          order_lanes;

  // miss queues and reissue
  logic [3:0]          dispatch_read;
  logic [3:0][4:0]     dispatch_address;
  logic [3:0]          read_blocked;
  logic [3:0][63:0]    read_data;
  logic                retry_mode;
  logic                reissue_valid;
  logic [31:0]         reissue_key;
  logic [3:0]          reissue_lanes;
  logic [7:0]          reissue_row;

  // ready map updates
  logic [3:0]          ready_set;
  logic [3:0][7:0]     ready_set_slot;

  // bank ports
  logic [3:0]          lk_valid;
  logic [3:0][1:0]     lk_lane;
  logic [3:0][5:0]     lk_set;
  logic [3:0][23:0]    lk_tag;
  logic [3:0][2:0]     lk_refs;
  logic [3:0]          lk_reissue;
  logic [3:0]          lk_flush;
  logic [3:0]          lk_retire;
  logic [3:0]          lk_sweep;
  logic [3:0]          lr_valid;
  logic [3:0][1:0]     lr_lane;
  logic [3:0][1:0]     lr_kind;
  logic [3:0][7:0]     lr_slot;
  logic [3:0]          vw_valid;
  logic [3:0][7:0]     vw_slot;
  logic [3:0][255:0]   vw_data;
  logic [3:0]          vd_valid;
  logic [3:0][7:0]     vd_slot;
  logic [3:0]          vr_valid;
  logic [3:0][7:0]     vr_slot;
  logic [3:0]          vr_turn;
  logic [3:0]          rr_valid;
  logic [3:0][7:0]     rr_slot;
  logic [3:0][255:0]   rr_data;
  logic [3:0][3:0]     rl_valid;
  logic [3:0][31:0]    rl_slot;

  vrc_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_active(sweep_active),
    .early_rst_n(early_rst_n),
    .core_rst_n(core_rst_n),
    .bank_rst_n(bank_rst_n),
    .ports_open(ports_open)
  );

  // e0: point queue
  vrc_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .pt_valid(pt_valid),
    .pt_lane(pt_lane),
    .pt_cfg(pt_cfg),
    .pt_key(pt_key),
    .pt_ready(pt_ready),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_lanes(head_lanes),
    .head_leader(head_leader),
    .head_reissue(head_reissue),
    .head_row(head_row),
    .head_take(head_take),
    .select(select),
    .retry_mode(retry_mode),
    .reissue_valid(reissue_valid),
    .reissue_key(reissue_key),
    .reissue_lanes(reissue_lanes),
    .reissue_row(reissue_row),
    .beat_busy(beat_busy),
    .pipeline_idle(pipeline_idle),
    .credits_home(credits_home),
    .sweep_active(sweep_active),
    .flush_request(flush_request),
    .row_release(row_release)
  );

  // e1: hash and merge
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    vrc_hash u_hash (
      .select(select),
      .key(head_key[i]),
      .bank(hash_bank[i]),
      .set(hash_set[i]),
      .tag(hash_tag[i])
    );
  end

  vrc_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_lanes(head_lanes),
    .head_leader(head_leader),
    .head_reissue(head_reissue),
    .head_row(head_row),
    .head_take(head_take),
    .hash_bank(hash_bank),
    .hash_set(hash_set),
    .hash_tag(hash_tag),
    .beat_pending(beat_pending),
    .beat_bank(beat_bank),
    .beat_set(beat_set),
    .beat_tag(beat_tag),
    .beat_key(beat_key),
    .beat_refs(beat_refs),
    .beat_leader(beat_leader),
    .beat_lanes(beat_lanes),
    .beat_row(beat_row),
    .beat_reissue(beat_reissue),
    .beat_first(beat_first),
    .beat_busy(beat_busy),
    .lane_granted(lane_granted)
  );

  // e2 and e3: crossbar and lookup spine
  vrc_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_pending(beat_pending),
    .beat_bank(beat_bank),
    .beat_set(beat_set),
    .beat_tag(beat_tag),
    .beat_key(beat_key),
    .beat_refs(beat_refs),
    .beat_leader(beat_leader),
    .beat_lanes(beat_lanes),
    .beat_row(beat_row),
    .beat_reissue(beat_reissue),
    .beat_first(beat_first),
    .lane_granted(lane_granted),
    .flush_request(flush_request),
    .result_credit(result_credit),
    .sweep_active(sweep_active),
    .credits_home(credits_home),
    .pipeline_idle(pipeline_idle),
    .context_valid(context_valid),
    .context_banks(context_banks),
    .context_row(context_row),
    .context_first(context_first),
    .context_reissue(context_reissue),
    .context_leader(context_leader),
    .context_lanes(context_lanes),
    .context_key(context_key),
    .lk_valid(lk_valid),
    .lk_lane(lk_lane),
    .lk_set(lk_set),
    .lk_tag(lk_tag),
    .lk_refs(lk_refs),
    .lk_reissue(lk_reissue),
    .lk_flush(lk_flush),
    .lk_retire(lk_retire),
    .lk_sweep(lk_sweep)
  );

  // e7 and e8: results
  vrc_collect u_collect (
    .clk(clk),
    .rst_n(core_rst_n),
    .context_valid(context_valid),
    .context_banks(context_banks),
    .context_row(context_row),
    .context_first(context_first),
    .context_reissue(context_reissue),
    .context_leader(context_leader),
    .context_lanes(context_lanes),
    .context_key(context_key),
    .lr_valid(lr_valid),
    .lr_lane(lr_lane),
    .lr_kind(lr_kind),
    .lr_slot(lr_slot),
    .miss_write(miss_write),
    .retry_write(retry_write),
    .queue_key(queue_key),
    .queue_slot(queue_slot),
    .retry_lanes(retry_lanes),
    .retry_row(retry_row),
    .reissue_done(reissue_done),
    .reissue_failed(reissue_failed),
    .result_credit(result_credit),
    .retry_arrival(retry_arrival),
    .clear_valid(clear_valid),
    .clear_slot(clear_slot),
    .order_write(order_write),
    .order_row(order_row),
    .order_first(order_first),
    .order_written(order_written),
    .order_index(order_index),
    .order_lanes(order_lanes)
  );

  // miss and retry queues
  vrc_missq u_missq (
    .clk(clk),
    .rst_n(core_rst_n),
    .miss_write(miss_write),
    .retry_write(retry_write),
    .queue_key(queue_key),
    .queue_slot(queue_slot),
    .retry_lanes(retry_lanes),
    .retry_row(retry_row),
    .dispatch_read(dispatch_read),
    .dispatch_address(dispatch_address),
    .read_blocked(read_blocked),
    .read_data(read_data),
    .retry_arrival(retry_arrival),
    .pipeline_idle(pipeline_idle),
    .reissue_done(reissue_done),
    .reissue_failed(reissue_failed),
    .head_take(head_take),
    .retry_mode(retry_mode),
    .reissue_valid(reissue_valid),
    .reissue_key(reissue_key),
    .reissue_lanes(reissue_lanes),
    .reissue_row(reissue_row)
  );

  vrc_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .ds_ready(ds_ready),
    .ds_valid(ds_valid),
    .ds_key(ds_key),
    .ds_index(ds_index),
    .miss_write(miss_write),
    .read_blocked(read_blocked),
    .dispatch_read(dispatch_read),
    .dispatch_address(dispatch_address),
    .read_data(read_data)
  );

  vrc_wb u_wb (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_data(wb_data),
    .wb_ready(wb_ready),
    .vw_valid(vw_valid),
    .vw_slot(vw_slot),
    .vw_data(vw_data),
    .vd_valid(vd_valid),
    .vd_slot(vd_slot),
    .ready_set(ready_set),
    .ready_set_slot(ready_set_slot)
  );

  // e9 onwards: ordered queue and primitive assembly
  vrc_order u_order (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .order_write(order_write),
    .order_row(order_row),
    .order_first(order_first),
    .order_written(order_written),
    .order_index(order_index),
    .order_lanes(order_lanes),
    .ready_set(ready_set),
    .ready_set_slot(ready_set_slot),
    .ready_clear(clear_valid),
    .ready_clear_slot(clear_slot),
    .pa_ready(pa_ready),
    .pa_valid(pa_valid),
    .pa_lane(pa_lane),
    .pa_index(pa_index),
    .row_release(row_release)
  );

  vrc_fetch u_fetch (
    .clk(clk),
    .rst_n(core_rst_n),
    .early_rst_n(early_rst_n),
    .scan_en(scan_en),
    .ports_open(ports_open),
    .fr_valid(fr_valid),
    .fr_index(fr_index),
    .fr_ready(fr_ready),
    .vr_valid(vr_valid),
    .vr_slot(vr_slot),
    .vr_turn(vr_turn),
    .rr_valid(rr_valid),
    .rr_slot(rr_slot),
    .rr_data(rr_data),
    .fd_valid(fd_valid),
    .fd_index(fd_index),
    .fd_data(fd_data)
  );

  vrc_release u_release (
    .clk(clk),
    .rst_n(core_rst_n),
    .ports_open(ports_open),
    .rel_valid(rel_valid),
    .rel_index(rel_index),
    .rl_valid(rl_valid),
    .rl_slot(rl_slot)
  );

  // bank partitions, west to east
  vrc_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .lk_valid(lk_valid[0]),
    .lk_lane(lk_lane[0]),
    .lk_set(lk_set[0]),
    .lk_tag(lk_tag[0]),
    .lk_refs(lk_refs[0]),
    .lk_reissue(lk_reissue[0]),
    .lk_flush(lk_flush[0]),
    .lk_retire(lk_retire[0]),
    .lk_sweep(lk_sweep[0]),
    .lr_valid(lr_valid[0]),
    .lr_lane(lr_lane[0]),
    .lr_kind(lr_kind[0]),
    .lr_slot(lr_slot[0]),
    .vw_valid(vw_valid[0]),
    .vw_slot(vw_slot[0]),
    .vw_data(vw_data[0]),
    .vd_valid(vd_valid[0]),
    .vd_slot(vd_slot[0]),
    .vr_valid(vr_valid[0]),
    .vr_slot(vr_slot[0]),
    .vr_turn(vr_turn[0]),
    .rr_valid(rr_valid[0]),
    .rr_slot(rr_slot[0]),
    .rr_data(rr_data[0]),
    .rl_valid(rl_valid[0]),
    .rl_slot(rl_slot[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  vrc_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .lk_valid(lk_valid[1]),
    .lk_lane(lk_lane[1]),
    .lk_set(lk_set[1]),
    .lk_tag(lk_tag[1]),
    .lk_refs(lk_refs[1]),
    .lk_reissue(lk_reissue[1]),
    .lk_flush(lk_flush[1]),
    .lk_retire(lk_retire[1]),
    .lk_sweep(lk_sweep[1]),
    .lr_valid(lr_valid[1]),
    .lr_lane(lr_lane[1]),
    .lr_kind(lr_kind[1]),
    .lr_slot(lr_slot[1]),
    .vw_valid(vw_valid[1]),
    .vw_slot(vw_slot[1]),
    .vw_data(vw_data[1]),
    .vd_valid(vd_valid[1]),
    .vd_slot(vd_slot[1]),
    .vr_valid(vr_valid[1]),
    .vr_slot(vr_slot[1]),
    .vr_turn(vr_turn[1]),
    .rr_valid(rr_valid[1]),
    .rr_slot(rr_slot[1]),
    .rr_data(rr_data[1]),
    .rl_valid(rl_valid[1]),
    .rl_slot(rl_slot[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  vrc_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .lk_valid(lk_valid[2]),
    .lk_lane(lk_lane[2]),
    .lk_set(lk_set[2]),
    .lk_tag(lk_tag[2]),
    .lk_refs(lk_refs[2]),
    .lk_reissue(lk_reissue[2]),
    .lk_flush(lk_flush[2]),
    .lk_retire(lk_retire[2]),
    .lk_sweep(lk_sweep[2]),
    .lr_valid(lr_valid[2]),
    .lr_lane(lr_lane[2]),
    .lr_kind(lr_kind[2]),
    .lr_slot(lr_slot[2]),
    .vw_valid(vw_valid[2]),
    .vw_slot(vw_slot[2]),
    .vw_data(vw_data[2]),
    .vd_valid(vd_valid[2]),
    .vd_slot(vd_slot[2]),
    .vr_valid(vr_valid[2]),
    .vr_slot(vr_slot[2]),
    .vr_turn(vr_turn[2]),
    .rr_valid(rr_valid[2]),
    .rr_slot(rr_slot[2]),
    .rr_data(rr_data[2]),
    .rl_valid(rl_valid[2]),
    .rl_slot(rl_slot[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  vrc_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .lk_valid(lk_valid[3]),
    .lk_lane(lk_lane[3]),
    .lk_set(lk_set[3]),
    .lk_tag(lk_tag[3]),
    .lk_refs(lk_refs[3]),
    .lk_reissue(lk_reissue[3]),
    .lk_flush(lk_flush[3]),
    .lk_retire(lk_retire[3]),
    .lk_sweep(lk_sweep[3]),
    .lr_valid(lr_valid[3]),
    .lr_lane(lr_lane[3]),
    .lr_kind(lr_kind[3]),
    .lr_slot(lr_slot[3]),
    .vw_valid(vw_valid[3]),
    .vw_slot(vw_slot[3]),
    .vw_data(vw_data[3]),
    .vd_valid(vd_valid[3]),
    .vd_slot(vd_slot[3]),
    .vr_valid(vr_valid[3]),
    .vr_slot(vr_slot[3]),
    .vr_turn(vr_turn[3]),
    .rr_valid(rr_valid[3]),
    .rr_slot(rr_slot[3]),
    .rr_data(rr_data[3]),
    .rl_valid(rl_valid[3]),
    .rl_slot(rl_slot[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

endmodule
