package tnr_tb_pkg;

  import tnr_pkg::*;
  import tnr_model_pkg::*;

  // lanes of tnr at its default, or +lanes=N
  int lanes = 1;
  localparam int LATENCY_BOUND = 22;
  localparam int HISTORY_READ_GAP = 39;

  localparam bit [9:0] ERROR_PATTERN = 10'h2a5;

  // register image by word address
  localparam int IMAGE_WORDS = 24;

  typedef bit [31:0] register_image_t [IMAGE_WORDS];

  typedef struct packed {
    bit [63:0] data;
    bit        last;
    bit [4:0]  user;
  } stream_beat_t;

  typedef bit [4:0] user_list_t [];

  int errors = 0;

  // cycle limits are set for two lanes, and one lane takes twice as long
  function automatic longint allowance(longint limit);
    return lanes < 2 ? 2 * limit : limit;
  endfunction

  // idle cycles between beats for a rate of one sample per lane in every period cycles
  function automatic int beat_gap(int period);
    return (4 * period + lanes - 1) / lanes - 1;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // previous-frame memory by byte address
  bit [63:0] memory [bit [39:0]];

  // SLVERR beats, chosen by address
  int error_every = 0;

  // copies the read port may address
  config_t read_regions [$];

  // first cycle of a new read request after a frame that gave history has left
  longint reads_from = 0;
  int     reads_from_frame = 0;

  function automatic bit [63:0] load_word(bit [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return 64'd0;
  endfunction

  function automatic void store_sample(bit [39:0] address, int slot, bit [9:0] value);
    bit [63:0] word = load_word(address);
    word[10 * slot +: 10] = value;
    memory[address] = word;
  endfunction

  function automatic bit error_beat(bit [39:0] address);
    int unsigned hash;
    if (error_every <= 0) begin
      return 1'b0;
    end
    hash = int'(address[35:4]) * 32'h9e37_79b1;
    hash = hash ^ (hash >> 13);
    return (hash % int'(error_every)) == 0;
  endfunction

  function automatic bit [63:0] corrupt_word(bit [63:0] word);
    return word ^ {4'h0, {WORD_SAMPLES{ERROR_PATTERN}}};
  endfunction

  // previous frame as returned
  function automatic void corrupt_previous(config_t c, ref frame_t frame);
    if (error_every <= 0) begin
      return;
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      int wp = plane_width(c, plane);
      int base = plane_offset(c, plane);
      for (int y = 0; y < plane_height(c, plane); y++) begin
        for (int wx = 0; wx < (wp + WORD_SAMPLES - 1) / WORD_SAMPLES; wx++) begin
          bit [39:0] address = word_address(plane_base(c, plane), plane_stride(c, plane), y, wx);
          if (error_beat({address[39:4], 4'h0})) begin
            for (int k = 0; k < WORD_SAMPLES; k++) begin
              int x = WORD_SAMPLES * wx + k;
              if (x < wp) begin
                frame[base + y * wp + x] = frame[base + y * wp + x] ^ ERROR_PATTERN;
              end
            end
          end
        end
      end
    end
  endfunction

  // regions 0 and 1 alternate, region 2 is scratch
  localparam bit [31:0] REGION_BASE [3] = '{32'h0010_0000, 32'h0023_4500, 32'h0040_0000};

  function automatic int region_of(bit [39:0] address);
    for (int region = 2; region >= 0; region--) begin
      if (address >= {REGION_BASE[region], 8'h00}) begin
        return region;
      end
    end
    return -1;
  endfunction

  // the functions below are called from many places, and stay out of line to keep the code small
  function automatic config_t region_config(int width, int height, int region);
    /* verilator no_inline_task */
    config_t c = config_for(width, height, 1'b1, REGION_BASE[region]);
    longint plane_bytes;

    // wider strides in region 1
    if (region == 1) begin
      c.stride_y = c.stride_y + 16'd64;
      c.stride_c = c.stride_c + 16'd32;
      plane_bytes = longint'(c.stride_y) * longint'(height);
      c.base_cb = c.base_y + 32'(((plane_bytes + 65535) >> 16) << 8);
      plane_bytes = longint'(c.stride_c) * (longint'(height) / 2);
      c.base_cr = c.base_cb + 32'(((plane_bytes + 65535) >> 16) << 8);
    end
    return c;
  endfunction

  function automatic bit same_layout(config_t a, config_t b);
    return a.width == b.width && a.height == b.height && a.base_y == b.base_y &&
           a.base_cb == b.base_cb && a.base_cr == b.base_cr && a.stride_y == b.stride_y &&
           a.stride_c == b.stride_c;
  endfunction

  // ring register file
  function automatic bit writable(bit [11:0] address);
    return address <= REG_CELL_RCP_Y || (address >= REG_BLEND0 && address < REG_BLEND0 + 12'd8);
  endfunction

  function automatic bit mapped(bit [11:0] address);
    return writable(address) || address == REG_STATUS || address == REG_ID;
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0003;
      REG_FRAME_SIZE: return 32'h1fff_1fff;
      REG_SOLVER: return 32'hffff_001f;
      REG_CELL_RCP_X: return 32'h00ff_ffff;
      REG_CELL_RCP_Y: return 32'h0fff_ffff;
      default: return writable(address) ? 32'hffff_ffff : 32'h0;
    endcase
  endfunction

  function automatic config_t image_config(register_image_t regs);
    /* verilator no_inline_task */
    config_t c = '0;
    c.enable = regs[REG_CTRL[4:0]][0];
    c.width = regs[REG_FRAME_SIZE[4:0]][12:0];
    c.height = regs[REG_FRAME_SIZE[4:0]][28:16];
    c.rcp_cw = regs[REG_CELL_RCP_X[4:0]][23:0];
    c.rcp_ch = regs[REG_CELL_RCP_Y[4:0]][27:0];
    c.cell_w = regs[REG_CELL_SIZE[4:0]][15:0];
    c.cell_h = regs[REG_CELL_SIZE[4:0]][31:16];
    c.base_y = regs[REG_BASE_Y[4:0]];
    c.base_cb = regs[REG_BASE_CB[4:0]];
    c.base_cr = regs[REG_BASE_CR[4:0]];
    c.stride_y = regs[REG_STRIDE[4:0]][15:0];
    c.stride_c = regs[REG_STRIDE[4:0]][31:16];
    c.sweeps = regs[REG_SOLVER[4:0]][4:0];
    c.rigidity = regs[REG_SOLVER[4:0]][31:16];
    for (int k = 0; k < 32; k++) begin
      c.blend[k] = regs[5'(int'(REG_BLEND0) + k / 4)][8 * (k % 4) +: 8];
    end
    return c;
  endfunction

  function automatic bit [31:0] ring_header(bit [1:0] opcode, bit [7:0] node, bit [11:0] address);
    return {opcode, 1'b0, 1'b0, node, 8'h00, address};
  endfunction

  // case file of features
  function automatic feature_list_t read_features(string path);
    feature_list_t list;
    feature_t found [$];
    string line;
    int x;
    int y;
    int dx;
    int dy;
    int weight;
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s cannot be read", path));
      return list;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d", x, y, dx, dy, weight) == 5) begin
        found.push_back(make_feature(x, y, dx, dy, weight));
      end
    end
    $fclose(fd);
    if (found.size() == 0) begin
      fail($sformatf("case file %s holds no feature", path));
    end
    list = new[found.size()];
    foreach (found[k]) begin
      list[k] = found[k];
    end
    return list;
  endfunction

  function automatic frame_t picture(config_t c, int seed);
    /* verilator no_inline_task */
    frame_t frame;
    pattern_frame(c, seed, frame);
    return frame;
  endfunction

  function automatic feature_list_t rotated(config_t c, real degrees, int columns = 24, int rows = 16);
    /* verilator no_inline_task */
    return rotation_features(c, degrees, columns, rows);
  endfunction

  function automatic feature_list_t shifted(config_t c, int dx, int dy, int columns = 24, int rows = 16);
    /* verilator no_inline_task */
    return translation_features(c, dx, dy, columns, rows);
  endfunction

  // previous column at the centre plus percent of the distance to it, rows unchanged
  function automatic feature_list_t zoomed(config_t c, int percent, int columns = 24, int rows = 16);
    /* verilator no_inline_task */
    feature_list_t list = new[columns * rows];
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < columns; column++) begin
        int x = grid_point(column, columns, int'(c.width));
        int y = grid_point(row, rows, int'(c.height));
        list[row * columns + column] = make_feature(x, y, (x - int'(c.width) / 2) * (percent - 100) * 16 / 100,
                                                    0, 63);
      end
    end
    return list;
  endfunction

  // tuser of a beat as sent, 0 past the first beat unless users holds other bits
  function automatic bit [4:0] stream_user(const ref user_list_t users, input int beat,
                                           input bit [3:0] number);
    return beat < users.size() ? users[beat] : beat_user(beat, number);
  endfunction

  function automatic void list_stream(const ref feature_list_t features, input bit [3:0] number,
                                      ref stream_beat_t beats [$]);
    /* verilator no_inline_task */
    stream_beat_t beat;
    foreach (features[k]) begin
      beat.data = 64'(features[k]);
      beat.last = k == features.size() - 1;
      beat.user = k == 0 ? {number, 1'b1} : 5'd0;
      beats.push_back(beat);
    end
  endfunction

  function automatic feature_list_t empty_list();
    feature_list_t list = new[1];
    list[0] = make_feature(0, 0, 0, 0, 0);
    return list;
  endfunction

  typedef enum int {
    RING_PACKET,
    RING_READ,
    RING_WRITE,
    RING_WRITE_RETRY,
    RING_STREAM,
    RING_CONFIGURE
  } ring_kind_t;

  // one job for the ring master
  class ring_request;
    ring_kind_t kind;
    bit [31:0]  header;
    bit [31:0]  data;
    bit [11:0]  address;
    int         gap;
    int         tries;
    bit [31:0]  values [$];
    config_t    setting;
    bit         hold;
    bit [31:0]  reply_header;
    bit [31:0]  reply_data;
    bit         lost;
    bit         refused [$];
    bit         done;

    function new(ring_kind_t job);
      kind = job;
      header = 32'd0;
      data = 32'd0;
      address = 12'd0;
      gap = 0;
      tries = 64;
      setting = '0;
      hold = 1'b0;
      reply_header = 32'd0;
      reply_data = 32'd0;
      lost = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  // list as sent, with its expected copy
  class list_record;
    bit [3:0]      number;
    feature_list_t features;
    config_t       copy;
    bit            started;
    bit            kept;
    bit            complete;
    longint        start_cycle;

    function new();
      number = 4'd0;
      copy = '0;
      started = 1'b0;
      kept = 1'b0;
      complete = 1'b0;
      start_cycle = 0;
    endfunction
  endclass

  // frame as sent and as seen
  class frame_record;
    bit [3:0]   number;
    string      name;
    config_t    geometry;
    frame_t     current;
    user_list_t users;
    int         row_beats [];
    frame_t     previous;
    bit         own_previous;
    bit         check_latency;
    int         expect_warp;

    bit         warp;
    bit         gave_history;
    list_record list;
    bit         started;
    bit         output_started;
    bit         finished;
    longint     in_cycles [$];
    real        first_in_ns;
    longint     first_out_cycle;
    longint     last_out_cycle;
    real        last_out_ns;
    longint     stall_cycles;
    longint     plane_stalls [PLANES];
    int         out_beats;
    int         mismatches;
    int         max_latency;
    int         start_latency;
    int         late_beats;
    int         last_late_beat;
    warp_stats_t stats;
    transform_t transforms;
    frame_t     seen_previous;
    frame_t     expected;
    frame_t     received;

    function new();
      number = 4'd0;
      name = "";
      geometry = '0;
      own_previous = 1'b0;
      check_latency = 1'b0;
      expect_warp = -1;
      warp = 1'b0;
      gave_history = 1'b0;
      list = null;
      started = 1'b0;
      output_started = 1'b0;
      finished = 1'b0;
      first_in_ns = 0.0;
      first_out_cycle = 0;
      last_out_cycle = 0;
      last_out_ns = 0.0;
      stall_cycles = 0;
      plane_stalls = '{0, 0, 0};
      out_beats = 0;
      mismatches = 0;
      max_latency = 0;
      start_latency = 0;
      late_beats = 0;
      last_late_beat = -1;
      stats = '0;
    endfunction

    // beats and tlast follow the geometry unless row_beats lists the rows
    function automatic int beats();
      int count = 0;
      if (row_beats.size() == 0) begin
        return frame_beats(geometry);
      end
      foreach (row_beats[r]) begin
        count += row_beats[r];
      end
      return count;
    endfunction

    function automatic int samples();
      return row_beats.size() == 0 ? frame_samples(geometry) : 4 * beats();
    endfunction

    function automatic bit last(int beat);
      int row_end = 0;
      if (row_beats.size() == 0) begin
        return beat_last(geometry, beat);
      end
      foreach (row_beats[r]) begin
        row_end += row_beats[r];
        if (beat < row_end) begin
          return beat == row_end - 1;
        end
      end
      return 1'b0;
    endfunction

    function automatic bit [4:0] user(int beat);
      return stream_user(users, beat, number);
    endfunction
  endclass

  function automatic void frame_stream(frame_record frame, ref stream_beat_t beats [$]);
    stream_beat_t beat;
    for (int b = 0; b < frame.beats(); b++) begin
      beat.data = 64'(beat_data(frame.current, b));
      beat.last = frame.last(b);
      beat.user = frame.user(b);
      beats.push_back(beat);
    end
  endfunction

endpackage
