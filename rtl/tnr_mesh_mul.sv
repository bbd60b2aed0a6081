module tnr_mesh_mul #(
  parameter int A_W = 18,
  parameter int B_W = 18
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] p
);

  // two stages: products of 9-bit slices of b, then their sum
  localparam int SLICE = 9;
  localparam int PARTS = (B_W + SLICE - 1) / SLICE;
  localparam int P_W = A_W + B_W;

  logic signed [A_W+SLICE:0] part [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int LOW = k * SLICE;
    localparam int HIGH = (LOW + SLICE < B_W) ? LOW + SLICE - 1 : B_W - 1;

    always_ff @(posedge clk) begin
      if (k == PARTS - 1) begin
        part[k] <= a * $signed(b[HIGH:LOW]);
      end else begin
        part[k] <= a * $signed({1'b0, b[HIGH:LOW]});
      end
    end
  end

  always_ff @(posedge clk) begin
    logic signed [P_W-1:0] sum;
    sum = '0;
    for (int k = 0; k < PARTS; k++) begin
      sum = sum + (P_W'(part[k]) <<< (k * SLICE));
    end
    p <= sum;
  end

endmodule
