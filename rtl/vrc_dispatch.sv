// Shader dispatch. Each of the two lanes keeps up to two misses read ahead from the banks' queues, so that it
// can present a beat two cycles after ds_ready without a read in between. Reads go round-robin over the
// banks that have misses queued, at most one per bank and one per lane in a cycle. We keep each queue's
// count and read pointer here, so the choice uses only flops of this unit and the registered reissue block,
// because the queues sit far apart along the spine.
module vrc_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,

  // shader dispatch port
  input  logic [1:0]       ds_ready,
  output logic [1:0]       ds_valid,
  output logic [63:0]      ds_key,
  output logic [19:0]      ds_index,

  // miss queues
  input  logic [3:0]       miss_write,
  input  logic [3:0]       read_blocked,
  output logic [3:0]       dispatch_read,
  output logic [3:0][4:0]  dispatch_address,
  input  logic [3:0][63:0] read_data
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

  // buffered miss, {index, key}
  localparam int ENTRY_BITS = 42;

  logic [1:0]                       ready_q;
  logic [3:0][5:0]                  queued;
  logic [3:0]                       miss_available;
  logic [3:0][4:0]                  head;
  logic [1:0][1:0][ENTRY_BITS-1:0]  buffer;
  logic [1:0]                       buffer_write;
  logic [1:0]                       buffer_read;
  logic [1:0][1:0]                  buffer_count;
  logic [1:0]                       inflight;
  logic [1:0][1:0]                  inflight_bank;
  logic [1:0]                       consume;
  logic [1:0]                       want;
  logic [1:0]                       lane_read;
  logic [1:0][1:0]                  lane_bank;
  logic [1:0]                       pointer;
  logic [3:0]                       candidate;
  logic                             first_found;
  logic                             second_found;
  logic [1:0]                       first_bank;
  logic [1:0]                       second_bank;
  logic [1:0]                       last_bank;

  // ready from the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 2'd0;
    end else begin
      ready_q <= ds_ready;
    end
  end

  // lane demand
  for (genvar i = 0; i < 2; i++) begin : gen_demand
    assign consume[i] = ready_q[i] && buffer_count[i] != 2'd0;
    assign want[i] = {1'b0, buffer_count[i]} + {2'b00, inflight[i]} <= 3'd1 + {2'b00, consume[i]};
  end

  // misses queued per bank, and the queue's head
  for (genvar b = 0; b < 4; b++) begin : gen_queue
    logic [4:0] head_next;

    assign miss_available[b] = queued[b] != 6'd0;
    assign head_next = head[b] + 5'd1;
    assign dispatch_address[b] = head[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[b] <= 6'd0;
        head[b] <= 5'd0;
      end else begin
        queued[b] <= queued[b] + 6'(miss_write[b]) - 6'(dispatch_read[b]);
        if (dispatch_read[b]) begin
          head[b] <= head_next;
        end
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(miss_write[b] && queued[b] == 6'd32));
        assert (!(dispatch_read[b] && (!miss_available[b] || read_blocked[b])));
      end
    end
  end

  // round-robin bank choice
  assign candidate = miss_available & ~read_blocked;

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_bank = 2'd0;
    second_bank = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (candidate[pointer + 2'(k)]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_bank = pointer + 2'(k);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_bank = pointer + 2'(k);
        end
      end
    end
  end

  always_comb begin
    lane_read = 2'd0;
    lane_bank[0] = first_bank;
    lane_bank[1] = first_bank;
    if (want[0]) begin
      lane_read[0] = first_found;
      lane_read[1] = want[1] && second_found;
      lane_bank[1] = second_bank;
    end else begin
      lane_read[1] = want[1] && first_found;
    end
  end

  always_comb begin
    dispatch_read = 4'd0;
    for (int i = 0; i < 2; i++) begin
      if (lane_read[i]) begin
        dispatch_read[lane_bank[i]] = 1'b1;
      end
    end
  end

  assign last_bank = lane_read[1] ? lane_bank[1] : lane_bank[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else if (lane_read != 2'd0) begin
      pointer <= last_bank + 2'd1;
    end
  end

  // read-ahead buffers
  for (genvar i = 0; i < 2; i++) begin : gen_lane
    logic [63:0]           source;
    logic [ENTRY_BITS-1:0] arriving;
    logic [ENTRY_BITS-1:0] oldest;

    assign source = read_data[inflight_bank[i]];
    assign arriving = source[ENTRY_BITS-1:0];
    assign oldest = buffer[i][buffer_read[i]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight[i] <= 1'b0;
        buffer_write[i] <= 1'b0;
        buffer_read[i] <= 1'b0;
        buffer_count[i] <= 2'd0;
      end else begin
        inflight[i] <= lane_read[i];
        if (inflight[i]) begin
          buffer_write[i] <= !buffer_write[i];
        end
        if (consume[i]) begin
          buffer_read[i] <= !buffer_read[i];
        end
        buffer_count[i] <= buffer_count[i] + 2'(inflight[i]) - 2'(consume[i]);
      end
    end

    always_ff @(posedge clk) begin
      inflight_bank[i] <= lane_bank[i];
      if (inflight[i]) begin
        buffer[i][buffer_write[i]] <= arriving;
      end
    end

    // output registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ds_valid[i] <= 1'b0;
      end else begin
        ds_valid[i] <= early_rst_n && consume[i];
      end
    end

    always_ff @(posedge clk) begin
      if (consume[i]) begin
        ds_key[32*i +: 32] <= oldest[31:0];
        ds_index[10*i +: 10] <= oldest[41:32];
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(inflight[i] && buffer_count[i] == 2'd2 && !consume[i]));
        assert (!inflight[i] || source[63:42] == 22'd0);
      end
    end
  end

endmodule
