// Vertex array of one bank, two 256x128 macros side by side that take one write or one
// read a cycle. A write-back goes from the input register to the macros, or through a
// two-entry buffer when it cannot go at once. Reads wait in a four-entry queue and use
// the cycles of their turn that no write takes. Both report completion from registers.
module vrc_bank_data (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // vertex write input register
  input  logic         write_valid,
  input  logic [7:0]   write_slot,
  input  logic [255:0] write_vertex,

  // vertex read input register
  input  logic         read_valid,
  input  logic [7:0]   read_slot,
  input  logic         read_turn,

  // write reaching the array, for the tracker
  output logic         data_write,
  output logic [7:0]   data_slot,

  output logic         vd_valid,
  output logic [7:0]   vd_slot,
  output logic         rr_valid,
  output logic [7:0]   rr_slot,
  output logic [255:0] rr_data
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

  // write buffer
  logic [1:0]          buffer_valid;
  logic [1:0][7:0]     buffer_slot;
  logic [1:0][255:0]   buffer_vertex;
  logic                buffer_head;
  logic                buffer_tail;
  logic                buffer_push;
  logic                buffer_pop;
  logic [1:0]          buffer_load;
  logic [1:0]          buffer_gated_clk;

  // read queue
  logic [3:0][7:0]     queue_slot;
  logic [1:0]          queue_head;
  logic [1:0]          queue_tail;
  logic [2:0]          queue_count;
  logic                queue_ready;

  // array select
  logic                write_select;
  logic                write_from_buffer;
  logic                read_select;

  logic [7:0]          array_slot;
  logic [255:0]        array_vertex;
  logic [255:0]        array_read_data;
  logic                array_enable;

  logic                read_issued;
  logic [7:0]          read_issued_slot;
  logic                read_gated_clk;

  assign queue_ready = queue_count != 3'd0;

  // Data array select. Write-back has strict priority, so a pending write always takes
  // the macros and a read goes in its turn only when no write is pending. With this
  // select the write buffer stays empty. It serves a select that lets a read go first.
  always_comb begin
    write_from_buffer = |buffer_valid;
    write_select = write_from_buffer || write_valid;
    read_select = !write_select && read_turn && queue_ready;
  end

  // write source, oldest first
  always_comb begin
    if (write_from_buffer) begin
      array_slot = buffer_slot[buffer_head];
      array_vertex = buffer_vertex[buffer_head];
    end else begin
      array_slot = write_slot;
      array_vertex = write_vertex;
    end
  end

  // write buffer
  assign buffer_push = write_valid && !(write_select && !write_from_buffer);
  assign buffer_pop = write_select && write_from_buffer;
  assign buffer_tail = buffer_valid[buffer_head] ? !buffer_head : buffer_head;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      buffer_load[i] = buffer_push && buffer_tail == 1'(i);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : gen_buffer
    vrc_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load[i]),
      .scan_en(scan_en),
      .gated_clk(buffer_gated_clk[i])
    );

    logic [7:0]   slot_q;
    logic [255:0] vertex_q;

    always_ff @(posedge buffer_gated_clk[i]) begin
      slot_q <= write_slot;
      vertex_q <= write_vertex;
    end

    assign buffer_slot[i] = slot_q;
    assign buffer_vertex[i] = vertex_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid <= 2'b00;
      buffer_head <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (buffer_load[i]) begin
          buffer_valid[i] <= 1'b1;
        end else if (buffer_pop && buffer_head == 1'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
    end
  end

  // read queue
  always_ff @(posedge clk) begin
    if (read_valid) begin
      queue_slot[queue_tail] <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (read_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (read_select) begin
        queue_head <= queue_head + 2'd1;
      end
      if (read_valid && !read_select) begin
        queue_count <= queue_count + 3'd1;
      end else if (!read_valid && read_select) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // macros
  assign array_enable = write_select || read_select;

  vrc_data_ram u_low (
    .clk(clk),
    .enable(array_enable),
    .write(write_select),
    .address(write_select ? array_slot : queue_slot[queue_head]),
    .write_data(array_vertex[127:0]),
    .read_data(array_read_data[127:0])
  );

  vrc_data_ram u_high (
    .clk(clk),
    .enable(array_enable),
    .write(write_select),
    .address(write_select ? array_slot : queue_slot[queue_head]),
    .write_data(array_vertex[255:128]),
    .read_data(array_read_data[255:128])
  );

  assign data_write = write_select;
  assign data_slot = array_slot;

  // write done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    vd_slot <= array_slot;
  end

  // read return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      rr_valid <= 1'b0;
    end else begin
      read_issued <= read_select;
      rr_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_slot <= queue_slot[queue_head];
    rr_slot <= read_issued_slot;
  end

  vrc_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_issued),
    .scan_en(scan_en),
    .gated_clk(read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    rr_data <= array_read_data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(buffer_push && (&buffer_valid)));
      assert (!(read_valid && queue_count == 3'd4 && !read_select));
    end
  end

endmodule
