module tnr_xbar_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [3:0]  in_bank,
  input  logic [7:0]  in_addr,
  input  logic        grant,
  output logic        centre_valid,
  output logic [3:0]  centre_bank,
  output logic [15:0] centre_bank_onehot,
  output logic [7:0]  centre_addr
);

  logic       skid_valid;
  logic [3:0] skid_bank;
  logic [7:0] skid_addr;
  logic       take;
  logic       centre_free;

  assign take = in_valid & in_ready;
  assign centre_free = ~centre_valid | grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (centre_free) begin
        centre_valid <= skid_valid | take;
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~skid_valid;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (centre_free) begin
      if (skid_valid) begin
        centre_bank <= skid_bank;
        centre_bank_onehot <= 16'(1) << skid_bank;
        centre_addr <= skid_addr;
      end else begin
        centre_bank <= in_bank;
        centre_bank_onehot <= 16'(1) << in_bank;
        centre_addr <= in_addr;
      end
    end
    if (take & ~centre_free) begin
      skid_bank <= in_bank;
      skid_addr <= in_addr;
    end
  end

endmodule
