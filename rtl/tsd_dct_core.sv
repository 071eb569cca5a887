module tsd_dct_core #(
  parameter int MAX_T = 3,
  parameter int TAG_W = 8,
  localparam int HALF = 2 << MAX_T
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic advance,
  input  logic [HALF-1:0][15:0] a,
  input  logic [HALF-1:0][15:0] b,
  input  logic [1:0] load,
  input  logic [1:0] source,

  input  logic in_valid,
  input  logic [2:0] in_select,
  input  logic in_four,
  input  logic [2:0] in_role,
  input  logic [2:0] in_shift,
  input  logic [TAG_W-1:0] in_tag,

  output logic out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [7:0][15:0] out_data,
  output logic busy
);

  localparam bit WIDE = (MAX_T == 3);

  // Each register holds the largest magnitude of its stage for any 9-bit residual, column pass included,
  // with the pass's four fraction bits. Prefix sums of the back end wrap inside WB, since only their final
  // values must fit. A pass input comes with two of the four fraction bits (the row input is stored shifted
  // by four, and the row result keeps two), and the other two are zero, so the outer butterfly of the wide
  // engine and level 16 of the narrow one drop them and lift their values as they leave.
  localparam int FRACTION = 4;
  localparam int LIFT = 2;
  localparam int HW = WIDE ? 20 : 16;
  localparam int W1 = WIDE ? 21 : 20;
  localparam int W2 = WIDE ? 22 : 21;
  localparam int W3 = WIDE ? 23 : 22;
  localparam int W4 = WIDE ? 24 : 23;
  localparam int W5 = WIDE ? 24 : 22;
  localparam int WB = WIDE ? 24 : 22;
  localparam int DW = WIDE ? 22 : 21;
  localparam int LIFT16 = WIDE ? 0 : LIFT;

  // Each level has a butterfly stage and a rotation stage, and a split rotation takes one stage more. The
  // wide engine adds the outer butterfly and rotation in front and the level-32 merge before rounding.
  localparam bit SPLIT_OUTER = 1'b1;
  localparam bit SPLIT16 = 1'b1;
  localparam bit SPLIT8 = 1'b1;
  localparam bit SPLIT4 = 1'b0;
  localparam bit SPLIT2 = 1'b1;
  localparam int CURRENT = 1 + SPLIT_OUTER;
  localparam int L16 = WIDE ? CURRENT + 1 : 0;
  localparam int C16 = L16 + 1 + SPLIT16;
  localparam int L8 = C16 + 1;
  localparam int C8 = L8 + 1 + SPLIT8;
  localparam int L4 = C8 + 1;
  localparam int C4 = L4 + 1 + SPLIT4;
  localparam int L2 = C4 + 1;
  localparam int C2 = L2 + 1 + SPLIT2;
  localparam int MERGE = C2 + 1;
  localparam int PREFIX = MERGE + 1;
  localparam int STAGES = WIDE ? PREFIX + 4 : PREFIX + 3;

  localparam logic [2:0] SELECT_SUM = 3'd0;
  localparam logic [2:0] SELECT_ROTATE = 3'd1;
  localparam logic [2:0] ROLE_SINGLE = 3'd0;
  localparam logic [2:0] ROLE_EVEN = 3'd1;
  localparam logic [2:0] ROLE_ODD = 3'd2;
  localparam logic [2:0] ROLE_HOLD = 3'd3;
  localparam logic [2:0] ROLE_MERGE = 3'd4;
  localparam logic [2:0] ROLE_FLUSH = 3'd5;
  localparam logic [1:0] LOAD_SUM = 2'd1;
  localparam logic [1:0] LOAD_ROTATE = 2'd2;
  localparam logic [1:0] SOURCE_HELD = 2'd0;
  localparam logic [1:0] SOURCE_B = 2'd2;
  localparam logic [1:0] SOURCE_OUTER = 2'd3;

  // round(16384 * cos(k * pi / 64))
  function automatic int cospi(input int k);
    case (k)
      1: return 16364;
      2: return 16305;
      3: return 16207;
      4: return 16069;
      5: return 15893;
      6: return 15679;
      7: return 15426;
      8: return 15137;
      9: return 14811;
      10: return 14449;
      11: return 14053;
      12: return 13623;
      13: return 13160;
      14: return 12665;
      15: return 12140;
      17: return 11003;
      18: return 10394;
      19: return 9760;
      20: return 9102;
      21: return 8423;
      22: return 7723;
      23: return 7005;
      24: return 6270;
      25: return 5520;
      26: return 4756;
      27: return 3981;
      28: return 3196;
      29: return 2404;
      30: return 1606;
      31: return 804;
      default: return 11585;
    endcase
  endfunction

  // canonical signed digits of a constant: the count, and digit d as its position times two plus its sign
  function automatic int csd_count(input int c);
    int v;
    int n;
    v = c;
    n = 0;
    for (int i = 0; i < 20; i++) begin
      if (v % 2 != 0) begin
        n++;
        v = v - (2 - v % 4);
      end
      v = v / 2;
    end
    return n;
  endfunction

  function automatic int csd_digit(input int c, input int d);
    int v;
    int n;
    int found;
    v = c;
    n = 0;
    found = 0;
    for (int i = 0; i < 20; i++) begin
      if (v % 2 != 0) begin
        if (n == d) begin
          found = 2 * i + ((v % 4 == 3) ? 1 : 0);
        end
        n++;
        v = v - (2 - v % 4);
      end
      v = v / 2;
    end
    return found;
  endfunction

  function automatic int csd_negatives(input int c);
    int n;
    n = 0;
    for (int d = 0; d < csd_count(c); d++) begin
      n += csd_digit(c, d) % 2;
    end
    return n;
  endfunction

  // rows left after some levels of 3:2 compression, and the levels down to two rows
  function automatic int rows_after(input int rows, input int levels);
    int n;
    n = rows;
    for (int l = 0; l < levels; l++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int tree_levels(input int rows);
    int n;
    int l;
    n = rows;
    l = 0;
    for (int i = 0; i < 10; i++) begin
      if (n > 2) begin
        n = 2 * (n / 3) + n % 3;
        l++;
      end
    end
    return l;
  endfunction

  // Rotations: 16 of the outer level, 8 at level 16, 4 each at levels 8, 4 and 2, and the two DC lanes.
  localparam int ROTATIONS = 38;
  localparam int RW = W4;

  function automatic int rotation_constant(input int i);
    if (i < 16) return cospi(2 * i + 1);
    if (i < 24) return cospi(4 * (i - 16) + 2);
    if (i < 28) return cospi(8 * (i - 24) + 4);
    if (i < 32) return cospi(16 * ((i - 28) % 2) + 8);
    return 11585;
  endfunction

  // A rotation of a pass input shifts by two less, which lifts its result by two.
  function automatic int rotation_shift(input int i);
    if (i < 16) return 13 - LIFT;
    if (i < 24) return 13 - LIFT16;
    if (i < 32) return 13;
    return 14;
  endfunction

  function automatic int rotation_stage(input int i);
    if (i < 16) return 1;
    if (i < 24) return L16 + 1;
    if (i < 28) return L8 + 1;
    if (i < 32) return L4 + 1;
    return L2 + 1;
  endfunction

  function automatic bit rotation_split(input int i);
    if (i < 16) return SPLIT_OUTER;
    if (i < 24) return SPLIT16;
    if (i < 28) return SPLIT8;
    if (i < 32) return SPLIT4;
    return SPLIT2;
  endfunction

  function automatic int rotation_width(input int i);
    if (i < 16) return HW;
    if (i < 24) return W1;
    if (i < 28) return W2;
    if (i < 32) return W3;
    if (i < 36) return W4;
    return DW;
  endfunction

  // The rounding shift is in_shift + 2: the row pass removes two of its four fraction bits and a_t more,
  // the column pass all four and b_t more (in_shift = b_t + 2). The shift comes one-hot from a register of
  // the stage before and is its own increment, so one adder serves every shift.
  // The range test looks at the upper bits alone, which keeps a comparator off the rounding adder.
  localparam int SHIFTS = 5;
  localparam int LEAST_SHIFT = FRACTION - LIFT;

  function automatic logic [15:0] round_clip(input logic signed [WB-1:0] v, input logic [SHIFTS-1:0] shift);
    logic signed [WB:0] sum;
    logic signed [WB:0] r;
    sum = (WB+1)'(v) + (WB+1)'({shift, {(LEAST_SHIFT - 1){1'b0}}});
    r = '0;
    for (int k = 0; k < SHIFTS; k++) begin
      if (shift[k]) begin
        r = sum >>> (LEAST_SHIFT + k);
      end
    end
    if (!r[WB] && r[WB-1:15] != '0) begin
      return 16'h7fff;
    end else if (r[WB] && r[WB-1:15] != '1) begin
      return 16'h8000;
    end
    return r[15:0];
  endfunction

  typedef struct packed {
    logic single;
    logic even;
    logic odd;
    logic hold;
    logic merge;
    logic flush;
  } roles_t;

  typedef struct packed {
    logic four;
    roles_t role;
    logic [2:0] shift;
    logic [TAG_W-1:0] tag;
  } control_t;

  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] stage_gclk;
  control_t control [STAGES+1];
  roles_t in_roles;

  // roles travel one-hot, so no stage decodes them
  assign in_roles = '{
    single: in_role == ROLE_SINGLE,
    even: in_role == ROLE_EVEN,
    odd: in_role == ROLE_ODD,
    hold: in_role == ROLE_HOLD,
    merge: in_role == ROLE_MERGE,
    flush: in_role == ROLE_FLUSH
  };

  assign control[0] = '{four: in_four, role: in_roles, shift: in_shift, tag: in_tag};

  // one gate per stage, open while the stage takes a valid op
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    control_t control_q;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(advance && (s == 0 ? in_valid : valid_q[s-1])),
      .test_en(test_en),
      .gclk(stage_gclk[s])
    );

    always_ff @(posedge stage_gclk[s]) begin
      control_q <= control[s];
    end

    assign control[s+1] = control_q;
  end

  // Each rotation is (x * c + round) >> shift, as wide as its stage. The rows of the constant's signed
  // digits meet in a tree of 3:2 compressors, and only the carry of the bits below the shift is formed;
  // the upper bits select between sums with and without a carry in. No carry chain is then longer than
  // the shift, whatever adders synthesis picks. A split rotation registers the upper bits of the tree's two
  // rows and the carry, and adds them in the next stage. A lane that does not rotate passes its value.
  logic signed [RW-1:0] rotation_in [ROTATIONS];
  logic signed [RW-1:0] rotation_pass [ROTATIONS];
  logic [ROTATIONS-1:0] rotation_take;
  logic [RW-1:0] rotation_out [ROTATIONS];

  for (genvar i = 0; i < ROTATIONS; i++) begin : g_rotation
    localparam int C = rotation_constant(i);
    localparam int D = csd_count(C);
    localparam int R = D + 1;
    localparam int LEVELS = tree_levels(R);
    localparam int SHIFT = rotation_shift(i);
    localparam int ROUND = (i >= 32 && i < 36) ? 4096 : 1 << (SHIFT - 1);
    localparam int OW = rotation_width(i);
    localparam int MW = OW / 2;
    localparam int TW = OW - MW;
    localparam int PW = SHIFT + OW;

    if (i < 16 && !WIDE) begin : g_none
      assign rotation_out[i] = '0;
    end else begin : g_tree
      logic [PW-1:0] x;
      logic [PW-1:0] rows [R];
      logic [PW-1:0] s;
      logic [PW-1:0] c;
      logic [SHIFT:0] low;
      logic [MW:0] middle [2];
      logic [TW-1:0] top [2];
      logic carry_mid;

      assign x = PW'(rotation_in[i]);

      // a negative digit adds the complement, and the constant row adds its one back
      for (genvar d = 0; d < D; d++) begin : g_digit
        localparam int POSITION = csd_digit(C, d) / 2;

        if (csd_digit(C, d) % 2 == 1) begin : g_negative
          assign rows[d] = ~(x << POSITION);
        end else begin : g_positive
          assign rows[d] = x << POSITION;
        end
      end

      assign rows[D] = PW'(ROUND + csd_negatives(C));

      for (genvar l = 0; l < LEVELS; l++) begin : g_level
        localparam int N = rows_after(R, l);
        localparam int G = N / 3;
        logic [PW-1:0] into [N];
        logic [PW-1:0] out [rows_after(R, l + 1)];

        for (genvar r = 0; r < N; r++) begin : g_into
          if (l == 0) begin : g_rows
            assign into[r] = rows[r];
          end else begin : g_previous
            assign into[r] = g_level[l-1].out[r];
          end
        end

        for (genvar g = 0; g < G; g++) begin : g_group
          assign out[2*g] = into[3*g] ^ into[3*g+1] ^ into[3*g+2];
          assign out[2*g+1] = {(into[3*g][PW-2:0] & into[3*g+1][PW-2:0]) | (into[3*g][PW-2:0] & into[3*g+2][PW-2:0])
                               | (into[3*g+1][PW-2:0] & into[3*g+2][PW-2:0]), 1'b0};
        end

        for (genvar r = 0; r < N - 3 * G; r++) begin : g_pass
          assign out[2*G+r] = into[3*G+r];
        end
      end

      assign s = g_level[LEVELS-1].out[0];
      assign c = g_level[LEVELS-1].out[1];
      assign low = {1'b0, s[SHIFT-1:0]} + {1'b0, c[SHIFT-1:0]};

      if (rotation_split(i)) begin : g_split
        localparam int STAGE = rotation_stage(i);
        logic [OW-1:0] s_q;
        logic [OW-1:0] c_q;
        logic carry_q;
        logic [OW-1:0] sum;

        always_ff @(posedge stage_gclk[STAGE]) begin
          s_q <= rotation_take[i] ? s[SHIFT+:OW] : OW'(rotation_pass[i]);
          c_q <= rotation_take[i] ? c[SHIFT+:OW] : '0;
          carry_q <= rotation_take[i] && low[SHIFT];
        end

        assign sum = s_q + c_q + OW'(carry_q);
        assign rotation_out[i] = RW'($signed(sum));
      end else begin : g_whole
        assign middle[0] = {1'b0, s[SHIFT+:MW]} + {1'b0, c[SHIFT+:MW]};
        assign middle[1] = {1'b0, s[SHIFT+:MW]} + {1'b0, c[SHIFT+:MW]} + (MW+1)'(1);
        assign top[0] = s[SHIFT+MW+:TW] + c[SHIFT+MW+:TW];
        assign top[1] = s[SHIFT+MW+:TW] + c[SHIFT+MW+:TW] + TW'(1);
        assign carry_mid = low[SHIFT] ? middle[1][MW] : middle[0][MW];
        assign rotation_out[i] = rotation_take[i] ? RW'($signed({carry_mid ? top[1] : top[0],
                                                                 low[SHIFT] ? middle[1][MW-1:0] : middle[0][MW-1:0]}))
                                                  : RW'(rotation_pass[i]);
      end
    end
  end

  // Outer level of 32 points into the held vector, and the level-16 input. Rotations at level 16 read
  // only the held vector, which keeps the input choice away from their multipliers. The pipe copies a
  // 16-point vector into it with the op before the rotation. An op that loads a rotation reads the held
  // vector, as the pipe issues it, so the outer stages carry one vector per op.
  logic signed [HW-1:0] h [16];
  logic signed [HW-1:0] h_rotate [16];
  logic [2:0] select;

  if (WIDE) begin : g_outer
    logic signed [16:0] front_q [16];
    logic signed [HW-1:0] current_q [16];
    logic signed [HW-1:0] held_q [16];
    logic front_rotate_q;
    logic front_loads_q;
    logic current_loads_q;
    logic [1:0] front_held_q;
    logic [1:0] current_held_q;
    logic [2:0] front_select_q;
    logic [2:0] current_select_q;
    logic late_loads;
    logic [1:0] late_held;
    logic [2:0] late_select;
    logic held_gclk;

    // outer butterfly
    for (genvar n = 0; n < 16; n++) begin : g_front
      logic signed [16:0] sum;
      logic signed [16:0] diff;

      assign sum = 17'($signed(a[n])) + 17'($signed(b[15-n]));
      assign diff = 17'($signed(a[n])) - 17'($signed(b[15-n]));

      always_ff @(posedge stage_gclk[0]) begin
        if (load == LOAD_ROTATE) begin
          front_q[n] <= diff;
        end else if (load == LOAD_SUM || source == SOURCE_OUTER) begin
          front_q[n] <= sum;
        end else begin
          front_q[n] <= (source == SOURCE_B) ? 17'($signed(b[n])) : 17'($signed(a[n]));
        end
      end
    end

    always_ff @(posedge stage_gclk[0]) begin
      front_rotate_q <= (load == LOAD_ROTATE);
      front_loads_q <= (load != '0);
      front_held_q <= {2{source == SOURCE_HELD}};
      front_select_q <= in_select;
    end

    // outer rotation
    for (genvar n = 0; n < 16; n++) begin : g_current
      assign rotation_in[n] = RW'(front_q[n]);
      assign rotation_pass[n] = RW'(front_q[n]) <<< LIFT;
      assign rotation_take[n] = front_rotate_q;

      always_ff @(posedge stage_gclk[CURRENT]) begin
        current_q[n] <= HW'(rotation_out[n]);
      end
    end

    if (SPLIT_OUTER) begin : g_late
      logic loads_q;
      logic [1:0] sources_q;
      logic [2:0] select_q;

      always_ff @(posedge stage_gclk[1]) begin
        loads_q <= front_loads_q;
        sources_q <= front_held_q;
        select_q <= front_select_q;
      end

      assign late_loads = loads_q;
      assign late_held = sources_q;
      assign late_select = select_q;
    end else begin : g_now
      assign late_loads = front_loads_q;
      assign late_held = front_held_q;
      assign late_select = front_select_q;
    end

    always_ff @(posedge stage_gclk[CURRENT]) begin
      current_loads_q <= late_loads;
      current_held_q <= late_held;
      current_select_q <= late_select;
    end

    // the vector of a loading op is held as it enters level 16
    tsd_clock_gate u_gate (
      .clk(clk),
      .en(advance && valid_q[CURRENT] && current_loads_q),
      .test_en(test_en),
      .gclk(held_gclk)
    );

    always_ff @(posedge held_gclk) begin
      held_q <= current_q;
    end

    for (genvar n = 0; n < 16; n++) begin : g_lane
      assign h[n] = current_held_q[n / 8] ? held_q[n] : current_q[n];
      assign h_rotate[n] = held_q[n];
    end

    assign select = current_select_q;
  end else begin : g_direct
    for (genvar n = 0; n < 8; n++) begin : g_lane
      assign h[n] = $signed(a[n]);
      assign h[8+n] = $signed(b[n]);
    end

    for (genvar n = 0; n < 16; n++) begin : g_unused
      assign rotation_in[n] = '0;
      assign rotation_pass[n] = '0;
      assign rotation_take[n] = 1'b0;
    end

    assign h_rotate = h;
    assign select = in_select;
  end

  // level 16: butterfly, or a window of four or eight lanes
  logic signed [HW:0] x16_q [8];
  logic [7:0] x16_rotate_q;

  for (genvar n = 0; n < 8; n++) begin : g_x16
    logic signed [HW:0] next;

    always_comb begin
      next = '0;
      case (select)
        SELECT_SUM: next = (HW+1)'(h[n]) + (HW+1)'(h[15-n]);
        SELECT_ROTATE: next = (HW+1)'(h_rotate[n]) - (HW+1)'(h_rotate[15-n]);
        default: begin
          for (int w = 0; w < 4; w++) begin
            if (select[1:0] == 2'(w) && 4 * w + n < 16) begin
              next = (HW+1)'(h[4*w+n]);
            end
          end
        end
      endcase
    end

    always_ff @(posedge stage_gclk[L16]) begin
      x16_q[n] <= next;
    end
  end

  always_ff @(posedge stage_gclk[L16]) begin
    x16_rotate_q <= {8{select == SELECT_ROTATE}};
  end

  // level 16: rotation
  logic signed [W1-1:0] c0_q [8];

  for (genvar n = 0; n < 8; n++) begin : g_l16
    assign rotation_in[16+n] = RW'(x16_q[n]);
    assign rotation_pass[16+n] = RW'(x16_q[n]) <<< LIFT16;
    assign rotation_take[16+n] = x16_rotate_q[n];

    always_ff @(posedge stage_gclk[C16]) begin
      c0_q[n] <= W1'(rotation_out[16+n]);
    end
  end

  // level 8: butterfly
  logic signed [W2-1:0] x8_q [8];
  logic [7:0] x8_four_q;
  logic [3:0] c1_four_q;

  always_ff @(posedge stage_gclk[L8-1]) begin
    x8_four_q <= {8{control[L8-1].four}};
  end

  for (genvar n = 0; n < 4; n++) begin : g_x8
    always_ff @(posedge stage_gclk[L8]) begin
      x8_q[n] <= x8_four_q[n] ? W2'(c0_q[n]) : W2'(c0_q[n]) + W2'(c0_q[7-n]);
      x8_q[4+n] <= x8_four_q[4+n] ? W2'(c0_q[4+n]) : W2'(c0_q[n]) - W2'(c0_q[7-n]);
    end
  end

  always_ff @(posedge stage_gclk[L8]) begin
    c1_four_q <= {4{control[L8].four}};
  end

  // level 8: rotation
  logic signed [W2-1:0] c1_q [8];

  for (genvar n = 0; n < 4; n++) begin : g_l8
    logic signed [W2-1:0] even;

    assign rotation_in[24+n] = RW'(x8_q[4+n]);
    assign rotation_pass[24+n] = RW'(x8_q[4+n]);
    assign rotation_take[24+n] = !c1_four_q[n];

    if (SPLIT8) begin : g_late
      logic signed [W2-1:0] even_q;

      always_ff @(posedge stage_gclk[L8+1]) begin
        even_q <= x8_q[n];
      end

      assign even = even_q;
    end else begin : g_now
      assign even = x8_q[n];
    end

    always_ff @(posedge stage_gclk[C8]) begin
      c1_q[n] <= even;
      c1_q[4+n] <= W2'(rotation_out[24+n]);
    end
  end

  // level 4: butterfly
  logic signed [W3-1:0] x4_q [8];

  for (genvar q = 0; q < 2; q++) begin : g_x4
    for (genvar n = 0; n < 2; n++) begin : g_lane
      always_ff @(posedge stage_gclk[L4]) begin
        x4_q[4*q+n] <= W3'(c1_q[4*q+n]) + W3'(c1_q[4*q+3-n]);
        x4_q[4*q+2+n] <= W3'(c1_q[4*q+n]) - W3'(c1_q[4*q+3-n]);
      end
    end
  end

  // level 4: rotation
  logic signed [W3-1:0] c2_q [8];

  for (genvar q = 0; q < 2; q++) begin : g_l4
    for (genvar n = 0; n < 2; n++) begin : g_lane
      logic signed [W3-1:0] even;

      assign rotation_in[28+2*q+n] = RW'(x4_q[4*q+2+n]);
      assign rotation_pass[28+2*q+n] = '0;
      assign rotation_take[28+2*q+n] = 1'b1;

      if (SPLIT4) begin : g_late
        logic signed [W3-1:0] even_q;

        always_ff @(posedge stage_gclk[L4+1]) begin
          even_q <= x4_q[4*q+n];
        end

        assign even = even_q;
      end else begin : g_now
        assign even = x4_q[4*q+n];
      end

      always_ff @(posedge stage_gclk[C4]) begin
        c2_q[4*q+n] <= even;
        c2_q[4*q+2+n] <= W3'(rotation_out[28+2*q+n]);
      end
    end
  end

  // level 2: butterfly
  logic signed [W4-1:0] x2_sum_q [4];
  logic signed [W4-1:0] x2_diff_q [4];

  for (genvar p = 0; p < 4; p++) begin : g_x2
    always_ff @(posedge stage_gclk[L2]) begin
      x2_sum_q[p] <= W4'(c2_q[2*p]) + W4'(c2_q[2*p+1]);
      x2_diff_q[p] <= W4'(c2_q[2*p]) - W4'(c2_q[2*p+1]);
    end
  end

  // Level 2 keeps only halves of its rotations and of the odd sums, so the halving is folded into the
  // rounding: (x + 4096) >> 14 equals Round2(x, 13) >> 1.
  logic signed [W4-1:0] c3_q [8];
  logic signed [DW-1:0] dc_q [2];

  for (genvar p = 0; p < 4; p++) begin : g_l2
    logic signed [W4-1:0] sum;

    assign rotation_in[32+p] = RW'(x2_diff_q[p]);
    assign rotation_pass[32+p] = '0;
    assign rotation_take[32+p] = 1'b1;

    if (SPLIT2) begin : g_late
      logic signed [W4-1:0] sum_q;

      always_ff @(posedge stage_gclk[L2+1]) begin
        sum_q <= (p % 2 == 0) ? x2_sum_q[p] : (x2_sum_q[p] >>> 1);
      end

      assign sum = sum_q;
    end else begin : g_now
      assign sum = (p % 2 == 0) ? x2_sum_q[p] : (x2_sum_q[p] >>> 1);
    end

    always_ff @(posedge stage_gclk[C2]) begin
      c3_q[2*p] <= sum;
      c3_q[2*p+1] <= W4'(rotation_out[32+p]);
    end

    if (p % 2 == 0) begin : g_dc
      assign rotation_in[36+p/2] = RW'(x2_sum_q[p]);
      assign rotation_pass[36+p/2] = '0;
      assign rotation_take[36+p/2] = 1'b1;

      always_ff @(posedge stage_gclk[C2]) begin
        dc_q[p/2] <= DW'(rotation_out[36+p/2]);
      end
    end
  end

  // The sums of the back end are built by hand. Their rows meet in 3:2 compressors, and the two rows left
  // are added in halves, the upper one chosen by the carry of the lower, so no carry chain is longer than
  // half the word whatever adders synthesis picks. The increments of complemented terms come in as the
  // free low bit of a carry row and as the carry into the lower half.
  localparam int LOW = WB / 2;

  function automatic logic [WB-1:0] halves_sum(input logic [WB-1:0] x, input logic [WB-1:0] y,
                                               input logic carry);
    logic [LOW:0] low;
    logic [WB-LOW-1:0] high [2];
    low = {1'b0, x[LOW-1:0]} + {1'b0, y[LOW-1:0]} + (LOW+1)'(carry);
    high[0] = x[WB-1:LOW] + y[WB-1:LOW];
    high[1] = x[WB-1:LOW] + y[WB-1:LOW] + (WB-LOW)'(1);
    return {low[LOW] ? high[1] : high[0], low[LOW-1:0]};
  endfunction

  // sum row in [0], carry row in [1]
  function automatic logic [1:0][WB-1:0] compress(input logic [WB-1:0] x, input logic [WB-1:0] y,
                                                  input logic [WB-1:0] z, input logic carry);
    compress[0] = x ^ y ^ z;
    compress[1] = {(x[WB-2:0] & y[WB-2:0]) | (x[WB-2:0] & z[WB-2:0]) | (y[WB-2:0] & z[WB-2:0]), carry};
  endfunction

  // Merges of levels 4 and 8, and the DC lanes. The running differences of the odd half are written out
  // per lane, so each lane is one sum of at most three terms.
  logic signed [W5-1:0] c4_q [8];
  logic signed [W5-1:0] merged [8];
  logic [7:0] merge_four_q;
  logic [1:0] merge_dc_q;

  always_ff @(posedge stage_gclk[MERGE-1]) begin
    merge_four_q <= {8{control[MERGE-1].four}};
    merge_dc_q[0] <= control[MERGE-1].role.single || control[MERGE-1].role.even;
    merge_dc_q[1] <= control[MERGE-1].role.single && control[MERGE-1].four;
  end

  always_comb begin
    logic signed [W5-1:0] x [8];
    logic signed [W5-1:0] half;
    logic [WB-1:0] rows [3];
    logic [1:0] ones;
    logic [1:0][WB-1:0] pair;
    for (int k = 0; k < 8; k++) begin
      x[k] = W5'(c3_q[k]);
    end
    half = x[4] >>> 1;

    merged[0] = merge_dc_q[0] ? W5'(dc_q[0]) : x[0];
    merged[1] = merge_four_q[1] ? x[2] : half;
    merged[2] = merge_four_q[2] ? x[1] : x[2];
    merged[4] = merge_dc_q[1] ? W5'(dc_q[1]) : merge_four_q[4] ? x[4] : x[1];

    for (int k = 3; k < 8; k++) begin
      rows = '{default: '0};
      ones = 2'b00;
      case (k)
        3: begin
          rows[0] = merge_four_q[3] ? x[3] : x[6];
          rows[1] = merge_four_q[3] ? ~x[2] : ~half;
          ones = 2'b01;
        end
        5: begin
          rows[0] = merge_four_q[5] ? x[6] : x[5];
          rows[1] = merge_four_q[5] ? '0 : ~x[6];
          rows[2] = merge_four_q[5] ? '0 : half;
          ones = {1'b0, !merge_four_q[5]};
        end
        6: begin
          rows[0] = merge_four_q[6] ? x[5] : x[3];
          rows[1] = merge_four_q[6] ? '0 : ~x[2];
          ones = {1'b0, !merge_four_q[6]};
        end
        7: begin
          rows[0] = x[7];
          rows[1] = merge_four_q[7] ? ~x[6] : ~x[5];
          rows[2] = merge_four_q[7] ? '0 : ~half;
          ones = {!merge_four_q[7], 1'b1};
        end
        default: ;
      endcase
      if (k != 4) begin
        pair = compress(rows[0], rows[1], rows[2], ones[0]);
        merged[k] = halves_sum(pair[0], pair[1], ones[1]);
      end
    end
  end

  always_ff @(posedge stage_gclk[MERGE]) begin
    c4_q <= merged;
  end

  // Running differences of levels 16 and 32 share one prefix network. Its first level subtracts for the
  // odd half of level 16, adds for the held half of level 32, and passes the lanes for the last op of
  // level 32, whose even and odd lanes then sum separately. The first two levels form one sum of four
  // terms per lane, and the third follows in the next stage.
  logic signed [WB-1:0] p2_q [8];
  logic signed [WB-1:0] pf_q [8];
  logic [7:0] lane_pass_q;
  logic [7:0] lane_odd_q;
  logic [7:0] lane_merge_q;

  always_ff @(posedge stage_gclk[MERGE]) begin
    lane_pass_q <= {8{control[MERGE].role.single || control[MERGE].role.even}};
    lane_odd_q <= {8{control[MERGE].role.odd}};
    lane_merge_q <= {8{control[MERGE].role.merge}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_p2
    logic signed [WB-1:0] u [4];
    logic signed [WB-1:0] term [4];
    logic [1:0][WB-1:0] first;
    logic [1:0][WB-1:0] second;
    logic signed [WB-1:0] next;

    // lanes k down to k-3, lane 0 halved
    for (genvar j = 0; j < 4; j++) begin : g_term
      if (k - j < 0) begin : g_none
        assign u[j] = '0;
      end else if (k - j == 0) begin : g_first
        assign u[j] = WB'(c4_q[0] >>> 1);
      end else begin : g_lane
        assign u[j] = WB'(c4_q[k-j]);
      end
    end

    // a difference adds the complement of its term
    always_comb begin
      term[0] = lane_pass_q[k] ? WB'(c4_q[k]) : u[0];
      term[2] = lane_pass_q[k] ? '0 : u[2];
      term[1] = (k < 1 || lane_pass_q[k] || lane_merge_q[k]) ? '0 : lane_odd_q[k] ? ~u[1] : u[1];
      term[3] = (k < 3 || lane_pass_q[k] || lane_merge_q[k]) ? '0 : lane_odd_q[k] ? ~u[3] : u[3];
      first = compress(term[0], term[1], term[2], lane_odd_q[k] && k >= 1);
      second = compress(first[0], first[1], term[3], lane_odd_q[k] && k >= 3);
      next = halves_sum(second[0], second[1], 1'b0);
    end

    always_ff @(posedge stage_gclk[PREFIX]) begin
      p2_q[k] <= next;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_prefix
    if (k >= 4) begin : g_add
      always_ff @(posedge stage_gclk[PREFIX+1]) begin
        pf_q[k] <= control[PREFIX+1].role.single || control[PREFIX+1].role.even ? p2_q[k] : p2_q[k] + p2_q[k-4];
      end
    end else begin : g_pass
      always_ff @(posedge stage_gclk[PREFIX+1]) begin
        pf_q[k] <= p2_q[k];
      end
    end
  end

  // At level 32 the held prefix of the even half meets the sums of the odd half. The odd outputs leave
  // with the last op, and the even ones are kept for the flush op after it.
  logic signed [WB-1:0] values [8];

  if (WIDE) begin : g_merge
    logic signed [WB-1:0] kept_q [8];
    logic signed [WB-1:0] value_q [8];
    logic kept_gclk;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(advance && valid_q[PREFIX+1] && (control[PREFIX+2].role.hold || control[PREFIX+2].role.merge)),
      .test_en(test_en),
      .gclk(kept_gclk)
    );

    always_ff @(posedge kept_gclk) begin
      for (int m = 0; m < 8; m++) begin
        if (control[PREFIX+2].role.hold) begin
          kept_q[m] <= pf_q[m];
        end else begin
          kept_q[m] <= kept_q[m] - ((m == 0) ? WB'(0) : pf_q[m-1]);
        end
      end
    end

    always_ff @(posedge stage_gclk[PREFIX+2]) begin
      for (int m = 0; m < 8; m++) begin
        if (control[PREFIX+2].role.merge) begin
          value_q[m] <= pf_q[m] - kept_q[m];
        end else if (control[PREFIX+2].role.flush) begin
          value_q[m] <= kept_q[m];
        end else begin
          value_q[m] <= pf_q[m];
        end
      end
    end

    assign values = value_q;
  end else begin : g_no_merge
    assign values = pf_q;
  end

  // rounding
  logic [7:0][SHIFTS-1:0] shift_q;

  always_ff @(posedge stage_gclk[STAGES-2]) begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < SHIFTS; j++) begin
        shift_q[k][j] <= (control[STAGES-2].shift == 3'(j));
      end
    end
  end

  always_ff @(posedge stage_gclk[STAGES-1]) begin
    for (int k = 0; k < 8; k++) begin
      out_data[k] <= round_clip(values[k], shift_q[k]);
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (advance) begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[STAGES-1] && !control[STAGES].role.hold;
  assign out_tag = control[STAGES].tag;
  assign busy = (valid_q != '0);

endmodule
