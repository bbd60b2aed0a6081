module tnr_feat_in
  import tnr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  s_axis_feat_tdata,
  input  logic         s_axis_feat_tvalid,
  output logic         s_axis_feat_tready,
  input  logic         s_axis_feat_tlast,
  input  logic [4:0]   s_axis_feat_tuser,

  input  cfg_t         cfg_copy [2],
  output logic         snap_valid,
  output logic         snap_slot,
  input  logic         snap_done,

  output logic         list_valid,
  output logic         list_slot,
  output logic [9:0]   list_count,
  input  logic         list_ready,
  input  logic         flist_rd_valid,
  input  logic         flist_rd_slot,
  input  logic [8:0]   flist_rd_index,
  output logic [63:0]  flist_rd_data,
  input  logic         xform_done_valid,
  input  logic         xform_done_slot,

  input  logic         frame_start_valid,
  input  logic [3:0]   frame_start_num,
  output logic         frame_resp_valid,
  output logic         frame_resp_warp,
  output logic         frame_resp_slot,
  input  logic         frame_done_valid,
  input  logic         frame_done_slot,
  input  logic         output_beat,
  input  logic         output_first,
  input  logic         output_last,

  output logic         walk_offer_valid,
  output logic         walk_offer_slot,
  input  logic         walk_offer_take,
  output logic         walk_abort,

  output logic [7:0]   dropped,
  output logic         feature_overflow,
  output logic         active
);

  localparam int MAX_FEATURES = 512;

  typedef enum logic [2:0] {
    FREE,
    RECEIVE,
    COMPLETE,
    MESH,
    READY
  } slot_state_t;

  typedef enum logic [1:0] {
    M_IDLE,
    M_RECEIVE,
    M_DISCARD
  } mode_t;

  slot_state_t state [2];
  logic [3:0]  number [2];
  logic [9:0]  count [2];
  logic        snap_ok [2];
  logic        killed [2];
  logic        in_use [2];
  logic        older;

  mode_t       mode;
  logic        rx_slot;
  logic        snap_pending;
  logic        snap_target;
  logic        mesh_busy;
  logic [3:0]  last_frame;
  logic        last_valid;
  logic        history;
  logic        decision_pending;
  logic        decision_slot;
  logic        walk_busy;
  logic        walk_slot;
  logic        offer_prev;
  logic        offer_prev_slot;
  logic        resp_held;

  // input register
  // tready is a register set one cycle ahead, and a word is decoded a cycle
  // after it is taken. a start word is therefore taken only while a slot is
  // free and no snapshot is pending, and a start word taken in the same
  // cycle counts as one that will hold a slot.
  logic        tready_q;
  logic        tready_next;
  logic        in_list;
  logic        in_list_next;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic [4:0]  word_user;
  logic        accept;

  assign s_axis_feat_tready = tready_q;
  assign accept = s_axis_feat_tvalid && tready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      in_list <= 1'b0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        in_list <= s_axis_feat_tlast ? 1'b0 : (s_axis_feat_tuser[0] ? 1'b1 : in_list);
      end
    end
    if (accept) begin
      word_data <= s_axis_feat_tdata;
      word_last <= s_axis_feat_tlast;
      word_user <= s_axis_feat_tuser;
    end
  end

  // events from the other units
  logic       start_seen;
  logic       done_seen;
  logic       start_event;
  logic       done_event;
  logic       start_held;
  logic [3:0] start_num;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      done_seen <= 1'b0;
    end else begin
      start_seen <= frame_start_valid;
      done_seen <= frame_done_valid;
    end
  end

  // frame events count on their rising edge, so a pulse that stays high
  // while the sender's clock is gated counts once
  assign start_event = frame_start_valid && !start_seen;
  assign done_event = frame_done_valid && !done_seen;

  // slot of a new list
  logic       is_start;
  logic [3:0] start_list;
  logic       behind;
  logic       duplicate;
  logic       any_free;
  logic       free_pick;
  logic       allocate;
  logic       store;
  logic       store_slot;
  logic [9:0] store_index;
  logic       close_rx;
  logic       drop_feature;

  function automatic logic alive(slot_state_t st, logic kill);
    return st != FREE && !(st == MESH && kill);
  endfunction

  always_comb begin
    is_start = word_valid && word_user[0];
    start_list = word_user[4:1];
    behind = last_valid && (4'(last_frame - start_list) < 4'd8);
    duplicate = (alive(state[0], killed[0]) && number[0] == start_list)
             || (alive(state[1], killed[1]) && number[1] == start_list);
    any_free = (state[0] == FREE) || (state[1] == FREE);
    free_pick = (state[0] == FREE) ? 1'b0 : 1'b1;
    allocate = is_start && !behind && !duplicate && any_free && !snap_pending;
    close_rx = word_valid && mode == M_RECEIVE && (word_user[0] || word_last);

    store = 1'b0;
    store_slot = rx_slot;
    store_index = count[rx_slot];
    drop_feature = 1'b0;
    if (allocate) begin
      store = 1'b1;
      store_slot = free_pick;
      store_index = '0;
    end else if (word_valid && !word_user[0] && mode == M_RECEIVE) begin
      if (count[rx_slot] == 10'(MAX_FEATURES)) begin
        drop_feature = 1'b1;
      end else begin
        store = 1'b1;
      end
    end
  end

  // frame decisions
  logic       start_now;
  logic       match_any;
  logic       match_slot;
  logic       kill_behind [2];
  logic       respond;
  logic       respond_slot;
  logic       respond_paired;
  logic       respond_warp;
  logic       pass_free [2];

  // frame number comparisons, registered; a decision waits one cycle after
  // the frame number or a slot's list number changes
  logic       number_equal [2];
  logic       number_behind [2];
  logic       numbers_settled;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      number_equal[s] <= number[s] == start_num;
      number_behind[s] <= 4'(start_num - number[s]) < 4'd8;
    end
    numbers_settled <= !start_event && !allocate;
  end

  always_comb begin
    start_now = start_held && numbers_settled && !is_start && !decision_pending && !resp_held;
    match_any = 1'b0;
    match_slot = 1'b0;
    for (int s = 0; s < 2; s++) begin
      kill_behind[s] = 1'b0;
      if (start_now && alive(state[s], killed[s])) begin
        if (number_equal[s]) begin
          match_any = 1'b1;
          match_slot = 1'(s);
        end else if (!in_use[s] && number_behind[s]) begin
          kill_behind[s] = 1'b1;
        end
      end
    end

    respond = 1'b0;
    respond_slot = 1'b0;
    respond_paired = 1'b0;
    if (start_now) begin
      if (!match_any) begin
        respond = 1'b1;
      end else if (state[match_slot] == READY) begin
        respond = 1'b1;
        respond_slot = match_slot;
        respond_paired = 1'b1;
      end
    end else if (decision_pending && state[decision_slot] == READY) begin
      respond = 1'b1;
      respond_slot = decision_slot;
      respond_paired = 1'b1;
    end
    respond_warp = respond_paired && cfg_copy[respond_slot].enable && history;
    for (int s = 0; s < 2; s++) begin
      pass_free[s] = respond && respond_paired && !respond_warp && respond_slot == 1'(s);
    end
  end

  // list handoff
  logic handoff;
  logic oldest;
  logic next_list;

  always_comb begin
    if (state[0] != FREE && state[1] != FREE) begin
      oldest = older;
    end else begin
      oldest = (state[0] != FREE) ? 1'b0 : 1'b1;
    end
    handoff = list_valid && list_ready;
    next_list = (state[oldest] == COMPLETE && snap_ok[oldest]) ? oldest : !oldest;
  end

  // the next walk reads a frame passed with history back from memory, so the
  // offer waits until its last row has left the output port
  logic        history_pass;
  logic        output_start;
  logic        counted;
  logic [4:0]  starts_due;
  logic        leaving;
  logic        leaving_open;
  logic [4:0]  leaving_skip;
  logic [13:0] leaving_rows;

  assign history_pass = respond && respond_paired && !respond_warp && cfg_copy[respond_slot].enable;
  assign output_start = output_beat && output_first;
  assign counted = leaving_open || (output_start && leaving_skip == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      starts_due <= '0;
      leaving <= 1'b0;
      leaving_open <= 1'b0;
    end else begin
      starts_due <= starts_due + 5'(respond) - 5'(output_start);
      if (history_pass) begin
        leaving <= 1'b1;
        leaving_open <= 1'b0;
        leaving_skip <= starts_due - 5'(output_start);
        leaving_rows <= {1'b0, cfg_copy[respond_slot].height}
                      + {1'b0, cfg_copy[respond_slot].height[12:1], 1'b0};
      end else if (leaving && output_beat) begin
        if (leaving_open && output_first) begin
          leaving <= 1'b0;
        end else if (counted && output_last) begin
          if (leaving_rows <= 14'd1) leaving <= 1'b0;
          leaving_rows <= leaving_rows - 14'd1;
        end
        if (output_start && !leaving_open) begin
          if (leaving_skip == 5'd0) leaving_open <= 1'b1;
          else leaving_skip <= leaving_skip - 5'd1;
        end
      end
    end
  end

  // walker offer
  logic take_now;
  logic take_slot;

  // the walker takes in the cycle after it saw the offer, so the take is of that
  // cycle's slot, even where the offer has moved to the other slot since
  always_comb begin
    take_now = walk_offer_take && (walk_offer_valid || offer_prev) && !walk_busy;
    take_slot = offer_prev ? offer_prev_slot : walk_offer_slot;
  end

  // a frame warps with the slot it pairs with, which need not be the oldest ready
  // one, so a walk or offer of the other slot is withdrawn at that decision
  logic claimed [2];
  logic unwanted [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      claimed[s] = in_use[s] || (respond_warp && respond_slot == 1'(s));
    end
    for (int s = 0; s < 2; s++) begin
      unwanted[s] = claimed[1 - s] && !claimed[s];
    end
  end

  logic offer_slot;

  assign offer_slot = claimed[0] ? 1'b0 : (claimed[1] ? 1'b1 : oldest);

  // slot states
  logic freed [2];
  logic abort_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      freed[s] = pass_free[s]
              || (kill_behind[s] && (state[s] == RECEIVE || state[s] == READY
                                     || (state[s] == COMPLETE
                                         && !(handoff && list_slot == 1'(s)))));
    end
    abort_now = 1'b0;
    if (walk_busy && (freed[walk_slot] || unwanted[walk_slot])) begin
      abort_now = 1'b1;
    end
    if (take_now && (freed[take_slot] || unwanted[take_slot] || state[take_slot] != READY)) begin
      abort_now = 1'b1;
    end
  end

  // hold a frame answer while the walker can still take or walk a freed slot,
  // so that no lane starts on the walk of a dead slot
  logic walk_unsettled;

  assign walk_unsettled = abort_now ||
                          (walk_offer_valid && (freed[walk_offer_slot] || unwanted[walk_offer_slot]));

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        state[s] <= FREE;
        killed[s] <= 1'b0;
        in_use[s] <= 1'b0;
        snap_ok[s] <= 1'b0;
      end
      older <= 1'b0;
      mode <= M_IDLE;
      snap_pending <= 1'b0;
      snap_valid <= 1'b0;
      mesh_busy <= 1'b0;
      list_valid <= 1'b0;
      last_valid <= 1'b0;
      history <= 1'b0;
      decision_pending <= 1'b0;
      start_held <= 1'b0;
      frame_resp_valid <= 1'b0;
      resp_held <= 1'b0;
      walk_busy <= 1'b0;
      walk_offer_valid <= 1'b0;
      offer_prev <= 1'b0;
      walk_abort <= 1'b0;
      dropped <= '0;
      feature_overflow <= 1'b0;
      tready_q <= 1'b0;
      rx_slot <= 1'b0;
      snap_slot <= 1'b0;
      snap_target <= 1'b0;
      list_slot <= 1'b0;
      list_count <= '0;
      start_num <= '0;
      last_frame <= '0;
      decision_slot <= 1'b0;
      frame_resp_warp <= 1'b0;
      frame_resp_slot <= 1'b0;
      walk_slot <= 1'b0;
      walk_offer_slot <= 1'b0;
      offer_prev_slot <= 1'b0;
    end else begin
      snap_valid <= 1'b0;
      frame_resp_valid <= 1'b0;
      walk_abort <= 1'b0;

      // feature words
      if (word_valid) begin
        if (close_rx) begin
          state[rx_slot] <= COMPLETE;
        end
        if (word_user[0]) begin
          mode <= word_last ? M_IDLE : (allocate ? M_RECEIVE : M_DISCARD);
        end else if (word_last) begin
          mode <= M_IDLE;
        end
      end
      if (allocate) begin
        state[free_pick] <= word_last ? COMPLETE : RECEIVE;
        number[free_pick] <= start_list;
        snap_ok[free_pick] <= 1'b0;
        killed[free_pick] <= 1'b0;
        in_use[free_pick] <= 1'b0;
        rx_slot <= free_pick;
        older <= (state[!free_pick] != FREE) ? !free_pick : free_pick;
        snap_valid <= 1'b1;
        snap_slot <= free_pick;
        snap_pending <= 1'b1;
        snap_target <= free_pick;
        dropped <= '0;
      end
      if (store) begin
        count[store_slot] <= store_index + 10'd1;
      end
      if (drop_feature) begin
        feature_overflow <= 1'b1;
        if (dropped != 8'hff) begin
          dropped <= dropped + 8'd1;
        end
      end

      // snapshot
      if (snap_done && snap_pending) begin
        snap_pending <= 1'b0;
        snap_ok[snap_target] <= 1'b1;
      end

      // mesh pipeline
      if (handoff) begin
        list_valid <= 1'b0;
        state[list_slot] <= MESH;
        mesh_busy <= 1'b1;
      end else if (!list_valid && !mesh_busy && state[next_list] == COMPLETE
                   && snap_ok[next_list] && !kill_behind[next_list]) begin
        list_valid <= 1'b1;
        list_slot <= next_list;
        list_count <= count[next_list];
      end
      if (xform_done_valid && mesh_busy) begin
        mesh_busy <= 1'b0;
        if (killed[xform_done_slot] || kill_behind[xform_done_slot]) begin
          state[xform_done_slot] <= FREE;
        end else begin
          state[xform_done_slot] <= READY;
        end
      end

      // frames
      if (start_event) begin
        start_num <= frame_start_num;
      end
      start_held <= (start_held && !start_now) || start_event;
      if (start_now) begin
        last_frame <= start_num;
        last_valid <= 1'b1;
        if (match_any && state[match_slot] != READY) begin
          decision_pending <= 1'b1;
          decision_slot <= match_slot;
        end
      end
      if (resp_held && !walk_unsettled) begin
        resp_held <= 1'b0;
        frame_resp_valid <= 1'b1;
      end
      if (respond) begin
        decision_pending <= 1'b0;
        resp_held <= walk_unsettled;
        frame_resp_valid <= !walk_unsettled;
        frame_resp_warp <= respond_warp;
        frame_resp_slot <= respond_slot;
        history <= respond_paired && cfg_copy[respond_slot].enable;
        if (respond_warp) begin
          in_use[respond_slot] <= 1'b1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (kill_behind[s]) begin
          if ((state[s] == MESH && !(xform_done_valid && mesh_busy && xform_done_slot == 1'(s)))
              || (state[s] == COMPLETE && handoff && list_slot == 1'(s))) begin
            killed[s] <= 1'b1;
          end
          if (state[s] == RECEIVE) begin
            mode <= (word_valid && word_last) ? M_IDLE : M_DISCARD;
          end
          if (state[s] == COMPLETE && list_valid && list_slot == 1'(s) && !handoff) begin
            list_valid <= 1'b0;
          end
        end
        if (freed[s]) begin
          state[s] <= FREE;
          in_use[s] <= 1'b0;
        end
      end
      if (done_event && state[frame_done_slot] == READY && in_use[frame_done_slot]) begin
        state[frame_done_slot] <= FREE;
        in_use[frame_done_slot] <= 1'b0;
      end

      // walker
      offer_prev <= walk_offer_valid;
      offer_prev_slot <= walk_offer_slot;
      if (take_now) begin
        walk_busy <= 1'b1;
        walk_slot <= take_slot;
      end
      if (done_event && walk_busy && walk_slot == frame_done_slot) begin
        walk_busy <= 1'b0;
      end
      if (abort_now) begin
        walk_abort <= 1'b1;
        walk_busy <= 1'b0;
      end
      walk_offer_valid <= !walk_busy && !take_now && !walk_offer_take && !leaving
                        && state[offer_slot] == READY && !freed[offer_slot] && !unwanted[offer_slot]
                        && cfg_copy[offer_slot].enable && history;
      walk_offer_slot <= offer_slot;

      tready_q <= tready_next;
    end
  end

  // tready one cycle ahead
  always_comb begin
    logic free_after;
    logic pending_after;
    in_list_next = in_list;
    if (accept) begin
      in_list_next = s_axis_feat_tlast ? 1'b0 : (s_axis_feat_tuser[0] ? 1'b1 : in_list);
    end
    free_after = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if ((state[s] == FREE && !(allocate && free_pick == 1'(s))) || freed[s]) begin
        free_after = 1'b1;
      end
    end
    pending_after = (snap_pending && !snap_done) || allocate;
    tready_next = in_list_next
               || (free_after && !pending_after && !(accept && s_axis_feat_tuser[0]));
  end

  // feature list macros
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_addr [4];
  logic [63:0] ram_rdata [4];
  logic [1:0]  read_macro;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic write_here;
      logic read_here;
      write_here = store && {store_slot, store_index[8]} == 2'(m);
      read_here = flist_rd_valid && {flist_rd_slot, flist_rd_index[8]} == 2'(m);
      ram_ce[m] = write_here || read_here;
      ram_we[m] = write_here;
      ram_addr[m] = write_here ? store_index[7:0] : flist_rd_index[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (flist_rd_valid) begin
      read_macro <= {flist_rd_slot, flist_rd_index[8]};
    end
  end

  assign flist_rd_data = ram_rdata[read_macro];

  tnr_sram_256x64 u_flist_0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (word_data),
    .rdata (ram_rdata[0])
  );

  tnr_sram_256x64 u_flist_1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (word_data),
    .rdata (ram_rdata[1])
  );

  tnr_sram_256x64 u_flist_2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (word_data),
    .rdata (ram_rdata[2])
  );

  tnr_sram_256x64 u_flist_3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (word_data),
    .rdata (ram_rdata[3])
  );

  // the mesh clock runs while a list waits for it or is in it
  assign active = list_valid || mesh_busy
               || state[0] == COMPLETE || state[1] == COMPLETE
               || state[0] == MESH || state[1] == MESH;

endmodule
