module tnr_mesh_mul #(
  parameter int A_W = 18,
  parameter int B_W = 18
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     a,
  input  logic signed [B_W-1:0]     b,
  output logic signed [A_W+B_W-1:0] p
);

  // registered product
  always_ff @(posedge clk) begin
    p <= a * b;
  end

endmodule
