module tnr_walk_parts
  import tnr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        stop,
  input  logic [12:0] width,
  input  logic [12:0] height,
  input  logic [RCP_CW_W-1:0] rcp_cw,
  input  logic [RCP_CH_W-1:0] rcp_ch,

  output logic        part_valid,
  input  logic        part_take,
  output logic [1:0]  part_plane,
  output logic [8:0]  part_cell,
  output logic [15:0] part_u_first,
  output logic [15:0] part_u_last,
  output logic [15:0] part_v,
  output logic [11:0] part_number,
  output logic        part_last,
  output logic        part_new_cell,

  output logic        busy
);

  localparam int COUNT_W = $clog2(LANES + 1);

  // position of the next group
  logic        running;
  logic [1:0]  plane;
  logic [12:0] row;
  logic [12:0] plane_width;
  logic [12:0] plane_height;
  logic [UX_W-1:0] ux;
  logic [VY_W-1:0] vy;
  logic [10:0] group;
  logic [RCP_CW_W+3:0] step [LANES];
  logic [RCP_CW_W+4:0] plane_step [LANES];
  logic [RCP_CW_W+4:0] plane_group_step;
  logic [RCP_CH_W:0]   row_step;

  logic [UX_W-RCP_FRAC-1:0] ux_high;
  logic [VY_W-RCP_FRAC-1:0] vy_high;
  logic [4:0]  column;
  logic [3:0]  cell_row;
  logic [15:0] v;
  logic [8:0]  start_cell;
  logic [12:0] remaining;
  logic        row_end;
  logic        plane_end;
  logic        frame_end;
  logic [COUNT_W-1:0] count;

  assign ux_high = ux[UX_W-1:RCP_FRAC];
  assign vy_high = vy[VY_W-1:RCP_FRAC];
  assign column = ux_high > (UX_W-RCP_FRAC)'(23) ? 5'd23 : ux_high[4:0];
  assign cell_row = vy_high > (VY_W-RCP_FRAC)'(15) ? 4'd15 : vy_high[3:0];
  assign v = vy_high > (VY_W-RCP_FRAC)'(15) ? 16'hffff : vy[RCP_FRAC-1:RCP_FRAC-16];
  assign start_cell = 9'(cell_row) * 9'd24 + 9'(column);
  // row and plane ends
  logic last_row;

  assign row_end = remaining <= 13'(LANES);
  assign plane_end = row_end && last_row;
  assign frame_end = plane_end && plane == 2'd2;
  assign count = row_end ? COUNT_W'(remaining) : COUNT_W'(LANES);

  // group and split stages
  logic               group_valid;
  logic [UX_W-1:0]    group_ux [LANES];
  logic [COUNT_W-1:0] group_count;
  logic [1:0]         group_plane;
  logic [8:0]         group_cell;
  logic [15:0]        group_v;
  logic [10:0]        group_number;
  logic               group_last;
  logic [UX_W-RCP_FRAC-1:0] group_high;

  logic               split_valid;
  logic               split;
  logic               second;
  logic [1:0]         split_plane;
  logic [8:0]         split_cell;
  logic [15:0]        split_v;
  logic [10:0]        split_number;
  logic               split_last;
  logic [15:0]        first_u [2];
  logic [15:0]        last_u [2];

  logic               final_take;
  logic               split_load;
  logic               load;

  assign final_take = part_take && (!split || second);
  assign split_load = group_valid && (!split_valid || final_take);
  assign load = running && (!group_valid || split_load);

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      plane <= 2'd0;
      row <= '0;
      plane_width <= width;
      plane_height <= height;
      remaining <= width;
      last_row <= height == 13'd1;
      ux <= '0;
      vy <= '0;
      group <= '0;
      for (int k = 0; k < LANES; k++) begin
        step[k] <= (RCP_CW_W+4)'(k) * (RCP_CW_W+4)'(rcp_cw);
        plane_step[k] <= (RCP_CW_W+5)'(k) * (RCP_CW_W+5)'(rcp_cw);
      end
      plane_group_step <= (RCP_CW_W+5)'(LANES) * (RCP_CW_W+5)'(rcp_cw);
      row_step <= (RCP_CH_W+1)'(rcp_ch);
    end else if (load) begin
      group <= group + 11'd1;
      if (row_end) begin
          ux <= '0;
        remaining <= plane_end ? width >> 1 : plane_width;
        last_row <= plane_end ? height >> 1 == 13'd1 : row + 13'd2 == plane_height;
        if (plane_end) begin
          // chroma at twice its index in luma units
          running <= !frame_end;
          plane <= plane + 2'd1;
          row <= '0;
          vy <= '0;
          plane_width <= width >> 1;
          plane_height <= height >> 1;
          for (int k = 0; k < LANES; k++) begin
            plane_step[k] <= (RCP_CW_W+5)'(step[k]) << 1;
          end
          plane_group_step <= (RCP_CW_W+5)'(LANES) * (RCP_CW_W+5)'(rcp_cw) << 1;
          row_step <= (RCP_CH_W+1)'(rcp_ch) << 1;
        end else begin
          row <= row + 13'd1;
          vy <= vy + VY_W'(row_step);
        end
      end else begin
        remaining <= remaining - 13'(LANES);
        ux <= ux + UX_W'(plane_group_step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      group_valid <= 1'b0;
      split_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      if (load) begin
        group_valid <= 1'b1;
      end else if (split_load) begin
        group_valid <= 1'b0;
      end
      if (split_load) begin
        split_valid <= 1'b1;
        second <= 1'b0;
      end else if (final_take) begin
        split_valid <= 1'b0;
        second <= 1'b0;
      end else if (part_take) begin
        second <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < LANES; k++) begin
        group_ux[k] <= ux + UX_W'(plane_step[k]);
      end
      group_count <= count;
      group_plane <= plane;
      group_cell <= start_cell;
      group_v <= v;
      group_number <= group;
      group_last <= frame_end;
      group_high <= ux_high;
    end
  end

  // split at the cell boundary, at most one inside a group
  logic [LANES-1:0] crosses;
  logic             crossing;
  logic [15:0]      u [LANES];
  logic [15:0]      u_boundary;
  logic [15:0]      u_before;
  logic [15:0]      u_end;

  always_comb begin
    crosses = '0;
    for (int k = 1; k < LANES; k++) begin
      crosses[k] = COUNT_W'(k) < group_count && group_ux[k][UX_W-1:RCP_FRAC] != group_high &&
                   group_high < (UX_W-RCP_FRAC)'(23);
    end
    crossing = |crosses;
    for (int k = 0; k < LANES; k++) begin
      u[k] = group_ux[k][UX_W-1:RCP_FRAC] > (UX_W-RCP_FRAC)'(23) ? 16'hffff : group_ux[k][RCP_FRAC-1:RCP_FRAC-16];
    end

    // samples at the boundary and at the group end, by constant index only
    u_boundary = u[0];
    u_before = u[0];
    for (int k = LANES - 1; k >= 1; k--) begin
      if (crosses[k]) begin
        u_boundary = u[k];
        u_before = u[k - 1];
      end
    end
    u_end = u[0];
    for (int k = 1; k < LANES; k++) begin
      if (group_count == COUNT_W'(k + 1)) u_end = u[k];
    end
  end

  always_ff @(posedge clk) begin
    if (split_load) begin
      split <= crossing;
      split_plane <= group_plane;
      split_cell <= group_cell;
      split_v <= group_v;
      split_number <= group_number;
      split_last <= group_last;
      first_u[0] <= u[0];
      last_u[0] <= crossing ? u_before : u_end;
      first_u[1] <= u_boundary;
      last_u[1] <= u_end;
    end
  end

  assign part_valid = split_valid;
  assign part_plane = split_plane;
  assign part_v = split_v;
  assign part_cell = second ? split_cell + 9'd1 : split_cell;
  assign part_number = {split_number, second};
  assign part_last = split_last && (!split || second);
  assign part_u_first = first_u[second];
  assign part_u_last = last_u[second];

  // new cell against the last part taken
  logic [8:0] last_cell;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      last_cell <= '1;
    end else if (part_take) begin
      last_cell <= part_cell;
    end
  end

  assign part_new_cell = part_cell != last_cell;
  assign busy = running | group_valid | split_valid;

endmodule
