module hubli_tsd #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic res_valid,
  output logic res_ready,
  input  logic res_header,
  input  logic [127:0] res_data,

  output logic dec_valid,
  input  logic dec_ready,
  output logic [63:0] dec_data,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  input  logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import tsd_pkg::*;

  localparam int LUMA_LANES = LANES - 2;

  logic core_rst_n;
  logic core_port_rst_n;
  logic apb_rst_n;
  logic apb_port_rst_n;

  seg_t seg [8];
  logic exercise;
  costs_t costs;

  logic committed;
  logic copy_req;
  logic clear_req;
  logic clear_done;
  logic rebuild_start;
  logic rebuild_busy;
  logic frame_open;
  logic unit_idle;

  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [13:0] bist_fail;
  bist_bus_t bist_bus;

  job_t job_a;
  logic job_a_valid;
  logic job_a_ready;
  job_t job_b;
  logic job_b_valid;
  logic job_b_ready;

  logic rd_a_req;
  res_rd_t rd_a;
  logic rd_a_gnt;
  logic [255:0] rd_a_data;
  logic rd_b_req;
  res_rd_t rd_b;
  logic rd_b_gnt;
  logic [255:0] rd_b_data;
  logic [1:0] release_a;
  logic [1:0] release_b;

  coef_beat_t coef_a;
  logic coef_a_valid;
  logic coef_a_ready;
  coef_beat_t coef_b;
  logic coef_b_valid;
  logic coef_b_ready;

  tok_beat_t tok_a;
  logic tok_a_valid;
  logic tok_a_ready;
  tok_beat_t tok_b;
  logic tok_b_valid;
  logic tok_b_ready;

  logic wr_la_valid;
  logic wr_la_ready;
  ring_wr_t wr_la;
  logic [8:0] commit_la;
  logic [8:0] release_la;
  logic wr_ca_valid;
  logic wr_ca_ready;
  ring_wr_t wr_ca;
  logic [7:0] commit_ca;
  logic [7:0] release_ca;
  logic wr_lb_valid;
  logic wr_lb_ready;
  ring_wr_t wr_lb;
  logic [8:0] commit_lb;
  logic [8:0] release_lb;
  logic wr_cb_valid;
  logic wr_cb_ready;
  ring_wr_t wr_cb;
  logic [7:0] commit_cb;
  logic [7:0] release_cb;

  logic [LANES-1:0] lane_job_valid;
  logic [LANES-1:0] lane_job_ready;
  lane_job_t lane_job [LANES];
  logic [LANES-1:0] lane_rec_valid;
  logic [LANES-1:0] lane_rec_ready;
  rec_t lane_rec [LANES];
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0] lane_res_ready;
  lane_res_t lane_res [LANES];
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_bist_fail;

  logic [3:0] item_valid;
  logic [3:0] item_ready;
  item_t item [4];

  logic tbl_we_luma;
  logic tbl_we_chroma;
  logic [7:0] tbl_addr;
  logic [127:0] tbl_wdata;

  logic snap_req;
  logic snap_we;
  logic [5:0] snap_addr;
  logic [255:0] snap_wdata;
  logic snap_gnt;
  logic snap_done;
  logic [255:0] snap_rdata;

  logic intake_idle;
  logic pipe_a_idle;
  logic pipe_b_idle;
  logic quant_a_idle;
  logic quant_b_idle;
  logic scan_a_idle;
  logic scan_b_idle;
  logic store_idle;
  logic decide_idle;
  logic build_idle;

  logic [1:0] buf_fail;
  logic [2:0] bank_fail;
  logic xbuf_a_fail;
  logic xbuf_b_fail;
  logic snap_fail;
  logic [13:0] macro_fail;

  // resets
  tsd_reset_sync u_core_rst (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_port_n(core_port_rst_n),
    .rst_n(core_rst_n)
  );

  tsd_reset_sync u_apb_rst (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_port_n(apb_port_rst_n),
    .rst_n(apb_rst_n)
  );

  // registers and crossings
  tsd_regs u_regs (
    .pclk(pclk),
    .prst_n(apb_rst_n),
    .prst_port_n(apb_port_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .seg(seg),
    .exercise(exercise),
    .committed(committed),
    .copy_req(copy_req),
    .clear_req(clear_req),
    .clear_done(clear_done),
    .unit_idle(unit_idle),
    .frame_open(frame_open),
    .rebuild_busy(rebuild_busy),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .snap_req(snap_req),
    .snap_we(snap_we),
    .snap_addr(snap_addr),
    .snap_wdata(snap_wdata),
    .snap_gnt(snap_gnt),
    .snap_done(snap_done),
    .snap_rdata(snap_rdata)
  );

  // residual intake
  tsd_intake u_intake (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .rst_port_n(core_port_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_header(res_header),
    .res_data(res_data),
    .seg(seg),
    .job_a_valid(job_a_valid),
    .job_a_ready(job_a_ready),
    .job_a(job_a),
    .job_b_valid(job_b_valid),
    .job_b_ready(job_b_ready),
    .job_b(job_b),
    .rd_a_req(rd_a_req),
    .rd_a(rd_a),
    .rd_a_gnt(rd_a_gnt),
    .rd_a_data(rd_a_data),
    .rd_b_req(rd_b_req),
    .rd_b(rd_b),
    .rd_b_gnt(rd_b_gnt),
    .rd_b_data(rd_b_data),
    .release_a(release_a),
    .release_b(release_b),
    .unit_idle(unit_idle),
    .committed(committed),
    .copy_req(copy_req),
    .clear_req(clear_req),
    .clear_done(clear_done),
    .rebuild_start(rebuild_start),
    .rebuild_busy(rebuild_busy),
    .bist_busy(bist_busy),
    .frame_open(frame_open),
    .exercise(exercise),
    .bist(bist_bus),
    .bist_fail(buf_fail),
    .idle(intake_idle)
  );

  // transform pipes
  tsd_xform #(
    .MAX_T(3)
  ) u_pipe_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .job_valid(job_a_valid),
    .job_ready(job_a_ready),
    .job(job_a),
    .rd_req(rd_a_req),
    .rd(rd_a),
    .rd_gnt(rd_a_gnt),
    .rd_data(rd_a_data),
    .buf_release(release_a),
    .beat_valid(coef_a_valid),
    .beat_ready(coef_a_ready),
    .beat(coef_a),
    .exercise(exercise),
    .bist(bist_bus),
    .bist_fail(xbuf_a_fail),
    .idle(pipe_a_idle)
  );

  tsd_xform #(
    .MAX_T(2)
  ) u_pipe_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .job_valid(job_b_valid),
    .job_ready(job_b_ready),
    .job(job_b),
    .rd_req(rd_b_req),
    .rd(rd_b),
    .rd_gnt(rd_b_gnt),
    .rd_data(rd_b_data),
    .buf_release(release_b),
    .beat_valid(coef_b_valid),
    .beat_ready(coef_b_ready),
    .beat(coef_b),
    .exercise(exercise),
    .bist(bist_bus),
    .bist_fail(xbuf_b_fail),
    .idle(pipe_b_idle)
  );

  // quantizers
  tsd_quant #(
    .ENERGY(1'b1)
  ) u_quant_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(coef_a_valid),
    .in_ready(coef_a_ready),
    .in_beat(coef_a),
    .seg(seg),
    .out_valid(tok_a_valid),
    .out_ready(tok_a_ready),
    .out_beat(tok_a),
    .idle(quant_a_idle)
  );

  tsd_quant #(
    .ENERGY(1'b0)
  ) u_quant_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(coef_b_valid),
    .in_ready(coef_b_ready),
    .in_beat(coef_b),
    .seg(seg),
    .out_valid(tok_b_valid),
    .out_ready(tok_b_ready),
    .out_beat(tok_b),
    .idle(quant_b_idle)
  );

  // scan reorder
  tsd_scan #(
    .MAX_T(3)
  ) u_scan_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(tok_a_valid),
    .in_ready(tok_a_ready),
    .in_beat(tok_a),
    .luma_wr_valid(wr_la_valid),
    .luma_wr_ready(wr_la_ready),
    .luma_wr(wr_la),
    .luma_commit_ptr(commit_la),
    .luma_release_ptr(release_la),
    .chroma_wr_valid(wr_ca_valid),
    .chroma_wr_ready(wr_ca_ready),
    .chroma_wr(wr_ca),
    .chroma_commit_ptr(commit_ca),
    .chroma_release_ptr(release_ca),
    .idle(scan_a_idle)
  );

  tsd_scan #(
    .MAX_T(2)
  ) u_scan_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .in_valid(tok_b_valid),
    .in_ready(tok_b_ready),
    .in_beat(tok_b),
    .luma_wr_valid(wr_lb_valid),
    .luma_wr_ready(wr_lb_ready),
    .luma_wr(wr_lb),
    .luma_commit_ptr(commit_lb),
    .luma_release_ptr(release_lb),
    .chroma_wr_valid(wr_cb_valid),
    .chroma_wr_ready(wr_cb_ready),
    .chroma_wr(wr_cb),
    .chroma_commit_ptr(commit_cb),
    .chroma_release_ptr(release_cb),
    .idle(scan_b_idle)
  );

  // coefficient store
  tsd_coef_store #(
    .LANES(LANES)
  ) u_store (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .wr_la_valid(wr_la_valid),
    .wr_la_ready(wr_la_ready),
    .wr_la(wr_la),
    .commit_la(commit_la),
    .release_la(release_la),
    .wr_lb_valid(wr_lb_valid),
    .wr_lb_ready(wr_lb_ready),
    .wr_lb(wr_lb),
    .commit_lb(commit_lb),
    .release_lb(release_lb),
    .wr_ca_valid(wr_ca_valid),
    .wr_ca_ready(wr_ca_ready),
    .wr_ca(wr_ca),
    .commit_ca(commit_ca),
    .release_ca(release_ca),
    .wr_cb_valid(wr_cb_valid),
    .wr_cb_ready(wr_cb_ready),
    .wr_cb(wr_cb),
    .commit_cb(commit_cb),
    .release_cb(release_cb),
    .lane_job_valid(lane_job_valid),
    .lane_job_ready(lane_job_ready),
    .lane_job(lane_job),
    .lane_rec_valid(lane_rec_valid),
    .lane_rec_ready(lane_rec_ready),
    .lane_rec(lane_rec),
    .lane_res_valid(lane_res_valid),
    .lane_res_ready(lane_res_ready),
    .lane_res(lane_res),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .exercise(exercise),
    .bist(bist_bus),
    .bist_fail(bank_fail),
    .idle(store_idle)
  );

  // rate lanes, luma first
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    tsd_lane u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_en(scan_en),
      .job_valid(lane_job_valid[lane]),
      .job_ready(lane_job_ready[lane]),
      .job(lane_job[lane]),
      .rec_valid(lane_rec_valid[lane]),
      .rec_ready(lane_rec_ready[lane]),
      .rec(lane_rec[lane]),
      .res_valid(lane_res_valid[lane]),
      .res_ready(lane_res_ready[lane]),
      .res(lane_res[lane]),
      .tbl_we((lane < LUMA_LANES) ? tbl_we_luma : tbl_we_chroma),
      .tbl_addr(tbl_addr),
      .tbl_wdata(tbl_wdata),
      .exercise(exercise),
      .bist(bist_bus),
      .bist_fail(lane_bist_fail[lane]),
      .idle(lane_idle[lane])
    );
  end

  // decision control
  tsd_decide u_decide (
    .clk(clk),
    .rst_n(core_rst_n),
    .rst_port_n(core_port_rst_n),
    .item_valid(item_valid),
    .item_ready(item_ready),
    .item(item),
    .seg(seg),
    .costs(costs),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .idle(decide_idle)
  );

  // token-cost builder
  tsd_cost_build #(
    .LANES(LANES)
  ) u_build (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .rebuild_start(rebuild_start),
    .rebuild_busy(rebuild_busy),
    .tbl_we_luma(tbl_we_luma),
    .tbl_we_chroma(tbl_we_chroma),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .costs(costs),
    .snap_req(snap_req),
    .snap_we(snap_we),
    .snap_addr(snap_addr),
    .snap_wdata(snap_wdata),
    .snap_gnt(snap_gnt),
    .snap_done(snap_done),
    .snap_rdata(snap_rdata),
    .exercise(exercise),
    .bist(bist_bus),
    .bist_fail(snap_fail),
    .idle(build_idle)
  );

  // memory test
  tsd_bist u_bist (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_en(scan_en),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .macro_fail(macro_fail),
    .fail(bist_fail),
    .bus(bist_bus),
    .bist_sel()
  );

  // lanes beyond LANES always pass
  assign macro_fail = 14'({lane_bist_fail, snap_fail, xbuf_b_fail, xbuf_a_fail, bank_fail, buf_fail});

  assign unit_idle = intake_idle & pipe_a_idle & pipe_b_idle & quant_a_idle & quant_b_idle & scan_a_idle & scan_b_idle & store_idle & (&lane_idle) & decide_idle & build_idle;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
