// Self-test of the reference model against hand-worked figures
module rast_model_tb;
  import rast_model_pkg::*;

  int failures = 0;

  function automatic logic [127:0] make_record(int mean_x, int mean_y, logic [15:0] conic_a,
                                               logic [15:0] conic_b, logic [15:0] conic_c,
                                               logic [15:0] depth, int opacity, int red,
                                               int green, int blue);
    return {8'(blue), 8'(green), 8'(red), 8'(opacity), depth, conic_c, conic_b, conic_a,
            16'(mean_y), 16'(mean_x)};
  endfunction

  task automatic check(string name, logic signed [127:0] actual, logic signed [127:0] expected);
    if (actual !== expected) begin
      $error("%s: got %0d (0x%0h), expected %0d (0x%0h)", name, actual, actual, expected,
             expected);
      failures++;
    end
  endtask

  function automatic int alpha_at(logic [127:0] record, logic [15:0] tile, int i, int j);
    int q [16];
    int b [16];
    int c [16];
    rast_splat_terms(record, tile, q, b, c);
    return rast_pixel_alpha(q[i], b[i], c[j], j, int'(record[103:96]));
  endfunction

  initial begin
    rast_config_t cfg = rast_reset_config();
    logic [15:0] tile = {8'd3, 8'd2};
    int mean_x = 16 * (32 + 5) + 8;
    int mean_y = 16 * (48 + 7) + 8;
    int codes [4] = '{51, 170, 251, 160};
    rast_tile_model sums;
    rast_record_queue_t records;
    rast_beat_queue_t beats;
    logic [127:0] record;
    logic [127:0] word;
    int q [16];
    int b [16];
    int c [16];

    // exp2 table against its definition and the package
    for (int k = 0; k < 64; k++) begin
      check($sformatf("TAB[%0d] definition", k), EXP2_TAB[k],
            longint'($floor(65536.0 * $pow(2.0, -k / 64.0) + 0.5)));
      check($sformatf("TAB[%0d] package", k), EXP2_TAB[k], rast_pkg::EXP2_TABLE[k]);
    end
    check("TAB[64]", EXP2_TAB[64], 32768);

    // Alpha codes in both orders: T = 129 and 128, alpha byte 254 and 255
    sums = new(tile);
    for (int n = 0; n < 4; n++)
      sums.blend(make_record(mean_x, mean_y, 0, 0, 0, 0, codes[n], 200, 100, 50), cfg);
    check("forward T", sums.trans[0], 129);
    check("forward T far pixel", sums.trans[255], 129);
    check("forward pixel", sums.pixel(117, 32'h0), 32'hFE3264C8);
    sums = new(tile);
    for (int n = 3; n >= 0; n--)
      sums.blend(make_record(mean_x, mean_y, 0, 0, 0, 0, codes[n], 200, 100, 50), cfg);
    check("reverse T", sums.trans[0], 128);
    check("reverse pixel", sums.pixel(117, 32'h0), 32'hFF3264C8);
    check("reverse W", sums.wsum[40], (51 + 170 + 251 + 160) * 1023);

    // Empty tile is the background
    cfg.background = 32'h80402010;
    records = {make_record(0, 0, 16'h3C00, 0, 16'h3C00, 16'h3C00, 0, 255, 255, 255)};
    beats = rast_expected_tile(tile, records, cfg);
    check("empty tile beats", beats.size(), 64);
    foreach (beats[m]) check($sformatf("empty beat %0d", m), beats[m], {4{32'h80402010}});
    cfg.background = 32'h0;

    // Single splat, a = 1, b = 0, c = 0.5, mean at pixel (5, 7)
    record = make_record(mean_x, mean_y, 16'h3C00, 16'h0000, 16'h3800, 16'h0000, 255, 200, 100,
                         50);
    rast_splat_terms(record, tile, q, b, c);
    check("Q[6]", q[6], 1024);
    check("Q[5]", q[5], 0);
    check("B[6]", b[6], 0);
    check("C[7]", c[7], 0);
    check("C[8]", c[8], 512);
    check("alpha (5,7)", alpha_at(record, tile, 5, 7), 255);
    check("alpha (6,7)", alpha_at(record, tile, 6, 7), 127);
    check("alpha (5,8)", alpha_at(record, tile, 5, 8), 180);
    check("alpha (6,8)", alpha_at(record, tile, 6, 8), 90);
    sums = new(tile);
    sums.blend(record, cfg);
    check("single T (5,7)", sums.trans[16 * 7 + 5], 255);
    check("single pixel (5,7)", sums.pixel(16 * 7 + 5, 32'h0), 32'hFE3264C7);
    check("single W (5,8)", sums.wsum[16 * 8 + 5], 180 * 1023);

    // Cross term b = 0.25: E = 2 at (6,8)
    record = make_record(mean_x, mean_y, 16'h3C00, 16'h3400, 16'h3800, 16'h0000, 255, 0, 0, 0);
    rast_splat_terms(record, tile, q, b, c);
    check("Q[6] with b", q[6], 1280);
    check("B[6] with b", b[6], 512);
    check("alpha (6,8) with b", alpha_at(record, tile, 6, 8), 63);
    record = make_record(mean_x, mean_y, 16'h3C00, 16'hB400, 16'h3800, 16'h0000, 255, 0, 0, 0);
    rast_splat_terms(record, tile, q, b, c);
    check("Q[4] with -b", q[4], 1280);
    check("B[4] with -b", b[4], 512);
    check("Q[6] with -b", q[6], 768);
    check("B[6] with -b", b[6], -512);
    check("alpha (4,8) with -b", alpha_at(record, tile, 4, 8), 63);

    // Interpolation g = 1: a = 1 + 1/1024
    record = make_record(mean_x, mean_y, 16'h3C01, 16'h0000, 16'h0000, 16'h0000, 200, 0, 0, 0);
    check("alpha (6,7) with g", alpha_at(record, tile, 6, 7), 99);

    // Odd B and R = -1: Es = 1023, TAB[64] in use
    record = make_record(mean_x, mean_y, 16'h3C00, 16'h1000, 16'h0000, 16'h0000, 200, 0, 0, 0);
    rast_splat_terms(record, tile, q, b, c);
    check("Q[6] odd", q[6], 1024);
    check("B[6] odd", b[6], 1);
    check("alpha (6,7) odd", alpha_at(record, tile, 6, 7), 100);
    check("alpha (6,7) op255", rast_pixel_alpha(q[6], b[6], c[7], 7, 255), 127);

    // Saturated terms and the skip limit
    record = make_record(mean_x, mean_y, 16'h7BFF, 16'hFBFF, 16'h7BFF, 16'h0000, 255, 0, 0, 0);
    rast_splat_terms(record, tile, q, b, c);
    check("Q[0] saturated", q[0], 131071);
    check("B[0] saturated", b[0], 131071);
    check("B[15] saturated", b[15], -131072);
    check("C[0] saturated", c[0], 262143);
    check("Q[5] at mean", q[5], 0);
    check("alpha (0,0) saturated", alpha_at(record, tile, 0, 0), 255);
    check("alpha (0,15) saturated", alpha_at(record, tile, 0, 15), -1);
    check("exponent 8191", rast_pixel_alpha(8191, 0, 0, 0, 255), 0);
    check("exponent 8192", rast_pixel_alpha(8192, 0, 0, 0, 255), -1);
    check("exponent 7167", rast_pixel_alpha(7167, 0, 0, 0, 255), 1);
    check("exponent 6144", rast_pixel_alpha(6144, 0, 0, 0, 255), 3);
    check("exponent negative", rast_pixel_alpha(-5000, 0, 0, 0, 255), 255);

    // Depth weights
    cfg.weight[0] = 27'd700;
    cfg.weight[3] = {11'(-512), 6'd0, 10'd100};
    cfg.weight[4] = {11'd300, 6'd0, 10'd900};
    cfg.weight[5] = {11'(-3), 6'd0, 10'd50};
    cfg.weight[15] = {11'(-1000), 6'd0, 10'd1023};
    check("depth zero", rast_depth_weight(16'h0000, cfg), 700);
    check("depth negative", rast_depth_weight(16'hC000, cfg), 700);
    check("depth below table", rast_depth_weight(16'h2BFF, cfg), 700);
    check("depth clamp low", rast_depth_weight({1'b0, 5'd14, 10'd512}, cfg), 0);
    check("depth segment 3 start", rast_depth_weight({1'b0, 5'd14, 10'd0}, cfg), 100);
    check("depth clamp high", rast_depth_weight({1'b0, 5'd15, 10'd1023}, cfg), 1023);
    check("depth segment 4", rast_depth_weight({1'b0, 5'd15, 10'd100}, cfg), 929);
    check("depth floor", rast_depth_weight({1'b0, 5'd16, 10'd1}, cfg), 49);
    check("depth beyond table", rast_depth_weight({1'b0, 5'd27, 10'd0}, cfg), 23);
    check("depth infinite", rast_depth_weight(16'h7C00, cfg), 23);
    cfg = rast_reset_config();

    // Void splats change nothing
    begin
      logic [15:0] values [6] = '{16'h7E00, 16'h7C00, 16'hFC00, 16'hBC00, 16'h7C01, 16'h8001};
      logic [3:0] voids [6] = '{4'b1111, 4'b0111, 4'b0111, 4'b0101, 4'b1111, 4'b0000};
      for (int v = 0; v < 6; v++) begin
        for (int field = 0; field < 4; field++) begin
          record = make_record(mean_x, mean_y, 16'h3C00, 16'h0000, 16'h3C00, 16'h3C00, 255,
                               10, 20, 30);
          record[32 + 16 * field +: 16] = values[v];
          check($sformatf("void code %h field %0d", values[v], field), rast_splat_void(record),
                voids[v][field]);
        end
      end
    end
    record = make_record(mean_x, mean_y, 16'hBC00, 16'h0000, 16'h3C00, 16'h3C00, 255, 10, 20, 30);
    sums = new(tile);
    sums.blend(record, cfg);
    check("void splat leaves T", sums.trans[16 * 7 + 5], 65535);
    check("void splat leaves W", sums.wsum[16 * 7 + 5], 0);
    record[47:32] = 16'h8000;
    sums.blend(record, cfg);
    check("negative zero conic is not void", sums.trans[16 * 7 + 5], 255);

    // 96 opaque full-weight splats keep their colour
    sums = new(tile);
    record = make_record(mean_x, mean_y, 16'h3C00, 16'h0000, 16'h3800, 16'h0000, 255, 200, 100,
                         50);
    for (int n = 0; n < 96; n++) sums.blend(record, cfg);
    word = sums.drain_word(16 * 7 + 5);
    check("96 splats T", word[15:0], 0);
    check("96 splats Wd", word[37:16], (96 * 255 * 1023) >> 3);
    check("96 splats SRd", word[67:38], 200 * ((96 * 255 * 1023) >> 3));
    check("96 splats pixel", sums.pixel(16 * 7 + 5, 32'hFFFFFFFF), 32'hFF3264C8);

    // Weight sum full after 4,116 splats of 260,865
    sums = new(tile);
    for (int n = 0; n < 4200; n++) begin
      record[111:104] = n < 4116 ? 8'd200 : 8'd0;
      sums.blend(record, cfg);
    end
    check("full W", sums.wsum[16 * 7 + 5], 4116 * 260865);
    check("full SR", sums.rsum[16 * 7 + 5], 64'd200 * 4116 * 260865);
    check("full pixel", sums.pixel(16 * 7 + 5, 32'h0), 32'hFF3264C8);
    word = sums.drain_word(16 * 7 + 5);
    check("full shift", word[37:16], (4116 * 260865) >> 8);

    // Resolve rounding: halves go to even
    word = '0;
    word[15:0] = 16'd32768;
    word[37:16] = 22'd2;
    word[67:38] = 30'd2;
    check("resolve 0.5", rast_resolve_word(word, 32'h00000000), 32'h80000000);
    word[67:38] = 30'd6;
    check("resolve 1.5", rast_resolve_word(word, 32'h00000000), 32'h80000002);
    word[67:38] = 30'd10;
    check("resolve 2.5", rast_resolve_word(word, 32'h00000000), 32'h80000002);
    word[67:38] = 30'd14;
    check("resolve 3.5", rast_resolve_word(word, 32'h02000000), 32'h80000004);
    check("resolve alpha 129.5", rast_resolve_word(word, 32'h04000000), 32'h82000004);
    word[37:16] = 22'd0;
    check("resolve empty W", rast_resolve_word(word, 32'h12345678), 32'h12345678);

    if (failures == 0) $display("MODEL PASS");
    else begin
      $display("MODEL FAIL (%0d checks)", failures);
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
