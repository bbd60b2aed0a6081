module tnr_clock_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic pix_active,
  input  logic cache_active,
  input  logic mesh_active,
  output logic gclk_pix,
  output logic gclk_cache,
  output logic gclk_mesh
);

  // forced on through reset and the first cycle after it
  logic reset_tail;
  logic force_on;

  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  assign force_on = rst || reset_tail;

  // sample path
  logic pix_enable;

  always_ff @(posedge clk) begin
    pix_enable <= pix_active || force_on;
  end

  tnr_clock_gate u_gate_pix (
    .clk         (clk),
    .enable      (pix_enable),
    .test_enable (scan_en),
    .gclk        (gclk_pix)
  );

  // cache controller
  logic cache_enable;

  always_ff @(posedge clk) begin
    cache_enable <= cache_active || force_on;
  end

  tnr_clock_gate u_gate_cache (
    .clk         (clk),
    .enable      (cache_enable),
    .test_enable (scan_en),
    .gclk        (gclk_cache)
  );

  // mesh units
  logic mesh_enable;

  always_ff @(posedge clk) begin
    mesh_enable <= mesh_active || force_on;
  end

  tnr_clock_gate u_gate_mesh (
    .clk         (clk),
    .enable      (mesh_enable),
    .test_enable (scan_en),
    .gclk        (gclk_mesh)
  );

endmodule
