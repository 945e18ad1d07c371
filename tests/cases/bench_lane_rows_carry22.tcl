# Lane 1's rows lose bit 22 of a & b in the second carry-save level (the sign-off draw's survivor, design review C-7)
# expect: test=doppler,then=full_pair fails with NCO_PHASE going against the change at DOPPLER 00100000

replace_line {^  // Add two bytes and a carry$} {  // Add four rows down to two, bit 22 of a \& b lost in the second level
  function automatic logic [63:0] combine_held(
    input logic [31:0] row1,
    input logic [31:0] row2,
    input logic [31:0] row3,
    input logic [31:0] row4
  );
    logic [2*WIDE-1:0] level1;
    logic [WIDE-1:0]   a;
    logic [WIDE-1:0]   b;
    logic [WIDE-1:0]   c;
    logic [WIDE-1:0]   both;
    logic [WIDE-1:0]   sum;
    logic [WIDE-1:0]   carry;

    level1 = compress(WIDE'(row1), WIDE'(row2), WIDE'(row3));
    a = level1[WIDE-1:0];
    b = level1[2*WIDE-1:WIDE];
    c = WIDE'(row4);
    both = a \& b;
    both[22] = 1'b0;
    sum = a ^ b ^ c;
    carry = (both | (a \& c) | (b \& c)) << 1;
    return {carry[31:0], sum[31:0]};
  endfunction

  // Add two bytes and a carry}

replace_line {<= combine\(rate_sum, rate_carry, lane_step_sum\[i\], lane_step_carry\[i\]\);$} {<= i == 1 ? combine_held(rate_sum, rate_carry, lane_step_sum[i], lane_step_carry[i])
                                                        : combine(rate_sum, rate_carry, lane_step_sum[i], lane_step_carry[i]);}
