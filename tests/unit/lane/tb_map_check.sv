module map_check
  import tnr_pkg::*;
(
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int COUNT = 20000;
  localparam int SWEEP = 32768;
  localparam int TAG_W = 5;

  logic             advance;
  logic             in_valid;
  logic [255:0]     coeff;
  logic [15:0]      u;
  logic [15:0]      v;
  logic             chroma;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [19:0]      x;
  logic [19:0]      y;
  logic [TAG_W-1:0] out_tag;

  tnr_warp_map #(.TAG_W(TAG_W)) dut (
    .clk       (clk),
    .advance   (advance),
    .in_valid  (in_valid),
    .coeff     (coeff),
    .u         (u),
    .v         (v),
    .chroma    (chroma),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .x         (x),
    .y         (y),
    .out_tag   (out_tag)
  );

  // straight evaluation of the position formulas, rounded to 1/32 sample of the plane
  function automatic longint axis(longint offset, longint along_u, longint along_v,
                                  longint uu, longint vv, longint r, logic half);
    longint numerator;
    longint sum;
    numerator = along_u * uu + along_v * vv;
    sum = ((offset >>> 11) <<< 24) + (numerator >>> 21) * r;
    return half ? (sum + (longint'(1) <<< 24)) >>> 25 : (sum + (longint'(1) <<< 23)) >>> 24;
  endfunction

  function automatic logic [19:0] saturate(longint value);
    if (value > 524287) begin
      return 20'h7ffff;
    end
    if (value < -524288) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  function automatic logic [39:0] expected(logic [255:0] k, logic [15:0] uu, logic [15:0] vv,
                                           logic half, int skew);
    longint a = longint'($signed(k[31:0]));
    longint b = longint'($signed(k[63:32]));
    longint c = longint'($signed(k[95:64]));
    longint d = longint'($signed(k[127:96]));
    longint e = longint'($signed(k[159:128]));
    longint f = longint'($signed(k[191:160]));
    longint g = longint'($signed(k[219:192]));
    longint h = longint'($signed(k[251:224]));
    longint dn;
    longint dq;
    longint r;
    longint px;
    longint py;
    dn = g * longint'(uu) + h * longint'(vv) + (longint'(1) <<< 40);
    dq = dn >>> 24;
    if (dq < 32768) dq = 32768;
    if (dq > 131071) dq = 131071;
    r = (longint'(1) <<< 34) / dq + longint'(skew);
    px = axis(c, a, b, longint'(uu), longint'(vv), r, half);
    py = axis(f, d, e, longint'(uu), longint'(vv), r, half);
    return {saturate(py), saturate(px)};
  endfunction

  // dq of a sample, before the clamp
  function automatic longint divisor(logic [255:0] k, logic [15:0] uu, logic [15:0] vv);
    longint g = longint'($signed(k[219:192]));
    longint h = longint'($signed(k[251:224]));
    return (g * longint'(uu) + h * longint'(vv) + (longint'(1) <<< 40)) >>> 24;
  endfunction

  // limits and small values of a 32-bit field
  function automatic logic [31:0] extreme32();
    case ($urandom % 6)
      0: return 32'h7fffffff;
      1: return 32'h80000000;
      2: return 32'hffffffff;
      3: return 32'd1;
      4: return 32'd0;
      default: return $urandom;
    endcase
  endfunction

  // G and H of unflagged cells, |G|, |H| < 2^21, at their limits
  function automatic logic [27:0] extreme_gh();
    case ($urandom % 5)
      0: return 28'(21'h1fffff);
      1: return 28'(-32'sh1fffff);
      2: return 28'd0;
      3: return 28'($signed(22'($urandom)) >>> ($urandom % 22));
      default: return 28'($signed(22'($urandom)));
    endcase
  endfunction

  // G and H for dq = 49152 + step at u = v = 65535, each below 2^21 in magnitude
  function automatic logic [55:0] sweep_gh(int step);
    longint want;
    longint sum;
    longint g;
    want = longint'(step) - 16384;
    sum = (want <<< 24) / 65535;
    while (((sum * 65535) >>> 24) < want) sum++;
    while (((sum * 65535) >>> 24) > want) sum--;
    while (sum < 0 && (((sum + 1) * 65535) >>> 24) == want) sum++;
    g = sum >>> 1;
    return {28'(sum - g), 28'(g)};
  endfunction

  function automatic logic [15:0] extreme16();
    case ($urandom % 5)
      0: return 16'd0;
      1: return 16'hffff;
      2: return 16'hfffe;
      3: return 16'd1;
      default: return 16'($urandom);
    endcase
  endfunction

  // random coefficients: full range, a valid cell, a near-affine cell, or field limits;
  // G and H stay below 2^21 in magnitude because larger ones are flagged
  function automatic logic [255:0] random_coeff(int kind);
    logic [255:0] k;
    for (int w = 0; w < 8; w++) begin
      k[32*w +: 32] = $urandom;
    end
    k[219:192] = 28'($signed(22'($urandom)));
    k[251:224] = 28'($signed(22'($urandom)));
    if (kind == 1) begin
      k[31:0] = 32'($signed(16'($urandom)) * 32);
      k[63:32] = 32'($signed(16'($urandom)) * 8);
      k[127:96] = 32'($signed(16'($urandom)) * 8);
      k[159:128] = 32'($signed(16'($urandom)) * 32);
    end
    if (kind == 2) begin
      k[219:192] = 28'($signed(12'($urandom)));
      k[251:224] = 28'($signed(12'($urandom)));
    end
    if (kind == 3) begin
      for (int w = 0; w < 6; w++) begin
        k[32*w +: 32] = extreme32();
      end
      k[219:192] = extreme_gh();
      k[251:224] = extreme_gh();
      // both ends of dq need equal signs of G and H at full u and v
      if (($urandom % 4) == 0) begin
        k[251:224] = k[219:192];
      end
    end
    k[223:220] = 4'd0;
    k[255:252] = 4'd0;
    return k;
  endfunction

  // corners of the largest frames through the model's own mesh, cells and map
  int corner_checked;
  int corner_identity;
  int corner_moved;
  int corner_errors;
  int corner_fault;

  function automatic void corner_mesh(tnr_model_pkg::config_t c, bit moved,
                                      ref tnr_model_pkg::solution_t solution);
    real angle;
    real center_x;
    real center_y;
    angle = 0.005;
    center_x = 0.5 * real'(CELLS_X) * real'(c.cell_w);
    center_y = 0.5 * real'(CELLS_Y) * real'(c.cell_h);
    for (int j = 0; j < MESH_Y; j++) begin
      for (int i = 0; i < MESH_X; i++) begin
        real vx;
        real vy;
        vx = real'(i) * real'(c.cell_w) - center_x;
        vy = real'(j) * real'(c.cell_h) - center_y;
        solution.x[MESH_X * j + i] = moved ? $rtoi((($cos(angle) - 1.0) * vx - $sin(angle) * vy) + 84.5) : 0;
        solution.y[MESH_X * j + i] = moved ? $rtoi(($sin(angle) * vx + ($cos(angle) - 1.0) * vy) - 55.5) : 0;
      end
    end
  endfunction

  // the sample indices at the plane's ends and at the cell boundaries next to them
  function automatic void corner_samples(tnr_model_pkg::config_t c, int plane, bit along_y,
                                         ref int picks [$]);
    int size;
    int previous;
    size = along_y ? tnr_model_pkg::plane_height(c, plane) : tnr_model_pkg::plane_width(c, plane);
    picks.delete();
    picks.push_back(0);
    previous = 0;
    for (int s = 1; s < size; s++) begin
      tnr_model_pkg::cell_pos_t p;
      int cell_index;
      p = along_y ? tnr_model_pkg::sample_cell_pos(c, plane, 0, s)
                  : tnr_model_pkg::sample_cell_pos(c, plane, s, 0);
      cell_index = along_y ? p.j : p.i;
      if (cell_index != previous && (cell_index == 1 || cell_index == (along_y ? CELLS_Y : CELLS_X) - 1)) begin
        picks.push_back(s - 1);
        picks.push_back(s);
      end
      previous = cell_index;
    end
    picks.push_back(size - 1);
  endfunction

  task automatic corner_case(int width, int height, bit moved);
    tnr_model_pkg::config_t    c;
    tnr_model_pkg::solution_t  solution;
    tnr_model_pkg::transform_t xf;
    int                        columns [$];
    int                        rows [$];
    c = tnr_model_pkg::config_for(width, height);
    corner_mesh(c, moved, solution);
    tnr_model_pkg::transforms(c, solution, xf);
    for (int plane = 0; plane < 2; plane++) begin
      corner_samples(c, plane, 1'b0, columns);
      corner_samples(c, plane, 1'b1, rows);
      foreach (rows[m]) begin
        foreach (columns[n]) begin
          tnr_model_pkg::cell_pos_t p;
          tnr_model_pkg::position_t want;
          tnr_model_pkg::coeff_t    k;
          int                       cell_index;
          p = tnr_model_pkg::sample_cell_pos(c, plane, columns[n], rows[m]);
          cell_index = CELLS_X * p.j + p.i;
          k = xf[cell_index];
          want = tnr_model_pkg::map_position(k, p.u, p.v, plane != 0);
          @(negedge clk);
          advance = 1'b1;
          in_valid = 1'b1;
          coeff = k;
          if (corner_fault != 0) begin
            coeff[95:64] = coeff[95:64] + 32'(1 << 11);
          end
          u = 16'(p.u);
          v = 16'(p.v);
          chroma = plane != 0;
          in_tag = TAG_W'(n);
          @(negedge clk);
          in_valid = 1'b0;
          repeat (MAP_LATENCY - 1) @(negedge clk);
          corner_checked++;
          if (k[255] || !out_valid || x !== 20'(want.x) || y !== 20'(want.y) ||
              (!moved && (want.x != 32 * columns[n] || want.y != 32 * rows[m]))) begin
            string mesh_name;
            string plane_name;
            string flag_note;
            mesh_name = moved ? "moved" : "identity";
            plane_name = plane == 0 ? "luma" : "chroma";
            flag_note = k[255] ? " flagged" : "";
            corner_errors++;
            $display("corner %0d x %0d %s %s sample (%0d, %0d) cell %0d u %0d v %0d: map (%0d, %0d), model (%0d, %0d)%s",
                     width, height, mesh_name, plane_name,
                     columns[n], rows[m], cell_index, p.u, p.v, $signed(x), $signed(y), want.x, want.y,
                     flag_note);
          end
          corner_identity += int'(!moved);
          corner_moved += int'(moved && (want.x != 32 * columns[n] || want.y != 32 * rows[m]));
        end
      end
    end
  endtask

  logic [39:0]      queue_expected [$];
  logic [TAG_W-1:0] queue_tag [$];
  int               skew;
  int               sent;
  int               checked;
  int               stalls;
  int               saturated;
  int               low_end;
  int               high_end;
  int               clamped;

  initial begin
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 0;
    end
    if (!$value$plusargs("corner_fault=%d", corner_fault)) begin
      corner_fault = 0;
    end
    done = 1'b0;
    advance = 1'b1;
    in_valid = 1'b0;
    coeff = '0;
    u = '0;
    v = '0;
    chroma = 1'b0;
    in_tag = '0;

    // flush the pipeline, which has no reset
    repeat (MAP_LATENCY + 2) @(posedge clk);

    sent = 0;
    checked = 0;
    errors = 0;
    stalls = 0;
    saturated = 0;
    low_end = 0;
    high_end = 0;
    clamped = 0;
    while (checked < COUNT + SWEEP) begin
      @(negedge clk);
      advance = ($urandom % 8) != 0;
      stalls += int'(!advance);
      if (sent < COUNT + SWEEP && ($urandom % 4) != 0) begin
        int kind;
        kind = $urandom % 4;
        in_valid = 1'b1;
        coeff = random_coeff(kind);
        if (sent >= COUNT) begin
          {coeff[251:224], coeff[219:192]} = sweep_gh(sent - COUNT);
          u = 16'hffff;
          v = 16'hffff;
        end else if (kind == 3) begin
          u = extreme16();
          v = ($urandom % 2) == 0 ? u : extreme16();
        end else begin
          case ($urandom % 8)
            0: u = 16'd0;
            1: u = 16'hffff;
            default: u = 16'($urandom);
          endcase
          case ($urandom % 8)
            0: v = 16'd0;
            1: v = 16'hffff;
            default: v = 16'($urandom);
          endcase
        end
        chroma = 1'($urandom);
        in_tag = TAG_W'($urandom);
      end else begin
        in_valid = 1'b0;
        coeff = {8{$urandom}};
        u = 16'($urandom);
        v = 16'($urandom);
        in_tag = TAG_W'($urandom);
      end
      @(posedge clk);
      if (advance && in_valid) begin
        longint dq;
        dq = divisor(coeff, u, v);
        low_end += int'(dq == 49152);
        high_end += int'(dq == 81919);
        clamped += int'(dq < 32768 || dq > 131071);
        if (sent >= COUNT && dq != longint'(49152 + sent - COUNT)) begin
          $display("sweep step %0d gives dq %0d", sent - COUNT, dq);
          errors++;
        end
        queue_expected.push_back(expected(coeff, u, v, chroma, skew));
        queue_tag.push_back(in_tag);
        sent++;
      end
      if (advance && out_valid) begin
        logic [39:0] want;
        logic [TAG_W-1:0] want_tag;
        if (queue_expected.size() == 0) begin
          $error("output without an input");
          $finish;
        end
        want = queue_expected.pop_front();
        want_tag = queue_tag.pop_front();
        if ({y, x} !== want || out_tag !== want_tag) begin
          errors++;
          if (errors <= 5) begin
            $display("mismatch %0d: x %h y %h tag %h, expected x %h y %h tag %h", checked,
                     x, y, out_tag, want[19:0], want[39:20], want_tag);
          end
        end
        saturated += int'(want[19:0] == 20'h7ffff || want[19:0] == 20'h80000);
        checked++;
      end
    end

    // an input of cycle t leaves in cycle t + MAP_LATENCY
    @(negedge clk);
    advance = 1'b1;
    in_valid = 1'b1;
    coeff = random_coeff(1);
    @(negedge clk);
    in_valid = 1'b0;
    for (int cycle = 1; cycle <= MAP_LATENCY + 1; cycle++) begin
      if (out_valid && cycle != MAP_LATENCY) begin
        $display("output in cycle %0d, MAP_LATENCY is %0d", cycle, MAP_LATENCY);
        errors++;
      end
      if (!out_valid && cycle == MAP_LATENCY) begin
        $display("no output in cycle MAP_LATENCY = %0d", MAP_LATENCY);
        errors++;
      end
      @(negedge clk);
    end

    // the extremes must have been reached, and no input may need the clamp;
    // with |G|, |H| < 2^21 dq stays within [49152, 81919]
    if (low_end == 0 || high_end == 0) begin
      $display("dq reached 49152 %0d times and 81919 %0d times", low_end, high_end);
      errors++;
    end
    if (clamped != 0) begin
      $display("%0d inputs have G or H out of range", clamped);
      errors++;
    end

    // corners of 7680 x 4320 and 3840 x 2160, bit for bit with the model
    corner_checked = 0;
    corner_identity = 0;
    corner_moved = 0;
    corner_errors = 0;
    corner_case(7680, 4320, 1'b0);
    corner_case(7680, 4320, 1'b1);
    corner_case(3840, 2160, 1'b0);
    corner_case(3840, 2160, 1'b1);
    if (corner_moved == 0) begin
      $display("the moved mesh left every corner sample in place");
      corner_errors++;
    end
    errors += corner_errors;
    $display("corners: %0d positions of luma and chroma, %0d of an identity mesh, %0d moved off the sample, %0d wrong",
             corner_checked, corner_identity, corner_moved, corner_errors);

    $display("figures: %0d evaluations (%0d a sweep of dq), %0d stalled cycles, %0d saturated, %s",
             checked, SWEEP, stalls, saturated,
             $sformatf("dq at 49152 %0d and at 81919 %0d times", low_end, high_end));
    $display("warp_map: %0d mismatches in %0d evaluations", errors, checked);
    done = 1'b1;
  end

endmodule
