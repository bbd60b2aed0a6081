module model_tb;

  import tnr_pkg::*;
  import tnr_model_pkg::*;

  int passed;
  int failed;
  bit corrupt;

  // with +corrupt every observed value is off by one, so every check must fail
  function automatic void check_long(string name, longint observed, longint expected);
    longint value = corrupt ? observed + 1 : observed;
    if (value == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d, expected %0d", name, value, expected);
    end
  endfunction

  function automatic void check(string name, int observed, int expected);
    check_long(name, longint'(observed), longint'(expected));
  endfunction

  function automatic void check_bits(string name, bit [255:0] observed, bit [255:0] expected);
    bit [255:0] value = corrupt ? observed ^ 256'd1 : observed;
    if (value == expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %h, expected %h", name, value, expected);
    end
  endfunction

  function automatic coeff_t coeff_of(int a, int b, int c, int d, int e, int f, int g, int h);
    cell_xform_t t = '0;
    t.a = a;
    t.b = b;
    t.c = c;
    t.d = d;
    t.e = e;
    t.f = f;
    t.g = g;
    t.h = h;
    return pack_cell(t);
  endfunction

  task automatic test_config();
    config_t c = config_for(1024, 32);
    check("rcp_cw 1024", int'(c.rcp_cw), 6288385);
    check("rcp_ch 32", int'(c.rcp_ch), 134217728);
    check("cell_w 1024", int'(c.cell_w), 683);
    check("cell_h 32", int'(c.cell_h), 32);
    check("rcp register x", int'(register_value(c, REG_CELL_RCP_X)), 32'h005f_f401);
    check("rcp register y", int'(register_value(c, REG_CELL_RCP_Y)), 32'h0800_0000);
    check("cell register", int'(register_value(c, REG_CELL_SIZE)), 32'h0020_02ab);
    check("stride_y 1024", int'(c.stride_y), 1376);
    check("stride_c 1024", int'(c.stride_c), 704);
    check("frame size", int'(register_value(c, REG_FRAME_SIZE)), 32'h0020_0400);
    check("ctrl", int'(register_value(c, REG_CTRL, 1'b1)), 3);
    check("blend1", int'(register_value(c, REG_BLEND0 + 12'd1)), 32'h6c78_8490);
    check("id", int'(register_value(c, REG_ID)), 32'h5452_0002);
    check("solver", int'(register_value(c, REG_SOLVER)), 32'h0400_0008);
    check("register 9", int'(config_register(9)), 32'h009);
    check("register 10", int'(config_register(10)), 32'h010);
    check("register 17", int'(config_register(17)), 32'h017);
    check("copy", int'(from_copy(to_copy(c)) == c), 1);
    check("copy width", int'(to_copy(c).width), 1024);
    check("copy rigidity", int'(to_copy(c).rigidity), 1024);
    check("copy blend", int'(to_copy(c).blend[15:8]), 180);
    check("copy base", int'(to_copy(c).base_cr), int'(c.base_cr));

    c = config_for(7680, 32);
    check("rcp_cw 7680", int'(c.rcp_cw), 838861);
    check("cell_w 7680", int'(c.cell_w), 5120);
    check("stride_y 7680", int'(c.stride_y), 10240);
    check("stride_c 7680", int'(c.stride_c), 5120);

    c = config_for(512, 4320);
    check("rcp_cw 512", int'(c.rcp_cw), 12558384);
    check("rcp_ch 4320", int'(c.rcp_ch), 994205);
    check("cell_w 512", int'(c.cell_w), 342);
    check("stride_c 512", int'(c.stride_c), 352);

    // the example of the interface's register table
    c = config_for(3840, 2160);
    check("cell_w 3840", int'(c.cell_w), 2560);
    check("rcp_cw 3840", int'(c.rcp_cw), 1677722);
    check("cell_h 2160", int'(c.cell_h), 2160);
    check("rcp_ch 2160", int'(c.rcp_ch), 1988411);

    begin
      status_t s;
      s.busy = 1'b1;
      s.axi_error = 1'b0;
      s.feature_overflow = 1'b1;
      s.dropped = 8'd200;
      s.frame_count = 12'hfff;
      check("status", int'(status_value(s)), 32'h0fff_c805);
    end
    check("dropped", dropped_features(900), 255);
    check("dropped none", dropped_features(512), 0);
  endtask

  task automatic test_cell_of();
    config_t c = config_for(1024, 32);
    cell_pos_t p = cell_of(c, 1023, 31);
    check("cell i", p.i, 23);
    check("cell j", p.j, 15);
    check("cell u", p.u, 63232);
    check("cell v", p.v, 32768);
    p = cell_of(c, 42, 0);
    check("cell 42 i", p.i, 0);
    check("cell 42 u", p.u, 64480);
    p = cell_of(c, 43, 0);
    check("cell 43 i", p.i, 1);
    check("cell 43 u", p.u, 479);
    p = cell_of(config_for(7680, 32), 7679, 0);
    check("last i", p.i, 23);
    check("last u", p.u, 65331);
    p = cell_of(config_for(7680, 32), 8191, 0);
    check("clamped i", p.i, 23);
    check("clamped u", p.u, 65535);
  endtask

  task automatic test_accumulation();
    config_t c = config_for(1024, 32);
    spread_t s = feature_spread(c, make_feature(64, 3, 32, -16, 63));
    feature_list_t list;
    vertex_sums_t sums;
    check("spread vertex", s.vertex, 26);
    check("spread w00", s.w00, 4063);
    check("spread w11", s.w11, 4000);

    s = feature_spread(c, make_feature(100, 2, 0, 0, 40));
    check("spread2 vertex", s.vertex, 27);
    check("spread2 w00", s.w00, 6760);
    check("spread2 w10", s.w10, 3480);
    check("spread2 w01", s.w01, 0);

    s = feature_spread(config_for(7680, 48), make_feature(1000, 5, 0, 0, 37));
    check("spread3 vertex", s.vertex, 28);
    check("spread3 w00", s.w00, 2784);
    check("spread3 w10", s.w10, 397);
    check("spread3 w01", s.w01, 5503);
    check("spread3 w11", s.w11, 786);

    s = feature_spread(c, make_feature(8191, 8191, 0, 0, 63));
    check("spread edge vertex", s.vertex, 398);
    check("spread edge w10", s.w10, 62);
    check("spread edge w11", s.w11, 16002);

    // two features sharing vertex 27, then one past the 512th
    list = new[513];
    list[0] = make_feature(64, 3, 32, -16, 63);
    list[1] = make_feature(100, 2, -5, 7, 40);
    for (int k = 2; k < 512; k++) begin
      list[k] = make_feature(500, 20, 100, 100, 0);
    end
    list[512] = make_feature(100, 2, 1000, 1000, 63);
    accumulate(c, list, sums);
    check_long("sum w 27", sums.weight[27], 10760);
    check_long("sum x 27", sums.sum_x[27], 94200);
    check_long("sum y 27", sums.sum_y[27], -16680);
    check_long("sum w 28", sums.weight[28], 3480);
    check_long("sum x 28", sums.sum_x[28], -17400);
    check_long("sum y 28", sums.sum_y[28], 24360);
    check_long("sum w 52", sums.weight[52], 4000);
    check_long("sum w 0", sums.weight[0], 0);
  endtask

  task automatic test_conversion();
    check("term", data_term(95424, 10752), 8);
    check("term truncates", data_term(-17472, 10752), -1);
    check("term shifted", data_term(-1000001, 70000), -14);
    check("term high", data_term(40000, 1), 32767);
    check("term low", data_term(-40000, 1), -32768);
    check("term empty", data_term(12345, 0), 0);
    check("gain", gain_of(10752, 1024), 59837);
    check("gain shifted", gain_of(645120, 1024), 65432);
    check("gain rigid", gain_of(70000, 65535), 33848);
    check("gain capped", gain_of(5, 0), 65535);
    check("gain empty", gain_of(0, 1024), 0);
  endtask

  task automatic test_solver();
    config_t c = config_for(1024, 32);
    data_terms_t terms;
    solution_t solution;
    solution_t baseline;
    int mismatches;
    check("relax", relax(100, 65535, 0, 0, 0, 0), 99);
    check("relax negative", relax(-100, 65535, 0, 0, 0, 0), -100);
    check("relax floor", relax(-7, 0, -7, 0, -7, 0), -4);
    check("relax half", relax(-100, 32768, 10, 20, 30, 41), -38);

    for (int v = 0; v < VERTICES; v++) begin
      terms.target_x[v] = 0;
      terms.target_y[v] = 0;
      terms.gain[v] = 0;
    end
    terms.target_x[130] = 100;
    terms.target_y[130] = -100;
    terms.gain[130] = 65535;
    terms.target_x[0] = -7;
    terms.target_y[0] = 3;

    c.sweeps = 5'd1;
    solve_mesh(c, terms, solution);
    check("sweep1 centre x", solution.x[130], 99);
    check("sweep1 centre y", solution.y[130], -100);
    check("sweep1 right x", solution.x[131], 25);
    check("sweep1 up y", solution.y[105], -25);
    check("sweep1 corner x", solution.x[0], -4);
    check("sweep1 corner y", solution.y[0], 1);
    check("sweep1 edge x", solution.x[1], -2);
    check("sweep1 edge y", solution.y[1], 0);
    check("sweep1 below corner", solution.x[25], -2);

    c.sweeps = 5'd2;
    solve_mesh(c, terms, solution);
    check("sweep2 centre x", solution.x[130], 99);
    check("sweep2 right x", solution.x[131], 24);

    c.sweeps = 5'd0;
    solve_mesh(c, terms, baseline);
    c.sweeps = 5'd1;
    solve_mesh(c, terms, solution);
    mismatches = 0;
    for (int v = 0; v < VERTICES; v++) begin
      mismatches += int'(solution.x[v] != baseline.x[v] || solution.y[v] != baseline.y[v]);
    end
    check("sweeps 0 as 1", mismatches, 0);

    c.sweeps = 5'd31;
    solve_mesh(c, terms, baseline);
    c.sweeps = 5'd16;
    solve_mesh(c, terms, solution);
    mismatches = 0;
    for (int v = 0; v < VERTICES; v++) begin
      mismatches += int'(solution.x[v] != baseline.x[v] || solution.y[v] != baseline.y[v]);
    end
    check("sweeps 31 as 16", mismatches, 0);
  endtask

  task automatic test_homography();
    coeff_t flagged = {1'b1, 255'd0};
    cell_xform_t t = homography(1366, 96, 2049, 96, 2049, 128, 1366, 128);
    coeff_t k = pack_cell(t);
    position_t p;
    check("identity flag", int'(t.flag), 0);
    check("identity a", t.a, 2797568);
    check("identity b", t.b, 0);
    check("identity c", t.c, 5595136);
    check("identity e", t.e, 131072);
    check("identity f", t.f, 393216);
    check("identity g", t.g, 0);
    check_bits("identity words", k,
               {1'b0, 3'd0, 28'd0, 4'd0, 28'd0, 32'd393216, 32'd131072,
                32'd0, 32'd5595136, 32'd0, 32'd2797568});
    p = map_position(k, 32768, 16384, 1'b0);
    check("identity map x", p.x, 3415);
    check("identity map y", p.y, 208);
    p = map_position(k, 65535, 65535, 1'b0);
    check("identity end x", p.x, 4098);
    check("identity end y", p.y, 256);

    t = homography(0, 0, 64, 0, 62, 64, 2, 64);
    check("trapezoid a", t.a, 262144);
    check("trapezoid b", t.b, 8738);
    check("trapezoid e", t.e, 279620);
    check("trapezoid h", t.h, 1118481);
    k = pack_cell(t);
    check("trapezoid h field", int'(k[251:224]), 1118481);
    p = map_position(k, 65535, 65535, 1'b0);
    check("trapezoid corner x", p.x, 124);
    check("trapezoid corner y", p.y, 128);
    p = map_position(k, 32768, 32768, 1'b0);
    check("trapezoid middle x", p.x, 64);
    check("trapezoid middle y", p.y, 66);
    p = map_position(k, 0, 65535, 1'b0);
    check("trapezoid left x", p.x, 4);
    p = map_position(k, 32768, 32768, 1'b1);
    check("trapezoid chroma x", p.x, 32);
    check("trapezoid chroma y", p.y, 33);

    t = homography(100, 50, 170, 47, 176, 110, 98, 106);
    check("general a", t.a, 256582);
    check("general b", t.b, -7419);
    check("general d", t.d, -10997);
    check("general e", t.e, 207704);
    check("general g", t.g, -1763494);
    check("general h", t.h, -1585086);
    k = pack_cell(t);
    check("general g field", int'(k[219:192]), 266671962);
    check("unpack g", unpack_cell(k).g, -1763494);
    p = map_position(k, 20000, 50000, 1'b0);
    check("general x", p.x, 240);
    check("general y", p.y, 185);
    p = map_position(k, 65535, 0, 1'b0);
    check("general right x", p.x, 340);
    check("general right y", p.y, 94);
    p = map_position(k, 40000, 40000, 1'b1);
    check("general chroma x", p.x, 142);
    check("general chroma y", p.y, 83);

    // g of exactly 1/8 is flagged, just under is not
    t = homography(0, 0, 64, -8, 64, 56, 0, 56);
    check("g eighth flag", int'(t.flag), 1);
    check("g positive flag", int'(homography(0, 0, 64, 8, 64, 72, 0, 72).flag), 1);
    check("h positive flag", int'(homography(0, 0, 72, 0, 72, 64, 8, 64).flag), 1);
    check("h negative flag", int'(homography(0, 0, 56, 0, 56, 64, -8, 64).flag), 1);
    t = homography(0, 0, 73, 0, 73, 64, 8, 64);
    check("h under", t.h, 2064888);
    t = homography(0, 0, 64, -8, 64, 57, 0, 57);
    check("g under flag", int'(t.flag), 0);
    check("g under", t.g, -2064888);
    check("g under d", t.d, -28736);
    check_bits("collapsed", pack_cell(homography(5, 5, 5, 5, 5, 5, 5, 5)), flagged);
    check_bits("steep", pack_cell(homography(0, 0, 64, 0, 48, 64, 16, 64)), flagged);
    check_bits("a overflow", pack_cell(homography(0, 0, 600000, 0, 600000, 64, 0, 64)), flagged);
    check_bits("c overflow",
               pack_cell(homography(600000, 0, 600100, 0, 600100, 64, 600000, 64)), flagged);

    // denominator clamp, reachable only with coefficients no cell produces
    p = map_position(coeff_of(262144, 0, 0, 0, 0, 0, -(1 << 27), 0), 65535, 0, 1'b0);
    check("clamped dq", p.x, 256);
    p = map_position(coeff_of(32'h7fff_ffff, 0, 0, 0, 0, 0, -(1 << 27), 0), 65535, 0, 1'b0);
    check("clamped dq low", p.x, 2097120);
    p = map_position(coeff_of(32'h7fff_ffff, 0, 0, 0, 0, 0, (1 << 27) - 1, 0), 65535, 0, 1'b0);
    check("clamped dq high", p.x, 524284);
    p = map_position(coeff_of(32'h7fff_ffff, 0, 0, 0, 0, 0, -32769 * 512, 0), 32768, 0, 1'b0);
    check("dq just under", p.x, 1048576);

    check("macro", xform_macro(1'b1, 7), 4);
    check("address word 1", int'(xform_address(7, 1)), 5);
  endtask

  task automatic test_footprint();
    config_t c = config_for(1024, 32);
    footprint_t f;
    position_t p;
    p.x = -40;
    p.y = 70;
    f = footprint(p, 512, 16);
    check("left xa", f.xa, 0);
    check("left xb", f.xb, 0);
    check("left fx", f.fx, 24);
    check("left ya", f.ya, 2);
    check("left yb", f.yb, 3);
    check("left fy", f.fy, 6);
    check("left channels", int'(tap_channels(f)), 5);
    p.x = 32 * 511 + 5;
    p.y = 32 * 15 + 31;
    f = footprint(p, 512, 16);
    check("right xa", f.xa, 511);
    check("right xb", f.xb, 511);
    check("right yb", f.yb, 15);
    check("right fy", f.fy, 31);
    check("corner channels", int'(tap_channels(f)), 1);
    p.x = 32 * 5 + 1;
    p.y = 32 * 6;
    f = footprint(p, 512, 16);
    check("split channels", int'(tap_channels(f)), 15);
    check("tap 1 wx", tap_word(f, 1).wx, 1);
    check("tap 3 y", tap_word(f, 3).y, 7);
    check("tap 2 wx", tap_word(f, 2).wx, 0);
    check("bank", int'(tap_bank(5, 6)), 9);
    check("bank wrap", int'(tap_bank(7, 15)), 15);
    check("address", int'(tap_address(1023)), 255);
    check("address wrap", int'(tap_address(1024)), 0);

    check("interpolate", interpolate(100, 200, 300, 400, 8, 16), 225);
    check("interpolate top", interpolate(1023, 1023, 1023, 1023, 31, 31), 1023);
    check("interpolate zero", interpolate(17, 900, 900, 900, 0, 0), 17);
    check("interpolate half", interpolate(0, 1, 0, 0, 16, 0), 1);
    c.blend[8] = 8'd64;
    check("blend", blend(c, 500, 225), 431);
    check("blend index", blend_index(225, 500), 8);
    c.blend[0] = 8'd255;
    check("blend equal", blend(c, 1023, 1023), 1023);
    c.blend[31] = 8'd128;
    check("blend far", blend(c, 0, 1023), 512);
  endtask

  task automatic test_parts();
    config_t c = config_for(1024, 32);
    line_box_t box;
    position_t first;
    position_t last;
    check("part 42", sample_part(c, 4, 0, 0, 42), 20);
    check("part 43", sample_part(c, 4, 0, 0, 43), 21);
    check("part 44", sample_part(c, 4, 0, 0, 44), 22);
    check("part row 1", sample_part(c, 4, 0, 1, 0), 512);
    check("part cb", sample_part(c, 4, 1, 0, 0), 16384);
    check("part cr", sample_part(c, 4, 2, 0, 0), 20480);
    check("part cb 21", sample_part(c, 4, 1, 0, 21), 16394);
    check("part cb 22", sample_part(c, 4, 1, 0, 22), 16395);
    check("groups", frame_groups(c, 4), 12288);
    check("groups 3 lanes", row_groups(c, 0, 3), 342);
    check("part end", part_end(c, 4, 0, 0, 40), 42);
    check("part end 2", part_end(c, 4, 0, 0, 43), 43);
    check("part end row", part_end(c, 3, 0, 0, 1023), 1023);

    first.x = 320;
    first.y = 64;
    last.x = 420;
    last.y = 64;
    box = part_lines(first, last, 1024, 32);
    check("box bx", box.bx_hi, 0);
    check("box by lo", box.by_lo, 0);
    check("box by hi", box.by_hi, 1);
    check("box fits", int'(lines_collide(box)), 0);
    last.y = 128;
    check("box tall", int'(lines_collide(part_lines(first, last, 1024, 32))), 1);
    first.x = 0;
    first.y = 32;
    last.x = 0;
    last.y = 95;
    check("box widened", int'(lines_collide(part_lines(first, last, 1024, 32))), 1);
    first.y = 34;
    last.y = 93;
    check("box inside", int'(lines_collide(part_lines(first, last, 1024, 32))), 0);
    first.x = 769;
    last.x = 769;
    check("box left bx", part_lines(first, last, 1024, 32).bx_lo, 0);
    first.x = 734;
    last.x = 734;
    check("box right bx", part_lines(first, last, 1024, 32).bx_hi, 1);
    first.y = 65;
    last.y = 65;
    check("box top by", part_lines(first, last, 1024, 32).by_lo, 0);
    first.y = 94;
    last.y = 94;
    check("box bottom by", part_lines(first, last, 1024, 32).by_hi, 2);
    first.y = -200;
    last.y = -100;
    box = part_lines(first, last, 1024, 32);
    check("box above", box.by_hi, 0);
    first.y = 0;
    last.y = 0;
    last.x = 32 * 6200;
    box = part_lines(first, last, 8192, 32);
    check("box wide bx", box.bx_hi, 258);
    check("box wide", int'(lines_collide(box)), 1);
  endtask

  task automatic identity_positions(int width, int height, int sx, int sy, string name);
    config_t c = config_for(width, height);
    solution_t solution;
    transform_t xf;
    int mismatches = 0;
    uniform_solution(solution, sx, sy);
    transforms(c, solution, xf);
    for (int plane = 0; plane < PLANES; plane++) begin
      int shift = plane == 0 ? 1 : 0;
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int x = 0; x < plane_width(c, plane); x++) begin
          position_t p = sample_position(c, xf, plane, x, y);
          mismatches += int'(p.x != 32 * x + (sx << shift) || p.y != 32 * y + (sy << shift));
        end
      end
    end
    check(name, mismatches, 0);
    check({name, " flags"}, flagged_cells(xf), 0);
  endtask

  task automatic test_positions();
    config_t c;
    solution_t solution;
    transform_t xf;
    identity_positions(1536, 32, 0, 0, "identity 1536");
    identity_positions(768, 32, 0, 0, "identity 768");
    identity_positions(1536, 32, 38, -22, "translation 1536");
    identity_positions(768, 32, -64, 16, "translation 768");

    // every sample maps onto itself, also where W is not a multiple of 24 and at the largest sizes
    identity_positions(1024, 32, 0, 0, "identity 1024");
    identity_positions(1000, 34, 0, 0, "identity 1000");
    identity_positions(7680, 32, 0, 0, "identity 7680");
    identity_positions(512, 4320, 0, 0, "identity 4320");
    uniform_solution(solution, 0, 0);
    c = config_for(7680, 4320);
    transforms(c, solution, xf);
    check("identity 7680 x 7672", sample_position(c, xf, 0, 7672, 0).x, 245504);
    check("identity 7680 x 7679", sample_position(c, xf, 0, 7679, 4319).x, 245728);
    check("identity 4320 y 4315", sample_position(c, xf, 0, 0, 4315).y, 138080);
    check("identity 4320 chroma y 2159", sample_position(c, xf, 1, 3839, 2159).y, 69088);
    check("identity 7680 chroma x 3839", sample_position(c, xf, 2, 3839, 2159).x, 122848);
  endtask

  task automatic test_pipeline();
    config_t c = config_for(1536, 32);
    feature_list_t list = translation_features(c, 38, -22);
    vertex_sums_t sums;
    data_terms_t terms;
    solution_t solution;
    transform_t xf;
    transform_t baseline;
    int mismatches = 0;
    accumulate(c, list, sums);
    convert(c, sums, terms);
    solve_mesh(c, terms, solution);
    for (int v = 0; v < VERTICES; v++) begin
      mismatches += int'(sums.weight[v] == 0 || solution.x[v] != 38 || solution.y[v] != -22);
    end
    check("translation solution", mismatches, 0);
    build_transforms(c, list, xf);
    uniform_solution(solution, 38, -22);
    transforms(c, solution, baseline);
    mismatches = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      mismatches += int'(xf[cell_index] != baseline[cell_index]);
    end
    check("translation transforms", mismatches, 0);
  endtask

  // at 1536 wide the vertex falls on a sample, so every feature lands on the one vertex
  task automatic test_r3();
    config_t c = config_for(1536, 32);
    feature_list_t list = dense_features(c, 12, 8);
    vertex_sums_t sums;
    data_terms_t terms;
    transform_t xf;
    longint total = 0;
    int vertex = MESH_X * 8 + 12;
    int k = bit_length(645120) - 16;
    accumulate(c, list, sums);
    for (int v = 0; v < VERTICES; v++) begin
      total += sums.weight[v];
    end
    check("r3 features", list.size(), 40);
    check_long("r3 weight", sums.weight[vertex], 645120);
    check_long("r3 only vertex", total, 645120);
    check_long("r3 sum x", sums.sum_x[vertex], 165150720);
    check("r3 shift", k, 4);
    check_long("r3 shifted sum", sums.sum_x[vertex] >>> k, 10321920);
    convert(c, sums, terms);
    check("r3 term x", terms.target_x[vertex], 256);
    check("r3 term y", terms.target_y[vertex], 0);
    check("r3 gain", terms.gain[vertex], 65432);
    build_transforms(c, list, xf);
    $display("r3: S_x %0d, S_x >>> %0d = %0d, tx %0d, %0d flagged cells", sums.sum_x[vertex], k,
             sums.sum_x[vertex] >>> k, terms.target_x[vertex], flagged_cells(xf));
  endtask

  task automatic test_frames();
    config_t c = config_for(1536, 32);
    feature_list_t list = new[1];
    frame_t previous;
    frame_t current;
    frame_t expected;
    frame_t baseline;
    transform_t xf;
    warp_stats_t stats;
    bit pass [];
    int mismatches = 0;
    pattern_frame(c, 1, previous);
    pattern_frame(c, 2, current);
    list[0] = make_feature(0, 0, 0, 0, 0);

    // identity: the previous sample is taken whole
    build_transforms(c, list, xf);
    warp_frame(c, xf, 4, previous, current, expected, stats);
    for (int n = 0; n < frame_samples(c); n++) begin
      mismatches += int'(int'(expected[n]) != blend(c, int'(current[n]), int'(previous[n])));
    end
    check("identity frame", mismatches, 0);
    check("identity passed", stats.passed, 0);
    check("identity outside", stats.outside, 0);
    model_frame(c, list, 4, 1'b1, previous, current, baseline);
    check("model frame", int'(baseline == expected), 1);
    model_frame(c, list, 4, 1'b0, previous, current, expected);
    check("passthrough frame", int'(expected == current), 1);

    // translation by three samples, clamped at the right edge
    list = translation_features(c, 48, 0);
    build_transforms(c, list, xf);
    warp_frame(c, xf, 3, previous, current, expected, stats);
    mismatches = 0;
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 1536; x++) begin
        int n = 1536 * y + x;
        int p = int'(previous[1536 * y + clamp(x + 3, 0, 1535)]);
        mismatches += int'(int'(expected[n]) != blend(c, int'(current[n]), p));
      end
    end
    for (int plane = 1; plane < PLANES; plane++) begin
      int base = plane_offset(c, plane);
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 768; x++) begin
          int n = base + 768 * y + x;
          int left = int'(previous[base + 768 * y + clamp(x + 1, 0, 767)]);
          int right = int'(previous[base + 768 * y + clamp(x + 2, 0, 767)]);
          int p = interpolate(left, right, left, right, 16, 0);
          mismatches += int'(int'(expected[n]) != blend(c, int'(current[n]), p));
        end
      end
    end
    check("translated frame", mismatches, 0);
    check("translated outside", stats.outside, 32 * 3 + 2 * 16 * 2);

    // folded mesh: flagged cells pass their samples through
    c = config_for(1024, 32);
    pattern_frame(c, 3, previous);
    pattern_frame(c, 4, current);
    list = extreme_features(c, 1024, 512, 63, 0, 6);
    c.rigidity = 16'd0;
    build_transforms(c, list, xf);
    warp_frame(c, xf, 4, previous, current, expected, stats);
    mismatches = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int x = 0; x < plane_width(c, plane); x++) begin
          int n = plane_offset(c, plane) + plane_width(c, plane) * y + x;
          if (xf[sample_cell(c, plane, x, y)][255]) begin
            mismatches += int'(expected[n] != current[n]);
          end
        end
      end
    end
    $display("extreme mesh: %0d flagged cells, %0d of %0d samples passed", flagged_cells(xf),
             stats.passed, stats.samples);
    check("extreme flags", int'(flagged_cells(xf) > 0), 1);
    check("extreme unflagged", int'(flagged_cells(xf) < CELLS), 1);
    check("flagged pass through", mismatches, 0);
    check("flagged counted", int'(stats.passed >= stats.flagged), 1);
    check("some flagged samples", int'(stats.flagged > 0), 1);

    // pass bits agree with the warp
    walk_pass_bits(c, xf, 4, pass);
    mismatches = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int x = 0; x < plane_width(c, plane); x++) begin
          int n = plane_offset(c, plane) + plane_width(c, plane) * y + x;
          if (pass[sample_part(c, 4, plane, y, x)]) begin
            mismatches += int'(expected[n] != current[n]);
          end
        end
      end
    end
    check("pass bits", mismatches, 0);
    check("pass bit size", pass.size(), 2 * 12288);
  endtask

  task automatic test_workload();
    config_t c = config_for(1024, 32);
    feature_list_t list = rotation_features(c, 2.0);
    frame_t previous;
    frame_t current;
    frame_t expected;
    transform_t xf;
    warp_stats_t stats;
    int changed = 0;
    pattern_frame(c, 5, previous);
    pattern_frame(c, 6, current);
    build_transforms(c, list, xf);
    warp_frame(c, xf, 4, previous, current, expected, stats);
    for (int n = 0; n < frame_samples(c); n++) begin
      changed += int'(expected[n] != current[n]);
    end
    $write("workload 1024 x 32 at 2 degrees: %0d samples, %0d (%0.2f%%) outside the previous plane, ",
           stats.samples, stats.outside, 100.0 * real'(stats.outside) / real'(stats.samples));
    $display("%0d (%0.2f%%) passed, %0d flagged cells", stats.passed,
             100.0 * real'(stats.passed) / real'(stats.samples), flagged_cells(xf));
    check("workload features", list.size(), 384);
    check("workload corner dy", int'(list[0].dy), -274);
    check("workload corner dx", int'(list[0].dx), 13);
    check("workload flags", flagged_cells(xf), 0);
    check("workload warped", int'(changed > stats.samples / 2), 1);
  endtask

  task automatic test_memory();
    config_t c = config_for(1024, 32);
    frame_t frame;
    bit [63:0] memory [bit [39:0]];
    bit [63:0] word;
    pattern_frame(c, 7, frame);
    word = tile_word(c, frame, 0, 3, 2);
    check("word sample 0", int'(word[9:0]), int'(frame[3 * 1024 + 12]));
    check("word sample 5", int'(word[59:50]), int'(frame[3 * 1024 + 17]));
    check("word spare", int'(word[63:60]), 0);
    word = tile_word(c, frame, 2, 15, 85);
    check("word last", int'(word[19:10]), int'(frame[plane_offset(c, 2) + 15 * 512 + 511]));
    check("word pad", int'(word[63:20]), 0);
    check_long("address", longint'(word_address(c.base_y, int'(c.stride_y), 3, 2)),
               longint'({c.base_y, 8'h00}) + 3 * 1376 + 16);
    check("cb base", int'(c.base_cb), int'(c.base_y) + 256);
    image_frame(c, frame, memory);
    check("image words", memory.size(), 32 * 172 + 2 * 16 * 88);
    check_long("image cr", longint'(memory[word_address(c.base_cr, 704, 7, 9)]),
               longint'(tile_word(c, frame, 2, 7, 9)));
    check("beat last", int'(beat_last(c, 255)), 1);
    check("beat not last", int'(beat_last(c, 254)), 0);
    check("beat chroma last", int'(beat_last(c, 8192 + 127)), 1);
    check("beat chroma", int'(beat_last(c, 8192 + 128)), 0);
    check_long("beat data", longint'(beat_data(frame, 1)),
               longint'({frame[7], frame[6], frame[5], frame[4]}));
    check("beat user", int'(beat_user(0, 4'd9)), 19);
    check("beats", frame_beats(c), 12288);
  endtask

  task automatic test_pairing();
    pairing_t state = pairing_reset();
    check("list 1", int'(pair_list_start(state, 4'd1, 1'b1)), 1);
    check("frame 1 no history", int'(pair_frame_start(state, 4'd1)), 0);
    check("list 2", int'(pair_list_start(state, 4'd2, 1'b1)), 1);
    check("frame 2 warped", int'(pair_frame_start(state, 4'd2)), 1);
    check("frame 3 no list", int'(pair_frame_start(state, 4'd3)), 0);
    check("list 3 late", int'(pair_list_start(state, 4'd3, 1'b1)), 0);
    check("list 4", int'(pair_list_start(state, 4'd4, 1'b1)), 1);
    check("frame 4 after gap", int'(pair_frame_start(state, 4'd4)), 0);
    check("list 5 disabled", int'(pair_list_start(state, 4'd5, 1'b0)), 1);
    check("frame 5 disabled", int'(pair_frame_start(state, 4'd5)), 0);
    check("list 6", int'(pair_list_start(state, 4'd6, 1'b1)), 1);
    check("frame 6 after disable", int'(pair_frame_start(state, 4'd6)), 0);
    check("list 7", int'(pair_list_start(state, 4'd7, 1'b1)), 1);
    check("frame 7 warped", int'(pair_frame_start(state, 4'd7)), 1);
    check("list 9 early", int'(pair_list_start(state, 4'd9, 1'b1)), 1);
    check("frame 8 no list", int'(pair_frame_start(state, 4'd8)), 0);
    check("frame 9 held list", int'(pair_frame_start(state, 4'd9)), 0);
    check("list 2 behind", int'(pair_list_start(state, 4'd2, 1'b1)), 0);
    check("list 1 ahead", int'(pair_list_start(state, 4'd1, 1'b1)), 1);
    check("list 10", int'(pair_list_start(state, 4'd10, 1'b1)), 1);
    check("frame 10 warped", int'(pair_frame_start(state, 4'd10)), 1);
    check("frame 1 kept", int'(pair_frame_start(state, 4'd1)), 1);
    check("list 2 twice", int'(pair_list_start(state, 4'd2, 1'b0)), 1);
    check("list 2 again", int'(pair_list_start(state, 4'd2, 1'b1)), 0);
    check("frame 2 older list", int'(pair_frame_start(state, 4'd2)), 0);
    state = pairing_reset();
    check("list after reset", int'(pair_list_start(state, 4'd1, 1'b1)), 1);
    check("frame after reset", int'(pair_frame_start(state, 4'd1)), 0);
  endtask

  // the same frame from the public per-sample functions
  task automatic reference_frame(config_t c, const ref transform_t xf, input int lanes,
                                 const ref frame_t previous, const ref frame_t current,
                                 ref frame_t expected, ref bit pass []);
    expected = current;
    pass = new[2 * frame_groups(c, lanes)];
    for (int plane = 0; plane < PLANES; plane++) begin
      int wp = plane_width(c, plane);
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int x = 0; x < wp; x++) begin
          int start = x - x % lanes;
          int stop = clamp(start + lanes - 1, 0, wp - 1);
          int index = plane_offset(c, plane) + wp * y + x;
          int cell_index = sample_cell(c, plane, x, y);
          int first = x;
          int last = x;
          bit skip;
          while (first > start && sample_cell(c, plane, first - 1, y) == cell_index) begin
            first--;
          end
          while (last < stop && sample_cell(c, plane, last + 1, y) == cell_index) begin
            last++;
          end
          skip = part_pass(c, xf, plane, y, first, last);
          pass[sample_part(c, lanes, plane, y, x)] = skip;
          if (!skip) begin
            position_t p = sample_position(c, xf, plane, x, y);
            footprint_t f = footprint(p, wp, plane_height(c, plane));
            expected[index] = sample_t'(blend(c, int'(current[index]),
                                              previous_sample(c, previous, plane, f)));
          end
        end
      end
    end
  endtask

  task automatic compare_paths(config_t c, const ref feature_list_t list, input int lanes,
                               input string name);
    frame_t previous;
    frame_t current;
    frame_t expected;
    frame_t baseline;
    transform_t xf;
    warp_stats_t stats;
    bit pass [];
    bit baseline_pass [];
    int mismatches = 0;
    pattern_frame(c, 11, previous);
    pattern_frame(c, 12, current);
    build_transforms(c, list, xf);
    warp_frame(c, xf, lanes, previous, current, expected, stats);
    walk_pass_bits(c, xf, lanes, pass);
    reference_frame(c, xf, lanes, previous, current, baseline, baseline_pass);
    for (int n = 0; n < frame_samples(c); n++) begin
      mismatches += int'(expected[n] != baseline[n]);
    end
    check({name, " samples"}, mismatches, 0);
    mismatches = 0;
    for (int n = 0; n < pass.size(); n++) begin
      mismatches += int'(pass[n] != baseline_pass[n]);
    end
    check({name, " pass bits"}, mismatches, 0);
    $display("%s: %0d flagged cells, %0d of %0d samples passed", name, flagged_cells(xf),
             stats.passed, stats.samples);
  endtask

  task automatic test_fast_path();
    config_t c = config_for(1024, 32);
    feature_list_t list = rotation_features(c, 2.0);
    compare_paths(c, list, 4, "rotation");
    list = extreme_features(c, 1024, 512, 63, 8, 14);
    compare_paths(c, list, 5, "folded band");
    c = config_for(512, 64);
    c.sweeps = 5'd2;
    list = rotation_features(c, -70.0, 32, 16, 40);
    compare_paths(c, list, 5, "steep rotation");
    c = config_for(776, 34);
    list = translation_features(c, -700, 300, 20, 10, 17);
    compare_paths(c, list, 2, "odd size");
  endtask

  // random lists and tables, written for reference.py
  task automatic random_case(int fd, int n);
    int widths [4] = '{512, 520, 776, 1024};
    int heights [4] = '{32, 34, 40, 48};
    int amplitudes [5] = '{32767, 3000, 300, 40, 8};
    config_t c = config_for(widths[$urandom_range(0, 3)], heights[$urandom_range(0, 3)]);
    int lanes = $urandom_range(2, 5);
    int amplitude = amplitudes[n % 5];
    feature_list_t list = new[$urandom_range(1, 530)];
    frame_t previous;
    frame_t current;
    frame_t expected;
    transform_t xf;
    warp_stats_t stats;
    bit pass [];
    c.sweeps = 5'($urandom_range(0, 31));
    c.rigidity = 16'($urandom_range(0, 65535));
    for (int k = 0; k < 32; k++) begin
      c.blend[k] = 8'($urandom_range(0, 255));
    end
    foreach (list[k]) begin
      list[k] = make_feature($urandom_range(0, n % 2 == 0 ? 8191 : int'(c.width) - 1),
                             $urandom_range(0, n % 2 == 0 ? 8191 : int'(c.height) - 1),
                             $urandom_range(0, 2 * amplitude) - amplitude,
                             $urandom_range(0, 2 * amplitude) - amplitude, $urandom_range(0, 63));
    end
    pattern_frame(c, 2 * n, previous);
    pattern_frame(c, 2 * n + 1, current);
    build_transforms(c, list, xf);
    warp_frame(c, xf, lanes, previous, current, expected, stats);
    walk_pass_bits(c, xf, lanes, pass);
    if (corrupt) begin
      expected[0] = expected[0] ^ 10'd1;
    end

    $fdisplay(fd, "case %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c.width, c.height, c.rcp_cw,
              c.rcp_ch, c.cell_w, c.cell_h, c.sweeps, c.rigidity, lanes, list.size());
    for (int k = 0; k < 32; k++) begin
      $fwrite(fd, "%0d ", c.blend[k]);
    end
    $fdisplay(fd, "");
    foreach (list[k]) begin
      $fdisplay(fd, "%0d %0d %0d %0d %0d", list[k].x, list[k].y, list[k].dx, list[k].dy,
                list[k].weight);
    end
    for (int k = 0; k < CELLS; k++) begin
      $fdisplay(fd, "%h", xf[k]);
    end
    foreach (previous[k]) begin
      $fwrite(fd, "%0d ", previous[k]);
    end
    $fdisplay(fd, "");
    foreach (current[k]) begin
      $fwrite(fd, "%0d ", current[k]);
    end
    $fdisplay(fd, "");
    foreach (expected[k]) begin
      $fwrite(fd, "%0d ", expected[k]);
    end
    $fdisplay(fd, "");
    foreach (pass[k]) begin
      $fwrite(fd, "%0d", pass[k]);
    end
    $fdisplay(fd, "");
    $write("random case %0d: %0d x %0d, %0d lanes, %0d features, ", n, c.width, c.height, lanes,
           list.size());
    $display("%0d flagged cells, %0d of %0d samples passed", flagged_cells(xf), stats.passed,
             stats.samples);
  endtask

  task automatic random_cases(string file, int count, int seed);
    int fd = $fopen(file, "w");
    if (fd == 0) begin
      $fatal(1, "cannot write %s", file);
    end
    void'($urandom(seed));
    for (int n = 0; n < count; n++) begin
      random_case(fd, n);
    end
    $fclose(fd);
  endtask

  // one workload frame for the timing in run.sh
  task automatic speed(int width);
    config_t c = config_for(width, 32);
    feature_list_t list = rotation_features(c, 2.0);
    frame_t previous;
    frame_t current;
    frame_t expected;
    pattern_frame(c, 1, previous);
    pattern_frame(c, 2, current);
    model_frame(c, list, 4, 1'b1, previous, current, expected);
    $display("speed %0d x 32: %0d samples", width, expected.size());
  endtask

  initial begin
    int width;
    int count;
    int seed;
    string file;
    corrupt = $test$plusargs("corrupt");
    if ($value$plusargs("speed=%d", width)) begin
      speed(width);
    end else if ($value$plusargs("dump=%s", file)) begin
      if (!$value$plusargs("cases=%d", count)) begin
        count = 5;
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      random_cases(file, count, seed);
    end else begin
      run_tests();
    end
    $finish;
  end

  task automatic run_tests();
    test_config();
    test_cell_of();
    test_accumulation();
    test_conversion();
    test_solver();
    test_homography();
    test_footprint();
    test_parts();
    test_positions();
    test_pipeline();
    test_r3();
    test_frames();
    test_workload();
    test_memory();
    test_pairing();
    test_fast_path();
    $display("checks: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "model self-test failed");
    end
  endtask

endmodule
