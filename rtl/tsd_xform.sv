module tsd_xform #(
  parameter int MAX_T = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic job_valid,
  output logic job_ready,
  input  tsd_pkg::job_t job,

  output logic rd_req,
  output tsd_pkg::res_rd_t rd,
  input  logic rd_gnt,
  input  logic [255:0] rd_data,

  output logic [1:0] buf_release,

  output logic beat_valid,
  input  logic beat_ready,
  output tsd_pkg::coef_beat_t beat,

  input  logic exercise,
  input  tsd_pkg::bist_bus_t bist,
  output logic bist_fail,

  output logic idle
);

  import tsd_pkg::*;

  localparam bit WIDE = (MAX_T == 3);
  localparam int NMAX = 4 << MAX_T;
  localparam int HALF = NMAX / 2;
  localparam int SLOTS = HALF / 4;
  localparam int GLOBAL = 2 * SLOTS;
  localparam int GW = $clog2(GLOBAL);
  localparam int ITEMS = 8;
  localparam int IW = $clog2(ITEMS);
  localparam int ORDERS = 8;
  localparam int OW = $clog2(ORDERS);
  localparam int TAG_W = 13;
  localparam int PAYLOADS = WIDE ? 2 : 1;
  localparam int BW = MAX_T;

  localparam logic [2:0] SELECT_SUM = 3'd0;
  localparam logic [2:0] SELECT_ROTATE = 3'd1;
  localparam logic [2:0] ROLE_SINGLE = 3'd0;
  localparam logic [2:0] ROLE_EVEN = 3'd1;
  localparam logic [2:0] ROLE_ODD = 3'd2;
  localparam logic [2:0] ROLE_HOLD = 3'd3;
  localparam logic [2:0] ROLE_MERGE = 3'd4;
  localparam logic [2:0] ROLE_FLUSH = 3'd5;
  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_SUM = 2'd1;
  localparam logic [1:0] LOAD_ROTATE = 2'd2;
  localparam logic [1:0] LOAD_COPY = 2'd3;
  localparam logic [1:0] SOURCE_HELD = 2'd0;
  localparam logic [1:0] SOURCE_A = 2'd1;
  localparam logic [1:0] SOURCE_B = 2'd2;
  localparam logic [1:0] SOURCE_OUTER = 2'd3;

  // items from the fetch side to the column side
  typedef struct packed {
    logic ctrl;
    logic [2:0] ctrl_kind;
    logic [1:0] t;
    logic [1:0] plane;
    logic [2:0] segment;
    logic last;
    logic [5:0] base;
    logic flip;
  } item_t;

  // band: four rows of a transform block
  typedef struct packed {
    logic [1:0] t;
    logic chroma;
    logic [GW-1:0] slot;
    logic [5:0] base;
    logic flip;
    logic [2:0] tile_row;
    logic [4:0] loaded;
    logic [2:0] done;
  } band_t;

  // op tag through the engine
  typedef struct packed {
    logic column;
    logic last;
    logic [1:0] band;
    logic [1:0] row;
    logic [1:0] t;
    logic [2:0] slot;
    logic [1:0] phase;
  } tag_t;

  // column waiting for its vector or the engine
  typedef struct packed {
    logic [1:0] halves;
    logic [1:0] t;
    logic [1:0] plane;
    logic [2:0] segment;
    logic first;
    logic last;
    logic blk_last;
  } column_t;

  // beats in output order
  typedef struct packed {
    logic ctrl;
    logic [2:0] ctrl_kind;
    logic [1:0] t;
    logic [1:0] plane;
    logic [2:0] segment;
    logic first;
    logic last;
    logic blk_last;
  } order_t;

  // Transpose buffer words of a transform block. A 32-point block fills the whole buffer, and alternate
  // ones are stored transposed, so that the next block's row pass finds its words in the order the
  // current column pass frees them. Blocks below that size take aligned runs of a ring of words that
  // restarts after each 32-point block and follows the order in which it frees them. The next 32-point
  // block then starts its rows on the words after that run (base holds the run's groups of eight) and
  // takes the run's words with its last rows.
  function automatic logic [5:0] word_of(input logic [1:0] t, input logic [5:0] base, input logic flip,
                                         input logic [2:0] row, input logic [2:0] column);
    logic [5:0] position;
    if (WIDE && t == 2'd3) begin
      position = {row + base[5:3], column};
    end else begin
      case (t)
        2'd2: position = base + {2'd0, row[1:0], column[1:0]};
        2'd1: position = base + {4'd0, row[0], column[0]};
        default: position = base;
      endcase
    end
    return flip ? {position[2:0], position[5:3]} : position;
  endfunction

  function automatic logic [1:0] row_shift(input logic [1:0] t);
    return (t == 2'd3) ? 2'd2 : (t == 2'd2) ? 2'd1 : 2'd0;
  endfunction

  // the column pass rounds off two more fraction bits than the row pass
  function automatic logic [2:0] column_shift(input logic [1:0] t);
    return (t == 2'd3) ? 3'd4 : (t == 2'd0) ? 3'd2 : 3'd3;
  endfunction

  // band buffer slots of a band
  function automatic logic [3:0] band_slots(input logic [1:0] t);
    return 4'd1 << t;
  endfunction

  // residual words of a band
  function automatic logic [4:0] band_words(input logic [1:0] t, input logic chroma);
    return chroma ? (5'd2 << t) : (5'd1 << t);
  endfunction

  // engine steps and output beats of a transform
  function automatic logic [2:0] transform_steps(input logic [1:0] t, input logic column);
    case (t)
      2'd3: return 3'd5;
      2'd2: return 3'd2;
      2'd1: return 3'd1;
      default: return column ? 3'd2 : 3'd1;
    endcase
  endfunction

  function automatic logic [3:0] transform_beats(input logic [1:0] t);
    return (t == 2'd0) ? 4'd4 : (4'd1 << t);
  endfunction

  logic advance;

  // item queue
  item_t items [ITEMS];
  item_t item_in;
  logic item_push;
  logic item_pop;
  logic [IW:0] item_wp_q;
  logic [IW:0] item_rp_q;
  logic item_space;
  item_t item_head;

  assign item_space = ((item_wp_q - item_rp_q) != (IW+1)'(ITEMS));
  assign item_head = items[item_rp_q[IW-1:0]];

  for (genvar e = 0; e < ITEMS; e++) begin : g_item
    logic gclk;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(item_push && item_wp_q[IW-1:0] == IW'(e)),
      .test_en(scan_en),
      .gclk(gclk)
    );

    item_t value_q;

    always_ff @(posedge gclk) begin
      value_q <= item_in;
    end

    assign items[e] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_wp_q <= '0;
      item_rp_q <= '0;
    end else begin
      if (item_push) item_wp_q <= item_wp_q + 1'b1;
      if (item_pop) item_rp_q <= item_rp_q + 1'b1;
    end
  end

  // control payloads in order
  logic [127:0] payloads [PAYLOADS];
  logic [1:0] payload_wp_q;
  logic [1:0] payload_rp_q;
  logic payload_push;
  logic payload_pop;
  logic payload_space;

  assign payload_space = ((payload_wp_q - payload_rp_q) != 2'(PAYLOADS));

  for (genvar e = 0; e < PAYLOADS; e++) begin : g_payload
    logic gclk;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(payload_push && (PAYLOADS == 1 || payload_wp_q[0] == e[0])),
      .test_en(scan_en),
      .gclk(gclk)
    );

    logic [127:0] value_q;

    always_ff @(posedge gclk) begin
      value_q <= job.beat;
    end

    assign payloads[e] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_wp_q <= '0;
      payload_rp_q <= '0;
    end else begin
      if (payload_push) payload_wp_q <= payload_wp_q + 2'd1;
      if (payload_pop) payload_rp_q <= payload_rp_q + 2'd1;
    end
  end

  // beat order
  order_t orders [ORDERS];
  logic [OW:0] order_wp_q;
  logic [OW:0] order_rp_q;
  order_t order_head;
  order_t order_in;
  logic order_push;
  logic order_space;

  // job intake and block enumeration
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_BLOCK,
    FETCH_BANDS
  } fetch_state_t;

  fetch_state_t fetch_q;
  logic job_take;
  logic job_is_ctrl;
  logic [1:0] release_q;
  logic rd_req_q;

  logic buf_q;
  logic [1:0] tx_q;
  logic [1:0] uvtx_q;
  logic [1:0] width_log_q;
  logic [1:0] height_log_q;
  logic [2:0] x8_q;
  logic [2:0] y8_q;
  logic [2:0] segment_q;

  logic [1:0] plane_q;
  logic [3:0] block_x_q;
  logic [3:0] block_y_q;
  logic [1:0] t_cur;
  logic [4:0] blocks_across;
  logic [4:0] blocks_down;
  logic last_block_x;
  logic last_block_y;
  logic last_plane;
  logic [3:0] origin_x;
  logic [3:0] origin_y;

  logic [5:0] ring_wp_q;
  logic flip_q;
  logic [5:0] block_base;
  logic [5:0] block_base_q;
  logic block_flip_q;

  function automatic logic [1:0] width_log(input logic [3:0] bsize);
    case (bsize)
      4'd0, 4'd1: return 2'd0;
      4'd2, 4'd3, 4'd4: return 2'd1;
      4'd5, 4'd6, 4'd7: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] height_log(input logic [3:0] bsize);
    case (bsize)
      4'd0, 4'd2: return 2'd0;
      4'd1, 4'd3, 4'd5: return 2'd1;
      4'd4, 4'd6, 4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  assign job_is_ctrl = (job.kind != JOB_SB_END);
  assign job_ready = (fetch_q == FETCH_IDLE) && (job_is_ctrl ? (item_space && payload_space) : !rd_req_q);
  assign job_take = job_valid && job_ready;

  assign t_cur = (plane_q == 2'd0) ? tx_q : uvtx_q;
  assign blocks_across = (plane_q == 2'd0) ? ((5'd2 << width_log_q) >> t_cur) : ((5'd1 << width_log_q) >> t_cur);
  assign blocks_down = (plane_q == 2'd0) ? ((5'd2 << height_log_q) >> t_cur) : ((5'd1 << height_log_q) >> t_cur);
  assign last_block_x = ({1'b0, block_x_q} == blocks_across - 5'd1);
  assign last_block_y = ({1'b0, block_y_q} == blocks_down - 5'd1);
  assign last_plane = (plane_q == 2'd2);
  assign origin_x = ((plane_q == 2'd0) ? {x8_q, 1'b0} : {1'b0, x8_q}) + (block_x_q << t_cur);
  assign origin_y = ((plane_q == 2'd0) ? {y8_q, 1'b0} : {1'b0, y8_q}) + (block_y_q << t_cur);

  // block base in the word ring
  always_comb begin
    case (t_cur)
      2'd0: block_base = ring_wp_q;
      2'd1: block_base = (ring_wp_q + 6'd3) & 6'b111100;
      2'd2: block_base = (ring_wp_q + 6'd15) & 6'b110000;
      default: block_base = {ring_wp_q[5:3] + 3'(ring_wp_q[2:0] != '0), 3'd0};
    endcase
  end

  logic block_push;

  assign block_push = (fetch_q == FETCH_BLOCK) && item_space;
  assign item_push = (job_take && job_is_ctrl) || block_push;
  assign payload_push = job_take && job_is_ctrl;

  always_comb begin
    item_in = '0;
    if (fetch_q == FETCH_IDLE) begin
      item_in.ctrl = 1'b1;
      item_in.ctrl_kind = (job.kind == JOB_INTER) ? CTRL_BLOCK_START
                        : (job.kind == JOB_INTRA) ? CTRL_INTRA : CTRL_SB_START;
    end else begin
      item_in.t = t_cur;
      item_in.plane = plane_q;
      item_in.segment = segment_q;
      item_in.last = last_plane && last_block_x && last_block_y;
      item_in.base = block_base;
      item_in.flip = flip_q;
    end
  end

  // band records
  band_t bands_q [4];
  logic [2:0] band_wp_q;
  logic [2:0] band_ip_q;
  logic [2:0] band_bp_q;
  logic [2:0] band_count;
  logic [GLOBAL-1:0] slots_used_q;
  logic [GW-1:0] slot_wp_q;
  logic [GW-1:0] slot_start;
  logic band_alloc;
  logic [GW-1:0] word_slot;
  logic slot_free;
  logic band_retire;

  // band being fetched
  logic band_open_q;
  logic [2:0] band_tr_q;
  logic [3:0] word_q;
  logic [1:0] band_cur_q;
  logic [GW-1:0] band_slot_q;
  logic word_chroma;
  logic word_half;
  logic [2:0] word_column;
  logic [3:0] word_x;
  logic [3:0] word_y;
  logic [7:0] word_addr;
  logic request_free;
  logic load_request;
  logic last_word;

  // aligned first slot
  always_comb begin
    logic [GW-1:0] mask;
    mask = GW'(band_slots(t_cur) - 4'd1);
    slot_start = (slot_wp_q + mask) & ~mask;
  end

  assign word_chroma = (plane_q != 2'd0);
  assign word_half = word_chroma && word_q[0];
  assign word_column = word_chroma ? word_q[3:1] : word_q[2:0];
  assign word_x = origin_x + 4'(word_column);
  assign word_y = origin_y + 4'(band_tr_q);
  assign word_addr = word_chroma ? {word_y[2:0], word_x[2:0], (plane_q == 2'd2), word_half}
                                 : {word_y[3:1], word_x[3:1], word_y[0], word_x[0]};
  assign last_word = (5'(word_q) == band_words(t_cur, word_chroma) - 5'd1);

  assign request_free = !rd_req_q || rd_gnt;
  assign band_count = band_wp_q - band_bp_q;

  // A word may load once its slot has been written back, so a band fills behind the write-back of the one
  // before it.
  assign word_slot = (band_open_q ? band_slot_q : slot_start) + GW'(word_column);
  assign slot_free = word_half || !slots_used_q[word_slot];
  assign band_alloc = (fetch_q == FETCH_BANDS) && !band_open_q && request_free && band_count != 3'd4 && slot_free;
  assign load_request = (fetch_q == FETCH_BANDS) && request_free && slot_free && (band_open_q || band_alloc);

  res_rd_t rd_q;
  logic [1:0] request_band_q;
  logic [GW-1:0] request_slot_q;
  logic request_chroma_q;
  logic request_half_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_req_q <= 1'b0;
    end else if (request_free) begin
      rd_req_q <= load_request;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      rd_q <= '{buf_id: buf_q, addr: word_addr};
      request_band_q <= band_open_q ? band_cur_q : band_wp_q[1:0];
      request_slot_q <= word_slot;
      request_chroma_q <= word_chroma;
      request_half_q <= word_half;
    end
  end

  assign rd_req = rd_req_q;
  assign rd = rd_q;

  // fetch sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= FETCH_IDLE;
      release_q <= '0;
      ring_wp_q <= '0;
      flip_q <= 1'b0;
      band_open_q <= 1'b0;
      plane_q <= '0;
      block_x_q <= '0;
      block_y_q <= '0;
      band_tr_q <= '0;
      word_q <= '0;
    end else begin
      release_q <= '0;
      case (fetch_q)
        FETCH_IDLE: begin
          if (job_take) begin
            if (job.kind == JOB_SB_END) begin
              release_q[job.buf_id] <= 1'b1;
            end else if (job.kind == JOB_INTER) begin
              fetch_q <= FETCH_BLOCK;
              plane_q <= '0;
              block_x_q <= '0;
              block_y_q <= '0;
            end
          end
        end
        FETCH_BLOCK: begin
          if (block_push) begin
            fetch_q <= FETCH_BANDS;
            band_tr_q <= '0;
            word_q <= '0;
            block_base_q <= block_base;
            block_flip_q <= flip_q;
            if (WIDE && t_cur == 2'd3) begin
              flip_q <= !flip_q;
              ring_wp_q <= '0;
            end else begin
              ring_wp_q <= block_base + (6'd1 << (2 * t_cur));
            end
          end
        end
        default: begin
          if (load_request) begin
            band_open_q <= 1'b1;
            if (band_alloc) begin
              band_cur_q <= band_wp_q[1:0];
              band_slot_q <= slot_start;
            end
            if (last_word) begin
              word_q <= '0;
              band_open_q <= 1'b0;
              if (band_tr_q == 3'((4'd1 << t_cur) - 4'd1)) begin
                band_tr_q <= '0;
                if (!last_block_x) begin
                  block_x_q <= block_x_q + 4'd1;
                  fetch_q <= FETCH_BLOCK;
                end else if (!last_block_y) begin
                  block_x_q <= '0;
                  block_y_q <= block_y_q + 4'd1;
                  fetch_q <= FETCH_BLOCK;
                end else if (!last_plane) begin
                  block_x_q <= '0;
                  block_y_q <= '0;
                  plane_q <= plane_q + 2'd1;
                  fetch_q <= FETCH_BLOCK;
                end else begin
                  fetch_q <= FETCH_IDLE;
                end
              end else begin
                band_tr_q <= band_tr_q + 3'd1;
              end
            end else begin
              word_q <= word_q + 4'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (job_take && job.kind == JOB_INTER) begin
      buf_q <= job.buf_id;
      tx_q <= job.tx;
      uvtx_q <= job.uvtx;
      width_log_q <= width_log(job.beat[7:4]);
      height_log_q <= height_log(job.beat[7:4]);
      x8_q <= job.beat[10:8];
      y8_q <= job.beat[13:11];
      segment_q <= job.beat[16:14];
    end
  end

  assign buf_release = release_q;

  // read return, two cycles after the grant
  logic [1:0] return_valid_q;
  logic [1:0] return_band_q [2];
  logic [GW-1:0] return_slot_q [2];
  logic [1:0] return_chroma_q;
  logic [1:0] return_half_q;
  logic arrive;
  logic [1:0] arrive_band;
  logic [GW-1:0] arrive_slot;
  logic arrive_chroma;
  logic arrive_half;
  logic [3:0][3:0][8:0] arrive_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[0], rd_req_q && rd_gnt};
    end
  end

  always_ff @(posedge clk) begin
    return_band_q[0] <= request_band_q;
    return_band_q[1] <= return_band_q[0];
    return_slot_q[0] <= request_slot_q;
    return_slot_q[1] <= return_slot_q[0];
    return_chroma_q <= {return_chroma_q[0], request_chroma_q};
    return_half_q <= {return_half_q[0], request_half_q};
  end

  assign arrive = return_valid_q[1];
  assign arrive_band = return_band_q[1];
  assign arrive_slot = return_slot_q[1];
  assign arrive_chroma = return_chroma_q[1];
  assign arrive_half = return_half_q[1];

  // chroma rows go to both row pairs
  for (genvar i = 0; i < 4; i++) begin : g_arrive_row
    for (genvar j = 0; j < 4; j++) begin : g_sample
      assign arrive_rows[i][j] = arrive_chroma ? rd_data[108 * (i % 2) + 72 + 9 * j +: 9]
                                               : rd_data[108 * (i / 2) + 36 * (i % 2) + 9 * j +: 9];
    end
  end

  // Band buffer of eight rows. Rows 4..7 continue rows 0..3 for the largest size, and smaller bands take
  // slots (tiles) of rows 0..3 or of rows 4..7. Samples are stored shifted left by four, as the row pass
  // takes them.
  logic [15:0] band_buf [8][HALF];
  logic [HALF-1:0][15:0] result_lo;
  logic [HALF-1:0][15:0] result_hi;
  logic [7:0][HALF-1:0] result_write;

  for (genvar r = 0; r < 8; r++) begin : g_band_row
    for (genvar p = 0; p < HALF; p++) begin : g_band_cell
      logic load;
      logic gclk;
      logic [15:0] cell_q;

      assign load = arrive && int'(arrive_slot) == SLOTS * (r / 4) + p / 4
                    && (!arrive_chroma || arrive_half == ((r % 4) >= 2));

      tsd_clock_gate u_gate (
        .clk(clk),
        .en(load || result_write[r][p]),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        if (load) begin
          cell_q <= {{3{arrive_rows[r % 4][p % 4][8]}}, arrive_rows[r % 4][p % 4], 4'b0000};
        end else begin
          cell_q <= (r < 4) ? result_lo[p] : result_hi[p];
        end
      end

      assign band_buf[r][p] = cell_q;
    end
  end

  // column vector, two halves
  logic [15:0] column_vec [2][HALF];
  logic [2:0] fill_valid_q;
  logic [GW-1:0] fill_slot_q [3];
  logic [1:0] fill_column_q [3];
  logic [2:0] fill_tile_q;
  logic fill_valid;
  logic [GW-1:0] fill_slot;
  logic [1:0] fill_column;
  logic fill_tile;
  logic [255:0] xbuf_rdata;

  assign fill_valid = fill_valid_q[2];
  assign fill_slot = fill_slot_q[2];
  assign fill_column = fill_column_q[2];
  assign fill_tile = fill_tile_q[2];

  function automatic logic [15:0] tile_value(input logic [255:0] word, input int i, input int j);
    return word[16 * (4 * i + j) +: 16];
  endfunction

  // a 4x4 tile fills its slots at once, transposed
  for (genvar g = 0; g < GLOBAL; g++) begin : g_vec_slot
    logic gclk;
    logic take;
    logic [15:0] cells_q [4];

    assign take = fill_valid && (fill_tile ? (!WIDE || int'(fill_slot) / 4 == g / 4) : (int'(fill_slot) == g));

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(take),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int i = 0; i < 4; i++) begin
        cells_q[i] <= fill_tile ? tile_value(xbuf_rdata, i, g % 4) : tile_value(xbuf_rdata, i, int'(fill_column));
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_cell
      assign column_vec[g / SLOTS][4 * (g % SLOTS) + i] = cells_q[i];
    end
  end

  // column side: item walk and vector fill
  logic walk_active_q;
  item_t walk_item_q;
  logic [4:0] walk_column_q;
  logic [2:0] walk_tile_q;
  logic [1:0] walk_halves_q;
  logic [1:0] half_next_q;
  logic [1:0] halves_busy_q;
  logic [1:0] halves_release;
  logic [1:0] walk_halves;
  logic walk_first;
  logic walk_ok;
  logic walk_read;
  logic walk_last_read;
  logic [5:0] walk_word;
  logic [2:0] walk_tiles;
  logic walk_last_column;
  logic order_push_ctrl;
  column_t prep_q [2];
  logic [1:0] prep_count_q;
  logic prep_wp_q;
  logic prep_rp_q;
  logic [3:0] prep_landed_q [2];
  logic [3:0] prep_need_q [2];
  logic prep_push;
  logic prep_pop;
  logic fill_land_prep_q [3];
  column_t prep_head;
  logic prep_ready;
  logic read_grant;
  logic [63:0] occupied_q;

  // halves taken by a column
  always_comb begin
    if (walk_item_q.t == 2'(MAX_T) || (!WIDE && walk_item_q.t == 2'd0)) begin
      walk_halves = 2'b11;
    end else begin
      walk_halves = half_next_q;
    end
  end

  // The first read of a column claims its halves and may be decided in the cycle that frees them, since
  // its word lands three cycles later.
  assign walk_tiles = (walk_item_q.t == 2'd0) ? 3'd0 : 3'((4'd1 << walk_item_q.t) - 4'd1);
  assign walk_last_column = (walk_item_q.t == 2'd0) || (walk_column_q == 5'((6'd4 << walk_item_q.t) - 6'd1));
  assign walk_word = word_of(walk_item_q.t, walk_item_q.base, walk_item_q.flip, walk_tile_q, walk_column_q[4:2]);
  assign walk_first = (walk_tile_q == '0);
  assign walk_ok = !walk_first || (prep_count_q != 2'd2 && ((halves_busy_q & ~halves_release & walk_halves) == '0));
  assign walk_read = walk_active_q && walk_ok && occupied_q[walk_word];
  assign walk_last_read = (walk_tile_q == walk_tiles);
  assign prep_push = read_grant && walk_first;

  // control items pass behind the queued columns
  assign order_push_ctrl = !walk_active_q && item_rp_q != item_wp_q && item_head.ctrl && prep_count_q == '0
                           && order_space;
  assign item_pop = order_push_ctrl || (read_grant && walk_last_read && walk_last_column);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active_q <= 1'b0;
      half_next_q <= 2'b01;
      walk_column_q <= '0;
      walk_tile_q <= '0;
    end else begin
      if (!walk_active_q) begin
        if (item_rp_q != item_wp_q && !item_head.ctrl) begin
          walk_active_q <= 1'b1;
          walk_item_q <= item_head;
          walk_column_q <= '0;
          walk_tile_q <= '0;
        end
      end else if (read_grant) begin
        if (walk_first) begin
          walk_halves_q <= walk_halves;
          if (walk_halves != 2'b11) begin
            half_next_q <= {half_next_q[0], half_next_q[1]};
          end
        end
        walk_tile_q <= walk_tile_q + 3'd1;
        if (walk_last_read) begin
          walk_tile_q <= '0;
          walk_column_q <= walk_column_q + 5'd1;
          if (walk_last_column) begin
            walk_active_q <= 1'b0;
          end
        end
      end
    end
  end

  // queued columns
  always_ff @(posedge clk) begin
    if (prep_push) begin
      prep_q[prep_wp_q] <= '{halves: walk_halves, t: walk_item_q.t, plane: walk_item_q.plane,
                             segment: walk_item_q.segment, first: (walk_column_q == '0), last: walk_last_column,
                             blk_last: walk_last_column && walk_item_q.last};
      prep_need_q[prep_wp_q] <= 4'(walk_tiles) + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_count_q <= '0;
      prep_wp_q <= 1'b0;
      prep_rp_q <= 1'b0;
      prep_landed_q[0] <= '0;
      prep_landed_q[1] <= '0;
      halves_busy_q <= '0;
    end else begin
      prep_count_q <= prep_count_q + (prep_push ? 2'd1 : 2'd0) - (prep_pop ? 2'd1 : 2'd0);
      if (prep_push) begin
        prep_wp_q <= !prep_wp_q;
        prep_landed_q[prep_wp_q] <= '0;
      end
      if (prep_pop) begin
        prep_rp_q <= !prep_rp_q;
      end
      if (fill_valid) begin
        prep_landed_q[fill_land_prep_q[2]] <= prep_landed_q[fill_land_prep_q[2]] + 4'd1;
      end
      halves_busy_q <= (halves_busy_q & ~halves_release) | (prep_push ? walk_halves : 2'b00);
    end
  end

  // ready as the last word lands
  assign prep_head = prep_q[prep_rp_q];
  assign prep_ready = (prep_count_q != '0)
                      && (prep_landed_q[prep_rp_q] + ((fill_valid && fill_land_prep_q[2] == prep_rp_q) ? 4'd1 : 4'd0)
                          == prep_need_q[prep_rp_q]);

  // transpose buffer port, column reads first
  logic xbuf_ce_q;
  logic xbuf_we_q;
  logic [5:0] xbuf_addr_q;
  logic [15:0][15:0] xbuf_wdata_q;
  logic [255:0] xbuf_wdata;
  logic write_back;
  logic write_grant;
  logic [5:0] write_word;
  band_t retire_band;
  logic [3:0] write_count_q;
  logic [GW-1:0] write_slot;
  logic [3:0][3:0][15:0] write_tile;

  assign read_grant = walk_read;
  assign retire_band = bands_q[band_bp_q[1:0]];
  assign write_word = word_of(retire_band.t, retire_band.base, retire_band.flip, retire_band.tile_row,
                              3'(write_count_q));
  assign write_back = (band_bp_q != band_ip_q) && retire_band.done == 3'd4;
  assign write_grant = write_back && !read_grant && !occupied_q[write_word];
  assign write_slot = retire_band.slot + GW'(write_count_q);
  assign band_retire = write_grant && (write_count_q == band_slots(retire_band.t) - 4'd1);

  always_comb begin
    write_tile = '0;
    for (int g = 0; g < GLOBAL; g++) begin
      if (write_slot == GW'(g)) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            write_tile[i][j] = band_buf[4 * (g / SLOTS) + i][4 * (g % SLOTS) + j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbuf_ce_q <= 1'b0;
      xbuf_we_q <= 1'b0;
      write_count_q <= '0;
    end else begin
      xbuf_ce_q <= read_grant || write_grant;
      xbuf_we_q <= write_grant;
      if (write_grant) begin
        write_count_q <= band_retire ? 4'd0 : write_count_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      xbuf_addr_q <= walk_word;
    end else if (write_grant) begin
      xbuf_addr_q <= write_word;
    end
  end

  logic wdata_gclk;

  tsd_clock_gate u_wdata_gate (
    .clk(clk),
    .en(write_grant),
    .test_en(scan_en),
    .gclk(wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        xbuf_wdata_q[4 * i + j] <= write_tile[i][j];
      end
    end
  end

  assign xbuf_wdata = xbuf_wdata_q;

  tsd_sram_64x256 u_xbuf (
    .clk(clk),
    .rst_n(rst_n),
    .ce(xbuf_ce_q),
    .we(xbuf_we_q),
    .addr(xbuf_addr_q),
    .wdata(xbuf_wdata),
    .rdata(xbuf_rdata),
    .exercise(exercise),
    .bist(bist),
    .bist_fail(bist_fail)
  );

  // tiles written and not yet read out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      for (int w = 0; w < 64; w++) begin
        if (write_grant && write_word == 6'(w)) begin
          occupied_q[w] <= 1'b1;
        end else if (read_grant && walk_word == 6'(w) && (walk_item_q.t == 2'd0 || walk_column_q[1:0] == 2'd3)) begin
          occupied_q[w] <= 1'b0;
        end
      end
    end
  end

  // read data three cycles after the decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= {fill_valid_q[1:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q[0] <= ((walk_first ? walk_halves : walk_halves_q) == 2'b10) ? GW'(SLOTS) + GW'(walk_tile_q)
                                                                             : GW'(walk_tile_q);
    fill_slot_q[1] <= fill_slot_q[0];
    fill_slot_q[2] <= fill_slot_q[1];
    fill_column_q[0] <= walk_column_q[1:0];
    fill_column_q[1] <= fill_column_q[0];
    fill_column_q[2] <= fill_column_q[1];
    fill_tile_q <= {fill_tile_q[1:0], walk_item_q.t == 2'd0};
    fill_land_prep_q[0] <= walk_first ? prep_wp_q : !prep_wp_q;
    fill_land_prep_q[1] <= fill_land_prep_q[0];
    fill_land_prep_q[2] <= fill_land_prep_q[1];
  end

  // engine sequencer, columns first
  logic seq_active_q;
  logic seq_column_q;
  logic [1:0] seq_t_q;
  logic [2:0] seq_step_q;
  logic [1:0] seq_band_q;
  logic [1:0] seq_row_q;
  logic [GW-1:0] seq_slot_q;
  logic [1:0] seq_halves_q;
  logic seq_last_step;
  logic seq_start;
  logic start_column;
  logic start_row;
  logic column_allowed;
  band_t issue_band;
  logic row_ready;
  logic [1:0] issue_row_q;
  logic [5:0] backlog_q;
  logic order_push_data;
  logic seq_step;
  logic [1:0] start_t;
  logic column_soon;

  assign issue_band = bands_q[band_ip_q[1:0]];
  assign row_ready = (band_ip_q != band_wp_q) && issue_band.loaded == band_words(issue_band.t, issue_band.chroma);

  // A column may start once the beats ahead of it drain in about the time its results take to arrive.
  // That time follows the engine's depth, 19 stages in the wide engine and 15 in the narrow one.
  localparam int ENGINE_STAGES = WIDE ? 19 : 15;

  assign column_allowed = ({backlog_q, 1'b0} <= 7'(transform_steps(prep_head.t, 1'b1)) + 7'(ENGINE_STAGES + 10));

  // A row waits if the next column would be ready before the row's steps are done.
  assign column_soon = (prep_count_q != '0) && column_allowed && (prep_count_q == 2'd2 || walk_tile_q == '0)
                       && (prep_need_q[prep_rp_q] - prep_landed_q[prep_rp_q] <= 4'(transform_steps(issue_band.t, 1'b0)));

  assign seq_step = advance && seq_active_q;
  assign seq_last_step = (seq_step_q == transform_steps(seq_t_q, seq_column_q) - 3'd1);
  assign start_column = advance && (!seq_active_q || seq_last_step) && prep_ready && column_allowed && order_space;
  assign start_row = advance && (!seq_active_q || seq_last_step) && !start_column && row_ready && !column_soon;
  assign start_t = start_column ? prep_head.t : issue_band.t;
  assign seq_start = start_column || start_row;
  assign prep_pop = start_column;
  assign order_push_data = start_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_active_q <= 1'b0;
      seq_step_q <= '0;
      issue_row_q <= '0;
      band_ip_q <= '0;
    end else if (advance) begin
      if (seq_start) begin
        seq_active_q <= 1'b1;
        seq_step_q <= '0;
        seq_column_q <= start_column;
        seq_t_q <= start_t;
        seq_band_q <= band_ip_q[1:0];
        seq_row_q <= issue_row_q;
        seq_slot_q <= issue_band.slot;
        seq_halves_q <= prep_head.halves;
        if (start_row) begin
          issue_row_q <= issue_row_q + 2'd1;
          if (issue_row_q == 2'd3) begin
            band_ip_q <= band_ip_q + 3'd1;
          end
        end
      end else if (seq_active_q) begin
        if (seq_last_step) begin
          seq_active_q <= 1'b0;
        end else begin
          seq_step_q <= seq_step_q + 3'd1;
        end
      end
    end
  end

  // vector free after its last reading step
  always_comb begin
    halves_release = '0;
    if (seq_step && seq_column_q) begin
      if ((seq_t_q == 2'd3 && seq_step_q == 3'd1) || (seq_t_q != 2'd3 && seq_last_step)) begin
        halves_release = seq_halves_q;
      end
    end
  end

  // engine inputs
  logic [HALF-1:0][15:0] core_a;
  logic [HALF-1:0][15:0] core_b;
  logic [1:0] core_load;
  logic [1:0] core_source;
  logic core_valid;
  logic [2:0] core_select;
  logic core_four;
  logic [2:0] core_role;
  logic [2:0] core_shift;
  tag_t core_tag;
  logic core_out_valid;
  logic [TAG_W-1:0] core_out_tag;
  logic [7:0][15:0] core_out_data;
  logic core_busy;

  // The source vectors and the op are registered on their way to the engine, which keeps the source
  // selection out of the engine's first stage.
  logic input_gclk;
  logic [HALF-1:0][15:0] input_a_q;
  logic [HALF-1:0][15:0] input_b_q;
  logic input_valid_q;
  logic [1:0] input_load_q;
  logic [1:0] input_source_q;
  logic [2:0] input_select_q;
  logic input_four_q;
  logic [2:0] input_role_q;
  logic [2:0] input_shift_q;
  tag_t input_tag_q;

  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      core_a[p] = seq_column_q ? column_vec[0][p] : band_buf[int'(seq_row_q)][p];
      core_b[p] = seq_column_q ? column_vec[1][p] : band_buf[4 + int'(seq_row_q)][p];
    end
  end

  tsd_clock_gate u_input_gate (
    .clk(clk),
    .en(seq_step),
    .test_en(scan_en),
    .gclk(input_gclk)
  );

  always_ff @(posedge input_gclk) begin
    input_a_q <= core_a;
    input_b_q <= core_b;
    input_source_q <= core_source;
    input_select_q <= core_select;
    input_four_q <= core_four;
    input_role_q <= core_role;
    input_shift_q <= core_shift;
    input_tag_q <= core_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_load_q <= LOAD_NONE;
    end else if (advance) begin
      input_valid_q <= seq_step && core_valid;
      input_load_q <= seq_step ? core_load : LOAD_NONE;
    end
  end

  always_comb begin
    logic [GW-1:0] slot;
    logic high;
    core_load = LOAD_NONE;
    core_source = SOURCE_A;
    core_valid = 1'b0;
    core_select = SELECT_SUM;
    core_four = 1'b0;
    core_role = ROLE_SINGLE;
    core_shift = seq_column_q ? column_shift(seq_t_q) : 3'(row_shift(seq_t_q));
    core_tag = '0;
    core_tag.column = seq_column_q;
    core_tag.band = seq_band_q;
    core_tag.row = seq_row_q;
    core_tag.t = seq_t_q;
    core_tag.slot = 3'(seq_slot_q);
    slot = seq_column_q ? ((seq_halves_q == 2'b10) ? GW'(SLOTS) : GW'(0)) : seq_slot_q;
    high = (int'(slot) >= SLOTS);
    if (seq_active_q) begin
      if (WIDE && seq_t_q == 2'd3) begin
        // the first op takes the sums of the outer level as they are formed, the rest the held vector
        core_source = SOURCE_HELD;
        core_valid = 1'b1;
        case (seq_step_q)
          3'd0: begin
            core_load = LOAD_SUM;
            core_source = SOURCE_OUTER;
            core_select = SELECT_SUM;
            core_role = ROLE_EVEN;
            core_tag.phase = 2'd0;
          end
          3'd1: begin
            core_load = LOAD_ROTATE;
            core_select = SELECT_ROTATE;
            core_role = ROLE_ODD;
            core_tag.phase = 2'd2;
          end
          3'd2: begin
            core_select = SELECT_SUM;
            core_role = ROLE_HOLD;
          end
          3'd3: begin
            core_select = SELECT_ROTATE;
            core_role = ROLE_MERGE;
            core_tag.phase = 2'd3;
          end
          default: begin
            core_role = ROLE_FLUSH;
            core_tag.phase = 2'd1;
            core_tag.last = 1'b1;
          end
        endcase
      end else if (seq_t_q == 2'd2) begin
        core_valid = 1'b1;
        core_source = high ? SOURCE_B : SOURCE_A;
        core_load = (WIDE && !seq_step_q[0]) ? LOAD_COPY : LOAD_NONE;
        core_select = seq_step_q[0] ? SELECT_ROTATE : SELECT_SUM;
        core_role = seq_step_q[0] ? ROLE_ODD : ROLE_EVEN;
        core_tag.phase = {1'b0, seq_step_q[0]};
        core_tag.last = seq_step_q[0];
      end else begin
        // windows of four or eight lanes
        core_valid = 1'b1;
        core_source = high ? SOURCE_B : SOURCE_A;
        core_role = ROLE_SINGLE;
        core_four = (seq_t_q == 2'd0);
        core_tag.phase = {1'b0, seq_step_q[0]};
        core_tag.last = seq_last_step;
        if (WIDE) begin
          core_select = {1'b1, seq_column_q ? {seq_step_q[0], 1'b0} : 2'(int'(slot) % SLOTS)};
        end else begin
          core_select = {1'b1, seq_column_q ? {seq_step_q[0] | high, 1'b0} : 2'(slot)};
        end
      end
    end
  end

  tsd_dct_core #(
    .MAX_T(MAX_T),
    .TAG_W(TAG_W)
  ) u_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .advance(advance),
    .a(input_a_q),
    .b(input_b_q),
    .load(input_load_q),
    .source(input_source_q),
    .in_valid(input_valid_q),
    .in_select(input_select_q),
    .in_four(input_four_q),
    .in_role(input_role_q),
    .in_shift(input_shift_q),
    .in_tag(TAG_W'(input_tag_q)),
    .out_valid(core_out_valid),
    .out_tag(core_out_tag),
    .out_data(core_out_data),
    .busy(core_busy)
  );

  // results in their natural positions
  tag_t out_tag;
  logic [NMAX-1:0] result_mask;
  logic out_column;
  logic result_take;

  assign out_tag = tag_t'(core_out_tag);
  assign out_column = out_tag.column;
  assign result_take = core_out_valid && advance;

  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      if (out_tag.t == 2'(MAX_T)) begin
        result_lo[p] = core_out_data[p / (WIDE ? 4 : 2)];
        result_hi[p] = core_out_data[4 + p / (WIDE ? 4 : 2)];
      end else if (WIDE && out_tag.t == 2'd2) begin
        result_lo[p] = core_out_data[p / 2];
        result_hi[p] = core_out_data[p / 2];
      end else if (out_tag.t == 2'd0 && !out_column) begin
        result_lo[p] = core_out_data[p % 4];
        result_hi[p] = core_out_data[p % 4];
      end else begin
        result_lo[p] = core_out_data[p % 8];
        result_hi[p] = core_out_data[p % 8];
      end
    end
  end

  // positions written by an op
  always_comb begin
    result_mask = '0;
    for (int k = 0; k < NMAX; k++) begin
      case (out_tag.t)
        2'd3: result_mask[k] = (k % 4 == int'(out_tag.phase));
        2'd2: result_mask[k] = WIDE ? (k < 16 && k % 2 == int'(out_tag.phase[0])) : (k % 2 == int'(out_tag.phase[0]));
        2'd1: result_mask[k] = (k < 8);
        default: result_mask[k] = out_column ? (k / 8 == int'(out_tag.phase[0])) : (k < 4);
      endcase
    end
  end

  // row results into the band buffer
  logic [7:0] row_enable;
  logic [HALF-1:0] position_enable;

  always_comb begin
    int slot;
    slot = int'(out_tag.slot);
    row_enable = '0;
    if (out_tag.t == 2'(MAX_T)) begin
      row_enable[int'(out_tag.row)] = 1'b1;
      row_enable[4 + int'(out_tag.row)] = 1'b1;
    end else begin
      row_enable[4 * (slot / SLOTS) + int'(out_tag.row)] = 1'b1;
    end
    for (int p = 0; p < HALF; p++) begin
      case (out_tag.t)
        2'd3: position_enable[p] = (p % 4 == int'(out_tag.phase));
        2'd2: position_enable[p] = (p % 2 == int'(out_tag.phase[0]));
        2'd1: position_enable[p] = (p / 8 == (slot % SLOTS) / 2);
        default: position_enable[p] = (p / 4 == slot % SLOTS);
      endcase
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_result_row
    assign result_write[r] = (result_take && !out_column && row_enable[r]) ? position_enable : '0;
  end

  // column results, then the output buffer
  logic [15:0] result_q [NMAX];
  logic [15:0] out_q [NMAX];
  logic r_full_q;
  logic o_full_q;
  logic transfer;
  logic o_done;
  logic [NMAX-1:0] r_write;

  for (genvar k = 0; k < NMAX; k++) begin : g_result
    logic gclk;
    logic [15:0] value_q;

    assign r_write[k] = result_take && out_column && result_mask[k];

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(r_write[k]),
      .test_en(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= (k < HALF) ? result_lo[k % HALF] : result_hi[k % HALF];
    end

    assign result_q[k] = value_q;
  end

  logic out_gclk;

  tsd_clock_gate u_out_gate (
    .clk(clk),
    .en(transfer),
    .test_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= result_q;
  end

  assign transfer = r_full_q && (!o_full_q || o_done);
  assign advance = !(core_out_valid && out_column && r_full_q && !transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_full_q <= 1'b0;
    end else if (result_take && out_column && out_tag.last) begin
      r_full_q <= 1'b1;
    end else if (transfer) begin
      r_full_q <= 1'b0;
    end
  end

  // beat order queue
  assign order_space = ((order_wp_q - order_rp_q) != (OW+1)'(ORDERS));
  assign order_push = order_push_data || order_push_ctrl;

  always_comb begin
    order_in = '0;
    if (order_push_data) begin
      order_in.t = prep_head.t;
      order_in.plane = prep_head.plane;
      order_in.segment = prep_head.segment;
      order_in.first = prep_head.first;
      order_in.last = prep_head.last;
      order_in.blk_last = prep_head.blk_last;
    end else begin
      order_in.ctrl = 1'b1;
      order_in.ctrl_kind = item_head.ctrl_kind;
    end
  end

  for (genvar e = 0; e < ORDERS; e++) begin : g_order
    logic gclk;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(order_push && order_wp_q[OW-1:0] == OW'(e)),
      .test_en(scan_en),
      .gclk(gclk)
    );

    order_t value_q;

    always_ff @(posedge gclk) begin
      value_q <= order_in;
    end

    assign orders[e] = value_q;
  end

  assign order_head = orders[order_rp_q[OW-1:0]];

  // output beats
  logic [2:0] beat_index_q;
  logic [3:0] head_beats;
  logic beat_take;
  logic beat_last;

  assign head_beats = transform_beats(order_head.t);
  assign beat_last = (4'(beat_index_q) == head_beats - 4'd1);
  assign beat_valid = (order_rp_q != order_wp_q) && (order_head.ctrl || o_full_q);
  assign beat_take = beat_valid && beat_ready;
  assign o_done = beat_take && !order_head.ctrl && beat_last;
  assign payload_pop = beat_take && order_head.ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wp_q <= '0;
      order_rp_q <= '0;
      o_full_q <= 1'b0;
      beat_index_q <= '0;
      backlog_q <= '0;
    end else begin
      if (order_push) order_wp_q <= order_wp_q + 1'b1;
      if (beat_take && (order_head.ctrl || beat_last)) order_rp_q <= order_rp_q + 1'b1;
      if (beat_take && !order_head.ctrl) begin
        beat_index_q <= beat_last ? 3'd0 : beat_index_q + 3'd1;
      end
      if (transfer) begin
        o_full_q <= 1'b1;
      end else if (o_done) begin
        o_full_q <= 1'b0;
      end
      backlog_q <= backlog_q + (start_column ? 6'(transform_beats(prep_head.t)) : 6'd0)
                   - ((beat_take && !order_head.ctrl) ? 6'd1 : 6'd0);
    end
  end

  always_comb begin
    beat = '0;
    beat.ctrl = order_head.ctrl;
    beat.ctrl_kind = order_head.ctrl_kind;
    beat.tx = order_head.t;
    beat.plane = order_head.plane;
    beat.segment = order_head.segment;
    if (order_head.ctrl) begin
      beat.payload = payloads[(PAYLOADS == 1) ? 0 : int'(payload_rp_q[0])];
    end else begin
      for (int i = 0; i < 4; i++) begin
        beat.payload[16*i +: 16] = out_q[4 * int'(beat_index_q[BW-1:0]) + i];
      end
      beat.tx_first = order_head.first && beat_index_q == '0;
      beat.tx_last = order_head.last && beat_last;
      beat.blk_last = order_head.blk_last && beat_last;
    end
  end

  // band records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_wp_q <= '0;
      band_bp_q <= '0;
      slots_used_q <= '0;
      slot_wp_q <= '0;
    end else begin
      if (band_alloc) begin
        band_wp_q <= band_wp_q + 3'd1;
        slot_wp_q <= slot_start + GW'(band_slots(t_cur));
        bands_q[band_wp_q[1:0]] <= '{t: t_cur, chroma: word_chroma, slot: slot_start, base: block_base_q,
                                flip: block_flip_q, tile_row: band_tr_q, loaded: 5'd0, done: 3'd0};
      end
      for (int g = 0; g < GLOBAL; g++) begin
        if (load_request && word_slot == GW'(g)) begin
          slots_used_q[g] <= 1'b1;
        end else if (write_grant && write_slot == GW'(g)) begin
          slots_used_q[g] <= 1'b0;
        end
      end
      if (band_retire) begin
        band_bp_q <= band_bp_q + 3'd1;
      end
      if (arrive) begin
        bands_q[arrive_band].loaded <= bands_q[arrive_band].loaded + 5'd1;
      end
      if (result_take && !out_column && out_tag.last) begin
        bands_q[out_tag.band].done <= bands_q[out_tag.band].done + 3'd1;
      end
    end
  end

  // nothing held and nothing in flight
  assign idle = (fetch_q == FETCH_IDLE) && !rd_req_q && return_valid_q == '0 && band_count == '0
                && item_rp_q == item_wp_q && !walk_active_q && prep_count_q == '0 && fill_valid_q == '0
                && !seq_active_q && !input_valid_q && !core_busy && !r_full_q && !o_full_q && order_rp_q == order_wp_q
                && occupied_q == '0;

  // invariants
  a_write_free: assert property (@(posedge clk) disable iff (!rst_n) !write_grant || !occupied_q[write_word]);
  a_read_written: assert property (@(posedge clk) disable iff (!rst_n) !read_grant || occupied_q[walk_word]);
  a_result_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(result_take && out_column) || !r_full_q || transfer);
  a_order_room: assert property (@(posedge clk) disable iff (!rst_n) !order_push || order_space);
  a_bands: assert property (@(posedge clk) disable iff (!rst_n) band_count <= 3'd4);
  a_load_slot: assert property (@(posedge clk) disable iff (!rst_n) !arrive || slots_used_q[arrive_slot]);
  a_backlog: assert property (@(posedge clk) disable iff (!rst_n) !(beat_take && !order_head.ctrl) || backlog_q != '0);

endmodule
