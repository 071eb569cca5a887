module tsd_decide (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic [3:0] item_valid,
  output logic [3:0] item_ready,
  input  tsd_pkg::item_t item [4],
  input  tsd_pkg::seg_t seg [8],
  input  tsd_pkg::costs_t costs,
  output logic dec_valid,
  input  logic dec_ready,
  output logic [63:0] dec_data,
  output logic idle
);

  import tsd_pkg::*;

  typedef enum logic [2:0] {
    BLOCK_IDLE,
    BLOCK_WALK,
    BLOCK_FINISH,
    BLOCK_DECIDE,
    BLOCK_DRAIN,
    BLOCK_WRITE
  } block_state_t;

  localparam logic [1:0] OPTION_SKIP = 2'd0;
  localparam logic [1:0] OPTION_A = 2'd1;
  localparam logic [1:0] OPTION_B = 2'd2;

  // same layout as blk_sums_t, whose field name dist is a keyword in expressions
  typedef struct packed {
    logic [31:0] reserved;
    logic [23:0] cf;
    logic [31:0] distortion;
    logic [31:0] energy;
    logic [7:0] zero;
  } sums_t;

  function automatic logic [7:0] span(input logic [2:0] first, input logic [2:0] last);
    for (int i = 0; i < 8; i++) begin
      span[i] = 3'(i) >= first && 3'(i) <= last;
    end
  endfunction

  function automatic logic [15:0] double(input logic [7:0] bits);
    for (int i = 0; i < 8; i++) begin
      double[2*i] = bits[i];
      double[2*i+1] = bits[i];
    end
  endfunction

  function automatic logic [1:0] min2(input logic [1:0] a, input logic [1:0] b);
    min2 = (a < b) ? a : b;
  endfunction

  function automatic logic [1:0] max1(input logic [1:0] a);
    max1 = (a == 2'd0) ? 2'd1 : a;
  endfunction

  function automatic logic [6:0] skip_cost(input logic [2:0][6:0] cost, input logic [1:0] ctx);
    case (ctx)
      2'd0: skip_cost = cost[0];
      2'd1: skip_cost = cost[1];
      default: skip_cost = cost[2];
    endcase
  endfunction

  logic [3:0] pop;
  logic [3:0] pending;
  logic [3:0] walk_busy;
  logic [3:0] walk_last;
  logic [3:0] result_pop;
  logic stream1_started;
  logic sums_ready;
  sums_t sums0;
  sums_t sums1;

  logic apply;
  logic start;
  logic write;
  logic edge_pending;
  block_state_t block_state;
  logic [1:0] option;
  logic option_high;

  // stream 0 control item
  logic [127:0] beat;
  logic [7:0] head_cols;
  logic [7:0] head_rows;
  logic [15:0] head_cols_y;
  logic [15:0] head_rows_y;
  logic [1:0] head_bmax;
  logic [1:0] head_tx_code;
  logic [1:0] head_size_a;
  logic [1:0] head_chroma_a;
  logic [1:0] head_chroma_b;
  logic [2:0] head_x8;
  logic [2:0] head_y8;
  logic [2:0] head_last_x8;
  logic [2:0] head_last_y8;
  logic [1:0] head_skip_ctx;
  logic head_tx_ctx;

  // contexts of the superblock
  logic [15:0] above_y;
  logic [15:0] left_y;
  logic [7:0] above_u;
  logic [7:0] above_v;
  logic [7:0] left_u;
  logic [7:0] left_v;
  logic left_known;
  logic flags_load;
  logic [15:0] next_above_y;
  logic [15:0] next_left_y;
  logic [1:0][7:0] next_above_c;
  logic [1:0][7:0] next_left_c;
  logic [7:0] above_skip;
  logic [7:0] left_skip;
  logic [7:0][1:0] above_tx;
  logic [7:0][1:0] left_tx;
  logic sb_top_row;
  logic sb_first_of_row;

  // current block
  logic [2:0] block_x8;
  logic [2:0] block_y8;
  logic [2:0] block_last_x8;
  logic [2:0] block_last_y8;
  logic [7:0] block_cols;
  logic [7:0] block_rows;
  logic [15:0] block_cols_y;
  logic [15:0] block_rows_y;
  logic [1:0] block_tx_code;
  logic [1:0] block_size_a;
  logic [1:0] block_size_b;
  logic [1:0] block_chroma_a;
  logic [1:0] block_chroma_b;
  logic [15:0] block_tag;
  logic block_last_of_sb;
  logic [1:0] block_skip_ctx;
  logic block_tx_ctx;
  logic [15:0] block_rdmult;
  logic [1:0] block_mode;
  logic [3:0][7:0] size_row;
  logic [6:0] skip_zero;
  logic [8:0] fixed_a;
  logic [8:0] fixed_b;
  logic [6:0] fixed_skip;
  logic coded_a;
  logic coded_b;
  logic skip_stored;

  // walkers
  logic [15:0] a_above_y;
  logic [15:0] a_left_y;
  logic [15:0] b_above_y;
  logic [15:0] b_left_y;
  logic [1:0][7:0] a_above_c;
  logic [1:0][7:0] a_left_c;
  logic [1:0][7:0] b_above_c;
  logic [1:0][7:0] b_left_c;
  logic [20:0] term_a_y;
  logic [20:0] term_b_y;
  logic [20:0] term_a_c;
  logic [20:0] term_b_c;
  logic [23:0] sum_a;
  logic [23:0] sum_b;
  logic [25:0] total_a;
  logic [25:0] total_b;

  // decision pipeline
  logic [23:0] rate;
  logic [7:0] rdmult_byte;
  logic factor_valid;
  logic factor_high;
  logic [1:0] factor_option;
  logic [23:0] factor_rate;
  logic [7:0] factor_rdmult;
  logic part_valid;
  logic part_high;
  logic [1:0] part_option;
  logic [31:0] part;
  logic [31:0] part_dist;
  logic [31:0] product_low;
  logic [40:0] cost_total;
  logic cost_valid;
  logic [1:0] cost_option;
  logic [32:0] cost;
  logic cost_enable;
  logic cost_better;
  logic best_valid;
  logic [1:0] best_option;
  logic [32:0] best_cost;
  logic [1:0] winner;

  // output beat
  logic [31:0] chosen_dist;
  logic [1:0] chosen_tx;
  logic push;
  logic [63:0] push_data;

  // stream handshakes
  assign item_ready[0] = pending[0] || write || (block_state == BLOCK_IDLE && !edge_pending);
  assign item_ready[1] = pending[1] || write || !stream1_started;
  assign item_ready[2] = pending[2];
  assign item_ready[3] = pending[3];
  assign pop = item_valid & item_ready;

  assign apply = pop[0] && block_state == BLOCK_IDLE;
  assign start = apply && item[0].ctrl_kind == CTRL_BLOCK_START;
  assign result_pop[0] = pop[0] && pending[0];
  assign result_pop[1] = pop[1] && pending[1] && stream1_started;
  assign result_pop[2] = pop[2];
  assign result_pop[3] = pop[3];
  assign sums0 = sums_t'(item[0].payload);
  assign sums1 = sums_t'(item[1].payload);

  // the block end items stay at the heads of streams 0 and 1 until the decision is written
  assign sums_ready = item_valid[0] && item_valid[1];

  // block geometry and sizes
  assign beat = item[0].payload;
  assign head_x8 = beat[10:8];
  assign head_y8 = beat[13:11];

  always_comb begin
    logic [1:0] width_log;
    logic [1:0] height_log;
    logic [1:0] chroma_max;
    case (beat[7:4])
      4'd0: {width_log, height_log, head_bmax, chroma_max} = {2'd0, 2'd0, 2'd1, 2'd0};
      4'd1: {width_log, height_log, head_bmax, chroma_max} = {2'd0, 2'd1, 2'd1, 2'd0};
      4'd2: {width_log, height_log, head_bmax, chroma_max} = {2'd1, 2'd0, 2'd1, 2'd0};
      4'd3: {width_log, height_log, head_bmax, chroma_max} = {2'd1, 2'd1, 2'd2, 2'd1};
      4'd4: {width_log, height_log, head_bmax, chroma_max} = {2'd1, 2'd2, 2'd2, 2'd1};
      4'd5: {width_log, height_log, head_bmax, chroma_max} = {2'd2, 2'd1, 2'd2, 2'd1};
      4'd6: {width_log, height_log, head_bmax, chroma_max} = {2'd2, 2'd2, 2'd3, 2'd2};
      4'd7: {width_log, height_log, head_bmax, chroma_max} = {2'd2, 2'd3, 2'd3, 2'd2};
      4'd8: {width_log, height_log, head_bmax, chroma_max} = {2'd3, 2'd2, 2'd3, 2'd2};
      default: {width_log, height_log, head_bmax, chroma_max} = {2'd3, 2'd3, 2'd3, 2'd3};
    endcase
    head_last_x8 = head_x8 + 3'((4'd1 << width_log) - 4'd1);
    head_last_y8 = head_y8 + 3'((4'd1 << height_log) - 4'd1);
    head_cols = span(head_x8, head_last_x8);
    head_rows = span(head_y8, head_last_y8);
    head_cols_y = double(head_cols);
    head_rows_y = double(head_rows);
    head_tx_code = min2(max1(beat[18:17]), head_bmax);
    head_size_a = min2(head_tx_code, max1(seg[beat[16:14]].max_tx));
    head_chroma_a = min2(head_size_a, chroma_max);
    head_chroma_b = min2(head_size_a - 2'd1, chroma_max);
  end

  // skip and transform-size contexts
  always_comb begin
    logic above_ok;
    logic left_ok;
    logic [1:0] above_size;
    logic [1:0] left_size;
    logic [1:0] above_used;
    logic [1:0] left_used;
    above_ok = !(sb_top_row && head_y8 == 3'd0);
    left_ok = !(sb_first_of_row && head_x8 == 3'd0);
    above_size = (above_ok && !above_skip[head_x8]) ? above_tx[head_x8] : head_bmax;
    left_size = (left_ok && !left_skip[head_y8]) ? left_tx[head_y8] : head_bmax;
    above_used = above_ok ? above_size : left_size;
    left_used = left_ok ? left_size : above_size;
    head_tx_ctx = ({1'b0, above_used} + {1'b0, left_used}) > {1'b0, head_bmax};
    head_skip_ctx = {1'b0, above_ok && above_skip[head_x8]} + {1'b0, left_ok && left_skip[head_y8]};
  end

  // block sequence
  assign write = block_state == BLOCK_WRITE && !dec_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_state <= BLOCK_IDLE;
      option <= OPTION_SKIP;
      option_high <= 1'b0;
      pending <= '0;
      stream1_started <= 1'b0;
      edge_pending <= 1'b0;
    end else begin
      case (block_state)
        BLOCK_IDLE: begin
          if (start) begin
            block_state <= BLOCK_WALK;
          end
        end
        BLOCK_WALK: begin
          if (pending == '0 && walk_busy == '0 && sums_ready) begin
            block_state <= BLOCK_FINISH;
          end
        end
        BLOCK_FINISH: begin
          block_state <= BLOCK_DECIDE;
          option <= OPTION_SKIP;
          option_high <= 1'b0;
        end
        BLOCK_DECIDE: begin
          option_high <= !option_high;
          if (option_high) begin
            option <= option + 2'd1;
          end
          if (option_high && option == OPTION_B) begin
            block_state <= BLOCK_DRAIN;
          end
        end
        BLOCK_DRAIN: begin
          if (cost_valid && cost_option == OPTION_B) begin
            block_state <= BLOCK_WRITE;
            option <= winner;
          end
        end
        default: begin
          if (write) begin
            block_state <= BLOCK_IDLE;
          end
        end
      endcase

      if (start) begin
        pending <= 4'b1111;
      end else begin
        if (walk_last[0]) begin
          pending[0] <= 1'b0;
        end
        if (walk_last[1]) begin
          pending[1] <= 1'b0;
        end
        if (walk_last[2]) begin
          pending[2] <= 1'b0;
        end
        if (walk_last[3]) begin
          pending[3] <= 1'b0;
        end
      end

      if (pop[1] && !stream1_started) begin
        stream1_started <= 1'b1;
      end else if (write) begin
        stream1_started <= 1'b0;
      end

      if ((write && block_last_of_sb) || (apply && item[0].ctrl_kind == CTRL_INTRA && beat[2])) begin
        edge_pending <= 1'b1;
      end else if (!dec_valid) begin
        edge_pending <= 1'b0;
      end
    end
  end

  // block registers
  always_ff @(posedge clk) begin
    if (start) begin
      block_x8 <= head_x8;
      block_y8 <= head_y8;
      block_last_x8 <= head_last_x8;
      block_last_y8 <= head_last_y8;
      block_tx_code <= head_tx_code;
      block_size_a <= head_size_a;
      block_chroma_a <= head_chroma_a;
      block_chroma_b <= head_chroma_b;
      block_tag <= beat[47:32];
      block_last_of_sb <= beat[2];
      block_skip_ctx <= head_skip_ctx;
      block_tx_ctx <= head_tx_ctx;
      block_rdmult <= seg[beat[16:14]].rdmult;
      block_mode <= seg[beat[16:14]].skip_mode;
    end
  end

  // any nonzero transform block in each candidate, for the skip flag that VP9 stores
  always_ff @(posedge clk) begin
    if (start) begin
      coded_a <= 1'b0;
      coded_b <= 1'b0;
    end else begin
      if ((result_pop[0] && item[0].res.nz) || (result_pop[2] && item[2].res.nz)) begin
        coded_a <= 1'b1;
      end
      if ((result_pop[1] && item[1].res.nz) || (result_pop[3] && item[3].res.nz)) begin
        coded_b <= 1'b1;
      end
    end
  end

  assign block_size_b = block_size_a - 2'd1;
  assign block_cols = span(block_x8, block_last_x8);
  assign block_rows = span(block_y8, block_last_y8);
  assign block_cols_y = double(block_cols);
  assign block_rows_y = double(block_rows);

  // size costs of the block's code and context
  always_comb begin
    case (block_tx_code)
      2'd1: size_row = {16'b0, block_tx_ctx ? costs.tx8[1] : costs.tx8[0]};
      2'd2: size_row = {8'b0, block_tx_ctx ? costs.tx16[1] : costs.tx16[0]};
      2'd3: size_row = block_tx_ctx ? costs.tx32[1] : costs.tx32[0];
      default: size_row = '0;
    endcase
    skip_zero = skip_cost(costs.skip0, block_skip_ctx);
  end

  // skip and size costs settle while the block is walked
  always_ff @(posedge clk) begin
    fixed_a <= {2'b0, skip_zero} + {1'b0, size_row[block_size_a]};
    fixed_b <= {2'b0, skip_zero} + {1'b0, size_row[block_size_b]};
    fixed_skip <= (block_mode == 2'd1) ? 7'd0 : skip_cost(costs.skip1, block_skip_ctx);
  end

  // candidate walkers
  tsd_decide_walk #(
    .WIDTH(16),
    .PLANES(1)
  ) u_walk_a_y (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_col({head_x8, 1'b0}),
    .start_row({head_y8, 1'b0}),
    .load(flags_load),
    .load_above(next_above_y),
    .load_left(next_left_y),
    .size(block_size_a),
    .first_col({block_x8, 1'b0}),
    .last_col({block_last_x8, 1'b1}),
    .first_row({block_y8, 1'b0}),
    .last_row({block_last_y8, 1'b1}),
    .result_valid(result_pop[0]),
    .result(item[0].res),
    .above(a_above_y),
    .left(a_left_y),
    .last(walk_last[0]),
    .pending(walk_busy[0]),
    .term(term_a_y)
  );

  tsd_decide_walk #(
    .WIDTH(16),
    .PLANES(1)
  ) u_walk_b_y (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_col({head_x8, 1'b0}),
    .start_row({head_y8, 1'b0}),
    .load(flags_load),
    .load_above(next_above_y),
    .load_left(next_left_y),
    .size(block_size_b),
    .first_col({block_x8, 1'b0}),
    .last_col({block_last_x8, 1'b1}),
    .first_row({block_y8, 1'b0}),
    .last_row({block_last_y8, 1'b1}),
    .result_valid(result_pop[1]),
    .result(item[1].res),
    .above(b_above_y),
    .left(b_left_y),
    .last(walk_last[1]),
    .pending(walk_busy[1]),
    .term(term_b_y)
  );

  tsd_decide_walk #(
    .WIDTH(8),
    .PLANES(2)
  ) u_walk_a_c (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_col(head_x8),
    .start_row(head_y8),
    .load(flags_load),
    .load_above(next_above_c),
    .load_left(next_left_c),
    .size(block_chroma_a),
    .first_col(block_x8),
    .last_col(block_last_x8),
    .first_row(block_y8),
    .last_row(block_last_y8),
    .result_valid(result_pop[2]),
    .result(item[2].res),
    .above(a_above_c),
    .left(a_left_c),
    .last(walk_last[2]),
    .pending(walk_busy[2]),
    .term(term_a_c)
  );

  tsd_decide_walk #(
    .WIDTH(8),
    .PLANES(2)
  ) u_walk_b_c (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .start_col(head_x8),
    .start_row(head_y8),
    .load(flags_load),
    .load_above(next_above_c),
    .load_left(next_left_c),
    .size(block_chroma_b),
    .first_col(block_x8),
    .last_col(block_last_x8),
    .first_row(block_y8),
    .last_row(block_last_y8),
    .result_valid(result_pop[3]),
    .result(item[3].res),
    .above(b_above_c),
    .left(b_left_c),
    .last(walk_last[3]),
    .pending(walk_busy[3]),
    .term(term_b_c)
  );

  // candidate rates, with the block end and flag costs added once the walks are done
  assign total_a = {2'b0, sum_a}
                 + (block_state == BLOCK_FINISH ? {2'b0, sums0.cf} : {5'b0, term_a_y})
                 + (block_state == BLOCK_FINISH ? {17'b0, fixed_a} : {5'b0, term_a_c});
  assign total_b = {2'b0, sum_b}
                 + (block_state == BLOCK_FINISH ? {2'b0, sums1.cf} : {5'b0, term_b_y})
                 + (block_state == BLOCK_FINISH ? {17'b0, fixed_b} : {5'b0, term_b_c});

  always_ff @(posedge clk) begin
    if (start) begin
      sum_a <= '0;
      sum_b <= '0;
    end else begin
      sum_a <= (total_a[25:24] != 2'd0) ? '1 : total_a[23:0];
      sum_b <= (total_b[25:24] != 2'd0) ? '1 : total_b[23:0];
    end
  end

  // options in the order skip, A, B
  always_comb begin
    case (option)
      OPTION_A: rate = sum_a;
      OPTION_B: rate = sum_b;
      default: rate = {17'b0, fixed_skip};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_valid <= 1'b0;
      part_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      factor_valid <= block_state == BLOCK_DECIDE;
      part_valid <= factor_valid;
      cost_valid <= part_valid && part_high;
    end
  end

  // each rate passes twice through a 24x8 multiplier, once for each byte of rdmult
  assign rdmult_byte = option_high ? block_rdmult[15:8] : block_rdmult[7:0];

  always_comb begin
    case (part_option)
      OPTION_A: part_dist = sums0.distortion;
      OPTION_B: part_dist = sums1.distortion;
      default: part_dist = sums0.energy;
    endcase
  end

  // ((rate * rdmult + 128) >> 8) + dist
  assign cost_total = {9'b0, product_low} + {1'b0, part, 8'b0} + {1'b0, part_dist, 8'b0} + 41'd128;

  // the factors are registered ahead of the multiplier, away from the option select
  always_ff @(posedge clk) begin
    factor_option <= option;
    factor_high <= option_high;
    factor_rate <= rate;
    factor_rdmult <= rdmult_byte;
    part_option <= factor_option;
    part_high <= factor_high;
    part <= factor_rate * factor_rdmult;

    if (!part_high) begin
      product_low <= part;
    end
    cost_option <= part_option;
    cost <= cost_total[40:8];
  end

  // lowest cost, earlier option on a tie
  always_comb begin
    case (cost_option)
      OPTION_SKIP: cost_enable = block_mode != 2'd2;
      default: cost_enable = block_mode != 2'd1;
    endcase
    cost_better = cost_valid && cost_enable && (!best_valid || cost < best_cost);
    winner = cost_better ? cost_option : best_option;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (block_state == BLOCK_WALK) begin
      best_valid <= 1'b0;
    end else if (cost_better) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_better) begin
      best_option <= cost_option;
      best_cost <= cost;
    end
  end

  // The nonzero contexts live in the walkers, whose copies agree outside a block. Every context
  // change loads both, so a written decision copies the chosen candidate's flags into the other.
  assign above_y = a_above_y;
  assign left_y = a_left_y;
  assign {above_v, above_u} = a_above_c;
  assign {left_v, left_u} = a_left_c;

  always_comb begin
    flags_load = 1'b1;
    next_above_y = above_y;
    next_left_y = left_y;
    next_above_c = {above_v, above_u};
    next_left_c = {left_v, left_u};
    if (apply && item[0].ctrl_kind == CTRL_SB_START) begin
      next_above_y = beat[4] ? '0 : beat[79:64];
      next_above_c = beat[4] ? '0 : beat[95:80];
      if (beat[3] || !left_known) begin
        next_left_y = '0;
        next_left_c = '0;
      end
    end else if (apply && item[0].ctrl_kind == CTRL_INTRA) begin
      next_above_y = (above_y & ~head_cols_y) | ((beat[67:52] << {head_x8, 1'b0}) & head_cols_y);
      next_above_c[0] = (above_u & ~head_cols) | ((beat[75:68] << head_x8) & head_cols);
      next_above_c[1] = (above_v & ~head_cols) | ((beat[83:76] << head_x8) & head_cols);
      next_left_y = (left_y & ~head_rows_y) | ((beat[99:84] << {head_y8, 1'b0}) & head_rows_y);
      next_left_c[0] = (left_u & ~head_rows) | ((beat[107:100] << head_y8) & head_rows);
      next_left_c[1] = (left_v & ~head_rows) | ((beat[115:108] << head_y8) & head_rows);
    end else if (write && option == OPTION_B) begin
      next_above_y = b_above_y;
      next_left_y = b_left_y;
      next_above_c = b_above_c;
      next_left_c = b_left_c;
    end else if (write && option == OPTION_SKIP) begin
      next_above_y = above_y & ~block_cols_y;
      next_left_y = left_y & ~block_rows_y;
      next_above_c = {above_v & ~block_cols, above_u & ~block_cols};
      next_left_c = {left_v & ~block_rows, left_u & ~block_rows};
    end else if (!write) begin
      flags_load = 1'b0;
    end
  end

  // A block coded as A or B without a nonzero coefficient is stored with skip set, as a VP9 decoder stores it.
  always_comb begin
    case (option)
      OPTION_A: skip_stored = !coded_a;
      OPTION_B: skip_stored = !coded_b;
      default: skip_stored = 1'b1;
    endcase
  end

  // skip and size contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_skip <= '0;
      left_skip <= '0;
      above_tx <= '0;
      left_tx <= '0;
      sb_top_row <= 1'b0;
      sb_first_of_row <= 1'b0;
      left_known <= 1'b0;
    end else if (apply && item[0].ctrl_kind == CTRL_SB_START) begin
      above_skip <= beat[4] ? '0 : beat[103:96];
      above_tx <= beat[4] ? '0 : beat[119:104];
      sb_top_row <= beat[4];
      sb_first_of_row <= beat[3];
      left_known <= 1'b1;
      if (beat[3]) begin
        left_skip <= '0;
        left_tx <= '0;
      end
    end else if (apply && item[0].ctrl_kind == CTRL_INTRA) begin
      for (int i = 0; i < 8; i++) begin
        if (head_cols[i]) begin
          above_skip[i] <= beat[48];
          above_tx[i] <= beat[50:49];
        end
        if (head_rows[i]) begin
          left_skip[i] <= beat[48];
          left_tx[i] <= beat[50:49];
        end
      end
    end else if (write) begin
      for (int i = 0; i < 8; i++) begin
        if (block_cols[i]) begin
          above_skip[i] <= skip_stored;
          above_tx[i] <= chosen_tx;
        end
        if (block_rows[i]) begin
          left_skip[i] <= skip_stored;
          left_tx[i] <= chosen_tx;
        end
      end
    end
  end

  // decision and edge beats
  always_comb begin
    case (option)
      OPTION_A: begin
        chosen_tx = block_size_a;
        chosen_dist = sums0.distortion;
      end
      OPTION_B: begin
        chosen_tx = block_size_b;
        chosen_dist = sums1.distortion;
      end
      default: begin
        chosen_tx = block_tx_code;
        chosen_dist = sums0.energy;
      end
    endcase
    push = write || (edge_pending && !dec_valid);
    push_data[63:42] = (chosen_dist[31:22] != '0) ? '1 : chosen_dist[21:0];
    push_data[41:20] = (rate[23:22] != '0) ? '1 : rate[21:0];
    push_data[19:4] = block_tag;
    push_data[3:2] = chosen_tx;
    push_data[1] = option == OPTION_SKIP;
    push_data[0] = 1'b0;
    if (edge_pending) begin
      push_data = {7'b0, above_tx, above_skip, above_v, above_u, above_y, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      dec_valid <= 1'b0;
    end else if (push) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      dec_data <= push_data;
    end
  end

  assign idle = block_state == BLOCK_IDLE && !edge_pending && !stream1_started && !dec_valid;

  // stream order
  assert property (@(posedge clk) disable iff (!rst_n)
    apply |-> item[0].ctrl && item[0].ctrl_kind != CTRL_BLOCK_END);
  assert property (@(posedge clk) disable iff (!rst_n)
    result_pop[0] |-> !item[0].ctrl);
  assert property (@(posedge clk) disable iff (!rst_n)
    pop[1] && !stream1_started |-> item[1].ctrl && item[1].ctrl_kind == CTRL_BLOCK_START);
  assert property (@(posedge clk) disable iff (!rst_n)
    pop[1] && !stream1_started && pending[1] |-> item[1].payload[47:32] == block_tag);
  assert property (@(posedge clk) disable iff (!rst_n)
    result_pop[1] |-> !item[1].ctrl);
  assert property (@(posedge clk) disable iff (!rst_n)
    pop[2] |-> !item[2].ctrl);
  assert property (@(posedge clk) disable iff (!rst_n)
    pop[3] |-> !item[3].ctrl);
  assert property (@(posedge clk) disable iff (!rst_n)
    block_state == BLOCK_WALK && pending == '0 && sums_ready |->
      item[0].ctrl && item[0].ctrl_kind == CTRL_BLOCK_END && item[1].ctrl && item[1].ctrl_kind == CTRL_BLOCK_END);

  // the block end items are read over several cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    item_valid[0] && !item_ready[0] |=> item_valid[0] && $stable(item[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    item_valid[1] && !item_ready[1] |=> item_valid[1] && $stable(item[1]));

endmodule
