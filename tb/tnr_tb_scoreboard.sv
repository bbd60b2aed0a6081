module tnr_tb_scoreboard
  import tnr_pkg::*;
  import tnr_model_pkg::*;
  import tnr_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  longint      cycle,
  input  logic [39:0] pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tready,
  input  logic        pix_tlast,
  input  logic [4:0]  pix_tuser,
  input  logic [63:0] feat_tdata,
  input  logic        feat_tvalid,
  input  logic        feat_tready,
  input  logic        feat_tlast,
  input  logic [4:0]  feat_tuser,
  input  logic [39:0] out_tdata,
  input  logic        out_tvalid,
  input  logic        out_tready,
  input  logic        out_tlast,
  input  logic [4:0]  out_tuser
);

  // records in send order
  list_record  lists [$];
  frame_record frames [$];

  // pairing state
  pairing_t    pairing;
  list_record  held [16];
  frame_track_t track;
  status_t     status;

  list_record  in_list;
  int          in_word;
  frame_record in_frame;
  int          in_beat;
  longint      first_beat_stalls;
  longint      dropped_beats;
  longint      dropped_words;

  frame_record started [$];
  frame_record out_frame;
  int          out_beat;
  frame_record last_frame;
  int          output_frames;

  bit          verbose;

  initial begin
    pairing = pairing_reset();
    track = frame_track_reset();
    status = '0;
    in_word = 0;
    in_beat = 0;
    first_beat_stalls = 0;
    dropped_beats = 0;
    dropped_words = 0;
    out_beat = 0;
    output_frames = 0;
    verbose = 1'b1;
  end

  function automatic void push_list(list_record list);
    lists.push_back(list);
  endfunction

  function automatic void push_frame(frame_record frame);
    frames.push_back(frame);
  endfunction

  // core reset
  function automatic void core_reset();
    lists.delete();
    frames.delete();
    started.delete();
    pairing = pairing_reset();
    track = frame_track_reset();
    status = '0;
    foreach (held[n]) begin
      held[n] = null;
    end
    in_list = null;
    in_frame = null;
    out_frame = null;
    last_frame = null;
    reads_from = 0;
    output_frames = 0;
    first_beat_stalls = 0;
  endfunction

  // lists that the pairing rules have freed
  function automatic void release_freed();
    for (int n = 0; n < 16; n++) begin
      if (!pairing.held[n]) begin
        held[n] = null;
      end
    end
  endfunction

  // feature stream
  function automatic void take_word(bit [63:0] data, bit last, bit [4:0] user);
    if (user[0]) begin
      if (in_list != null && !in_list.complete) begin
        fail($sformatf("bench: list %0d restarted before its last word", in_list.number));
      end
      if (lists.size() == 0) begin
        fail($sformatf("bench: list start %0d with no record", user[4:1]));
        in_list = null;
        return;
      end
      in_list = lists.pop_front();
      if (in_list.number != user[4:1]) begin
        fail($sformatf("bench: list start %0d, record holds %0d", user[4:1], in_list.number));
      end
      in_list.started = 1'b1;
      in_list.start_cycle = cycle;
      in_list.kept = pair_list_start(pairing, in_list.number, in_list.copy.enable);
      if (in_list.kept) begin
        held[in_list.number] = in_list;
        if (in_list.copy.enable) begin
          read_regions.push_back(in_list.copy);
          if (read_regions.size() > 4) begin
            void'(read_regions.pop_front());
          end
        end
      end
      in_word = 0;
    end
    if (in_list == null || in_list.complete) begin
      dropped_words++;
      return;
    end
    status = count_feature(status, in_list.kept, in_word);
    if (in_word >= in_list.features.size() || data !== 64'(in_list.features[in_word]) ||
        last !== (in_word == in_list.features.size() - 1)) begin
      fail($sformatf("bench: list %0d word %0d differs from its record", in_list.number, in_word));
    end
    in_word++;
    if (last) begin
      in_list.complete = 1'b1;
    end
  endfunction

  // pixel stream
  function automatic void take_beat(bit [39:0] data, bit last, bit [4:0] user);
    bit first = starts_frame(track, user);
    bit frame_end;
    if (!track_beat(track, user, last, frame_end)) begin
      dropped_beats++;
      return;
    end
    if (first) begin
      if (frames.size() == 0) begin
        fail($sformatf("bench: frame start %0d with no record", user[4:1]));
        in_frame = null;
        return;
      end
      in_frame = frames.pop_front();
      if (in_frame.number != user[4:1]) begin
        fail($sformatf("bench: frame start %0d, record holds %0d", user[4:1], in_frame.number));
      end
      in_frame.list = held[in_frame.number];
      in_frame.warp = pair_frame_start(pairing, in_frame.number);
      in_frame.gave_history = !in_frame.warp && pairing.history;
      release_freed();
      if (in_frame.expect_warp >= 0 && in_frame.warp != in_frame.expect_warp[0]) begin
        fail($sformatf("bench: frame %0d (%s) is %s by the pairing rules, the test expects %s",
                       in_frame.number, in_frame.name, in_frame.warp ? "warped" : "passed",
                       in_frame.expect_warp[0] ? "warped" : "passed"));
      end
      in_frame.started = 1'b1;
      in_frame.stall_cycles = first_beat_stalls;
      in_frame.first_in_ns = $realtime;
      first_beat_stalls = 0;
      in_beat = 0;
      started.push_back(in_frame);
    end
    if (in_frame == null) begin
      dropped_beats++;
      return;
    end
    if (in_beat >= in_frame.beats()) begin
      if (in_beat == in_frame.beats()) begin
        fail($sformatf("bench: frame %0d runs on past the %0d beats of its record", in_frame.number,
                       in_frame.beats()));
      end
      in_beat++;
      return;
    end
    if (data !== beat_data(in_frame.current, in_beat) || last !== in_frame.last(in_beat) ||
        user !== in_frame.user(in_beat)) begin
      fail($sformatf("bench: frame %0d beat %0d differs from its record", in_frame.number, in_beat));
    end
    in_frame.in_cycles.push_back(cycle);
    in_beat++;
    if (frame_end && in_beat < in_frame.beats()) begin
      fail($sformatf("bench: frame %0d ended after %0d of %0d beats", in_frame.number, in_beat,
                     in_frame.beats()));
    end
  endfunction

  function automatic void prepare_expected(frame_record frame);
    frame_t previous;
    frame_t current;
    frame_t expected;
    feature_list_t features;
    transform_t transforms;
    warp_stats_t stats;
    config_t copy;
    frame.received = new[frame.samples()];
    if (!frame.warp) begin
      frame.expected = frame.current;
      frame.stats = '0;
      return;
    end
    copy = frame.list.copy;
    if (copy.width != frame.geometry.width || copy.height != frame.geometry.height) begin
      fail($sformatf("bench: frame %0d is %0d x %0d, its copy %0d x %0d", frame.number,
                     frame.geometry.width, frame.geometry.height, copy.width, copy.height));
    end
    if (frame.own_previous) begin
      previous = frame.previous;
    end else if (last_frame == null || !last_frame.finished || !same_layout(last_frame.geometry, copy)) begin
      fail($sformatf("bench: warped frame %0d has no previous output at its copy's base",
                     frame.number));
      previous = frame.current;
    end else begin
      previous = last_frame.received;
    end
    corrupt_previous(copy, previous);
    features = frame.list.features;
    current = frame.current;
    build_transforms(copy, features, transforms);
    warp_frame(copy, transforms, lanes, previous, current, expected, stats);
    frame.expected = expected;
    frame.stats = stats;
    frame.transforms = transforms;
    frame.seen_previous = previous;
  endfunction

  function automatic void store_output(frame_record frame, int beat, bit [39:0] data);
    config_t c = frame.geometry;
    for (int k = 0; k < 4; k++) begin
      int index = 4 * beat + k;
      int plane = index >= plane_offset(c, 2) ? 2 : (index >= plane_offset(c, 1) ? 1 : 0);
      int wp = plane_width(c, plane);
      int offset = index - plane_offset(c, plane);
      int y = offset / wp;
      int x = offset % wp;
      frame.received[index] = data[10 * k +: 10];
      // a frame of another shape than its geometry has no place in the memory layout
      if (frame.row_beats.size() == 0) begin
        store_sample(word_address(plane_base(c, plane), plane_stride(c, plane), y, x / WORD_SAMPLES),
                     x % WORD_SAMPLES, data[10 * k +: 10]);
      end
    end
  endfunction

  function automatic int beat_plane(config_t c, int beat);
    return 4 * beat >= plane_offset(c, 2) ? 2 : (4 * beat >= plane_offset(c, 1) ? 1 : 0);
  endfunction

  // model terms of one sample
  function automatic string explain(frame_record frame, int index);
    config_t c = frame.geometry;
    int plane = index >= plane_offset(c, 2) ? 2 : (index >= plane_offset(c, 1) ? 1 : 0);
    int wp = plane_width(c, plane);
    int hp = plane_height(c, plane);
    int base = plane_offset(c, plane);
    int x = (index - base) % wp;
    int y = (index - base) / wp;
    position_t p;
    footprint_t f;
    if (!frame.warp) begin
      return "passed frame";
    end
    p = sample_position(frame.list.copy, frame.transforms, plane, x, y);
    f = footprint(p, wp, hp);
    return $sformatf("cell %0d at (%0d, %0d)/32, taps x %0d %0d y %0d %0d f %0d %0d, previous %0d %0d %0d %0d",
                     sample_cell(frame.list.copy, plane, x, y), p.x, p.y, f.xa, f.xb, f.ya, f.yb, f.fx, f.fy,
                     frame.seen_previous[base + f.ya * wp + f.xa], frame.seen_previous[base + f.ya * wp + f.xb],
                     frame.seen_previous[base + f.yb * wp + f.xa], frame.seen_previous[base + f.yb * wp + f.xb]);
  endfunction

  function automatic string locate(config_t c, int index);
    int plane = index >= plane_offset(c, 2) ? 2 : (index >= plane_offset(c, 1) ? 1 : 0);
    int wp = plane_width(c, plane);
    int offset = index - plane_offset(c, plane);
    string names [3] = '{"Y", "Cb", "Cr"};
    return $sformatf("%s (%0d, %0d)", names[plane], offset % wp, offset / wp);
  endfunction

  // output stream
  function automatic void take_output(bit [39:0] data, bit last, bit [4:0] user);
    bit [39:0] want;
    int latency;
    if (out_frame == null || out_beat >= out_frame.beats()) begin
      if (started.size() == 0) begin
        fail($sformatf("output: beat %h tuser %h at cycle %0d, no frame is in flight", data, user, cycle));
        out_frame = null;
        return;
      end
      out_frame = started.pop_front();
      if (user !== {out_frame.number, 1'b1}) begin
        fail($sformatf("output: frame %0d starts with tuser %h", out_frame.number, user));
      end
      prepare_expected(out_frame);
      out_frame.output_started = 1'b1;
      out_frame.first_out_cycle = cycle;
      out_beat = 0;
      output_frames++;
    end

    want = beat_data(out_frame.expected, out_beat);
    if (data !== want || last !== out_frame.last(out_beat) ||
        user !== out_frame.user(out_beat)) begin
      if (out_frame.mismatches == 0) begin
        for (int k = 0; k < 4; k++) begin
          if (data[10 * k +: 10] !== want[10 * k +: 10]) begin
            fail($sformatf("output: frame %0d (%s, %s) cycle %0d beat %0d: sample %s is %0d, expected %0d (current %0d; %s)",
                           out_frame.number, out_frame.name, out_frame.warp ? "warped" : "passed",
                           cycle, out_beat, locate(out_frame.geometry, 4 * out_beat + k),
                           data[10 * k +: 10], want[10 * k +: 10],
                           out_frame.current[4 * out_beat + k], explain(out_frame, 4 * out_beat + k)));
            break;
          end
        end
        if (data === want) begin
          fail($sformatf("output: frame %0d beat %0d has tlast %b tuser %h, expected %b %h",
                         out_frame.number, out_beat, last, user,
                         out_frame.last(out_beat), out_frame.user(out_beat)));
        end
      end
      out_frame.mismatches++;
    end

    if (out_beat < out_frame.in_cycles.size()) begin
      latency = int'(cycle - out_frame.in_cycles[out_beat]);

      // beats that entered before the first output waited for the frame decision
      if (out_frame.in_cycles[out_beat] <= out_frame.first_out_cycle) begin
        out_frame.start_latency = latency > out_frame.start_latency ? latency : out_frame.start_latency;
      end else if (latency > out_frame.max_latency) begin
        out_frame.max_latency = latency;
      end
      if (out_frame.in_cycles[out_beat] > out_frame.first_out_cycle && latency > LATENCY_BOUND) begin
        out_frame.late_beats++;
        out_frame.last_late_beat = out_beat;
        if (out_frame.check_latency && out_frame.late_beats == 1) begin
          fail($sformatf("latency: frame %0d beat %0d (%s) left %0d cycles after it entered at cycle %0d, the bound is %0d",
                         out_frame.number, out_beat, locate(out_frame.geometry, 4 * out_beat), latency,
                         out_frame.in_cycles[out_beat], LATENCY_BOUND));
        end
      end
    end else begin
      fail($sformatf("output: frame %0d beat %0d left before it entered", out_frame.number, out_beat));
    end

    store_output(out_frame, out_beat, data);
    out_beat++;
    if (out_beat == out_frame.beats()) begin
      out_frame.finished = 1'b1;
      out_frame.last_out_cycle = cycle;
      out_frame.last_out_ns = $realtime;
      out_frame.out_beats = out_beat;
      if (out_frame.gave_history) begin
        reads_from = cycle + HISTORY_READ_GAP;
        reads_from_frame = out_frame.number;
      end
      if (out_frame.mismatches > 0) begin
        fail($sformatf("output: frame %0d has %0d mismatching beats", out_frame.number,
                       out_frame.mismatches));
      end
      if (verbose) begin
        $display("frame %0d %-10s %-6s %0d x %0d: cycles %0d to %0d, latency %0d at the start and up to %0d after, %0d input stalls, %0d passed, %0d flagged, %0d outside",
                 out_frame.number, out_frame.name, out_frame.warp ? "warped" : "passed",
                 out_frame.geometry.width, out_frame.geometry.height, out_frame.in_cycles[0],
                 out_frame.last_out_cycle, out_frame.start_latency, out_frame.max_latency, out_frame.stall_cycles,
                 out_frame.stats.passed, out_frame.stats.flagged, out_frame.stats.outside);
      end
      last_frame = out_frame;
    end
  endfunction

  // nothing is judged before the first reset has acted
  always @(posedge clk) begin
    if (rst_n !== 1'b1 || !armed) begin
      core_reset();
    end else begin
      if (feat_tvalid === 1'b1 && feat_tready === 1'b1) begin
        take_word(feat_tdata, feat_tlast, feat_tuser);
      end
      if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
        take_beat(pix_tdata, pix_tlast, pix_tuser);
      end else if (pix_tvalid === 1'b1) begin
        if (starts_frame(track, pix_tuser)) begin
          first_beat_stalls++;
        end else if (in_frame != null && in_beat < in_frame.beats()) begin
          in_frame.stall_cycles++;
          in_frame.plane_stalls[beat_plane(in_frame.geometry, in_beat)]++;
        end
      end
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        take_output(out_tdata, out_tlast, out_tuser);
      end
    end
  end

endmodule
