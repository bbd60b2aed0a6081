module sweep_tb;

  import tnr_pkg::*;
  import tnr_model_pkg::*;

  localparam int LIMIT = 4;

  string plane_name [2] = '{"luma", "chroma"};

  longint checked [2][2];
  longint boundaries [2][2];
  longint last_samples [2][2];
  longint off_sample;
  longint beyond_limit;
  longint not_separable;
  longint short_grids;
  int     worst;
  string  worst_case;
  int     sizes_off [2];

  // a zero solution gives rectangles (B = D = 0), so X depends on the column alone and Y on
  // the row alone, and each width is swept along one row and each height along one column
  task automatic check_cells(const ref transform_t xf, string size);
    for (int k = 0; k < CELLS; k++) begin
      cell_xform_t t = unpack_cell(xf[k]);
      if (t.flag || t.b != 0 || t.d != 0) begin
        not_separable++;
        $display("identity sweep: %s cell %0d is flagged or not a rectangle", size, k);
      end
    end
  endtask

  // axis 0 sweeps the columns of a width, axis 1 the rows of a height
  task automatic sweep(int axis, int size);
    config_t c = axis == 0 ? config_for(size, 32) : config_for(512, size);
    solution_t solution;
    transform_t xf;
    string name = axis == 0 ? $sformatf("W %0d", size) : $sformatf("H %0d", size);
    int size_worst = 0;
    string size_case = "none";
    uniform_solution(solution, 0, 0);
    transforms(c, solution, xf);
    check_cells(xf, name);
    for (int plane = 0; plane < 2; plane++) begin
      int samples = axis == 0 ? plane_width(c, plane) : plane_height(c, plane);
      int cells = axis == 0 ? CELLS_X : CELLS_Y;
      int previous = 0;
      int crossings = 0;
      for (int s = 0; s < samples; s++) begin
        cell_pos_t p = axis == 0 ? sample_cell_pos(c, plane, s, 0) : sample_cell_pos(c, plane, 0, s);
        int cell_index = axis == 0 ? p.i : p.j;
        position_t position = map_position(xf[CELLS_X * p.j + p.i], p.u, p.v, plane != 0);
        int along = axis == 0 ? position.x : position.y;
        int across = axis == 0 ? position.y : position.x;
        int error = along - 32 * s;
        int size = error < 0 ? -error : error;
        if (cell_index != previous) begin
          crossings++;
          boundaries[axis][plane]++;
        end
        previous = cell_index;
        size = across > size ? across : -across > size ? -across : size;
        off_sample += longint'(error != 0 || across != 0);
        beyond_limit += longint'(size > LIMIT);
        if (size > size_worst) begin
          size_worst = size;
          size_case = $sformatf("%s %s sample %0d at %0d/32 (%0d/32 across)", name,
                                plane_name[plane], s, along, across);
        end
        checked[axis][plane]++;
      end
      last_samples[axis][plane]++;
      if (crossings != cells - 1 || previous != cells - 1) begin
        short_grids++;
        if (short_grids <= 10) begin
          $display("identity sweep: %s %s crosses %0d cell boundaries and ends in cell %0d",
                   name, plane_name[plane], crossings, previous);
        end
      end
    end
    sizes_off[axis] += int'(size_worst != 0);
    if (size_worst > worst) begin
      worst = size_worst;
      worst_case = size_case;
    end
    if ((axis == 0 && size == 7680) || (axis == 1 && size == 4320)) begin
      $display("identity sweep: worst error at %s %0d/32 sample, %s", name, size_worst, size_case);
    end
  endtask

  initial begin
    automatic int widths = 0;
    automatic int heights = 0;
    worst = 0;
    worst_case = "none";
    off_sample = 0;
    beyond_limit = 0;
    not_separable = 0;
    short_grids = 0;
    sizes_off = '{0, 0};
    for (int axis = 0; axis < 2; axis++) begin
      for (int plane = 0; plane < 2; plane++) begin
        checked[axis][plane] = 0;
        boundaries[axis][plane] = 0;
        last_samples[axis][plane] = 0;
      end
    end

    // every allowed width (multiple of 8) and height (multiple of 2)
    for (int width = 512; width <= 7680; width += 8) begin
      sweep(0, width);
      widths++;
    end
    for (int height = 32; height <= 4320; height += 2) begin
      sweep(1, height);
      heights++;
    end

    $display("identity sweep: %0d widths, %0d luma columns and %0d chroma columns", widths,
             checked[0][0], checked[0][1]);
    $display("identity sweep: %0d heights, %0d luma rows and %0d chroma rows", heights,
             checked[1][0], checked[1][1]);
    $display("identity sweep: %0d and %0d first samples of a cell column, %0d and %0d of a cell row (luma and chroma)",
             boundaries[0][0], boundaries[0][1], boundaries[1][0], boundaries[1][1]);
    $display("identity sweep: %0d last columns and %0d last rows of a plane",
             last_samples[0][0] + last_samples[0][1], last_samples[1][0] + last_samples[1][1]);
    $display("identity sweep: %0d samples not mapped onto themselves, %0d more than %0d/32 off",
             off_sample, beyond_limit, LIMIT);
    $display("identity sweep: %0d widths and %0d heights with a sample off", sizes_off[0],
             sizes_off[1]);
    $display("identity sweep: worst error %0d/32 sample, %s", worst, worst_case);
    if (off_sample == 0 && beyond_limit == 0 && not_separable == 0 && short_grids == 0) begin
      $display("identity sweep: pass");
    end else begin
      $display("identity sweep: FAIL (%0d off the sample, %0d beyond %0d/32, %0d cells not rectangles, %0d planes with a short cell grid)",
               off_sample, beyond_limit, LIMIT, not_separable, short_grids);
      $fatal(1, "identity sweep failed");
    end
    $finish;
  end

endmodule
