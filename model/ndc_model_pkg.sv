`timescale 1ns/1ps

package ndc_model_pkg;

  localparam int FINE = 0;
  localparam int COARSE = 1;

  // TEXTURE MEMORY

  // The testbench's texture is a hash of the byte address, so no memory is held.
  // A new version gives a new texture at the same addresses.
  function automatic logic [7:0] texture_byte(logic [47:0] address, int unsigned version);
    logic [63:0] x;
    x = {16'h0, address} ^ ({32'h0, version} * 64'h9E37_79B9_7F4A_7C15);
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x[7:0];
  endfunction

  function automatic logic [63:0] texel_at(logic [47:0] address, int unsigned version);
    logic [63:0] texel;
    for (int f = 0; f < 8; f++)
      texel[8*f +: 8] = texture_byte(address + 48'(f), version);
    return texel;
  endfunction

  // TILES AND REQUESTS

  function automatic logic [10:0] grid_mask(int grid);
    return (grid == FINE) ? 11'd2047 : 11'd511;
  endfunction

  function automatic logic [47:0] tile_address(logic [47:0] base, int grid, logic [10:0] iu, logic [10:0] iv);
    logic [8:0] tile_u;
    logic [8:0] tile_v;
    logic [47:0] offset;
    tile_u = 9'(iu >> 2);
    tile_v = 9'(iv >> 2);
    if (grid == FINE)
      offset = {23'b0, tile_v, tile_u, 7'b0};
    else
      offset = {27'b0, tile_v[6:0], tile_u[6:0], 7'b0};
    return base + offset;
  endfunction

  function automatic logic [47:0] texel_address(logic [47:0] base, int grid, logic [10:0] iu, logic [10:0] iv);
    int quad;
    int position;
    quad = 2 * int'(iv[1]) + int'(iu[1]);
    position = 2 * int'(iv[0]) + int'(iu[0]);
    return tile_address(base, grid, iu, iv) + 48'(8 * (4 * quad + position));
  endfunction

  function automatic logic [255:0] fill_beat(logic [47:0] tile, int quad, int unsigned version);
    logic [255:0] beat;
    for (int k = 0; k < 4; k++)
      beat[64*k +: 64] = texel_at(tile + 48'(8 * (4 * quad + k)), version);
    return beat;
  endfunction

  // HIT RECORD

  function automatic logic [63:0] make_hit(logic [13:0] tag, logic [1:0] material,
                                           logic [12:0] fine_u, logic [12:0] fine_v,
                                           logic [10:0] coarse_u, logic [10:0] coarse_v);
    return {coarse_v, coarse_u, fine_v, fine_u, material, tag};
  endfunction

  // Coordinate of a texel index and a fraction, in quarter texels
  function automatic logic [12:0] coordinate(int texel, int fraction);
    return 13'((texel << 2) | (fraction & 3));
  endfunction

  function automatic logic [1:0] hit_material(logic [63:0] hit);
    return hit[15:14];
  endfunction

  function automatic logic [12:0] hit_u(logic [63:0] hit, int grid);
    return (grid == FINE) ? hit[28:16] : {2'b0, hit[52:42]};
  endfunction

  function automatic logic [12:0] hit_v(logic [63:0] hit, int grid);
    return (grid == FINE) ? hit[41:29] : {2'b0, hit[63:53]};
  endfunction

  // Tile of tap t (t00, t10, t01, t11) of one grid
  function automatic logic [47:0] hit_tile(logic [63:0] hit, logic [47:0] base, int grid, int tap);
    logic [10:0] iu;
    logic [10:0] iv;
    iu = 11'(hit_u(hit, grid) >> 2);
    iv = 11'(hit_v(hit, grid) >> 2);
    iu = (iu + 11'(tap & 1)) & grid_mask(grid);
    iv = (iv + 11'(tap >> 1)) & grid_mask(grid);
    return tile_address(base, grid, iu, iv);
  endfunction

  // BLEND

  function automatic int signed_byte(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic logic [63:0] blend(logic [63:0] t00, logic [63:0] t10, logic [63:0] t01, logic [63:0] t11,
                                        logic [1:0] fu, logic [1:0] fv);
    logic [63:0] features;
    int u;
    int v;
    int sum;
    u = int'(fu);
    v = int'(fv);
    for (int f = 0; f < 8; f++) begin
      sum = (4 - u) * (4 - v) * signed_byte(t00[8*f +: 8])
          + u * (4 - v) * signed_byte(t10[8*f +: 8])
          + (4 - u) * v * signed_byte(t01[8*f +: 8])
          + u * v * signed_byte(t11[8*f +: 8]);
      features[8*f +: 8] = 8'((sum + 8) >>> 4);
    end
    return features;
  endfunction

  function automatic logic [63:0] grid_features(logic [63:0] hit, logic [47:0] base, int grid, int unsigned version);
    logic [10:0] iu;
    logic [10:0] iv;
    logic [10:0] iu1;
    logic [10:0] iv1;
    logic [63:0] taps [4];
    iu = 11'(hit_u(hit, grid) >> 2);
    iv = 11'(hit_v(hit, grid) >> 2);
    iu1 = (iu + 11'd1) & grid_mask(grid);
    iv1 = (iv + 11'd1) & grid_mask(grid);
    taps[0] = texel_at(texel_address(base, grid, iu, iv), version);
    taps[1] = texel_at(texel_address(base, grid, iu1, iv), version);
    taps[2] = texel_at(texel_address(base, grid, iu, iv1), version);
    taps[3] = texel_at(texel_address(base, grid, iu1, iv1), version);
    return blend(taps[0], taps[1], taps[2], taps[3], 2'(hit_u(hit, grid)), 2'(hit_v(hit, grid)));
  endfunction

  // DECODER

  // Store words 16m to 16m+11 of one material, word c in bits 256c+255:256c
  typedef logic [12*256-1:0] material_words_t;

  function automatic int weight1(material_words_t words, int j, int i);
    return signed_byte(words[256 * (i / 2) + 8 * (j + 16 * (i % 2)) +: 8]);
  endfunction

  function automatic int weight2(material_words_t words, int k, int j);
    return signed_byte(words[256 * (8 + j / 4) + 8 * (8 * (j % 4) + k) +: 8]);
  endfunction

  function automatic logic [63:0] decode(logic [127:0] x, material_words_t words, logic [3:0] shift1, logic [3:0] shift2);
    int hidden [16];
    int sum;
    int y;
    logic [63:0] params;
    for (int j = 0; j < 16; j++) begin
      sum = 0;
      for (int i = 0; i < 16; i++)
        sum += weight1(words, j, i) * signed_byte(x[8*i +: 8]);
      if (sum < 0)
        sum = 0;
      sum = sum >> shift1;
      hidden[j] = (sum > 127) ? 127 : sum;
    end
    for (int k = 0; k < 8; k++) begin
      sum = 0;
      for (int j = 0; j < 16; j++)
        sum += weight2(words, k, j) * hidden[j];
      y = sum >>> shift2;
      if (y > 127)
        y = 127;
      if (y < -128)
        y = -128;
      params[8*k +: 8] = 8'(y);
    end
    return params;
  endfunction

  // RESULT

  // Shift register value: layer-1 shift in bits 3:0, layer-2 shift in bits 7:4
  function automatic logic [79:0] expected_result(logic [63:0] hit, logic [47:0] fine_base, logic [47:0] coarse_base,
                                                  material_words_t words, logic [7:0] shift, int unsigned version);
    logic [127:0] x;
    x[63:0] = grid_features(hit, fine_base, FINE, version);
    x[127:64] = grid_features(hit, coarse_base, COARSE, version);
    return {hit[15:14], hit[13:0], decode(x, words, shift[3:0], shift[7:4])};
  endfunction

endpackage
