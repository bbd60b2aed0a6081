module tnr_div_pipe #(
  parameter int DEN_W = 16,
  parameter int Q_W = 16,
  parameter int COUNT = 1,
  parameter int STEPS = 2,
  parameter int TAG_W = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic [COUNT-1:0][DEN_W-1:0] in_rem,
  input  logic [COUNT-1:0][Q_W-1:0]   in_bits,
  input  logic [DEN_W-1:0]            in_den,
  input  logic [TAG_W-1:0]            in_tag,
  output logic                        out_valid,
  output logic [COUNT-1:0][Q_W-1:0]   out_quot,
  output logic [TAG_W-1:0]            out_tag
);

  // non-restoring division, STEPS quotient bits a stage
  // the partial remainder stays signed in [-den, den) and is never restored,
  // so a step is a single add or subtract. in_rem must be below in_den.
  localparam int STAGES = (Q_W + STEPS - 1) / STEPS;

  logic                                 valid [STAGES+1];
  logic [COUNT-1:0][DEN_W:0]            rem   [STAGES+1];
  logic [COUNT-1:0][Q_W-1:0]            bits  [STAGES+1];
  logic [DEN_W-1:0]                     den   [STAGES+1];
  logic [TAG_W-1:0]                     tag   [STAGES+1];

  always_comb begin
    valid[0] = in_valid;
    den[0] = in_den;
    tag[0] = in_tag;
    for (int n = 0; n < COUNT; n++) begin
      rem[0][n] = {1'b0, in_rem[n]};
      bits[0][n] = in_bits[n];
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = s * STEPS;
    localparam int LAST = (FIRST + STEPS < Q_W) ? FIRST + STEPS : Q_W;

    logic [COUNT-1:0][DEN_W:0] rem_next;
    logic [COUNT-1:0][Q_W-1:0] bits_next;

    always_comb begin
      for (int n = 0; n < COUNT; n++) begin
        logic [DEN_W:0]   r;
        logic [Q_W-1:0]   b;
        logic [DEN_W+1:0] sum;
        r = rem[s][n];
        b = bits[s][n];
        for (int k = FIRST; k < LAST; k++) begin
          if (r[DEN_W]) begin
            sum = {r, b[Q_W-1]} + {2'b00, den[s]};
          end else begin
            sum = {r, b[Q_W-1]} - {2'b00, den[s]};
          end
          r = sum[DEN_W:0];
          b = {b[Q_W-2:0], ~sum[DEN_W+1]};
        end
        rem_next[n] = r;
        bits_next[n] = b;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s+1] <= 1'b0;
      end else begin
        valid[s+1] <= valid[s];
      end
      rem[s+1] <= rem_next;
      bits[s+1] <= bits_next;
      den[s+1] <= den[s];
      tag[s+1] <= tag[s];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_quot = bits[STAGES];
  assign out_tag = tag[STAGES];

endmodule
