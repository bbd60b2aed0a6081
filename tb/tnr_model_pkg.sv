package tnr_model_pkg;

  import tnr_pkg::*;

  // functions take whole structs and read a few fields
  // verilator lint_off UNUSEDSIGNAL

  // Every function beyond a one-line expression is kept out of line (no_inline_task). Inlined
  // at each call site, the package made tens of megabytes of C++ and minutes of compile time.

  localparam int MAX_FEATURES = 512;
  localparam int PLANES = 3;
  localparam bit [31:0] ID_VALUE = 32'h5452_0002;

  typedef bit [9:0] sample_t;

  // samples in stream order: luma rows, then Cb rows, then Cr rows
  typedef sample_t frame_t [];

  // one word of s_axis_feat_tdata
  typedef struct packed {
    bit [5:0]         weight;
    bit signed [15:0] dy;
    bit signed [15:0] dx;
    bit [12:0]        y;
    bit [12:0]        x;
  } feature_t;

  typedef feature_t feature_list_t [];

  // same layout as tnr_pkg::cfg_t, in two-state bits
  typedef struct packed {
    bit             enable;
    bit [12:0]      width;
    bit [12:0]      height;
    bit [23:0]      rcp_cw;
    bit [27:0]      rcp_ch;
    bit [15:0]      cell_w;
    bit [15:0]      cell_h;
    bit [31:0]      base_y;
    bit [31:0]      base_cb;
    bit [31:0]      base_cr;
    bit [15:0]      stride_y;
    bit [15:0]      stride_c;
    bit [4:0]       sweeps;
    bit [15:0]      rigidity;
    bit [31:0][7:0] blend;
  } config_t;

  typedef struct packed {
    int i;
    int j;
    int u;
    int v;
  } cell_pos_t;

  // feature weights at vertex, vertex + 1, vertex + 25 and vertex + 26
  typedef struct packed {
    int vertex;
    int w00;
    int w10;
    int w01;
    int w11;
  } spread_t;

  typedef struct {
    longint sum_x [VERTICES];
    longint sum_y [VERTICES];
    longint weight [VERTICES];
  } vertex_sums_t;

  typedef struct {
    int target_x [VERTICES];
    int target_y [VERTICES];
    int gain [VERTICES];
  } data_terms_t;

  typedef struct {
    int x [VERTICES];
    int y [VERTICES];
  } solution_t;

  typedef struct packed {
    bit flag;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
  } cell_xform_t;

  // word 1 in [255:128], word 0 in [127:0]
  typedef bit [255:0] coeff_t;
  typedef coeff_t transform_t [CELLS];

  typedef struct packed {
    int x;
    int y;
  } position_t;

  typedef struct packed {
    int xa;
    int xb;
    int ya;
    int yb;
    int fx;
    int fy;
  } footprint_t;

  typedef struct packed {
    int wx;
    int y;
  } tap_t;

  typedef struct packed {
    int bx_lo;
    int bx_hi;
    int by_lo;
    int by_hi;
  } line_box_t;

  typedef struct packed {
    int samples;
    int passed;
    int flagged;
    int outside;
  } warp_stats_t;

  typedef struct packed {
    bit        history;
    bit        started;
    bit [3:0]  last;
    bit [15:0] held;
    bit [15:0] held_enable;
  } pairing_t;

  typedef bit signed [127:0] wide_t;

  localparam wide_t FLAG_LIMIT = 128'sd2097152;

  // integer functions
  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int bit_length(longint value);
    longint rest = value;
    int length = 0;
    while (rest > 0) begin
      length++;
      rest = rest >> 1;
    end
    return length;
  endfunction

  function automatic bit fits32(wide_t value);
    return value >= -(wide_t'(1) <<< 31) && value < (wide_t'(1) <<< 31);
  endfunction

  function automatic int round_div(longint numerator, longint denominator);
    return int'((2 * numerator + denominator) / (2 * denominator));
  endfunction

  // configuration
  function automatic int plane_width(config_t c, int plane);
    return plane == 0 ? int'(c.width) : int'(c.width) / 2;
  endfunction

  function automatic int plane_height(config_t c, int plane);
    return plane == 0 ? int'(c.height) : int'(c.height) / 2;
  endfunction

  function automatic int plane_offset(config_t c, int plane);
    int luma = int'(c.width) * int'(c.height);
    case (plane)
      0: return 0;
      1: return luma;
      default: return luma + luma / 4;
    endcase
  endfunction

  function automatic int frame_samples(config_t c);
    return plane_offset(c, 2) + int'(c.width) * int'(c.height) / 4;
  endfunction

  function automatic int min_stride(int wp);
    return 32 * ((wp + 23) / 24);
  endfunction

  function automatic bit [31:0] plane_base(config_t c, int plane);
    case (plane)
      0: return c.base_y;
      1: return c.base_cb;
      default: return c.base_cr;
    endcase
  endfunction

  function automatic int plane_stride(config_t c, int plane);
    return plane == 0 ? int'(c.stride_y) : int'(c.stride_c);
  endfunction

  function automatic config_t config_for(int width, int height, bit enable = 1'b1,
                                         bit [31:0] base = 32'h0010_0000);
    /* verilator no_inline_task */
    config_t c = '0;
    longint plane_bytes;
    c.enable = enable;
    c.width = 13'(width);
    c.height = 13'(height);
    c.cell_w = 16'((2 * width + 2) / 3);
    c.cell_h = 16'(height);
    c.rcp_cw = 24'(round_div(longint'(1) << 32, longint'(c.cell_w)));
    c.rcp_ch = 28'(round_div(longint'(1) << 32, longint'(c.cell_h)));
    c.stride_y = 16'(min_stride(width));
    c.stride_c = 16'(min_stride(width / 2));

    // planes on 64 KiB boundaries
    c.base_y = base;
    plane_bytes = longint'(c.stride_y) * longint'(height);
    c.base_cb = c.base_y + 32'(((plane_bytes + 65535) >> 16) << 8);
    plane_bytes = longint'(c.stride_c) * (longint'(height) / 2);
    c.base_cr = c.base_cb + 32'(((plane_bytes + 65535) >> 16) << 8);

    c.sweeps = 5'd8;
    c.rigidity = 16'd1024;
    for (int k = 0; k < 32; k++) begin
      c.blend[k] = k < 16 ? 8'(192 - 12 * k) : 8'd0;
    end
    return c;
  endfunction

  function automatic cfg_t to_copy(config_t c);
    return cfg_t'(c);
  endfunction

  function automatic config_t from_copy(cfg_t c);
    return config_t'(c);
  endfunction

  // ring register image
  function automatic bit [31:0] register_value(config_t c, bit [11:0] address, bit hold = 1'b0);
    /* verilator no_inline_task */
    case (address)
      REG_CTRL: return {30'd0, hold, c.enable};
      REG_FRAME_SIZE: return {3'd0, c.height, 3'd0, c.width};
      REG_CELL_RCP_X: return {8'd0, c.rcp_cw};
      REG_CELL_RCP_Y: return {4'd0, c.rcp_ch};
      REG_CELL_SIZE: return {c.cell_h, c.cell_w};
      REG_BASE_Y: return c.base_y;
      REG_BASE_CB: return c.base_cb;
      REG_BASE_CR: return c.base_cr;
      REG_STRIDE: return {c.stride_c, c.stride_y};
      REG_SOLVER: return {c.rigidity, 11'd0, c.sweeps};
      REG_ID: return ID_VALUE;
      default: begin
        if (address >= REG_BLEND0 && address < REG_BLEND0 + 12'd8) begin
          return c.blend[4 * (int'(address) - int'(REG_BLEND0)) +: 4];
        end
        return 32'd0;
      end
    endcase
  endfunction

  // the writable registers, k = 0 to 17
  function automatic bit [11:0] config_register(int k);
    return k < 10 ? 12'(k) : REG_BLEND0 + 12'(k - 10);
  endfunction

  function automatic bit [31:0] status_value(status_t s);
    /* verilator no_inline_task */
    return {4'd0, s.frame_count, s.dropped, 5'd0, s.feature_overflow, s.axi_error, s.busy};
  endfunction

  function automatic int dropped_features(int list_length);
    return clamp(list_length - MAX_FEATURES, 0, 255);
  endfunction

  // cell of a luma-equivalent position
  function automatic cell_pos_t cell_of(config_t c, int x, int y);
    /* verilator no_inline_task */
    cell_pos_t p;
    longint ux = longint'(x) * longint'(c.rcp_cw);
    longint vy = longint'(y) * longint'(c.rcp_ch);
    p.i = ux >> 28 < 64'(CELLS_X) ? int'(ux >> 28) : CELLS_X - 1;
    p.j = vy >> 28 < 64'(CELLS_Y) ? int'(vy >> 28) : CELLS_Y - 1;
    p.u = clamp(int'((ux >> 12) - (longint'(p.i) << 16)), 0, 65535);
    p.v = clamp(int'((vy >> 12) - (longint'(p.j) << 16)), 0, 65535);
    return p;
  endfunction

  // feature accumulation
  function automatic spread_t feature_spread(config_t c, feature_t f);
    /* verilator no_inline_task */
    cell_pos_t p = cell_of(c, int'(f.x), int'(f.y));
    spread_t s;
    int fu = p.u >> 8;
    int fv = p.v >> 8;
    int w = int'(f.weight);
    s.vertex = MESH_X * p.j + p.i;
    s.w00 = (w * (256 - fu) * (256 - fv)) >> 8;
    s.w10 = (w * fu * (256 - fv)) >> 8;
    s.w01 = (w * (256 - fu) * fv) >> 8;
    s.w11 = (w * fu * fv) >> 8;
    return s;
  endfunction

  function automatic void add_share(ref vertex_sums_t sums, input int vertex, input int share,
                                    input longint dx, input longint dy);
    /* verilator no_inline_task */
    sums.sum_x[vertex] += longint'(share) * dx;
    sums.sum_y[vertex] += longint'(share) * dy;
    sums.weight[vertex] += longint'(share);
  endfunction

  // no wrap is needed because 512 x 16128 x 32768 stays below 2^47
  function automatic void accumulate(config_t c, const ref feature_list_t features,
                                     ref vertex_sums_t sums);
    /* verilator no_inline_task */
    for (int v = 0; v < VERTICES; v++) begin
      sums.sum_x[v] = 0;
      sums.sum_y[v] = 0;
      sums.weight[v] = 0;
    end
    for (int k = 0; k < features.size() && k < MAX_FEATURES; k++) begin
      spread_t s = feature_spread(c, features[k]);
      longint dx = longint'(features[k].dx);
      longint dy = longint'(features[k].dy);
      add_share(sums, s.vertex, s.w00, dx, dy);
      add_share(sums, s.vertex + 1, s.w10, dx, dy);
      add_share(sums, s.vertex + MESH_X, s.w01, dx, dy);
      add_share(sums, s.vertex + MESH_X + 1, s.w11, dx, dy);
    end
  endfunction

  // conversion pass
  function automatic int data_term(longint sum, longint weight);
    /* verilator no_inline_task */
    int k = bit_length(weight) - 16;
    if (weight == 0) begin
      return 0;
    end
    if (k < 0) begin
      k = 0;
    end
    return sat16((sum >>> k) / (weight >> k));
  endfunction

  function automatic int gain_of(longint weight, int rigidity);
    /* verilator no_inline_task */
    longint total = weight + longint'(rigidity);
    longint gain;
    int m = bit_length(total) - 16;
    if (weight == 0) begin
      return 0;
    end
    if (m < 0) begin
      m = 0;
    end
    gain = ((weight >> m) << 16) / (total >> m);
    return gain > 65535 ? 65535 : int'(gain);
  endfunction

  function automatic void convert(config_t c, const ref vertex_sums_t sums, ref data_terms_t terms);
    /* verilator no_inline_task */
    for (int v = 0; v < VERTICES; v++) begin
      terms.target_x[v] = data_term(sums.sum_x[v], sums.weight[v]);
      terms.target_y[v] = data_term(sums.sum_y[v], sums.weight[v]);
      terms.gain[v] = gain_of(sums.weight[v], int'(c.rigidity));
    end
  endfunction

  // mesh solver
  function automatic int sweep_count(bit [4:0] sweeps);
    /* verilator no_inline_task */
    return clamp(int'(sweeps), 1, 16);
  endfunction

  function automatic int relax(int target, int gain, int n0, int n1, int n2, int n3);
    /* verilator no_inline_task */
    longint average = (longint'(n0) + longint'(n1) + longint'(n2) + longint'(n3)) >>> 2;
    return sat16(average + (((longint'(target) - average) * longint'(gain)) >>> 16));
  endfunction

  function automatic void solve_mesh(config_t c, const ref data_terms_t terms,
                                     ref solution_t solution);
    /* verilator no_inline_task */
    int copy_x [2][VERTICES];
    int copy_y [2][VERTICES];
    int sweeps = sweep_count(c.sweeps);
    for (int v = 0; v < VERTICES; v++) begin
      copy_x[0][v] = terms.target_x[v];
      copy_y[0][v] = terms.target_y[v];
      copy_x[1][v] = terms.target_x[v];
      copy_y[1][v] = terms.target_y[v];
    end

    // sweep s reads copy s mod 2 (A = 0) and writes the other
    for (int s = 0; s < sweeps; s++) begin
      int from = s % 2;
      for (int j = 0; j < MESH_Y; j++) begin
        for (int i = 0; i < MESH_X; i++) begin
          int v = MESH_X * j + i;
          int px = copy_x[from][v];
          int py = copy_y[from][v];
          copy_x[1 - from][v] = relax(terms.target_x[v], terms.gain[v],
                                      i > 0 ? copy_x[from][v - 1] : px,
                                      i < MESH_X - 1 ? copy_x[from][v + 1] : px,
                                      j > 0 ? copy_x[from][v - MESH_X] : px,
                                      j < MESH_Y - 1 ? copy_x[from][v + MESH_X] : px);
          copy_y[1 - from][v] = relax(terms.target_y[v], terms.gain[v],
                                      i > 0 ? copy_y[from][v - 1] : py,
                                      i < MESH_X - 1 ? copy_y[from][v + 1] : py,
                                      j > 0 ? copy_y[from][v - MESH_X] : py,
                                      j < MESH_Y - 1 ? copy_y[from][v + MESH_X] : py);
        end
      end
    end

    for (int v = 0; v < VERTICES; v++) begin
      solution.x[v] = copy_x[sweeps % 2][v];
      solution.y[v] = copy_y[sweeps % 2][v];
    end
  endfunction

  function automatic void uniform_solution(ref solution_t solution, input int sx, input int sy);
    /* verilator no_inline_task */
    for (int v = 0; v < VERTICES; v++) begin
      solution.x[v] = sx;
      solution.y[v] = sy;
    end
  endfunction

  // homography of one cell from its corners in 1/16 luma sample
  function automatic cell_xform_t homography(longint x0, longint y0, longint x1, longint y1,
                                             longint x2, longint y2, longint x3, longint y3);
    /* verilator no_inline_task */
    cell_xform_t t = '0;
    wide_t px0 = wide_t'(x0);
    wide_t py0 = wide_t'(y0);
    wide_t px1 = wide_t'(x1);
    wide_t py1 = wide_t'(y1);
    wide_t px2 = wide_t'(x2);
    wide_t py2 = wide_t'(y2);
    wide_t px3 = wide_t'(x3);
    wide_t py3 = wide_t'(y3);
    wide_t sx = px0 - px1 + px2 - px3;
    wide_t sy = py0 - py1 + py2 - py3;
    wide_t dx1 = px1 - px2;
    wide_t dx2 = px3 - px2;
    wide_t dy1 = py1 - py2;
    wide_t dy2 = py3 - py2;
    wide_t den = dx1 * dy2 - dx2 * dy1;
    wide_t gq;
    wide_t hq;
    wide_t a;
    wide_t b;
    wide_t c;
    wide_t d;
    wide_t e;
    wide_t f;
    wide_t one = wide_t'(1) <<< 24;
    cell_xform_t flagged = '0;
    flagged.flag = 1'b1;

    if (den == 0) begin
      return flagged;
    end
    gq = ((sx * dy2 - dx2 * sy) <<< 24) / den;
    hq = ((dx1 * sy - sx * dy1) <<< 24) / den;
    if (gq >= FLAG_LIMIT || gq <= -FLAG_LIMIT || hq >= FLAG_LIMIT || hq <= -FLAG_LIMIT) begin
      return flagged;
    end

    a = ((px1 - px0) * (one + gq)) >>> 12;
    b = ((px3 - px0) * (one + hq)) >>> 12;
    d = ((py1 - py0) * (one + gq)) >>> 12;
    e = ((py3 - py0) * (one + hq)) >>> 12;
    c = px0 <<< 12;
    f = py0 <<< 12;
    if (!(fits32(a) && fits32(b) && fits32(c) && fits32(d) && fits32(e) && fits32(f))) begin
      return flagged;
    end

    t.a = int'(a);
    t.b = int'(b);
    t.c = int'(c);
    t.d = int'(d);
    t.e = int'(e);
    t.f = int'(f);
    t.g = int'(gq);
    t.h = int'(hq);
    return t;
  endfunction

  function automatic coeff_t pack_cell(cell_xform_t t);
    /* verilator no_inline_task */
    coeff_t k = '0;
    if (t.flag) begin
      k[255] = 1'b1;
      return k;
    end
    k[31:0] = t.a;
    k[63:32] = t.b;
    k[95:64] = t.c;
    k[127:96] = t.d;
    k[159:128] = t.e;
    k[191:160] = t.f;
    k[219:192] = t.g[27:0];
    k[251:224] = t.h[27:0];
    return k;
  endfunction

  function automatic cell_xform_t unpack_cell(coeff_t k);
    /* verilator no_inline_task */
    cell_xform_t t;
    t.flag = k[255];
    t.a = int'(signed'(k[31:0]));
    t.b = int'(signed'(k[63:32]));
    t.c = int'(signed'(k[95:64]));
    t.d = int'(signed'(k[127:96]));
    t.e = int'(signed'(k[159:128]));
    t.f = int'(signed'(k[191:160]));
    t.g = int'(signed'(k[219:192]));
    t.h = int'(signed'(k[251:224]));
    return t;
  endfunction

  function automatic coeff_t cell_coeff(config_t c, const ref solution_t solution,
                                        input int cell_index);
    /* verilator no_inline_task */
    int i = cell_index % CELLS_X;
    int j = cell_index / CELLS_X;
    longint corner_x [4];
    longint corner_y [4];
    int di [4] = '{0, 1, 1, 0};
    int dj [4] = '{0, 0, 1, 1};
    for (int n = 0; n < 4; n++) begin
      int column = i + di[n];
      int row = j + dj[n];
      int v = MESH_X * row + column;
      corner_x[n] = longint'(column) * longint'(c.cell_w) + longint'(solution.x[v]);
      corner_y[n] = longint'(row) * longint'(c.cell_h) + longint'(solution.y[v]);
    end
    return pack_cell(homography(corner_x[0], corner_y[0], corner_x[1], corner_y[1],
                                corner_x[2], corner_y[2], corner_x[3], corner_y[3]));
  endfunction

  function automatic void transforms(config_t c, const ref solution_t solution, ref transform_t xf);
    /* verilator no_inline_task */
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      xf[cell_index] = cell_coeff(c, solution, cell_index);
    end
  endfunction

  function automatic void build_transforms(config_t c, const ref feature_list_t features,
                                           ref transform_t xf);
    /* verilator no_inline_task */
    vertex_sums_t sums;
    data_terms_t terms;
    solution_t solution;
    accumulate(c, features, sums);
    convert(c, sums, terms);
    solve_mesh(c, terms, solution);
    transforms(c, solution, xf);
  endfunction

  // transform buffer placement of a cell word
  function automatic int xform_macro(bit slot, int cell_index);
    return 3 * int'(slot) + cell_index % 3;
  endfunction

  function automatic bit [7:0] xform_address(int cell_index, int word);
    return 8'(2 * (cell_index / 3) + word);
  endfunction

  function automatic int flagged_cells(const ref transform_t xf);
    /* verilator no_inline_task */
    int count = 0;
    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      count += int'(xf[cell_index][255]);
    end
    return count;
  endfunction

  // position of a sample, in Q.5 of the plane
  function automatic longint map_reciprocal(int g, int h, int u, int v);
    longint dn = longint'(g) * longint'(u) + longint'(h) * longint'(v) + (longint'(1) << 40);
    longint dq = dn >>> 24;
    if (dq < 32768) begin
      dq = 32768;
    end
    if (dq > 131071) begin
      dq = 131071;
    end
    return (longint'(1) << 34) / dq;
  endfunction

  // rounded to the nearest 1/32 sample of the plane
  function automatic int map_axis(int offset, int along_u, int along_v, int u, int v,
                                  longint reciprocal, bit chroma);
    longint numerator = longint'(along_u) * longint'(u) + longint'(along_v) * longint'(v);
    longint sum = ((longint'(offset) >>> 11) << 24) + (numerator >>> 21) * reciprocal;
    return chroma ? int'((sum + (longint'(1) << 24)) >>> 25) : int'((sum + (longint'(1) << 23)) >>> 24);
  endfunction

  function automatic position_t map_position(coeff_t k, int u, int v, bit chroma);
    /* verilator no_inline_task */
    cell_xform_t t = unpack_cell(k);
    position_t position;
    longint r = map_reciprocal(t.g, t.h, u, v);
    position.x = map_axis(t.c, t.a, t.b, u, v, r, chroma);
    position.y = map_axis(t.f, t.d, t.e, u, v, r, chroma);
    return position;
  endfunction

  function automatic cell_pos_t sample_cell_pos(config_t c, int plane, int xs, int ys);
    /* verilator no_inline_task */
    return plane == 0 ? cell_of(c, xs, ys) : cell_of(c, 2 * xs, 2 * ys);
  endfunction

  function automatic int sample_cell(config_t c, int plane, int xs, int ys);
    /* verilator no_inline_task */
    cell_pos_t p = sample_cell_pos(c, plane, xs, ys);
    return CELLS_X * p.j + p.i;
  endfunction

  function automatic position_t sample_position(config_t c, const ref transform_t xf,
                                                input int plane, input int xs, input int ys);
    /* verilator no_inline_task */
    cell_pos_t p = sample_cell_pos(c, plane, xs, ys);
    return map_position(xf[CELLS_X * p.j + p.i], p.u, p.v, plane != 0);
  endfunction

  // footprint with edge clamps
  function automatic footprint_t footprint(position_t p, int wp, int hp);
    /* verilator no_inline_task */
    footprint_t f;
    int x0 = p.x >>> 5;
    int y0 = p.y >>> 5;
    f.fx = p.x & 31;
    f.fy = p.y & 31;
    f.xa = clamp(x0, 0, wp - 1);
    f.xb = clamp(x0 + 1, 0, wp - 1);
    f.ya = clamp(y0, 0, hp - 1);
    f.yb = clamp(y0 + 1, 0, hp - 1);
    return f;
  endfunction

  function automatic bit outside_plane(position_t p, int wp, int hp);
    return p.x < 0 || p.x > 32 * (wp - 1) || p.y < 0 || p.y > 32 * (hp - 1);
  endfunction

  // taps: channel 0 (xa, ya), 1 (xb, ya), 2 (xa, yb), 3 (xb, yb)
  function automatic tap_t tap_word(footprint_t f, int channel);
    /* verilator no_inline_task */
    tap_t t;
    t.wx = (channel % 2 == 0 ? f.xa : f.xb) / WORD_SAMPLES;
    t.y = channel < 2 ? f.ya : f.yb;
    return t;
  endfunction

  function automatic bit [3:0] tap_channels(footprint_t f);
    /* verilator no_inline_task */
    bit [3:0] used = 4'b1111;
    if (f.xa / WORD_SAMPLES == f.xb / WORD_SAMPLES) begin
      used = used & 4'b0101;
    end
    if (f.ya == f.yb) begin
      used = used & 4'b0011;
    end
    return used;
  endfunction

  function automatic bit [3:0] tap_bank(int wx, int y);
    return 4'((wx & 3) + 4 * (y & 3));
  endfunction

  function automatic bit [7:0] tap_address(int wx);
    return 8'((wx >> 2) & 255);
  endfunction

  // interpolation and blend
  function automatic int interpolate(int s00, int s10, int s01, int s11, int fx, int fy);
    int top = s00 * (32 - fx) + s10 * fx;
    int bottom = s01 * (32 - fx) + s11 * fx;
    return (top * (32 - fy) + bottom * fy + 512) >> 10;
  endfunction

  function automatic int blend_index(int current, int previous);
    int difference = current - previous;
    return (difference < 0 ? -difference : difference) >> 5;
  endfunction

  function automatic int mix(int current, int previous, int weight);
    return (current * (256 - weight) + previous * weight + 128) >> 8;
  endfunction

  function automatic int blend(config_t c, int current, int previous);
    /* verilator no_inline_task */
    return mix(current, previous, int'(c.blend[blend_index(current, previous)]));
  endfunction

  function automatic int previous_sample(config_t c, const ref frame_t previous, input int plane,
                                         input footprint_t f);
    /* verilator no_inline_task */
    int wp = plane_width(c, plane);
    int top = plane_offset(c, plane) + f.ya * wp;
    int bottom = plane_offset(c, plane) + f.yb * wp;
    return interpolate(int'(previous[top + f.xa]), int'(previous[top + f.xb]),
                       int'(previous[bottom + f.xa]), int'(previous[bottom + f.xb]), f.fx, f.fy);
  endfunction

  // groups and parts
  function automatic int row_groups(config_t c, int plane, int lanes);
    return (plane_width(c, plane) + lanes - 1) / lanes;
  endfunction

  function automatic int frame_groups(config_t c, int lanes);
    /* verilator no_inline_task */
    int count = 0;
    for (int plane = 0; plane < PLANES; plane++) begin
      count += row_groups(c, plane, lanes) * plane_height(c, plane);
    end
    return count;
  endfunction

  function automatic int first_group(config_t c, int lanes, int plane, int y);
    /* verilator no_inline_task */
    int count = 0;
    for (int earlier = 0; earlier < plane; earlier++) begin
      count += row_groups(c, earlier, lanes) * plane_height(c, earlier);
    end
    return count + row_groups(c, plane, lanes) * y;
  endfunction

  // part of sample s of row y, not reduced modulo 2^PART_W
  function automatic int sample_part(config_t c, int lanes, int plane, int y, int s);
    /* verilator no_inline_task */
    int start = s - s % lanes;
    int second = int'(sample_cell(c, plane, s, y) != sample_cell(c, plane, start, y));
    return 2 * (first_group(c, lanes, plane, y) + s / lanes) + second;
  endfunction

  // walker box of a part, clamped like the taps
  function automatic line_box_t part_lines(position_t first, position_t last, int wp, int hp);
    /* verilator no_inline_task */
    line_box_t box;
    int x_low = (first.x < last.x ? first.x : last.x) - 2;
    int x_high = (first.x < last.x ? last.x : first.x) + 2;
    int y_low = (first.y < last.y ? first.y : last.y) - 2;
    int y_high = (first.y < last.y ? last.y : first.y) + 2;
    int column_low = clamp(x_low >>> 5, 0, wp - 1);
    int column_high = clamp((x_high >>> 5) + 1, 0, wp - 1);
    int row_low = clamp(y_low >>> 5, 0, hp - 1);
    int row_high = clamp((y_high >>> 5) + 1, 0, hp - 1);
    box.bx_lo = column_low / (4 * WORD_SAMPLES);
    box.bx_hi = column_high / (4 * WORD_SAMPLES);
    box.by_lo = row_low / 2;
    box.by_hi = row_high / 2;
    return box;
  endfunction

  // two lines of one index {by[0], bx[7:0]}
  function automatic bit lines_collide(line_box_t box);
    return box.by_hi - box.by_lo >= 2 || box.bx_hi - box.bx_lo >= 256;
  endfunction

  function automatic bit part_pass(config_t c, const ref transform_t xf, input int plane,
                                   input int y, input int first, input int last);
    /* verilator no_inline_task */
    if (xf[sample_cell(c, plane, first, y)][255]) begin
      return 1'b1;
    end
    return lines_collide(part_lines(sample_position(c, xf, plane, first, y),
                                    sample_position(c, xf, plane, last, y),
                                    plane_width(c, plane), plane_height(c, plane)));
  endfunction

  // last sample of the part that starts at first, within its group
  function automatic int part_end(config_t c, int lanes, int plane, int y, int first);
    /* verilator no_inline_task */
    int group_end = clamp(first - first % lanes + lanes - 1, 0, plane_width(c, plane) - 1);
    int cell_index = sample_cell(c, plane, first, y);
    int last = first;
    while (last < group_end && sample_cell(c, plane, last + 1, y) == cell_index) begin
      last++;
    end
    return last;
  endfunction

  // one plane of a frame with its transforms decoded and its cell lookups tabled
  typedef struct {
    int a [CELLS];
    int b [CELLS];
    int c [CELLS];
    int d [CELLS];
    int e [CELLS];
    int f [CELLS];
    int g [CELLS];
    int h [CELLS];
    bit flag [CELLS];
    int column_i [8192];
    int column_u [8192];
    int row_j [8192];
    int row_v [8192];
    int weight [32];
    int wp;
    int hp;
    int base;
    int lanes;
    bit chroma;
  } plane_walk_t;

  function automatic void prepare_walk(config_t c, const ref transform_t xf, input int plane,
                                       input int lanes, ref plane_walk_t w);
    /* verilator no_inline_task */
    int scale = plane == 0 ? 1 : 2;
    for (int k = 0; k < CELLS; k++) begin
      cell_xform_t t = unpack_cell(xf[k]);
      w.a[k] = t.a;
      w.b[k] = t.b;
      w.c[k] = t.c;
      w.d[k] = t.d;
      w.e[k] = t.e;
      w.f[k] = t.f;
      w.g[k] = t.g;
      w.h[k] = t.h;
      w.flag[k] = t.flag;
    end
    w.wp = plane_width(c, plane);
    w.hp = plane_height(c, plane);
    w.base = plane_offset(c, plane);
    w.lanes = lanes;
    w.chroma = plane != 0;
    for (int x = 0; x < w.wp; x++) begin
      cell_pos_t p = cell_of(c, scale * x, 0);
      w.column_i[x] = p.i;
      w.column_u[x] = p.u;
    end
    for (int y = 0; y < w.hp; y++) begin
      cell_pos_t p = cell_of(c, 0, scale * y);
      w.row_j[y] = p.j;
      w.row_v[y] = p.v;
    end
    for (int k = 0; k < 32; k++) begin
      w.weight[k] = int'(c.blend[k]);
    end
  endfunction

  function automatic int walk_cell(const ref plane_walk_t w, input int xs, input int ys);
    return CELLS_X * w.row_j[ys] + w.column_i[xs];
  endfunction

  function automatic position_t walk_position(const ref plane_walk_t w, input int xs, input int ys);
    /* verilator no_inline_task */
    int k = walk_cell(w, xs, ys);
    int u = w.column_u[xs];
    int v = w.row_v[ys];
    longint r = map_reciprocal(w.g[k], w.h[k], u, v);
    position_t position;
    position.x = map_axis(w.c[k], w.a[k], w.b[k], u, v, r, w.chroma);
    position.y = map_axis(w.f[k], w.d[k], w.e[k], u, v, r, w.chroma);
    return position;
  endfunction

  function automatic int walk_part_end(const ref plane_walk_t w, input int ys, input int first);
    /* verilator no_inline_task */
    int group_end = first - first % w.lanes + w.lanes - 1;
    int k = walk_cell(w, first, ys);
    int last = first;
    if (group_end > w.wp - 1) begin
      group_end = w.wp - 1;
    end
    while (last < group_end && walk_cell(w, last + 1, ys) == k) begin
      last++;
    end
    return last;
  endfunction

  function automatic bit walk_part_pass(const ref plane_walk_t w, input int ys, input int first,
                                        input int last);
    /* verilator no_inline_task */
    if (w.flag[walk_cell(w, first, ys)]) begin
      return 1'b1;
    end
    return lines_collide(part_lines(walk_position(w, first, ys), walk_position(w, last, ys),
                                    w.wp, w.hp));
  endfunction

  // pass bit of every part of the frame, by unreduced part number
  function automatic void walk_pass_bits(config_t c, const ref transform_t xf, input int lanes,
                                         ref bit pass []);
    /* verilator no_inline_task */
    plane_walk_t w;
    int group = 0;
    pass = new[2 * frame_groups(c, lanes)];
    for (int plane = 0; plane < PLANES; plane++) begin
      prepare_walk(c, xf, plane, lanes, w);
      for (int y = 0; y < w.hp; y++) begin
        for (int start = 0; start < w.wp; start += lanes) begin
          int first = start;
          int part = 2 * group;
          while (first < start + lanes && first < w.wp) begin
            int last = walk_part_end(w, y, first);
            pass[part] = walk_part_pass(w, y, first, last);
            part++;
            first = last + 1;
          end
          group++;
        end
      end
    end
  endfunction

  // expected output of a warped frame
  function automatic void warp_frame(config_t c, const ref transform_t xf, input int lanes,
                                     const ref frame_t previous, const ref frame_t current,
                                     ref frame_t expected, output warp_stats_t stats);
    /* verilator no_inline_task */
    plane_walk_t w;
    int total = frame_samples(c);
    stats = '0;
    expected = current;
    if (lanes < 1 || current.size() != total || previous.size() != total) begin
      $error("warp_frame: frame of %0d and %0d samples, %0d expected", current.size(),
             previous.size(), total);
      return;
    end
    stats.samples = total;

    for (int plane = 0; plane < PLANES; plane++) begin
      prepare_walk(c, xf, plane, lanes, w);
      for (int y = 0; y < w.hp; y++) begin
        int first = 0;
        while (first < w.wp) begin
          int last = walk_part_end(w, y, first);
          bit flagged = w.flag[walk_cell(w, first, y)];
          bit pass = walk_part_pass(w, y, first, last);
          if (flagged) begin
            stats.flagged += last - first + 1;
          end
          if (pass) begin
            stats.passed += last - first + 1;
          end else begin
            for (int s = first; s <= last; s++) begin
              int index = w.base + y * w.wp + s;
              position_t p = walk_position(w, s, y);
              footprint_t f = footprint(p, w.wp, w.hp);
              int top = w.base + f.ya * w.wp;
              int bottom = w.base + f.yb * w.wp;
              int present = int'(current[index]);
              int prior = interpolate(int'(previous[top + f.xa]), int'(previous[top + f.xb]),
                                      int'(previous[bottom + f.xa]), int'(previous[bottom + f.xb]),
                                      f.fx, f.fy);
              int weight = w.weight[blend_index(present, prior)];
              stats.outside += int'(outside_plane(p, w.wp, w.hp));
              expected[index] = sample_t'(mix(present, prior, weight));
            end
          end
          first = last + 1;
        end
      end
    end
  endfunction

  // whole frame: the list's copy, its features and the pairing decision
  function automatic void model_frame(config_t c, const ref feature_list_t features,
                                      input int lanes, input bit warp,
                                      const ref frame_t previous, const ref frame_t current,
                                      ref frame_t expected);
    /* verilator no_inline_task */
    transform_t xf;
    warp_stats_t stats;
    if (!warp) begin
      expected = current;
      return;
    end
    build_transforms(c, features, xf);
    warp_frame(c, xf, lanes, previous, current, expected, stats);
  endfunction

  // pairing of lists and frames
  function automatic pairing_t pairing_reset();
    return '0;
  endfunction

  function automatic bit number_behind(bit [3:0] last, bit [3:0] number);
    bit [3:0] distance = last - number;
    return distance <= 4'd7;
  endfunction

  // call when the first word of a list is accepted; 0 means discarded
  function automatic bit pair_list_start(inout pairing_t state, input bit [3:0] number,
                                         input bit enable);
    /* verilator no_inline_task */
    if (state.started && number_behind(state.last, number)) begin
      return 1'b0;
    end

    // a second list of a held number is discarded, and the frame pairs with the first
    if (state.held[number]) begin
      return 1'b0;
    end
    state.held[number] = 1'b1;
    state.held_enable[number] = enable;
    return 1'b1;
  endfunction

  // call when a first beat is accepted; 1 means the frame is warped
  function automatic bit pair_frame_start(inout pairing_t state, input bit [3:0] number);
    /* verilator no_inline_task */
    bit paired = state.held[number];
    bit warp = paired && state.held_enable[number] && state.history;
    state.history = paired && state.held_enable[number];
    for (int n = 0; n < 16; n++) begin
      if (number_behind(number, 4'(n))) begin
        state.held[n] = 1'b0;
        state.held_enable[n] = 1'b0;
      end
    end
    state.started = 1'b1;
    state.last = number;
    return warp;
  endfunction

  // frame boundaries of the sample stream, counted in rows
  typedef struct packed {
    bit open;
    bit chroma;
    int row_beats;
    int luma_beats;
    int luma_rows;
    int chroma_rows;
  } frame_track_t;

  function automatic frame_track_t frame_track_reset();
    return '0;
  endfunction

  // tuser[0] starts a frame only between frames
  function automatic bit starts_frame(frame_track_t track, bit [4:0] user);
    return !track.open && user[0];
  endfunction

  // call for every accepted beat; 0 means the beat lies outside any frame and is dropped.
  // A row of another length than the first ends the luma plane, and the frame ends when
  // its chroma rows reach the number of its luma rows
  function automatic bit track_beat(inout frame_track_t track, input bit [4:0] user,
                                    input bit last, output bit frame_end);
    /* verilator no_inline_task */
    frame_end = 1'b0;
    if (!track.open) begin
      if (!user[0]) begin
        return 1'b0;
      end
      track = frame_track_reset();
      track.open = 1'b1;
    end
    track.row_beats++;
    if (last) begin
      if (track.luma_rows == 0) begin
        track.luma_beats = track.row_beats;
      end
      if (!track.chroma && track.row_beats == track.luma_beats) begin
        track.luma_rows++;
      end else begin
        track.chroma = 1'b1;
        track.chroma_rows++;
      end
      track.row_beats = 0;
      if (track.chroma_rows == track.luma_rows) begin
        frame_end = 1'b1;
        track.open = 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // STATUS after feature index of a list; a list that takes a slot clears DROPPED, and a
  // discarded list leaves DROPPED and FEATURE_OVERFLOW as they are
  function automatic status_t count_feature(status_t status, bit kept, int index);
    status_t next = status;
    if (!kept) begin
      return next;
    end
    if (index == 0) begin
      next.dropped = 8'd0;
    end
    if (index >= MAX_FEATURES) begin
      next.feature_overflow = 1'b1;
      next.dropped = next.dropped == 8'hff ? 8'hff : next.dropped + 8'd1;
    end
    return next;
  endfunction

  // previous frame image for the read port
  function automatic int line_words(int wp);
    return 4 * ((wp + 23) / 24);
  endfunction

  function automatic bit [39:0] word_address(bit [31:0] base, int stride, int y, int wx);
    return {base, 8'h00} + 40'(longint'(y) * longint'(stride)) + 40'(8 * wx);
  endfunction

  function automatic bit [63:0] tile_word(config_t c, const ref frame_t frame, input int plane,
                                          input int y, input int wx);
    /* verilator no_inline_task */
    bit [63:0] word = '0;
    int wp = plane_width(c, plane);
    int base = plane_offset(c, plane) + y * wp;
    for (int k = 0; k < WORD_SAMPLES; k++) begin
      int x = WORD_SAMPLES * wx + k;
      if (x < wp) begin
        word[SAMPLE_W * k +: SAMPLE_W] = frame[base + x];
      end
    end
    return word;
  endfunction

  // 64-bit words by byte address, every word of every line of a row
  function automatic void image_frame(config_t c, const ref frame_t frame,
                                      ref bit [63:0] memory [bit [39:0]]);
    /* verilator no_inline_task */
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int wx = 0; wx < line_words(plane_width(c, plane)); wx++) begin
          memory[word_address(plane_base(c, plane), plane_stride(c, plane), y, wx)] =
            tile_word(c, frame, plane, y, wx);
        end
      end
    end
  endfunction

  // stream beats, four samples each
  function automatic int frame_beats(config_t c);
    return frame_samples(c) / 4;
  endfunction

  function automatic bit [39:0] beat_data(const ref frame_t frame, input int beat);
    /* verilator no_inline_task */
    return {frame[4 * beat + 3], frame[4 * beat + 2], frame[4 * beat + 1], frame[4 * beat]};
  endfunction

  function automatic bit beat_last(config_t c, int beat);
    /* verilator no_inline_task */
    int index = 4 * beat + 3;
    for (int plane = PLANES - 1; plane >= 0; plane--) begin
      int wp = plane_width(c, plane);
      if (index >= plane_offset(c, plane)) begin
        return (index - plane_offset(c, plane)) % wp == wp - 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [4:0] beat_user(int beat, bit [3:0] number);
    return beat == 0 ? {number, 1'b1} : 5'd0;
  endfunction

  // stimulus
  function automatic feature_t make_feature(int x, int y, int dx, int dy, int weight);
    /* verilator no_inline_task */
    feature_t f;
    f.x = 13'(clamp(x, 0, 8191));
    f.y = 13'(clamp(y, 0, 8191));
    f.dx = 16'(sat16(longint'(dx)));
    f.dy = 16'(sat16(longint'(dy)));
    f.weight = 6'(clamp(weight, 0, 63));
    return f;
  endfunction

  // grid point of column k out of n over a length, sample centres
  function automatic int grid_point(int k, int n, int length);
    return clamp(int'((real'(k) + 0.5) * real'(length) / real'(n)), 0, length - 1);
  endfunction

  // feature at p was at centre + rotation(p - centre) in the previous frame
  function automatic feature_list_t rotation_features(config_t c, real degrees, int columns = 24,
                                                      int rows = 16, int weight = 63);
    /* verilator no_inline_task */
    feature_list_t list = new[columns * rows];
    real angle = degrees * 3.14159265358979323846 / 180.0;
    real centre_x = (real'(c.width) - 1.0) / 2.0;
    real centre_y = (real'(c.height) - 1.0) / 2.0;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        int x = grid_point(column, columns, int'(c.width));
        int y = grid_point(row, rows, int'(c.height));
        real ox = real'(x) - centre_x;
        real oy = real'(y) - centre_y;
        real px = centre_x + ox * $cos(angle) - oy * $sin(angle);
        real py = centre_y + ox * $sin(angle) + oy * $cos(angle);
        list[row * columns + column] = make_feature(x, y, int'(16.0 * (px - real'(x))),
                                                    int'(16.0 * (py - real'(y))), weight);
      end
    end
    return list;
  endfunction

  function automatic feature_list_t translation_features(config_t c, int dx, int dy,
                                                         int columns = 24, int rows = 16,
                                                         int weight = 63);
    /* verilator no_inline_task */
    feature_list_t list = new[columns * rows];
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        list[row * columns + column] = make_feature(grid_point(column, columns, int'(c.width)),
                                                    grid_point(row, rows, int'(c.height)),
                                                    dx, dy, weight);
      end
    end
    return list;
  endfunction

  // sample nearest to vertex (i, j)
  function automatic int vertex_x(config_t c, int i);
    /* verilator no_inline_task */
    int x = round_div(longint'(i) * longint'(c.width), longint'(CELLS_X));
    return clamp(x, 0, int'(c.width) - 1);
  endfunction

  function automatic int vertex_y(config_t c, int j);
    /* verilator no_inline_task */
    int y = round_div(longint'(j) * longint'(c.height), longint'(CELLS_Y));
    return clamp(y, 0, int'(c.height) - 1);
  endfunction

  // dense large displacement: every feature on one vertex
  function automatic feature_list_t dense_features(config_t c, int i, int j, int count = 40,
                                                   int weight = 63, int dx = 256, int dy = 0);
    /* verilator no_inline_task */
    feature_list_t list = new[count];
    foreach (list[k]) begin
      list[k] = make_feature(vertex_x(c, i), vertex_y(c, j), dx, dy, weight);
    end
    return list;
  endfunction

  // checkerboard of opposite displacements on vertex columns first to last, which folds their cells
  function automatic feature_list_t extreme_features(config_t c, int dx = 1024, int dy = 512,
                                                     int weight = 63, int first = 0,
                                                     int last = MESH_X - 1);
    /* verilator no_inline_task */
    feature_list_t list = new[VERTICES];
    for (int j = 0; j < MESH_Y; j++) begin
      for (int i = 0; i < MESH_X; i++) begin
        int sign = i < first || i > last ? 0 : (i + j) % 2 == 0 ? 1 : -1;
        list[MESH_X * j + i] = make_feature(vertex_x(c, i), vertex_y(c, j), sign * dx,
                                            sign * dy, weight);
      end
    end
    return list;
  endfunction

  // textured test picture with a diagonal ramp
  function automatic void pattern_frame(config_t c, int seed, ref frame_t frame);
    /* verilator no_inline_task */
    frame = new[frame_samples(c)];
    for (int plane = 0; plane < PLANES; plane++) begin
      int wp = plane_width(c, plane);
      int base = plane_offset(c, plane);
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int x = 0; x < wp; x++) begin
          int unsigned hash = int'(x) * 32'h9e37_79b1 ^ int'(y) * 32'h85eb_ca77 ^
                              int'(seed + plane) * 32'hc2b2_ae3d;
          int ramp = 3 * x + 7 * y + 64 * plane;
          hash = hash ^ (hash >> 15);
          hash = hash * 32'h2c1b_3c6d;
          hash = hash ^ (hash >> 12);
          frame[base + y * wp + x] = sample_t'((ramp + int'(hash & 63)) % 1024);
        end
      end
    end
  endfunction

  // verilator lint_on UNUSEDSIGNAL

endpackage
