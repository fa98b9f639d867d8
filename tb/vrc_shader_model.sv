// Domain shader model: takes dispatches, returns each shaded vertex once
module vrc_shader_model (
  input  logic         clk,
  input  logic         rst_n,

  // knobs
  input  int           seed,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           delay_percent,
  input  int           withdraw_percent,
  input  logic         spread,
  input  logic         hold,
  input  logic [7:0]   generation [256],

  // dispatch
  input  logic [1:0]   ds_valid,
  input  logic [63:0]  ds_key,
  input  logic [19:0]  ds_index,
  output logic [1:0]   ds_ready,

  // write-back
  output logic [1:0]   wb_valid,
  output logic [19:0]  wb_index,
  output logic [511:0] wb_data,
  input  logic [1:0]   wb_ready,

  // status
  output int           outstanding
);

  // Due is the last cycle before the write-back goes out
  typedef struct {
    logic [9:0]   index;
    logic [255:0] data;
    longint       due;
  } job_t;

  job_t         jobs [$];
  longint       cycle;
  int unsigned  random_state;
  logic [3:0]   banks_last;
  logic [3:0]   banks_now;
  int           pick;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Oldest due job, or in spread mode the oldest due job of a bank written
  // in neither this cycle nor the one before
  function automatic int choose_job(logic [3:0] banks_busy);
    longint best_due;
    int     best;
    best = -1;
    best_due = 0;
    for (int position = 0; position < jobs.size(); position++) begin
      if (jobs[position].due <= cycle && !(spread && banks_busy[jobs[position].index[9:8]])) begin
        if (best < 0 || jobs[position].due < best_due) begin
          best = position;
          best_due = jobs[position].due;
        end
      end
    end
    return best;
  endfunction

  initial begin
    cycle = 0;
    random_state = 32'h5eed0001;
    banks_last = '0;
    ds_ready = '0;
    wb_valid = '0;
    wb_index = '0;
    wb_data = '0;
    outstanding = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      random_state = 32'h5eed0001 ^ (seed * 32'h01000193);

    if (!rst_n) begin
      jobs.delete();
      banks_last = '0;
      ds_ready <= '0;
      wb_valid <= '0;
      outstanding = 0;
    end else begin
      // accept dispatches
      for (int lane = 0; lane < 2; lane++) begin
        if (ds_valid[lane]) begin
          job_t job;
          logic [31:0] key;
          key = ds_key[32 * lane +: 32];
          job.index = ds_index[10 * lane +: 10];
          job.data = vrc_model_pkg::vertex_data(key, generation[key[31:24]]);
          job.due = cycle - 1 + latency_min + (random_next() % (latency_max - latency_min + 1));
          jobs.push_back(job);
          outstanding++;
        end
      end

      // retire taken write-backs
      banks_now = '0;
      for (int lane = 0; lane < 2; lane++) begin
        if (wb_valid[lane] && wb_ready[lane]) begin
          for (int position = 0; position < jobs.size(); position++) begin
            if (jobs[position].index == wb_index[10 * lane +: 10]) begin
              jobs.delete(position);
              break;
            end
          end
          outstanding--;
        end
      end

      // present write-backs, held until taken or now and then withdrawn
      for (int lane = 0; lane < 2; lane++) begin
        if (wb_valid[lane] && !wb_ready[lane] && chance(withdraw_percent)) begin
          for (int position = 0; position < jobs.size(); position++) begin
            if (jobs[position].index == wb_index[10 * lane +: 10])
              jobs[position].due = cycle;
          end
          wb_valid[lane] <= 1'b0;
        end else if (!(wb_valid[lane] && !wb_ready[lane])) begin
          wb_valid[lane] <= 1'b0;
          pick = -1;
          if (!hold && !chance(delay_percent))
            pick = choose_job(banks_last | banks_now);
          if (pick >= 0) begin
            wb_valid[lane] <= 1'b1;
            wb_index[10 * lane +: 10] <= jobs[pick].index;
            wb_data[256 * lane +: 256] <= jobs[pick].data;
            banks_now[jobs[pick].index[9:8]] = 1'b1;
            // parked far ahead until taken, so the other lane skips it
            jobs[pick].due = 64'h7fff_ffff_ffff_ffff;
          end
        end else begin
          banks_now[wb_index[10 * lane + 8 +: 2]] = 1'b1;
        end
      end
      banks_last = banks_now;

      for (int lane = 0; lane < 2; lane++)
        ds_ready[lane] <= chance(ready_percent);
    end
  end

endmodule
