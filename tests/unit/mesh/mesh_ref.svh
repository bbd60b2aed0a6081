  typedef struct {
    int x;
    int y;
    int dx;
    int dy;
    int w;
  } feature_t;

  longint ref_sx [VERTICES];
  longint ref_sy [VERTICES];
  longint ref_w [VERTICES];
  longint ref_tx [VERTICES];
  longint ref_ty [VERTICES];
  longint ref_gain [VERTICES];
  longint ref_solx [VERTICES];
  longint ref_soly [VERTICES];
  logic [127:0] ref_cell0 [CELLS];
  logic [127:0] ref_cell1 [CELLS];
  int     ref_flagged;

  function automatic int bitlen(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [63:0] feature_word(feature_t f);
    return {6'(f.w), 16'(f.dy), 16'(f.dx), 13'(f.y), 13'(f.x)};
  endfunction

  function automatic void ref_accumulate(feature_t list [$], int rcp_cw, int rcp_ch);
    for (int v = 0; v < VERTICES; v++) begin
      ref_sx[v] = 0;
      ref_sy[v] = 0;
      ref_w[v] = 0;
    end
    for (int k = 0; k < list.size() && k < 512; k++) begin
      longint ux, vy, i, j, fu, fv, wk;
      longint weight [4];
      int vertex [4];
      ux = longint'(list[k].x) * rcp_cw;
      vy = longint'(list[k].y) * rcp_ch;
      i = ux >> 28;
      j = vy >> 28;
      fu = (ux >> 20) & 255;
      fv = (vy >> 20) & 255;
      if (i > 23) begin
        i = 23;
        fu = 255;
      end
      if (j > 15) begin
        j = 15;
        fv = 255;
      end
      weight[0] = (list[k].w * (256 - fu) * (256 - fv)) >> 8;
      weight[1] = (list[k].w * fu * (256 - fv)) >> 8;
      weight[2] = (list[k].w * (256 - fu) * fv) >> 8;
      weight[3] = (list[k].w * fu * fv) >> 8;
      vertex[0] = int'(25 * j + i);
      vertex[1] = int'(25 * j + i + 1);
      vertex[2] = int'(25 * (j + 1) + i);
      vertex[3] = int'(25 * (j + 1) + i + 1);
      for (int n = 0; n < 4; n++) begin
        wk = weight[n];
        ref_sx[vertex[n]] += wk * list[k].dx;
        ref_sy[vertex[n]] += wk * list[k].dy;
        ref_w[vertex[n]] += wk;
      end
    end
  endfunction

  function automatic void ref_convert(int rigidity);
    for (int v = 0; v < VERTICES; v++) begin
      if (ref_w[v] == 0) begin
        ref_tx[v] = 0;
        ref_ty[v] = 0;
        ref_gain[v] = 0;
      end else begin
        int k, m;
        longint t, g;
        k = bitlen(ref_w[v]) - 16;
        if (k < 0) k = 0;
        ref_tx[v] = sat16((ref_sx[v] >>> k) / (ref_w[v] >> k));
        ref_ty[v] = sat16((ref_sy[v] >>> k) / (ref_w[v] >> k));
        t = ref_w[v] + longint'(rigidity);
        m = bitlen(t) - 16;
        if (m < 0) m = 0;
        g = ((ref_w[v] >> m) << 16) / (t >> m);
        ref_gain[v] = (g > 65535) ? 65535 : g;
      end
    end
  endfunction

  function automatic void ref_solve(int sweeps);
    longint copy_a_x [VERTICES], copy_a_y [VERTICES];
    longint copy_b_x [VERTICES], copy_b_y [VERTICES];
    if (sweeps == 0) sweeps = 1;
    if (sweeps > 16) sweeps = 16;
    for (int v = 0; v < VERTICES; v++) begin
      copy_a_x[v] = ref_tx[v];
      copy_a_y[v] = ref_ty[v];
      copy_b_x[v] = ref_tx[v];
      copy_b_y[v] = ref_ty[v];
    end
    for (int s = 0; s < sweeps; s++) begin
      longint rx [VERTICES], ry [VERTICES];
      for (int v = 0; v < VERTICES; v++) begin
        rx[v] = (s % 2 == 0) ? copy_a_x[v] : copy_b_x[v];
        ry[v] = (s % 2 == 0) ? copy_a_y[v] : copy_b_y[v];
      end
      for (int j = 0; j < MESH_Y; j++) begin
        for (int i = 0; i < MESH_X; i++) begin
          int v;
          longint n [4][2];
          longint avg, nx, ny;
          v = 25 * j + i;
          n[0][0] = (i > 0) ? rx[v-1] : rx[v];
          n[0][1] = (i > 0) ? ry[v-1] : ry[v];
          n[1][0] = (i < 24) ? rx[v+1] : rx[v];
          n[1][1] = (i < 24) ? ry[v+1] : ry[v];
          n[2][0] = (j > 0) ? rx[v-25] : rx[v];
          n[2][1] = (j > 0) ? ry[v-25] : ry[v];
          n[3][0] = (j < 16) ? rx[v+25] : rx[v];
          n[3][1] = (j < 16) ? ry[v+25] : ry[v];
          avg = (n[0][0] + n[1][0] + n[2][0] + n[3][0]) >>> 2;
          nx = sat16(avg + (((ref_tx[v] - avg) * ref_gain[v]) >>> 16));
          avg = (n[0][1] + n[1][1] + n[2][1] + n[3][1]) >>> 2;
          ny = sat16(avg + (((ref_ty[v] - avg) * ref_gain[v]) >>> 16));
          if (s % 2 == 0) begin
            copy_b_x[v] = nx;
            copy_b_y[v] = ny;
          end else begin
            copy_a_x[v] = nx;
            copy_a_y[v] = ny;
          end
        end
      end
    end
    for (int v = 0; v < VERTICES; v++) begin
      ref_solx[v] = (sweeps % 2 == 1) ? copy_b_x[v] : copy_a_x[v];
      ref_soly[v] = (sweeps % 2 == 1) ? copy_b_y[v] : copy_a_y[v];
    end
  endfunction

  function automatic logic fits32(longint value);
    return value >= -(64'sd1 <<< 31) && value < (64'sd1 <<< 31);
  endfunction

  function automatic void ref_homography(int cell_w, int cell_h);
    ref_flagged = 0;
    for (int j = 0; j < CELLS_Y; j++) begin
      for (int i = 0; i < CELLS_X; i++) begin
        longint x [4], y [4];
        longint sx, sy, dx1, dx2, dy1, dy2, den, gq, hq;
        longint ca, cb, cc, cd, ce, cf;
        int vertex [4];
        int c;
        logic flag;
        c = 24 * j + i;
        vertex[0] = 25 * j + i;
        vertex[1] = 25 * j + i + 1;
        vertex[2] = 25 * (j + 1) + i + 1;
        vertex[3] = 25 * (j + 1) + i;
        x[0] = longint'(i) * longint'(cell_w) + ref_solx[vertex[0]];
        x[1] = (longint'(i) + 1) * longint'(cell_w) + ref_solx[vertex[1]];
        x[2] = (longint'(i) + 1) * longint'(cell_w) + ref_solx[vertex[2]];
        x[3] = longint'(i) * longint'(cell_w) + ref_solx[vertex[3]];
        y[0] = longint'(j) * longint'(cell_h) + ref_soly[vertex[0]];
        y[1] = longint'(j) * longint'(cell_h) + ref_soly[vertex[1]];
        y[2] = (longint'(j) + 1) * longint'(cell_h) + ref_soly[vertex[2]];
        y[3] = (longint'(j) + 1) * longint'(cell_h) + ref_soly[vertex[3]];
        sx = x[0] - x[1] + x[2] - x[3];
        sy = y[0] - y[1] + y[2] - y[3];
        dx1 = x[1] - x[2];
        dx2 = x[3] - x[2];
        dy1 = y[1] - y[2];
        dy2 = y[3] - y[2];
        den = dx1 * dy2 - dx2 * dy1;
        flag = (den == 0);
        gq = 0;
        hq = 0;
        if (!flag) begin
          gq = ((sx * dy2 - dx2 * sy) <<< 24) / den;
          hq = ((dx1 * sy - sx * dy1) <<< 24) / den;
        end
        ca = ((x[1] - x[0]) * ((64'sd1 <<< 24) + gq)) >>> 12;
        cb = ((x[3] - x[0]) * ((64'sd1 <<< 24) + hq)) >>> 12;
        cd = ((y[1] - y[0]) * ((64'sd1 <<< 24) + gq)) >>> 12;
        ce = ((y[3] - y[0]) * ((64'sd1 <<< 24) + hq)) >>> 12;
        cc = x[0] <<< 12;
        cf = y[0] <<< 12;
        if (gq >= (64'sd1 <<< 21) || gq <= -(64'sd1 <<< 21)) flag = 1'b1;
        if (hq >= (64'sd1 <<< 21) || hq <= -(64'sd1 <<< 21)) flag = 1'b1;
        if (!fits32(ca) || !fits32(cb) || !fits32(cc) || !fits32(cd) || !fits32(ce) || !fits32(cf)) begin
          flag = 1'b1;
        end
        if (flag) begin
          ref_cell0[c] = '0;
          ref_cell1[c] = {1'b1, 127'd0};
          ref_flagged++;
        end else begin
          ref_cell0[c] = {32'(cd), 32'(cc), 32'(cb), 32'(ca)};
          ref_cell1[c] = {1'b0, 3'b000, 28'(hq), 4'h0, 28'(gq), 32'(cf), 32'(ce)};
        end
      end
    end
  endfunction
