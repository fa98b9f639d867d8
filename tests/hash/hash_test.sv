// Grid unit test of vrc_hash: invertibility, sparsity and the bank rules
module hash_test;

  logic        select;
  logic [31:0] key;
  logic [1:0]  bank;
  logic [5:0]  set;
  logic [23:0] tag;

  int failures;
  int reported [string];

  vrc_hash dut (
    .select(select),
    .key(key),
    .bank(bank),
    .set(set),
    .tag(tag)
  );

  task automatic evaluate(input logic which, input logic [31:0] value, output logic [31:0] hash);
    select = which;
    key = value;
    #1;
    hash = {tag, set, bank};
  endtask

  function automatic logic [31:0] grid_key(int patch, int column, int row);
    logic [11:0] u;
    logic [11:0] v;
    u = 12'(column * 128);
    v = 12'(row * 128);
    return {8'(patch), u, v};
  endfunction

  task automatic fail(input string rule, input string detail);
    failures++;
    if (!reported.exists(rule))
      reported[rule] = 0;
    if (reported[rule] < 4)
      $display("FAIL %s: %s", rule, detail);
    reported[rule]++;
  endtask

  // Linearity and rank
  task automatic check_matrix(input logic which);
    logic [31:0] image [32];
    logic [31:0] reduced [32];
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] ha;
    logic [31:0] hb;
    logic [31:0] hab;
    logic [31:0] zero_image;
    logic [31:0] row;
    int rank;
    int weight;
    int pivot;

    evaluate(which, 32'h0, zero_image);
    if (zero_image != 32'h0)
      fail("linearity", $sformatf("select %0d maps key 0 to %08x", which, zero_image));
    for (int trial = 0; trial < 4096; trial++) begin
      a = $urandom();
      b = $urandom();
      evaluate(which, a, ha);
      evaluate(which, b, hb);
      evaluate(which, a ^ b, hab);
      if (hab != (ha ^ hb))
        fail("linearity", $sformatf("select %0d keys %08x %08x", which, a, b));
    end

    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      evaluate(which, 32'h1 << bit_index, image[bit_index]);
      reduced[bit_index] = image[bit_index];
    end

    // Gaussian elimination over GF(2)
    rank = 0;
    for (int column = 31; column >= 0; column--) begin
      pivot = -1;
      for (int index = rank; index < 32; index++) begin
        if (pivot < 0 && reduced[index][column])
          pivot = index;
      end
      if (pivot >= 0) begin
        row = reduced[pivot];
        reduced[pivot] = reduced[rank];
        reduced[rank] = row;
        for (int index = 0; index < 32; index++) begin
          if (index != rank && reduced[index][column])
            reduced[index] = reduced[index] ^ row;
        end
        rank++;
      end
    end
    $display("select %0d: rank %0d", which, rank);
    if (rank != 32)
      fail("invertible", $sformatf("select %0d has rank %0d", which, rank));

    // Each output bit is the XOR of two to four key bits
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++)
        weight += int'(image[bit_index][output_bit]);
      if (weight < 2 || weight > 4)
        fail("sparse", $sformatf("select %0d output bit %0d uses %0d key bits", which, output_bit, weight));
    end

    // Bank bits ignore u[0] and v[0]
    if (image[12][1:0] != 2'b00 || image[0][1:0] != 2'b00)
      fail("low bits", $sformatf("select %0d bank depends on u[0] or v[0]", which));
  endtask

  // Rules (a) and (b) and set spread over the factor-16 grid
  task automatic check_grid(input logic which);
    logic [31:0] hash;
    logic [1:0] grid_bank [17][17];
    int occupancy [256];
    int histogram [290];
    int largest;
    int empty;
    logic [3:0] seen;
    int patch_largest;

    patch_largest = 0;
    for (int patch = 0; patch < 256; patch++) begin
      foreach (occupancy[index])
        occupancy[index] = 0;
      for (int column = 0; column <= 16; column++) begin
        for (int row = 0; row <= 16; row++) begin
          evaluate(which, grid_key(patch, column, row), hash);
          grid_bank[column][row] = hash[1:0];
          occupancy[hash[7:0]]++;
        end
      end

      // Rule (a): four corners of every unit quad
      for (int column = 0; column < 16; column++) begin
        for (int row = 0; row < 16; row++) begin
          seen = 4'b0000;
          seen[grid_bank[column][row]] = 1'b1;
          seen[grid_bank[column + 1][row]] = 1'b1;
          seen[grid_bank[column][row + 1]] = 1'b1;
          seen[grid_bank[column + 1][row + 1]] = 1'b1;
          if (seen != 4'b1111)
            fail("rule (a)", $sformatf("select %0d patch %0d quad at u=%0d v=%0d banks %0d %0d %0d %0d", which, patch, column * 128, row * 128,
                 grid_bank[column][row], grid_bank[column + 1][row], grid_bank[column][row + 1], grid_bank[column + 1][row + 1]));
        end
      end

      // Rule (b): four consecutive points along u
      for (int column = 0; column + 3 <= 16; column++) begin
        for (int row = 0; row <= 16; row++) begin
          seen = 4'b0000;
          for (int step = 0; step < 4; step++)
            seen[grid_bank[column + step][row]] = 1'b1;
          if (seen != 4'b1111)
            fail("rule (b)", $sformatf("select %0d patch %0d run at u=%0d v=%0d", which, patch, column * 128, row * 128));
        end
      end

      // Set spread
      largest = 0;
      empty = 0;
      foreach (histogram[index])
        histogram[index] = 0;
      foreach (occupancy[index]) begin
        histogram[occupancy[index]]++;
        if (occupancy[index] > largest)
          largest = occupancy[index];
        if (occupancy[index] == 0)
          empty++;
      end
      if (largest > patch_largest)
        patch_largest = largest;
      if (empty != 0 || largest > 3)
        fail("spread", $sformatf("select %0d patch %0d: %0d empty sets, largest %0d", which, patch, empty, largest));
      if (patch == 0) begin
        $display("select %0d patch 0: points per set over 4 banks x 64 sets", which);
        for (int count = 0; count <= largest; count++)
          $display("  %0d points: %0d sets", count, histogram[count]);
      end
    end
    $display("select %0d: largest set occupancy over all patches %0d", which, patch_largest);
  endtask

  initial begin
    failures = 0;
    for (int which = 0; which < 2; which++) begin
      check_matrix(1'(which));
      check_grid(1'(which));
    end
    foreach (reported[rule])
      $display("%s: %0d failures", rule, reported[rule]);
    if (failures != 0)
      $fatal(1, "vrc_hash: %0d failures", failures);
    $display("PASS vrc_hash");
    $finish;
  end

endmodule
