module tsd_regs (
  input logic pclk,
  input logic prst_n,
  input logic prst_port_n,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [3:0] apb_pstrb,
  input logic [2:0] apb_pprot,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input logic clk,
  input logic rst_n,
  output tsd_pkg::seg_t seg [8],
  output logic exercise,

  output logic committed,
  input logic copy_req,
  input logic clear_req,
  output logic clear_done,

  output logic bist_start,
  input logic bist_busy,
  input logic bist_done,
  input logic [13:0] bist_fail,

  input logic unit_idle,
  input logic frame_open,
  input logic rebuild_busy,

  output logic snap_req,
  output logic snap_we,
  output logic [5:0] snap_addr,
  output logic [255:0] snap_wdata,
  input logic snap_gnt,
  input logic snap_done,
  input logic [255:0] snap_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h7453_0001;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_SNAP,
    OP_WAIT,
    OP_ACK
  } op_state_t;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
    return value;
  endfunction

  // pclk side
  logic exercise_q;
  logic commit_q;
  logic clear_seen_q;
  logic [31:0] step_q [8];
  logic [31:0] mul_q [8];
  logic [19:0] rd_q [8];
  logic [255:0] staging_q;
  logic [4:0] status_q;
  logic [13:0] fail_q;
  logic [255:0] staging_mask;
  logic request_q;
  logic op_bist_q;
  logic op_write_q;
  logic [5:0] op_word_q;
  logic [2:0] op_slice_q;
  logic pready_q;
  logic pslverr_q;
  logic [31:0] prdata_q;

  logic core_up_p;
  logic ack_p;
  logic clear_p;
  logic idle_p;
  logic frame_open_p;
  logic rebuild_busy_p;
  logic bist_busy_p;
  logic bist_done_p;
  logic [13:0] bist_fail_p;

  logic complete;
  logic pending;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_bist_start;
  logic is_bist_result;
  logic is_commit;
  logic is_seg;
  logic is_snap;
  logic [2:0] seg_index;
  logic [1:0] seg_field;
  logic [2:0] snap_slice;
  logic core_op;
  logic locked;
  logic refused;
  logic answered;
  logic launch;
  logic ready;
  logic access_error;
  logic decide;
  logic store;
  logic [31:0] seg_rdata;
  logic [31:0] rdata;

  // clk side
  logic core_up_q;
  logic armed_q;
  logic core_down_seen_c;
  logic request_c;
  logic commit_c;
  op_state_t op_state_q;
  logic ack_q;
  logic ack_error_q;
  logic [31:0] read_hold_q;
  logic bist_ok;
  logic clear_q;
  logic clear_done_q;
  logic withdrawn_q;
  tsd_pkg::seg_t seg_q [8];

  // clk to pclk
  // core status from registers, so that each synchronizer sees one clk flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
      fail_q <= '0;
    end else begin
      status_q <= {bist_done, bist_busy, rebuild_busy, frame_open, unit_idle};
      fail_q <= bist_fail;
    end
  end

  tsd_sync u_sync_core_up (.clk(pclk), .rst_n(prst_n), .d(core_up_q), .q(core_up_p));
  tsd_sync #(.RESET_VALUE(1'b1)) u_sync_ack (.clk(pclk), .rst_n(prst_n), .d(ack_q), .q(ack_p));
  tsd_sync #(.RESET_VALUE(1'b1)) u_sync_clear (.clk(pclk), .rst_n(prst_n), .d(clear_q), .q(clear_p));
  tsd_sync u_sync_idle (.clk(pclk), .rst_n(prst_n), .d(status_q[0]), .q(idle_p));
  tsd_sync u_sync_frame_open (.clk(pclk), .rst_n(prst_n), .d(status_q[1]), .q(frame_open_p));
  tsd_sync u_sync_rebuild_busy (.clk(pclk), .rst_n(prst_n), .d(status_q[2]), .q(rebuild_busy_p));
  tsd_sync u_sync_bist_busy (.clk(pclk), .rst_n(prst_n), .d(status_q[3]), .q(bist_busy_p));
  tsd_sync u_sync_bist_done (.clk(pclk), .rst_n(prst_n), .d(status_q[4]), .q(bist_done_p));

  for (genvar i = 0; i < 14; i++) begin : gen_sync_fail
    tsd_sync u_sync_fail (.clk(pclk), .rst_n(prst_n), .d(fail_q[i]), .q(bist_fail_p[i]));
  end

  // pclk to clk
  tsd_sync u_sync_request (.clk(clk), .rst_n(rst_n), .d(request_q), .q(request_c));
  tsd_sync u_sync_commit (.clk(clk), .rst_n(rst_n), .d(commit_q), .q(commit_c));
  tsd_sync u_sync_exercise (.clk(clk), .rst_n(rst_n), .d(exercise_q), .q(exercise));
  tsd_sync u_sync_core_down (.clk(clk), .rst_n(rst_n), .d(~core_up_p), .q(core_down_seen_c));

  // decode, from the setup phase on
  assign is_id = apb_paddr[11:2] == 10'h000;
  assign is_ctrl = apb_paddr[11:2] == 10'h001;
  assign is_status = apb_paddr[11:2] == 10'h002;
  assign is_bist_start = apb_paddr[11:2] == 10'h003;
  assign is_bist_result = apb_paddr[11:2] == 10'h004;
  assign is_commit = apb_paddr[11:2] == 10'h005;
  assign is_seg = apb_paddr[11:7] == 5'b00010;
  assign is_snap = apb_paddr[11];
  assign seg_index = apb_paddr[6:4];
  assign seg_field = apb_paddr[3:2];
  assign snap_slice = apb_paddr[4:2];

  // an access is answered from the edge that ends its setup phase and completes one edge later
  assign complete = apb_psel && apb_penable && apb_pready;
  assign pending = apb_psel && !complete;

  // core accesses: a request goes up only once the last acknowledge has fallen, and the acknowledge
  // synchronizer resets high, so after an apb reset it reads as pending until the core side is seen idle
  assign core_op = is_snap ? !apb_pwrite || snap_slice == 3'd7
                           : is_bist_start && apb_pwrite && apb_pstrb[0] && apb_pwdata[0];
  assign locked = commit_q && apb_pwrite && (is_seg || is_snap);
  assign refused = !core_up_p || (is_snap && bist_busy_p) || (is_bist_start && commit_q) || locked;
  assign answered = request_q && ack_p;
  assign launch = pending && core_op && !refused && !request_q && !ack_p;

  // A refusal waits for the access phase. The core state reaches pclk through synchronizers that restart with an apb
  // reset, and an access that starts four edges after presetn rises must still see the core up. An answered access
  // has taken effect, so it reports the core side's result even if a core reset is seen in the same cycle.
  always_comb begin
    if (core_op) begin
      ready = (refused && apb_penable) || answered;
      access_error = answered ? ack_error_q : refused;
    end else if (is_snap) begin
      ready = !refused || apb_penable;
      access_error = refused;
    end else begin
      ready = 1'b1;
      access_error = locked;
    end
  end

  assign decide = pending && ready;
  assign store = complete && apb_pwrite && !pslverr_q;

  // response registers
  always_ff @(posedge pclk) begin
    pready_q <= decide;
    pslverr_q <= decide && access_error;
    if (decide) begin
      prdata_q <= rdata;
    end
  end

  // pready has no reset of its own, so that it can be set at the edge that releases the port reset and an access
  // still completes at the fourth edge after presetn rises. The port reset masks it instead.
  assign apb_pready = pready_q && prst_port_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // pready, the request and the commit bit drop at the port stage of the apb reset, one edge before the staging
  // register and the shadows clear, so the core side has let go of them by then
  always_ff @(posedge pclk) begin
    if (!prst_port_n) begin
      request_q <= 1'b0;
    end else begin
      if (decide) begin
        request_q <= 1'b0;
      end else if (launch) begin
        request_q <= 1'b1;
      end
    end
  end

  // The commit bit clears on the rising edge of the clear request, so that a commit written while the request is
  // still seen high stands. The edge register resets high and the clear synchronizer resets high, because an apb
  // reset has cleared the bit already and the request it leaves behind must not clear a later commit.
  always_ff @(posedge pclk) begin
    if (!prst_port_n) begin
      commit_q <= 1'b0;
      clear_seen_q <= 1'b1;
    end else begin
      clear_seen_q <= clear_p;
      if (clear_p && !clear_seen_q) begin
        commit_q <= 1'b0;
      end else if (store && is_commit && apb_pstrb[0] && apb_pwdata[0]) begin
        commit_q <= 1'b1;
      end
    end
  end

  // request details, steady while the request is up
  always_ff @(posedge pclk) begin
    if (launch) begin
      op_bist_q <= !is_snap;
      op_write_q <= apb_pwrite;
      op_word_q <= apb_paddr[10:5];
      op_slice_q <= snap_slice;
    end
  end

  // byte lanes of the addressed slice
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      staging_mask[8 * k +: 8] = {8{apb_pstrb[k % 4] && (snap_slice == 3'(k / 4))}};
    end
  end

  // local registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      exercise_q <= 1'b0;
      staging_q <= '0;
      for (int s = 0; s < 8; s++) begin
        step_q[s] <= '0;
        mul_q[s] <= '0;
        rd_q[s] <= '0;
      end
    end else begin
      if (store && is_ctrl && apb_pstrb[0]) begin
        exercise_q <= apb_pwdata[0];
      end

      // slice 7 goes in with its request, the other slices when their access completes
      if (is_snap && apb_pwrite && (snap_slice == 3'd7 ? launch : store)) begin
        staging_q <= (staging_q & ~staging_mask) | ({8{apb_pwdata}} & staging_mask);
      end

      if (store && is_seg) begin
        for (int s = 0; s < 8; s++) begin
          if (seg_index == 3'(s)) begin
            case (seg_field)
              2'd0: step_q[s] <= merge(step_q[s], apb_pwdata, apb_pstrb);
              2'd1: mul_q[s] <= merge(mul_q[s], apb_pwdata, apb_pstrb);
              2'd2: rd_q[s] <= 20'(merge(32'(rd_q[s]), apb_pwdata, apb_pstrb));
              default: ;
            endcase
          end
        end
      end
    end
  end

  // read data
  always_comb begin
    seg_rdata = '0;
    for (int s = 0; s < 8; s++) begin
      if (seg_index == 3'(s)) begin
        case (seg_field)
          2'd0: seg_rdata = step_q[s];
          2'd1: seg_rdata = mul_q[s];
          2'd2: seg_rdata = 32'(rd_q[s]);
          default: seg_rdata = '0;
        endcase
      end
    end
  end

  always_comb begin
    rdata = '0;
    if (is_snap) begin
      rdata = answered ? read_hold_q : 32'd0;
    end else if (is_seg) begin
      rdata = seg_rdata;
    end else if (is_id) begin
      rdata = ID_VALUE;
    end else if (is_ctrl) begin
      rdata = {31'd0, exercise_q};
    end else if (is_commit) begin
      rdata = {31'd0, commit_q};
    end else if (is_status) begin
      rdata = {26'd0, !core_up_p, bist_done_p, bist_busy_p, rebuild_busy_p, frame_open_p, idle_p};
    end else if (is_bist_result) begin
      rdata = {14'd0, bist_busy_p, bist_done_p, 2'd0, bist_fail_p};
    end
  end

  // core side of a request
  assign bist_ok = unit_idle && !frame_open && !bist_busy && !rebuild_busy && !commit_c;
  assign bist_start = op_state_q == OP_IDLE && request_c && armed_q && op_bist_q && bist_ok;
  assign snap_req = op_state_q == OP_SNAP && request_c;
  assign snap_we = op_write_q;
  assign snap_addr = op_word_q;
  assign snap_wdata = staging_q;

  // the core reports itself up only after the pclk side has seen it down, so even a core reset shorter
  // than a pclk period fails the access in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up_q <= 1'b0;
    end else if (core_down_seen_c) begin
      core_up_q <= 1'b1;
    end
  end

  // A request raised before a core reset can still be up when the core side is back, because the pclk side drops it
  // only when it refuses the access. The core side therefore takes requests only after it has seen the request low
  // since its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (core_up_q && !request_c) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state_q <= OP_IDLE;
      ack_q <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      case (op_state_q)
        OP_IDLE: begin
          if (request_c && armed_q) begin
            if (op_bist_q || bist_busy) begin
              op_state_q <= OP_ACK;
              ack_q <= 1'b1;
              ack_error_q <= op_bist_q ? !bist_ok : 1'b1;
            end else begin
              op_state_q <= OP_SNAP;
            end
          end
        end
        OP_SNAP: begin
          if (!request_c) begin
            op_state_q <= OP_IDLE;
          end else if (snap_gnt) begin
            op_state_q <= OP_WAIT;
          end
        end
        OP_WAIT: begin
          if (snap_done) begin
            op_state_q <= OP_ACK;
            ack_q <= 1'b1;
            ack_error_q <= 1'b0;
          end
        end
        default: begin
          if (!request_c) begin
            op_state_q <= OP_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_state_q == OP_WAIT && snap_done) begin
      read_hold_q <= snap_rdata[32 * op_slice_q +: 32];
    end
  end

  // Commit handshake. The frame start leaves its hold only on a synchronized commit, and the clear request stays up
  // until the commit is seen low, so that a stale commit level never starts a second copy. The bit stays low for at
  // least one pclk period after a clear, which the synchronizer always sees at these clock rates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      clear_done_q <= 1'b0;
      if (clear_req && (withdrawn_q || !commit_c)) begin
        clear_done_q <= 1'b1;
      end else if (clear_req) begin
        clear_q <= 1'b1;
      end else if (clear_q && !commit_c) begin
        clear_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  // A clear takes only the commit that its frame start copied. An apb reset between the copy and the clear withdraws
  // that commit, and the bit then reads low here for several pclk periods, so the clear is completed without a request
  // and a commit written after the reset stands for the next frame start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      withdrawn_q <= 1'b0;
    end else if (copy_req) begin
      withdrawn_q <= 1'b0;
    end else if (!commit_c) begin
      withdrawn_q <= 1'b1;
    end
  end

  assign committed = commit_c && !clear_q;
  assign clear_done = clear_done_q;

  // The copy comes one cycle after the frame start saw the commit, without checking it again. An apb reset drops
  // the commit bit one pclk edge before the shadows, so they still hold the committed values at this point.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        seg_q[s] <= '0;
      end
    end else if (copy_req) begin
      for (int s = 0; s < 8; s++) begin
        seg_q[s].dc_step <= step_q[s][15:0];
        seg_q[s].ac_step <= step_q[s][31:16];
        seg_q[s].dc_mul <= mul_q[s][15:0];
        seg_q[s].ac_mul <= mul_q[s][31:16];
        seg_q[s].rdmult <= rd_q[s][15:0];
        seg_q[s].max_tx <= rd_q[s][17:16];
        seg_q[s].skip_mode <= rd_q[s][19:18];
      end
    end
  end

  assign seg = seg_q;

endmodule
