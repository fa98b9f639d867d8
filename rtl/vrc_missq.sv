// Miss and retry queues, one register file per bank. The lower half of each file queues the bank's misses for
// dispatch, the upper half its retried lookups in the order they came back. We keep one reissue in flight
// at a time. The oldest retry of every bank is read and its row registered, the one with the oldest row is
// chosen, read again and loaded, and it leaves its queue only once it returns as a hit or a miss, so a
// reissue always carries the oldest retry of its bank and retried rows are served in row order across the
// banks.
module vrc_missq (
  input  logic             clk,
  input  logic             rst_n,

  // writes from the collect stage
  input  logic [3:0]       miss_write,
  input  logic [3:0]       retry_write,
  input  logic [3:0][31:0] queue_key,
  input  logic [3:0][7:0]  queue_slot,
  input  logic [3:0][3:0]  retry_lanes,
  input  logic [7:0]       retry_row,

  // dispatch reads
  input  logic [3:0]       dispatch_read,
  input  logic [3:0][4:0]  dispatch_address,
  output logic [3:0]       read_blocked,
  output logic [3:0][63:0] read_data,

  // retries and reissue
  input  logic             retry_arrival,
  input  logic             pipeline_idle,
  input  logic             reissue_done,
  input  logic             reissue_failed,
  input  logic             head_take,
  output logic             retry_mode,
  output logic             reissue_valid,
  output logic [31:0]      reissue_key,
  output logic [3:0]       reissue_lanes,
  output logic [7:0]       reissue_row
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

  typedef enum logic [2:0] {
    REISSUE_IDLE,
    REISSUE_READ,
    REISSUE_CAPTURE,
    REISSUE_ORDER,
    REISSUE_FETCH,
    REISSUE_LOAD,
    REISSUE_OFFER,
    REISSUE_WAIT
  } reissue_state_t;

  // Queue pointers, five address bits and a wrap bit. The miss queue's head and count are kept by dispatch.
  logic [3:0][4:0]  miss_tail;
  logic [3:0][5:0]  retry_tail;
  logic [3:0][5:0]  retry_head;
  logic [3:0]       retry_pending;

  // register file ports
  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_address;
  logic [3:0][63:0] write_data;
  logic [3:0]       read_enable;
  logic [3:0][5:0]  read_address;

  // reissue
  reissue_state_t   state;
  logic             reissue_start;
  logic [3:0]       reissue_read;
  logic [3:0]       reissue_banks;
  logic             reissue_done_q;
  logic             reissue_failed_q;
  logic [1:0]       reissue_bank;
  logic [1:0]       oldest_bank;
  logic [3:0][7:0]  head_row;
  logic [3:0]       oldest;
  logic [3:0]       reissue_pop;
  logic [63:0]      reissue_entry;

  // A miss entry holds {index, key} and a retry entry {row, lanes, key}.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign retry_pending[b] = retry_tail[b] != retry_head[b];
    assign reissue_read[b] = (state == REISSUE_READ && reissue_banks[b]) || (state == REISSUE_FETCH && reissue_bank == 2'(b));
    assign reissue_pop[b] = state == REISSUE_WAIT && reissue_done_q && reissue_bank == 2'(b);

    assign write_enable[b] = miss_write[b] || retry_write[b];
    assign write_address[b] = retry_write[b] ? {1'b1, retry_tail[b][4:0]} : {1'b0, miss_tail[b]};
    assign write_data[b] = retry_write[b] ? {20'd0, retry_row, retry_lanes[b], queue_key[b]}
                                          : {22'd0, 2'(b), queue_slot[b], queue_key[b]};
    assign read_enable[b] = dispatch_read[b] || reissue_read[b];
    assign read_address[b] = reissue_read[b] ? {1'b1, retry_head[b][4:0]} : {1'b0, dispatch_address[b]};

    vrc_missq_ram u_ram (
      .clk(clk),
      .read_enable(read_enable[b]),
      .read_address(read_address[b]),
      .read_data(read_data[b]),
      .write_enable(write_enable[b]),
      .write_address(write_address[b]),
      .write_data(write_data[b])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_tail[b] <= 5'd0;
        retry_tail[b] <= 6'd0;
        retry_head[b] <= 6'd0;
      end else begin
        miss_tail[b] <= miss_tail[b] + 5'(miss_write[b]);
        retry_tail[b] <= retry_tail[b] + 6'(retry_write[b]);
        retry_head[b] <= retry_head[b] + 6'(reissue_pop[b]);
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(miss_write[b] && retry_write[b]));
        assert (!(retry_write[b] && retry_tail[b] - retry_head[b] == 6'd32));
      end
    end
  end

  // Oldest retried row over the banks, the lower bank on a tie. A bank's retry can wait for releases of
  // rows ahead of it, so a younger row must never be served while an older one waits in another bank.
  // Rows in flight span fewer than 128 numbers, so the sign of the difference orders them.
  for (genvar b = 0; b < 4; b++) begin : gen_order
    logic [3:0] ahead;

    always_ff @(posedge clk) begin
      if (state == REISSUE_CAPTURE) begin
        head_row[b] <= read_data[b][43:36];
      end
    end

    for (genvar c = 0; c < 4; c++) begin : gen_other
      logic [7:0] distance;

      assign distance = head_row[c] - head_row[b];
      assign ahead[c] = reissue_banks[c] && (distance[7] || (c < b && distance == 8'd0));
    end

    assign oldest[b] = reissue_banks[b] && ahead == 4'd0;
  end

  always_comb begin
    oldest_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (oldest[b]) begin
        oldest_bank = 2'(b);
      end
    end
  end

  // Banks whose retry head is read. The macro's read data lasts one cycle and the macros stand far apart, so
  // the rows are registered and compared a cycle later, and the chosen bank's head is read once more.
  // Dispatch learns a cycle ahead which banks a reissue read takes.
  assign reissue_start = state == REISSUE_IDLE && retry_mode && retry_pending != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_banks <= 4'd0;
      read_blocked <= 4'd0;
    end else begin
      if (reissue_start) begin
        reissue_banks <= retry_pending;
      end
      if (reissue_start) begin
        read_blocked <= retry_pending;
      end else if (state == REISSUE_ORDER) begin
        read_blocked <= 4'(1 << oldest_bank);
      end else begin
        read_blocked <= 4'd0;
      end
    end
  end

  // The collect stage's verdict on the reissue is registered here, beside the queues it pops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_done_q <= 1'b0;
      reissue_failed_q <= 1'b0;
    end else begin
      reissue_done_q <= reissue_done;
      reissue_failed_q <= reissue_failed;
    end
  end

  // reissue sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REISSUE_IDLE;
      reissue_bank <= 2'd0;
    end else begin
      case (state)
        REISSUE_IDLE: begin
          if (reissue_start) begin
            state <= REISSUE_READ;
          end
        end
        REISSUE_READ: begin
          state <= REISSUE_CAPTURE;
        end
        REISSUE_CAPTURE: begin
          state <= REISSUE_ORDER;
        end
        REISSUE_ORDER: begin
          reissue_bank <= oldest_bank;
          state <= REISSUE_FETCH;
        end
        REISSUE_FETCH: begin
          state <= REISSUE_LOAD;
        end
        REISSUE_LOAD: begin
          state <= REISSUE_OFFER;
        end
        REISSUE_OFFER: begin
          if (head_take) begin
            state <= REISSUE_WAIT;
          end
        end
        REISSUE_WAIT: begin
          if (reissue_done_q || reissue_failed_q) begin
            state <= REISSUE_IDLE;
          end
        end
        default: begin
          state <= REISSUE_IDLE;
        end
      endcase
    end
  end

  assign reissue_entry = read_data[reissue_bank];

  always_ff @(posedge clk) begin
    if (state == REISSUE_LOAD) begin
      reissue_key <= reissue_entry[31:0];
      reissue_lanes <= reissue_entry[35:32];
      reissue_row <= reissue_entry[43:36];
    end
  end

  assign reissue_valid = state == REISSUE_OFFER;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (state != REISSUE_LOAD || (reissue_entry[63:44] == 20'd0 && reissue_entry[35:32] != 4'd0));
      assert (state != REISSUE_ORDER || (oldest != 4'd0 && (oldest & (oldest - 4'd1)) == 4'd0));
      assert ((dispatch_read & reissue_read) == 4'd0);
    end
  end

  // New beats wait from the first retry until every retried lookup has been reissued and the pipeline is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_mode <= 1'b0;
    end else if (retry_arrival) begin
      retry_mode <= 1'b1;
    end else if (state == REISSUE_IDLE && retry_pending == 4'd0 && pipeline_idle) begin
      retry_mode <= 1'b0;
    end
  end

endmodule
