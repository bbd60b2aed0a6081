module tnr_div_pipe #(
  parameter int DEN_W = 16,
  parameter int Q_W = 17,
  parameter int COUNT = 1,
  parameter int DENS = 1,
  parameter int STAGES = 6,
  parameter int ROUNDS = 4,
  parameter int EXIT = STAGES - 1,
  parameter int STEPS = 1,
  parameter int SPLIT = 0,
  parameter int PERIOD = 5,
  parameter int TAG_W = 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [COUNT-1:0][DEN_W-1:0] in_rem,
  input  logic [COUNT-1:0][Q_W-2:0]   in_bits,
  input  logic [DENS-1:0][DEN_W-1:0]  in_den,
  input  logic [TAG_W-1:0]            in_tag,
  output logic                        out_valid,
  output logic [COUNT-1:0][Q_W-1:0]   out_quot,
  output logic [TAG_W-1:0]            out_tag
);

  // non-restoring division on a ring of STAGES registers, STEPS quotient
  // bits a stage. A job is loaded into stage 0 without a step, goes round
  // ROUNDS times and leaves from stage EXIT of its last round, after
  // STEPS * (STAGES * (ROUNDS - 1) + EXIT) steps. The first step compares
  // the dividend {in_rem, in_bits} with the divisor shifted by Q_W - 1 bits,
  // so the first quotient bit is set when the quotient does not fit, and
  // the bits after it are then meaningless. Dividend n uses divisor
  // n - (COUNT - DENS), or divisor 0 for the first COUNT - DENS + 1.
  // Jobs enter every PERIOD cycles. A new job must never meet a returning
  // one, which holds when PERIOD is prime to STAGES and at least ROUNDS.
  // the partial remainder stays in [-den, den) and is never restored, so a
  // step is a single add or subtract. Odd stages hold the complement of
  // their job, so that the inverted output of each flip-flop drives the next
  // stage directly.
  localparam int SHARED = COUNT - DENS + 1;

  function automatic int common_factor(int a, int b);
    return (b == 0) ? a : common_factor(b, a % b);
  endfunction

  if (common_factor(STAGES, PERIOD) != 1 || ROUNDS > PERIOD) begin : g_period_check
    $error("tnr_div_pipe: a new job could meet a returning one");
  end

  localparam int ROUND_W = (ROUNDS > 1) ? $clog2(ROUNDS) : 1;

  function automatic int den_of(int n);
    return (n < SHARED) ? 0 : n - SHARED + 1;
  endfunction

  // with SPLIT set, the upper bits are added for both carries and picked by
  // the carry of the lower SPLIT bits: synthesis otherwise builds short
  // remainders as a ripple that misses the clock
  localparam int LOW_W = (SPLIT > 0) ? SPLIT : (DEN_W + 2) / 2;

  function automatic logic [DEN_W+1:0] add(logic [DEN_W+1:0] a, logic [DEN_W+1:0] b, logic carry);
    logic [LOW_W:0]         low;
    logic [DEN_W+1-LOW_W:0] high_0;
    logic [DEN_W+1-LOW_W:0] high_1;
    if (SPLIT == 0) begin
      return a + b + (DEN_W + 2)'(carry);
    end
    low = {1'b0, a[LOW_W-1:0]} + {1'b0, b[LOW_W-1:0]} + (LOW_W + 1)'(carry);
    high_0 = a[DEN_W+1:LOW_W] + b[DEN_W+1:LOW_W];
    high_1 = a[DEN_W+1:LOW_W] + b[DEN_W+1:LOW_W] + 1'b1;
    return {low[LOW_W] ? high_1 : high_0, low[LOW_W-1:0]};
  endfunction

  typedef struct packed {
    logic [COUNT-1:0][DEN_W:0] rem;
    logic [COUNT-1:0][Q_W-1:0] quot;
    logic [DENS-1:0][DEN_W-1:0] den;
    logic [TAG_W-1:0]           tag;
  } job_t;

  logic               valid [STAGES];
  logic [ROUND_W-1:0] round [STAGES];
  job_t               held [STAGES];
  job_t               job [STAGES];
  job_t               stepped [STAGES];

  // one step of every dividend
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      job[s] = (s % 2 == 1) ? ~held[s] : held[s];
      stepped[s] = job[s];
      for (int n = 0; n < COUNT; n++) begin
        logic [DEN_W+1:0] sum;
        logic [DEN_W-1:0] den;
        den = job[s].den[den_of(n)];
        for (int k = 0; k < STEPS; k++) begin
          logic [DEN_W+1:0] value;
          logic [DEN_W+1:0] addend;
          value = {stepped[s].rem[n], stepped[s].quot[n][Q_W-1]};
          addend = stepped[s].rem[n][DEN_W] ? {2'b00, den} : ~{2'b00, den};
          sum = add(value, addend, !stepped[s].rem[n][DEN_W]);
          stepped[s].rem[n] = sum[DEN_W:0];
          stepped[s].quot[n] = {stepped[s].quot[n][Q_W-2:0], ~sum[DEN_W+1]};
        end
      end
    end
  end

  logic returning;
  job_t loaded;

  assign returning = valid[STAGES-1] && round[STAGES-1] != ROUND_W'(ROUNDS - 1);
  assign in_ready = !returning;

  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      loaded.rem[n] = {2'b00, in_rem[n][DEN_W-1:1]};
      loaded.quot[n] = {in_rem[n][0], in_bits[n]};
    end
    loaded.den = in_den;
    loaded.tag = in_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[0] <= returning || in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= valid[s-1] && !(s - 1 == EXIT && round[s-1] == ROUND_W'(ROUNDS - 1));
      end
    end
    if (returning) begin
      held[0] <= stepped[STAGES-1];
      round[0] <= round[STAGES-1] + ROUND_W'(1);
    end else begin
      held[0] <= loaded;
      round[0] <= '0;
    end
    for (int s = 1; s < STAGES; s++) begin
      held[s] <= (s % 2 == 1) ? ~stepped[s-1] : stepped[s-1];
      round[s] <= round[s-1];
    end
  end

  assign out_valid = valid[EXIT] && round[EXIT] == ROUND_W'(ROUNDS - 1);
  always_comb begin
    for (int n = 0; n < COUNT; n++) begin
      out_quot[n] = job[EXIT].quot[n];
    end
  end
  assign out_tag = job[EXIT].tag;

endmodule
