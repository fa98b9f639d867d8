// Ordered queue, ready map and the primitive-assembly port. Each beat owns one row, written lane by lane as
// its lookups resolve, and every lane and the lane mask carry the row's phase, the wrap bit of its pointer.
// A lane still holding the other phase is pending, so rows need no clearing between uses. Rows are read
// ahead in order into a three-entry buffer, an incomplete row is read again, and the oldest buffered row
// leaves on pa_ once every valid lane's slot is marked ready.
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

  localparam int BUFFER = 3;

  // Lane i holds {phase, index} in bits [11i+10:11i], followed by the lane mask and its phase.
  localparam int LANES_LSB = 44;
  localparam int PHASE_BIT = 48;

  // row writes
  logic                        phase;
  logic [63:0]                 write_data;
  logic [63:0]                 write_mask;
  logic [7:0]                  written_pointer;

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
  logic [39:0]                 row_index;

  // head buffer
  logic [BUFFER-1:0][3:0]      buffer_lanes;
  logic [BUFFER-1:0][39:0]     buffer_index;
  logic [1:0]                  buffer_count;
  logic [1:0]                  buffer_write;
  logic [1:0]                  buffer_read;
  logic [3:0]                  head_lanes;
  logic [3:0][9:0]             head_index;
  logic [3:0]                  lane_ready;
  logic                        send;
  logic                        pa_ready_q;

  // ready map
  logic [3:0]                  lane_checked;
  logic [3:0]                  lane_open;
  logic [3:0][1:0]             lane_bank;
  logic [3:0][7:0]             lane_slot;
  logic [3:0]                  port_valid;
  logic [3:0][7:0]             port_slot;
  logic [3:0]                  port_ready;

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
    if (!rst_n) begin
      written_pointer <= 8'd0;
    end else if (order_write && order_first) begin
      written_pointer <= written_pointer + 8'd1;
    end
  end

  // read-ahead
  assign issue = read_pointer != written_pointer && {1'b0, buffer_count} + {2'b00, inflight} < 3'(BUFFER);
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
    if (!rst_n) begin
      read_pointer <= 8'd0;
      inflight <= 1'b0;
      inflight_squash <= 1'b0;
    end else begin
      inflight <= issue;
      inflight_squash <= rewind;
      if (rewind) begin
        read_pointer <= inflight_row;
      end else if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    inflight_row <= read_pointer;
  end

  // head buffer
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_index[10*i +: 10] = read_data[11*i +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_lanes[buffer_write] <= read_data[LANES_LSB +: 4];
      buffer_index[buffer_write] <= row_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write == 2'(BUFFER - 1) ? 2'd0 : buffer_write + 2'd1;
      end
      if (send) begin
        buffer_read <= buffer_read == 2'(BUFFER - 1) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 2'(push) - 2'(send);
    end
  end

  always_comb begin
    head_lanes = buffer_lanes[0];
    head_index = buffer_index[0];
    for (int e = 1; e < BUFFER; e++) begin
      if (buffer_read == 2'(e)) begin
        head_lanes = buffer_lanes[e];
        head_index = buffer_index[e];
      end
    end
  end

  // Each bank's quarter of the map has one read port. Lanes that need two different slots of one bank
  // are checked over two cycles, and a lane found ready stays marked until its row leaves.
  for (genvar i = 0; i < 4; i++) begin : gen_lane
    assign lane_bank[i] = head_index[i][9:8];
    assign lane_slot[i] = head_index[i][7:0];
  end

  assign lane_open = head_lanes & ~lane_checked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      port_valid[b] = 1'b0;
      port_slot[b] = 8'd0;
      for (int i = 3; i >= 0; i--) begin
        if (lane_open[i] && lane_bank[i] == 2'(b)) begin
          port_valid[b] = 1'b1;
          port_slot[b] = lane_slot[i];
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_check
    logic [1:0] bank;

    assign bank = lane_bank[i];
    assign lane_ready[i] = !head_lanes[i]
                        || lane_checked[i]
                        || (port_valid[bank] && port_slot[bank] == lane_slot[i] && port_ready[bank]);
  end

  assign send = buffer_count != 2'd0 && pa_ready_q && lane_ready == 4'hf;

  always_ff @(posedge clk) begin
    if (!rst_n || send || buffer_count == 2'd0) begin
      lane_checked <= 4'd0;
    end else begin
      lane_checked <= lane_ready & head_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pa_ready_q <= 1'b0;
      pa_valid <= 1'b0;
      row_release <= 1'b0;
    end else begin
      pa_ready_q <= pa_ready;
      pa_valid <= early_rst_n && send;
      row_release <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pa_lane <= head_lanes;
      pa_index <= head_index;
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

    assign port_ready[b] = ready_q[port_slot[b]];

    // checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(ready_set[b] && ready_q[ready_set_slot[b]]));
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(order_write && order_first && order_row != written_pointer));
      assert (!(push && buffer_count == 2'(BUFFER)));
    end
  end

endmodule
