module tsd_intake #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic test_en,

  input  logic res_valid,
  output logic res_ready,
  input  logic res_header,
  input  logic [127:0] res_data,

  input  tsd_pkg::seg_t seg [8],

  output logic job_a_valid,
  input  logic job_a_ready,
  output tsd_pkg::job_t job_a,
  output logic job_b_valid,
  input  logic job_b_ready,
  output tsd_pkg::job_t job_b,

  input  logic rd_a_req,
  input  tsd_pkg::res_rd_t rd_a,
  output logic rd_a_gnt,
  output logic [255:0] rd_a_data,
  input  logic rd_b_req,
  input  tsd_pkg::res_rd_t rd_b,
  output logic rd_b_gnt,
  output logic [255:0] rd_b_data,
  input  logic [1:0] release_a,
  input  logic [1:0] release_b,

  input  logic exercise,
  input  tsd_pkg::bist_bus_t bist,
  output logic [1:0] bist_fail,

  input  logic unit_idle,
  input  logic committed,
  output logic copy_req,
  output logic clear_req,
  input  logic clear_done,
  output logic rebuild_start,
  input  logic rebuild_busy,
  input  logic bist_busy,
  output logic frame_open,
  output logic idle
);

  import tsd_pkg::*;

  localparam int PW = $clog2(DEPTH);

  // port register
  logic ready_q;
  logic in_valid_q;
  logic in_header_q;
  logic [119:0] in_data_q;
  logic accept;
  logic in_take;

  assign accept = res_valid && ready_q;
  assign res_ready = ready_q;

  // header fields
  logic [1:0] kind;
  logic first_of_frame;
  logic last_of_sb;
  logic [3:0] bsize;
  logic [2:0] x8;
  logic [2:0] y8;
  logic [2:0] segment;
  logic [1:0] max_tx;

  assign kind = in_data_q[1:0];
  assign first_of_frame = in_data_q[2];
  assign last_of_sb = in_data_q[2];
  assign bsize = in_data_q[7:4];
  assign x8 = in_data_q[10:8];
  assign y8 = in_data_q[13:11];
  assign segment = in_data_q[16:14];
  assign max_tx = in_data_q[18:17];

  // transform sizes of the block
  logic [1:0] bmax;
  logic [1:0] uvmax;
  logic [2:0] width_m1;
  logic [2:0] height_m1;
  logic [1:0] frame_tx;
  logic [1:0] segment_tx;
  logic [1:0] tx_code;
  logic [1:0] tx_a;
  logic [1:0] tx_b;
  logic [1:0] uvtx_a;
  logic [1:0] uvtx_b;

  always_comb begin
    case (bsize)
      4'd0: begin bmax = 2'd1; uvmax = 2'd0; width_m1 = 3'd0; height_m1 = 3'd0; end
      4'd1: begin bmax = 2'd1; uvmax = 2'd0; width_m1 = 3'd0; height_m1 = 3'd1; end
      4'd2: begin bmax = 2'd1; uvmax = 2'd0; width_m1 = 3'd1; height_m1 = 3'd0; end
      4'd3: begin bmax = 2'd2; uvmax = 2'd1; width_m1 = 3'd1; height_m1 = 3'd1; end
      4'd4: begin bmax = 2'd2; uvmax = 2'd1; width_m1 = 3'd1; height_m1 = 3'd3; end
      4'd5: begin bmax = 2'd2; uvmax = 2'd1; width_m1 = 3'd3; height_m1 = 3'd1; end
      4'd6: begin bmax = 2'd3; uvmax = 2'd2; width_m1 = 3'd3; height_m1 = 3'd3; end
      4'd7: begin bmax = 2'd3; uvmax = 2'd2; width_m1 = 3'd3; height_m1 = 3'd7; end
      4'd8: begin bmax = 2'd3; uvmax = 2'd2; width_m1 = 3'd7; height_m1 = 3'd3; end
      default: begin bmax = 2'd3; uvmax = 2'd3; width_m1 = 3'd7; height_m1 = 3'd7; end
    endcase
  end

  assign frame_tx = (max_tx == 2'd0) ? 2'd1 : max_tx;
  assign segment_tx = (seg[segment].max_tx == 2'd0) ? 2'd1 : seg[segment].max_tx;
  assign tx_code = (frame_tx < bmax) ? frame_tx : bmax;
  assign tx_a = (tx_code < segment_tx) ? tx_code : segment_tx;
  assign tx_b = tx_a - 2'd1;
  assign uvtx_a = (tx_a < uvmax) ? tx_a : uvmax;
  assign uvtx_b = (tx_b < uvmax) ? tx_b : uvmax;

  // job queue shared by both pipes, without the reserved header bits
  typedef struct packed {
    logic [1:0] kind;
    logic buf_id;
    logic [1:0] tx;
    logic [1:0] uvtx_a;
    logic [1:0] uvtx_b;
    logic [87:0] beat_high;
    logic [18:0] beat_low;
  } entry_t;

  entry_t entry_q [DEPTH];
  entry_t entry_in;
  logic entry_in_done;
  logic entry_write;
  logic [DEPTH-1:0] entry_done_q;
  logic [PW-1:0] write_index_q;
  logic [PW-1:0] read_a_index_q;
  logic [PW-1:0] read_b_index_q;
  logic [PW:0] used_a_q;
  logic [PW:0] used_b_q;
  logic [PW:0] used_a_next;
  logic [PW:0] used_b_next;
  logic queue_room_q;
  logic queue_empty;

  assign queue_empty = (used_a_q == '0) && (used_b_q == '0);

  // pipe A takes every item
  logic pop_a;

  assign job_a_valid = (used_a_q != '0) && entry_done_q[read_a_index_q];
  assign pop_a = job_a_valid && job_a_ready;

  always_comb begin
    job_a.kind = entry_q[read_a_index_q].kind;
    job_a.beat = {8'd0, entry_q[read_a_index_q].beat_high, 13'd0, entry_q[read_a_index_q].beat_low};
    job_a.buf_id = entry_q[read_a_index_q].buf_id;
    job_a.tx = entry_q[read_a_index_q].tx;
    job_a.uvtx = entry_q[read_a_index_q].uvtx_a;
  end

  // pipe B skips superblock starts and intra blocks
  logic [1:0] head_b_kind;
  logic head_b_present;
  logic head_b_wanted;
  logic pop_b;

  assign head_b_kind = entry_q[read_b_index_q].kind;
  assign head_b_present = (used_b_q != '0);
  assign head_b_wanted = (head_b_kind == JOB_INTER) || (head_b_kind == JOB_SB_END);
  assign job_b_valid = head_b_present && head_b_wanted && entry_done_q[read_b_index_q];
  assign pop_b = (job_b_valid && job_b_ready) || (head_b_present && !head_b_wanted);

  // pipe B sees inter headers and superblock ends only, so the intra fields above the tag are left out
  always_comb begin
    job_b.kind = head_b_kind;
    job_b.beat = {80'd0, entry_q[read_b_index_q].beat_high[15:0], 13'd0, entry_q[read_b_index_q].beat_low};
    job_b.buf_id = entry_q[read_b_index_q].buf_id;
    job_b.tx = entry_q[read_b_index_q].tx - 2'd1;
    job_b.uvtx = entry_q[read_b_index_q].uvtx_b;
  end

  // residual buffers
  logic cur_buf_q;
  logic [1:0] pending_a_q;
  logic [1:0] pending_b_q;
  logic next_buf_free;
  logic buffers_free;

  assign next_buf_free = !pending_a_q[!cur_buf_q] && !pending_b_q[!cur_buf_q];
  assign buffers_free = (pending_a_q == 2'b00) && (pending_b_q == 2'b00);

  // frame start
  logic first_q;
  logic frame_q;
  logic fs_started_q;
  logic clear_req_q;
  logic clear_sent_q;
  logic cleared_q;
  logic rebuild_start_q;
  logic end_pending_q;
  logic is_frame_start;
  logic own_empty;
  logic fs_go;
  logic fs_built;
  logic fs_ready;

  assign own_empty = queue_empty && !end_pending_q && buffers_free;
  assign is_frame_start = in_valid_q && in_header_q && (kind == KIND_SB) && (first_of_frame || first_q);
  assign fs_go = is_frame_start && !fs_started_q && own_empty && unit_idle && !bist_busy && committed;
  assign fs_built = fs_started_q && !rebuild_start_q && !rebuild_busy;
  assign fs_ready = fs_started_q && cleared_q;

  // header decisions
  logic take_sb;
  logic take_block;
  logic take_inter;
  logic take_header;
  logic drop_header;
  logic write_end;

  assign take_sb = in_valid_q && in_header_q && (kind == KIND_SB) && queue_room_q && !end_pending_q
                   && next_buf_free && (!is_frame_start || fs_ready);
  assign take_block = in_valid_q && in_header_q && ((kind == KIND_INTER) || (kind == KIND_INTRA))
                      && queue_room_q && !end_pending_q;
  assign take_inter = take_block && (kind == KIND_INTER);
  assign take_header = take_sb || take_block;
  assign drop_header = in_valid_q && in_header_q && (kind == 2'd3);
  assign write_end = end_pending_q && queue_room_q;
  assign in_take = in_valid_q && (!in_header_q || take_header || drop_header);

  // residual position
  logic in_block_q;
  logic odd_q;
  logic [1:0] word_q;
  logic [2:0] area_x_q;
  logic [2:0] area_y_q;
  logic [2:0] first_x_q;
  logic [2:0] last_x_q;
  logic [2:0] last_y_q;
  logic [PW-1:0] block_slot_q;
  logic [107:0] even_q;
  logic residual;
  logic write_now;
  logic block_end;

  assign residual = in_valid_q && !in_header_q && in_block_q;
  assign write_now = residual && odd_q;
  assign block_end = write_now && (word_q == 2'd3) && (area_x_q == last_x_q) && (area_y_q == last_y_q);

  // queue entry contents
  always_comb begin
    entry_write = take_header || write_end;
    entry_in.kind = write_end ? JOB_SB_END : (kind == KIND_SB) ? JOB_SB_START : kind;
    entry_in.buf_id = take_sb ? !cur_buf_q : cur_buf_q;
    entry_in.tx = tx_a;
    entry_in.uvtx_a = uvtx_a;
    entry_in.uvtx_b = uvtx_b;
    entry_in.beat_high = write_end ? '0 : in_data_q[119:32];
    entry_in.beat_low = write_end ? '0 : in_data_q[18:0];
    entry_in_done = write_end || (kind != KIND_INTER);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;

    tsd_clock_gate u_gate (
      .clk(clk),
      .en(entry_write && (write_index_q == PW'(i))),
      .test_en(test_en),
      .gclk(entry_clk)
    );

    entry_t stored_q;

    always_ff @(posedge entry_clk) begin
      stored_q <= entry_in;
    end

    assign entry_q[i] = stored_q;
  end

  function automatic logic [PW-1:0] next_index(logic [PW-1:0] index);
    return (index == PW'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  assign used_a_next = used_a_q + (PW+1)'(entry_write) - (PW+1)'(pop_a);
  assign used_b_next = used_b_q + (PW+1)'(entry_write) - (PW+1)'(pop_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_a_index_q <= '0;
      read_b_index_q <= '0;
      used_a_q <= '0;
      used_b_q <= '0;
      queue_room_q <= 1'b1;
      entry_done_q <= '0;
    end else begin
      used_a_q <= used_a_next;
      used_b_q <= used_b_next;
      queue_room_q <= (used_a_next != (PW+1)'(DEPTH)) && (used_b_next != (PW+1)'(DEPTH));
      if (entry_write) begin
        write_index_q <= next_index(write_index_q);
        entry_done_q[write_index_q] <= entry_in_done;
      end
      if (block_end) begin
        entry_done_q[block_slot_q] <= 1'b1;
      end
      if (pop_a) begin
        read_a_index_q <= next_index(read_a_index_q);
      end
      if (pop_b) begin
        read_b_index_q <= next_index(read_b_index_q);
      end
    end
  end

  // ready, valid and the beat
  always_ff @(posedge clk) begin
    if (!rst_port_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !bist_busy && !(accept && res_header) && !(in_valid_q && !in_take);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else if (accept) begin
      in_valid_q <= 1'b1;
    end else if (in_take) begin
      in_valid_q <= 1'b0;
    end
  end

  logic in_clk;

  tsd_clock_gate u_in_gate (
    .clk(clk),
    .en(accept),
    .test_en(test_en),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_header_q <= res_header;
    in_data_q <= res_data[119:0];
  end

  // residual walk
  logic even_clk;

  tsd_clock_gate u_even_gate (
    .clk(clk),
    .en(residual && !odd_q),
    .test_en(test_en),
    .gclk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_q <= in_data_q[107:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block_q <= 1'b0;
      odd_q <= 1'b0;
      word_q <= '0;
      area_x_q <= '0;
      area_y_q <= '0;
      first_x_q <= '0;
      last_x_q <= '0;
      last_y_q <= '0;
      block_slot_q <= '0;
    end else if (take_inter) begin
      in_block_q <= 1'b1;
      odd_q <= 1'b0;
      word_q <= '0;
      area_x_q <= x8;
      area_y_q <= y8;
      first_x_q <= x8;
      last_x_q <= x8 + width_m1;
      last_y_q <= y8 + height_m1;
      block_slot_q <= write_index_q;
    end else if (residual) begin
      odd_q <= !odd_q;
      if (odd_q) begin
        word_q <= word_q + 2'd1;
        if (word_q == 2'd3) begin
          if (area_x_q == last_x_q) begin
            area_x_q <= first_x_q;
            area_y_q <= area_y_q + 3'd1;
          end else begin
            area_x_q <= area_x_q + 3'd1;
          end
        end
      end
      if (block_end) begin
        in_block_q <= 1'b0;
      end
    end
  end

  // superblock and buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_buf_q <= 1'b1;
      pending_a_q <= '0;
      pending_b_q <= '0;
      end_pending_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take_sb && (b[0] == !cur_buf_q)) begin
          pending_a_q[b] <= 1'b1;
          pending_b_q[b] <= 1'b1;
        end else begin
          if (release_a[b]) pending_a_q[b] <= 1'b0;
          if (release_b[b]) pending_b_q[b] <= 1'b0;
        end
      end
      if (take_sb) begin
        cur_buf_q <= !cur_buf_q;
      end
      if (take_block && last_of_sb) begin
        end_pending_q <= 1'b1;
      end else if (write_end) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  // frame start hold, copy and rebuild, commit clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      frame_q <= 1'b0;
      fs_started_q <= 1'b0;
      clear_req_q <= 1'b0;
      clear_sent_q <= 1'b0;
      cleared_q <= 1'b0;
      rebuild_start_q <= 1'b0;
    end else begin
      rebuild_start_q <= fs_go;
      clear_req_q <= 1'b0;
      if (fs_go) begin
        fs_started_q <= 1'b1;
      end
      if (fs_built && !clear_sent_q) begin
        clear_req_q <= 1'b1;
        clear_sent_q <= 1'b1;
      end
      if (clear_done) begin
        cleared_q <= 1'b1;
      end
      if (take_sb && is_frame_start) begin
        first_q <= 1'b0;
        fs_started_q <= 1'b0;
        clear_sent_q <= 1'b0;
        cleared_q <= 1'b0;
      end
      if (accept && res_header && (res_data[1:0] == KIND_SB) && (res_data[2] || first_q)) begin
        frame_q <= 1'b1;
      end else if (accept && res_header && !res_data[1] && res_data[3]) begin
        frame_q <= 1'b0;
      end
    end
  end

  // the settings copy and the rebuild start together
  assign copy_req = rebuild_start_q;
  assign clear_req = clear_req_q;
  assign rebuild_start = rebuild_start_q;
  assign frame_open = frame_q;
  // a frame start waiting for the drain does not count against idle, because the unit's idle
  // includes this one, and the open frame keeps a memory test out meanwhile
  assign idle = (!in_valid_q || is_frame_start) && own_empty && !fs_started_q;

  // buffer ports, intake write first and then the pipes in turn
  logic [1:0] write_buf;
  logic [1:0] want_a;
  logic [1:0] want_b;
  logic [1:0] grant_a;
  logic [1:0] grant_b;
  logic [1:0] turn_b_q;
  logic [1:0] mem_ce;
  logic [7:0] mem_addr [2];
  logic [7:0] write_addr;
  logic [255:0] write_data;
  logic [255:0] mem_rdata [2];

  assign write_addr = {area_y_q, area_x_q, word_q};
  assign write_data = {40'd0, in_data_q[107:0], even_q};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_buf[b] = write_now && (cur_buf_q == b[0]);
      want_a[b] = rd_a_req && (rd_a.buf_id == b[0]);
      want_b[b] = rd_b_req && (rd_b.buf_id == b[0]);
      grant_a[b] = want_a[b] && !write_buf[b] && (!want_b[b] || !turn_b_q[b]);
      grant_b[b] = want_b[b] && !write_buf[b] && (!want_a[b] || turn_b_q[b]);
      mem_ce[b] = write_buf[b] || want_a[b] || want_b[b];
      mem_addr[b] = ({8{write_buf[b]}} & write_addr)
                  | ({8{grant_a[b]}} & rd_a.addr)
                  | ({8{grant_b[b]}} & rd_b.addr);
    end
  end

  assign rd_a_gnt = |grant_a;
  assign rd_b_gnt = |grant_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_b_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant_a[b]) turn_b_q[b] <= 1'b1;
        else if (grant_b[b]) turn_b_q[b] <= 1'b0;
      end
    end
  end

  tsd_sram_256x256 u_buf0 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(mem_ce[0]),
    .we(write_buf[0]),
    .addr(mem_addr[0]),
    .wdata(write_data),
    .rdata(mem_rdata[0]),
    .exercise(exercise),
    .bist(bist),
    .bist_fail(bist_fail[0])
  );

  tsd_sram_256x256 u_buf1 (
    .clk(clk),
    .rst_n(rst_n),
    .ce(mem_ce[1]),
    .we(write_buf[1]),
    .addr(mem_addr[1]),
    .wdata(write_data),
    .rdata(mem_rdata[1]),
    .exercise(exercise),
    .bist(bist),
    .bist_fail(bist_fail[1])
  );

  // read data returns two cycles after the grant
  logic [1:0] select_a_q;
  logic [1:0] select_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_a_q <= '0;
      select_b_q <= '0;
    end else begin
      select_a_q <= {select_a_q[0], rd_a.buf_id};
      select_b_q <= {select_b_q[0], rd_b.buf_id};
    end
  end

  assign rd_a_data = {40'd0, select_a_q[1] ? mem_rdata[1][215:0] : mem_rdata[0][215:0]};
  assign rd_b_data = {40'd0, select_b_q[1] ? mem_rdata[1][215:0] : mem_rdata[0][215:0]};

  // a buffer is written only while its superblock holds it
  assert property (@(posedge clk) disable iff (!rst_n)
    !write_now || pending_a_q[cur_buf_q] || pending_b_q[cur_buf_q]);
  assert property (@(posedge clk) disable iff (!rst_n)
    !entry_write || queue_room_q);
  assert property (@(posedge clk) disable iff (!rst_n)
    !accept || !in_valid_q || in_take);

endmodule
