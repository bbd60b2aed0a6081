// the block seen from its ports: idle_cycles counts the cycles for which no
// frame, list or read has been in it
module tnr_tb_idle_watch
  import tnr_model_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_tvalid,
  input  logic       pix_tready,
  input  logic       pix_tlast,
  input  logic [4:0] pix_tuser,
  input  logic       feat_tvalid,
  input  logic       feat_tready,
  input  logic       feat_tlast,
  input  logic [4:0] feat_tuser,
  input  logic       out_tvalid,
  input  logic       out_tready,
  input  logic       arvalid,
  input  logic       arready,
  input  logic       rvalid,
  input  logic       rready,
  input  logic       rlast
);

  // one mesh run fits in the smallest frame
  localparam int MESH_RUN = 12288;

  bit       armed;
  longint   beats;
  longint   bursts;
  bit       held [16];
  bit       any_held;
  bit       in_list;
  bit       started;
  bit [3:0] last_frame;
  int       since_drop;
  bit       idle;
  longint   idle_cycles;
  frame_track_t track;
  bit       first;
  bit       frame_end;

  function automatic bit behind(bit [3:0] last, bit [3:0] list_number);
    return 4'(last - list_number) <= 4'd7;
  endfunction

  initial begin
    armed = 1'b0;
    beats = 0;
    bursts = 0;
    foreach (held[n]) held[n] = 1'b0;
    in_list = 1'b0;
    started = 1'b0;
    last_frame = '0;
    since_drop = MESH_RUN;
    idle_cycles = 0;
    track = frame_track_reset();
  end

  always_comb begin
    any_held = 1'b0;
    foreach (held[n]) any_held |= held[n];
    idle = armed && !pix_tvalid && !feat_tvalid && !out_tvalid && !arvalid && !rvalid &&
           beats == 0 && bursts == 0 && !any_held && !in_list && since_drop >= MESH_RUN;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      armed <= 1'b1;
      beats <= 0;
      bursts <= 0;
      foreach (held[n]) held[n] <= 1'b0;
      in_list <= 1'b0;
      started <= 1'b0;
      since_drop <= MESH_RUN;
      idle_cycles <= 0;
      track = frame_track_reset();
    end else begin
      beats <= beats + longint'(pix_tvalid && pix_tready) - longint'(out_tvalid && out_tready);
      bursts <= bursts + longint'(arvalid && arready) - longint'(rvalid && rready && rlast);
      if (since_drop < MESH_RUN) since_drop <= since_drop + 1;

      // lists are kept unless they lie behind the last frame
      if (feat_tvalid && feat_tready) begin
        if (feat_tuser[0]) begin
          if (!(started && behind(last_frame, feat_tuser[4:1]))) held[feat_tuser[4:1]] <= 1'b1;
          in_list <= !feat_tlast;
        end else if (feat_tlast) begin
          in_list <= 1'b0;
        end
      end

      // frame starts, found by counting rows
      first = 1'b0;
      if (pix_tvalid && pix_tready) begin
        first = starts_frame(track, pix_tuser);
        void'(track_beat(track, pix_tuser, pix_tlast, frame_end));
      end

      // a frame start takes its own list and drops those behind it, which may still be in the mesh
      if (first) begin
        started <= 1'b1;
        last_frame <= pix_tuser[4:1];
        for (int n = 0; n < 16; n++) begin
          if (behind(pix_tuser[4:1], 4'(n))) begin
            held[n] <= 1'b0;
            if (held[n] && 4'(n) != pix_tuser[4:1]) since_drop <= 0;
          end
        end
      end

      idle_cycles <= idle ? idle_cycles + 1 : 0;
    end
  end

endmodule

// root clock gates close within their bound once the block is idle
module tnr_tb_gate_check (
  input  logic CLK,
  input  logic GCLK
);

  string  gate;
  int     bound;
  longint edges;
  longint edges_seen;

  function automatic bit has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // leaf gates of a netlist are bound too, and are left unchecked
  initial begin
    string path;
    path = $sformatf("%m");
    gate = "";
    bound = 0;
    if (has(path, "u_gate_pix")) begin
      gate = "sample path";
      bound = 13;
    end else if (has(path, "u_gate_cache")) begin
      gate = "cache controller";
      bound = 7;
    end else if (has(path, "u_gate_mesh")) begin
      gate = "mesh units";
      bound = 4;
    end
    edges = 0;
    edges_seen = 0;
  end

  always @(posedge GCLK) begin
    edges <= edges + 1;
  end

  // idle_cycles counts the edge just passed, hence the bound plus one
  always @(negedge CLK) begin
    if (bound > 0 && edges != edges_seen && tnr_tb.u_idle_watch.idle_cycles > longint'(bound)) begin
      $error("%s clock gate passed an edge after %0d idle cycles, it must be closed after %0d",
             gate, tnr_tb.u_idle_watch.idle_cycles - 1, bound);
    end
    edges_seen <= edges;
  end

endmodule

// walker: pass bits and the end of the walk
module tnr_tb_walk_check
  import tnr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  int                    lanes,
  input  logic [12:0]           width,
  input  logic [12:0]           height,
  input  logic                  confirm_valid,
  input  logic [11:0]           confirm_part,
  input  logic                  confirm_pass,
  input  logic [PASS_DEPTH-1:0] walk_pass,
  input  logic                  finish_next
);

  bit                    armed;
  bit                    started;
  logic [PASS_DEPTH-1:0] pass_before;
  logic [PASS_DEPTH-1:0] written;
  logic                  written_pass;
  int                    groups;
  logic [11:0]           last_part;

  // the resets run starts from random registers, so nothing is judged before a reset
  initial begin
    armed = 1'b0;
    started = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) armed <= 1'b1;
  end

  // only the confirmed part's bit changes, and it takes that part's pass bit
  always @(posedge clk) begin
    if (started) begin
      if ((walk_pass & written) != (written_pass ? written : '0)) begin
        $error("walk_pass[%0d] is %b after its part was confirmed with pass bit %b", $clog2(written),
               |(walk_pass & written), written_pass);
      end
      if (((walk_pass ^ pass_before) & ~written) != '0) begin
        for (int bit_index = 0; bit_index < PASS_DEPTH; bit_index++) begin
          if (!written[bit_index] && walk_pass[bit_index] != pass_before[bit_index]) begin
            $error("walk_pass[%0d] changed to %b with no part of that index confirmed", bit_index,
                   walk_pass[bit_index]);
          end
        end
      end
    end
    started <= 1'b1;
    pass_before <= walk_pass;
    written <= confirm_valid ? PASS_DEPTH'(1) << confirm_part[7:0] : '0;
    written_pass <= confirm_pass;
  end

  // groups of a frame: luma rows, then the Cb and Cr rows at half width
  always_comb begin
    groups = int'(height) * ((int'(width) + lanes - 1) / lanes) +
             2 * int'(height >> 1) * ((int'(width >> 1) + lanes - 1) / lanes);
    last_part = 12'(2 * (groups - 1));
  end

  always @(posedge clk) begin
    if (armed && !rst && finish_next && confirm_part[11:1] != last_part[11:1]) begin
      $error("walker finished at part %0d, the last part of a %0d x %0d frame is %0d", confirm_part,
             width, height, last_part);
    end
  end

endmodule

// no two live slots hold one list number
module tnr_tb_slot_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] live,
  input  logic [3:0] number_0,
  input  logic [3:0] number_1
);

  bit armed;

  initial begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) armed <= 1'b1;
    if (armed && !rst && live == 2'b11 && number_0 == number_1) begin
      $error("both list slots hold list %0d", number_0);
    end
  end

endmodule

// binds reach inside the design, which the sign-off bench may not, so this file
// is listed in tb/bench.f alone
bind tnr_tb tnr_tb_idle_watch u_idle_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .pix_tvalid  (s_axis_pix_tvalid),
  .pix_tready  (s_axis_pix_tready),
  .pix_tlast   (s_axis_pix_tlast),
  .pix_tuser   (s_axis_pix_tuser),
  .feat_tvalid (s_axis_feat_tvalid),
  .feat_tready (s_axis_feat_tready),
  .feat_tlast  (s_axis_feat_tlast),
  .feat_tuser  (s_axis_feat_tuser),
  .out_tvalid  (m_axis_pix_tvalid),
  .out_tready  (m_axis_pix_tready),
  .arvalid     (m_axi_arvalid),
  .arready     (m_axi_arready),
  .rvalid      (m_axi_rvalid),
  .rready      (m_axi_rready),
  .rlast       (m_axi_rlast)
);

// the gate cell is an instance in the RTL and in every netlist
bind ICGx2_ASAP7_75t_R tnr_tb_gate_check u_gate_check (
  .CLK  (CLK),
  .GCLK (GCLK)
);

// the RTL only: a flattened netlist has no such module
bind tnr_cache_ctrl tnr_tb_walk_check u_walk_check (
  .clk           (clk),
  .rst           (rst),
  .lanes         (LANES),
  .width         (width),
  .height        (height),
  .confirm_valid (confirm_valid),
  .confirm_part  (confirm_part),
  .confirm_pass  (confirm_pass),
  .walk_pass     (walk_pass),
  .finish_next   (state == WALK && state_next == FINISH)
);

bind tnr_feat_in tnr_tb_slot_check u_slot_check (
  .clk      (clk),
  .rst      (rst),
  .live     ({state[1] != FREE && !(state[1] == MESH && killed[1]),
                state[0] != FREE && !(state[0] == MESH && killed[0])}),
  .number_0 (number[0]),
  .number_1 (number[1])
);
