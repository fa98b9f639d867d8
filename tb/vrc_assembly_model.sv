// Primitive assembly model: index rows in, fetches and releases out
module vrc_assembly_model (
  input  logic         clk,
  input  logic         rst_n,

  // knobs
  input  int           seed,
  input  int           ready_percent,
  input  int           fetch_percent,
  input  int           withdraw_percent,
  input  int           release_min,
  input  int           release_max,
  input  logic         hold,

  // releases named by the bench, one cycle of lanes at a time, while direct is set
  input  logic         direct,
  input  logic [3:0]   direct_valid,
  input  logic [39:0]  direct_index,

  // indices
  input  logic         pa_valid,
  input  logic [3:0]   pa_lane,
  input  logic [39:0]  pa_index,
  output logic         pa_ready,

  // fetch
  output logic [1:0]   fr_valid,
  output logic [19:0]  fr_index,
  input  logic [1:0]   fr_ready,
  input  logic [1:0]   fd_valid,
  input  logic [19:0]  fd_index,

  // release
  output logic [3:0]   rel_valid,
  output logic [39:0]  rel_index,

  // status
  output int           copies_held,
  output int           fetches_open,
  output int           releases_open,
  output int           release_errors
);

  typedef enum logic [1:0] {
    VERTEX_NONE,
    VERTEX_FETCHING,
    VERTEX_IN_HAND
  } vertex_state_t;

  typedef struct {
    logic [9:0] index;
    longint     due;
  } release_t;

  int            copies [1024];
  int            waiting [1024];
  int            parked [1024];
  int            parked_total;
  vertex_state_t vertex [1024];
  logic [9:0]    fetch_queue [$];
  release_t      release_queue [$];
  longint        cycle;
  int unsigned   random_state;
  int unsigned   idle_state;
  int            sent;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // In direct mode a copy in hand waits for the bench to name it
  function automatic void schedule_release(logic [9:0] index);
    release_t entry;
    if (direct) begin
      parked[index]++;
      parked_total++;
      return;
    end
    entry.index = index;
    entry.due = cycle - 1 + release_min + (random_next() % (release_max - release_min + 1));
    release_queue.push_back(entry);
  endfunction

  // Idle release lanes carry a changing index, which the block must ignore
  function automatic logic [9:0] idle_index();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 17);
    idle_state = idle_state ^ (idle_state << 5);
    return 10'(idle_state);
  endfunction

  task automatic send_release(int lane, logic [9:0] index);
    rel_valid[lane] <= 1'b1;
    rel_index[10 * lane +: 10] <= index;
    copies[index]--;
    copies_held--;
    if (copies[index] == 0)
      vertex[index] = VERTEX_NONE;
  endtask

  task automatic clear();
    for (int index = 0; index < 1024; index++) begin
      copies[index] = 0;
      waiting[index] = 0;
      parked[index] = 0;
      vertex[index] = VERTEX_NONE;
    end
    parked_total = 0;
    fetch_queue.delete();
    release_queue.delete();
    copies_held = 0;
    fetches_open = 0;
    releases_open = 0;
  endtask

  initial begin
    cycle = 0;
    random_state = 32'h5eed0002;
    idle_state = 32'h1d1e0003;
    release_errors = 0;
    clear();
    pa_ready = 1'b0;
    fr_valid = '0;
    fr_index = '0;
    rel_valid = '0;
    rel_index = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      random_state = 32'h5eed0002 ^ (seed * 32'h01000193);

    if (!rst_n) begin
      clear();
      pa_ready <= 1'b0;
      fr_valid <= '0;
      rel_valid <= '0;
    end else begin
      // vertex returns
      for (int lane = 0; lane < 2; lane++) begin
        if (fd_valid[lane]) begin
          logic [9:0] index;
          index = fd_index[10 * lane +: 10];
          if (vertex[index] == VERTEX_FETCHING) begin
            vertex[index] = VERTEX_IN_HAND;
            fetches_open--;
            for (int copy = 0; copy < waiting[index]; copy++)
              schedule_release(index);
            waiting[index] = 0;
          end
        end
      end

      // index rows: reuse a held copy, else fetch
      if (pa_valid) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (pa_lane[lane]) begin
            logic [9:0] index;
            index = pa_index[10 * lane +: 10];
            copies[index]++;
            copies_held++;
            if (vertex[index] == VERTEX_IN_HAND) begin
              schedule_release(index);
            end else if (vertex[index] == VERTEX_FETCHING) begin
              waiting[index]++;
            end else begin
              vertex[index] = VERTEX_FETCHING;
              waiting[index] = 1;
              fetch_queue.push_back(index);
              fetches_open++;
            end
          end
        end
      end

      // fetch requests, held until taken or now and then withdrawn
      for (int lane = 0; lane < 2; lane++) begin
        if (fr_valid[lane] && !fr_ready[lane] && chance(withdraw_percent)) begin
          fetch_queue.push_front(fr_index[10 * lane +: 10]);
          fr_valid[lane] <= 1'b0;
        end else if (!(fr_valid[lane] && !fr_ready[lane])) begin
          fr_valid[lane] <= 1'b0;
          if (fetch_queue.size() > 0 && chance(fetch_percent)) begin
            fr_valid[lane] <= 1'b1;
            fr_index[10 * lane +: 10] <= fetch_queue.pop_front();
          end
        end
      end

      // Parked copies join the queue, due now, once direct mode ends
      if (!direct && parked_total > 0) begin
        for (int index = 0; index < 1024; index++) begin
          for (int copy = 0; copy < parked[index]; copy++) begin
            release_t entry;
            entry.index = 10'(index);
            entry.due = cycle;
            release_queue.push_back(entry);
          end
          parked[index] = 0;
        end
        parked_total = 0;
      end

      // releases, four a cycle, oldest due first, or the lanes that the bench names
      rel_valid <= '0;
      for (int lane = 0; lane < 4; lane++)
        rel_index[10 * lane +: 10] <= idle_index();
      sent = 0;
      if (direct) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (direct_valid[lane]) begin
            logic [9:0] index;
            index = direct_index[10 * lane +: 10];
            if (parked[index] > 0) begin
              parked[index]--;
              parked_total--;
              send_release(lane, index);
            end else begin
              release_errors++;
            end
          end
        end
      end else if (!hold) begin
        for (int position = 0; position < release_queue.size() && sent < 4; ) begin
          if (release_queue[position].due <= cycle) begin
            send_release(sent, release_queue[position].index);
            release_queue.delete(position);
            sent++;
          end else begin
            position++;
          end
        end
      end
      releases_open = release_queue.size();

      pa_ready <= chance(ready_percent);
    end
  end

endmodule
