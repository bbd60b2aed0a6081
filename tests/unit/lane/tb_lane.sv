module tb;

  logic clk;
  logic map_done;
  logic lane_done;
  int   map_errors;
  int   lane_errors;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  map_check u_map_check (.clk(clk), .done(map_done), .errors(map_errors));
  lane_harness #(.LANES(4), .LANE(3)) u_lane (.clk(clk), .done(lane_done), .errors(lane_errors));

  initial begin
    int total;
    wait (map_done && lane_done);
    total = map_errors + lane_errors;
    if (total != 0) begin
      $error("lane unit: %0d errors", total);
    end else begin
      $display("lane unit: map and lanes match the reference");
    end
    $finish;
  end

  // a broken build fails fast
  always @(posedge clk) begin
    if (map_errors + lane_errors > 40) begin
      $error("lane unit: stopped after %0d errors", map_errors + lane_errors);
      $finish;
    end
  end

  // a run that hangs is a failure
  initial begin
    #4000000;
    $error("lane unit: timeout");
    $finish;
  end

endmodule
