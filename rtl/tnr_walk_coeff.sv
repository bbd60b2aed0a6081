module tnr_walk_coeff (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         slot,

  input  logic         cell_push,
  input  logic [8:0]   cell_number,
  output logic         cell_room,

  output logic         xf_req_valid,
  input  logic         xf_req_ready,
  output logic         xf_req_slot,
  output logic [8:0]   xf_req_cell,
  input  logic         xf_rsp_valid,
  input  logic [255:0] xf_rsp_data,

  input  logic         coeff_pop,
  output logic         coeff_valid,
  output logic [255:0] coeff,

  output logic         busy
);

  logic       cell_valid;
  logic [8:0] cell_head;
  logic [2:0] cell_count;
  logic [1:0] coeff_count;
  logic       waiting;
  logic       answered;
  logic       discard;
  logic       send;
  logic       keep;

  tnr_walk_fifo #(.WIDTH(9), .DEPTH(4)) u_cells (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (cell_push),
    .push_data  (cell_number),
    .pop        (send),
    .head_valid (cell_valid),
    .head       (cell_head),
    .count      (cell_count)
  );

  assign cell_room = cell_count != 3'd4;

  // one request at a time
  logic [1:0] coeff_next;

  assign answered = xf_rsp_valid && (waiting || (xf_req_valid && xf_req_ready));
  assign keep = answered && !discard && !flush;
  assign coeff_next = coeff_count + 2'(keep) - 2'(coeff_pop);
  assign send = cell_valid && !xf_req_valid && (!waiting || answered) && coeff_next != 2'd2 && !flush;

  always_ff @(posedge clk) begin
    if (rst) begin
      xf_req_valid <= 1'b0;
      waiting <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (send) begin
        xf_req_valid <= 1'b1;
        xf_req_slot <= slot;
        xf_req_cell <= cell_head;
      end else if (xf_req_valid && xf_req_ready) begin
        xf_req_valid <= 1'b0;
        waiting <= 1'b1;
      end
      if (answered) begin
        waiting <= 1'b0;
        discard <= 1'b0;
      end else if (flush && (xf_req_valid || waiting)) begin
        discard <= 1'b1;
      end
    end
  end

  tnr_walk_fifo #(.WIDTH(256), .DEPTH(2)) u_coeffs (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .push       (keep),
    .push_data  (xf_rsp_data),
    .pop        (coeff_pop),
    .head_valid (coeff_valid),
    .head       (coeff),
    .count      (coeff_count)
  );

  assign busy = xf_req_valid | waiting;

endmodule
