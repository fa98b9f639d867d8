// Ordered queue, ready map and the primitive-assembly port. Each beat owns one row, written lane by lane as
// its lookups resolve, and every lane and the lane mask carry the row's phase, the wrap bit of its pointer,
// so rows need no clearing between uses. Rows are read ahead in order into a four-entry buffer (an
// incomplete row is read again, and a row written whole while the read-ahead is idle goes in at once).
// Buffered lanes are checked against the ready map in three pipelined steps, and the oldest row leaves on
// pa_ once every valid lane has been found ready.
module vrc_order (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            early_rst_n,

  // row writes from the collect stage
  input  logic            order_write,
  input  logic [7:0]      order_row,
  input  logic            order_first,
  input  logic [3:0]      order_written,
  input  logic [3:0][9:0] order_index,
  input  logic [3:0]      order_lanes,

  // ready map updates
  input  logic [3:0]      ready_set,
  input  logic [3:0][7:0] ready_set_slot,
  input  logic [3:0]      ready_clear,
  input  logic [3:0][7:0] ready_clear_slot,

  // primitive-assembly port
  input  logic            pa_ready,
  output logic            pa_valid,
  output logic [3:0]      pa_lane,
  output logic [39:0]     pa_index,
  output logic            row_release
);

  localparam int BUFFER = 4;

  // Lane i holds {phase, index} in bits [11i+10:11i], followed by the lane mask and its phase.
  localparam int LANES_LSB = 44;
  localparam int PHASE_BIT = 48;

  // The unit's own reset copy, since the top's reset reaches too many flops to arrive in time
  logic                        reset_n;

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

  // row writes
  logic                        phase;
  logic [63:0]                 write_data;
  logic [63:0]                 write_mask;
  logic [7:0]                  written_pointer;
  logic                        write_whole;
  logic                        bypass;

  // read-ahead
  logic [7:0]                  read_pointer;
  logic                        issue;
  logic                        inflight;
  logic                        inflight_squash;
  logic [7:0]                  inflight_row;
  logic [63:0]                 read_data;
  logic                        arrival;
  logic                        complete;
  logic                        push;
  logic                        rewind;
  logic [3:0][9:0]             row_index;

  // buffer
  logic                        load;
  logic [3:0]                  load_lanes;
  logic [3:0][9:0]             load_index;
  logic [3:0]                  load_leader;
  logic [3:0][3:0]             load_group;
  logic [BUFFER-1:0]           entry_valid;
  logic [BUFFER-1:0][3:0]      entry_lanes;
  logic [BUFFER-1:0][3:0][9:0] entry_index;
  logic [BUFFER-1:0][3:0]      entry_leader;
  logic [BUFFER-1:0][3:0][3:0] entry_group;
  logic [BUFFER-1:0][3:0]      entry_checked;
  logic [BUFFER-1:0]           entry_complete;
  logic [2:0]                  buffer_count;
  logic [1:0]                  buffer_write;
  logic [1:0]                  buffer_read;
  logic                        send;
  logic                        pa_ready_q;

  // ready check: choice, map read, update
  logic [BUFFER-1:0][BUFFER-1:0] older;
  logic [BUFFER-1:0][3:0]      open;
  logic [4*BUFFER-1:0][7:0]    lane_slot;
  logic [3:0][BUFFER-1:0][3:0] request;
  logic [3:0][BUFFER-1:0][3:0] chosen;
  logic [3:0]                  choice_valid;
  logic [3:0][7:0]             choice_slot;
  logic [3:0][BUFFER-1:0][3:0] choice_lanes;
  logic [3:0]                  port_valid;
  logic [3:0][7:0]             port_slot;
  logic [3:0][BUFFER-1:0][3:0] port_lanes;
  logic [3:0]                  port_ready;
  logic [3:0][BUFFER-1:0][3:0] update_lanes;
  logic [BUFFER-1:0][3:0]      found;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // row write, lane mask only with the first part
  assign phase = order_row[7];

  always_comb begin
    write_data = 64'd0;
    write_mask = 64'd0;
    for (int i = 0; i < 4; i++) begin
      write_data[11*i +: 11] = {order_written[i] ? phase : !phase, order_index[i]};
      write_mask[11*i +: 11] = {11{order_first || order_written[i]}};
    end
    write_data[LANES_LSB +: 4] = order_lanes;
    write_data[PHASE_BIT] = phase;
    write_mask[LANES_LSB +: 5] = {5{order_first}};
  end

  vrc_order_ram u_ram (
    .clk(clk),
    .read_enable(issue),
    .read_address(read_pointer[6:0]),
    .read_data(read_data),
    .write_enable(order_write),
    .write_address(order_row[6:0]),
    .write_mask(write_mask),
    .write_data(write_data)
  );

  // First parts arrive in row order, so their count bounds the rows worth reading.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_pointer <= 8'd0;
    end else if (order_write && order_first) begin
      written_pointer <= written_pointer + 8'd1;
    end
  end

  // A row written whole while every earlier row is buffered skips the macro and its read, which keeps an
  // all-hit beat within its latency bound despite the three-step ready check.
  assign write_whole = order_write && order_first && order_written == order_lanes;
  assign bypass = write_whole && read_pointer == written_pointer && !inflight && buffer_count != 3'(BUFFER);

  // read-ahead
  // A row holds its entry from the read cycle to the send cycle, four cycles apart at best. The entry of a
  // row that leaves in this cycle therefore counts as free, so that four entries keep up with one row a cycle.
  assign issue = read_pointer != written_pointer && buffer_count + {2'b00, inflight} - {2'b00, send} < 3'(BUFFER);
  assign arrival = inflight && !inflight_squash;

  always_comb begin
    complete = read_data[PHASE_BIT] == inflight_row[7];
    for (int i = 0; i < 4; i++) begin
      if (read_data[LANES_LSB + i] && read_data[11*i + 10] != inflight_row[7]) begin
        complete = 1'b0;
      end
    end
  end

  assign push = arrival && complete;
  assign rewind = arrival && !complete;

  // An incomplete row is read again, and the read issued behind it is dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 8'd0;
      inflight <= 1'b0;
      inflight_squash <= 1'b0;
    end else begin
      inflight <= issue;
      inflight_squash <= rewind;
      if (rewind) begin
        read_pointer <= inflight_row;
      end else if (issue || bypass) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_row <= read_pointer;
  end

  // buffer loads, from the macro or straight from the row write
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_index[i] = read_data[11*i +: 10];
    end
  end

  assign load = push || bypass;
  assign load_lanes = bypass ? order_lanes : read_data[LANES_LSB +: 4];
  assign load_index = bypass ? order_index : row_index;

  // Lanes naming one index are one key merged in the beat. The lowest of them leads and is the one checked,
  // and its group holds every lane that its check marks.
  for (genvar i = 0; i < 4; i++) begin : gen_group
    logic [3:0] same;

    for (genvar j = 0; j < 4; j++) begin : gen_other
      assign same[j] = load_lanes[j] && load_index[j] == load_index[i];
    end

    assign load_group[i] = same;
    assign load_leader[i] = load_lanes[i] && (same & 4'((1 << i) - 1)) == 4'd0;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_lanes[buffer_write] <= load_lanes;
      entry_index[buffer_write] <= load_index;
      entry_leader[buffer_write] <= load_leader;
      entry_group[buffer_write] <= load_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_count <= 3'd0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
    end else begin
      if (load) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (send) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 3'(load) - 3'(send);
    end
  end

  // Choice. Each bank's quarter of the map has one read port, which takes the oldest buffered leader of
  // that bank still open. Lanes under a read wait for its result, so a row behind them gets the port, and
  // a lane found not ready can be chosen again in the next cycle.
  for (genvar f = 0; f < BUFFER; f++) begin : gen_older
    for (genvar e = 0; e < BUFFER; e++) begin : gen_entry
      assign older[f][e] = 2'(f - buffer_read) < 2'(e - buffer_read);
    end
  end

  for (genvar e = 0; e < BUFFER; e++) begin : gen_open
    for (genvar i = 0; i < 4; i++) begin : gen_lane
      logic reading;

      assign reading = port_lanes[0][e][i] || port_lanes[1][e][i] || port_lanes[2][e][i] || port_lanes[3][e][i];
      assign lane_slot[4*e + i] = entry_index[e][i][7:0];
      assign open[e][i] = entry_valid[e] && entry_leader[e][i] && !entry_checked[e][i] && !reading && !found[e][i];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_choice
    logic [BUFFER-1:0] any;
    logic [BUFFER-1:0] behind;

    for (genvar e = 0; e < BUFFER; e++) begin : gen_entry
      for (genvar i = 0; i < 4; i++) begin : gen_lane
        assign request[b][e][i] = open[e][i] && entry_index[e][i][9:8] == 2'(b);
      end

      assign any[e] = request[b][e] != 4'd0;
      assign behind[e] = (older[0][e] && any[0]) || (older[1][e] && any[1]) || (older[2][e] && any[2]) || (older[3][e] && any[3]);
      assign chosen[b][e] = behind[e] ? 4'd0 : request[b][e] & ~(request[b][e] - 4'd1);

      always_comb begin
        choice_lanes[b][e] = 4'd0;
        for (int i = 0; i < 4; i++) begin
          if (chosen[b][e][i]) begin
            choice_lanes[b][e] = choice_lanes[b][e] | entry_group[e][i];
          end
        end
      end
    end

    assign choice_valid[b] = any != '0;

    // the chosen lane's slot, as an AND-OR over the lanes
    logic [4*BUFFER-1:0]      chosen_flat;
    logic [4*BUFFER-1:0][7:0] chosen_slot;

    assign chosen_flat = chosen[b];

    for (genvar k = 0; k < 4*BUFFER; k++) begin : gen_slot
      assign chosen_slot[k] = chosen_flat[k] ? lane_slot[k] : 8'd0;
    end

    always_comb begin
      choice_slot[b] = 8'd0;
      for (int k = 0; k < 4*BUFFER; k++) begin
        choice_slot[b] = choice_slot[b] | chosen_slot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    port_valid <= choice_valid;
    port_slot <= choice_slot;
    port_lanes <= choice_lanes;
  end

  // Map read, registered beside the map. A slot found ready stays ready while a buffered row holds a
  // reference to it, so a lane once found needs no second look.
  always_ff @(posedge clk) begin
    update_lanes <= port_lanes;
  end

  for (genvar e = 0; e < BUFFER; e++) begin : gen_found
    for (genvar i = 0; i < 4; i++) begin : gen_lane
      assign found[e][i] = (port_ready[0] && update_lanes[0][e][i])
                        || (port_ready[1] && update_lanes[1][e][i])
                        || (port_ready[2] && update_lanes[2][e][i])
                        || (port_ready[3] && update_lanes[3][e][i]);
    end
  end

  // Update. A load clears its entry, and lanes found for an entry's earlier row are dropped with it.
  for (genvar e = 0; e < BUFFER; e++) begin : gen_state
    assign entry_complete[e] = (entry_checked[e] | found[e] | ~entry_lanes[e]) == 4'hf;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid[e] <= 1'b0;
      end else if (load && buffer_write == 2'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (send && buffer_read == 2'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load && buffer_write == 2'(e)) begin
        entry_checked[e] <= 4'd0;
      end else begin
        entry_checked[e] <= entry_checked[e] | found[e];
      end
    end
  end

  // primitive-assembly port
  assign send = entry_valid[buffer_read] && entry_complete[buffer_read] && pa_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pa_ready_q <= 1'b0;
      pa_valid <= 1'b0;
      pa_lane <= 4'd0;
      row_release <= 1'b0;
    end else begin
      pa_ready_q <= pa_ready;
      pa_valid <= early_rst_n && send;
      row_release <= send;
      if (send) begin
        pa_lane <= entry_lanes[buffer_read];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pa_index <= entry_index[buffer_read];
    end
  end

  // Ready map, one quarter per bank. A miss clears its slot and a vertex write sets it. The clear wins
  // because it belongs to the slot's newer use.
  for (genvar b = 0; b < 4; b++) begin : gen_map
    logic [15:0]  set_high;
    logic [15:0]  set_low;
    logic [15:0]  clear_high;
    logic [15:0]  clear_low;
    logic [255:0] ready_q;

    assign set_high = ready_set[b] ? 16'd1 << ready_set_slot[b][7:4] : 16'd0;
    assign set_low = 16'd1 << ready_set_slot[b][3:0];
    assign clear_high = ready_clear[b] ? 16'd1 << ready_clear_slot[b][7:4] : 16'd0;
    assign clear_low = 16'd1 << ready_clear_slot[b][3:0];

    always_ff @(posedge clk) begin
      for (int g = 0; g < 16; g++) begin
        for (int k = 0; k < 16; k++) begin
          ready_q[16*g + k] <= (ready_q[16*g + k] || (set_high[g] && set_low[k])) && !(clear_high[g] && clear_low[k]);
        end
      end
    end

    always_ff @(posedge clk) begin
      port_ready[b] <= port_valid[b] && ready_q[port_slot[b]];
    end

    // checks
    always_ff @(posedge clk) begin
      if (reset_n && checks_on) begin
        assert (!(ready_set[b] && ready_q[ready_set_slot[b]]));
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(order_write && order_first && order_row != written_pointer));
      assert (!(push && bypass));
      assert (!(load && buffer_count == 3'(BUFFER)));
      assert (!(send && buffer_count == 3'd0));
    end
  end

endmodule
