// Fetch requests and read returns. Requests from both lanes enter one queue, lane 0 first, and leave it in
// order, up to two a cycle to different banks, each against one of the bank's four read credits, which keeps
// every bank's responses in acceptance order. Banks 0 and 1 read on one turn and banks 2 and 3 on the
// other, so fetch lane 0 returns bank 0 or bank 2 and lane 1 returns bank 1 or bank 3 without a collision.
module vrc_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              scan_en,
  input  logic              ports_open,

  // fetch request port
  input  logic [1:0]        fr_valid,
  input  logic [19:0]       fr_index,
  output logic [1:0]        fr_ready,

  // bank vertex read ports
  output logic [3:0]        vr_valid,
  output logic [3:0][7:0]   vr_slot,
  output logic [3:0]        vr_turn,
  input  logic [3:0]        rr_valid,
  input  logic [3:0][7:0]   rr_slot,
  input  logic [3:0][255:0] rr_data,

  // fetch data port
  output logic [1:0]        fd_valid,
  output logic [19:0]       fd_index,
  output logic [511:0]      fd_data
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

  localparam int DEPTH = 4;

  logic [1:0]             accept;
  logic [DEPTH-1:0][9:0]  entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [9:0]             first_index;
  logic [9:0]             second_index;
  logic [1:0]             first_bank;
  logic [1:0]             second_bank;
  logic                   first_issue;
  logic                   second_issue;
  logic [2:0]             issued;
  logic [3:0][2:0]        credit;
  logic [3:0]             bank_issue;
  logic                   ready_next;

  // spine registers for read returns
  logic [3:0]             rr_valid_q;
  logic [3:0][7:0]        rr_slot_q;
  logic [3:0][255:0]      rr_data_q;

  // request queue, loaded from the pins
  assign accept = fr_valid & fr_ready;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (accept[0] && write_pointer == 2'(e)) begin
        entry[e] <= fr_index[9:0];
      end
      if (accept[1] && write_pointer + 2'(accept[0]) == 2'(e)) begin
        entry[e] <= fr_index[19:10];
      end
    end
  end

  // in-order issue, the second request only behind the first
  assign first_index = entry[read_pointer];
  assign second_index = entry[read_pointer + 2'd1];
  assign first_bank = first_index[9:8];
  assign second_bank = second_index[9:8];
  assign first_issue = count != 3'd0 && credit[first_bank] != 3'd0;
  assign second_issue = first_issue && count >= 3'd2 && second_bank != first_bank && credit[second_bank] != 3'd0;
  assign issued = 3'(first_issue) + 3'(second_issue);

  // Ready assumes two arrivals whenever it was high, which keeps pins out of the count.
  assign ready_next = early_rst_n && ports_open && count + (fr_ready[0] ? 3'd2 : 3'd0) - issued <= 3'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      fr_ready <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 2'(accept[0]) + 2'(accept[1]);
      read_pointer <= read_pointer + 2'(issued);
      count <= count + 3'(accept[0]) + 3'(accept[1]) - issued;
      fr_ready <= {2{ready_next}};
    end
  end

  // spine registers below each bank
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_issue[b] = (first_issue && first_bank == 2'(b)) || (second_issue && second_bank == 2'(b));

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vr_valid[b] <= 1'b0;
        vr_turn[b] <= b < 2;
        rr_valid_q[b] <= 1'b0;
        credit[b] <= 3'd4;
      end else begin
        vr_valid[b] <= bank_issue[b];
        vr_turn[b] <= !vr_turn[b];
        rr_valid_q[b] <= rr_valid[b];
        credit[b] <= credit[b] - 3'(bank_issue[b]) + 3'(rr_valid_q[b]);
      end
    end

    always_ff @(posedge clk) begin
      vr_slot[b] <= first_issue && first_bank == 2'(b) ? first_index[7:0] : second_index[7:0];
      rr_slot_q[b] <= rr_slot[b];
      rr_data_q[b] <= rr_data[b];
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (credit[b] <= 3'd4);
      end
    end
  end

  // fetch data registers
  for (genvar j = 0; j < 2; j++) begin : gen_lane
    logic upper;
    logic load;
    logic data_clk;

    assign upper = rr_valid_q[j + 2];
    assign load = rr_valid_q[j] || rr_valid_q[j + 2];

    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    logic         upper_q;
    logic [7:0]   slot_q;
    logic [255:0] data_q;

    always_ff @(posedge data_clk) begin
      upper_q <= upper;
      slot_q <= upper ? rr_slot_q[j + 2] : rr_slot_q[j];
      data_q <= ({256{rr_valid_q[j]}} & rr_data_q[j]) | ({256{rr_valid_q[j + 2]}} & rr_data_q[j + 2]);
    end

    // The low bank bit is the lane's own, so it is wired and not stored
    assign fd_index[10*j +: 10] = {upper_q, 1'(j), slot_q};
    assign fd_data[256*j +: 256] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fd_valid[j] <= 1'b0;
      end else begin
        fd_valid[j] <= early_rst_n && load;
      end
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (!(rr_valid_q[j] && rr_valid_q[j + 2]));
      end
    end
  end

endmodule
