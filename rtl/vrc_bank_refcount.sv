// Reference counts of the 256 slots, six bits each, saturating at 0 and 63.
// Each cycle a lookup result may add one to four references to one slot, and up to four
// release lanes take one each, two lanes possibly naming the same slot. Requests on one
// slot are merged in a first cycle and applied to the counters in the next, so a count
// reflects a request two edges after it arrives here.
module vrc_bank_refcount (
  input  logic            clk,
  input  logic            reset_n,

  // counts of one set, read in the quarter of the sets that holds it
  input  logic [3:0]           read_quarter,
  input  logic [3:0][3:0]      read_set,
  output logic [3:0][3:0][5:0] read_counts,

  // lookup references
  input  logic            add_valid,
  input  logic [7:0]      add_slot,
  input  logic [2:0]      add_refs,

  // releases
  input  logic [3:0]      release_valid,
  input  logic [31:0]     release_slot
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

  logic              count_reset_n;
  logic [255:0][5:0] count;
  logic [255:0][5:0] count_next;
  logic [255:0]      underflow;

  // requests: the lookup's references, then the four release lanes
  logic [4:0]        request_valid;
  logic [4:0][7:0]   request_slot;
  logic [4:0][3:0]   request_amount;
  logic [4:0]        request_first;
  logic [4:0][3:0]   request_delta;
  logic [3:0][4:0]      change_valid;
  logic [3:0][4:0][3:0] change_delta;
  logic [4:0][63:0]     change_set_line;
  logic [3:0][4:0][3:0] change_way_line;

  logic [3:0][15:0]  read_line;

  always_comb begin
    request_valid[0] = add_valid;
    request_slot[0] = add_slot;
    request_amount[0] = 4'(add_refs);
    for (int lane = 0; lane < 4; lane++) begin
      request_valid[lane + 1] = release_valid[lane];
      request_slot[lane + 1] = release_slot[8 * lane +: 8];
      request_amount[lane + 1] = -4'd1;
    end
  end

  // Requests naming one slot are merged into the first of them, so that every counter
  // sees at most one signed change per cycle.
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      logic [2:0] later;
      request_first[j] = 1'b1;
      later = 3'd0;
      for (int k = 0; k < 5; k++) begin
        if (k < j && request_valid[k] && request_slot[k] == request_slot[j]) begin
          request_first[j] = 1'b0;
        end
        if (k > j && request_valid[k] && request_slot[k] == request_slot[j]) begin
          later = later + 3'd1;
        end
      end
      request_delta[j] = request_amount[j] - 4'(later);
    end
  end

  // Merged requests, one copy per quarter of the sets beside that quarter's counters. A copy loads only
  // the requests of its own quarter, so synthesis keeps four of them.
  for (genvar q = 0; q < 4; q++) begin : gen_change
    logic [4:0]      local_valid;
    logic [4:0][5:0] local_slot;
    logic [4:0][3:0] local_delta;

    for (genvar j = 0; j < 5; j++) begin : gen_request
      logic mine;

      assign mine = request_valid[j] && request_first[j] && request_slot[j][7:6] == 2'(q);

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          local_valid[j] <= 1'b0;
        end else begin
          local_valid[j] <= mine;
        end
      end

      always_ff @(posedge clk) begin
        if (mine) begin
          local_slot[j] <= request_slot[j][5:0];
          local_delta[j] <= request_delta[j];
        end
      end

      // set and way decode within the quarter
      for (genvar s = 0; s < 16; s++) begin : gen_set
        assign change_set_line[j][16*q + s] = local_valid[j] && local_slot[j][5:2] == 4'(s);
      end

      for (genvar w = 0; w < 4; w++) begin : gen_way
        assign change_way_line[q][j][w] = local_slot[j][1:0] == 2'(w);
      end

      assign change_delta[q][j] = local_delta[j];
    end

    assign change_valid[q] = local_valid;
  end

  // per slot update
  for (genvar slot = 0; slot < 256; slot++) begin : gen_slot
    logic [4:0]      match;
    logic [4:0][3:0] part;
    logic [3:0]      delta;
    logic [6:0]      sum;

    for (genvar j = 0; j < 5; j++) begin : gen_match
      assign match[j] = change_set_line[j][slot / 4] && change_way_line[slot / 64][j][slot % 4];
      assign part[j] = match[j] ? change_delta[slot / 64][j] : 4'd0;
    end

    assign delta = part[0] | part[1] | part[2] | part[3] | part[4];

    assign sum = 7'(count[slot]) + {{3{delta[3]}}, delta};
    assign underflow[slot] = delta[3] && sum[6];
    assign count_next[slot] = underflow[slot] ? 6'd0 : (sum[6] ? 6'd63 : sum[5:0]);
  end

  // The counters take their own copy of the reset, placed among them, because the bank's reset register
  // sits at its pin. The copy ends reset a cycle later, when no change can arrive yet.
  always_ff @(posedge clk) begin
    count_reset_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!count_reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Counts of the set in the input register. Each quarter of the sets has its own copy of the set's
  // low bits, placed beside its counters, and gathers its counts as an AND-OR. Only the quarter that
  // holds the set gives a nonzero result, and the lookup ORs the four after registering them.
  for (genvar q = 0; q < 4; q++) begin : gen_read_quarter
    for (genvar s = 0; s < 16; s++) begin : gen_read_line
      assign read_line[q][s] = read_quarter[q] && read_set[q] == 4'(s);
    end

    always_comb begin
      read_counts[q] = '0;
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 4; w++) begin
          if (read_line[q][s]) begin
            read_counts[q][w] = read_counts[q][w] | count[64 * q + 4 * s + w];
          end
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!count_reset_n || underflow == '0);
      assert (count_reset_n || change_valid == '0);
    end
  end

endmodule
