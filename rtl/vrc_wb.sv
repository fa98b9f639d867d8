// Shader write-back and the vertex write spine. Each lane has two entries loaded straight from the pins, so
// that wb_ready can come from a flop and still take one write-back per cycle on each lane. The older entry
// of each lane moves to its bank's spine register while the top holds one of that bank's two write credits,
// and vd_valid returns the credit and marks the slot ready.
module vrc_wb (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,
  input  logic              scan_en,
  input  logic              ports_open,

  // write-back port
  input  logic [1:0]        wb_valid,
  input  logic [19:0]       wb_index,
  input  logic [511:0]      wb_data,
  output logic [1:0]        wb_ready,

  // bank vertex write ports
  output logic [3:0]        vw_valid,
  output logic [3:0][7:0]   vw_slot,
  output logic [3:0][255:0] vw_data,
  input  logic [3:0]        vd_valid,
  input  logic [3:0][7:0]   vd_slot,

  // ready map
  output logic [3:0]        ready_set,
  output logic [3:0][7:0]   ready_set_slot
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

  logic [1:0]              accept;
  logic [1:0][1:0]         entry_load;
  logic [1:0][1:0]         entry_clk;
  logic [1:0][1:0][9:0]    entry_index;
  logic [1:0][1:0][255:0]  entry_data;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [1:0][1:0]         count;
  logic [1:0][9:0]         head_index;
  logic [1:0][255:0]       head_data;
  logic [1:0][1:0]         head_bank;
  logic [1:0]              want;
  logic [1:0]              go;
  logic                    conflict;
  logic                    priority_lane;
  logic [3:0][1:0]         credit;
  logic [3:0]              credit_available;
  logic [3:0]              bank_load;
  logic [3:0]              bank_source;
  logic [3:0]              bank_clk;
  logic [3:0]              vd_valid_q;
  logic [3:0][7:0]         vd_slot_q;

  // lane entries, loaded from the pins
  for (genvar i = 0; i < 2; i++) begin : gen_lane
    assign accept[i] = wb_valid[i] && wb_ready[i];

    for (genvar e = 0; e < 2; e++) begin : gen_entry
      assign entry_load[i][e] = accept[i] && write_pointer[i] == 1'(e);

      vrc_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[i][e]),
        .scan_en(scan_en),
        .gated_clk(entry_clk[i][e])
      );

      logic [9:0]   index_q;
      logic [255:0] data_q;

      always_ff @(posedge entry_clk[i][e]) begin
        index_q <= wb_index[10*i +: 10];
        data_q <= wb_data[256*i +: 256];
      end

      assign entry_index[i][e] = index_q;
      assign entry_data[i][e] = data_q;
    end

    assign head_index[i] = read_pointer[i] ? entry_index[i][1] : entry_index[i][0];
    assign head_data[i] = ({256{!read_pointer[i]}} & entry_data[i][0]) | ({256{read_pointer[i]}} & entry_data[i][1]);
    assign head_bank[i] = head_index[i][9:8];
    assign want[i] = count[i] != 2'd0 && credit_available[head_bank[i]];
  end

  // Two lanes for one bank alternate, one write per bank and cycle.
  assign conflict = want[0] && want[1] && head_bank[0] == head_bank[1];
  assign go[0] = want[0] && !(conflict && priority_lane);
  assign go[1] = want[1] && !(conflict && !priority_lane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_lane <= 1'b0;
    end else if (conflict) begin
      priority_lane <= !priority_lane;
    end
  end

  // lane pointers and ready
  for (genvar i = 0; i < 2; i++) begin : gen_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[i] <= 1'b0;
        read_pointer[i] <= 1'b0;
        count[i] <= 2'd0;
        wb_ready[i] <= 1'b0;
      end else begin
        if (accept[i]) begin
          write_pointer[i] <= !write_pointer[i];
        end
        if (go[i]) begin
          read_pointer[i] <= !read_pointer[i];
        end
        count[i] <= count[i] + 2'(accept[i]) - 2'(go[i]);
        wb_ready[i] <= early_rst_n && ports_open && {1'b0, count[i]} + {2'b00, wb_ready[i]} - {2'b00, go[i]} <= 3'd1;
      end
    end
  end

  // spine registers below each bank
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_load[b] = (go[0] && head_bank[0] == 2'(b)) || (go[1] && head_bank[1] == 2'(b));
    assign bank_source[b] = go[1] && head_bank[1] == 2'(b);

    // A credit in the vd_valid register is spent at once, which keeps the round trip at four cycles.
    assign credit_available[b] = credit[b] != 2'd0 || vd_valid_q[b];

    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(bank_load[b]),
      .scan_en(scan_en),
      .gated_clk(bank_clk[b])
    );

    logic [7:0]   slot_q;
    logic [255:0] data_q;

    always_ff @(posedge bank_clk[b]) begin
      slot_q <= bank_source[b] ? head_index[1][7:0] : head_index[0][7:0];
      data_q <= ({256{!bank_source[b]}} & head_data[0]) | ({256{bank_source[b]}} & head_data[1]);
    end

    assign vw_slot[b] = slot_q;
    assign vw_data[b] = data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vw_valid[b] <= 1'b0;
        vd_valid_q[b] <= 1'b0;
        credit[b] <= 2'd2;
      end else begin
        vw_valid[b] <= bank_load[b];
        vd_valid_q[b] <= vd_valid[b];
        credit[b] <= credit[b] - 2'(bank_load[b]) + 2'(vd_valid_q[b]);
      end
    end

    always_ff @(posedge clk) begin
      vd_slot_q[b] <= vd_slot[b];
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert (credit[b] <= 2'd2);
        assert (!(bank_load[b] && !credit_available[b]));
      end
    end
  end

  assign ready_set = vd_valid_q;
  assign ready_set_slot = vd_slot_q;

endmodule
