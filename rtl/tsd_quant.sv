module tsd_quant #(
  parameter bit ENERGY = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  tsd_pkg::seg_t seg [8],

  input  logic in_valid,
  output logic in_ready,
  input  tsd_pkg::coef_beat_t in_beat,

  output logic out_valid,
  input  logic out_ready,
  output tsd_pkg::tok_beat_t out_beat,

  output logic idle
);

  // a coefficient beat passes as two halves on consecutive pipeline edges, coefficients 0 and 1 first, then 2 and
  // 3, and a control item takes one slot
  typedef struct packed {
    logic ctrl;
    logic [1:0] tx;
    logic [1:0] plane;
    logic tx_first;
    logic tx_last;
    logic blk_last;
    logic second;
  } side_t;

  typedef struct packed {
    logic ctrl;
    logic [1:0] tx;
    logic [1:0] plane;
    logic tx_first;
    logic tx_last;
    logic blk_last;
    logic [15:0] tokens;
  } item_t;

  logic advance;
  logic gclk;
  logic in_take;
  logic control_take;
  logic phase_q;
  logic control_busy_q;
  logic control_gclk;
  logic [2:0] control_kind_q;
  logic [127:0] control_payload_q;

  logic [15:0] in_coef [2];
  logic in_dc;
  logic in_wide;
  logic mag_valid_q;
  side_t mag_side_q;
  logic [2:0] mag_segment_q;
  logic [15:0] mag_q [2];
  logic [16:0] mag_mul_q [2];

  logic mag_dc;
  logic part_valid_q;
  side_t part_side_q;
  logic [23:0] part_high_q [2];
  logic [14:0] part_low_q [2];
  logic [15:0] part_mag_q [2];
  logic [15:0] part_step_q [2];

  logic [24:0] rounded [2];
  logic level_valid_q;
  side_t level_side_q;
  logic [15:0] level_q [2];
  logic [15:0] level_mag_q [2];
  logic [15:0] level_step_q [2];

  logic level_wide;
  logic [3:0] token [2];
  logic [15:0] level_above [2];
  logic [15:0] step_above [2];
  logic [1:0] product_big;
  logic scaled_valid_q;
  side_t scaled_side_q;
  logic [13:0] scaled_high_q [2];
  logic [21:0] scaled_low_q [2];
  logic [16:0] scaled_minuend_q [2];
  logic scaled_big_q;
  logic [7:0] scaled_tokens_q;
  logic [13:0] scaled_energy_high_q [2];
  logic [14:0] scaled_energy_mid_q [2];
  logic [15:0] scaled_energy_low_q [2];
  logic [1:0] scaled_energy_top_q;

  logic scaled_wide;
  logic [21:0] difference [2];
  logic error_valid_q;
  side_t error_side_q;
  logic [19:0] error_q [2];
  logic error_big_q;
  logic [7:0] error_tokens_q;
  logic [30:0] error_energy_q [2];

  logic signed [19:0] high_product [2];
  logic signed [20:0] mid_product [2];
  logic term_valid_q;
  side_t term_side_q;
  logic [18:0] term_high_q [2];
  logic [19:0] term_mid_q [2];
  logic [19:0] term_low_q [2];
  logic term_big_q;
  logic [7:0] term_tokens_q;
  logic [31:0] term_energy_q;

  logic [39:0] square [2];
  logic square_valid_q;
  side_t square_side_q;
  logic [38:0] square_q [2];
  logic square_big_q;
  logic [7:0] tokens_high_q;
  logic [7:0] tokens_low_q;
  logic [31:0] square_energy_q;

  logic square_coef;
  logic square_produces;
  logic sums_gclk;
  logic [3:0] cost [2];
  logic accumulate;
  logic restart;
  logic carry_pending;
  logic [20:0] se_low_total;
  logic [20:0] se_high_total;
  logic [33:0] en_term;
  logic [19:0] en_low_total;
  logic [19:0] en_high_total;
  logic [16:0] cf_base;
  logic sums_fresh_q;
  logic [18:0] se_low_q;
  logic [18:0] en_low_q;
  logic carry_gclk;
  logic [1:0] se_carry_q;
  logic en_carry_q;
  logic [18:0] se_high_q;
  logic se_full_q;
  logic [18:0] en_high_q;
  logic en_full_q;
  logic [16:0] cf_acc_q;

  logic out_gclk;
  logic out_valid_q;
  item_t out_q;
  logic end_phase_q;
  logic end_pending;
  logic transfer;
  logic [31:0] dist_sum;
  logic [31:0] energy_sum;

  // the pipeline moves as a whole. A slot that feeds the output waits for the output register to empty, and a
  // coefficient slot waits while the sums still hold a candidate whose block end has not left.
  assign end_pending = end_phase_q || (out_valid_q && out_q.blk_last);
  assign square_coef = square_valid_q && !square_side_q.ctrl;
  assign square_produces = square_valid_q && (square_side_q.ctrl || square_side_q.second);
  assign advance = !((square_produces && out_valid_q) || (square_coef && end_pending));

  tsd_clock_gate u_gate (
    .clk(clk),
    .en(advance || !rst_n),
    .test_en(test_en),
    .gclk(gclk)
  );

  // the first half of a coefficient beat is taken with in_ready low
  assign in_ready = advance && (in_beat.ctrl ? !control_busy_q : phase_q);
  assign in_take = in_valid && (!in_beat.ctrl || !control_busy_q);
  assign control_take = in_valid && in_ready && in_beat.ctrl;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else if (in_valid && !in_beat.ctrl) begin
      phase_q <= !phase_q;
    end
  end

  // one control payload in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_busy_q <= 1'b0;
    end else if (control_take) begin
      control_busy_q <= 1'b1;
    end else if (transfer && !end_phase_q && out_q.ctrl) begin
      control_busy_q <= 1'b0;
    end
  end

  tsd_clock_gate u_control_gate (
    .clk(clk),
    .en(control_take),
    .test_en(test_en),
    .gclk(control_gclk)
  );

  always_ff @(posedge control_gclk) begin
    control_kind_q <= in_beat.ctrl_kind;
    control_payload_q <= in_beat.payload;
  end

  // magnitude and mul << w, with the DC values for the first coefficient of a transform block
  assign in_coef[0] = phase_q ? in_beat.payload[47:32] : in_beat.payload[15:0];
  assign in_coef[1] = phase_q ? in_beat.payload[63:48] : in_beat.payload[31:16];
  assign in_dc = in_beat.tx_first && !phase_q;
  assign in_wide = (in_beat.tx == 2'd3);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mag_valid_q <= 1'b0;
    end else begin
      mag_valid_q <= in_take;
    end
  end

  always_ff @(posedge gclk) begin
    mag_side_q <= '{ctrl: in_beat.ctrl, tx: in_beat.tx, plane: in_beat.plane, tx_first: in_beat.tx_first,
                    tx_last: in_beat.tx_last, blk_last: in_beat.blk_last, second: phase_q};
    mag_segment_q <= in_beat.segment;
    for (int i = 0; i < 2; i++) begin
      mag_q[i] <= in_coef[i][15] ? 16'(-in_coef[i]) : in_coef[i];
    end
    mag_mul_q[0] <= 17'(in_dc ? seg[in_beat.segment].dc_mul : seg[in_beat.segment].ac_mul) << in_wide;
    mag_mul_q[1] <= 17'(seg[in_beat.segment].ac_mul) << in_wide;
  end

  // level q = (a * (mul << w) + 2^15) >> 16, which never passes 65535 because a is at most 2^15. The partial
  // products by the high 9 and the low 8 bits of mul are summed with the rounding in the next stage. The low byte
  // of the low one cannot carry into bit 16, so it is dropped.
  assign mag_dc = mag_side_q.tx_first && !mag_side_q.second;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
    end else begin
      part_valid_q <= mag_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    part_side_q <= mag_side_q;
    for (int i = 0; i < 2; i++) begin
      part_high_q[i] <= 24'(mag_q[i]) * 24'(mag_mul_q[i][16:8]);
      part_low_q[i] <= 15'((24'(mag_q[i]) * 24'(mag_mul_q[i][7:0])) >> 8);
      part_mag_q[i] <= mag_q[i];
    end
    part_step_q[0] <= mag_dc ? seg[mag_segment_q].dc_step : seg[mag_segment_q].ac_step;
    part_step_q[1] <= seg[mag_segment_q].ac_step;
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      rounded[i] = 25'(part_high_q[i]) + 25'(part_low_q[i]) + 25'h80;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      level_valid_q <= 1'b0;
    end else begin
      level_valid_q <= part_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    level_side_q <= part_side_q;
    for (int i = 0; i < 2; i++) begin
      level_q[i] <= rounded[i][23:8];
      level_mag_q[i] <= part_mag_q[i];
      level_step_q[i] <= part_step_q[i];
    end
  end

  // tokens
  assign level_wide = (level_side_q.tx == 2'd3);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (level_q[i] <= 16'd4) begin
        token[i] = level_q[i][3:0];
      end else if (level_q[i] <= 16'd6) begin
        token[i] = 4'd5;
      end else if (level_q[i] <= 16'd10) begin
        token[i] = 4'd6;
      end else if (level_q[i] <= 16'd18) begin
        token[i] = 4'd7;
      end else if (level_q[i] <= 16'd34) begin
        token[i] = 4'd8;
      end else if (level_q[i] <= 16'd66) begin
        token[i] = 4'd9;
      end else begin
        token[i] = tsd_pkg::TOKEN_CAT6;
      end
    end
  end

  // the error e = a - (q * step >> w) is kept as f = e << w, so that f^2 is the squared error. At 32x32 it
  // comes from d = 2a + 1 - q * step as d >> 1. Only the low 21 bits of q * step are formed. Once
  // msb(q) + msb(step) reaches 20 the product is at least 2^20 and the square passes the sum limit, and below
  // that the product stays under 2^21. A square of 2^38 or more saturates the distortion, so such an error is
  // only flagged. The partial products by the high and low bytes of step are taken from the minuend in the next
  // stage.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < 16; b++) begin
        level_above[i][b] = |(level_q[i] >> b);
        step_above[i][b] = |(level_step_q[i] >> b);
      end
      product_big[i] = 1'b0;
      for (int b = 5; b < 16; b++) begin
        product_big[i] = product_big[i] || (level_above[i][b] && step_above[i][20 - b]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scaled_valid_q <= 1'b0;
    end else begin
      scaled_valid_q <= level_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    scaled_side_q <= level_side_q;
    for (int i = 0; i < 2; i++) begin
      scaled_high_q[i] <= 14'(level_q[i]) * 14'(level_step_q[i][15:8]);
      scaled_low_q[i] <= 22'(level_q[i]) * 22'(level_step_q[i][7:0]);
      scaled_minuend_q[i] <= level_wide ? {level_mag_q[i], 1'b1} : {1'b0, level_mag_q[i]};
    end
    scaled_big_q <= |product_big;
    scaled_tokens_q <= {token[1], token[0]};

    // energy terms of the high 7 and low 8 bits of a, where a = 2^15 is the only magnitude with bit 15 set
    for (int i = 0; i < 2; i++) begin
      scaled_energy_high_q[i] <= ENERGY ? 14'(level_mag_q[i][14:8]) * 14'(level_mag_q[i][14:8]) : '0;
      scaled_energy_mid_q[i] <= ENERGY ? 15'(level_mag_q[i][14:8]) * 15'(level_mag_q[i][7:0]) : '0;
      scaled_energy_low_q[i] <= ENERGY ? 16'(level_mag_q[i][7:0]) * 16'(level_mag_q[i][7:0]) : '0;
      scaled_energy_top_q[i] <= ENERGY && level_mag_q[i][15];
    end
  end

  // error
  assign scaled_wide = (scaled_side_q.tx == 2'd3);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      difference[i] = 22'(scaled_minuend_q[i]) - {scaled_high_q[i], 8'b0} - scaled_low_q[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= scaled_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    error_side_q <= scaled_side_q;
    error_big_q <= scaled_big_q;
    for (int i = 0; i < 2; i++) begin
      error_q[i] <= {difference[i][19:1], difference[i][0] && !scaled_wide};
      if (difference[i][21:19] != 3'b000 && difference[i][21:19] != 3'b111) begin
        error_big_q <= 1'b1;
      end
    end
    error_tokens_q <= scaled_tokens_q;

    for (int i = 0; i < 2; i++) begin
      error_energy_q[i] <= {scaled_energy_top_q[i], (30'(scaled_energy_high_q[i]) << 16)
                            + (30'(scaled_energy_mid_q[i]) << 9) + 30'(scaled_energy_low_q[i])};
    end
  end

  // squared error terms of the signed high and the low 10 bits of f, f^2 = h^2 << 20 + h * l << 11 + l^2
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      high_product[i] = $signed(error_q[i][19:10]) * $signed(error_q[i][19:10]);
      mid_product[i] = $signed(error_q[i][19:10]) * $signed({1'b0, error_q[i][9:0]});
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= error_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    term_side_q <= error_side_q;
    term_big_q <= error_big_q;
    for (int i = 0; i < 2; i++) begin
      term_high_q[i] <= high_product[i][18:0];
      term_mid_q[i] <= mid_product[i][19:0];
      term_low_q[i] <= error_q[i][9:0] * error_q[i][9:0];
    end
    term_tokens_q <= error_tokens_q;
    term_energy_q <= 32'(error_energy_q[0]) + 32'(error_energy_q[1]);
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      square[i] = {term_high_q[i], 20'b0} + {{9{term_mid_q[i][19]}}, term_mid_q[i], 11'b0} + 40'(term_low_q[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= term_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    square_side_q <= term_side_q;
    square_big_q <= term_big_q;
    for (int i = 0; i < 2; i++) begin
      square_q[i] <= square[i][38:0];
    end
    // the first half's tokens move down as the second half comes in
    tokens_high_q <= term_tokens_q;
    tokens_low_q <= tokens_high_q;
    square_energy_q <= term_energy_q;
  end

  // context-free cost in units of 8
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (tokens_high_q[4*i +: 4] == tsd_pkg::TOKEN_ZERO) begin
        cost[i] = 4'd0;
      end else if (tokens_high_q[4*i +: 4] <= 4'd4) begin
        cost[i] = 4'd1;
      end else if (tokens_high_q[4*i +: 4] == tsd_pkg::TOKEN_CAT6) begin
        cost[i] = 4'd15;
      end else begin
        cost[i] = tokens_high_q[4*i +: 4] - 4'd3;
      end
    end
  end

  // sums of the candidate. SE and EN saturate at 2^38, kept as a full flag beside the low 38 bits. The first
  // half after a block end starts them afresh
  assign accumulate = advance && square_coef;
  assign restart = accumulate && sums_fresh_q;

  // SE and EN are kept in 19-bit halves to keep the carry chains short. The carry out of the low half is held and
  // added into the high half on the next edge, with or without an accumulation. The block end item is read one
  // edge after the last accumulation at the earliest, so the sums are whole by then.
  assign carry_pending = (se_carry_q != 2'b00) || (ENERGY && en_carry_q);

  assign se_low_total = 21'(sums_fresh_q ? '0 : se_low_q) + 21'(square_q[0][18:0]) + 21'(square_q[1][18:0]);
  assign se_high_total = 21'(restart ? '0 : se_high_q) + 21'(restart ? '0 : se_carry_q)
                         + (accumulate ? 21'(square_q[0][38:19]) + 21'(square_q[1][38:19]) : '0);

  assign en_term = (square_side_q.tx == 2'd3) ? {square_energy_q, 2'b00} : {2'b00, square_energy_q};
  assign en_low_total = 20'(sums_fresh_q ? '0 : en_low_q) + 20'(en_term[18:0]);
  assign en_high_total = 20'(restart ? '0 : en_high_q) + 20'(!restart && en_carry_q)
                         + (accumulate ? 20'(en_term[33:19]) : '0);

  assign cf_base = sums_fresh_q ? '0 : cf_acc_q;

  tsd_clock_gate u_sums_gate (
    .clk(clk),
    .en(accumulate || !rst_n),
    .test_en(test_en),
    .gclk(sums_gclk)
  );

  always_ff @(posedge sums_gclk) begin
    if (!rst_n) begin
      sums_fresh_q <= 1'b1;
    end else begin
      sums_fresh_q <= square_side_q.blk_last && square_side_q.second;
    end
  end

  always_ff @(posedge sums_gclk) begin
    se_low_q <= se_low_total[18:0];
    en_low_q <= ENERGY ? en_low_total[18:0] : '0;
    cf_acc_q <= cf_base + 17'(cost[0]) + 17'(cost[1]);
  end

  // high halves, also clocked while a carry is pending
  tsd_clock_gate u_carry_gate (
    .clk(clk),
    .en(accumulate || carry_pending || !rst_n),
    .test_en(test_en),
    .gclk(carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    if (!rst_n) begin
      se_carry_q <= 2'b00;
      en_carry_q <= 1'b0;
    end else begin
      se_carry_q <= accumulate ? se_low_total[20:19] : 2'b00;
      en_carry_q <= ENERGY && accumulate && en_low_total[19];
    end
  end

  always_ff @(posedge carry_gclk) begin
    se_high_q <= se_high_total[18:0];
    se_full_q <= (se_full_q && !restart) || (accumulate && square_big_q) || (se_high_total[20:19] != 2'b00);
    en_high_q <= ENERGY ? en_high_total[18:0] : '0;
    en_full_q <= ENERGY && ((en_full_q && !restart) || en_high_total[19]);
  end

  // output register, loaded by the second half of a beat or by a control item
  tsd_clock_gate u_out_gate (
    .clk(clk),
    .en(advance && square_produces),
    .test_en(test_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= '{ctrl: square_side_q.ctrl, tx: square_side_q.tx, plane: square_side_q.plane,
               tx_first: square_side_q.tx_first, tx_last: square_side_q.tx_last,
               blk_last: square_side_q.blk_last && !square_side_q.ctrl, tokens: {tokens_high_q, tokens_low_q}};
  end

  // a token beat with blk_last is followed by the block end item, which frees the output register
  assign out_valid = out_valid_q || end_phase_q;
  assign transfer = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      end_phase_q <= 1'b0;
    end else begin
      if (advance && square_produces) begin
        out_valid_q <= 1'b1;
      end else if (transfer && !end_phase_q) begin
        out_valid_q <= 1'b0;
      end
      if (transfer) begin
        end_phase_q <= !end_phase_q && out_q.blk_last;
      end
    end
  end

  // block end sums, with cf below 6,144 x 15 in units of 8
  assign dist_sum = se_full_q ? '1 : {se_high_q, se_low_q[18:6]};
  assign energy_sum = en_full_q ? '1 : {en_high_q, en_low_q[18:6]};

  always_comb begin
    out_beat = '0;
    if (end_phase_q) begin
      out_beat.ctrl = 1'b1;
      out_beat.ctrl_kind = tsd_pkg::CTRL_BLOCK_END;
      out_beat.payload = {32'b0, 4'b0, cf_acc_q, 3'b000, dist_sum, ENERGY ? energy_sum : 32'b0, 8'b0};
    end else if (out_q.ctrl) begin
      out_beat.ctrl = 1'b1;
      out_beat.ctrl_kind = control_kind_q;
      out_beat.payload = control_payload_q;
    end else begin
      out_beat.payload[15:0] = out_q.tokens;
      out_beat.tx = out_q.tx;
      out_beat.plane = out_q.plane;
      out_beat.tx_first = out_q.tx_first;
      out_beat.tx_last = out_q.tx_last;
    end
  end

  assign idle = !(mag_valid_q || part_valid_q || level_valid_q || scaled_valid_q || error_valid_q || term_valid_q
                  || square_valid_q || out_valid);

  // the halves of a beat follow each other
  assert property (@(posedge clk) disable iff (!rst_n) advance && mag_valid_q && !mag_side_q.ctrl
                   && !mag_side_q.second |-> in_valid && !in_beat.ctrl);

endmodule
