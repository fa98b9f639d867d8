// Key hash: h = M.key over GF(2), bank h[1:0], set h[7:2], tag h[31:8].
// Each matrix is block triangular. Bank and set are an invertible map of
// u[10:7] and v[10:7] plus a few other bits, and the tag is the other 24 key
// bits multiplied by (1 + x) in fields built on primitive polynomials from
// the information-theory textbook, section 5.2, Table 5.2.
module vrc_hash (
  input  logic        select,
  input  logic [31:0] key,
  output logic [1:0]  bank,
  output logic [5:0]  set,
  output logic [23:0] tag
);

  logic [7:0]  patch;
  logic [11:0] u;
  logic [11:0] v;
  logic [31:0] hash0;
  logic [31:0] hash1;

  assign patch = key[31:24];
  assign u = key[23:12];
  assign v = key[11:0];

  // Matrix 0 bank
  assign hash0[0] = u[7] ^ patch[0];
  assign hash0[1] = u[8] ^ v[7];

  // Matrix 0 set, (1 + x) mod 1 + x + x^6 on {v10, v9, u10, v8, u9, v7}
  assign hash0[2] = v[7] ^ v[10] ^ patch[0];
  assign hash0[3] = u[9] ^ v[7] ^ v[10] ^ u[11];
  assign hash0[4] = v[8] ^ u[9] ^ v[11] ^ patch[1];
  assign hash0[5] = u[10] ^ v[8] ^ u[6];
  assign hash0[6] = v[9] ^ u[10] ^ v[6] ^ patch[2];
  assign hash0[7] = v[10] ^ v[9] ^ patch[3];

  // The table's degree-24 entry has four terms, so it is divisible by 1 + x
  // and (1 + x) would not be invertible there. The tag uses two fields instead.
  // Matrix 0 tag low, (1 + x) mod 1 + x^3 + x^4 + x^7 + x^12 on {u[3:0], v11, v[6:0]}
  assign hash0[8] = v[0] ^ u[3];
  assign hash0[9] = v[1] ^ v[0];
  assign hash0[10] = v[2] ^ v[1];
  assign hash0[11] = v[3] ^ v[2] ^ u[3];
  assign hash0[12] = v[4] ^ v[3] ^ u[3];
  assign hash0[13] = v[5] ^ v[4];
  assign hash0[14] = v[6] ^ v[5];
  assign hash0[15] = v[11] ^ v[6] ^ u[3];
  assign hash0[16] = u[0] ^ v[11];
  assign hash0[17] = u[1] ^ u[0];
  assign hash0[18] = u[2] ^ u[1];
  assign hash0[19] = u[3] ^ u[2];

  // Matrix 0 tag high, same polynomial on {patch, u11, u[6:4]}
  assign hash0[20] = u[4] ^ patch[7];
  assign hash0[21] = u[5] ^ u[4];
  assign hash0[22] = u[6] ^ u[5];
  assign hash0[23] = u[11] ^ u[6] ^ patch[7];
  assign hash0[24] = patch[0] ^ u[11] ^ patch[7];
  assign hash0[25] = patch[1] ^ patch[0];
  assign hash0[26] = patch[2] ^ patch[1];
  assign hash0[27] = patch[3] ^ patch[2] ^ patch[7];
  assign hash0[28] = patch[4] ^ patch[3];
  assign hash0[29] = patch[5] ^ patch[4];
  assign hash0[30] = patch[6] ^ patch[5];
  assign hash0[31] = patch[7] ^ patch[6];

  // Matrix 1 bank
  assign hash1[0] = u[7] ^ patch[2];
  assign hash1[1] = u[8] ^ u[7] ^ v[7] ^ patch[1];

  // Matrix 1 set, (1 + x) mod 1 + x + x^6 on {u9, v7, u10, v8, v9, v10}
  assign hash1[2] = v[10] ^ u[9] ^ v[11];
  assign hash1[3] = v[9] ^ v[10] ^ u[9] ^ patch[0];
  assign hash1[4] = v[8] ^ v[9] ^ u[11] ^ patch[1];
  assign hash1[5] = u[10] ^ v[8] ^ v[6];
  assign hash1[6] = v[7] ^ u[10] ^ u[6] ^ patch[2];
  assign hash1[7] = u[9] ^ v[7] ^ patch[3];

  // Matrix 1 tag low, (1 + x) mod 1 + x + x^3 + x^4 + x^13 on {u[4:0], patch}
  assign hash1[8] = patch[0] ^ u[4];
  assign hash1[9] = patch[1] ^ patch[0] ^ u[4];
  assign hash1[10] = patch[2] ^ patch[1];
  assign hash1[11] = patch[3] ^ patch[2] ^ u[4];
  assign hash1[12] = patch[4] ^ patch[3] ^ u[4];
  assign hash1[13] = patch[5] ^ patch[4];
  assign hash1[14] = patch[6] ^ patch[5];
  assign hash1[15] = patch[7] ^ patch[6];
  assign hash1[16] = u[0] ^ patch[7];
  assign hash1[17] = u[1] ^ u[0];
  assign hash1[18] = u[2] ^ u[1];
  assign hash1[19] = u[3] ^ u[2];
  assign hash1[20] = u[4] ^ u[3];

  // Matrix 1 tag high, (1 + x) mod 1 + x^2 + x^11 on {v11, v[6:0], u11, u[6:5]}
  assign hash1[21] = u[5] ^ v[11];
  assign hash1[22] = u[6] ^ u[5];
  assign hash1[23] = u[11] ^ u[6] ^ v[11];
  assign hash1[24] = v[0] ^ u[11];
  assign hash1[25] = v[1] ^ v[0];
  assign hash1[26] = v[2] ^ v[1];
  assign hash1[27] = v[3] ^ v[2];
  assign hash1[28] = v[4] ^ v[3];
  assign hash1[29] = v[5] ^ v[4];
  assign hash1[30] = v[6] ^ v[5];
  assign hash1[31] = v[11] ^ v[6];

  // Select
  assign bank = select ? hash1[1:0] : hash0[1:0];
  assign set = select ? hash1[7:2] : hash0[7:2];
  assign tag = select ? hash1[31:8] : hash0[31:8];

endmodule
