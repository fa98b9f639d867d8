// Reference model of the vertex reuse cache: key hash, its inverse and vertex data
package vrc_model_pkg;

  // Key bit masks, key = {patch[7:0], u[11:0], v[11:0]}
  function automatic logic [31:0] v_bit(int position);
    return 32'h1 << position;
  endfunction

  function automatic logic [31:0] u_bit(int position);
    return 32'h1 << (12 + position);
  endfunction

  function automatic logic [31:0] p_bit(int position);
    return 32'h1 << (24 + position);
  endfunction

  // Row r of matrix s: the key bits whose XOR gives hash bit r
  function automatic logic [31:0] hash_row(logic select, int row);
    logic [31:0] mask;
    mask = '0;
    if (!select) begin
      case (row)
        // bank
        0: mask = u_bit(7) | p_bit(0);
        1: mask = u_bit(8) | v_bit(7);
        // set
        2: mask = v_bit(7) | v_bit(10) | p_bit(0);
        3: mask = u_bit(9) | v_bit(7) | v_bit(10) | u_bit(11);
        4: mask = v_bit(8) | u_bit(9) | v_bit(11) | p_bit(1);
        5: mask = u_bit(10) | v_bit(8) | u_bit(6);
        6: mask = v_bit(9) | u_bit(10) | v_bit(6) | p_bit(2);
        7: mask = v_bit(10) | v_bit(9) | p_bit(3);
        // tag low
        8: mask = v_bit(0) | u_bit(3);
        9: mask = v_bit(1) | v_bit(0);
        10: mask = v_bit(2) | v_bit(1);
        11: mask = v_bit(3) | v_bit(2) | u_bit(3);
        12: mask = v_bit(4) | v_bit(3) | u_bit(3);
        13: mask = v_bit(5) | v_bit(4);
        14: mask = v_bit(6) | v_bit(5);
        15: mask = v_bit(11) | v_bit(6) | u_bit(3);
        16: mask = u_bit(0) | v_bit(11);
        17: mask = u_bit(1) | u_bit(0);
        18: mask = u_bit(2) | u_bit(1);
        19: mask = u_bit(3) | u_bit(2);
        // tag high
        20: mask = u_bit(4) | p_bit(7);
        21: mask = u_bit(5) | u_bit(4);
        22: mask = u_bit(6) | u_bit(5);
        23: mask = u_bit(11) | u_bit(6) | p_bit(7);
        24: mask = p_bit(0) | u_bit(11) | p_bit(7);
        25: mask = p_bit(1) | p_bit(0);
        26: mask = p_bit(2) | p_bit(1);
        27: mask = p_bit(3) | p_bit(2) | p_bit(7);
        28: mask = p_bit(4) | p_bit(3);
        29: mask = p_bit(5) | p_bit(4);
        30: mask = p_bit(6) | p_bit(5);
        31: mask = p_bit(7) | p_bit(6);
        default: mask = '0;
      endcase
    end else begin
      case (row)
        // bank
        0: mask = u_bit(7) | p_bit(2);
        1: mask = u_bit(8) | u_bit(7) | v_bit(7) | p_bit(1);
        // set
        2: mask = v_bit(10) | u_bit(9) | v_bit(11);
        3: mask = v_bit(9) | v_bit(10) | u_bit(9) | p_bit(0);
        4: mask = v_bit(8) | v_bit(9) | u_bit(11) | p_bit(1);
        5: mask = u_bit(10) | v_bit(8) | v_bit(6);
        6: mask = v_bit(7) | u_bit(10) | u_bit(6) | p_bit(2);
        7: mask = u_bit(9) | v_bit(7) | p_bit(3);
        // tag low
        8: mask = p_bit(0) | u_bit(4);
        9: mask = p_bit(1) | p_bit(0) | u_bit(4);
        10: mask = p_bit(2) | p_bit(1);
        11: mask = p_bit(3) | p_bit(2) | u_bit(4);
        12: mask = p_bit(4) | p_bit(3) | u_bit(4);
        13: mask = p_bit(5) | p_bit(4);
        14: mask = p_bit(6) | p_bit(5);
        15: mask = p_bit(7) | p_bit(6);
        16: mask = u_bit(0) | p_bit(7);
        17: mask = u_bit(1) | u_bit(0);
        18: mask = u_bit(2) | u_bit(1);
        19: mask = u_bit(3) | u_bit(2);
        20: mask = u_bit(4) | u_bit(3);
        // tag high
        21: mask = u_bit(5) | v_bit(11);
        22: mask = u_bit(6) | u_bit(5);
        23: mask = u_bit(11) | u_bit(6) | v_bit(11);
        24: mask = v_bit(0) | u_bit(11);
        25: mask = v_bit(1) | v_bit(0);
        26: mask = v_bit(2) | v_bit(1);
        27: mask = v_bit(3) | v_bit(2);
        28: mask = v_bit(4) | v_bit(3);
        29: mask = v_bit(5) | v_bit(4);
        30: mask = v_bit(6) | v_bit(5);
        31: mask = v_bit(11) | v_bit(6);
        default: mask = '0;
      endcase
    end
    return mask;
  endfunction

  typedef logic [31:0][31:0] matrix_t;

  function automatic matrix_t matrix(logic select);
    matrix_t rows;
    for (int row = 0; row < 32; row++)
      rows[row] = hash_row(select, row);
    return rows;
  endfunction

  // Inverse by Gauss-Jordan elimination; fails on a singular matrix
  function automatic matrix_t invert(matrix_t rows);
    matrix_t inverse;
    logic [31:0] swap;
    int          pivot;

    for (int row = 0; row < 32; row++)
      inverse[row] = 32'h1 << row;

    for (int column = 0; column < 32; column++) begin
      pivot = -1;
      for (int row = column; row < 32; row++) begin
        if (pivot < 0 && rows[row][column])
          pivot = row;
      end
      if (pivot < 0)
        return '0;
      swap = rows[pivot];
      rows[pivot] = rows[column];
      rows[column] = swap;
      swap = inverse[pivot];
      inverse[pivot] = inverse[column];
      inverse[column] = swap;
      for (int row = 0; row < 32; row++) begin
        if (row != column && rows[row][column]) begin
          rows[row] = rows[row] ^ rows[column];
          inverse[row] = inverse[row] ^ inverse[column];
        end
      end
    end
    return inverse;
  endfunction

  localparam matrix_t MATRIX0 = matrix(1'b0);
  localparam matrix_t MATRIX1 = matrix(1'b1);
  localparam matrix_t INVERSE0 = invert(MATRIX0);
  localparam matrix_t INVERSE1 = invert(MATRIX1);

  function automatic logic [31:0] multiply(matrix_t rows, logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] result;
    for (int row = 0; row < 32; row++)
      result[row] = ^(rows[row] & value);
    return result;
  endfunction

  // h = M_s . key
  function automatic logic [31:0] hash(logic select, logic [31:0] key);
    return multiply(select ? MATRIX1 : MATRIX0, key);
  endfunction

  function automatic logic [1:0] hash_bank(logic select, logic [31:0] key);
    logic [31:0] value;
    value = hash(select, key);
    return value[1:0];
  endfunction

  function automatic logic [5:0] hash_set(logic select, logic [31:0] key);
    logic [31:0] value;
    value = hash(select, key);
    return value[7:2];
  endfunction

  // Index bits that the hash fixes: {bank, set}; the way is free
  function automatic logic [7:0] index_place(logic select, logic [31:0] key);
    logic [31:0] value;
    value = hash(select, key);
    return {value[1:0], value[7:2]};
  endfunction

  // key = M_s^-1 . h
  function automatic logic [31:0] unhash(logic select, logic [31:0] value);
    return multiply(select ? INVERSE1 : INVERSE0, value);
  endfunction

  // M_s . M_s^-1 = I, else the matrix is singular; the bench checks this once
  function automatic bit invertible(logic select);
    for (int column = 0; column < 32; column++) begin
      if (hash(select, unhash(select, 32'h1 << column)) != 32'h1 << column)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The key that lands on bank, set and tag under select
  function automatic logic [31:0] key_at(logic select, logic [1:0] bank, logic [5:0] set, logic [23:0] tag);
    return unhash(select, {tag, set, bank});
  endfunction

  // K' = M_to^-1 . M_from . K: the same bank, set and tag under the other matrix
  function automatic logic [31:0] alias_key(logic from_select, logic to_select, logic [31:0] key);
    return unhash(to_select, hash(from_select, key));
  endfunction

  // Factor-16 integer spacing: column i and row j at code 128 i and 128 j
  function automatic logic [31:0] grid_key(int patch, int column, int row);
    logic [11:0] u;
    logic [11:0] v;
    u = 12'(column * 128);
    v = 12'(row * 128);
    return {8'(patch), u, v};
  endfunction

  // Shaded vertex: a fixed mix of key and patch generation, so that a
  // vertex of the wrong key or of an earlier generation never compares equal
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] vertex_data(logic [31:0] key, logic [7:0] generation);
    /*verilator no_inline_task*/
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = mix(key ^ mix({generation, 21'd0, 3'(word)} ^ 32'h9e3779b9));
    return data;
  endfunction

endpackage
