// Rejected bank map {u8 ^ v8, u7 ^ v7}, set and tag as matrix 0: the diagonal
// corners of a quad share a bank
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
  logic [31:0] hash;

  assign patch = key[31:24];
  assign u = key[23:12];
  assign v = key[11:0];

  assign hash[0] = u[7] ^ v[7];
  assign hash[1] = u[8] ^ v[8];
  assign hash[2] = v[7] ^ v[10] ^ patch[0];
  assign hash[3] = u[9] ^ v[7] ^ v[10] ^ u[11];
  assign hash[4] = v[8] ^ u[9] ^ v[11] ^ patch[1];
  assign hash[5] = u[10] ^ v[8] ^ u[6];
  assign hash[6] = v[9] ^ u[10] ^ v[6] ^ patch[2];
  assign hash[7] = v[10] ^ v[9] ^ patch[3];
  assign hash[8] = v[0] ^ u[3];
  assign hash[9] = v[1] ^ v[0];
  assign hash[10] = v[2] ^ v[1];
  assign hash[11] = v[3] ^ v[2] ^ u[3];
  assign hash[12] = v[4] ^ v[3] ^ u[3];
  assign hash[13] = v[5] ^ v[4];
  assign hash[14] = v[6] ^ v[5];
  assign hash[15] = v[11] ^ v[6] ^ u[3];
  assign hash[16] = u[0] ^ v[11];
  assign hash[17] = u[1] ^ u[0];
  assign hash[18] = u[2] ^ u[1];
  assign hash[19] = u[3] ^ u[2];
  assign hash[20] = u[4] ^ patch[7];
  assign hash[21] = u[5] ^ u[4];
  assign hash[22] = u[6] ^ u[5];
  assign hash[23] = u[11] ^ u[6] ^ patch[7];
  assign hash[24] = patch[0] ^ u[11] ^ patch[7];
  assign hash[25] = patch[1] ^ patch[0];
  assign hash[26] = patch[2] ^ patch[1];
  assign hash[27] = patch[3] ^ patch[2] ^ patch[7];
  assign hash[28] = patch[4] ^ patch[3];
  assign hash[29] = patch[5] ^ patch[4];
  assign hash[30] = patch[6] ^ patch[5];
  assign hash[31] = patch[7] ^ patch[6];

  assign bank = hash[1:0];
  assign set = hash[7:2];
  assign tag = hash[31:8];

endmodule
