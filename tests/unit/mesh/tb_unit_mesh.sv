module tb;

  localparam int BENCHES = 3;
  localparam int TIMEOUT_NS = 2000000;

  logic finished [BENCHES];
  int   errors [BENCHES];
  string names [BENCHES] = '{"tb_mesh", "tb_feat_in", "tb_xform_buf"};

  tb_mesh u_mesh (
    .finished (finished[0]),
    .errors   (errors[0])
  );

  tb_feat_in u_feat_in (
    .finished (finished[1]),
    .errors   (errors[1])
  );

  tb_xform_buf u_xform_buf (
    .finished (finished[2]),
    .errors   (errors[2])
  );

  initial begin
    int passed;
    int failed;
    logic all_done;
    all_done = 1'b0;
    for (int t = 0; t < TIMEOUT_NS / 100 && !all_done; t++) begin
      #100;
      all_done = 1'b1;
      for (int b = 0; b < BENCHES; b++) all_done = all_done && finished[b];
    end
    passed = 0;
    failed = 0;
    for (int b = 0; b < BENCHES; b++) begin
      if (finished[b] && errors[b] == 0) begin
        passed++;
        $display("%s: passed", names[b]);
      end else begin
        failed++;
        $display("%s: failed (%0d errors%s)", names[b], errors[b], finished[b] ? "" : ", did not finish");
      end
    end
    $display("mesh: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unit mesh benches failed");
    $finish;
  end

endmodule
