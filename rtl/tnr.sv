module tnr
  import tnr_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [39:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  output logic         s_axis_pix_tready,
  input  logic         s_axis_pix_tlast,
  input  logic [4:0]   s_axis_pix_tuser,

  input  logic [63:0]  s_axis_feat_tdata,
  input  logic         s_axis_feat_tvalid,
  output logic         s_axis_feat_tready,
  input  logic         s_axis_feat_tlast,
  input  logic [4:0]   s_axis_feat_tuser,

  output logic [39:0]  m_axis_pix_tdata,
  output logic         m_axis_pix_tvalid,
  input  logic         m_axis_pix_tready,
  output logic         m_axis_pix_tlast,
  output logic [4:0]   m_axis_pix_tuser,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset synchronizers
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  tnr_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  tnr_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // root clock gates
  logic gclk_pix;
  logic gclk_cache;
  logic gclk_mesh;
  logic pix_active;
  logic cache_active;
  logic mesh_active;

  tnr_clock_ctrl u_clock_ctrl (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pix_active   (pix_active),
    .cache_active (cache_active),
    .mesh_active  (mesh_active),
    .gclk_pix     (gclk_pix),
    .gclk_cache   (gclk_cache),
    .gclk_mesh    (gclk_mesh)
  );

  // configuration ring and snapshot
  cfg_t    ring_cfg;
  logic    ring_hold;
  logic    ring_freeze;
  status_t core_status;
  status_t ring_status;
  cfg_t    cfg_copy [2];
  logic    snap_valid;
  logic    snap_slot;
  logic    snap_done;

  tnr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .cfg            (ring_cfg),
    .hold           (ring_hold),
    .freeze         (ring_freeze),
    .status         (ring_status)
  );

  tnr_cfg_snap u_cfg_snap (
    .clk         (clk),
    .rst         (rst),
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_cfg    (ring_cfg),
    .ring_hold   (ring_hold),
    .ring_freeze (ring_freeze),
    .snap_valid  (snap_valid),
    .snap_slot   (snap_slot),
    .snap_done   (snap_done),
    .cfg_copy    (cfg_copy),
    .core_status (core_status),
    .ring_status (ring_status)
  );

  // list slots, frame pairing and the mesh pipeline
  logic        frame_start_valid;
  logic [3:0]  frame_start_num;
  logic        frame_resp_valid;
  logic        frame_resp_warp;
  logic        frame_resp_slot;
  logic        frame_done_valid;
  logic        frame_done_slot;
  logic        out_first;
  logic        walk_offer_valid;
  logic        walk_offer_slot;
  logic        walk_offer_take;
  logic        walk_abort;
  logic        list_valid;
  logic        list_slot;
  logic [9:0]  list_count;
  logic        list_ready;
  logic        flist_rd_valid;
  logic        flist_rd_slot;
  logic [8:0]  flist_rd_index;
  logic [63:0] flist_rd_data;
  logic        xform_done_valid;
  logic        xform_done_slot;
  logic [7:0]  dropped;
  logic        feature_overflow;
  logic        feat_active;

  tnr_feat_in u_feat_in (
    .clk                (clk),
    .rst                (rst),
    .s_axis_feat_tdata  (s_axis_feat_tdata),
    .s_axis_feat_tvalid (s_axis_feat_tvalid),
    .s_axis_feat_tready (s_axis_feat_tready),
    .s_axis_feat_tlast  (s_axis_feat_tlast),
    .s_axis_feat_tuser  (s_axis_feat_tuser),
    .cfg_copy           (cfg_copy),
    .snap_valid         (snap_valid),
    .snap_slot          (snap_slot),
    .snap_done          (snap_done),
    .list_valid         (list_valid),
    .list_slot          (list_slot),
    .list_count         (list_count),
    .list_ready         (list_ready),
    .flist_rd_valid     (flist_rd_valid),
    .flist_rd_slot      (flist_rd_slot),
    .flist_rd_index     (flist_rd_index),
    .flist_rd_data      (flist_rd_data),
    .xform_done_valid   (xform_done_valid),
    .xform_done_slot    (xform_done_slot),
    .frame_start_valid  (frame_start_valid),
    .frame_start_num    (frame_start_num),
    .frame_resp_valid   (frame_resp_valid),
    .frame_resp_warp    (frame_resp_warp),
    .frame_resp_slot    (frame_resp_slot),
    .frame_done_valid   (frame_done_valid),
    .frame_done_slot    (frame_done_slot),
    .output_beat        (m_axis_pix_tvalid && m_axis_pix_tready),
    .output_first       (out_first),
    .output_last        (m_axis_pix_tlast),
    .walk_offer_valid   (walk_offer_valid),
    .walk_offer_slot    (walk_offer_slot),
    .walk_offer_take    (walk_offer_take),
    .walk_abort         (walk_abort),
    .dropped            (dropped),
    .feature_overflow   (feature_overflow),
    .active             (feat_active)
  );

  // mesh units: accumulator, solver with the vertex store, homography
  logic         accum_done_valid;
  logic         accum_done_slot;
  logic         solve_done_valid;
  logic         solve_done_slot;
  logic         accum_vs_req_valid [2];
  logic         accum_vs_req_we [2];
  logic [7:0]   accum_vs_req_addr [2];
  logic [127:0] accum_vs_req_wdata [2];
  logic [127:0] vs_rdata [2];
  logic         vx_rd_valid;
  logic [8:0]   vx_rd_index;
  logic [31:0]  vx_rd_data;
  logic         vx_rd_data_valid;
  logic         xf_wr_valid;
  logic         xf_wr_slot;
  logic [6:0]   xf_wr_row;
  logic [1:0]   xf_wr_bank;
  logic [255:0] xf_wr_data;
  logic         accum_active;
  logic         solver_active;
  logic         homog_active;

  tnr_feat_accum u_feat_accum (
    .clk            (gclk_mesh),
    .rst            (rst),
    .cfg_copy       (cfg_copy),
    .list_valid     (list_valid),
    .list_slot      (list_slot),
    .list_count     (list_count),
    .list_ready     (list_ready),
    .flist_rd_valid (flist_rd_valid),
    .flist_rd_slot  (flist_rd_slot),
    .flist_rd_index (flist_rd_index),
    .flist_rd_data  (flist_rd_data),
    .vs_req_valid   (accum_vs_req_valid),
    .vs_req_we      (accum_vs_req_we),
    .vs_req_addr    (accum_vs_req_addr),
    .vs_req_wdata   (accum_vs_req_wdata),
    .vs_rdata       (vs_rdata),
    .done_valid     (accum_done_valid),
    .done_slot      (accum_done_slot),
    .active         (accum_active)
  );

  tnr_mesh_solver u_mesh_solver (
    .clk              (gclk_mesh),
    .rst              (rst),
    .cfg_copy         (cfg_copy),
    .accum_done_valid (accum_done_valid),
    .accum_done_slot  (accum_done_slot),
    .accum_req_valid  (accum_vs_req_valid),
    .accum_req_we     (accum_vs_req_we),
    .accum_req_addr   (accum_vs_req_addr),
    .accum_req_wdata  (accum_vs_req_wdata),
    .vs_rdata         (vs_rdata),
    .done_valid       (solve_done_valid),
    .done_slot        (solve_done_slot),
    .vx_rd_valid      (vx_rd_valid),
    .vx_rd_index      (vx_rd_index),
    .vx_rd_data       (vx_rd_data),
    .vx_rd_data_valid (vx_rd_data_valid),
    .active           (solver_active)
  );

  tnr_homography #(.LANES(LANES)) u_homography (
    .clk              (gclk_mesh),
    .rst              (rst),
    .cfg_copy         (cfg_copy),
    .solve_done_valid (solve_done_valid),
    .solve_done_slot  (solve_done_slot),
    .vx_rd_valid      (vx_rd_valid),
    .vx_rd_index      (vx_rd_index),
    .vx_rd_data       (vx_rd_data),
    .vx_rd_data_valid (vx_rd_data_valid),
    .xf_wr_valid      (xf_wr_valid),
    .xf_wr_slot       (xf_wr_slot),
    .xf_wr_row        (xf_wr_row),
    .xf_wr_bank       (xf_wr_bank),
    .xf_wr_data       (xf_wr_data),
    .done_valid       (xform_done_valid),
    .done_slot        (xform_done_slot),
    .active           (homog_active)
  );

  // transform buffer, read by every lane front and the walker
  localparam int XF_CLIENTS = LANES + 1;

  logic         xf_req_valid [XF_CLIENTS];
  logic         xf_req_ready [XF_CLIENTS];
  logic         xf_req_slot [XF_CLIENTS];
  logic [8:0]   xf_req_cell [XF_CLIENTS];
  logic         xf_rsp_valid [XF_CLIENTS];
  logic [255:0] xf_rsp_data [XF_CLIENTS];

  tnr_xform_buf #(.CLIENTS(XF_CLIENTS)) u_xform_buf (
    .clk          (clk),
    .rst          (rst),
    .wr_valid     (xf_wr_valid),
    .wr_slot      (xf_wr_slot),
    .wr_row       (xf_wr_row),
    .wr_bank      (xf_wr_bank),
    .wr_data      (xf_wr_data),
    .req_valid    (xf_req_valid),
    .req_ready    (xf_req_ready),
    .req_slot     (xf_req_slot),
    .req_cell     (xf_req_cell),
    .rsp_valid    (xf_rsp_valid),
    .rsp_data     (xf_rsp_data)
  );

  // sample path
  logic        frm_valid;
  logic        frm_warp;
  logic        frm_slot;
  cfg_t        frm_cfg;
  logic        smp_valid [LANES];
  logic        smp_ready [LANES];
  logic [9:0]  smp_data [LANES];
  logic        meta_valid;
  logic        meta_ready;
  logic        meta_last;
  logic [4:0]  meta_user;
  logic        meta_frame_end;
  logic        meta_first;
  logic        out_valid [LANES];
  logic        out_ready [LANES];
  logic [9:0]  out_data [LANES];
  logic        pix_in_active;
  logic        pix_out_active;
  logic [11:0] frame_count;

  tnr_pix_in #(.LANES(LANES)) u_pix_in (
    .clk               (clk),
    .gclk              (gclk_pix),
    .rst               (rst),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .cfg_copy          (cfg_copy),
    .frame_start_valid (frame_start_valid),
    .frame_start_num   (frame_start_num),
    .frame_resp_valid  (frame_resp_valid),
    .frame_resp_warp   (frame_resp_warp),
    .frame_resp_slot   (frame_resp_slot),
    .frm_valid         (frm_valid),
    .frm_warp          (frm_warp),
    .frm_slot          (frm_slot),
    .frm_cfg           (frm_cfg),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_data          (smp_data),
    .meta_valid        (meta_valid),
    .meta_ready        (meta_ready),
    .meta_last         (meta_last),
    .meta_user         (meta_user),
    .meta_frame_end    (meta_frame_end),
    .meta_first        (meta_first),
    .active            (pix_in_active)
  );

  // taps and walker handshakes
  logic             tap_valid [LANES][4];
  logic             tap_ready [LANES][4];
  logic [3:0]       tap_bank [LANES][4];
  logic [7:0]       tap_addr [LANES][4];
  logic             tap_rvalid [LANES][4];
  logic [59:0]      tap_rdata [LANES][4];
  logic [PART_W-1:0] lane_progress [LANES];
  logic             lane_frame_toggle [LANES];
  logic [PART_W-1:0] part_ready;
  logic             part_ready_any;
  logic [PASS_DEPTH-1:0] walk_pass;
  logic             walk_frame;
  logic             lane_active [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tnr_warp_lane #(.LANES(LANES), .LANE(lane)) u_warp_lane (
      .clk            (gclk_pix),
      .rst            (rst),
      .frm_valid      (frm_valid),
      .frm_warp       (frm_warp),
      .frm_slot       (frm_slot),
      .frm_cfg        (frm_cfg),
      .smp_valid      (smp_valid[lane]),
      .smp_ready      (smp_ready[lane]),
      .smp_data       (smp_data[lane]),
      .xf_req_valid   (xf_req_valid[lane]),
      .xf_req_ready   (xf_req_ready[lane]),
      .xf_req_slot    (xf_req_slot[lane]),
      .xf_req_cell    (xf_req_cell[lane]),
      .xf_rsp_valid   (xf_rsp_valid[lane]),
      .xf_rsp_data    (xf_rsp_data[lane]),
      .tap_valid      (tap_valid[lane]),
      .tap_ready      (tap_ready[lane]),
      .tap_bank       (tap_bank[lane]),
      .tap_addr       (tap_addr[lane]),
      .tap_rvalid     (tap_rvalid[lane]),
      .tap_rdata      (tap_rdata[lane]),
      .part_ready     (part_ready),
      .part_ready_any (part_ready_any),
      .walk_pass      (walk_pass),
      .walk_frame     (walk_frame),
      .progress       (lane_progress[lane]),
      .frame_toggle   (lane_frame_toggle[lane]),
      .out_valid      (out_valid[lane]),
      .out_ready      (out_ready[lane]),
      .out_data       (out_data[lane]),
      .active         (lane_active[lane])
    );
  end

  tnr_pix_out #(.LANES(LANES)) u_pix_out (
    .clk               (gclk_pix),
    .rst               (rst),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .meta_valid        (meta_valid),
    .meta_ready        (meta_ready),
    .meta_last         (meta_last),
    .meta_user         (meta_user),
    .meta_frame_end    (meta_frame_end),
    .meta_first        (meta_first),
    .frm_slot          (frm_slot),
    .m_axis_pix_tdata  (m_axis_pix_tdata),
    .m_axis_pix_tvalid (m_axis_pix_tvalid),
    .m_axis_pix_tready (m_axis_pix_tready),
    .m_axis_pix_tlast  (m_axis_pix_tlast),
    .m_axis_pix_tuser  (m_axis_pix_tuser),
    .out_first         (out_first),
    .frame_done_valid  (frame_done_valid),
    .frame_done_slot   (frame_done_slot),
    .frame_count       (frame_count),
    .active            (pix_out_active)
  );

  // tile cache: crossbar with the sixteen banks, and the controller
  logic              fill_valid;
  logic [1:0][3:0]   fill_bank;
  logic [7:0]        fill_addr;
  logic [1:0][63:0]  fill_data;
  logic              fill_written;
  logic              xbar_active;
  logic              axi_error;

  tnr_tap_xbar #(.LANES(LANES)) u_tap_xbar (
    .clk          (gclk_pix),
    .rst          (rst),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_bank     (tap_bank),
    .tap_addr     (tap_addr),
    .tap_rvalid   (tap_rvalid),
    .tap_rdata    (tap_rdata),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .fill_written (fill_written),
    .active       (xbar_active)
  );

  tnr_cache_ctrl #(.LANES(LANES)) u_cache_ctrl (
    .clk              (gclk_cache),
    .rst              (rst),
    .cfg_copy         (cfg_copy),
    .walk_offer_valid (walk_offer_valid),
    .walk_offer_slot  (walk_offer_slot),
    .walk_offer_take  (walk_offer_take),
    .walk_abort       (walk_abort),
    .walk_frame       (walk_frame),
    .xf_req_valid     (xf_req_valid[LANES]),
    .xf_req_ready     (xf_req_ready[LANES]),
    .xf_req_slot      (xf_req_slot[LANES]),
    .xf_req_cell      (xf_req_cell[LANES]),
    .xf_rsp_valid     (xf_rsp_valid[LANES]),
    .xf_rsp_data      (xf_rsp_data[LANES]),
    .lane_progress    (lane_progress),
    .lane_frame_toggle        (lane_frame_toggle),
    .part_ready       (part_ready),
    .part_ready_any   (part_ready_any),
    .walk_pass        (walk_pass),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .fill_written     (fill_written),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .axi_error        (axi_error),
    .active           (cache_active)
  );

  // activity for the root gates
  logic any_lane_active;

  always_comb begin
    any_lane_active = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_lane_active = any_lane_active | lane_active[lane];
    end
  end

  // fill beats reach the crossbar while the walker prefetches ahead of a frame
  assign pix_active = pix_in_active | pix_out_active | xbar_active | any_lane_active | cache_active;
  assign mesh_active = feat_active | accum_active | solver_active | homog_active;

  // status to the ring
  assign core_status.busy = pix_active | mesh_active | cache_active;
  assign core_status.axi_error = axi_error;
  assign core_status.feature_overflow = feature_overflow;
  assign core_status.dropped = dropped;
  assign core_status.frame_count = frame_count;

endmodule
