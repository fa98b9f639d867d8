// Reference counts of the 256 slots, six bits each, saturating at 0 and 63.
// Each cycle a lookup result may add one to four references to one slot, and up to four
// release lanes take one each, two lanes possibly naming the same slot. Requests on one
// slot are merged in a first cycle and applied to the counters in the next, so a count
// reflects a request two edges after it arrives here.
module vrc_bank_refcount (
  input  logic            clk,
  input  logic            reset_n,

  // counts of one set
  input  logic [5:0]      read_set,
  output logic [3:0][5:0] read_counts,

  // lookup references
  input  logic            add_valid,
  input  logic [7:0]      add_slot,
  input  logic [2:0]      add_refs,

  // releases
  input  logic [3:0]      release_valid,
  input  logic [31:0]     release_slot
);

  logic [255:0][5:0] count;
  logic [255:0][5:0] count_next;
  logic [255:0]      underflow;

  // requests: the lookup's references, then the four release lanes
  logic [4:0]        request_valid;
  logic [4:0][7:0]   request_slot;
  logic [4:0][3:0]   request_amount;
  logic [4:0]        request_first;
  logic [4:0][3:0]   request_delta;
  logic [4:0]        change_valid;
  logic [4:0][7:0]   change_slot;
  logic [4:0][3:0]   change_delta;
  logic [4:0][63:0]  change_set_line;
  logic [4:0][3:0]   change_way_line;

  logic [63:0]       read_line;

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

  // merged requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      change_valid <= '0;
    end else begin
      change_valid <= request_valid & request_first;
    end
  end

  always_ff @(posedge clk) begin
    change_slot <= request_slot;
    change_delta <= request_delta;
  end

  // set and way decode
  for (genvar j = 0; j < 5; j++) begin : gen_decode
    logic [5:0] set;
    logic [1:0] way;

    assign set = change_slot[j][7:2];
    assign way = change_slot[j][1:0];

    for (genvar s = 0; s < 64; s++) begin : gen_set
      assign change_set_line[j][s] = change_valid[j] && set == 6'(s);
    end

    for (genvar w = 0; w < 4; w++) begin : gen_way
      assign change_way_line[j][w] = way == 2'(w);
    end
  end

  // per slot update
  for (genvar slot = 0; slot < 256; slot++) begin : gen_slot
    logic [4:0] match;
    logic [3:0] delta;
    logic [6:0] sum;

    for (genvar j = 0; j < 5; j++) begin : gen_match
      assign match[j] = change_set_line[j][slot / 4] && change_way_line[j][slot % 4];
    end

    always_comb begin
      delta = 4'd0;
      for (int j = 0; j < 5; j++) begin
        if (match[j]) begin
          delta = delta | change_delta[j];
        end
      end
    end

    assign sum = 7'(count[slot]) + {{3{delta[3]}}, delta};
    assign underflow[slot] = delta[3] && sum[6];
    assign count_next[slot] = underflow[slot] ? 6'd0 : (sum[6] ? 6'd63 : sum[5:0]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Counts of the set in the input register. The set is decoded first and the counts
  // are gathered as an AND-OR, so each set bit drives 64 decoders instead of a mux tree.
  for (genvar s = 0; s < 64; s++) begin : gen_read_line
    assign read_line[s] = read_set == 6'(s);
  end

  always_comb begin
    read_counts = '0;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        if (read_line[s]) begin
          read_counts[w] = read_counts[w] | count[4 * s + w];
        end
      end
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (underflow == '0);
    end
  end

endmodule
