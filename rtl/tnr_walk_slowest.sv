module tnr_walk_slowest #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic [11:0] lane_progress [LANES],
  input  logic        lane_frame_toggle [LANES],
  input  logic        walked,
  input  logic [11:0] anchor,

  output logic [11:0] min_part,
  output logic        lanes_done,
  output logic        lanes_idle,
  output logic        kill,
  output logic [1:0]  kill_epoch
);

  localparam int PAIRS = (LANES + 1) / 2;

  // lane inputs
  logic [11:0] progress [LANES];
  logic        toggle [LANES];
  logic [11:0] anchor_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        progress[l] <= '0;
        toggle[l] <= 1'b0;
      end
    end else begin
      progress <= lane_progress;
      toggle <= lane_frame_toggle;
    end
    anchor_s1 <= anchor;
  end

  always_comb begin
    lanes_idle = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      lanes_idle = lanes_idle && toggle[l] == walked;
    end
  end

  // lanes behind the anchor
  logic [11:0] behind [LANES];
  logic        done_s2;
  logic [11:0] anchor_s2;
  logic [11:0] pair_max [PAIRS];
  logic        done_s3;
  logic [11:0] anchor_s3;
  logic [11:0] overall;
  logic        done_s4;
  logic [11:0] anchor_s4;

  always_ff @(posedge clk) begin
    logic all_done;
    all_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      behind[l] <= toggle[l] != walked ? 12'd0 : anchor_s1 - progress[l];
      all_done = all_done && toggle[l] != walked;
    end
    done_s2 <= all_done;
    anchor_s2 <= anchor_s1;

    for (int p = 0; p < PAIRS; p++) begin
      if (2 * p + 1 < LANES && behind[2 * p + 1] > behind[2 * p]) begin
        pair_max[p] <= behind[2 * p + 1];
      end else begin
        pair_max[p] <= behind[2 * p];
      end
    end
    done_s3 <= done_s2;
    anchor_s3 <= anchor_s2;

    begin
      logic [11:0] largest;
      largest = pair_max[0];
      for (int p = 1; p < PAIRS; p++) begin
        if (pair_max[p] > largest) largest = pair_max[p];
      end
      overall <= largest;
    end
    done_s4 <= done_s3;
    anchor_s4 <= anchor_s3;
  end

  // after a restart the pipeline still holds the last frame, so hold part 0 meanwhile
  logic [2:0] settle;
  logic [1:0] epoch;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      settle <= 3'd6;
      min_part <= '0;
      lanes_done <= 1'b0;
      epoch <= '0;
      kill <= 1'b0;
      kill_epoch <= '0;
    end else begin
      kill <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end else begin
        min_part <= anchor_s4 - overall;
        lanes_done <= done_s4;
        // lines last used two epochs of 1024 parts back are past every lane
        if (!lanes_done && min_part[11:10] == epoch + 2'd1) begin
          epoch <= min_part[11:10];
          kill <= 1'b1;
          kill_epoch <= min_part[11:10] - 2'd2;
        end
      end
    end
  end

endmodule
