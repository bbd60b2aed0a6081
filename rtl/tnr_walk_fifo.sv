module tnr_walk_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_HEAD = 1'b0,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int POINTER_W = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     slots [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;

  function automatic logic [POINTER_W-1:0] advance(logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // the count is kept with its two neighbours, so that push and pop only
  // select the next three values among registers and never pass an adder
  // (a pop can come late, from an input port)
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      count_up <= COUNT_W'(1);
      count_down <= '1;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count_up;
        count_up <= count_up + 1'b1;
        count_down <= count;
      end else if (pop && !push) begin
        count <= count_down;
        count_up <= count;
        count_down <= count_down - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_data;
    end
  end

  assign head_valid = count != '0;

  if (REGISTERED_HEAD) begin : g_registered
    // both candidates are read from registers, so the pop only picks one
    logic [WIDTH-1:0] head_q;
    logic [WIDTH-1:0] stay;
    logic [WIDTH-1:0] move;
    logic [POINTER_W-1:0] next_pointer;

    assign next_pointer = advance(read_pointer);
    assign stay = push && write_pointer == read_pointer ? push_data : slots[read_pointer];
    assign move = push && write_pointer == next_pointer ? push_data : slots[next_pointer];

    always_ff @(posedge clk) begin
      head_q <= pop ? move : stay;
    end

    assign head = head_q;
  end else begin : g_direct
    assign head = slots[read_pointer];
  end

endmodule
