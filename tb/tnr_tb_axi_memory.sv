module tnr_tb_axi_memory
  import tnr_pkg::*;
  import tnr_model_pkg::*;
  import tnr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  longint       cycle,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    bit [39:0] address;
    int        beats;
    longint    due;
  } burst_t;

  // timing set by the test
  int latency;
  int latency_spread;
  int max_outstanding;
  int ready_percent;

  burst_t  bursts [$];
  int      beat;
  bit      waiting;
  bit [39:0] waiting_address;
  longint  burst_count;
  longint  beat_count;
  longint  error_beats;
  int      most_outstanding;
  longint  last_request_cycle;
  longint  region_bursts [3];

  initial begin
    latency = 100;
    latency_spread = 0;
    max_outstanding = MAX_OUTSTANDING;
    ready_percent = 100;
    beat = 0;
    waiting = 1'b0;
    waiting_address = '0;
    burst_count = 0;
    beat_count = 0;
    error_beats = 0;
    most_outstanding = 0;
    last_request_cycle = 0;
    region_bursts = '{0, 0, 0};
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  function automatic void clear_counts();
    burst_count = 0;
    beat_count = 0;
    error_beats = 0;
    most_outstanding = 0;
  endfunction

  // burst inside a previous frame
  function automatic bit inside_region(bit [39:0] address);
    foreach (read_regions[r]) begin
      config_t c = read_regions[r];
      for (int plane = 0; plane < PLANES; plane++) begin
        longint start = longint'({plane_base(c, plane), 8'h00});
        longint stride = longint'(plane_stride(c, plane));
        longint offset = longint'(address) - start;
        if (stride > 0 && offset >= 0 && offset < stride * plane_height(c, plane) &&
            offset % stride < 8 * line_words(plane_width(c, plane))) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // interconnect reset with the core
      bursts.delete();
      beat = 0;
      waiting = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin
      // address channel
      if (armed && arvalid === 1'b1 && !waiting && cycle < reads_from) begin
        fail($sformatf("m_axi: read request at cycle %0d, %0d cycles after the last output beat of frame %0d, which gave history; the walker may start %0d cycles after it",
                       cycle, cycle - reads_from + longint'(HISTORY_READ_GAP), reads_from_frame,
                       HISTORY_READ_GAP));
      end
      if (armed && waiting && (arvalid !== 1'b1 || araddr !== waiting_address)) begin
        fail($sformatf("m_axi: arvalid or araddr changed before arready (%h)", waiting_address));
      end
      if (arvalid === 1'b1 && arready) begin
        burst_t burst;
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.due = cycle + longint'(latency) - 1;
        if (latency_spread > 0) begin
          burst.due += longint'($urandom_range(latency_spread));
        end
        if (bursts.size() > 0 && burst.due < bursts[$].due) begin
          burst.due = bursts[$].due;
        end
        if (armed && arlen !== 8'd1) begin
          fail($sformatf("m_axi: burst at %h has arlen %0d, a line row is two beats", araddr, arlen));
        end
        if (armed && araddr[4:0] != 5'd0) begin
          fail($sformatf("m_axi: burst address %h is not on a 32-byte line row", araddr));
        end
        if (armed && !inside_region(araddr)) begin
          fail($sformatf("m_axi: burst address %h is outside every previous frame", araddr));
        end
        bursts.push_back(burst);
        burst_count++;
        if (region_of(araddr) >= 0) begin
          region_bursts[region_of(araddr)]++;
        end
        last_request_cycle = cycle;
        if (bursts.size() > most_outstanding) begin
          most_outstanding = bursts.size();
        end
      end
      waiting = armed && arvalid === 1'b1 && !arready;
      waiting_address = araddr;

      // read data in order
      if (rvalid && rready === 1'b1) begin
        beat_count++;
        beat++;
        if (beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end
      if (!rvalid || rready === 1'b1) begin
        if (bursts.size() > 0 && cycle >= bursts[0].due) begin
          bit [39:0] address;
          bit [127:0] data;
          bit bad;
          address = bursts[0].address + 40'(16 * beat);
          data = {load_word(address + 40'd8), load_word(address)};
          bad = error_beat(address);
          if (bad) begin
            data = {corrupt_word(data[127:64]), corrupt_word(data[63:0])};
            error_beats++;
          end
          rvalid <= 1'b1;
          rdata <= data;
          rresp <= bad ? 2'b10 : 2'b00;
          rlast <= beat == bursts[0].beats - 1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      arready <= bursts.size() < max_outstanding &&
                 (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    end
  end

endmodule
