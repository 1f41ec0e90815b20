// Token-bucket update over two stages, ending in the bucket register.
module ahc_bucket
  import ahc_pkg::*;
(
  input  logic                      clk,
  input  logic [22:0]               tick_now,
  input  logic [PROFILES-1:0][15:0] cfg_rate,
  input  logic [PROFILES-1:0][15:0] cfg_burst,

  // set and chosen way, in the lookup cycle
  input  logic [3:0][22:0]          set_stamp,
  input  logic [3:0][3:0]           set_profile,
  input  logic [1:0]                way,
  input  logic [15:0]               way_tokens,
  input  logic [3:0]                fill_profile,
  input  logic [15:0]               length,
  input  logic                      charge,      // a descriptor is sent
  input  logic                      refill,      // a fill sets a full bucket
  input  logic                      refresh,     // scrub, charged nothing
  input  logic                      merge,       // the bucket register holds a newer bucket of this set
  input  logic [1:0]                merge_way,

  // second stage, written into the tag word
  output logic [15:0]               next_tokens,
  output logic [22:0]               next_stamp,
  output logic [3:0]                next_profile,
  output logic                      next_conform,
  output logic                      next_parity, // of tokens, stamp and profile

  // bucket register
  output logic [15:0]               bucket_tokens,
  output logic [22:0]               bucket_stamp,
  output logic [3:0]                bucket_profile,
  output logic                      bucket_conform
);

  logic [15:0] second_rate;
  logic [15:0] second_burst;

  // LOOKUP CYCLE
  // The elapsed time since the bucket register's own update is exactly the
  // tick advance over the two cycles between slots, so it is taken from a
  // delayed copy of the tick instead of from the register's stamp.
  logic [22:0]              tick_before;
  logic [22:0]              tick_before_last;
  logic [22:0]              advance;
  logic                     advance_long;
  logic [3:0]               set_bypass;
  logic [3:0][15:0]         set_elapsed;  // low half
  logic [3:0][6:0]          set_high;     // high halves apart
  logic [3:0]               set_borrow;   // out of the low half
  logic [3:0][15:0]         set_time;
  logic [3:0]               set_long;
  logic [3:0][3:0]          set_new_profile;
  logic [3:0][PROFILES-1:0] set_profile_hot;
  logic [PROFILES-1:0]      profile_hot;
  logic                     bypass;
  logic [15:0]              rate;
  logic [15:0]              burst;
  logic [10:0]              cost;

  always_ff @(posedge clk) begin
    tick_before <= tick_now;
    tick_before_last <= tick_before;
  end

  assign advance = tick_now - tick_before_last;
  assign advance_long = |advance[22:16];

  // Every way's elapsed time, profile and bypass choice are formed while the
  // compare picks the way, so that only a 4:1 select follows the way. A long
  // elapsed time is found from the borrow out of the low half, to keep it off
  // the full subtraction. A bypassed way takes RATE, BURST and the profile of
  // the slot now in the second stage, which the bucket register holds next.
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic       long_time;
    logic [3:0] new_profile;

    assign set_bypass[w] = merge && merge_way == 2'(w);
    assign set_elapsed[w] = tick_now[15:0] - set_stamp[w][15:0];
    assign set_high[w] = tick_now[22:16] - set_stamp[w][22:16];
    assign set_borrow[w] = tick_now[15:0] < set_stamp[w][15:0];
    assign set_time[w] = set_bypass[w] ? advance[15:0] : set_elapsed[w];

    always_comb begin
      if (set_bypass[w]) begin
        long_time = advance_long;
      end else if (set_borrow[w]) begin
        long_time = set_high[w] != 7'd1;
      end else begin
        long_time = set_high[w] != 7'd0;
      end
      if (set_bypass[w]) begin
        new_profile = next_profile;
      end else if (refill) begin
        new_profile = fill_profile;
      end else begin
        new_profile = set_profile[w];
      end
    end

    assign set_long[w] = long_time;
    assign set_new_profile[w] = new_profile;

    for (genvar p = 0; p < PROFILES; p++) begin : g_profile
      assign set_profile_hot[w][p] = !set_bypass[w] && new_profile == 4'(p);
    end
  end

  assign bypass = set_bypass[way];
  assign profile_hot = set_profile_hot[way];
  assign cost = {1'b0, length[15:6]} + {10'd0, |length[5:0]};

  // RATE and BURST, AND-OR over the one-hot profile and the bypass
  always_comb begin
    rate = second_rate & {16{bypass}};
    burst = second_burst & {16{bypass}};
    for (int p = 0; p < PROFILES; p++) begin
      rate = rate | (cfg_rate[p] & {16{profile_hot[p]}});
      burst = burst | (cfg_burst[p] & {16{profile_hot[p]}});
    end
  end

  logic [15:0] first_time;
  logic        first_long;
  logic [15:0] first_tokens;
  logic [15:0] first_rate;
  logic [15:0] first_burst;
  logic [3:0]  first_profile;
  logic [10:0] first_cost;
  logic [22:0] first_now;
  logic        first_bypass;
  logic        first_charge;
  logic        first_refill;
  logic        first_refresh;

  always_ff @(posedge clk) begin
    first_time <= set_time[way];
    first_long <= set_long[way];
    first_tokens <= way_tokens;
    first_rate <= rate;
    first_burst <= burst;
    first_profile <= set_new_profile[way];
    first_cost <= charge ? cost : 11'd0;
    first_now <= tick_now;
    first_bypass <= bypass;
    first_charge <= charge;
    first_refill <= refill;
    first_refresh <= refresh;
  end

  // FIRST STAGE, EARNED TOKENS
  // Any product of 2**16 or more fills every bucket, so the earned count
  // saturates at 2**16 and the product needs only 16 bits of elapsed time.
  // Burst and cost are set against the tokens here, ahead of the earned count.
  logic [15:0] tokens;
  logic [31:0] product;
  logic [16:0] earned;
  logic [16:0] headroom;  // burst less tokens, two's complement
  logic [16:0] shortfall; // cost less tokens, two's complement

  assign tokens = first_bypass ? bucket_tokens : first_tokens;
  assign product = first_time * first_rate;
  assign earned = ((first_long && first_rate != 16'd0) || |product[31:16]) ? 17'h10000 : {1'b0, product[15:0]};
  assign headroom = {1'b0, first_burst} - {1'b0, tokens};
  assign shortfall = {6'd0, first_cost} - {1'b0, tokens};

  logic [16:0] second_earned;
  logic [15:0] second_tokens;
  logic [16:0] second_headroom;
  logic [16:0] second_shortfall;
  logic        second_burst_conform;  // a full bucket pays the cost
  logic [15:0] second_burst_charged;
  logic [3:0]  second_profile;
  logic [22:0] second_now;
  logic        second_charge;
  logic        second_refill;
  logic        second_refresh;

  always_ff @(posedge clk) begin
    second_earned <= earned;
    second_tokens <= tokens;
    second_headroom <= headroom;
    second_shortfall <= shortfall;
    second_rate <= first_rate;
    second_burst <= first_burst;
    second_burst_conform <= first_burst >= {5'd0, first_cost};
    second_burst_charged <= first_burst - {5'd0, first_cost};
    second_profile <= first_profile;
    second_now <= first_now;
    second_charge <= first_charge;
    second_refill <= first_refill;
    second_refresh <= first_refresh;
  end

  // SECOND STAGE, CAP AND CHARGE
  // Each outcome and each comparison has its own two-input adder on the stage
  // registers, and two levels of selection follow. The parity of the new
  // bucket is selected alongside, to keep the word parity off the adders.
  logic [15:0] sum;       // tokens plus earned, below the cap
  logic [15:0] spare;     // sum less the cost
  logic        capped;    // the sum exceeds the burst
  logic        covered;   // the sum pays the cost
  logic        conform;
  logic [15:0] charged;
  logic        charged_parity;
  logic        burst_parity;
  logic        stamp_profile_parity;

  assign sum = second_tokens + second_earned[15:0];
  assign spare = second_earned[15:0] - second_shortfall[15:0];
  assign capped = second_headroom[16] || second_earned > second_headroom;
  assign covered = second_shortfall[16] || second_earned >= second_shortfall;
  assign burst_parity = ^second_burst;
  assign stamp_profile_parity = ^{second_now, second_profile};

  always_comb begin
    if (capped) begin
      conform = second_burst_conform;
      charged = second_burst_conform ? second_burst_charged : second_burst;
      charged_parity = second_burst_conform ? ^second_burst_charged : burst_parity;
    end else begin
      conform = covered;
      charged = covered ? spare : sum;
      charged_parity = covered ? ^spare : ^sum;
    end
  end

  always_comb begin
    next_stamp = second_now;
    next_profile = second_profile;
    next_conform = second_charge && conform;
    if (second_refill) begin
      next_tokens = second_burst;
      next_parity = stamp_profile_parity ^ burst_parity;
    end else if (second_charge || second_refresh) begin
      next_tokens = charged;
      next_parity = stamp_profile_parity ^ charged_parity;
    end else begin
      next_tokens = '0;
      next_profile = '0;
      next_parity = ^second_now;
    end
  end

  // BUCKET REGISTER
  always_ff @(posedge clk) begin
    bucket_tokens <= next_tokens;
    bucket_stamp <= next_stamp;
    bucket_profile <= next_profile;
    bucket_conform <= next_conform;
  end

endmodule
