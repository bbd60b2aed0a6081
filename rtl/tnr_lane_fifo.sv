module tnr_lane_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  // head register ahead of a ring of 2^n entries
  localparam int TAIL = DEPTH - 1;
  localparam int PTR_W = TAIL > 1 ? $clog2(TAIL) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  if (TAIL > 1 && (1 << PTR_W) != TAIL) begin : g_depth_check
    $error("tnr_lane_fifo: DEPTH must be 2 or one more than a power of two");
  end

  // 2^PTR_W entries, so no index passes the end (one entry stays unused at DEPTH 2)
  logic [WIDTH-1:0]   ring [1 << PTR_W];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] tail_count;

  function automatic logic [PTR_W-1:0] next_ptr(logic [PTR_W-1:0] ptr);
    return TAIL > 1 ? ptr + PTR_W'(1) : '0;
  endfunction

  logic [PTR_W-1:0] read_index;
  logic [PTR_W-1:0] write_index;

  assign read_index = TAIL > 1 ? read_ptr : '0;
  assign write_index = TAIL > 1 ? write_ptr : '0;

  logic take_ring;
  logic push_head;
  logic push_ring;

  assign take_ring = pop && tail_count != '0;
  assign push_head = push && (!head_valid || (pop && tail_count == '0));
  assign push_ring = push && !push_head;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      tail_count <= '0;
    end else begin
      if (take_ring) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (push_ring) begin
        write_ptr <= next_ptr(write_ptr);
      end
      tail_count <= tail_count + COUNT_W'(push_ring) - COUNT_W'(take_ring);
      if (push_head) begin
        head_valid <= 1'b1;
      end else if (pop && !take_ring) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_ring) begin
      head <= ring[read_index];
    end else if (push_head) begin
      head <= push_data;
    end
    if (push_ring) begin
      ring[write_index] <= push_data;
    end
  end

  assign count = COUNT_W'(head_valid) + tail_count;

endmodule
