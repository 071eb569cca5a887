`timescale 1ns/1ps

module tb_reset_x;

  localparam real CLK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real DRIVE_SKEW_NS = 1.3;
  localparam int APB_WAIT_LIMIT = 200;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BIST_RESULT = 12'h010;
  localparam logic [11:0] SEG_STEP = 12'h100;
  localparam logic [11:0] SNAPSHOT = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h7453_0001;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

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

  logic res_valid;
  logic res_ready;
  logic dec_valid;
  logic dec_ready;
  logic [63:0] dec_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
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
    .res_header(1'b0),
    .res_data(128'h0),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // unknown values, by signal: first time and value, the release before it, and count
  realtime first_time [string];
  string first_value [string];
  string first_release [string];
  int unknown_count [string];

  logic clk_watch;
  logic pclk_watch;
  int clk_watched;
  int pclk_watched;
  int clk_since_release;
  int pclk_since_release;
  int core_releases;
  int apb_releases;

  task automatic note(input string name, input string value, input logic core_side);
    if (!unknown_count.exists(name)) begin
      first_time[name] = $realtime;
      first_value[name] = value;
      first_release[name] = core_side
          ? $sformatf("%0d clk edges after release %0d of rst_n", clk_since_release, core_releases)
          : $sformatf("%0d pclk edges after release %0d of presetn", pclk_since_release, apb_releases);
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
  endtask

  // outputs are sampled at each edge of their clock, before the edge's own updates
  always @(posedge clk) begin
    clk_since_release++;
    if (clk_watch) begin
      clk_watched++;
      if ($isunknown(res_ready)) note("res_ready", $sformatf("%b", res_ready), 1'b1);
      if ($isunknown(dec_valid)) note("dec_valid", $sformatf("%b", dec_valid), 1'b1);
      if (dec_valid === 1'b1 && $isunknown(dec_data)) note("dec_data", $sformatf("%h", dec_data), 1'b1);
    end
  end

  always @(posedge pclk) begin
    pclk_since_release++;
    if (pclk_watch) begin
      pclk_watched++;
      if ($isunknown(apb_pready)) note("apb_pready", $sformatf("%b", apb_pready), 1'b0);
      if ($isunknown(apb_pslverr)) note("apb_pslverr", $sformatf("%b", apb_pslverr), 1'b0);
    end
  end

  task automatic release_core();
    rst_n = 1'b1;
    clk_since_release = 0;
    core_releases++;
    clk_watch = 1'b1;
  endtask

  task automatic release_apb();
    presetn = 1'b1;
    pclk_since_release = 0;
    apb_releases++;
    pclk_watch = 1'b1;
  endtask

  int apb_failures;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waits = 0;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1) begin
      $display("FAIL apb: access to %03h did not complete in %0d pclk cycles", address, APB_WAIT_LIMIT);
      apb_failures++;
    end else if (!write && $isunknown(apb_prdata)) begin
      note("apb_prdata", $sformatf("%h", apb_prdata), 1'b0);
    end
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    apb_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    apb_access(1'b1, address, data, rdata);
  endtask

  task automatic read_id();
    logic [31:0] rdata;
    apb_read(ID, rdata);
    if (rdata !== ID_VALUE) begin
      $display("FAIL apb: ID reads %h, expected %h", rdata, ID_VALUE);
      apb_failures++;
    end
  endtask

  // a short life: both resets, register traffic, a core reset alone, an apb reset alone, both again
  initial begin
    logic [31:0] rdata;
    int failed;

    // The design's assertions stay off until the first release, because they see unknowns while the reset
    // synchronizers fill.
    $assertoff(0, dut);
    clk_watch = 1'b0;
    pclk_watch = 1'b0;
    clk_watched = 0;
    pclk_watched = 0;
    core_releases = 0;
    apb_releases = 0;
    apb_failures = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    res_valid = 1'b0;
    dec_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // both resets, then register traffic
    #(60.3);
    $asserton(0, dut);
    release_core();
    #(4.9);
    release_apb();
    repeat (6) @(posedge pclk);
    read_id();
    apb_read(STATUS, rdata);
    apb_write(CTRL, 32'h1);
    apb_read(CTRL, rdata);
    apb_write(SEG_STEP, 32'h0040_0020);
    apb_read(SEG_STEP, rdata);
    apb_read(BIST_RESULT, rdata);

    // core reset alone, with a snapshot read during it
    @(negedge clk);
    #(0.2);
    rst_n = 1'b0;
    fork
      repeat (80) @(posedge clk);
      begin
        repeat (3) @(posedge pclk);
        apb_read(SNAPSHOT, rdata);
      end
    join
    #(0.3);
    release_core();
    repeat (60) @(posedge clk);
    apb_read(STATUS, rdata);
    read_id();

    // apb reset alone
    @(posedge pclk);
    #(2.1);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #(2.6);
    release_apb();
    repeat (5) @(posedge pclk);
    apb_read(CTRL, rdata);
    read_id();

    // both again, released together
    #(1.7);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(31.4);
    release_core();
    release_apb();
    repeat (6) @(posedge pclk);
    read_id();
    apb_read(STATUS, rdata);
    repeat (10) @(posedge pclk);

    failed = apb_failures;
    foreach (unknown_count[name]) begin
      $display("FAIL %s: unknown (%s) at %0.3f ns, %s, and at %0d sampled edges in all", name, first_value[name],
               first_time[name], first_release[name], unknown_count[name]);
      failed++;
    end
    if (failed != 0) begin
      $error("reset x: %0d faults", failed);
    end else begin
      $display("reset x: control outputs known at %0d clk and %0d pclk edges, over %0d core and %0d apb releases",
               clk_watched, pclk_watched, core_releases, apb_releases);
    end
    $finish;
  end

endmodule
