module tnr_cfg_snap
  import tnr_pkg::*;
(
  input  logic    clk,
  input  logic    rst,
  input  logic    ring_clk,
  input  logic    ring_rst,

  input  cfg_t    ring_cfg,
  input  logic    ring_hold,
  output logic    ring_freeze,

  input  logic    snap_valid,
  input  logic    snap_slot,
  output logic    snap_done,
  output cfg_t    cfg_copy [2],

  input  status_t core_status,
  output status_t ring_status
);

  // synchronizers
  logic snap_req;
  logic snap_ack;
  logic snap_req_sync;
  logic snap_ack_sync;
  logic status_req;
  logic status_ack;
  logic status_req_sync;
  logic status_ack_sync;

  tnr_sync u_snap_req_sync (
    .clk (ring_clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  tnr_sync u_snap_ack_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  tnr_sync u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_sync)
  );

  tnr_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // requests in order, at most one outstanding per slot
  logic [1:0] pending;
  logic       pending_first;
  logic       start_slot;
  logic       snap_start;

  // a new request waits until the last acknowledge has fallen
  assign start_slot = pending == 2'b11 ? pending_first : pending[1];
  assign snap_start = !snap_req && pending != 2'b00 && !snap_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        pending[slot] <= (pending[slot] && !(snap_start && start_slot == 1'(slot)))
                         || (snap_valid && snap_slot == 1'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      pending_first <= pending[!snap_slot] && !(snap_start && start_slot == !snap_slot)
                       ? !snap_slot : snap_slot;
    end
  end

  // snapshot handshake, core side
  // the copy enables are registered because each drives about 500 flip-flops
  logic [1:0] copy_wait;
  logic [1:0] copy_strobe;
  logic       checking;
  logic       copy_slot;
  logic [2:0] check_count;
  logic       copy_take;
  logic       check_end;
  logic       copy_kept;

  assign copy_take = copy_wait != 2'b00 && snap_ack_sync;
  assign check_end = checking && check_count == 3'd4;
  assign copy_kept = check_end && snap_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_wait <= 2'b00;
      copy_strobe <= 2'b00;
      checking <= 1'b0;
      snap_req <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      copy_strobe <= copy_wait & {2{snap_ack_sync}};
      snap_done <= copy_kept;
      if (snap_start) begin
        snap_req <= 1'b1;
        copy_wait <= start_slot ? 2'b10 : 2'b01;
      end else if (copy_take) begin
        copy_wait <= 2'b00;
        checking <= 1'b1;
      end else if (check_end) begin
        // keep the request up and copy again when the acknowledge has
        // fallen, because a ring reset inside the window may tear the copy
        checking <= 1'b0;
        snap_req <= !copy_kept;
        copy_wait <= copy_kept ? 2'b00 : copy_slot ? 2'b10 : 2'b01;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snap_start) begin
      copy_slot <= start_slot;
    end
    if (copy_take) begin
      check_count <= 3'd0;
    end else if (checking) begin
      check_count <= check_count + 3'd1;
    end
  end

  // shadow copies, written while the registers are frozen
  for (genvar slot = 0; slot < 2; slot++) begin : g_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_copy[slot] <= '0;
      end else if (copy_strobe[slot]) begin
        cfg_copy[slot] <= ring_cfg;
      end
    end
  end

  // snapshot handshake, ring side
  // ring_hold is the node's state after this edge, and while frozen no write
  // is accepted, so the freeze holds until the request falls
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !snap_req_sync) begin
      ring_freeze <= 1'b0;
      snap_ack <= 1'b0;
    end else if (!ring_freeze) begin
      ring_freeze <= !ring_hold;
    end else begin
      snap_ack <= 1'b1;
    end
  end

  // status word, held while the ring side takes it
  status_t status_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req <= 1'b0;
    end else if (status_ack_sync == status_req) begin
      status_req <= !status_req;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && status_ack_sync == status_req) begin
      status_hold <= core_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
      ring_status <= '0;
    end else if (status_req_sync != status_ack) begin
      status_ack <= status_req_sync;
      ring_status <= status_hold;
    end
  end

endmodule
