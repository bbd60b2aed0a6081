module tb;

  logic clk;
  logic done [5];
  int   errors [5];

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  pix_harness #(.LANES(2)) u_lanes2 (.clk(clk), .done(done[0]), .errors(errors[0]));
  pix_harness #(.LANES(3)) u_lanes3 (.clk(clk), .done(done[1]), .errors(errors[1]));
  pix_harness #(.LANES(4)) u_lanes4 (.clk(clk), .done(done[2]), .errors(errors[2]));
  pix_harness #(.LANES(5)) u_lanes5 (.clk(clk), .done(done[3]), .errors(errors[3]));
  pix_harness #(.LANES(1)) u_lanes1 (.clk(clk), .done(done[4]), .errors(errors[4]));

  initial begin
    int total;
    wait (done[0] && done[1] && done[2] && done[3] && done[4]);
    total = errors[0] + errors[1] + errors[2] + errors[3] + errors[4];
    if (total != 0) begin
      $error("pix unit: %0d errors", total);
    end else begin
      $display("pix unit: beats in order for 1 to 5 lanes");
    end
    $finish;
  end

  always @(posedge clk) begin
    if (errors[0] + errors[1] + errors[2] + errors[3] + errors[4] > 40) begin
      $error("pix unit: stopped after %0d errors", errors[0] + errors[1] + errors[2] + errors[3] + errors[4]);
      $finish;
    end
  end

  initial begin
    #8000000;
    $error("pix unit: timeout");
    $finish;
  end

endmodule
