// Self-checking top-level testbench of batna_vrc
module batna_vrc_tb;

  import vrc_model_pkg::*;

  // Bounds that the bench checks
  localparam int HIT_LATENCY_BOUND = 14;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 64;
  localparam int READY_BOUND = 100;
  localparam int FLUSH_READY_BOUND = 100;
  localparam int DISPATCH_WINDOW = 36;
  localparam int DISPATCH_PAIRS = 28;
  localparam int RETRY_SETTLE = 20;
  localparam int STALL_LIMIT = 2000;
  localparam int TRACKER_ENTRIES = vrc_pkg::TRACKER_ENTRIES;

  // The block registers rst_n twice ahead of its port flops, so its outputs
  // may still move in the first three cycles of a reset.
  localparam int RESET_ENTRY = 4;

  // Stray releases stop well before the sweep can end, so that none of them
  // lands after the block has started to count references again.
  localparam int STRAY_WINDOW = 48;

  // Clock and reset
  real  period_ns;
  logic clk;
  logic rst_n;

  // Points and configuration
  logic         pt_valid;
  logic [3:0]   pt_lane;
  logic         pt_cfg;
  logic [127:0] pt_key;
  logic         pt_ready;

  // Shader dispatch and write-back
  logic [1:0]   ds_valid;
  logic [63:0]  ds_key;
  logic [19:0]  ds_index;
  logic [1:0]   ds_ready;
  logic [1:0]   wb_valid;
  logic [19:0]  wb_index;
  logic [511:0] wb_data;
  logic [1:0]   wb_ready;

  // Primitive assembly
  logic         pa_valid;
  logic [3:0]   pa_lane;
  logic [39:0]  pa_index;
  logic         pa_ready;
  logic [1:0]   fr_valid;
  logic [19:0]  fr_index;
  logic [1:0]   fr_ready;
  logic [1:0]   fd_valid;
  logic [19:0]  fd_index;
  logic [511:0] fd_data;
  logic [3:0]   rel_valid;
  logic [39:0]  rel_index;
  logic [3:0]   model_rel_valid;
  logic [39:0]  model_rel_index;

  // Scan, held off
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  batna_vrc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pt_valid(pt_valid),
    .pt_lane(pt_lane),
    .pt_cfg(pt_cfg),
    .pt_key(pt_key),
    .pt_ready(pt_ready),
    .ds_valid(ds_valid),
    .ds_key(ds_key),
    .ds_index(ds_index),
    .ds_ready(ds_ready),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_data(wb_data),
    .wb_ready(wb_ready),
    .pa_valid(pa_valid),
    .pa_lane(pa_lane),
    .pa_index(pa_index),
    .pa_ready(pa_ready),
    .fr_valid(fr_valid),
    .fr_index(fr_index),
    .fr_ready(fr_ready),
    .fd_valid(fd_valid),
    .fd_index(fd_index),
    .fd_data(fd_data),
    .rel_valid(rel_valid),
    .rel_index(rel_index),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Model knobs
  int          seed;
  int          shader_latency_min;
  int          shader_latency_max;
  int          shader_ready_percent;
  int          shader_delay_percent;
  logic        shader_spread;
  logic        shader_hold;
  int          shader_outstanding;
  int          assembly_ready_percent;
  int          assembly_fetch_percent;
  int          release_min;
  int          release_max;
  logic        release_hold;
  logic        release_direct;
  logic [3:0]  direct_valid;
  logic [39:0] direct_index;
  int          copies_held;
  int          fetches_open;
  int          releases_open;
  int          release_errors;
  logic [7:0]  patch_generation [256];

  vrc_shader_model u_shader (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .latency_min(shader_latency_min),
    .latency_max(shader_latency_max),
    .ready_percent(shader_ready_percent),
    .delay_percent(shader_delay_percent),
    .withdraw_percent(withdraw_percent),
    .spread(shader_spread),
    .hold(shader_hold),
    .generation(patch_generation),
    .ds_valid(ds_valid),
    .ds_key(ds_key),
    .ds_index(ds_index),
    .ds_ready(ds_ready),
    .wb_valid(wb_valid),
    .wb_index(wb_index),
    .wb_data(wb_data),
    .wb_ready(wb_ready),
    .outstanding(shader_outstanding)
  );

  vrc_assembly_model u_assembly (
    .clk(clk),
    .rst_n(rst_n),
    .seed(seed),
    .ready_percent(assembly_ready_percent),
    .fetch_percent(assembly_fetch_percent),
    .withdraw_percent(withdraw_percent),
    .release_min(release_min),
    .release_max(release_max),
    .hold(release_hold),
    .direct(release_direct),
    .direct_valid(direct_valid),
    .direct_index(direct_index),
    .pa_valid(pa_valid),
    .pa_lane(pa_lane),
    .pa_index(pa_index),
    .pa_ready(pa_ready),
    .fr_valid(fr_valid),
    .fr_index(fr_index),
    .fr_ready(fr_ready),
    .fd_valid(fd_valid),
    .fd_index(fd_index),
    .rel_valid(model_rel_valid),
    .rel_index(model_rel_index),
    .copies_held(copies_held),
    .fetches_open(fetches_open),
    .releases_open(releases_open),
    .release_errors(release_errors)
  );

  // Stray releases during reset and sweep, which the block must ignore
  logic        stray_enable;
  logic        stray_active;
  logic [3:0]  stray_valid;
  logic [39:0] stray_index;

  assign rel_valid = stray_active ? stray_valid : model_rel_valid;
  assign rel_index = stray_active ? stray_index : model_rel_index;

  // Clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Run control

  string  test_name;
  bit     trace;
  int     patches;
  int     errors;
  longint cycle;
  longint max_cycles;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 8) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Point source

  typedef struct {
    logic         cfg;
    logic [3:0]   lanes;
    logic [127:0] keys;
    logic [7:0]   generation;
    logic         probe;
  } beat_t;

  beat_t       source_queue [$];
  int          source_gap_percent;
  int          withdraw_percent;
  logic [31:0] pool [$];

  function automatic void push_config(logic [31:0] word);
    beat_t beat;
    beat.cfg = 1'b1;
    beat.lanes = 4'b0001;
    beat.keys = {96'h0, word};
    beat.generation = '0;
    beat.probe = 1'b0;
    source_queue.push_back(beat);
  endfunction

  function automatic void push_points(logic [3:0] lanes, logic [31:0] key0, logic [31:0] key1,
                                      logic [31:0] key2, logic [31:0] key3, logic [7:0] generation = 0,
                                      logic probe = 0);
    beat_t beat;
    beat.cfg = 1'b0;
    beat.lanes = lanes;
    beat.keys = {key3, key2, key1, key0};
    beat.generation = generation;
    beat.probe = probe;
    source_queue.push_back(beat);
  endfunction

  // Four references a beat, in order
  function automatic void push_references(ref logic [31:0] references [$], input logic [7:0] generation = 0);
    logic [31:0] lane_key [4];
    int          count;
    count = 0;
    foreach (references[position]) begin
      lane_key[count] = references[position];
      count++;
      if (count == 4) begin
        push_points(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3], generation);
        count = 0;
      end
    end
    if (count > 0) begin
      for (int lane = count; lane < 4; lane++)
        lane_key[lane] = '0;
      push_points(4'((1 << count) - 1), lane_key[0], lane_key[1], lane_key[2], lane_key[3], generation);
    end
  endfunction

  // Quad patch at integer spacing as triangle lists in row order
  function automatic void push_patch(int patch, int factor, logic [7:0] generation);
    logic [31:0] references [$];
    int          column;
    int          row;
    for (int quad = 0; quad < factor * factor; quad++) begin
      column = quad % factor;
      row = quad / factor;
      references.push_back(grid_key(patch, column, row));
      references.push_back(grid_key(patch, column + 1, row));
      references.push_back(grid_key(patch, column, row + 1));
      references.push_back(grid_key(patch, column + 1, row));
      references.push_back(grid_key(patch, column + 1, row + 1));
      references.push_back(grid_key(patch, column, row + 1));
    end
    push_references(references, generation);
  endfunction

  // Scoreboard state

  typedef struct {
    logic [3:0]   lanes;
    logic [127:0] keys;
    logic         select;
    int           epoch;
    longint       epoch_start;
    logic [7:0]   generation;
    longint       accepted;
    logic         probe;
    longint       dispatches;
  } row_t;

  row_t        rows_expected [$];
  logic [31:0] index_key [1024];
  int          index_holds [1024];
  logic        index_dispatched [1024];
  logic [7:0]  index_generation [1024];
  logic [31:0] last_dispatch_key [1024];
  longint      last_dispatch_cycle [1024];
  int          key_index [logic [31:0]];
  int          key_epoch [logic [31:0]];
  int          key_dispatch_open [logic [31:0]];
  int          key_dispatches [logic [31:0]];
  logic [9:0]  fetch_order [4][$];
  int          bank_open [4];
  int          bank_peak [4];
  logic        select_current;
  int          epoch;
  longint      epoch_start;

  // Statistics
  longint      points_accepted;
  longint      beats_accepted;
  longint      rows_delivered;
  longint      dispatches_total;
  longint      writebacks_total;
  longint      fetches_total;
  longint      first_accept_cycle;
  longint      last_row_cycle;
  realtime     first_accept_time;
  realtime     last_row_time;
  longint      last_progress;
  int          probe_count;
  int          probe_latency_max;
  int          ready_rise_transfers [3];

  // Ready history and reset tracking
  logic        pa_ready_d1;
  logic        pa_ready_d2;
  logic [1:0]  ds_ready_d1;
  logic [1:0]  ds_ready_d2;
  logic        pt_ready_d1;
  logic [1:0]  wb_ready_d1;
  logic [1:0]  fr_ready_d1;
  int          reset_low;
  int          since_release;
  longint      ready_rise_cycle;
  longint      reset_first_accept;
  logic        wb_ready_required;

  // Flush and hash change as seen at the ports
  logic        flush_pending;
  longint      flush_accepted;
  longint      flush_settled;
  longint      last_writeback_cycle;
  int          flush_count;
  int          flush_wait_max;

  // Dispatch rate while misses wait in several banks
  logic        dispatch_measure;
  longint      dispatch_first_cycle;
  longint      dispatch_last_cycle;
  int          dispatch_counted;
  int          dispatch_pairs;

  // Releases that the bench names itself
  logic [9:0]  release_tokens [$];

  task automatic clear_scoreboard();
    rows_expected.delete();
    for (int index = 0; index < 1024; index++) begin
      index_key[index] = '0;
      index_holds[index] = 0;
      index_dispatched[index] = 1'b0;
      index_generation[index] = '0;
      last_dispatch_key[index] = '0;
      last_dispatch_cycle[index] = -1;
    end
    key_index.delete();
    key_epoch.delete();
    key_dispatch_open.delete();
    key_dispatches.delete();
    for (int bank = 0; bank < 4; bank++) begin
      fetch_order[bank].delete();
      bank_open[bank] = 0;
    end
    select_current = 1'b0;
  endtask

  function automatic string key_text(logic [31:0] key);
    return $sformatf("%08x (patch %0d u %03x v %03x)", key, key[31:24], key[23:12], key[11:0]);
  endfunction

  task automatic watch_fetch();
    for (int lane = 0; lane < 2; lane++) begin
      if (fr_valid[lane] && fr_ready[lane]) begin
        logic [9:0] index;
        index = fr_index[10 * lane +: 10];
        if (index_holds[index] == 0)
          fail($sformatf("bench fetched index %03x that it does not hold", index));
        fetch_order[index[9:8]].push_back(index);
        fetches_total++;
        last_progress = cycle;
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (fd_valid[lane]) begin
        logic [9:0]   index;
        logic [255:0] expected;
        index = fd_index[10 * lane +: 10];
        last_progress = cycle;
        if (index[8] != lane[0])
          fail($sformatf("fetch response for index %03x on lane %0d", index, lane));
        if (fetch_order[index[9:8]].size() == 0) begin
          fail($sformatf("fetch response for index %03x with no request open in bank %0d", index, index[9:8]));
        end else begin
          logic [9:0] oldest;
          oldest = fetch_order[index[9:8]].pop_front();
          if (oldest != index)
            fail($sformatf("bank %0d answered index %03x before the older request %03x", index[9:8], index, oldest));
        end
        if (index_holds[index] == 0) begin
          fail($sformatf("fetch response for index %03x that assembly does not hold", index));
        end else begin
          expected = vertex_data(index_key[index], index_generation[index]);
          if (fd_data[256 * lane +: 256] !== expected)
            fail($sformatf("index %03x returned data that is not the vertex of key %s generation %0d",
                           index, key_text(index_key[index]), index_generation[index]));
        end
      end
    end
  endtask

  task automatic watch_dispatch();
    for (int lane = 0; lane < 2; lane++) begin
      if (ds_valid[lane]) begin
        logic [31:0] key;
        logic [9:0]  index;
        logic        select;
        logic        found;
        logic        placed;
        key = ds_key[32 * lane +: 32];
        index = ds_index[10 * lane +: 10];
        if (!ds_ready_d2[lane])
          fail($sformatf("ds_valid[%0d] without ds_ready two cycles earlier", lane));

        // Rows of both matrices can wait around a hash change, so the index
        // must fit the matrix of any waiting beat that carries the key.
        found = 1'b0;
        placed = 1'b0;
        foreach (rows_expected[position]) begin
          for (int other = 0; other < 4; other++) begin
            if (rows_expected[position].lanes[other] && rows_expected[position].keys[32 * other +: 32] == key) begin
              found = 1'b1;
              select = rows_expected[position].select;
              if (index[9:2] == index_place(select, key))
                placed = 1'b1;
            end
          end
        end
        if (!found)
          fail($sformatf("dispatch of key %s, which no waiting beat carries", key_text(key)));
        else if (!placed)
          fail($sformatf("dispatch of key %s to index %03x, hash %0d gives bank %0d set %0d",
                         key_text(key), index, select, hash_bank(select, key), hash_set(select, key)));
        if (index_dispatched[index])
          fail($sformatf("index %03x dispatched for key %s while key %s is still at the shader",
                         index, key_text(key), key_text(index_key[index])));
        else if (index_holds[index] > 0)
          fail($sformatf("index %03x dispatched for key %s while assembly holds it for key %s",
                         index, key_text(key), key_text(index_key[index])));
        if (key_dispatch_open.exists(key) && key_dispatch_open[key] > 0)
          fail($sformatf("key %s dispatched a second time before its write-back", key_text(key)));
        if (trace)
          $display("trace %0d dispatch %08x to %03x", cycle, key, index);
        index_dispatched[index] = 1'b1;
        index_key[index] = key;
        last_dispatch_key[index] = key;
        last_dispatch_cycle[index] = cycle;
        key_dispatch_open[key] = 1;
        if (!key_dispatches.exists(key))
          key_dispatches[key] = 0;
        key_dispatches[key]++;
        dispatches_total++;
        bank_open[index[9:8]]++;
        if (bank_open[index[9:8]] > bank_peak[index[9:8]])
          bank_peak[index[9:8]] = bank_open[index[9:8]];
        if (bank_open[index[9:8]] > TRACKER_ENTRIES)
          fail($sformatf("bank %0d has %0d misses at the shader, more than its %0d tracker entries",
                         index[9:8], bank_open[index[9:8]], TRACKER_ENTRIES));
      end
    end

    if (dispatch_measure && ds_valid != 2'b00) begin
      if (dispatch_first_cycle < 0)
        dispatch_first_cycle = cycle;
      dispatch_last_cycle = cycle;
      dispatch_counted += ds_valid[0] + ds_valid[1];
      if (ds_valid == 2'b11)
        dispatch_pairs++;
    end
  endtask

  task automatic watch_writeback();
    if (wb_valid == 2'b11 && wb_ready == 2'b11 && wb_index[9:0] == wb_index[19:10])
      fail($sformatf("bench wrote back index %03x on both lanes", wb_index[9:0]));
    for (int lane = 0; lane < 2; lane++) begin
      if (wb_valid[lane] && wb_ready[lane]) begin
        logic [9:0] index;
        index = wb_index[10 * lane +: 10];
        if (!index_dispatched[index]) begin
          fail($sformatf("bench wrote back index %03x that was not dispatched", index));
        end else begin
          index_dispatched[index] = 1'b0;
          key_dispatch_open[index_key[index]] = 0;
          bank_open[index[9:8]]--;
        end
        writebacks_total++;
        last_writeback_cycle = cycle;
        last_progress = cycle;
      end
    end
    if (wb_ready_required && wb_valid != 2'b00 && wb_ready != 2'b11)
      fail($sformatf("wb_ready %b while write-backs are spread over four banks", wb_ready));
  endtask

  task automatic watch_rows();
    row_t        row;
    logic [31:0] key;
    logic [9:0]  index;
    logic [31:0] other_key;
    logic [9:0]  other_index;

    if (!pa_valid)
      return;
    if (!pa_ready_d2)
      fail("pa_valid without pa_ready two cycles earlier");
    if (rows_expected.size() == 0) begin
      fail($sformatf("row on pa_ (lanes %b) with no accepted beat left", pa_lane));
      return;
    end
    row = rows_expected.pop_front();
    rows_delivered++;
    last_row_cycle = cycle;
    last_row_time = $realtime;
    last_progress = cycle;
    if (pa_lane != row.lanes)
      fail($sformatf("pa_lane %b for a beat with lanes %b", pa_lane, row.lanes));

    // within the beat
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = lane + 1; other < 4; other++) begin
        if (row.lanes[lane] && row.lanes[other]) begin
          key = row.keys[32 * lane +: 32];
          other_key = row.keys[32 * other +: 32];
          index = pa_index[10 * lane +: 10];
          other_index = pa_index[10 * other +: 10];
          if (key == other_key && index != other_index)
            fail($sformatf("lanes %0d and %0d carry key %s but got indices %03x and %03x",
                           lane, other, key_text(key), index, other_index));
          if (key != other_key && index == other_index)
            fail($sformatf("lanes %0d and %0d carry different keys but share index %03x", lane, other, index));
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (row.lanes[lane]) begin
        key = row.keys[32 * lane +: 32];
        index = pa_index[10 * lane +: 10];

        if (index[9:2] != index_place(row.select, key))
          fail($sformatf("key %s got index %03x, hash %0d gives bank %0d set %0d", key_text(key), index,
                         row.select, hash_bank(row.select, key), hash_set(row.select, key)));

        // one key per index
        if ((index_holds[index] > 0 || index_dispatched[index]) && index_key[index] != key)
          fail($sformatf("key %s got index %03x, which key %s still holds", key_text(key), index,
                         key_text(index_key[index])));

        // a held key keeps its index
        if (key_epoch.exists(key) && key_epoch[key] == row.epoch && key_index[key] != int'(index)) begin
          other_index = 10'(key_index[key]);
          if ((index_holds[other_index] > 0 || index_dispatched[other_index]) && index_key[other_index] == key)
            fail($sformatf("key %s got index %03x while it still holds index %03x", key_text(key), index,
                           other_index));
        end

        // first use after reset, flush or hash change must be a miss
        if (!(key_epoch.exists(key) && key_epoch[key] == row.epoch)) begin
          if (last_dispatch_cycle[index] <= row.epoch_start || last_dispatch_key[index] != key)
            fail($sformatf("key %s at index %03x was not shaded again after the flush, reset or hash change of cycle %0d",
                           key_text(key), index, row.epoch_start));
        end

        // no other key may have been shaded into the index since the beat came in
        if (last_dispatch_cycle[index] > row.accepted && last_dispatch_key[index] != key)
          fail($sformatf("index %03x was given to key %s while key %s was looked up",
                         index, key_text(last_dispatch_key[index]), key_text(key)));

        if (trace)
          $display("trace %0d row lane %0d %08x at %03x", cycle, lane, key, index);
        index_key[index] = key;
        index_holds[index]++;
        index_generation[index] = row.generation;
        key_index[key] = int'(index);
        key_epoch[key] = row.epoch;
      end
    end

    if (row.probe) begin
      int latency;
      latency = int'(cycle - row.accepted);
      probe_count++;
      if (latency > probe_latency_max)
        probe_latency_max = latency;
      if (dispatches_total != row.dispatches)
        fail("probe beat of cached keys caused a miss");
      else if (latency > HIT_LATENCY_BOUND)
        fail($sformatf("all-hit beat took %0d cycles from acceptance to pa_, bound %0d", latency, HIT_LATENCY_BOUND));
    end
  endtask

  task automatic watch_release();
    if (stray_active)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      if (rel_valid[lane]) begin
        logic [9:0] index;
        index = rel_index[10 * lane +: 10];
        if (index_holds[index] == 0)
          fail($sformatf("bench released index %03x that it does not hold", index));
        else
          index_holds[index]--;
      end
    end
  endtask

  task automatic watch_points();
    beat_t beat;
    row_t  row;
    if (!(pt_valid && pt_ready))
      return;
    if (source_queue.size() == 0) begin
      fail("bench lost its presented beat");
      return;
    end
    beat = source_queue.pop_front();
    beats_accepted++;
    last_progress = cycle;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
      first_accept_time = $realtime;
    end
    if (reset_first_accept < 0)
      reset_first_accept = cycle;
    if (beat.cfg) begin
      logic [31:0] word;
      word = beat.keys[31:0];
      if (word[1] || word[0] != select_current) begin
        epoch++;
        epoch_start = cycle;
        flush_pending = 1'b1;
        flush_accepted = cycle;
        flush_settled = -1;
      end
      select_current = word[0];
    end else if (beat.lanes != 4'b0000) begin
      row.lanes = beat.lanes;
      row.keys = beat.keys;
      row.select = select_current;
      row.epoch = epoch;
      row.epoch_start = epoch_start;
      row.generation = beat.generation;
      row.accepted = cycle;
      row.probe = beat.probe;
      row.dispatches = dispatches_total;
      rows_expected.push_back(row);
      for (int lane = 0; lane < 4; lane++) begin
        if (beat.lanes[lane]) begin
          patch_generation[beat.keys[32 * lane + 24 +: 8]] = beat.generation;
          points_accepted++;
        end
      end
    end
  endtask

  // After a flushing word pt_ready stays low until every earlier miss has been
  // written back and a sweep of 64 cycles could have run since, and it must
  // rise again within FLUSH_READY_BOUND cycles once every earlier row is out
  // and no miss is left at the shader.
  task automatic watch_flush();
    int open_misses;
    if (!flush_pending)
      return;
    open_misses = bank_open[0] + bank_open[1] + bank_open[2] + bank_open[3];
    if (pt_ready) begin
      if (open_misses > 0)
        fail($sformatf("pt_ready rose after a flush word while %0d misses are at the shader", open_misses));
      else if (cycle - flush_accepted <= SWEEP_CYCLES || cycle - last_writeback_cycle <= SWEEP_CYCLES)
        fail($sformatf("pt_ready rose %0d cycles after a flush word and %0d after the last write-back, before the sweep could end",
                       cycle - flush_accepted, cycle - last_writeback_cycle));
      if (flush_settled >= 0 && int'(cycle - flush_settled) > flush_wait_max)
        flush_wait_max = int'(cycle - flush_settled);
      flush_count++;
      flush_pending = 1'b0;
      return;
    end
    if (flush_settled < 0 && rows_expected.size() == 0 && open_misses == 0)
      flush_settled = cycle;
    if (flush_settled >= 0 && cycle - flush_settled == FLUSH_READY_BOUND)
      fail($sformatf("pt_ready still low %0d cycles after a flush word found nothing left to wait for",
                     FLUSH_READY_BOUND));
  endtask

  // Outputs quiet and readies low from the fourth cycle of reset to the end of the sweep
  task automatic watch_quiet();
    logic in_window;
    in_window = (!rst_n && reset_low >= RESET_ENTRY) || (rst_n && since_release <= SWEEP_CYCLES);
    if (in_window) begin
      if (pt_ready || wb_ready != 2'b00 || fr_ready != 2'b00)
        fail($sformatf("ready high in reset or sweep: pt %b wb %b fr %b", pt_ready, wb_ready, fr_ready));
      if (ds_valid != 2'b00 || pa_valid || fd_valid != 2'b00)
        fail($sformatf("valid high in reset or sweep: ds %b pa %b fd %b", ds_valid, pa_valid, fd_valid));
    end
    if (rst_n && ready_rise_cycle < 0 && pt_ready)
      ready_rise_cycle = cycle;
    if (rst_n && ready_rise_cycle < 0 && since_release > READY_BOUND)
      fail($sformatf("pt_ready still low %0d cycles after reset", since_release));
  endtask

  // Transfers taken in the first cycle of a ready
  task automatic watch_ready_rise();
    if (pt_valid && pt_ready && !pt_ready_d1)
      ready_rise_transfers[0]++;
    for (int lane = 0; lane < 2; lane++) begin
      if (wb_valid[lane] && wb_ready[lane] && !wb_ready_d1[lane])
        ready_rise_transfers[1]++;
      if (fr_valid[lane] && fr_ready[lane] && !fr_ready_d1[lane])
        ready_rise_transfers[2]++;
    end
  endtask

  // Oldest waiting rows, for the log of a hang
  function automatic void show_waiting_rows();
    for (int position = 0; position < rows_expected.size() && position < 4; position++) begin
      string text;
      text = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (rows_expected[position].lanes[lane])
          text = {text, $sformatf(" %08x (bank %0d set %0d)", rows_expected[position].keys[32 * lane +: 32],
                                  hash_bank(rows_expected[position].select, rows_expected[position].keys[32 * lane +: 32]),
                                  hash_set(rows_expected[position].select, rows_expected[position].keys[32 * lane +: 32]))};
      end
      $display("waiting row %0d, accepted in cycle %0d:%s", position, rows_expected[position].accepted, text);
    end
    $display("assembly holds %0d copies and %0d fetches, the shader %0d vertices",
             copies_held, fetches_open, shader_outstanding);
  endfunction

  // Half of the strays name a way of a set that the key pool crowds
  function automatic logic [9:0] stray_target();
    if (pool.size() > 0 && chance(50))
      return {index_place(1'b0, pool[random_below(pool.size())]), 2'(random_next())};
    return 10'(random_next());
  endfunction

  // Monitors run in the order in which one cycle's events can depend on each
  // other: a dispatch sampled with a release of the same index is an error.

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      reset_low++;
      since_release = 0;
      ready_rise_cycle = -1;
      reset_first_accept = -1;
    end else begin
      since_release++;
      if (since_release == 1)
        reset_low = 0;
    end

    watch_quiet();

    if (!rst_n) begin
      clear_scoreboard();
      epoch++;
      epoch_start = cycle;
      flush_pending = 1'b0;
    end else begin
      watch_ready_rise();
      watch_fetch();
      watch_dispatch();
      watch_writeback();
      watch_rows();
      watch_release();
      watch_flush();
      watch_points();
    end

    if (trace && rst_n)
      $display("trace %0d pt %b%b ds %b/%b wb %b/%b %03x %03x pa %b/%b fr %b/%b fd %b rel %b rows %0d shader %0d copies %0d",
               cycle, pt_valid, pt_ready, ds_valid, ds_ready, wb_valid, wb_ready, wb_index[9:0], wb_index[19:10],
               pa_valid, pa_ready, fr_valid, fr_ready, fd_valid, rel_valid, rows_expected.size(), shader_outstanding,
               copies_held);

    // history for the two-cycle ready rule
    pa_ready_d2 = pa_ready_d1;
    pa_ready_d1 = pa_ready;
    ds_ready_d2 = ds_ready_d1;
    ds_ready_d1 = ds_ready;
    pt_ready_d1 = pt_ready;
    wb_ready_d1 = wb_ready;
    fr_ready_d1 = fr_ready;

    // point source: a presented beat follows the queue in reset, and otherwise
    // stays until taken or, now and then, is withdrawn for a while
    if (!rst_n || !pt_valid || pt_ready || chance(withdraw_percent)) begin
      pt_valid <= 1'b0;
      if (source_queue.size() > 0 && (!rst_n || !chance(source_gap_percent))) begin
        pt_valid <= 1'b1;
        pt_cfg <= source_queue[0].cfg;
        pt_lane <= source_queue[0].lanes;
        pt_key <= source_queue[0].keys;
      end
    end

    // random releases while the block is in reset or sweeping
    if (stray_enable && (!rst_n || since_release < STRAY_WINDOW)) begin
      stray_active <= 1'b1;
      stray_valid <= 4'(random_next());
      for (int lane = 0; lane < 4; lane++)
        stray_index[10 * lane +: 10] <= stray_target();
    end else begin
      stray_active <= 1'b0;
    end

    // watchdog
    if ((rows_expected.size() > 0 || source_queue.size() > 0 || copies_held > 0 || shader_outstanding > 0) &&
        cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d rows and %0d beats waiting",
                     STALL_LIMIT, rows_expected.size(), source_queue.size()));
      show_waiting_rows();
      $display("BENCH FAIL %s: hung", test_name);
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("run passed %0d cycles", max_cycles));
      $display("BENCH FAIL %s: timed out", test_name);
      $finish;
    end
  end

  // Sequences act on the falling edge, away from the sampling edge

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic friendly_knobs();
    source_gap_percent = 0;
    withdraw_percent = 0;
    shader_latency_min = 64;
    shader_latency_max = 64;
    shader_ready_percent = 100;
    shader_delay_percent = 0;
    shader_spread = 1'b0;
    shader_hold = 1'b0;
    assembly_ready_percent = 100;
    assembly_fetch_percent = 100;
    release_min = 32;
    release_max = 32;
    release_hold = 1'b0;
    release_direct = 1'b0;
    wb_ready_required = 1'b0;
  endtask

  task automatic stress_knobs();
    source_gap_percent = 30;
    withdraw_percent = 10;
    shader_latency_min = 32;
    shader_latency_max = 160;
    shader_ready_percent = 70;
    shader_delay_percent = 30;
    assembly_ready_percent = 70;
    assembly_fetch_percent = 70;
    release_min = 0;
    release_max = 64;
  endtask

  // Reset of the block and of the bench models together
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    source_queue.delete();
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    while (!(rst_n && ready_rise_cycle >= 0))
      @(negedge clk);
  endtask

  function automatic bit idle();
    return source_queue.size() == 0 && rows_expected.size() == 0 && copies_held == 0 && fetches_open == 0 &&
           shader_outstanding == 0 && !pt_valid;
  endfunction

  // Everything delivered, fetched, released and written back
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 16) begin
      @(negedge clk);
      if (idle() && ds_valid == 2'b00 && pa_valid == 1'b0 && fd_valid == 2'b00 && wb_valid == 2'b00 &&
          rel_valid == 4'b0000)
        quiet++;
      else
        quiet = 0;
    end
    for (int index = 0; index < 1024; index++) begin
      if (index_holds[index] != 0 || index_dispatched[index])
        fail($sformatf("index %03x still held after drain", index));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (fetch_order[bank].size() != 0)
        fail($sformatf("bank %0d has %0d fetches unanswered", bank, fetch_order[bank].size()));
    end
  endtask

  // All-hit beat of four banks into an idle block: warm the keys, then time them
  task automatic probe_hits(int patch, int column, int row);
    logic [31:0] corner [4];
    corner[0] = grid_key(patch, column, row);
    corner[1] = grid_key(patch, column + 1, row);
    corner[2] = grid_key(patch, column, row + 1);
    corner[3] = grid_key(patch, column + 1, row + 1);
    friendly_knobs();
    release_min = 4;
    release_max = 4;
    push_points(4'b1111, corner[0], corner[1], corner[2], corner[3]);
    drain();
    push_points(4'b1111, corner[0], corner[1], corner[2], corner[3], 0, 1);
    drain();
  endtask

  // Key pool crowding a few sets of each bank under both matrices
  task automatic build_pool();
    pool.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < 2; group++) begin
        for (int tag = 0; tag < 5; tag++)
          pool.push_back(key_at(1'b0, 2'(bank), 6'(bank * 7 + group * 29 + 3), 24'(random_next())));
      end
      for (int tag = 0; tag < 5; tag++)
        pool.push_back(key_at(1'b1, 2'(bank), 6'(bank * 13 + 5), 24'(random_next())));
    end
    for (int point = 0; point < 16; point++)
      pool.push_back(grid_key(random_below(4), random_below(17), random_below(17)));
  endtask

  function automatic logic [31:0] pool_key();
    return pool[random_below(pool.size())];
  endfunction

  // Random beats from the pool: duplicates, empty beats, rare configuration words
  task automatic push_random_beats(int count, int config_percent);
    logic [31:0] lane_key [4];
    logic [3:0]  lanes;
    for (int beat = 0; beat < count; beat++) begin
      if (chance(config_percent)) begin
        push_config({30'h0, chance(50), 1'(random_next())});
        continue;
      end
      lanes = 4'(random_next());
      if (lanes == 4'b0000 && random_below(4) != 0)
        lanes = 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane > 0 && chance(25))
          lane_key[lane] = lane_key[random_below(lane)];
        else
          lane_key[lane] = pool_key();
      end
      push_points(lanes, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
    end
  endtask

  task automatic wait_source_below(int count);
    while (source_queue.size() > count)
      @(negedge clk);
  endtask

  task automatic test_workload();
    longint cycles;
    real    rate;
    int     peak;
    int     busiest;
    friendly_knobs();
    for (int patch = 0; patch < patches; patch++)
      push_patch(patch, 16, 8'd0);
    drain();

    cycles = last_row_cycle - first_accept_cycle + 1;
    rate = real'(points_accepted) / real'(cycles);
    peak = 0;
    busiest = 0;
    for (int bank = 0; bank < 4; bank++) begin
      $display("bank %0d peak misses at the shader %0d", bank, bank_peak[bank]);
      if (bank_peak[bank] > peak) begin
        peak = bank_peak[bank];
        busiest = bank;
      end
    end
    $display("points %0d in %0d cycles, %0d dispatches, %0d fetches", points_accepted, cycles,
             dispatches_total, fetches_total);
    $display("FIGURE points_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE peak_tracker_use %0d", peak);
    $display("FIGURE peak_tracker_bank %0d", busiest);
    $display("FIGURE workload_start_ns %0.1f", first_accept_time);
    $display("FIGURE workload_end_ns %0.1f", last_row_time);
    if (rate < 2.5)
      $display("points_per_cycle %0.3f is below the goal of 2.5", rate);

    probe_hits(15, 3, 7);
    probe_hits(15, 12, 14);
    probe_hits(14, 0, 0);
  endtask

  task automatic test_random();
    stress_knobs();
    build_pool();
    push_random_beats(1200, 1);
    drain();
    push_config(32'h0000_0002);
    drain();
    probe_hits(9, 4, 4);
  endtask

  task automatic test_reset();
    stress_knobs();
    build_pool();
    stray_enable = 1'b1;

    // reset in mid-traffic
    push_random_beats(400, 0);
    wait_cycles(100 + random_below(100));
    for (int count = 0; count < 2000; count++) begin
      if (shader_outstanding > 0 && rows_expected.size() > 0 && fetches_open > 0)
        break;
      @(negedge clk);
    end
    if (shader_outstanding == 0 || rows_expected.size() == 0 || fetches_open == 0)
      fail("reset test found no traffic in flight");
    fork
      apply_reset(RESET_CYCLES);
      begin
        wait_cycles(2);
        push_points(4'b1111, pool_key(), pool_key(), pool_key(), pool_key());
      end
    join
    wait_ready();
    wait_cycles(1);
    if (reset_first_accept != ready_rise_cycle)
      fail($sformatf("pt_ready rose in cycle %0d but the waiting beat went in at %0d",
                     ready_rise_cycle, reset_first_accept));

    // second reset right after, with the first beat in flight
    push_random_beats(40, 0);
    wait_cycles(3);
    fork
      apply_reset(RESET_CYCLES);
      begin
        wait_cycles(5);
        push_points(4'b0101, pool_key(), pool_key(), pool_key(), pool_key());
      end
    join

    // third reset during the sweep
    wait_cycles(20);
    apply_reset(RESET_CYCLES);
    push_points(4'b1011, pool_key(), pool_key(), pool_key(), pool_key());
    wait_ready();
    wait_cycles(1);
    if (reset_first_accept != ready_rise_cycle)
      fail($sformatf("pt_ready rose in cycle %0d but the waiting beat went in at %0d",
                     ready_rise_cycle, reset_first_accept));
    stray_enable = 1'b0;

    // the slots that stray releases named must still work
    push_random_beats(400, 1);
    drain();

    read_return_reset();
  endtask

  // Reset while every bank has reads queued and both fetch lanes answer in every
  // cycle. The responses that were still inside the block must not leave it
  // after the reset.
  task automatic read_return_reset();
    int streak;
    friendly_knobs();
    release_min = 4;
    release_max = 4;

    // 32 quads shaded and released, then fetched again in a burst of hits
    for (int quad = 0; quad < 32; quad++)
      push_quad(200, 2 * (quad % 8), 2 * (quad / 8));
    drain();
    for (int quad = 0; quad < 32; quad++)
      push_quad(200, 2 * (quad % 8), 2 * (quad / 8));

    streak = 0;
    for (int count = 0; count < 400 && !(streak >= 8 && fetches_open >= 16); count++) begin
      @(negedge clk);
      streak = fd_valid == 2'b11 ? streak + 1 : 0;
    end
    if (streak < 8 || fetches_open < 16)
      fail($sformatf("reset test found no steady read returns: %0d cycles on both lanes, %0d fetches open",
                     streak, fetches_open));
    $display("reset after %0d cycles of read returns on both lanes, %0d fetches open", streak, fetches_open);
    apply_reset(RESET_CYCLES);
    push_points(4'b1111, grid_key(201, 0, 0), grid_key(201, 1, 0), grid_key(201, 0, 1), grid_key(201, 1, 1));
    wait_ready();
    wait_cycles(1);
    if (reset_first_accept != ready_rise_cycle)
      fail($sformatf("pt_ready rose in cycle %0d but the waiting beat went in at %0d",
                     ready_rise_cycle, reset_first_accept));
    drain();
  endtask

  task automatic test_flush();
    logic [31:0] keys [$];
    logic [31:0] aliases [$];
    stress_knobs();
    shader_latency_min = 96;
    shader_latency_max = 160;
    source_gap_percent = 10;
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 17; column++)
        keys.push_back(grid_key(5, column, row));
    end
    foreach (keys[position])
      aliases.push_back(alias_key(1'b0, 1'b1, keys[position]));

    // plain flush behind misses still at the shader
    push_references(keys);
    push_config(32'h0000_0002);
    push_references(keys);
    push_references(keys);

    // hash change: the aliases meet the tags of the keys
    push_config(32'h0000_0001);
    push_references(aliases);
    push_references(keys);

    // back to matrix 0 with a flush, where the keys meet the tags of the aliases
    push_config(32'h0000_0002);
    push_references(aliases);
    push_config(32'h0000_0000);
    push_references(keys);
    push_references(aliases);

    // a word that changes nothing
    push_config(32'h0000_0000);
    push_references(keys);
    drain();
  endtask

  task automatic test_miss_storm();
    logic [31:0] lane_key [4];
    int          count;
    int          expected;
    friendly_knobs();
    shader_latency_min = 160;
    shader_latency_max = 160;
    count = 0;
    expected = 0;

    // bank 1 alone, then banks 2 and 3 together
    for (int number = 0; number < 256; number++) begin
      lane_key[count] = key_at(1'b0, 2'd1, 6'(number % 64), 24'(number / 64 + 24'h5a0000));
      count++;
      if (count == 4) begin
        push_points(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        count = 0;
      end
    end
    for (int number = 0; number < 128; number++) begin
      lane_key[count] = key_at(1'b0, 2'(2 + number % 2), 6'(number / 2 % 64), 24'(number / 128 + 24'h3c0000));
      count++;
      if (count == 4) begin
        push_points(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        count = 0;
      end
    end
    expected = 384;
    drain();

    // Misses pile up in all four banks while the shader is not ready. With
    // ds_ready then held high, dispatch must send two of them a cycle: the
    // misses of a full tracker in every bank may take at most
    // DISPATCH_WINDOW cycles from the first dispatch to the last, and at
    // least DISPATCH_PAIRS of those cycles must carry two.
    shader_ready_percent = 0;
    shader_latency_min = 16;
    shader_latency_max = 16;
    wait_cycles(4);
    for (int number = 0; number < 4 * TRACKER_ENTRIES; number++) begin
      lane_key[count] = key_at(1'b0, 2'(number % 4), 6'(number / 4), 24'h2d0000);
      count++;
      if (count == 4) begin
        push_points(4'b1111, lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
        count = 0;
      end
    end
    expected += 4 * TRACKER_ENTRIES;
    wait_source_below(0);
    wait_cycles(40);
    if (dispatches_total != expected - 4 * TRACKER_ENTRIES)
      fail("dispatch went on while ds_ready was low");
    dispatch_measure = 1'b1;
    shader_ready_percent = 100;
    for (int count_down = 200; count_down > 0 && dispatches_total < expected; count_down--)
      @(negedge clk);
    dispatch_measure = 1'b0;
    $display("dispatch of %0d waiting misses: %0d cycles, %0d of them with two",
             dispatch_counted, dispatch_last_cycle - dispatch_first_cycle + 1, dispatch_pairs);
    if (dispatch_counted != 4 * TRACKER_ENTRIES)
      fail($sformatf("%0d of %0d waiting misses dispatched within 200 cycles", dispatch_counted, 4 * TRACKER_ENTRIES));
    else if (dispatch_last_cycle - dispatch_first_cycle + 1 > DISPATCH_WINDOW || dispatch_pairs < DISPATCH_PAIRS)
      fail($sformatf("%0d waiting misses took %0d cycles with %0d pairs, two a cycle needs at most %0d and %0d",
                     dispatch_counted, dispatch_last_cycle - dispatch_first_cycle + 1, dispatch_pairs,
                     DISPATCH_WINDOW, DISPATCH_PAIRS));
    drain();

    if (dispatches_total != expected)
      fail($sformatf("%0d distinct missing keys gave %0d dispatches", expected, dispatches_total));
    foreach (key_dispatches[key]) begin
      if (key_dispatches[key] != 1)
        fail($sformatf("key %s dispatched %0d times", key_text(key), key_dispatches[key]));
    end
    $display("miss storm: peak misses at the shader per bank %0d %0d %0d %0d",
             bank_peak[0], bank_peak[1], bank_peak[2], bank_peak[3]);
    if (bank_peak[1] < TRACKER_ENTRIES / 2)
      fail($sformatf("storm reached only %0d misses in flight in bank 1", bank_peak[1]));

    resident_beside_miss();
  endtask

  // A cached key must hit while a miss of another key of its set waits at the
  // shader, whichever tracker entry that miss holds. Misses in other sets take
  // the entries below it, and one entry stays free for the lookups of the
  // residents. The residents are released beforehand, so that a resident
  // wrongly taken for a miss is shaded again rather than only retried.
  task automatic resident_beside_miss();
    logic [31:0] resident [3];
    logic [31:0] newcomer;
    longint      dispatch_goal;
    longint      accepted_goal;
    friendly_knobs();
    shader_latency_min = 8;
    shader_latency_max = 8;
    release_min = 4;
    release_max = 4;

    // every way empty
    push_config(32'h0000_0002);
    drain();

    for (int entry = 0; entry < TRACKER_ENTRIES - 1; entry++) begin
      for (int way = 0; way < 3; way++)
        resident[way] = key_at(1'b0, 2'd0, 6'(entry), 24'h4e0000 + 24'(way));
      newcomer = key_at(1'b0, 2'd0, 6'(entry), 24'h4e0003);
      push_points(4'b0111, resident[0], resident[1], resident[2], 0);
      drain();

      // misses held at the shader, the newcomer's last
      shader_hold = 1'b1;
      dispatch_goal = dispatches_total + entry + 1;
      for (int filler = 0; filler < entry; filler++) begin
        logic [31:0] other;
        other = key_at(1'b0, 2'd0, 6'(48 + filler % 8), 24'h4f0000 + 24'(16 * entry + filler));
        push_points(4'b0001, other, 0, 0, 0);
      end
      push_points(4'b0001, newcomer, 0, 0, 0);
      while (dispatches_total < dispatch_goal)
        @(negedge clk);

      accepted_goal = beats_accepted + 1;
      push_points(4'b0111, resident[2], resident[1], resident[0], 0);
      while (beats_accepted < accepted_goal)
        @(negedge clk);
      wait_cycles(RETRY_SETTLE);
      for (int way = 0; way < 3; way++) begin
        if (key_dispatches[resident[way]] != 1)
          fail($sformatf("cached key %s was shaded again beside a miss in tracker entry %0d",
                         key_text(resident[way]), entry));
      end
      shader_hold = 1'b0;
      drain();
    end
  endtask

  // Fill one set with referenced ways, then ask for more keys of it
  task automatic hold_set(logic [1:0] bank, logic [5:0] set, logic [23:0] tag_base);
    logic [31:0] resident [4];
    for (int way = 0; way < 4; way++)
      resident[way] = key_at(1'b0, bank, set, tag_base + 24'(way));
    push_points(4'b1111, resident[0], resident[1], resident[2], resident[3]);
  endtask

  task automatic wait_rows_delivered(longint count);
    while (rows_delivered < count)
      @(negedge clk);
  endtask

  task automatic test_retry();
    logic [31:0] resident [4];
    logic [31:0] extra [4];
    logic [31:0] other [3];
    longint      rows_before;
    friendly_knobs();
    shader_latency_min = 40;
    shader_latency_max = 40;
    release_hold = 1'b1;

    for (int way = 0; way < 4; way++) begin
      resident[way] = key_at(1'b0, 2'd2, 6'd9, 24'h100 + 24'(way));
      extra[way] = key_at(1'b0, 2'd2, 6'd9, 24'h200 + 24'(way));
    end
    for (int lane = 0; lane < 3; lane++)
      other[lane] = key_at(1'b0, 2'(lane == 2 ? 3 : lane), 6'd9, 24'h300 + 24'(lane));

    push_points(4'b1111, resident[0], resident[1], resident[2], resident[3]);
    wait_rows_delivered(1);
    rows_before = rows_delivered;
    push_points(4'b1111, extra[0], other[0], other[1], other[2]);
    push_points(4'b0011, resident[1], extra[1], 0, 0);
    push_points(4'b1111, extra[2], extra[3], other[0], resident[3]);
    push_points(4'b0001, other[2], 0, 0, 0);
    wait_cycles(400);
    if (rows_delivered != rows_before)
      fail("a beat needing a way of a set whose ways are all referenced was delivered");
    if (key_dispatches.exists(extra[0]))
      fail("a key was shaded into a set whose ways are all referenced");
    release_hold = 1'b0;
    drain();

    // the same with releases held for a shorter time, twice over
    for (int round = 0; round < 2; round++) begin
      release_hold = 1'b1;
      hold_set(2'd0, 6'(17 + round), 24'h400);
      push_points(4'b0111, key_at(1'b0, 2'd0, 6'(17 + round), 24'h500), other[1], other[2], 0);
      push_points(4'b1111, key_at(1'b0, 2'd0, 6'(17 + round), 24'h501), other[0],
                  key_at(1'b0, 2'd0, 6'(17 + round), 24'h502), key_at(1'b0, 2'd0, 6'(17 + round), 24'h400));
      wait_cycles(150);
      release_hold = 1'b0;
      drain();
    end
  endtask

  task automatic test_reuse();
    logic [31:0] group [4][6];
    logic [31:0] lane_key [4];
    friendly_knobs();
    shader_latency_min = 32;
    shader_latency_max = 48;
    release_min = 0;
    release_max = 6;
    for (int bank = 0; bank < 4; bank++) begin
      for (int member = 0; member < 6; member++)
        group[bank][member] = key_at(1'b0, 2'(bank), 6'(bank * 9 + 11), 24'h7700 + 24'(member * 3 + bank));
    end
    for (int beat = 0; beat < 500; beat++) begin
      for (int lane = 0; lane < 4; lane++)
        lane_key[lane] = group[random_below(4)][random_below(6)];
      push_points(4'(random_next() | 1), lane_key[0], lane_key[1], lane_key[2], lane_key[3]);
    end
    drain();
    $display("reuse: %0d dispatches, %0d fetches", dispatches_total, fetches_total);
    miss_behind_hit();
  endtask

  // A miss right behind a hit in one set must not evict the way just hit. The
  // hit's reference reaches the counters only after the miss has chosen its
  // victim. One set of each bank starts full and released. The hit visits each
  // way eight times, four with both keys in one beat and four in consecutive
  // beats, and every miss moves the rotating victim pointer, so it meets the
  // hit way in both forms.
  task automatic miss_behind_hit();
    logic [31:0] resident [4][4];
    logic [31:0] filled [4][4];
    logic [31:0] hit [4];
    logic [31:0] newcomer [4];
    logic [5:0]  set [4];
    logic [9:0]  slot;
    int          shaded [4];
    int          number;
    friendly_knobs();
    shader_latency_min = 8;
    shader_latency_max = 8;
    release_min = 0;
    release_max = 4;
    number = 0;

    // fill and release
    for (int bank = 0; bank < 4; bank++) begin
      set[bank] = 6'(bank * 9 + 15);
      for (int way = 0; way < 4; way++)
        filled[bank][way] = key_at(1'b0, 2'(bank), set[bank], 24'h6100 + 24'(way));
      push_points(4'b1111, filled[bank][0], filled[bank][1], filled[bank][2], filled[bank][3]);
    end
    drain();
    for (int bank = 0; bank < 4; bank++) begin
      for (int position = 0; position < 4; position++) begin
        slot = 10'(key_index[filled[bank][position]]);
        resident[bank][slot[1:0]] = filled[bank][position];
      end
    end

    for (int way = 0; way < 4; way++) begin
      for (int trial = 0; trial < 8; trial++) begin
        for (int bank = 0; bank < 4; bank++) begin
          hit[bank] = resident[bank][way];
          newcomer[bank] = key_at(1'b0, 2'(bank), set[bank], 24'h6200 + 24'(number));
          number++;
          shaded[bank] = key_dispatches[hit[bank]];
        end
        if (trial < 4) begin
          push_points(4'b1111, hit[0], newcomer[0], hit[1], newcomer[1]);
          push_points(4'b1111, hit[2], newcomer[2], hit[3], newcomer[3]);
        end else begin
          push_points(4'b1111, hit[0], hit[1], hit[2], hit[3]);
          push_points(4'b1111, newcomer[0], newcomer[1], newcomer[2], newcomer[3]);
        end
        drain();

        // hit keeps its slot
        for (int bank = 0; bank < 4; bank++) begin
          slot = 10'(key_index[newcomer[bank]]);
          if (key_index[hit[bank]] != int'({2'(bank), set[bank], 2'(way)}) || key_dispatches[hit[bank]] != shaded[bank])
            fail($sformatf("key %s lost way %0d of bank %0d set %0d to the miss behind its hit",
                           key_text(hit[bank]), way, bank, set[bank]));
          if (slot[1:0] == 2'(way))
            fail($sformatf("miss %s took way %0d of bank %0d set %0d, which the lookup just ahead hit",
                           key_text(newcomer[bank]), way, bank, set[bank]));
          resident[bank][slot[1:0]] = newcomer[bank];
        end
      end
    end
  endtask

  task automatic test_wb_spread();
    int batch;
    friendly_knobs();
    shader_spread = 1'b1;
    shader_latency_min = 1;
    shader_latency_max = 1;
    batch = 4 * TRACKER_ENTRIES;
    for (int round = 0; round < 3; round++) begin
      shader_hold = 1'b1;
      for (int quad = 0; quad < TRACKER_ENTRIES; quad++)
        push_quad(40 + round * 20 + quad / 8, 2 * (quad % 8), 2 * (round + quad / 8));
      for (int wait_count = 0; wait_count < 400 && shader_outstanding < batch; wait_count++)
        @(negedge clk);
      $display("wb_spread round %0d: %0d write-backs held at the shader", round, shader_outstanding);
      wait_cycles(4);
      wb_ready_required = 1'b1;
      shader_hold = 1'b0;
      while (shader_outstanding > 0)
        @(negedge clk);
      wait_cycles(2);
      wb_ready_required = 1'b0;
      drain();
    end
  endtask

  // Four corners of a quad, which lie in four banks
  function automatic void push_quad(int patch, int column, int row);
    push_points(4'b1111, grid_key(patch, column, row), grid_key(patch, column + 1, row),
                grid_key(patch, column, row + 1), grid_key(patch, column + 1, row + 1));
  endfunction

  task automatic test_slot_wrap();
    int column [256];
    int row [256];
    friendly_knobs();

    // one generation of every slot, the patch slot wrapping at 255
    for (int patch = 0; patch < 256; patch++) begin
      column[patch] = random_below(16);
      row[patch] = random_below(16);
      push_points(4'b1111, grid_key(patch, column[patch], row[patch]), grid_key(patch, column[patch] + 1, row[patch]),
                  grid_key(patch, column[patch], row[patch] + 1), grid_key(patch, column[patch], row[patch]), 8'd0);
    end

    // the next generation reuses slots, each after a flush
    for (int patch = 0; patch < 8; patch++) begin
      push_config(32'h0000_0002);
      push_points(4'b1111, grid_key(patch, column[patch], row[patch]), grid_key(patch, column[patch] + 1, row[patch]),
                  grid_key(patch, column[patch], row[patch] + 1), grid_key(patch, column[patch], row[patch]), 8'd1);
    end
    drain();
  endtask

  // Held rows and a paused stream on pa_
  localparam int BACKLOG_ROWS = 100;
  localparam int BACKLOG_HOLD = 140;
  localparam int BACKLOG_SLACK = 4;
  localparam int PAUSE_AT = 200;
  localparam int PAUSE_CYCLES = 30;
  localparam int PAUSE_SETTLE = 600;
  localparam int PAUSE_WINDOW = 300;
  localparam int STREAM_BEATS = 1280;

  // A row may leave in the fourth cycle after the bench raises pa_ready
  localparam int READY_TO_ROW = 4;

  function automatic logic [31:0] backlog_key(int bank, int set, int number);
    return key_at(1'b0, 2'(bank), 6'(set), 24'h5c0000 + 24'(number));
  endfunction

  // Two keys in every set of every bank, released again
  task automatic cache_backlog_keys();
    longint dispatch_goal;
    friendly_knobs();
    dispatch_goal = dispatches_total + 512;
    for (int set = 0; set < 64; set++) begin
      for (int number = 0; number < 2; number++)
        push_points(4'b1111, backlog_key(0, set, number), backlog_key(1, set, number),
                    backlog_key(2, set, number), backlog_key(3, set, number));
    end
    drain();
    if (dispatches_total != dispatch_goal)
      fail($sformatf("512 distinct keys gave %0d dispatches", dispatches_total - dispatch_goal + 512));
  endtask

  // Rows held back by pa_ready, or by a miss at the head whose write-back the
  // shader keeps, are let go at once and must then leave one a cycle
  task automatic held_rows(string shape);
    logic        behind_miss;
    int          count;
    longint      start;
    longint      accepted_goal;
    longint      rows_before;
    longint      dispatch_goal;
    longint      let_go;
    longint      first_row;
    int          span;
    friendly_knobs();
    behind_miss = shape == "miss";
    count = behind_miss ? BACKLOG_ROWS + 1 : BACKLOG_ROWS;
    rows_before = rows_delivered;
    accepted_goal = beats_accepted + count;
    dispatch_goal = dispatches_total + (behind_miss ? 1 : 0);

    if (behind_miss) begin
      shader_hold = 1'b1;
    end else begin
      assembly_ready_percent = 0;
      wait_cycles(4);
    end
    start = cycle;

    if (behind_miss)
      push_points(4'b0001, backlog_key(1, 5, 2), 0, 0, 0);
    for (int row = 0; row < BACKLOG_ROWS; row++) begin
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      first = backlog_key(row % 4, row % 64, row / 64);
      second = backlog_key((row + 1) % 4, row % 64, row / 64);
      third = backlog_key((row + 2) % 4, row % 64, row / 64);
      case (shape)
        "lanes": push_points(4'b1111, first, second, third, backlog_key((row + 3) % 4, row % 64, row / 64));
        "duplicate": push_points(4'b1111, first, second, first, third);
        "miss": push_points(4'b0001, backlog_key(row % 4, row / 4, 1), 0, 0, 0);
        default: push_points(4'b0001, backlog_key(row % 4, row / 4, 0), 0, 0, 0);
      endcase
    end

    while (beats_accepted < accepted_goal)
      @(negedge clk);
    while (cycle < start + BACKLOG_HOLD)
      @(negedge clk);
    if (rows_delivered != rows_before)
      fail($sformatf("%s: %0d rows left while held", shape, rows_delivered - rows_before));

    if (behind_miss)
      shader_hold = 1'b0;
    else
      assembly_ready_percent = 100;
    let_go = cycle;
    first_row = -1;
    for (int waited = 0; waited < 4 * count && rows_delivered < rows_before + count; waited++) begin
      @(negedge clk);
      if (first_row < 0 && rows_delivered > rows_before)
        first_row = last_row_cycle;
    end
    if (rows_delivered < rows_before + count) begin
      fail($sformatf("%s: %0d of %0d held rows left within %0d cycles", shape, rows_delivered - rows_before,
                     count, 4 * count));
    end else begin
      span = int'(last_row_cycle - first_row + 1);
      $display("backlog %s: %0d rows in %0d cycles, the first %0d cycles after the hold ended", shape, count, span,
               first_row - let_go);
      $display("FIGURE backlog_%s_cycles %0d", shape, span);
      if (span > count + BACKLOG_SLACK)
        fail($sformatf("%s: %0d held rows took %0d cycles on pa_, one a cycle allows %0d", shape, count, span,
                       count + BACKLOG_SLACK));
      if (!behind_miss && first_row - let_go > READY_TO_ROW + BACKLOG_SLACK)
        fail($sformatf("%s: the first held row left %0d cycles after pa_ready rose, bound %0d", shape,
                       first_row - let_go, READY_TO_ROW + BACKLOG_SLACK));
    end
    if (dispatches_total != dispatch_goal)
      fail($sformatf("%s: %0d dispatches where %0d were expected", shape,
                     dispatches_total - dispatch_goal + (behind_miss ? 1 : 0), behind_miss ? 1 : 0));
    drain();
  endtask

  // An all-hit stream of full beats, one a cycle, with one pause of pa_ready.
  // Some time after it the block must take one beat a cycle again, and once
  // the stream ends the rows left must leave one a cycle. Released copies are
  // held longer than a key takes to come round, so each vertex is fetched once.
  task automatic paused_stream();
    longint accepted_goal;
    longint rows_goal;
    longint dispatch_goal;
    longint accepted_start;
    longint rows_start;
    longint last_accept;
    int     backlog_start;
    int     backlog_end;
    int     backlog_final;
    int     taken;
    int     left;
    int     drain_cycles;
    int     drain_bound;
    friendly_knobs();
    release_min = 256;
    release_max = 256;
    accepted_goal = beats_accepted + STREAM_BEATS;
    rows_goal = rows_delivered + STREAM_BEATS;
    dispatch_goal = dispatches_total;
    for (int beat = 0; beat < STREAM_BEATS; beat++) begin
      int set;
      int number;
      set = beat / 2 % 64;
      number = beat % 2;
      push_points(4'b1111, backlog_key(beat % 4, set, number), backlog_key((beat + 1) % 4, set, number),
                  backlog_key((beat + 2) % 4, set, number), backlog_key((beat + 3) % 4, set, number));
    end

    // pause
    while (beats_accepted < accepted_goal - STREAM_BEATS + PAUSE_AT)
      @(negedge clk);
    assembly_ready_percent = 0;
    wait_cycles(PAUSE_CYCLES);
    assembly_ready_percent = 100;

    // window well after it
    wait_cycles(PAUSE_SETTLE);
    accepted_start = beats_accepted;
    rows_start = rows_delivered;
    backlog_start = rows_expected.size();
    wait_cycles(PAUSE_WINDOW);
    taken = int'(beats_accepted - accepted_start);
    left = int'(rows_delivered - rows_start);
    backlog_end = rows_expected.size();
    $display("paused stream: %0d beats taken and %0d rows left in %0d cycles from %0d cycles after the pause",
             taken, left, PAUSE_WINDOW, PAUSE_SETTLE);
    $display("paused stream: %0d rows waiting at the start of that window and %0d at its end", backlog_start,
             backlog_end);
    $display("FIGURE backlog_beats_per_cycle %0.3f", real'(taken) / real'(PAUSE_WINDOW));
    $display("FIGURE backlog_rows_per_cycle %0.3f", real'(left) / real'(PAUSE_WINDOW));
    if (taken < PAUSE_WINDOW - BACKLOG_SLACK)
      fail($sformatf("%0d all-hit beats taken in %0d cycles from %0d cycles after a pause of pa_ready, %0d needed",
                     taken, PAUSE_WINDOW, PAUSE_SETTLE, PAUSE_WINDOW - BACKLOG_SLACK));
    if (left < PAUSE_WINDOW - BACKLOG_SLACK)
      fail($sformatf("%0d rows left in %0d cycles from %0d cycles after a pause of pa_ready, %0d needed",
                     left, PAUSE_WINDOW, PAUSE_SETTLE, PAUSE_WINDOW - BACKLOG_SLACK));

    // the rows left when the stream ends
    while (beats_accepted < accepted_goal)
      @(negedge clk);
    last_accept = cycle;
    backlog_final = rows_expected.size();
    for (int waited = 0; waited < 4 * backlog_final + 100 && rows_delivered < rows_goal; waited++)
      @(negedge clk);
    drain_cycles = int'(last_row_cycle - last_accept);
    drain_bound = (backlog_final > HIT_LATENCY_BOUND ? backlog_final : HIT_LATENCY_BOUND) + BACKLOG_SLACK;
    $display("paused stream: %0d rows waiting at the last beat, the last row %0d cycles later", backlog_final,
             drain_cycles);
    $display("FIGURE backlog_drain_cycles %0d", drain_cycles);
    if (rows_delivered < rows_goal)
      fail($sformatf("%0d of %0d rows of the stream left", rows_delivered - rows_goal + STREAM_BEATS, STREAM_BEATS));
    else if (drain_cycles > drain_bound)
      fail($sformatf("%0d rows waiting at the end of the stream took %0d cycles to leave, one a cycle allows %0d",
                     backlog_final, drain_cycles, drain_bound));
    if (dispatches_total != dispatch_goal)
      fail($sformatf("the all-hit stream caused %0d dispatches", dispatches_total - dispatch_goal));
    drain();
  endtask

  task automatic test_backlog();
    cache_backlog_keys();
    held_rows("single");
    held_rows("lanes");
    held_rows("duplicate");
    held_rows("miss");
    paused_stream();
  endtask

  task automatic test_retry_order();
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] later [3];
    friendly_knobs();
    shader_latency_min = 40;
    shader_latency_max = 40;

    for (int round = 0; round < 2; round++) begin
      first_key = key_at(1'b0, 2'd3, 6'(40 + round), 24'h900);
      second_key = key_at(1'b0, 2'd3, 6'(40 + round), 24'h901);
      for (int number = 0; number < 3; number++)
        later[number] = key_at(1'b0, 2'd3, 6'(40 + round), 24'h910 + 24'(number));

      release_hold = 1'b1;
      hold_set(2'd3, 6'(40 + round), 24'h800);
      wait_rows_delivered(rows_delivered + 1);
      if (round == 0) begin
        // K, X, K, Y1..Y3 in beats of their own
        push_points(4'b0001, first_key, 0, 0, 0);
        push_points(4'b0001, second_key, 0, 0, 0);
        push_points(4'b0001, first_key, 0, 0, 0);
        for (int number = 0; number < 3; number++)
          push_points(4'b0001, later[number], 0, 0, 0);
      end else begin
        // the same within beats, with a merged duplicate
        push_points(4'b0111, first_key, second_key, first_key, 0);
        push_points(4'b1111, later[0], first_key, later[1], later[2]);
      end
      wait_cycles(300);
      release_hold = 1'b0;
      drain();
    end
  endtask

  // One cycle of releases named by the bench
  task automatic release_lanes(logic [3:0] valid, logic [39:0] index);
    direct_valid = valid;
    direct_index = index;
    wait_cycles(1);
    direct_valid = '0;
  endtask

  // The queued tokens in order, four lanes a cycle
  task automatic release_tokens_in_order();
    logic [3:0]  valid;
    logic [39:0] index;
    int          lane;
    valid = '0;
    index = '0;
    lane = 0;
    foreach (release_tokens[position]) begin
      index[10 * lane +: 10] = release_tokens[position];
      valid[lane] = 1'b1;
      lane++;
      if (lane == 4) begin
        release_lanes(valid, index);
        valid = '0;
        lane = 0;
      end
    end
    if (valid != '0)
      release_lanes(valid, index);
    release_tokens.delete();
  endtask

  // Five of the six references of every index, by the four ways of a set at a
  // time. Two cycles release two ways each, on two lanes per way, and three
  // cycles release one copy of each way on its own lane, moving the ways from
  // lane to lane. The two lanes of a way are neighbours, except in the second
  // cycle of odd sets, where one way takes lanes 0 and 2 and the other lanes 1
  // and 3. A counter takes a release apart from the merge only as the first
  // lane naming its slot, so the last copy goes alone on the one lane that the
  // three cycles left out (last_lane).
  task automatic release_down_to_one();
    logic [9:0] way_index [4];
    int         turn;
    for (int set = 0; set < 64; set++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int way = 0; way < 4; way++)
          way_index[way] = {2'(bank), 6'(set), 2'(way)};
        turn = (set + bank) % 4;
        for (int pair = 0; pair < 2; pair++) begin
          logic [39:0] index;
          for (int lane = 0; lane < 4; lane++) begin
            if (pair == 1 && set % 2 == 1)
              index[10 * lane +: 10] = way_index[2 + (lane + set / 2) % 2];
            else
              index[10 * ((lane + turn) % 4) +: 10] = way_index[2 * pair + lane / 2];
          end
          release_lanes(4'b1111, index);
        end
        for (int step = 0; step < 3; step++) begin
          logic [39:0] index;
          for (int lane = 0; lane < 4; lane++)
            index[10 * lane +: 10] = way_index[(lane + step) % 4];
          release_lanes(4'b1111, index);
        end
      end
    end
  endtask

  function automatic int last_lane(logic [9:0] index);
    return (int'(index[1:0]) + 1) % 4;
  endfunction

  task automatic release_on_last_lanes(logic [9:0] indices [4]);
    logic [3:0]  left;
    logic [3:0]  valid;
    logic [39:0] index;
    left = 4'b1111;
    while (left != '0) begin
      valid = '0;
      index = '0;
      for (int number = 0; number < 4; number++) begin
        if (left[number] && !valid[last_lane(indices[number])]) begin
          valid[last_lane(indices[number])] = 1'b1;
          index[10 * last_lane(indices[number]) +: 10] = indices[number];
          left[number] = 1'b0;
        end
      end
      release_lanes(valid, index);
    end
  endtask

  task automatic wait_rows_within(longint count, int limit, string what);
    for (int waited = 0; waited < limit && rows_delivered < count; waited++)
      @(negedge clk);
    if (rows_delivered < count)
      fail($sformatf("%s: %0d of %0d rows delivered after %0d cycles", what, rows_delivered, count, limit));
  endtask

  // Every one of the 1,024 slots is referenced at once, released down to one
  // reference and then handed to a second set of keys. A count that is too
  // high keeps a key from its slot and hangs the run, and a count that drops
  // to zero early lets a key take a slot that assembly still holds.
  task automatic test_every_slot();
    logic [31:0] resident [4][64][4];
    logic [31:0] fresh [4][64][4];
    logic [31:0] crowded;
    logic [9:0]  crowded_index;
    logic [9:0]  leaving [4];
    longint      rows_goal;
    longint      accepted_goal;
    longint      dispatch_goal;
    friendly_knobs();
    shader_latency_min = 8;
    shader_latency_max = 40;
    release_direct = 1'b1;
    // The resident tags of a set differ from each other in at least two bits,
    // and each fresh tag differs from its resident in one bit only, which
    // walks over all 24 tag bits from set to set. A stuck tag bit then makes
    // a fresh key hit its resident.
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 64; set++) begin
        for (int number = 0; number < 4; number++) begin
          logic [23:0] tag;
          tag = 24'h6a0000 ^ (24'(number) * 24'h030303);
          resident[bank][set][number] = key_at(1'b0, 2'(bank), 6'(set), tag);
          fresh[bank][set][number] = key_at(1'b0, 2'(bank), 6'(set), tag ^ (24'h1 << ((set + number) % 24)));
        end
      end
    end
    rows_goal = rows_delivered;

    // four keys to every set, each first taking two references in one lookup,
    // then four more in beats of four banks
    for (int set = 0; set < 64; set++) begin
      for (int number = 0; number < 4; number++) begin
        if (number % 2 == 0) begin
          push_points(4'b1111, resident[0][set][number], resident[0][set][number],
                      resident[1][set][number], resident[1][set][number]);
          push_points(4'b1111, resident[2][set][number], resident[3][set][number],
                      resident[2][set][number], resident[3][set][number]);
        end else begin
          push_points(4'b1111, resident[2][set][number], resident[3][set][number],
                      resident[3][set][number], resident[2][set][number]);
          push_points(4'b1111, resident[0][set][number], resident[0][set][number],
                      resident[1][set][number], resident[1][set][number]);
        end
        rows_goal += 2;
      end
    end
    for (int turn = 0; turn < 4; turn++) begin
      for (int set = 0; set < 64; set++) begin
        for (int number = 0; number < 4; number++) begin
          push_points(4'b1111, resident[turn][set][number], resident[(turn + 1) % 4][set][number],
                      resident[(turn + 2) % 4][set][number], resident[(turn + 3) % 4][set][number]);
          rows_goal++;
        end
      end
    end

    // One key is taken to 63 references. A beat of four lanes of it would take
    // the count to 67 and a single lane after it to 64, so neither may leave
    // until releases come.
    crowded = resident[random_below(4)][random_below(64)][random_below(4)];
    for (int beat = 0; beat < 14; beat++)
      push_points(4'b1111, crowded, crowded, crowded, crowded);
    push_points(4'b0010, fresh[0][0][0], crowded, fresh[0][0][0], fresh[1][1][1]);
    push_points(4'b1111, crowded, crowded, crowded, crowded);
    push_points(4'b0100, fresh[1][1][1], fresh[2][2][2], crowded, fresh[3][3][3]);
    rows_goal += 17;

    wait_source_below(0);
    while (rows_delivered < rows_goal - 2 || fetches_open > 0)
      @(negedge clk);
    wait_cycles(200);
    if (rows_delivered != rows_goal - 2)
      fail($sformatf("%0d rows delivered, but a key held 63 times cannot take four or one more", rows_delivered));
    for (int index = 0; index < 1024; index++) begin
      if (index_holds[index] == 0)
        fail($sformatf("index %03x is not referenced after four keys went to each set", index));
    end
    crowded_index = 10'(key_index[crowded]);
    if (index_holds[crowded_index] != 63)
      fail($sformatf("key %s holds %0d references, not 63", key_text(crowded), index_holds[crowded_index]));

    // four lanes release the crowded index in one cycle, then two more
    release_lanes(4'b1111, {4{crowded_index}});
    wait_rows_within(rows_goal - 1, 300, "four references released from 63");
    release_lanes(4'b1100, {crowded_index, crowded_index, 20'h0});
    wait_rows_within(rows_goal, 300, "two more released");
    while (fetches_open > 0)
      @(negedge clk);
    wait_cycles(4);

    // every index down to one reference
    while (index_holds[crowded_index] > 6) begin
      for (int lane = 0; lane < 4 && index_holds[crowded_index] - release_tokens.size() > 6; lane++)
        release_tokens.push_back(crowded_index);
      release_tokens_in_order();
      wait_cycles(1);
    end
    for (int index = 0; index < 1024; index++) begin
      if (index_holds[index] != 6)
        fail($sformatf("index %03x holds %0d references, not 6", index, index_holds[index]));
    end
    release_down_to_one();
    wait_cycles(8);
    for (int index = 0; index < 1024; index++) begin
      if (index_holds[index] != 1)
        fail($sformatf("index %03x holds %0d references after the releases", index, index_holds[index]));
    end

    // A second set of keys, one beat of four banks at a time. Each beat finds
    // every way of its sets referenced and must wait, and it takes the slots
    // that the bench releases after RETRY_SETTLE cycles.
    for (int set = 0; set < 64; set++) begin
      for (int number = 0; number < 4; number++) begin
        dispatch_goal = dispatches_total + 4;
        accepted_goal = beats_accepted + 1;
        push_points(4'b1111, fresh[number][set][number], fresh[(number + 1) % 4][set][number],
                    fresh[(number + 2) % 4][set][number], fresh[(number + 3) % 4][set][number]);
        rows_goal++;
        while (beats_accepted < accepted_goal)
          @(negedge clk);
        wait_cycles(RETRY_SETTLE);
        if (dispatches_total != dispatch_goal - 4)
          fail($sformatf("a key of set %0d was shaded while all its ways were referenced", set));
        for (int bank = 0; bank < 4; bank++)
          leaving[bank] = 10'(key_index[resident[bank][set][number]]);
        release_on_last_lanes(leaving);
        while (dispatches_total < dispatch_goal)
          @(negedge clk);
      end
    end
    while (rows_delivered < rows_goal || fetches_open > 0)
      @(negedge clk);
    wait_cycles(8);
    for (int index = 0; index < 1024; index++) begin
      if (index_holds[index] != 1)
        fail($sformatf("index %03x holds %0d references after the second set of keys", index, index_holds[index]));
    end

    // the second set leaves in a shuffled order
    for (int index = 0; index < 1024; index++)
      release_tokens.push_back(10'(index));
    for (int position = 1023; position > 0; position--) begin
      int          other;
      logic [9:0]  swap;
      other = random_below(position + 1);
      swap = release_tokens[position];
      release_tokens[position] = release_tokens[other];
      release_tokens[other] = swap;
    end
    release_tokens_in_order();
    release_direct = 1'b0;
    drain();
  endtask

  // Main

  initial begin
    rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_lane = '0;
    pt_cfg = 1'b0;
    pt_key = '0;
    scan_en = 1'b0;
    scan_in = '0;
    stray_enable = 1'b0;
    stray_active = 1'b0;
    stray_valid = '0;
    stray_index = '0;
    direct_valid = '0;
    direct_index = '0;
    flush_pending = 1'b0;
    flush_accepted = 0;
    flush_settled = -1;
    last_writeback_cycle = -1000000;
    flush_count = 0;
    flush_wait_max = 0;
    dispatch_measure = 1'b0;
    dispatch_first_cycle = -1;
    dispatch_last_cycle = -1;
    dispatch_counted = 0;
    dispatch_pairs = 0;
    for (int patch = 0; patch < 256; patch++)
      patch_generation[patch] = '0;
    errors = 0;
    cycle = 0;
    epoch = 0;
    epoch_start = 0;
    points_accepted = 0;
    beats_accepted = 0;
    rows_delivered = 0;
    dispatches_total = 0;
    writebacks_total = 0;
    fetches_total = 0;
    first_accept_cycle = -1;
    last_row_cycle = -1;
    first_accept_time = 0;
    last_row_time = 0;
    last_progress = 0;
    probe_count = 0;
    probe_latency_max = 0;
    ready_rise_transfers = '{0, 0, 0};
    pa_ready_d1 = 1'b0;
    pa_ready_d2 = 1'b0;
    ds_ready_d1 = '0;
    ds_ready_d2 = '0;
    pt_ready_d1 = 1'b0;
    wb_ready_d1 = '0;
    fr_ready_d1 = '0;
    reset_low = 0;
    since_release = 0;
    ready_rise_cycle = -1;
    reset_first_accept = -1;
    for (int bank = 0; bank < 4; bank++)
      bank_peak[bank] = 0;
    clear_scoreboard();
    friendly_knobs();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("patches=%d", patches))
      patches = 16;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 60000;
    random_state = 32'h2545f491 ^ (seed * 32'h9e3779b9);

    if (!invertible(1'b0) || !invertible(1'b1))
      fail("a hash matrix of the model is singular");

    apply_reset(RESET_CYCLES);
    wait_ready();
    last_progress = cycle;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset": test_reset();
      "flush": begin
        test_flush();
        test_slot_wrap();
      end
      "miss_storm": test_miss_storm();
      "retry": test_retry();
      "reuse": test_reuse();
      "wb_spread": test_wb_spread();
      "backlog": test_backlog();
      "retry_order": test_retry_order();
      "every_slot": test_every_slot();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d beats, %0d points, %0d rows, %0d dispatches, %0d write-backs, %0d fetches, %0d cycles",
             test_name, beats_accepted, points_accepted, rows_delivered, dispatches_total, writebacks_total,
             fetches_total, cycle);
    $display("transfers on the first cycle of ready: pt %0d wb %0d fr %0d",
             ready_rise_transfers[0], ready_rise_transfers[1], ready_rise_transfers[2]);
    if (probe_count > 0)
      $display("all-hit beats %0d, longest %0d cycles from acceptance to pa_", probe_count, probe_latency_max);
    if (flush_count > 0)
      $display("flushes %0d, longest wait for pt_ready after the last row and write-back %0d cycles",
               flush_count, flush_wait_max);
    if (flush_pending)
      fail("a flush word was accepted and pt_ready never rose again");
    if (release_errors > 0)
      fail($sformatf("bench named %0d releases of indices that assembly did not hold in hand", release_errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
