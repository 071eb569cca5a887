`timescale 1ns/1ps

module tb_hubli_tsd;

  // lane count of hubli_tsd's default; a mismatch shows as a workload faster than the lane bound
  localparam int LANES = 4;
  // one chroma lane for each candidate at every setting, the rest walk luma
  localparam int LUMA_LANES = LANES - 2;
  localparam int CHROMA_LANES = 2;
  localparam int LANE_BOUND = (8192 / LUMA_LANES > 4096 / CHROMA_LANES) ? 8192 / LUMA_LANES : 4096 / CHROMA_LANES;

  localparam int STREAM_DEPTH = 16384;
  localparam int APB_DEPTH = 1024;
  localparam int EXPECT_DEPTH = 1024;
  localparam int SUPERBLOCK_DEPTH = 64;
  localparam int FOREVER = 32'h7fff_ffff;

  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;

  // Bench processes drive the APB a little after the pclk edge. A process woken by an edge can run before
  // the design's flops on that edge in Verilator, so values driven at the edge itself could be taken early.
  localparam real APB_SKEW_NS = 1.3;

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int RUN_CYCLES = 1500000;
  localparam int APB_WAIT_LIMIT = 2000;
  localparam int POLL_LIMIT = 4000;
  localparam int RETRY_LIMIT = 4000;
  localparam int START_HOLD_CYCLES = 2000;
  localparam int REBUILD_CYCLES = 7033;
  localparam int ERROR_LIMIT = 40;

  // core resets across a BIST start or snapshot write, offsets in clk edges into the access
  localparam int LAST_OFFSET = 18;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_START = 12'h00C;
  localparam logic [11:0] BIST_RESULT = 12'h010;
  localparam logic [11:0] COMMIT = 12'h014;
  localparam logic [11:0] SEG_STEP = 12'h100;
  localparam logic [11:0] SEG_MUL = 12'h104;
  localparam logic [11:0] SEG_RD = 12'h108;
  localparam logic [11:0] SNAPSHOT = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h7453_0001;

  localparam logic [31:0] STATUS_IDLE = 32'h01;
  localparam logic [31:0] STATUS_FRAME_OPEN = 32'h02;
  localparam logic [31:0] STATUS_REBUILD = 32'h04;
  localparam logic [31:0] STATUS_BIST_DONE = 32'h10;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h20;
  localparam logic [31:0] RESULT_DONE = 32'h1_0000;
  localparam logic [31:0] RESULT_BUSY = 32'h2_0000;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_POLL = 4'd3;
  localparam logic [3:0] OP_MARKER = 4'd4;
  localparam logic [3:0] OP_POLL_CLEAR = 4'd5;
  localparam logic [3:0] OP_WRITE_RETRY = 4'd6;
  localparam logic [3:0] OP_WRITE_REFUSED = 4'd7;

  // outcome of an access across a core reset
  typedef enum int {CAUGHT, LATE, DONE, LOST} outcome_t;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic test_mode;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk edges never meet clk edges, so bench processes on either clock do not race
  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // design
  logic res_valid;
  logic res_ready;
  logic res_header;
  logic [127:0] res_data;
  logic dec_valid;
  logic dec_ready;
  logic [63:0] dec_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  hubli_tsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_header(res_header),
    .res_data(res_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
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
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // run state
  string test;
  int errors;
  longint cycle;
  longint last_progress;
  logic started;
  logic apb_started;
  logic [31:0] random_state;

  // case files
  string case_name;
  logic [128:0] stream [STREAM_DEPTH];
  logic [47:0] program_ops [APB_DEPTH];
  logic [63:0] expect_beats [EXPECT_DEPTH];
  logic [31:0] counts [4];
  int stream_count;
  int program_count;
  int expect_count;
  int op_index;
  int refused_writes;

  // the next case's program, whose first group is written while the current case is still in the unit
  logic [47:0] ahead_ops [APB_DEPTH];
  logic [31:0] ahead_counts [4];
  string ahead_name;
  int ahead_index;
  int ahead_limit;
  logic ahead_done;

  // superblocks of the case: start beat position and size of the first block
  int superblock_count;
  int superblock_beat [SUPERBLOCK_DEPTH];
  int superblock_bsize [SUPERBLOCK_DEPTH];
  longint edge_cycle [SUPERBLOCK_DEPTH];
  realtime edge_time [SUPERBLOCK_DEPTH];

  // residual stream
  int sent;
  longint taken_cycle [STREAM_DEPTH];
  int limit;
  int hold;
  int starts_seen;
  int starts_before_frame;
  logic frame_start_taken;
  logic valid_gaps;
  logic watch_first_ready;
  int first_ready_beat;

  // decision stream
  int expect_index;
  int edges_seen;
  int decisions_seen;
  logic dec_blocked;
  logic dec_pattern;
  int pattern_left;
  int pattern_kind;
  logic dec_valid_q;
  logic dec_ready_q;
  logic [63:0] dec_data_q;
  int held_cycles;
  int longest_hold;
  int refused_cycles;

  // apb
  logic apb_busy;
  longint memory_test_cycles;
  int pclk_edges;
  int apb_last_edge;

  // reporting

  function automatic string describe(logic [63:0] beat);
    if (beat[0]) begin
      return $sformatf("edge nz_y %04h nz_u %02h nz_v %02h skip %02h tx %04h", beat[16:1], beat[24:17], beat[32:25],
                       beat[40:33], beat[56:41]);
    end
    return $sformatf("tag %0d skip %0d tx %0d rate %0d dist %0d", beat[19:4], beat[1], beat[3:2], beat[41:20], beat[63:42]);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no beat or APB access completed for %0d cycles (case %s, %0d of %0d beats sent, %0d of %0d beats received)",
                     WATCHDOG_CYCLES, case_name, sent, stream_count, expect_index, expect_count));
      finish_run();
    end
    if (cycle > RUN_CYCLES) begin
      fail($sformatf("run exceeded %0d cycles", RUN_CYCLES));
      finish_run();
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // residual stream driver

  task automatic take_beat();
    logic [128:0] beat;
    beat = stream[sent];
    if (frame_start_taken && edges_seen != starts_before_frame) begin
      fail($sformatf("beat %0d accepted after a frame start with %0d of %0d earlier edge beats out",
                     sent, edges_seen, starts_before_frame));
    end
    frame_start_taken = 1'b0;
    if (beat[128] && beat[1:0] == 2'd2) begin
      if (beat[2]) begin
        frame_start_taken = 1'b1;
        starts_before_frame = starts_seen;
      end
      starts_seen++;
    end
    taken_cycle[sent] = cycle;
    sent++;
    last_progress = cycle;
  endtask

  always @(posedge clk) begin
    if (watch_first_ready && res_ready) begin
      watch_first_ready = 1'b0;
      if (!res_valid || sent != first_ready_beat) begin
        fail($sformatf("no transfer of beat %0d in the first cycle res_ready was high", first_ready_beat));
      end
    end
    if (res_valid && res_ready) begin
      take_beat();
    end
    // a beat offered at or above hold is withdrawn, which the memory-test steps use only in a core reset
    if (res_valid && !res_ready && sent < hold) begin
      res_valid <= 1'b1;
      res_header <= stream[sent][128];
      res_data <= stream[sent][127:0];
    end else if (sent < limit && sent < hold && !(valid_gaps && next_random() % 4 == 0)) begin
      res_valid <= 1'b1;
      res_header <= stream[sent][128];
      res_data <= stream[sent][127:0];
    end else begin
      res_valid <= 1'b0;
      res_header <= 1'b0;
      res_data <= '0;
    end
  end

  // decision monitor

  task automatic take_decision(input logic [63:0] beat);
    if (expect_index >= expect_count) begin
      fail($sformatf("case %s: beat %0d unexpected, actual %016h (%s)", case_name, expect_index, beat, describe(beat)));
    end else if (beat !== expect_beats[expect_index]) begin
      fail($sformatf("case %s: beat %0d mismatch, expected %016h (%s), actual %016h (%s)", case_name, expect_index,
                     expect_beats[expect_index], describe(expect_beats[expect_index]), beat, describe(beat)));
    end
    if (beat[0]) begin
      if (edges_seen < SUPERBLOCK_DEPTH) begin
        edge_cycle[edges_seen] = cycle;
        edge_time[edges_seen] = $realtime;
      end
      edges_seen++;
    end else begin
      decisions_seen++;
    end
    expect_index++;
    last_progress = cycle;
  endtask

  // long stalls fill the unit, short random ones exercise the hold of each beat
  function automatic logic pattern_ready();
    if (pattern_left == 0) begin
      pattern_kind = next_random() % 4;
      case (pattern_kind)
        0: pattern_left = 50 + next_random() % 400;
        1: pattern_left = 100 + next_random() % 800;
        2: pattern_left = 300 + next_random() % 1500;
        default: pattern_left = 200 + next_random() % 1000;
      endcase
    end
    pattern_left--;
    case (pattern_kind)
      0: return 1'b1;
      1: return next_random() % 2 == 0;
      2: return 1'b0;
      default: return next_random() % 8 == 0;
    endcase
  endfunction

  // The ports are defined from the edge at which the synchronized core reset asserts, three edges after rst_n
  // falls; before the first reset the registers behind them may hold anything.
  int reset_edges = 0;
  logic outputs_defined = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && reset_edges < 4) begin
      reset_edges = reset_edges + 1;
    end
    outputs_defined = (reset_edges >= 4);
  end

  always @(posedge clk) begin
    if (outputs_defined && dec_valid && dec_ready) begin
      take_decision(dec_data);
    end

    // hold rule, also asserted below
    if (started && rst_n && dec_valid_q && !dec_ready_q && (dec_valid !== 1'b1 || dec_data !== dec_data_q)) begin
      fail($sformatf("dec_valid or dec_data changed while not accepted: %016h became %0d/%016h", dec_data_q, dec_valid, dec_data));
    end
    dec_valid_q = dec_valid;
    dec_ready_q = dec_ready;
    dec_data_q = dec_data;
    held_cycles = (dec_valid && !dec_ready) ? held_cycles + 1 : 0;
    longest_hold = (held_cycles > longest_hold) ? held_cycles : longest_hold;
    refused_cycles += (res_valid && !res_ready) ? 1 : 0;

    if (dec_blocked) begin
      dec_ready <= 1'b0;
    end else if (dec_pattern) begin
      dec_ready <= pattern_ready();
    end else begin
      dec_ready <= 1'b1;
    end
  end

  // handshake assertions

  property stream_quiet(logic clock, logic live, logic reset_n, logic busy, int last);
    @(posedge clock) disable iff (!live || test_mode)
    (!$past(reset_n, 1) && !$past(reset_n, 2) && !$past(reset_n, 3))
    || (last > 1 && !$past(reset_n, 2) && !$past(reset_n, 3) && !$past(reset_n, 4))
    || (last > 2 && !$past(reset_n, 3) && !$past(reset_n, 4) && !$past(reset_n, 5))
    || (last > 3 && !$past(reset_n, 4) && !$past(reset_n, 5) && !$past(reset_n, 6)) |-> !busy;
  endproperty

  // from the third edge after rst_n falls to the fourth after it rises, in operation
  assert property (stream_quiet(clk, started, rst_n, res_ready, 4))
    else fail("res_ready high while the intake is in reset");
  assert property (stream_quiet(clk, started, rst_n, dec_valid, 4))
    else fail("dec_valid high while decision control is in reset");

  // pready low in reset, and no access completes before the fourth edge after presetn rises
  assert property (stream_quiet(pclk, apb_started, presetn, apb_pready, 1))
    else fail("apb_pready high while the APB side is in reset");
  assert property (stream_quiet(pclk, apb_started, presetn, apb_psel && apb_penable && apb_pready, 3))
    else fail("APB access completed before the fourth pclk edge after presetn rose");

  assert property (@(posedge clk) disable iff (!started || !rst_n) dec_valid && !dec_ready |=> dec_valid && $stable(dec_data))
    else fail("dec_valid or dec_data changed before the beat was accepted");
  assert property (@(posedge clk) disable iff (!started) !$isunknown(res_ready) && !$isunknown(dec_valid))
    else fail("res_ready or dec_valid unknown");
  assert property (@(posedge clk) disable iff (!started) dec_valid |-> !$isunknown(dec_data))
    else fail("dec_data unknown while dec_valid");
  assert property (@(posedge pclk) disable iff (!apb_started) apb_psel && apb_penable |-> !$isunknown(apb_pready))
    else fail("apb_pready unknown in an access");
  assert property (@(posedge pclk) disable iff (!apb_started)
                   apb_psel && apb_penable && apb_pready |-> !$isunknown(apb_pslverr) && (apb_pwrite || !$isunknown(apb_prdata)))
    else fail("APB response unknown");

  // apb master

  // segment writes may wait for a frame-start copy, and the snapshot and BIST start cross to clk
  function automatic logic local_register(input logic write, input logic [11:0] address);
    if (address >= SNAPSHOT) begin
      return 1'b0;
    end
    return !(write && (address[11:2] == BIST_START[11:2] || address[11:8] == SEG_STEP[11:8]));
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] rdata, output logic error);
    int waits;
    // a waiting access resumes between edges, after the one in progress has let go
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;

    // back to back with the access that completed at the last edge, otherwise from the next edge
    if (pclk_edges != apb_last_edge) begin
      @(posedge pclk);
      #(APB_SKEW_NS);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : next_random();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(next_random());
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h did not complete in %0d pclk cycles", address, APB_WAIT_LIMIT));
        finish_run();
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if (local_register(write, address) && waits != 0) begin
      fail($sformatf("local register access to %03h took %0d wait states", address, waits));
    end
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_busy = 1'b0;
    apb_last_edge = pclk_edges;
    last_progress = cycle;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, strobe, rdata, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h completed with pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, error);
    if (error) begin
      fail($sformatf("read of %03h completed with pslverr", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read of %03h %s: expected %08h, actual %08h", address, what, expected, rdata));
    end
  endtask

  task automatic apb_refused(input logic write, input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, data, 4'hF, rdata, error);
    if (!error) begin
      fail($sformatf("%s at %03h completed without pslverr", what, address));
    end
  endtask

  // poll until every bit of mask reads as value
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, output logic [31:0] rdata);
    for (int polls = 0; polls < POLL_LIMIT; polls++) begin
      apb_read(address, rdata);
      if ((rdata & mask) == value) begin
        return;
      end
    end
    fail($sformatf("read of %03h never showed %08h under mask %08h, last %08h", address, value, mask, rdata));
    finish_run();
  endtask

  // case files

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 4; i++) begin
      counts[i] = '0;
    end
    $readmemh({folder, "counts.hex"}, counts);
    stream_count = counts[0];
    program_count = counts[1];
    expect_count = counts[3];
    if (stream_count == 0 || program_count == 0 || expect_count == 0) begin
      fail($sformatf("case %s could not be read from %s", name, folder));
      finish_run();
    end
    if (stream_count > STREAM_DEPTH || program_count > APB_DEPTH || expect_count > EXPECT_DEPTH) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      finish_run();
    end
    $readmemh({folder, "stream.hex"}, stream, 0, stream_count - 1);
    $readmemh({folder, "apb.hex"}, program_ops, 0, program_count - 1);
    $readmemh({folder, "expect.hex"}, expect_beats, 0, expect_count - 1);

    superblock_count = 0;
    for (int i = 0; i < stream_count; i++) begin
      if (stream[i][128] && stream[i][1:0] == 2'd2 && superblock_count < SUPERBLOCK_DEPTH) begin
        superblock_beat[superblock_count] = i;
        superblock_bsize[superblock_count] = stream[i + 1][7:4];
        superblock_count++;
      end
    end

    op_index = 0;
    refused_writes = 0;
    limit = 0;
    hold = FOREVER;
    sent = 0;
    starts_seen = 0;
    frame_start_taken = 1'b0;
    expect_index = 0;
    edges_seen = 0;
    decisions_seen = 0;
  endtask

  // a write refused while the commit bit is set is repeated until the frame start has cleared it
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    for (int tries = 0; tries < RETRY_LIMIT; tries++) begin
      apb_access(1'b1, address, data, 4'hF, rdata, error);
      if (!error) begin
        return;
      end
      refused_writes++;
    end
    fail($sformatf("write of %08h to %03h refused %0d times", data, address, RETRY_LIMIT));
    finish_run();
  endtask

  task automatic run_op(input logic [47:0] op, input string name, input int index);
    logic [31:0] rdata;
    case (op[47:44])
      OP_WRITE: apb_write(op[43:32], op[31:0]);
      OP_READ: apb_check(op[43:32], op[31:0], $sformatf("(case %s, operation %0d)", name, index));
      OP_POLL: apb_poll(op[43:32], op[31:0], op[31:0], rdata);
      OP_POLL_CLEAR: apb_poll(op[43:32], op[31:0], 32'h0, rdata);
      OP_WRITE_RETRY: apb_write_retry(op[43:32], op[31:0]);
      OP_WRITE_REFUSED: apb_refused(1'b1, op[43:32], op[31:0], $sformatf("write (case %s, operation %0d)", name, index));
      default: fail($sformatf("case %s: operation %0d has code %0d", name, index, op[47:44]));
    endcase
  endtask

  // operations up to the next marker, whose position becomes the stream limit
  task automatic run_group();
    logic [47:0] op;
    while (op_index < program_count) begin
      op = program_ops[op_index];
      op_index++;
      if (op[47:44] == OP_MARKER) begin
        limit = op[31:0];
        return;
      end
      run_op(op, case_name, op_index - 1);
    end
  endtask

  // The first group of the next case is written once the commit bit reads 0, while the current case is still in
  // the unit, as firmware writes the next frame's settings during a frame. The writes apply from its frame start.
  task automatic program_ahead(input string name);
    logic [47:0] op;
    logic [31:0] rdata;
    ahead_name = name;
    ahead_done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      ahead_counts[i] = '0;
    end
    $readmemh({"tests/cases/", name, "/counts.hex"}, ahead_counts);
    if (ahead_counts[1] == 0 || ahead_counts[1] > APB_DEPTH) begin
      fail($sformatf("case %s could not be read ahead", name));
      finish_run();
    end
    $readmemh({"tests/cases/", name, "/apb.hex"}, ahead_ops, 0, ahead_counts[1] - 1);
    apb_poll(COMMIT, 32'h1, 32'h0, rdata);
    ahead_index = 0;
    ahead_limit = 0;
    while (ahead_index < ahead_counts[1]) begin
      op = ahead_ops[ahead_index];
      ahead_index++;
      if (op[47:44] == OP_MARKER) begin
        ahead_limit = op[31:0];
        break;
      end
      run_op(op, name, ahead_index - 1);
    end
    ahead_done = 1'b1;
  endtask

  function automatic int next_marker();
    for (int i = op_index; i < program_count; i++) begin
      if (program_ops[i][47:44] == OP_MARKER) begin
        return program_ops[i][31:0];
      end
    end
    return stream_count;
  endfunction

  task automatic wait_sent(input int count);
    while (sent < count) @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_case();
    while (expect_index < expect_count) @(negedge clk);
    wait_cycles(64);
    if (sent != stream_count) begin
      fail($sformatf("case %s: %0d of %0d beats sent", case_name, sent, stream_count));
    end
    $display("case %s: %0d beats sent, %0d decisions and %0d edge beats checked", case_name, sent, decisions_seen, edges_seen);
  endtask

  // a case whose first group was written ahead goes on from its first marker
  task automatic start_case(input string name);
    load_case(name);
    if (name == ahead_name) begin
      while (!ahead_done) @(posedge pclk);
      op_index = ahead_index;
      limit = ahead_limit;
      ahead_name = "";
    end else begin
      run_group();
    end
  endtask

  // with next, the next case's first group starts once the last beats of this one are released
  task automatic play_case(input string name, input string next = "");
    start_case(name);
    forever begin
      if (next != "" && limit >= stream_count) begin
        // the forked process takes its own copy, because it may start only after next is cleared
        fork
          automatic string ahead = next;
          program_ahead(ahead);
        join_none
        next = "";
      end
      if (op_index >= program_count) begin
        break;
      end
      wait_sent(limit);
      run_group();
    end
    finish_case();
  endtask

  // value last written to an address by the case's program
  function automatic logic [31:0] written(input logic [11:0] address);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < program_count; i++) begin
      if (program_ops[i][47:44] == OP_WRITE && program_ops[i][43:32] == address) begin
        value = program_ops[i][31:0];
      end
    end
    return value;
  endfunction

  function automatic logic residual_run(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      if (i >= stream_count || stream[i][128]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // cycles between the edge beats of superblocks first and last
  function automatic longint steady_cycles(input int first, input int last);
    return edge_cycle[last] - edge_cycle[first];
  endfunction

  // bring-up

  task automatic bring_up();
    logic [31:0] rdata;
    test_mode = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(53.7);
    rst_n = 1'b1;
    #(4.9);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_poll(STATUS, STATUS_CORE_RESET | STATUS_IDLE, STATUS_IDLE, rdata);
  endtask

  // runs

  task automatic test_workload();
    int last;
    play_case("workload");
    last = edges_seen - 1;
    $display("FIGURE steady_cycles %0d", steady_cycles(0, last));
    $display("FIGURE steady_superblocks %0d", last);
    $display("FIGURE luma_lanes %0d", LUMA_LANES);
    $display("FIGURE chroma_lanes %0d", CHROMA_LANES);
    // the steady window, which also gives the power-virus activity
    $display("FIGURE steady_start_ns %0d", longint'(edge_time[0]));
    $display("FIGURE steady_end_ns %0d", longint'(edge_time[last]));
    $display("steady %0.1f cycles per superblock against a lane bound of %0d", real'(steady_cycles(0, last)) / last, LANE_BOUND);
    if (steady_cycles(0, last) < longint'(LANE_BOUND) * last * 99 / 100) begin
      fail($sformatf("workload ran faster than the bound of %0d lanes, which the bench takes as the design's", LANES));
    end
  endtask

  // The frame of intra_rows ends with an intra block, whose header is held until every earlier beat has left and
  // then sent against a memory-test start, so that the start reaches the core just after the header has closed the
  // frame. The unit holds the block until its edge beat has left, so the start must be refused.
  task automatic test_mixed();
    int last_header;
    logic [31:0] rdata;
    play_case("mixed", "intra_rows");
    start_case("intra_rows");
    last_header = stream_count - 1;
    hold = last_header;
    if (!stream[last_header][128] || stream[last_header][1:0] != 2'd1 || !stream[last_header][3]) begin
      fail($sformatf("case %s: beat %0d is not an intra header that ends the frame", case_name, last_header));
    end
    wait_sent(last_header);
    while (expect_index < expect_count - 1) @(negedge clk);
    wait_cycles(40);
    fork
      bist_refused("behind the last header of a frame");
      begin
        @(posedge pclk iff (apb_psel && !apb_penable && apb_paddr == BIST_START));
        hold = FOREVER;
      end
    join
    apb_check(BIST_RESULT, 32'h0, "after a start behind the last header");
    while (op_index < program_count) begin
      wait_sent(limit);
      run_group();
    end
    finish_case();
  endtask

  // chroma_heavy goes first, so that its superblocks meet the luma ring of scan reorder A from the core reset on
  task automatic test_small();
    int last;
    play_case("chroma_heavy", "small");
    play_case("small", "ramp");
    last = edges_seen - 1;
    $display("FIGURE small_cycles_per_superblock %0d", steady_cycles(0, last) / last);
    play_case("ramp");
  endtask

  // Frame one's start waits at the bench while the firmware writes frame two's settings, so the first writes are
  // refused. Frame two's start then follows frame one's last beat at full rate.
  task automatic test_straddle();
    int resume_limit;
    int second_start;
    longint committed_cycle;

    start_case("straddle");
    resume_limit = next_marker();
    committed_cycle = FOREVER;
    fork
      begin
        wait_cycles(START_HOLD_CYCLES);
        limit = resume_limit;
      end
      begin
        run_group();
        committed_cycle = cycle;
      end
    join
    while (op_index < program_count) begin
      wait_sent(limit);
      run_group();
    end
    finish_case();
    $display("%0d writes refused before frame one's start cleared the commit bit", refused_writes);
    if (refused_writes == 0) begin
      fail("no write was refused while frame one's start was held");
    end

    // Stall of the stream at frame two's start, from frame one's last beat to the beat after the start. Frame
    // one's edge beat splits it into the drain and the rebuild.
    second_start = superblock_beat[2];
    if (!stream[second_start][2]) begin
      fail($sformatf("case %s: beat %0d is not a frame start", case_name, second_start));
    end else if (committed_cycle > taken_cycle[second_start - 1]) begin
      fail("frame two's settings were still being written when frame one ended");
    end else begin
      $display("FIGURE frame_start_cycles %0d", taken_cycle[second_start + 1] - taken_cycle[second_start - 1]);
      $display("FIGURE frame_start_drain_cycles %0d", edge_cycle[1] - taken_cycle[second_start - 1]);
      $display("FIGURE frame_start_rebuild_cycles %0d", taken_cycle[second_start + 1] - edge_cycle[1]);
      $display("FIGURE frame_start_superblock_cycles %0d", steady_cycles(1, 2));
    end
  endtask

  // each superblock after the first costs the cycles between its edge beat and the one before
  task automatic test_sizes();
    string names [10];
    longint total [10];
    int count [10];
    names = '{"8x8", "8x16", "16x8", "16x16", "16x32", "32x16", "32x32", "32x64", "64x32", "64x64"};
    play_case("sizes", "full_scale");
    play_case("full_scale");
    for (int size = 0; size < 10; size++) begin
      total[size] = 0;
      count[size] = 0;
    end
    for (int i = 1; i < superblock_count; i++) begin
      total[superblock_bsize[i]] += steady_cycles(i - 1, i);
      count[superblock_bsize[i]]++;
    end
    for (int size = 0; size < 10; size++) begin
      if (count[size] > 0) begin
        $display("FIGURE cycles_per_superblock_%s %0d", names[size], total[size] / count[size]);
      end
    end
  endtask

  task automatic test_backpressure();
    dec_pattern = 1'b1;
    valid_gaps = 1'b1;
    play_case("small");
    dec_pattern = 1'b0;
    valid_gaps = 1'b0;
    $display("longest hold of a decision beat %0d cycles, %0d cycles with a residual beat refused", longest_hold, refused_cycles);
  endtask

  task automatic test_reset_core();
    int restart;
    int resume;
    int found;
    logic [31:0] rdata;
    outcome_t bist_outcomes [LAST_OFFSET + 1];
    outcome_t snapshot_outcomes [LAST_OFFSET + 1];

    // the case resumes at its marker, a superblock in the middle of a row
    load_case("core_reset");
    run_group();
    restart = limit;
    hold = restart;
    if (!stream[restart][128] || stream[restart][1:0] != 2'd2 || stream[restart][3]) begin
      fail($sformatf("case %s: beat %0d is not a superblock start inside a row", case_name, restart));
    end

    // reset between edges while a decision waits and residual beats are being taken
    wait_sent(superblock_beat[1] + 100);
    dec_blocked = 1'b1;
    while (!(dec_valid && res_valid && res_ready && residual_run(sent, 4))) @(negedge clk);
    rst_n = 1'b0;
    $display("core reset after %0d beats sent and %0d received", sent, expect_index);

    // the waiting decision may not leave from the fourth edge on
    repeat (3) @(posedge clk);
    #(period_ns * 0.2);
    dec_blocked = 1'b0;
    wait_cycles(6);

    // local registers answer, core resources refuse
    apb_poll(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, rdata);
    apb_check(ID, ID_VALUE, "in core reset");
    apb_check(SEG_STEP, written(SEG_STEP), "in core reset");
    apb_check(SEG_RD + 16 * 7, written(SEG_RD + 16 * 7), "in core reset");
    apb_refused(1'b0, SNAPSHOT + 32 * 27, 32'h0, "snapshot read in core reset");
    apb_refused(1'b1, SNAPSHOT + 32 * 27 + 28, 32'hdead_beef, "snapshot write in core reset");
    apb_refused(1'b1, BIST_START, 32'h1, "BIST start in core reset");

    // the next frame waits at the port from before the release
    @(negedge clk);
    resume = expect_count;
    found = 0;
    for (int i = 0; i < superblock_count; i++) begin
      if (superblock_beat[i] < restart) begin
        found++;
      end
    end
    for (int i = 0, edges = 0; i < expect_count; i++) begin
      if (expect_beats[i][0]) begin
        edges++;
        if (edges == found) begin
          resume = i + 1;
          break;
        end
      end
    end
    sent = restart;
    hold = FOREVER;
    starts_seen = 0;
    edges_seen = 0;
    frame_start_taken = 1'b0;
    expect_index = resume;
    first_ready_beat = restart;
    watch_first_ready = 1'b1;
    wait_cycles(20);
    #(period_ns * 0.6);
    rst_n = 1'b1;

    apb_poll(STATUS, STATUS_CORE_RESET, 32'h0, rdata);
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 27 + 4 * j, written(SNAPSHOT + 32 * 27 + 4 * j), "after core reset");
    end
    run_group();
    while (op_index < program_count) begin
      wait_sent(limit);
      run_group();
    end
    finish_case();
    if (watch_first_ready) begin
      fail("res_ready never rose after the core reset");
    end

    // requests caught by a core reset, with the unit idle and COMMIT clear
    apb_poll(STATUS, STATUS_IDLE | STATUS_FRAME_OPEN, STATUS_IDLE, rdata);
    apb_check(COMMIT, 32'h0, "before the requests caught by a core reset");
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      bist_caught(offset, 3 + offset % 10, bist_outcomes[offset]);
      snapshot_caught(offset, 12 - offset % 10, snapshot_outcomes[offset]);
    end
    outcomes_in_order("BIST start", bist_outcomes);
    outcomes_in_order("snapshot write", snapshot_outcomes);
    bist_offsets(bist_outcomes);
  endtask

  // A write whose access meets a core reset. Edge 0 is the last clk edge before the setup phase begins. rst_n falls
  // just after edge offset - 1, so that edge offset is the first at which it is low, and stays low for length clk
  // cycles. At offset 0 it falls before the setup phase begins.
  task automatic write_across_core_reset(input logic [11:0] address, input logic [31:0] data, input int offset,
                                         input int length, output logic error);
    int waits;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(posedge pclk);
    fork
      begin
        #(APB_SKEW_NS - period_ns);
        repeat (offset) @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * 0.1);
        rst_n = 1'b1;
      end
      begin
        #(APB_SKEW_NS);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        apb_pstrb = 4'hF;
        @(posedge pclk);
        #(APB_SKEW_NS);
        apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (apb_pready) begin
            break;
          end
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            fail($sformatf("APB access to %03h across a core reset did not complete in %0d pclk cycles", address, APB_WAIT_LIMIT));
            finish_run();
          end
        end
        error = apb_pslverr;
        #(APB_SKEW_NS);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    join
    apb_busy = 1'b0;
    apb_last_edge = pclk_edges;
    last_progress = cycle;
  endtask

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      CAUGHT: return "pslverr, no effect";
      LATE: return "pslverr, took effect";
      DONE: return "completed, took effect";
      default: return "completed, no effect";
    endcase
  endfunction

  function automatic outcome_t outcome_of(input logic error, input logic effect);
    if (error) begin
      return effect ? LATE : CAUGHT;
    end
    return effect ? DONE : LOST;
  endfunction

  // A start cut by the reset has run the march's first element from word 0 up, so the snapshot reads zero up to
  // the word it reached and as written from there. Those words are written again for the next trial.
  task automatic bist_caught(input int offset, input int length, output outcome_t outcome);
    string what;
    logic error;
    logic [31:0] rdata;
    int cleared;
    what = $sformatf("BIST start with a core reset of %0d cycles at offset %0d", length, offset);
    write_across_core_reset(BIST_START, 32'h1, offset, length, error);
    apb_poll(STATUS, STATUS_CORE_RESET, 32'h0, rdata);

    // the core reset cleared the result, and no memory test may follow
    wait_cycles(100);
    apb_read(BIST_RESULT, rdata);
    if (rdata !== 32'h0) begin
      fail($sformatf("%s: BIST_RESULT reads %08h, expected 00000000", what, rdata));
      apb_poll(BIST_RESULT, RESULT_BUSY, 32'h0, rdata);
    end
    apb_check(STATUS, STATUS_IDLE, what);

    cleared = 0;
    forever begin
      apb_read(SNAPSHOT + 32 * cleared, rdata);
      if (rdata != 32'h0 || cleared == 27) begin
        break;
      end
      cleared++;
    end
    if (rdata !== written(SNAPSHOT + 32 * cleared)) begin
      fail($sformatf("%s: snapshot word %0d reads %08h in slice 0 after %0d cleared words, expected %08h", what,
                     cleared, rdata, cleared, written(SNAPSHOT + 32 * cleared)));
    end
    outcome = outcome_of(error, cleared > 0);
    if (cleared == 0) begin
      $display("%s: %s", what, outcome_name(outcome));
    end else begin
      $display("%s: %s, snapshot words 0 to %0d cleared", what, outcome_name(outcome), cleared - 1);
    end
    if (outcome == LOST) begin
      fail($sformatf("%s completed without pslverr and started no memory test", what));
    end
    for (int w = 0; w < cleared; w++) begin
      for (int j = 0; j < 8; j++) begin
        apb_write(SNAPSHOT + 32 * w + 4 * j, written(SNAPSHOT + 32 * w + 4 * j));
      end
    end
  endtask

  // Slices 0 to 6 are staged with the complement of word 27, so that slice 7 writes the whole word or nothing.
  task automatic snapshot_caught(input int offset, input int length, output outcome_t outcome);
    string what;
    logic error;
    logic [31:0] rdata;
    logic [255:0] word;
    logic [255:0] old_word;
    what = $sformatf("snapshot write of slice 7 with a core reset of %0d cycles at offset %0d", length, offset);
    for (int j = 0; j < 8; j++) begin
      old_word[32 * j +: 32] = written(SNAPSHOT + 32 * 27 + 4 * j);
    end
    for (int j = 0; j < 7; j++) begin
      apb_write(SNAPSHOT + 32 * 27 + 4 * j, ~old_word[32 * j +: 32]);
    end
    write_across_core_reset(SNAPSHOT + 32 * 27 + 28, ~old_word[255:224], offset, length, error);
    apb_poll(STATUS, STATUS_CORE_RESET, 32'h0, rdata);

    for (int j = 0; j < 8; j++) begin
      apb_read(SNAPSHOT + 32 * 27 + 4 * j, word[32 * j +: 32]);
    end
    outcome = outcome_of(error, word === ~old_word);
    $display("%s: %s", what, outcome_name(outcome));
    if (word !== old_word && word !== ~old_word) begin
      fail($sformatf("%s: snapshot word 27 reads %064h, neither as written before, %064h, nor the whole new word",
                     what, word, old_word));
    end else if (outcome == LOST) begin
      fail($sformatf("%s completed without pslverr and left word 27 as it was", what));
    end
    if (word !== old_word) begin
      for (int j = 0; j < 8; j++) begin
        apb_write(SNAPSHOT + 32 * 27 + 4 * j, old_word[32 * j +: 32]);
      end
    end
  endtask

  // Offsets run from no effect through the late window, in which the access took effect but the reset cleared its
  // acknowledge before pclk sampled it, to normal completion, and never back. pclk samples the acknowledge once
  // a period, so the window is shorter than a pclk period.
  task automatic outcomes_in_order(input string what, input outcome_t outcomes [LAST_OFFSET + 1]);
    int first_late;
    int first_done;
    first_late = -1;
    first_done = -1;
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      if (outcomes[offset] == LATE && first_late < 0) begin
        first_late = offset;
      end
      if (outcomes[offset] == DONE && first_done < 0) begin
        first_done = offset;
      end
    end
    if (first_done < 0) begin
      fail($sformatf("%s across a core reset never completed normally up to offset %0d", what, LAST_OFFSET));
      return;
    end
    if (first_late < 0) begin
      first_late = first_done;
    end
    $display("%s across a core reset: pslverr without effect at offsets 0 to %0d, pslverr with effect at %0d to %0d, completed from %0d",
             what, first_late - 1, first_late, first_done - 1, first_done);
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      if (outcomes[offset] != (offset < first_late ? CAUGHT : offset < first_done ? LATE : DONE)) begin
        fail($sformatf("%s across a core reset at offset %0d: %s, out of order", what, offset, outcome_name(outcomes[offset])));
      end
    end
    if (real'(first_done - first_late) * period_ns > 2.0 * PCLK_HALF_NS) begin
      fail($sformatf("%s across a core reset took effect with pslverr at %0d offsets, more than a pclk period",
                     what, first_done - first_late));
    end
  endtask

  // With the unit idle and COMMIT clear a BIST start has no effect when rst_n is first low at edges 0 to 11, starts
  // the memory test but completes with pslverr at 12 to 15, and completes normally from 16 on.
  task automatic bist_offsets(input outcome_t outcomes [LAST_OFFSET + 1]);
    outcome_t expected;
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      expected = (offset < 12) ? CAUGHT : (offset < 16) ? LATE : DONE;
      if (outcomes[offset] != expected) begin
        fail($sformatf("BIST start across a core reset at offset %0d: %s, expected %s", offset,
                       outcome_name(outcomes[offset]), outcome_name(expected)));
      end
    end
  endtask

  task automatic test_reset_apb();
    int received_before;
    int beats_in_reset;
    logic [31:0] rdata;

    load_case("segments");
    run_group();
    apb_write(CTRL, 32'h1);
    wait_sent(superblock_beat[1]);
    apb_check(COMMIT, 32'h0, "after the frame start");
    apb_write(COMMIT, 32'h1);
    apb_check(COMMIT, 32'h1, "before APB reset");

    // reset between pclk edges, then an access that must wait out the reset
    apb_busy = 1'b1;
    @(posedge pclk);
    #(2.7);
    presetn = 1'b0;
    received_before = expect_index;
    repeat (3) @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = SEG_STEP;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    repeat (12) @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (80) @(posedge pclk);
    while (expect_index == received_before && expect_index < expect_count) @(posedge pclk);
    beats_in_reset = expect_index - received_before;
    #(6.1);
    presetn = 1'b1;

    // the first access that may complete: setup at the third edge, access at the fourth
    @(posedge pclk);
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = SEG_STEP;
    apb_pprot = 3'd5;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    @(posedge pclk);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
      fail($sformatf("first access after APB reset: pready %b pslverr %b prdata %08h, expected 1 0 00000000",
                     apb_pready, apb_pslverr, apb_prdata));
    end
    while (apb_pready !== 1'b1) @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    $display("%0d beats received while presetn was low", beats_in_reset);
    if (beats_in_reset == 0) begin
      fail("no decision beat left the unit while presetn was low");
    end

    // registers back at reset values, staging register cleared
    apb_check(CTRL, 32'h0, "after APB reset");
    apb_check(COMMIT, 32'h0, "after APB reset");
    for (int s = 0; s < 8; s++) begin
      apb_check(SEG_STEP + 16 * s, 32'h0, "after APB reset");
      apb_check(SEG_MUL + 16 * s, 32'h0, "after APB reset");
      apb_check(SEG_RD + 16 * s, 32'h0, "after APB reset");
    end
    apb_write(SNAPSHOT + 32 * 40 + 28, 32'h5a5a_0f0f);
    for (int j = 0; j < 7; j++) begin
      apb_check(SNAPSHOT + 32 * 40 + 4 * j, 32'h0, "staging after APB reset");
    end
    apb_check(SNAPSHOT + 32 * 40 + 28, 32'h5a5a_0f0f, "staging after APB reset");

    wait_sent(limit);
    run_group();
    finish_case();
    commit_across_apb_reset();
  endtask

  // ramp_frames plays ramp as two frames with settings of their own. An APB reset in frame one's rebuild withdraws
  // the commit that its start copied, and firmware writes frame two's settings and commits them before the rebuild
  // ends. The end of the rebuild must leave that commit for frame two's start, which must copy the new shadows.
  task automatic commit_across_apb_reset();
    int frame_beats;
    int frame_expect;
    int waited;
    logic [31:0] rdata;

    load_case("ramp_frames");
    frame_beats = superblock_beat[1];
    frame_expect = 0;
    while (frame_expect < expect_count && !expect_beats[frame_expect][0]) frame_expect++;
    frame_expect++;
    if (superblock_count != 2 || !stream[frame_beats][2] || frame_expect >= expect_count) begin
      fail($sformatf("case %s does not hold two frames of one superblock", case_name));
      finish_run();
    end
    run_group();

    // APB reset about 1,000 cycles into frame one's rebuild
    apb_poll(STATUS, STATUS_REBUILD, STATUS_REBUILD, rdata);
    wait_cycles(1000);
    apb_busy = 1'b1;
    @(posedge pclk);
    #(2.7);
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #(2.7);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    apb_busy = 1'b0;

    // frame two's settings and commit
    run_group();
    apb_check(COMMIT, 32'h1, "after frame two's commit");
    apb_read(STATUS, rdata);
    if ((rdata & STATUS_REBUILD) == 0) begin
      fail($sformatf("frame one's rebuild ended before frame two's settings were committed (STATUS %08h)", rdata));
    end

    // the rebuild's end clears nothing
    apb_poll(STATUS, STATUS_REBUILD, 32'h0, rdata);
    wait_cycles(100);
    apb_check(COMMIT, 32'h1, "after frame one's rebuild, before frame two's start");

    // frame two's start is taken once frame one has left, and its rebuild's end clears the commit
    while (expect_index < frame_expect) @(negedge clk);
    waited = 0;
    while (sent < frame_beats + 2 && waited < 2 * REBUILD_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (sent < frame_beats + 2) begin
      apb_read(COMMIT, rdata);
      fail($sformatf("frame two's start still held %0d cycles after frame one left, COMMIT reads %08h",
                     waited, rdata));
      finish_run();
    end
    apb_poll(COMMIT, 32'h1, 32'h0, rdata);

    wait_sent(limit);
    run_group();
    finish_case();
  endtask

  task automatic bist_refused(input string when);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, BIST_START, 32'h1, 4'hF, rdata, error);
    if (!error) begin
      fail($sformatf("BIST start %s completed without pslverr", when));
    end
  endtask

  task automatic test_bist();
    logic [31:0] rdata;
    logic [31:0] result;

    load_case("memory_test");
    run_group();
    hold = superblock_beat[1];

    wait_sent(superblock_beat[0] + 60);
    bist_refused("during traffic");
    apb_check(BIST_RESULT, 32'h0, "after a refused start");

    // pause inside the open frame
    wait_sent(superblock_beat[1]);
    apb_poll(STATUS, STATUS_IDLE, STATUS_IDLE, rdata);
    apb_poll(STATUS, STATUS_IDLE | STATUS_FRAME_OPEN, STATUS_IDLE | STATUS_FRAME_OPEN, rdata);
    bist_refused("in a pause of an open frame");
    apb_check(BIST_RESULT, 32'h0, "after a start in an open frame");
    hold = FOREVER;

    // idle after the frame's last block
    wait_sent(limit);
    apb_poll(STATUS, STATUS_IDLE | STATUS_FRAME_OPEN, STATUS_IDLE, rdata);
    memory_test(result);
    if ((result & (RESULT_BUSY | 32'h3fff)) != 32'h0) begin
      fail($sformatf("BIST result %08h, expected done with no fail bit", result));
    end
    apb_check(STATUS, STATUS_IDLE | STATUS_BIST_DONE, "after BIST");
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 27 + 4 * j, 32'h0, "after BIST");
    end
    apb_check(SNAPSHOT + 4, 32'h0, "after BIST");

    // snapshot written again and committed, the next frame's start held back
    hold = limit;
    run_group();
    start_with_commit_set(result);
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 27 + 4 * j, written(SNAPSHOT + 32 * 27 + 4 * j), "after a start with COMMIT set");
    end
    apb_check(SNAPSHOT + 4, written(SNAPSHOT + 4), "after a start with COMMIT set");
    hold = FOREVER;
    wait_sent(limit);
    run_group();
    finish_case();

    frame_start_meets_bist();
  endtask

  // Frame two of memory_test is played again, with its start beat offered against a memory-test start. Offsets count
  // clk edges from the first edge of the setup phase of the BIST_START write, and the beat is first valid at its
  // offset. A start is performed only with no frame open, so a beat taken early must see the start refused, and a
  // beat taken once the core has the start is held through the test until firmware has written the snapshot again
  // and set COMMIT.
  localparam int SWEEP_FIRST = 6;
  localparam int SWEEP_LAST = 14;
  localparam int EARLY_TAKEN = 2;

  typedef enum int {BEAT_FIRST, BEAT_HELD, BEAT_WAITS} meet_t;

  int meet_start;
  int meet_resume;

  function automatic string describe_meet(meet_t outcome);
    case (outcome)
      BEAT_FIRST: return "taken first, start refused";
      BEAT_HELD: return "taken after the start, held";
      default: return "waits for BIST done";
    endcase
  endfunction

  task automatic frame_start_meets_bist();
    logic [31:0] rdata;
    meet_t outcome [SWEEP_LAST + 1];
    int taken_edge [SWEEP_LAST + 1];
    int held_offset;
    int held_count;
    int found;

    // frame two's start, its program after the marker and its first expected beat
    load_case("memory_test");
    meet_start = superblock_beat[2];
    if (!stream[meet_start][128] || stream[meet_start][1:0] != 2'd2 || !stream[meet_start][2]) begin
      fail($sformatf("case %s: beat %0d is not a frame start", case_name, meet_start));
      return;
    end
    for (int i = 0; i < program_count; i++) begin
      if (program_ops[i][47:44] == OP_MARKER && program_ops[i][31:0] == meet_start) begin
        op_index = i + 1;
      end
    end
    found = 0;
    meet_resume = expect_count;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_beats[i][0]) begin
        found++;
        if (found == 2) begin
          meet_resume = i + 1;
          break;
        end
      end
    end
    sent = meet_start;
    limit = meet_start + 1;
    hold = meet_start;
    apb_poll(STATUS, STATUS_IDLE | STATUS_FRAME_OPEN, STATUS_IDLE, rdata);
    apb_check(COMMIT, 32'h0, "before a frame start against a memory-test start");

    // each offset alone, ended by a core reset
    held_offset = -1;
    held_count = 0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      beat_against_bist(offset, 1'b0, outcome[offset], taken_edge[offset]);
      if (outcome[offset] == BEAT_HELD) begin
        held_offset = offset;
        held_count++;
      end
      if (offset > SWEEP_FIRST && outcome[offset] < outcome[offset - 1]) begin
        fail($sformatf("frame start at offset %0d %s, after offset %0d %s", offset, describe_meet(outcome[offset]),
                       offset - 1, describe_meet(outcome[offset - 1])));
      end
      reset_after_meet();
    end
    if (outcome[SWEEP_FIRST] != BEAT_FIRST || outcome[SWEEP_LAST] != BEAT_WAITS) begin
      fail($sformatf("offsets %0d to %0d do not span the memory-test start", SWEEP_FIRST, SWEEP_LAST));
    end
    if (held_count != EARLY_TAKEN) begin
      fail($sformatf("frame start taken with the memory test at %0d offsets, expected %0d", held_count, EARLY_TAKEN));
    end

    // a later beat through a whole test, released once it is done
    beat_against_bist(SWEEP_LAST, 1'b1, outcome[SWEEP_LAST], taken_edge[SWEEP_LAST]);
    $display("frame start at offset %0d taken at edge %0d, memory test alone %0d cycles", SWEEP_LAST,
             taken_edge[SWEEP_LAST], memory_test_cycles);
    // the reference run's length is counted from the call and ends at the first done read, so allow for both
    if (taken_edge[SWEEP_LAST] < memory_test_cycles - 100) begin
      fail($sformatf("frame start at offset %0d taken at edge %0d, before a memory test of about %0d cycles was done",
                     SWEEP_LAST, taken_edge[SWEEP_LAST], memory_test_cycles));
    end
    reset_after_meet();

    // the last beat taken with the test, held through it, and the firmware's rewrite after it
    if (held_offset < 0) begin
      held_offset = SWEEP_LAST;
    end
    beat_against_bist(held_offset, 1'b1, outcome[held_offset], taken_edge[held_offset]);
    apb_check(STATUS, STATUS_IDLE | STATUS_FRAME_OPEN | STATUS_BIST_DONE, "after BIST with a frame start held");
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 27 + 4 * j, 32'h0, "after BIST with a frame start held");
    end
    expect_index = meet_resume;
    run_group();
    hold = FOREVER;
    wait_sent(limit);
    run_group();
    finish_case();
  endtask

  // one BIST_START write against the frame start beat, watched until a read of BIST_RESULT after the write, or with
  // whole until the result reads done
  task automatic beat_against_bist(input int offset, input logic whole, output meet_t outcome, output int taken_edge);
    logic [31:0] rdata;
    logic [31:0] result;
    logic error;
    logic watching;
    int edge_now;
    int written_edge;

    taken_edge = -1;
    edge_now = 0;
    watching = 1'b1;
    fork
      begin
        apb_access(1'b1, BIST_START, 32'h1, 4'hF, rdata, error);
        written_edge = edge_now;
        if (whole) begin
          apb_poll(BIST_RESULT, RESULT_DONE, RESULT_DONE, result);
        end else begin
          apb_read(BIST_RESULT, result);
        end
        watching = 1'b0;
      end
      begin
        @(posedge clk iff (apb_psel && !apb_penable && apb_paddr == BIST_START));
        while (watching) begin
          @(negedge clk);
          // the driver raises res_valid at the next edge, so the beat is valid from the edge after
          if (edge_now == offset - 2) begin
            hold = meet_start + 1;
          end
          @(posedge clk);
          edge_now++;
          if (res_valid && res_ready && taken_edge < 0) begin
            taken_edge = edge_now;
          end
        end
      end
    join

    if (taken_edge >= 0 && error) begin
      outcome = BEAT_FIRST;
    end else if (taken_edge >= 0 && taken_edge <= written_edge) begin
      outcome = BEAT_HELD;
    end else begin
      outcome = BEAT_WAITS;
    end
    $display("frame start offered at offset %0d: taken at edge %0d, BIST_START write ended at edge %0d with pslverr %b,",
             offset, taken_edge, written_edge, error, " BIST_RESULT %08h, %s", result, describe_meet(outcome));

    if (error && taken_edge < 0) begin
      fail($sformatf("BIST start with no frame open refused (frame start offered at offset %0d)", offset));
    end else if (error && (result & RESULT_BUSY) != 0) begin
      fail($sformatf("refused BIST start left BIST_RESULT %08h (frame start offered at offset %0d)", result, offset));
    end else if (!error && !whole && (result & RESULT_BUSY) == 0) begin
      fail($sformatf("BIST_RESULT %08h after a performed start, expected busy (frame start offered at offset %0d)", result,
                     offset));
    end else if (!error && !whole && taken_edge > written_edge) begin
      fail($sformatf("frame start offered at offset %0d taken at edge %0d while BIST_RESULT read busy", offset, taken_edge));
    end else if (whole && (result & (RESULT_BUSY | 32'h3fff)) != 0) begin
      fail($sformatf("BIST result %08h with a frame start offered at offset %0d, expected done with no fail bit", result,
                     offset));
    end
    if (whole && taken_edge < 0) begin
      fail($sformatf("frame start offered at offset %0d not taken once BIST was done", offset));
    end
  endtask

  // the core reset drops the memory test and the beat, which the bench withdraws meanwhile
  task automatic reset_after_meet();
    logic [31:0] rdata;
    @(negedge clk);
    rst_n = 1'b0;
    hold = meet_start;
    apb_poll(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, rdata);
    sent = meet_start;
    starts_seen = 0;
    frame_start_taken = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    apb_poll(STATUS, STATUS_CORE_RESET | STATUS_IDLE | STATUS_FRAME_OPEN, STATUS_IDLE, rdata);
    apb_check(BIST_RESULT, 32'h0, "after a core reset");
  endtask

  task automatic memory_test(output logic [31:0] rdata);
    longint first;
    first = cycle;
    apb_write(BIST_START, 32'h1);
    apb_poll(BIST_RESULT, RESULT_DONE, RESULT_DONE, rdata);
    memory_test_cycles = cycle - first;
    $display("memory test done after %0d cycles", memory_test_cycles);
  endtask

  // A memory-test start while COMMIT is set must be refused, or the test would clear the committed snapshot
  // before the frame start rebuilds from it. Writes that leave bit 0 clear start nothing and complete normally.
  task automatic start_with_commit_set(input logic [31:0] result);
    logic [31:0] status;
    apb_check(COMMIT, 32'h1, "before a memory-test start");
    apb_read(STATUS, status);
    if ((status & (STATUS_IDLE | STATUS_FRAME_OPEN | STATUS_REBUILD)) != STATUS_IDLE) begin
      fail($sformatf("STATUS %08h before a memory-test start with COMMIT set, expected the unit idle and no frame open", status));
    end
    apb_write(BIST_START, 32'hffff_fffe);
    apb_write(BIST_START, 32'h1, 4'he);
    bist_refused("with COMMIT set");

    // wait out a whole memory test before looking at what it would have cleared
    wait_cycles(memory_test_cycles + 200);
    apb_check(BIST_RESULT, result, "after a start with COMMIT set");
    apb_check(STATUS, status, "after a start with COMMIT set");
    apb_check(COMMIT, 32'h1, "after a start with COMMIT set");
  endtask

  // fail bit of a macro by the name that +macro_fault gives it, or -1
  function automatic int fail_bit(input string name);
    string names [14];
    names = '{"u_buf0", "u_buf1", "u_bank0", "u_bank1", "u_bank2", "u_pipe_a", "u_pipe_b", "u_snap",
              "gen_lane[0]", "gen_lane[1]", "gen_lane[2]", "gen_lane[3]", "gen_lane[4]", "gen_lane[5]"};
    for (int i = 0; i < 8 + LANES; i++) begin
      if (name == names[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // fail bits of the macros that a +macro_fault or +macro_fault_fall plusarg names
  task automatic planted(input string plusarg, output logic [31:0] expected);
    string faulty;
    int first;
    int index;
    expected = '0;
    if (!$value$plusargs({plusarg, "=%s"}, faulty)) begin
      return;
    end
    first = 0;
    for (int i = 0; i <= faulty.len(); i++) begin
      if (i == faulty.len() || faulty[i] == ",") begin
        index = fail_bit(faulty.substr(first, i - 1));
        if (index < 0) begin
          fail($sformatf("+%s names no macro as '%s'", plusarg, faulty.substr(first, i - 1)));
        end else begin
          expected[index] = 1'b1;
        end
        first = i + 1;
      end
    end
    $display("macros with a fault from +%s: %s, fail bits %04h", plusarg, faulty, expected);
  endtask

  // the macro models named in +macro_fault carry a fault that only the down elements of the march find
  task automatic test_bist_fault();
    logic [31:0] expected;
    logic [31:0] rdata;

    planted("macro_fault", expected);
    if (expected == '0) begin
      fail("no faulty macro: +macro_fault=NAME,... is needed");
      finish_run();
    end

    // the faults lie in spare bits, so traffic through every macro is unaffected
    play_case("small");
    apb_write(BIST_START, 32'h1);
    apb_poll(BIST_RESULT, RESULT_DONE, RESULT_DONE, rdata);
    if ((rdata & (RESULT_BUSY | 32'h3fff)) != expected) begin
      fail($sformatf("BIST result %08h, expected done with fail bits %04h", rdata, expected));
    end
    apb_check(STATUS, STATUS_IDLE | STATUS_BIST_DONE, "after BIST");
  endtask

  task automatic test_registers();
    logic [31:0] image [8][3];
    logic [31:0] rdata;
    logic [31:0] result;
    logic [31:0] value;
    logic [31:0] word_a [8];
    logic [31:0] word_b [8];
    logic [3:0] strobe;
    logic error;
    logic [11:0] unmapped [8];
    unmapped = '{12'h018, 12'h020, 12'h0fc, 12'h10c, 12'h17c, 12'h180, 12'h400, 12'h7fc};
    case_name = "registers";

    // identity and control
    apb_check(ID, ID_VALUE);
    apb_write(ID, 32'h0);
    apb_check(ID, ID_VALUE, "after a write");
    apb_check(CTRL, 32'h0, "at reset");
    apb_write(CTRL, 32'hffff_ffff);
    apb_check(CTRL, 32'h1);
    apb_write(CTRL, 32'h0, 4'h0);
    apb_check(CTRL, 32'h1, "after a write without strobes");
    apb_write(CTRL, 32'h0, 4'he);
    apb_check(CTRL, 32'h1, "after a write without strobe 0");
    apb_write(CTRL, 32'h0, 4'h1);
    apb_check(CTRL, 32'h0);
    apb_check(STATUS, STATUS_IDLE, "at reset");
    apb_write(STATUS, 32'hffff_ffff);
    apb_check(STATUS, STATUS_IDLE, "after a write");
    apb_check(BIST_RESULT, 32'h0, "at reset");
    apb_write(BIST_START, 32'hffff_fffe);
    apb_write(BIST_START, 32'h1, 4'he);
    wait_cycles(200);
    apb_check(BIST_RESULT, 32'h0, "after writes that start nothing");

    // the memory test runs before anything is committed, and clears the snapshot
    failing_memory_test(result);

    // segment registers with byte strobes
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r++) begin
        apb_check(SEG_STEP + 16 * s + 4 * r, 32'h0, "at reset");
        image[s][r] = '0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r++) begin
        value = next_random();
        strobe = (s < 4) ? 4'hF : 4'(next_random());
        apb_write(SEG_STEP + 16 * s + 4 * r, value, strobe);
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            image[s][r][8 * b +: 8] = value[8 * b +: 8];
          end
        end
        if (r == 2) begin
          image[s][r] &= 32'h000f_ffff;
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r++) begin
        apb_check(SEG_STEP + 16 * s + 4 * r, image[s][r], $sformatf("segment %0d register %0d", s, r));
      end
      apb_check(SEG_STEP + 16 * s + 12, 32'h0, "reserved segment word");
    end
    // a write lands in its own register only
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r += 2) begin
        value = next_random();
        apb_write(SEG_STEP + 16 * s + 4 * r, value);
        image[s][r] = (r == 2) ? value & 32'h000f_ffff : value;
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r++) begin
        apb_check(SEG_STEP + 16 * s + 4 * r, image[s][r], $sformatf("segment %0d register %0d after new steps", s, r));
      end
    end
    apb_write(SEG_RD + 16 * 3 + 1, 32'h0012_3456, 4'h3);
    image[3][2] = {image[3][2][31:16], 16'h3456};
    apb_check(SEG_RD + 16 * 3 + 2, image[3][2], "with address bits [1:0] set");

    // reserved and unmapped addresses
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = unmapped[i];
      apb_access(1'b1, address, 32'hffff_ffff, 4'hF, rdata, error);
      if (error) begin
        fail($sformatf("write to unmapped %03h completed with pslverr", address));
      end
      apb_access(1'b0, address, 32'h0, 4'h0, rdata, error);
      if (error || rdata !== 32'h0) begin
        fail($sformatf("read of unmapped %03h: pslverr %b data %08h", address, error, rdata));
      end
    end
    apb_check(CTRL, 32'h0, "after unmapped writes");
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 3; r++) begin
        apb_check(SEG_STEP + 16 * s + 4 * r, image[s][r], "after unmapped writes");
      end
    end

    // snapshot words through the staging register
    for (int w = 28; w < 32; w++) begin
      for (int j = 0; j < 8; j++) begin
        apb_write(SNAPSHOT + 32 * w + 4 * j, {8'(w), 8'(j), 16'hc0de});
      end
    end
    for (int w = 28; w < 32; w++) begin
      for (int j = 0; j < 8; j++) begin
        apb_check(SNAPSHOT + 32 * w + 4 * j, {8'(w), 8'(j), 16'hc0de}, "snapshot");
      end
    end
    for (int j = 0; j < 8; j++) begin
      word_a[j] = next_random();
      word_b[j] = next_random();
      apb_write(SNAPSHOT + 32 * 63 + 4 * j, word_a[j]);
    end
    for (int j = 0; j < 7; j++) begin
      apb_write(SNAPSHOT + 32 * 63 + 4 * j, word_b[j]);
    end
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 63 + 4 * j, word_a[j], "before slice 7 is written");
    end
    apb_write(SNAPSHOT + 32 * 63 + 28, word_b[7]);
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 63 + 4 * j, word_b[j], "after slice 7 is written");
    end
    apb_write(SNAPSHOT + 32 * 62 + 8, 32'h1122_3344, 4'h5);
    apb_write(SNAPSHOT + 32 * 62 + 28, word_b[7]);
    word_b[2] = {word_b[2][31:24], 8'h22, word_b[2][15:8], 8'h44};
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 62 + 4 * j, word_b[j], "staged with byte strobes");
    end
    apb_check(SNAPSHOT + 32 * 28, {8'd28, 8'd0, 16'hc0de}, "after later words");

    // commit bit, which no frame start clears here
    apb_check(COMMIT, 32'h0, "at reset");
    apb_write(COMMIT, 32'hffff_fffe);
    apb_write(COMMIT, 32'h1, 4'he);
    apb_check(COMMIT, 32'h0, "after writes that set nothing");
    apb_write(COMMIT, 32'hffff_ffff);
    apb_check(COMMIT, 32'h1);
    apb_write(COMMIT, 32'h0);
    apb_check(COMMIT, 32'h1, "after a write of 0");
    apb_refused(1'b1, SEG_STEP + 16 * 5, ~image[5][0], "segment write with COMMIT set");
    apb_refused(1'b1, SEG_RD + 16 * 2, ~image[2][2], "segment write with COMMIT set");
    apb_refused(1'b1, SNAPSHOT + 32 * 29 + 4, 32'h0, "snapshot write with COMMIT set");
    apb_refused(1'b1, SNAPSHOT + 32 * 28 + 28, 32'h0, "snapshot write with COMMIT set");
    apb_check(SEG_STEP + 16 * 5, image[5][0], "after a refused write");
    apb_check(SEG_RD + 16 * 2, image[2][2], "after a refused write");
    apb_check(SNAPSHOT + 32 * 28 + 28, {8'd28, 8'd7, 16'hc0de}, "after a refused write");
    apb_check(STATUS, STATUS_IDLE | STATUS_BIST_DONE, "at the end");

    // memory-test start refused with COMMIT set
    start_with_commit_set(result);
    for (int w = 28; w < 32; w++) begin
      for (int j = 0; j < 8; j++) begin
        apb_check(SNAPSHOT + 32 * w + 4 * j, {8'(w), 8'(j), 16'hc0de}, "after a start with COMMIT set");
      end
    end
    for (int j = 0; j < 8; j++) begin
      apb_check(SNAPSHOT + 32 * 62 + 4 * j, word_b[j], "after a start with COMMIT set");
    end

    result_across_resets(result);
    resets_in_test_mode();
  endtask

  // In test mode each reset pin drives its domain's reset without the synchronizer, so the core is out of reset
  // while rst_n is high and in reset from the first edge at which rst_n is low.
  task automatic resets_in_test_mode();
    logic [31:0] rdata;
    @(negedge clk);
    test_mode = 1'b1;
    repeat (3) @(posedge pclk);
    apb_check(STATUS, STATUS_IDLE, "in test mode");
    apb_check(ID, ID_VALUE, "in test mode");

    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.2);
    if (res_ready !== 1'b0) begin
      fail("res_ready high at the first clk edge with rst_n low in test mode");
    end
    apb_poll(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, rdata);
    @(negedge clk);
    rst_n = 1'b1;
    apb_poll(STATUS, STATUS_CORE_RESET, 32'h0, rdata);
    apb_check(STATUS, STATUS_IDLE, "after a core reset in test mode");

    // back in operation the synchronizer drives the reset again
    wait_cycles(8);
    test_mode = 1'b0;
    repeat (3) @(posedge pclk);
    apb_check(STATUS, STATUS_IDLE, "after test mode");
  endtask

  // APB reset across the given number of pclk edges, then reads of BIST_RESULT back to back. The first is set up
  // after the third edge after presetn rises, where a reset that spans one edge has only just cleared the copies
  // of the core's result. Until they hold it again a read gives 0, never a part of it.
  task automatic result_after_apb_reset(input int edges, input logic [31:0] full);
    logic [31:0] reads [4];

    apb_busy = 1'b1;
    @(posedge pclk);
    #(2.7);
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #(2.7);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    for (int i = 0; i < 4; i++) begin
      #(APB_SKEW_NS);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = BIST_RESULT;
      @(posedge pclk);
      #(APB_SKEW_NS);
      apb_penable = 1'b1;
      @(posedge pclk);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
        fail($sformatf("read %0d of BIST_RESULT after an APB reset of %0d edges: pready %b pslverr %b",
                       i, edges, apb_pready, apb_pslverr));
      end
      reads[i] = apb_prdata;
    end
    #(APB_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    apb_last_edge = pclk_edges;

    for (int i = 0; i < 4; i++) begin
      if (reads[i] !== 32'h0 && reads[i] !== full) begin
        fail($sformatf("read %0d of BIST_RESULT after an APB reset of %0d edges: %08h, expected 00000000 or %08h",
                       i, edges, reads[i], full));
      end
    end
    if (reads[3] !== full) begin
      fail($sformatf("BIST_RESULT after an APB reset of %0d edges never showed the result %08h again, last %08h",
                     edges, full, reads[3]));
    end
  endtask

  // memory test with the planted faults
  task automatic failing_memory_test(output logic [31:0] full);
    logic [31:0] expected;
    logic [31:0] expected_fall;
    logic [31:0] rdata;

    planted("macro_fault", expected);
    planted("macro_fault_fall", expected_fall);
    expected |= expected_fall;
    full = RESULT_DONE | expected;

    memory_test(rdata);
    if ((rdata & (RESULT_BUSY | RESULT_DONE | 32'h3fff)) != full) begin
      fail($sformatf("BIST result %08h, expected done with fail bits %04h", rdata, expected));
    end
  endtask

  // result of the failing memory test across each reset alone
  task automatic result_across_resets(input logic [31:0] full);
    logic [31:0] rdata;

    // APB resets alone, a long one and one that spans a single edge
    result_after_apb_reset(5, full);
    apb_check(COMMIT, 32'h0, "after APB reset");
    result_after_apb_reset(1, full);

    // core reset alone
    rst_n = 1'b0;
    apb_poll(STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, rdata);
    rst_n = 1'b1;
    apb_poll(STATUS, STATUS_CORE_RESET, 32'h0, rdata);
    apb_check(BIST_RESULT, 32'h0, "after core reset");
    apb_check(STATUS, STATUS_IDLE, "after core reset");
  endtask

  // main

  initial begin
    errors = 0;
    cycle = 0;
    last_progress = 0;
    started = 1'b0;
    apb_started = 1'b0;
    random_state = 32'h1234_5678;
    case_name = "none";
    stream_count = 0;
    program_count = 0;
    expect_count = 0;
    op_index = 0;
    ahead_name = "";
    ahead_done = 1'b0;
    superblock_count = 0;
    sent = 0;
    limit = 0;
    hold = FOREVER;
    starts_seen = 0;
    starts_before_frame = 0;
    frame_start_taken = 1'b0;
    valid_gaps = 1'b0;
    watch_first_ready = 1'b0;
    first_ready_beat = 0;
    expect_index = 0;
    edges_seen = 0;
    decisions_seen = 0;
    dec_blocked = 1'b0;
    dec_pattern = 1'b0;
    pattern_left = 0;
    pattern_kind = 0;
    dec_valid_q = 1'b0;
    dec_ready_q = 1'b0;
    dec_data_q = '0;
    held_cycles = 0;
    longest_hold = 0;
    refused_cycles = 0;
    apb_busy = 1'b0;
    pclk_edges = 0;
    apb_last_edge = -1;
    res_valid = 1'b0;
    res_header = 1'b0;
    res_data = '0;
    dec_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < test.len(); i++) begin
      random_state = random_state * 33 + test[i];
    end
    $display("test %s, clk period %0.3f ns", test, period_ns);

    fork
      begin
        repeat (8) @(posedge clk);
        started = 1'b1;
      end
      begin
        repeat (5) @(posedge pclk);
        apb_started = 1'b1;
      end
    join_none
    bring_up();

    case (test)
      "workload": test_workload();
      "mixed": test_mixed();
      "small": test_small();
      "sizes": test_sizes();
      "segments": begin
        play_case("segments", "eob_zero");
        play_case("eob_zero");
      end
      "frames": begin
        play_case("frames", "straddle");
        test_straddle();
      end
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
