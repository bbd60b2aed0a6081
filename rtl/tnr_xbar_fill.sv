module tnr_xbar_fill (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [1:0][3:0]  push_bank,
  input  logic [7:0]       push_addr,
  input  logic [1:0][63:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic             full,
  output logic [1:0][3:0]  head_bank,
  output logic [7:0]       head_addr,
  output logic [1:0][63:0] head_data
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0][3:0]  bank;
    logic [7:0]       addr;
    logic [1:0][63:0] data;
  } beat_t;

  beat_t      entry [DEPTH];
  logic [2:0] count;
  logic [2:0] count_next;
  beat_t      incoming;

  assign incoming = '{bank: push_bank, addr: push_addr, data: push_data};
  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 3'd0;
      full <= count_next == 3'(DEPTH);
    end
  end

  // head stays in entry 0, so the bank pins see a register
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && 3'(i) == count - 3'd1) begin
          entry[i] <= incoming;
        end else if (i < DEPTH - 1) begin
          entry[i] <= entry[i + 1];
        end
      end else if (push && 3'(i) == count) begin
        entry[i] <= incoming;
      end
    end
  end

  assign head_bank = entry[0].bank;
  assign head_addr = entry[0].addr;
  assign head_data = entry[0].data;

endmodule
