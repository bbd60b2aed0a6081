module tnr_tb_stream_source
  import tnr_tb_pkg::*;
#(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  input  logic             tready,
  output logic             tlast,
  output logic [4:0]       tuser
);

  stream_beat_t beats [$];
  stream_beat_t current;
  bit           holding;
  int           gap;
  int           idle_percent;
  int           wait_cycles;
  longint       transfers;
  longint       stall_cycles;

  initial begin
    holding = 1'b0;
    current = '0;
    gap = 0;
    idle_percent = 0;
    wait_cycles = 0;
    transfers = 0;
    stall_cycles = 0;
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
    tuser = '0;
  end

  function automatic void push(stream_beat_t beat);
    beats.push_back(beat);
  endfunction

  // drops the beat on the bus too, so call it only during reset
  function automatic void flush();
    beats.delete();
    holding = 1'b0;
  endfunction

  function automatic bit idle();
    return !holding && beats.size() == 0;
  endfunction

  function automatic int pending();
    return beats.size() + int'(holding);
  endfunction

  always @(posedge clk) begin
    if (holding && tvalid && tready) begin
      transfers++;
      holding = 1'b0;
      wait_cycles = gap;
    end else if (holding && tvalid) begin
      stall_cycles++;
    end

    if (!holding && beats.size() > 0) begin
      if (wait_cycles > 0) begin
        wait_cycles--;
      end else if (idle_percent == 0 || $urandom_range(99) >= idle_percent) begin
        current = beats.pop_front();
        holding = 1'b1;
      end
    end

    tvalid <= holding;
    tdata <= current.data[WIDTH-1:0];
    tlast <= current.last;
    tuser <= current.user;
  end

endmodule
