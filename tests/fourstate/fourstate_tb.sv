`timescale 1ns/1ps
// Four-state run of the top: no valid or ready output is unknown after reset
module fourstate_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int BEATS = 24;
  localparam int FLUSH_BEAT = 12;
  localparam int SHADER_LATENCY = 8;
  localparam int RELEASE_LATENCY = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         pt_valid;
  logic [3:0]   pt_lane;
  logic         pt_cfg;
  logic [127:0] pt_key;
  logic         pt_ready;
  logic [1:0]   ds_valid;
  logic [63:0]  ds_key;
  logic [19:0]  ds_index;
  logic [1:0]   ds_ready;
  logic [1:0]   wb_valid;
  logic [19:0]  wb_index;
  logic [511:0] wb_data;
  logic [1:0]   wb_ready;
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
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  always #0.5 clk = ~clk;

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

  int cycle = 0;
  int beat = 0;
  int rows = 0;
  int write_backs = 0;
  int fetches = 0;
  int failures = 0;

  // Shader jobs and releases owed, each with the cycle it is due, and fetches to ask
  int shader_index [$];
  int shader_due [$];
  int release_index [$];
  int release_due [$];
  int fetch_index [$];

  // Points on a small factor-16 grid, so that later beats hit; lane 3 repeats lane 0
  function automatic logic [31:0] point_key(int number, int lane);
    logic [11:0] u;
    logic [11:0] v;
    u = 12'(((number + lane % 3) % 6) * 128);
    v = 12'(((number / 3) % 3) * 128);
    return {8'd1, u, v};
  endfunction

  // Every input driven from the first edge
  initial begin
    rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_lane = '0;
    pt_cfg = 1'b0;
    pt_key = '0;
    ds_ready = '0;
    wb_valid = '0;
    wb_index = '0;
    wb_data = '0;
    pa_ready = 1'b0;
    fr_valid = '0;
    fr_index = '0;
    rel_valid = '0;
    rel_index = '0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Traffic
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) begin
      // points, with one flush among them
      if (pt_valid && pt_ready) begin
        beat = beat + 1;
      end
      pt_valid <= beat < BEATS;
      pt_cfg <= beat == FLUSH_BEAT;
      pt_lane <= 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        pt_key[32 * lane +: 32] <= beat == FLUSH_BEAT ? (lane == 0 ? 32'h2 : 32'h0) : point_key(beat, lane);
      end

      // shader: every dispatch returns after a fixed latency
      ds_ready <= 2'b11;
      for (int lane = 0; lane < 2; lane++) begin
        if (ds_valid[lane]) begin
          shader_index.push_back(int'(ds_index[10 * lane +: 10]));
          shader_due.push_back(cycle + SHADER_LATENCY);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (wb_valid[lane] && wb_ready[lane]) begin
          write_backs = write_backs + 1;
        end
        if (!wb_valid[lane] || wb_ready[lane]) begin
          wb_valid[lane] <= 1'b0;
          if (shader_index.size() > 0 && shader_due[0] <= cycle) begin
            wb_valid[lane] <= 1'b1;
            wb_index[10 * lane +: 10] <= 10'(shader_index[0]);
            wb_data[256 * lane +: 256] <= {8{22'd0, 10'(shader_index[0])}};
            shader_index.pop_front();
            shader_due.pop_front();
          end
        end
      end

      // primitive assembly: fetch the first lane of each row, release every lane later
      pa_ready <= 1'b1;
      if (pa_valid) begin
        rows = rows + 1;
        for (int lane = 3; lane >= 0; lane--) begin
          if (pa_lane[lane]) begin
            release_index.push_back(int'(pa_index[10 * lane +: 10]));
            release_due.push_back(cycle + RELEASE_LATENCY);
          end
        end
        fetch_index.push_back(int'(pa_index[9:0]));
      end
      if (fr_valid[0] && fr_ready[0]) begin
        fetches = fetches + 1;
      end
      if (!fr_valid[0] || fr_ready[0]) begin
        fr_valid[0] <= 1'b0;
        if (fetch_index.size() > 0) begin
          fr_valid[0] <= 1'b1;
          fr_index[9:0] <= 10'(fetch_index[0]);
          fetch_index.pop_front();
        end
      end
      rel_valid[0] <= 1'b0;
      if (release_index.size() > 0 && release_due[0] <= cycle && fetch_index.size() == 0 && !fr_valid[0]) begin
        rel_valid[0] <= 1'b1;
        rel_index[9:0] <= 10'(release_index[0]);
        release_index.pop_front();
        release_due.pop_front();
      end
    end
  end

  // An X or Z bit makes the reduction unknown. Icarus gave $isunknown = 1 for a concatenation
  // of known bits, so the reduction is used instead.
  localparam int OUTPUTS = 7;
  string output_name [OUTPUTS] = '{"pt_ready", "ds_valid", "wb_ready", "pa_valid", "pa_lane", "fr_ready", "fd_valid"};
  logic [OUTPUTS-1:0] parity;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_cycles[i] = 0;
    end
    @(posedge rst_n);
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      parity = {^fd_valid, ^fr_ready, ^pa_lane, ^pa_valid, ^wb_ready, ^ds_valid, ^pt_ready};
      for (int i = 0; i < OUTPUTS; i++) begin
        if (parity[i] === 1'bx) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i] = unknown_cycles[i] + 1;
          failures = failures + 1;
        end
      end
    end

    $display("%0d cycles after reset: %0d beats, %0d write-backs, %0d rows, %0d fetches",
             RUN_CYCLES, beat, write_backs, rows, fetches);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] > 0) begin
        $display("FOURSTATE FAIL %s unknown in %0d cycles, first in cycle %0d", output_name[i], unknown_cycles[i],
                 first_unknown[i]);
      end
    end
    if (rows == 0 || write_backs == 0 || fetches == 0) begin
      $display("FOURSTATE FAIL no traffic passed");
    end else if (failures == 0) begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
