module tnr_walk_ready #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  logic        enable,

  input  logic        push,
  input  logic [2:0]  push_count,
  input  logic        confirm_valid,
  input  logic [11:0] confirm_part,
  input  logic        fill_written,

  output logic [11:0] part_ready,
  output logic        part_ready_any,
  output logic [11:0] last_part,
  output logic [6:0]  outstanding_beats,
  output logic [4:0]  entries
);

  // one entry per miss column, with the newest part confirmed when it was sent
  typedef struct packed {
    logic [2:0]  bursts;
    logic        prior_valid;
    logic [11:0] prior;
  } entry_t;

  logic   last_valid;
  logic   head_valid;
  entry_t head;
  logic [2:0] beats_done;
  logic   retire;
  entry_t incoming;

  assign incoming = '{bursts: push_count, prior_valid: last_valid, prior: last_part};

  assign retire = fill_written && head_valid && 4'(beats_done) + 4'd1 == {head.bursts, 1'b0};

  tnr_walk_fifo #(.WIDTH($bits(entry_t)), .DEPTH(DEPTH), .REGISTERED_HEAD(1'b1)) u_entries (
    .clk        (clk),
    .rst        (rst),
    .flush      (restart),
    .push       (push),
    .push_data  (incoming),
    .pop        (retire),
    .head_valid (head_valid),
    .head       (head),
    .count      (entries)
  );

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      last_valid <= 1'b0;
      last_part <= '1;
      beats_done <= '0;
      outstanding_beats <= '0;
      part_ready_any <= 1'b0;
      part_ready <= '0;
    end else begin
      if (confirm_valid) begin
        last_valid <= 1'b1;
        last_part <= confirm_part;
      end
      if (fill_written && head_valid) begin
        beats_done <= retire ? 3'd0 : beats_done + 3'd1;
      end
      outstanding_beats <= outstanding_beats + (push ? 7'({push_count, 1'b0}) : 7'd0) -
                           7'(fill_written);
      // the watermark stops at the first miss column still being filled
      if (head_valid) begin
        part_ready <= head.prior;
        part_ready_any <= enable && head.prior_valid;
      end else begin
        part_ready <= last_part;
        part_ready_any <= enable && last_valid;
      end
    end
  end

endmodule
