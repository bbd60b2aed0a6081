module map_check
  import tnr_pkg::*;
(
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam int COUNT = 20000;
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

  // straight evaluation of the position formulas
  function automatic longint axis(longint offset, longint along_u, longint along_v,
                                  longint uu, longint vv, longint r);
    longint numerator;
    numerator = along_u * uu + along_v * vv;
    return (offset >>> 11) + (((numerator >>> 21) * r) >>> 24);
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
    px = axis(c, a, b, longint'(uu), longint'(vv), r);
    py = axis(f, d, e, longint'(uu), longint'(vv), r);
    if (half) begin
      px = px >>> 1;
      py = py >>> 1;
    end
    return {saturate(py), saturate(px)};
  endfunction

  // random coefficients, full range or that of a valid cell
  function automatic logic [255:0] random_coeff(int kind);
    logic [255:0] k;
    for (int w = 0; w < 8; w++) begin
      k[32*w +: 32] = $urandom;
    end
    if (kind == 1) begin
      k[31:0] = 32'($signed(16'($urandom)) * 32);
      k[63:32] = 32'($signed(16'($urandom)) * 8);
      k[127:96] = 32'($signed(16'($urandom)) * 8);
      k[159:128] = 32'($signed(16'($urandom)) * 32);
      k[219:192] = 28'($signed(22'($urandom)));
      k[251:224] = 28'($signed(22'($urandom)));
    end
    if (kind == 2) begin
      k[219:192] = 28'($signed(12'($urandom)));
      k[251:224] = 28'($signed(12'($urandom)));
    end
    k[223:220] = 4'd0;
    k[255:252] = 4'd0;
    return k;
  endfunction

  logic [39:0]      queue_expected [$];
  logic [TAG_W-1:0] queue_tag [$];
  int               skew;
  int               sent;
  int               checked;
  int               stalls;
  int               saturated;
  int               clamped;

  initial begin
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 0;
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
    clamped = 0;
    while (checked < COUNT) begin
      @(negedge clk);
      advance = ($urandom % 8) != 0;
      stalls += int'(!advance);
      if (sent < COUNT && ($urandom % 4) != 0) begin
        int kind;
        kind = $urandom % 3;
        in_valid = 1'b1;
        coeff = random_coeff(kind);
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

    $display("figures: %0d evaluations, %0d stalled cycles, %0d saturated x", checked, stalls,
             saturated);
    $display("warp_map: %0d mismatches in %0d evaluations", errors, checked);
    done = 1'b1;
  end

endmodule
